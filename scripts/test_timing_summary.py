#!/usr/bin/env python3
"""Runs timing_summary.py on synthetic nextpnr runs and checks its verdict on each."""
import json
import pathlib
import subprocess
import sys
import tempfile

SCRIPT = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else pathlib.Path(__file__).with_name("timing_summary.py"))

CORE = "$glbnet$clock_core"
SDRAM = "$glbnet$clock_sdram"
GATE_CLOCK = "clocks.clock_core_free"

# LOG PIECES
# The lines follow the format of nextpnr-ecp5 0.11.1 (timing_log.cc).
CONSTRAINTS = [
    "Info: Derived frequency constraint of 50.00 MHz for net clock_core",
    "Info: Derived frequency constraint of 100.00 MHz for net clock_sdram",
    f"Info:     Derived frequency constraint of 50.0 MHz for net {GATE_CLOCK}",
]
ROUTED = ["Info: Routing complete."]
HOLD_BLOCK = [
    "",
    "Info: 1 Hold/min time violations (showing 10 worst paths):",
    "",
    f"ERROR: Hold/min time violation for clock 'posedge {CORE}':",
    "Info:       type curr  total name",
    f"Info:   clk-skew -0.31 -0.31 Net {CORE} (40,30) -> (41,30)",
    "Info:                          Sink lane.stage_TRELLIS_FF_Q.CLK",
    "Info:   clk-to-q  0.41  0.10 Source lane.source_TRELLIS_FF_Q.Q",
    "Info:    routing  0.06  0.16 Net lane.stage_d (40,30) -> (41,30)",
    "Info:                          Sink lane.stage_TRELLIS_FF_Q.M",
    "Info:       hold -0.23 -0.07 Source lane.stage_TRELLIS_FF_Q.M",
    "Info: 0.18 ns logic, -0.25 ns routing",
]


def net_timing(launch, capture, shortest):
    return {"net": "stage_d", "driver": "source", "port": "Q", "event": launch,
            "endpoints": [{"cell": "stage", "port": "M", "event": capture, "delay": [shortest, shortest + 0.2]}]}


def report(core_mhz=58.0, crossing_ns=4.0, detailed=True):
    segment = {"type": "routing", "delay": crossing_ns}
    data = {
        "fmax": {CORE: {"achieved": core_mhz, "constraint": 50.0},
                 SDRAM: {"achieved": 110.0, "constraint": 100.0}},
        "utilization": {"TRELLIS_COMB": {"used": 47000, "available": 83640}},
        "critical_paths": [{"from": f"posedge {CORE}", "to": f"posedge {SDRAM}", "path": [segment]}],
    }
    # The crossing's shorter arrival must not count for either clock.
    if detailed:
        data["detailed_net_timings"] = [net_timing(f"posedge {CORE}", f"posedge {CORE}", 0.64),
                                        net_timing(f"posedge {CORE}", f"posedge {SDRAM}", 0.31),
                                        net_timing("<async>", f"posedge {CORE}", 0.12)]
    return data


def gate_route(enable_ns=0.45, to_flop_ns=2.9, errors=()):
    """gate_route.json as flow/gate_route.py writes it. With a 10 ns low phase and 0.15 ns to the
    DCCA, the enable bound is 10 - 0.395 - (to_flop_ns - 0.15) ns."""
    return {"errors": list(errors),
            "gate": {"cell": "clocks.core_gate.gate", "bel": "X123/Y46/RDCC0"},
            "flop": {"cell": "clocks.core_gate.enable_falling_TRELLIS_FF_Q", "bel": "X123/Y47/SLICEA.FF0"},
            "enable_route": [round(enable_ns * 0.85, 3), enable_ns],
            "clock_net": GATE_CLOCK,
            "clock_to_flop": [round(to_flop_ns * 0.9, 3), to_flop_ns],
            "clock_to_gate": [0.15, 0.15]}


def run(folder, report_data, log_lines, gate=None, extra=()):
    folder.mkdir(parents=True, exist_ok=True)
    if isinstance(gate, str):
        (folder / "gate_route.json").write_text(gate)
    elif gate is not None:
        (folder / "gate_route.json").write_text(json.dumps(gate))
    if report_data is not None:
        (folder / "report.json").write_text(json.dumps(report_data))
    if log_lines is not None:
        (folder / "pnr.log").write_text("\n".join(log_lines) + "\n")
    result = subprocess.run([sys.executable, str(SCRIPT), *extra, str(folder)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def main():
    if not SCRIPT.is_file():
        print(f"test_timing_summary: {SCRIPT} not found")
        return 1

    # CASES
    # Each case names its inputs and whether the summary must pass it. Every case but the gate's own
    # has the clean gate_route.json.
    clean_gate = gate_route()
    cases = [
        ("clean run", report(), CONSTRAINTS + ROUTED, True, "0.64 ns at stage.M"),
        ("gate enable route inside its bound", report(), CONSTRAINTS + ROUTED, True, "0.45      6.86  pass"),
        ("gate enable route over its bound", report(), CONSTRAINTS + ROUTED, False, "7.00      6.86  FAIL",
         gate_route(enable_ns=7.0)),
        ("gate clock insertion over the low phase", report(), CONSTRAINTS + ROUTED, False, "FAIL",
         gate_route(to_flop_ns=9.5)),
        ("gate enable changing before the edge reaches the DCCA", report(), CONSTRAINTS + ROUTED, False,
         ", FAIL", dict(gate_route(to_flop_ns=0.0), clock_to_gate=[1.0, 1.0])),
        ("no gate_route.json", report(), CONSTRAINTS + ROUTED, False, "no gate_route.json", None),
        ("gate_route.json does not parse", report(), CONSTRAINTS + ROUTED, False, "does not parse", "{"),
        ("gate route not traced", report(), CONSTRAINTS + ROUTED, False, "does not reach the driver",
         gate_route(errors=["enable to gate.CE: the route does not reach the driver"])),
        ("gate enable figure missing", report(), CONSTRAINTS + ROUTED, False, "for enable_route",
         dict(gate_route(), enable_route=None)),
        ("gate clock period missing", report(), CONSTRAINTS[:2] + ROUTED, False, "no period for the gate clock"),
        ("no detailed net timings", report(detailed=False), CONSTRAINTS + ROUTED, False, None),
        ("hold violation on the core clock", report(), CONSTRAINTS + ROUTED + HOLD_BLOCK, False, "-0.07"),
        ("hold count with no path", report(), CONSTRAINTS + ROUTED + HOLD_BLOCK[:3], False, None),
        ("hold path cut off before its hold row", report(), CONSTRAINTS + ROUTED + HOLD_BLOCK[:-2], False, None),
        ("core clock below its target", report(core_mhz=48.0), CONSTRAINTS + ROUTED, False, None),
        ("crossing over its bound", report(crossing_ns=11.0), CONSTRAINTS + ROUTED, False, None),
        ("routing never completed", report(), CONSTRAINTS, False, None),
        ("no log", report(), None, False, None),
        ("no report", None, CONSTRAINTS + ROUTED, False, None),
    ]

    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        for index, (name, report_data, log_lines, should_pass, figure, *gate) in enumerate(cases):
            gate = gate[0] if gate else clean_gate
            status, output = run(pathlib.Path(scratch) / f"case{index}", report_data, log_lines, gate)
            ok = (status == 0) == should_pass
            if figure is not None and figure not in output:
                ok = False
            failures += not ok
            expected = "pass" if should_pass else "fail"
            print(f"{'ok  ' if ok else 'BAD '} {name}: expected {expected}, exit {status}")
            if not ok:
                print("\n".join("    " + line for line in output.splitlines()[-15:]))

    print(f"test_timing_summary: {len(cases) - failures} of {len(cases)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
