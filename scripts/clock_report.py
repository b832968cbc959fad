#!/usr/bin/env python3
"""Holds the routed clock tree to the specification's insertion, skew, trunk and enable targets."""

import argparse
import re
import sys
from pathlib import Path

from flat_timing import CORNERS, ROOT, escaped_spef, level_inputs, liberty, missing_inputs, run_sta

INSERTION_MAX_PS = 590
BLOCK_SKEW_PS = 100
REGION_SKEW_PS = 80
TRUNK_SPREAD_PS = 25
PORT_OFFSET_PS = 30
REGION_MEAN_PLAN_PS = 25
SRAMS = 16
PARTITIONS = [f"u_chan{c}" for c in range(8)]
GATES = [f"u_gate_chan{c}" for c in range(8)] + ["u_gate_cache"]
REGIONS = PARTITIONS + ["cache", "ungated"]
LEVELS = ["top"] + PARTITIONS


def clock_slew_limit():
    """The tightest set_max_transition -clock_path in the SDCs, None where no SDC sets one."""
    limits = []
    for sdc in sorted((ROOT / "constraints").glob("*.sdc")):
        for line in sdc.read_text().splitlines():
            command = line.split("#")[0]
            if "set_max_transition" not in command or "-clock_path" not in command:
                continue
            values = [word for word in command.split()[1:] if re.fullmatch(r"[\d.]+", word)]
            if len(values) != 1:
                raise ValueError(f"{sdc.name}: cannot read the limit in: {line.strip()}")
            limits.append(float(values[0]))
    return min(limits) if limits else None


def parse(log):
    """The CLOCK lines of one session, keyed by their first word, and any line that did not parse."""
    found = {"region": {}, "level": {}, "gate": {}, "ports": {}}
    problems = []
    text = Path(log).read_text(errors="replace")
    for line in text.splitlines():
        if not line.startswith("CLOCK "):
            continue
        words = line.split()[1:]
        try:
            if words[0] == "region":
                found["region"][words[1]] = {"gate": words[2], "count": int(words[3]), "mean": float(words[4]),
                                             "low": float(words[5]), "high": float(words[6]),
                                             "late": float(words[7]), "late_pin": words[8],
                                             "low_pin": words[9], "high_pin": words[10]}
                if len(words) != 11:
                    problems.append(f"unparsed line: {line}")
            elif words[0] == "level":
                found["level"][words[1]] = [int(words[2])] + [float(w) for w in words[3:6]]
            elif words[0] == "ends":
                found["ends"] = [int(words[1]), int(words[2]), words[3]]
            elif words[0] == "gate":
                found["gate"][words[1]] = [float(w) for w in words[2:5]]
            elif words[0] == "ports":
                found["ports"][words[1]] = [int(words[2]), int(words[3]), float(words[4]), words[5]]
            elif words[0] == "insertion":
                found["insertion"] = [float(words[1]), words[2]]
            elif words[0] == "block":
                found["block"] = [int(words[1]), float(words[2]), float(words[3])]
            elif words[0] == "slew":
                found["slew"] = [float(words[1]), words[2], int(words[3]), int(words[4])]
            elif words[0] == "sinks":
                found["sinks"] = int(words[1])
                found["sram_pins"] = int(words[2])
            else:
                problems.append(f"unparsed line: {line}")
        except (IndexError, ValueError):
            problems.append(f"unparsed line: {line}")
    lost = re.findall(r"^Warning \d+: .*\.spef line \d+, .* not found\.$", text, re.M)
    if lost:
        problems.append(f"{len(lost)} SPEF names not found in the netlist, first: {lost[0]}")
    error = re.search(r"^(Error|\[ERROR).*$", text, re.M)
    if error:
        problems.append(f"the session stopped on an error: {error.group(0)}")
    return found, problems


class Verdicts:
    def __init__(self):
        self.lines = []
        self.failed = False

    def item(self, ok, name, text):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        self.failed |= not ok

    def missing(self, name, what):
        self.item(False, name, f"not measured ({what})")

    def info(self, name, text):
        self.lines.append(f"INFO {name}: {text}")


def region_figures(found, names):
    """Sinks, mean, earliest, latest and worst late edge over some regions taken together."""
    regions = [found["region"][name] for name in names]
    count = sum(region["count"] for region in regions)
    worst = max(regions, key=lambda region: region["late"])
    earliest = min(regions, key=lambda region: region["low"])
    latest = max(regions, key=lambda region: region["high"])
    return {"count": count, "mean": sum(region["count"] * region["mean"] for region in regions) / count,
            "low": earliest["low"], "high": latest["high"], "low_pin": earliest["low_pin"],
            "high_pin": latest["high_pin"], "late": worst["late"], "late_pin": worst["late_pin"]}


def spread_text(region):
    """A region's arrivals and spread, with the sinks at both ends, and its latest late edge."""
    return (f"mean {region['mean']:.1f} ps, {region['low']:.1f} ps at {region['low_pin']} to {region['high']:.1f} ps "
            f"at {region['high_pin']} (spread {region['high'] - region['low']:.1f} ps), latest late edge "
            f"{region['late']:.1f} ps at {region['late_pin']}")


def judge(corner, found, verdicts, gates, ports=True):
    stem = CORNERS[corner]
    verdicts.item(found.get("sram_pins") == SRAMS, f"SRAM sinks {stem}",
                  f"{found.get('sram_pins', 0)} SRAM clock pins found among the sinks (expected {SRAMS})")
    if "insertion" in found:
        late, pin = found["insertion"]
        verdicts.item(late <= INSERTION_MAX_PS, f"insertion {stem}",
                      f"{late:.1f} ps at {pin} over {found.get('sinks', 0)} flop and SRAM clock pins (limit {INSERTION_MAX_PS})")
    else:
        verdicts.missing(f"insertion {stem}", "no sink was found")

    if "block" in found:
        count, low, high = found["block"]
        verdicts.item(high - low <= BLOCK_SKEW_PS, f"skew block {stem}",
                      f"{high - low:.1f} ps over {count} sinks, {low:.1f} to {high:.1f} ps (limit {BLOCK_SKEW_PS})")
    else:
        verdicts.missing(f"skew block {stem}", "no sink was found")
    for level in LEVELS:
        if level not in found["level"]:
            verdicts.missing(f"skew {level} {stem}", "no sink in this level")
            continue
        count, low, high, mean = found["level"][level]
        verdicts.item(high - low <= REGION_SKEW_PS, f"skew {level} {stem}",
                      f"{high - low:.1f} ps over {count} sinks, mean {mean:.1f} ps (limit {REGION_SKEW_PS})")

    # Regions behind each gate, for information
    for name in REGIONS:
        if name not in found["region"]:
            verdicts.missing(f"region {name} {stem}", "not reported")
            continue
        region = found["region"][name]
        behind = "reached without a gate" if region["gate"] == "none" else f"behind {region['gate']}"
        verdicts.info(f"region {name} {stem}", f"{region['count']} sinks {behind}, {spread_text(region)}")
    if all(name in found["region"] for name in REGIONS):
        top = region_figures(found, ["cache", "ungated"])
        verdicts.info(f"region top {stem}", f"cache and ungated together {top['count']} sinks, {spread_text(top)}")
        means = sorted((found["region"][name]["mean"], name) for name in REGIONS)
        verdicts.info(f"region means {stem}",
                      f"{means[0][0]:.1f} ps ({means[0][1]}) to {means[-1][0]:.1f} ps ({means[-1][1]}), "
                      f"{means[-1][0] - means[0][0]:.1f} ps apart (planned within {REGION_MEAN_PLAN_PS}, no limit)")
    if "ends" in found:
        registers, others, first = found["ends"]
        verdicts.info(f"clock network {stem}", f"ends outside the sinks: {registers} clocked pins (lockup latches), "
                                               f"{others} unloaded pins (first {first})")

    arrivals = [found["gate"][gate][0] for gate in gates if gate in found["gate"]]
    if len(arrivals) == len(gates):
        spread = max(arrivals) - min(arrivals)
        verdicts.item(spread <= TRUNK_SPREAD_PS, f"trunk {stem}",
                      f"gate clock pins {min(arrivals):.1f} to {max(arrivals):.1f} ps, spread {spread:.1f} ps (limit {TRUNK_SPREAD_PS})")
    else:
        verdicts.missing(f"trunk {stem}", f"{len(arrivals)} of {len(gates)} gates found")
    for gate in gates:
        if gate not in found["gate"]:
            verdicts.missing(f"enable {gate} {stem}", "gate not found")
            continue
        _, setup, hold = found["gate"][gate]
        verdicts.item(setup >= 0 and hold >= 0, f"enable {gate} {stem}",
                      f"clock-gating setup {setup:.1f} ps, hold {hold:.1f} ps (at least 0)")

    if not ports:
        return
    for level in LEVELS:
        if level not in found["ports"]:
            verdicts.missing(f"port registers {level} {stem}", "not reported")
            continue
        counted, total, worst, pin = found["ports"][level]
        if not counted:
            verdicts.missing(f"port registers {level} {stem}", f"none of {total} port registers is an mclk sink")
            continue
        verdicts.item(abs(worst) <= PORT_OFFSET_PS, f"port registers {level} {stem}",
                      f"{counted} registers, worst {worst:+.1f} ps from the level's mean at {pin} (limit {PORT_OFFSET_PS})")


def region_variables(gates):
    """The sessions' description of the regional gates, each with the region behind it."""
    return {"IECC_CLOCK_GATES": " ".join(f"{gate} {region}" for gate, region in zip(gates, PARTITIONS + ["cache"])),
            "IECC_CLOCK_PARTITIONS": " ".join(PARTITIONS)}


def list_table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def handoff_table(results, run, gates):
    """Trunk arrivals, enable slack and region insertion at both corners, as reStructuredText."""
    def figure(value):
        return "not measured" if value is None else f"{value:.1f}"

    gate_rows = [["gate"] + [f"{title} {stem}" for stem in CORNERS.values()
                             for title in ("arrival", "enable setup", "enable hold")]]
    for gate in gates:
        row = [f"``{gate}``"]
        for corner in CORNERS:
            values = results.get(corner, {}).get("gate", {}).get(gate)
            row += [figure(values[index] if values else None) for index in range(3)]
        gate_rows.append(row)
    spread_row = ["spread of the nine"]
    for corner in CORNERS:
        arrivals = [values[0] for values in results.get(corner, {}).get("gate", {}).values()]
        spread_row += [figure(max(arrivals) - min(arrivals) if len(arrivals) == len(gates) else None), "", ""]
    gate_rows.append(spread_row)

    groups = [(f"``{name}``", f"``{gate}``", [name]) for name, gate in zip(PARTITIONS, gates)]
    groups += [("cache", f"``{gates[-1]}``", ["cache"]), ("ungated", "none", ["ungated"]),
               ("top (cache and ungated)", "", ["cache", "ungated"]), ("whole block", "", REGIONS)]
    region_rows = [["region", "gate", "sinks"] + [f"{title} {stem}" for stem in CORNERS.values()
                                                  for title in ("mean", "worst insertion", "skew")]]
    for label, gate, names in groups:
        row = [label, gate, ""]
        for corner in CORNERS:
            found = results.get(corner, {})
            if all(name in found.get("region", {}) for name in names):
                region = region_figures(found, names)
                row[2] = str(region["count"])
                row += [figure(region["mean"]), figure(region["late"]), figure(region["high"] - region["low"])]
            else:
                row += [figure(None)] * 3
        region_rows.append(row)

    lines = [f".. Generated by scripts/clock_report.py from run {run}. Rerun it instead of editing.", "",
             "Clock hand-off figures", "======================", "",
             f"These figures come from run {run}, timed flat by scripts/clock_report.py with extracted parasitics",
             "at SS and FF, 5% OCV, and the SRAMs on their typical view derated by 10%. Times are in ps from the",
             "``mclk`` pin. An arrival or mean is taken midway between the early and late clock edge, and",
             "insertion on the late edge. Skew is the spread of arrivals inside a region.", "",
             "Each regional gate's clock pin sees the trunk arrival below, and its enable (``ENA``) keeps the",
             "clock-gating setup and hold slack beside it. The specification's limits are a spread of 25 ps over",
             "the nine arrivals and a slack of at least 0.", ""]
    lines += list_table("Trunk arrivals and gate enable slack", gate_rows)
    lines += ["A region holds the flop and SRAM clock pins reached through one gate, found by walking the clock",
              "network from the ``mclk`` pin. The ungated region holds those reached without a gate. The",
              f"specification's limits are {INSERTION_MAX_PS} ps of insertion, {REGION_SKEW_PS} ps of skew inside a "
              f"partition or the top and {BLOCK_SKEW_PS} ps over", "the whole block.", ""]
    lines += list_table("Insertion and skew by clock region", region_rows)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the run that the sign-off folders hold, named in the hand-off table")
    parser.add_argument("--top-dir", default="build/signoff/iecc", help="the top's full sign-off run")
    parser.add_argument("--chan-dir", default="build/signoff/iecc_chan", help="the partition's full sign-off run")
    parser.add_argument("--out", default="build/clock_report")
    parser.add_argument("--gates", nargs=len(GATES), default=GATES, metavar="GATE",
                        help="the regional gates of u_chan0 to u_chan7 and of the cache, in that order")
    parser.add_argument("--threads", type=int, default=4, help="threads of each session")
    parser.add_argument("--memory-gb", type=float, default=24, help="address space of each session")
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    verdicts = Verdicts()
    try:
        slew_limit = clock_slew_limit()
    except ValueError as error:
        verdicts.item(False, "clock-path slew", str(error))
        slew_limit = None
    modes = ["func", "shift"] if slew_limit is not None else ["func"]

    results = {}
    for corner in CORNERS:
        stem = CORNERS[corner]
        files = level_inputs(args.top_dir, args.chan_dir, corner)
        absent = missing_inputs(files)
        if absent:
            verdicts.item(False, f"inputs {stem}", "missing " + ", ".join(absent))
            continue
        for mode in modes:
            log = folder / f"{mode}_{corner}.log"
            try:
                libs = liberty(corner, folder / "liberty" / corner)
                spefs = {name: escaped_spef(files[name], folder / "spef" / f"{mode}_{corner}")
                         for name in ("IECC_TOP_SPEF", "IECC_CHAN_SPEF")}
            except (OSError, ValueError) as error:
                verdicts.item(False, f"inputs {stem}", str(error))
                break
            variables = {name: path.resolve() for name, path in (files | spefs).items()} | {"IECC_MODE": mode, "IECC_LIBERTY": " ".join(str(path) for path in libs),
                                 "IECC_CLOCK_SLEW_LIMIT": "" if slew_limit is None else slew_limit} | region_variables(args.gates)
            code = run_sta(ROOT / "scripts/clock_report.tcl", variables, log, args.threads, args.memory_gb)
            found, problems = parse(log)
            if code:
                problems.append(f"sta ended with code {code}; see {log}")
            for problem in problems:
                verdicts.item(False, f"session {mode} {stem}", problem)
            if slew_limit is not None:
                if "slew" in found:
                    worst, pin, over, measured = found["slew"]
                    verdicts.item(not over and measured > 0, f"clock-path slew {mode} {stem}",
                                  f"{over} of {measured} clock pins over {slew_limit:g} ps, worst {worst:.1f} ps at {pin}")
                else:
                    verdicts.missing(f"clock-path slew {mode} {stem}", "not reported")
            if mode == "func":
                results[corner] = found
                judge(corner, found, verdicts, args.gates)

    if slew_limit is None:
        verdicts.lines.append("NOT CHECKED clock-path slew: no SDC in constraints/ sets set_max_transition -clock_path, "
                              "so there is no limit to hold the clock tree to")

    table = folder / "clock_handoff.rst"
    table.write_text(handoff_table(results, args.run, args.gates))
    verdicts.lines.append(f"clock report: {'FAIL' if verdicts.failed else 'PASS'}")
    report = folder / "clock_report.txt"
    report.write_text("\n".join(verdicts.lines) + "\n")
    print("\n".join(verdicts.lines))
    print(f"report: {report}, hand-off table: {table}")
    sys.exit(1 if verdicts.failed else 0)


if __name__ == "__main__":
    main()
