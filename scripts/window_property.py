#!/usr/bin/env python3
"""Runs the jobs of the full-stash window property and checks each outcome.

A job is name|task|tree|options|depth|expect|assertion|timeout_s|note. It expects
"holds" (no trace in the depth, or a proof by k-induction) or "breaks" (a trace in
which the named assertion fails, and no other). Any other end, a time-out or an error
included, fails the job.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time


# Bounded searches and proofs by induction, on the reduced model or the one that keeps data
TASKS = ("bmc", "bmc_data", "induction", "induction_data")


def read_jobs(path):
    jobs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split("|")
            if len(fields) != 9:
                sys.exit(f"{path}:{number}: expected 9 fields, found {len(fields)}")
            name, task, tree, options, depth, expect, assertion, timeout, note = fields
            if task not in TASKS or expect not in ("holds", "breaks"):
                sys.exit(f"{path}:{number}: task must be one of {', '.join(TASKS)}, "
                         "expect holds or breaks")
            if expect == "breaks" and not re.fullmatch(r"[a-z_]+", assertion):
                sys.exit(f"{path}:{number}: a job that breaks names its assertion")
            jobs.append(dict(name=name, task=task, tree=tree, options=options, depth=int(depth),
                             expect=expect, assertion=assertion, timeout=int(timeout), note=note))
    if not jobs:
        sys.exit(f"{path}: no jobs")
    return jobs


def run_job(job, template, formal, out):
    folder = os.path.join(out, job["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for needed in ("bank/rru_bank.sv", "bank/rru_bank_slots.sv", "bank/rru_bank_queue.sv"):
        if not os.path.isfile(os.path.join(job["tree"], needed)):
            return dict(job, outcome="error", step=None, seconds=0.0,
                        detail=f"missing {job['tree']}/{needed}")
    text = (template.replace("@TREE@", os.path.abspath(job["tree"]))
            .replace("@FORMAL@", os.path.abspath(formal))
            .replace("@OPTIONS@", job["options"])
            .replace("@DEPTH@", str(job["depth"])))
    sby = os.path.join(folder, "window.sby")
    with open(sby, "w") as handle:
        handle.write(text)
    log = os.path.join(folder, "sby.log")
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sby", "-f", "window.sby", job["task"]], cwd=folder,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=job["timeout"])
        code = result.returncode
    except subprocess.TimeoutExpired:
        return dict(job, outcome="timeout", step=None, seconds=time.time() - start,
                    detail=f"no answer within {job['timeout']} s")
    seconds = time.time() - start
    with open(log) as handle:
        text = handle.read()
    status = re.findall(r"DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)[^)]*\)", text)
    step = None
    found = re.search(r"failed assertion .* step (\d+)", text)
    if found:
        step = int(found.group(1))
    # Assertions that fail in a trace from reset; an inductive step's trace has no step
    failed = set(re.findall(r"failed assertion rru_window_env\.(\S+) at \S+ step \d+", text))
    searched = re.findall(r"No output asserted in (\d+) frames", text)
    if not status:
        return dict(job, outcome="error", step=step, seconds=seconds,
                    detail=f"no status line in {log} (exit {code})")
    outcome = {"PASS": "holds", "FAIL": "breaks"}.get(status[-1], status[-1].lower())
    if outcome == "breaks" and step is None:
        return dict(job, outcome="error", step=None, seconds=seconds,
                    detail=f"a failure without a failed assertion's step in {log}")
    if outcome == "breaks" and not os.path.isfile(
            os.path.join(folder, f"window_{job['task']}", "engine_0", "trace.vcd")):
        return dict(job, outcome="error", step=step, seconds=seconds,
                    detail="a failure without a trace")
    detail = ""
    if outcome == "holds" and job["task"].startswith("bmc"):
        if not searched or int(searched[-1]) < job["depth"]:
            return dict(job, outcome="error", step=None, seconds=seconds,
                        detail=f"passed without a search of {job['depth']} frames in {log}")
        detail = f"no trace in {searched[-1]} frames"
    elif outcome == "holds":
        if "successful proof by k-induction" not in text:
            return dict(job, outcome="error", step=None, seconds=seconds,
                        detail=f"passed without a proof by induction in {log}")
        detail = f"proved by induction at depth {job['depth']}"
    elif outcome == "breaks":
        if failed != {job["assertion"]}:
            return dict(job, outcome="error", step=step, seconds=seconds,
                        detail=f"the trace breaks {', '.join(sorted(failed)) or 'no named assertion'}, "
                               f"not {job['assertion']}")
        detail = f"trace, {job['assertion']} fails at step {step}"
    return dict(job, outcome=outcome, step=step, seconds=seconds, detail=detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--template", required=True)
    parser.add_argument("--formal", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("jobfile")
    args = parser.parse_args()

    jobs = read_jobs(args.jobfile)
    with open(args.template) as handle:
        template = handle.read()
    os.makedirs(args.out, exist_ok=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_job, job, template, args.formal, args.out) for job in jobs]
        for future in futures:
            results.append(future.result())

    lines = []
    failed = 0
    for result in results:
        met = result["outcome"] == result["expect"]
        failed += not met
        lines.append(f"{'ok  ' if met else 'MISS'}  {result['name']:<22} {result['task']:<14} "
                     f"expect {result['expect']:<6} got {result['outcome']:<7} "
                     f"{result['seconds']:7.0f} s  {result['detail']}  ({result['note']})")
    lines.append(f"WINDOW {'PASS' if failed == 0 else 'FAIL'}: {len(results) - failed} of "
                 f"{len(results)} jobs as expected")
    summary = os.path.join(args.out, "summary.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
