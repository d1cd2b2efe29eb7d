#include <sstream>

#include "check.hpp"

using namespace support;
using tureen::PortEvent;

namespace {

std::vector<Bytes> words(std::initializer_list<const char*> values) {
  std::vector<Bytes> result;
  for (const char* value : values) result.push_back(text(value));
  return result;
}

bool rejects(const std::string& input) {
  std::istringstream stream(input);
  try {
    tureen::parse_case(stream);
  } catch (const tureen::ParseError&) {
    return true;
  }
  return false;
}

bool has(const tureen::Output& output, const std::string& line) {
  for (const std::string& event : output.trace_events)
    if (event == line) return true;
  return false;
}

}  // namespace

int main() {
  return check::run({
      {"trace_events_parse",
       [] {
         CHECK(!rejects("host trace_arm commit,frame none 0 0 0\nhost trace_stop\nhost trace_read\n"));
         CHECK(!rejects("host trace_arm none error 2047 0x800000000 fffffffff\nset trace_frame_rows 0\n"));
         CHECK(rejects("host trace_arm commits none 0 0 0\n"));
         CHECK(rejects("host trace_arm commit none 2048 0 0\n"));
         CHECK(rejects("host trace_arm commit none 0 1000000000 0\n"));
         CHECK(rejects("host trace_arm commit none 0 0\n"));
         CHECK(rejects("host trace_read now\n"));
         CHECK(rejects("host trace_start\n"));
         CHECK(rejects("p0 trace_read\n"));
         CHECK(rejects("set trace_frame_rows 2\n"));
         CHECK(!rejects("p1 idle_timeout\nhost inject trace 7ff 3\nhost inject mirror 1ff 1\n"));
         CHECK(rejects("p0 idle_timeout 100\n"));
         CHECK(!rejects("p0 overflow_drop\n"));
         CHECK(rejects("host overflow_drop\n"));
         CHECK(rejects("host idle_timeout\n"));
       }},

      {"frame_and_cutoff_events",
       [] {
         // Port 0: a taken frame at row 0, a bad FCS, a runt, a header error,
         // a taken frame at row 2, then link down. Port 1 ends by its frame.
         Builder builder;
         builder.start(3);
         builder.frame(0, 3, words({"a", "b"}));
         builder.raw(0, tureen::build_column_frame({3, 0, 2, words({"x"}), false, 0, {}}), true);
         builder.raw(0, Bytes(40, 0));
         Bytes header = tureen::build_column_frame({3, 0, 2, words({"y"}), false, 0, {}});
         header[14] = 0x02;
         builder.raw(0, header);
         builder.frame(0, 3, words({"c"}));
         builder.event(0, PortEvent::link_down);
         builder.column(1, 3, words({"a", "z"}));
         tureen::Output output = builder.run();

         CHECK(has(output, "frame 0 0 0 0"));
         CHECK(has(output, "frame 0 0 1 0"));
         CHECK(!has(output, "frame 0 0 1 2"));
         CHECK(has(output, "frame 0 0 2 0"));
         CHECK(has(output, "frame 0 0 3 2"));
         CHECK(has(output, "frame 0 0 0 2"));
         CHECK(has(output, "frame 0 1 0 0"));
         CHECK(has(output, "cutoff 0 0 3 3"));
         CHECK(has(output, "cutoff 0 1 0 2"));
         CHECK(has(output, "flags 0 00100015"));
       }},

      {"ecc_header_drop_event",
       [] {
         // A two-bit fault in RX FIFO word 2 (header bytes 16 to 23) drops
         // port 0's first frame, which was to start at row 0.
         Builder builder;
         builder.inject(tureen::Memory::rxfifo0, 2, 2);
         builder.start(4);
         builder.frame(0, 4, words({"a", "b"}));
         builder.frame(0, 4, words({"c"}), true);
         builder.column(1, 4, words({"d"}));
         tureen::Output output = builder.run();
         CHECK(has(output, "frame 0 0 3 0"));
         CHECK(has(output, "frame 0 0 0 2"));
         CHECK(has(output, "cutoff 0 0 0 3"));
         CHECK_EQ(output.registers.frames_dropped[0], 1u);
       }},

      {"idle_timeout_and_overflow_events",
       [] {
         // Port 0 loses its end-of-column frame and names the idle cut. Port 1
         // ends by its frame, and its own idle_timeout after it does nothing.
         Builder builder;
         builder.start(2);
         builder.start(3);
         builder.frame(0, 2, words({"a", "b"}));
         builder.event(0, PortEvent::idle_timeout);
         builder.frame(0, 2, words({"late"}), true);
         builder.column(1, 2, words({"a"}));
         builder.event(1, PortEvent::idle_timeout);
         builder.new_job();
         builder.columns(3, words({"e"}), words({"f"}));
         // Overflow drops after job 3's column and behind a frame of job 4,
         // which no job reaches.
         builder.event(1, PortEvent::overflow_drop);
         builder.new_job();
         builder.frame(0, 4, words({"g"}));
         builder.event(0, PortEvent::overflow_drop);
         tureen::Output output = builder.run();
         CHECK_EQ(output.jobs.size(), 2u);
         CHECK_EQ(output.registers.frames_dropped[1], 0u);
         CHECK_EQ(output.jobs[0].column[0].size(), 2u);
         CHECK(has(output, "cutoff 0 0 4 2"));
         CHECK(has(output, "cutoff 0 1 0 1"));
         CHECK(has(output, "frame 0 0 6 2"));
         CHECK(has(output, "cutoff 1 0 0 1"));
         CHECK(has(output, "frame 1 1 7 0"));
         CHECK(has(output, "frame 2 0 7 0"));
         CHECK(flag(output, tureen::FLAG_IDLE));
         CHECK(!flag(output, tureen::FLAG_IDLE + 1));
       }},

      {"mirror_and_trace_faults_change_nothing",
       [] {
         // Both are armed after a heap fault, which must still reach its word.
         Builder heap_only;
         heap_only.inject(tureen::Memory::heap, 0, 2);
         Builder faulted = heap_only;
         faulted.inject(tureen::Memory::mirror, 0, 2);
         faulted.inject(tureen::Memory::trace, 0, 2);
         for (Builder* builder : {&heap_only, &faulted}) {
           builder->start(1);
           builder->columns(1, words({"a", "b", "a"}), words({"b", "c"}));
         }
         tureen::Output expected = heap_only.run();
         tureen::Output output = faulted.run();
         CHECK_EQ(output.jobs[0].column[0][2], tureen::CODE_ECC);
         CHECK(output.jobs[0].column[0] == expected.jobs[0].column[0]);
         CHECK(output.trace_events == expected.trace_events);
         CHECK_EQ(output.registers.error_flags, expected.registers.error_flags);
       }},

      {"insert_events",
       [] {
         // Codes in seq order: a 0, b 1, c 2. Each entry takes a header and
         // one data word.
         Builder builder;
         builder.start(1);
         builder.column(0, 1, words({"a", "c"}));
         builder.column(1, 1, words({"b", "a"}));
         tureen::Output output = builder.run();
         CHECK(has(output, "insert 0 0 0"));
         CHECK(has(output, "insert 0 1 2"));
         CHECK(has(output, "insert 0 2 4"));
         CHECK(!has(output, "insert 0 3 6"));
       }},

      {"events_follow_the_job",
       [] {
         // A job reads its ports on to the next newer-job frame, so the runt
         // after job 2's column is filed under job index 1.
         Builder builder;
         builder.start(1);
         builder.start(2);
         builder.columns(1, words({"a"}), words({"b"}));
         builder.new_job();
         builder.columns(2, words({"c"}), words({"c"}));
         builder.raw(1, Bytes(20, 0));
         tureen::Output output = builder.run();
         CHECK(has(output, "insert 1 0 0"));
         CHECK(has(output, "cutoff 1 1 0 1"));
         CHECK(has(output, "frame 1 1 2 0"));
         CHECK(has(output, "flags 1 00000008"));
         CHECK(!has(output, "flags 0 00000008"));
       }},
  });
}
