#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_manifest.py  Manifest of one level's hand-off views
# -----------------------------------------------------------------------------

import argparse
import csv
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("files", nargs="+")
args = parser.parse_args()

# A file that went missing after the check fails the manifest too.
missing = [name for name in args.files if not os.path.isfile(name)]
if missing:
    print(f"handoff_manifest: missing {' '.join(missing)}", file=sys.stderr)
    sys.exit(1)

rows = []
for name in args.files:
    digest = hashlib.sha256()
    with open(name, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    rows.append([os.path.basename(name), os.path.getsize(name), digest.hexdigest(), args.run, args.commit])

with open(args.out, "w", newline="") as handle:
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(["file", "bytes", "sha256", "run", "commit"])
    writer.writerows(rows)

print(f"handoff_manifest: {len(rows)} files in {args.out}, run {args.run}, commit {args.commit}")
