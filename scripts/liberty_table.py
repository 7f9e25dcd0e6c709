#!/usr/bin/env python3
# Table of the Liberty views against sign-off's port timing, from make liberty-compare
import argparse
import bisect
import os
import re
import sys

DESIGN = "jiangxi_cal"
CORNERS = ("SS", "FF")
CONTEXTS = ("signed", "ideal")
CFG_OUTPUTS = ("cfg_ack", "cfg_rdata", "cfg_error")


def fail(text):
    print(f"liberty_table: FAIL {text}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        return handle.read()


def slacks(path):
    found = {}
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            found[(fields[1], fields[2])] = float(fields[3])
    if not found:
        fail(f"no slack in {path}")
    return found


def group(port):
    if port.startswith("fft_"):
        return "fft"
    if port.startswith("est_"):
        return "est"
    return "cfg_out" if port.split("[")[0] in CFG_OUTPUTS else "cfg_in"


def liberty(path):
    """{pin: {(clock, timing_type): [tables]}} with each table (kind, axis, values)."""
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{\n(.*?)\n    \}', read(path), re.S):
        name, body = match.groups()
        arcs = pins.setdefault(name, {})
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            text = timing.group(1)
            related = re.search(r'related_pin : "(\w+)";', text)
            kind = re.search(r"timing_type : (\w+);", text)
            if not related or not kind:
                continue
            tables = []
            for table, rest in re.findall(r"(\w+)\(\w+\) \{(.*?)\}", text, re.S):
                axis = re.search(r'index_1\("([^"]+)"\)', rest)
                values = re.search(r'values\("([^"]+)"\)', rest)
                tables.append((table, [float(value) for value in axis.group(1).split(",")] if axis else None,
                               [float(value) for value in values.group(1).split(",")]))
            arcs[(related.group(1), kind.group(1))] = tables
    if not pins:
        fail(f"no pin in {path}")
    return pins


def at_load(axis, values, load):
    if axis is None:
        return values[0]
    at = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
    x0, x1 = axis[at - 1], axis[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - x0) / (x1 - x0)


def arc_value(pins, names, clock, kind, tables, load, pick):
    found = []
    for name in names:
        for table, axis, values in pins.get(name, {}).get((clock, kind), []):
            if table in tables:
                found.append(at_load(axis, values, load))
    if not found:
        fail(f"no {kind} arc from {clock} at {names[0]} and the rest of its group")
    return pick(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sdc = read(args.sdc)
    est_load = re.search(r"^set_load (\S+) \[get_ports est_\*\]", sdc, re.M)
    load = re.search(r"^set_load (\S+) \[all_outputs\]", sdc, re.M)
    if not est_load or not load:
        fail(f"{args.sdc} gives no output loads")
    loads = {"est": float(est_load.group(1)), "cfg_out": float(load.group(1))}

    rows = []
    reproduced = []
    for corner in CORNERS:
        facts = read(os.path.join(args.work, f"signoff_signed_{corner}.tsv"))
        count = re.search(r"^rows\t(\d+)\t([\d.]+)$", facts, re.M)
        if not count or int(count.group(1)) < 200:
            fail(f"sign-off's port rows at {corner} were not reproduced")
        reproduced.append(f"{count.group(1)} at {corner}")
        signoff = {context: slacks(os.path.join(args.work, f"signoff_slacks_{context}_{corner}.tsv")) for context in CONTEXTS}
        model = {context: slacks(os.path.join(args.work, f"model_slacks_{context}_{corner}.tsv")) for context in CONTEXTS}
        late = liberty(os.path.join(args.views, f"{DESIGN}_{corner.lower()}.lib"))
        early = liberty(os.path.join(args.views, f"{DESIGN}_{corner.lower()}_min.lib"))

        for name, clock, side, label, source, kind, tables, pick in (
                ("fft", "clk_cal", "max", "setup", late, "setup_rising", ("rise_constraint", "fall_constraint"), max),
                ("fft", "clk_cal", "min", "hold", late, "hold_rising", ("rise_constraint", "fall_constraint"), max),
                ("est", "clk_cal", "max", "clock to output, late", late, "rising_edge", ("cell_rise", "cell_fall"), max),
                ("est", "clk_cal", "min", "clock to output, early", early, "rising_edge", ("cell_rise", "cell_fall"), min),
                ("cfg_in", "clk_cfg", "max", "setup", late, "setup_rising", ("rise_constraint", "fall_constraint"), max),
                ("cfg_in", "clk_cfg", "min", "hold", late, "hold_rising", ("rise_constraint", "fall_constraint"), max),
                ("cfg_out", "clk_cfg", "max", "clock to output, late", late, "rising_edge", ("cell_rise", "cell_fall"), max),
                ("cfg_out", "clk_cfg", "min", "clock to output, early", early, "rising_edge", ("cell_rise", "cell_fall"), min)):
            ports = sorted(port for port, port_side in signoff["signed"] if port_side == side and group(port) == name)
            if not ports:
                fail(f"no {name} port in sign-off's slacks at {corner}")
            differences = {}
            for context in CONTEXTS:
                missing = [port for port in ports if (port, side) not in model[context] or (port, side) not in signoff[context]]
                if missing:
                    fail(f"{len(missing)} {name} ports without a {side} slack in the {context} context at {corner}")
                differences[context] = [model[context][(port, side)] - signoff[context][(port, side)] for port in ports]
            arc = arc_value(source, ports, clock, kind, tables, loads.get(name, 0.0), pick)
            rows.append((name, label, corner, len(ports), arc,
                         min(signoff["signed"][(port, side)] for port in ports),
                         min(model["signed"][(port, side)] for port in ports),
                         differences["signed"], differences["ideal"]))

    titles = {"fft": "``fft_*``", "est": "``est_*``", "cfg_in": "``cfg_*`` inputs", "cfg_out": "``cfg_*`` outputs"}
    lines = [
        "Liberty views against sign-off",
        "==============================",
        "",
        f".. Generated by scripts/liberty_table.py (make liberty-compare) from run {args.run}; do not edit.",
        "",
        f"Run {args.run}. Sign-off's slack at each port of the routed block, against the slack of the same port",
        "through the Liberty views in a chip that has nothing but the block, with the same budgets, drivers, loads",
        "and derates. The session that stands for sign-off first reproduced every port row of sign-off's own",
        f"timing facts ({', '.join(reproduced)}). A difference is the Liberty slack less sign-off's, over the",
        "ports of the group, so a positive one means that the views are optimistic. The last column takes the",
        "drivers' delay off the clock pins on both sides and keeps their slew, for which the views' clock arcs",
        "were written, so that the views alone differ. Arcs of inputs are the",
        f"worst over the group, clock to output is read at {loads['est']:g} fF on ``est_*`` and",
        f"{loads['cfg_out']:g} fF on ``cfg_*``.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Ports",
        "     - Arc",
        "     - Corner",
        "     - Liberty (ps)",
        "     - Sign-off slack (ps)",
        "     - Liberty slack (ps)",
        "     - Difference (ps)",
        "     - No clock driver delay (ps)",
    ]
    for name, label, corner, count, arc, signoff_worst, model_worst, signed, ideal in rows:
        lines += [
            f"   * - {titles[name]} ({count})",
            f"     - {label}",
            f"     - {corner}",
            f"     - {arc:.1f}",
            f"     - {signoff_worst:.1f}",
            f"     - {model_worst:.1f}",
            f"     - {min(signed):+.1f} to {max(signed):+.1f}",
            f"     - {min(ideal):+.1f} to {max(ideal):+.1f}",
        ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    widest = max(max(abs(value) for value in row[7]) for row in rows)
    widest_ideal = max(max(abs(value) for value in row[8]) for row in rows)
    print(f"liberty_table: {len(rows)} rows written to {args.out}; widest difference {widest:.1f} ps, "
          f"{widest_ideal:.1f} ps without the clock drivers' delay")
    return 0


if __name__ == "__main__":
    sys.exit(main())
