#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

# TARGETS
# A third over each clock's own frequency: core 50, RGMII receive and
# transmit 125, SDRAM 100 and control 25 MHz.
CORE = 67.0
UNITS = {
    "probe_lane": [("clock", CORE)],
    "dict_memory": [("clock", CORE)],
    "insert_allocator": [("clock", CORE)],
    "column_parser": [("clock", CORE)],
    "dispatcher": [("clock", CORE)],
    "join_engine": [("clock", CORE)],
    "trace_capture": [("clock_core", CORE), ("clock_ctrl", 33.3)],
    "mac_port": [("rgmii_rxc", 167.0), ("tx_clock", 167.0), ("core_clock", CORE)],
    "sdram_controller": [("clock", 133.0)],
    "cut_events": [("ctrl_clock", 33.3), ("core_clock", CORE)],
}

# Units whose clocks differ, so --freq cannot constrain them.
NEEDS_LPF = {"mac_port", "sdram_controller", "cut_events"}

# nextpnr stores a constraint as a period in picoseconds, so 67 MHz comes back as 67.0017.
TOLERANCE = 0.01

FINAL_FMAX = re.compile(r"Max frequency for clock '([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
YOSYS_CELL = re.compile(r"^\s*(\d+)\s+(\S+)\s*$")


def clock_name(net):
    return net.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")


def routed_fmax_from_log(log):
    """Fmax lines of the last timing analysis after routing, or None."""
    if not log.is_file():
        return None
    lines = log.read_text(errors="replace").splitlines()
    done = [i for i, line in enumerate(lines) if "Routing complete" in line]
    if not done:
        return None
    fmax = {}
    for line in lines[done[-1]:]:
        match = FINAL_FMAX.search(line)
        if match:
            fmax[clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)))
    return fmax or None


def yosys_cells(stat, unit):
    """Cell counts of the unit's own section of the Yosys statistics."""
    if not stat.is_file():
        return None
    cells = {}
    inside = False
    for line in stat.read_text(errors="replace").splitlines():
        if line.startswith("==="):
            inside = line.strip("= ") == unit
            continue
        match = YOSYS_CELL.match(line)
        if inside and match:
            cells[match.group(2)] = int(match.group(1))
    return cells


def unit_rows(folder, unit, constraints):
    """Rows of (clock, target, routed Fmax, reasons to fail) and the cell counts of one unit."""
    notes = []
    if unit in NEEDS_LPF and not (constraints / f"{unit}.lpf").is_file():
        notes.append(f"no {constraints / unit}.lpf")

    fmax = None
    utilization = None
    report = folder / "report.json"
    if report.is_file():
        try:
            data = json.loads(report.read_text())
            fmax = {clock_name(k): (float(v["achieved"]), float(v["constraint"]))
                    for k, v in data["fmax"].items()}
            utilization = {k: int(v["used"]) for k, v in data["utilization"].items()}
        except (ValueError, KeyError, TypeError, AttributeError) as error:
            notes.append(f"report.json unreadable ({error.__class__.__name__})")
            fmax = None
    else:
        notes.append("no report.json")
        fmax = routed_fmax_from_log(folder / "pnr.log")
        if fmax is None:
            notes.append("no routed timing in pnr.log")

    cells = yosys_cells(folder / "utilization.txt", unit)
    lut4 = cells.get("LUT4") if cells else None
    if lut4 is None:
        notes.append("no LUT4 count in utilization.txt")
    flops = utilization.get("TRELLIS_FF") if utilization else None
    block_rams = utilization.get("DP16KD", 0) if utilization else None
    if utilization is not None and flops is None:
        notes.append("no TRELLIS_FF in the report")

    rows = []
    expected = UNITS[unit]
    for clock, target in expected:
        figures = fmax.get(clock) if fmax else None
        reasons = list(notes)
        if fmax is not None and figures is None:
            reasons.append("clock missing from the report")
        achieved = None
        if figures:
            achieved, constraint = figures
            if constraint < target - TOLERANCE:
                reasons.append(f"constrained at {constraint:.1f} MHz only")
            if achieved < target:
                reasons.append("target missed")
        elif fmax is None and not reasons:
            reasons.append("no timing")
        rows.append((clock, target, achieved, reasons))
    for clock in sorted(set(fmax or {}) - {c for c, _ in expected}):
        rows.append((clock, None, fmax[clock][0], notes + ["clock has no target"]))
    return rows, (lut4, flops, block_rams)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder holding one subfolder per unit")
    parser.add_argument("units", nargs="+")
    parser.add_argument("--constraints", default="constraints/ooc")
    args = parser.parse_args()
    base = pathlib.Path(args.folder)
    constraints = pathlib.Path(args.constraints)

    header = ("Unit", "Clock", "Target", "Fmax", "Result", "LUT4", "FF", "DP16KD")
    print(f"{header[0]:18s} {header[1]:12s} {header[2]:>7s} {header[3]:>7s}  {header[4]:6s} "
          f"{header[5]:>6s} {header[6]:>6s} {header[7]:>6s}  Note")
    passed = failed = 0
    for unit in args.units:
        if unit not in UNITS:
            print(f"{unit:18s} {'-':12s} {'-':>7s} {'-':>7s}  FAIL   no target for this unit")
            failed += 1
            continue
        rows, counts = unit_rows(base / unit, unit, constraints)
        text = ["-" if n is None else str(n) for n in counts]
        for clock, target, achieved, reasons in rows:
            verdict = "FAIL" if reasons else "pass"
            failed += verdict == "FAIL"
            passed += verdict == "pass"
            target_text = "-" if target is None else f"{target:.1f}"
            fmax_text = "-" if achieved is None else f"{achieved:.1f}"
            print(f"{unit:18s} {clock:12s} {target_text:>7s} {fmax_text:>7s}  {verdict:6s} "
                  f"{text[0]:>6s} {text[1]:>6s} {text[2]:>6s}  {'; '.join(reasons)}")
    print(f"ooc: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
