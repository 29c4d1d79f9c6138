#!/usr/bin/env python3

import argparse
import bisect
import re
import sys


PREFIX = "sg13g2_"
FILL = "sg13g2_fill_"
TIE_KIND = "tielo"
TIE_PIN = "L_LO"
TIE_FANOUT = 8
# kind: the indices a cluster holds.
CLUSTER = {
    "sdfrbp_1": (0,),
    "inv_2": (0, 1),
    "nand2_1": (0, 1),
    "nor2_1": (0, 1),
    "mux2_1": (0,),
    "xor2_1": (0,),
    "a21oi_1": (0,),
    "buf_4": (0,),
    TIE_KIND: (0, 1, 2),
}
LOGIC_KINDS = [kind for kind in CLUSTER if kind != TIE_KIND]
NAME = re.compile(r"^spare_(\d+)_(\d+)_(.+)_(\d+)$")
ROTATED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHOW = 3


class InputError(Exception):
    pass


def say(text):
    print(f"check_spares: {text}")


# READERS

def read_lefs(paths):
    """Each macro's size (um), whether it is a block, and its signal pins' directions."""
    masters = {}
    for path in paths:
        macro = pin = None
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        with handle:
            try:
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    key = words[0]
                    if key == "MACRO" and len(words) > 1:
                        macro = words[1]
                        masters[macro] = {"size": None, "block": False, "pins": {}}
                        pin = None
                    elif macro is None:
                        continue
                    elif key == "END" and len(words) > 1 and words[1] == macro:
                        macro = pin = None
                    elif key == "PIN" and len(words) > 1:
                        pin = words[1]
                        masters[macro]["pins"][pin] = None
                    elif key == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif pin and key == "DIRECTION" and len(words) > 1:
                        masters[macro]["pins"][pin] = words[1]
                    elif pin and key == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                        masters[macro]["pins"][pin] = "SUPPLY"
                    elif not pin and key == "SIZE" and len(words) >= 4:
                        masters[macro]["size"] = (float(words[1]), float(words[3]))
                    elif not pin and key == "CLASS" and len(words) > 1:
                        masters[macro]["block"] = words[1] == "BLOCK"
            except (UnicodeDecodeError, ValueError) as error:
                raise InputError(f"cannot parse LEF {path}: {error}")
    if not masters:
        raise InputError("no MACRO in the LEF files " + ", ".join(paths))
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components {name: (master, x, y, orient)} in dbu, nets {name: [(component, pin)]}, dbu."""
    design = {"dbu": None, "components": {}, "nets": {}, "path": path}
    errors = []
    seen = set()
    section = None
    declared = {}
    statement = []
    net = None
    state = "start"  # within NETS: start, conn, skip
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        try:
            for number, line in enumerate(handle, 1):
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "UNITS" and len(words) >= 4:
                        design["dbu"] = float(words[3])
                    elif words[0] in ("COMPONENTS", "NETS"):
                        section = words[0]
                        seen.add(section)
                        declared[section] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                        statement = []
                        state = "start"
                    continue
                if section == "COMPONENTS":
                    words = line.split()
                    if words[:2] == ["END", "COMPONENTS"]:
                        if statement:
                            errors.append(f"line {number}: component statement without ';'")
                        section = None
                        continue
                    statement.extend(words)
                    if statement and statement[-1] == ";":
                        component = parse_component(statement)
                        if component is None:
                            errors.append(f"line {number}: {' '.join(statement)[:100]}")
                        elif component[0] in design["components"]:
                            errors.append(f"line {number}: {component[0]} twice")
                        else:
                            design["components"][component[0]] = component[1:]
                        statement = []
                    continue
                # NETS: the connections come before the first '+'; the
                # routing after it is skipped up to the ';'.
                if state == "skip":
                    if ";" not in line:
                        continue
                words = line.split()
                if words[:2] == ["END", "NETS"]:
                    if state != "start":
                        errors.append(f"line {number}: net {net} without ';'")
                    section = None
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if state == "skip":
                        if word == ";":
                            state = "start"
                        index += 1
                    elif state == "start":
                        if word != "-" or index + 1 >= len(words):
                            errors.append(f"line {number}: net statement starts with {' '.join(words[index:])[:80]}")
                            state = "skip"
                            index += 1
                            continue
                        net = unescape(words[index + 1])
                        if net in design["nets"]:
                            errors.append(f"line {number}: net {net} twice")
                        design["nets"][net] = []
                        state = "conn"
                        index += 2
                    elif word == "(":
                        close = words.index(")", index) if ")" in words[index:] else -1
                        if close < index + 3:
                            errors.append(f"line {number}: net {net}: connection {' '.join(words[index:])[:80]}")
                            state = "skip"
                            index += 1
                            continue
                        design["nets"][net].append((unescape(words[index + 1]), unescape(words[index + 2])))
                        index = close + 1
                    elif word == ";":
                        state = "start"
                        index += 1
                    elif word == "+":
                        state = "skip"
                        index += 1
                    else:
                        errors.append(f"line {number}: net {net}: unexpected {word}")
                        state = "skip"
                        index += 1
        except UnicodeDecodeError as error:
            raise InputError(f"cannot parse DEF {path}: {error}")
    if design["dbu"] is None:
        errors.append("no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "NETS"):
        if name not in seen:
            errors.append(f"no {name} section")
        elif section == name:
            errors.append(f"no END {name}")
    for name, key in (("COMPONENTS", "components"), ("NETS", "nets")):
        if name in seen and declared.get(name) is not None and declared[name] != len(design[key]):
            errors.append(f"{name} declares {declared[name]}, {len(design[key])} read")
    if errors:
        raise InputError(f"DEF {path}: {len(errors)} problems: " + "; ".join(errors[:SHOW]))
    return design


def parse_component(words):
    """(name, master, x, y, orient) of one COMPONENTS statement, or None."""
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        return None
    name, master = unescape(words[1]), words[2]
    if master in ("+", ";"):
        return None
    placements = [at for at, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
    if len(placements) != 1 or words[placements[0] - 1] != "+":
        return None
    at = placements[0]
    point = words[at + 1:at + 6]
    if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS:
        return None
    try:
        x, y = int(point[1]), int(point[2])
    except ValueError:
        return None
    return (name, master, x, y, point[4])


# HELPERS

def centre(masters, master, x, y, orient, dbu):
    width, height = masters[master]["size"]
    if orient in ROTATED:
        width, height = height, width
    return (x / dbu + width / 2, y / dbu + height / 2)


def nearest(points, xs, x, y):
    """The nearest point (Manhattan) of points sorted by x, with xs their x: (distance, index)."""
    start = bisect.bisect_left(xs, x)
    best, best_index = float("inf"), -1
    low, high = start - 1, start
    while low >= 0 or high < len(points):
        if high < len(points):
            dx = xs[high] - x
            if dx >= best:
                high = len(points)
            else:
                distance = dx + abs(points[high][1] - y)
                if distance < best:
                    best, best_index = distance, high
                high += 1
        if low >= 0:
            dx = x - xs[low]
            if dx >= best:
                low = -1
            else:
                distance = dx + abs(points[low][1] - y)
                if distance < best:
                    best, best_index = distance, low
                low -= 1
    return best, best_index


class Items:
    def __init__(self):
        self.total = 0
        self.failed = 0

    def report(self, name, ok, detail):
        self.total += 1
        if not ok:
            self.failed += 1
        say(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def sample(things):
    things = sorted(things)
    return "; ".join(things[:SHOW]) + (f"; ... ({len(things)} in all)" if len(things) > SHOW else "")


# CHECKS

def main():
    parser = argparse.ArgumentParser(description="Checks the spare cells of release 1.2 against release 1.1.")
    parser.add_argument("--start", required=True, help="DEF of the release the spares are added to (1.1), or the DEF itself")
    parser.add_argument("--def", dest="spared", required=True, help="DEF with the spares (1.2)")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="LEF files with the size of every master in the DEFs (cells and macros)")
    parser.add_argument("--limit", type=float, default=150.0,
                        help="largest distance, um, from a start cell to a spare of each kind (default 150)")
    parser.add_argument("--used", action="store_true",
                        help="a later release may use spares: those with an output on a net are listed and "
                             "left out of the tie, output and coverage items")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        start = read_def(args.start)
        spared = read_def(args.spared)
        unknown = {master for design in (start, spared) for master, *_ in design["components"].values()
                   if master not in masters or masters[master]["size"] is None}
        if unknown:
            raise InputError("masters without a size in the LEF files: " + sample(unknown))
    except InputError as error:
        say(f"FAIL inputs: {error}")
        say("FAIL, 1 of 1 items failed")
        return 1

    items = Items()
    # A layout with its spares placed in the flow is its own start, so the
    # spares are left out of the start cells.
    start_cells = {name: value for name, value in start["components"].items()
                   if not value[0].startswith(FILL) and not masters[value[0]]["block"]
                   and not name.startswith("spare_")}
    items.report("inputs", True,
                 f"{len(start_cells)} start cells in {args.start}; {len(spared['components'])} components, "
                 f"{len(spared['nets'])} nets in {args.spared}")

    # NAMES
    # Every component whose name starts with spare_ must parse and be of
    # its kind's master.
    spares = {}  # name: (column, row, kind, index)
    bad_names = []
    for name, (master, x, y, orient) in spared["components"].items():
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if not match or match.group(3) not in CLUSTER:
            bad_names.append(f"{name} ({master}) does not parse")
        elif master != PREFIX + match.group(3):
            bad_names.append(f"{name} is {master}")
        else:
            spares[name] = (int(match.group(1)), int(match.group(2)), match.group(3), int(match.group(4)))
    items.report("names", not bad_names and spares,
                 sample(bad_names) if bad_names else
                 f"{len(spares)} spares named spare_<column>_<row>_<kind>_<index>" if spares else "no spares")

    # CLUSTERS
    clusters = {}
    for name, (column, row, kind, index) in spares.items():
        clusters.setdefault((column, row), set()).add((kind, index))
    expected = {(kind, index) for kind, indices in CLUSTER.items() for index in indices}
    incomplete = []
    for (column, row), held in sorted(clusters.items()):
        lacking = sorted(expected - held)
        extra = sorted(held - expected)
        if lacking or extra:
            incomplete.append(f"spare_{column}_{row} lacks {' '.join(f'{k}_{i}' for k, i in lacking) or 'nothing'}"
                              + (f", extra {' '.join(f'{k}_{i}' for k, i in extra)}" if extra else ""))
    shape = {}
    for column, row in clusters:
        shape.setdefault(row, []).append(column)
    layout = ", ".join(f"row {row} columns {min(columns)}-{max(columns)} ({len(columns)})"
                       for row, columns in sorted(shape.items()))
    # The largest cluster, by the box of its cells' places: shown, not judged.
    boxes = {}
    for name, (column, row, kind, index) in spares.items():
        master, x, y, orient = spared["components"][name]
        box = boxes.setdefault((column, row), [x, y, x, y])
        box[:] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
    largest = max(boxes.items(), key=lambda item: item[1][2] - item[1][0] + item[1][3] - item[1][1], default=None)
    spread = (f"; widest spread spare_{largest[0][0]}_{largest[0][1]}, places within "
              f"{(largest[1][2] - largest[1][0]) / spared['dbu']:.2f} by "
              f"{(largest[1][3] - largest[1][1]) / spared['dbu']:.2f} um") if largest else ""
    items.report("clusters", not incomplete and clusters,
                 sample(incomplete) if incomplete else
                 f"{len(clusters)} clusters of {len(expected)} cells: {layout}{spread}" if clusters else "no clusters")

    # TIES AND OUTPUTS
    pins_of = {}
    doubled = []
    for net, terms in spared["nets"].items():
        for component, pin in terms:
            if (component, pin) in pins_of:
                doubled.append(f"{component}/{pin} on {pins_of[(component, pin)]} and {net}")
            pins_of[(component, pin)] = net

    def direction(component, pin):
        if component == "PIN":
            return "PORT"
        master = spared["components"].get(component, ("",))[0]
        return masters.get(master, {}).get("pins", {}).get(pin)

    # USED SPARES
    used = set()
    if args.used:
        for name, (column, row, kind, index) in spares.items():
            if kind != TIE_KIND and any((name, pin) in pins_of for pin, pin_direction
                                        in masters[PREFIX + kind]["pins"].items()
                                        if pin_direction in ("OUTPUT", "INOUT")):
                used.add(name)
        items.report("used", True, f"{len(used)} spares used: {' '.join(sorted(used)) or 'none'}")

    tie_problems = list(doubled)
    inputs = 0
    tie_nets = {}  # net: tie
    for name, (column, row, kind, index) in spares.items():
        if kind != TIE_KIND:
            continue
        net = pins_of.get((name, TIE_PIN))
        if net is None:
            continue
        tie_nets[net] = name
        loads = [term for term in spared["nets"][net] if term != (name, TIE_PIN)]
        if len(loads) > TIE_FANOUT:
            tie_problems.append(f"{name} drives {len(loads)} loads on {net}, at most {TIE_FANOUT}")
        for component, pin in loads:
            if component in used:
                tie_problems.append(f"{name}'s net {net} reaches used {component}/{pin}")
                continue
            own = spares.get(component)
            if own is None or own[:2] != (column, row) or direction(component, pin) != "INPUT":
                tie_problems.append(f"{name}'s net {net} reaches {component}/{pin}")
    for name, (column, row, kind, index) in spares.items():
        if kind == TIE_KIND or name in used:
            continue
        for pin, pin_direction in sorted(masters[PREFIX + kind]["pins"].items()):
            if pin_direction != "INPUT":
                continue
            inputs += 1
            net = pins_of.get((name, pin))
            tie = tie_nets.get(net)
            if net is None:
                tie_problems.append(f"{name}/{pin} is on no net")
            elif tie is None or spares[tie][:2] != (column, row):
                drivers = [f"{c}/{p}" for c, p in spared["nets"][net] if direction(c, p) in ("OUTPUT", "PORT", "INOUT")]
                tie_problems.append(f"{name}/{pin} is on {net}, driven by {' '.join(drivers) or 'nothing'}")
    items.report("ties", not tie_problems and inputs,
                 sample(tie_problems) if tie_problems else
                 f"{inputs} spare inputs on {len(tie_nets)} tie nets of their own clusters, "
                 f"at most {max((len(spared['nets'][n]) - 1 for n in tie_nets), default=0)} loads a tie")

    connected = []
    outputs = 0
    for name, (column, row, kind, index) in spares.items():
        if kind == TIE_KIND or name in used:
            continue
        for pin, pin_direction in sorted(masters[PREFIX + kind]["pins"].items()):
            if pin_direction in ("OUTPUT", "INOUT"):
                outputs += 1
                if (name, pin) in pins_of:
                    connected.append(f"{name}/{pin} on {pins_of[(name, pin)]}")
    items.report("outputs", not connected and outputs,
                 sample(connected) if connected else f"{outputs} spare outputs, none on a net")

    # COVERAGE
    dbu_start, dbu = start["dbu"], spared["dbu"]
    cells = [(name, centre(masters, master, x, y, orient, dbu_start)) for name, (master, x, y, orient)
             in sorted(start_cells.items())]
    for kind in LOGIC_KINDS:
        points = sorted((centre(masters, *spared["components"][name][:4], dbu), name)
                        for name, value in spares.items() if value[2] == kind and name not in used)
        if not points:
            items.report(f"coverage {kind}", False, "no spare of this kind")
            continue
        xs = [point[0][0] for point in points]
        coords = [point[0] for point in points]
        worst, worst_cell, worst_spare, over = -1.0, None, None, 0
        for name, (x, y) in cells:
            distance, index = nearest(coords, xs, x, y)
            if distance > args.limit + 1e-9:
                over += 1
            if distance > worst:
                worst, worst_cell, worst_spare = distance, (name, x, y), points[index][1]
        if worst_cell is None:
            items.report(f"coverage {kind}", False, "no start cell")
            continue
        name, x, y = worst_cell
        items.report(f"coverage {kind}", over == 0,
                     f"worst {worst:.2f} um at {name} ({x:.2f}, {y:.2f}), nearest {worst_spare}; "
                     f"{over} of {len(cells)} start cells over {args.limit:g} um ({len(points)} spares)")

    # START CELLS KEPT
    changed = []
    kept = 0
    for name, (master, x, y, orient) in start["components"].items():
        if master.startswith(FILL):
            continue
        now = spared["components"].get(name)
        if now is None:
            changed.append(f"{name} removed")
        elif now[0] != master:
            changed.append(f"{name} {master} now {now[0]}")
        elif (now[1] / dbu, now[2] / dbu, now[3]) != (x / dbu_start, y / dbu_start, orient):
            changed.append(f"{name} at ({x / dbu_start:.2f}, {y / dbu_start:.2f}) {orient} "
                           f"now ({now[1] / dbu:.2f}, {now[2] / dbu:.2f}) {now[3]}")
        else:
            kept += 1
    added = [name for name, (master, *_) in spared["components"].items()
             if name not in start["components"] and not master.startswith(FILL) and name not in spares]
    changed += [f"{name} added" for name in added]
    items.report("start cells kept", not changed,
                 sample(changed) if changed else
                 f"{kept} start components (cells and macros, fill aside) with the same master, place and "
                 f"orientation; {len(added)} components added besides spares and fill")

    if items.failed:
        say(f"FAIL, {items.failed} of {items.total} items failed")
        return 1
    say(f"PASS, {items.total} of {items.total} items passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
