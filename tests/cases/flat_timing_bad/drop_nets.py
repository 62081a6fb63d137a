#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_nets.py  Copy of a SPEF with every hundredth net left out
# -----------------------------------------------------------------------------

import sys


def main():
    source, target = sys.argv[1:3]
    nets = 0
    dropped = 0
    keep = True
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
                keep = nets % 100 != 0
                dropped += not keep
            if keep:
                out.write(line)
            if line.startswith("*END"):
                keep = True
    print("drop_nets: %d of %d nets left out" % (dropped, nets))
    return 0 if dropped else 1


if __name__ == "__main__":
    sys.exit(main())
