#include <cstdlib>
#include <filesystem>
#include <fstream>
#include <sstream>

#include "check.hpp"

using namespace support;
namespace fs = std::filesystem;

namespace {

std::string model() {
  const char* path = std::getenv("TUREEN_MODEL");
  if (path == nullptr) throw std::runtime_error("TUREEN_MODEL is not set");
  return path;
}

int run(const std::string& arguments, const fs::path& capture) {
  std::string command = model() + " " + arguments + " > " + capture.string() + " 2>&1";
  int status = std::system(command.c_str());
  return WIFEXITED(status) ? WEXITSTATUS(status) : -1;
}

std::string slurp(const fs::path& path) {
  std::ifstream file(path);
  std::stringstream text;
  text << file.rdbuf();
  return text.str();
}

fs::path scratch(const std::string& name) {
  fs::path path = fs::temp_directory_path() / ("tureen_model_test_" + name);
  fs::remove_all(path);
  fs::create_directories(path);
  return path;
}

tureen::Case parse(const std::string& text) {
  std::istringstream input(text);
  return tureen::parse_case(input);
}

bool rejects(const std::string& text) {
  try {
    parse(text);
  } catch (const tureen::ParseError&) {
    return true;
  }
  return false;
}

}  // namespace

int main() {
  return check::run({
      {"hash_option",
       [] {
         fs::path work = scratch("hash");
         CHECK_EQ(run("--hash 616263", work / "out"), 0);
         char expected[16];
         std::snprintf(expected, sizeof expected, "%08x\n", tureen::string_hash(text("abc")));
         CHECK_EQ(slurp(work / "out"), std::string(expected));
         CHECK(run("--hash 6", work / "out") != 0);
       }},

      {"case_to_files",
       [] {
         fs::path work = scratch("files");
         Bytes left = tureen::build_column_frame({5, 0, 0, {text("a"), text("b")}, true, 0, {}});
         Bytes right = tureen::build_column_frame({5, 1, 0, {text("b")}, true, 0, {}});
         std::ofstream(work / "small.case") << "# small\nset idle_timeout 1000\nhost job_start 5\n"
                                            << "p0 frame " << tureen::to_hex(left) << "\n"
                                            << "p1 frame " << tureen::to_hex(right) << "\n";
         CHECK_EQ(run((work / "small.case").string() + " " + (work / "out").string(), work / "log"), 0);
         CHECK_EQ(slurp(work / "out" / "job0_column0.hex"), std::string("00000000\n00000001\n"));
         CHECK_EQ(slurp(work / "out" / "job0_column1.hex"), std::string("00000001\n"));
         std::string frames = slurp(work / "out" / "job0_result1.hex");
         CHECK_EQ(frames.size(), 121u);
         CHECK_EQ(frames.substr(0, 32), std::string("ffffffffffff02005452000188b60201"));
         std::string registers = slurp(work / "out" / "registers.txt");
         CHECK(registers.find("ROWS_COMMITTED_0 00000002\n") != std::string::npos);
         CHECK(registers.find("PAIRS_1 00000001\n") != std::string::npos);
         CHECK(registers.find("ERROR_FLAGS 00000000\n") != std::string::npos);
       }},

      {"bad_case_fails",
       [] {
         fs::path work = scratch("bad");
         std::ofstream(work / "bad.case") << "host job_start 1\np0 frame 0g\n";
         CHECK(run((work / "bad.case").string() + " " + (work / "out").string(), work / "log") != 0);
         CHECK(slurp(work / "log").find("line 2") != std::string::npos);
         CHECK(run((work / "missing.case").string() + " " + (work / "out").string(), work / "log") != 0);
       }},

      {"parser_rejects",
       [] {
         CHECK(rejects("p2 frame 00\n"));
         CHECK(rejects("p0 frame 000\n"));
         CHECK(rejects("p0 job_start 1\n"));
         CHECK(rejects("host job_start 65536\n"));
         CHECK(rejects("host inject cache 0 3\n"));
         CHECK(rejects("host reset everything\n"));
         CHECK(rejects("set colour 3\n"));
         CHECK(rejects("p1 link_down now\n"));
         CHECK(!rejects("# comment\n\nset idle_timeout 7\nhost job_start 0x10\np0 idle 5\np1 mark m\n"));

         // A partner clock offset is signed, any other number is not.
         CHECK(!rejects("set ppm0 100\nset ppm1 -100\n"));
         CHECK(rejects("set ppm1 --100\n"));
         CHECK(rejects("set idle_timeout -5\n"));
         CHECK(rejects("host job_start -1\n"));
       }},

      {"inject_mask_counts_codeword_bits",
       [] {
         tureen::Case input = parse("host inject bucket 1fff 3\nhost inject map0 0 4000000\n"
                                    "host inject map1 0 8000000\nhost inject heap 4fff 800000000000000001\n");
         CHECK_EQ(input.host[0].flips, 2u);
         CHECK_EQ(input.host[0].value, 0x1fffu);
         CHECK_EQ(input.host[1].flips, 1u);              // bit 26 is the last map codeword bit
         CHECK_EQ(input.host[2].flips, 0u);
         CHECK_EQ(input.host[3].flips, 2u);
         CHECK_EQ(parse("set idle_timeout 7\n").idle_timeout, 7u);
         CHECK_EQ(parse("host inject rxfifo1 3ff 3\n").host[0].flips, 2u);
         CHECK(rejects("p0 wait_start 0\n"));
         CHECK(rejects("p0 wait_reset now\n"));
       }},

      {"port_state_at_job_start",
       [] {
         std::string left = tureen::to_hex(tureen::build_column_frame({7, 0, 0, {text("a"), text("b")}, true, 0, {}}));
         std::string right = tureen::to_hex(tureen::build_column_frame({7, 1, 0, {text("b")}, true, 0, {}}));
         std::string host = "host job_start 7\nhost wait_jobs 1\n";

         // Clock lost at the start: no rows, the clock-lost flag, the frame late.
         tureen::Output lost = tureen::run_case(parse(host + "p0 clock_stop\np0 wait_start 1\np0 clock_start\np0 frame " +
                                                      left + "\np1 frame " + right + "\n"));
         CHECK_EQ(lost.jobs.size(), 1u);
         CHECK_EQ(lost.jobs[0].column[0].size(), 0u);
         CHECK_EQ(lost.jobs[0].column[1].size(), 1u);
         CHECK_EQ(lost.registers.error_flags, (1u << tureen::FLAG_CLOCK_LOST) | (1u << tureen::FLAG_LATE));
         CHECK_EQ(lost.registers.frames_dropped[0], 1u);

         // Clock lost and back before the start and the first frame: the
         // column had not opened, so it is whole.
         tureen::Output kept = tureen::run_case(parse(host + "p0 clock_stop\np0 clock_start\np0 wait_start 1\np0 frame " +
                                                      left + "\np1 frame " + right + "\n"));
         CHECK_EQ(kept.jobs[0].column[0].size(), 2u);
         CHECK_EQ(kept.registers.error_flags, 0u);

         // Clock lost and back between columns: the next column is whole.
         std::string next_left = tureen::to_hex(tureen::build_column_frame({8, 0, 0, {text("c")}, true, 0, {}}));
         std::string next_right = tureen::to_hex(tureen::build_column_frame({8, 1, 0, {text("c")}, true, 0, {}}));
         tureen::Output back = tureen::run_case(parse(host + "host job_start 8\nhost wait_jobs 2\np0 frame " + left +
                                                      "\np0 clock_stop\np0 clock_start\np0 wait_start 2\np0 frame " +
                                                      next_left + "\np1 frame " + right + "\np1 frame " + next_right +
                                                      "\n"));
         CHECK_EQ(back.jobs.size(), 2u);
         CHECK_EQ(back.jobs[1].column[0].size(), 1u);
         CHECK_EQ(back.registers.error_flags, 0u);

         // Clock lost and back after the next column's first frame and before
         // its start: kept, so that column has the frame's row only.
         std::string open_left = tureen::to_hex(tureen::build_column_frame({8, 0, 0, {text("c")}, false, 0, {}}));
         std::string late_left = tureen::to_hex(tureen::build_column_frame({8, 0, 1, {text("d")}, true, 1, {}}));
         tureen::Output held = tureen::run_case(parse(host + "host job_start 8\nhost wait_jobs 2\np0 frame " + left +
                                                      "\np0 frame " + open_left + "\np0 clock_stop\np0 clock_start" +
                                                      "\np0 wait_start 2\np0 frame " + late_left + "\np1 frame " +
                                                      right + "\np1 frame " + next_right + "\n"));
         CHECK_EQ(held.jobs.size(), 2u);
         CHECK_EQ(held.jobs[1].column[0].size(), 1u);
         CHECK_EQ(held.registers.error_flags, (1u << tureen::FLAG_CLOCK_LOST) | (1u << tureen::FLAG_LATE));

         // A frame that starts inside an rx reset is lost uncounted.
         std::string first = tureen::to_hex(tureen::build_column_frame({7, 0, 0, {text("a")}, false, 0, {}}));
         std::string second = tureen::to_hex(tureen::build_column_frame({7, 0, 1, {text("b")}, true, 1, {}}));
         tureen::Output reset = tureen::run_case(parse(host + "p0 wait_reset\np0 frame " + first + "\np0 frame " +
                                                       second + "\np1 frame " + right + "\n"));
         CHECK_EQ(reset.jobs[0].column[0].size(), 2u);
         CHECK_EQ(reset.jobs[0].column[0][0], tureen::CODE_ABSENT);
         CHECK_EQ(reset.registers.frames_dropped[0], 0u);
         CHECK_EQ(reset.registers.error_flags, 1u << tureen::FLAG_ROW_GAP);
       }},

      {"host_clock_events",
       [] {
         std::string left = tureen::to_hex(tureen::build_column_frame({7, 0, 0, {text("a"), text("b")}, true, 0, {}}));
         std::string right = tureen::to_hex(tureen::build_column_frame({7, 1, 0, {text("b")}, true, 0, {}}));
         std::string tail = "host job_start 7\nhost wait_jobs 1\np0 frame " + left + "\np1 frame " + right + "\n";

         // The model sees no host clock event.
         tureen::Output plain = tureen::run_case(parse(tail));
         tureen::Output cut = tureen::run_case(parse("host reset_start rx1,host\nhost usb_stop read 2 write 100 7\n"
                                                     "host usb_start\nhost usb_purge\nhost reset_wait\n"
                                                     "host host_status 1\nhost host_status_clear 1\n" + tail));
         CHECK_EQ(cut.jobs.size(), 1u);
         CHECK(cut.jobs[0].column[0] == plain.jobs[0].column[0]);
         CHECK(cut.jobs[0].column[1] == plain.jobs[0].column[1]);
         CHECK_EQ(format_registers(cut.registers), format_registers(plain.registers));

         // Each phase takes the counts that stop inside it.
         CHECK(!rejects("host usb_stop read 6 write 100 1\nhost usb_stop read 2 read 104\n"
                        "host usb_stop request 0 read 104\nhost usb_stop write 5 read 104\n"
                        "host usb_stop write 1 write 0 0x0\n"));
         CHECK(rejects("host usb_stop read 7 write 100 1\n"));
         CHECK(rejects("host usb_stop read 3 read 104\n"));
         CHECK(rejects("host usb_stop read 0 read 104\n"));
         CHECK(rejects("host usb_stop write 2 write 100 1\n"));
         CHECK(rejects("host usb_stop write 6 read 104\n"));
         CHECK(rejects("host usb_stop later 1 read 104\n"));
         CHECK(rejects("host usb_stop read 1 read\n"));
         CHECK(rejects("host usb_stop read 1 write 104\n"));
         CHECK(rejects("host usb_stop read 1 read 10000\n"));

         CHECK(!rejects("host reset_start host\nhost reset_start rx0,rx1,tx,host\n"));
         CHECK(rejects("host reset_start core\n"));
         CHECK(rejects("host reset_start rx0,sdram\n"));
         CHECK(rejects("host reset_start rx0,\n"));
         CHECK(rejects("host host_status\n"));
         CHECK(rejects("host host_status_clear 1 2\n"));
         CHECK(rejects("host usb_purge now\n"));
         CHECK(rejects("p0 usb_start\n"));
       }},

      {"rx_fifo_faults",
       [] {
         // Frame 0 of port 0 takes FIFO words 0 to 7. Word 4 holds bytes 32 to
         // 39, the first string's bytes after its length.
         std::vector<Bytes> strings = {text("abcdefghij"), text("klmnopqrst"), text("uv")};
         std::string left = tureen::to_hex(tureen::build_column_frame({7, 0, 0, strings, true, 0, {}}));
         std::string right = tureen::to_hex(tureen::build_column_frame({7, 1, 0, {text("b")}, true, 0, {}}));
         std::string tail = "host job_start 7\nhost wait_jobs 1\np0 frame " + left + "\np1 frame " + right + "\n";

         tureen::Output single = tureen::run_case(parse("host inject rxfifo0 4 1\n" + tail));
         CHECK_EQ(single.jobs[0].column[0][0], 0u);
         CHECK_EQ(single.registers.error_flags, 0u);

         tureen::Output body = tureen::run_case(parse("host inject rxfifo0 4 3\n" + tail));
         CHECK_EQ(body.jobs[0].column[0].size(), 3u);
         CHECK_EQ(body.jobs[0].column[0][0], tureen::CODE_ECC);
         CHECK_EQ(body.jobs[0].column[0][1], tureen::CODE_ABSENT);
         CHECK_EQ(body.registers.error_flags, 1u << tureen::FLAG_ECC);

         // A length field in a bad word gives the ECC code even when its value
         // runs past the frame. Word 5 holds the second length field.
         Bytes long_length = tureen::build_column_frame({7, 0, 0, {text("abcdefgh"), text("ij"), text("kl")}, true, 0, {}});
         long_length[40] = 0x03;
         tureen::Output length = tureen::run_case(parse("host inject rxfifo0 5 3\nhost job_start 7\nhost wait_jobs 1\n"
                                                        "p0 frame " + tureen::to_hex(long_length) + "\np1 frame " +
                                                        right + "\n"));
         CHECK_EQ(length.jobs[0].column[0].size(), 3u);
         CHECK_EQ(length.jobs[0].column[0][0], 0u);
         CHECK_EQ(length.jobs[0].column[0][1], tureen::CODE_ECC);
         CHECK_EQ(length.jobs[0].column[0][2], tureen::CODE_ABSENT);
         CHECK_EQ(length.registers.error_flags, 1u << tureen::FLAG_ECC);

         // A header word drops the frame, and the next frame leaves a row gap.
         std::string first = tureen::to_hex(tureen::build_column_frame({7, 0, 0, strings, false, 0, {}}));
         std::string last = tureen::to_hex(tureen::build_column_frame({7, 0, 3, {text("w")}, true, 1, {}}));
         tureen::Output header = tureen::run_case(parse("host inject rxfifo0 2 3\nhost job_start 7\nhost wait_jobs 1\n"
                                                        "p0 frame " + first + "\np0 frame " + last + "\np1 frame " +
                                                        right + "\n"));
         CHECK_EQ(header.jobs.size(), 1u);
         CHECK_EQ(header.jobs[0].column[0].size(), 4u);
         CHECK_EQ(header.jobs[0].column[0][0], tureen::CODE_ABSENT);
         CHECK_EQ(header.registers.error_flags,
                  (1u << tureen::FLAG_ECC) | (1u << tureen::FLAG_HEADER) | (1u << tureen::FLAG_ROW_GAP));
         CHECK_EQ(header.registers.frames_dropped[0], 1u);
       }},

      {"requests_in_mid_job",
       [] {
         auto frame = [](unsigned job, unsigned port, unsigned row, std::initializer_list<const char*> strings,
                         bool end) {
           std::vector<Bytes> items;
           for (const char* item : strings) items.push_back(text(item));
           return tureen::to_hex(tureen::build_column_frame({static_cast<std::uint16_t>(job), port, row, items, end,
                                                             0, {}}));
         };
         std::string right = "p1 frame " + frame(7, 1, 0, {"a"}, true) + "\n";
         std::string host = "host job_start 7\nhost wait_jobs 1\n";

         // A cleared bad-FCS flag stays clear, and one raised after the clear is kept.
         std::string bad = "p0 badfcs " + frame(7, 0, 0, {"a"}, false) + "\n";
         std::string rest = "p0 frame " + frame(7, 0, 0, {"a"}, false) + "\n";
         std::string end = "p0 frame " + frame(7, 0, 1, {"b"}, true) + "\n";
         tureen::Output cleared = tureen::run_case(parse(host + bad + rest + "p0 clear_flags 1\n" + end + right));
         CHECK_EQ(cleared.registers.error_flags, 0u);
         CHECK_EQ(cleared.registers.frames_dropped[0], 1u);
         tureen::Output raised = tureen::run_case(parse(host + rest + "p0 clear_flags 0x1\n" + bad + end + right));
         CHECK_EQ(raised.registers.error_flags, 1u);

         // A timeout written in a gap is loaded at the port's next stored frame.
         std::string timed = "set idle_timeout 1000\n" + host + "p0 frame " + frame(7, 0, 0, {"a"}, false) +
                             "\np0 idle 15000\np0 set_timeout 250\np0 idle 4000\np0 frame " +
                             frame(7, 0, 1, {"b"}, false) + "\np0 idle 6000\np0 frame " + frame(7, 0, 2, {"c"}, true) +
                             "\n" + right;
         tureen::Output timeout = tureen::run_case(parse(timed));
         CHECK_EQ(timeout.jobs[0].column[0].size(), 2u);
         CHECK_EQ(timeout.registers.error_flags, (1u << tureen::FLAG_IDLE) | (1u << tureen::FLAG_LATE));

         // After a core reset an abort before the next start finds no column,
         // and one after the start cuts it with no rows.
         auto after_reset = [&](const std::string& abort) {
           return "host job_start 7\nhost reset core\nhost job_start 8\nhost wait_jobs 1\np0 frame " +
                  frame(7, 0, 0, {"a"}, false) + "\np0 core_reset\n" + abort + "p0 frame " +
                  frame(8, 0, 0, {"b"}, true) + "\np1 frame " + frame(7, 1, 0, {"a"}, false) +
                  "\np1 core_reset\np1 frame " + frame(8, 1, 0, {"b"}, true) + "\n";
         };
         tureen::Output closed = tureen::run_case(parse(after_reset("p0 abort\n")));
         CHECK_EQ(closed.jobs.size(), 1u);
         CHECK_EQ(closed.jobs[0].index, 1u);
         CHECK_EQ(closed.jobs[0].column[0].size(), 1u);
         CHECK_EQ(closed.registers.error_flags, 0u);
         tureen::Output opened = tureen::run_case(parse(after_reset("p0 wait_start 2\np0 abort\n")));
         CHECK_EQ(opened.jobs.size(), 1u);
         CHECK_EQ(opened.jobs[0].column[0].size(), 0u);
         CHECK_EQ(opened.registers.error_flags, (1u << tureen::FLAG_ABORT) | (1u << tureen::FLAG_LATE));

         // A fault armed in mid-job is taken from the job's start, the last
         // one wins, and a later mask changes it.
         std::string repeats = "p0 frame " + frame(7, 0, 0, {"a", "b", "a", "b"}, true) + "\np1 frame " +
                               frame(7, 1, 0, {"b", "a", "b", "a"}, true) + "\n";
         tureen::Output replaced = tureen::run_case(
             parse("host job_start 7\nhost inject_now heap 0 3\nhost inject_now heap 2 1\nhost inject_mask 3\n"
                   "host wait_jobs 1\n" + repeats));
         CHECK_EQ(replaced.jobs[0].column[0][0], 0u);
         CHECK_EQ(replaced.jobs[0].column[0][2], 0u);
         CHECK_EQ(replaced.jobs[0].column[0][1], tureen::CODE_ECC);
         CHECK_EQ(replaced.registers.error_flags, 1u << tureen::FLAG_ECC);

         // After the job's wait_jobs it waits for the next start, as inject does.
         tureen::Output later = tureen::run_case(
             parse("host job_start 7\nhost wait_jobs 1\nhost inject_now heap 0 3\n" + repeats));
         CHECK_EQ(later.registers.error_flags, 0u);
         CHECK(rejects("host inject_mask 3\n"));
         CHECK(rejects("host inject_now rxfifo0 0 3\n"));
         CHECK(rejects("p0 set_timeout 0\n"));
         CHECK(rejects("host reset_join 0\n"));
         CHECK(rejects("host mdio_read_reset 1 3 7201 65\n"));
         CHECK(!rejects("host job_start_ignored 9\nhost mdio_read_reset 1 3 7201 8\np1 clear_flags 200\n"));
         CHECK(rejects("host mdio_read_reset 1 3 none 8\n"));
       }},

      {"join_cut_by_sdram_reset",
       [] {
         fs::path work = scratch("cut");
         Bytes left = tureen::build_column_frame({5, 0, 0, {text("a"), text("b")}, true, 0, {}});
         Bytes right = tureen::build_column_frame({5, 1, 0, {text("b")}, true, 0, {}});
         std::ofstream(work / "cut.case") << "host job_start 5\nhost reset_join 1\n"
                                          << "p0 frame " << tureen::to_hex(left) << "\n"
                                          << "p1 frame " << tureen::to_hex(right) << "\n";
         CHECK_EQ(run((work / "cut.case").string() + " " + (work / "out").string(), work / "log"), 0);
         CHECK(fs::exists(work / "out" / "job0_cut0.hex"));
         CHECK(!fs::exists(work / "out" / "job0_column0.hex"));
         CHECK_EQ(slurp(work / "out" / "job0_cut1.hex").size(), 121u);
         std::string registers = slurp(work / "out" / "registers.txt");
         CHECK(registers.find("ROWS_COMMITTED_0 00000002\n") != std::string::npos);
         CHECK(registers.find("PAIRS_1 00000000\n") != std::string::npos);
       }},

      {"rx_fifo_fault_after_first_beat",
       [] {
         // The 64-byte string's length field is in word 3, so word 8 is past
         // the three words that its first beat sees. The row gets the ECC code
         // and inserts nothing, and the string repeated in the next frame is
         // inserted. The poisoned string keeps staging segments 0 to 7, so a
         // fault on segment 9 lands on the repeat.
         Bytes poisoned(64, 0x61);
         std::vector<Bytes> first_strings = {poisoned, text("tail")};
         std::vector<Bytes> second_strings = {poisoned, text("n1")};
         std::string first = tureen::to_hex(tureen::build_column_frame({7, 0, 0, first_strings, false, 0, {}}));
         std::string second = tureen::to_hex(tureen::build_column_frame({7, 0, 2, second_strings, true, 1, {}}));
         std::string right = tureen::to_hex(tureen::build_column_frame({7, 1, 0, {text("b")}, true, 0, {}}));
         std::string tail = "host job_start 7\nhost wait_jobs 1\np0 frame " + first + "\np0 frame " + second +
                            "\np1 frame " + right + "\n";

         tureen::Output clean = tureen::run_case(parse("host inject rxfifo0 8 3\n" + tail));
         const std::vector<std::uint32_t>& column = clean.jobs[0].column[0];
         CHECK_EQ(column.size(), 4u);
         CHECK_EQ(column[0], tureen::CODE_ECC);
         CHECK_EQ(column[1], tureen::CODE_ABSENT);
         CHECK_EQ(column[2], 1u);
         CHECK_EQ(column[3], 2u);
         CHECK_EQ(clean.registers.codes_allocated, 3u);
         CHECK_EQ(clean.registers.error_flags, 1u << tureen::FLAG_ECC);

         tureen::Output staged = tureen::run_case(parse("host inject rxfifo0 8 3\nhost inject staging0 9 3\n" + tail));
         CHECK_EQ(staged.jobs[0].column[0][2], tureen::CODE_ECC);
         CHECK_EQ(staged.jobs[0].column[0][3], 1u);
         CHECK_EQ(staged.registers.codes_allocated, 2u);

         // Word 5 is still inside the first beat's words, so the string is never staged and
         // the fault on segment 9 falls on no string.
         tureen::Output early = tureen::run_case(parse("host inject rxfifo0 5 3\nhost inject staging0 9 3\n" + tail));
         CHECK_EQ(early.jobs[0].column[0][0], tureen::CODE_ECC);
         CHECK_EQ(early.jobs[0].column[0][2], 1u);
         CHECK_EQ(early.registers.codes_allocated, 3u);
       }},
  });
}
