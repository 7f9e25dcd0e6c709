#!/usr/bin/env python3
"""Writes a figure of signoff's report.json into runs/signoff.csv for each configuration.

signoff's own --record keeps the main figures only, so figures such as
leakage_power_mw are added here, one row a configuration, replacing an older row.
"""
import argparse
import csv
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--figure", required=True)
    parser.add_argument("--csv", required=True, type=Path)
    parser.add_argument("runs", nargs="+", help="NAME=SIGNOFF_OUT_DIR")
    args = parser.parse_args()

    values = {}
    for run in args.runs:
        name, _, folder = run.partition("=")
        report = Path(folder) / "report.json"
        if not name or not folder:
            sys.exit(f"record_figures: {run} is not NAME=FOLDER")
        if not report.is_file():
            sys.exit(f"record_figures: no {report}")
        figures = json.loads(report.read_text()).get("figures", {})
        if args.figure not in figures:
            sys.exit(f"record_figures: {report} has no figure {args.figure}")
        if json.loads(report.read_text()).get("name") != name:
            sys.exit(f"record_figures: {report} is a run of another configuration")
        values[name] = figures[args.figure]

    with args.csv.open() as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["name", "figure", "value"]:
        sys.exit(f"record_figures: {args.csv} has no name,figure,value header")
    kept = [row for row in rows[1:] if not (row[1] == args.figure and row[0] in values)]
    kept += [[name, args.figure, f"{value:.6g}"] for name, value in values.items()]
    kept.sort(key=lambda row: (row[0], row[1]))
    with args.csv.open("w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(rows[0])
        writer.writerows(kept)
    for name, value in values.items():
        print(f"record_figures: {name} {args.figure} {value:.6g}")


if __name__ == "__main__":
    main()
