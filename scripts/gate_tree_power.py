import argparse
import os
import re
import sys

import power_breakdown as pb


SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


def register_base(name):
    """A register's name without the suffix that synthesis gives its flop kind."""
    return SUFFIX.sub("", name)


def load_design(run, netlist, liberty):
    for path in (netlist, *liberty):
        if not os.path.isfile(path):
            raise pb.InputError(f"missing input {path}")
    ports, instances = pb.read_netlist(netlist)
    power = pb.read_instances(os.path.join(run, "power", "instances.tsv"))
    missing = [name for name in instances if name not in power]
    if missing:
        raise pb.InputError(f"{netlist}: {len(missing)} instances have no power in {run}, first {missing[0]}")
    design = pb.Design(pb.read_liberty(liberty), ports, instances)
    parent, _, gate_above, sinks, _ = pb.trace_clocks(design, [pb.CORE_CLOCK])
    if not sinks:
        raise pb.InputError(f"{netlist}: no register on {pb.CORE_CLOCK}")
    return design, power, parent, gate_above, sinks


def total_mw(power, name):
    _, internal, switching, leakage = power[name]
    return (internal + switching + leakage) * 1e3


def clock_loads(design, parent, name):
    """Clock cells and registers that a clock cell drives."""
    return [load for net in design.outputs[name] for load, _ in design.loads.get(net, []) if parent.get(load) == name]


def leaf_share(design, power, parent, name):
    """The share of the power of the clock cell above name, split evenly among its clock loads."""
    source = parent[name]
    if source not in power:
        return 0.0
    return total_mw(power, source) / len(clock_loads(design, parent, source))


def main():
    parser = argparse.ArgumentParser(description="Power of each clock gate's tree beside the leaves that clocked the same registers in a reference layout.")
    parser.add_argument("--run", required=True, help="sign-off power run of the gated layout")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference-run", required=True, help="sign-off power run of the reference layout")
    parser.add_argument("--reference-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()
    try:
        return compare(args)
    except pb.InputError as error:
        print(f"gate_tree_power: FAIL {error}")
        return 1


def compare(args):
    design, power, parent, gate_above, sinks = load_design(args.run, args.netlist, args.liberty)
    old_design, old_power, old_parent, old_gate_above, old_sinks = load_design(
        args.reference_run, args.reference_netlist, args.liberty)
    old_registers = {register_base(name): name for name in old_sinks}

    # GATES NEW IN THE GATED LAYOUT
    # A gate is new where every register below it had no gate above it in
    # the reference.
    rows = []
    for gate in sorted(name for name in parent if design.cell(name)["kind"] == "gate"):
        registers = [name for name in sinks if gate_above[name] == gate]
        if not registers:
            raise pb.InputError(f"clock gate {gate} clocks no register")
        old_names = [old_registers[register_base(name)] for name in registers if register_base(name) in old_registers]
        if any(old_gate_above[name] for name in old_names):
            continue
        tree = [name for name in parent if name not in sinks and gate_above.get(name) == gate
                and design.cell(name)["kind"] != "gate"]
        feed = leaf_share(design, power, parent, gate)
        gate_mw = total_mw(power, gate)
        tree_mw = sum(total_mw(power, name) for name in tree)
        old_mw = sum(leaf_share(old_design, old_power, old_parent, name) for name in old_names)
        rows.append((gate, len(registers), len(tree), feed, gate_mw, tree_mw, feed + gate_mw + tree_mw, old_mw,
                     len(registers) - len(old_names)))
    if not rows:
        raise pb.InputError("no clock gate new in the gated layout")

    # TABLE
    header = ["gate", "registers", "tree_buffers", "feed_mw", "gate_mw", "tree_mw", "total_mw", "reference_leaves_mw",
              "new_registers"]
    with open(args.out, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join([row[0].replace("\\", ""), str(row[1]), str(row[2])]
                                   + [f"{value:.4f}" for value in row[3:8]] + [str(row[8])]) + "\n")
    for row in rows:
        print(f"gate_tree_power: {row[0].replace(chr(92), ''):52s} {row[1]:4d} registers, {row[2]:2d} buffers, "
              f"feed {row[3]:.4f} + gate {row[4]:.4f} + tree {row[5]:.4f} = {row[6]:.4f} mW; reference leaves {row[7]:.4f} mW"
              + (f", {row[8]} registers not in the reference" if row[8] else ""))
    level = sum(row[6] for row in rows)
    reference = sum(row[7] for row in rows)
    print(f"gate_tree_power: {len(rows)} new gates, {sum(row[1] for row in rows)} registers: "
          f"{level:.3f} mW with the gates, {reference:.3f} mW on the reference's leaves; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
