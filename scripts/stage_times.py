#!/usr/bin/env python3
"""Run time and peak memory of each flow stage and sign-off step, as an RST table.

Reads the files that /usr/bin/time -f '%e %M' wrote (build/flow/logs/*.time from the
Makefile, build/step_times/*.time from scripts/steps.sh). A file that cannot be read
fails the script.
"""
import argparse
import pathlib
import sys


def read_time(path):
    # /usr/bin/time puts a status line first when the command failed
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines:
        raise ValueError(f"{path}: empty")
    fields = lines[-1].split()
    if len(fields) != 2:
        raise ValueError(f"{path}: cannot read '{lines[-1]}'")
    seconds, kilobytes = float(fields[0]), int(fields[1])
    failed = any(line.startswith("Command") for line in lines[:-1])
    return seconds, kilobytes, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    parser.add_argument("--exclude", action="append", default=[], help="a stage or step to leave out")
    args = parser.parse_args()

    rows = []
    for folder in args.folders:
        files = sorted(folder.glob("*.time"))
        if not files:
            sys.exit(f"stage_times: no .time files in {folder}")
        for path in files:
            if path.stem in args.exclude:
                continue
            try:
                seconds, kilobytes, failed = read_time(path)
            except ValueError as error:
                sys.exit(f"stage_times: {error}")
            rows.append((path.stem, seconds, kilobytes, failed))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Stage or step")
    print("     - Wall time (min)")
    print("     - Peak memory (GB)")
    for name, seconds, kilobytes, failed in rows:
        print(f"   * - {name}{' (failed)' if failed else ''}")
        print(f"     - {seconds / 60:.1f}")
        print(f"     - {kilobytes / 1024 / 1024:.1f}")


if __name__ == "__main__":
    main()
