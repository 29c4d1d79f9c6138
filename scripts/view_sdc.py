#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

SIGNOFF_PROCEDURES = "/opt/signoff/sdc.tcl"


def expand(path, seen=()):
    """The SDC with every file that it sources from its own folder read in."""
    if path in seen:
        raise ValueError(f"{path} sources itself")
    folder = os.path.dirname(path)
    lines = []
    for line in open(path):
        match = re.match(r"\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$", line)
        if match:
            lines.extend(expand(os.path.join(folder, match.group(1)), seen + (path,)))
        else:
            lines.append(line)
    return lines


def read_arrivals(paths):
    """{clock: {corner: {pin: ns}}} from the arrival tables of the corners."""
    arrivals = collections.defaultdict(lambda: collections.defaultdict(dict))
    for path in paths:
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            corner, clock, pin, arrival = fields
            arrivals[clock][corner][pin] = float(arrival)
    return arrivals


def reference_pin(clock, corners):
    """The register clock pin nearest the mean arrival at every corner, and its largest distance from it."""
    means = {corner: sum(pins.values()) / len(pins) for corner, pins in corners.items()}
    common = set.intersection(*(set(pins) for pins in corners.values()))
    if not common:
        raise ValueError(f"{clock}: no register clock pin is timed at every corner")
    distance = {pin: max(abs(corners[corner][pin] - means[corner]) for corner in corners) for pin in common}
    pin = min(common, key=lambda name: (distance[name], name))
    return pin, distance[pin], means


def resolve(lines, arrivals):
    """The SDC with the sign-off procedures replaced by literal constraints, for a plain timing session."""
    text = "".join(lines)
    periods = dict(re.findall(r"create_clock -name (\S+) -period (\S+)", text))

    # Clock tree built
    text = re.sub(r"if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]*)\n\}\n",
                  r"\1\n", text)

    # Clock periods
    def period(match):
        if match.group(1) not in periods:
            raise ValueError(f"no period for clock {match.group(1)}")
        return periods[match.group(1)]
    text = re.sub(r"\[get_property \[get_clocks (\w+)\] period\]", period, text)

    # Port budgets
    references = {}
    written = []
    for line in text.splitlines(keepends=True):
        if line.strip() == f"source {SIGNOFF_PROCEDURES}":
            continue
        match = re.match(r"set (\w+) \[at_mean_arrival (\w+)\]\s*$", line)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                raise ValueError(f"no arrivals of clock {clock}")
            pin, distance, means = reference_pin(clock, arrivals[clock])
            references[variable] = f"-clock {clock} -reference_pin [get_pins {{{pin}}}]"
            corners = " and ".join(means)
            arrivals_text = " and ".join(f"{mean:.3f}" for mean in means.values())
            written.append(f"# Delays on {clock} count from the clock pin of the register nearest the mean\n"
                           f"# {clock} arrival at the {corners} corners ({arrivals_text} ns), which it meets\n"
                           f"# within {distance * 1000:.2f} ps.\n")
            print(f"view_sdc: {clock} reference {pin}, {distance * 1000:.2f} ps from the mean "
                  f"({corners}: {arrivals_text} ns)")
            continue
        for variable, words in references.items():
            line = line.replace(f"{{*}}${variable}", words)
        written.append(line)

    while written and not written[0].strip():
        written.pop(0)

    # Nothing of the sign-off procedures may be left
    for number, line in enumerate(written, 1):
        code = line.split("#")[0]
        if re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_tree_built|get_property|\{\*\}\$", code):
            raise ValueError(f"line {number} needs more than a plain timing session: {line.strip()}")
    return written


def main():
    parser = argparse.ArgumentParser(description="Writes an SDC of the block as one file.")
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--no-driving-cells", action="store_true",
                        help="leave out set_driving_cell, for the timing views")
    parser.add_argument("--arrivals", action="append", metavar="TSV",
                        help="register clock arrivals of the routed layout at one corner, given once for each "
                             "corner; the SDC is then written to load without the sign-off procedures")
    args = parser.parse_args()

    lines = expand(args.sdc)
    if args.no_driving_cells:
        dropped = [line for line in lines if line.lstrip().startswith("set_driving_cell")]
        if not dropped:
            print(f"view_sdc: {args.sdc} sets no driving cell")
            return 1
        lines = [line for line in lines if line not in dropped]
    if not args.arrivals and not args.no_driving_cells and any("at_mean_arrival" in line for line in lines):
        print(f"view_sdc: {args.sdc} counts port delays from the mean clock arrival, which a hand-off SDC "
              f"must name as a pin: give the layout's --arrivals")
        return 1
    if args.arrivals:
        try:
            lines = resolve(lines, read_arrivals(args.arrivals))
        except (OSError, ValueError) as error:
            print(f"view_sdc: {args.sdc}: {error}")
            return 1
    with open(args.output, "w") as out:
        out.writelines(lines)
    print(f"view_sdc: {args.output} written from {args.sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
