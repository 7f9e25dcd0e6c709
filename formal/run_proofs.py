#!/usr/bin/env python3
# Runs the equivalence proofs of mutation survivors 18, 105 and 106 on an RTL folder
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
TOOLS = ("sby", "yosys", "yosys-smtbmc", "yosys-abc", "yices-smt2")

# sby file, task, expected result, time limit (s), assertions that the negative task must fail
TASKS = [
    ("s1_control", "prove", "PASS", 600, None),
    ("s1_control", "cover", "PASS", 600, None),
    ("s1_control", "strict", "FAIL", 600, {"width_legal"}),
    ("s2_sequencer", "prove", "PASS", 600, None),
    ("s2_sequencer", "cover", "PASS", 1800, None),
    ("s2_sequencer", "narrow", "FAIL", 900, {"start_spacing"}),
    ("s3_sumbank", "prove", "PASS", 600, None),
    ("s3_sumbank", "cover", "PASS", 600, None),
    ("s3_sumbank", "short", "FAIL", 600, {"record_spacing"}),
    ("s4_estimate", "prove", "PASS", 600, None),
    ("s4_estimate", "cover", "PASS", 600, None),
    ("s4_estimate", "nospacing", "FAIL", 600, {"retry_never"}),
    ("m105_fit", "prove", "PASS", 1800, None),
    ("m105_fit", "cover", "PASS", 1800, None),
    ("m105_fit", "early", "FAIL", 900, {"outputs_equal", "record_equal"}),
    ("m18_refmem", "prove", "PASS", 600, None),
    ("m18_refmem", "cover", "PASS", 600, None),
    ("m18_refmem", "late", "FAIL", 600, {"outputs_equal", "read_equal"}),
    ("m18_replies", "prove", "PASS", 600, None),
    ("m18_replies", "cover", "PASS", 600, None),
    ("m18_replies", "early", "FAIL", 600, {"sum_reply", "fit_reply"}),
    ("window_replies", "prove", "PASS", 600, None),
    ("window_replies", "cover", "PASS", 600, None),
    ("window_replies", "early", "FAIL", 600, {"sum_reply", "ref_reply"}),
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


def run_task(work, environment, sby, task, limit):
    """Run one sby task; return why it stopped early, if it did, and its wall time."""
    name = f"{sby}_{task}"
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

    if task == "prove":
        if "successful proof by k-induction" not in text:
            return outcome, False, "no k-induction result"
        return outcome, True, "proof by k-induction"
    if task == "cover":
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
    parser = argparse.ArgumentParser(description="Equivalence proofs of mutation survivors 18, 105 and 106")
    parser.add_argument("rtl", help="RTL folder, for example build/clamp/rtl")
    parser.add_argument("work", help="work folder, for example build/formal")
    parser.add_argument("jobs", nargs="?", type=int, default=4, help="tasks at a time (default 4)")
    args = parser.parse_args()
    if args.jobs < 1:
        parser.error("jobs must be at least 1")

    rtl = Path(args.rtl).resolve()
    work = Path(args.work).resolve()
    mutants = work / "mutants"
    print(f"RTL: {rtl}")
    print(f"work folder: {work}, {args.jobs} tasks at a time")

    # clear what an earlier run left, so that no stale log can pass
    work.mkdir(parents=True, exist_ok=True)
    shutil.rmtree(mutants, ignore_errors=True)
    for sby, task, *_ in TASKS:
        shutil.rmtree(work / f"{sby}_{task}", ignore_errors=True)
        (work / f"{sby}_{task}.log").unlink(missing_ok=True)

    # tools and mutants
    problem = None
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        problem = f"missing tools: {', '.join(missing)}"
    else:
        try:
            build_mutants(rtl, mutants)
        except (OSError, ValueError) as error:
            problem = str(error)
    if problem:
        print(f"ERROR {problem}")
        for sby, task, expected, *_ in TASKS:
            print(f"{sby:<13} {task:<10} expect {expected:<5} got {'NOT RUN':<8} {0:>5} s  MISS")
        print(f"FORMAL FAIL: 0 of {len(TASKS)} tasks as expected, none run")
        return 1

    environment = dict(os.environ, FORMAL_DIR=str(FORMAL_DIR), FORMAL_RTL=str(rtl), FORMAL_MUTANTS=str(mutants))

    # longest tasks first
    order = sorted(TASKS, key=lambda entry: -entry[3])
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(sby, task): pool.submit(run_task, work, environment, sby, task, limit)
                   for sby, task, _, limit, _ in order}

    good = 0
    for sby, task, expected, _, failing in TASKS:
        stopped, seconds = futures[(sby, task)].result()
        outcome, ok, note = judge(work / f"{sby}_{task}.log", task, expected, failing, stopped)
        good += ok
        print(f"{sby:<13} {task:<10} expect {expected:<5} got {outcome:<8} {seconds:5.0f} s  "
              f"{'ok  ' if ok else 'MISS'} {note}")

    if good != len(TASKS):
        print(f"FORMAL FAIL: {good} of {len(TASKS)} tasks as expected")
        return 1
    print(f"FORMAL PASS: {good} of {len(TASKS)} tasks as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
