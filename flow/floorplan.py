#!/usr/bin/env python3
"""Outlines and macro plan of both levels, written under build/ (openroad -python for chan)"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

ROW = 0.27
SITE = 0.054

# Partition
# The partition's width follows from its cell area at 62% starting utilization, and its height is
# chosen so that the top comes out twice as wide as it is tall. We keep two rows and ten sites of
# margin inside the partition's edges for pin access.
CHAN_MARGIN_X = 10 * SITE
CHAN_MARGIN_Y = 2 * ROW
START_UTILIZATION = 0.62
SCAN_EXTRA_WIDTH = 5 * SITE
TOP_ASPECT = 2.0
# The outline at RTL freeze (README), which joins the limits. The plan keeps it and gives the
# starting utilization that the synthesized area has in it, with the outline that the area alone
# would give beside it.
FROZEN_CHAN_DIE = (48.168, 275.94)

# Top
# West to east: the west strip, then four groups of partition, macro channel and mirrored partition,
# with plain channels between the groups, and 6.48 um port strips along the north and south edges.
# A macro channel holds one 16.72 um data macro in each half with a 2 um halo on both sides, and a
# strip for its bank's logic and tag macro on the macro's pin side. The strips are sized for the two
# banks' synthesized cells at 55% (the plan's 35 um at the least), and the partition's height is
# first chosen with a channel of 40.5 um, what the first synthesis of the banks needs.
# The two data macros sit 8.64 um apart across mid-height, leaving 4.64 um of rows between their
# halos for the clock trunk and the regional gates beside the partitions' clock pins.
PORT_STRIP = 24 * ROW
TOP_MARGIN = 4 * ROW
WEST_STRIP = 180 * SITE
PLAIN_CHANNEL = 120 * SITE
HALO = 2.0
DATA_MACRO = (16.72, 84.0)
TAG_MACRO = (6.08, 11.2)
MACRO_CHANNEL_MIN = 650 * SITE
MACRO_CHANNEL_ESTIMATE = 750 * SITE
BANK_UTILIZATION = 0.55
MACRO_GAP = 32 * ROW

# Bumps
# Bumps sit on a 40 um grid, VDD and VSS in a checkerboard, so no point of the core is more than
# 40 um from a bump of either rail. Signoff feeds each bump at every M7 strap of its rail that
# crosses the bump's 16 um pad (with 10.8 um between straps of a rail, one or two of them).
BUMP_PITCH = 40.0
BUMP_PAD = 16.0


def snap(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def synthesized_area(odb_path, prefix=""):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    to_um = 1.0 / block.getDbUnitsPerMicron()
    area = 0.0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.getName().startswith(prefix):
            continue
        area += master.getWidth() * to_um * master.getHeight() * to_um
        # Scan replacement swaps each DFFHQNx<n> for the SDFHx<n> of the same drive, five sites wider.
        if master.getName().startswith("DFFHQN"):
            area += SCAN_EXTRA_WIDTH * master.getHeight() * to_um
        cells += 1
    return area, cells


def top_width(chan_width, macro_channel):
    return WEST_STRIP + 4 * (2 * chan_width + macro_channel) + 3 * PLAIN_CHANNEL + TOP_MARGIN


def chan_plan(area):
    # Smallest whole number of rows for which the top is no more than twice as wide as it is tall
    rows = int((2 * (DATA_MACRO[1] + 2 * HALO) + MACRO_GAP) / ROW)
    while True:
        die_height = rows * ROW
        core_height = die_height - 2 * CHAN_MARGIN_Y
        core_width = snap_up(area / (START_UTILIZATION * core_height), SITE)
        die_width = core_width + 2 * CHAN_MARGIN_X
        if top_width(die_width, MACRO_CHANNEL_ESTIMATE) <= TOP_ASPECT * (die_height + 2 * PORT_STRIP):
            break
        rows += 1
    sized_die = [round(die_width, 4), round(die_height, 4)]
    die_width, die_height = FROZEN_CHAN_DIE
    core_height = die_height - 2 * CHAN_MARGIN_Y
    core_width = round(die_width - 2 * CHAN_MARGIN_X, 4)
    return {
        "cell_area_um2": round(area, 2),
        "sized_die": sized_die,
        "die": [0, 0, round(die_width, 4), round(die_height, 4)],
        "core": [CHAN_MARGIN_X, CHAN_MARGIN_Y, round(CHAN_MARGIN_X + core_width, 4),
                 round(die_height - CHAN_MARGIN_Y, 4)],
        "utilization": round(area / (core_width * core_height), 4),
        "top_estimate": [round(top_width(die_width, MACRO_CHANNEL_ESTIMATE), 2),
                         round(die_height + 2 * PORT_STRIP, 2)],
    }


def lef_size(lef_path, macro):
    text = Path(lef_path).read_text()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not found:
        sys.exit(f"floorplan.py: no SIZE for {macro} in {lef_path}")
    return float(found.group(1)), float(found.group(2))


def macro_channel_width(bank_area, die_height):
    rows_height = die_height - 2 * TOP_MARGIN
    macros = 2 * ((DATA_MACRO[0] + 2 * HALO) * (DATA_MACRO[1] + 2 * HALO)
                  + (TAG_MACRO[0] + 2 * HALO) * (TAG_MACRO[1] + 2 * HALO))
    needed = (2 * bank_area / BANK_UTILIZATION + macros) / rows_height
    return max(MACRO_CHANNEL_MIN, snap_up(needed, SITE))


def top_plan(chan_width, chan_height, bank_area):
    die_height = round(chan_height + 2 * PORT_STRIP, 4)
    macro_channel = macro_channel_width(bank_area, die_height)
    chan_y = PORT_STRIP
    mid_height = die_height / 2
    north_bottom = snap(mid_height + MACRO_GAP / 2, ROW)
    south_bottom = snap(mid_height - MACRO_GAP / 2 - DATA_MACRO[1], ROW)
    group_width = 2 * chan_width + macro_channel
    partitions = []
    macros = []
    for group in range(4):
        group_x = WEST_STRIP + group * (group_width + PLAIN_CHANNEL)
        channel_x = group_x + chan_width
        even, odd = 2 * group, 2 * group + 1
        partitions.append({"instance": f"u_chan{even}", "x": group_x, "y": chan_y, "orient": "R0"})
        partitions.append({"instance": f"u_chan{odd}", "x": channel_x + macro_channel, "y": chan_y,
                           "orient": "MY"})

        # Bank 2k: data macro at the east side of the north half, pins west toward partition 2k, with
        # its tag macro just west of it at the bottom of the half, next to mid-height.
        data_x = channel_x + macro_channel - HALO - DATA_MACRO[0]
        macros.append({"instance": f"u_bank{even}/u_data_ram/u_ram", "x": data_x, "y": north_bottom,
                       "orient": "R0"})
        macros.append({"instance": f"u_bank{even}/u_tag_ram/u_ram", "x": data_x - HALO - TAG_MACRO[0],
                       "y": north_bottom, "orient": "R0"})

        # Bank 2k+1: mirrored, data macro at the west side of the south half with pins east toward
        # partition 2k+1, tag macro east of it at the top of the half.
        data_x = channel_x + HALO
        macros.append({"instance": f"u_bank{odd}/u_data_ram/u_ram", "x": data_x, "y": south_bottom,
                       "orient": "MY"})
        macros.append({"instance": f"u_bank{odd}/u_tag_ram/u_ram", "x": data_x + DATA_MACRO[0] + HALO,
                       "y": south_bottom + DATA_MACRO[1] - TAG_MACRO[1], "orient": "MY"})

    die_width = snap_up(partitions[-1]["x"] + chan_width + TOP_MARGIN, SITE)
    return {
        "die": [0, 0, die_width, die_height],
        "core": [TOP_MARGIN, TOP_MARGIN, round(die_width - TOP_MARGIN, 4), round(die_height - TOP_MARGIN, 4)],
        "mid_height": mid_height,
        "bank_cell_area_um2": round(bank_area, 1),
        "macro_channel": macro_channel,
        "halo": HALO,
        "partitions": [{**p, "x": round(p["x"], 4), "y": round(p["y"], 4)} for p in partitions],
        "macros": [{**m, "x": round(m["x"], 4), "y": round(m["y"], 4)} for m in macros],
    }


def bump_sources(odb_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    lx, ly, ux, uy = core.xMin() / um, core.yMin() / um, core.xMax() / um, core.yMax() / um
    columns = int((ux - lx) // BUMP_PITCH)
    rows = int((uy - ly) // BUMP_PITCH)
    x0 = lx + ((ux - lx) - (columns - 1) * BUMP_PITCH) / 2
    y0 = ly + ((uy - ly) - (rows - 1) * BUMP_PITCH) / 2
    straps = {}
    for net in ("VDD", "VSS"):
        straps[net] = [(w.xMin() / um, w.xMax() / um, w.yMin() / um, w.yMax() / um)
                       for swire in block.findNet(net).getSWires() for w in swire.getWires()
                       if not w.isVia() and w.getTechLayer().getName() == "M7"]
    sources = {"VDD": [], "VSS": []}
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bump_x = x0 + column * BUMP_PITCH
            bump_y = y0 + row * BUMP_PITCH
            for sx0, sx1, sy0, sy1 in straps[net]:
                centre = (sx0 + sx1) / 2
                if abs(centre - bump_x) <= BUMP_PAD / 2 and sy0 <= bump_y <= sy1:
                    sources[net].append(["M7", round(centre, 3), round(bump_y, 3)])
    for net, points in sources.items():
        if not points:
            sys.exit(f"floorplan.py: no M7 strap of {net} under any bump")
    return sources


def write_make(path, plan):
    die = " ".join(f"{v:g}" for v in plan["die"])
    core = " ".join(f"{v:g}" for v in plan["core"])
    path.write_text(
        "# Generated by flow/floorplan.py; do not edit.\n"
        f"export DIE_AREA  = {die}\n"
        f"export CORE_AREA = {core}\n")


def write_tcl(path, plan):
    lines = ["# Generated by flow/floorplan.py; do not edit."]
    for key in ("partitions", "macros"):
        entries = " ".join(f"{{{e['instance']} {e['x']:g} {e['y']:g} {e['orient']}}}" for e in plan[key])
        lines.append(f"set plan_{key} {{{entries}}}")
    lines.append(f"set plan_halo {plan['halo']:g}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="level", required=True)
    chan = sub.add_parser("chan")
    chan.add_argument("--synth-odb", required=True)
    chan.add_argument("--out", required=True, help="folder for floorplan.mk and floorplan.json")
    top = sub.add_parser("top")
    top.add_argument("--synth-odb", required=True)
    top.add_argument("--chan-lef", required=True)
    top.add_argument("--out", required=True)
    sources = sub.add_parser("sources")
    sources.add_argument("--odb", required=True, help="the top's floorplan, with its grid")
    sources.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.level == "sources":
        found = bump_sources(args.odb)
        (out / "power_sources.json").write_text(json.dumps(found, indent=1) + "\n")
        print({net: len(points) for net, points in found.items()}, "feed points")
        return
    if args.level == "chan":
        area, cells = synthesized_area(args.synth_odb)
        plan = chan_plan(area)
        plan["cells"] = cells
    else:
        width, height = lef_size(args.chan_lef, "iecc_chan")
        bank_area, _ = synthesized_area(args.synth_odb, "u_bank")
        plan = top_plan(width, height, bank_area / 8)
        plan["chan_size"] = [width, height]
        write_tcl(out / "plan.tcl", plan)
    write_make(out / "floorplan.mk", plan)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    print(json.dumps(plan, indent=1))


if __name__ == "__main__":
    main()
