#!/usr/bin/env python3

import os
import re
import subprocess
import sys

TOLERANCE = 0.020                  # ns, view against flat
SESSION_SECONDS = 900

# The view session runs in sta, because openroad links a netlist only after
# a technology LEF, and the view session reads the Liberty view alone.
TIMERS = {"flat": "openroad", "view": "sta"}

# Worst bit of a bus
WORST = {"setup": max, "hold": max, "latest": max, "earliest": min, "insertion min": min, "insertion max": max}
LABELS = {"setup": "setup", "hold": "hold", "latest": "output latest", "earliest": "output earliest"}


def read_results(path):
    """Ports, figures and latency-free bounds of one session, keyed by figure, port and clock."""
    ports = {}
    unmatched = {"missing": [], "extra": []}
    figures = {}
    bounds = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
            elif fields[0] == "port" and len(fields) == 3:
                ports[fields[1]] = fields[2]
            elif fields[0] in unmatched and len(fields) == 2:
                unmatched[fields[0]].append(fields[1])
            elif fields[0] in WORST and len(fields) == 4:
                figures[(fields[0], fields[1], fields[2])] = float(fields[3])
            elif fields[0] == "bound" and len(fields) == 6 and (fields[1], fields[2], fields[3]) in figures:
                arrival = None if fields[5] == "unread" else float(fields[5])
                bounds[(fields[1], fields[2], fields[3])] = (fields[4], arrival)
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended:
        raise ValueError(f"{path} stops before its end line")
    return ports, unmatched, figures, bounds


def run_session(side, corner, environment, folder):
    results = os.path.join(folder, f"{side}_{corner}.tsv")
    log = os.path.join(folder, f"{side}_{corner}.log")
    if os.path.exists(results):
        os.remove(results)
    command = ["timeout", str(SESSION_SECONDS), TIMERS[side], "-no_splash", "-threads", "4",
               "-exit", "scripts/compare_views.tcl"]
    print(f"compare_views: {corner} {side} session, {' '.join(command)} > {log}")
    session = dict(environment, CORNER=corner, SIDE=side, RESULTS=results)
    with open(log, "w") as handle:
        status = subprocess.run(command, env=session, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as handle:
            tail = handle.readlines()[-5:]
        reason = "timed out" if status == 124 else f"exit status {status}"
        raise RuntimeError(f"{corner} {side} session failed ({reason}):\n" + "".join("    " + line for line in tail))
    return read_results(results)


def bus_of(port):
    match = re.match(r"^(\w+)\[\d+\]$", port)
    return match.group(1) if match else port


def cell(value, form):
    return "-" if value is None else format(value, form)


def compare(corner, flat, view):
    """Table rows, misses, notes and the count of figures compared at one corner."""
    flat_ports, _, flat_figures, flat_bounds = flat
    _, unmatched, view_figures, _ = view
    misses = [f"{corner}: port {port} is absent from the view" for port in unmatched["missing"]]
    misses += [f"{corner}: pin {port} of the view is absent from the flat design" for port in unmatched["extra"]]
    notes = []

    # The insertion delay is compared only where the view carries one.
    for key in sorted(set(flat_figures) - set(view_figures)):
        if key[0].startswith("insertion"):
            notes.append(f"{corner}: the view carries no {key[0]} for {key[1]}")
            del flat_figures[key]

    for key in sorted(set(flat_figures) ^ set(view_figures)):
        figure, port, clock = key
        absent = "view" if key in flat_figures else "flat design"
        misses.append(f"{corner}: {figure} of {port} against {clock} is absent from the {absent}")

    # Latency-free bounds
    # The view is held to the flat figure less the clock arrival at the
    # capturing register, because a Liberty view writes a set_max_delay
    # -ignore_clock_latency bound as a setup arc less that arrival. A bound
    # whose arrival was not read fails.
    expected = dict(flat_figures)
    for key, (pin, arrival) in sorted(flat_bounds.items()):
        figure, port, clock = key
        if arrival is None:
            misses.append(f"{corner}: {figure} of {port} against {clock} is bounded without clock latency, "
                          f"and the clock arrival at its capturing register could not be read")
            expected[key] = None
            continue
        expected[key] = flat_figures[key] - arrival
        notes.append(f"{corner}: {figure} of {port} against {clock} is bounded without clock latency, so the view "
                     f"is held to {flat_figures[key]:.4f} ns less the clock arrival of {arrival:.4f} ns at {pin}")

    groups = {}
    compared = 0
    for key in flat_figures:
        if key not in view_figures:
            continue
        figure, port, clock = key
        groups.setdefault((bus_of(port), figure, clock), []).append(port)
        if expected[key] is None:
            continue
        compared += 1
        difference = view_figures[key] - expected[key]
        if abs(difference) > TOLERANCE + 1e-9:
            if key in flat_bounds:
                misses.append(f"{corner}: {figure} of {port} against {clock}: flat {flat_figures[key]:.4f} ns, "
                              f"clock latency {flat_bounds[key][1]:.4f} ns, expected {expected[key]:.4f} ns, "
                              f"view {view_figures[key]:.4f} ns, {difference * 1000:+.1f} ps")
            else:
                misses.append(f"{corner}: {figure} of {port} against {clock}: flat {flat_figures[key]:.4f} ns, "
                              f"view {view_figures[key]:.4f} ns, {difference * 1000:+.1f} ps")

    rows = []
    for (bus, figure, clock), ports in groups.items():
        worst = WORST[figure](ports, key=lambda port: flat_figures[(figure, port, clock)])
        key = (figure, worst, clock)
        label = figure if figure.startswith("insertion") else f"{LABELS[figure]} {clock}"
        latency = flat_bounds[key][1] if key in flat_bounds else None
        difference = None
        if expected[key] is not None:
            difference = round((view_figures[key] - expected[key]) * 1000, 1) + 0.0
        rows.append((worst, label, flat_figures[key], latency, expected[key], view_figures[key], difference))

    timed = {port for _, port, _ in flat_figures} | {port for _, port, _ in view_figures}
    untimed = [port for port in flat_ports if port not in timed]
    if untimed:
        notes.append(f"{corner}: untimed on both sides: {' '.join(untimed)}")
    if compared == 0:
        misses.append(f"{corner}: no figure is timed on both sides")
    return rows, misses, notes, compared


def main():
    views = os.environ.get("VIEWS_DIR", "build/handoff")
    routed = os.environ.get("ROUTED_DEF", "build/flow/eco.def")
    folder = os.environ.get("CHECK_DIR", "build/checks/views")
    views_sdc = os.environ.get("VIEWS_SDC", views.rstrip("/") + "-work/ibfb_views.sdc")
    corners = os.environ.get("CORNERS", "slow fast").split()
    os.makedirs(folder, exist_ok=True)

    misses = []
    compared = 0
    for corner in corners:
        table = os.path.join(folder, f"compare_{corner}.tsv")
        if os.path.exists(table):
            os.remove(table)

        # Inputs of the corner
        inputs = {
            "ROUTED_DEF": routed,
            "VIEWS_SPEF": os.path.join(views, f"ibfb_{corner}.spef"),
            "VIEWS_SDC": views_sdc,
            "VIEWS_LIB": os.path.join(views, f"ibfb_{corner}.lib"),
        }
        absent = [path for path in inputs.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
        if absent:
            misses += [f"{corner}: missing input {path}" for path in absent]
            continue

        # Flat and view sessions
        environment = dict(os.environ, WRAPPER=os.path.join(folder, "ibfb_wrapper.v"), **inputs)
        try:
            flat = run_session("flat", corner, environment, folder)
            view = run_session("view", corner, environment, folder)
        except (RuntimeError, ValueError) as error:
            misses.append(f"{corner}: {error}")
            continue

        # Table
        rows, corner_misses, notes, count = compare(corner, flat, view)
        misses += corner_misses
        compared += count
        width = max((len(row[0]) for row in rows), default=4)
        print(f"\n{corner} corner, {views}/ibfb_{corner}.lib against the flat block")
        print(f"{'port':<{width}}  {'figure':<23} {'flat_ns':>9} {'latency_ns':>10} {'expected_ns':>11} "
              f"{'view_ns':>9} {'difference_ps':>14}")
        with open(table, "w") as handle:
            handle.write("port\tfigure\tflat_ns\tlatency_ns\texpected_ns\tview_ns\tdifference_ps\n")
            for port, label, flat_value, latency, expected, view_value, difference in rows:
                cells = [cell(flat_value, ".4f"), cell(latency, ".4f"), cell(expected, ".4f"),
                         cell(view_value, ".4f"), cell(difference, ".1f")]
                print(f"{port:<{width}}  {label:<23} {cells[0]:>9} {cells[1]:>10} {cells[2]:>11} "
                      f"{cells[3]:>9} {cells[4]:>14}")
                handle.write("\t".join([port, label] + cells) + "\n")
        for note in notes:
            print(f"compare_views: {note}")

    print()
    for miss in misses:
        print(f"compare_views: MISS {miss}")
    if misses:
        print(f"compare_views: FAIL, {len(misses)} misses beyond {TOLERANCE * 1000:.0f} ps or checks that could not run")
        return 1
    print(f"compare_views: PASS, {compared} figures within {TOLERANCE * 1000:.0f} ps at {' and '.join(corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
