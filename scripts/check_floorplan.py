#!/usr/bin/env python3
"""Holds a placed or final database and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# Outside OpenROAD the script runs itself again under it. An unreadable database stops OpenROAD
# with an abort rather than an exception, so that case is reported here.
try:
    import odb
except ImportError:
    try:
        code = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]).returncode
    except OSError as error:
        print(f"FAIL check_floorplan: openroad could not start: {error}")
        sys.exit(1)
    if code < 0:
        print(f"FAIL check_floorplan: openroad stopped on signal {-code}, most likely on a database it could not read")
    sys.exit(1 if code else 0)

ROOT = Path(__file__).resolve().parent.parent
START_UTILIZATION = (0.61, 0.63)
HALO_UM = (1.5, 2.5)
SCAN_EXTRA_SITES = 5
# Port, repair and hold buffers that a chain link may pass on a final database
CHAIN_BUFFER_DEPTH = 32
CHANNEL_MAX_UM = 10.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_LAYER = {"iecc_chan": "M5", "iecc": "M7"}
# The partition's cache side is its east edge; partition 2k+1 is mirrored so that it faces west.
SIDE_PREFIXES = {
    "iecc_chan": ("east", ("clk", "rst_n", "scan_", "cb_", "cfg_", "err_", "pm_")),
    "iecc": ("west", ("mclk", "pclk", "scan_", "mrst_n", "presetn", "paddr", "psel", "penable", "pwrite",
                      "pwdata", "prdata", "pready", "pslverr")),
}

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def stop(message):
    print(f"FAIL check_floorplan: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except FileNotFoundError:
        stop(f"missing {path}")
    except (OSError, UnicodeDecodeError) as error:
        stop(f"cannot read {path}: {error}")


def load(path):
    path = Path(path)
    if not path.exists():
        stop(f"missing {path}")
    if not path.is_file() or not os.access(path, os.R_OK) or not path.stat().st_size:
        stop(f"cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None:
        stop(f"{path} holds no design")
    return db.getChip().getBlock()


def flow_setting(config, name):
    found = re.search(rf"^export\s+{name}\s*[:?]?=\s*(.*)$", config, re.M)
    return found.group(1).strip() if found else None


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


def edge_of(box, die):
    sides = {
        "north": die.yMax() - box.yMax(),
        "south": box.yMin() - die.yMin(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    return min(sides, key=sides.get)


def expected_edge(level, name):
    if name.startswith("fab_"):
        return "north"
    if name.startswith("ctl_"):
        return "south"
    side, prefixes = SIDE_PREFIXES[level]
    if name.startswith(prefixes):
        return side
    return None


def bus_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def top_channel(name):
    # Top buses carry channel c in slice c: 40 bits of address, 128 of data, 16 of strobes.
    widths = {"addr": 40, "wdata": 128, "rdata": 128, "wstrb": 16, "status": 2}
    field = name.split("[")[0].rsplit("_", 1)[-1]
    return bus_index(name) // widths.get(field, 1)


def check_utilization(block, synth_block, um):
    # Scan replacement makes each DFFHQNx<n> five sites wider, and the floorplan counts that area.
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               + (SCAN_EXTRA_SITES * 54 * inst.getMaster().getHeight()
                  if inst.getMaster().getName().startswith("DFFHQN") else 0)
               for inst in synth_block.getInsts() if not inst.getMaster().isBlock())
    core = block.getCoreArea()
    macros = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts() if inst.getMaster().isBlock())
    utilization = area / (core.dx() * core.dy() - macros)
    lo, hi = START_UTILIZATION
    report(lo <= utilization <= hi, "utilization",
           f"{area / um / um:.0f} um2 of synthesized cells with their scan flops in {core.dx() / um:.2f} x {core.dy() / um:.2f} um"
           f" of core is {100 * utilization:.1f}% (target 62%)")


def check_pins(level, block, um, partitions):
    die = block.getDieArea()
    wrong_side = []
    wrong_layer = []
    unplaced = []
    off_channel = []
    layers = {"north": set(), "south": set(), "east": set(), "west": set()}
    top = layer_index(TOP_LAYER[level])
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = pin_boxes(bterm)
        if not boxes:
            unplaced.append(name)
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            if level == "iecc_chan" and any(box.getTechLayer().getName() != "M5" for box in boxes):
                wrong_layer.append(name)
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if layer_index(layer) > top:
            wrong_layer.append(f"{name} on {layer}")
        side = edge_of(box, die)
        if side in layers:
            layers[side].add(layer)
        expected = expected_edge(level, name)
        if expected is None or side != expected:
            wrong_side.append(f"{name} on {side}")
            continue
        if level == "iecc" and expected in ("north", "south") and partitions:
            lx, ux = partitions[top_channel(name)]
            centre = (box.xMin() + box.xMax()) // 2
            if not lx <= centre <= ux:
                off_channel.append(name)
    report(not unplaced, "pins placed", f"{len(unplaced)} unplaced {unplaced[:5]}")
    report(not wrong_side, "pin sides",
           f"{len(wrong_side)} off their edge {wrong_side[:5]} (fabric north, controller south, "
           f"{'clock and cache side east' if level == 'iecc_chan' else 'clock, reset, scan and APB west'})")
    report(not wrong_layer, "pin layers", f"{len(wrong_layer)} above {TOP_LAYER[level]} or supply off M5 "
           f"{wrong_layer[:5]}")
    vertical = {"M3", "M5", "M7"}
    report(layers["north"] | layers["south"] <= vertical and not (layers["east"] | layers["west"]) & vertical,
           "pin layer directions", f"north {sorted(layers['north'])}, south {sorted(layers['south'])}, "
           f"east {sorted(layers['east'])}, west {sorted(layers['west'])}")
    if level == "iecc":
        report(not off_channel, "channel pins over their partition",
               f"{len(off_channel)} fabric or controller pins outside their partition's span {off_channel[:5]}")
    clock = block.findBTerm("clk" if level == "iecc_chan" else "mclk")
    if clock is not None and pin_boxes(clock):
        box = pin_boxes(clock)[0]
        offset = abs((box.yMin() + box.yMax()) / 2 - (die.yMin() + die.yMax()) / 2) / um
        report(offset <= 2.0, "clock pin at mid-height", f"{offset:.2f} um from mid-height")
    else:
        report(False, "clock pin at mid-height", "no clock pin")


def check_supply_layers(level, block, config):
    top = TOP_LAYER[level]
    setting = flow_setting(config, "MAX_ROUTING_LAYER")
    report(setting == top, "routing layers", f"MAX_ROUTING_LAYER is {setting}, the target is {top}")
    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer().getName() if not wire.isVia() else None
                if layer and layer_index(layer) > layer_index(top):
                    above.add(layer)
    report(not above, "grid layers", f"supply wires above {top}: {sorted(above) or 'none'}")


def wire_layers(decoder, wire):
    layers = set()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer().getName())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer().getName())
        opcode = decoder.next()
    return layers


def check_signal_layers(level, block):
    # A placed database has no signal routes, so only the flow's setting above holds it there.
    top = layer_index(TOP_LAYER[level])
    decoder = odb.dbWireDecoder()
    routed = 0
    used = set()
    above = []
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        routed += 1
        layers = wire_layers(decoder, wire)
        used |= layers
        if any(layer_index(layer) > top for layer in layers):
            above.append(net.getName())
    if not routed:
        print("NOT CHECKED signal routes: no routed net in this database yet")
        return
    report(not above, "signal routes",
           f"{routed} routed nets on {', '.join(sorted(used, key=layer_index))}, {len(above)} above "
           f"{TOP_LAYER[level]} {above[:5]}")


def check_partitions(block, um):
    die = block.getDieArea()
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "iecc_chan"),
                        key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in partitions]
    report(names == [f"u_chan{c}" for c in range(8)], "partition order", f"west to east {names}")
    spans = {}
    for inst in partitions:
        channel = int(re.sub(r"\D", "", inst.getName()) or 0)
        spans[channel] = (inst.getBBox().xMin(), inst.getBBox().xMax())
        expected = "MY" if channel % 2 else "R0"
        report(inst.getOrient() == expected, f"{inst.getName()} orientation",
               f"{inst.getOrient()} (expected {expected})")
    if len(partitions) == 8:
        west = (partitions[0].getBBox().xMin() - die.xMin()) / um
        report(west <= CHANNEL_MAX_UM, "west strip", f"{west:.2f} um")
        for group in range(3):
            gap = (partitions[2 * group + 2].getBBox().xMin() - partitions[2 * group + 1].getBBox().xMax()) / um
            report(gap <= CHANNEL_MAX_UM, f"plain channel {group}", f"{gap:.2f} um")
    return spans


def check_macros(block, um, spans):
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    rams = [inst for inst in block.getInsts()
            if inst.getMaster().isBlock() and inst.getMaster().getName().startswith("fakeram")]
    report(len(rams) == 16, "SRAM count", f"{len(rams)} (expected 16)")
    for inst in rams:
        name = inst.getName()
        bank = int(re.search(r"u_bank(\d+)", name).group(1))
        halo = inst.getHalo()
        if halo is None:
            report(False, f"{name} halo", "no halo")
        else:
            widths = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()]
            report(all(HALO_UM[0] * um <= w <= HALO_UM[1] * um for w in widths), f"{name} halo",
                   "/".join(f"{w / um:.2f}" for w in widths) + " um")
        box = inst.getBBox()
        pins = [iterm.getBBox() for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
        pins_x = sum((p.xMin() + p.xMax()) / 2 for p in pins) / len(pins)
        facing = "west" if pins_x < (box.xMin() + box.xMax()) / 2 else "east"
        expected = "east" if bank % 2 else "west"
        orient = "MY" if bank % 2 else "R0"
        half = "south" if bank % 2 else "north"
        in_half = box.yMax() <= middle if bank % 2 else box.yMin() >= middle
        report(facing == expected and inst.getOrient() == orient and in_half, f"{name} placement",
               f"{inst.getOrient()}, pins face {facing}, {'in' if in_half else 'outside'} the {half} half "
               f"(expected {orient}, pins {expected})")
        left, right = spans.get(bank & ~1, (0, 0))[1], spans.get(bank | 1, (0, 0))[0]
        report(left <= box.xMin() and box.xMax() <= right, f"{name} in its macro channel",
               f"x {box.xMin() / um:.2f} to {box.xMax() / um:.2f} um, channel {left / um:.2f} to {right / um:.2f}")

    # No standard cell inside a keep-out
    # Globally placed cells are not yet on rows, so a cell counts as inside when its centre is.
    keepouts = []
    for inst in rams:
        box = inst.getBBox()
        halo = inst.getHalo()
        grow = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()] if halo else [0, 0, 0, 0]
        keepouts.append((box.xMin() - grow[0], box.yMin() - grow[1], box.xMax() + grow[2], box.yMax() + grow[3]))
    bodies = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in (inst.getBBox() for inst in rams)]
    intruders = []
    over = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        x = (cell.xMin() + cell.xMax()) // 2
        y = (cell.yMin() + cell.yMax()) // 2
        for keepout, body in zip(keepouts, bodies):
            lx, ly, ux, uy = keepout
            if lx < x < ux and ly < y < uy:
                intruders.append(inst.getName())
                over += body[0] < x < body[2] and body[1] < y < body[3]
                break
    report(not intruders, "macro keep-outs",
           f"{len(intruders)} cells inside a halo, {over} of them over the SRAM itself {intruders[:5]}")


def single_stage(inst):
    """A buffer or inverter: one signal input and one driven output"""
    if inst.getMaster().isBlock():
        return None
    inputs = [t for t in inst.getITerms() if t.isInputSignal()]
    outputs = [t for t in inst.getITerms() if t.isOutputSignal() and t.getNet()]
    return outputs[0].getNet() if len(inputs) == 1 and len(outputs) == 1 else None


def chain_step(net, seen, scan_out):
    """Next chain element after a net: a scan flop's SI, a lockup latch, a partition's scan pin or the
    chain's own scan_out port, looking through port, repair and hold buffers on the way."""
    front = [net]
    visited = {net.getId()}
    for _ in range(CHAIN_BUFFER_DEPTH + 1):
        for current in front:
            if any(bterm.getName() == scan_out for bterm in current.getBTerms()):
                return "port", None, None
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if inst.getName() in seen:
                    continue
                if master.startswith("SDF") and pin == "SI":
                    return "flop", inst, None
                if master.startswith("DLL") and pin == "D":
                    return "lockup", inst, None
                if master == "iecc_chan" and pin.startswith("scan_in"):
                    return "partition", inst, pin.replace("scan_in", "scan_out")
        following = []
        for current in front:
            for iterm in current.getITerms():
                if not iterm.isInputSignal() or iterm.getInst().getName() in seen:
                    continue
                driven = single_stage(iterm.getInst())
                if driven is not None and driven.getId() not in visited:
                    visited.add(driven.getId())
                    following.append(driven)
        if not following:
            break
        front = following
    return None


def check_chains(level, block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    if not flops:
        print(f"NOT CHECKED scan chains: no scan flops in this database yet")
        return
    # At the top, chains 4c to 4c+3 pass through partition c alone and chains 32 to 35 are the top's own.
    chains = range(4) if level == "iecc_chan" else range(36)
    seen = set()
    broken = []
    misrouted = []
    for chain in chains:
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        if net is None:
            broken.append(f"chain {chain} has no scan_in net")
            continue
        length = 0
        lockups = 0
        partitions = []
        while True:
            step = chain_step(net, seen, f"scan_out[{chain}]")
            if step is None:
                broken.append(f"chain {chain} stops at net {net.getName()}")
                break
            kind, inst, far_pin = step
            if kind == "port":
                break
            if kind == "partition":
                partitions.append(f"{inst.getName()}/{far_pin}")
                net = inst.findITerm(far_pin).getNet()
                if net is None:
                    broken.append(f"chain {chain}: {inst.getName()}/{far_pin} is not connected")
                    break
                continue
            seen.add(inst.getName())
            if kind == "flop":
                length += 1
            else:
                lockups += 1
            outputs = [t for t in inst.getITerms() if t.isOutputSignal() and t.getNet()]
            if not outputs:
                broken.append(f"chain {chain}: {inst.getName()} drives nothing")
                break
            net = outputs[0].getNet()
        if level == "iecc":
            expected = [f"u_chan{chain // 4}/scan_out[{chain % 4}]"] if chain < 32 else []
            if partitions != expected:
                misrouted.append(f"chain {chain} through {partitions or 'no partition'}")
        through = f", through {', '.join(partitions)}" if partitions else ""
        print(f"  chain {chain}: {length} flops, {lockups} lockup latches{through}")
    missing = [inst.getName() for inst in flops if inst.getName() not in seen]
    report(not broken and not missing, "scan chains",
           f"{len(flops)} scan flops, {len(missing)} on no chain {missing[:3]}, {len(broken)} broken {broken[:3]}")
    if level == "iecc":
        report(not misrouted, "partition chains",
               f"{len(misrouted)} of 36 chains not through their own partition pin {misrouted[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["iecc_chan", "iecc"], required=True)
    parser.add_argument("--odb", required=True, help="placed or final database")
    parser.add_argument("--synth-odb", help="synthesized database (default: synth.odb beside --odb)")
    parser.add_argument("--config", help="the level's config.mk (default: flow/LEVEL/config.mk)")
    args = parser.parse_args()

    config = read_text(args.config or ROOT / "flow" / args.level / "config.mk")
    block = load(args.odb)
    um = block.getDbUnitsPerMicron()
    print(f"check_floorplan {args.level}: {args.odb}")

    spans = {}
    if args.level == "iecc_chan":
        synth = load(args.synth_odb or Path(args.odb).with_name("synth.odb"))
        check_utilization(block, synth, um)
        report(not any(inst.getMaster().isBlock() for inst in block.getInsts()), "no macros",
               "the partition holds standard cells only")
    else:
        spans = check_partitions(block, um)
        check_macros(block, um, spans)
        halo = (flow_setting(config, "MACRO_ROWS_HALO_X"), flow_setting(config, "MACRO_ROWS_HALO_Y"))
        report(all(h is not None and HALO_UM[0] <= float(h) <= HALO_UM[1] for h in halo), "row halo setting",
               f"MACRO_ROWS_HALO_X/Y {halo[0]} {halo[1]} um")
    check_pins(args.level, block, um, spans)
    check_supply_layers(args.level, block, config)
    check_signal_layers(args.level, block)
    check_chains(args.level, block)

    print(f"check_floorplan {args.level}: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
