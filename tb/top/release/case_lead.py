#!/usr/bin/env python3

import argparse
import sys

OVERHEAD_BYTES = 8 + 4 + 12  # preamble and SFD, FCS, gap


def read_case(path):
    ppm = [0.0, 0.0]
    streams = [[], []]
    with open(path) as case:
        for line in case:
            words = line.split()
            if len(words) < 3:
                continue
            if words[0] == "set" and words[1] in ("ppm0", "ppm1"):
                ppm[int(words[1][-1])] = float(words[2])
            elif words[0] in ("p0", "p1") and words[1] in ("frame", "idle"):
                streams[int(words[0][1])].append((words[1], words[2]))
    return ppm, streams


# Each stream becomes a list of (time in ns, rows sent) breakpoints. Both
# partners start together, and a frame's rows count as sent in proportion to
# its bytes on the wire.
def breakpoints(events, ppm):
    byte_time = 8.0 / (1.0 + ppm * 1.0e-6)
    time = 0.0
    rows = 0
    points = [(0.0, 0)]
    for kind, value in events:
        if kind == "idle":
            time += float(value)
            points.append((time, rows))
            continue
        data = bytes.fromhex(value)
        if len(data) >= 28 and data[12:14] == b"\x88\xb5":
            first = int.from_bytes(data[22:26], "big")
            count = int.from_bytes(data[26:28], "big")
            if first + count > rows:
                points.append((time, rows))
                rows = first + count
        time += (max(len(data), 60) + OVERHEAD_BYTES) * byte_time
        points.append((time, rows))
    return points


def rows_at(points, index, time):
    while index + 1 < len(points) and points[index + 1][0] <= time:
        index += 1
    if index + 1 >= len(points):
        return index, float(points[index][1])
    start, rows = points[index]
    end, next_rows = points[index + 1]
    if end <= start:
        return index, float(next_rows)
    return index, rows + (next_rows - rows) * (time - start) / (end - start)


def main():
    parser = argparse.ArgumentParser(
        description="largest row lead of each port over the other that a case gives at line rate")
    parser.add_argument("case")
    options = parser.parse_args()

    ppm, streams = read_case(options.case)
    points = [breakpoints(streams[port], ppm[port]) for port in (0, 1)]
    if min(points[0][-1][1], points[1][-1][1]) == 0:
        sys.exit(f"case_lead: {options.case} has no column rows on one of its ports")
    end = min(points[0][-1][0], points[1][-1][0])
    times = sorted({t for t, _ in points[0] + points[1] if t <= end})

    index = [0, 0]
    lead = [(0.0, 0.0), (0.0, 0.0)]
    for time in times:
        index[0], rows0 = rows_at(points[0], index[0], time)
        index[1], rows1 = rows_at(points[1], index[1], time)
        if rows0 - rows1 > lead[0][0]:
            lead[0] = (rows0 - rows1, time)
        if rows1 - rows0 > lead[1][0]:
            lead[1] = (rows1 - rows0, time)

    for port in (0, 1):
        print(f"lead of port {port}: at most {lead[port][0]:.0f} rows, at {lead[port][1] / 1.0e3:.1f} us")


if __name__ == "__main__":
    main()
