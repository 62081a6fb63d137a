#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# equiv_netlists.py  Two netlists of one level compared by eqcheck
# ------------------------------------------------------------------------------

import argparse
import os
import shutil
import subprocess
import sys
import time


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--expect", type=int, default=0)
    return parser.parse_args()


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# ==============================================================================
# Job
# ==============================================================================

# Both netlists keep every register under its name, so the registers are
# paired one to one and compared from the first cycle on. Scan is compared
# too, since both netlists hold the same chains. Macros and the banks are
# compared at their pins.
def write_job(args, work):
    lines = [
        "input_paths:",
        "  - ['in/golden.v']",
        "  - ['in/candidate.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "registers: paired",
        f"clock: {quoted(args.clock)}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"equiv: job {os.path.join(work, 'job.yaml')}")


# ==============================================================================
# Run
# ==============================================================================

# Exit 0 is a proof and 1 a difference. 2 is no answer within the budget, and
# 3 to 5 a refused input or a failed run, which never count as a pass.
def run_checker(args, work):
    command = args.checker.split() + ["--config", "job.yaml"]
    print("equiv: " + " ".join(command) + " in " + work, flush=True)
    start = time.monotonic()
    with open(os.path.join(work, "run.log"), "w") as log:
        status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start

    with open(os.path.join(work, "run.log")) as log:
        lines = log.read().splitlines()
    for line in lines[-12:]:
        print("  " + line)
    result = f"equiv {args.top}: exit {status} after {seconds:.0f} s, {args.candidate} against {args.golden}"
    with open(os.path.join(work, "result.txt"), "w") as summary:
        summary.write(result + "\n")
    print(result)
    return status


# ==============================================================================
# Main
# ==============================================================================

# The checker refuses paths through symbolic links and inputs that lie in its
# working folder, so the libraries are resolved and both netlists are copied
# one folder down.
def main():
    args = parse_arguments()
    args.lib = [os.path.realpath(lib) for lib in args.lib]
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")

    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copyfile(args.golden, os.path.join(inputs, "golden.v"))
    shutil.copyfile(args.candidate, os.path.join(inputs, "candidate.v"))

    write_job(args, work)
    status = run_checker(args, work)
    if status != args.expect:
        sys.exit(f"equiv {args.top}: exit {status} where {args.expect} was expected")


if __name__ == "__main__":
    main()
