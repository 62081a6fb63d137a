#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_handoff_bank.py  Bank views handed over against the top's build
# -----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--stamp", required=True)
parser.add_argument("--bank", required=True)
args = parser.parse_args()

# The top's last stage stamp holds the hash of every bank view that it read.
# Each must equal the file handed over, or the top's GDS and timing would
# rest on another bank than the one delivered.
entry = re.compile(r"^([0-9a-f]{64})\s+\S*pfe_bank/(final\.gds|views/\S+)$")

read = {}
if os.path.exists(args.stamp):
    with open(args.stamp) as handle:
        for line in handle:
            found = entry.match(line.strip())
            if found:
                name = "pfe_bank.gds" if found.group(2) == "final.gds" else os.path.basename(found.group(2))
                read[name] = found.group(1)

failures = 0
if not read:
    print(f"FAIL  bank {args.design}: the stamp {args.stamp} names no bank view")
    failures += 1

for name, digest in read.items():
    path = os.path.join(args.bank, name)
    if not os.path.exists(path):
        print(f"FAIL  bank {name}: missing from {args.bank}")
        failures += 1
        continue
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    if hasher.hexdigest() == digest:
        print(f"PASS  bank {name}: the hash in {args.stamp}")
    else:
        print(f"FAIL  bank {name}: differs from the hash in {args.stamp}")
        failures += 1

if failures:
    print(f"check_handoff {args.design} bank: {failures} failed")
    sys.exit(1)
print(f"check_handoff {args.design} bank: all passed")
