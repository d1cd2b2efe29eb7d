#pragma once

#include <cstdint>
#include <functional>
#include <iostream>
#include <sstream>
#include <string>
#include <type_traits>
#include <vector>

#include "tureen/model.hpp"

// CHECKS
namespace check {

inline int failures = 0;
inline int passes = 0;

inline void record(bool good, const std::string& what, const char* file, int line) {
  if (good) {
    ++passes;
    return;
  }
  ++failures;
  std::cerr << file << ":" << line << ": FAIL " << what << '\n';
}

template <typename T>
void show(std::ostream& stream, const T& value) {
  if constexpr (std::is_arithmetic_v<T>)
    stream << "0x" << std::hex << +value;
  else
    stream << '"' << value << '"';
}

template <typename A, typename B>
void equal(const A& actual, const B& expected, const char* text, const char* file, int line) {
  bool good = actual == expected;
  std::ostringstream what;
  what << text;
  if (!good) {
    what << " is ";
    show(what, actual);
    what << ", expected ";
    show(what, expected);
  }
  record(good, what.str(), file, line);
}

struct Test {
  const char* name;
  std::function<void()> body;
};

inline int run(const std::vector<Test>& tests) {
  for (const Test& test : tests) {
    int before = failures;
    try {
      test.body();
    } catch (const std::exception& problem) {
      record(false, std::string("exception: ") + problem.what(), test.name, 0);
    }
    std::cout << (failures == before ? "PASS " : "FAIL ") << test.name << '\n';
  }
  std::cout << passes << " checks passed, " << failures << " failed\n";
  return failures == 0 ? 0 : 1;
}

}  // namespace check

#define CHECK(condition) check::record((condition), #condition, __FILE__, __LINE__)
#define CHECK_EQ(actual, expected) check::equal((actual), (expected), #actual, __FILE__, __LINE__)

// CASE BUILDING
namespace support {

using tureen::Bytes;

inline Bytes text(const std::string& value) { return Bytes(value.begin(), value.end()); }

inline Bytes filled(std::size_t length, std::uint8_t first) {
  Bytes bytes(length);
  for (std::size_t i = 0; i < length; ++i) bytes[i] = static_cast<std::uint8_t>(first + 7 * i);
  return bytes;
}

// A string of the given length whose hash lands in the bucket.
inline Bytes in_bucket(std::uint32_t bucket, std::size_t length, std::uint32_t salt) {
  Bytes bytes(length);
  for (std::uint32_t attempt = 0;; ++attempt) {
    std::uint64_t value = (static_cast<std::uint64_t>(salt) << 32) | attempt;
    for (std::size_t i = 0; i < length; ++i) bytes[i] = static_cast<std::uint8_t>(value >> (8 * (i % 8)) ^ i);
    if (tureen::bucket_of(tureen::string_hash(bytes)) == bucket) return bytes;
  }
}

struct Builder {
  tureen::Case input;
  std::uint32_t next_row[2] = {0, 0};

  void start(std::uint16_t job, tureen::Collation collation = tureen::Collation::binary) {
    tureen::HostEvent event{tureen::HostEvent::job_start, job, 0, {}, tureen::Memory::none, 0, 0, collation};
    input.host.push_back(event);
  }
  void ignored_start(std::uint16_t job, tureen::Collation collation) {
    tureen::HostEvent event{tureen::HostEvent::ignored_start, job, 0, {}, tureen::Memory::none, 0, 0, collation};
    input.host.push_back(event);
  }
  void reset(const std::string& domain) {
    tureen::HostEvent event{tureen::HostEvent::reset, 0, 0, domain, tureen::Memory::none, 0, 0};
    input.host.push_back(event);
  }
  void wait_jobs(std::uint32_t count) {
    tureen::HostEvent event{tureen::HostEvent::wait_jobs, count, 0, {}, tureen::Memory::none, 0, 0};
    input.host.push_back(event);
  }
  void inject(tureen::Memory memory, std::uint32_t address, unsigned flips) {
    tureen::HostEvent event{tureen::HostEvent::inject, address, 0, {}, memory, flips, 0};
    input.host.push_back(event);
  }
  void raw(unsigned port, const Bytes& bytes, bool bad_fcs = false) {
    tureen::PortEvent event{bad_fcs ? tureen::PortEvent::badfcs : tureen::PortEvent::frame, bytes, 0, {}, 0};
    input.port[port].push_back(event);
  }
  void event(unsigned port, tureen::PortEvent::Kind kind, std::uint64_t ns = 0) {
    input.port[port].push_back(tureen::PortEvent{kind, {}, ns, {}, 0});
  }
  void wait_start(unsigned port, std::uint32_t starts) {
    tureen::PortEvent event{tureen::PortEvent::wait_start, {}, 0, {}, 0};
    event.starts = starts;
    input.port[port].push_back(event);
  }
  // Frame at the port's next row unless a first row is given.
  void frame(unsigned port, std::uint16_t job, const std::vector<Bytes>& strings, bool end = false,
             long first = -1) {
    tureen::ColumnFrame frame;
    frame.job = job;
    frame.port = port;
    frame.first_row = first < 0 ? next_row[port] : static_cast<std::uint32_t>(first);
    frame.strings = strings;
    frame.end = end;
    raw(port, tureen::build_column_frame(frame));
    next_row[port] = frame.first_row + static_cast<std::uint32_t>(strings.size());
  }
  void end(unsigned port, std::uint16_t job) { frame(port, job, {}, true); }
  void new_job() { next_row[0] = next_row[1] = 0; }

  // Packs strings into full frames, the last one with end of column.
  void column(unsigned port, std::uint16_t job, const std::vector<Bytes>& strings, bool end = true) {
    std::vector<Bytes> batch;
    std::size_t room = tureen::MAX_FRAME_BYTES - tureen::COLUMN_HEADER_BYTES;
    for (const Bytes& item : strings) {
      if (!batch.empty() && room < item.size() + 2) {
        frame(port, job, batch);
        batch.clear();
        room = tureen::MAX_FRAME_BYTES - tureen::COLUMN_HEADER_BYTES;
      }
      batch.push_back(item);
      room -= item.size() + 2;
    }
    if (!batch.empty() || end) frame(port, job, batch, end);
  }
  void columns(std::uint16_t job, const std::vector<Bytes>& left, const std::vector<Bytes>& right) {
    column(0, job, left);
    column(1, job, right);
  }

  tureen::Output run() const { return tureen::run_case(input); }
};

// GF(2) SOLVER
// Finds a nonzero change on the given bit positions that leaves the hash of an
// equal-length string unchanged. The hash is affine in the string bits.
inline Bytes colliding(const Bytes& base, const std::vector<unsigned>& bits) {
  Bytes zero(base.size(), 0);
  std::uint32_t offset = tureen::string_hash(zero);
  std::vector<std::uint32_t> column;
  for (unsigned bit : bits) {
    Bytes unit(base.size(), 0);
    unit[bit / 8] ^= static_cast<std::uint8_t>(1u << (bit % 8));
    column.push_back(tureen::string_hash(unit) ^ offset);
  }

  // Row reduce, keeping which bits make up each reduced vector.
  std::vector<std::uint32_t> value = column;
  std::vector<std::vector<bool>> mix(bits.size(), std::vector<bool>(bits.size(), false));
  for (std::size_t i = 0; i < bits.size(); ++i) mix[i][i] = true;
  std::vector<std::size_t> pivots;
  for (std::size_t i = 0; i < bits.size(); ++i) {
    for (std::size_t pivot : pivots) {
      std::uint32_t high = 1u << (31 - __builtin_clz(value[pivot]));
      if (value[i] & high) {
        value[i] ^= value[pivot];
        for (std::size_t k = 0; k < bits.size(); ++k) mix[i][k] = mix[i][k] ^ mix[pivot][k];
      }
    }
    if (value[i] == 0) {
      Bytes result = base;
      for (std::size_t k = 0; k < bits.size(); ++k)
        if (mix[i][k]) result[bits[k] / 8] ^= static_cast<std::uint8_t>(1u << (bits[k] % 8));
      return result;
    }
    pivots.push_back(i);
  }
  return {};
}

inline bool flag(const tureen::Output& output, unsigned bit) {
  return (output.registers.error_flags >> bit & 1) != 0;
}

}  // namespace support
