#!/usr/bin/env python3
"""Judges the top's clock tree on its clock-tree-stage database, before routing."""

import argparse
import json
import sys
from pathlib import Path

from clock_report import (GATES, PORT_OFFSET_PS, REGION_SKEW_PS, SRAMS, TRUNK_SPREAD_PS, Verdicts, judge, parse,
                          region_figures, region_variables, spread_text)
from flat_timing import CORNERS, FLOW_HOME, ROOT, liberty, run_sta

LATENCY_KEYS = ["corner", "pins", "mean_ps", "min_ps", "max_ps"]


def read_latency(path):
    """The partition's own insertion from a latency file (flow/clock_latency.tcl)."""
    figures = json.loads(Path(path).read_text())
    absent = [key for key in LATENCY_KEYS if key not in figures]
    if absent:
        raise ValueError(f"{path} has no {', '.join(absent)}")
    if figures["corner"] not in CORNERS:
        raise ValueError(f"{path} names corner {figures['corner']!r}, not one of {', '.join(CORNERS)}")
    return figures


def judge_top(corner, found, verdicts, gates):
    """The figures that need no partition insertion: the top's own regions, the trunk and the enables."""
    stem = CORNERS[corner]
    verdicts.item(found.get("sram_pins") == SRAMS, f"SRAM sinks {stem}",
                  f"{found.get('sram_pins', 0)} SRAM clock pins found among the sinks (expected {SRAMS})")
    if not all(name in found["region"] for name in ("cache", "ungated")) or "top" not in found["level"]:
        verdicts.missing(f"regions top {stem}", "the cache or ungated region is not reported")
        return
    for name in ("cache", "ungated"):
        region = found["region"][name]
        verdicts.info(f"region {name} {stem}", f"{region['count']} sinks, {spread_text(region)}")
    top = region_figures(found, ["cache", "ungated"])
    count, low, high, mean = found["level"]["top"]
    verdicts.item(high - low <= REGION_SKEW_PS, f"skew top {stem}",
                  f"{high - low:.1f} ps over {count} sinks, mean {mean:.1f} ps (limit {REGION_SKEW_PS})")
    verdicts.info(f"insertion top {stem}", f"{top['late']:.1f} ps at {top['late_pin']} (the top's own sinks)")
    arrivals = [found["gate"][gate][0] for gate in gates if gate in found["gate"]]
    if len(arrivals) == len(gates):
        spread = max(arrivals) - min(arrivals)
        verdicts.item(spread <= TRUNK_SPREAD_PS, f"trunk {stem}",
                      f"gate clock pins {min(arrivals):.1f} to {max(arrivals):.1f} ps, spread {spread:.1f} ps "
                      f"(limit {TRUNK_SPREAD_PS})")
    else:
        verdicts.missing(f"trunk {stem}", f"{len(arrivals)} of {len(gates)} gates found")
    for gate in gates:
        if gate not in found["gate"]:
            verdicts.missing(f"enable {gate} {stem}", "gate not found")
            continue
        _, setup, hold = found["gate"][gate]
        verdicts.item(setup >= 0 and hold >= 0, f"enable {gate} {stem}",
                      f"clock-gating setup {setup:.1f} ps, hold {hold:.1f} ps (at least 0)")


def judge_ports(corner, found, verdicts):
    stem = CORNERS[corner]
    if "top" not in found["ports"]:
        verdicts.missing(f"port registers top {stem}", "not reported")
        return
    counted, total, worst, pin = found["ports"]["top"]
    if not counted:
        verdicts.missing(f"port registers top {stem}", f"none of {total} port registers is an mclk sink")
        return
    verdicts.item(abs(worst) <= PORT_OFFSET_PS, f"port registers top {stem}",
                  f"{counted} of the top's own registers, worst {worst:+.1f} ps from the top's mean at {pin} "
                  f"(limit {PORT_OFFSET_PS})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="the top's clock-tree-stage database (ORFS 4_cts.odb)")
    parser.add_argument("--chan-dir", default="build/iecc_chan",
                        help="the partition's views: Liberty by corner and clock_latency.json")
    parser.add_argument("--latency", nargs="+", metavar="FILE",
                        help="the partition's latency files, one a corner (default: clock_latency.json in --chan-dir)")
    parser.add_argument("--out", default="build/clock_estimate")
    # The top's tree stage estimates clock wires on M6 (flow/iecc/clock_trunk.tcl), and the padding in
    # flow/iecc/clock_balance.tcl measures the branch means on that estimate.
    parser.add_argument("--clock-layer", default="M6", help="the layer that clock wires are estimated on")
    parser.add_argument("--gates", nargs=len(GATES), default=GATES, metavar="GATE",
                        help="the regional gates of u_chan0 to u_chan7 and of the cache, in that order")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--memory-gb", type=float, default=12, help="address space of the session")
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    verdicts = Verdicts()
    header = [f"Clock estimate of {args.odb}, placement parasitics with clock wires on {args.clock_layer}"]
    odb = Path(args.odb)
    latency_files = [Path(name) for name in args.latency] if args.latency else \
        [Path(args.chan_dir) / "clock_latency.json"]
    platform = FLOW_HOME / "platforms/asap7"
    latencies = {}
    sessions = []
    try:
        for path in [odb, platform / "setRC.tcl"] + latency_files:
            if not path.is_file():
                raise FileNotFoundError(f"missing {path}")
        for path in latency_files:
            figures = read_latency(path)
            if figures["corner"] in latencies:
                raise ValueError(f"two latency files for corner {figures['corner']}")
            latencies[figures["corner"]] = figures | {"file": path}
        for corner in CORNERS:
            chan_liberty = Path(args.chan_dir) / f"iecc_chan_{corner}.lib"
            if not chan_liberty.is_file():
                raise FileNotFoundError(f"missing {chan_liberty}")
            sessions.append((corner, liberty(corner, folder / "liberty" / corner) + [chan_liberty]))
    except (OSError, ValueError) as error:
        verdicts.item(False, "inputs", str(error))
        sessions = []

    for corner, libs in sessions:
        stem = CORNERS[corner]
        latency = latencies.get(corner)
        if latency:
            header.append(f"Partitions at {stem} from {latency['file']}: {latency['mean_ps']:.1f} ps mean, "
                          f"{latency['min_ps']:.1f} to {latency['max_ps']:.1f} ps over {latency['pins']} clock pins, "
                          f"late edge from the partition's clk pin, added to each partition's clk pin arrival")
            block = f"iecc_chan {latency['mean_ps']} {latency['min_ps']} {latency['max_ps']} {latency['pins']}"
        else:
            # Without the partition's own insertion at this corner, its clk pin stands for its sinks, and
            # only the top's own figures are judged.
            block = "iecc_chan 0 0 0 1"
        log = folder / f"func_{corner}.log"
        variables = {"IECC_ODB": odb.resolve(), "IECC_LIBERTY": " ".join(str(path.resolve()) for path in libs),
                     "PLATFORM_DIR": platform, "IECC_CLOCK_LAYER": args.clock_layer,
                     "IECC_CLOCK_BLOCK": block} | region_variables(args.gates)
        code = run_sta(ROOT / "scripts/clock_estimate.tcl", variables, log, args.threads, args.memory_gb,
                       program="openroad")
        found, problems = parse(log)
        if code:
            problems.append(f"openroad ended with code {code}; see {log}")
        for problem in problems:
            verdicts.item(False, f"session {stem}", problem)
        if latency:
            judge(corner, found, verdicts, args.gates, ports=False)
        else:
            judge_top(corner, found, verdicts, args.gates)
            verdicts.lines.append(f"NOT ESTIMATED partitions {stem}: no latency file gives the partition's insertion "
                                  f"at {stem}, so partition regions, block skew and insertion are left out")
        judge_ports(corner, found, verdicts)
    if sessions:
        verdicts.lines.append("NOT ESTIMATED partition port registers: they lie inside the partitions' views")

    verdicts.lines.append(f"clock estimate: {'FAIL' if verdicts.failed else 'PASS'}")
    report = folder / "clock_estimate.txt"
    report.write_text("\n".join(header + verdicts.lines) + "\n")
    print("\n".join(header + verdicts.lines))
    print(f"report: {report}")
    sys.exit(1 if verdicts.failed else 0)


if __name__ == "__main__":
    main()
