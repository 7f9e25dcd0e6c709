#!/usr/bin/env python3
"""Hold slack by endpoint group, before and after a change, as an RST table, and
optionally the setup endpoints at SS under a threshold.

Reads the endpoint files that flow/final_report.tcl writes with REPORT_ENDPOINTS=1
(<prefix>_<mode>_<corner>_endpoints.tsv: check, pin, slack in ps, then the slew and
capacitance rows, which it passes over) for both modes
and the SS and FF corners, for two measurements (before and after), and gives for
each group of endpoints its count, its worst hold at FF and at SS (the lower of the
two modes) and the number of endpoints under a threshold at FF. A missing file, a
line it cannot parse, an endpoint that fits no group or two measurements with
different endpoints stop it with an error.
"""
import argparse
import re
import sys

MODES = ("func", "shift")
CORNERS = ("ff", "ss")

# (group, test on the pin's last name); the first that matches takes the endpoint
GROUPS = [
    ("SRAM write data", lambda leaf, inst: leaf == "wd_in"),
    ("SRAM address and controls", lambda leaf, inst: leaf in ("addr_in", "we_in", "ce_in")),
    ("flop scan inputs", lambda leaf, inst: leaf == "SI"),
    ("flop data inputs", lambda leaf, inst: leaf == "D"),
    ("clock-gate enables", lambda leaf, inst: leaf == "ENA"),
    ("output ports", lambda leaf, inst: inst is None),
]


def group_of(pin):
    if "/" in pin:
        inst, leaf = pin.rsplit("/", 1)
    else:
        inst, leaf = None, pin
    leaf = re.sub(r"\[\d+\]$", "", leaf)
    for name, test in GROUPS:
        if test(leaf, inst):
            return name
    raise SystemExit(f"hold_groups: endpoint {pin} fits no group")


def read(prefix):
    """worst hold of each endpoint per corner over both modes"""
    worst = {corner: {} for corner in CORNERS}
    worst["setup"] = {}
    for mode in MODES:
        for corner in CORNERS:
            path = f"{prefix}_{mode}_{corner}_endpoints.tsv"
            try:
                lines = open(path).read().splitlines()
            except OSError as error:
                raise SystemExit(f"hold_groups: {error}")
            count = 0
            for number, line in enumerate(lines, 1):
                fields = line.split("\t")
                # limit rows: kind, pin, limit, value, slack
                if len(fields) == 5 and fields[0] in ("slew", "capacitance"):
                    continue
                if len(fields) != 3 or fields[0] not in ("setup", "hold"):
                    raise SystemExit(f"hold_groups: {path}:{number}: cannot parse {line!r}")
                try:
                    slack = float(fields[2])
                except ValueError:
                    raise SystemExit(f"hold_groups: {path}:{number}: slack {fields[2]!r} is no number")
                if fields[0] != "hold":
                    if corner == "ss":
                        table = worst["setup"]
                        table[fields[1]] = min(slack, table.get(fields[1], slack))
                    continue
                count += 1
                table = worst[corner]
                table[fields[1]] = min(slack, table.get(fields[1], slack))
            if count == 0:
                raise SystemExit(f"hold_groups: {path} has no hold endpoint")
    if set(worst["ff"]) != set(worst["ss"]):
        raise SystemExit(f"hold_groups: {prefix}: SS and FF time different endpoints")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="prefix of the first measurement")
    parser.add_argument("--after", required=True, help="prefix of the second measurement")
    parser.add_argument("--threshold", type=float, default=10.0, help="ps")
    parser.add_argument("--setup-threshold", type=float, help="also count setup endpoints at SS under this (ps)")
    parser.add_argument("--title", default="")
    parser.add_argument("--added", help="file of cells that the change added, a name a line: their endpoints "
                        "may be new, and are listed apart")
    args = parser.parse_args()

    before, after = read(args.before), read(args.after)
    added = set()
    if args.added:
        with open(args.added) as handle:
            added = {line.strip() for line in handle if line.strip()}
    # cells that a change adds have endpoints of their own only if they are flops
    gone = sorted(set(before["ff"]) - set(after["ff"]))
    new = sorted(set(after["ff"]) - set(before["ff"]))
    unlisted = [pin for pin in new if pin.rsplit("/", 1)[0] not in added]
    if gone or unlisted:
        raise SystemExit(f"hold_groups: the measurements time different endpoints (only before: {gone[:3]}, "
                         f"only after and not added: {unlisted[:3]})")

    rows = {name: [] for name, _ in GROUPS}
    for pin in before["ff"]:
        rows[group_of(pin)].append(pin)

    def worst(table, pins):
        pin = min(pins, key=lambda p: table[p])
        return table[pin], pin

    out = []
    if args.title:
        out += [f".. {args.title}", ""]
    out += [".. list-table::", "   :header-rows: 1", "",
            "   * - endpoint group", "     - endpoints",
            "     - worst hold at FF before, after (ps)",
            "     - worst hold at SS before, after (ps)",
            f"     - under {args.threshold:g} ps at FF before, after"]
    for name, _ in GROUPS:
        pins = rows[name]
        if not pins:
            continue
        ff0, ff1 = worst(before["ff"], pins)[0], worst(after["ff"], pins)[0]
        ss0, ss1 = worst(before["ss"], pins)[0], worst(after["ss"], pins)[0]
        under0 = sum(before["ff"][p] < args.threshold for p in pins)
        under1 = sum(after["ff"][p] < args.threshold for p in pins)
        out += [f"   * - {name}", f"     - {len(pins):,}",
                f"     - {ff0:.2f}, {ff1:.2f}", f"     - {ss0:.2f}, {ss1:.2f}",
                f"     - {under0}, {under1}"]
    if new:
        out += ["", ".. list-table::", "   :header-rows: 1", "",
                "   * - endpoint of an added cell", "     - hold at FF (ps)", "     - hold at SS (ps)"]
        for pin in new:
            out += [f"   * - ``{pin}``", f"     - {after['ff'][pin]:.2f}", f"     - {after['ss'][pin]:.2f}"]
    if args.setup_threshold is not None:
        if not before["setup"] or not after["setup"]:
            raise SystemExit("hold_groups: a measurement has no setup endpoint at SS")
        limit = args.setup_threshold
        out += ["", ".. list-table::", "   :header-rows: 1", "",
                "   * - setup at SS, both modes", "     - endpoints", "     - worst (ps)",
                f"     - under {limit:g} ps"]
        for label, table in (("before", before["setup"]), ("after", after["setup"])):
            out += [f"   * - {label}", f"     - {len(table):,}", f"     - {min(table.values()):.2f}",
                    f"     - {sum(slack < limit for slack in table.values()):,}"]
    print("\n".join(out))


if __name__ == "__main__":
    sys.exit(main())
