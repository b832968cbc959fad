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
SRAMS = 16
GATES = [f"u_gate_chan{c}" for c in range(8)] + ["u_gate_cache"]
LEVELS = ["top"] + [f"u_chan{c}" for c in range(8)]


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
    found = {"region": {}, "gate": {}, "ports": {}}
    problems = []
    text = Path(log).read_text(errors="replace")
    for line in text.splitlines():
        if not line.startswith("CLOCK "):
            continue
        words = line.split()[1:]
        try:
            if words[0] == "region":
                found["region"][words[1]] = [int(words[2])] + [float(w) for w in words[3:6]]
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
    error = re.search(r"^Error.*$", text, re.M)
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


def judge(corner, found, verdicts):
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
        if level not in found["region"]:
            verdicts.missing(f"skew {level} {stem}", "no sink in this level")
            continue
        count, low, high, mean = found["region"][level]
        verdicts.item(high - low <= REGION_SKEW_PS, f"skew {level} {stem}",
                      f"{high - low:.1f} ps over {count} sinks, mean {mean:.1f} ps (limit {REGION_SKEW_PS})")

    arrivals = [found["gate"][gate][0] for gate in GATES if gate in found["gate"]]
    if len(arrivals) == len(GATES):
        spread = max(arrivals) - min(arrivals)
        verdicts.item(spread <= TRUNK_SPREAD_PS, f"trunk {stem}",
                      f"gate clock pins {min(arrivals):.1f} to {max(arrivals):.1f} ps, spread {spread:.1f} ps (limit {TRUNK_SPREAD_PS})")
    else:
        verdicts.missing(f"trunk {stem}", f"{len(arrivals)} of {len(GATES)} gates found")
    for gate in GATES:
        if gate not in found["gate"]:
            verdicts.missing(f"enable {gate} {stem}", "gate not found")
            continue
        _, setup, hold = found["gate"][gate]
        verdicts.item(setup >= 0 and hold >= 0, f"enable {gate} {stem}",
                      f"clock-gating setup {setup:.1f} ps, hold {hold:.1f} ps (at least 0)")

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


def handoff_table(results):
    """The reStructuredText table of trunk arrivals and enable slacks at both corners."""
    columns = [("gate", None, None)] + [(f"{title} {CORNERS[corner]}", corner, index)
                                         for corner in CORNERS for index, title in
                                         ((0, "arrival"), (1, "enable setup"), (2, "enable hold"))]
    lines = [".. Generated by scripts/clock_report.py from the routed design. Rerun it instead of editing.", "",
             "Trunk arrivals and gate enable slack", "====================================", "",
             "Clock arrivals at the CLK pin of each regional gate, midway between the early and late edge, and the",
             "clock-gating setup and hold slack at its ENA pin, in ps. The design is timed flat with extracted",
             "parasitics at SS and FF, with the SRAMs on their typical view derated by 10%.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(title for title, _, _ in columns))
    for gate in GATES:
        cells = [f"``{gate}``"]
        for _, corner, index in columns[1:]:
            values = results.get(corner, {}).get("gate", {}).get(gate)
            cells.append(f"{values[index]:.1f}" if values else "not measured")
        lines.append("   * - " + "\n     - ".join(cells))
    spreads = []
    for corner in CORNERS:
        arrivals = [values[0] for values in results.get(corner, {}).get("gate", {}).values()]
        spreads.append(f"{max(arrivals) - min(arrivals):.1f} ps at {CORNERS[corner]}" if len(arrivals) == len(GATES)
                       else f"not measured at {CORNERS[corner]}")
    lines += ["", f"The spread of the trunk arrivals is {' and '.join(spreads)}, against the specification's 25 ps.", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-dir", default="build/signoff/iecc", help="the top's full sign-off run")
    parser.add_argument("--chan-dir", default="build/signoff/iecc_chan", help="the partition's full sign-off run")
    parser.add_argument("--out", default="build/clock_report")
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
                                 "IECC_CLOCK_SLEW_LIMIT": "" if slew_limit is None else slew_limit}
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
                judge(corner, found, verdicts)

    if slew_limit is None:
        verdicts.lines.append("NOT CHECKED clock-path slew: no SDC in constraints/ sets set_max_transition -clock_path, "
                              "so there is no limit to hold the clock tree to")

    table = folder / "clock_handoff.rst"
    table.write_text(handoff_table(results))
    verdicts.lines.append(f"clock report: {'FAIL' if verdicts.failed else 'PASS'}")
    report = folder / "clock_report.txt"
    report.write_text("\n".join(verdicts.lines) + "\n")
    print("\n".join(verdicts.lines))
    print(f"report: {report}, hand-off table: {table}")
    sys.exit(1 if verdicts.failed else 0)


if __name__ == "__main__":
    main()
