#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# damage.py  Copy of the bank's hand-off views with five faults
# -----------------------------------------------------------------------------

import os
import re
import sys


def main():
    source, target = sys.argv[1:3]
    os.makedirs(target)
    for name in sorted(os.listdir(source)):
        os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))

    def replace(name, text):
        path = os.path.join(target, name)
        os.remove(path)
        with open(path, "w" if isinstance(text, str) else "wb") as handle:
            handle.write(text)

    def contents(name, mode="r"):
        with open(os.path.join(source, name), mode) as handle:
            return handle.read()

    # abstract cut off halfway
    lef = contents("pfe_bank.lef")
    replace("pfe_bank.lef", lef[: len(lef) // 2])

    # typical view written at the slow corner's conditions
    typical = contents("pfe_bank.typical.lib")
    typical = re.sub(r"nom_voltage : [0-9.]+", "nom_voltage : 0.63", typical, count=1)
    typical = re.sub(r"nom_temperature : [0-9.]+", "nom_temperature : 100.0", typical, count=1)
    replace("pfe_bank.typical.lib", typical)

    # parasitics left out
    os.remove(os.path.join(target, "pfe_bank.spef"))

    # shift constraints that name a port the netlist lacks
    shift = contents("pfe_bank.shift.sdc")
    replace("pfe_bank.shift.sdc", shift.replace("{scan_en}", "{scan_enable}"))

    # GDS cut off after its first megabyte
    replace("pfe_bank.gds", contents("pfe_bank.gds", "rb")[: 1 << 20])


if __name__ == "__main__":
    main()
