#include "tureen/model.hpp"

#include <algorithm>
#include <cstdio>
#include <set>

namespace tureen {

namespace {

enum class RowKind { string, too_long, absent, fifo_ecc };

struct Row {
  RowKind kind;
  Bytes text;
};

struct Column {
  std::vector<Row> rows;
  bool closed = false;
  unsigned end_cause = 0;                                 // trace cut-off cause, 0 end of column
};

// Per-job share of the registers, merged once the job has encoded.
struct JobCounts {
  std::uint32_t flags = 0;
  std::uint32_t frames_taken[2] = {0, 0};
  std::uint32_t frames_dropped[2] = {0, 0};
};

struct CodeMap {
  std::vector<std::uint32_t> row = std::vector<std::uint32_t>(CODES, ROW_NONE);
  std::vector<bool> uncorrectable = std::vector<bool>(CODES, false);
};

std::uint32_t read16(const Bytes& bytes, std::size_t offset) {
  return static_cast<std::uint32_t>(bytes[offset]) << 8 | bytes[offset + 1];
}

// Serial number arithmetic on 16-bit job numbers.
bool is_newer(std::uint16_t job, std::uint16_t reference) {
  std::uint16_t distance = static_cast<std::uint16_t>(job - reference);
  return distance >= 1 && distance <= 32767;
}

void put16(Bytes& bytes, std::uint32_t value) {
  bytes.push_back(static_cast<std::uint8_t>(value >> 8));
  bytes.push_back(static_cast<std::uint8_t>(value));
}

void put32(Bytes& bytes, std::uint32_t value) {
  put16(bytes, value >> 16);
  put16(bytes, value & 0xffff);
}

// An sdram reset abandons a job while it encodes or while it joins.
enum class Abandon { none, encode, join };

class Runner {
 public:
  explicit Runner(const Case& input) : input_(input), dictionary_(&injector_) {
    timeout_cycles_[0] = timeout_cycles_[1] = input.idle_timeout;
  }
  Output run();

 private:
  bool mac_stores(const PortEvent& event, unsigned port);
  std::size_t fifo_store(unsigned port, std::size_t position);
  bool take_column(unsigned port, unsigned index, std::uint16_t job, Column& column, JobCounts& counts);
  void take_frame(unsigned port, const Bytes& bytes, std::uint32_t& expected, Column& column,
                  JobCounts& counts, std::size_t bad_byte);
  void run_job(unsigned index, std::uint16_t number, Collation collation, Abandon abandon);
  void merge(const JobResult& job, const JobCounts& counts);
  Abandon abandoned(std::size_t position, unsigned index) const;
  void load_timeout(unsigned port);

  // TRACE EVENTS
  void trace_frame(unsigned port, unsigned reason, std::uint32_t row);
  void trace_line(const std::string& text);
  void trace_flags(std::uint32_t before);

  const Case& input_;
  Output output_;
  Injector injector_;
  Dictionary dictionary_;
  std::size_t cursor_[2] = {0, 0};
  unsigned jobs_since_reset_ = 0;
  bool stalled_ = false;
  unsigned trace_job_ = 0;                                // job index that events are filed under

  // Port state as the walk passes the port's events.
  bool clock_lost_[2] = {false, false};
  bool link_down_[2] = {false, false};
  bool refused_[2] = {false, false};                      // next frame starts inside an rx reset
  bool first_column_[2] = {true, true};                   // no column since the last core reset

  // IDLE_TIMEOUT written in mid-stream, loaded by each port's timer at its next restart.
  std::uint64_t timeout_cycles_[2];
  std::uint64_t timeout_written_ = 0;
  bool timeout_waiting_[2] = {false, false};

  // RX FIFO faults are armed apart from INJECT_SELECT, one per port.
  struct FifoFault {
    bool armed = false;
    std::uint32_t address = 0;
    unsigned flips = 0;
  };
  FifoFault fifo_fault_[2];
  std::uint32_t fifo_pointer_[2] = {0, 0};
  std::size_t fifo_next_[2] = {0, 0};                     // first event not yet stored
  std::size_t fifo_last_bad_[2] = {0, 0};
};

// RX FIFO
// A stored frame takes whole 8-byte words from the write pointer. Returns the
// offset of the first byte of an uncorrectable word, or the frame length.
std::size_t Runner::fifo_store(unsigned port, std::size_t position) {
  const Bytes& bytes = input_.port[port][position].bytes;

  // A frame of a newer job is met again by its own job's walk.
  if (position < fifo_next_[port]) return fifo_last_bad_[port];
  fifo_next_[port] = position + 1;
  fifo_last_bad_[port] = bytes.size();

  std::uint32_t words = static_cast<std::uint32_t>((bytes.size() + 7) / 8);
  std::uint32_t first = fifo_pointer_[port];
  fifo_pointer_[port] = (first + words) % RX_FIFO_WORDS;

  FifoFault& fault = fifo_fault_[port];
  if (!fault.armed) return bytes.size();
  std::uint32_t word = (fault.address + RX_FIFO_WORDS - first) % RX_FIFO_WORDS;
  if (word >= words) return bytes.size();
  fault.armed = false;
  if (fault.flips >= 2) fifo_last_bad_[port] = 8 * static_cast<std::size_t>(word);
  return fifo_last_bad_[port];
}


// TRACE EVENTS
// Each line is filed under the job whose column reading met the event.
void Runner::trace_line(const std::string& text) {
  output_.trace_events.push_back(text);
}

// ERROR_FLAGS bits that a job set first, as eight hex digits.
void Runner::trace_flags(std::uint32_t before) {
  std::uint32_t rose = output_.registers.error_flags & ~before;
  if (rose == 0) return;
  char digits[9];
  std::snprintf(digits, sizeof digits, "%08x", rose);
  trace_line("flags " + std::to_string(trace_job_) + " " + digits);
}

// Frame reasons use the trace record encoding. The MAC never reads the
// header, and a header on an uncorrectable word is not trusted, so those
// records carry row 0.
std::uint32_t first_row_field(const Bytes& bytes) {
  return (read16(bytes, 22) << 16 | read16(bytes, 24)) & ROW_NONE;
}

void Runner::trace_frame(unsigned port, unsigned reason, std::uint32_t row) {
  trace_line("frame " + std::to_string(trace_job_) + " " + std::to_string(port) + " " +
             std::to_string(reason) + " " + std::to_string(row));
}

// MAC
// Bad FCS and length drops happen in the MAC whatever the core is doing, so
// they go straight to the registers.
bool Runner::mac_stores(const PortEvent& event, unsigned port) {
  Registers& registers = output_.registers;

  // A frame that starts while its rx domain is in reset is still on the line
  // when the reset ends, and the MAC waits for idle, so it is lost uncounted.
  if (refused_[port]) {
    refused_[port] = false;
    return false;
  }
  if (event.bytes.size() < MIN_FRAME_BYTES || event.bytes.size() > MAX_FRAME_BYTES) {
    registers.error_flags |= 1u << (FLAG_LENGTH + port);
    ++registers.frames_dropped[port];
    trace_frame(port, 2, 0);
    return false;
  }
  if (event.kind == PortEvent::badfcs) {
    registers.error_flags |= 1u << (FLAG_BAD_FCS + port);
    ++registers.frames_dropped[port];
    trace_frame(port, 1, 0);
    return false;
  }
  return read16(event.bytes, 12) != 0x8808;
}

// PARSER
void Runner::take_frame(unsigned port, const Bytes& bytes, std::uint32_t& expected, Column& column,
                        JobCounts& counts, std::size_t bad_byte) {
  auto drop = [&](Flag flag) {
    counts.flags |= 1u << (flag + port);
    ++counts.frames_dropped[port];
  };

  std::uint32_t first = read16(bytes, 22) << 16 | read16(bytes, 24);
  std::uint32_t count = read16(bytes, 26);
  if (first < expected) {
    trace_frame(port, 4, first_row_field(bytes));
    return drop(FLAG_BACKWARDS);
  }
  if (static_cast<std::uint64_t>(first) + count > ROW_NONE) {
    trace_frame(port, 5, first_row_field(bytes));
    return drop(FLAG_ROW_LIMIT);
  }

  // GAP
  if (first > expected) {
    counts.flags |= 1u << (FLAG_ROW_GAP + port);
    column.rows.resize(column.rows.size() + (first - expected), Row{RowKind::absent, {}});
  }
  ++counts.frames_taken[port];
  trace_frame(port, 0, first);

  // STRINGS
  std::size_t offset = COLUMN_HEADER_BYTES;
  for (std::uint32_t k = 0; k < count; ++k) {
    // A length field read from an uncorrectable word is not trusted, so it
    // gives the ECC code even when its value runs past the frame.
    std::size_t length = offset + 2 <= bytes.size() ? read16(bytes, offset) : 0;
    bool length_bad = offset + 2 > bad_byte;
    if (offset + 2 > bytes.size() || (offset + 2 + length > bytes.size() && !length_bad)) {
      counts.flags |= 1u << (FLAG_MALFORMED + port);
      column.rows.resize(column.rows.size() + (count - k), Row{RowKind::absent, {}});
      break;
    }

    // An uncorrectable RX FIFO word gives its first string the ECC code and
    // ends the frame there. The parser sees the three words from the length
    // field on before a string leaves. A bad word further on is met after
    // that, so the string has gone on whole and holds its staging segments.
    if (length_bad || offset + 2 + length > bad_byte) {
      counts.flags |= 1u << FLAG_ECC;
      Row row{RowKind::fifo_ecc, {}};
      if (length <= MAX_STRING_BYTES && bad_byte >= 8 * (offset / 8 + 3)) {
        auto start = bytes.begin() + static_cast<std::ptrdiff_t>(offset + 2);
        row.text = Bytes(start, start + static_cast<std::ptrdiff_t>(length));
      }
      column.rows.push_back(row);
      column.rows.resize(column.rows.size() + (count - k - 1), Row{RowKind::absent, {}});
      break;
    }
    if (length > MAX_STRING_BYTES) {
      counts.flags |= 1u << FLAG_TOO_LONG;
      column.rows.push_back(Row{RowKind::too_long, {}});
    } else {
      auto start = bytes.begin() + static_cast<std::ptrdiff_t>(offset + 2);
      column.rows.push_back(Row{RowKind::string, Bytes(start, start + static_cast<std::ptrdiff_t>(length))});
    }
    offset += 2 + length;
  }

  expected = first + count;
  if (bytes[15] & 1) column.closed = true;
}

// Walks the port's events for one job. Returns false when the stream runs out
// with the column still open.
bool Runner::take_column(unsigned port, unsigned index, std::uint16_t job, Column& column,
                         JobCounts& counts) {
  const std::vector<PortEvent>& events = input_.port[port];
  std::size_t& cursor = cursor_[port];
  std::uint32_t expected = 0;
  std::uint64_t idle_ns = 0;
  load_timeout(port);

  // The cut-off flags come in the order of the trace causes 1 to 5.
  auto cut = [&](Flag flag) {
    counts.flags |= 1u << (flag + port);
    column.closed = true;
    column.end_cause = 1 + (flag - FLAG_NEWER_JOB) / 2;
  };

  // When the port's stream names this job's start, the idle timer runs only
  // from there. A later walk begins where its column opened. The first walk
  // after a reset waits between columns for a frame of its job or its start.
  bool started = true;
  for (std::size_t i = cursor; i < events.size(); ++i)
    if (events[i].kind == PortEvent::wait_start && events[i].starts >= index + 1) {
      started = events[i].starts != index + 1;
      break;
    }
  bool open = !first_column_[port];
  first_column_[port] = false;

  for (; cursor < events.size(); ++cursor) {
    const PortEvent& event = events[cursor];
    switch (event.kind) {
      case PortEvent::frame:
      case PortEvent::badfcs: {
        if (!mac_stores(event, port)) break;
        idle_ns = 0;
        load_timeout(port);
        std::size_t bad_byte = fifo_store(port, cursor);

        // The parser reads the whole header before it looks at the job. An
        // uncorrectable RX FIFO word in the header drops the frame.
        const Bytes& bytes = event.bytes;
        if (bad_byte < COLUMN_HEADER_BYTES) {
          counts.flags |= 1u << (FLAG_HEADER + port) | 1u << FLAG_ECC;
          ++counts.frames_dropped[port];
          trace_frame(port, 3, 0);
          break;
        }
        if (read16(bytes, 12) != 0x88b5 || bytes[14] != 0x01 || (bytes[15] & 0xfe) != 0 ||
            bytes[18] != port || bytes[19] != 0 || read16(bytes, 28) != 0) {
          counts.flags |= 1u << (FLAG_HEADER + port);
          ++counts.frames_dropped[port];
          trace_frame(port, 3, first_row_field(bytes));
          break;
        }
        std::uint16_t frame_job = static_cast<std::uint16_t>(read16(event.bytes, 16));

        // A newer frame cuts an open column and waits for its own job.
        if (frame_job != job && is_newer(frame_job, job)) {
          if (!column.closed) cut(FLAG_NEWER_JOB);
          return true;
        }
        if (frame_job != job || column.closed) {
          counts.flags |= 1u << (FLAG_LATE + port);
          ++counts.frames_dropped[port];
          trace_frame(port, 6, first_row_field(bytes));
          break;
        }
        open = true;
        take_frame(port, event.bytes, expected, column, counts, bad_byte);
        break;
      }

      case PortEvent::idle:
        if (!open || column.closed || !started) break;
        idle_ns += event.ns;
        if (idle_ns > timeout_cycles_[port] * CORE_CYCLE_NS) cut(FLAG_IDLE);
        break;

      case PortEvent::idle_timeout:
        if (open && !column.closed && started) cut(FLAG_IDLE);
        break;

      // The testbench writes this in place of a frame that found no room.
      // Only the trace sees it, because FRAMES_DROPPED does not count it.
      case PortEvent::overflow_drop:
        trace_frame(port, 7, 0);
        break;

      case PortEvent::link_down:
        link_down_[port] = true;
        if (open && !column.closed) cut(FLAG_LINK_DOWN);
        break;

      case PortEvent::link_up:
        link_down_[port] = false;
        break;

      case PortEvent::clock_stop:
        clock_lost_[port] = true;
        if (open && !column.closed) cut(FLAG_CLOCK_LOST);
        break;

      case PortEvent::clock_start:
        clock_lost_[port] = false;
        break;

      case PortEvent::wait_reset:
        refused_[port] = true;
        break;

      // A later job's start belongs to that job's walk. At this job's own
      // start a lost clock or a down link cuts the column off at once.
      case PortEvent::wait_start:
        if (event.starts > index + 1) return column.closed;
        if (event.starts < index + 1 || column.closed) break;
        started = true;
        open = true;
        if (clock_lost_[port]) cut(FLAG_CLOCK_LOST);
        else if (link_down_[port]) cut(FLAG_LINK_DOWN);
        break;

      case PortEvent::abort:
        if (open && !column.closed) cut(FLAG_ABORT);
        break;

      // A clear meets only the flags raised before it in this walk, so a
      // case clears flags that no other stream raises meanwhile.
      case PortEvent::clear_flags:
        counts.flags &= ~event.value;
        output_.registers.error_flags &= ~event.value;
        break;

      case PortEvent::set_timeout:
        timeout_written_ = event.value;
        timeout_waiting_[0] = timeout_waiting_[1] = true;
        break;

      // The column of an abandoned job ends here, and the next job's column
      // opens as the first one after power-up does.
      case PortEvent::core_reset:
        column.closed = true;
        first_column_[port] = true;
        ++cursor;
        return true;

      default:
        break;
    }
  }
  return column.closed;
}

void Runner::load_timeout(unsigned port) {
  if (!timeout_waiting_[port]) return;
  timeout_cycles_[port] = timeout_written_;
  timeout_waiting_[port] = false;
}

// JOBS
// A job is abandoned when a core or sdram reset follows its start before a
// wait_jobs that covers it. A reset_join meets the job's join.
Abandon Runner::abandoned(std::size_t position, unsigned index) const {
  for (std::size_t i = position + 1; i < input_.host.size(); ++i) {
    const HostEvent& event = input_.host[i];
    if (event.kind == HostEvent::wait_jobs && event.value > index) return Abandon::none;
    if (event.kind == HostEvent::reset && (event.name == "core" || event.name == "sdram")) return Abandon::encode;
    if (event.kind == HostEvent::reset_join) return Abandon::join;
  }
  return Abandon::none;
}

void Runner::run_job(unsigned index, std::uint16_t number, Collation collation, Abandon abandon) {
  JobResult job;
  job.index = index;
  job.number = number;
  job.map = jobs_since_reset_ % 2;
  job.collation = collation;
  for (unsigned port = 0; port < 2; ++port) job.region[port] = 2 * job.map + port;
  ++jobs_since_reset_;
  dictionary_.clear(collation);

  // COLUMNS
  Column columns[2];
  JobCounts counts;
  for (unsigned port = 0; port < 2; ++port) {
    if (take_column(port, index, number, columns[port], counts)) continue;
    output_.notes.push_back("job " + std::to_string(index) + " (number " + std::to_string(number) +
                            ") never completes, port " + std::to_string(port) +
                            " column is still open at the end of its stream");
    stalled_ = true;
    return;
  }

  // TRACE CUT-OFFS
  for (unsigned port = 0; port < 2; ++port)
    trace_line("cutoff " + std::to_string(index) + " " + std::to_string(port) + " " +
               std::to_string(columns[port].end_cause) + " " + std::to_string(columns[port].rows.size()));

  // STAGING RING WRITES
  std::vector<bool> staging_bad[2];
  for (unsigned port = 0; port < 2; ++port) {
    Memory memory = port == 0 ? Memory::staging0 : Memory::staging1;
    std::uint32_t pointer = 0;
    for (const Row& row : columns[port].rows) {
      bool bad = false;
      if (row.kind == RowKind::string || row.kind == RowKind::fifo_ecc)
        for (std::uint32_t i = 0; i < segment_count(row.text.size()); ++i)
          bad |= injector_.write(memory, pointer++ % STAGING_SEGMENTS);
      staging_bad[port].push_back(bad);
    }
  }

  // COMMITS IN SEQ ORDER
  CodeMap maps[2];
  std::size_t rows = std::max(columns[0].rows.size(), columns[1].rows.size());
  for (std::size_t row = 0; row < rows; ++row) {
    for (unsigned port = 0; port < 2; ++port) {
      if (row >= columns[port].rows.size()) continue;
      const Row& item = columns[port].rows[row];
      std::uint32_t word = CODE_ABSENT;
      if (item.kind == RowKind::too_long) word = CODE_TOO_LONG;
      if (item.kind == RowKind::fifo_ecc) word = CODE_ECC;
      std::uint32_t codes_before = dictionary_.codes();
      std::uint32_t bump_before = dictionary_.bump();
      if (item.kind == RowKind::string) word = dictionary_.commit(item.text, staging_bad[port][row]);
      if (dictionary_.codes() != codes_before)
        trace_line("insert " + std::to_string(index) + " " + std::to_string(codes_before) + " " +
                   std::to_string(bump_before));
      if (word == CODE_ECC) counts.flags |= 1u << FLAG_ECC;
      job.column[port].push_back(word);

      // FOLDED HIT
      if (dictionary_.folded_hit())
        trace_line("folded " + std::to_string(index) + " " + std::to_string(port) + " " +
                   std::to_string(row) + " " + std::to_string(word));

      // Engine 1 - port builds from this port.
      if (!is_code(word)) continue;
      unsigned engine = 1 - port;
      CodeMap& map = maps[engine];
      if (map.uncorrectable[word]) {
        counts.flags |= 1u << FLAG_MAP_ECC;
      } else if (map.row[word] == ROW_NONE) {
        map.row[word] = static_cast<std::uint32_t>(row);
        map.uncorrectable[word] = injector_.write(engine == 0 ? Memory::map0 : Memory::map1, word);
      }
    }
  }
  if (dictionary_.sealed()) counts.flags |= 1u << FLAG_SEALED;

  // An sdram reset lets the encode run to the end of its columns and keeps
  // its counts, and only the join is dropped. After a core reset the counts
  // are cleared anyway.
  if (abandon == Abandon::encode) {
    merge(job, counts);
    output_.notes.push_back("job " + std::to_string(index) + " (number " + std::to_string(number) +
                            ") is abandoned by a reset");
    return;
  }
  JobCounts encode_counts = counts;

  // JOIN
  for (unsigned engine = 0; engine < 2; ++engine) {
    std::vector<std::pair<std::uint32_t, std::uint32_t>> pairs;
    const std::vector<std::uint32_t>& probe = job.column[engine];
    for (std::size_t row = 0; row < probe.size(); ++row) {
      std::uint32_t word = probe[row];
      if (!is_code(word)) continue;
      if (maps[engine].uncorrectable[word])
        counts.flags |= 1u << FLAG_MAP_ECC;
      else if (maps[engine].row[word] != ROW_NONE)
        pairs.emplace_back(static_cast<std::uint32_t>(row), maps[engine].row[word]);
    }
    job.pairs[engine] = static_cast<std::uint32_t>(pairs.size());

    // RESULT FRAMES
    std::size_t sent = 0;
    std::uint32_t sequence = 0;
    do {
      std::size_t count = std::min<std::size_t>(PAIRS_PER_FRAME, pairs.size() - sent);
      bool last = sent + count == pairs.size();
      Bytes frame = {0xff, 0xff, 0xff, 0xff, 0xff, 0xff, 0x02, 0x00, 0x54, 0x52, 0x00,
                     static_cast<std::uint8_t>(engine)};
      put16(frame, 0x88b6);
      frame.push_back(0x02);
      frame.push_back(last ? 0x01 : 0x00);
      put16(frame, number);
      frame.push_back(static_cast<std::uint8_t>(engine));
      frame.push_back(0x00);
      put16(frame, sequence++);
      put16(frame, static_cast<std::uint32_t>(count));
      frame.resize(RESULT_HEADER_BYTES, 0);
      for (std::size_t i = sent; i < sent + count; ++i) {
        put32(frame, pairs[i].first);
        put32(frame, pairs[i].second);
      }
      if (frame.size() < MIN_FRAME_BYTES) frame.resize(MIN_FRAME_BYTES, 0);
      job.frames[engine].push_back(frame);
      sent += count;
    } while (sent < pairs.size());
  }

  // A join cut by an sdram reset sends only a first part of its frames, which
  // the testbench takes from the wire, so the job adds no pairs and no flag
  // of its probe.
  if (abandon == Abandon::join) {
    job.cut = true;
    job.pairs[0] = job.pairs[1] = 0;
    merge(job, encode_counts);
    output_.notes.push_back("job " + std::to_string(index) + " (number " + std::to_string(number) +
                            ") has its join cut by an sdram reset");
    output_.jobs.push_back(std::move(job));
    return;
  }

  merge(job, counts);
  output_.jobs.push_back(std::move(job));
}

void Runner::merge(const JobResult& job, const JobCounts& counts) {
  Registers& registers = output_.registers;
  registers.error_flags |= counts.flags;
  for (unsigned port = 0; port < 2; ++port) {
    registers.rows_committed[port] += static_cast<std::uint32_t>(job.column[port].size());
    registers.pairs[port] += job.pairs[port];
    registers.frames_taken[port] += counts.frames_taken[port];
    registers.frames_dropped[port] += counts.frames_dropped[port];
  }
  registers.codes_allocated = dictionary_.codes();
  registers.heap_words_used = dictionary_.bump();
}

Output Runner::run() {
  unsigned started = 0;
  bool fault_pending = false;
  HostEvent fault;
  std::set<std::size_t> taken_at_start;                  // inject_now and inject_mask events met in mid-job

  for (std::size_t position = 0; position < input_.host.size(); ++position) {
    const HostEvent& event = input_.host[position];
    switch (event.kind) {
      // Faults in the heap mirror and the trace buffer change no model output.
      case HostEvent::inject:
        if (event.memory == Memory::mirror || event.memory == Memory::trace) break;
        if (event.memory == Memory::rxfifo0 || event.memory == Memory::rxfifo1) {
          fifo_fault_[event.memory == Memory::rxfifo1] = {true, event.value % RX_FIFO_WORDS, event.flips};
          break;
        }
        fault = event;
        fault_pending = true;
        break;

      case HostEvent::inject_now:
        if (taken_at_start.count(position)) break;
        fault = event;
        fault_pending = true;
        break;

      case HostEvent::inject_mask:
        if (taken_at_start.count(position) || !fault_pending) break;
        fault.flips = event.flips;
        break;

      case HostEvent::job_start:
        if (stalled_) {
          output_.notes.push_back("job " + std::to_string(started) + " (number " +
                                  std::to_string(event.value) + ") never starts");
          ++started;
          break;
        }
        // A fault armed while this job runs is armed from its start, which
        // holds while the case keeps its word unwritten until the arm.
        for (std::size_t i = position + 1; i < input_.host.size(); ++i) {
          const HostEvent& later = input_.host[i];
          if (later.kind == HostEvent::job_start || later.kind == HostEvent::reset ||
              later.kind == HostEvent::reset_join ||
              (later.kind == HostEvent::wait_jobs && later.value > started))
            break;
          if (later.kind == HostEvent::inject_now) {
            fault = later;
            fault_pending = true;
            taken_at_start.insert(i);
          } else if (later.kind == HostEvent::inject_mask && fault_pending) {
            fault.flips = later.flips;
            taken_at_start.insert(i);
          }
        }
        if (fault_pending) injector_.arm(fault.memory, fault.value, fault.flips);
        fault_pending = false;
        trace_job_ = started;
        {
          std::uint32_t flags_before = output_.registers.error_flags;
          run_job(started, static_cast<std::uint16_t>(event.value), event.collation,
                  abandoned(position, started));
          trace_flags(flags_before);
        }
        ++started;
        break;

      // A start written while another is pending is ignored with its collation,
      // and the pending start keeps its own.
      case HostEvent::ignored_start:
        break;

      // A core reset clears every core register, the dictionary and the armed fault.
      case HostEvent::reset:
        if (event.name != "core") break;
        output_.registers = Registers{};
        injector_ = Injector{};
        dictionary_.clear();
        jobs_since_reset_ = 0;
        fifo_pointer_[0] = fifo_pointer_[1] = 0;
        break;

      default:
        break;
    }
  }

  // MAC drops of frames that no job reached
  trace_job_ = started;
  std::uint32_t flags_before = output_.registers.error_flags;
  for (unsigned port = 0; port < 2; ++port)
    for (std::size_t i = cursor_[port]; i < input_.port[port].size(); ++i) {
      const PortEvent& event = input_.port[port][i];
      if (event.kind == PortEvent::wait_reset) refused_[port] = true;
      if (event.kind == PortEvent::clear_flags) output_.registers.error_flags &= ~event.value;
      if (event.kind == PortEvent::overflow_drop) trace_frame(port, 7, 0);
      if ((event.kind == PortEvent::frame || event.kind == PortEvent::badfcs) && mac_stores(event, port))
        fifo_store(port, i);
    }
  trace_flags(flags_before);
  return output_;
}

}  // namespace

Output run_case(const Case& input) {
  Runner runner(input);
  return runner.run();
}

}  // namespace tureen
