#!/usr/bin/env python3
"""Holds a level's hand-off views to its routed layout: LEF pins to the GDS, Liberty arcs to the routed timing."""

import argparse
import fnmatch
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

try:
    import klayout.db as kdb
except ImportError:
    print(f"FAIL check_views: no module klayout in {sys.executable}")
    sys.exit(1)

from flat_timing import FLAVOURS, KIT_DATES, KIT_LIBS, KIT_PARTS, ROOT

CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}
LAYER_MAP = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout/asap7.lyt"
# LEF coordinates are in nm (DATABASE MICRONS 1000); a pin matches its GDS shape within this.
PIN_TOLERANCE_NM = 1
# Setup and hold constraints are the routed timing itself, under the same conditions. A clock-to-output
# table is read between the loads it was timed at, so it gets a little more.
CHECK_TOLERANCE_PS = 1.0
OUTPUT_TOLERANCE_PS = 2.0
# Models that a compared path passes through; figures that rest on the SRAMs' typical view are estimates.
RESTS_ON = {"sram": "SRAM typical view (estimate)", "partition": "partition view"}

failures = []
lines = []


def say(text=""):
    lines.append(text)


def fail(text):
    failures.append(text)
    say(f"  FAIL {text}")


# LEF

def read_lef(path, macro):
    """SIZE, pins {name: [use, direction, [(layer, rect)]]} and obstructions [(layer, rect)], rects in nm."""
    size = None
    pins = {}
    obstructions = []
    inside = False
    pin = None
    in_obs = False
    layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["SIGNAL", None, []]
        elif words[0] == "USE" and pin:
            pins[pin][0] = words[1]
        elif words[0] == "DIRECTION" and pin:
            pins[pin][1] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if not in_obs and pin is None:
                raise ValueError(f"{path} line {number}: a rectangle outside any pin or obstruction")
            rect = tuple(round(float(value) * 1000) for value in words[1:5])
            (obstructions if in_obs else pins[pin][2]).append((layer, rect))
        elif words[0] == "VIA" and (pin or in_obs):
            raise ValueError(f"{path} line {number}: a via in a pin or obstruction, which this check does not read")
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                inside = False
        elif words[0] == "END" and in_obs:
            in_obs = False
    if size is None:
        raise ValueError(f"{path} has no macro {macro} with a SIZE")
    return size, pins, obstructions


# GDS

def layer_numbers():
    """{metal: (drawing, pin, label)} as (layer, datatype) pairs, and the die area's, from the kit's layer map."""
    text = LAYER_MAP.read_text()
    die = re.search(r"'DIEAREA : (\d+)/(\d+)'", text)
    if not die:
        raise ValueError(f"{LAYER_MAP} names no DIEAREA layer")
    found = {}
    for name, suffix, layer, datatype in re.findall(r"'(M\d)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", text):
        found.setdefault(name, {})[suffix or "drawing"] = (int(layer), int(datatype))
    metals = {name: (kinds["drawing"], kinds[".PIN"], kinds[".LABEL"]) for name, kinds in found.items()
              if {"drawing", ".PIN", ".LABEL"} <= set(kinds)}
    return metals, (int(die.group(1)), int(die.group(2)))


def read_gds(path, name, metals, die_pair, region_layer):
    """Die size, pins {name: [(layer, rect)]} from the labelled pin shapes, the limit layer's drawn region and
    each metal's drawn extent, in nm."""
    layout = kdb.Layout()
    layout.read(str(path))
    cell = layout.cell(name)
    if cell is None:
        raise ValueError(f"{path} has no cell {name}")
    nm = layout.dbu * 1000
    die_layer = layout.find_layer(*die_pair)
    if die_layer is None or cell.shapes(die_layer).is_empty():
        raise ValueError(f"{path}: no die area ({die_pair[0]}/{die_pair[1]}) in {name}")
    die = kdb.Region(cell.shapes(die_layer)).bbox()
    size = (round(die.width() * nm), round(die.height() * nm))
    pins = {}
    drawn = {}
    extents = {}
    for metal, (drawing, pin_layer, label_layer) in metals.items():
        shapes = layout.find_layer(*pin_layer)
        labels = layout.find_layer(*label_layer)
        for found in (drawing, pin_layer):
            index = layout.find_layer(*found)
            box = cell.bbox(index) if index is not None else kdb.Box()
            if not box.empty():
                rect = tuple(round(value * nm) for value in (box.left, box.bottom, box.right, box.top))
                old = extents.get(metal, rect)
                extents[metal] = (min(old[0], rect[0]), min(old[1], rect[1]), max(old[2], rect[2]), max(old[3], rect[3]))
        draw = layout.find_layer(*drawing)
        if metal == region_layer and draw is not None:
            drawn[metal] = (kdb.Region(cell.begin_shapes_rec(draw)).merged(), nm)
        if shapes is None or labels is None:
            continue
        boxes = [shape.bbox() for shape in cell.shapes(shapes).each()]
        for text in cell.shapes(labels).each():
            if not text.is_text():
                continue
            point = text.text.trans.disp
            hits = [box for box in boxes if box.contains(kdb.Point(point.x, point.y))]
            if len(hits) != 1:
                raise ValueError(f"{path}: label {text.text.string} on {metal} lies on {len(hits)} pin shapes")
            box = hits[0]
            rect = tuple(round(value * nm) for value in (box.left, box.bottom, box.right, box.top))
            pins.setdefault(text.text.string, []).append((metal, rect))
    return size, pins, drawn, extents


def close(first, second):
    return all(abs(a - b) <= PIN_TOLERANCE_NM for a, b in zip(first, second))


def side(rect, size):
    touched = [name for name, hit in (("W", rect[0] <= 0), ("E", rect[2] >= size[0]),
                                      ("S", rect[1] <= 0), ("N", rect[3] >= size[1])) if hit]
    return touched[0] if len(touched) == 1 else "+".join(touched) or "inside"


def metal_index(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else None


def check_lef(args):
    say(f"LEF against GDS (pins within {PIN_TOLERANCE_NM} nm)")
    metals, die_pair = layer_numbers()
    lef_size, lef_pins, obstructions = read_lef(args.lef, args.level)
    gds_size, gds_pins, drawn, extents = read_gds(args.gds, args.level, metals, die_pair, args.layer_limit)
    if lef_size != gds_size:
        fail(f"LEF size {lef_size} nm against the GDS die {gds_size} nm")
    else:
        say(f"  size {lef_size[0] / 1000:.3f} x {lef_size[1] / 1000:.3f} um, as the GDS die")

    limit = metal_index(args.layer_limit)
    signals = {name: shapes for name, (use, _, shapes) in lef_pins.items() if use not in ("POWER", "GROUND")}
    supplies = {name: shapes for name, (use, _, shapes) in lef_pins.items() if use in ("POWER", "GROUND")}

    # Signal pins, name, layer and rectangle
    gds_pins = {name: shapes for name, shapes in gds_pins.items() if name not in supplies}
    missing = sorted(set(gds_pins) - set(signals))
    extra = sorted(set(signals) - set(gds_pins))
    for name in missing[:5]:
        fail(f"GDS pin {name} is not in the LEF")
    for name in extra[:5]:
        fail(f"LEF pin {name} has no pin shape in the GDS")
    differ = []
    for name in sorted(set(signals) & set(gds_pins)):
        unmatched = [(layer, rect) for layer, rect in signals[name]
                     if not any(layer == other and close(rect, box) for other, box in gds_pins[name])]
        if unmatched or len(signals[name]) != len(gds_pins[name]):
            differ.append((name, unmatched, gds_pins[name]))
    for name, unmatched, found in differ[:5]:
        fail(f"pin {name}: LEF {unmatched or signals[name]} against GDS {found}")
    if len(missing) > 5 or len(extra) > 5 or len(differ) > 5:
        say(f"  ({len(missing)} missing, {len(extra)} extra and {len(differ)} different pins in all)")
    say(f"  signal pins: {len(signals)} in the LEF, {len(gds_pins)} in the GDS, {len(differ)} differ")

    # Sides and layers
    rules = [rule.split("=") for rule in args.sides.split(",")]
    counts = {}
    for name, shapes in sorted(signals.items()):
        for layer, rect in shapes:
            if metal_index(layer) is None or metal_index(layer) > limit:
                fail(f"pin {name} on {layer}, above {args.layer_limit}")
            pattern, wanted = next(rule for rule in rules if fnmatch.fnmatchcase(name, rule[0]))
            found = side(rect, lef_size)
            entry = counts.setdefault((pattern, found), [0, set()])
            entry[0] += 1
            entry[1].add(layer)
            if found != wanted:
                fail(f"pin {name} on the {found} side, not {wanted}")
    for (pattern, found), (count, layers) in counts.items():
        say(f"  {pattern:12} {count:5} on {found} ({', '.join(sorted(layers))})")

    # Supply pins on the routing limit, drawn in the GDS
    for name in ("VDD", "VSS"):
        shapes = supplies.get(name, [])
        if not shapes:
            fail(f"no supply pin {name}")
            continue
        layers = sorted({layer for layer, _ in shapes})
        if layers != [args.layer_limit]:
            fail(f"supply pin {name} on {layers}, not {args.layer_limit} alone")
            continue
        region, nm = drawn[args.layer_limit]
        uncovered = 0
        for _, rect in shapes:
            box = kdb.Box(*(round(value / nm) for value in rect))
            if not (kdb.Region(box) - region).is_empty():
                uncovered += 1
        if uncovered:
            fail(f"{uncovered} of {len(shapes)} {name} rectangles are not drawn on {args.layer_limit} in the GDS")
        else:
            say(f"  supply {name}: {len(shapes)} rectangles on {args.layer_limit}, all drawn in the GDS")

    # Obstructions over every drawn shape up to the limit, and nothing drawn or obstructed above it
    before = len(failures)
    for layer in sorted(metals, key=metal_index):
        extent = extents.get(layer)
        rects = [rect for other, rect in obstructions if other == layer]
        if metal_index(layer) > limit:
            if rects or extent:
                fail(f"{layer} is above {args.layer_limit} but holds obstructions or drawn metal")
            continue
        if extent and not any(rect[0] <= extent[0] and rect[1] <= extent[1] and rect[2] >= extent[2]
                              and rect[3] >= extent[3] for rect in rects):
            fail(f"the obstructions on {layer} do not cover its drawn extent {extent} nm")
    others = sorted({layer for layer, _ in obstructions if metal_index(layer) is None})
    if len(failures) == before:
        say(f"  obstructions cover the drawn metal of M1 to {args.layer_limit}, nothing above"
            + (f" (also on {', '.join(others)})" if others else ""))
    return {name: lef_pins[name][1] for name in signals}


# Liberty

def group(text, start):
    """The text of the group whose opening brace follows start, up to its closing brace."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def numbers(text, key):
    match = re.search(key + r'\s*\(\s*"([^"]*)"\s*\)', text)
    return [float(value) for value in match.group(1).split(",")] if match else None


def read_liberty(path):
    """The text, its nom_voltage and nom_temperature, and every pin's name."""
    text = Path(path).read_text()
    header = {key: float(value) for key, value in re.findall(r"\b(nom_voltage|nom_temperature)\s*:\s*([\d.]+)", text)}
    names = set(re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)', text))
    return text, header, names


def arcs_of(text, pin):
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not match:
        return None
    body = group(text, match.start())
    found = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        block = group(body, timing.start())
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', block)
        kind = re.search(r"timing_type\s*:\s*(\w+)", block)
        tables = {}
        for table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            place = re.search(r"\b" + table + r"\s*\(", block)
            if place:
                inner = group(block, place.start())
                tables[table] = (numbers(inner, "index_1"), numbers(inner, "values"))
        found.append((related.group(1) if related else None, kind.group(1) if kind else "combinational", tables))
    return found


def at_load(table, load):
    index, values = table
    if index is None:
        return values[0]
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[0]


def model_value(arcs, clock, kind, edge, load, transition):
    wanted = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}[kind]
    table = {"setup": f"{edge}_constraint", "hold": f"{edge}_constraint", "clock_to_output": f"cell_{edge}"}[kind]
    point = load if kind == "clock_to_output" else transition
    values = [at_load(tables[table], point) for related, timing, tables in arcs
              if related == clock and timing == wanted and table in tables]
    return max(values) if values else None


def kit_libraries(corner):
    stem = CORNERS[corner]
    files = []
    for flavour in FLAVOURS:
        for part in KIT_PARTS:
            found = sorted(KIT_LIBS.glob(f"asap7sc7p5t_{part}_{flavour}_{stem}_nldm_{KIT_DATES[part]}.lib*"))
            if len(found) != 1:
                raise FileNotFoundError(f"no single {part} {flavour} {stem} library in {KIT_LIBS}")
            files.append(found[0])
    return files


def kit_header(corner):
    """nom_voltage and nom_temperature of the kit's sequential library at this corner."""
    path = next(path for path in kit_libraries(corner) if "_SEQ_" in path.name)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        text = stream.read()
    return {key: float(value) for key, value in re.findall(r"\b(nom_voltage|nom_temperature)\s*:\s*([\d.]+)", text)}


def routed_timing(args, corner, arcs, folder):
    """The routed design's own figures at one corner: {(port, kind, edge): (value, models, start, end)}."""
    extra = [Path(pattern.format(corner=corner)) for pattern in args.liberty]
    for path in extra:
        if not path.is_file():
            raise FileNotFoundError(f"no Liberty file {path}")
    environment = os.environ | {
        "IECC_ROOT": str(ROOT),
        "IECC_LIBERTY": " ".join(str(path) for path in kit_libraries(corner) + extra),
        "IECC_ODB": str(Path(args.odb).resolve()),
        "IECC_SPEF": str(Path(args.spef).resolve()),
        "IECC_SDC": str(Path(args.sdc).resolve()),
        "IECC_LOAD": str(args.load),
        "IECC_TRANSITION": str(args.transition),
        "IECC_ARCS": " ".join(f"{port} {clock}" for port, clock in arcs),
    }
    log = folder / f"{args.level}_{corner}.log"
    folder.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as stream:
        code = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                               str(ROOT / "scripts/check_views.tcl")], stdout=stream, stderr=subprocess.STDOUT,
                              env=environment).returncode
    text = log.read_text(errors="replace")
    problems = []
    if code:
        problems.append(f"openroad ended with code {code}; see {log}")
    if re.search(r"^Error", text, re.M):
        problems.append("the session stopped on an error: " + re.search(r"^Error.*$", text, re.M).group(0))
    lost = re.findall(r"^(?:\[WARNING [A-Z]+-\d+\]|Warning).*(?:not found|\.spef).*$", text, re.M | re.I)
    if lost:
        problems.append(f"{len(lost)} parasitics warnings, first: {lost[0]}")
    if "VIEWS done" not in text:
        problems.append(f"the session did not finish; see {log}")
    figures = {}
    for line in text.splitlines():
        if not line.startswith("VIEWS "):
            continue
        words = line.split()
        if words[1] == "arc" and len(words) == 9:
            figures[(words[2], words[3], words[4])] = (float(words[5]), words[6], words[7], words[8])
        elif words[1] == "srams" and len(words) == 4:
            figures["srams"] = (int(words[2]), int(words[3]))
        elif words[1] == "clock" and len(words) == 4:
            figures[("clock", words[2])] = words[3]
        elif words[1] == "none" and len(words) == 5:
            figures[(words[2], words[3], words[4])] = None
        elif words[1] != "done":
            problems.append(f"unparsed line: {line}")
    return figures, problems


def check_liberty(args, lef_pins):
    say(f"Liberty against the routed database (within {CHECK_TOLERANCE_PS} ps on setup and hold with the "
        f"derates at {args.transition:g} ps of input transition, {OUTPUT_TOLERANCE_PS} ps on clock to output at "
        f"{args.load} fF)")
    arcs = [tuple(item.split(":")) for item in args.arcs]
    say(f"  {'corner':6} {'port':22} {'arc':16} {'edge':4} {'view ps':>9} {'routed ps':>9} {'diff':>6}  rests on")
    table = []
    sram_counts = {}
    for corner in CORNERS:
        path = Path(args.views) / f"{args.level}_{corner}.lib"
        if not path.is_file():
            fail(f"no Liberty view {path}")
            continue
        text, header, names = read_liberty(path)
        kit = kit_header(corner)
        if any(abs(header.get(key, -1) - value) > 1e-6 for key, value in kit.items()):
            fail(f"{path.name}: nom_voltage and nom_temperature {header} are not the {CORNERS[corner]} kit's {kit}")
        supplies = sorted(names & {"VDD", "VSS"})
        if supplies and corner == "slow":
            say(f"  note: {path.name} lists {' and '.join(supplies)} as plain input pins")
        if names - {"VDD", "VSS"} != set(lef_pins):
            fail(f"{path.name}: {len(names - set(lef_pins))} pins not in the LEF, {len(set(lef_pins) - names)} LEF pins missing")
        figures, problems = routed_timing(args, corner, arcs, Path(args.work))
        if "srams" not in figures:
            problems.append("no count of the port paths through the SRAMs")
        else:
            sram_counts[corner] = figures["srams"]
        for problem in problems:
            fail(f"{corner}: {problem}")
        for port, clock in arcs:
            model_arcs = arcs_of(text, port)
            if model_arcs is None:
                fail(f"{path.name} has no pin {port}")
                continue
            kinds = ["clock_to_output"] if lef_pins.get(port) == "OUTPUT" else ["setup", "hold"]
            for kind in kinds:
                for edge in ("rise", "fall"):
                    routed = figures.get((port, kind, edge))
                    model = model_value(model_arcs, figures.get(("clock", clock)), kind, edge, args.load,
                                        args.transition)
                    if routed is None or model is None:
                        fail(f"{corner} {port} {kind} {edge}: view {model}, routed {routed}")
                        continue
                    value, models, start, end = routed
                    tolerance = OUTPUT_TOLERANCE_PS if kind == "clock_to_output" else CHECK_TOLERANCE_PS
                    rests_on = ", ".join(RESTS_ON[name] for name in models.split(",") if name in RESTS_ON)
                    mark = "" if abs(model - value) <= tolerance else "  FAIL"
                    say(f"  {corner:6} {port:22} {kind:16} {edge:4} {model:9.1f} {value:9.1f} {model - value:6.1f}  "
                        f"{rests_on or '-'}{mark}")
                    if mark:
                        failures.append(f"{corner} {port} {kind} {edge}: view {model:.1f} ps, routed {value:.1f} ps")
                    if kind == "clock_to_output":
                        earliest = figures.get((port, "clock_to_output_min", edge))
                        if earliest is not None:
                            table.append(f"  {corner:6} {port:22} {edge:4} view {model:7.1f}  routed min {earliest[0]:7.1f}")
                    say(f"         {start} -> {end}")
    if table:
        say("  The view has one clock-to-output delay per edge, which the next level also uses for hold:")
        lines.extend(table)
    for corner, (srams, paths) in sram_counts.items():
        if srams:
            say(f"  {corner}: {paths} port paths pass through the {srams} SRAMs"
                + ("" if paths else ", so no arc of the view rests on their typical-only model"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="iecc or iecc_chan")
    parser.add_argument("--views", required=True, help="folder with LEVEL.lef, LEVEL.gds and LEVEL_CORNER.lib")
    parser.add_argument("--lef", help="default: VIEWS/LEVEL.lef")
    parser.add_argument("--gds", help="default: VIEWS/LEVEL.gds")
    parser.add_argument("--odb", required=True, help="the routed database the views came from")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the SDC the Liberty views were written from")
    parser.add_argument("--liberty", action="append", default=[],
                        help="more Liberty for the routed timing, {corner} for the corner (repeat)")
    parser.add_argument("--arcs", nargs="+", required=True, help="PORT:CLOCK for each port to compare")
    parser.add_argument("--load", type=float, required=True, help="output load in fF, as the SDC sets it")
    parser.add_argument("--transition", type=float, required=True,
                        help="input transition in ps for the setup and hold checks, one of the tables' points")
    parser.add_argument("--sides", required=True, help="GLOB=SIDE,... for signal pins, first match wins")
    parser.add_argument("--layer-limit", required=True, help="top routing layer, also the supply pins' layer")
    parser.add_argument("--work", default="build/views/check")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.lef = args.lef or f"{args.views}/{args.level}.lef"
    args.gds = args.gds or f"{args.views}/{args.level}.gds"

    say(f"Views of {args.level} ({args.views}) against {args.odb}")
    say()
    try:
        # Every input is looked for first, so that a missing one is named rather than met inside a reader
        # (klayout's stops with a RuntimeError on a missing GDS).
        for path in (args.lef, args.gds, args.odb, args.spef, args.sdc):
            if not Path(path).is_file():
                raise OSError(f"{path} is missing")
        lef_pins = check_lef(args)
        say()
        check_liberty(args, lef_pins)
    except (OSError, ValueError, StopIteration, RuntimeError) as error:
        fail(f"could not run: {error}")
    say()
    say(f"check_views {args.level}: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
