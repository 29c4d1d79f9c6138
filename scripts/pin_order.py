#!/usr/bin/env python3

import argparse
import re
import sys


def read_pins(path):
    """Signal pins of a DEF as (name, direction, layer, x, y) in um, and the die."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no PINS section")
    pins = []
    for entry in section.group(1).split("\n    - ")[1:]:
        words = entry.split()
        if "SPECIAL" in words:
            continue
        direction = words[words.index("DIRECTION") + 1]
        layer = words[words.index("LAYER") + 1]
        status = next(word for word in ("PLACED", "FIXED") if word in words)
        at = words.index(status)
        pins.append((words[0], direction, layer, float(words[at + 2]) / units, float(words[at + 3]) / units))
    return pins, die


def main():
    parser = argparse.ArgumentParser(description="Lists each pin of a block with its edge and position.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    pins, (x0, y0, x1, y1) = read_pins(args.def_file)
    if not pins:
        print(f"pin_order: no signal pins in {args.def_file}")
        return 1

    # EDGES
    # Positions run along each edge from its west or south end.
    rows = []
    for name, direction, layer, x, y in pins:
        distances = {"north": y1 - y, "south": y - y0, "west": x - x0, "east": x1 - x}
        edge = min(distances, key=distances.get)
        position = x - x0 if edge in ("north", "south") else y - y0
        rows.append((("north", "south", "west", "east").index(edge), position, edge, name, direction, layer))

    with open(args.output, "w") as out:
        out.write(f"# ibfb pins, die {x1 - x0:.2f} x {y1 - y0:.2f} um\n")
        out.write(f"{'pin':<16} {'edge':<6} {'position_um':>11}  {'direction':<9} layer\n")
        for _, position, edge, name, direction, layer in sorted(rows):
            out.write(f"{name:<16} {edge:<6} {position:>11.2f}  {direction.lower():<9} {layer}\n")
    print(f"pin_order: {len(rows)} pins written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
