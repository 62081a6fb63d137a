#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_slack.py  Stage reached, slack and router faults against pending
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

STAGES = ["place", "cts", "global_route", "route", "eco", "finish"]
SLVT_LIMIT = 32.0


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


def last_figure(text, pattern):
    found = re.findall(pattern, text, re.MULTILINE)
    return float(found[-1]) if found else None


class Verdicts:
    def __init__(self, pending):
        self.pending = pending
        self.failures = 0

    def judge(self, met, key, text):
        listed = key in self.pending
        if met and not listed:
            print("PASS  %s: %s" % (key, text))
        elif met:
            print("FAIL  %s: %s, met but still in the pending list" % (key, text))
            self.failures += 1
        elif listed:
            print("OPEN  %s: %s (pending)" % (key, text))
        else:
            print("FAIL  %s: %s" % (key, text))
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="the level's build folder")
    parser.add_argument("level")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    verdicts = Verdicts(pending_keys(arguments.pending))

    # stage reached: the last stage whose checkpoint exists
    reached = None
    for stage in STAGES:
        checkpoint = "final.odb" if stage == "finish" else stage + ".odb"
        if os.path.exists(os.path.join(arguments.build, checkpoint)):
            reached = stage
    if reached is None:
        print("FAIL  %s: no placed checkpoint in %s" % (arguments.level, arguments.build))
        return 1
    verdicts.judge(reached == "finish", "%s_flow_stage" % arguments.level,
                   "flow reached %s" % reached)

    # A log without the figures is a failed check, never a pass.
    log = os.path.join(arguments.build, reached + ".log")
    try:
        text = open(log).read()
    except OSError as error:
        print("FAIL  %s: %s" % (arguments.level, error))
        return 1
    setup = last_figure(text, r"^worst slack max (-?[0-9.]+)")
    setup_total = last_figure(text, r"^tns max (-?[0-9.]+)")
    if setup is None or setup_total is None:
        print("FAIL  %s: no setup figures in %s" % (arguments.level, log))
        return 1
    verdicts.judge(setup >= 0, "%s_%s_setup_slack" % (arguments.level, reached),
                   "setup WNS %.1f ps, TNS %.1f ps at %s" % (setup, setup_total, reached))

    # hold is timed from the clock tree on
    if reached != "place":
        hold = last_figure(text, r"^worst slack min (-?[0-9.]+)")
        if hold is None:
            print("FAIL  %s: no hold figures in %s" % (arguments.level, log))
            return 1
        verdicts.judge(hold >= 0, "%s_%s_hold_slack" % (arguments.level, reached),
                       "hold WNS %.1f ps at %s" % (hold, reached))

    # router and antenna faults of the detailed route
    # of the last detailed route: the ECO's where it routed again
    if reached in ("route", "eco", "finish"):
        route_log = "route.log"
        eco_log = os.path.join(arguments.build, "eco.log")
        if reached != "route" and os.path.exists(eco_log) \
                and re.search(r"^router violations:", open(eco_log).read(), re.M):
            route_log = "eco.log"
        route_text = open(os.path.join(arguments.build, route_log)).read()
        for name in ("router violations", "antenna violations"):
            count = last_figure(route_text, r"^%s: ([0-9]+)" % name)
            if count is None:
                print("FAIL  %s: no '%s' line in %s" % (arguments.level, name, route_log))
                return 1
            key = "%s_%s" % (arguments.level, name.replace(" ", "_"))
            verdicts.judge(count == 0, key, "%d %s" % (count, name))

    # wiring and supplies of the final database
    if reached == "finish":
        finish_text = open(os.path.join(arguments.build, "finish.log")).read()
        for name in ("unrouted nets", "unconnected supply pins"):
            count = last_figure(finish_text, r"^%s: ([0-9]+)" % name)
            if count is None:
                print("FAIL  %s: no '%s' line in finish.log" % (arguments.level, name))
                return 1
            key = "%s_%s" % (arguments.level, name.replace(" ", "_"))
            verdicts.judge(count == 0, key, "%d %s" % (count, name))

        # SLVT share of the final netlist, which leaves taps and fillers out
        netlist = os.path.join(arguments.build, "final.v")
        try:
            masters = re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s", open(netlist).read(), re.M)
        except OSError as error:
            print("FAIL  %s: %s" % (arguments.level, error))
            return 1
        if not masters:
            print("FAIL  %s: no standard cells in %s" % (arguments.level, netlist))
            return 1
        share = 100.0 * sum(name.endswith("_SL") for name in masters) / len(masters)
        verdicts.judge(share <= SLVT_LIMIT, "%s_slvt_share" % arguments.level,
                       "SLVT %.1f%% of %d cells in the final netlist (limit %.0f%%)"
                       % (share, len(masters), SLVT_LIMIT))

    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
