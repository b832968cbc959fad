#!/usr/bin/env python3
"""The partition's minimum port budgets from what the top delivers at its pins.

For each mode and corner, one OpenROAD session times the partition alone in its own constraints
(scripts/port_budgets_chan.tcl) and one times the top with the partition's view of that corner
(scripts/port_budgets_top.tcl), with any hold buffer that the top put on a partition pin's net taken
out, so that the figures give what the top delivers before it pads for the partition. Both give the worst hold slack at each partition pin: the partition's
own at its port, against its budget, and the top's at the instance pin, against what the top really
delivers. A minimum input or output delay adds to the hold slack at its port one for one, so

    figure = top's slack - partition's own slack + partition's budget

is the largest budget that the top's paths allow at that pin. The report gives the smallest figure
of each interface over the eight partitions, both modes and both corners, and the budget it allows
after a margin (specification, section Port budgets). It also gives each level's mean clock arrival
and the partitions' clk pin arrivals, to show where the figures come from.

The maximum budgets of the fabric and controller ports are read the same way from setup in the
functional mode, with the top's hold buffers left in (scripts/port_budgets_setup.tcl):

    figure = partition's budget + partition's own slack - top's slack

is the smallest budget with which a partition that just meets it still leaves the top its slack. An
interface is covered where every pin keeps the margin at the top, or where its budget is at least
the largest figure of the pins that do not, plus the margin (specification, section Port budgets,
Maximum budgets).
"""

import argparse
import fnmatch
import json
import math
import sys
import tomllib
from pathlib import Path

from flat_timing import CORNERS, FLOW_HOME, MODES, ROOT, liberty, run_sta

# Partition pins by interface, as constraints/iecc_chan.func.sdc groups them. A pin is counted in the
# first interface whose prefix it matches.
# The last field is the key of the interface's budget in the SDCs' min_budget array.
INTERFACES = [
    ("fabric inputs", "input", ("fab_",), "fabric_in"),
    ("fabric outputs", "output", ("fab_",), "fabric_out"),
    ("controller inputs", "input", ("ctl_",), "controller_in"),
    ("controller outputs", "output", ("ctl_",), "controller_out"),
    ("cache-side inputs", "input", ("cb_", "cfg_", "pm_", "rst_n"), "cache_in"),
    ("cache-side outputs", "output", ("cb_", "err_", "pm_"), "cache_out"),
    ("scan inputs", "input", ("scan_in",), "scan_in"),
    ("scan outputs", "output", ("scan_out",), "scan_out"),
]
# Interfaces whose maximum budgets are read from setup in the functional mode, with the port pattern
# of their [[timing.port]] entry in signoff/iecc_chan.toml, where the budgets stand.
MAX_INTERFACES = [
    ("fabric inputs", "input", "fab_*"),
    ("fabric outputs", "output", "fab_*"),
    ("controller inputs", "input", "ctl_*"),
    ("controller outputs", "output", "ctl_*"),
]
MAX_MODE = "func"
# Held constant by case analysis in both of the top's modes, so the top times nothing through it.
CONSTANT_PINS = ("scan_en",)
PARTITIONS = 8


def interface_of(port, direction):
    for name, kind, prefixes, _ in INTERFACES:
        if kind == direction and port.startswith(prefixes):
            return name
    return None


def number(text):
    return None if text == "NA" else float(text)


def parse_top(log):
    """{'mean': ps, 'clk': {inst: (early, late)}, 'pins': [(inst, port, dir, arrival, slack)]}, problems."""
    found = {"mean": None, "clk": {}, "pins": []}
    problems = []
    ended = False
    for line in Path(log).read_text(errors="replace").splitlines():
        if not line.startswith("BUDGET "):
            if line.startswith(("Error", "[ERROR")):
                problems.append(line.strip())
            continue
        words = line.split()
        try:
            if words[1] == "mean":
                found["mean"] = float(words[3])
            elif words[1] == "clk":
                found["clk"][words[2]] = (number(words[3]), number(words[4]))
            elif words[1] == "pin":
                found["pins"].append((words[2], words[3], words[4], number(words[5]), number(words[6])))
            elif words[1] == "parasitics":
                found["parasitics"] = " ".join(words[2:])
            elif words[1] == "hold_buffers":
                found["hold_buffers"] = int(words[2])
            elif words[1] == "hold_buffers_removed":
                found["removed"] = int(words[2])
            elif words[1] == "end":
                ended = True
            else:
                problems.append(f"unparsed line: {line.strip()}")
        except (IndexError, ValueError):
            problems.append(f"unparsed line: {line.strip()}")
    if not ended:
        problems.append(f"the session did not reach its end; see {log}")
    if found["mean"] is None:
        problems.append("no mean clock arrival of the top")
    if "removed" not in found:
        problems.append("the session does not say how many hold buffers it took out")
    if len(found["clk"]) != PARTITIONS:
        problems.append(f"{len(found['clk'])} partition clk pins found, not {PARTITIONS}")
    for instance, (early, late) in found["clk"].items():
        if early is None or late is None:
            problems.append(f"no clock arrival at {instance}/clk")
    return found, problems


def parse_setup(log):
    """[(inst, port, dir, setup slack)], problems."""
    pins = []
    problems = []
    ended = False
    for line in Path(log).read_text(errors="replace").splitlines():
        if not line.startswith("SETUP "):
            if line.startswith(("Error", "[ERROR")):
                problems.append(line.strip())
            continue
        words = line.split()
        try:
            if words[1] == "pin":
                pins.append((words[2], words[3], words[4], number(words[5])))
            elif words[1] == "end":
                ended = True
            else:
                problems.append(f"unparsed line: {line.strip()}")
        except (IndexError, ValueError):
            problems.append(f"unparsed line: {line.strip()}")
    if not ended:
        problems.append(f"the session did not reach its end; see {log}")
    if not pins:
        problems.append("no partition pin timed")
    return pins, problems


def max_budgets(configuration):
    """{interface: ps}, the maximum input or output delay of each MAX_INTERFACES entry, and problems."""
    found = {}
    problems = []
    entries = tomllib.loads(Path(configuration).read_text()).get("timing", {}).get("port", [])
    for name, direction, pattern in MAX_INTERFACES:
        key = "input_ns" if direction == "input" else "output_ns"
        matches = [entry for entry in entries
                   if pattern in entry.get("name", []) and MAX_MODE in entry.get("modes", [MAX_MODE])]
        if len(matches) != 1 or key not in matches[0]:
            problems.append(f"{configuration}: no single [[timing.port]] entry with {key} for {pattern}")
            continue
        found[name] = matches[0][key][1] * 1000.0
    return found, problems


def max_figures(pins, chan, budgets):
    """{interface: [(figure, top slack, partition slack, instance, port)]}."""
    by_interface = {name: [] for name, *_ in MAX_INTERFACES}
    for instance, port, direction, slack in pins:
        for name, kind, pattern in MAX_INTERFACES:
            if kind != direction or not fnmatch.fnmatchcase(port, pattern):
                continue
            own = chan["setup"].get(port)
            if slack is None or own is None or name not in budgets:
                break
            by_interface[name].append((budgets[name] + own - slack, slack, own, instance, port))
            break
    return by_interface


def parse_chan(log):
    """{'mean': ps, 'budget': {key: ps}, 'slack': {port: ps or None}, 'setup': {port: ps or None}}, problems."""
    found = {"mean": None, "budget": {}, "slack": {}, "setup": {}}
    problems = []
    ended = False
    for line in Path(log).read_text(errors="replace").splitlines():
        if not line.startswith("BUDGET "):
            if line.startswith(("Error", "[ERROR")):
                problems.append(line.strip())
            continue
        words = line.split()
        try:
            if words[1] == "chan_mean":
                found["mean"] = float(words[3])
            elif words[1] == "max_budget":
                found.setdefault("max_budget", {})[(words[2], words[3])] = float(words[4])
            elif words[1] == "min_budget":
                found["budget"][words[2]] = float(words[3])
            elif words[1] == "port":
                found["slack"][words[2]] = number(words[4])
                found["setup"][words[2]] = number(words[5])
            elif words[1] == "end":
                ended = True
            else:
                problems.append(f"unparsed line: {line.strip()}")
        except (IndexError, ValueError):
            problems.append(f"unparsed line: {line.strip()}")
    if not ended:
        problems.append(f"the session did not reach its end; see {log}")
    if found["mean"] is None:
        problems.append("no mean clock arrival of the partition")
    absent = [key for *_, key in INTERFACES if key not in found["budget"]]
    if absent:
        problems.append(f"the partition's SDC sets no min_budget({', '.join(absent)})")
    return found, problems


def figures(found, chan):
    """{interface: [(figure, instance, port)]}, and the pins left out with their reasons."""
    by_interface = {name: [] for name, *_ in INTERFACES}
    left_out = {"constant in the top": [], "no check at the top": [], "no check in the partition": [],
                "in no interface": []}
    for instance, port, direction, arrival, slack in found["pins"]:
        name = interface_of(port, direction)
        if port.startswith(CONSTANT_PINS):
            if arrival is not None or slack is not None:
                left_out["in no interface"].append(f"{instance}/{port} (timed, though held constant)")
            else:
                left_out["constant in the top"].append(f"{instance}/{port}")
            continue
        if name is None:
            left_out["in no interface"].append(f"{instance}/{port} ({direction})")
            continue
        own = chan["slack"].get(port)
        if slack is None:
            left_out["no check at the top"].append(f"{instance}/{port}")
            continue
        if own is None:
            left_out["no check in the partition"].append(f"{instance}/{port}")
            continue
        key = next(key for label, *_, key in INTERFACES if label == name)
        by_interface[name].append((slack - own + chan["budget"][key], instance, port))
    return by_interface, left_out


def budget(value, margin, step):
    """The largest multiple of step at or below value less margin."""
    return math.floor((value - margin) / step) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-odb", required=True, help="the top's database: routed final, or global route")
    parser.add_argument("--top-spef", default="",
                        help="the top's extracted parasitics; without it the database's global route is estimated")
    parser.add_argument("--chan-odb", required=True, help="the partition's final database")
    parser.add_argument("--chan-spef", required=True, help="the partition's extracted parasitics")
    parser.add_argument("--chan-views", required=True, help="folder of the partition's iecc_chan_CORNER.lib")
    parser.add_argument("--margin", type=float, default=5.0,
                        help="ps kept below the smallest figure (flat timing reads a partition's hold a few ps "
                             "worse than the partition alone)")
    parser.add_argument("--step", type=float, default=5.0, help="budgets are multiples of this (ps)")
    parser.add_argument("--chan-config", default=str(ROOT / "signoff/iecc_chan.toml"),
                        help="the partition's sign-off configuration, which holds its maximum budgets")
    parser.add_argument("--out", default="build/port_budgets")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--memory-gb", type=float, default=16)
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    problems = []
    inputs = [Path(args.top_odb), Path(args.chan_odb), Path(args.chan_spef)]
    if args.top_spef:
        inputs.append(Path(args.top_spef))
    inputs += [Path(args.chan_views) / f"iecc_chan_{corner}.lib" for corner in CORNERS]
    inputs.append(FLOW_HOME / "platforms/asap7/setRC.tcl")
    for path in inputs:
        if not path.is_file():
            problems.append(f"missing {path}")

    results = {}
    setup_results = {}
    maxima, found_problems = max_budgets(args.chan_config)
    problems += found_problems
    if not problems:
        for mode in MODES:
            for corner, stem in CORNERS.items():
                libs = liberty(corner, folder / "liberty" / corner)
                common = {"IECC_MODE": mode, "PLATFORM_DIR": FLOW_HOME / "platforms/asap7"}
                chan_log = folder / f"chan_{mode}_{stem}.log"
                code = run_sta(ROOT / "scripts/port_budgets_chan.tcl",
                               common | {"IECC_MAX_BUDGETS": " ".join(f"{pattern} {kind} {maxima[name]:g}"
                                                                      for name, kind, pattern in MAX_INTERFACES
                                                                      if name in maxima),
                                         "IECC_ODB": Path(args.chan_odb).resolve(),
                                         "IECC_SPEF": Path(args.chan_spef).resolve(),
                                         "IECC_LIBERTY": " ".join(str(Path(lib).resolve()) for lib in libs)},
                               chan_log, args.threads, args.memory_gb, program="openroad")
                chan, found_problems = parse_chan(chan_log)
                if mode == MAX_MODE and len(chan.get("max_budget", {})) != len(maxima):
                    found_problems.append("the partition's session did not set every maximum budget")
                if code:
                    found_problems.append(f"openroad ended with code {code}; see {chan_log}")
                top_log = folder / f"top_{mode}_{stem}.log"
                view = (Path(args.chan_views) / f"iecc_chan_{corner}.lib").resolve()
                code = run_sta(ROOT / "scripts/port_budgets_top.tcl",
                               common | {"IECC_ODB": Path(args.top_odb).resolve(),
                                         "IECC_SPEF": Path(args.top_spef).resolve() if args.top_spef else "",
                                         "IECC_LIBERTY": " ".join(str(Path(lib).resolve()) for lib in libs + [view])},
                               top_log, args.threads, args.memory_gb, program="openroad")
                found, top_problems = parse_top(top_log)
                if code:
                    top_problems.append(f"openroad ended with code {code}; see {top_log}")
                found_problems += top_problems
                for problem in found_problems:
                    problems.append(f"{mode} {stem}: {problem}")
                if found_problems:
                    continue
                if mode == MAX_MODE:
                    setup_log = folder / f"setup_{mode}_{stem}.log"
                    code = run_sta(ROOT / "scripts/port_budgets_setup.tcl",
                                   common | {"IECC_ODB": Path(args.top_odb).resolve(),
                                             "IECC_SPEF": Path(args.top_spef).resolve() if args.top_spef else "",
                                             "IECC_LIBERTY": " ".join(str(Path(lib).resolve())
                                                                      for lib in libs + [view])},
                                   setup_log, args.threads, args.memory_gb, program="openroad")
                    pins, setup_problems = parse_setup(setup_log)
                    if code:
                        setup_problems.append(f"openroad ended with code {code}; see {setup_log}")
                    for problem in setup_problems:
                        problems.append(f"{mode} {stem} setup: {problem}")
                    if not setup_problems:
                        setup_results[stem] = max_figures(pins, chan, maxima)
                by_interface, left_out = figures(found, chan)
                for pin in left_out["in no interface"]:
                    problems.append(f"{mode} {stem}: pin in no interface: {pin}")
                results[(mode, stem)] = {"top_mean": found["mean"], "chan": chan, "clk": found["clk"],
                                         "interfaces": by_interface, "left_out": left_out,
                                         "parasitics": found.get("parasitics", "not stated"),
                                         "removed": found.get("removed"),
                                         "hold_buffers": found.get("hold_buffers")}

    lines = [f"Partition port budgets from the top {args.top_odb} "
             f"({'extracted ' + args.top_spef if args.top_spef else 'global-route estimate'}) and the partition "
             f"{args.chan_odb} ({args.chan_spef}); margin {args.margin:g} ps, step {args.step:g} ps", ""]
    summary = {}
    current = {}
    for (mode, stem), result in sorted(results.items()):
        chan = result["chan"]
        middles = [(early + late) / 2 for early, late in result["clk"].values()]
        lines.append(f"{mode} {stem}: top's mean {result['top_mean']:.1f} ps; partition's own mean {chan['mean']:.1f} "
                     f"ps after its clk pin, whose arrival (midway between early and late) is {min(middles):.1f} to "
                     f"{max(middles):.1f} ps, so the partitions' means lie {min(middles) + chan['mean'] - result['top_mean']:+.1f} "
                     f"to {max(middles) + chan['mean'] - result['top_mean']:+.1f} ps from the top's; parasitics "
                     f"{result['parasitics']}; {result['removed']} of the top's {result['hold_buffers']} hold buffers sat on a "
                     f"partition pin's net and were taken out")
        for reason, pins in result["left_out"].items():
            if pins:
                lines.append(f"  left out, {reason}: {len(pins)} pins ({', '.join(pins[:4])}"
                             f"{' ...' if len(pins) > 4 else ''})")
        for name, _, _, key in INTERFACES:
            current.setdefault(key, set()).add(chan["budget"][key])
            values = sorted(result["interfaces"][name])
            if not values:
                lines.append(f"  {name:20s} no pin checked at both levels")
                continue
            value, instance, port = values[0]
            below = sum(1 for figure, *_ in values if figure < chan["budget"][key])
            lines.append(f"  {name:20s} {len(values):5d} pins, smallest {value:+7.1f} ps at {instance}/{port}; "
                         f"{below} below the budget of {chan['budget'][key]:+.0f} ps")
            summary.setdefault(name, []).append((value, mode, stem, f"{instance}/{port}"))
        lines.append("")

    budgets = {}
    if summary:
        lines.append("Budgets (minimum input or output delay against the partition's own mean)")
        for name, _, _, key in INTERFACES:
            if name not in summary:
                problems.append(f"no pin of {name} checked at both levels in any mode or corner")
                continue
            if len(current[key]) != 1:
                problems.append(f"min_budget({key}) differs between the modes: {sorted(current[key])}")
            value, mode, stem, pin = min(summary[name])
            allowed = budget(value, args.margin, args.step)
            now = min(current[key])
            # A budget moves only where the top's delivery does not cover it with the margin: loosening
            # one that the partition already meets would only ask more of the top.
            budgets[key] = min(now, allowed)
            held = value >= now
            lines.append(f"  {name:20s} smallest {value:+7.1f} ps ({mode} {stem}, {pin}); budget now "
                         f"{', '.join(f'{figure:+.0f}' for figure in sorted(current[key]))} ps "
                         f"({'covered' if held else 'NOT covered'}), allowed {allowed:+.0f} ps, "
                         f"to set {budgets[key]:+.0f} ps")
            if not held:
                problems.append(f"{name}: the top delivers {value:+.1f} ps at {pin} ({mode} {stem}), below the "
                                f"partition's budget")
    maximum = {}
    if setup_results:
        lines.append("")
        lines.append(f"Maximum budgets ({MAX_MODE}, setup; figure = budget + partition's slack - top's slack)")
        for name, *_ in MAX_INTERFACES:
            rows = [(row, stem) for stem, by_interface in setup_results.items() for row in by_interface[name]]
            if not rows:
                problems.append(f"no pin of {name} checked for setup at both levels")
                continue
            (_, worst, _, worst_instance, worst_port), worst_stem = min(rows, key=lambda item: item[0][1])
            now = maxima[name]
            # Only the pins that the top cannot meet with the margin set the figure: elsewhere the figure
            # follows the top's own wire to the pin (fab_req_valid also feeds its enable flop) and asks
            # nothing of the partition.
            short = [(row, stem) for row, stem in rows if row[1] < args.margin]
            if not short:
                maximum[name] = now
                lines.append(f"  {name:20s} {len(rows):5d} pins; worst top slack {worst:+.1f} ps ({worst_stem}, "
                             f"{worst_instance}/{worst_port}); budget now {now:.0f} ps (covered)")
                continue
            (figure, _, own, instance, port), stem = max(short)
            needed = math.ceil((figure + args.margin) / args.step) * args.step
            covered = now >= needed
            maximum[name] = max(now, needed)
            lines.append(f"  {name:20s} {len(rows):5d} pins, {len(short)} under {args.margin:g} ps at the top; largest "
                         f"figure {figure:7.1f} ps ({stem}, {instance}/{port}, partition {own:+.1f} ps); worst top "
                         f"slack {worst:+.1f} ps ({worst_stem}, {worst_instance}/{worst_port}); budget now {now:.0f} "
                         f"ps, figure and margin ask {needed:.0f} ps ({'covered' if covered else 'NOT covered'})")
            if not covered:
                problems.append(f"{name}: the top keeps {worst:+.1f} ps at {worst_instance}/{worst_port} "
                                f"({worst_stem}) and the budget of {now:.0f} ps is below {needed:.0f} ps")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    lines.append(f"port budgets: {'FAIL' if problems or not results else 'PASS'}")
    report = folder / "port_budgets.txt"
    report.write_text("\n".join(lines) + "\n")
    (folder / "port_budgets.json").write_text(json.dumps({"minimum": budgets, "maximum": maximum}, indent=2) + "\n")
    print("\n".join(lines))
    print(f"report: {report}")
    sys.exit(1 if problems or not results else 0)


if __name__ == "__main__":
    main()
