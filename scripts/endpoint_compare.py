#!/usr/bin/env python3
"""The flow's slack at every endpoint against sign-off's, as an RST table.

Reads the endpoint files that flow/final_report.tcl writes with REPORT_ENDPOINTS=1
(<prefix>_<mode>_<corner>_endpoints.tsv, slack in ps) and the per-endpoint slack
rows of a sign-off run (<signoff>/timing/<mode>/<CORNER>/sta.tsv: 'slack', max or
min, check, ..., slack in ns, endpoint, startpoint), keeps the worst slack of each
endpoint on both sides, and gives for each mode, corner and check the number of
endpoints, the largest difference and where it lies, and for the pins named with
--pin or --pins-from their hold at FF and their largest difference. A missing file, an unparsed line, an endpoint that only one
side times or a named pin that either side lacks stops it with an error.
"""
import argparse
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
CHECKS = {"setup": "max", "hold": "min"}


def fail(message):
    raise SystemExit(f"endpoint_compare: {message}")


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(str(error))


def flow_slacks(path):
    slacks = {check: {} for check in CHECKS}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) == 5 and fields[0] in ("slew", "capacitance"):
            continue
        if len(fields) != 3 or fields[0] not in CHECKS:
            fail(f"{path}:{number}: cannot parse {line!r}")
        try:
            value = float(fields[2])
        except ValueError:
            fail(f"{path}:{number}: slack {fields[2]!r} is no number")
        table = slacks[fields[0]]
        table[fields[1]] = min(value, table.get(fields[1], value))
    return slacks


def signoff_slacks(path):
    slacks = {check: {} for check in CHECKS}
    side_of = {side: check for check, side in CHECKS.items()}
    for number, line in enumerate(read_lines(path), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[1] not in side_of:
            fail(f"{path}:{number}: cannot parse {line!r}")
        try:
            value = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"{path}:{number}: slack {fields[4]!r} is no number")
        table = slacks[side_of[fields[1]]]
        table[fields[5]] = min(value, table.get(fields[5], value))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="prefix of the flow's endpoint files")
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run")
    parser.add_argument("--pin", action="append", default=[], help="an endpoint to show; repeat")
    parser.add_argument("--pins-from", action="append", default=[],
                        help="a file whose first column (after # lines) names endpoints to show; repeat")
    args = parser.parse_args()

    pins = list(args.pin)
    for path in args.pins_from:
        for line in read_lines(path):
            if line.strip() and not line.startswith("#"):
                pins.append(line.split("\t")[0])

    out = [".. list-table::", "   :header-rows: 1", "",
           "   * - mode", "     - corner", "     - check", "     - endpoints",
           "     - largest difference (ps)", "     - at"]
    named = {}
    for mode in MODES:
        for corner in CORNERS:
            flow = flow_slacks(f"{args.flow}_{mode}_{corner}_endpoints.tsv")
            signoff = signoff_slacks(f"{args.signoff}/timing/{mode}/{corner.upper()}/sta.tsv")
            for check in CHECKS:
                a, b = flow[check], signoff[check]
                if not a or not b:
                    fail(f"{mode} {corner} {check}: no endpoint on one side")
                if set(a) != set(b):
                    only_flow = sorted(set(a) - set(b))[:3]
                    only_signoff = sorted(set(b) - set(a))[:3]
                    fail(f"{mode} {corner} {check}: endpoints differ (flow only {only_flow}, sign-off only {only_signoff})")
                worst = max(a, key=lambda pin: abs(a[pin] - b[pin]))
                out += [f"   * - {mode}", f"     - {corner.upper()}", f"     - {check}",
                        f"     - {len(a):,}", f"     - {abs(a[worst] - b[worst]):.3f}",
                        f"     - ``{worst}``"]
                for pin in pins:
                    if pin not in a:
                        fail(f"{mode} {corner} {check}: {pin} is not an endpoint")
                    entry = named.setdefault(pin, {"diff": 0.0})
                    entry["diff"] = max(entry["diff"], abs(a[pin] - b[pin]))
                    if check == "hold" and corner == "ff":
                        entry.setdefault("flow", []).append(a[pin])
                        entry.setdefault("signoff", []).append(b[pin])
    if named:
        out += ["", ".. list-table::", "   :header-rows: 1", "",
                "   * - endpoint", "     - hold at FF, flow (ps)", "     - hold at FF, sign-off (ps)",
                "     - largest difference, both modes, SS and FF, setup and hold (ps)"]
        for pin, entry in named.items():
            out += [f"   * - ``{pin}``", f"     - {min(entry['flow']):+.2f}",
                    f"     - {min(entry['signoff']):+.3f}", f"     - {entry['diff']:.3f}"]
    print("\n".join(out))


if __name__ == "__main__":
    sys.exit(main())
