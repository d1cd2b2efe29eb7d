#include <algorithm>
#include <cstdio>
#include <sstream>

#include "check.hpp"

using namespace support;
using tureen::Collation;
using tureen::Dictionary;
using tureen::Memory;

namespace {

bool has(const tureen::Output& output, const std::string& line) {
  return std::find(output.trace_events.begin(), output.trace_events.end(), line) !=
         output.trace_events.end();
}

// Folded hits filed under the job of the given start index, or of every job.
std::size_t folded_events(const tureen::Output& output, int index = -1) {
  std::string prefix = index < 0 ? "folded " : "folded " + std::to_string(index) + " ";
  std::size_t count = 0;
  for (const std::string& line : output.trace_events) count += line.rfind(prefix, 0) == 0;
  return count;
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

// The compare of the lanes and the allocator, written from the bit rule.
bool bit_rule(std::uint8_t stored, std::uint8_t probe) {
  std::uint8_t differ = stored ^ probe;
  bool letter = (stored >= 0x41 && stored <= 0x5a) || (stored >= 0x61 && stored <= 0x7a);
  return (differ & 0xdf) == 0 && ((differ & 0x20) == 0 || letter);
}

Bytes with_middle(std::uint8_t byte) { return Bytes{'x', byte, 'y'}; }

// 512 bytes of lower-case letters behind a three-digit number.
Bytes long_word(unsigned number) {
  char prefix[4];
  std::snprintf(prefix, sizeof prefix, "%03u", number);
  Bytes bytes(512);
  for (std::size_t i = 0; i < bytes.size(); ++i)
    bytes[i] = static_cast<std::uint8_t>(i < 3 ? prefix[i] : 'a' + (number + 7 * i) % 26);
  return bytes;
}

Bytes upper(Bytes bytes) {
  for (std::uint8_t& byte : bytes)
    if (byte >= 'a' && byte <= 'z') byte = static_cast<std::uint8_t>(byte - 0x20);
  return bytes;
}

}  // namespace

int main() {
  return check::run({
      {"fold_table_edges",
       [] {
         CHECK_EQ(tureen::fold(0x40), 0x40);
         CHECK_EQ(tureen::fold(0x41), 0x61);
         CHECK_EQ(tureen::fold(0x5a), 0x7a);
         CHECK_EQ(tureen::fold(0x5b), 0x5b);
         CHECK_EQ(tureen::fold(0x60), 0x60);
         CHECK_EQ(tureen::fold(0x61), 0x61);
         CHECK_EQ(tureen::fold(0x7a), 0x7a);
         CHECK_EQ(tureen::fold(0x7b), 0x7b);
         CHECK_EQ(tureen::fold(0xc1), 0xc1);
         CHECK_EQ(tureen::fold(0xe1), 0xe1);

         // Every pair of bytes, against the bit rule of the compare.
         int wrong = 0;
         for (unsigned stored = 0; stored < 256; ++stored)
           for (unsigned probe = 0; probe < 256; ++probe) {
             auto a = static_cast<std::uint8_t>(stored);
             auto b = static_cast<std::uint8_t>(probe);
             wrong += tureen::bytes_equal(Collation::nocase, a, b) != bit_rule(a, b);
             wrong += tureen::bytes_equal(Collation::binary, a, b) != (a == b);
           }
         CHECK_EQ(wrong, 0);

         // One code for 0x41 and 0x61, 0x5A and 0x7A, two for every other pair.
         Dictionary dictionary;
         dictionary.clear(Collation::nocase);
         const std::uint8_t pairs[][2] = {
             {0x41, 0x61}, {0x5a, 0x7a}, {0x40, 0x60}, {0x5b, 0x7b}, {0xc1, 0xe1}};
         std::uint32_t code = 0;
         for (const auto& pair : pairs) {
           bool letter = pair[0] == 0x41 || pair[0] == 0x5a;
           CHECK_EQ(dictionary.commit(with_middle(pair[0])), code);
           CHECK_EQ(dictionary.commit(with_middle(pair[1])), letter ? code : code + 1);
           CHECK_EQ(dictionary.folded_hit(), letter);
           code += letter ? 1 : 2;
         }
         CHECK_EQ(dictionary.codes(), 8u);
       }},

      {"hash_of_folded_bytes",
       [] {
         Bytes capitals = text("ABC@[`{");
         Bytes small = text("abc@[`{");
         CHECK_EQ(tureen::string_hash(capitals, Collation::nocase), tureen::string_hash(small));
         CHECK_EQ(tureen::string_hash(small, Collation::nocase), tureen::string_hash(small));
         CHECK(tureen::string_hash(capitals, Collation::binary) != tureen::string_hash(small));
         CHECK_EQ(tureen::string_hash(capitals, Collation::binary), tureen::string_hash(capitals));
         CHECK(tureen::string_hash(Bytes{0xc1}, Collation::nocase) !=
               tureen::string_hash(Bytes{0xe1}, Collation::nocase));
         CHECK_EQ(tureen::string_hash(Bytes{}, Collation::nocase), 0u);
       }},

      {"one_code_for_two_spellings",
       [] {
         for (Collation collation : {Collation::nocase, Collation::binary}) {
           Builder builder;
           builder.start(1, collation);
           builder.columns(1, {text("Apple"), text("pear"), text("APPLE")},
                           {text("aPPle"), text("PEAR"), text("apple")});
           tureen::Output output = builder.run();
           CHECK_EQ(output.jobs.size(), 1u);
           const tureen::JobResult& job = output.jobs[0];
           if (collation == Collation::nocase) {
             CHECK(job.column[0] == (std::vector<std::uint32_t>{0, 1, 0}));
             CHECK(job.column[1] == (std::vector<std::uint32_t>{0, 1, 0}));
             CHECK_EQ(output.registers.codes_allocated, 2u);
             CHECK_EQ(output.registers.pairs[0], 3u);
             CHECK_EQ(folded_events(output), 4u);
           } else {
             CHECK(job.column[0] == (std::vector<std::uint32_t>{0, 2, 4}));
             CHECK(job.column[1] == (std::vector<std::uint32_t>{1, 3, 5}));
             CHECK_EQ(output.registers.pairs[0], 0u);
             CHECK_EQ(folded_events(output), 0u);
           }
         }

         // Port 0's spelling is inserted and kept as it came.
         Dictionary dictionary;
         dictionary.clear(Collation::nocase);
         CHECK_EQ(dictionary.commit(text("Apple")), 0u);
         CHECK_EQ(dictionary.commit(text("aPPle")), 0u);
         CHECK_EQ(dictionary.heap(1).data, tureen::segments(text("Apple"))[0]);
         CHECK_EQ(dictionary.bump(), 2u);
         CHECK_EQ(tureen::unpack_header(dictionary.heap(0).data).tag,
                  tureen::tag_of(tureen::string_hash(text("apple"))));
       }},

      {"spelling_after_aborted_insert",
       [] {
         // Hello meets a bad staging word at row 0 of port 0, so HELLO of port
         // 1 is the row whose insert commits the entry.
         Builder builder;
         builder.inject(Memory::staging0, 0, 2);
         builder.start(5, Collation::nocase);
         builder.columns(5, {text("Hello"), text("hello"), text("HELLO")},
                         {text("HELLO"), text("Hello"), text("HeLLo")});
         tureen::Output output = builder.run();
         const tureen::JobResult& job = output.jobs[0];
         CHECK(job.column[0] == (std::vector<std::uint32_t>{tureen::CODE_ECC, 0, 0}));
         CHECK(job.column[1] == (std::vector<std::uint32_t>{0, 0, 0}));
         CHECK(flag(output, tureen::FLAG_ECC));
         CHECK_EQ(output.registers.heap_words_used, 2u);
         CHECK(has(output, "insert 0 0 0"));
         CHECK(has(output, "folded 0 0 1 0"));
         CHECK(has(output, "folded 0 1 1 0"));
         CHECK(has(output, "folded 0 1 2 0"));
         CHECK(!has(output, "folded 0 0 2 0"));
         CHECK(!has(output, "folded 0 1 0 0"));
         CHECK_EQ(folded_events(output), 3u);

         Dictionary dictionary;
         dictionary.clear(Collation::nocase);
         CHECK_EQ(dictionary.commit(text("Hello"), true), tureen::CODE_ECC);
         CHECK_EQ(dictionary.commit(text("HELLO")), 0u);
         CHECK_EQ(dictionary.heap(1).data, tureen::segments(text("HELLO"))[0]);
         CHECK_EQ(dictionary.commit(text("HELLO")), 0u);
         CHECK(!dictionary.folded_hit());
         CHECK_EQ(dictionary.commit(text("Hello")), 0u);
         CHECK(dictionary.folded_hit());
       }},

      {"folded_hit_exact_or_differing",
       [] {
         std::vector<Bytes> left = {text("Mixed"), text("Mixed"), text("MIXED"), Bytes{}, Bytes{0xc1}};
         std::vector<Bytes> right = {text("Mixed"), text("mixed"), text("Mixed"), Bytes{}, Bytes{0xe1}};
         Builder nocase;
         nocase.start(7, Collation::nocase);
         nocase.columns(7, left, right);
         tureen::Output output = nocase.run();
         CHECK(has(output, "folded 0 1 1 0"));
         CHECK(has(output, "folded 0 0 2 0"));
         CHECK_EQ(folded_events(output), 2u);
         CHECK(output.jobs[0].column[0] == (std::vector<std::uint32_t>{0, 0, 0, 1, 2}));
         CHECK(output.jobs[0].column[1] == (std::vector<std::uint32_t>{0, 0, 0, 1, 3}));

         Builder binary;
         binary.start(7);
         binary.columns(7, left, right);
         output = binary.run();
         CHECK_EQ(folded_events(output), 0u);
         CHECK_EQ(output.registers.codes_allocated, 6u);
       }},

      {"walk_reads_past_a_case_difference",
       [] {
         // The entry of 16 bytes takes heap words 0 to 2, and word 2 is bad.
         // Under nocase the walk of the other spelling passes word 1 and
         // reads word 2. Under binary it leaves the entry at word 1.
         for (Collation collation : {Collation::nocase, Collation::binary}) {
           Builder builder;
           builder.inject(Memory::heap, 2, 2);
           builder.start(9, collation);
           builder.columns(9, {text("AAAAAAAAbbbbbbbb"), text("other")},
                           {text("plum"), text("aaaaaaaabbbbbbbb")});
           tureen::Output output = builder.run();
           std::uint32_t expected = collation == Collation::nocase ? tureen::CODE_ECC : 3u;
           CHECK_EQ(output.jobs[0].column[1][1], expected);
           CHECK_EQ(flag(output, tureen::FLAG_ECC), collation == Collation::nocase);
         }
       }},

      {"heap_full_under_nocase",
       [] {
         Dictionary dictionary;
         dictionary.clear(Collation::nocase);
         for (unsigned i = 0; i < 315; ++i) CHECK_EQ(dictionary.commit(long_word(i)), i);
         CHECK_EQ(dictionary.bump(), 20475u);
         CHECK_EQ(dictionary.commit(long_word(315)), tureen::CODE_HEAP_FULL);
         CHECK(dictionary.sealed());

         // Other spellings of stored strings still hit, of the sealed one not.
         CHECK_EQ(dictionary.commit(upper(long_word(7))), 7u);
         CHECK(dictionary.folded_hit());
         CHECK_EQ(dictionary.commit(upper(long_word(315))), tureen::CODE_HEAP_FULL);
         CHECK(!dictionary.folded_hit());
         CHECK_EQ(dictionary.commit(text("Short")), tureen::CODE_HEAP_FULL);
         CHECK_EQ(dictionary.codes(), 315u);
       }},

      {"ignored_start_drops_collation",
       [] {
         // Job 2 waits behind job 1 when the start of job 3 is written, and
         // job 5 waits behind job 4 in the same way.
         Builder builder;
         builder.start(1, Collation::binary);
         builder.start(2, Collation::nocase);
         builder.ignored_start(3, Collation::binary);
         builder.wait_jobs(1);
         builder.start(4, Collation::binary);
         builder.ignored_start(5, Collation::nocase);
         builder.wait_jobs(3);
         for (std::uint16_t job : {1, 2, 4}) {
           builder.new_job();
           builder.columns(job, {text("Case"), text("CASE")}, {text("case"), text("cAsE")});
         }
         tureen::Output output = builder.run();
         CHECK_EQ(output.jobs.size(), 3u);
         if (output.jobs.size() != 3u) return;
         CHECK_EQ(output.jobs[1].number, 2u);
         CHECK_EQ(output.jobs[2].number, 4u);
         std::vector<std::uint32_t> apart[2] = {{0, 2}, {1, 3}};
         std::vector<std::uint32_t> one = {0, 0};
         for (unsigned port = 0; port < 2; ++port) {
           CHECK(output.jobs[0].column[port] == apart[port]);
           CHECK(output.jobs[1].column[port] == one);
           CHECK(output.jobs[2].column[port] == apart[port]);
         }
         CHECK(output.jobs[1].collation == Collation::nocase);
         CHECK(output.jobs[2].collation == Collation::binary);
         CHECK(output.notes.empty());
       }},

      {"core_reset_clears_collation",
       [] {
         // Job 11 runs under nocase and job 12 waits behind it, also nocase.
         // The reset abandons both, and job 13 is written without the bit.
         Builder builder;
         builder.start(11, Collation::nocase);
         builder.start(12, Collation::nocase);
         builder.reset("core");
         builder.start(13);
         builder.wait_jobs(1);
         builder.frame(0, 11, {text("Open"), text("OPEN")});
         builder.frame(1, 11, {text("open")});
         builder.new_job();
         builder.columns(13, {text("Open"), text("OPEN")}, {text("open"), text("oPEN")});
         tureen::Output output = builder.run();
         CHECK_EQ(output.jobs.size(), 1u);
         if (output.jobs.size() != 1u) return;
         const tureen::JobResult& job = output.jobs[0];
         CHECK_EQ(job.number, 13u);
         CHECK(job.collation == Collation::binary);
         CHECK(job.column[0] == (std::vector<std::uint32_t>{0, 2}));
         CHECK(job.column[1] == (std::vector<std::uint32_t>{1, 3}));
         CHECK_EQ(folded_events(output, 2), 0u);

         // The rows of job 11 committed before the reset, and their events stand.
         CHECK_EQ(folded_events(output, 0), 2u);
         CHECK_EQ(output.registers.codes_allocated, 4u);
       }},

      {"collation_in_case_files",
       [] {
         CHECK(!rejects("host job_start 7\nhost job_start 8 nocase\nhost job_start 9 binary\n"));
         CHECK(!rejects("host job_start_ignored 9 nocase\nhost job_start_ignored 10\n"));
         CHECK(rejects("host job_start 7 upper\n"));
         CHECK(rejects("host job_start 7 nocase now\n"));
         CHECK(rejects("host job_start_ignored\n"));
         CHECK(rejects("p0 job_start 7 nocase\n"));
         CHECK(!rejects("host trace_arm commit,folded folded 4 0 0\n"));
         CHECK(rejects("host trace_arm fold none 0 0 0\n"));

         std::istringstream stream("host job_start 8 nocase\nhost job_start_ignored 9\nhost job_start 10\n");
         tureen::Case input = tureen::parse_case(stream);
         CHECK_EQ(input.host.size(), 3u);
         CHECK(input.host[0].collation == Collation::nocase);
         CHECK(input.host[1].kind == tureen::HostEvent::ignored_start);
         CHECK(input.host[1].collation == Collation::binary);
         CHECK(input.host[2].collation == Collation::binary);
       }},
  });
}
