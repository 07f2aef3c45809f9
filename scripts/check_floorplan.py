"""Floorplan and scan plan check on the placed database.

openroad -python -exit scripts/check_floorplan.py PLACED.odb [FLOORPLAN.odb] [CONFIG.mk]
"""

import os
import re
import sys

import odb

SITE = 0.054
UTILIZATION_TOLERANCE = 1.0
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
GRID_LAYERS = {"M7", "M8", "M9"}
RAIL_LAYERS = {"M1", "M2"}
PIN_LAYERS = {"M5", "M7"}
SUPPLY_PIN_LAYER = "M9"
BUFFER_PREFIXES = ("BUF", "INV", "HB", "CKINV", "CKBUF")


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match[1]] = match[2]
    return values


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL no database at {path}")
        print("FLOORPLAN CHECK FAIL (cannot run)")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print("FAIL " + text)

    def passed(self, text):
        print("ok   " + text)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_tap(inst):
    return inst.getMaster().getName().startswith("TAPCELL")


def check_utilization(check, block, config):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        if is_tap(inst):
            continue
        master = inst.getMaster()
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * used / core_area
    target = float(config["FLOORPLAN_UTILIZATION"])
    text = f"utilization at the floorplan {utilization:.2f}% (cells and macros over the core), plan {target}% +- {UTILIZATION_TOLERANCE}"
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        check.fail(text)
    else:
        check.passed(text)

    aspect = core.dx() / core.dy()
    target_aspect = float(config["FLOORPLAN_ASPECT_RATIO"])
    text = f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um, aspect {aspect:.3f}, plan {target_aspect}"
    if abs(aspect - target_aspect) > 0.01 * target_aspect:
        check.fail(text)
    else:
        check.passed(text)


def macro_facts(block):
    """Name, box in um, orientation and the side its signal pins face, by planned role."""
    facts = {}
    for inst in block.getInsts():
        if not is_macro(inst):
            continue
        name = inst.getName()
        match = re.fullmatch(r"u_leaf_sram_p([0-7])_b([01])[./]u_macro", name)
        window = re.fullmatch(r"u_window_sram_([01])[./]u_macro", name)
        if match:
            role = (f"p{match[1]}", int(match[2]))
        elif window:
            role = (f"window{window[1]}", 0)
        else:
            role = (name, None)
        box = inst.getBBox()
        pin_x = [iterm.getBBox().xMin() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        centre = (box.xMin() + box.xMax()) / 2
        side = "east" if sum(pin_x) / len(pin_x) > centre else "west"
        facts[role] = {
            "name": name,
            "inst": inst,
            "x": microns(block, box.xMin()),
            "y": microns(block, box.yMin()),
            "right": microns(block, box.xMax()),
            "top": microns(block, box.yMax()),
            "orient": inst.getOrient(),
            "side": side,
        }
    return facts


def check_macros(check, block, config):
    facts = macro_facts(block)
    core = block.getCoreArea()
    core_left = microns(block, core.xMin())
    core_right = microns(block, core.xMax())
    core_bottom = microns(block, core.yMin())
    west_end = float(config["WEST_END_WIDTH"])
    channel = float(config["LEAF_CHANNEL_WIDTH"])

    expected = [(f"p{peer}", bank) for peer in range(8) for bank in range(2)] + [("window0", 0), ("window1", 0)]
    missing = [role for role in expected if role not in facts]
    extra = [facts[role]["name"] for role in facts if role not in expected]
    if missing or extra:
        check.fail(f"macros missing {missing} or without a place {extra}")
        return
    check.passed("18 macros, each with its planned role")

    # Orientation and pin side
    facing_east = {"p0", "p2", "p4", "p6", "window0"}
    turned = 0
    for (column, bank), fact in sorted(facts.items()):
        want_orient, want_side = ("MY", "east") if column in facing_east else ("R0", "west")
        if fact["orient"] != want_orient or fact["side"] != want_side:
            check.fail(f"{fact['name']} is {fact['orient']} with pins facing {fact['side']}, plan {want_orient} facing {want_side}")
            turned += 1
    if not turned:
        check.passed("orientations point every macro's pins into its channel")

    # Stacks flush with the south edge
    south = facts[("p0", 0)]["y"]
    if not 0 <= south - core_bottom < 0.048 + 1e-6:
        check.fail(f"stacks start at y {south:.3f}, core edge {core_bottom:.3f}")
    height = facts[("p0", 0)]["top"] - facts[("p0", 0)]["y"]
    stack_gap = float(config["SRAM_STACK_GAP"])
    width = facts[("p0", 0)]["right"] - facts[("p0", 0)]["x"]
    for peer in range(8):
        low, high = facts[(f"p{peer}", 0)], facts[(f"p{peer}", 1)]
        if abs(low["y"] - south) > 1e-6 or abs(high["y"] - (south + height + stack_gap)) > 1e-6 or abs(low["x"] - high["x"]) > 1e-6:
            check.fail(f"peer {peer}'s stack is off plan: b0 at {low['x']:.3f} {low['y']:.3f}, b1 at {high['x']:.3f} {high['y']:.3f}")
    for window in ("window0", "window1"):
        if abs(facts[(window, 0)]["y"] - south) > 1e-6:
            check.fail(f"{facts[(window, 0)]['name']} is not flush with the south edge")

    # Columns along the strip
    order = ["p0", "p1", "p2", "p3", "window0", "window1", "p4", "p5", "p6", "p7"]
    xs = [facts[(column, 0)]["x"] for column in order]
    if xs != sorted(xs):
        check.fail(f"columns out of order west to east: {dict(zip(order, xs))}")
    west_gap = facts[("p0", 0)]["x"] - core_left
    if not west_end - 1e-6 <= west_gap < west_end + SITE:
        check.fail(f"west end is {west_gap:.3f} um, plan {west_end}")
    for west, east in (("p0", "p1"), ("p2", "p3"), ("p4", "p5"), ("p6", "p7")):
        gap = facts[(east, 0)]["x"] - facts[(west, 0)]["right"]
        if not channel - 1e-6 <= gap < channel + 2 * SITE:
            check.fail(f"channel between {west} and {east} is {gap:.3f} um, plan {channel}")
    for west, east in (("p1", "p2"), ("p3", "window0"), ("window1", "p4"), ("p5", "p6")):
        gap = facts[(east, 0)]["x"] - facts[(west, 0)]["right"]
        if not 0 <= gap < SITE:
            check.fail(f"{west} and {east} should stand back to back, gap {gap:.3f} um")
    east_gap = core_right - facts[("p7", 0)]["right"]
    if not 0 <= east_gap < SITE:
        check.fail(f"p7 stands {east_gap:.3f} um from the east edge")
    formatter = facts[("window1", 0)]["x"] - facts[("window0", 0)]["right"]
    print(f"     formatter channel {formatter:.2f} um, macro {width:.2f} x {height:.2f} um")

    # Grid and tracks
    grid = block.getDataBase().getTech().getManufacturingGrid()
    track_y = None
    for track_grid in block.getTrackGrids():
        if track_grid.getTechLayer().getName() == "M4":
            track_y = track_grid.getGridY()
    dbu = block.getDbUnitsPerMicron()
    for fact in facts.values():
        inst = fact["inst"]
        box = inst.getBBox()
        if box.xMin() % grid or box.yMin() % grid:
            check.fail(f"{fact['name']} is off the manufacturing grid")
        if round((fact["x"] - core_left) / SITE * 1000) % 1000:
            check.fail(f"{fact['name']} is off the site grid")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            check.fail(f"{fact['name']} is not fixed ({inst.getPlacementStatus()})")
        if track_y is None:
            check.fail("no M4 tracks to hold macro pins to")
            continue
        pitch = track_y[1] - track_y[0]
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getBBox()
            centre = (pin.yMin() + pin.yMax()) // 2
            if (centre - track_y[0]) % pitch:
                check.fail(f"{fact['name']}/{iterm.getMTerm().getName()} is off the M4 tracks")
                break
    print(f"     site grid {SITE} um, M4 tracks every {(track_y[1] - track_y[0]) / dbu if track_y else 0} um")
    return facts


def check_keepouts(check, block, config, facts):
    dbu = block.getDbUnitsPerMicron()
    halo_x = round(float(config["MACRO_ROWS_HALO_X"]) * dbu)
    halo_y = round(float(config["MACRO_ROWS_HALO_Y"]) * dbu)
    zones = []
    for inst in block.getInsts():
        if is_macro(inst):
            box = inst.getBBox()
            zones.append((inst.getName(), box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
    violations = []

    # Rows stop at every keep-out
    for row in block.getRows():
        box = row.getBBox()
        for name, left, bottom, right, top in zones:
            if box.xMin() < right and box.xMax() > left and box.yMin() < top and box.yMax() > bottom:
                violations.append(f"row {row.getName()} in {name}'s keep-out")

    # Cells, once legalized
    # Global placement leaves cells off the rows, so their positions are judged only on a legal placement.
    row_origins = {row.getOrigin()[1] for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if not is_macro(inst) and inst.isPlaced()]
    off_rows = sum(1 for inst in cells if inst.getLocation()[1] not in row_origins)
    if off_rows:
        print(f"     {off_rows} of {len(cells)} cells are off the rows (global placement), so cells in keep-outs are not judged")
    else:
        for inst in cells:
            box = inst.getBBox()
            for name, left, bottom, right, top in zones:
                if box.xMin() < right and box.xMax() > left and box.yMin() < top and box.yMax() > bottom:
                    violations.append(f"{inst.getName()} in {name}'s keep-out")
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                violations.append(f"{first.getName()} overlaps {second.getName()}")
    text = f"keep-outs of {config['MACRO_ROWS_HALO_X']} x {config['MACRO_ROWS_HALO_Y']} um around the macros"
    if violations:
        check.fail(f"{text}: {len(violations)} violations, first {violations[:3]}")
    else:
        check.passed(text)


def check_pins(check, block, config, facts):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core_left = microns(block, block.getCoreArea().xMin())
    width = facts[("p0", 0)]["right"] - facts[("p0", 0)]["x"]
    center = (facts[("window0", 0)]["x"], facts[("window1", 0)]["right"])
    formatter = (facts[("window0", 0)]["right"], facts[("window1", 0)]["x"])
    west = (0.0, core_left + float(config["WEST_END_WIDTH"]))
    groups = [
        (r"rx_.*", "north", center),
        (r"tx_.*", "south", formatter),
        (r"(clk|rst_n|mgmt_.*)", "north", west),
        (r"scan_.*", "south", west),
    ]
    problems = []
    counted = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer().getName()
                    if layer != SUPPLY_PIN_LAYER:
                        problems.append(f"supply pin {bterm.getName()} on {layer}")
            continue
        name = bterm.getName()
        plan = next(((edge, span) for pattern, edge, span in groups if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        if plan is None:
            problems.append(f"{name} has no planned edge")
            continue
        edge, (left, right) = plan
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            problems.append(f"{name} is not placed")
            continue
        for box in boxes:
            layer = box.getTechLayer().getName()
            on_edge = box.yMax() == die.yMax() if edge == "north" else box.yMin() == die.yMin()
            x_left, x_right = box.xMin() / dbu, box.xMax() / dbu
            if layer not in PIN_LAYERS:
                problems.append(f"{name} on {layer}")
            if not on_edge:
                problems.append(f"{name} is not on the {edge} edge")
            if x_left < left - 1e-6 or x_right > right + 1e-6:
                problems.append(f"{name} at {x_left:.3f} is outside its span {left:.3f} to {right:.3f}")
        counted += 1
    text = f"{counted} signal pins on M5 and M7 within their edge spans (center column {center[0]:.1f} to {center[1]:.1f}, formatter {formatter[0]:.1f} to {formatter[1]:.1f}, west end to {west[1]:.1f} um)"
    if problems:
        check.fail(f"pins: {len(problems)} problems, first {problems[:4]}")
    else:
        check.passed(text)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    master = inst.getMaster()
    inputs = [mterm for mterm in master.getMTerms() if mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND")]
    return master.getName().startswith(BUFFER_PREFIXES) and len(inputs) == 1


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        following = None
        for iterm in cell.getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A"):
                following = iterm.getNet()
        net = following
    return None


def is_first_stage(inst, domain):
    if "sync" not in inst.getName():
        return False
    frontier = [inst.findITerm("D").getNet()]
    for _ in range(4):
        following = []
        for net in frontier:
            if net is None:
                continue
            source = driver(net)
            if source is None:
                continue
            cell = source.getInst()
            if cell.getMaster().isSequential():
                if clock_root(cell) != domain:
                    return True
                continue
            following += [iterm.getNet() for iterm in cell.getITerms() if iterm.isInputSignal()]
        frontier = following
    return False


def reach(net):
    """Scan inputs and output ports that a net reaches, through buffers and inverters."""
    scan_inputs, ports, seen = [], [], set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            cell = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and cell.getMaster().getName().startswith("SDFH"):
                scan_inputs.append(cell)
            elif is_buffer(cell):
                pending += [out.getNet() for out in cell.getITerms() if out.isOutputSignal()]
    return scan_inputs, ports


def check_chains(check, block, config):
    count = int(config["SCAN_CHAINS"])
    registers = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    chained = set()
    problems = []
    index = 0
    while True:
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None:
            break
        chain = []
        scan_inputs, ports = reach(port.getNet()) if port.getNet() else ([], [])
        while len(scan_inputs) == 1 and len(chain) <= len(registers):
            chain.append(scan_inputs[0])
            scan_inputs, ports = reach(scan_inputs[0].findITerm("QN").getNet())
        if len(scan_inputs) > 1:
            problems.append(f"chain {index} forks after {len(chain)} registers")
        if f"scan_out[{index}]" not in ports:
            problems.append(f"chain {index} does not end on scan_out[{index}] (reaches {ports})")
        domains = {clock_root(inst) for inst in chain}
        want = "mgmt_clk" if index == count - 1 else "clk"
        if domains != {want}:
            problems.append(f"chain {index} has clocks {sorted(map(str, domains))}, plan {want}")
        if chain and is_first_stage(chain[-1], want):
            problems.append(f"chain {index} ends on synchronizer first stage {chain[-1].getName()}")
        if not chain:
            problems.append(f"chain {index} is empty")
        print(f"     chain {index:2d} on {want:8s} {len(chain):6d} registers")
        chained.update(inst.getName() for inst in chain)
        index += 1
    if index != count:
        problems.append(f"{index} chains, plan {count}")
    loose = [inst.getName() for inst in registers if inst.getName() not in chained]
    if loose:
        problems.append(f"{len(loose)} scan registers on no chain, first {loose[:3]}")
    text = f"{index} chains cover all {len(registers)} scan registers, one clock each, none ending on a synchronizer's first stage"
    if problems:
        check.fail(f"chains: {problems[:6]}")
    else:
        check.passed(text)


def check_layers(check, block, config):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    if high != "M7" or low not in SIGNAL_LAYERS:
        check.fail(f"flow routes signals on {low} to {high}, plan M1 to M7")
    problems = []
    grid_layers = set()
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia() or box.getWireShapeType() == "DRCFILL":
                    continue
                layer = box.getTechLayer().getName()
                if supply:
                    grid_layers.add(layer)
                elif layer not in SIGNAL_LAYERS:
                    problems.append(f"{net.getName()} on {layer}")
        wire = net.getWire()
        if wire is not None and not supply:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getName() not in SIGNAL_LAYERS | {"V1", "V2", "V3", "V4", "V5", "V6"}:
                    problems.append(f"{net.getName()} on {layer.getName()}")
                    break
    if not GRID_LAYERS <= grid_layers:
        problems.append(f"grid has {sorted(grid_layers)}, no straps on {sorted(GRID_LAYERS - grid_layers)}")
    if not grid_layers <= GRID_LAYERS | RAIL_LAYERS:
        problems.append(f"grid shapes on {sorted(grid_layers - GRID_LAYERS - RAIL_LAYERS)}, outside the plan")
    text = f"signals on {low} to {high}, grid straps on {sorted(grid_layers & GRID_LAYERS)} with rails on {sorted(grid_layers - GRID_LAYERS)}"
    if problems:
        check.fail(f"layers: {problems[:4]}")
    else:
        check.passed(text)


def main(arguments):
    if not arguments:
        print(__doc__)
        return 2
    placed_path = arguments[0]
    floorplan_path = arguments[1] if len(arguments) > 1 else os.path.join(os.path.dirname(placed_path), "2_floorplan.odb")
    config = settings(arguments[2] if len(arguments) > 2 else "flow/config.mk")
    config.setdefault("MIN_ROUTING_LAYER", "M2")
    config.setdefault("MAX_ROUTING_LAYER", "M7")
    check = Check()

    floorplan = load(floorplan_path)
    print(f"Floorplan {floorplan_path}")
    check_utilization(check, floorplan, config)

    placed = load(placed_path)
    print(f"Placed {placed_path}")
    facts = check_macros(check, placed, config)
    if facts:
        check_keepouts(check, placed, config, facts)
        check_pins(check, placed, config, facts)
    check_chains(check, placed, config)
    check_layers(check, placed, config)

    if check.failures:
        print(f"FLOORPLAN CHECK FAIL ({len(check.failures)})")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


sys.exit(main(sys.argv[1:]))
