#!/usr/bin/env python3
"""Judge nextpnr-ecp5 runs from their report.json, pnr.log and gate_route.json: setup, hold, crossings,
the core gate enable route and utilization."""
import argparse
import json
import pathlib
import re
import sys

CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "DCCA", "EHXPLLL",
         "TRELLIS_IO")
CLOCK_SEGMENTS = ("clk-to-clk", "clk-skew")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations")
HOLD_START = re.compile(r"^ERROR: Hold/min time violation for (clock|path) '([^']+)'")
HOLD_SEGMENT = re.compile(r"^Info:\s+hold\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s")
PATH_END = re.compile(r"^Info: -?\d+\.\d+ ns logic, -?\d+\.\d+ ns routing")
CONSTRAINT_LINE = re.compile(r"^Info:\s+(?:constraining clock net '([^']+)' to (\d+\.\d+) MHz|"
                             r"Derived frequency constraint of (\d+\.\d+) MHz for net (\S+))")
# Flip-flop CLK to Q, shortest and longest, Trellis timing database, speed grade 8.
CLOCK_TO_OUT = (0.328, 0.395)
GATE_ROUTES = ("enable_route", "clock_to_flop", "clock_to_gate")
FMAX_LINE = re.compile(r"^(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': (\d+\.\d+) MHz "
                       r"\((?:PASS|FAIL) at (\d+\.\d+) MHz\)")


def clock_name(event):
    return re.sub(r"^(posedge|negedge) ", "", event)


def short(clock):
    return clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def read_hold(log_lines):
    """Worst hold slack and count per clock from the violations that nextpnr prints."""
    announced = 0
    worst = {}
    count = {}
    problems = []
    clock = None
    for line in log_lines:
        match = HOLD_COUNT.match(line)
        if match:
            announced += int(match.group(1))
            continue
        match = HOLD_START.match(line)
        if match:
            if clock is not None:
                problems.append(f"hold violation on {clock} without a hold segment")
            clock = clock_name(match.group(2))
            continue
        if clock is None:
            continue
        match = HOLD_SEGMENT.match(line)
        if match:
            slack = float(match.group(2))
            worst[clock] = min(worst.get(clock, slack), slack)
            count[clock] = count.get(clock, 0) + 1
            clock = None
        elif PATH_END.match(line):
            problems.append(f"hold violation on {clock} without a hold segment")
            clock = None
    if clock is not None:
        problems.append("log ends inside a hold violation")
    if announced and not count:
        problems.append(f"{announced} hold violations announced and none parsed")
    return announced, worst, count, problems


def constrained_periods(log_lines):
    """Clock periods in ns from the LPF and the PLL constraints that nextpnr logs while packing."""
    periods = {}
    for line in log_lines:
        match = CONSTRAINT_LINE.match(line)
        if match:
            net = match.group(1) or match.group(4)
            periods[short(net)] = 1000.0 / float(match.group(2) or match.group(3))
    return periods


def placement_fmax(log_lines):
    """The first Fmax per clock in the log, which nextpnr prints right after placement."""
    fmax = {}
    for line in log_lines:
        match = FMAX_LINE.match(line)
        if match and match.group(1) not in fmax:
            fmax[match.group(1)] = {"achieved": float(match.group(2)), "constraint": float(match.group(3))}
    return fmax


def shortest_arrivals(report):
    """Shortest data arrival per clock at register inputs fed by a net launched on that clock."""
    shortest = {}
    for net in report["detailed_net_timings"]:
        launch = net.get("event", "")
        for endpoint in net["endpoints"]:
            if endpoint["event"] != launch or launch == "<async>":
                continue
            arrival = float(endpoint["delay"][0])
            clock = clock_name(launch)
            if clock not in shortest or arrival < shortest[clock][0]:
                shortest[clock] = (arrival, f"{endpoint['cell']}.{endpoint['port']}")
    return shortest


def read_gate(path):
    """Routed figures of the core gate from gate_route.json, or a list of problems."""
    if not path.is_file():
        return None, [f"no {path.name}"]
    try:
        gate = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        return None, [f"{path.name} does not parse ({error})"]
    if not isinstance(gate, dict):
        return None, [f"{path.name} holds no object"]
    errors = gate.get("errors")
    problems = [str(error) for error in errors] if isinstance(errors, list) else [f"{path.name} has no error list"]
    for route in GATE_ROUTES:
        figures = gate.get(route)
        if not (isinstance(figures, list) and len(figures) == 2
                and all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in figures)
                and 0 <= figures[0] <= figures[1]):
            problems.append(f"{path.name} has no shortest and longest delay for {route}")
    for cell in ("gate", "flop"):
        if not isinstance(gate.get(cell), dict) or not gate[cell].get("bel"):
            problems.append(f"{path.name} has no placement for the {cell}")
    return gate, problems


def judge_gate(gate, periods):
    """Print the gate enable route against its bound and return True when it passes."""
    clock = short(str(gate.get("clock_net", "")))
    if clock not in periods:
        print(f"  core gate: FAIL, no period for the gate clock '{clock}'")
        return False
    low = periods[clock] / 2
    enable, to_flop, to_gate = (gate[route] for route in GATE_ROUTES)

    # The enable must settle at CE within the low phase seen at the DCCA input, after the falling
    # edge has reached the flop and the flop has switched, and must not move before that edge
    # has reached the DCCA.
    insertion = to_flop[1] - to_gate[0]
    bound = low - CLOCK_TO_OUT[1] - insertion
    early = to_flop[0] + CLOCK_TO_OUT[0] + enable[0] - to_gate[1]
    ok = enable[1] < bound and early > 0
    name = f"{clock} fall -> DCCA CE (core gate enable)"
    print(f"  {name:52s} {enable[1]:9.2f} {bound:9.2f}  {'pass' if ok else 'FAIL'}")
    print(f"    flop {gate['flop']['bel']}, DCCA {gate['gate']['bel']}, {clock} routed "
          f"{to_flop[1]:.2f} ns to the flop and {to_gate[0]:.2f} ns to the DCCA, bound {low:.2f} - "
          f"{CLOCK_TO_OUT[1]:.2f} - {insertion:.2f} ns, earliest CE change {early:.2f} ns after the edge "
          f"at the DCCA{'' if early > 0 else ', FAIL'}")
    return ok


def judge(folder, placed_only):
    """Print one run and return True when it passes."""
    folder = pathlib.Path(folder)
    report_path = folder / "report.json"
    log_path = folder / "pnr.log"
    print(folder)
    if not report_path.is_file():
        print("  FAIL: no report.json")
        return False
    if not log_path.is_file():
        print("  FAIL: no pnr.log")
        return False
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        print(f"  FAIL: report.json does not parse ({error})")
        return False
    log_lines = log_path.read_text(errors="replace").splitlines()
    passed = True
    if not placed_only:
        routers = [name for name in ("Router1", "Router2") if any(line.startswith(f"Info: {name} time") for line in log_lines)]
        if (folder / "pnr_router1.log").is_file():
            print("  router1 stopped at its limit (pnr_router1.log), routed with router2")
        print(f"  router: {', '.join(routers) if routers else 'none found'}")

    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report:
            print(f"  FAIL: report has no {section} section")
            return False
    # A placement-only report has no timing, so its figures come from the log.
    if placed_only:
        report["fmax"] = placement_fmax(log_lines)
    # The shortest arrivals come with --detailed-timing-report, which pnr.sh always passes.
    if not placed_only and "detailed_net_timings" not in report:
        print("  FAIL: report has no detailed_net_timings section")
        return False
    if not report["fmax"]:
        print("  FAIL: report lists no clock")
        return False
    routed = any(line.startswith("Info: Routing complete") for line in log_lines)
    if not placed_only and not routed:
        print("  FAIL: the log shows no completed routing")
        passed = False

    # SETUP AND HOLD
    announced, hold_worst, hold_count, problems = read_hold(log_lines)
    for problem in problems:
        print(f"  FAIL: {problem}")
        passed = False
    periods = constrained_periods(log_lines)
    arrivals = {} if placed_only else shortest_arrivals(report)
    print(f"  {'clock':34s} {'Fmax MHz':>9s} {'target':>8s} {'setup ns':>9s} {'hold ns':>9s} "
          f"{'min arr ns':>10s}  result")
    for clock, figures in sorted(report["fmax"].items(), key=lambda item: short(item[0])):
        achieved = float(figures["achieved"])
        target = float(figures["constraint"])
        periods[short(clock_name(clock))] = 1000.0 / target
        setup = 1000.0 / target - 1000.0 / achieved
        hold = hold_worst.get(clock_name(clock))
        hold_text = f"{hold:9.2f}" if hold is not None else f"{'n/a' if placed_only else 'none':>9s}"
        arrival = arrivals.get(clock_name(clock))
        arrival_text = f"{arrival[0]:10.2f}" if arrival else f"{'n/a':>10s}"
        ok = achieved >= target and hold is None
        passed &= ok
        print(f"  {short(clock):34s} {achieved:9.2f} {target:8.2f} {setup:9.2f} {hold_text} {arrival_text}  "
              f"{'pass' if ok else 'FAIL'}")
    for clock in sorted(set(hold_worst) - {clock_name(name) for name in report["fmax"]}):
        print(f"  {short(clock):34s} hold {hold_worst[clock]:.2f} ns  FAIL")
        passed = False
    if placed_only:
        print("  hold: not checked, the design is not routed")
    else:
        print(f"  hold: {announced} violations in the log. nextpnr prints a path only when its hold "
              f"slack is negative, so 'none' means no negative slack, not a margin")
        print("  min arr: shortest data arrival at a register input of the clock, from the report's "
              "detailed net timings, before hold time and clock skew")
        for clock, (arrival, pin) in sorted(arrivals.items(), key=lambda item: short(item[0])):
            print(f"    {short(clock):32s} {arrival:6.2f} ns at {pin}")

    # CROSSINGS
    crossings = []
    for path in report["critical_paths"]:
        source, target = path.get("from", ""), path.get("to", "")
        if "<async>" in (source, target) or clock_name(source) == clock_name(target):
            continue
        delay = sum(float(step["delay"]) for step in path["path"] if step["type"] not in CLOCK_SEGMENTS)
        half = source.split(" ")[0] != target.split(" ")[0]
        crossings.append((clock_name(source), clock_name(target), delay, half))
    gate, gate_problems = (None, []) if placed_only else read_gate(folder / "gate_route.json")
    for problem in gate_problems:
        print(f"  FAIL: core gate: {problem}")
        passed = False
    if crossings or gate is not None:
        print(f"  {'crossing':52s} {'routed ns':>9s} {'bound ns':>9s}  result")
    for source, target, delay, half in sorted(crossings, key=lambda item: -item[2]):
        if short(source) not in periods or short(target) not in periods:
            print(f"  {short(source)} -> {short(target)}: FAIL, no period for one of the clocks")
            passed = False
            continue
        # A path between a rising and a falling edge has half a period at most.
        bound = min(periods[short(source)], periods[short(target)]) / (2 if half else 1)
        ok = delay < bound
        passed &= ok
        name = f"{short(source)} -> {short(target)}" + (" (opposite edges)" if half else "")
        print(f"  {name:52s} {delay:9.2f} {bound:9.2f}  {'pass' if ok else 'FAIL'}")
    if placed_only:
        print("  core gate: not checked, the design is not routed")
    elif gate is not None and not gate_problems:
        passed &= judge_gate(gate, periods)

    # UTILIZATION
    for cell in CELLS:
        if cell in report["utilization"]:
            used = report["utilization"][cell]["used"]
            available = report["utilization"][cell]["available"]
            print(f"  {cell:16s} {used:6d} of {available:6d}")
    print(f"  {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="run folders holding report.json and pnr.log")
    parser.add_argument("--placed", action="store_true",
                        help="judge the post-placement estimates in the log, without routing or hold")
    args = parser.parse_args()

    results = [judge(folder, args.placed) for folder in args.folders]
    failed = results.count(False)
    print(f"timing summary: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
