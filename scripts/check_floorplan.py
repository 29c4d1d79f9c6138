#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys


# Spare flops, by instance name, and the pins of each that a tie cell holds.
SPARE_FLOPS = "spare_*_sdfrbp_1_*"
SPARE_FLOP_PINS = ("CLK", "SCE", "SCD", "RESET_B", "D")
SPARE_TIE = "sg13g2_tielo"


# READERS

def read_settings(path, plain=False):
    """Settings by name. With plain, values that Tcl computes are left out."""
    with open(path) as handle:
        text = handle.read()
    return {name: value.strip("{}") for name, value in re.findall(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M)
            if not (plain and value.startswith("["))}


def read_lef_pins(paths):
    """Signal pin directions and sizes of each LEF macro."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"pins": {}, "size": (0.0, 0.0), "block": False}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    masters[name]["block"] = True
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    masters[name]["pins"].pop(pin, None)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(path, section):
    """The statements of one DEF section, each as a list of words."""
    inside = False
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == section
                continue
            if words[:2] == ["END", section]:
                return
            text.extend(words)
            if words[-1] == ";":
                yield [word.replace("\\", "") for word in text]
                text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "supply_layers": set()}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["UNITS"]:
                design["dbu"] = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[:1] == ["ROW"]:
                x, y = float(words[3]), float(words[4])
                count, step = int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step, words[2]))
    dbu = design["dbu"]
    design["die"] = tuple(value / dbu for value in design["die"])
    design["rows"] = [(x / dbu, y / dbu, end / dbu, orient) for x, y, end, orient in design["rows"]]
    heights = sorted({row[1] for row in design["rows"]})
    design["row_height"] = min(b - a for a, b in zip(heights, heights[1:]))
    for words in statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                place = (float(words[at + 2]) / dbu, float(words[at + 3]) / dbu, words[at + 5], status)
        design["components"][name] = (master, place)
    for words in statements(path, "PINS"):
        name = words[1]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                place = (float(words[at + 2]) / dbu, float(words[at + 3]) / dbu)
        design["pins"][name] = (layer, place)
    for words in statements(path, "NETS"):
        name = words[1]
        terms = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            terms.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = terms
    # Wires of the grid: segments with two points. A segment with one point
    # and a via name is a via, whose pads lie on the layers between, and so
    # is the fill that widens a via's pad to a layer's minimum area (SHAPE
    # DRCFILL).
    for words in statements(path, "SPECIALNETS"):
        starts = [at for at, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED")] + [len(words)]
        for first, last in zip(starts, starts[1:]):
            segment = words[first:last]
            if segment.count("(") >= 2 and len(segment) > 1 and "DRCFILL" not in segment:
                design["supply_layers"].add(segment[1])
    return design


# CHECKS

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + design["row_height"])


def main():
    parser = argparse.ArgumentParser(description="Checks the placed design against the floorplan and scan targets.")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--def", dest="placed", help="placed DEF (default: FLOW/detail_place.def)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--level-settings", help="a level's own settings, read after the released ones")
    args = parser.parse_args()

    placed_path = args.placed or os.path.join(args.flow, "detail_place.def")
    start_path = os.path.join(args.flow, "place_sites.def")
    sites_path = os.path.join(args.flow, "place_sites.tsv")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    settings = read_settings(args.settings) if os.path.exists(args.settings) else {}
    if args.level_settings:
        if not os.path.isfile(args.level_settings):
            print(f"FAIL inputs: missing {args.level_settings}")
            print("0 passed, 1 failed")
            return 1
        settings.update(read_settings(args.level_settings, plain=True))
    sram = settings.get("sram_master", "")
    lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef")]
    missing = [path for path in [placed_path, start_path, sites_path, args.settings] + lefs
               if not os.path.isfile(path)]
    if missing:
        print("FAIL inputs: missing " + ", ".join(missing))
        print("0 passed, 1 failed")
        return 1

    masters = read_lef_pins(lefs)
    placed = read_def(placed_path)
    start = read_def(start_path)
    checks = Checks()
    area = lambda master: masters[master]["size"][0] * masters[master]["size"][1]

    # OUTLINE AND UTILIZATION
    x0, y0, x1, y1 = placed["die"]
    aspect = (x1 - x0) / (y1 - y0)
    target_aspect = float(settings["die_aspect"])
    checks.expect("outline", abs(aspect / target_aspect - 1) < 0.005,
                  f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.3f}:1 against {target_aspect}:1")
    left, bottom, right, top = core_box(start)
    used = sum(area(master) for master, place in start["components"].values() if master in masters)
    utilization = used / ((right - left) * (top - bottom))
    target = float(settings["start_utilization"])
    checks.expect("start utilization", abs(utilization - target) <= 0.01,
                  f"{100 * utilization:.1f}% of the core after the scan swap and the site step, "
                  f"spare cells included, target {100 * target:.0f}%")

    # MACROS
    banks = sorted((name, place) for name, (master, place) in placed["components"].items() if master == sram)
    bank_width, bank_height = masters[sram]["size"] if sram in masters else (0.0, 0.0)
    checks.expect("macro count", 3 <= len(banks) <= 5, f"{len(banks)} banks of {sram}")
    centre = (left + right) / 2
    for name, place in banks:
        ok = place is not None and place[2] == "N" and place[3] == "FIXED"
        checks.expect(f"macro {name} orientation", ok, f"{place[2] if place else 'unplaced'}, {place[3] if place else ''}")
        flush = place is not None and abs(place[1] + bank_height - top) < 0.01
        checks.expect(f"macro {name} north edge", flush,
                      f"top at {place[1] + bank_height:.2f} um, core top {top:.2f} um" if place else "unplaced")
    west_count = (len(banks) + 1) // 2
    if len(banks) > 1:
        sides = [place[0] + bank_width / 2 < centre for name, place in banks]
        checks.expect("bank sides", sides == [True] * west_count + [False] * (len(banks) - west_count),
                      f"the first {west_count} banks west of the centre, the rest east")
        # The sides are packed against the core edges, which puts the gap
        # as near the centre as the banks allow.
        gap = banks[west_count][1][0] - (banks[west_count - 1][1][0] + bank_width)
        least = float(settings["bank_gap_least"])
        checks.expect("bank gap", gap >= least, f"{gap:.1f} um, at least {least:.0f} um")
        outer = (banks[0][1][0] - left, right - (banks[-1][1][0] + bank_width))
        checks.expect("bank row ends", max(outer) < 0.5,
                      f"{outer[0]:.2f} um from the west core edge, {outer[1]:.2f} um from the east")

    # KEEP-OUTS
    halo = float(settings["macro_halo"])
    row_height = placed["row_height"]
    for name, place in banks:
        box = (place[0] - halo, place[1] - halo, place[0] + bank_width + halo, place[1] + bank_height + halo)
        rows_inside = [row for row in placed["rows"]
                       if row[0] < box[2] and row[2] > box[0] and box[1] < row[1] + row_height and row[1] < box[3]]
        cells_inside = [cell for cell, (master, at) in placed["components"].items()
                        if at and master in masters and not masters[master]["block"]
                        and at[0] < box[2] and at[0] + masters[master]["size"][0] > box[0]
                        and at[1] < box[3] and at[1] + masters[master]["size"][1] > box[1]]
        checks.expect(f"keep-out {name}", not rows_inside and not cells_inside,
                      f"{len(rows_inside)} rows and {len(cells_inside)} cells within {halo:.0f} um")

    # PIN SIDES
    def side(point):
        x, y = point
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get)

    gap_west = banks[west_count - 1][1][0] + bank_width if len(banks) > 1 else centre
    gap_east = banks[west_count][1][0] if len(banks) > 1 else centre
    wrong = []
    for name, (layer, point) in placed["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if point is None:
            wrong.append(f"{name} unplaced")
        elif name == "clk" or name.startswith("slice_data"):
            if side(point) != "north" or not gap_west < point[0] < gap_east:
                wrong.append(f"{name} at {point[0]:.1f} {point[1]:.1f}")
        elif name.startswith("kick_"):
            if side(point) != "south":
                wrong.append(f"{name} at {point[0]:.1f} {point[1]:.1f}")
        elif side(point) != "west":
            wrong.append(f"{name} at {point[0]:.1f} {point[1]:.1f}")
    checks.expect("pin sides", not wrong, "; ".join(wrong[:5]) or "slices and clk north in the bank gap, "
                  "kicks south, the rest west")

    # BUS PINS
    # Each abutting bus stands in bit order at the fixed pitch, bit 0 to the
    # west, centred on the bank gap within one track.
    pitch = float(settings["bus_pin_pitch"])
    track = float(settings["track_pitch_x"])
    gap_centre = (gap_west + gap_east) / 2

    def bits(prefix):
        found = sorted(int(match.group(1)) for match in
                       (re.fullmatch(re.escape(prefix) + r"\[(\d+)\]", name) for name in placed["pins"]) if match)
        return [f"{prefix}[{bit}]" for bit in range(len(found))] if found == list(range(len(found))) else None

    for label, names in (("slice bus", bits("slice_data")), ("kick bus", ["kick_valid"] + (bits("kick_data") or []))):
        points = [placed["pins"].get(name, (None, None))[1] for name in names or []]
        if len(points) < 2 or None in points:
            checks.expect(f"{label} order", False, "bits missing or unplaced")
            continue
        steps = [b[0] - a[0] for a, b in zip(points, points[1:])]
        misplaced = [f"{names[index + 1]} {step:+.2f} um from {names[index]}" for index, step in enumerate(steps)
                     if abs(step - pitch) > 0.005 or abs(points[index + 1][1] - points[0][1]) > 0.005]
        checks.expect(f"{label} order", not misplaced,
                      "; ".join(misplaced[:3]) or f"{names[0]} to {names[-1]} west to east at {pitch:.2f} um")
        offset = (points[0][0] + points[-1][0]) / 2 - gap_centre
        checks.expect(f"{label} centre", abs(offset) <= track, f"{offset:+.2f} um from the bank gap centre")

    # LAYERS
    low, high = settings["signal_layers"].split("-")
    checks.expect("signal layers", high == "Metal5" and low in ("Metal1", "Metal2"), settings["signal_layers"])
    pin_layers = {layer for layer, point in placed["pins"].values() if layer}
    grid_metals = {layer for layer in placed["supply_layers"] if layer.startswith(("Metal", "TopMetal"))}
    checks.expect("pin layers", pin_layers <= {"Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"},
                  ", ".join(sorted(pin_layers)))
    checks.expect("grid layers", grid_metals <= {"Metal1", "Metal5", "TopMetal1"}, ", ".join(sorted(grid_metals)))

    # SCAN CHAINS
    scan_twins = settings["scan_twins"].split()
    scan_masters = set(scan_twins[1::2])
    # Spare flops stand on no chain, with every input on a tie cell, so they
    # are taken by name and checked apart.
    spare_flops = {name for name in placed["components"] if fnmatch.fnmatchcase(name, SPARE_FLOPS)}
    flops = {name for name, (master, place) in placed["components"].items()
             if master in scan_masters and name not in spare_flops}
    pins_of = {}
    for net, terms in placed["nets"].items():
        for component, pin in terms:
            pins_of.setdefault(component, {})[pin] = net

    def driver(net):
        for component, pin in placed["nets"].get(net, []):
            if component == "PIN":
                return ("PIN", pin)
            master = placed["components"].get(component, ("", None))[0]
            if masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                return (component, pin)
        return None

    def repeater(component):
        pins = set(masters.get(placed["components"][component][0], {}).get("pins", {}))
        return pins in ({"A", "X"}, {"A", "Y"})

    def clock_of(component):
        net = pins_of.get(component, {}).get("CLK")
        for _ in range(100):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            inputs = pins_of.get(source[0], {})
            net = inputs.get("CLK") or (inputs.get("A") if repeater(source[0]) else None)
        return None

    def traces_to(net, port):
        """Whether the net is driven from the port through repeaters."""
        for _ in range(100):
            source = driver(net) if net else None
            if source is None:
                return False
            if source[0] == "PIN":
                return source[1] == port
            net = pins_of.get(source[0], {}).get("A") if repeater(source[0]) else None
        return False

    def scan_gate(component):
        """The gate that holds a scan output low outside scan_mode."""
        master = placed["components"][component][0]
        return master == settings["scan_gate"] and traces_to(pins_of[component].get("B"), "scan_mode")

    def next_in_chain(net, port):
        """The flop whose scan input this net reaches, or the port, through repeaters."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in placed["nets"].get(current, []):
                if component == "PIN" and pin == port:
                    found.append(port)
                elif pin == "SCD":
                    found.append(component)
                elif component != "PIN" and pin == "A" and (repeater(component) or scan_gate(component)):
                    output = pins_of[component].get("X") or pins_of[component].get("Y")
                    if output:
                        queue.append(output)
        return found

    clocks = settings["scan_chain_clocks"].split()
    sync_pattern = settings["sync_first_stage"]
    chained = set()
    chains = 0
    for index, clock in enumerate(clocks):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        net = pins_of.get("PIN", {}).get(port_in)
        members = []
        problem = ""
        while net is not None and not problem:
            found = next_in_chain(net, port_out)
            if found == [port_out]:
                break
            if len(found) != 1 or found[0] in members:
                problem = f"after {len(members)} flops the chain splits or ends ({len(found)} loads)"
                break
            members.append(found[0])
            net = pins_of[found[0]].get("Q") or pins_of[found[0]].get("Q_N")
        if net is None and not problem:
            problem = "the chain is open"
        domains = {clock_of(member) for member in members}
        if not problem and domains != {clock}:
            problem = f"clocked by {sorted(str(domain) for domain in domains)}"
        if not problem and members and fnmatch.fnmatchcase(members[-1], sync_pattern):
            problem = f"ends on synchronizer stage {members[-1]}"
        checks.expect(f"chain {index}", not problem and members, problem or f"{len(members)} flops on {clock}")
        if not problem:
            chains += 1
        chained.update(members)
    checks.expect("chain count", chains == 8 and len(clocks) == 8, f"{chains} of {len(clocks)} chains whole")
    unchained = flops - chained
    checks.expect("full scan", not unchained and flops,
                  f"{len(flops)} scan flops, {len(unchained)} outside the chains {sorted(unchained)[:3]}")
    untied = []
    for name in sorted(spare_flops):
        if name in chained:
            untied.append(f"{name} on a chain")
        for pin in SPARE_FLOP_PINS:
            net = pins_of.get(name, {}).get(pin)
            source = driver(net) if net else None
            if source is None or source[0] == "PIN" or placed["components"][source[0]][0] != SPARE_TIE:
                untied.append(f"{name}/{pin} on {net or 'no net'}, driven by "
                              f"{'/'.join(source) if source else 'nothing'}")
    checks.expect("spare flops", not untied,
                  f"{len(spare_flops)} spare flops ({SPARE_FLOPS}); " + ("; ".join(untied[:3]) if untied else
                  f"none on a chain, {' '.join(SPARE_FLOP_PINS)} each driven by {SPARE_TIE}" if spare_flops else
                  "none to check"))

    # BANK REGISTERS
    # A level with bank-register rows keeps each bank's pin registers in
    # the rows just under its keep-out and within its width. They are found
    # as the site step finds them: the loads of the bank's outputs and the
    # drivers of its inputs, through repeaters and at most two gates.
    bank_rows = int(settings.get("bank_register_rows", "0"))

    def register(master):
        pins = masters.get(master, {}).get("pins", {})
        return "CLK" in pins and ("Q" in pins or "Q_N" in pins)

    def pin_registers(net, toward, gates=2):
        found = set()
        for component, pin in placed["nets"].get(net, []):
            if component == "PIN":
                continue
            master = placed["components"][component][0]
            info = masters.get(master, {"pins": {}, "block": False})
            if info["block"] or info["pins"].get(pin) != ("INPUT" if toward == "loads" else "OUTPUT"):
                continue
            if register(master):
                if toward == "driver" or pin == "D":
                    found.add(component)
                continue
            cost = 0 if repeater(component) else 1
            if cost > gates:
                continue
            for other, other_net in pins_of.get(component, {}).items():
                if info["pins"].get(other) == ("OUTPUT" if toward == "loads" else "INPUT"):
                    found |= pin_registers(other_net, toward, gates - cost)
        return found

    for name, place in banks if bank_rows > 0 else []:
        kinds = {}
        for pin, net in pins_of.get(name, {}).items():
            direction = masters[sram]["pins"].get(pin)
            if direction not in ("INPUT", "OUTPUT"):
                continue
            port = pin.split("[")[0]
            kind = {"A_DOUT": "read", "A_DIN": "write", "A_ADDR": "address"}.get(port, "control")
            for component in pin_registers(net, "loads" if direction == "OUTPUT" else "driver"):
                kinds.setdefault(component, set()).add(kind)
        counts = {kind: sum(1 for found in kinds.values() if kind in found)
                  for kind in ("read", "write", "address", "control")}
        addresses = sum(1 for pin in pins_of.get(name, {}) if pin.startswith("A_ADDR["))
        keepout = place[1] - halo
        under = sorted({row[1] for row in placed["rows"] if row[0] <= place[0] + 0.005
                        and row[2] >= place[0] + bank_width - 0.005 and row[1] + row_height <= keepout + 0.005},
                       reverse=True)[:bank_rows]
        wrong = [f"{component} serves {' and '.join(sorted(found))} pins" for component, found in kinds.items()
                 if len(found) > 1]
        if not kinds or counts["read"] != counts["write"] or counts["address"] != addresses or counts["control"] != 2:
            wrong.append(f"{counts['read']} read data, {counts['write']} write data, {counts['address']} address "
                         f"and {counts['control']} select and write registers")
        for component in sorted(kinds):
            master, at = placed["components"][component]
            width = masters[master]["size"][0] if master in masters else 0.0
            inside = at is not None and len(under) == bank_rows and any(abs(at[1] - y) < 0.005 for y in under) \
                and at[0] >= place[0] - 0.005 and at[0] + width <= place[0] + bank_width + 0.005
            if not inside:
                wrong.append(f"{component} at {at[0]:.2f} {at[1]:.2f}" if at else f"{component} unplaced")
        rows_text = f"the {len(under)} rows from y {min(under):.2f} to {max(under):.2f} um" if under else "no rows"
        checks.expect(f"bank rows {name}", not wrong,
                      "; ".join(wrong[:3]) or f"{len(kinds)} registers ({counts['read']} read data, "
                      f"{counts['write']} write data, {counts['address']} address, {counts['control']} select "
                      f"and write) in {rows_text} under the bank")

    # ASSIGNED SITES
    tolerance = float(settings["site_tolerance"])
    worst = 0.0
    far = []
    with open(sites_path) as handle:
        next(handle)
        for line in handle:
            name, x, y, orient = line.split("\t")
            name = name.replace("\\", "")
            place = placed["components"].get(name, ("", None))[1]
            if place is None:
                far.append(f"{name} missing")
                continue
            distance = abs(place[0] - float(x)) + abs(place[1] - float(y))
            worst = max(worst, distance)
            if distance > tolerance:
                far.append(f"{name} {distance:.1f} um")
    checks.expect("datapath sites", not far, f"worst {worst:.2f} um, limit {tolerance:.0f} um; " + "; ".join(far[:3]))

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
