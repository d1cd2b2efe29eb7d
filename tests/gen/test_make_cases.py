#!/usr/bin/env python3
import os
import random
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
import make_cases  # noqa: E402

failures = []


# The first line names the command, whose output folder differs here.
def body(path):
    if not os.path.exists(path):
        return None
    with open(path) as file:
        return file.readlines()[1:]


def check(condition, what):
    print(("PASS " if condition else "FAIL ") + what)
    if not condition:
        failures.append(what)


# MODEL OUTPUT
ECC = 0x80000003
ABSENT = 0x80000004
HEAP_FULL = 0x80000001
ECC_FLAG = 1 << 27


class Result:
    def __init__(self, folder, log):
        self.folder = folder
        self.log = log
        self.registers = {}
        path = os.path.join(folder, "registers.txt")
        if os.path.exists(path):
            for line in open(path):
                name, value = line.split()
                self.registers[name] = int(value, 16)

    def jobs(self):
        names = os.listdir(self.folder) if os.path.isdir(self.folder) else []
        return sorted(int(name[3:-12]) for name in names if name.endswith("_column0.hex"))

    def column(self, job, port):
        with open(os.path.join(self.folder, f"job{job}_column{port}.hex")) as file:
            return [int(line, 16) for line in file]

    def codes(self, job):
        return self.column(job, 0), self.column(job, 1)


def run_model(model, case_path, folder):
    done = subprocess.run([model, case_path, folder], capture_output=True, text=True, timeout=300)
    if done.returncode != 0:
        return None
    result = Result(folder, done.stderr)
    result.case_path = case_path
    return result


# The ordering note gives the codes of every directed test in seq order.
def ord_expect(result, left, right, flags):
    jobs = result.jobs()
    return (len(jobs) > 0 and all(result.codes(job) == (left, right) for job in jobs)
            and result.registers.get("ERROR_FLAGS") == flags)


def even_odd(count):
    return [2 * i for i in range(count)], [2 * i + 1 for i in range(count)]


def lengths(result, job):
    return [len(column) for column in result.codes(job)]


def frame_events(result, reasons):
    """(port, reason, row) of every frame event with one of the given reasons."""
    found = []
    for line in open(os.path.join(result.folder, "events.txt")):
        words = line.split()
        if words[0] == "frame" and int(words[3]) in reasons:
            found.append((int(words[2]), int(words[3]), int(words[4])))
    return found


# COLLATION
# Starts and column strings of a case, read back from its host and frame lines.
def case_jobs(path):
    starts = []
    columns = {}
    for line in open(path):
        words = line.split()
        if words[:2] == ["host", "job_start"]:
            starts.append((int(words[2], 0), words[3] if len(words) > 3 else "binary"))
        elif len(words) == 3 and words[0] in ("p0", "p1") and words[1] == "frame":
            frame = bytes.fromhex(words[2])
            job = int.from_bytes(frame[16:18], "big")
            first = int.from_bytes(frame[22:26], "big")
            rows = columns.setdefault(job, ([], []))[int(words[0][1])]
            if first != len(rows):
                raise ValueError(f"{path}: frame of job {job} at row {first}, expected {len(rows)}")
            offset = 30
            for _ in range(int.from_bytes(frame[26:28], "big")):
                length = int.from_bytes(frame[offset:offset + 2], "big")
                rows.append(frame[offset + 2:offset + 2 + length])
                offset += 2 + length
    return starts, columns


def canonical(columns, nocase):
    """Codes and folded hits of one job without faults, in seq order."""
    stored = {}
    bump = 0
    sealed = False
    codes = ([], [])
    folded = []
    for row in range(max(len(column) for column in columns)):
        for port in (0, 1):
            if row >= len(columns[port]):
                continue
            text = columns[port][row]
            key = make_cases.fold(text) if nocase else text
            if key in stored:
                code, spelling = stored[key]
                if spelling != text:
                    folded.append((port, row, code))
            else:
                words = 1 + (len(text) + 7) // 8
                sealed = sealed or bump + words > 20480 or len(stored) == 8192
                code = HEAP_FULL
                if not sealed:
                    code = len(stored)
                    stored[key] = (code, text)
                    bump += words
            codes[port].append(code)
    return codes, folded


def folded_events(result):
    found = []
    for line in open(os.path.join(result.folder, "events.txt")):
        words = line.split()
        if words[0] == "folded":
            found.append(tuple(int(word) for word in words[1:]))
    return found


def follows_collation(result, path):
    """Every completed job gives the canonical codes and folded hits."""
    starts, columns = case_jobs(path)
    indexes = result.jobs()
    events = folded_events(result)
    for index in indexes:
        number, collation = starts[index]
        codes, folded = canonical(columns[number], collation == "nocase")
        if result.codes(index) != (codes[0], codes[1]):
            return False
        if sorted(event[1:] for event in events if event[0] == index) != sorted(folded):
            return False
    return len(indexes) > 0


def nocase_case(check=lambda result: True):
    return lambda result: follows_collation(result, result.case_path) and check(result)


EXPECTED = {
    "ord1_head_bypass": lambda r: len(r.jobs()) == 22 and ord_expect(r, [0, 0], [1, 1], 0),
    "ord2_copy_fault": lambda r: len(r.jobs()) == 8 and ord_expect(r, [0], [ECC], ECC_FLAG),
    "ord3_hit_rewalk": lambda r: len(r.jobs()) == 2 and ord_expect(r, [0, ECC], [1, ECC], ECC_FLAG),
    "ord4_early_insert": lambda r: len(r.jobs()) == 2 and ord_expect(r, [0, 1], [1, 2], 0),
    "ord5_head_first": lambda r: len(r.jobs()) == 2 and ord_expect(r, [0, 1, 0, 1], [1, 0, 1, 0], 0),
    "ord6_hold_back": lambda r: (len(r.jobs()) == 2 and
                                 ord_expect(r, even_odd(8)[0] * 2, even_odd(8)[1] * 2, 0)),
    # Bad FCS and newer-job cut-off on port 0 only, 20 rows lost from job 1.
    "lost_end_of_column": lambda r: (r.jobs() == [0, 1] and r.registers["ERROR_FLAGS"] == 0x00010001
                                     and [len(c) for c in r.codes(0) + r.codes(1)] == [180, 200, 200, 200]
                                     and r.registers["FRAMES_DROPPED_0"] == 1),
    "idle_under_pause": lambda r: (r.jobs() == [0] and r.registers["ERROR_FLAGS"] == 0
                                   and [len(c) for c in r.codes(0)] == [400, 400]),
    "reset_core": lambda r: r.jobs() == [1] and r.registers["ROWS_COMMITTED_0"] == 150,
    # Job 141's encode stays in the counters, 160 + 120 + 120 rows.
    "reset_sdram": lambda r: (r.jobs() == [1, 2] and r.registers["ROWS_COMMITTED_0"] == 400
                              and r.registers["FRAMES_TAKEN_0"] == 20),
    "reset_rx0": lambda r: r.jobs() == [0, 1] and r.registers["ROWS_COMMITTED_0"] == 280,
    "reset_rx1": lambda r: r.jobs() == [0, 1] and r.registers["ROWS_COMMITTED_1"] == 280,
    "reset_tx": lambda r: r.jobs() == [0, 1] and r.registers["PAIRS_0"] >= 280,
    "reset_host": lambda r: r.jobs() == [0, 1] and r.registers["ROWS_COMMITTED_0"] == 400,
    "core_reset_clock_lost": lambda r: (r.jobs() == [1] and r.registers["ERROR_FLAGS"] == 0
                                        and [len(c) for c in r.codes(1)] == [150, 150]),
    "ecc_hit_skew_level": lambda r: (r.codes(0)[0][11] == ECC and r.codes(0)[1][11] == ECC
                                     and r.codes(0)[1][10] < 8192 and r.registers["ERROR_FLAGS"] == ECC_FLAG),
    "ecc_hit_skew_lag": lambda r: (r.codes(0)[0][11] == ECC and r.codes(0)[1][11] == ECC
                                   and r.registers["ERROR_FLAGS"] == ECC_FLAG),
    "code_space": lambda r: (r.registers["CODES_ALLOCATED"] == 8192 and r.registers["ERROR_FLAGS"] == 1 << 26
                             and 8191 in r.codes(0)[0] + r.codes(0)[1]
                             and HEAP_FULL in r.codes(0)[0] and HEAP_FULL in r.codes(0)[1]
                             and r.registers["HEAP_WORDS_USED"] < 20480),
    "pause_both_ways": lambda r: (r.jobs() == [0, 1] and r.registers["ERROR_FLAGS"] == 0
                                  and r.registers["FRAMES_DROPPED_0"] == 0 and r.registers["PAIRS_0"] >= 210),
    "drifting_clocks": lambda r: r.jobs() == [0] and r.registers["ERROR_FLAGS"] == 0,
    # Cut-offs around a job's begin, lost clock 18 + port, link down 20 + port,
    # abort 24 + port, late frame 14 + port.
    "begin_clock_lost": lambda r: (r.jobs() == [0, 1, 2] and lengths(r, 1) == [0, 20]
                                   and r.registers["ERROR_FLAGS"] == 0x000CC000),
    "begin_clock_returned": lambda r: (lengths(r, 1) == [20, 40] and lengths(r, 2) == [20, 40]
                                       and r.registers["ERROR_FLAGS"] == 0x00044000
                                       and r.registers["FRAMES_DROPPED_0"] == 2),
    "begin_abort_empty": lambda r: (lengths(r, 1) == [0, 40] and r.registers["ERROR_FLAGS"] == 0x01004000
                                    and r.registers["FRAMES_DROPPED_0"] == 2),
    "cut_behind_late_frame": lambda r: (lengths(r, 1) == [30, 30] and lengths(r, 2) == [40, 40]
                                        and lengths(r, 3) == [40, 30]
                                        and r.registers["ERROR_FLAGS"] == 0x0128C000
                                        and r.registers["FRAMES_DROPPED_0"] == 2
                                        and r.registers["FRAMES_DROPPED_1"] == 2),
    # RX FIFO words: the row of the bad word gets ECC and the rest of its frame
    # is absent, and a length field with no room is malformed (13).
    "ecc_rx_fifo_long_string": lambda r: (r.codes(0)[0][12:20] == [ECC] + [ABSENT] * 7
                                          and r.codes(0)[1][5:10] == [ECC] + [ABSENT] * 4
                                          and r.registers["ERROR_FLAGS"] == ECC_FLAG),
    # A 512-byte string poisoned past its first beat inserts nothing, and its
    # repeat in the next frame is inserted. The staging fault takes that new
    # string only when the poisoned copy holds its ring segments.
    "ecc_rx_fifo_string_end": lambda r: (r.codes(0)[0] == [0, ECC, ABSENT, ABSENT, 4, ECC, 1, 6]
                                         and r.codes(0)[1] == [1, 2, 3, ECC, ABSENT, 4, 5]
                                         and r.registers["CODES_ALLOCATED"] == 7
                                         and r.registers["ERROR_FLAGS"] == ECC_FLAG),
    "ecc_rx_fifo_length_past_end": lambda r: (r.codes(0)[0][19] == ECC and lengths(r, 0) == [30, 31]
                                              and r.codes(0)[1][30] == ABSENT
                                              and r.registers["ERROR_FLAGS"] == ECC_FLAG | 1 << 13),
    # Frame events of MAC drops (reasons 1 and 2) and of a bad header word (3) carry row 0.
    "trace_rx_fifo_header_drop": lambda r: frame_events(r, {3}) == [(1, 3, 0)],
    "trace_mac_drop_rows": lambda r: (sorted(frame_events(r, {1, 2})) ==
                                      [(0, 1, 0), (0, 2, 0), (1, 1, 0), (1, 2, 0)]),
    # Collation. Codes and folded hits of every job equal the generator's own
    # canonical walk, which folds bytes with make_cases.fold.
    "nocase_last_segment": nocase_case(),
    "nocase_segment_edges": nocase_case(),
    "nocase_long_string": nocase_case(),
    # The two letter pairs share a code in the 16 rows of job 704 that hold
    # them, and no pair does in job 705.
    "nocase_fold_edges": nocase_case(lambda r: (
        r.jobs() == [0, 1] and sum(a == b for a, b in zip(*r.codes(0))) == 16
        and not any(a == b for a, b in zip(*r.codes(1))))),
    "nocase_same_row": nocase_case(lambda r: (
        len(r.jobs()) == 10 and all(r.codes(job)[0] == r.codes(job)[1] for job in r.jobs()))),
    "nocase_lanes_meet": nocase_case(lambda r: (
        len(r.jobs()) == 2 and r.registers["CODES_ALLOCATED"] == 16 and r.registers["ERROR_FLAGS"] == 0)),
    "nocase_trace_folded": nocase_case(lambda r: (
        len(r.jobs()) == 2 and any(event[:3] == (1, 1, 25) for event in folded_events(r)))),
    "nocase_back_to_back": nocase_case(lambda r: r.jobs() == [0, 1, 2]),
    "nocase_reset_pending": nocase_case(lambda r: (
        r.jobs() == [2, 3] and r.registers["ROWS_COMMITTED_0"] == 240)),
    "nocase_heap_overflow": nocase_case(lambda r: (
        r.registers["HEAP_WORDS_USED"] == 20475 and r.registers["ERROR_FLAGS"] == 1 << 26
        and HEAP_FULL in r.codes(0)[0][160:] and r.codes(0)[1][160] == 0)),
    # The aborted row gets the ECC code and the other spelling owns the entry,
    # code 0 in job 0 and code 1 in job 1, so the rows of the two other
    # spellings are folded hits.
    "nocase_staging_abort": lambda r: (
        r.jobs() == [0, 1] and r.codes(0)[0][0] == ECC and r.codes(0)[1][0] == 0
        and r.codes(1)[1][0] == ECC and r.codes(1)[0][1] == 1
        and r.codes(0)[0][5:] == [0] * 6 and r.codes(1)[1][5:] == [1] * 6
        and sorted(folded_events(r)) == sorted((job, port, row, job) for job in (0, 1)
                                               for port in (0, 1) for row in (5, 7, 8, 10))
        and r.registers["ERROR_FLAGS"] == ECC_FLAG),
    # Job 0: the walk of a spelling that differs in case in the first data word
    # reads the bad second data word. Job 4: the staging abort of row 0 port 0.
    "nocase_faults": lambda r: (
        r.jobs() == list(range(7)) and r.codes(0)[0][9] == ECC and r.codes(0)[1][7] == ECC
        and r.codes(2)[0][9] == 0 and r.codes(2)[1][1] == 0
        and r.codes(4)[0][0] == ECC and r.codes(4)[1][0] == 0 and r.codes(4)[0][7:] == [0, 0]
        and r.registers["ERROR_FLAGS"] == ECC_FLAG | 1 << 29),
    # The lost RX clock cuts its port at 20 rows while the host clock is gone.
    "host_clock_lost_read": lambda r: (lengths(r, 0) == [20, 60] and lengths(r, 1) == [120, 120]
                                       and r.registers["ERROR_FLAGS"] == 1 << 18),
    "host_clock_lost_request": lambda r: (lengths(r, 0) == [60, 20] and lengths(r, 1) == [120, 120]
                                          and r.registers["ERROR_FLAGS"] == 1 << 19),
    "host_clock_lost_write": lambda r: (lengths(r, 0) == [20, 60] and lengths(r, 1) == [120, 120]
                                        and r.registers["ERROR_FLAGS"] == 1 << 18),
    "host_clock_lost_alone": lambda r: (lengths(r, 0) == [60, 20] and lengths(r, 1) == [120, 120]
                                        and r.registers["ERROR_FLAGS"] == 1 << 19),
    # Requests that meet a job: an ignored start adds no job, a cleared flag
    # stays clear unless raised again, a fault armed in mid-job lands on B's
    # repeats only, a timeout written in a gap cuts at the next gap (idle 22,
    # late 14), aborts with no open column are dropped, after a core reset too,
    # a cut join leaves only its frames, and the third held cut counts.
    "ignored_start": lambda r: r.jobs() == [0, 1] and r.registers["ERROR_FLAGS"] == 0,
    "clear_flags_mid_job": lambda r: (lengths(r, 0) == [60, 60] and r.registers["ERROR_FLAGS"] == 1
                                      and r.registers["FRAMES_DROPPED_0"] == 2),
    "inject_mid_job": lambda r: (all(code == ECC for code in [r.codes(0)[0][68], r.codes(0)[0][76],
                                                              r.codes(0)[1][72], r.codes(0)[1][78]])
                                 and r.codes(0)[0][60] == r.codes(0)[0][66] == r.codes(0)[1][70] < 8192
                                 and r.codes(0)[1][64] < 8192 and r.registers["ERROR_FLAGS"] == ECC_FLAG),
    "idle_timeout_mid_job": lambda r: (lengths(r, 0) == [30, 120] and r.registers["ERROR_FLAGS"] == 0x00404000
                                       and r.registers["FRAMES_DROPPED_0"] == 1),
    "abort_no_column": lambda r: (r.jobs() == [0, 1, 3] and lengths(r, 0) == [40, 40] and lengths(r, 1) == [40, 40]
                                  and lengths(r, 3) == [40, 40] and r.registers["ERROR_FLAGS"] == 0
                                  and r.registers["FRAMES_DROPPED_0"] == 0),
    "sdram_reset_join": lambda r: (r.jobs() == [1, 2] and r.registers["ROWS_COMMITTED_0"] == 480
                                   and all(len(open(os.path.join(r.folder, f"job0_cut{engine}.hex")).readlines()) == 4
                                           for engine in (0, 1))),
    "three_cuts_held": lambda r: (lengths(r, 1) == [20, 40] and r.registers["ERROR_FLAGS"] == 0x00044000
                                  and r.registers["FRAMES_DROPPED_0"] == 2),
}


def main():
    model = sys.argv[1] if len(sys.argv) > 1 else os.path.join(REPO, "build", "model", "tureen-model")
    rng = random.Random(7)

    # HASH
    check(make_cases.crc32c(b"123456789") == 0xE3069283, "CRC-32C known vector")
    check(make_cases.string_hash(b"") == 0, "empty string hashes to 0")
    strings = [bytes(rng.randrange(256) for _ in range(n)) for n in (0, 1, 7, 8, 9, 24, 511, 512, 513)]
    agree = True
    for text in strings:
        done = subprocess.run([model, "--hash", text.hex()], capture_output=True, text=True, timeout=60)
        agree &= done.returncode == 0 and done.stdout.strip() == f"{make_cases.string_hash(text):08x}"
    check(agree, "generator hash equals model hash")

    # SOLVER
    base = make_cases.word(rng, 16, 16)
    twin = make_cases.collide(base, list(range(64, 128)), rng)
    check(twin != base and twin[:8] == base[:8], "collision changes only the chosen segment")
    check(make_cases.string_hash(twin) == make_cases.string_hash(base), "collision keeps all 32 bits")
    steered = make_cases.in_bucket(rng, 0x0123, 9)
    check(make_cases.bucket_of(steered) == 0x0123, "string steered into its bucket")

    # FRAMES
    frame = make_cases.column_frame(3, 1, 70000, [b"ab"], end=True)
    check(len(frame) == 60 and frame[12:16] == bytes([0x88, 0xB5, 0x01, 0x01]), "short frame padded")
    check(frame[22:26] == (70000).to_bytes(4, "big") and frame[18] == 1, "first row and column")

    with tempfile.TemporaryDirectory() as work:
        # COMMITTED CASES REPRODUCE
        command = [sys.executable, os.path.join(HERE, "make_cases.py"), "--seed", "1", "--out",
                   "tests/cases"]
        subprocess.run(command[:-1] + [os.path.join(work, "cases")], check=True, timeout=600)
        committed = os.path.join(REPO, "tests", "cases")
        names = sorted(name for name in os.listdir(os.path.join(work, "cases")) if name.endswith(".case"))
        stale = [name for name in names
                 if body(os.path.join(work, "cases", name)) != body(os.path.join(committed, name))]
        check(names and not stale, "committed cases match the generator" + (f" ({stale})" if stale else ""))
        large_files = [name for name in names if os.path.getsize(os.path.join(work, "cases", name)) >= 400000]
        check(not large_files, "committed cases under 400 KB" + (f" ({large_files})" if large_files else ""))

        # DIRECTED CASES AGAINST THE MODEL
        for name, expect in sorted(EXPECTED.items()):
            result = run_model(model, os.path.join(work, "cases", name + ".case"),
                               os.path.join(work, "out", name))
            try:
                good = result is not None and "never" not in result.log and expect(result)
            except (OSError, KeyError, IndexError, ValueError):
                good = False
            check(good, f"model result of {name}")
        same = [run_model(model, os.path.join(work, "cases", name + ".case"), os.path.join(work, "skew", name))
                for name in ("ecc_hit_skew_level", "ecc_hit_skew_lag")]
        check(all(same) and all(open(os.path.join(same[0].folder, file)).read() ==
                                open(os.path.join(same[1].folder, file)).read()
                                for file in os.listdir(same[0].folder)),
              "both ECC skews give one result")

        # LARGE CASE RUNS
        large = os.path.join(work, "large.case")
        subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), "--large", "line_rate",
                        "--rows", "3000", "--out", large], check=True, timeout=600)
        done = subprocess.run([model, large, os.path.join(work, "large")], capture_output=True,
                              text=True, timeout=600)
        rows = sum(1 for _ in open(os.path.join(work, "large", "job0_column0.hex"))) if done.returncode == 0 else 0
        check(done.returncode == 0 and rows == 3000 and "note" not in done.stderr, "large case runs")

        # A case-insensitive large case: one code for every spelling of a string, and
        # distinct codes for strings that differ once folded.
        nocase = os.path.join(work, "nocase.case")
        subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), "--large", "nocase_mixed",
                        "--rows", "3000", "--out", nocase], check=True, timeout=600)
        done = subprocess.run([model, nocase, os.path.join(work, "nocase")], capture_output=True,
                              text=True, timeout=600)
        columns = []

        class Columns(make_cases.CaseFile):
            def column(self, port, job, strings, **options):
                columns.append(strings)

        make_cases.large_nocase_mixed(Columns(""), random.Random(make_cases.case_seed(1, "nocase_mixed")), 3000)
        codes = {}
        try:
            for port in (0, 1):
                with open(os.path.join(work, "nocase", f"job0_column{port}.hex")) as file:
                    for text, code in zip(columns[port], file.read().split(), strict=True):
                        codes.setdefault(make_cases.fold(text), set()).add(code)
            good = done.returncode == 0 and all(len(found) == 1 for found in codes.values())
            good = good and len({min(found) for found in codes.values()}) == len(codes)
        except (OSError, ValueError):
            good = False
        spellings = len(set(columns[0] + columns[1])) if len(columns) == 2 else 0
        starts = [line for line in open(nocase) if line.startswith("host job_start")]
        check(good and starts == ["host job_start 200 nocase\n"] and spellings > 1.5 * len(codes),
              "nocase large case: one code a folded string")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
