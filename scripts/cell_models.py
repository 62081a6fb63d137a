#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_models.py  Kit cell models for every threshold flavour
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("model_dir", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--flavors", default="R L SL")
parser.add_argument("--clock-to-output-ns", default="0.01")
args = parser.parse_args()

# The kit models RVT alone. The other flavours have the same function, so
# each model is repeated under their names. The primitives are guarded by
# macros in the kit's files and are defined once.
sources = sorted(args.model_dir.glob("asap7sc7p5t_*.v")) + [args.model_dir / "empty.v"]

# Without timing every path has zero delay, and a flop behind a clock gate
# or a clock buffer can then take the data that its neighbour on the ungated
# clock launched in the same edge. A small clock-to-output delay on the
# registers and latches keeps launch after capture.
register = re.compile(r"^(DFF|SDF|DHL|DLL)")
output_buffer = re.compile(r"^(\s*)buf \((QN?), ")

parts = []
for source in sources:
    text = source.read_text()
    lines = []
    module = None
    for line in text.splitlines():
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
        if module and register.match(module):
            line = output_buffer.sub(rf"\1buf #{args.clock_to_output_ns} (\2, ", line)
        lines.append(line)
        if line.strip().startswith("endmodule"):
            module = None
    text = "\n".join(lines) + "\n"
    for flavor in args.flavors.split():
        parts.append(f"// {source.name}, flavour {flavor}\n")
        parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))

args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text("".join(parts))
print(f"cell models: {len(sources)} files in {len(args.flavors.split())} flavours to {args.output}")
