#!/usr/bin/env python3
"""Content hashes of the flow's stage databases, and the first stage where two builds part."""

import argparse
import concurrent.futures
import hashlib
import os
import pathlib
import re
import subprocess
import sys

FLOW_ORDER = ["synth", "02_floorplan", "03_pdn", "04_place", "05_cts", "06_groute", "06_route", "06_eco",
              "07_final", "08_hold_eco", "09_leakage_eco", "10_clamp_eco", "11_window_eco", "12_bridge_eco"]
SESSION_SCRIPT = pathlib.Path(__file__).with_suffix(".tcl")
SESSION_TIMEOUT = 1800
PARALLEL_SESSIONS = 3


class ManifestError(Exception):
    pass


def kinds(stage):
    return ["netlist"] if stage == "synth" else ["def", "netlist"]


def stage_source(flow_dir, stage):
    return flow_dir / ("synth.v" if stage == "synth" else f"{stage}.odb")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_views(database, stage, work):
    """DEF and Verilog netlist of one database, from its own OpenROAD session."""
    views = {"def": work / f"{stage}.def", "netlist": work / f"{stage}.v"}
    for path in views.values():
        path.unlink(missing_ok=True)
    log = work / f"{stage}.log"
    environment = {"DB": str(database), "DEF_OUT": str(views["def"]), "NETLIST_OUT": str(views["netlist"])}
    command = ["openroad", "-exit", "-no_init", "-threads", "1", str(SESSION_SCRIPT)]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT)
    except FileNotFoundError:
        raise ManifestError("openroad is not on the PATH") from None
    except subprocess.TimeoutExpired:
        raise ManifestError(f"{stage}: OpenROAD session timed out after {SESSION_TIMEOUT} s, see {log}") from None
    if result.returncode != 0:
        raise ManifestError(f"{stage}: OpenROAD session failed (exit {result.returncode}), see {log}")
    for path in views.values():
        if not path.is_file() or path.stat().st_size == 0:
            raise ManifestError(f"{stage}: session wrote no {path}, see {log}")
    return views


def hash_stages(flow_dir, stages, work, allow_missing):
    """Rows {(stage, kind): (sha256, bytes)}, and the stages whose source file is absent."""
    work.mkdir(parents=True, exist_ok=True)
    missing = [stage for stage in stages if not stage_source(flow_dir, stage).is_file()]
    if missing and not allow_missing:
        raise ManifestError(f"no file for stage {', '.join(missing)} in {flow_dir}")

    # OpenROAD writes no date, path or tool version into the DEF or the netlist,
    # so both are hashed exactly as written.
    files = {}
    if "synth" in stages and "synth" not in missing:
        files[("synth", "netlist")] = stage_source(flow_dir, "synth")
    databases = [stage for stage in stages if stage != "synth" and stage not in missing]
    with concurrent.futures.ThreadPoolExecutor(PARALLEL_SESSIONS) as pool:
        jobs = {stage: pool.submit(write_views, stage_source(flow_dir, stage), stage, work) for stage in databases}
        for stage, job in jobs.items():
            for kind, path in job.result().items():
                files[(stage, kind)] = path

    rows = {key: (sha256(path), path.stat().st_size) for key, path in files.items()}
    return rows, missing


def read_manifest(path):
    if not path.is_file():
        raise ManifestError(f"{path} is missing")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if (len(fields) != 4 or fields[0] not in FLOW_ORDER or fields[1] not in kinds(fields[0])
                or not re.fullmatch(r"[0-9a-f]{64}", fields[2]) or not fields[3].isdigit()
                or (fields[0], fields[1]) in rows):
            raise ManifestError(f"{path}:{number}: unparsed line: {line}")
        rows[(fields[0], fields[1])] = (fields[2], int(fields[3]))
    stages = {stage for stage, _ in rows}
    if not stages:
        raise ManifestError(f"{path} lists no stage")
    for stage in stages:
        for kind in kinds(stage):
            if (stage, kind) not in rows:
                raise ManifestError(f"{path}: stage {stage} has no {kind} row")
    return rows


def compare(reference, candidate, candidate_missing=()):
    """Print one line a stage; return the exit code."""
    stages = [stage for stage in FLOW_ORDER if any(key[0] == stage for key in list(reference) + list(candidate))]
    first = None
    for stage in stages:
        keys = [(stage, kind) for kind in kinds(stage)]
        if stage in candidate_missing or not all(key in reference and key in candidate for key in keys):
            status = "missing"
        else:
            changed = [key[1] for key in keys if reference[key] != candidate[key]]
            status = f"differs ({', '.join(changed)})" if changed else "same"
        print(f"{stage:16} {status}")
        if status != "same" and first is None:
            first = stage
    if first:
        print(f"first stage that differs: {first}")
        return 1
    print(f"stage manifest: all {len(stages)} stages match")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="hash the listed stages of a flow folder")
    write.add_argument("--flow-dir", type=pathlib.Path, required=True)
    write.add_argument("--stages", required=True, help="comma-separated, e.g. synth,02_floorplan,03_pdn")
    write.add_argument("--out", type=pathlib.Path, required=True)
    write.add_argument("--work", type=pathlib.Path, required=True, help="folder for the written DEF and netlists")
    check = commands.add_parser("check", help="hash a flow folder again and compare it with a manifest")
    check.add_argument("--flow-dir", type=pathlib.Path, required=True)
    check.add_argument("--manifest", type=pathlib.Path, required=True)
    check.add_argument("--work", type=pathlib.Path, required=True)
    between = commands.add_parser("compare", help="compare two written manifests")
    between.add_argument("reference", type=pathlib.Path)
    between.add_argument("candidate", type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        if arguments.command == "write":
            stages = [stage for stage in arguments.stages.split(",") if stage]
            unknown = [stage for stage in stages if stage not in FLOW_ORDER]
            if unknown or not stages:
                raise ManifestError(f"unknown stage {', '.join(unknown) or '(none given)'}; "
                                    f"stages are {', '.join(FLOW_ORDER)}")
            rows, _ = hash_stages(arguments.flow_dir, stages, arguments.work, allow_missing=False)
            lines = [f"# written by scripts/stage_manifest.py from {arguments.flow_dir}"]
            for stage in [stage for stage in FLOW_ORDER if stage in stages]:
                for kind in kinds(stage):
                    digest, size = rows[(stage, kind)]
                    lines.append(f"{stage}\t{kind}\t{digest}\t{size}")
            arguments.out.parent.mkdir(parents=True, exist_ok=True)
            arguments.out.write_text("\n".join(lines) + "\n")
            print(f"stage_manifest: wrote {arguments.out} ({len(stages)} stages)")
            return 0
        if arguments.command == "check":
            reference = read_manifest(arguments.manifest)
            stages = sorted({stage for stage, _ in reference}, key=FLOW_ORDER.index)
            rows, missing = hash_stages(arguments.flow_dir, stages, arguments.work, allow_missing=True)
            return compare(reference, rows, missing)
        return compare(read_manifest(arguments.reference), read_manifest(arguments.candidate))
    except ManifestError as error:
        print(f"stage_manifest: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
