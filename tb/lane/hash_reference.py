#!/usr/bin/env python3
import random
import sys

POLY = 0x82F63B78


def crc32c(data, crc):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (POLY if crc & 1 else 0)
    return crc


def fold(string):
    return bytes(byte | 0x20 if 0x41 <= byte <= 0x5A else byte for byte in string)


def lane_hash(string, nocase=False):
    if nocase:
        string = fold(string)
    padded = string + bytes(-len(string) % 8)
    return crc32c(padded, 0xFFFFFFFF ^ len(string)) ^ 0xFFFFFFFF


def is_letter(byte):
    return 0x41 <= byte <= 0x5A or 0x61 <= byte <= 0x7A


def flip_case(string, positions=None):
    """The string with the case of its letters swapped, at every position or the given ones."""
    changed = bytearray(string)
    for index in range(len(changed)) if positions is None else positions:
        if is_letter(changed[index]):
            changed[index] ^= 0x20
    return bytes(changed)


def segments(string):
    padded = string + bytes(-len(string) % 8)
    return [int.from_bytes(padded[i:i + 8], "little") for i in range(0, len(padded), 8)]


def colliding(string, count, rng):
    """Strings of the same length and hash, found by solving for a kernel of the CRC."""
    bits = list(range(min(len(string), 6) * 8))
    base = lane_hash(string)
    rows = []
    for bit in bits:
        flipped = bytearray(string)
        flipped[bit // 8] ^= 1 << (bit % 8)
        rows.append((lane_hash(bytes(flipped)) ^ base, 1 << bit))
    # Gaussian elimination over GF(2), keeping the combination of flips
    kernel = []
    pivots = {}
    for delta, combination in rows:
        while delta:
            top = delta.bit_length() - 1
            if top not in pivots:
                pivots[top] = (delta, combination)
                break
            delta ^= pivots[top][0]
            combination ^= pivots[top][1]
        if delta == 0:
            kernel.append(combination)
    results = []
    rng.shuffle(kernel)
    for combination in kernel[:count]:
        mutated = bytearray(string)
        for bit in bits:
            if combination >> bit & 1:
                mutated[bit // 8] ^= 1 << (bit % 8)
        mutated = bytes(mutated)
        assert mutated != string and lane_hash(mutated) == base
        results.append(mutated)
    return results


def main():
    if crc32c(b"123456789", 0xFFFFFFFF) ^ 0xFFFFFFFF != 0xE3069283:
        sys.exit("CRC-32C check vector failed")
    if lane_hash(b"") != 0:
        sys.exit("empty string must hash to 0")
    if fold(bytes(range(256))) != bytes(range(0x41)) + bytes(range(0x61, 0x7B)) + bytes(range(0x5B, 256)):
        sys.exit("fold table check failed")

    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    strings = []
    lines = []

    def add(string):
        strings.append(string)
        return len(strings) - 1

    def random_string(length):
        return bytes(rng.randrange(1, 256) for _ in range(length))

    # LENGTH EDGES
    for length in (0, 1, 7, 8, 9, 511, 512):
        kept = add(random_string(length))
        other = add(random_string(length)) if length else None
        lines.append(f"I {kept} -1 0")
        lines.append(f"P {kept}")
        if other is not None:
            lines.append(f"P {other}")

    # trailing zero bytes only differ through the length seed
    short = add(b"ab")
    lines += [f"I {short} -1 0", f"P {short}", f"P {add(b'ab' + bytes(1))}", f"P {add(b'ab' + bytes(6))}"]

    # EQUAL BUT THE LAST SEGMENT
    for length in (24, 20, 512):
        kept = random_string(length)
        changed = bytearray(kept)
        changed[-1] ^= 0x5A
        kept_id = add(kept)
        changed_id = add(bytes(changed))
        lines += [f"I {kept_id} -1 0", f"D {kept_id} {changed_id} -1 0",
                  f"P {kept_id}", f"P {changed_id}"]

    # SAME BUCKET, OTHER TAG
    kept_id = add(random_string(24))
    lines += [f"I {kept_id} -1 0", f"T {kept_id} 1 -1 0", f"T {kept_id} 40000 -1 0", f"P {kept_id}"]

    # FULL 32-BIT COLLISIONS
    for length in (24, 100, 512):
        first = random_string(length)
        second, third = colliding(first, 2, rng)
        first_id, second_id, third_id = add(first), add(second), add(third)
        lines += [f"I {first_id} -1 0", f"I {second_id} -1 0",
                  f"P {first_id}", f"P {second_id}", f"P {third_id}"]

    # UNCORRECTABLE AND CORRECTED WORDS
    for fault_word, fault_bits in ((0, 2), (2, 2), (3, 2), (0, 1), (1, 1), (3, 1)):
        kept_id = add(random_string(24))
        lines += [f"I {kept_id} {fault_word} {fault_bits}", f"P {kept_id}"]
    # a bad word past the match is never reached
    kept_id = add(random_string(24))
    lines += [f"T {kept_id} 5 0 2", f"I {kept_id} -1 0", f"P {kept_id}"]
    # a bad data word after a mismatching word is not compared
    kept = random_string(24)
    changed = bytearray(kept)
    changed[0] ^= 1
    kept_id, changed_id = add(kept), add(bytes(changed))
    lines += [f"I {kept_id} -1 0", f"D {kept_id} {changed_id} 2 2", f"P {kept_id}"]
    # a bad data word in an entry whose header differs is not read
    kept_id = add(random_string(24))
    lines += [f"I {kept_id} -1 0", f"T {kept_id} 3 2 2", f"P {kept_id}"]
    # bucket head faults
    for bits in (2, 1):
        kept_id = add(random_string(24))
        lines += [f"I {kept_id} -1 0", f"B {lane_hash(strings[kept_id]) & 0x1FFF} {bits}",
                  f"P {kept_id}"]

    # POISONED STRINGS
    # A string that met a bad RX FIFO word after its first beat reports the ECC
    # kind whatever its walk gives, a hit, a miss or a marked miss, and the
    # next string in that slot is clean again.
    for length in (24, 512):
        kept_id = add(random_string(length))
        lines += [f"I {kept_id} -1 0", f"Q {kept_id}", f"P {kept_id}"]
    missing = add(random_string(100))
    lines += [f"Q {missing}", f"P {missing}"]
    kept_id = add(random_string(24))
    lines += [f"I {kept_id} 1 2", f"Q {kept_id}", f"P {kept_id}"]

    # RANDOM STRINGS
    stored = []
    for _ in range(1500):
        kept_id = add(random_string(rng.randrange(16, 33)))
        stored.append(kept_id)
        lines.append(f"I {kept_id} -1 0")
    for kept_id in stored[:200]:
        lines.append(f"P {kept_id}")
    for _ in range(60):
        lines.append(f"P {add(random_string(rng.randrange(0, 40)))}")

    # RATE PHASE, A QUARTER NEW
    for _ in range(2400):
        if rng.randrange(4) == 0:
            lines.append(f"R {add(random_string(rng.randrange(16, 33)))}")
        else:
            lines.append(f"R {rng.choice(stored)}")

    # CASE UNDER BINARY COLLATION
    # An entry with the probe's header and its data in the other case must
    # miss, and a bad word behind the case difference is never read.
    def letters(length):
        return bytes(rng.choice(b"ABCDEFGHIJKLMNOPQRSTUVWXYZabcdefghijklmnopqrstuvwxyz") for _ in range(length))

    kept = letters(24)
    kept_id = add(kept)
    lines += [f"D {kept_id} {add(flip_case(kept))} -1 0", f"P {kept_id}"]
    kept = letters(24)
    kept_id = add(kept)
    lines += [f"D {kept_id} {add(flip_case(kept, [0]))} 2 2", f"P {kept_id}"]
    kept = letters(24)
    kept_id = add(kept)
    lines += [f"I {kept_id} -1 0", f"P {kept_id}", f"P {add(flip_case(kept))}"]
    every_byte = bytes(range(256))
    lines += [f"I {add(every_byte)} -1 0", f"P {len(strings) - 1}"]

    # CASE-INSENSITIVE JOB
    # The lanes are cleared and probe a second dictionary under the nocase
    # collation, hashed from the folded bytes.
    lines.append("C 1")

    # every byte value through the fold of the hash, in both cases
    every_id = add(every_byte)
    lines += [f"I {every_id} -1 0", f"P {every_id}", f"P {add(flip_case(every_byte))}",
              f"P {add(bytes(reversed(every_byte)))}"]

    # fold edges: 0x40 and 0x60, 0x5B and 0x7B, 0xC1 and 0xE1 differ in bit 5
    # only and stay distinct, in the first and in the last word
    for low, high in ((0x40, 0x60), (0x5B, 0x7B), (0xC1, 0xE1), (0x60, 0x40), (0x7B, 0x5B),
                      (0xE1, 0xC1), (0x00, 0x20), (0x3F, 0x1F)):
        for position in (3, 21):
            kept = bytearray(letters(24))
            kept[position] = low
            changed = bytearray(kept)
            changed[position] = high
            kept_id = add(bytes(kept))
            lines += [f"D {kept_id} {add(bytes(changed))} -1 0", f"P {kept_id}"]

    # letter edges 0x41, 0x5A, 0x61 and 0x7A and every other letter against its other case
    alphabet = bytes(range(0x41, 0x5B)) + bytes(range(0x61, 0x7B))
    kept_id = add(alphabet)
    lines += [f"D {kept_id} {add(flip_case(alphabet))} -1 0", f"P {kept_id}"]
    kept_id = add(alphabet[::-1])
    lines += [f"I {kept_id} -1 0", f"P {add(flip_case(alphabet[::-1]))}", f"P {kept_id}"]

    # one case difference in the first, a middle or the last word, or none
    for positions in ([0], [12], [23], [0, 23], []):
        kept = letters(24)
        kept_id = add(kept)
        lines += [f"I {kept_id} -1 0", f"P {add(flip_case(kept, positions))}"]
    for length in (1, 8, 9, 512):
        kept = letters(length)
        kept_id = add(kept)
        lines += [f"I {kept_id} -1 0", f"P {add(flip_case(kept, [length - 1]))}", f"P {kept_id}"]
    empty_id = add(b"")
    lines += [f"I {empty_id} -1 0", f"P {empty_id}"]

    # a newer entry equal in case-folded words 0 and 1 but not in word 2, then the
    # exact spelling: the hit is exact
    kept = letters(24)
    changed = bytearray(flip_case(kept, [0, 8]))
    changed[17] ^= 0x01
    kept_id = add(kept)
    lines += [f"I {kept_id} -1 0", f"D {kept_id} {add(bytes(changed))} -1 0", f"P {kept_id}"]
    # the same with the spellings swapped: the hit is folded
    kept = letters(24)
    changed = bytearray(kept)
    changed[17] ^= 0x01
    kept_id = add(kept)
    lines += [f"D {kept_id} {add(flip_case(kept))} -1 0", f"D {kept_id} {add(bytes(changed))} -1 0",
              f"P {kept_id}"]

    # a case difference does not end the entry, so a bad word after it is read
    kept = letters(24)
    kept_id = add(kept)
    lines += [f"D {kept_id} {add(flip_case(kept, [0]))} 2 2", f"P {kept_id}"]
    kept = letters(24)
    kept_id = add(kept)
    lines += [f"D {kept_id} {add(flip_case(kept, [0]))} 3 1", f"P {kept_id}"]

    # a poisoned probe that would be a folded hit
    kept = letters(40)
    kept_id = add(kept)
    lines += [f"I {kept_id} -1 0", f"Q {add(flip_case(kept))}"]

    # rate phase: stored strings probed in random case, a quarter new
    stored = []
    for _ in range(600):
        kept_id = add(letters(rng.randrange(16, 33)))
        stored.append(kept_id)
        lines.append(f"I {kept_id} -1 0")
    for _ in range(1600):
        if rng.randrange(4) == 0:
            lines.append(f"R {add(letters(rng.randrange(16, 33)))}")
        else:
            kept = strings[rng.choice(stored)]
            case = [index for index in range(len(kept)) if rng.randrange(8) == 0]
            lines.append(f"R {add(flip_case(kept, case))}")

    # Plan lines, read by tb_probe_lane.sv:
    #   S id length hash folded_hash segments...
    #                                  a string, its lane hash under binary and nocase collation
    #                                  and its zero-padded segments
    #   C collation                    the lines below belong to a new job, 1 nocase
    #   I id fault_word fault_bits     insert the string with the next code (fault_word -1 none,
    #                                  0 header, k data word k)
    #   D header_id data_id fault_word fault_bits
    #                                  entry with one string's length and tag and another's data
    #   T id tag_flip fault_word fault_bits
    #                                  entry of the string with its tag XORed with tag_flip
    #   B bucket bits                  fault of 1 or 2 bits on the bucket head write
    #   P id                           probe in the directed phase
    #   Q id                           probe in the directed phase, poisoned
    #   R id                           probe in the rate phase
    with open(sys.argv[1], "w") as plan:
        for index, string in enumerate(strings):
            words = " ".join(f"{word:016x}" for word in segments(string))
            plan.write(f"S {index} {len(string)} {lane_hash(string):08x} "
                       f"{lane_hash(string, True):08x} {words}\n")
        for line in lines:
            plan.write(line + "\n")


if __name__ == "__main__":
    main()
