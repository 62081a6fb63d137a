#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_slack.py  Negative slack of a stage against the pending list
# -----------------------------------------------------------------------------

import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    keys.add(fields[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="stage log with 'worst slack max' and 'tns max' lines")
    parser.add_argument("key", help="pending key of this level and stage")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    try:
        text = open(arguments.log).read()
    except OSError as error:
        print("FAIL  %s: %s" % (arguments.key, error))
        return 1

    # A log without both figures is a failed check, never a pass.
    worst = re.findall(r"^worst slack max (-?[0-9.]+)", text, re.MULTILINE)
    total = re.findall(r"^tns max (-?[0-9.]+)", text, re.MULTILINE)
    if not worst or not total:
        print("FAIL  %s: no slack figures in %s" % (arguments.key, arguments.log))
        return 1
    wns = float(worst[-1])
    tns = float(total[-1])

    listed = arguments.key in pending_keys(arguments.pending)
    figure = "setup WNS %.1f ps, TNS %.1f ps" % (wns, tns)
    if wns < 0 and listed:
        print("OPEN  %s: %s (pending)" % (arguments.key, figure))
        return 0
    if wns < 0:
        print("FAIL  %s: %s, not in the pending list" % (arguments.key, figure))
        return 1
    if listed:
        print("FAIL  %s: %s, met but still in the pending list" % (arguments.key, figure))
        return 1
    print("PASS  %s: %s" % (arguments.key, figure))
    return 0


if __name__ == "__main__":
    sys.exit(main())
