#!/usr/bin/env python3

import argparse
import glob
import os
import re
import subprocess
import sys

SESSION_SECONDS = 600
BUDGET_HEADER = ["Ports", "Clock", "Direction", "Max delay (ns)", "Min delay (ns)"]
REFERENCE_HEADER = ["Release", "SDC", "clk period (ns)", "reg_clk period (ns)", "clk reference", "reg_clk reference"]


def list_tables(path, section):
    """The list-tables of one section of a reStructuredText file, as rows of cell texts."""
    lines = open(path).read().splitlines()
    start = next((number for number, line in enumerate(lines[:-1])
                  if line == section and re.fullmatch(r"-+", lines[number + 1])), None)
    if start is None:
        raise ValueError(f"{path} has no section {section}")
    end = next((number for number in range(start + 2, len(lines) - 1)
                if re.fullmatch(r"[-=~]+", lines[number + 1]) and lines[number]), len(lines))
    tables = []
    rows = None
    for line in lines[start:end]:
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
        elif rows is not None and re.match(r"\s+\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif rows is not None and rows and re.match(r"\s+- ", line):
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif rows is not None and rows and line.startswith("       ") and line.strip():
            rows[-1][-1] += " " + line.strip()
        elif rows is not None and line and not line.startswith(" "):
            rows = None
    return tables


def literals(cell):
    return re.findall(r"``([^`]+)``", cell)


def port_names(cell):
    """Port names of a table cell, with a bus range written as name[high:low]."""
    names = []
    for literal in literals(cell):
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", literal)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            names += [f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)]
        else:
            names.append(literal)
    return names


def read_notes(path):
    """Expected delays by port, and the reference rows by SDC file name."""
    tables = list_tables(path, "Port timing")
    budgets = next((table for table in tables if table and table[0] == BUDGET_HEADER), None)
    references = next((table for table in tables if table and table[0] == REFERENCE_HEADER), None)
    if budgets is None or references is None:
        raise ValueError(f"{path}, Port timing: no table headed {BUDGET_HEADER} or {REFERENCE_HEADER}")
    expected = {}
    for row in budgets[1:]:
        ports, clock, direction, most, least = row
        for port in port_names(ports):
            expected[port] = (literals(clock)[0], direction, float(most), float(least))
    rows = {}
    for row in references[1:]:
        release, sdc, clk_period, reg_clk_period, clk_pin, reg_clk_pin = row
        rows.setdefault(literals(sdc)[0], []).append({
            "release": release,
            "periods": {"clk": float(clk_period), "reg_clk": float(reg_clk_period)},
            "references": {"clk": literals(clk_pin)[0], "reg_clk": literals(reg_clk_pin)[0]},
        })
    return expected, rows


def read_back(path):
    """Clock periods and port delays of the SDC that the timer wrote back."""
    periods = {}
    delays = []
    for line in open(path):
        line = line.strip()
        match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
        match = re.match(r"set_(input|output)_delay (\S+) (.*)$", line)
        if not match:
            continue
        kind, value, rest = match.groups()
        fields = {"kind": kind, "value": float(value)}
        for name, pattern in (("clock", r"-clock \[get_clocks \{([^}]*)\}\]"),
                              ("reference", r"-reference_pin \[get_pins \{([^}]*)\}\]"),
                              ("port", r"\[get_ports \{([^}]*)\}\]$")):
            found = re.search(pattern, rest)
            fields[name] = found.group(1) if found else None
            rest = re.sub(pattern, "", rest)
        flags = rest.split()
        unknown = [flag for flag in flags if flag not in ("-rise", "-fall", "-max", "-min", "-add_delay")]
        if unknown or fields["port"] is None or fields["clock"] is None:
            raise ValueError(f"{path}: unparsed line: {line}")
        fields["edges"] = [edge for edge in ("rise", "fall") if f"-{edge}" in flags] or ["rise", "fall"]
        fields["sides"] = [side for side in ("max", "min") if f"-{side}" in flags] or ["max", "min"]
        delays.append(fields)
    return periods, delays


def read_results(path):
    messages, ports, registers = [], {}, set()
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields == ["end"]:
            ended = True
        elif fields[0] == "message" and len(fields) == 2:
            messages.append(fields[1])
        elif fields[0] == "port" and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif fields[0] == "register" and len(fields) == 3:
            registers.add((fields[1], fields[2]))
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended:
        raise ValueError(f"{path} stops before its end line")
    return messages, ports, registers


def load(sdc, args, folder):
    """Loads one SDC alone in the timer: clock periods, port delays, messages, ports and reference registers."""
    base = os.path.join(folder, os.path.basename(sdc)[:-4])
    readback, results, log = base + "_readback.sdc", base + ".tsv", base + ".log"
    for path in (readback, results):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, CHECK_SDC=sdc, CHECK_NETLIST=args.netlist, CHECK_LIBERTY=" ".join(args.liberty),
                       CHECK_READBACK=readback, CHECK_RESULTS=results)
    command = ["timeout", str(SESSION_SECONDS), "sta", "-no_splash", "-exit", "scripts/handoff_sdc.tcl"]
    print(f"check_handoff_sdc: CHECK_SDC={sdc} {' '.join(command)} > {log}")
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status != 0:
        failure = [line for line in text.splitlines() if line.startswith("handoff_sdc: FAIL")]
        reason = failure[0] if failure else f"exit status {status}: " + " | ".join(text.splitlines()[-3:])
        raise RuntimeError(reason)
    return read_back(readback) + read_results(results)


def judge(sdc, loaded, expected, rows):
    """Misses of one SDC against the notes, and the releases whose row it matches."""
    periods, delays, messages, ports, registers = loaded
    name = os.path.basename(sdc)
    misses = [f"{name}: {message}" for message in messages]

    # Delays of each port
    found = {}
    for delay in delays:
        for edge in delay["edges"]:
            for side in delay["sides"]:
                key = (delay["port"], delay["kind"], delay["clock"], delay["reference"], edge, side)
                if key in found:
                    misses.append(f"{name}: {delay['port']} has two {side} {edge} delays on {delay['clock']}")
                found[key] = delay["value"]
    covered = {}
    used = {}
    for (port, kind, clock, reference, edge, side), value in found.items():
        used.setdefault(clock, set()).add(reference)
        if port not in expected:
            misses.append(f"{name}: {port} has a {kind} delay on {clock}, which the notes do not give")
            continue
        want_clock, direction, most, least = expected[port]
        want = most if side == "max" else least
        if kind != direction or clock != want_clock or abs(value - want) > 1e-6:
            misses.append(f"{name}: {port} {side} {edge} {kind} delay {value} on {clock}, "
                          f"the notes give {direction} {want} on {want_clock}")
        covered.setdefault(port, set()).add((edge, side))
    for port in expected:
        if port not in ports:
            misses.append(f"{name}: the notes give {port}, which the netlist lacks")
        elif covered.get(port) != {(edge, side) for edge in ("rise", "fall") for side in ("max", "min")}:
            misses.append(f"{name}: {port} lacks some of its rise, fall, max and min delays")

    # References and periods against each row of the notes
    for clock, references in sorted(used.items()):
        for reference in sorted(references, key=str):
            if reference is None:
                misses.append(f"{name}: a delay on {clock} has no reference pin")
            elif (clock, reference) not in registers:
                misses.append(f"{name}: {reference} is not the clock pin of a rising-edge register of {clock}")
    candidates = rows.get(name, [])
    if not candidates:
        misses.append(f"{name}: the notes give no reference for this file")
    matched = []
    differences = []
    for row in candidates:
        wrong = [f"{clock} period {periods.get(clock)} against {period}" for clock, period in row["periods"].items()
                 if periods.get(clock) is None or abs(periods[clock] - period) > 1e-6]
        wrong += [f"{clock} reference {sorted(used.get(clock, set()), key=str)} against {pin}"
                  for clock, pin in row["references"].items() if used.get(clock) != {pin}]
        if wrong:
            differences.append(f"release {row['release']}: " + ", ".join(wrong))
        else:
            matched.append(row["release"])
    if candidates and not matched:
        misses += [f"{name}: unlike the notes' row of {difference}" for difference in differences]

    # The timer keeps one reference for each port and clock, so every
    # reference that the file names is held to the notes too.
    named = {braced or bare for braced, bare in
             re.findall(r"-reference_pin\s+\[get_pins\s+(?:\{([^}]*)\}|([^\s\]]+))", open(sdc).read())}
    stated = {pin for row in candidates if row["release"] in matched for pin in row["references"].values()}
    misses += [f"{name}: names the reference {pin}, which the notes do not give" for pin in sorted(named - stated)
               if matched]
    return misses, matched, used, periods


def main():
    parser = argparse.ArgumentParser(description="Loads each hand-off SDC alone and holds it to the integration notes.")
    parser.add_argument("folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--notes", default="doc/integration.rst")
    parser.add_argument("--check-dir", required=True)
    args = parser.parse_args()

    misses = []
    try:
        expected, rows = read_notes(args.notes)
    except (OSError, ValueError) as error:
        print(f"check_handoff_sdc: FAIL, {error}")
        return 1
    for path in [args.netlist] + args.liberty:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            misses.append(f"missing input {path}")
    sdcs = sorted(glob.glob(os.path.join(args.folder, "*.sdc")))
    if os.path.join(args.folder, "ibfb.sdc") not in sdcs:
        misses.append(f"{args.folder} holds no ibfb.sdc")
    os.makedirs(args.check_dir, exist_ok=True)

    checked = 0
    for sdc in sdcs if not misses else []:
        try:
            loaded = load(sdc, args, args.check_dir)
        except (RuntimeError, ValueError, OSError) as error:
            misses.append(f"{os.path.basename(sdc)}: {error}")
            continue
        sdc_misses, matched, used, periods = judge(sdc, loaded, expected, rows)
        misses += sdc_misses
        checked += 1
        clocks = ", ".join(f"{clock} {periods.get(clock)} ns from {' '.join(sorted(map(str, pins)))}"
                           for clock, pins in sorted(used.items()))
        print(f"check_handoff_sdc: {sdc} loaded alone, {len(loaded[1])} port delays read back; {clocks}; "
              f"as the notes give for release {', '.join(matched) if matched else 'none'}")

    for miss in misses:
        print(f"check_handoff_sdc: MISS {miss}")
    if misses:
        print(f"check_handoff_sdc: FAIL, {len(misses)} misses in {args.folder}")
        return 1
    print(f"check_handoff_sdc: PASS, {checked} SDC files in {args.folder} load alone with the notes' port delays")
    return 0


if __name__ == "__main__":
    sys.exit(main())
