#include "tureen/model.hpp"

#include <algorithm>
#include <fstream>
#include <sstream>

namespace tureen {

ParseError::ParseError(int line_number, const std::string& message)
    : std::runtime_error("line " + std::to_string(line_number) + ": " + message),
      line(line_number) {}

// HEX
namespace {

int hex_digit(char symbol) {
  if (symbol >= '0' && symbol <= '9') return symbol - '0';
  if (symbol >= 'a' && symbol <= 'f') return symbol - 'a' + 10;
  if (symbol >= 'A' && symbol <= 'F') return symbol - 'A' + 10;
  return -1;
}

std::string strip_prefix(const std::string& text) {
  if (text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X')) return text.substr(2);
  return text;
}

std::uint64_t parse_number(const std::string& text, int line, std::uint64_t limit) {
  std::string digits = strip_prefix(text);
  int base = digits.size() != text.size() ? 16 : 10;
  if (digits.empty()) throw ParseError(line, "missing number");
  std::uint64_t value = 0;
  for (char symbol : digits) {
    int digit = hex_digit(symbol);
    if (digit < 0 || digit >= base) throw ParseError(line, "bad number '" + text + "'");
    value = value * base + digit;
    if (value > limit) throw ParseError(line, "number out of range '" + text + "'");
  }
  return value;
}

// Hex fields of inject take no prefix but accept one.
std::uint64_t parse_hex_number(const std::string& text, int line, std::uint64_t limit) {
  std::string digits = strip_prefix(text);
  return parse_number("0x" + digits, line, limit);
}

unsigned mask_flips(const std::string& text, int line, unsigned width) {
  std::string digits = strip_prefix(text);
  if (digits.empty() || digits.size() > 18) throw ParseError(line, "bad mask '" + text + "'");
  unsigned flips = 0;
  unsigned bit = 0;
  for (auto symbol = digits.rbegin(); symbol != digits.rend(); ++symbol, bit += 4) {
    int digit = hex_digit(*symbol);
    if (digit < 0) throw ParseError(line, "bad mask '" + text + "'");
    for (unsigned i = 0; i < 4; ++i)
      if ((digit >> i & 1) && bit + i < width) ++flips;
  }
  return flips;
}

// TRACE EVENTS
// A class list is "none" or class names joined by commas.
void check_trace_classes(const std::string& text, int line) {
  static const char* const NAMES[] = {"commit", "result", "frame", "cutoff", "insert", "error", "folded"};
  if (text == "none") return;
  std::size_t start = 0;
  while (start <= text.size()) {
    std::size_t comma = text.find(',', start);
    std::string name = text.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
    bool known = false;
    for (const char* candidate : NAMES) known |= name == candidate;
    if (!known) throw ParseError(line, "unknown trace class '" + name + "'");
    if (comma == std::string::npos) break;
    start = comma + 1;
  }
}

// JOB_START bit 16. A start without the word is binary.
Collation parse_collation(const std::vector<std::string>& words, int line) {
  if (words.size() == 3 || words[3] == "binary") return Collation::binary;
  if (words[3] == "nocase") return Collation::nocase;
  throw ParseError(line, "unknown collation '" + words[3] + "'");
}

// HOST CLOCK EVENTS
// The model sees none of them. A reset started here is of a domain whose reset
// changes no model output, because core and sdram resets abandon jobs.
void check_reset_domains(const std::string& text, int line) {
  std::size_t start = 0;
  while (start <= text.size()) {
    std::size_t comma = text.find(',', start);
    std::string name = text.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
    if (name != "rx0" && name != "rx1" && name != "tx" && name != "host")
      throw ParseError(line, "reset_start takes rx0, rx1, tx and host, not '" + name + "'");
    if (comma == std::string::npos) break;
    start = comma + 1;
  }
}

void parse_host_clock_event(const std::vector<std::string>& words, int line) {
  const std::string& command = words[1];
  auto need = [&](std::size_t count) {
    if (words.size() != count)
      throw ParseError(line, "'" + command + "' takes " + std::to_string(count - 2) + " arguments");
  };

  if (command == "reset_start") {
    need(3);
    check_reset_domains(words[2], line);
  } else if (command == "host_status" || command == "host_status_clear") {
    need(3);
    parse_hex_number(words[2], line, 0xffffffffull);
  } else if (command == "usb_stop") {
    // PHASE COUNT read ADDRESS, or PHASE COUNT write ADDRESS VALUE
    bool writing = words.size() == 7 && words[4] == "write";
    if (!writing && !(words.size() == 6 && words[4] == "read"))
      throw ParseError(line, "'usb_stop' takes PHASE COUNT read ADDRESS or PHASE COUNT write ADDRESS VALUE");
    std::uint64_t count = parse_number(words[3], line, 0xffff);
    parse_hex_number(words[5], line, 0xffff);
    if (writing) parse_hex_number(words[6], line, 0xffffffffull);
    std::uint64_t command_bytes = writing ? 7 : 3;
    std::uint64_t response_bytes = writing ? 2 : 6;
    const std::string& phase = words[2];
    bool inside = phase == "read"      ? count >= 1 && count < command_bytes
                  : phase == "write"   ? count >= 1 && count < response_bytes
                  : phase == "request";
    if (phase != "read" && phase != "request" && phase != "write")
      throw ParseError(line, "usb_stop phase is read, request or write, not '" + phase + "'");
    if (!inside) throw ParseError(line, "usb_stop count " + words[3] + " is outside the " + phase + " phase");
  } else {
    need(2);
  }
}

void parse_trace_event(const std::vector<std::string>& words, int line, HostEvent& event) {
  const std::string& command = words[1];
  if (command == "trace_arm") {
    if (words.size() != 7) throw ParseError(line, "'trace_arm' takes 5 arguments");
    check_trace_classes(words[2], line);
    check_trace_classes(words[3], line);
    parse_number(words[4], line, 2047);
    parse_hex_number(words[5], line, 0xfffffffffull);
    parse_hex_number(words[6], line, 0xfffffffffull);
  } else if (command == "trace_stop" || command == "trace_read") {
    if (words.size() != 2) throw ParseError(line, "'" + command + "' takes 0 arguments");
  } else {
    throw ParseError(line, "unknown event '" + command + "' on stream 'host'");
  }
  event.kind = HostEvent::trace;
  event.name = command;
}

}  // namespace

Bytes parse_hex(const std::string& text) {
  Bytes bytes;
  if (text.size() % 2 != 0) throw std::invalid_argument("odd number of hex digits");
  for (std::size_t i = 0; i < text.size(); i += 2) {
    int high = hex_digit(text[i]);
    int low = hex_digit(text[i + 1]);
    if (high < 0 || low < 0) throw std::invalid_argument("bad hex digit");
    bytes.push_back(static_cast<std::uint8_t>(high << 4 | low));
  }
  return bytes;
}

std::string to_hex(const Bytes& bytes) {
  static const char DIGITS[] = "0123456789abcdef";
  std::string text;
  text.reserve(2 * bytes.size());
  for (std::uint8_t byte : bytes) {
    text.push_back(DIGITS[byte >> 4]);
    text.push_back(DIGITS[byte & 15]);
  }
  return text;
}

// CASE FILE
Case parse_case(std::istream& input) {
  Case result;
  std::string text;
  int line = 0;

  while (std::getline(input, text)) {
    ++line;
    std::istringstream fields(text);
    std::vector<std::string> words;
    for (std::string word; fields >> word;) words.push_back(word);
    if (words.empty() || words[0][0] == '#') continue;

    const std::string& stream = words[0];
    if (words.size() < 2) throw ParseError(line, "event missing after '" + stream + "'");
    const std::string& event = words[1];
    auto need = [&](std::size_t count) {
      if (words.size() != count)
        throw ParseError(line, "'" + event + "' takes " + std::to_string(count - 2) + " arguments");
    };

    // SETTINGS
    if (stream == "set") {
      need(3);

      // Only a partner clock offset may be negative.
      bool signed_value = (event == "ppm0" || event == "ppm1") && words[2].size() > 1 &&
                          words[2][0] == '-';
      std::uint64_t value = parse_number(words[2].substr(signed_value ? 1 : 0), line, 0xffffffffull);

      // The testbench alone reads the trace settings.
      if (event == "trace_frame_rows") {
        if (value > 1) throw ParseError(line, "trace_frame_rows is 0 or 1");
        continue;
      }

      if (event == "idle_timeout") {
        if (value == 0) throw ParseError(line, "idle_timeout must be above zero");
        result.idle_timeout = value;
      } else if (event != "ppm0" && event != "ppm1" && event != "pause_ignore0" &&
                 event != "pause_ignore1" && event != "seed" && event != "end_paused0" &&
                 event != "end_paused1") {
        throw ParseError(line, "unknown setting '" + event + "'");
      }
      continue;
    }

    // SHARED EVENTS
    bool port_stream = stream == "p0" || stream == "p1";
    if (!port_stream && stream != "host") throw ParseError(line, "unknown stream '" + stream + "'");
    PortEvent port_event{PortEvent::mark, {}, 0, {}, line};
    HostEvent host_event{HostEvent::mark, 0, 0, {}, Memory::none, 0, line};
    if (event == "mark" || event == "wait") {
      need(3);
      port_event.kind = event == "mark" ? PortEvent::mark : PortEvent::wait;
      host_event.kind = event == "mark" ? HostEvent::mark : HostEvent::wait;
      port_event.name = host_event.name = words[2];
    } else if (event == "idle") {
      need(3);
      port_event.kind = PortEvent::idle;
      host_event.kind = HostEvent::idle;
      port_event.ns = host_event.ns = parse_number(words[2], line, ~0ull >> 8);

    // PORT EVENTS
    } else if (port_stream && (event == "frame" || event == "badfcs" || event == "first_frame")) {
      // A first_frame is timed by the testbench alone and is a frame here.
      std::size_t first = event == "first_frame" ? 3 : 2;
      if (first == 3 && words.size() > 2 && words[2] != "rx" && words[2] != "core")
        throw ParseError(line, "first_frame takes rx or core");
      if (words.size() < first + 1) throw ParseError(line, "frame bytes missing");
      std::string hex;
      for (std::size_t i = first; i < words.size(); ++i) hex += words[i];
      try {
        port_event.bytes = parse_hex(hex);
      } catch (const std::invalid_argument& problem) {
        throw ParseError(line, problem.what());
      }
      port_event.kind = event == "badfcs" ? PortEvent::badfcs : PortEvent::frame;
    } else if (port_stream && event == "idle_timeout") {
      need(2), port_event.kind = PortEvent::idle_timeout;
    } else if (port_stream && event == "overflow_drop") {
      need(2), port_event.kind = PortEvent::overflow_drop;
    } else if (port_stream && event == "link_down") {
      need(2), port_event.kind = PortEvent::link_down;
    } else if (port_stream && event == "link_up") {
      need(2), port_event.kind = PortEvent::link_up;
    } else if (port_stream && event == "clock_stop") {
      need(2), port_event.kind = PortEvent::clock_stop;
    } else if (port_stream && event == "clock_start") {
      need(2), port_event.kind = PortEvent::clock_start;
    } else if (port_stream && event == "abort") {
      need(2), port_event.kind = PortEvent::abort;
    } else if (port_stream && event == "wait_reset") {
      need(2), port_event.kind = PortEvent::wait_reset;
    } else if (port_stream && event == "clear_flags") {
      need(3);
      port_event.kind = PortEvent::clear_flags;
      port_event.value = static_cast<std::uint32_t>(parse_hex_number(words[2], line, 0xffffffffull));
    } else if (port_stream && event == "set_timeout") {
      need(3);
      port_event.kind = PortEvent::set_timeout;
      port_event.value = static_cast<std::uint32_t>(parse_number(words[2], line, 0xffffffffull));
      if (port_event.value == 0) throw ParseError(line, "set_timeout must be above zero");
    } else if (port_stream && event == "core_reset") {
      need(2), port_event.kind = PortEvent::core_reset;
    } else if (port_stream && event == "wait_start") {
      need(3);
      port_event.kind = PortEvent::wait_start;
      port_event.starts = static_cast<std::uint32_t>(parse_number(words[2], line, 0xffffffffull));
      if (port_event.starts == 0) throw ParseError(line, "wait_start counts from 1");

    // HOST EVENTS
    } else if (!port_stream && (event == "job_start" || event == "job_start_ignored")) {
      if (words.size() != 3 && words.size() != 4)
        throw ParseError(line, "'" + event + "' takes JOB and an optional collation");
      host_event.kind = event == "job_start" ? HostEvent::job_start : HostEvent::ignored_start;
      host_event.value = static_cast<std::uint32_t>(parse_number(words[2], line, 0xffff));
      host_event.collation = parse_collation(words, line);
    } else if (!port_stream && event == "core_stop") {
      need(3);
      host_event.kind = HostEvent::core_stop;
      host_event.ns = parse_number(words[2], line, ~0ull >> 8);
    } else if (!port_stream && (event == "reset" || event == "reset_first")) {
      need(3);
      const std::string& domain = words[2];
      if (domain != "core" && domain != "sdram" && domain != "rx0" && domain != "rx1" &&
          domain != "tx" && domain != "host")
        throw ParseError(line, "unknown reset domain '" + domain + "'");
      host_event.kind = HostEvent::reset;
      host_event.name = domain;
    } else if (!port_stream && (event == "inject" || event == "inject_now")) {
      need(5);
      std::optional<Memory> memory = memory_from_name(words[2]);
      if (!memory) throw ParseError(line, "unknown memory '" + words[2] + "'");
      bool register_fault = *memory == Memory::bucket || *memory == Memory::heap ||
                            *memory == Memory::staging0 || *memory == Memory::staging1 ||
                            *memory == Memory::map0 || *memory == Memory::map1;
      if (event == "inject_now" && !register_fault)
        throw ParseError(line, "inject_now takes a memory of INJECT_SELECT");
      host_event.kind = event == "inject" ? HostEvent::inject : HostEvent::inject_now;
      host_event.memory = *memory;
      host_event.value = static_cast<std::uint32_t>(parse_hex_number(words[3], line, 0x7fff));
      host_event.flips = mask_flips(words[4], line, codeword_bits(*memory));

    // The new mask is counted over the codeword of the fault it changes.
    } else if (!port_stream && event == "inject_mask") {
      need(3);
      auto fault = std::find_if(result.host.rbegin(), result.host.rend(), [](const HostEvent& earlier) {
        return earlier.kind == HostEvent::inject_now;
      });
      if (fault == result.host.rend()) throw ParseError(line, "inject_mask follows no inject_now");
      host_event.kind = HostEvent::inject_mask;
      host_event.memory = fault->memory;
      host_event.flips = mask_flips(words[2], line, codeword_bits(fault->memory));
    } else if (!port_stream && event == "reset_join") {
      need(3);
      host_event.kind = HostEvent::reset_join;
      host_event.name = "sdram";
      host_event.value = static_cast<std::uint32_t>(parse_number(words[2], line, 0xffff));
      if (host_event.value == 0) throw ParseError(line, "reset_join counts frames from 1");
    } else if (!port_stream && event == "mdio_read_reset") {
      need(6);
      parse_number(words[2], line, 31);
      parse_number(words[3], line, 31);
      parse_hex_number(words[4], line, 0xffff);
      parse_number(words[5], line, 64);
      host_event.kind = HostEvent::idle;
    } else if (!port_stream && (event == "mdio_read" || event == "mdio_write")) {
      if (words.size() != 5 && !(words.size() == 6 && words[5] == "stopped"))
        throw ParseError(line, "'" + event + "' takes PHY REGISTER VALUE and an optional 'stopped'");
      host_event.kind = HostEvent::idle;
    } else if (!port_stream && (event == "phy_pulse" || event == "phy_reset_end")) {
      need(2), host_event.kind = HostEvent::idle;
    } else if (!port_stream && event == "phy_reset") {
      need(3);
      host_event.kind = HostEvent::idle;
      host_event.ns = parse_number(words[2], line, ~0ull >> 8);
    } else if (!port_stream && (event == "reset_start" || event == "reset_wait" || event == "usb_stop" ||
                                event == "usb_start" || event == "usb_purge" || event == "host_status" ||
                                event == "host_status_clear")) {
      parse_host_clock_event(words, line);
      host_event.kind = HostEvent::idle;
    // A reset with the core clock stopped is a reset here, and the gate, register
    // and PAUSE checks are the testbench's alone.
    } else if (!port_stream && event == "reset_halted") {
      need(3);
      if (words[2] != "core" && words[2] != "sdram")
        throw ParseError(line, "reset_halted takes core or sdram, not '" + words[2] + "'");
      host_event.kind = HostEvent::reset;
      host_event.name = words[2];
    } else if (!port_stream && (event == "core_halt" || event == "core_resume" || event == "write" ||
                                event == "read" || event == "pause_held" || event == "pause_released" ||
                                event == "pause_count")) {
      host_event.kind = HostEvent::idle;
    } else if (!port_stream && event.rfind("trace_", 0) == 0) {
      parse_trace_event(words, line, host_event);
    } else if (!port_stream && event == "button_reset") {
      // The button resets every domain, which the model takes as a core reset.
      if (words.size() != 3 && !(words.size() == 4 && words[3] == "open_row"))
        throw ParseError(line, "'button_reset' takes NS and an optional open_row");
      parse_number(words[2], line, ~0ull >> 8);
      host_event.kind = HostEvent::reset;
      host_event.name = "core";
    } else if (!port_stream && (event == "register_write" || event == "register_check" ||
                                event == "register_wait")) {
      if (words.size() < 4 || words.size() > 6)
        throw ParseError(line, "'" + event + "' takes NAME, hex values and a limit");
      host_event.kind = HostEvent::idle;
    } else if (!port_stream && event == "wait_jobs") {
      need(3);
      host_event.kind = HostEvent::wait_jobs;
      host_event.value = static_cast<std::uint32_t>(parse_number(words[2], line, 0xffffffffull));
    } else {
      throw ParseError(line, "unknown event '" + event + "' on stream '" + stream + "'");
    }

    if (port_stream)
      result.port[stream == "p1"].push_back(port_event);
    else
      result.host.push_back(host_event);
  }
  return result;
}

Case read_case(const std::string& path) {
  std::ifstream input(path);
  if (!input) throw std::runtime_error("cannot open " + path);
  return parse_case(input);
}

// FRAME BUILDING
Bytes build_column_frame(const ColumnFrame& frame) {
  Bytes bytes = {0x02, 0x00, 0x54, 0x52, 0x00, 0x0e, 0x02, 0x00, 0x50, 0x41, 0x00,
                 static_cast<std::uint8_t>(frame.port)};
  auto put16 = [&](std::uint32_t value) {
    bytes.push_back(static_cast<std::uint8_t>(value >> 8));
    bytes.push_back(static_cast<std::uint8_t>(value));
  };

  put16(0x88b5);
  bytes.push_back(0x01);
  bytes.push_back(frame.end ? 0x01 : 0x00);
  put16(frame.job);
  bytes.push_back(static_cast<std::uint8_t>(frame.port));
  bytes.push_back(0x00);
  put16(frame.sequence);
  put16(frame.first_row >> 16);
  put16(frame.first_row & 0xffff);
  put16(frame.count ? *frame.count : static_cast<std::uint32_t>(frame.strings.size()));
  put16(0);

  for (const Bytes& text : frame.strings) {
    put16(static_cast<std::uint32_t>(text.size()));
    bytes.insert(bytes.end(), text.begin(), text.end());
  }
  if (bytes.size() < MIN_FRAME_BYTES) bytes.resize(MIN_FRAME_BYTES, 0);
  return bytes;
}

}  // namespace tureen
