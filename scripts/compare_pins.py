#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_pins.py  Pins and banks of the reduced top against the base
# -----------------------------------------------------------------------------

import argparse
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}


class DefError(Exception):
    pass


# -----------------------------------------------------------------------------
# DEF pins and blocks
# -----------------------------------------------------------------------------

def read_def(path, block):
    with open(path) as handle:
        text = handle.read()

    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    if not die:
        raise DefError("%s: no rectangular DIEAREA" % path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    if not units:
        raise DefError("%s: no UNITS" % path)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise DefError("%s: no PINS section" % path)

    pins = {}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise DefError("%s: unexpected pin statement %r" % (path, statement.strip()[:60]))
        name = tokens[1]
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        if use in SUPPLY_USES:
            continue
        pins[name] = pin_shapes(path, name, tokens)

    blocks = {}
    if block:
        section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
        if not section:
            raise DefError("%s: no COMPONENTS section" % path)
        pattern = re.compile(r"^\s*- (\S+) " + re.escape(block) +
                             r" .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.MULTILINE)
        for match in pattern.finditer(section.group(1)):
            blocks[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))

    return tuple(int(value) for value in die.groups()), int(units.group(1)), pins, blocks


# Each port's rectangles are given relative to its placed point.
def pin_shapes(path, name, tokens):
    shapes = []
    pending = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "LAYER":
            layer = tokens[index + 1]
            corners = [int(tokens[index + k]) for k in (3, 4, 7, 8)]
            pending.append((layer, corners))
            index += 10
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y = int(tokens[index + 2]), int(tokens[index + 3])
            orientation = tokens[index + 5]
            if orientation != "N":
                raise DefError("%s: pin %s has orientation %s" % (path, name, orientation))
            for layer, (x0, y0, x1, y1) in pending:
                shapes.append((layer, x + x0, y + y0, x + x1, y + y1))
            pending = []
            index += 6
        elif token == "POLYGON":
            raise DefError("%s: pin %s has a polygon" % (path, name))
        else:
            index += 1
    if not shapes:
        raise DefError("%s: pin %s is not placed" % (path, name))
    return sorted(shapes)


def pin_edge(die, shapes):
    x_low, y_low, x_high, y_high = die
    distances = {
        "north": min(y_high - shape[4] for shape in shapes),
        "south": min(shape[2] - y_low for shape in shapes),
        "west":  min(shape[1] - x_low for shape in shapes),
        "east":  min(x_high - shape[3] for shape in shapes),
    }
    return min(distances, key=distances.get)


def centre_x(shapes):
    return min((shape[1] + shape[3]) / 2 for shape in shapes)


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def compare(base_path, reduced_path, block, strip_percent):
    base_die, units, base_pins, base_blocks = read_def(base_path, block)
    reduced_die, reduced_units, reduced_pins, reduced_blocks = read_def(reduced_path, block)
    failures = []
    if reduced_units != units:
        raise DefError("%s has %d units a micron, the base %d" % (reduced_path, reduced_units, units))

    def fail(edge, name, text):
        failures.append("FAIL  %s %s: %s" % (edge, name, text))

    # The reduced die loses a strip at the north edge only.
    if base_die[:3] != reduced_die[:3]:
        fail("die", "outline", "south-west corner or width moved, %s against %s" % (reduced_die, base_die))
    drop = base_die[3] - reduced_die[3]
    if drop <= 0:
        fail("die", "outline", "not shorter than the base (%d against %d)" % (reduced_die[3], base_die[3]))

    # The neighbour's strip is its share of the base's height, rounded up to
    # the next nanometre.
    if strip_percent is not None:
        share = strip_percent / 100.0 * (base_die[3] - base_die[1])
        if not share <= drop <= share + units / 1000.0:
            fail("die", "strip", "%d high, where %.2f%% of the base's height is %.1f" % (drop, strip_percent, share))

    counts = {"north": 0, "south": 0, "east": 0, "west": 0}
    north = []
    for name in sorted(base_pins):
        shapes = base_pins[name]
        edge = pin_edge(base_die, shapes)
        counts[edge] += 1
        if name not in reduced_pins:
            fail(edge, name, "missing from the reduced top")
            continue
        moved = reduced_pins[name]
        if edge != "north":
            if moved != shapes:
                fail(edge, name, "at %s, base at %s" % (moved, shapes))
            continue
        north.append(name)
        lowered = sorted((layer, x0, y0 - drop, x1, y1 - drop) for layer, x0, y0, x1, y1 in shapes)
        if [(s[0], s[1], s[3]) for s in moved] != [(s[0], s[1], s[3]) for s in shapes]:
            fail(edge, name, "x or layer %s, base %s" % (moved, shapes))
        elif moved != lowered:
            fail(edge, name, "not moved down with the edge: %s, expected %s" % (moved, lowered))

    for name in sorted(set(reduced_pins) - set(base_pins)):
        fail(pin_edge(reduced_die, reduced_pins[name]), name, "not in the base")

    # banks in their places
    for name in sorted(base_blocks):
        if name not in reduced_blocks:
            fail("bank", name, "missing from the reduced top")
        elif reduced_blocks[name] != base_blocks[name]:
            fail("bank", name, "at %s, base at %s" % (reduced_blocks[name], base_blocks[name]))
    for name in sorted(set(reduced_blocks) - set(base_blocks)):
        fail("bank", name, "not in the base")
    if block and not base_blocks:
        fail("bank", block, "no instance in the base")

    # north pins in order of x, as far as both revisions have them
    kept = [name for name in north if name in reduced_pins]
    base_order = sorted(kept, key=lambda name: (centre_x(base_pins[name]), name))
    reduced_order = sorted(kept, key=lambda name: (centre_x(reduced_pins[name]), name))
    for rank, (expected, found) in enumerate(zip(base_order, reduced_order)):
        if expected != found:
            fail("north", found, "order %d, where the base has %s" % (rank, expected))

    return base_die, reduced_die, counts, len(base_blocks), failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", help="master of the blocks that must keep their places")
    parser.add_argument("--strip", type=float, help="north strip in percent of the base's height")
    parser.add_argument("base_def")
    parser.add_argument("reduced_def")
    args = parser.parse_args()

    try:
        base_die, reduced_die, counts, blocks, failures = compare(args.base_def, args.reduced_def,
                                                                  args.block, args.strip)
    except (OSError, DefError, ValueError, IndexError) as error:
        print("FAIL  compare_pins: %s" % error)
        return 2

    height = base_die[3] - base_die[1]
    strip = base_die[3] - reduced_die[3]
    print("die: %d by %d, reduced by %d at the north edge (%.2f%% of the height)"
          % (base_die[2] - base_die[0], height, strip, 100.0 * strip / height if height else 0.0))
    print("pins: %s" % ", ".join("%d %s" % (counts[edge], edge) for edge in ("north", "south", "east", "west")))
    if args.block:
        print("banks: %d of %s" % (blocks, args.block))
    for line in failures:
        print(line)
    if failures:
        print("compare_pins: %d differences" % len(failures))
        return 1
    print("PASS  south, east and west pins unmoved, north pins at their x and in their order"
          + (", banks in their places" if args.block else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
