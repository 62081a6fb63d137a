#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# signoff_modes.py  Modes of a sign-off configuration and their SDC files
# -----------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("--var", action="append", default=[], help="NAME=VALUE, as signoff run -D takes it")
parser.add_argument("--mode", help="print the SDC files of this mode, not the mode names")
args = parser.parse_args()

given = dict(item.split("=", 1) for item in args.var)


# Modes may stand in the configuration or in a file that it includes, whose
# name can hold the configuration's variables.
def modes(path, values):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    values = {**config.get("vars", {}), **values, **given}
    found = list(config.get("mode", []))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        name = re.sub(r"\$(\w+)", lambda match: str(values.get(match.group(1), match.group(0))), name)
        found += modes(name, values)
    return found


try:
    entries = modes(args.config, {})
except (OSError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"signoff_modes: {args.config}: {error}")

if args.mode is None:
    print(" ".join(entry["name"] for entry in entries))
    sys.exit(0)
for entry in entries:
    if entry["name"] == args.mode:
        print(" ".join(entry["sdc"]))
        sys.exit(0)
sys.exit(f"signoff_modes: no mode {args.mode} in {args.config}")
