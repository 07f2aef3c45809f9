"""Read-back of the hand-off views, each by the tool that consumes it.

python3 scripts/check_views.py --views DIR --results DIR --work DIR --platform DIR [--design design.json]
(a Python with the klayout module, such as $PYTHON_EXE)
"""

import argparse
import json
import os
import re
import subprocess
import sys

try:
    import klayout.db as kdb
except ImportError:
    kdb = None

NAME = "sardonyx_are"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SIGNAL_PIN_LAYERS = {"M5", "M7"}
SUPPLY_PIN_LAYER = "M9"
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
# Scan shift runs at 100 MHz on both clocks
SHIFT_PERIOD_PS = 10000.0
# Cell Liberty of the kit, named as in the platform's configuration
KIT_PARTS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"), ("SEQ", "220123.lib"),
             ("SIMPLE", "211120.lib.gz"))
KIT_FLAVORS = ("LVT", "RVT", "SLVT")
# Ports timed through each model at the top
PROBES = {"func": ("rx_valid", "tx_valid", "mgmt_req", "mgmt_ack"),
          "shift": ("scan_in[0]", "scan_out[0]", "scan_in[15]", "scan_out[15]")}


class Verdict:
    def __init__(self):
        self.failed = []

    def record(self, name, passed, detail, faults=()):
        if faults:
            detail += f"; {len(faults)} faults: {'; '.join(faults[:4])}"
        print(f"{'PASS' if passed and not faults else 'FAIL'} {name}: {detail}", flush=True)
        if faults or not passed:
            self.failed.append(name)


def run_tool(tool, script, work, stem):
    """Runs a Tcl script in openroad or sta and returns its log. The scripts print markers as they go, so a
    stop on an error shows as a missing marker."""
    path = os.path.join(work, f"{stem}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    commands = {"openroad": ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", path],
                "sta": ["sta", "-no_init", "-no_splash", "-exit", path]}
    result = subprocess.run(commands[tool], capture_output=True, text=True)
    log = result.stdout + result.stderr
    with open(os.path.join(work, f"{stem}.log"), "w") as handle:
        handle.write(log)
    error = re.search(r"^(Error|\[ERROR).*$", log, re.M)
    if result.returncode != 0 or error:
        print(f"  {tool} stopped on {path}: {error[0] if error else f'exit code {result.returncode}'}")
    return log


def lines_of(log, tag):
    return [line.split()[1:] for line in log.splitlines() if line.startswith(tag + " ")]


def tool_warnings(log):
    return [line for line in log.splitlines() if re.match(r"(Warning|\[WARNING)", line) and "1212" not in line]


def kit_file(platform, part, flavor, corner):
    return os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{part}_{flavor}_{corner}_nldm_{dict(KIT_PARTS)[part]}")


def kit_liberty(platform, corner):
    files = [kit_file(platform, part, flavor, corner) for flavor in KIT_FLAVORS for part, _ in KIT_PARTS]
    return files + [os.path.join(platform, "lib", "NLDM", "fakeram7_64x256.lib")]


def read_kit(platform, corner):
    # The kit's files put timing groups on some output pins (1212), which the timer skips
    return "suppress_msg 1212\n" + "".join(f"read_liberty {{{file}}}\n" for file in kit_liberty(platform, corner))


def netlist_ports(path):
    """Port bits of the netlist's module, from its declarations: {name: direction}."""
    ports = {}
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*(wire|assign|endmodule)\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def layout_facts(arguments):
    """Die and ports of the final database, which the views must reproduce."""
    script = f"""read_db {{{arguments.results}/6_final.odb}}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {{double([$block getDbUnitsPerMicron])}}]
puts "DIE [expr {{[$die xMin] / $dbu}}] [expr {{[$die yMin] / $dbu}}] [expr {{[$die xMax] / $dbu}}] [expr {{[$die yMax] / $dbu}}]"
foreach bterm [$block getBTerms] {{
    puts "BTERM [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}}
"""
    log = run_tool("openroad", script, arguments.work, "layout")
    if not lines_of(log, "DIE"):
        return None
    return {"die": tuple(map(float, lines_of(log, "DIE")[0])),
            "bterms": {fields[0]: (fields[1], fields[2]) for fields in lines_of(log, "BTERM")}}


def check_netlist_and_parasitics(arguments, verdict, ports):
    """Links the netlist in OpenSTA and reads each SPEF file against it. Returns the inputs that drive nothing."""
    netlist = os.path.join(arguments.views, f"{NAME}.v")
    files = {}
    for corner in CORNERS:
        path = os.path.join(arguments.views, f"{NAME}_{corner}.spef")
        if not os.path.isfile(path):
            verdict.record(f"spef/{corner}", False, f"no file {path}")
            continue
        shared = next((first for first in files if os.path.samefile(path, first)), path)
        files.setdefault(shared, []).append(corner)
    script = read_kit(arguments.platform, "SS") + f"""read_verilog {{{netlist}}}
link_design {NAME}
puts "LINKED [llength [get_cells *]] [llength [get_ports *]]"
foreach port [get_ports *] {{
    set net [get_nets -quiet [get_name $port]]
    if {{[get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects $net]]}} {{
        puts "LOADLESS [get_name $port]"
    }}
}}
puts "NETLIST DONE"
"""
    for index, path in enumerate(files):
        report = os.path.join(arguments.work, f"annotation_{index}.txt")
        script += f"""puts "SPEF READING {index}"
read_spef {{{path}}}
report_parasitic_annotation -report_unannotated > {{{report}}}
puts "SPEF {index}"
set channel [open {{{report}}}]
foreach line [split [read $channel] \\n] {{
    if {{[regexp {{^ (\\S+)$}} $line -> name] && [set pin [sta::find_pin $name]] ne "NULL"}} {{
        set loads 0
        set others [$pin connected_pin_iterator]
        while {{[$others has_next]}} {{
            incr loads [[$others next] is_load]
        }}
        $others finish
        puts "UNANNOTATED {index} $name $loads"
    }}
}}
close $channel
"""
    log = run_tool("sta", script, arguments.work, "netlist")
    linked = lines_of(log, "LINKED")
    if not linked:
        verdict.record("netlist", False, "OpenSTA did not link it")
        for corner in sum(files.values(), []):
            verdict.record(f"spef/{corner}", False, "not read, since the netlist did not link")
        return set()
    instances, port_count = map(int, linked[0])
    warnings = tool_warnings(log.split("NETLIST DONE")[0])
    verdict.record("netlist", port_count == len(ports),
                   f"linked by OpenSTA, {instances} instances, {port_count} ports against {len(ports)} declared",
                   [f"{len(warnings)} warnings ({warnings[0]})"] if warnings else [])
    loadless = {fields[0] for fields in lines_of(log, "LOADLESS")}
    for index, (path, corners) in enumerate(files.items()):
        report = os.path.join(arguments.work, f"annotation_{index}.txt")
        read = f"SPEF {index}\n" in log and os.path.isfile(report)
        counts = re.findall(r"Found (\d+) (?:partially )?unannotated drivers", open(report).read()) if read else []
        section = log.split(f"SPEF READING {index}\n")[-1].split(f"SPEF {index}\n")[0]
        spef_warnings = tool_warnings(section) if read else []
        for corner in corners:
            if len(counts) != 2:
                verdict.record(f"spef/{corner}", False, f"OpenSTA did not read {path}")
                continue
            listed = re.findall(r"^ (\S+)$", open(report).read().split("partially unannotated")[0], re.M)
            loads = {name: int(count) for number, name, count in lines_of(log, "UNANNOTATED") if number == str(index)}
            missing = [name for name in listed if loads.get(name, 1)]
            faults = [f"{len(missing)} drivers with loads unannotated ({', '.join(missing[:3])})"] if missing else []
            faults += [f"{counts[1]} drivers partially annotated"] if int(counts[1]) else []
            faults += [f"{len(spef_warnings)} warnings ({spef_warnings[0]})"] if spef_warnings else []
            verdict.record(f"spef/{corner}", True,
                           f"{os.path.basename(path)} read against the netlist, every driver with loads annotated "
                           f"({len(listed)} drive nothing)" if not faults else
                           f"{os.path.basename(path)} read against the netlist", faults)
    return loadless


def check_lef(arguments, verdict, layout, ports):
    lef = os.path.join(arguments.views, f"{NAME}.lef")
    tech = os.path.join(arguments.platform, "lef", "asap7_tech_1x_201209.lef")
    script = f"""read_lef {{{tech}}}
read_lef {{{lef}}}
set master [[ord::get_db] findMaster {NAME}]
puts "MACRO [$master getType] [$master getWidth] [$master getHeight] [[ord::get_db_tech] getDbUnitsPerMicron]"
foreach mterm [$master getMTerms] {{
    puts "PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {{
        foreach box [$mpin getGeometry] {{
            puts "SHAPE [$mterm getName] [[$box getTechLayer] getName]"
        }}
    }}
}}
foreach box [$master getObstructions] {{
    puts "OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
"""
    log = run_tool("openroad", script, arguments.work, "lef")
    if not lines_of(log, "MACRO"):
        verdict.record("lef", False, f"OpenROAD did not read the macro {NAME}")
        return
    kind, width, height, dbu = lines_of(log, "MACRO")[0]
    width, height, dbu = int(width), int(height), int(dbu)
    pins = {fields[0]: (fields[1], fields[2]) for fields in lines_of(log, "PIN")}
    shapes = {}
    for name, layer in lines_of(log, "SHAPE"):
        shapes.setdefault(name, set()).add(layer)
    faults = []

    # Outline and pins against the layout and the netlist
    x0, y0, x1, y1 = layout["die"]
    if kind != "BLOCK" or abs(width / dbu - (x1 - x0)) > 1e-3 or abs(height / dbu - (y1 - y0)) > 1e-3:
        faults.append(f"{kind} of {width / dbu} x {height / dbu} um against a die of {x1 - x0} x {y1 - y0} um")
    expected = set(ports) | set(SUPPLIES)
    if set(pins) != expected or set(pins) != set(layout["bterms"]):
        faults.append(f"pins differ from the netlist's ports and the supplies: missing {sorted(expected - set(pins))[:4]}, "
                      f"extra {sorted(set(pins) - expected)[:4]}")
    for name, (direction, use) in pins.items():
        layers = shapes.get(name, set())
        if name in SUPPLIES:
            if use != SUPPLIES[name] or layers != {SUPPLY_PIN_LAYER}:
                faults.append(f"{name} is {use} on {sorted(layers)}")
        elif not layers or not layers <= SIGNAL_PIN_LAYERS:
            faults.append(f"{name} on {sorted(layers) or 'no layer'}")
        elif name in layout["bterms"] and direction != layout["bterms"][name][0]:
            faults.append(f"{name} is {direction} in the abstract and {layout['bterms'][name][0]} in the layout")

    # Blockage over the whole outline
    outline = kdb.Region(kdb.Box(0, 0, width, height))
    blocked = {}
    for layer, *box in lines_of(log, "OBS"):
        blocked.setdefault(layer, kdb.Region()).insert(kdb.Box(*map(int, box)))
    for layer in BLOCKED_LAYERS:
        open_area = (outline - blocked.get(layer, kdb.Region())).area() / dbu / dbu
        if open_area > 0:
            faults.append(f"{layer} leaves {open_area:.3f} um2 of the outline unblocked")

    signal_layers = set().union(*[shapes.get(name, set()) for name in pins if name not in SUPPLIES])
    verdict.record("lef", True,
                   f"read by OpenROAD, {kind} {width / dbu} x {height / dbu} um, {len(pins) - len(SUPPLIES)} signal "
                   f"pins on {'/'.join(sorted(signal_layers))}, supplies on {SUPPLY_PIN_LAYER}, blocked on "
                   f"{', '.join(layer for layer in BLOCKED_LAYERS if layer in blocked)}", faults)


def check_gds(arguments, verdict, layout):
    path = os.path.join(arguments.views, f"{NAME}.gds")
    if not os.path.isfile(path):
        verdict.record("gds", False, f"no file {path}")
        return
    gds = kdb.Layout()
    gds.read(path)
    tops = [cell.name for cell in gds.top_cells()]
    box = gds.top_cells()[0].dbbox() if len(tops) == 1 else None
    die = kdb.DBox(*layout["die"])
    verdict.record("gds", tops == [NAME] and box == die,
                   f"read by KLayout, top cells {tops}, bounding box {box} against the die {die}")


def check_constraints(arguments, verdict, design):
    """Reads each mode's SDC on the netlist. Returns, by mode, the clocks by port and the ports held constant."""
    found = {}
    periods = {clock["port"]: clock["period_ns"] * 1000.0 for clock in design["clocks"]}
    for mode in MODES:
        path = os.path.join(arguments.views, f"{NAME}_{mode}.sdc")
        script = read_kit(arguments.platform, "SS") + f"""read_verilog {{{os.path.join(arguments.views, NAME + '.v')}}}
link_design {NAME}
puts "SDC READING"
read_sdc {{{path}}}
puts "SDC READ"
foreach clock [all_clocks] {{
    puts "CLOCK [get_name $clock] [get_property $clock period] [get_name [get_property $clock sources]]"
}}
foreach port [get_ports *] {{
    set value [sta::pin_case_logic_value [sta::get_port_pin_error port $port]]
    if {{$value ne "X"}} {{
        puts "CASE [get_name $port] $value"
    }}
}}
"""
        log = run_tool("sta", script, arguments.work, f"sdc_{mode}")
        if "SDC READ\n" not in log:
            verdict.record(f"sdc/{mode}", False, f"OpenSTA did not read {path} on the netlist")
            continue
        warnings = tool_warnings(log.split("SDC READING", 1)[1])
        clocks = {port: (name, float(period)) for name, period, port in lines_of(log, "CLOCK")}
        held = dict(lines_of(log, "CASE"))
        faults = [f"{len(warnings)} warnings ({warnings[0]})"] if warnings else []
        for port, period in periods.items():
            period = SHIFT_PERIOD_PS if mode == "shift" else period
            if port not in clocks or abs(clocks[port][1] - period) > 0.01:
                faults.append(f"clock on {port} is {clocks.get(port)}, expected a period of {period:g} ps")
        # Functional mode holds scan_en at 0; shift mode leaves it free, so that its paths are timed
        scan_value = None if mode == "shift" else "0"
        if held.get("scan_en") != scan_value:
            faults.append(f"scan_en held at {held.get('scan_en', 'nothing')}, expected "
                          f"{'nothing' if scan_value is None else scan_value}")
        found[mode] = {"clocks": clocks, "held": held}
        verdict.record(f"sdc/{mode}", True,
                       f"read on the netlist, clocks {', '.join(f'{n} {p:g} ps' for n, p in clocks.values())}, "
                       f"held {held}", faults)
    return found


def write_wrapper(ports, path):
    """A top of one cell, the block, with the block's ports."""
    buses = {}
    for name, direction in ports.items():
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match[1], int(match[2])) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"module {NAME}_top ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in buses)
    lines += [f"  {NAME} u_block (\n    {connections});", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def model_script(path, wrapper, mode, clocks):
    clock_of_port = " ".join(f"{port} {clock}" for port, (clock, _) in clocks.items())
    probes = " ".join("{" + probe + "}" for probe in PROBES[mode])
    creations = "\n".join(f"create_clock -name {clock} -period {period} [get_ports {port}]"
                          for port, (clock, period) in clocks.items())
    return f"""read_liberty {{{path}}}
set cell [get_lib_cells */{NAME}]
puts "CELL [llength $cell] [llength [$cell timing_arc_sets]]"
foreach pin [get_lib_pins */{NAME}/*] {{
    puts "LIBPIN [get_name $pin] [get_property $pin direction]"
}}
foreach arcs [$cell timing_arc_sets] {{
    set from [$arcs from]
    puts "ARC [expr {{$from eq "NULL" ? "-" : [$from name]}}] [[$arcs to] name] [string map {{" " _}} [$arcs role]]"
}}

read_verilog {{{wrapper}}}
link_design {NAME}_top
{creations}

# The model gives the block's clock insertion as clock tree path arcs, which count only on a
# propagated clock. Each probe is timed against the clock of its arcs, with no delay outside.
set_propagated_clock [all_clocks]
set clock_of_port {{{clock_of_port}}}
foreach probe {{{probes}}} {{
    set clock ""
    foreach arcs [$cell timing_arc_sets] {{
        set role [$arcs role]
        if {{[[$arcs to] name] eq $probe && [$arcs from] ne "NULL" && ($role eq "setup" || [string match "*Clk to Q" $role])}} {{
            set clock [dict get $clock_of_port [[$arcs from] name]]
        }}
    }}
    set port [get_ports $probe]
    if {{$clock eq ""}} {{
        set side none
    }} elseif {{[get_property $port direction] eq "input"}} {{
        set_input_delay 0 -clock $clock $port
        set side -from
    }} else {{
        set_output_delay 0 -clock $clock $port
        set side -to
    }}
    foreach delay {{max min}} {{
        set path [expr {{$side eq "none" ? "" : [lindex [find_timing_paths $side $port -path_delay $delay] 0]}}]
        if {{$path eq ""}} {{
            puts "PATH $probe $delay none"
        }} else {{
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            set ends "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
            puts "PATH $probe $delay $ends [get_property $path slack] $arrival"
        }}
    }}
}}
"""


def check_models(arguments, verdict, ports, loadless, constraints, design):
    """Reads each Liberty model in OpenSTA, then times a top of one cell, the block, on it."""
    wrapper = os.path.join(arguments.work, f"{NAME}_top.v")
    write_wrapper(ports, wrapper)
    resets = {design["reset"]["port"]} | {reset["port"] for reset in design.get("more_resets", [])}
    clock_ports = {clock["port"] for clock in design["clocks"]}
    outputs = {port for port, direction in ports.items() if direction == "output"}
    for mode in MODES:
        if mode not in constraints:
            verdict.record(f"liberty/{mode}", False, "not timed, since the mode's SDC was not read")
            continue
        timed_inputs = {port for port, direction in ports.items()
                        if direction == "input" and port not in clock_ports | loadless | set(constraints[mode]["held"])}
        clock_to_output = {}
        for corner in CORNERS:
            name = f"liberty/{mode}/{corner}"
            path = os.path.join(arguments.views, f"{NAME}_{mode}_{corner}.lib")
            if not os.path.isfile(path):
                verdict.record(name, False, f"no file {path}")
                continue
            log = run_tool("sta", model_script(path, wrapper, mode, constraints[mode]["clocks"]), arguments.work,
                           f"liberty_{mode}_{corner}")
            cell = lines_of(log, "CELL")
            if not cell or cell[0][0] != "1":
                verdict.record(name, False, f"OpenSTA did not read the cell {NAME} from {path}")
                continue
            faults = []

            # Corner of the model against the kit's
            model_text = open(path).read()
            kit_text = open(kit_file(arguments.platform, "SEQ", "LVT", corner)).read()
            for attribute in ("nom_voltage", "nom_temperature"):
                model_value = re.search(rf"\b{attribute}\s*:\s*([-\d.]+)", model_text)
                kit_value = re.search(rf"\b{attribute}\s*:\s*([-\d.]+)", kit_text)
                if not model_value or not kit_value or float(model_value[1]) != float(kit_value[1]):
                    faults.append(f"{attribute} {model_value and model_value[1]}, the kit's {corner} has "
                                  f"{kit_value and kit_value[1]}")

            # Pins and arcs
            model_pins = dict(lines_of(log, "LIBPIN"))
            buses = {re.sub(r"\[\d+\]$", "", pin) for pin in model_pins if pin.endswith("]")}
            model_bits = {pin: way for pin, way in model_pins.items() if pin not in buses and pin not in SUPPLIES}
            if model_bits != ports:
                faults.append(f"pins differ from the netlist's ports: missing {sorted(set(ports) - set(model_bits))[:4]}, "
                              f"extra {sorted(set(model_bits) - set(ports))[:4]}, or in direction")
            roles = {}
            for _, pin, role in lines_of(log, "ARC"):
                roles.setdefault(role, set()).add(pin)
            clocked = roles.get("Reg_Clk_to_Q", set())
            setup, hold = roles.get("setup", set()), roles.get("hold", set())
            if outputs - clocked:
                faults.append(f"outputs without a clock-to-output arc: {sorted(outputs - clocked)[:4]}")
            if timed_inputs - setup:
                faults.append(f"inputs without a setup arc: {sorted(timed_inputs - setup)[:4]}")
            if timed_inputs - resets - hold:
                faults.append(f"inputs without a hold arc: {sorted(timed_inputs - resets - hold)[:4]}")

            # Paths through the block at the top
            paths = {(probe, delay): rest for probe, delay, *rest in lines_of(log, "PATH")}
            for probe in PROBES[mode]:
                for delay in ("max", "min"):
                    found = paths.get((probe, delay), ["none"])
                    if found[0] == "none" or not any(point.startswith("u_block/") for point in found[:2]):
                        faults.append(f"no {delay} path {'from' if ports[probe] == 'input' else 'to'} {probe} "
                                      f"through u_block")
                    elif ports[probe] == "output" and delay == "max":
                        clock_to_output.setdefault(probe, {})[corner] = float(found[3])
            verdict.record(name, True,
                           f"read by OpenSTA, {len(model_bits)} port pins, {cell[0][1]} arc sets ({len(setup)} inputs "
                           f"with setup, {len(hold)} with hold, {len(clocked)} outputs clocked), "
                           f"{len(PROBES[mode])} probes timed through u_block at the top", faults)

        # A model written with another corner loaded would break the order
        for probe, by_corner in clock_to_output.items():
            values = [by_corner.get(corner) for corner in CORNERS]
            verdict.record(f"liberty/{mode}/order/{probe}", None not in values and values[0] > values[1] > values[2],
                           "clock to output at the top, "
                           + ", ".join(f"{corner} {value} ps" for corner, value in zip(CORNERS, values))
                           + " (SS > TT > FF expected)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    verdict = Verdict()
    design = json.load(open(arguments.design))

    netlist = os.path.join(arguments.views, f"{NAME}.v")
    layout = layout_facts(arguments)
    if kdb is None or not os.path.isfile(netlist) or layout is None:
        verdict.record("views", False, "no klayout module in this Python" if kdb is None else
                       f"no netlist {netlist}" if not os.path.isfile(netlist) else
                       f"no readable final database in {arguments.results}")
        print("VIEWS CHECK FAIL")
        return 1
    ports = netlist_ports(netlist)

    loadless = check_netlist_and_parasitics(arguments, verdict, ports)
    check_lef(arguments, verdict, layout, ports)
    check_gds(arguments, verdict, layout)
    constraints = check_constraints(arguments, verdict, design)
    check_models(arguments, verdict, ports, loadless, constraints, design)

    print(f"VIEWS CHECK {'FAIL (' + ', '.join(verdict.failed) + ')' if verdict.failed else 'PASS'}")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
