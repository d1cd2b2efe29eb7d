#pragma once

#include <cstdint>
#include <iosfwd>
#include <optional>
#include <stdexcept>
#include <string>
#include <vector>

namespace tureen {

using Bytes = std::vector<std::uint8_t>;

// SIZES
constexpr std::uint32_t MAX_STRING_BYTES = 512;
constexpr std::uint32_t BUCKETS = 8192;
constexpr std::uint32_t HEAP_WORDS = 20480;
constexpr std::uint32_t CODES = 8192;
constexpr std::uint32_t STAGING_SEGMENTS = 512;
constexpr std::uint32_t RX_FIFO_WORDS = 1024;
constexpr std::uint32_t POINTER_NULL = 0x7fff;
constexpr std::uint32_t ROW_NONE = (1u << 21) - 1;       // empty map word, also the row limit
constexpr std::uint32_t PAIRS_PER_FRAME = 70;
constexpr std::size_t MIN_FRAME_BYTES = 60;               // without FCS
constexpr std::size_t MAX_FRAME_BYTES = 1514;
constexpr std::size_t COLUMN_HEADER_BYTES = 30;
constexpr std::size_t RESULT_HEADER_BYTES = 32;
constexpr std::uint64_t CORE_CYCLE_NS = 20;

// CODE WORDS
constexpr std::uint32_t CODE_HEAP_FULL = 0x80000001;
constexpr std::uint32_t CODE_TOO_LONG = 0x80000002;
constexpr std::uint32_t CODE_ECC = 0x80000003;
constexpr std::uint32_t CODE_ABSENT = 0x80000004;

inline bool is_code(std::uint32_t word) { return word < CODES; }

// ERROR_FLAGS BITS
// Per-port flags take bit (base + port).
enum Flag : std::uint32_t {
  FLAG_BAD_FCS = 0,
  FLAG_LENGTH = 2,
  FLAG_HEADER = 4,
  FLAG_BACKWARDS = 6,
  FLAG_ROW_GAP = 8,
  FLAG_ROW_LIMIT = 10,
  FLAG_MALFORMED = 12,
  FLAG_LATE = 14,
  FLAG_NEWER_JOB = 16,
  FLAG_CLOCK_LOST = 18,
  FLAG_LINK_DOWN = 20,
  FLAG_IDLE = 22,
  FLAG_ABORT = 24,
  FLAG_SEALED = 26,
  FLAG_ECC = 27,
  FLAG_TOO_LONG = 28,
  FLAG_MAP_ECC = 29,
};

constexpr std::uint32_t COMPARED_FLAGS = 0x3fffffff;

// HASH
std::uint32_t crc32c_update(std::uint32_t state, const std::uint8_t* data, std::size_t size);
std::uint32_t crc32c(const Bytes& data);                  // standard init and final XOR
std::uint32_t string_hash(const Bytes& text);
inline std::uint32_t bucket_of(std::uint32_t hash) { return hash & 0x1fff; }
inline std::uint32_t tag_of(std::uint32_t hash) { return hash >> 13; }
std::uint32_t segment_count(std::size_t length);
std::vector<std::uint64_t> segments(const Bytes& text);

// COLLATION
// Bytes 0x41 to 0x5A equal 0x61 to 0x7A under nocase, every other byte only
// itself. Folding keeps the length, so the seed and segments are unchanged.
enum class Collation { binary, nocase };

std::uint8_t fold(std::uint8_t byte);
Bytes fold(const Bytes& text);
bool bytes_equal(Collation collation, std::uint8_t stored, std::uint8_t probe);
bool words_equal(Collation collation, std::uint64_t stored, std::uint64_t probe);
std::uint32_t string_hash(const Bytes& text, Collation collation);

// FAULT INJECTION
enum class Memory { none, bucket, heap, staging0, staging1, map0, map1, rxfifo0, rxfifo1, mirror, trace };

std::optional<Memory> memory_from_name(const std::string& name);
unsigned codeword_bits(Memory memory);

// One armed fault at a time, as in INJECT_SELECT. A mask of two or more bits
// in the codeword is taken as uncorrectable.
class Injector {
 public:
  void arm(Memory memory, std::uint32_t address, unsigned flips);
  bool armed() const { return memory_ != Memory::none; }
  bool write(Memory memory, std::uint32_t address);      // true when the stored word is uncorrectable

 private:
  Memory memory_ = Memory::none;
  std::uint32_t address_ = 0;
  unsigned flips_ = 0;
};

// DICTIONARY
struct Word {
  std::uint64_t data = 0;
  bool uncorrectable = false;
};

struct HeapHeader {
  std::uint32_t length;
  std::uint32_t code;
  std::uint32_t next;
  std::uint32_t tag;
};

std::uint64_t pack_header(const HeapHeader& header);
HeapHeader unpack_header(std::uint64_t word);

class Dictionary {
 public:
  explicit Dictionary(Injector* injector = nullptr);

  void clear(Collation collation = Collation::binary);
  std::uint32_t commit(const Bytes& text, bool staging_uncorrectable = false);

  bool folded_hit() const { return folded_hit_; }           // last commit hit another spelling

  std::uint32_t codes() const { return codes_; }
  std::uint32_t bump() const { return bump_; }
  bool sealed() const { return sealed_; }
  const Word& bucket(std::uint32_t index) const { return buckets_[index]; }
  const Word& heap(std::uint32_t index) const { return heap_[index]; }

 private:
  std::uint32_t insert(const Bytes& text, std::uint32_t hash, const std::vector<std::uint64_t>& data);
  bool write(Memory memory, std::uint32_t address);

  Injector* injector_;
  std::vector<Word> buckets_;
  std::vector<Word> heap_;
  std::uint32_t bump_ = 0;
  std::uint32_t codes_ = 0;
  bool sealed_ = false;
  Collation collation_ = Collation::binary;
  bool folded_hit_ = false;
};

// CASE FILES
struct PortEvent {
  enum Kind { frame, badfcs, idle, idle_timeout, overflow_drop, link_down, link_up, clock_stop,
              clock_start, abort, mark, wait, wait_start, wait_reset, clear_flags, set_timeout,
              core_reset };
  Kind kind;
  Bytes bytes;
  std::uint64_t ns = 0;
  std::string name;
  int line = 0;
  std::uint32_t starts = 0;                               // wait_start, counted from 1 in the case
  std::uint32_t value = 0;                                // flag mask or idle timeout in core cycles
};

struct HostEvent {
  enum Kind { job_start, core_stop, reset, inject, wait_jobs, mark, wait, idle, trace, ignored_start,
              inject_now, inject_mask, reset_join };
  Kind kind;
  std::uint32_t value = 0;                                // job number, job count or word address
  std::uint64_t ns = 0;
  std::string name;                                       // reset domain, mark name or trace command
  Memory memory = Memory::none;
  unsigned flips = 0;
  int line = 0;
  Collation collation = Collation::binary;                // JOB_START bit 16
};

struct Case {
  std::vector<PortEvent> port[2];
  std::vector<HostEvent> host;
  std::uint64_t idle_timeout = 500000;                    // core cycles
};

class ParseError : public std::runtime_error {
 public:
  ParseError(int line, const std::string& message);
  int line;
};

Case parse_case(std::istream& input);
Case read_case(const std::string& path);
Bytes parse_hex(const std::string& text);
std::string to_hex(const Bytes& bytes);

// FRAME BUILDING
struct ColumnFrame {
  std::uint16_t job = 0;
  unsigned port = 0;
  std::uint32_t first_row = 0;
  std::vector<Bytes> strings;
  bool end = false;
  std::uint16_t sequence = 0;
  std::optional<std::uint16_t> count;                     // header string count when it differs
};

Bytes build_column_frame(const ColumnFrame& frame);

// RUNNING A CASE
struct JobResult {
  unsigned index = 0;                                     // start order in the case
  std::uint16_t number = 0;
  unsigned map = 0;                                       // code map of each engine, job count mod 2
  Collation collation = Collation::binary;
  unsigned region[2] = {0, 0};                            // SDRAM region of each column
  std::vector<std::uint32_t> column[2];
  std::vector<Bytes> frames[2];                           // result frames per engine
  std::uint32_t pairs[2] = {0, 0};
  bool cut = false;                                       // join cut by an sdram reset, frames a bound only
};

struct Registers {
  std::uint32_t error_flags = 0;
  std::uint32_t rows_committed[2] = {0, 0};
  std::uint32_t codes_allocated = 0;
  std::uint32_t heap_words_used = 0;
  std::uint32_t pairs[2] = {0, 0};
  std::uint32_t frames_taken[2] = {0, 0};
  std::uint32_t frames_dropped[2] = {0, 0};
};

struct Output {
  std::vector<JobResult> jobs;
  Registers registers;
  std::vector<std::string> notes;                         // jobs left out and why
  std::vector<std::string> trace_events;                  // lines of events.txt
};

Output run_case(const Case& input);
void write_output(const Output& output, const std::string& directory);
std::string format_registers(const Registers& registers);

}  // namespace tureen
