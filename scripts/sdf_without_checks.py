#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(.*?)\)\s*$")
SCAN_DATA_CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) SCD\) ")


def depth_change(line):
    return line.count("(") - line.count(")")


def drop_checks(cell):
    """Return the cell's lines without its TIMINGCHECK block, and the number of checks in it."""
    kept = []
    checks = 0
    depth = 0
    for line in cell:
        if depth == 0 and line.strip().startswith("(TIMINGCHECK"):
            depth = depth_change(line)
            continue
        if depth > 0:
            depth += depth_change(line)
            if depth > 0 and line.strip().startswith("("):
                checks += 1
            continue
        kept.append(line)
    return kept, checks


def main():
    parser = argparse.ArgumentParser(description="Copy an SDF file without the timing checks of the named flops.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("flops", nargs="+", help="register names as in the RTL, such as u_core_reset.stage1")
    parser.add_argument("--scan-data", action="store_true", help="also drop the setup and hold checks of every SCD pin")
    args = parser.parse_args()
    scan_data_checks = 0

    matches = {flop: [] for flop in args.flops}
    out = []
    cell = None
    depth = 0
    with open(args.source) as source:
        for line in source:
            if cell is None and depth == 1 and line.strip().startswith("(CELL"):
                cell = []
            depth += depth_change(line)
            if cell is None:
                out.append(line)
                continue
            if args.scan_data and SCAN_DATA_CHECK.match(line):
                scan_data_checks += 1
                continue
            cell.append(line)
            if depth > 1:
                continue

            # One cell read whole
            name = None
            for cell_line in cell:
                found = INSTANCE.match(cell_line)
                if found:
                    name = found.group(1).replace("\\", "")
                    break
            flop = next((flop for flop in args.flops if name == flop or (name or "").startswith(flop + "$")), None)
            if flop is not None:
                cell, checks = drop_checks(cell)
                matches[flop].append((name, checks))
            out.extend(cell)
            cell = None

    # Every name must find one flop with checks, or the run would keep them
    failed = False
    for flop, found in matches.items():
        if len(found) != 1 or found[0][1] == 0:
            print(f"sdf_without_checks: FAIL, {flop} matches {[name for name, _ in found]} in {args.source}")
            failed = True
        else:
            print(f"sdf_without_checks: {found[0][0]} without its {found[0][1]} checks")
    if args.scan_data:
        if scan_data_checks == 0:
            print(f"sdf_without_checks: FAIL, no scan data check in {args.source}")
            failed = True
        else:
            print(f"sdf_without_checks: {scan_data_checks} scan data checks dropped")
    if failed:
        return 1
    with open(args.target, "w") as target:
        target.writelines(out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
