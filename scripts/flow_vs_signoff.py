#!/usr/bin/env python3
"""Table of the flow's final timing figures against sign-off's, as reStructuredText."""

import argparse
import pathlib
import re
import sys

SESSIONS = [("ss", "func"), ("ss", "shift"), ("ff", "func"), ("ff", "shift")]
ROWS = [
    ("setup", "ss", "func"), ("setup", "ss", "shift"), ("setup", "ff", "func"), ("setup", "ff", "shift"),
    ("hold", "ff", "func"), ("hold", "ff", "shift"), ("hold", "ss", "func"), ("hold", "ss", "shift"),
    ("slew", "ss", "func"), ("slew", "ff", "func"), ("slew", "ss", "shift"), ("slew", "ff", "shift"),
    ("capacitance", "ss", "func"), ("capacitance", "ff", "func"),
    ("capacitance", "ss", "shift"), ("capacitance", "ff", "shift"),
]
WARNING = re.compile(r"^\[WARNING [A-Z]+-\d+\] ")


class ReportError(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise ReportError(f"{path} is empty")
    return lines


# flow side: one section file a corner and mode, written by flow/final_report.tcl
def flow_section(prefix, corner, mode):
    path = pathlib.Path(f"{prefix}_{mode}_{corner}.tsv")
    lines = read_lines(path)
    if lines[-1] != "end":
        raise ReportError(f"{path} is cut short")
    fields = {}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split("\t")
        if words[0] not in ("database", "parasitics", "corner", "mode", "setup", "hold", "slew", "capacitance"):
            raise ReportError(f"{path}:{number}: unexpected line: {line}")
        fields[words[0]] = words[1:]
    if fields.get("corner") != [corner] or fields.get("mode") != [mode]:
        raise ReportError(f"{path} holds {fields.get('corner')} {fields.get('mode')}, not {corner} {mode}")
    try:
        section = {"parasitics": fields["parasitics"][0], "database": fields["database"][0]}
        for check in ("setup", "hold"):
            wns, tns, misses, endpoint, startpoint = fields[check]
            section[check] = {"wns": float(wns), "tns": float(tns), "misses": int(misses), "at": endpoint}
        for kind in ("slew", "capacitance"):
            slack, misses, pin, limit, value = fields[kind]
            section[kind] = {"slack": float(slack), "misses": int(misses), "at": pin,
                             "limit": float(limit), "value": float(value)}
    except (KeyError, ValueError) as error:
        raise ReportError(f"{path}: cannot read the {error} figures") from None
    return section


# sign-off side: path reports in ns, one block a path
def signoff_paths(path):
    paths = []
    endpoint = None
    last_pin = None
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if text.startswith("Startpoint:"):
            endpoint = None
            last_pin = None
        pin = re.match(r"^(?:-?\d+\s+-?[\d.]+\s+)?(?:-?[\d.]+\s+){2,3}[v^] (\S+) \(", text)
        if pin:
            last_pin = pin.group(1)
        if text.endswith("data arrival time") and endpoint is None:
            if last_pin is None:
                raise ReportError(f"{path}:{number}: no endpoint pin ahead of the data arrival time")
            endpoint = last_pin
        slack = re.match(r"^(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", text)
        if slack:
            if endpoint is None:
                raise ReportError(f"{path}:{number}: slack without an endpoint")
            paths.append((float(slack.group(1)) * 1000.0, endpoint))
            endpoint = None
        elif "slack" in text:
            raise ReportError(f"{path}:{number}: unparsed slack line: {line}")
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


def signoff_limit(path, kind):
    title = {"slew": "max slew", "capacitance": "max capacitance"}[kind]
    rows = []
    seen_title = False
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not text or WARNING.match(text) or set(text) == {"-"}:
            continue
        if text == title:
            seen_title = True
            continue
        if re.match(r"^Pin\s+Limit\s+\w+\s+Slack$", text):
            continue
        row = re.match(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$", text)
        if not row:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        rows.append(row.groups())
    if not seen_title or len(rows) != 1:
        raise ReportError(f"{path}: expected '{title}' with one row, found {len(rows)}")
    pin, limit, value, slack, _ = rows[0]
    scale = 1000.0 if kind == "slew" else 1.0
    return {"slack": float(slack) * scale, "at": pin, "limit": float(limit) * scale, "value": float(value) * scale}


# worst slack of each endpoint from the run's table of facts, in ns
def signoff_endpoints(path, side):
    worst = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split("\t")
        if words[0] != "slack" or words[1] != side:
            continue
        if len(words) < 6:
            raise ReportError(f"{path}:{number}: unparsed slack line")
        slack = float(words[4]) * 1000.0
        worst[words[5]] = min(slack, worst.get(words[5], slack))
    if not worst:
        raise ReportError(f"{path} holds no {side} slack")
    return worst


def signoff_section(run, corner, mode):
    folder = run / "timing" / mode / corner.upper()
    section = {}
    for check, side in (("setup", "max"), ("hold", "min")):
        # The path report rounds to 0.1 ps, so the slack is taken from the table of facts.
        reported, endpoint = min(signoff_paths(folder / f"{check}.rpt"))
        endpoints = signoff_endpoints(folder / "sta.tsv", side)
        wns = min(endpoints.values())
        if abs(reported - wns) > 0.05 or abs(endpoints.get(endpoint, float("inf")) - wns) > 0.05:
            raise ReportError(f"{folder}: {check}.rpt gives {reported:.2f} ps at {endpoint}, sta.tsv {wns:.2f} ps")
        tns = sum(slack for slack in endpoints.values() if slack < 0)
        misses = sum(1 for slack in endpoints.values() if slack < 0)
        section[check] = {"wns": wns, "tns": tns, "misses": misses, "at": endpoint}
    section["slew"] = signoff_limit(folder / "max_slew.rpt", "slew")
    section["capacitance"] = signoff_limit(folder / "max_capacitance.rpt", "capacitance")
    return section


def table(flow, signoff, flow_prefix, run):
    out = []
    out.append(".. Generated by scripts/flow_vs_signoff.py from the flow's final report and a sign-off run.")
    out.append("")
    out.append("Flow figures against sign-off")
    out.append("=============================")
    out.append("")
    database = pathlib.Path(flow[("ss", "func")]["database"]).name
    parasitics = flow[("ss", "func")]["parasitics"]
    if parasitics.endswith(".spef"):
        parasitics = f"``{pathlib.Path(parasitics).name}``"
    out.append(f"The flow's figures come from ``flow/final_report.tcl`` on ``{database}`` with parasitics from "
               f"{parasitics} (section files ``{pathlib.Path(flow_prefix).name}_*``). Sign-off's come from the timing reports "
               f"in ``{run}/timing``, with TNS and exact slack from its ``sta.tsv``. "
               f"Slack and slew are in ps and capacitance in fF. The difference is the flow's figure "
               f"minus sign-off's. Sign-off also times TT, which the flow does not.")
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    header = ["Check", "Corner", "Mode", "Flow", "Sign-off", "Difference", "Endpoint or pin"]
    out.append("   * - " + header[0])
    out.extend(f"     - {word}" for word in header[1:])
    for check, corner, mode in ROWS:
        ours = flow[(corner, mode)][check]
        theirs = signoff[(corner, mode)][check]
        if check in ("setup", "hold"):
            items = [(f"{check} WNS", ours["wns"], theirs["wns"], ours["at"], theirs["at"]),
                     (f"{check} TNS", ours["tns"], theirs["tns"], "", "")]
        else:
            label = "max slew, slack" if check == "slew" else "max capacitance, slack"
            items = [(label, ours["slack"], theirs["slack"], ours["at"], theirs["at"])]
        for label, flow_value, signoff_value, flow_at, signoff_at in items:
            at = f"``{flow_at}``" if flow_at == signoff_at else f"flow ``{flow_at}``, sign-off ``{signoff_at}``"
            cells = [label, corner.upper(), mode, f"{flow_value:+.2f}", f"{signoff_value:+.2f}",
                     f"{round(flow_value - signoff_value, 2) + 0.0:+.2f}", at if flow_at or signoff_at else ""]
            out.append("   * - " + cells[0])
            out.extend(f"     - {cell}" if cell else "     -" for cell in cells[1:])
    out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow_prefix", help="the flow's section files without _MODE_CORNER.tsv, e.g. build/flow/reports/final")
    parser.add_argument("signoff_run", help="a sign-off run folder, e.g. build/signoff/full")
    parser.add_argument("output", help="the .rst file to write")
    arguments = parser.parse_args()
    run = pathlib.Path(arguments.signoff_run)
    try:
        flow = {session: flow_section(arguments.flow_prefix, *session) for session in SESSIONS}
        signoff = {session: signoff_section(run, *session) for session in SESSIONS}
    except ReportError as error:
        print(f"flow_vs_signoff: FAIL {error}", file=sys.stderr)
        return 1
    text = table(flow, signoff, arguments.flow_prefix, arguments.signoff_run)
    pathlib.Path(arguments.output).write_text(text)
    print(f"flow_vs_signoff: wrote {arguments.output}, {len(ROWS)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
