#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# equiv_job.py  Reference, netlist copy and job for eqcheck
# ------------------------------------------------------------------------------

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import time

def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--expect", type=int, default=0)
    parser.add_argument("sources", nargs="+")
    return parser.parse_args()


# ==============================================================================
# Reference
# ==============================================================================

def write_reference(args, inputs):
    command = [args.synth, "ref", "--top", args.level, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings")]
    for lib in args.lib:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += args.sources
    print("equiv: " + " ".join(command), flush=True)
    subprocess.run(command, check=True)

    kinds = collections.Counter()
    with open(os.path.join(inputs, "ref.findings")) as findings:
        for line in findings:
            words = line.split()
            if words and not words[0].startswith("#"):
                kinds[words[0]] += 1
    for kind, count in sorted(kinds.items()):
        print(f"equiv: reference finding {kind:14s} {count:6d}")
    if kinds["stop"] or kinds["z"]:
        sys.exit("equiv: the reference holds a stop or a z finding")


# ==============================================================================
# Netlist copy
# ==============================================================================

# The removed ports become inner wires of the copy, and instances without any
# connection (taps and fillers) are dropped, since they have no timing view.
def copy_netlist(args, inputs):
    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.level) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"equiv: no module {args.level} in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in args.remove_port:
        if name not in ports:
            sys.exit(f"equiv: no port {name} in {args.netlist}")
    kept = [port for port in ports if port not in args.remove_port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for name in args.remove_port:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"\1wire\2" + name + ";", text, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {name} in {args.netlist}")

    text, dropped = re.subn(r"^\s*[A-Za-z_][\w$]*\s+\\?\S+\s*\(\s*\)\s*;\s*\n", "", text, flags=re.M)
    print(f"equiv: netlist {args.netlist}, {dropped} cells without connections left out")

    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(text)


# ==============================================================================
# Job
# ==============================================================================

def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# An x of the reference is no don't-care, so the netlist must match the RTL
# whatever value the x takes.
def write_job(args, work):
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in args.constant))
    boxes = ["in/ref.v.boxes"] if os.path.exists(os.path.join(work, "in", "ref.v.boxes")) else []
    lines = [
        "input_paths:",
        f"  - {quoted(['in/ref.v'] + boxes)}",
        f"  - {quoted(['in/net.v'] + boxes)}",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")

    # Crossings and glitches between the clocks are left to the timing and
    # crossing checks of sign-off.
    if len(args.clock) > 1:
        lines.append("control_rule: off")

    lines += [
        "hints: ['in/stages']",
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
    result = f"equiv {args.level}: exit {status} after {seconds:.0f} s, {args.netlist}"
    with open(os.path.join(work, "result.txt"), "w") as summary:
        summary.write(result + "\n")
    print(result)
    return status


# ==============================================================================
# Main
# ==============================================================================

# The checker refuses paths through symbolic links and inputs that lie in its
# working folder, so every path is resolved and the inputs go one folder down.
def main():
    args = parse_arguments()
    args.lib = [os.path.realpath(lib) for lib in args.lib]
    args.sources = [os.path.realpath(source) for source in args.sources]
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")

    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    write_reference(args, inputs)
    copy_netlist(args, inputs)
    write_job(args, work)

    status = run_checker(args, work)
    if status != args.expect:
        sys.exit(f"equiv {args.level}: exit {status} where {args.expect} was expected")


if __name__ == "__main__":
    main()
