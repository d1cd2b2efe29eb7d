#include "tureen/model.hpp"

#include <cstdio>
#include <filesystem>
#include <fstream>
#include <sstream>

namespace tureen {

namespace {

std::string hex32(std::uint32_t value) {
  char text[9];
  std::snprintf(text, sizeof text, "%08x", value);
  return text;
}

void write_file(const std::filesystem::path& path, const std::string& text) {
  std::ofstream file(path);
  file << text;
  if (!file) throw std::runtime_error("cannot write " + path.string());
}

}  // namespace

std::string format_registers(const Registers& registers) {
  std::ostringstream text;
  auto line = [&](const char* name, std::uint32_t value) { text << name << ' ' << hex32(value) << '\n'; };
  line("ERROR_FLAGS", registers.error_flags & COMPARED_FLAGS);
  line("ROWS_COMMITTED_0", registers.rows_committed[0]);
  line("ROWS_COMMITTED_1", registers.rows_committed[1]);
  line("CODES_ALLOCATED", registers.codes_allocated);
  line("HEAP_WORDS_USED", registers.heap_words_used);
  line("PAIRS_0", registers.pairs[0]);
  line("PAIRS_1", registers.pairs[1]);
  line("FRAMES_TAKEN_0", registers.frames_taken[0]);
  line("FRAMES_TAKEN_1", registers.frames_taken[1]);
  line("FRAMES_DROPPED_0", registers.frames_dropped[0]);
  line("FRAMES_DROPPED_1", registers.frames_dropped[1]);
  return text.str();
}

void write_output(const Output& output, const std::string& directory) {
  std::filesystem::path root(directory);
  std::filesystem::create_directories(root);

  for (const JobResult& job : output.jobs) {
    std::string prefix = "job" + std::to_string(job.index);

    // A cut join gives the frames that the design may have sent before the reset.
    if (job.cut) {
      for (unsigned engine = 0; engine < 2; ++engine) {
        std::string frames;
        for (const Bytes& frame : job.frames[engine]) frames += to_hex(frame) + '\n';
        write_file(root / (prefix + "_cut" + std::to_string(engine) + ".hex"), frames);
      }
      continue;
    }

    for (unsigned port = 0; port < 2; ++port) {
      std::string text;
      text.reserve(9 * job.column[port].size());
      for (std::uint32_t word : job.column[port]) text += hex32(word) + '\n';
      write_file(root / (prefix + "_column" + std::to_string(port) + ".hex"), text);

      std::string frames;
      for (const Bytes& frame : job.frames[port]) frames += to_hex(frame) + '\n';
      write_file(root / (prefix + "_result" + std::to_string(port) + ".hex"), frames);
    }
  }
  write_file(root / "registers.txt", format_registers(output.registers));

  // TRACE EVENTS
  std::string events;
  for (const std::string& line : output.trace_events) events += line + '\n';
  write_file(root / "events.txt", events);
}

}  // namespace tureen
