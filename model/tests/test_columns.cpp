#include "check.hpp"

using namespace support;
using tureen::CODE_ABSENT;
using tureen::PortEvent;

namespace {

std::vector<Bytes> words(std::initializer_list<const char*> values) {
  std::vector<Bytes> result;
  for (const char* value : values) result.push_back(text(value));
  return result;
}

// Port 0 carries a, b, c in one frame, then d, e, then the event, then f.
// The column must end after e.
tureen::Output cut_by(PortEvent::Kind kind, std::uint64_t ns = 0) {
  Builder builder;
  builder.start(4);
  builder.frame(0, 4, words({"a", "b", "c"}));
  builder.frame(0, 4, words({"d", "e"}));
  builder.event(0, kind, ns);
  builder.frame(0, 4, words({"f"}), true);
  builder.column(1, 4, words({"a", "b", "c", "d", "e", "f", "g"}));
  return builder.run();
}

// Port 0 meets the event ahead of its first frame of job 4, which carries a
// and b. With at_start the port's wait_start comes first. With after_reset
// job 3 is abandoned by a core reset while both columns are open.
tureen::Output before_first_frame(PortEvent::Kind kind, bool at_start, bool after_reset) {
  Builder builder;
  std::uint32_t starts = 1;
  if (after_reset) {
    builder.start(3);
    builder.reset("core");
    for (unsigned port = 0; port < 2; ++port) {
      builder.frame(port, 3, words({"x"}));
      builder.event(port, PortEvent::core_reset);
    }
    builder.new_job();
    starts = 2;
  }
  builder.start(4);
  if (at_start) builder.wait_start(0, starts);
  builder.event(0, kind, kind == PortEvent::idle ? 20000000 : 0);
  if (kind == PortEvent::link_down) builder.event(0, PortEvent::link_up);
  if (kind == PortEvent::clock_stop) builder.event(0, PortEvent::clock_start);
  builder.frame(0, 4, words({"a", "b"}), true);
  builder.column(1, 4, words({"a", "b", "c"}));
  return builder.run();
}

tureen::Flag flag_of(PortEvent::Kind kind) {
  switch (kind) {
    case PortEvent::link_down: return tureen::FLAG_LINK_DOWN;
    case PortEvent::clock_stop: return tureen::FLAG_CLOCK_LOST;
    case PortEvent::abort: return tureen::FLAG_ABORT;
    default: return tureen::FLAG_IDLE;
  }
}

}  // namespace

int main() {
  return check::run({
      {"row_gap_marks_absent",
       [] {
         Builder builder;
         builder.start(1);
         builder.frame(0, 1, words({"a", "b"}));
         builder.frame(0, 1, words({"c"}), true, 5);
         builder.column(1, 1, words({"x"}));
         tureen::Output output = builder.run();
         std::vector<std::uint32_t> expected = {0, 2, CODE_ABSENT, CODE_ABSENT, CODE_ABSENT, 3};
         CHECK(output.jobs[0].column[0] == expected);
         CHECK(flag(output, tureen::FLAG_ROW_GAP + 0));
         CHECK(!flag(output, tureen::FLAG_ROW_GAP + 1));
         CHECK_EQ(output.registers.rows_committed[0], 6u);
         CHECK_EQ(output.registers.frames_taken[0], 2u);
       }},

      {"malformed_frame",
       [] {
         // Two strings in 40 bytes, padded to 60, so ten empty strings read
         // from the padding and the count runs out at byte 60.
         Builder builder;
         builder.start(1);
         tureen::ColumnFrame frame;
         frame.job = 1;
         frame.port = 1;
         frame.strings = words({"one", "two"});
         frame.count = 40;
         frame.end = true;
         builder.raw(1, tureen::build_column_frame(frame));
         builder.column(0, 1, words({"two"}));
         tureen::Output output = builder.run();
         const std::vector<std::uint32_t>& column = output.jobs[0].column[1];
         CHECK_EQ(column.size(), 40u);
         CHECK_EQ(column[0], 1u);
         CHECK_EQ(column[1], 0u);
         CHECK_EQ(column[2], 2u);
         CHECK_EQ(column[11], 2u);
         CHECK_EQ(column[12], CODE_ABSENT);
         CHECK_EQ(column[39], CODE_ABSENT);
         CHECK(flag(output, tureen::FLAG_MALFORMED + 1));
         CHECK_EQ(output.registers.frames_taken[1], 1u);
       }},

      {"malformed_frame_string_past_end",
       [] {
         Builder builder;
         builder.start(1);
         tureen::ColumnFrame frame;
         frame.job = 1;
         frame.port = 0;
         frame.strings = {filled(20, 1), filled(40, 2)};
         frame.end = true;
         Bytes bytes = tureen::build_column_frame(frame);
         bytes.resize(bytes.size() - 10);
         builder.raw(0, bytes);
         builder.column(1, 1, {});
         tureen::Output output = builder.run();
         std::vector<std::uint32_t> expected = {0, CODE_ABSENT};
         CHECK(output.jobs[0].column[0] == expected);
         CHECK(flag(output, tureen::FLAG_MALFORMED + 0));
       }},

      {"backwards_rows_dropped",
       [] {
         Builder builder;
         builder.start(1);
         builder.frame(0, 1, words({"a", "b", "c"}));
         builder.frame(0, 1, words({"z"}), false, 1);
         builder.frame(0, 1, words({"d"}), true, 3);
         builder.column(1, 1, {});
         tureen::Output output = builder.run();
         std::vector<std::uint32_t> expected = {0, 1, 2, 3};
         CHECK(output.jobs[0].column[0] == expected);
         CHECK(flag(output, tureen::FLAG_BACKWARDS + 0));
         CHECK_EQ(output.registers.frames_dropped[0], 1u);
         CHECK_EQ(output.registers.frames_taken[0], 2u);
       }},

      {"row_limit",
       [] {
         Builder builder;
         builder.start(1);
         builder.frame(0, 1, words({"a", "b"}), false, 2097150);
         builder.frame(0, 1, words({"c"}), true, 2097150);
         builder.column(1, 1, words({"c"}));
         tureen::Output output = builder.run();
         const std::vector<std::uint32_t>& column = output.jobs[0].column[0];
         CHECK_EQ(column.size(), 2097151u);
         CHECK_EQ(column[0], CODE_ABSENT);
         CHECK_EQ(column[2097150], 0u);
         CHECK(flag(output, tureen::FLAG_ROW_LIMIT + 0));
         CHECK(flag(output, tureen::FLAG_ROW_GAP + 0));
         CHECK_EQ(output.registers.frames_dropped[0], 1u);
         CHECK_EQ(output.jobs[0].pairs[1], 1u);
       }},

      {"header_errors",
       [] {
         Builder builder;
         builder.start(1);
         Bytes good = tureen::build_column_frame({1, 0, 0, words({"a"}), false, 0, {}});
         for (std::size_t offset : {12u, 14u, 15u, 18u, 19u, 28u}) {
           Bytes bad = good;
           bad[offset] ^= offset == 15 ? 0x02 : 0x01;
           builder.raw(0, bad);
         }
         // A header error is dropped before its job is looked at, so this
         // frame of a newer job does not cut the column.
         Bytes newer = tureen::build_column_frame({2, 0, 0, words({"a"}), false, 0, {}});
         newer[14] = 0x05;
         builder.raw(0, newer);
         builder.frame(0, 1, words({"a"}), true);
         builder.column(1, 1, {});
         tureen::Output output = builder.run();
         CHECK_EQ(output.jobs[0].column[0].size(), 1u);
         CHECK(flag(output, tureen::FLAG_HEADER + 0));
         CHECK(!flag(output, tureen::FLAG_NEWER_JOB + 0));
         CHECK_EQ(output.registers.frames_dropped[0], 7u);
         CHECK_EQ(output.registers.frames_taken[0], 1u);
       }},

      {"mac_drops",
       [] {
         Builder builder;
         builder.start(1);
         Bytes good = tureen::build_column_frame({1, 1, 0, words({"a"}), true, 0, {}});
         builder.raw(1, good, true);
         Bytes runt(good.begin(), good.begin() + 59);
         builder.raw(1, runt);
         Bytes pause = good;
         pause[12] = 0x88;
         pause[13] = 0x08;
         builder.raw(1, pause);
         builder.raw(1, good);
         builder.column(0, 1, {});
         tureen::Output output = builder.run();
         CHECK_EQ(output.jobs[0].column[1].size(), 1u);
         CHECK(flag(output, tureen::FLAG_BAD_FCS + 1));
         CHECK(flag(output, tureen::FLAG_LENGTH + 1));
         CHECK_EQ(output.registers.frames_dropped[1], 2u);
         CHECK_EQ(output.registers.frames_taken[1], 1u);
       }},

      {"cut_off_link_down",
       [] {
         tureen::Output output = cut_by(PortEvent::link_down);
         CHECK_EQ(output.jobs[0].column[0].size(), 5u);
         CHECK(flag(output, tureen::FLAG_LINK_DOWN + 0));
         CHECK(flag(output, tureen::FLAG_LATE + 0));
         CHECK_EQ(output.registers.frames_dropped[0], 1u);
         CHECK_EQ(output.jobs[0].column[1].size(), 7u);
       }},

      {"cut_off_clock_stop",
       [] {
         tureen::Output output = cut_by(PortEvent::clock_stop);
         CHECK_EQ(output.jobs[0].column[0].size(), 5u);
         CHECK(flag(output, tureen::FLAG_CLOCK_LOST + 0));
         CHECK_EQ(output.registers.error_flags & ~0x4000u, 1u << tureen::FLAG_CLOCK_LOST);
       }},

      {"cut_off_abort",
       [] {
         tureen::Output output = cut_by(PortEvent::abort);
         CHECK_EQ(output.jobs[0].column[0].size(), 5u);
         CHECK(flag(output, tureen::FLAG_ABORT + 0));
       }},

      {"cut_off_idle_timeout",
       [] {
         // 500,000 cycles of 20 ns is 10 ms, and only a longer idle cuts.
         tureen::Output exact = cut_by(PortEvent::idle, 10000000);
         CHECK_EQ(exact.jobs[0].column[0].size(), 6u);
         CHECK(!flag(exact, tureen::FLAG_IDLE + 0));
         tureen::Output longer = cut_by(PortEvent::idle, 10000001);
         CHECK_EQ(longer.jobs[0].column[0].size(), 5u);
         CHECK(flag(longer, tureen::FLAG_IDLE + 0));
       }},

      {"idle_timeout_setting_and_sum",
       [] {
         Builder builder;
         builder.input.idle_timeout = 1000;
         builder.start(1);
         builder.frame(0, 1, words({"a"}));
         builder.event(0, PortEvent::idle, 15000);
         builder.frame(0, 1, words({"b"}));
         builder.event(0, PortEvent::idle, 15000);
         builder.event(0, PortEvent::link_up);
         builder.event(0, PortEvent::idle, 15000);
         builder.frame(0, 1, words({"c"}), true);
         builder.column(1, 1, {});
         tureen::Output output = builder.run();
         CHECK_EQ(output.jobs[0].column[0].size(), 2u);
         CHECK(flag(output, tureen::FLAG_IDLE + 0));
       }},

      {"cut_off_before_any_frame",
       [] {
         Builder builder;
         builder.start(1);
         builder.wait_start(1, 1);
         builder.event(1, PortEvent::link_down);
         builder.event(1, PortEvent::link_up);
         builder.column(0, 1, words({"a", "b"}));
         tureen::Output output = builder.run();
         CHECK_EQ(output.jobs[0].column[1].size(), 0u);
         CHECK(flag(output, tureen::FLAG_LINK_DOWN + 1));
         CHECK_EQ(output.jobs[0].pairs[0], 0u);
         CHECK_EQ(output.jobs[0].frames[0].size(), 1u);
       }},

      {"first_column_opens_at_frame_or_start",
       [] {
         for (bool after_reset : {false, true})
           for (PortEvent::Kind kind : {PortEvent::link_down, PortEvent::clock_stop, PortEvent::abort,
                                        PortEvent::idle}) {
             unsigned flag = flag_of(kind);
             std::size_t job = after_reset ? 1 : 0;

             // Between columns the event has no effect.
             tureen::Output whole = before_first_frame(kind, false, after_reset);
             CHECK_EQ(whole.jobs.size(), 1u);
             if (whole.jobs.size() != 1) continue;
             CHECK_EQ(whole.jobs[0].index, job);
             CHECK_EQ(whole.jobs[0].column[0].size(), 2u);
             CHECK_EQ(whole.registers.error_flags, 0u);
             CHECK_EQ(whole.registers.frames_taken[0], 1u);

             // After the start it cuts the column with no rows.
             tureen::Output cut = before_first_frame(kind, true, after_reset);
             CHECK_EQ(cut.jobs.size(), 1u);
             if (cut.jobs.size() != 1) continue;
             CHECK_EQ(cut.jobs[0].column[0].size(), 0u);
             CHECK_EQ(cut.registers.error_flags, 1u << flag | 1u << tureen::FLAG_LATE);
             CHECK_EQ(cut.registers.frames_dropped[0], 1u);
           }
       }},

      {"first_column_cut_kept_until_start",
       [] {
         // The first frame opens the column, so a drop that is over before
         // the start still cuts it there.
         for (PortEvent::Kind kind : {PortEvent::link_down, PortEvent::clock_stop}) {
           Builder builder;
           builder.start(1);
           builder.frame(0, 1, words({"a"}));
           builder.event(0, kind);
           builder.event(0, kind == PortEvent::link_down ? PortEvent::link_up : PortEvent::clock_start);
           builder.wait_start(0, 1);
           builder.frame(0, 1, words({"b"}), true);
           builder.column(1, 1, words({"a"}));
           tureen::Output output = builder.run();
           CHECK_EQ(output.jobs[0].column[0].size(), 1u);
           CHECK(flag(output, flag_of(kind)));
           CHECK(flag(output, tureen::FLAG_LATE));
         }

         // A frame of an older job and a header error open nothing.
         Builder builder;
         builder.start(5);
         builder.frame(0, 4, words({"old"}));
         Bytes bad = tureen::build_column_frame({5, 0, 0, words({"a"}), false, 0, {}});
         bad[19] = 0x01;
         builder.raw(0, bad);
         builder.event(0, PortEvent::abort);
         builder.frame(0, 5, words({"a"}), true, 0);
         builder.column(1, 5, words({"a"}));
         tureen::Output output = builder.run();
         CHECK_EQ(output.jobs[0].column[0].size(), 1u);
         CHECK(!flag(output, tureen::FLAG_ABORT));
         CHECK(flag(output, tureen::FLAG_HEADER));
       }},

      {"unequal_and_empty_columns",
       [] {
         Builder builder;
         builder.start(1);
         builder.column(0, 1, words({"a", "b", "c", "d", "e", "f"}));
         builder.column(1, 1, words({"c", "a"}));
         tureen::Output output = builder.run();
         std::vector<std::uint32_t> left = {0, 2, 1, 3, 4, 5};
         std::vector<std::uint32_t> right = {1, 0};
         CHECK(output.jobs[0].column[0] == left);
         CHECK(output.jobs[0].column[1] == right);

         Builder empty;
         empty.start(2);
         empty.column(0, 2, {});
         empty.column(1, 2, words({"a"}));
         tureen::Output none = empty.run();
         CHECK_EQ(none.jobs[0].column[0].size(), 0u);
         CHECK_EQ(none.jobs[0].column[1].size(), 1u);
         CHECK_EQ(none.registers.rows_committed[0], 0u);
       }},

      {"older_and_newer_job_frames",
       [] {
         Builder builder;
         builder.start(10);
         builder.start(11);
         builder.frame(0, 9, words({"old"}));             // older job, dropped
         builder.frame(0, 10, words({"a"}), false, 0);
         builder.new_job();
         builder.frame(0, 11, words({"n"}), true);        // newer job cuts job 10 and waits
         builder.frame(0, 10, words({"late"}), true);     // now older, dropped
         builder.column(1, 10, words({"a", "b"}));
         builder.new_job();
         builder.column(1, 11, words({"n"}));
         tureen::Output output = builder.run();
         CHECK_EQ(output.jobs.size(), 2u);
         CHECK_EQ(output.jobs[0].column[0].size(), 1u);
         CHECK_EQ(output.jobs[1].column[0].size(), 1u);
         CHECK_EQ(output.jobs[1].column[0][0], 0u);
         CHECK(flag(output, tureen::FLAG_NEWER_JOB + 0));
         CHECK(flag(output, tureen::FLAG_LATE + 0));
         CHECK_EQ(output.registers.frames_dropped[0], 2u);
         CHECK_EQ(output.registers.frames_taken[0], 2u);
       }},

      {"job_numbers_wrap",
       [] {
         // Job 0 is newer than job 65535 in serial arithmetic.
         Builder builder;
         builder.start(65535);
         builder.start(0);
         builder.frame(0, 65535, words({"a"}));
         builder.new_job();
         builder.frame(0, 0, words({"b"}), true);
         builder.column(1, 65535, {});
         builder.new_job();
         builder.column(1, 0, {});
         tureen::Output output = builder.run();
         CHECK_EQ(output.jobs.size(), 2u);
         CHECK(flag(output, tureen::FLAG_NEWER_JOB + 0));
         CHECK_EQ(output.jobs[1].column[0].size(), 1u);
       }},

      {"late_frame_after_end",
       [] {
         Builder builder;
         builder.start(1);
         builder.start(2);
         builder.column(0, 1, words({"a"}));
         builder.frame(0, 1, words({"b"}), true, 1);
         builder.column(1, 1, words({"a"}));
         builder.new_job();
         builder.columns(2, words({"q"}), words({"q"}));
         tureen::Output output = builder.run();
         CHECK_EQ(output.jobs[0].column[0].size(), 1u);
         CHECK(flag(output, tureen::FLAG_LATE + 0));
         CHECK_EQ(output.registers.frames_dropped[0], 1u);
       }},

      {"job_that_never_completes",
       [] {
         Builder builder;
         builder.start(1);
         builder.frame(0, 1, words({"a"}));
         builder.column(1, 1, words({"a"}));
         tureen::Output output = builder.run();
         CHECK_EQ(output.jobs.size(), 0u);
         CHECK_EQ(output.notes.size(), 1u);
       }},
  });
}
