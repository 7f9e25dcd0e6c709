#!/usr/bin/env python3
# Runs the equivalence proofs of mutation survivors 18, 105 and 106 and the window reply proofs
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FORMAL_DIR = Path(__file__).resolve().parent
PROVE_TASKS = ("prove", "guarded", "lemmas", "sequence", "code", "divide", "write", "product",
               "valid", "returned", "issued", "waiting", "active")
TOOLS = ("sby", "yosys", "yosys-smtbmc", "yosys-abc", "yices-smt2")

# sby file, task, RTL (release 1.4 or the 1.3 copy), expected result, time limit (s),
# assertions that a task expected to fail must fail
TASKS = [
    ("s1_control", "prove", "new", "PASS", 600, None),
    ("s1_control", "cover", "new", "PASS", 600, None),
    ("s1_control", "strict", "new", "FAIL", 600, {"width_legal"}),
    ("s2_sequencer", "prove", "new", "PASS", 600, None),
    ("s2_sequencer", "cover", "new", "PASS", 1800, None),
    ("s2_sequencer", "narrow", "new", "FAIL", 900, {"start_spacing"}),
    ("s3_sumbank", "prove", "new", "PASS", 600, None),
    ("s3_sumbank", "cover", "new", "PASS", 600, None),
    ("s3_sumbank", "short", "new", "FAIL", 600, {"record_spacing"}),
    ("s4_estimate", "prove", "new", "PASS", 600, None),
    ("s4_estimate", "cover", "new", "PASS", 600, None),
    ("s4_estimate", "nospacing", "new", "FAIL", 600, {"retry_never"}),
    ("m105_fit", "prove", "new", "PASS", 1800, None),
    ("m105_fit", "cover", "new", "PASS", 1800, None),
    ("m105_fit", "early", "new", "FAIL", 900, {"outputs_equal", "record_equal"}),
    ("m18_refmem", "prove", "new", "PASS", 600, None),
    ("m18_refmem", "cover", "new", "PASS", 600, None),
    ("m18_refmem", "late", "new", "FAIL", 600, {"outputs_equal", "read_equal"}),
    ("m18_replies", "prove", "new", "PASS", 600, None),
    ("m18_replies", "cover", "new", "PASS", 600, None),
    ("m18_replies", "early", "new", "FAIL", 600, {"sum_reply", "fit_reply"}),
    ("window_replies", "prove", "new", "PASS", 600, None),
    ("window_replies", "cover", "new", "PASS", 600, None),
    ("window_replies", "early", "new", "FAIL", 600, {"sum_reply", "ref_reply"}),
    ("f1_stream", "prove", "new", "PASS", 600, None),
    ("f1_stream", "cover", "new", "PASS", 600, None),
    ("f1_stream", "same", "new", "FAIL", 600, {"fault_busy"}),
    ("f2_control", "prove", "new", "PASS", 600, None),
    ("f2_control", "cover", "new", "PASS", 600, None),
    ("f2_control", "unarmed", "new", "FAIL", 600, {"request_quiet"}),
    ("f2_control", "drift", "new", "FAIL", 600, {"settings_held"}),
    ("f2_control", "prove", "old", "FAIL", 600, {"request_quiet"}),
    ("f3_estimate", "lemmas", "new", "PASS", 600, None),
    ("f3_estimate", "sequence", "new", "PASS", 600, None),
    ("f3_estimate", "code", "new", "PASS", 600, None),
    ("f3_estimate", "divide", "new", "PASS", 600, None),
    ("f3_estimate", "write", "new", "PASS", 600, None),
    ("f3_estimate", "product", "new", "PASS", 600, None),
    ("f3_estimate", "valid", "new", "PASS", 600, None),
    ("f3_estimate", "returned", "new", "PASS", 600, None),
    ("f3_estimate", "issued", "new", "PASS", 600, None),
    ("f3_estimate", "waiting", "new", "PASS", 600, None),
    ("f3_estimate", "active", "new", "PASS", 600, None),
    ("f3_estimate", "prove", "new", "PASS", 600, None),
    ("f3_estimate", "guarded", "new", "PASS", 600, None),
    ("f3_estimate", "cover", "new", "PASS", 600, None),
    ("f3_estimate", "early", "new", "FAIL", 600, {"fit_reply"}),
    ("f3_estimate", "nospacing", "new", "FAIL", 600, {"line_age"}),
    ("f4_chains", "prove", "new", "PASS", 600, None),
    ("f4_chains", "cover", "new", "PASS", 3600, None),
    ("f4_chains", "unheld", "new", "FAIL", 600, {"end_spacing"}),
]

# survivor 106, which the proofs of steps 1 to 4 are about
UNWRAP_LINE = 535
UNWRAP_TEXT = "    wire write_needed = u4_valid || (u5_pending && !sram_unwrap_write);\n"

# survivor 105 and the negative mutant, both from the x_center load at count 17
FIT_LINE = 534
FIT_TEXT = ("        if (x_count == 5'd17) begin\n"
            "            x_center <= center_next;\n")
FIT_MUTANTS = {
    "cal_fit_mutant": ("        if (1'b1) begin\n"
                       "            x_center <= center_next;\n"
                       "        end\n"
                       "        if (x_count == 5'd17) begin\n"),
    "cal_fit_early": ("        if (x_count == 5'd16) begin\n"
                      "            x_center <= center_next;\n"
                      "        end\n"
                      "        if (x_count == 5'd17) begin\n"),
}
FIT_MODULE = "module cal_fit #(\n"

# survivor 18 and the negative mutant, both from the window_lane load on line 73
REFMEM_LINE = 73
REFMEM_TEXT = ("        if (win_ref_req) begin\n"
               "            window_lane <= win_ref_index[0];\n")
REFMEM_MUTANTS = {
    "cal_refmem_mutant": ("        if (!win_ref_req) begin\n"
                          "            window_lane <= win_ref_index[0];\n"),
    "cal_refmem_late": ("        if (win_ref_done) begin\n"
                        "            window_lane <= win_ref_index[0];\n"),
}
REFMEM_MODULE = "module cal_refmem (\n"

# The FIT reply steps assume on each module's ports what another step proves on
# another module's ports, so these ports must be wired to the same nets in jiangxi_cal.
CHAIN_PORTS = {
    "clock": {"u_control": "clk_cal", "u_stream": "clk", "u_estimate": "clk"},
    "reset": {"u_control": "reset", "u_stream": "reset", "u_estimate": "reset"},
    "stream_busy": {"u_control": "stream_busy", "u_stream": "stream_busy"},
    "stream_fault": {"u_control": "stream_fault", "u_stream": "stream_fault"},
    "arm": {"u_control": "arm", "u_stream": "arm", "u_estimate": "arm"},
    "clear": {"u_control": "clear", "u_stream": "clear", "u_estimate": "clear"},
    "win_fit_req": {"u_control": "win_fit_req", "u_estimate": "win_fit_req"},
    "estimate_busy": {"u_control": "estimate_busy", "u_estimate": "estimate_busy"},
    "run_pilots": {"u_control": "run_pilots", "u_stream": "run_pilots"},
    "run_sb_first": {"u_control": "run_sb_first", "u_stream": "run_sb_first", "u_estimate": "run_sb_first"},
    "run_sb_width": {"u_control": "run_sb_width", "u_stream": "run_sb_width", "u_estimate": "run_sb_width"},
    "run_elem_base": {"u_control": "run_elem_base", "u_stream": "run_elem_base",
                      "u_estimate": "run_elem_base"},
    "sum_valid": {"u_stream": "sum_valid", "u_estimate": "sum_valid"},
    "sum_subband": {"u_stream": "sum_subband", "u_estimate": "sum_subband"},
    "sum_element": {"u_stream": "sum_element", "u_estimate": "sum_element"},
}

# the only file in which the 1.4 copy differs from the 1.3 copy
RELEASE_CHANGE = "cal_regs.v"


def find_once(text, pattern, name, line=None):
    """Return the offset of pattern, which must occur exactly once (and start on line)."""
    count = text.count(pattern)
    if count != 1:
        raise ValueError(f"{name}: expected text found {count} times, not once")
    offset = text.index(pattern)
    found = text.count("\n", 0, offset) + 1
    if line is not None and found != line:
        raise ValueError(f"{name}: expected text is on line {found}, not {line}")
    return offset


def build_mutants(rtl, mutants):
    unwrap = (rtl / "cal_unwrap.v").read_text()
    find_once(unwrap, UNWRAP_TEXT, "cal_unwrap.v", UNWRAP_LINE)

    fit = (rtl / "cal_fit.v").read_text()
    fit_offset = find_once(fit, FIT_TEXT, "cal_fit.v", FIT_LINE)
    find_once(fit, FIT_MODULE, "cal_fit.v module line")

    # the condition is on the line before the load
    refmem = (rtl / "cal_refmem.v").read_text()
    refmem_offset = find_once(refmem, REFMEM_TEXT, "cal_refmem.v")
    load_line = refmem.count("\n", 0, refmem_offset) + 2
    if load_line != REFMEM_LINE:
        raise ValueError(f"cal_refmem.v: window_lane load is on line {load_line}, "
                         f"not {REFMEM_LINE}")
    find_once(refmem, REFMEM_MODULE, "cal_refmem.v module line")

    mutants.mkdir(parents=True)
    for module, replacement in FIT_MUTANTS.items():
        text = fit[:fit_offset] + replacement + fit[fit_offset + len(FIT_TEXT):]
        text = text.replace(FIT_MODULE, f"module {module} #(\n")
        (mutants / f"{module}.v").write_text(text)
    for module, replacement in REFMEM_MUTANTS.items():
        text = refmem[:refmem_offset] + replacement + refmem[refmem_offset + len(REFMEM_TEXT):]
        text = text.replace(REFMEM_MODULE, f"module {module} (\n")
        (mutants / f"{module}.v").write_text(text)


def instance_ports(text, instance):
    """Return the port connections of one instance in jiangxi_cal.v."""
    match = re.search(r"\)\s*" + instance + r"\s*\((.*?)\);", text, re.S)
    if not match:
        raise ValueError(f"jiangxi_cal.v: instance {instance} not found")
    body = re.sub(r"//[^\n]*", "", match.group(1))
    return dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))


def check_chain(rtl):
    text = (rtl / "jiangxi_cal.v").read_text()
    ports = {name: instance_ports(text, name) for name in ("u_control", "u_stream", "u_estimate")}
    for signal, ends in CHAIN_PORTS.items():
        nets = set()
        for instance, port in ends.items():
            net = ports[instance].get(port)
            if net is None or not re.fullmatch(r"\w+", net):
                raise ValueError(f"jiangxi_cal.v: {instance}.{port} is not a plain net ({net})")
            nets.add(net)
        if len(nets) != 1:
            raise ValueError(f"jiangxi_cal.v: {signal} is wired to {', '.join(sorted(nets))}")


def check_release_pair(rtl, old):
    """The expected failure on the 1.3 copy only means something if cal_regs.v is the only change."""
    files = {path.relative_to(rtl) for path in rtl.rglob("*.v")}
    old_files = {path.relative_to(old) for path in old.rglob("*.v")}
    if not files:
        raise ValueError(f"no Verilog files in {rtl}")
    changed = sorted(str(path) for path in files ^ old_files)
    changed += sorted(str(path) for path in files & old_files
                      if (rtl / path).read_bytes() != (old / path).read_bytes())
    if changed != [RELEASE_CHANGE]:
        raise ValueError(f"the two RTL folders differ in {', '.join(changed) or 'nothing'}, "
                         f"not in {RELEASE_CHANGE} alone")


def task_name(sby, task, release):
    return f"{sby}_{task}" if release == "new" else f"{sby}_{task}_{release}"


def run_task(work, environment, sby, task, name, limit):
    """Run one sby task; return why it stopped early, if it did, and its wall time."""
    start = time.monotonic()
    with open(work / f"{name}.log", "w") as output:
        try:
            process = subprocess.Popen(["sby", "-f", "-j", "1", "-d", name, str(FORMAL_DIR / f"{sby}.sby"), task],
                                       cwd=work, env=environment, stdout=output, stderr=subprocess.STDOUT)
        except OSError as error:
            return f"not started: {error}", time.monotonic() - start
        try:
            process.wait(timeout=limit)
            return None, time.monotonic() - start
        except subprocess.TimeoutExpired:
            # sby stops its engines on SIGTERM; they run in process groups of their own
            process.terminate()
            try:
                process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
            return "time limit reached", time.monotonic() - start


def judge(log, task, expected, failing, stopped):
    """Return the outcome of a task from its sby log, whether it is the expected one, and a note."""
    if stopped:
        return ("TIMEOUT" if stopped.startswith("time") else "ERROR"), False, stopped
    try:
        text = log.read_text()
    except OSError:
        return "NO LOG", False, "log missing"

    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if len(done) != 1:
        return "NO DONE", False, f"{len(done)} DONE lines in {log.name}"
    outcome = done[0][0]
    failed = re.findall(r"failed assertion \S+\.(\w+) at \S+ step (\d+)", text)
    if outcome != expected:
        if failed:
            return outcome, False, f"{failed[0][0]} fails at step {failed[0][1]}"
        return outcome, False, f"see {log.name}"

    if expected == "PASS" and task in PROVE_TASKS:
        if "successful proof by k-induction" in text:
            return outcome, True, "proof by k-induction"
        if re.search(r"engine_\d+ \(abc pdr\) returned pass", text):
            return outcome, True, "proof by PDR"
        return outcome, False, "no k-induction or PDR result"
    if expected == "PASS" and task == "cover":
        reached = re.findall(r"reached cover statement (\S+)", text)
        if not reached or "unreached cover statement" in text:
            return outcome, False, "cover statements not all reached"
        return outcome, True, f"{len(reached)} cover statements reached"

    if not failed or "counterexample trace" not in text:
        return outcome, False, "no counterexample"
    names = {assertion for assertion, _ in failed}
    if not names <= failing:
        return outcome, False, f"{', '.join(sorted(names))} fails, not {', '.join(sorted(failing))}"
    return outcome, True, f"{', '.join(sorted(names))} fails at step {failed[0][1]}"


def main():
    parser = argparse.ArgumentParser(description="Equivalence proofs of mutation survivors 18, 105 and 106 "
                                                 "and the window reply proofs")
    parser.add_argument("--rtl", required=True, help="release 1.4 RTL folder, for example build/window/rtl")
    parser.add_argument("--old-rtl", required=True,
                        help="release 1.3 RTL folder, for example build/clamp/rtl, on which the FIT "
                             "reply proof of cal_control must fail")
    parser.add_argument("work", help="work folder, for example build/formal")
    parser.add_argument("jobs", nargs="?", type=int, default=4, help="tasks at a time (default 4)")
    args = parser.parse_args()
    if args.jobs < 1:
        parser.error("jobs must be at least 1")

    folders = {"new": Path(args.rtl).resolve(), "old": Path(args.old_rtl).resolve()}
    work = Path(args.work).resolve()
    mutants = work / "mutants"
    print(f"RTL: {folders['new']}")
    print(f"1.3 RTL: {folders['old']}")
    print(f"work folder: {work}, {args.jobs} tasks at a time")

    # clear what an earlier run left, so that no stale log can pass
    work.mkdir(parents=True, exist_ok=True)
    shutil.rmtree(mutants, ignore_errors=True)
    for sby, task, release, *_ in TASKS:
        name = task_name(sby, task, release)
        shutil.rmtree(work / name, ignore_errors=True)
        (work / f"{name}.log").unlink(missing_ok=True)

    # tools, RTL checks and mutants
    problem = None
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        problem = f"missing tools: {', '.join(missing)}"
    else:
        try:
            check_chain(folders["new"])
            check_release_pair(folders["new"], folders["old"])
            build_mutants(folders["new"], mutants)
        except (OSError, ValueError) as error:
            problem = str(error)
    if problem:
        print(f"ERROR {problem}")
        for sby, task, release, expected, *_ in TASKS:
            print(f"{sby:<14} {task:<9} {release:<3} expect {expected:<5} got {'NOT RUN':<8} {0:>5} s  MISS")
        print(f"FORMAL FAIL: 0 of {len(TASKS)} tasks as expected, none run")
        return 1

    environments = {release: dict(os.environ, FORMAL_DIR=str(FORMAL_DIR), FORMAL_RTL=str(folder),
                                  FORMAL_MUTANTS=str(mutants))
                    for release, folder in folders.items()}

    # longest tasks first
    started = time.monotonic()
    order = sorted(TASKS, key=lambda entry: -entry[4])
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(sby, task, release): pool.submit(run_task, work, environments[release], sby, task,
                                                     task_name(sby, task, release), limit)
                   for sby, task, release, _, limit, _ in order}

    good = 0
    for sby, task, release, expected, _, failing in TASKS:
        stopped, seconds = futures[(sby, task, release)].result()
        log = work / f"{task_name(sby, task, release)}.log"
        outcome, ok, note = judge(log, task, expected, failing, stopped)
        good += ok
        print(f"{sby:<14} {task:<9} {release:<3} expect {expected:<5} got {outcome:<8} {seconds:5.0f} s  "
              f"{'ok  ' if ok else 'MISS'} {note}")

    wall = time.monotonic() - started
    if good != len(TASKS):
        print(f"FORMAL FAIL: {good} of {len(TASKS)} tasks as expected in {wall:.0f} s")
        return 1
    print(f"FORMAL PASS: {good} of {len(TASKS)} tasks as expected in {wall:.0f} s")
    return 0

if __name__ == "__main__":
    sys.exit(main())
