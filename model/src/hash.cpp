#include "tureen/model.hpp"

#include <array>

namespace tureen {

namespace {

constexpr std::uint32_t POLYNOMIAL = 0x82f63b78;          // CRC-32C, reflected

std::array<std::uint32_t, 256> make_table() {
  std::array<std::uint32_t, 256> table{};
  for (std::uint32_t byte = 0; byte < 256; ++byte) {
    std::uint32_t value = byte;
    for (int bit = 0; bit < 8; ++bit)
      value = (value & 1) ? (value >> 1) ^ POLYNOMIAL : value >> 1;
    table[byte] = value;
  }
  return table;
}

const std::array<std::uint32_t, 256> TABLE = make_table();

}  // namespace

std::uint32_t crc32c_update(std::uint32_t state, const std::uint8_t* data, std::size_t size) {
  for (std::size_t i = 0; i < size; ++i)
    state = (state >> 8) ^ TABLE[(state ^ data[i]) & 0xff];
  return state;
}

std::uint32_t crc32c(const Bytes& data) {
  return crc32c_update(0xffffffff, data.data(), data.size()) ^ 0xffffffff;
}

std::uint32_t segment_count(std::size_t length) {
  return static_cast<std::uint32_t>((length + 7) / 8);
}

std::uint32_t string_hash(const Bytes& text) {
  Bytes padded(text);
  padded.resize(8 * segment_count(text.size()), 0);
  std::uint32_t state = 0xffffffff ^ static_cast<std::uint32_t>(text.size());
  return crc32c_update(state, padded.data(), padded.size()) ^ 0xffffffff;
}

std::uint32_t string_hash(const Bytes& text, Collation collation) {
  return string_hash(collation == Collation::nocase ? fold(text) : text);
}

std::vector<std::uint64_t> segments(const Bytes& text) {
  std::vector<std::uint64_t> words(segment_count(text.size()), 0);
  for (std::size_t i = 0; i < text.size(); ++i)
    words[i / 8] |= static_cast<std::uint64_t>(text[i]) << (8 * (i % 8));
  return words;
}

// COLLATION
std::uint8_t fold(std::uint8_t byte) {
  return byte >= 0x41 && byte <= 0x5a ? static_cast<std::uint8_t>(byte | 0x20) : byte;
}

Bytes fold(const Bytes& text) {
  Bytes folded(text.size());
  for (std::size_t i = 0; i < text.size(); ++i) folded[i] = fold(text[i]);
  return folded;
}

bool bytes_equal(Collation collation, std::uint8_t stored, std::uint8_t probe) {
  if (collation == Collation::binary) return stored == probe;
  return fold(stored) == fold(probe);
}

bool words_equal(Collation collation, std::uint64_t stored, std::uint64_t probe) {
  for (unsigned byte = 0; byte < 8; ++byte)
    if (!bytes_equal(collation, static_cast<std::uint8_t>(stored >> 8 * byte),
                     static_cast<std::uint8_t>(probe >> 8 * byte)))
      return false;
  return true;
}

}  // namespace tureen
