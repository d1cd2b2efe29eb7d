#include "tureen/model.hpp"

namespace tureen {

// FAULT INJECTION
std::optional<Memory> memory_from_name(const std::string& name) {
  if (name == "bucket") return Memory::bucket;
  if (name == "heap") return Memory::heap;
  if (name == "staging0") return Memory::staging0;
  if (name == "staging1") return Memory::staging1;
  if (name == "map0") return Memory::map0;
  if (name == "map1") return Memory::map1;
  if (name == "rxfifo0") return Memory::rxfifo0;
  if (name == "rxfifo1") return Memory::rxfifo1;
  if (name == "mirror") return Memory::mirror;
  if (name == "trace") return Memory::trace;
  return std::nullopt;
}

unsigned codeword_bits(Memory memory) {
  switch (memory) {
    case Memory::bucket: return 29 + 7;
    case Memory::heap:
    case Memory::staging0:
    case Memory::staging1:
    case Memory::rxfifo0:
    case Memory::rxfifo1:
    case Memory::mirror:
    case Memory::trace: return 64 + 8;
    case Memory::map0:
    case Memory::map1: return 21 + 6;
    default: return 0;
  }
}

void Injector::arm(Memory memory, std::uint32_t address, unsigned flips) {
  memory_ = memory;
  address_ = address;
  flips_ = flips;
}

bool Injector::write(Memory memory, std::uint32_t address) {
  if (memory_ == Memory::none || memory != memory_ || address != address_) return false;
  memory_ = Memory::none;
  return flips_ >= 2;
}

// HEAP HEADER
std::uint64_t pack_header(const HeapHeader& header) {
  return static_cast<std::uint64_t>(header.length & 0x3ff) |
         static_cast<std::uint64_t>(header.code & 0x1fff) << 10 |
         static_cast<std::uint64_t>(header.next & 0x7fff) << 23 |
         static_cast<std::uint64_t>(header.tag & 0x7ffff) << 38;
}

HeapHeader unpack_header(std::uint64_t word) {
  return HeapHeader{static_cast<std::uint32_t>(word & 0x3ff),
                    static_cast<std::uint32_t>(word >> 10 & 0x1fff),
                    static_cast<std::uint32_t>(word >> 23 & 0x7fff),
                    static_cast<std::uint32_t>(word >> 38 & 0x7ffff)};
}

// DICTIONARY
Dictionary::Dictionary(Injector* injector)
    : injector_(injector), buckets_(BUCKETS), heap_(HEAP_WORDS) {}

// Every job clears the dictionary, so its entries are always of one collation.
void Dictionary::clear(Collation collation) {
  for (Word& word : buckets_) word = Word{};
  bump_ = 0;
  codes_ = 0;
  sealed_ = false;
  collation_ = collation;
  folded_hit_ = false;
}

bool Dictionary::write(Memory memory, std::uint32_t address) {
  return injector_ != nullptr && injector_->write(memory, address);
}

std::uint32_t Dictionary::commit(const Bytes& text, bool staging_uncorrectable) {
  folded_hit_ = false;
  if (text.size() > MAX_STRING_BYTES) return CODE_TOO_LONG;

  // Only the hash sees folded bytes. The heap keeps the spelling as staged.
  std::uint32_t hash = string_hash(text, collation_);
  std::vector<std::uint64_t> data = segments(text);
  const Word& head = buckets_[bucket_of(hash)];

  // CANONICAL WALK
  if (head.uncorrectable) return CODE_ECC;
  std::uint32_t pointer = (head.data >> 15 & 1) ? static_cast<std::uint32_t>(head.data & 0x7fff)
                                                : POINTER_NULL;
  while (pointer != POINTER_NULL) {
    const Word& header_word = heap_[pointer];
    if (header_word.uncorrectable) return CODE_ECC;
    HeapHeader header = unpack_header(header_word.data);

    if (header.length == text.size() && header.tag == tag_of(hash)) {
      // One byte compare gives both results. A difference in case alone does
      // not end the entry under nocase, so later words are still read.
      bool equal = true;
      bool exact = true;
      for (std::size_t i = 0; i < data.size() && equal; ++i) {
        const Word& segment = heap_[pointer + 1 + i];
        if (segment.uncorrectable) return CODE_ECC;
        equal = words_equal(collation_, segment.data, data[i]);
        exact = exact && segment.data == data[i];
      }
      if (equal) {
        folded_hit_ = !exact;
        return header.code;
      }
    }
    pointer = header.next;
  }

  // SEAL AND INSERT
  if (!sealed_ && (bump_ + 1 + data.size() > HEAP_WORDS || codes_ == CODES)) sealed_ = true;
  if (sealed_) return CODE_HEAP_FULL;
  if (staging_uncorrectable) return CODE_ECC;
  return insert(text, hash, data);
}

std::uint32_t Dictionary::insert(const Bytes& text, std::uint32_t hash,
                                 const std::vector<std::uint64_t>& data) {
  Word& head = buckets_[bucket_of(hash)];
  std::uint32_t next = (head.data >> 15 & 1) ? static_cast<std::uint32_t>(head.data & 0x7fff)
                                             : POINTER_NULL;
  std::uint32_t code = codes_++;
  std::uint32_t entry = bump_;

  // HEADER AND DATA WORDS
  HeapHeader header{static_cast<std::uint32_t>(text.size()), code, next, tag_of(hash)};
  heap_[entry] = Word{pack_header(header), write(Memory::heap, entry)};
  for (std::size_t i = 0; i < data.size(); ++i) {
    std::uint32_t address = entry + 1 + static_cast<std::uint32_t>(i);
    heap_[address] = Word{data[i], write(Memory::heap, address)};
  }
  bump_ += 1 + static_cast<std::uint32_t>(data.size());

  // PUBLISH
  head = Word{(1u << 15) | entry, write(Memory::bucket, bucket_of(hash))};
  return code;
}

}  // namespace tureen
