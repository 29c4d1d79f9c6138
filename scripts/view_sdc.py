#!/usr/bin/env python3

import argparse
import os
import re
import sys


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


def main():
    parser = argparse.ArgumentParser(description="Writes an SDC of the block as one file.")
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--no-driving-cells", action="store_true",
                        help="leave out set_driving_cell, for the timing views")
    args = parser.parse_args()

    lines = expand(args.sdc)
    if args.no_driving_cells:
        dropped = [line for line in lines if line.lstrip().startswith("set_driving_cell")]
        if not dropped:
            print(f"view_sdc: {args.sdc} sets no driving cell")
            return 1
        lines = [line for line in lines if line not in dropped]
    with open(args.output, "w") as out:
        out.writelines(lines)
    print(f"view_sdc: {args.output} written from {args.sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
