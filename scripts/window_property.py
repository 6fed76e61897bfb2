#!/usr/bin/env python3
"""Runs the jobs of the full-stash window property and checks each outcome.

A job is name|task|tree|options|depth|expect|assertion|timeout_s|note. It expects
"holds" (no trace in the depth, or a proof by k-induction) or "breaks" (a trace in
which the named assertion fails, and no other). Any other end, a time-out or an error
included, fails the job. A template's @MEMORY@ becomes the black box file whose bucket
SRAM has the ports of the tree's own bucket SRAM wrapper.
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


def bucket_ports(path):
    """Port lists of the rru_ram_bucket modules in a file, one tuple each."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    headers = re.findall(r"\bmodule\s+rru_ram_bucket\s*\((.*?)\);", text, re.S)
    return [tuple(" ".join(port.split()) for port in header.split(",")) for header in headers]


def memory_box(tree, formal):
    """The one black box file of formal/ that fits the tree's bucket SRAM, or an error."""
    wrapper = os.path.join(tree, "common", "rru_ram_bucket.sv")
    if not os.path.isfile(wrapper):
        return None, f"missing {wrapper}"
    wanted = bucket_ports(wrapper)
    if len(wanted) != 1:
        return None, f"{wrapper}: expected one rru_ram_bucket, found {len(wanted)}"
    boxes = []
    for name in sorted(os.listdir(formal)):
        if name.startswith("memory_blackbox") and name.endswith(".sv"):
            found = bucket_ports(os.path.join(formal, name))
            if found and all(ports == wanted[0] for ports in found):
                boxes.append(name)
    if len(boxes) != 1:
        return None, (f"{len(boxes)} black box files in {formal} fit the bucket SRAM of {wrapper}"
                      f"{': ' + ', '.join(boxes) if boxes else ''}")
    return boxes[0], None


def run_job(job, template, formal, out, prop):
    folder = os.path.join(out, job["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for needed in ("bank/rru_bank.sv", "bank/rru_bank_slots.sv", "bank/rru_bank_queue.sv"):
        if not os.path.isfile(os.path.join(job["tree"], needed)):
            return dict(job, outcome="error", step=None, seconds=0.0,
                        detail=f"missing {job['tree']}/{needed}")
    memory = None
    if "@MEMORY@" in template:
        memory, problem = memory_box(job["tree"], formal)
        if problem:
            return dict(job, outcome="error", step=None, seconds=0.0, detail=problem)
    text = (template.replace("@TREE@", os.path.abspath(job["tree"]))
            .replace("@FORMAL@", os.path.abspath(formal))
            .replace("@MEMORY@", memory or "")
            .replace("@OPTIONS@", job["options"])
            .replace("@DEPTH@", str(job["depth"])))
    sby = os.path.join(folder, f"{prop}.sby")
    with open(sby, "w") as handle:
        handle.write(text)
    log = os.path.join(folder, "sby.log")
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sby", "-f", f"{prop}.sby", job["task"]], cwd=folder,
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
            os.path.join(folder, f"{prop}_{job['task']}", "engine_0", "trace.vcd")):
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
    parser.add_argument("--property", default="window",
                        help="name of the sby file, its task folders and the summary line")
    parser.add_argument("jobfile")
    args = parser.parse_args()

    jobs = read_jobs(args.jobfile)
    with open(args.template) as handle:
        template = handle.read()
    os.makedirs(args.out, exist_ok=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_job, job, template, args.formal, args.out, args.property)
                   for job in jobs]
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
    verdict = "PASS" if failed == 0 else "FAIL"
    lines.append(f"{args.property.upper()} {verdict}: {len(results) - failed} of "
                 f"{len(results)} jobs as expected")
    summary = os.path.join(args.out, "summary.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
