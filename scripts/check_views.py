#!/usr/bin/env python3
# Reads every hand-off view back and holds it to the routed database's DEF
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys

DESIGN = "jiangxi_cal"
CORNERS = ("ss", "ff")
MODES = ("func", "shift")
MACROS = {"fakeram7_2048x39": 2, "fakeram_256x64": 4, "fakeram7_128x64": 3}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ABOVE = {"M8", "M9", "V7", "V8", "V9", "Pad"}

misses = []


def miss(view, text):
    misses.append(view)
    print(f"FAIL {view}: {text}")


def passed(view, text):
    print(f"PASS {view}: {text}")


def read(path, view):
    if not os.path.isfile(path):
        miss(view, f"no file {path}")
        return None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def run(view, command, log, timeout=1800):
    """Runs a reader; its output, or None when it cannot run or fails."""
    if shutil.which(command[0]) is None:
        miss(view, f"{command[0]} is not on PATH")
        return None
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        miss(view, f"{' '.join(command)} ran past {timeout} s")
        return None
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        miss(view, f"{command[0]} exited with {result.returncode}, see {log}")
        return None
    return result.stdout + result.stderr


# the database's DEF: die, pins and component count
def read_def(path):
    text = read(path, "def")
    if text is None:
        return None
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (die and units and components and section):
        miss("def", f"{path} lacks DIEAREA, UNITS, COMPONENTS or PINS")
        return None
    scale = float(units.group(1))
    pins = {}
    for block in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        use = re.search(r"\+ USE (\w+)", block)
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
    return {
        "width": (int(die.group(3)) - int(die.group(1))) / scale,
        "height": (int(die.group(4)) - int(die.group(2))) / scale,
        "pins": pins,
        "components": int(components.group(1)),
    }


def edge_of(name):
    if name.startswith("fft_"):
        return "west"
    if name.startswith("est_"):
        return "east"
    return "north"


def check_lef(path, block, work):
    view = "lef"
    text = read(path, view)
    if text is None:
        return
    problems = []
    tokens = re.sub(r"#[^\n]*", "", text).replace(";", " ; ").split()
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not re.search(rf"^MACRO {DESIGN}\s*$", text, re.M) or not re.search(r"\bCLASS BLOCK\s*;", text):
        problems.append(f"no MACRO {DESIGN} of CLASS BLOCK")
    if not size:
        problems.append("no SIZE")
        width = height = 0.0
    else:
        width, height = float(size.group(1)), float(size.group(2))
        if abs(width - block["width"]) > 0.001 or abs(height - block["height"]) > 0.001:
            problems.append(f"SIZE {width} x {height} um, the DEF's die {block['width']} x {block['height']} um")

    # pins, and obstructions, by walking the statements
    pins = {}
    obstructions = set()
    layers_seen = set()
    position = 0
    current = None
    layer = None
    while position < len(tokens):
        word = tokens[position]
        if word == "PIN":
            current = tokens[position + 1]
            pins[current] = {"direction": "", "use": "", "shapes": []}
        elif word == "END" and current is not None and tokens[position + 1] == current:
            current = None
            position += 1
        elif word == "OBS":
            current = "OBS"
        elif word == "END" and current == "OBS":
            current = None
        elif word == "DIRECTION" and current not in (None, "OBS"):
            pins[current]["direction"] = tokens[position + 1]
        elif word == "USE" and current not in (None, "OBS"):
            pins[current]["use"] = tokens[position + 1]
        elif word == "LAYER":
            layer = tokens[position + 1]
            layers_seen.add(layer)
            if current == "OBS":
                obstructions.add(layer)
        elif word == "RECT" and current not in (None, "OBS"):
            box = [float(value) for value in tokens[position + 1:position + 5]]
            pins[current]["shapes"].append((layer, box))
        position += 1

    expected = block["pins"]
    if set(pins) != set(expected):
        problems.append(f"{len(pins)} PINs for {len(expected)} DEF pins; "
                        f"missing {sorted(set(expected) - set(pins))[:5]}, extra {sorted(set(pins) - set(expected))[:5]}")
    for name, pin in pins.items():
        if name not in expected:
            continue
        direction, use = expected[name]
        if pin["direction"] != direction:
            problems.append(f"{name} is {pin['direction']}, {direction} in the DEF")
        if not pin["shapes"]:
            problems.append(f"{name} has no shape")
        if use in ("POWER", "GROUND"):
            if pin["use"] != use:
                problems.append(f"{name} is USE {pin['use']}, {use} in the DEF")
            straps = [box for layer, box in pin["shapes"] if layer == "M7" and box[3] - box[1] > 0.9 * height]
            if len(straps) != len(pin["shapes"]) or len(straps) < 10:
                problems.append(f"{name} has {len(pin['shapes'])} shapes, {len(straps)} of them M7 straps over the height")
            continue
        edge = edge_of(name)
        layer_wanted = "M5" if edge == "north" else "M4"
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            touches = {"west": x0 <= 0.0, "east": x1 >= width, "north": y1 >= height}[edge]
            if layer != layer_wanted or not touches or x0 < 0 or y0 < 0 or x1 > width or y1 > height:
                problems.append(f"{name} has {layer} ({x0} {y0} {x1} {y1}), a {layer_wanted} shape on the {edge} edge expected")
    for layer in ROUTING:
        if layer not in obstructions:
            problems.append(f"no obstruction on {layer}")
    if layers_seen & ABOVE:
        problems.append(f"shapes above M7: {sorted(layers_seen & ABOVE)}")

    # the placer's reader
    script = os.path.join(work, "lef.tcl")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    with open(script, "w") as handle:
        handle.write(f"""read_lef {flow_home}/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef -library {path}
set library [[ord::get_db] findLib {os.path.splitext(os.path.basename(path))[0]}]
set master [$library findMaster {DESIGN}]
puts "LEF pins [llength [$master getMTerms]] size [$master getWidth] [$master getHeight]"
""")
    output = run(view, ["openroad", "-no_init", "-exit", script], os.path.join(work, "lef.log"))
    if output is None:
        problems.append("its reader did not run")
    if output is not None:
        found = re.search(r"^LEF pins (\d+) size (\d+) (\d+)$", output, re.M)
        if not found or int(found.group(1)) != len(expected):
            problems.append(f"OpenROAD reads {found.group(1) if found else 'no'} pins from it")
        for line in output.splitlines():
            if re.search(r"\[(ERROR|WARNING)", line) and os.path.basename(path) in line or "[ERROR" in line:
                problems.append(f"OpenROAD: {line.strip()}")
    if problems:
        miss(view, f"{path}: {len(problems)} problems: " + "; ".join(problems[:8]))
    else:
        passed(view, f"{path}: {width} x {height} um, {len(pins)} pins on their edges and layers, "
                     f"supply straps on M7, obstructions on {', '.join(sorted(obstructions & set(ROUTING)))}, nothing above M7")


# Liberty: the group structure, then OpenSTA's reading of the arcs
def liberty_pins(text):
    """{pin: (direction, body)} of the cell's pins and pg_pins."""
    found = {}
    for match in re.finditer(r'\n    (pg_pin|pin)\("([^"]+)"\) \{\n(.*?)\n    \}', text, re.S):
        kind, name, body = match.groups()
        direction = re.search(r"direction : (\w+);", body)
        found[name] = ("pg" if kind == "pg_pin" else direction.group(1) if direction else "", body)
    return found


def expected_roles(name, direction):
    if name in ("clk_cal", "clk_cfg"):
        return {("", "max clock tree path"), ("", "min clock tree path")}
    if name.startswith("fft_"):
        return {("clk_cal", "setup"), ("clk_cal", "hold")}
    if name.startswith("est_"):
        return {("clk_cal", "Reg Clk to Q")}
    if name.startswith("cfg_"):
        return {("clk_cfg", "Reg Clk to Q")} if direction == "output" else {("clk_cfg", "setup"), ("clk_cfg", "hold")}
    if name.startswith("rst_cal"):
        return {("clk_cal", "setup")}
    if name.startswith("rst_cfg"):
        return {("clk_cfg", "setup")}
    if name.startswith("scan_in"):
        return {("setup",), ("hold",)}
    if name.startswith("scan_out"):
        return {("Reg Clk to Q",)}
    return set()


def check_liberty(path, block, work):
    view = "liberty/" + os.path.basename(path)
    text = read(path, view)
    if text is None:
        return
    problems = []
    if text.count("{") != text.count("}"):
        problems.append("braces do not balance")
    pins = liberty_pins(text)
    signal = {name for name, (direction, use) in block["pins"].items() if use not in ("POWER", "GROUND")}
    supplies = {name for name, (direction, use) in block["pins"].items() if use in ("POWER", "GROUND")}
    if signal - set(pins):
        problems.append(f"no pin for {sorted(signal - set(pins))[:5]}")
    for name in supplies:
        if pins.get(name, ("",))[0] != "pg":
            problems.append(f"{name} is no pg_pin")
        if not re.search(rf"voltage_map \({name}, [\d.]+\);", text):
            problems.append(f"no voltage_map for {name}")
    limits = 0
    for name in signal & set(pins):
        direction, body = pins[name]
        attribute = "max_transition" if direction == "input" else "max_capacitance"
        value = re.search(rf"\n      {attribute} : ([\d.]+);", body)
        if not value or float(value.group(1)) <= 0:
            problems.append(f"{name} has no {attribute}")
        else:
            limits += 1

    # OpenSTA reads it and lists the arcs by pin
    script = os.path.join(work, os.path.basename(path) + ".tcl")
    with open(script, "w") as handle:
        handle.write(f"""read_liberty {path}
set cell [lindex [get_lib_cells */{DESIGN}] 0]
if {{$cell eq ""}} {{ puts "NO CELL"; exit 1 }}
foreach arcs [$cell timing_arc_sets] {{
    set from [expr {{[$arcs from] eq "NULL" ? "" : [[$arcs from] bus_name]}}]
    puts "ARC\\t[[$arcs to] bus_name]\\t$from\\t[$arcs role]"
}}
""")
    output = run(view, ["sta", "-no_init", "-exit", script], os.path.join(work, os.path.basename(path) + ".log"))
    if output is None:
        problems.append("its reader did not run")
    roles = {}
    if output is not None:
        for line in output.splitlines():
            if re.match(r"(Warning|Error)", line):
                problems.append(f"OpenSTA: {line.strip()}")
            if line.startswith("ARC\t"):
                _, to, source, role = line.split("\t")
                roles.setdefault(to, set()).add((source, role))
        if not roles:
            problems.append("OpenSTA finds no arc")
        for name in signal:
            direction = block["pins"][name][0].lower()
            wanted = expected_roles(name, direction)
            found = roles.get(name, set())
            for role in wanted:
                if len(role) == 1:
                    if not any(found_role == role[0] for _, found_role in found):
                        problems.append(f"no {role[0]} arc at {name}")
                elif role not in found:
                    problems.append(f"no {role[1]} arc from {role[0] or 'the pin'} at {name}")
            if not wanted and found and name != "scan_en":
                problems.append(f"unexpected arcs at {name}")
    if problems:
        miss(view, f"{len(problems)} problems: " + "; ".join(problems[:8]))
    else:
        arcs = sum(len(found) for found in roles.values())
        passed(view, f"{len(signal)} pins and {len(supplies)} pg_pins, {arcs} arc sets as expected by port group, "
                     f"limits on {limits} pins, read by OpenSTA")


# netlists: module ports against the DEF, instances against its components
def netlist_module(text):
    header = re.search(rf"^module {DESIGN} \(([^;]*)\);", text, re.M)
    if not header:
        return None
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);$", text, re.M):
        if msb == "":
            ports[name] = direction
        else:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
    masters = re.findall(r"^ ([A-Za-z_]\w*) (?:\\\S+ |\S+) \(", text, re.M)
    masters = [master for master in masters if master not in ("wire", "input", "output", "inout")]
    return {"order": [name.strip() for name in header.group(1).split(",")], "ports": ports, "masters": masters}


def check_netlists(views, block, corner_libs, work):
    found = {}
    for name, with_supplies in ((f"{DESIGN}.v", False), (f"{DESIGN}_phys.v", True)):
        view = "netlist/" + name
        path = os.path.join(views, name)
        text = read(path, view)
        if text is None:
            continue
        module = netlist_module(text)
        if module is None:
            miss(view, f"no module {DESIGN} header")
            continue
        problems = []
        wanted = {pin: direction.lower() for pin, (direction, use) in block["pins"].items()
                  if with_supplies or use not in ("POWER", "GROUND")}
        if module["ports"] != wanted:
            differ = sorted(set(module["ports"].items()) ^ set(wanted.items()))
            problems.append(f"{len(module['ports'])} ports for {len(wanted)} in the DEF; first differences {differ[:4]}")
        physical = sum(1 for master in module["masters"] if PHYSICAL.match(master))
        macros = {master: module["masters"].count(master) for master in MACROS}
        if macros != MACROS:
            problems.append(f"macros {macros}, {MACROS} expected")
        if with_supplies:
            if len(module["masters"]) != block["components"]:
                problems.append(f"{len(module['masters'])} instances for {block['components']} DEF components")
        elif physical:
            problems.append(f"{physical} physical-only instances")
        found[name] = (len(module["masters"]), physical)

        # OpenSTA links it; physical-only cells have no Liberty and become
        # black boxes, and the SRAMs' Liberty has no supply pins.
        script = os.path.join(work, name + ".tcl")
        with open(script, "w") as handle:
            handle.write("".join(f"read_liberty {lib}\n" for lib in corner_libs["ss"]))
            handle.write(f"read_verilog {path}\nlink_design {DESIGN}\nputs \"CELLS [llength [get_cells *]]\"\n")
        output = run(view, ["sta", "-no_init", "-exit", script], os.path.join(work, name + ".log"))
        if output is None:
            problems.append("its reader did not run")
        if output is not None:
            cells = re.search(r"^CELLS (\d+)$", output, re.M)
            if not cells or int(cells.group(1)) != len(module["masters"]):
                problems.append(f"OpenSTA links {cells.group(1) if cells else 'no'} cells")
            for line in output.splitlines():
                if not re.match(r"(Warning|Error)", line) or "STA-1212" in line or "timing group from output port" in line:
                    continue
                black_box = re.search(r"module (\S+) not found\. Creating black box", line)
                if with_supplies and black_box and PHYSICAL.match(black_box.group(1)):
                    continue
                if with_supplies and re.search(r"u_macro\s+port (VDD|VSS) not found", line):
                    continue
                problems.append(f"OpenSTA: {line.strip()[:120]}")
        if problems:
            miss(view, "; ".join(problems[:6]))
        else:
            passed(view, f"{len(module['ports'])} ports as in the DEF, {len(module['masters'])} instances "
                         f"({physical} physical-only), 9 SRAMs, linked by OpenSTA")
    if len(found) == 2:
        plain, full = found[f"{DESIGN}.v"], found[f"{DESIGN}_phys.v"]
        if plain[0] != full[0] - full[1]:
            miss("netlist", f"{plain[0]} instances without physical cells, {full[0] - full[1]} expected")


# SPEF: the header, and a D_NET for every net of the netlist with two pins or more
def netlist_nets(text):
    bits = {}
    for direction, msb, lsb, name in re.findall(r"^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);$", text, re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                bits[f"{name}[{bit}]"] = 1
        else:
            bits[name] = 1
    for connection in re.findall(r"\.\w+\(([^()]*)\)", text):
        for net in connection.strip().strip("{}").split(","):
            net = net.strip()
            if not net or re.match(r"\d+'b", net):
                continue
            net = net.lstrip("\\").strip()
            bits[net] = bits.get(net, 0) + 1
    return {net for net, count in bits.items() if count >= 2}


def check_spef(path, nets):
    view = "spef/" + os.path.basename(path)
    text = read(path, view)
    if text is None:
        return
    problems = []
    for keyword, pattern in (("*SPEF", r'^\*SPEF "'), ("*DESIGN", rf'^\*DESIGN "{DESIGN}"'), ("*DIVIDER", r"^\*DIVIDER /"),
                             ("*DELIMITER", r"^\*DELIMITER :"), ("*BUS_DELIMITER", r"^\*BUS_DELIMITER \[\]"),
                             ("*T_UNIT", r"^\*T_UNIT "), ("*C_UNIT", r"^\*C_UNIT "), ("*R_UNIT", r"^\*R_UNIT ")):
        if not re.search(pattern, text, re.M):
            problems.append(f"no {keyword} line")
    names = {}
    section = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.M | re.S)
    if section:
        for line in section.group(1).splitlines():
            index, name = line.split(" ", 1)
            names[index] = name.replace("\\", "")
    headers = set()
    for name in re.findall(r"^\*D_NET (\S+) [\d.eE+-]+$", text, re.M):
        headers.add(names.get(name, name.replace("\\", "")))
    ends = len(re.findall(r"^\*END$", text, re.M))
    if ends != len(headers):
        problems.append(f"{len(headers)} D_NET headers and {ends} *END lines")
    missing = sorted(nets - headers)
    if missing:
        problems.append(f"{len(missing)} nets of the netlist without a D_NET, first {missing[:4]}")
    if problems:
        miss(view, "; ".join(problems))
    else:
        passed(view, f"{len(headers)} D_NET headers, every one of the netlist's {len(nets)} connected nets among them")


# SDC: OpenSTA reads it on the netlist, and it holds the source's clocks and exceptions
def check_sdc(path, mode, corner, source, netlist, corner_libs, work):
    view = "sdc/" + os.path.basename(path)
    text = read(path, view)
    source_text = read(source, view)
    if text is None or source_text is None:
        return
    problems = []
    bounded = []
    script = os.path.join(work, os.path.basename(path) + ".tcl")
    with open(script, "w") as handle:
        handle.write("".join(f"read_liberty {lib}\n" for lib in corner_libs[corner]))
        handle.write(f"""read_verilog {netlist}
link_design {DESIGN}
puts "READING"
read_sdc {path}
puts "READ"
foreach clock [all_clocks] {{ puts "CLOCK [get_name $clock] [get_property $clock period]" }}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
foreach line [split $report \\n] {{
    if {{[regexp {{^\s+(\S+/\S+)$}} $line -> pin]}} {{
        set end [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0]
        set bound [expr {{$end ne "" && [$end is_path_delay] ? "BOUNDED" : "UNBOUNDED"}}]
        puts "ENDPOINT $bound $pin"
    }} elseif {{[string trim $line] ne ""}} {{
        puts "SETUP $line"
    }}
}}
puts "CHECKED"
""")
    output = run(view, ["sta", "-no_init", "-exit", script], os.path.join(work, os.path.basename(path) + ".log"))
    if output is None:
        problems.append("its reader did not run")
    if output is not None:
        reading = output.split("READING", 1)[-1]
        if "CHECKED" not in output:
            problems.append("OpenSTA stopped before the end")
        for line in reading.split("READ\n", 1)[0].splitlines():
            if re.match(r"(Warning|Error)", line) and "STA-1010" not in line:
                problems.append(f"OpenSTA: {line.strip()[:120]}")
        # The resets' first synchronizer stages have no clocked path; check_setup
        # lists them, and each must be bounded by a set_max_delay.
        bounded[:] = re.findall(r"^ENDPOINT BOUNDED (\S+)$", output, re.M)
        for pin in re.findall(r"^ENDPOINT UNBOUNDED (\S+)$", output, re.M):
            problems.append(f"{pin} is unconstrained and has no set_max_delay")
        for line in re.findall(r"^SETUP (.*)$", output, re.M):
            if not re.match(rf"Warning: There (is|are) {len(bounded)} unconstrained endpoints?\.$", line):
                problems.append(f"check_setup: {line.strip()[:120]}")
        clocks = dict(re.findall(r"^CLOCK (\S+) ([\d.e+-]+)$", output, re.M))
        wanted = dict(re.findall(r"create_clock -name (\S+) -period ([\d.]+)", source_text))
        for name, period in wanted.items():
            if name not in clocks or abs(float(clocks[name]) - float(period)) > 0.01:
                problems.append(f"clock {name} is {clocks.get(name, 'missing')}, {period} in {source}")
    for command in ("create_clock", "set_case_analysis", "set_max_delay", "set_false_path"):
        expected = len(re.findall(rf"^\s*{command}\b", source_text, re.M))
        seen = len(re.findall(rf"^{command}\b", text, re.M))
        if seen != expected:
            problems.append(f"{seen} {command} commands, {expected} in {source}")
    if problems:
        miss(view, "; ".join(problems[:6]))
    else:
        passed(view, f"read by OpenSTA on the netlist without a warning, clocks {sorted(wanted.items())}, "
                     f"exceptions as in {os.path.basename(source)}, check_setup clean but {len(bounded)} endpoints "
                     f"bounded by set_max_delay")


# GDS: the block's cell over the die, with the SRAMs as empty abstracts
def check_gds(path, block):
    view = "gds"
    if not os.path.isfile(path):
        miss(view, f"no file {path}")
        return
    try:
        import klayout.db as db
    except ImportError:
        miss(view, "the klayout Python module is missing; run this with $PYTHON_EXE")
        return
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(DESIGN)
    problems = []
    if top is None:
        miss(view, f"no cell {DESIGN} in {path}")
        return
    box = top.dbbox()
    if abs(box.width() - block["width"]) > 0.5 or abs(box.height() - block["height"]) > 0.5:
        problems.append(f"{DESIGN} spans {box.width():.3f} x {box.height():.3f} um")
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in MACROS:
            counts[name] = counts.get(name, 0) + 1
    for macro, count in MACROS.items():
        cell = layout.cell(macro)
        if cell is None:
            problems.append(f"no cell {macro}")
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if shapes or cell.child_cells():
            problems.append(f"{macro} holds {shapes} shapes, an empty abstract expected")
        if counts.get(macro, 0) != count:
            problems.append(f"{counts.get(macro, 0)} instances of {macro}, {count} expected")
    if problems:
        miss(view, "; ".join(problems))
    else:
        passed(view, f"{DESIGN} over {box.width():.2f} x {box.height():.2f} um, the nine SRAMs as empty cells")


# The kit's clock gates pass no rising edge in OpenSTA once scan_en holds
# their SE at 1, so the shift SDC would leave the gated registers unclocked. The
# readers take a run-time copy of the sequential cells without that condition.
def gate_copy(path, work):
    text = read(path, "kit")
    if text is None:
        return path
    pattern = (r'(timing \(\) \{\s*related_pin : "CLK";\s*sdf_cond : "[^"]*";\s*timing_sense : positive_unate;'
               r'\s*timing_type : combinational_(?:rise|fall);\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')
    text, count = re.subn(pattern, r"\1", text)
    if count == 0:
        miss("kit", f"no conditional clock-gate arc in {path}")
        return path
    copy = os.path.join(work, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, the committed SDC of a mode")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib_dir = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    corner_libs = {}
    for corner in CORNERS:
        libs = []
        for vt in ("LVT", "RVT", "SLVT"):
            for group, date, suffix in (("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
                                        ("SIMPLE", "211120", ".gz"), ("SEQ", "220123", "")):
                libs.append(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_{corner.upper()}_nldm_{date}.lib{suffix}")
        libs += [f"{lib_dir}/{macro}.lib" for macro in MACROS]
        for lib in libs:
            if not os.path.isfile(lib):
                miss("kit", f"no Liberty file {lib}")
        corner_libs[corner] = [gate_copy(lib, args.work) if "_SEQ_" in lib else lib for lib in libs]

    block = read_def(args.def_path)
    if block is None:
        print("CHECK VIEWS FAIL: no DEF to hold the views to")
        return 1
    sources = dict(item.split("=", 1) for item in args.sdc)
    for mode in MODES:
        if mode not in sources:
            miss("sdc", f"no committed SDC given for {mode} (--sdc {mode}=FILE)")

    views = args.views
    check_gds(args.gds, block)
    check_lef(os.path.join(views, f"{DESIGN}.lef"), block, args.work)
    for corner in CORNERS:
        for name in (f"{DESIGN}_{corner}.lib", f"{DESIGN}_{corner}_min.lib"):
            check_liberty(os.path.join(views, name), block, args.work)
    check_netlists(views, block, corner_libs, args.work)
    netlist = os.path.join(views, f"{DESIGN}.v")
    text = read(netlist, "spef")
    if text is not None:
        nets = netlist_nets(text)
        for corner in CORNERS:
            check_spef(os.path.join(views, f"{DESIGN}_{corner}.spef"), nets)
    for mode in MODES:
        for corner in CORNERS:
            if mode in sources:
                check_sdc(os.path.join(views, f"{DESIGN}_{mode}_{corner}.sdc"), mode, corner, sources[mode],
                          netlist, corner_libs, args.work)

    if misses:
        print(f"CHECK VIEWS FAIL: {len(misses)} misses ({', '.join(sorted(set(misses)))})")
        return 1
    print("CHECK VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
