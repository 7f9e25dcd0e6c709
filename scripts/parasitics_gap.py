#!/usr/bin/env python3
"""Gap between the global-route estimate and extracted parasitics, endpoint by endpoint."""

import argparse
import pathlib
import re
import sys

# corner, mode, check
SESSIONS = [("ss", "func", "setup"), ("ss", "shift", "setup"), ("ff", "func", "hold"), ("ff", "shift", "hold"),
            ("ss", "func", "hold")]
LIMITS = [("ss", "func", "slew"), ("ff", "func", "slew"), ("ss", "func", "capacitance"), ("ff", "func", "capacitance")]


class DumpError(Exception):
    pass


def read_dump(prefix, corner, mode):
    path = pathlib.Path(f"{prefix}_{mode}_{corner}_endpoints.tsv")
    if not path.is_file():
        raise DumpError(f"{path} is missing")
    slacks = {"setup": {}, "hold": {}}
    limits = {"slew": {}, "capacitance": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        try:
            if words[0] in slacks and len(words) == 3:
                slacks[words[0]][words[1]] = float(words[2])
            elif words[0] in limits and len(words) == 5:
                limits[words[0]][words[1]] = (float(words[2]), float(words[3]))
            else:
                raise ValueError
        except ValueError:
            raise DumpError(f"{path}:{number}: unparsed line: {line}") from None
    for kind, table in list(slacks.items()) + list(limits.items()):
        if not table:
            raise DumpError(f"{path} holds no {kind} line")
    return slacks, limits


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def slack_gap(estimate, extracted, window, exclude):
    """Extracted minus estimated slack, over the endpoints whose estimate lies within window ps of zero."""
    common = [pin for pin in estimate if pin in extracted and not (exclude and exclude.search(pin))]
    near = [pin for pin in common if estimate[pin] < window]
    gaps = [(extracted[pin] - estimate[pin], pin) for pin in near]
    return len(common), gaps


def limit_gap(estimate, extracted, share):
    """Extracted minus estimated value in % of the limit, and their ratio, over pins estimated above share of the limit."""
    gaps = []
    for pin, (limit, value) in estimate.items():
        if pin not in extracted or value < share * limit or value <= 0:
            continue
        gaps.append(((extracted[pin][1] - value) / limit * 100.0, extracted[pin][1] / value, pin))
    return gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate_prefix", help="endpoint dumps on the global-route estimate, e.g. build/flow/reports/groute")
    parser.add_argument("extracted_prefix", help="endpoint dumps on extracted parasitics, e.g. build/flow/reports/final")
    parser.add_argument("--window", type=float, default=50.0, help="estimated slack (ps) below which an endpoint counts")
    parser.add_argument("--shares", type=float, nargs="+", default=[0.2, 0.4, 0.6],
                        help="shares of the limit above which an estimated pin counts")
    parser.add_argument("--exclude", help="regular expression of endpoints to leave out of the slack figures")
    arguments = parser.parse_args()
    exclude = re.compile(arguments.exclude) if arguments.exclude else None
    dumps = {}
    try:
        for corner, mode in sorted({(corner, mode) for corner, mode, _ in SESSIONS + LIMITS}):
            dumps[("estimate", corner, mode)] = read_dump(arguments.estimate_prefix, corner, mode)
            dumps[("extracted", corner, mode)] = read_dump(arguments.extracted_prefix, corner, mode)
    except DumpError as error:
        print(f"parasitics_gap: FAIL {error}", file=sys.stderr)
        return 1

    print(f"slack, extracted minus estimate (ps), endpoints with an estimated slack below {arguments.window:g} ps"
          + (f", without those matching {arguments.exclude}" if exclude else ""))
    print(f"{'check':6} {'corner':6} {'mode':6} {'common':>7} {'near':>6} {'worst':>8} {'0.1%':>8} {'1%':>8} "
          f"{'median':>8} {'99%':>8} {'best':>8}  worst endpoint")
    for corner, mode, check in SESSIONS:
        common, gaps = slack_gap(dumps[("estimate", corner, mode)][0][check],
                                 dumps[("extracted", corner, mode)][0][check], arguments.window, exclude)
        if not gaps:
            print(f"{check:6} {corner:6} {mode:6} {common:7d} {0:6d}  no endpoint in the window")
            continue
        values = [gap for gap, _ in gaps]
        print(f"{check:6} {corner:6} {mode:6} {common:7d} {len(gaps):6d} {min(values):8.2f} {percentile(values, 0.001):8.2f} "
              f"{percentile(values, 0.01):8.2f} {percentile(values, 0.5):8.2f} {percentile(values, 0.99):8.2f} "
              f"{max(values):8.2f}  {min(gaps)[1]}")

    print()
    print("limits, extracted minus estimate in % of the limit, and extracted over estimate")
    print(f"{'limit':12} {'corner':6} {'estimate':>9} {'pins':>6} {'99%':>7} {'worst':>7} {'ratio 99%':>10} {'worst':>7}  worst pin")
    for corner, mode, kind in LIMITS:
        for share in arguments.shares:
            gaps = limit_gap(dumps[("estimate", corner, mode)][1][kind], dumps[("extracted", corner, mode)][1][kind], share)
            label = f">={share * 100:.0f}%"
            if not gaps:
                print(f"{kind:12} {corner:6} {label:>9} {0:6d}  no pin")
                continue
            points = sorted(gap for gap, _, _ in gaps)
            ratios = sorted(ratio for _, ratio, _ in gaps)
            print(f"{kind:12} {corner:6} {label:>9} {len(gaps):6d} {percentile(points, 0.99):7.2f} {points[-1]:7.2f} "
                  f"{percentile(ratios, 0.99):10.3f} {ratios[-1]:7.3f}  {max(gaps)[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
