#!/usr/bin/env python3
import argparse
import os
import random
import sys
import zlib

MAX_STRING_BYTES = 512
BUCKET_MASK = 0x1FFF
MIN_FRAME_BYTES = 60
MAX_FRAME_BYTES = 1514
HEADER_BYTES = 30
ROOM = MAX_FRAME_BYTES - HEADER_BYTES
LETTERS = b"abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789_-"


# HASH
def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ 0x82F63B78 if value & 1 else value >> 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32c_update(state, data):
    for byte in data:
        state = (state >> 8) ^ CRC_TABLE[(state ^ byte) & 0xFF]
    return state


def crc32c(data):
    return crc32c_update(0xFFFFFFFF, data) ^ 0xFFFFFFFF


def string_hash(text, nocase=False):
    if nocase:
        text = fold(text)
    padded = bytes(text) + bytes(-len(text) % 8)
    return crc32c_update(0xFFFFFFFF ^ len(text), padded) ^ 0xFFFFFFFF


def bucket_of(text, nocase=False):
    return string_hash(text, nocase) & BUCKET_MASK


# COLLATION
# Under nocase, bytes 0x41 to 0x5A equal 0x61 to 0x7A and every other byte
# only itself.
def fold(text):
    return bytes(byte | 0x20 if 0x41 <= byte <= 0x5A else byte for byte in text)


def is_letter(byte):
    return 0x41 <= byte <= 0x5A or 0x61 <= byte <= 0x7A


def swap_case(text, positions):
    result = bytearray(text)
    for position in positions:
        if is_letter(result[position]):
            result[position] ^= 0x20
    return bytes(result)


def upper(text):
    return swap_case(fold(text), range(len(text)))


# GF(2) SOLVER
# For a fixed length the hash is affine in the string bits, so a change d on
# chosen bit positions moves the hash by a linear map of d.
def _flip(text, positions, combination):
    result = bytearray(text)
    for index, bit in enumerate(positions):
        if combination >> index & 1:
            result[bit // 8] ^= 1 << (bit % 8)
    return bytes(result)


def _basis(length, positions, mask):
    zero = string_hash(bytes(length))
    pivots = []
    kernel = []
    for index, bit in enumerate(positions):
        value = (string_hash(_flip(bytes(length), [bit], 1)) ^ zero) & mask
        combination = 1 << index
        for pivot_value, pivot_combination in pivots:
            if value ^ pivot_value < value:
                value ^= pivot_value
                combination ^= pivot_combination
        if value:
            pivots.append((value, combination))
            pivots.sort(reverse=True)
        else:
            kernel.append(combination)
    return pivots, kernel


def steer(text, positions, mask, want):
    """Change bits of text at positions so that its hash equals want on mask."""
    pivots, _ = _basis(len(text), positions, mask)
    value = (string_hash(text) ^ want) & mask
    combination = 0
    for pivot_value, pivot_combination in pivots:
        if value ^ pivot_value < value:
            value ^= pivot_value
            combination ^= pivot_combination
    if value:
        raise ValueError("no solution on these bit positions")
    return _flip(text, positions, combination)


def collide(text, positions, rng):
    """A different string of the same length and the same 32-bit hash."""
    _, kernel = _basis(len(text), positions, 0xFFFFFFFF)
    if not kernel:
        raise ValueError("too few bit positions for a full collision")
    combination = 0
    while combination == 0:
        for vector in kernel:
            if rng.random() < 0.5:
                combination ^= vector
    return _flip(text, positions, combination)


# FRAMES
def column_frame(job, port, first_row, strings, end=False, sequence=0, count=None):
    frame = bytearray([0x02, 0x00, 0x54, 0x52, 0x00, port, 0x02, 0x00, 0x50, 0x41, 0x00, port])
    frame += (0x88B5).to_bytes(2, "big")
    frame += bytes([0x01, 0x01 if end else 0x00])
    frame += job.to_bytes(2, "big") + bytes([port, 0])
    frame += (sequence & 0xFFFF).to_bytes(2, "big")
    frame += first_row.to_bytes(4, "big")
    frame += (len(strings) if count is None else count).to_bytes(2, "big") + bytes(2)
    for text in strings:
        frame += len(text).to_bytes(2, "big") + text
    frame += bytes(max(0, MIN_FRAME_BYTES - len(frame)))
    return bytes(frame)


def pack(strings, per_frame):
    """Split a column into frames of at most per_frame strings."""
    frames = []
    batch = []
    room = ROOM
    for text in strings:
        if batch and (len(batch) == per_frame or room < len(text) + 2):
            frames.append(batch)
            batch = []
            room = ROOM
        batch.append(text)
        room -= len(text) + 2
    frames.append(batch)
    return frames


def pause_frame(port, quanta):
    """A MAC control PAUSE frame from the link partner."""
    frame = bytes([0x01, 0x80, 0xC2, 0x00, 0x00, 0x01, 0x02, 0x00, 0x50, 0x41, 0x00, port])
    frame += (0x8808).to_bytes(2, "big") + (0x0001).to_bytes(2, "big") + quanta.to_bytes(2, "big")
    return frame + bytes(MIN_FRAME_BYTES - len(frame))


class CaseFile:
    def __init__(self, command):
        self.lines = ["# " + command]
        self.sequence = [0, 0]

    def set(self, name, value):
        self.lines.append(f"set {name} {value}")

    def host(self, *words):
        self.lines.append("host " + " ".join(str(word) for word in words))

    def port(self, port, *words):
        self.lines.append(f"p{port} " + " ".join(str(word) for word in words))

    def frame(self, port, data, bad_fcs=False):
        self.port(port, "badfcs" if bad_fcs else "frame", data.hex())

    def column(self, port, job, strings, per_frame=20, end=True, first_row=0):
        """Send a whole column from first_row, the last frame with end of column."""
        row = first_row
        batches = pack(strings, per_frame)
        for index, batch in enumerate(batches):
            last = index == len(batches) - 1
            self.frame(port, column_frame(job, port, row, batch, end and last, self.sequence[port]))
            self.sequence[port] += 1
            row += len(batch)
        return row

    def comment(self, line):
        self.lines.append("# " + line)

    def text(self):
        return "\n".join(self.lines) + "\n"


# STRINGS
def word(rng, low=4, high=24):
    return bytes(rng.choice(LETTERS) for _ in range(rng.randint(low, high)))


def distinct(rng, count, low=4, high=24, avoid=()):
    seen = set(avoid)
    result = []
    while len(result) < count:
        text = word(rng, low, high)
        if text not in seen:
            seen.add(text)
            result.append(text)
    return result


def in_bucket(rng, bucket, length):
    base = word(rng, length, length)
    positions = list(range(min(length, 4) * 8))
    return steer(base, positions, BUCKET_MASK, bucket)


def mixed_column(rng, rows, new_fraction, pool, fresh):
    """Rows that take a new string with the given chance, else repeat an old one."""
    column = []
    for _ in range(rows):
        if not pool or rng.random() < new_fraction:
            text = fresh()
            pool.append(text)
        else:
            text = rng.choice(pool)
        column.append(text)
    return column


def clustered_column(rng, rows, pool, fresh):
    """A B A B C D C D, with the pairs drawn new or from earlier rows."""
    column = []
    while len(column) < rows:
        pair = [fresh() if rng.random() < 0.5 or len(pool) < 2 else rng.choice(pool) for _ in range(2)]
        pool.extend(pair)
        column.extend(pair * 2)
    return column[:rows]


def start(case, job, collation=None):
    case.host("job_start", job, *([collation] if collation else []))


def single_job(case, job, left, right, per_frame=20, collation=None):
    start(case, job, collation)
    case.host("wait_jobs", 1)
    case.column(0, job, left, per_frame)
    case.column(1, job, right, per_frame)


# SMALL CASES
def case_collision_bucket(case, rng):
    family = []
    for length in [6, 7, 8, 9, 12, 16, 20]:
        family += [in_bucket(rng, 0x0ABC, length) for _ in range(6)]
    family = list(dict.fromkeys(family))
    other = [in_bucket(rng, 0x1FFF, 10) for _ in range(6)]
    pool = family + other
    left = [rng.choice(pool) for _ in range(120)]
    right = [rng.choice(pool) for _ in range(120)]
    single_job(case, 11, left, right)


def case_collision_full(case, rng):
    groups = []
    for length in [5, 8, 13, 24, 40, 64]:
        base = word(rng, length, length)
        positions = list(range(min(length * 8, 48)))
        group = {base}
        while len(group) < 3:
            group.add(collide(base, positions, rng))
        groups.append(sorted(group))
    pool = [text for group in groups for text in group]
    left = [rng.choice(pool) for _ in range(100)]
    right = [rng.choice(pool) for _ in range(100)]
    single_job(case, 12, left, right)


def case_last_segment(case, rng):
    pool = []
    for length in [9, 15, 16, 17, 23, 24, 31, 40, 63, 64, 100, 512]:
        base = word(rng, length, length)
        last = (length - 1) // 8 * 8
        pool.append(base)
        for _ in range(2):
            variant = bytearray(base)
            variant[rng.randrange(last, length)] ^= 0x20
            pool.append(bytes(variant))
        if length - last >= 5:
            pool.append(collide(base, list(range(last * 8, length * 8)), rng))
    pool = list(dict.fromkeys(pool))
    left = [rng.choice(pool) for _ in range(90)]
    right = [rng.choice(pool) for _ in range(90)]
    single_job(case, 13, left, right, per_frame=8)


def case_lengths(case, rng):
    lengths = [0, 1, 7, 8, 9, 511, 512, 513]
    pool = [word(rng, length, length) for length in lengths] + [b"", bytes(1), bytes(8)]
    left = [pool[i % len(pool)] for i in range(33)]
    right = [rng.choice(pool) for _ in range(33)]
    single_job(case, 14, left, right, per_frame=4)


def case_heap_overflow(case, rng):
    # 315 entries of 512 bytes take 20,475 words and the 316th seals the heap.
    longs = distinct(rng, 330, 512, 512)
    # After the seal, short new strings get the heap-full code and early long
    # strings keep their codes and find pairs across the ports.
    left = longs[0::2][:160] + [word(rng, 3, 8) for _ in range(6)] + longs[1:10:2]
    right = longs[1::2][:160] + longs[0:10:2] + [b"", b"x"] + [word(rng, 3, 8) for _ in range(4)]
    single_job(case, 15, left, right, per_frame=2)


def case_unequal_columns(case, rng):
    pool = []
    fresh = lambda: word(rng)
    jobs = [(21, 150, 40), (22, 30, 120), (23, 0, 20), (24, 0, 0)]
    case.host("job_start", jobs[0][0])
    for index, (job, left_rows, right_rows) in enumerate(jobs[1:], start=1):
        case.host("job_start", job)
        case.host("wait_jobs", index)
    case.host("wait_jobs", len(jobs))
    for job, left_rows, right_rows in jobs:
        case.column(0, job, mixed_column(rng, left_rows, 0.4, pool, fresh))
        case.column(1, job, mixed_column(rng, right_rows, 0.4, pool, fresh))


def case_empty_by_cut_off(case, rng):
    # The right column is cut off after its start and before its first frame,
    # so it has no rows.
    left = distinct(rng, 30)
    case.host("job_start", 25)
    case.host("mark", "started")
    case.host("wait_jobs", 1)
    case.port(1, "wait", "started")
    case.port(1, "wait_start", 1)
    case.port(1, "link_down")
    case.port(1, "idle", 20000)
    case.port(1, "link_up")
    case.column(0, 25, left)


def case_row_gaps(case, rng):
    pool = distinct(rng, 40)
    job = 31
    case.host("job_start", job)
    case.host("job_start", job + 1)
    case.host("wait_jobs", 2)

    # Port 0: a gap, a backwards frame, a header error, a bad FCS, a runt
    # and a late frame. Job 32 follows, so the late frame is always dropped.
    case.frame(0, column_frame(job, 0, 0, pool[0:10]))
    case.frame(0, column_frame(job, 0, 14, pool[10:20]))
    case.frame(0, column_frame(job, 0, 20, pool[20:25]))
    header_error = bytearray(column_frame(job, 0, 24, pool[0:3]))
    header_error[14] = 0x03
    case.frame(0, bytes(header_error))
    case.frame(0, column_frame(job, 0, 24, pool[30:33]), bad_fcs=True)
    case.frame(0, column_frame(job, 0, 24, [b"ab"])[:58])
    case.frame(0, column_frame(job, 0, 24, pool[30:34], end=True))
    case.frame(0, column_frame(job, 0, 28, pool[0:2], end=True))

    # Port 1: a malformed frame, its count running past the strings it holds.
    case.frame(1, column_frame(job, 1, 0, pool[5:15]))
    case.frame(1, column_frame(job, 1, 10, pool[15:18], count=9))
    case.frame(1, column_frame(job, 1, 19, pool[0:6], end=True))

    case.column(0, job + 1, [pool[1], pool[2]])
    case.column(1, job + 1, [pool[2]])


def case_link_drops(case, rng):
    # Port 0 loses its link after three frames, port 1 its clock after five.
    # Job 42 starts only once both are back, so neither loss reaches it.
    pool = []
    fresh = lambda: word(rng)
    job = 41
    case.host("job_start", job)
    case.host("wait", "restored0")
    case.host("wait", "restored1")
    case.host("job_start", job + 1)
    case.host("wait_jobs", 2)

    left = mixed_column(rng, 100, 0.3, pool, fresh)
    right = mixed_column(rng, 100, 0.3, pool, fresh)
    for port, column, stop, restart in [(0, left, 3, ["link_down", "link_up"]),
                                        (1, right, 5, ["clock_stop", "clock_start"])]:
        for index, batch in enumerate(pack(column, 10)):
            if index == stop:
                case.port(port, restart[0])
                case.port(port, "idle", 50000)
                case.port(port, restart[1])
                case.port(port, "mark", f"restored{port}")
            case.frame(port, column_frame(job, port, 10 * index, batch, index == 9))
    case.column(0, job + 1, mixed_column(rng, 30, 0.3, pool, fresh))
    case.column(1, job + 1, mixed_column(rng, 30, 0.3, pool, fresh))


def case_abort_idle(case, rng):
    # 5,000 cycles is 100 us. Gaps of 20 us are ordinary, 400 us cuts port 1.
    pool = []
    fresh = lambda: word(rng)
    job = 51
    case.set("idle_timeout", 5000)
    case.host("job_start", job)
    case.host("wait", "quiet_over")
    case.host("job_start", job + 1)
    case.host("wait_jobs", 2)
    left = mixed_column(rng, 80, 0.3, pool, fresh)
    right = mixed_column(rng, 80, 0.3, pool, fresh)
    for index, batch in enumerate(pack(left, 10)):
        if index == 4:
            case.port(0, "abort")
        case.frame(0, column_frame(job, 0, 10 * index, batch, index == 7))
    for index, batch in enumerate(pack(right, 10)):
        case.port(1, "idle", 400000 if index == 6 else 20000)
        if index == 6:
            case.port(1, "mark", "quiet_over")
        case.frame(1, column_frame(job, 1, 10 * index, batch, index == 7))
    case.column(0, job + 1, mixed_column(rng, 20, 0.3, pool, fresh))
    case.column(1, job + 1, mixed_column(rng, 20, 0.3, pool, fresh))


def case_core_stop(case, rng):
    pool = []
    fresh = lambda: word(rng)
    left = mixed_column(rng, 200, 0.25, pool, fresh)
    right = mixed_column(rng, 200, 0.25, pool, fresh)
    case.host("job_start", 61)
    case.host("idle", 30000)
    case.host("core_stop", 40000)
    case.host("idle", 20000)
    case.host("core_stop", 5000)
    case.host("wait_jobs", 1)
    case.column(0, 61, left, per_frame=57)
    case.column(1, 61, right, per_frame=57)


def case_core_stop_ignored(case, rng):
    # Both partners ignore PAUSE while the core stops for 150 us at line rate.
    # About a dozen frames a port arrive in the stop, and those that find the
    # RX FIFO full are dropped whole.
    case.set("pause_ignore0", 1)
    case.set("pause_ignore1", 1)
    case.host("job_start", 62)
    case.host("wait", "sent0")
    case.host("core_stop", 150000)
    case.host("wait_jobs", 1)
    pool = []
    fresh = lambda: word(rng, 20, 28)
    for port in (0, 1):
        column = mixed_column(rng, 912, 0.25, pool, fresh)
        end = case.column(port, 62, column[:114], per_frame=57, end=False)
        case.port(port, "mark", f"sent{port}")
        case.column(port, 62, column[114:], per_frame=57, first_row=end)


def case_quarter_new(case, rng):
    pool = []
    fresh = lambda: word(rng, 20, 28)
    left = mixed_column(rng, 250, 0.25, pool, fresh)
    right = mixed_column(rng, 250, 0.25, pool, fresh)
    single_job(case, 71, left, right, per_frame=57)


def case_both_ports_new(case, rng):
    # Every new string shows up on both ports in the same row.
    pool = []
    left, right = [], []
    for _ in range(200):
        if not pool or rng.random() < 0.25:
            text = word(rng, 20, 28)
            pool.append(text)
            left.append(text)
            right.append(text)
        else:
            left.append(rng.choice(pool))
            right.append(rng.choice(pool))
    single_job(case, 72, left, right, per_frame=57)


def case_build_row_zero(case, rng):
    # Row 0 of each build column comes back later, and the probes match it.
    first, second = distinct(rng, 2)
    others = distinct(rng, 30, avoid=(first, second))
    right = [first] + others[:10] + [first] + others[10:20] + [first]
    left = [second] + others[:5] + [first, second] + others[20:25] + [second, first]
    single_job(case, 73, left, right)


def case_back_to_back(case, rng):
    jobs = [100, 101, 102]
    case.host("job_start", jobs[0])
    case.host("job_start", jobs[1])
    case.host("wait_jobs", 1)
    case.host("job_start", jobs[2])
    case.host("wait_jobs", 3)
    shared = distinct(rng, 20)
    for job in jobs:
        pool = list(shared)
        fresh = lambda: word(rng)
        # Every left row finds its string in the right column.
        left = [rng.choice(shared) for _ in range(90)]
        right = [rng.choice(shared) for _ in range(60)] + shared
        case.column(0, job, left, per_frame=57)
        case.column(1, job, right + mixed_column(rng, 10, 0.5, pool, fresh), per_frame=57)


def case_clustered(case, rng):
    pool = []
    fresh = lambda: word(rng, 20, 28)
    left = clustered_column(rng, 200, pool, fresh)
    right = clustered_column(rng, 200, pool, fresh)
    single_job(case, 74, left, right, per_frame=57)


def case_job_numbers(case, rng):
    # Port 0 starts with a frame of an older job, port 1's column of job 81
    # is cut off by a frame of job 82 that then waits for its own job.
    # The stale frame of job 81 comes last and is dropped under job 82 or 83.
    pool = distinct(rng, 30)
    case.host("job_start", 81)
    case.host("job_start", 82)
    case.host("wait_jobs", 1)
    case.host("job_start", 83)
    case.host("wait_jobs", 3)
    case.frame(0, column_frame(80, 0, 0, pool[0:4], end=True))
    case.column(0, 81, pool[0:25])
    case.frame(1, column_frame(81, 1, 0, pool[3:13]))
    case.column(0, 82, pool[10:20])
    case.column(1, 82, pool[5:25])
    case.frame(1, column_frame(81, 1, 10, pool[13:16], end=True))
    case.column(0, 83, pool[20:24])
    case.column(1, 83, pool[0:3])


def fault_job(case, job, index, memory, address, mask, left, right, skew):
    case.host("inject", memory, f"{address:x}", f"{mask:x}")
    case.host("job_start", job)
    case.host("wait_jobs", index + 1)
    if skew:
        case.port(1, "idle", skew)
    case.column(0, job, left)
    case.column(1, job, right)


def case_faults(case, rng, skew=0):
    # Row 0 of port 0 is always new, so it takes code 0 and heap words from 0.
    # Row 0 of port 1 is new too and takes code 1 and staging word 0.
    job = 90
    head, second = distinct(rng, 2, 10, 20)
    neighbours = [in_bucket(rng, bucket_of(head), 12) for _ in range(2)]
    filler = distinct(rng, 30, avoid=(head, second))
    runs = [
        ("bucket", bucket_of(head), 0x3, [head] + filler[:8] + [neighbours[0], head],
         [second, head] + filler[8:14] + [neighbours[1]]),
        ("bucket", bucket_of(head), 0x1, [head] + filler[:8] + [neighbours[0], head],
         [second, head] + filler[8:14] + [neighbours[1]]),
        ("heap", 0, 0x5, [head] + filler[:8] + [head], [second] + filler[3:9] + [neighbours[0], head]),
        ("heap", 1, 0x100000000, [head] + filler[:8] + [head], [second, head] + filler[3:9]),
        ("heap", 2, 0x800000000000000001, [head] + filler[:6] + [head], [second] + filler[:6] + [head]),
        ("staging1", 0, 0x3, [head] + filler[:6] + [second], [second] + filler[:6] + [second]),
        ("staging0", 1, 0x1, [head] + filler[:6], [second] + filler[:6]),
        ("map0", 1, 0x6, [head, second] + filler[:6] + [second], [second] + filler[:6] + [second]),
        ("map1", 0, 0x1000001, [head] + filler[:6] + [head], [second, head] + filler[:6] + [head]),
    ]
    for index, (memory, address, mask, left, right) in enumerate(runs):
        fault_job(case, job + index, index, memory, address, mask, left, right, skew)


def case_ecc_single_bits(case, rng):
    # One-bit faults on the memories that the faults case hits only with two
    # bits (both code maps, staging ring 1) and on check bits of the others.
    # Each is corrected, so every result is as without the fault.
    job = 235
    head, second = distinct(rng, 2, 10, 20)
    filler = distinct(rng, 30, avoid=(head, second))
    runs = [
        ("map0", 1, 0x4, [head, second] + filler[:6] + [second], [second] + filler[:6] + [second]),
        ("map1", 0, 0x1000000, [head] + filler[:6] + [head], [second, head] + filler[:6] + [head]),
        ("staging1", 0, 0x2, [head] + filler[:6] + [second], [second] + filler[:6] + [second]),
        ("staging0", 0, 0x80000000000000000, [head] + filler[:6], [second] + filler[:6]),
        ("heap", 0, 0x400000000000000000, [head] + filler[:8] + [head], [second] + filler[3:9] + [head]),
        ("bucket", bucket_of(head), 0x800000000, [head] + filler[:8] + [head], [second, head] + filler[8:14]),
    ]
    for index, (memory, address, mask, left, right) in enumerate(runs):
        fault_job(case, job + index, index, memory, address, mask, left, right, 0)


def case_faults_skew(case, rng):
    case_faults(case, rng, skew=40000)


# ORDERING DIRECTED TESTS
def ord_pair(rng, length):
    """Two strings in the empty string's bucket with one 32-bit hash, apart only in their last segment."""
    base = steer(word(rng, length, length), list(range(min(length, 8) * 8)), BUCKET_MASK,
                 bucket_of(b""))
    last = (length - 1) // 8 * 8
    return base, collide(base, list(range(last * 8, length * 8)), rng)


def skewed_job(case, job, count, left, right, ahead, inject=None, per_frame=20, collation=None):
    """One job with both ports level, or with port 1 a row ahead of port 0."""
    if inject:
        case.host("inject", *inject)
    start(case, job, collation)
    case.host("mark", f"start{job}")
    case.host("wait_jobs", count)
    case.port(0, "wait", f"start{job}")
    case.port(1, "wait", f"start{job}")

    # Port 0 waits until port 1 has sent its row 0 alone.
    if ahead:
        case.column(1, job, right[:1], end=len(right) == 1)
        case.port(1, "mark", f"ahead{job}")
        case.port(0, "wait", f"ahead{job}")
        if len(right) > 1:
            case.column(1, job, right[1:], per_frame, first_row=1)
    else:
        case.column(1, job, right, per_frame)
    case.column(0, job, left, per_frame)


def ord_runs(case, job, runs, collation=None):
    """Every run once level and once with port 1 a row ahead."""
    count = 0
    for ahead in (False, True):
        for left, right, inject in runs:
            count += 1
            skewed_job(case, job, count, left, right, ahead, inject, collation=collation)
            job += 1


def case_ord1_head_bypass(case, rng):
    runs = []
    for length in [24, 8, 16, 32, 64, 512]:
        a, b = ord_pair(rng, length)
        runs.append(([a, a], [b, b], None))
    ord_runs(case, 410, runs)

    # Both ports wait 100 us, until the job's clears are over, and port 1
    # 40 to 220 ns more. At some of these offsets row 0 port 1 reaches the
    # allocator in the cycle in which A commits, so its slot is not patched
    # and its head read takes the bypass while A's head write is on its way.
    a, b = ord_pair(rng, 8)
    for count, extra in enumerate(range(40, 240, 20), 13):
        job = 409 + count
        case.host("job_start", job)
        case.host("mark", f"start{job}")
        case.host("wait_jobs", count)
        for port, strings in ((0, [a, a]), (1, [b, b])):
            case.port(port, "wait", f"start{job}")
            case.port(port, "idle", 100000 + port * extra)
            case.column(port, job, strings)


def case_ord2_copy_fault(case, rng):
    # Heap word 0 is the header of A's entry and word 1 its first data word.
    a, b = ord_pair(rng, 24)
    runs = [([a], [second], ("heap", f"{address:x}", "3"))
            for second in (a, b) for address in (0, 1)]
    ord_runs(case, 420, runs)


def case_ord3_hit_rewalk(case, rng):
    # A takes heap words 0 to 3, so E's header is word 4.
    a, b = ord_pair(rng, 24)
    ord_runs(case, 430, [([a, b], [b"", a], ("heap", "4", "3"))])


def case_ord4_early_insert(case, rng):
    a, b = ord_pair(rng, 512)
    ord_runs(case, 440, [([a, b""], [b"", b], None)])


def case_ord5_head_first(case, rng):
    a, b = ord_pair(rng, 512)
    ord_runs(case, 450, [([a, b, a, b], [b, a, b, a], None)])


def case_ord6_hold_back(case, rng):
    family = []
    while len(family) < 16:
        text = in_bucket(rng, bucket_of(b""), 8)
        if text not in family:
            family.append(text)
    left = family[0::2] * 2
    right = family[1::2] * 2
    ord_runs(case, 460, [(left, right, None)])


# SECOND REVIEW CASES
def case_lost_end_of_column(case, rng):
    # Job 1's end-of-column frame on port 0 has a bad FCS. Job 2 restarts at
    # row 0, and its first frame cuts job 1's column on port 0.
    pool = []
    fresh = lambda: word(rng)
    case.host("job_start", 1)
    case.host("job_start", 2)
    case.host("wait_jobs", 2)
    left = mixed_column(rng, 200, 0.3, pool, fresh)
    for index, batch in enumerate(pack(left, 20)):
        case.frame(0, column_frame(1, 0, 20 * index, batch, index == 9, index), bad_fcs=index == 9)
        case.sequence[0] += 1
    case.column(1, 1, mixed_column(rng, 200, 0.3, pool, fresh))
    case.column(0, 2, mixed_column(rng, 200, 0.3, pool, fresh))
    case.column(1, 2, mixed_column(rng, 200, 0.3, pool, fresh))


def case_idle_under_pause(case, rng):
    # The core stops for 400 us against a 100 us idle timeout while each port
    # sends about 10 KB, past XOFF. No column may be cut.
    pool = []
    fresh = lambda: word(rng, 20, 28)
    case.set("idle_timeout", 5000)
    case.host("job_start", 121)
    case.host("mark", "go")
    case.host("core_stop", 400000)
    case.host("wait_jobs", 1)
    for port in (0, 1):
        case.port(port, "wait", "go")
        case.column(port, 121, mixed_column(rng, 400, 0.25, pool, fresh), per_frame=57)


def reset_columns(rng, pool, rows):
    fresh = lambda: word(rng)
    return mixed_column(rng, rows, 0.3, pool, fresh), mixed_column(rng, rows, 0.3, pool, fresh)


def reset_core_case(case, rng, job, first_cycle):
    # Both ports send part of the first job without its end, and the reset
    # abandons it. The ports stay quiet from the reset to the next job, because
    # frames that meet the reset sequence are discarded uncounted. With
    # first_cycle, each port's first frame of the next job and a JOB_STATUS
    # read wait for the end of the core reset instead.
    pool = []
    case.host("job_start", job)
    case.host("wait", "part0")
    case.host("wait", "part1")
    case.host("reset_first" if first_cycle else "reset", "core")
    case.host("job_start", job + 1)
    case.host("mark", "after_reset")
    case.host("wait_jobs", 1)
    left, right = reset_columns(rng, pool, 100)
    case.column(0, job, left, end=False)
    case.column(1, job, right[:60], end=False)
    left, right = reset_columns(rng, pool, 150)
    for port, column in enumerate([left, right]):
        case.port(port, "mark", f"part{port}")
        first_row = 0
        if first_cycle:
            first_column(case, port, job + 1, column[:20], "core")
            first_row = 20
        case.port(port, "wait", "after_reset")
        case.column(port, job + 1, column[first_row:], first_row=first_row)


def case_reset_core(case, rng):
    reset_core_case(case, rng, 131, False)


def case_reset_sdram(case, rng):
    # Port 0 holds back the end of job 141 until the reset is over, so the
    # reset always meets the encode. Job 143 reuses the code maps of job 141,
    # which never had a join.
    pool = []
    case.host("job_start", 141)
    case.host("wait", "part0")
    case.host("reset", "sdram")
    case.host("mark", "after_reset")
    case.host("job_start", 142)
    case.host("wait_jobs", 1)
    case.host("job_start", 143)
    case.host("wait_jobs", 2)
    left, right = reset_columns(rng, pool, 160)
    case.column(0, 141, left[:100], end=False)
    case.port(0, "mark", "part0")
    case.port(0, "wait", "after_reset")
    case.column(0, 141, left[100:], first_row=100)
    case.column(1, 141, right)
    for job in (142, 143):
        left, right = reset_columns(rng, pool, 120)
        case.column(0, job, left)
        case.column(1, job, right)


def reset_rx_case(case, rng, port, job, first_cycle=False):
    # The port pauses between frames for its own reset while the other port
    # keeps sending, so no frame is cut by it. With first_cycle, the port's
    # next frame starts on the first RXC edge after the reset ends.
    pool = []
    case.host("job_start", job)
    case.host("wait", "gap")
    case.host("reset", f"rx{port}")
    if not first_cycle:
        case.host("mark", "after_reset")
    case.host("job_start", job + 1)
    case.host("wait_jobs", 2)
    columns = reset_columns(rng, pool, 160)
    case.column(port, job, columns[port][:80], end=False)
    case.port(port, "mark", "gap")
    if first_cycle:
        first_column(case, port, job, columns[port][80:], "rx", first_row=80)
    else:
        case.port(port, "wait", "after_reset")
        case.column(port, job, columns[port][80:], first_row=80)
    case.column(1 - port, job, columns[1 - port])
    columns = reset_columns(rng, pool, 120)
    for index in (0, 1):
        case.column(index, job + 1, columns[index])


def reset_rx_mid_frame_case(case, rng, port, job):
    # The port's next frame starts as its rx reset is asserted and is still on
    # the line when the reset ends, so it is lost uncounted and its rows are
    # absent. The frames after it are taken. The other port keeps sending
    # through the reset.
    pool = []
    case.host("job_start", job)
    case.host("wait", "gap")
    case.host("reset", f"rx{port}")
    case.host("job_start", job + 1)
    case.host("wait_jobs", 2)
    columns = reset_columns(rng, pool, 160)
    case.column(port, job, columns[port][:80], end=False)
    case.port(port, "mark", "gap")
    case.port(port, "wait_reset")
    case.column(port, job, columns[port][80:], first_row=80, per_frame=57)
    case.port(1 - port, "wait", "gap")
    case.column(1 - port, job, columns[1 - port], per_frame=4)
    columns = reset_columns(rng, pool, 120)
    for index in (0, 1):
        case.column(index, job + 1, columns[index])


def case_reset_rx0_mid_frame(case, rng):
    reset_rx_mid_frame_case(case, rng, 0, 155)


def case_reset_rx1_mid_frame(case, rng):
    reset_rx_mid_frame_case(case, rng, 1, 157)


def case_reset_rx0(case, rng):
    reset_rx_case(case, rng, 0, 151)


def case_reset_rx1(case, rng):
    reset_rx_case(case, rng, 1, 153)


def reset_tx_case(case, rng, job, reset_event):
    # Every row of the first job pairs, so each join sends four result frames
    # of about 5 us. They leave some 13 to 35 us after the last column frame
    # is sent, and the reset is aimed at the middle of them.
    shared = distinct(rng, 40)
    case.host("job_start", job)
    case.host("wait", "sent0")
    case.host("wait", "sent1")
    case.host("idle", 20000)
    case.host(reset_event, "tx")
    case.host("job_start", job + 1)
    case.host("wait_jobs", 2)
    for port in (0, 1):
        column = shared + [rng.choice(shared) for _ in range(240)]
        rng.shuffle(column)
        case.column(port, job, column, per_frame=57)
        case.port(port, "mark", f"sent{port}")
    pool = list(shared)
    left, right = reset_columns(rng, pool, 150)
    case.column(0, job + 1, left)
    case.column(1, job + 1, right)


def case_reset_tx(case, rng):
    reset_tx_case(case, rng, 161, "reset")


def case_reset_host(case, rng):
    pool = []
    case.host("job_start", 171)
    case.host("idle", 20000)
    case.host("reset", "host")
    case.host("job_start", 172)
    case.host("wait_jobs", 2)
    for job in (171, 172):
        left, right = reset_columns(rng, pool, 200)
        case.column(0, job, left)
        case.column(1, job, right)


def case_core_reset_clock_lost(case, rng):
    # Port 0 loses RXC with complete frames waiting behind the stopped core.
    # The core is reset after the stop, so job 181 is abandoned. Job 182
    # starts only once port 0's clock is back and must be whole on both ports.
    case.comment("Variant with port 0's clock back before the next job starts.")
    pool = []
    left, right = reset_columns(rng, pool, 100)
    case.host("job_start", 181)
    case.host("wait", "part0")
    case.host("wait", "part1")
    case.host("mark", "stopping")
    case.host("core_stop", 100000)
    case.host("reset", "core")
    case.host("mark", "after_reset")
    case.host("wait", "clock_back")
    case.host("job_start", 182)
    case.host("wait_jobs", 1)

    case.column(0, 181, left[:40], end=False)
    case.port(0, "mark", "part0")
    case.port(0, "wait", "stopping")
    case.port(0, "idle", 10000)
    case.column(0, 181, left[40:], end=False, first_row=40)
    case.port(0, "idle", 2000)
    case.port(0, "clock_stop")
    case.port(0, "wait", "after_reset")
    case.port(0, "idle", 30000)
    case.port(0, "clock_start")
    case.port(0, "idle", 20000)
    case.port(0, "mark", "clock_back")
    case.column(1, 181, right[:60], end=False)
    case.port(1, "mark", "part1")
    case.port(1, "wait", "clock_back")

    left, right = reset_columns(rng, pool, 150)
    case.column(0, 182, left)
    case.column(1, 182, right)


def case_core_reset_clock_still_lost(case, rng):
    # As core_reset_clock_lost, but port 0's clock is still lost when job 182
    # starts, so that column is cut off at once and the job runs on port 1
    # alone. Port 0's late frames of job 182 are dropped, and job 183 is whole.
    pool = []
    left, right = reset_columns(rng, pool, 100)
    case.host("job_start", 181)
    case.host("wait", "part0")
    case.host("wait", "part1")
    case.host("mark", "stopping")
    case.host("core_stop", 100000)
    case.host("reset", "core")
    case.host("mark", "after_reset")
    case.host("job_start", 182)
    case.host("wait_jobs", 1)
    case.host("mark", "done182")
    case.host("wait", "clock_back")
    case.host("job_start", 183)
    case.host("wait_jobs", 2)

    case.column(0, 181, left[:40], end=False)
    case.port(0, "mark", "part0")
    case.port(0, "wait", "stopping")
    case.port(0, "idle", 10000)
    case.column(0, 181, left[40:], end=False, first_row=40)
    case.port(0, "idle", 2000)
    case.port(0, "clock_stop")
    case.port(0, "wait_start", 2)
    case.port(0, "wait", "done182")
    case.port(0, "clock_start")
    case.port(0, "idle", 20000)
    case.column(1, 181, right[:60], end=False)
    case.port(1, "mark", "part1")
    case.port(1, "wait", "after_reset")

    left, right = reset_columns(rng, pool, 150)
    case.column(0, 182, left[:30], end=False)
    case.port(0, "mark", "clock_back")
    case.column(1, 182, right)
    left, right = reset_columns(rng, pool, 120)
    case.column(0, 183, left)
    case.column(1, 183, right)


# FIRST CYCLE AFTER A RESET
def first_column(case, port, job, strings, domain, first_row=0, per_frame=20):
    """A column whose first frame starts on the first RXC edge after the reset of domain."""
    row = first_row
    batches = pack(strings, per_frame)
    for index, batch in enumerate(batches):
        frame = column_frame(job, port, row, batch, index == len(batches) - 1, case.sequence[port])
        if index == 0:
            case.port(port, "first_frame", domain, frame.hex())
        else:
            case.frame(port, frame)
        case.sequence[port] += 1
        row += len(batch)


def case_reset_rx0_first_cycle(case, rng):
    reset_rx_case(case, rng, 0, 191, first_cycle=True)


def case_reset_rx1_first_cycle(case, rng):
    reset_rx_case(case, rng, 1, 193, first_cycle=True)


def case_reset_host_first_cycle(case, rng):
    pool = []
    case.host("job_start", 195)
    case.host("idle", 20000)
    case.host("reset_first", "host")
    case.host("job_start", 196)
    case.host("wait_jobs", 2)
    for job in (195, 196):
        left, right = reset_columns(rng, pool, 200)
        case.column(0, job, left)
        case.column(1, job, right)


def case_reset_tx_first_cycle(case, rng):
    # The testbench also checks that a result frame waits on the first tx edge.
    reset_tx_case(case, rng, 197, "reset_first")


def case_reset_sdram_first_cycle(case, rng):
    # Both ports keep sending frames of four rows through the reset, so rows
    # wait at the refused DMA write when the sdram reset ends.
    pool = []
    case.host("job_start", 241)
    case.host("wait", "part0")
    case.host("reset_first", "sdram")
    case.host("mark", "after_reset")
    case.host("job_start", 242)
    case.host("wait_jobs", 1)
    left, right = reset_columns(rng, pool, 400)
    case.column(0, 241, left[:100], end=False)
    case.port(0, "mark", "part0")
    case.column(0, 241, left[100:], first_row=100, per_frame=4)
    case.column(1, 241, right, per_frame=4)
    left, right = reset_columns(rng, pool, 120)
    for port, column in enumerate([left, right]):
        case.port(port, "wait", "after_reset")
        case.column(port, 242, column)


def case_reset_core_first_cycle(case, rng):
    reset_core_case(case, rng, 243, True)


def fifo_words(frames):
    """RX FIFO words that stored frames take, 8 bytes each without the FCS."""
    return sum((len(frame) + 7) // 8 for frame in frames)


def rx_fifo_case(case, rng, port, mask, frame_index, byte):
    # The fault goes into the word holding the given byte of the port's
    # frame, counted from FIFO word 0 after bring-up. A negative frame counts
    # from the last frame and a negative byte from the end of its last word.
    pool = []
    fresh = lambda: word(rng, 10, 30)
    columns = [mixed_column(rng, 60, 0.4, pool, fresh) for _ in (0, 1)]
    frames = []
    row = 0
    batches = pack(columns[port], 10)
    for index, batch in enumerate(batches):
        frames.append(column_frame(230, port, row, batch, index == len(batches) - 1, index))
        row += len(batch)
    frame_index %= len(frames)
    if byte < 0:
        byte += fifo_words(frames[frame_index:frame_index + 1]) * 8
    address = fifo_words(frames[:frame_index]) + byte // 8
    case.comment(f"Word {byte // 8} of frame {frame_index} on port {port} is RX FIFO word {address}.")
    case.host("inject", f"rxfifo{port}", f"{address:x}", f"{mask:x}")
    case.host("job_start", 230)
    case.host("wait_jobs", 1)
    case.column(0, 230, columns[0], per_frame=10)
    case.column(1, 230, columns[1], per_frame=10)


def case_ecc_rx_fifo_single(case, rng):
    rx_fifo_case(case, rng, 0, 0x10, 2, 70)


def case_ecc_rx_fifo_single_tail(case, rng):
    # The second-to-last word of port 0's last frame is the one left at the
    # head of the RX FIFO's output buffer once the column has been read.
    rx_fifo_case(case, rng, 0, 0x10, -1, -16)


def case_ecc_rx_fifo_double(case, rng):
    rx_fifo_case(case, rng, 1, 0x300, 1, 96)


def ecc_hit_strings():
    """abc at row 0, a string of its bucket with a bad header at row 10, abc again at row 11."""
    rows = 16
    left = [b"row%02dL" % row for row in range(rows)]
    right = [b"row%02dR" % row for row in range(rows)]
    left[0] = left[11] = right[11] = b"abc"
    right[10] = b"leb"  # next lowercase three-letter string in the bucket of abc
    assert bucket_of(b"leb") == bucket_of(b"abc")
    assert all(bucket_of(text) != bucket_of(b"abc") for text in left[1:11] + right[:10])
    return left, right


def heap_address(left, right, port, row):
    """Header word of the entry inserted at (row, port), with nothing sealed."""
    seen = set()
    bump = 0
    for index in range(max(len(left), len(right))):
        for column_port, column in enumerate([left, right]):
            if index >= len(column) or column[index] in seen:
                continue
            if (index, column_port) == (row, port):
                return bump
            seen.add(column[index])
            bump += 1 + (len(column[index]) + 7) // 8
    raise ValueError("row is not new")


def ecc_hit_case(case, lag):
    left, right = ecc_hit_strings()
    address = heap_address(left, right, 1, 10)
    case.host("inject", "heap", f"{address:x}", "3")
    case.host("job_start", 191)
    case.host("mark", "go")
    case.host("wait_jobs", 1)
    case.port(0, "wait", "go")
    case.port(1, "wait", "go")
    if lag:
        case.port(1, "idle", lag)
    case.column(0, 191, left, per_frame=4)
    case.column(1, 191, right, per_frame=4)


def case_ecc_hit_skew_level(case, rng):
    ecc_hit_case(case, 0)


def case_ecc_hit_skew_lag(case, rng):
    # Port 1 starts 40 us late, so the lane of row 11 port 0 finds abc long
    # before row 10 port 1 inserts the entry with the bad header.
    ecc_hit_case(case, 40000)


# TESTBENCH FLIPS
def mirror_case(case, mask):
    # leb takes the head of abc's bucket at row 8 of port 1, and rows 9 and 10
    # insert four entries after it, so when row 11 of port 0 commits its hit on
    # abc, leb is in no copy and the re-check reads its header from the mirror.
    # Port 1 starts 40 us late, so that lane finds abc before leb is inserted.
    left, right = ecc_hit_strings()
    right[8], right[10] = right[10], right[8]
    address = heap_address(left, right, 1, 8)
    case.comment(f"The header of leb is heap word {address}, mirror word {address % 512}.")
    case.host("inject", "mirror", f"{address % 512:x}", mask)
    case.host("job_start", 192)
    case.host("mark", "go")
    case.host("wait_jobs", 1)
    case.port(0, "wait", "go")
    case.port(1, "wait", "go")
    case.port(1, "idle", 40000)
    case.column(0, 192, left, per_frame=4)
    case.column(1, 192, right, per_frame=4)


def case_ecc_mirror_single(case, rng):
    mirror_case(case, "1")


def case_ecc_mirror_double(case, rng):
    mirror_case(case, "3")


def trace_flip_case(case, rng, job, address, mask):
    # The capture writes one record a word from word 0, so the flip lands on
    # its record number ADDRESS, well inside the 122 records of the job.
    pool = []
    left, right = trace_columns(rng, 60, pool)
    case.host("inject", "trace", f"{address:x}", mask)
    trace_arm(case, "commit,cutoff")
    trace_job(case, job, 1, [send_column(job, left, 10), send_column(job, right, 10)])


def case_ecc_trace_single(case, rng):
    trace_flip_case(case, rng, 351, 33, "400")


def case_ecc_trace_double(case, rng):
    # Bits 36 and 0 are the class and payload bit 0 of the record.
    trace_flip_case(case, rng, 352, 70, "1000000001")


def case_code_space(case, rng):
    # 4,100 distinct strings of 1 to 4 bytes a port. Each entry takes two heap
    # words, so the 8,193rd new string seals the dictionary on codes. The tail
    # repeats early strings across the ports and brings new ones after the seal.
    seen = set()
    columns = [[], []]
    for port in (0, 1):
        while len(columns[port]) < 4100:
            text = bytes(rng.randrange(256) for _ in range(rng.randint(1, 4)))
            if text not in seen:
                seen.add(text)
                columns[port].append(text)
    for port in (0, 1):
        other = columns[1 - port]
        tail = []
        for index in range(40):
            if index % 3 == 2:
                text = bytes(rng.randrange(256) for _ in range(5))
            else:
                text = other[rng.randrange(2000)]
            tail.append(text)
        columns[port] += tail
    single_job(case, 201, columns[0], columns[1], per_frame=1000)


def case_pause_both_ways(case, rng):
    # Right after job 211's columns each partner sends PAUSE 0xFFFF, which
    # holds our result frames, and goes on with job 212. Job 212 starts 150 us
    # later, so the RX FIFOs pass XOFF and our own PAUSE must still go out.
    # The partners release us with a zero PAUSE at the end.
    shared = distinct(rng, 30)
    case.host("job_start", 211)
    case.host("wait", "paused0")
    case.host("wait", "paused1")
    case.host("idle", 150000)
    case.host("job_start", 212)
    case.host("wait_jobs", 2)
    pool = []
    fresh = lambda: word(rng, 20, 28)
    for port in (0, 1):
        column = shared + [rng.choice(shared) for _ in range(180)]
        rng.shuffle(column)
        case.column(port, 211, column, per_frame=57)
        case.frame(port, pause_frame(port, 0xFFFF))
        case.port(port, "mark", f"paused{port}")
        case.column(port, 212, mixed_column(rng, 400, 0.25, pool, fresh), per_frame=57)
        case.frame(port, pause_frame(port, 0))


def case_drifting_clocks(case, rng):
    case.comment("Port 0 runs 100 ppm fast and port 1 100 ppm slow, so at line rate port 0 gains")
    case.comment("930 rows a second. A port pauses once its lead, from the clocks and from the")
    case.comment("string lengths of the two columns, passes about 250 rows. These 600 rows take")
    case.comment("about 130 us and never get there.")
    case.set("ppm0", 100)
    case.set("ppm1", -100)
    pool = []
    fresh = lambda: word(rng, 20, 28)
    left = mixed_column(rng, 600, 0.25, pool, fresh)
    right = mixed_column(rng, 600, 0.25, pool, fresh)
    single_job(case, 221, left, right, per_frame=57)


# TRACE CASES
# Payload fields of the trace records, for the match value and mask.
TRACE_PORT = 1 << 35


def trace_hex(value):
    return f"{value:09x}"


def trace_arm(case, records, triggers="none", post=0, value=0, mask=0):
    case.host("trace_arm", records, triggers, post, trace_hex(value), trace_hex(mask))


def trace_job(case, job, count, ports, stop=True, collation=None):
    """One job inside its own capture. ports[p] writes port p's events."""
    # The ports wait for the start, so that a cut-off meets an open column.
    start(case, job, collation)
    case.host("mark", f"armed{job}")
    case.host("wait_jobs", count)
    if stop:
        case.host("trace_stop")
    case.host("trace_read")
    case.host("mark", f"read{job}")
    for port in (0, 1):
        case.port(port, "wait", f"armed{job}")
        ports[port](case, port)
        case.port(port, "wait", f"read{job}")


def send_column(job, strings, per_frame=20):
    return lambda case, port: case.column(port, job, strings, per_frame)


def trace_columns(rng, rows, pool, new_fraction=0.3):
    fresh = lambda: word(rng)
    return (mixed_column(rng, rows, new_fraction, pool, fresh),
            mixed_column(rng, rows, new_fraction, pool, fresh))


def case_trace_record_classes(case, rng):
    # Every record class alone in its own capture over one job, so no record
    # is lost and every event of the job must be read back.
    pool = []
    job = 301

    # cut-off: link down on port 0 and a host abort on port 1. This job comes
    # first, because a later job begins only once its code maps are clear,
    # and an abort or link-down before the begin cuts nothing.
    left, right = trace_columns(rng, 60, pool)

    def link_cut(case, port):
        case.frame(port, column_frame(job, port, 0, left[:20]))
        case.frame(port, column_frame(job, port, 20, left[20:35]))
        case.port(port, "link_down")
        case.port(port, "idle", 20000)
        case.port(port, "link_up")
        case.port(port, "mark", "link_back")

    def abort_cut(case, port):
        case.frame(port, column_frame(job, port, 0, right[:20]))
        case.frame(port, column_frame(job, port, 20, right[20:45]))
        case.port(port, "abort")

    trace_arm(case, "cutoff")
    trace_job(case, job, 1, [link_cut, abort_cut])
    case.host("wait", "link_back")

    # commit
    left, right = trace_columns(rng, 60, pool)
    trace_arm(case, "commit")
    trace_job(case, job + 1, 2, [send_column(job + 1, left), send_column(job + 1, right)])

    # result, with a too-long string, an empty string and two absent rows
    left, right = trace_columns(rng, 40, pool)
    left[5] = word(rng, 513, 513)
    right[7] = b""

    def gapped(case, port):
        case.frame(port, column_frame(job + 2, port, 0, left[:10]))
        case.frame(port, column_frame(job + 2, port, 12, left[12:], end=True))

    trace_arm(case, "result")
    trace_job(case, job + 2, 3, [gapped, send_column(job + 2, right)])

    # frame: bad FCS, runt and header error on port 0, backwards and row limit on port 1
    left, right = trace_columns(rng, 60, pool)

    def frames_left(case, port):
        case.frame(port, column_frame(job + 3, port, 0, left[:20]))
        case.frame(port, column_frame(job + 3, port, 20, left[20:30]), bad_fcs=True)
        case.frame(port, column_frame(job + 3, port, 20, [b"ab"])[:58])
        header_error = bytearray(column_frame(job + 3, port, 20, left[20:25]))
        header_error[14] = 0x03
        case.frame(port, bytes(header_error))
        case.frame(port, column_frame(job + 3, port, 20, left[20:40]))
        case.frame(port, column_frame(job + 3, port, 40, left[40:], end=True))

    def frames_right(case, port):
        case.frame(port, column_frame(job + 3, port, 0, right[:20]))
        case.frame(port, column_frame(job + 3, port, 10, right[10:20]))
        case.frame(port, column_frame(job + 3, port, 0x1FFFF0, right[20:40]))
        case.frame(port, column_frame(job + 3, port, 20, right[20:], end=True))

    trace_arm(case, "frame")
    trace_job(case, job + 3, 4, [frames_left, frames_right])

    # insert
    left, right = trace_columns(rng, 80, pool, 0.5)
    trace_arm(case, "insert")
    trace_job(case, job + 4, 5, [send_column(job + 4, left), send_column(job + 4, right)])

    # error: bad FCS and runt on port 1, a malformed frame on port 0
    left, right = trace_columns(rng, 40, pool)

    def malformed(case, port):
        case.frame(port, column_frame(job + 5, port, 0, left[:20]))
        case.frame(port, column_frame(job + 5, port, 20, left[20:24], count=9))
        case.frame(port, column_frame(job + 5, port, 29, left[29:], end=True))

    def dropped(case, port):
        case.frame(port, column_frame(job + 5, port, 0, right[:20]))
        case.frame(port, column_frame(job + 5, port, 20, right[20:30]), bad_fcs=True)
        case.frame(port, column_frame(job + 5, port, 20, [b"cd"])[:50])
        case.frame(port, column_frame(job + 5, port, 20, right[20:], end=True))

    trace_arm(case, "error")
    trace_job(case, job + 5, 6, [malformed, dropped])


def case_trace_triggers(case, rng):
    # Every trigger class on a payload match, each in its own job, recorded
    # with lower classes around it, so the trigger record is always written.
    pool = []
    job = 311

    # commit of row 25 port 1, a 36-bit match, 30 records after it
    left, right = trace_columns(rng, 60, pool)
    trace_arm(case, "commit", "commit", 30, TRACE_PORT | 25 << 14, TRACE_PORT | 0x1FFFFF << 14)
    trace_job(case, job, 1, [send_column(job, left), send_column(job, right)], stop=False)

    # lane result of row 20 port 0 (seq 40)
    left, right = trace_columns(rng, 60, pool)
    trace_arm(case, "commit,result", "result", 20, 40, 0x3FFFFF)
    trace_job(case, job + 1, 2, [send_column(job + 1, left), send_column(job + 1, right)], stop=False)

    # bad FCS on port 1 after 40 rows. A job begins only once its code maps
    # are clear, up to 8,192 cycles after the join two jobs back, so the bad
    # frame waits until the rows ahead of it have committed.
    left, right = trace_columns(rng, 80, pool)

    def bad_frame(case, port):
        case.frame(port, column_frame(job + 2, port, 0, right[:20]))
        case.frame(port, column_frame(job + 2, port, 20, right[20:40]))
        case.port(port, "idle", 200000)
        case.frame(port, column_frame(job + 2, port, 40, right[40:50]), bad_fcs=True)
        case.frame(port, column_frame(job + 2, port, 40, right[40:], end=True))

    trace_arm(case, "commit,frame", "frame", 10, TRACE_PORT | 1 << 31, 0x1F << 31)
    trace_job(case, job + 2, 3, [send_column(job + 2, left), bad_frame], stop=False)

    # end of port 0's column at 50 rows, nothing after it
    left, right = trace_columns(rng, 50, pool)
    right += trace_columns(rng, 20, pool)[1]
    trace_arm(case, "commit,frame,cutoff", "cutoff", 0, 50, TRACE_PORT | 7 << 32 | 0x3FFFFF)
    trace_job(case, job + 3, 4, [send_column(job + 3, left), send_column(job + 3, right)], stop=False)

    # insert of code 10
    left, right = trace_columns(rng, 60, pool, 0.5)
    trace_arm(case, "commit,insert", "insert", 15, 10 << 15, 0x1FFF << 15)
    trace_job(case, job + 4, 5, [send_column(job + 4, left), send_column(job + 4, right)], stop=False)

    # bad FCS on port 0 after 40 rows raises ERROR_FLAGS bit 0
    left, right = trace_columns(rng, 80, pool)

    def bad_left(case, port):
        case.frame(port, column_frame(job + 5, port, 0, left[:20]))
        case.frame(port, column_frame(job + 5, port, 20, left[20:40]))
        case.port(port, "idle", 200000)
        case.frame(port, column_frame(job + 5, port, 40, left[40:50]), bad_fcs=True)
        case.frame(port, column_frame(job + 5, port, 40, left[40:], end=True))

    trace_arm(case, "commit,frame,error", "error", 12, 1, 1)
    trace_job(case, job + 5, 6, [bad_left, send_column(job + 5, right)], stop=False)


def case_trace_wrap_lost(case, rng):
    # About 5,000 events of five classes against 2,048 words. Commits lose
    # their cycle to results and inserts, so the lost count and the write
    # pointer must add up to the events of the job.
    pool = []
    fresh = lambda: word(rng, 20, 28)
    left = mixed_column(rng, 1100, 0.25, pool, fresh)
    right = mixed_column(rng, 1100, 0.25, pool, fresh)
    trace_arm(case, "commit,result,frame,cutoff,insert")
    trace_job(case, 321, 1, [send_column(321, left, 57), send_column(321, right, 57)])


def case_trace_line_rate_stop(case, rng):
    # Both partners send at line rate. The host stops the core clock 60 us
    # into the job to read the running capture, then reads it again at the end.
    pool = []
    fresh = lambda: word(rng, 20, 28)
    left = mixed_column(rng, 600, 0.25, pool, fresh)
    right = mixed_column(rng, 600, 0.25, pool, fresh)
    trace_arm(case, "commit,frame,cutoff")
    case.host("job_start", 331)
    case.host("mark", "armed")
    case.host("idle", 60000)
    case.host("trace_read")
    case.host("wait_jobs", 1)
    case.host("trace_stop")
    case.host("trace_read")
    for port, column in ((0, left), (1, right)):
        case.port(port, "wait", "armed")
        case.column(port, 331, column, per_frame=57)


def case_trace_frame_rows(case, rng):
    # Frame records with their first-row field compared.
    pool = []
    left, right = trace_columns(rng, 60, pool)
    trace_arm(case, "frame")
    trace_job(case, 341, 1, [send_column(341, left, 10), send_column(341, right, 10)])



# CUT-OFFS AROUND A JOB'S BEGIN
def case_begin_clock_lost(case, rng):
    # Both ports lose RXC after their columns of job 501 and get it back only
    # once job 502 has begun. Port 0 has sent nothing of job 502 by then, port
    # 1 its first frame. Both columns are cut off at the begin, and the frames
    # that follow the clock's return are late.
    pool = []
    case.host("job_start", 501)
    case.host("wait_jobs", 1)
    case.host("wait", "lost0")
    case.host("wait", "lost1")
    case.host("job_start", 502)
    case.host("wait_jobs", 2)
    case.host("wait", "back0")
    case.host("wait", "back1")
    case.host("job_start", 503)
    case.host("wait_jobs", 3)

    columns = reset_columns(rng, pool, 40)
    late = reset_columns(rng, pool, 40)
    for port in (0, 1):
        case.column(port, 501, columns[port])
        if port == 1:
            case.frame(port, column_frame(502, port, 0, late[port][:20]))
        case.port(port, "clock_stop")
        case.port(port, "idle", 5000)
        case.port(port, "mark", f"lost{port}")
        case.port(port, "wait_start", 2)
        case.port(port, "idle", 10000)
        case.port(port, "clock_start")
        case.frame(port, column_frame(502, port, 20, late[port][20:], end=True))
        case.port(port, "mark", f"back{port}")
    columns = reset_columns(rng, pool, 40)
    for port in (0, 1):
        case.column(port, 503, columns[port])


def case_begin_clock_returned(case, rng):
    # Port 0's first frame of job 504 waits in its RX FIFO while port 1 holds
    # job 503 open. Port 0 then loses RXC and gets it back, all before job 504
    # begins, and the column is cut after that frame. Job 505 repeats this
    # with port 0 waiting for the begin after the clock is back, so the model
    # learns the order from the port stream.
    pool = []
    case.host("job_start", 503)
    case.host("job_start", 504)
    case.host("job_start", 505)
    case.host("wait_jobs", 3)
    columns = [reset_columns(rng, pool, 40) for _ in range(3)]
    case.column(0, 503, columns[0][0])
    for index, job in enumerate((504, 505)):
        left = columns[index + 1][0]
        case.frame(0, column_frame(job, 0, 0, left[:20]))
        case.port(0, "clock_stop")
        case.port(0, "idle", 10000)
        case.port(0, "clock_start")
        case.port(0, "mark", f"back{job}")
        if job == 505:
            case.port(0, "wait_start", 3)
        case.frame(0, column_frame(job, 0, 20, left[20:], end=True))
    for index, job in enumerate((503, 504)):
        right = columns[index][1]
        case.column(1, job, right[:20], end=False)
        case.port(1, "wait", f"back{job + 1}")
        case.column(1, job, right[20:], first_row=20)
    case.column(1, 505, columns[2][1])


def case_begin_abort_empty(case, rng):
    # The host aborts port 0 after job 506 has begun and before the port's
    # first frame of it, so the column is empty and those frames are late.
    pool = []
    case.host("job_start", 505)
    case.host("wait_jobs", 1)
    case.host("job_start", 506)
    case.host("wait_jobs", 2)
    case.host("job_start", 507)
    case.host("wait_jobs", 3)
    for job in (505, 506, 507):
        left, right = reset_columns(rng, pool, 40)
        if job == 506:
            case.port(0, "wait_start", 2)
            case.port(0, "abort")
        case.column(0, job, left)
        case.column(1, job, right)


def case_cut_behind_late_frame(case, rng):
    # A late frame of job 510 waits in each RX FIFO, because no job encodes,
    # while the first frames of job 511 queue behind it. The host then aborts
    # port 0 and port 1 drops its link, both ahead of job 511's begin, so the
    # columns are cut after those frames. Should a cut be lost, port 0 holds
    # no further frame until job 511 completes, and the short idle timeout
    # bounds the wait. Before job 512 only a late frame waits ahead of port
    # 0's abort, which opens no column, so job 512 is whole. Before job 513
    # port 1 loses RXC and gets it back behind a late frame and the first
    # frames of job 513, and its column is cut after them.
    pool = []
    case.set("idle_timeout", 5000)
    case.host("job_start", 510)
    case.host("wait_jobs", 1)
    case.host("mark", "done510")
    case.host("wait", "cut0")
    case.host("wait", "cut1")
    case.host("job_start", 511)
    case.host("wait_jobs", 2)
    case.host("mark", "done511")
    case.host("wait", "aborted0")
    case.host("job_start", 512)
    case.host("wait_jobs", 3)
    case.host("mark", "done512")
    case.host("wait", "lost1")
    case.host("job_start", 513)
    case.host("wait_jobs", 4)

    columns = reset_columns(rng, pool, 40)
    late = reset_columns(rng, pool, 5)
    cut = reset_columns(rng, pool, 40)
    for port in (0, 1):
        case.column(port, 510, columns[port])
        case.port(port, "wait", "done510")
        case.frame(port, column_frame(510, port, 35, late[port]))
        case.frame(port, column_frame(511, port, 0, cut[port][:20]))
        case.frame(port, column_frame(511, port, 20, cut[port][20:30]))
    case.port(0, "abort")
    case.port(0, "mark", "cut0")
    case.port(1, "link_down")
    case.port(1, "idle", 10000)
    case.port(1, "link_up")
    case.port(1, "mark", "cut1")

    columns = reset_columns(rng, pool, 40)
    for port in (0, 1):
        case.port(port, "wait", "done511")
        if port == 0:
            case.frame(0, column_frame(511, 0, 30, cut[0][30:], end=True))
            case.port(0, "abort")
            case.port(0, "mark", "aborted0")
        case.column(port, 512, columns[port])

    late = reset_columns(rng, pool, 5)
    cut = reset_columns(rng, pool, 40)
    for port in (0, 1):
        case.port(port, "wait", "done512")
        if port == 0:
            case.column(0, 513, cut[0])
            continue
        case.frame(1, column_frame(512, 1, 35, late[1]))
        case.frame(1, column_frame(513, 1, 0, cut[1][:20]))
        case.frame(1, column_frame(513, 1, 20, cut[1][20:30]))
        case.port(1, "clock_stop")
        case.port(1, "idle", 10000)
        case.port(1, "clock_start")
        case.port(1, "mark", "lost1")


# RX FIFO ERRORS INSIDE A STRING
def string_offsets(strings):
    """Frame byte offset of each string's length field."""
    offsets = []
    offset = HEADER_BYTES
    for text in strings:
        offsets.append(offset)
        offset += 2 + len(text)
    return offsets


def case_ecc_rx_fifo_long_string(case, rng):
    # An uncorrectable word 120 bytes into a 200-byte string on port 0, and
    # one in the middle of a 600-byte string on port 1, both far past the
    # first beat. Each row gets the ECC code and the rest of its frame is
    # absent.
    pool = []
    fresh = lambda: word(rng, 10, 30)
    columns = [mixed_column(rng, 30, 0.4, pool, fresh) for _ in (0, 1)]
    columns[0][12] = word(rng, 200, 200)
    columns[1][5] = word(rng, 600, 600)
    for port, row, inside in ((0, 12, 120), (1, 5, 300)):
        frames = [column_frame(515, port, 10 * index, batch, index == 2, index)
                  for index, batch in enumerate(pack(columns[port], 10))]
        batch = row // 10
        byte = string_offsets(columns[port][10 * batch:10 * batch + 10])[row % 10] + 2 + inside
        address = fifo_words(frames[:batch]) + byte // 8
        case.comment(f"Byte {byte} of frame {batch} on port {port} is in RX FIFO word {address}.")
        case.host("inject", f"rxfifo{port}", f"{address:x}", "300")
    case.host("job_start", 515)
    case.host("wait_jobs", 1)
    case.column(0, 515, columns[0], per_frame=10)
    case.column(1, 515, columns[1], per_frame=10)


def case_ecc_rx_fifo_string_end(case, rng):
    # 512-byte strings whose length fields start at byte 7 of a word span 66
    # RX FIFO words. On port 0 the new string S0 has its 66th word bad, which
    # holds its last byte and the next length field, and S0 comes again in the
    # next frame, where it is inserted. On port 1 S1 is inserted in frame 0 and
    # has its 64th word bad in frame 1, where it would hit. A staging fault
    # falls on the new string after both copies of S0 in ring 0. Commits and
    # results are traced.
    short = distinct(rng, 8, 7, 7)
    s0, s1 = distinct(rng, 2, 512, 512)
    fresh = word(rng, 20, 20)
    strings = [
        [[short[0], s0, short[1], short[2]], [s0, fresh, s1, short[3]]],
        [[s1, short[4]], [short[5], s1, short[6]], [s0, short[7]]],
    ]
    frames = []
    for port in (0, 1):
        row = 0
        frames.append([])
        for index, batch in enumerate(strings[port]):
            frames[port].append(column_frame(517, port, row, batch, index == len(strings[port]) - 1, index))
            row += len(batch)

    for port, index, string_word in ((0, 0, 65), (1, 1, 63)):
        field = string_offsets(strings[port][index])[1]
        address = fifo_words(frames[port][:index]) + field // 8 + string_word
        case.comment(f"Frame {index} on port {port}: the 512-byte string's length field is byte {field}, "
                     f"and its word {string_word + 1} is RX FIFO word {address}.")
        case.host("inject", f"rxfifo{port}", f"{address:x}", "300")
    segment = 1 + 64 + 64 + 1
    case.comment(f"Ring 0 holds one segment and both copies of S0 ahead of segment {segment}.")
    case.host("inject", "staging0", f"{segment:x}", "300")
    trace_arm(case, "commit,result")

    def send_frames(case, port):
        for frame in frames[port]:
            case.frame(port, frame)

    trace_job(case, 517, 1, [send_frames, send_frames])


def case_ecc_rx_fifo_length_past_end(case, rng):
    # Row 19 on port 0 is the last string of its frame and its length field
    # reads 496 with at most 30 bytes left. The field starts an RX FIFO word,
    # which holds no byte of row 18, and that word is uncorrectable. Port 1's
    # end-of-column frame counts 11 strings for 10 and ends one byte into a
    # word, so the length field of row 30 has no room whatever that bad word
    # holds, and the frame is malformed.
    pool = []
    fresh = lambda: word(rng, 10, 30)
    columns = [mixed_column(rng, 30, 0.4, pool, fresh) for _ in (0, 1)]
    row18 = string_offsets(columns[0][10:19])[8]
    columns[0][18] = word(rng, 10 + (-(row18 + 12)) % 8, 10 + (-(row18 + 12)) % 8)
    row29 = string_offsets(columns[1][20:30])[9]
    columns[1][29] = word(rng, 10 + (-(row29 + 12)) % 8, 10 + (-(row29 + 12)) % 8)
    frames = [[column_frame(516, port, 10 * index, batch, index == 2, index)
               for index, batch in enumerate(pack(columns[port], 10))] for port in (0, 1)]

    field = string_offsets(columns[0][10:20])[9]
    bad = bytearray(frames[0][1])
    bad[field:field + 2] = (496).to_bytes(2, "big")
    frames[0][1] = bytes(bad)
    address = fifo_words(frames[0][:1]) + field // 8
    case.comment(f"The length field of row 19 is byte {field} of frame 1, RX FIFO word {address}.")
    case.host("inject", "rxfifo0", f"{address:x}", "300")

    frames[1][2] = column_frame(516, 1, 20, columns[1][20:], True, 2, count=11) + bytes(1)
    tail = len(frames[1][2]) - 1
    address = fifo_words(frames[1][:2]) + tail // 8
    case.comment(f"Byte {tail} ends frame 2 on port 1 alone in RX FIFO word {address}.")
    case.host("inject", "rxfifo1", f"{address:x}", "300")

    case.host("job_start", 516)
    case.host("wait_jobs", 1)
    for port in (0, 1):
        for frame in frames[port]:
            case.frame(port, frame)


# TRACE OF DROPPED FRAMES
def case_trace_rx_fifo_header_drop(case, rng):
    # Frame 1 on port 1 is dropped as a header error on an uncorrectable RX
    # FIFO word that holds its first row field. Its rows are absent and the
    # next frame sets the row-gap flag.
    pool = []
    left, right = trace_columns(rng, 40, pool)
    frames = [column_frame(521, 1, 10 * index, batch, index == 3, index)
              for index, batch in enumerate(pack(right, 10))]
    address = fifo_words(frames[:1]) + 22 // 8
    case.comment(f"Byte 22 of frame 1 on port 1 is RX FIFO word {address}.")
    case.host("inject", "rxfifo1", f"{address:x}", "300")
    trace_arm(case, "frame,error")

    def send_frames(case, port):
        for frame in frames:
            case.frame(port, frame)

    trace_job(case, 521, 1, [send_column(521, left, 10), send_frames])


def case_trace_mac_drop_rows(case, rng):
    # Bad FCS, runt and oversized frames that carry first rows 10 and 20,
    # with the rows of every frame record compared.
    pool = []
    left, right = trace_columns(rng, 40, pool)

    def drops_left(case, port):
        case.frame(port, column_frame(525, port, 0, left[:10]))
        case.frame(port, column_frame(525, port, 10, left[10:20]), bad_fcs=True)
        case.frame(port, column_frame(525, port, 10, left[10:20]))
        case.frame(port, column_frame(525, port, 20, [b"ab"])[:58])
        case.frame(port, column_frame(525, port, 20, left[20:], end=True))

    def drops_right(case, port):
        case.frame(port, column_frame(525, port, 0, right[:20]))
        case.frame(port, column_frame(525, port, 20, [word(rng, 500, 500)] * 3))
        case.frame(port, column_frame(525, port, 20, right[20:30]), bad_fcs=True)
        case.frame(port, column_frame(525, port, 20, right[20:], end=True))

    trace_arm(case, "frame")
    trace_job(case, 525, 1, [drops_left, drops_right])


# DROPPED END OF COLUMN
def case_overflow_end_of_column(case, rng):
    # Port 0's partner ignores PAUSE while the core stops for 300 us, so the
    # frames that find the RX FIFO full are dropped, the end-of-column frame
    # among them. The column is cut at its idle timeout after the last frame
    # taken, and port 0 then holds job 532 back until job 531 has completed.
    # The capture of job 531 holds the overflow drop records with row 0.
    case.set("pause_ignore0", 1)
    case.set("idle_timeout", 5000)
    trace_arm(case, "frame,cutoff")
    case.host("job_start", 531)
    case.host("wait", "sent0")
    case.host("mark", "stopping")
    case.host("core_stop", 300000)
    case.host("wait_jobs", 1)
    case.host("trace_stop")
    case.host("trace_read")
    case.host("mark", "done531")
    case.host("job_start", 532)
    case.host("wait_jobs", 2)
    pool = []
    fresh = lambda: word(rng, 20, 28)
    column = mixed_column(rng, 912, 0.25, pool, fresh)

    # A short last frame could still find room, so the column ends on a full one.
    column = column[:len(column) - len(pack(column[114:], 57)[-1]) % 57]
    end = case.column(0, 531, column[:114], per_frame=57, end=False)
    case.port(0, "mark", "sent0")
    case.port(0, "wait", "stopping")
    case.port(0, "idle", 10000)
    case.column(0, 531, column[114:], per_frame=57, first_row=end)
    case.port(0, "idle_timeout")
    case.port(0, "wait", "done531")
    case.column(1, 531, mixed_column(rng, 120, 0.25, pool, fresh), per_frame=57)
    for port in (0, 1):
        case.column(port, 532, mixed_column(rng, 60, 0.25, pool, fresh))


# CASE-INSENSITIVE COLLATION
def letters(rng, length):
    return bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz") for _ in range(length))


def unfolded(make, attempts=200):
    """Retry make until its string has no capital, so its hash is the folded hash."""
    for _ in range(attempts):
        text = make()
        if fold(text) == text:
            return text
    raise ValueError("no string without capitals found")


def nocase_in_bucket(rng, bucket, length):
    return unfolded(lambda: steer(letters(rng, length), list(range(min(length, 4) * 8)), BUCKET_MASK,
                                  bucket))


def nocase_collide(rng, text, positions):
    """A string of the same length and folded hash that folds to other bytes."""
    return unfolded(lambda: collide(text, positions, rng))


def nocase_twin(rng, text, position, byte, positions):
    """text with byte at position, and bits at positions changed so that both fold to one hash."""
    changed = bytearray(text)
    changed[position] = byte
    solution = steer(bytes(changed), positions, 0xFFFFFFFF, string_hash(text, True))
    _, kernel = _basis(len(text), positions, 0xFFFFFFFF)

    def attempt():
        combination = 0
        for vector in kernel:
            if rng.random() < 0.5:
                combination ^= vector
        return _flip(solution, positions, combination)

    return unfolded(attempt)


def nocase_jobs(case, jobs, per_frame=20):
    """Jobs one after the other, each (number, collation, left, right)."""
    for index, (job, collation, left, right) in enumerate(jobs):
        start(case, job, collation)
        case.host("wait_jobs", index + 1)
    for job, collation, left, right in jobs:
        case.column(0, job, left, per_frame)
        case.column(1, job, right, per_frame)


def case_nocase_last_segment(case, rng):
    # Spellings that differ in the case of letters in the last segment, a
    # string with the same folded hash that differs there in other bits, and
    # its own spellings. A digit in place of the last letter is another string.
    pool = []
    for length in [1, 8, 9, 15, 16, 17, 23, 24, 31, 40, 63, 64, 100, 512]:
        base = letters(rng, length)
        last = (length - 1) // 8 * 8
        group = [base, swap_case(base, range(last, length))]
        group.append(swap_case(base, [rng.randrange(last, length)]))
        if length - last >= 5:
            twin = nocase_collide(rng, base, list(range(last * 8, length * 8)))
            group += [twin, swap_case(twin, [length - 1])]
        group.append(base[:-1] + b"7")
        pool += group
    pool = list(dict.fromkeys(pool))
    left = [rng.choice(pool) for _ in range(90)]
    right = [rng.choice(pool) for _ in range(90)]
    single_job(case, 701, left, right, per_frame=8, collation="nocase")


def case_nocase_segment_edges(case, rng):
    # Spellings that swap the case of the first or last byte of one segment.
    # The first and last bytes of a segment also take 0x40 and 0x60 in two
    # strings of one folded hash, which differ again only in a later segment.
    pool = []
    for length in [8, 16, 24, 40, 64]:
        base = letters(rng, length)
        pool.append(base)
        for segment in range(length // 8):
            pool += [swap_case(base, [8 * segment]), swap_case(base, [8 * segment + 7])]
        if length >= 16:
            fix = list(range(length * 8 - 48, length * 8))
            for position in (0, 7, length - 16, length - 9):
                low = base[:position] + b"@" + base[position + 1:]
                pool += [low, nocase_twin(rng, low, position, 0x60, fix)]
    pool = list(dict.fromkeys(pool))
    left = [rng.choice(pool) for _ in range(100)]
    right = [rng.choice(pool) for _ in range(100)]
    single_job(case, 702, left, right, per_frame=10, collation="nocase")


def case_nocase_long_string(case, rng):
    # 512-byte strings whose spellings differ only in the 64th segment, at
    # its first and last byte and all through it, with a folded collision in
    # that segment. A 505-byte string has one byte in its 64th segment, too
    # few bits for a collision.
    pool = []
    for length in (512, 505):
        base = letters(rng, length)
        group = [base]
        if length == 512:
            group.append(nocase_collide(rng, base, list(range(504 * 8, length * 8))))
        for text in group:
            pool += [text, swap_case(text, [504]), swap_case(text, [length - 1]),
                     swap_case(text, range(504, length))]
        pool.append(base[:504] + b"[" + base[505:])
        pool.append(base[:504] + b"{" + base[505:])
    pool = list(dict.fromkeys(pool))
    left = [rng.choice(pool) for _ in range(24)]
    right = [rng.choice(pool) for _ in range(24)]
    single_job(case, 703, left, right, per_frame=2, collation="nocase")


FOLD_PAIRS = [(0x40, 0x60), (0x41, 0x61), (0x5A, 0x7A), (0x5B, 0x7B), (0xC1, 0xE1)]


def case_nocase_fold_edges(case, rng):
    # Each pair of FOLD_PAIRS at the first and last byte of the first two
    # segments of a 24-byte string, once on each port. A pair that is not a
    # pair of letters comes twice more, as a twin that also differs in the
    # third segment and has the same folded hash, so that the compare must
    # tell the pair apart. Job 704 is nocase and job 705 binary.
    left, right = [], []
    fix = list(range(17 * 8, 23 * 8))
    for low, high in FOLD_PAIRS:
        for position in (0, 7, 8, 15):
            base = bytearray(letters(rng, 24))
            base[position] = low
            first = bytes(base)
            seconds = [first[:position] + bytes([high]) + first[position + 1:]]
            if not is_letter(low):
                seconds.append(nocase_twin(rng, first, position, high, fix))
            for second in seconds:
                left += [first, second]
                right += [second, first]
    nocase_jobs(case, [(704, "nocase", left, right), (705, "binary", left, right)])


def ord_pair_nocase(rng, length):
    """Two strings of the empty string's folded bucket and one folded hash, apart in the last segment."""
    base = nocase_in_bucket(rng, bucket_of(b""), length)
    last = (length - 1) // 8 * 8
    return base, nocase_collide(rng, base, list(range(last * 8, length * 8)))


def case_nocase_same_row(case, rng):
    # Two spellings of one new string on the two ports of one row, so two
    # lanes meet them in the same cycle. A and B share the empty string's
    # folded bucket and hash and differ in their last segment.
    runs = []
    for length in (3, 8, 24, 512):
        text = letters(rng, length)
        runs.append(([text, text], [upper(text), swap_case(text, [0, length - 1])]))
    a, b = ord_pair_nocase(rng, 24)
    runs.append(([a, upper(b)], [upper(a), b]))
    ord_runs(case, 710, [(left, right, None) for left, right in runs], collation="nocase")


def case_nocase_lanes_meet(case, rng):
    # Sixteen new 8-byte strings of the empty string's folded bucket. Port 1's
    # new string at row 2r comes back in another spelling on port 0 at row
    # 2r + 1, the next seq, and port 0's at row 2r on port 1 at row 2r + 1.
    # Then all of them again in capitals.
    family = []
    while len(family) < 16:
        text = nocase_in_bucket(rng, bucket_of(b""), 8)
        if text not in family:
            family.append(text)
    left, right = [], []
    for index in range(8):
        mine, theirs = family[2 * index], family[2 * index + 1]
        left += [mine, swap_case(theirs, [0, 7])]
        right += [theirs, swap_case(mine, range(0, 8, 2))]
    left += [upper(text) for text in left]
    right += [upper(text) for text in right]
    ord_runs(case, 720, [(left, right, None)], collation="nocase")


def folded_rows(rng, rows, pool):
    """A new string on port 0 and its capitals on port 1 for ten rows, then
    rows that put a stored string's own spelling beside another spelling."""
    left, right = [], []
    for _ in range(10):
        text = letters(rng, rng.randint(6, 20))
        pool.append(text)
        left.append(text)
        right.append(upper(text))
    while len(left) < rows:
        text = rng.choice(pool)
        other = swap_case(text, rng.sample(range(len(text)), 2))
        pair = [text, other]
        rng.shuffle(pair)
        left.append(pair[0])
        right.append(pair[1])
    return left, right


def case_nocase_trace_folded(case, rng):
    # Folded hits recorded alone over job 731, then with commits and inserts
    # around a trigger on the folded hit of row 25 port 1 in job 732.
    pool = []
    left, right = folded_rows(rng, 60, pool)
    trace_arm(case, "folded")
    trace_job(case, 731, 1, [send_column(731, left), send_column(731, right)], collation="nocase")

    pool = []
    left, right = folded_rows(rng, 60, pool)
    if fold(right[25]) == right[25]:
        right[25] = upper(right[25])
    trace_arm(case, "commit,insert,folded", "folded", 10, TRACE_PORT | 25 << 14,
              TRACE_PORT | 0x1FFFFF << 14)
    trace_job(case, 732, 2, [send_column(732, left), send_column(732, right)], stop=False,
              collation="nocase")


def case_nocase_staging_abort(case, rng):
    # Job 741: row 0 of port 0 ends its insert on an uncorrectable last
    # staging word (ring 0 word 2), and port 1's spelling in the same row is
    # inserted. Job 742: row 0 of port 1 aborts on its first staging word
    # (ring 1 word 0), and port 0's spelling at row 1 is inserted. All three
    # spellings come back on both ports, with inserts and folded hits recorded.
    for job, memory, address, port in ((741, "staging0", 2, 0), (742, "staging1", 0, 1)):
        text = letters(rng, 24)
        spellings = [swap_case(text, range(0, 24, 3)), text, upper(text)]
        filler = [letters(rng, rng.randint(4, 16)) for _ in range(8)]
        columns = [[], []]
        columns[port] = [spellings[0]] + filler[:4] + spellings * 2
        if port == 0:
            columns[1] = [spellings[1]] + filler[4:] + spellings[::-1] * 2
        else:
            columns[0] = [filler[4], spellings[1]] + filler[5:] + spellings[::-1] * 2
        case.host("inject", memory, f"{address:x}", "3")
        trace_arm(case, "insert,folded")
        trace_job(case, job, job - 740, [send_column(job, columns[0]), send_column(job, columns[1])],
                  collation="nocase")


def case_nocase_back_to_back(case, rng):
    # Job 752 (nocase) waits behind job 751 (binary) when the ignored start
    # 753 (binary) is written, and job 754 (binary) waits behind 752 when the
    # ignored start 755 (nocase) is written. Each job's frames follow the
    # ignored start that must not change it.
    start(case, 751, "binary")
    start(case, 752, "nocase")
    case.host("job_start_ignored", 753, "binary")
    case.host("mark", "ignored753")
    case.host("wait_jobs", 1)
    start(case, 754, "binary")
    case.host("job_start_ignored", 755, "nocase")
    case.host("mark", "ignored755")
    case.host("wait_jobs", 3)
    shared = [letters(rng, rng.randint(8, 24)) for _ in range(20)]
    for job, mark in ((751, "ignored753"), (752, "ignored755"), (754, None)):
        columns = [[], []]
        for _ in range(60):
            text = rng.choice(shared)
            columns[0].append(swap_case(text, [rng.randrange(len(text))]))
            columns[1].append(rng.choice([text, upper(text)]))
        for port in (0, 1):
            if mark:
                case.port(port, "wait", mark)
            case.column(port, job, columns[port], per_frame=20)


def case_nocase_reset_pending(case, rng):
    # Job 761 (nocase) encodes part of its columns and job 762 (nocase) waits
    # behind it when the core is reset. Job 763 is written without the bit
    # after the reset and must compare bytes exactly, and job 764 is nocase.
    start(case, 761, "nocase")
    start(case, 762, "nocase")
    case.host("wait", "part0")
    case.host("wait", "part1")
    case.host("reset", "core")
    start(case, 763)
    case.host("mark", "after_reset")
    case.host("wait_jobs", 1)
    start(case, 764, "nocase")
    case.host("wait_jobs", 2)
    shared = [letters(rng, rng.randint(6, 24)) for _ in range(30)]

    def spellings(rows):
        return [swap_case(text, [0]) if rng.random() < 0.5 else text
                for text in (rng.choice(shared) for _ in range(rows))]

    case.column(0, 761, spellings(100), end=False)
    case.column(1, 761, spellings(60), end=False)
    for port in (0, 1):
        case.port(port, "mark", f"part{port}")
        case.port(port, "wait", "after_reset")
        case.column(port, 763, spellings(120))
        case.column(port, 764, spellings(120))


def case_nocase_heap_overflow(case, rng):
    # 512-byte strings until the heap seals at 20,475 words under nocase.
    # Then other spellings of early strings hit their codes, other spellings
    # of strings that found the heap full get the heap-full code, and so do
    # new short strings.
    longs = []
    while len(longs) < 330:
        text = letters(rng, 512)
        if text not in longs:
            longs.append(text)
    left = (longs[0::2][:160] + [upper(text) for text in longs[1:10:2]]
            + [swap_case(longs[316], [0]), letters(rng, 5), b""])
    right = (longs[1::2][:160] + [swap_case(text, [511]) for text in longs[0:10:2]]
             + [upper(longs[319]), b"Short", swap_case(longs[2], range(512))])
    single_job(case, 771, left, right, per_frame=2, collation="nocase")


def case_nocase_faults(case, rng):
    # SECDED faults under nocase. head is 24 bytes at heap words 0 to 3, and
    # its spellings come back on both ports. In the first job the second data
    # word is bad, and a spelling that differs from head only in case in the
    # first data word still reads it.
    job = 781
    head = letters(rng, 24)
    second = letters(rng, 12)
    filler = [letters(rng, rng.randint(6, 20)) for _ in range(14)]
    head_case = swap_case(head, [0])
    neighbours = [nocase_in_bucket(rng, bucket_of(head, True), 12) for _ in range(2)]
    runs = [
        ("heap", 2, 0x3, [head] + filler[:8] + [head_case], [second] + filler[3:9] + [upper(head)]),
        ("heap", 0, 0x5, [head] + filler[:8] + [upper(head)], [second] + filler[3:9] + [head_case]),
        ("heap", 1, 0x1, [head] + filler[:8] + [head_case], [second, upper(head)] + filler[3:9]),
        ("bucket", bucket_of(head, True), 0x3, [head] + filler[:8] + [neighbours[0], upper(head)],
         [second, head_case] + filler[8:14] + [neighbours[1]]),
        ("staging0", 2, 0x3, [head] + filler[:6] + [upper(head), head_case],
         [head_case] + filler[:6] + [head, upper(head)]),
        ("staging1", 0, 0x1, [head] + filler[:6] + [upper(second)], [second] + filler[:6] + [head_case]),
        ("map0", 1, 0x6, [head, upper(second)] + filler[:6] + [second],
         [second] + filler[:6] + [upper(second)]),
    ]
    for index, (memory, address, mask, left, right) in enumerate(runs):
        case.host("inject", memory, f"{address:x}", f"{mask:x}")
        start(case, job + index, "nocase")
        case.host("wait_jobs", index + 1)
        case.column(0, job + index, left)
        case.column(1, job + index, right)


# HOST CLOCK LOSS
def host_clock_case(case, rng, job, port, phase, count, command, reset=True):
    # usb_clkout stops in the middle of a command while both columns of the
    # first job are open. With reset, SOFT_RESET asks for resets of the other
    # port's rx domain, tx and host together. The first two sequences run
    # ahead of the host sequence for about 1.6 us while both ports are quiet
    # and no result frame is due, so the command begins before the host
    # sequence meets the stopped clock. Without reset, the clock loss must
    # start the host sequence. The port loses RXC right after the stop, so its
    # loss is seen while the host sequence still waits for the host clock, and
    # its column must still be cut. The other port ends its own column while
    # the host is gone. Once the clock is back the host purges the FIFO, finds
    # the loss in HOST_STATUS, clears it and runs the next job.
    pool = []
    other = 1 - port
    case.set("idle_timeout", 10000)
    case.host("job_start", job)
    case.host("wait", "part0")
    case.host("wait", "part1")
    if reset:
        case.host("reset_start", f"rx{other},tx,host")
    case.host("usb_stop", phase, count, *command)
    case.host("mark", "host_lost")
    case.host("wait", "rx_back")
    case.host("wait", f"sent{other}")
    case.host("idle", 100000)
    case.host("usb_start")
    case.host("idle", 500)
    case.host("usb_purge")
    case.host("reset_wait")
    case.host("host_status", 1)
    case.host("host_status_clear", 1)
    case.host("host_status", 0)
    case.host("wait_jobs", 1)
    case.host("job_start", job + 1)
    case.host("mark", "next")
    case.host("wait_jobs", 2)

    columns = reset_columns(rng, pool, 60)
    case.column(port, job, columns[port][:20], end=False)
    case.port(port, "mark", f"part{port}")
    case.port(port, "wait", "host_lost")
    case.port(port, "clock_stop")
    case.port(port, "idle", 20000)
    case.port(port, "clock_start")
    case.port(port, "mark", "rx_back")
    case.column(other, job, columns[other][:20], end=False)
    case.port(other, "mark", f"part{other}")
    case.port(other, "wait", "rx_back")
    case.column(other, job, columns[other][20:], first_row=20)
    case.port(other, "mark", f"sent{other}")

    columns = reset_columns(rng, pool, 120)
    for index in (0, 1):
        case.port(index, "wait", "next")
        case.column(index, job + 1, columns[index])


def case_host_clock_lost_read(case, rng):
    # The cut command is the next job's start after 2 of its 7 bytes, which
    # the host sends again after the purge.
    host_clock_case(case, rng, 601, 0, "read", 2, ("write", "100", f"{602:08x}"))


def case_host_clock_lost_request(case, rng):
    host_clock_case(case, rng, 603, 1, "request", 4, ("read", "104"))


def case_host_clock_lost_write(case, rng):
    host_clock_case(case, rng, 605, 0, "write", 2, ("read", "104"))


def case_host_clock_lost_alone(case, rng):
    host_clock_case(case, rng, 607, 1, "request", 2, ("read", "00c"), reset=False)


# REQUESTS THAT MEET
def case_ignored_start(case, rng):
    # Port 0 holds back the end of job 601, so job 602 stays pending while
    # the host writes a third start. That start is ignored, and jobs 601 and
    # 602 run as if it had never been written.
    pool = []
    case.host("job_start", 601)
    case.host("job_start", 602)
    case.host("job_start_ignored", 699)
    case.host("mark", "ignored")
    case.host("wait_jobs", 2)
    left, right = reset_columns(rng, pool, 40)
    case.column(0, 601, left[:20], end=False)
    case.port(0, "wait", "ignored")
    case.column(0, 601, left[20:], first_row=20)
    case.column(1, 601, right)
    left, right = reset_columns(rng, pool, 40)
    case.port(1, "wait", "ignored")
    case.column(0, 602, left)
    case.column(1, 602, right)


def case_clear_flags_mid_job(case, rng):
    # Port 0's bad-FCS flag is cleared and raised again by a second bad copy
    # of a frame. Port 1's row-gap flag is cleared and stays clear.
    pool = []
    case.host("job_start", 611)
    case.host("wait_jobs", 1)
    left, right = reset_columns(rng, pool, 60)
    for index, batch in enumerate(pack(left, 10)):
        frame = column_frame(611, 0, 10 * index, batch, index == 5, index)
        if index in (1, 3):
            case.frame(0, frame, bad_fcs=True)
        case.frame(0, frame)
        if index == 1:
            case.port(0, "clear_flags", "1")
    case.frame(1, column_frame(611, 1, 0, right[:10]))
    for index, first in enumerate(range(15, 60, 10)):
        case.frame(1, column_frame(611, 1, first, right[first:first + 10], first == 55, index + 1))
        if index == 1:
            case.port(1, "clear_flags", "200")


def case_inject_mid_job(case, rng):
    # The ports hold rows 40 on until the host has armed a two-bit fault on
    # A's header, replaced it by a one-bit fault on B's header and made that
    # one two bits through INJECT_MASK. A is new at row 60 of port 0 and B at
    # row 64 of port 1, and both repeat later on both ports, so only the
    # repeats of B get the ECC code.
    pool = []
    left, right = reset_columns(rng, pool, 80)
    a, b = distinct(rng, 2, 12, 20, avoid=left + right)
    left[60] = a
    right[64] = b
    for row in (66, 74):
        left[row] = a
    right[70] = a
    for row in (68, 76):
        left[row] = b
    for row in (72, 78):
        right[row] = b
    address_a = heap_address(left, right, 0, 60)
    address_b = heap_address(left, right, 1, 64)
    case.comment(f"A's header is heap word {address_a} and B's is heap word {address_b}.")
    case.host("job_start", 621)
    case.host("wait", "held0")
    case.host("wait", "held1")
    case.host("idle", 20000)
    case.host("inject_now", "heap", f"{address_a:x}", "3")
    case.host("inject_now", "heap", f"{address_b:x}", "1")
    case.host("inject_mask", "3")
    case.host("mark", "armed")
    case.host("wait_jobs", 1)
    case.host("job_start", 622)
    case.host("wait_jobs", 2)
    for port, column in enumerate([left, right]):
        case.column(port, 621, column[:40], end=False)
        case.port(port, "mark", f"held{port}")
        case.port(port, "wait", "armed")
        case.column(port, 621, column[40:], first_row=40)
    left, right = reset_columns(rng, pool, 40)
    case.column(0, 622, left)
    case.column(1, 622, right)


def case_idle_timeout_mid_job(case, rng):
    # The timeout of 250 us is cut to 40 us during a 90 us gap of port 0,
    # which the running count lets pass. The next gap, 120 us after a frame,
    # is timed with the new value and cuts the column, so the last frame is
    # late. Port 1 keeps its gaps at 8 us meanwhile. Both ports wait 40 us
    # after the start, because frames wait while the job clears its buckets.
    pool = []
    case.set("idle_timeout", 12500)
    case.host("job_start", 631)
    case.host("wait_jobs", 1)
    case.host("job_start", 632)
    case.host("wait_jobs", 2)
    left, right = reset_columns(rng, pool, 40)
    for port in (0, 1):
        case.port(port, "wait_start", 1)
        case.port(port, "idle", 40000)
    case.column(0, 631, left[:20], per_frame=10, end=False)
    case.port(0, "idle", 10000)
    case.port(0, "set_timeout", 2000)
    case.port(0, "idle", 80000)
    case.frame(0, column_frame(631, 0, 20, left[20:30]))
    case.port(0, "idle", 120000)
    case.frame(0, column_frame(631, 0, 30, left[30:], end=True))
    case.port(0, "mark", "late0")
    right = mixed_column(rng, 120, 0.3, pool, lambda: word(rng))
    for index, batch in enumerate(pack(right[:116], 4)):
        case.frame(1, column_frame(631, 1, 4 * index, batch))
        case.port(1, "idle", 8000)
    case.port(1, "wait", "late0")
    case.frame(1, column_frame(631, 1, 116, right[116:], end=True))
    left, right = reset_columns(rng, pool, 40)
    case.column(0, 632, left)
    case.column(1, 632, right)


def case_abort_no_column(case, rng):
    # Port 0 is aborted after its column of job 641 has ended while port 1
    # keeps the job open, again with no job at all, and after a core reset
    # has abandoned job 643 and before job 644 starts. No column is open at
    # any of the three, so all are dropped and job 644 keeps every row.
    pool = []
    case.host("job_start", 641)
    case.host("wait", "aborted641")
    case.host("wait_jobs", 1)
    case.host("mark", "done641")
    case.host("wait", "aborted_idle")
    case.host("job_start", 642)
    case.host("wait_jobs", 2)
    case.host("mark", "done642")
    case.host("job_start", 643)
    case.host("wait", "part0")
    case.host("wait", "part1")
    case.host("reset", "core")
    case.host("wait", "aborted_reset")
    case.host("job_start", 644)
    case.host("mark", "started644")
    case.host("wait_jobs", 3)

    # Port 0 waits out the bucket clear at the start, so that its column has
    # ended in the parser when the first abort comes.
    left, right = reset_columns(rng, pool, 40)
    case.port(0, "wait_start", 1)
    case.port(0, "idle", 40000)
    case.column(0, 641, left)
    case.port(0, "idle", 10000)
    case.port(0, "abort")
    case.port(0, "mark", "aborted641")
    case.column(1, 641, right[:20], end=False)
    case.port(1, "wait", "aborted641")
    case.column(1, 641, right[20:], first_row=20)
    case.port(0, "wait", "done641")
    case.port(0, "abort")
    case.port(0, "mark", "aborted_idle")

    for job in (642, 643):
        left, right = reset_columns(rng, pool, 40)
        for port, column in enumerate([left, right]):
            if job == 643:
                case.port(port, "wait", "done642")
                case.column(port, job, column[:20], end=False)
                case.port(port, "mark", f"part{port}")
                case.port(port, "core_reset")
            else:
                case.column(port, job, column)
    case.port(0, "abort")
    case.port(0, "mark", "aborted_reset")
    left, right = reset_columns(rng, pool, 40)
    case.port(0, "wait_start", 4)
    case.column(0, 644, left)
    case.port(0, "mark", "sent644")
    case.port(1, "wait", "started644")
    case.column(1, 644, right[:20], end=False)
    case.port(1, "wait", "sent644")
    case.column(1, 644, right[20:], first_row=20)


def case_phy_reset_mid_frame(case, rng):
    case.comment("PHY resets that meet management frames, with no job and both RX clocks stopped")
    case.comment("A read written while bring-up holds phy_reset_n low, then PHY_CONTROL set in")
    case.comment("the preamble of a read, then a read written while that pulse holds the pin")
    case.port(0, "clock_stop")
    case.port(1, "clock_stop")
    case.host("mdio_read", 2, 1, "none")
    case.host("phy_reset_end")
    case.host("mdio_read", 2, 1, "7949")
    case.host("mdio_read_reset", 2, 3, "7202", 8)
    case.host("mdio_read", 1, 2, "none")


def case_phy_reset_mid_read_data(case, rng):
    case.comment("PHY_CONTROL set while port 0's PHY drives the data of a read, with no job")
    case.port(0, "clock_stop")
    case.port(1, "clock_stop")
    case.host("phy_reset_end")
    case.host("mdio_read_reset", 1, 3, "7201", 54)
    case.host("mdio_read", 1, 3, "none")


def case_sdram_reset_join(case, rng):
    # Every row of job 651 pairs, so each engine sends four result frames.
    # The sdram reset comes once port 0 has received two of them and cuts
    # both joins. Job 653 then encodes into the maps that job 651 left.
    shared = distinct(rng, 40)
    case.host("job_start", 651)
    case.host("reset_join", 2)
    case.host("mark", "after_reset")
    case.host("job_start", 652)
    case.host("wait_jobs", 1)
    case.host("job_start", 653)
    case.host("wait_jobs", 2)
    for port in (0, 1):
        column = shared + [rng.choice(shared) for _ in range(240)]
        rng.shuffle(column)
        case.column(port, 651, column, per_frame=57)
        case.port(port, "wait", "after_reset")
    pool = list(shared)
    for job in (652, 653):
        left, right = reset_columns(rng, pool, 100)
        case.column(0, job, left)
        case.column(1, job, right)


def case_three_cuts_held(case, rng):
    # With no job encoding, port 0's RX FIFO holds a late frame of job 661
    # when the host aborts the port and its link drops, then job 662's first
    # frame and a lost RXC. The first two cuts arrive behind the late frame
    # only, which opens no column, so they come to nothing. The lost clock
    # arrives behind job 662's first frame and cuts that column after it.
    pool = []
    case.host("job_start", 661)
    case.host("wait_jobs", 1)
    case.host("mark", "done661")
    case.host("wait", "held")
    case.host("job_start", 662)
    case.host("wait_jobs", 2)
    columns = reset_columns(rng, pool, 40)
    late = reset_columns(rng, pool, 5)
    cut = reset_columns(rng, pool, 40)
    case.column(0, 661, columns[0])
    case.port(0, "wait", "done661")
    case.frame(0, column_frame(661, 0, 40, late[0]))
    case.port(0, "abort")
    case.port(0, "link_down")
    case.port(0, "idle", 10000)
    case.port(0, "link_up")
    case.frame(0, column_frame(662, 0, 0, cut[0][:20]))
    case.port(0, "clock_stop")
    case.port(0, "idle", 10000)
    case.port(0, "clock_start")
    case.port(0, "mark", "held")
    case.port(0, "wait_start", 2)
    case.frame(0, column_frame(662, 0, 20, cut[0][20:], end=True))
    case.port(0, "mark", "sent662")
    case.column(1, 661, columns[1])
    case.port(1, "wait_start", 2)
    case.column(1, 662, cut[1][:20], end=False)
    case.port(1, "wait", "sent662")
    case.column(1, 662, cut[1][20:], first_row=20)


# STOPS, RESETS AND PAUSE CASES
def case_core_reset_while_stopped(case, rng):
    # A core reset with the core clock stopped and both RX clocks running. The
    # core sides of the RX FIFOs must still land on the rx side's pointers, so
    # the next job takes its 40 rows.
    pool = []
    case.host("job_start", 901)
    case.host("wait_jobs", 1)
    case.host("core_halt")
    case.host("reset_halted", "core")
    case.host("core_resume")
    case.host("mark", "after_reset")
    case.host("job_start", 902)
    case.host("wait_jobs", 2)
    for job in (901, 902):
        left, right = reset_columns(rng, pool, 20)
        for port, column in enumerate([left, right]):
            if job == 902:
                case.port(port, "wait", "after_reset")
            case.column(port, job, column)


def case_sdram_reset_while_stopped(case, rng):
    # As reset_sdram, with the core clock stopped over the reset. Port 0 holds
    # back the end of job 911, so the reset meets its encode.
    pool = []
    case.host("job_start", 911)
    case.host("wait", "part0")
    case.host("core_halt")
    case.host("reset_halted", "sdram")
    case.host("core_resume")
    case.host("mark", "after_reset")
    case.host("job_start", 912)
    case.host("wait_jobs", 1)
    case.host("job_start", 913)
    case.host("wait_jobs", 2)
    left, right = reset_columns(rng, pool, 160)
    case.column(0, 911, left[:100], end=False)
    case.port(0, "mark", "part0")
    case.port(0, "wait", "after_reset")
    case.column(0, 911, left[100:], first_row=100)
    case.column(1, 911, right)
    for job in (912, 913):
        left, right = reset_columns(rng, pool, 120)
        case.column(0, job, left)
        case.column(1, job, right)


def case_tx_reset_while_paused(case, rng):
    # Both ports fill their RX FIFOs past XOFF behind a core stop, and a tx
    # reset follows the release. Each port must still send PAUSE 0 once its
    # fill is below 256 words. A reset while the fill is still at 640 words or
    # more is followed by a fresh XOFF, so the four jobs place it 3 to 30 us
    # after the release to meet a fill between the two. The idle timeout is
    # 500 us, so a port that forgets its PAUSE cuts the column while its
    # partner holds frames.
    pool = []
    fresh = lambda: word(rng, 20, 28)
    case.set("idle_timeout", 25000)
    for index, delay in enumerate((3000, 10000, 20000, 30000)):
        job = 921 + index
        case.host("job_start", job)
        case.host("core_halt")
        case.host("mark", f"halted{job}")
        case.host("pause_held", 0, 200000)
        case.host("pause_held", 1, 200000)
        case.host("core_resume")
        case.host("idle", delay)
        case.host("reset", "tx")
        case.host("pause_released", 0, 500000)
        case.host("pause_released", 1, 500000)
        case.host("wait_jobs", index + 1)
        for port in (0, 1):
            case.port(port, "wait", f"halted{job}")
            case.column(port, job, mixed_column(rng, 450, 0.25, pool, fresh), per_frame=57)


def empty_frame(job, port, first_row, sequence):
    return column_frame(job, port, first_row, [], sequence=sequence)


def case_tx_reset_mac_drops(case, rng):
    # A 64-byte frame with a bad FCS, then a 44-byte runt, reach port 1's MAC
    # while a tx reset runs. Both must be counted in FRAMES_DROPPED_1 and
    # flagged, because a tx reset leaves rx alone. Each port waits for the
    # host's mark, so its frame ends some 0.3 us after the write lands.
    pool = []
    left, right = reset_columns(rng, pool, 120)
    case.host("job_start", 931)
    for step in (1, 2):
        case.host("wait", f"gap{step}")
        case.host("mark", f"go{step}")
        case.host("reset_start", "tx")
        case.host("reset_wait")
        case.host("mark", f"done{step}")
    case.host("wait_jobs", 1)
    case.column(0, 931, left)
    case.column(1, 931, right[:40], end=False)
    case.port(1, "mark", "gap1")
    case.port(1, "wait", "go1")
    case.frame(1, empty_frame(931, 1, 40, case.sequence[1]), bad_fcs=True)
    case.port(1, "wait", "done1")
    case.column(1, 931, right[40:80], end=False, first_row=40)
    case.port(1, "mark", "gap2")
    case.port(1, "wait", "go2")
    case.frame(1, empty_frame(931, 1, 80, case.sequence[1])[:40])
    case.port(1, "wait", "done2")
    case.column(1, 931, right[80:], first_row=80)


def case_core_stop_mac_drops(case, rng):
    # 256 and then 331 frames with a bad FCS reach port 0 in two core stops.
    # FRAMES_DROPPED_0 must count every one, so it reads 256 after the first
    # stop and 587 at the end, and the bad-FCS flag is set after the first.
    pool = []
    left, right = reset_columns(rng, pool, 40)
    case.host("job_start", 941)
    case.host("wait", "part0")
    for step, count in ((1, 256), (2, 331)):
        case.host("core_halt")
        case.host("mark", f"halted{step}")
        case.host("wait", f"burst{step}")
        case.host("core_resume")
        case.host("idle", 20000)
        if step == 1:
            case.host("read", "130", "00000100")
            case.host("read", "108", "00000001", "00000001")
    case.host("mark", "resumed")
    case.host("wait_jobs", 1)
    case.column(1, 941, right)
    case.column(0, 941, left[:20], end=False)
    case.port(0, "mark", "part0")
    for step, count in ((1, 256), (2, 331)):
        case.port(0, "wait", f"halted{step}")
        for _ in range(count):
            case.frame(0, empty_frame(941, 0, 20, case.sequence[0]), bad_fcs=True)
        case.port(0, "mark", f"burst{step}")
    case.port(0, "wait", "resumed")
    case.column(0, 941, left[20:], first_row=20)


def case_power_up_pause(case, rng):
    # A short job, run with random power-up states (TB_PLUSARGS). No port may
    # send a PAUSE with quanta 0 before it has sent a nonzero one.
    pool = []
    left, right = reset_columns(rng, pool, 20)
    single_job(case, 951, left, right)

# CUT-OFFS IN A CORE STOP, FIRST JOBS AND BUTTON RESETS
def stop_cut_case(case, rng, job, port, cut):
    # The other port's column is complete before the core clock stops. The
    # port sends 20 rows in the stop, then the cut and 5 rows with the end of
    # column, so the column ends at row 20 and the last frame is late.
    pool = []
    fresh = lambda: word(rng)
    case.host("job_start", job)
    case.host("wait", "other_done")
    case.host("idle", 5000)
    case.host("register_write", "CONTROL", 1)
    case.host("register_wait", "CLOCK_STATUS", 0, 4, 100)
    case.host("mark", "stopped")
    case.host("wait", "sent")
    case.host("idle", 5000)
    case.host("register_write", "CONTROL", 0)
    case.host("register_wait", "CLOCK_STATUS", 4, 4, 100)
    case.host("wait_jobs", 1)
    case.column(1 - port, job, mixed_column(rng, 40, 0.3, pool, fresh))
    case.port(1 - port, "mark", "other_done")
    column = mixed_column(rng, 25, 0.3, pool, fresh)
    case.port(port, "wait", "stopped")
    end = case.column(port, job, column[:20], per_frame=10, end=False)
    for event in cut:
        case.port(port, *event)
    case.column(port, job, column[20:], first_row=end)
    case.port(port, "mark", "sent")


def case_stop_abort(case, rng):
    stop_cut_case(case, rng, 901, 1, [("abort",)])


def case_stop_link_down(case, rng):
    stop_cut_case(case, rng, 902, 0, [("link_down",), ("idle", 10000), ("link_up",)])


def case_stop_clock_lost(case, rng):
    stop_cut_case(case, rng, 903, 1, [("clock_stop",), ("idle", 5000), ("clock_start",)])


# The model may keep a cut that the first job must not take, so the rows
# and flags of that job are also checked against fixed values.
def first_job(case, rng, rows=40):
    pool = []
    fresh = lambda: word(rng)
    case.host("job_start", 1)
    case.host("wait_jobs", 1)
    case.host("register_check", "ROWS_COMMITTED_0", f"{rows:x}")
    case.host("register_check", "ROWS_COMMITTED_1", f"{rows:x}")
    case.host("register_check", "ERROR_FLAGS", 0, "3fffffff")
    for port in (0, 1):
        case.port(port, "wait_start", 1)
        case.column(port, 1, mixed_column(rng, rows, 0.3, pool, fresh))


def case_first_job_drops(case, rng):
    # Port 0 loses its link and port 1 its RX clock for 30 us after power-on,
    # both back before the first start.
    case.host("wait", "back0")
    case.host("wait", "back1")
    case.host("register_wait", "CLOCK_STATUS", "7f", "7f", 100)
    for port, (down, up) in enumerate([("link_down", "link_up"), ("clock_stop", "clock_start")]):
        case.port(port, down)
        case.port(port, "idle", 30000)
        case.port(port, up)
        case.port(port, "mark", f"back{port}")
    first_job(case, rng)


def case_first_job_button(case, rng):
    # A 12 us press. Both PHYs stop RXC inside it, port 0 after 7 us and port
    # 1 after 11 us, and restart it 20 us after the release showing link down,
    # then link up 10 us after the restart.
    case.host("mark", "press")
    case.host("button_reset", 12000)
    case.host("register_wait", "CLOCK_STATUS", "7f", "7f", 1000)
    for port, delay in ((0, 7000), (1, 11000)):
        case.port(port, "wait", "press")
        case.port(port, "idle", delay)
        case.port(port, "clock_stop")
        case.port(port, "link_down")
        case.port(port, "idle", 12000 - delay + 20000)
        case.port(port, "clock_start")
        case.port(port, "idle", 8000)
        case.port(port, "link_up")
    first_job(case, rng)


def case_idle_across_stop(case, rng):
    # IDLE_TIMEOUT is 4,000 cycles (80 us). Port 0 goes quiet after 20 rows,
    # the core clock stops 56 us later for 200 us, and the port sends the rest
    # 40 us after the restart, which is the only idle time the model sees.
    pool = []
    fresh = lambda: word(rng)
    job = 904
    case.set("idle_timeout", 4000)
    case.host("job_start", job)
    case.host("wait", "quiet")
    case.host("idle", 56000)
    case.host("register_write", "CONTROL", 1)
    case.host("register_wait", "CLOCK_STATUS", 0, 4, 100)
    case.host("idle", 200000)
    case.host("register_write", "CONTROL", 0)
    case.host("register_wait", "CLOCK_STATUS", 4, 4, 100)
    case.host("mark", "restarted")
    case.host("wait_jobs", 1)
    case.host("register_check", "ERROR_FLAGS", 0, "c00000")
    case.column(1, job, mixed_column(rng, 40, 0.3, pool, fresh))
    column = mixed_column(rng, 40, 0.3, pool, fresh)
    end = case.column(0, job, column[:20], end=False)
    case.port(0, "mark", "quiet")
    case.port(0, "wait", "restarted")
    case.port(0, "idle", 40000)
    case.column(0, job, column[20:], first_row=end)


def button_open_row_case(case, rng, job, press_ns):
    # Both ports send part of the job and the button is pressed once an SDRAM
    # row is open for its code words. The next job follows the reset.
    pool = []
    case.host("job_start", job)
    case.host("wait", "part0")
    case.host("wait", "part1")
    case.host("button_reset", press_ns, "open_row")
    case.host("register_wait", "CLOCK_STATUS", "7f", "7f", 1000)
    case.host("mark", "after_reset")
    case.host("job_start", job + 1)
    case.host("wait_jobs", 1)
    left, right = reset_columns(rng, pool, 100)
    case.column(0, job, left, end=False)
    case.column(1, job, right[:60], end=False)
    left, right = reset_columns(rng, pool, 120)
    for port, column in enumerate([left, right]):
        case.port(port, "mark", f"part{port}")
        case.port(port, "core_reset")
        case.port(port, "wait", "after_reset")
        case.column(port, job + 1, column)


def case_sdram_button_open_row(case, rng):
    # A 1 us press in job 905, then job 906.
    button_open_row_case(case, rng, 905, 1000)


def case_sdram_button_held(case, rng):
    # A 150 us press in job 907, then job 908. The press outlasts the 100 us
    # tRAS limit and the 70.3 us refresh limit with both PLLs locked.
    button_open_row_case(case, rng, 907, 150000)


# RX FIFO POINTERS ACROSS A RETURNING RX CLOCK
# Frames of 57 strings of 24 bytes store 1,512 bytes, 189 RX FIFO words. Six
# or seven of them leave the pointers at 1,134 or 1,323 words, where a fill
# taken from a write pointer at zero and a read pointer still on the old value
# lies between XOFF and the FIFO size.
FLUSH_FRAME_ROWS = 57


def flush_column(rng, frames, pool):
    fresh = lambda: word(rng, 24, 24)
    return mixed_column(rng, frames * FLUSH_FRAME_ROWS, 0.25, pool, fresh)


def return_flush_case(case, rng, job, port, frames, delay):
    # Port's column of job has been committed and read when its RXC stops. A
    # core reset runs with the clock lost, the clock returns delay ns after the
    # reset, and the flush that follows must not send a PAUSE. Job + 1 checks
    # that both ports still take frames.
    pool = []
    other = 1 - port
    case.host("job_start", job)
    case.host("wait_jobs", 1)
    case.host("mark", "done")
    case.host("wait", "stopped")
    case.host("idle", 4000)
    case.host("register_check", "CLOCK_STATUS", 0, f"{8 << port:x}")
    case.host("reset", "core")
    case.host("wait", "back")
    for checked in (0, 1):
        case.host("pause_count", checked, 0)
    case.host("job_start", job + 1)
    case.host("wait_jobs", 2)
    for checked in (0, 1):
        case.host("pause_count", checked, 0)

    columns = [flush_column(rng, frames, pool) for _ in (0, 1)]
    case.column(port, job, columns[port], per_frame=FLUSH_FRAME_ROWS)
    case.port(port, "wait", "done")
    case.port(port, "clock_stop")
    case.port(port, "mark", "stopped")
    case.port(port, "core_reset")
    case.port(port, "idle", delay)
    case.port(port, "clock_start")
    case.port(port, "idle", 20000)
    case.port(port, "mark", "back")
    case.column(other, job, columns[other], per_frame=FLUSH_FRAME_ROWS)
    case.port(other, "core_reset")

    left, right = reset_columns(rng, pool, 20)
    case.column(0, job + 1, left)
    case.column(1, job + 1, right)


def case_return_flush_fill0(case, rng):
    return_flush_case(case, rng, 961, 0, 6, 3000)


def case_return_flush_fill1(case, rng):
    return_flush_case(case, rng, 963, 1, 7, 9000)


def case_button_clock_stopped(case, rng):
    # Port 0 has stored 1,134 words and port 1 a 20-row column when a 12 us
    # press starts. Both PHYs stop RXC in the press, port 0 after 7 us and
    # port 1 after 11 us, and restart it 20 us after the release. No port may
    # send a PAUSE, because no frame arrives after the press until job 966.
    pool = []
    job = 965
    case.host("job_start", job)
    case.host("wait_jobs", 1)
    case.host("mark", "press")
    case.host("button_reset", 12000)
    case.host("wait", "back0")
    case.host("wait", "back1")
    case.host("register_wait", "CLOCK_STATUS", "7f", "7f", 100)
    for port in (0, 1):
        case.host("pause_count", port, 0)
    case.host("job_start", job + 1)
    case.host("wait_jobs", 2)
    for port in (0, 1):
        case.host("pause_count", port, 0)

    columns = [flush_column(rng, 6, pool), mixed_column(rng, 20, 0.3, pool, lambda: word(rng))]
    left, right = reset_columns(rng, pool, 40)
    for port, delay in ((0, 7000), (1, 11000)):
        case.column(port, job, columns[port], per_frame=FLUSH_FRAME_ROWS)
        case.port(port, "wait", "press")
        case.port(port, "idle", delay)
        case.port(port, "clock_stop")
        case.port(port, "idle", 12000 - delay + 20000)
        case.port(port, "clock_start")
        case.port(port, "core_reset")
        case.port(port, "idle", 20000)
        case.port(port, "mark", f"back{port}")
        case.column(port, job + 1, [left, right][port])


SMALL = {
    "collision_bucket": case_collision_bucket,
    "collision_full": case_collision_full,
    "last_segment": case_last_segment,
    "lengths": case_lengths,
    "heap_overflow": case_heap_overflow,
    "unequal_columns": case_unequal_columns,
    "empty_by_cut_off": case_empty_by_cut_off,
    "row_gaps": case_row_gaps,
    "link_drops": case_link_drops,
    "abort_idle": case_abort_idle,
    "core_stop": case_core_stop,
    "core_stop_ignored": case_core_stop_ignored,
    "quarter_new": case_quarter_new,
    "both_ports_new": case_both_ports_new,
    "build_row_zero": case_build_row_zero,
    "back_to_back": case_back_to_back,
    "clustered": case_clustered,
    "job_numbers": case_job_numbers,
    "faults": case_faults,
    "faults_skew": case_faults_skew,
    "ecc_single_bits": case_ecc_single_bits,
    "ord1_head_bypass": case_ord1_head_bypass,
    "ord2_copy_fault": case_ord2_copy_fault,
    "ord3_hit_rewalk": case_ord3_hit_rewalk,
    "ord4_early_insert": case_ord4_early_insert,
    "ord5_head_first": case_ord5_head_first,
    "ord6_hold_back": case_ord6_hold_back,
    "lost_end_of_column": case_lost_end_of_column,
    "idle_under_pause": case_idle_under_pause,
    "reset_core": case_reset_core,
    "reset_sdram": case_reset_sdram,
    "reset_rx0": case_reset_rx0,
    "reset_rx1": case_reset_rx1,
    "reset_rx0_mid_frame": case_reset_rx0_mid_frame,
    "reset_rx1_mid_frame": case_reset_rx1_mid_frame,
    "reset_tx": case_reset_tx,
    "reset_host": case_reset_host,
    "core_reset_clock_lost": case_core_reset_clock_lost,
    "core_reset_clock_still_lost": case_core_reset_clock_still_lost,
    "reset_rx0_first_cycle": case_reset_rx0_first_cycle,
    "reset_rx1_first_cycle": case_reset_rx1_first_cycle,
    "reset_host_first_cycle": case_reset_host_first_cycle,
    "reset_tx_first_cycle": case_reset_tx_first_cycle,
    "reset_sdram_first_cycle": case_reset_sdram_first_cycle,
    "reset_core_first_cycle": case_reset_core_first_cycle,
    "ecc_rx_fifo_single": case_ecc_rx_fifo_single,
    "ecc_rx_fifo_single_tail": case_ecc_rx_fifo_single_tail,
    "ecc_rx_fifo_double": case_ecc_rx_fifo_double,
    "ecc_hit_skew_level": case_ecc_hit_skew_level,
    "ecc_hit_skew_lag": case_ecc_hit_skew_lag,
    "ecc_mirror_single": case_ecc_mirror_single,
    "ecc_mirror_double": case_ecc_mirror_double,
    "ecc_trace_single": case_ecc_trace_single,
    "ecc_trace_double": case_ecc_trace_double,
    "code_space": case_code_space,
    "pause_both_ways": case_pause_both_ways,
    "drifting_clocks": case_drifting_clocks,
    "trace_record_classes": case_trace_record_classes,
    "trace_triggers": case_trace_triggers,
    "trace_wrap_lost": case_trace_wrap_lost,
    "trace_line_rate_stop": case_trace_line_rate_stop,
    "trace_frame_rows": case_trace_frame_rows,
    "begin_clock_lost": case_begin_clock_lost,
    "begin_clock_returned": case_begin_clock_returned,
    "begin_abort_empty": case_begin_abort_empty,
    "cut_behind_late_frame": case_cut_behind_late_frame,
    "ecc_rx_fifo_long_string": case_ecc_rx_fifo_long_string,
    "ecc_rx_fifo_string_end": case_ecc_rx_fifo_string_end,
    "ecc_rx_fifo_length_past_end": case_ecc_rx_fifo_length_past_end,
    "trace_rx_fifo_header_drop": case_trace_rx_fifo_header_drop,
    "trace_mac_drop_rows": case_trace_mac_drop_rows,
    "overflow_end_of_column": case_overflow_end_of_column,
    "nocase_last_segment": case_nocase_last_segment,
    "nocase_segment_edges": case_nocase_segment_edges,
    "nocase_long_string": case_nocase_long_string,
    "nocase_fold_edges": case_nocase_fold_edges,
    "nocase_same_row": case_nocase_same_row,
    "nocase_lanes_meet": case_nocase_lanes_meet,
    "nocase_trace_folded": case_nocase_trace_folded,
    "nocase_staging_abort": case_nocase_staging_abort,
    "nocase_back_to_back": case_nocase_back_to_back,
    "nocase_reset_pending": case_nocase_reset_pending,
    "nocase_heap_overflow": case_nocase_heap_overflow,
    "nocase_faults": case_nocase_faults,
    "host_clock_lost_read": case_host_clock_lost_read,
    "host_clock_lost_request": case_host_clock_lost_request,
    "host_clock_lost_write": case_host_clock_lost_write,
    "host_clock_lost_alone": case_host_clock_lost_alone,
    "ignored_start": case_ignored_start,
    "clear_flags_mid_job": case_clear_flags_mid_job,
    "inject_mid_job": case_inject_mid_job,
    "idle_timeout_mid_job": case_idle_timeout_mid_job,
    "abort_no_column": case_abort_no_column,
    "phy_reset_mid_frame": case_phy_reset_mid_frame,
    "phy_reset_mid_read_data": case_phy_reset_mid_read_data,
    "sdram_reset_join": case_sdram_reset_join,
    "three_cuts_held": case_three_cuts_held,
    "core_reset_while_stopped": case_core_reset_while_stopped,
    "sdram_reset_while_stopped": case_sdram_reset_while_stopped,
    "tx_reset_while_paused": case_tx_reset_while_paused,
    "tx_reset_mac_drops": case_tx_reset_mac_drops,
    "core_stop_mac_drops": case_core_stop_mac_drops,
    "power_up_pause": case_power_up_pause,

    "stop_abort": case_stop_abort,
    "stop_link_down": case_stop_link_down,
    "stop_clock_lost": case_stop_clock_lost,
    "first_job_drops": case_first_job_drops,
    "first_job_button": case_first_job_button,
    "idle_across_stop": case_idle_across_stop,
    "sdram_button_open_row": case_sdram_button_open_row,
    "sdram_button_held": case_sdram_button_held,
    "return_flush_fill0": case_return_flush_fill0,
    "return_flush_fill1": case_return_flush_fill1,
    "button_clock_stopped": case_button_clock_stopped,
}


# LARGE CASES
def large_line_rate(case, rng, rows):
    # 24-byte strings on average, a quarter new, half of the rows in clusters.
    pool = []
    fresh = lambda: word(rng, 20, 28)
    for port in (0, 1):
        column = []
        while len(column) < rows:
            if rng.random() < 0.5:
                column += clustered_column(rng, 8, pool, fresh)
            else:
                column += mixed_column(rng, 8, 0.25, pool, fresh)
        case.column(port, 200, column[:rows], per_frame=57)


def large_both_ports_new(case, rng, rows):
    pool = []
    left, right = [], []
    for _ in range(rows):
        if not pool or rng.random() < 0.25:
            text = word(rng, 20, 28)
            pool.append(text)
            left.append(text)
            right.append(text)
        else:
            left.append(rng.choice(pool))
            right.append(rng.choice(pool))
    case.column(0, 200, left, per_frame=57)
    case.column(1, 200, right, per_frame=57)


def large_clustered(case, rng, rows):
    pool = []
    fresh = lambda: word(rng, 20, 28)
    case.column(0, 200, clustered_column(rng, rows, pool, fresh), per_frame=57)
    case.column(1, 200, clustered_column(rng, rows, pool, fresh), per_frame=57)


def large_code_space(case, rng, rows):
    # Short distinct strings run out of codes long before the heap fills.
    for port in (0, 1):
        column = [(2 * row + port).to_bytes(3, "little") for row in range(rows)]
        case.column(port, 200, column, per_frame=57)


def large_drifting_clocks(case, rng, rows):
    # The clocks alone give port 0 the lead for a PAUSE after about 1.3 million rows.
    case.set("ppm0", 100)
    case.set("ppm1", -100)
    large_line_rate(case, rng, rows)


def large_core_stop(case, rng, rows, ignore):
    # The core stops for 4 ms once a third of the rows are in. PAUSE from the
    # RX FIFOs holds both partners, or, with pause ignored, every frame that
    # finds no room is dropped whole and its rows are absent.
    case.set("pause_ignore0", int(ignore))
    case.set("pause_ignore1", int(ignore))
    case.host("job_start", 200)
    case.host("wait", "third0")
    case.host("core_stop", 4000000)
    case.host("wait_jobs", 1)
    pool = []
    fresh = lambda: word(rng, 20, 28)
    for port in (0, 1):
        column = []
        while len(column) < rows:
            column += mixed_column(rng, 8, 0.25, pool, fresh)
        column = column[:rows]
        third = rows // 3 // 57 * 57
        end = case.column(port, 200, column[:third], per_frame=57, end=False)
        case.port(port, "mark", f"third{port}")
        case.column(port, 200, column[third:], per_frame=57, first_row=end)


def large_core_stop_paused(case, rng, rows):
    large_core_stop(case, rng, rows, False)


def large_core_stop_ignored(case, rng, rows):
    large_core_stop(case, rng, rows, True)


def large_back_to_back(case, rng, rows):
    # Jobs of up to 6,000 rows a port follow each other with a start always
    # pending. Half of a job's rows are its distinct strings, which both
    # columns hold, so every row matches, a quarter of the strings are new and
    # the heap never fills.
    job_rows = [min(6000, rows - first) for first in range(0, rows, 6000)]
    for index in range(len(job_rows)):
        if index >= 2:
            case.host("wait_jobs", index - 1)
        case.host("job_start", 200 + index)
    case.host("wait_jobs", len(job_rows))
    for index, count in enumerate(job_rows):
        shared = distinct(rng, max(1, count // 2), 20, 28)
        for port in (0, 1):
            column = shared + [rng.choice(shared) for _ in range(count - len(shared))]
            rng.shuffle(column)
            case.column(port, 200 + index, column, per_frame=57)


def large_offset_repeats(case, rng, rows):
    # Half of the rows bring a new string on one port, and the other port
    # repeats it 8, 16 or 32 rows later, so a quarter of the strings are new.
    # The other strings repeat one seen at least 64 new strings earlier.
    seen = distinct(rng, 64, 20, 28)
    columns = [[None] * rows, [None] * rows]
    for row in range(rows):
        free = [port for port in (0, 1) if columns[port][row] is None]
        if free and rng.random() < 0.5:
            port = rng.choice(free)
            text = word(rng, 20, 28)
            columns[port][row] = text
            later = row + rng.choice((8, 16, 32))
            while later < rows and columns[1 - port][later] is not None:
                later += 1
            if later < rows:
                columns[1 - port][later] = text
            seen.append(text)
        for port in (0, 1):
            if columns[port][row] is None:
                columns[port][row] = rng.choice(seen[:-64] if len(seen) > 128 else seen[:64])
    case.column(0, 200, columns[0], per_frame=57)
    case.column(1, 200, columns[1], per_frame=57)


def large_nocase_mixed(case, rng, rows):
    # A case-insensitive job. A quarter of the rows bring a new string, and
    # every other row repeats one from either port in a spelling of its own,
    # each letter's case drawn afresh, so most hits are folded hits and one
    # string meets many spellings on both ports.
    pool = []
    respell = lambda text: bytes(byte ^ 0x20 if is_letter(byte) and rng.random() < 0.5 else byte
                                 for byte in text)
    for port in (0, 1):
        column = []
        for _ in range(rows):
            if not pool or rng.random() < 0.25:
                text = word(rng, 20, 28)
                pool.append(text)
                column.append(text)
            else:
                column.append(respell(rng.choice(pool)))
        case.column(port, 200, column, per_frame=57)


LARGE = {
    "line_rate": large_line_rate,
    "back_to_back": large_back_to_back,
    "drifting_clocks": large_drifting_clocks,
    "both_ports_new": large_both_ports_new,
    "clustered": large_clustered,
    "code_space": large_code_space,
    "offset_repeats": large_offset_repeats,
    "core_stop_paused": large_core_stop_paused,
    "core_stop_ignored": large_core_stop_ignored,
    "nocase_mixed": large_nocase_mixed,
}

# Large cases whose job compares under case-insensitive collation.
LARGE_NOCASE = ("nocase_mixed",)


def case_seed(seed, name):
    return seed * 1000003 + zlib.crc32(name.encode())


def main():
    parser = argparse.ArgumentParser(description="Write tureen-proto case files.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder for the small cases, file for --large")
    parser.add_argument("--large", choices=sorted(LARGE), help="write one large case")
    parser.add_argument("--rows", type=int, default=200000, help="rows per port of a large case")
    parser.add_argument("--lead", type=int, default=0, metavar="NS",
                        help="hold port 1 back this long after its 20th frame of a large case")
    parser.add_argument("--only", action="append", choices=sorted(SMALL), help="write only these cases")
    parser.add_argument("--hash", metavar="HEXBYTES", help="print the hash of a string and stop")
    options = parser.parse_args()

    if options.hash is not None:
        print(f"{string_hash(bytes.fromhex(options.hash)):08x}")
        return 0

    if options.large:
        if not 1 <= options.rows <= 2097151:
            parser.error("--rows must be 1 to 2,097,151")
        command = (f"tests/gen/make_cases.py --large {options.large} --rows {options.rows} "
                   f"--seed {options.seed} --out {options.out}")
        if options.lead:
            command += f" --lead {options.lead}"
        case = CaseFile(command)
        if options.large not in ("back_to_back", "core_stop_paused", "core_stop_ignored"):
            start(case, 200, "nocase" if options.large in LARGE_NOCASE else None)
            case.host("wait_jobs", 1)
        LARGE[options.large](case, random.Random(case_seed(options.seed, options.large)), options.rows)

        # The hold comes after the first frames, so that the backlog of the
        # job start has been worked off and only the lead remains.
        if options.lead:
            frames = [index for index, line in enumerate(case.lines) if line.startswith("p1 frame ")]
            if len(frames) <= 20:
                parser.error("--lead needs more than 20 frames on port 1")
            case.lines.insert(frames[20], f"p1 idle {options.lead}")
        with open(options.out, "w") as file:
            file.write(case.text())
        return 0

    os.makedirs(options.out, exist_ok=True)
    command = f"tests/gen/make_cases.py --seed {options.seed} --out {options.out}"
    for name in options.only or sorted(SMALL):
        case = CaseFile(command)
        SMALL[name](case, random.Random(case_seed(options.seed, name)))
        with open(os.path.join(options.out, name + ".case"), "w") as file:
            file.write(case.text())
    return 0


if __name__ == "__main__":
    sys.exit(main())
