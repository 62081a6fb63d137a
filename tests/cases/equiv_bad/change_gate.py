#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# change_gate.py  Netlist copy with one AND gate made an OR
# ------------------------------------------------------------------------------

import re
import sys

source_path, copy_path = sys.argv[1:3]
with open(source_path) as source:
    text = source.read()

# first two-input AND in the file, which keeps the pins A, B and Y
pattern = re.compile(r"^(\s*)AND2x2_ASAP7_75t_R(\s+)(\S+)", re.M)
match = pattern.search(text)
if match is None:
    sys.exit(f"change_gate: no AND2x2 cell in {source_path}")
text = text[:match.start()] + pattern.sub(r"\1OR2x2_ASAP7_75t_R\2\3", text[match.start():], count=1)
print(f"change_gate: {match.group(3)} changed from AND2x2 to OR2x2")

with open(copy_path, "w") as copy:
    copy.write(text)
