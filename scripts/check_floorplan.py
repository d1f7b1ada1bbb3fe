#!/usr/bin/env python3
# Run under OpenROAD's Python: openroad -exit -no_init -python scripts/check_floorplan.py --floorplan F --placed P --config C [--clock-tree D]

import argparse
import os
import re
import sys

import odb

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
LOWER_ROW = ["u_hist_i0", "u_hist_i1", "u_hist_q0", "u_hist_q1"]
UPPER_ROW = ["u_est0", "u_est1", "u_coef0", "u_coef1"]
ORIENT = {"u_coef0": "MX", "u_coef1": "MX"}
GAP_UM = 60.0
UTILIZATION_PCT = (44.0, 48.0)
MOD_CLK_OFFSET_UM = 20.0
# Global placement only lowers the density target under a soft blockage, so a few cells
# straddle its edges. More than this many means the channel is being filled.
CHANNEL_CELLS_MOST = 20
DRIVER_DISTANCE_UM = 30.0
CHAINS = 8
CANCEL_DISTANCE_UM = 20.0
CHAIN_MOST = 1600
GATE_SPAN_MOST_UM = 700.0
FIRST_STAGE = re.compile(r"(^|[./])stage1(\$.*)?$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]


def wrapper(inst):
    return re.split(r"[./]", inst.getName())[0]


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def check_outline(block):
    die = block.getDieArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    ratio = width / height
    if width < height or ratio > 1.5:
        fail(f"outline {width:.1f} x {height:.1f} um is not landscape within 1.5:1 ({ratio:.3f})")
    else:
        passed(f"outline {width:.1f} x {height:.1f} um, {ratio:.3f}:1")


def check_utilization(block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        used += master.getWidth() * master.getHeight()
    percent = 100.0 * used / core_area
    low, high = UTILIZATION_PCT
    if not low <= percent <= high:
        fail(f"utilization at the floorplan {percent:.1f}%, expected {low} to {high}%")
    else:
        passed(f"utilization at the floorplan {percent:.1f}%")


def check_macros(block, tech):
    before = len(failures)
    placed = {wrapper(inst): inst for inst in macros(block)}
    expected = LOWER_ROW + UPPER_ROW
    if sorted(placed) != sorted(expected):
        fail(f"SRAMs found under {sorted(placed)}, expected {sorted(expected)}")
        return
    core = block.getCoreArea()
    grid = tech.getManufacturingGrid()
    for name, inst in placed.items():
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name} placement status {inst.getPlacementStatus()}")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            fail(f"{name} lies outside the core")
        if box.xMin() % grid or box.yMin() % grid:
            fail(f"{name} is off the manufacturing grid")
        for other_name, other in placed.items():
            if other_name < name and overlap(box, other.getBBox()):
                fail(f"{name} overlaps {other_name}")
        orient = ORIENT.get(name, "R0")
        if inst.getOrient() != orient:
            fail(f"{name} orientation {inst.getOrient()}, expected {orient}")
        top = microns(block, box.yMax())
        if abs((top - 0.8) / 6.9 - round((top - 0.8) / 6.9)) > 1e-3:
            fail(f"{name} top edge {top:.3f} um is not 0.8 um above a multiple of 6.9 um")
    for row in (LOWER_ROW, UPPER_ROW):
        boxes = [placed[name].getBBox() for name in row]
        if len({box.yMin() for box in boxes}) != 1:
            fail(f"row {row} is not level")
        for left, right, left_name, right_name in zip(boxes, boxes[1:], row, row[1:]):
            gap = microns(block, right.xMin() - left.xMax())
            if abs(gap - GAP_UM) > 1.0:
                fail(f"{left_name} to {right_name} gap {gap:.2f} um, expected {GAP_UM}")
    if placed[LOWER_ROW[0]].getBBox().yMin() >= placed[UPPER_ROW[0]].getBBox().yMin():
        fail("history SRAMs are not in the lower row")
    if len(failures) == before:
        passed("eight SRAMs in two rows of four, 60 um apart, orientations and grid as planned")


def check_keepouts(block, config, legal):
    dbu = block.getDbUnitsPerMicron()
    halo_x = int(float(config["MACRO_HALO_X"]) * dbu)
    halo_y = int(float(config["MACRO_HALO_Y"]) * dbu)
    keepouts = []
    for inst in macros(block):
        box = inst.getBBox()
        keepouts.append((inst.getName(), odb.Rect(box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)))

    # rows are cut at every keep-out, so legalization keeps cells out of it
    crossing = []
    for row in block.getRows():
        box = row.getBBox()
        for name, zone in keepouts:
            if overlap(box, zone):
                crossing.append(f"{row.getName()} into {name}")
    for message in crossing[:5]:
        fail(f"row {message} keep-out")

    soft = []
    for blockage in block.getBlockages():
        if blockage.isSoft():
            box = blockage.getBBox()
            soft.append(odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not soft:
        fail("no soft blockage over the channels between SRAMs")

    # taps and buffers may stand under a soft blockage, and no cell in a keep-out once legalized
    intruders = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        center_x, center_y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        inside = lambda zone: zone.xMin() < center_x < zone.xMax() and zone.yMin() < center_y < zone.yMax()
        if legal:
            for name, zone in keepouts:
                if inside(zone):
                    intruders.setdefault(f"{name} keep-out", []).append(inst.getName())
        if master.getType() != "CORE_WELLTAP" and not re.search(r"__(clk)?(buf|inv|dly)", master.getName()):
            if any(inside(zone) for zone in soft):
                intruders.setdefault("channel blockages", []).append(inst.getName())
    channel = intruders.pop("channel blockages", [])
    if len(channel) > CHANNEL_CELLS_MOST:
        fail(f"{len(channel)} logic cells inside the channel blockages (at most {CHANNEL_CELLS_MOST}), first {channel[0]}")
    for label, names in sorted(intruders.items()):
        fail(f"{len(names)} cells inside {label}, first {names[0]}")
    if not crossing and not intruders and soft and len(channel) <= CHANNEL_CELLS_MOST:
        judged = "rows and cells" if legal else "rows"
        passed(f"macro keep-outs clear ({judged}), {len(channel)} logic cells in the {len(soft)} channel blockages")


def check_sram_drivers(block):
    far = []
    count = 0
    for inst in macros(block):
        for iterm in inst.getITerms():
            if not re.match(r"(addr0|addr1|wmask0)\[", iterm.getMTerm().getName()) or iterm.getNet() is None:
                continue
            source = driver(iterm.getNet())
            if source is None:
                far.append(f"{inst.getName()}/{iterm.getMTerm().getName()} (no driver)")
                continue
            pin, cell = iterm.getBBox(), source.getInst().getBBox()
            distance = microns(block, abs(pin.xMin() + pin.xMax() - cell.xMin() - cell.xMax()) / 2
                               + abs(pin.yMin() + pin.yMax() - cell.yMin() - cell.yMax()) / 2)
            count += 1
            if distance > DRIVER_DISTANCE_UM:
                far.append(f"{inst.getName()}/{iterm.getMTerm().getName()} {distance:.1f} um")
    if far:
        fail(f"{len(far)} SRAM address or mask pins driven from over {DRIVER_DISTANCE_UM} um, first {far[0]}")
    else:
        passed(f"{count} SRAM address and mask pins driven from within {DRIVER_DISTANCE_UM} um")


def check_supplies(block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getName() != ("VPWR" if kind == "POWER" else "VGND"):
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    if loose:
        fail(f"{len(loose)} supply pins not on VPWR or VGND, first {loose[0]}")
    else:
        passed("every supply pin on VPWR or VGND")


def pin_side(block, bterm):
    die = block.getDieArea()
    sides = set()
    layers = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layers.add(box.getTechLayer().getName())
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
            if box.yMax() >= die.yMax():
                sides.add("north")
            if box.yMin() <= die.yMin():
                sides.add("south")
    return sides, layers


def check_pins(block, config):
    die = block.getDieArea()
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        sides, layers = pin_side(block, bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            if layers != {"met5"}:
                wrong.append(f"{name} supply pins on {sorted(layers)}, expected met5")
            continue
        if name.startswith("mod_"):
            expected = ({"west"}, {"met3"})
        elif name.startswith("bb_"):
            expected = ({"east"}, {"met3"})
        else:
            expected = ({"north"}, {"met2"})
        if (sides, layers) != expected:
            wrong.append(f"{name} on {sorted(sides) or 'no edge'} {sorted(layers)}, expected {sorted(expected[0])} {sorted(expected[1])}")
    mod_clk = block.findBTerm("mod_clk")
    if mod_clk:
        box = mod_clk.getBBox()
        offset = microns(block, abs((box.yMin() + box.yMax()) / 2 - (die.yMin() + die.yMax()) / 2))
        if offset > MOD_CLK_OFFSET_UM:
            wrong.append(f"mod_clk {offset:.1f} um from the middle of the west edge")
    for message in wrong:
        fail(message)
    if not wrong:
        passed("pins on their edges and layers, mod_clk at the middle of the west edge, none on the south edge")


def check_layers(block, config):
    if config.get("MIN_ROUTING_LAYER") != "met1" or config.get("MAX_ROUTING_LAYER") != "met4":
        fail(f"routing layers {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}, expected met1 to met4")
        return
    above = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "met5":
                    above.append(net.getName())
    if above:
        fail(f"{len(above)} signal nets on met5, first {above[0]}")
    else:
        passed("signals limited to met1 to met4, met5 left to the supply straps")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    while True:
        net = iterm.getNet()
        if net is None:
            return None
        source = driver(net)
        if source is None:
            ports = list(net.getBTerms())
            return ports[0].getName() if ports else None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if re.search(r"__mux2_", master):
            iterm = inst.findITerm("A0")
        elif re.search(r"__s?dlclkp_", master):
            iterm = inst.findITerm("CLK")
        elif re.search(r"__(clk)?(buf|inv|dly)", master):
            iterm = inst.findITerm("A")
        else:
            return None


def reached(net, pin="SCD", depth=8):
    """Inputs of one name and the ports that a net reaches, through the buffers and inverters that repair adds."""
    loads, ports = [], {port.getName() for port in net.getBTerms()}
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if iterm.getMTerm().getName() == pin:
            loads.append(iterm)
        elif depth and re.search(r"__(clk)?(buf|inv|dly)", master):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    more_loads, more_ports = reached(output.getNet(), pin, depth - 1)
                    loads += more_loads
                    ports |= more_ports
    return loads, ports


def check_scan(block):
    flops = []
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if re.match(r"sky130_fd_sc_hd__se?df", master):
            flops.append(inst)
        elif re.match(r"sky130_fd_sc_hd__e?df", master):
            plain.append(inst.getName())
    if plain:
        fail(f"{len(plain)} flops without scan, first {plain[0]}")
    seen = set()
    for index in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            fail(f"chain {index}: no scan_in or scan_out port")
            continue
        net = scan_in.getNet()
        chain = []
        while True:
            loads, ports = reached(net)
            if f"scan_out[{index}]" in ports:
                break
            if len(loads) != 1:
                fail(f"chain {index}: {len(loads)} scan inputs reached from net {net.getName()} after {len(chain)} flops")
                chain = None
                break
            inst = loads[0].getInst()
            if inst.getName() in seen:
                fail(f"chain {index}: {inst.getName()} already in a chain")
                chain = None
                break
            seen.add(inst.getName())
            chain.append(inst)
            net = inst.findITerm("Q").getNet()
            if net is None:
                fail(f"chain {index}: {inst.getName()} has no output net")
                chain = None
                break
        if chain is None:
            continue
        if not chain:
            fail(f"chain {index}: scan_in reaches scan_out through no flop (not stitched)")
            continue
        domains = {clock_root(inst.findITerm("CLK")) for inst in chain}
        if len(domains) != 1 or None in domains:
            fail(f"chain {index}: crosses clock domains {sorted(str(domain) for domain in domains)}")
        if len(chain) > CHAIN_MOST:
            fail(f"chain {index}: {len(chain)} flops, more than {CHAIN_MOST}")
        if FIRST_STAGE.search(chain[-1].getName()):
            fail(f"chain {index}: ends on synchronizer first stage {chain[-1].getName()}")
        for position, inst in enumerate(chain[:-1]):
            if FIRST_STAGE.search(inst.getName()):
                follower = [iterm.getInst() for iterm in reached(inst.findITerm("Q").getNet(), "D")[0]]
                if chain[position + 1] not in follower:
                    fail(f"chain {index}: first stage {inst.getName()} is not followed by its second stage")
        print(f"     chain {index}: {len(chain)} flops in {next(iter(domains))}")
    missing = [inst.getName() for inst in flops if inst.getName() not in seen]
    if missing:
        fail(f"{len(missing)} scan flops in no chain, first {missing[0]}")
    if not missing and not plain:
        passed(f"{len(flops)} scan flops in {CHAINS} chains")


def clock_sinks(net, depth=24):
    """Register and SRAM clock pins below a clock net through buffers and inverters, and any other load."""
    sinks, others = [], []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.getType() == "CORE_ANTENNACELL":
            continue
        if master.isBlock() and re.fullmatch(r"clk\d", iterm.getMTerm().getName()):
            sinks.append(iterm)
        elif depth and re.search(r"__(clk)?(buf|inv|dly)", master.getName()):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    more_sinks, more_others = clock_sinks(output.getNet(), depth - 1)
                    sinks += more_sinks
                    others += more_others
        elif master.isSequential() and not re.search(r"__s?dlclkp_", master.getName()):
            sinks.append(iterm)
        else:
            others.append(iterm)
    return sinks, others


def check_gate_spans(block, label):
    gates = [inst for inst in block.getInsts()
             if re.search(r"__s?dlclkp_", inst.getMaster().getName()) and clock_root(inst.findITerm("CLK")) == "mod_clk"]
    if not gates:
        fail(f"{label}: no mod_clk clock gate found, although the clock tree is said to be built")
        return
    before = len(failures)
    spans = []
    for gate in sorted(gates, key=lambda inst: inst.getName()):
        output = gate.findITerm("GCLK").getNet()
        sinks, others = clock_sinks(output) if output is not None else ([], [])
        x, y = (microns(block, value) for value in gate.getLocation())
        for iterm in others[:3]:
            fail(f"{label}: {gate.getName()} drives {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
                 f"({iterm.getInst().getMaster().getName()}), neither a register, an SRAM clock pin nor a buffer")
        if not sinks:
            print(f"     {gate.getName()} at ({x:.0f}, {y:.0f}) um: no sinks")
            continue
        boxes = [iterm.getBBox() for iterm in sinks]
        centers_x = [(box.xMin() + box.xMax()) / 2 for box in boxes]
        centers_y = [(box.yMin() + box.yMax()) / 2 for box in boxes]
        span_x = microns(block, max(centers_x) - min(centers_x))
        span_y = microns(block, max(centers_y) - min(centers_y))
        srams = sum(1 for iterm in sinks if iterm.getInst().getMaster().isBlock())
        print(f"     {gate.getName()} at ({x:.0f}, {y:.0f}) um: {len(sinks) - srams} registers, {srams} SRAM clock pins, "
              f"span {span_x:.0f} x {span_y:.0f} um")
        spans.append(max(span_x, span_y))
        if span_x > GATE_SPAN_MOST_UM or span_y > GATE_SPAN_MOST_UM:
            fail(f"{label}: {gate.getName()} sinks span {span_x:.0f} x {span_y:.0f} um, more than {GATE_SPAN_MOST_UM:.0f} um")
    if not spans:
        fail(f"{label}: none of the {len(gates)} mod_clk clock gates has a sink")
    elif len(failures) == before:
        passed(f"{label}: {len(spans)} mod_clk clock gates with sinks, widest span {max(spans):.0f} um (at most {GATE_SPAN_MOST_UM:.0f})")


def check_cancel_sync(block):
    for domain in ("mod", "bb"):
        anchors = [i for i in block.getInsts() if i.getName().startswith(f"u_rst_{domain}/stage2")]
        firsts = [i for i in block.getInsts() if i.getName().startswith(f"u_rst_{domain}_cancel/stage1")]
        if len(anchors) != 1 or not firsts:
            fail(f"u_rst_{domain}: {len(anchors)} last stages and {len(firsts)} cancel first stages")
            continue
        ax, ay = anchors[0].getLocation()
        far = max(microns(block, abs(x - ax) + abs(y - ay)) for x, y in (f.getLocation() for f in firsts))
        if far > CANCEL_DISTANCE_UM:
            fail(f"u_rst_{domain}_cancel first stage {far:.1f} um from u_rst_{domain}/stage2 (at most {CANCEL_DISTANCE_UM})")
        else:
            passed(f"u_rst_{domain}_cancel first stage {far:.1f} um from u_rst_{domain}/stage2")


def dont_use_cells(config):
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "sky130hd", "config.mk")
    if not os.path.isfile(platform):
        fail(f"no platform settings at {platform} to read the dont-use list from")
        return set()
    text = open(platform).read().replace("\\\n", " ")
    cells = set()
    for match in re.finditer(r"^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$", text, re.M):
        cells.update(match.group(1).split())
    cells.update(config.get("DONT_USE_CELLS", "").split())
    if not cells:
        fail(f"no DONT_USE_CELLS in {platform}")
    return cells


def check_dont_use(block, cells, label):
    used = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master in cells:
            used.setdefault(master, []).append(inst.getName())
    if used:
        for master, names in sorted(used.items()):
            fail(f"{label}: {len(names)} instances of dont-use {master}, first {names[0]}")
    elif cells:
        passed(f"{label}: no instance of the {len(cells)} dont-use masters")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--legal", action="store_true", help="the placed design is legalized")
    parser.add_argument("--also", action="append", default=[], help="a later database, checked for dont-use masters only")
    parser.add_argument("--clock-tree", help="a database with its clock tree built, checked for the sink span of every mod_clk gate")
    args = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])

    config = settings(args.config)
    db, block = load(args.floorplan)
    check_utilization(block)

    db, block = load(args.placed)
    check_outline(block)
    check_macros(block, db.getTech())
    check_keepouts(block, config, args.legal)
    check_pins(block, config)
    check_layers(block, config)
    check_sram_drivers(block)
    check_supplies(block)
    check_scan(block)
    check_cancel_sync(block)
    dont_use = dont_use_cells(config)
    check_dont_use(block, dont_use, "placed")

    loaded = {}
    for path in args.also:
        loaded[path] = load(path)
        check_dont_use(loaded[path][1], dont_use, os.path.basename(path))

    # gate copies exist only once the tree is built
    if args.clock_tree:
        db, block = loaded[args.clock_tree] if args.clock_tree in loaded else load(args.clock_tree)
        check_gate_spans(block, os.path.basename(args.clock_tree))
    else:
        print(f"n/a  mod_clk gate sink span: not checked on {os.path.basename(args.placed)}, which is from before clock tree "
              "synthesis, where the four gates still stand at the root (give --clock-tree with a database after CTS)")

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} problems")
        sys.exit(1)
    if args.clock_tree:
        print("FLOORPLAN CHECK PASSED")
    else:
        print("FLOORPLAN CHECK PASSED, without the gate sink span, which needs a database after clock tree synthesis")


if __name__ == "__main__":
    main()
