# IBFB: intra-bunch mode feedback processor

`ibfb` is the intra-bunch feedback block of a transverse damper ASIC. It takes
one 12-bit slice of the beam's difference signal in every cycle of the
144 MHz core clock, measures five head-tail modes of each bunch with a
32-point DFT, filters each mode over eight turns with a complex FIR on one
shared multiply-accumulate unit, and rebuilds a 14-bit kick for every slice.
The block is laid out flat on IHP SG13G2 as a 4:1 strip with five 256x32 SRAM
banks along its north edge.

![Layout of ibfb by unit](doc/layout_small.png)

## Targets

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C, 5% OCV) | 6.944 ns, 0.21 ns uncertainty | WNS +0.428 ns | sign-off `slack` |
| Register-port clock, setup at slow | 20 ns, 0.6 ns uncertainty | met; worst setup over both clocks +0.428 ns | sign-off `slack` |
| Hold at every corner | 0.05 ns uncertainty | +0.110 ns (fast), +0.309 ns (slow) | sign-off `slack` |
| Scan shift at 25 MHz | 40 ns | setup +26.9 ns, hold +0.119 ns | sign-off `slack` |
| Full scan and clock gating | 8 chains | 8 chains of 517 to 520 flops, each shifted through | `make scan-sim` |
| Port budgets | 2.8 ns slices and kicks, 3.5 ns marker, 10 ns register port | met; port skew 0.030 ns | sign-off `sdc`, `clocks`, `slack` |
| Slew and fanout | 0.595 ns data, 0.15 ns clock paths, fanout 8 | met at every corner | sign-off `electrical` |
| Clock skew | 0.15 ns among the flops of a clock | 0.136 ns (`clk`, slow), 0.079 ns (fast) | `make clock-figures` |
| Outline and starting utilization | 4:1, 54%; die area 1,463,000 to 1,463,300 um2 (locked) | die 2,419.20 x 604.80 um (1,463,132 um2), 53.9% at the floorplan, 58.4% final | sign-off `goals`, `placement`; `make check-floorplan` |
| Pin edges and buses | slices and clock north, kicks south, the rest west | as required; both buses in bit order at 4.80 um | `make check-floorplan` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signals on Metal2 to Metal5, nothing on TopMetal2 | sign-off `routing`, `grid` |
| Static IR drop per rail | 3% (32.4, 36, 39.6 mV) | 1.01 mV slow, 1.09 mV typical, 1.16 mV fast | sign-off `ir`; `make power-corners` |
| Latency | 16 cycles | 15 cycles | bench `kick_latency_cycles` |
| Throughput | one kick slice a cycle in each window | 1,024 kick slices a turn | bench `kick_slices_per_turn` |
| Datapath registers on their sites | 5 um, bit order | 1,799 registers, largest distance 0.00 um | `make check-sites` |
| DRC and LVS | no marker | 0 markers (main and extra rules), LVS clean | sign-off `drc`, `lvs`; `make drc-extra` |
| Size | about 31,000 cells | 31,832 placed, 25,648 synthesized | sign-off `placement`, `size` |
| Power on the workload | | 25.0 mW slow, 30.0 mW typical, 36.9 mW fast | sign-off `power` |

## Release 1.0

This is release 1.0, tagged `v1.0`. Its design files are those of commit
b65871b, on which the release run (`make signoff SIGNOFF_FLAGS=--release` in a
clean checkout with the locked limits beside it) rebuilt every stage to GDS
and gave SIGNOFF PASS with 31 checks passed, lock, goals, rebuilt and record
among them, and every own check of the project passed on the same layout.
The commits after b65871b change only documents and run records. Every figure
above comes from that release run and its own checks, except the extra DRC
rules, which passed in a run of their own on the same layout (run records,
"Release 1.0 sign-off"). `make handoff` built every view from the same
checkout, and `make ci` passed in a clean clone with an empty HOME.

Not run, or resting on an estimate:
- The density rules of the kit were not run.
- The `rtl` check proves every output, clock, reset and macro input equal to
  the RTL, and the next states of 3,671 of 4,151 registers; the other 480
  (forward products) rest on 20,000 random cycles.
- Six mutants survive the bench, each with its reason in the run records
  ("Mutant runs").
- Power and IR drop leave out glitch power, and IR drop assumes ideal
  supplies at the TopMetal1 straps.
- The SRAM's fast Liberty is characterized at -55 C and the cells' at -40 C.
- The reset ports' arcs in the Liberty views lie below the block's bound by
  the clock latency to the synchronizers; the integration notes give the
  flat figures to time them by.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, coverage and mutants, the layout flow through global placement
and scan stitching with its constraint, macro and supply checks, the
equivalence check of that netlist against the RTL, the early sign-off run on
the placed DEF and the floorplan check. `make signoff` rebuilds every stage
from a clean checkout to GDS, runs the full sign-off and the project's own
checks (floorplan, clock insertion and skew, sign-off's power and IR checks at
the slow and fast corners, the Liberty views against the layout, equivalence,
four-state reset check, scan shift, datapath sites). `make drc-extra` runs the
kit's extra DRC rules in a run of their own. `make handoff` builds the views
for chip integration.

Required tools: the `signoff` command, which is the project's sign-off and
the only judge of SIGNOFF PASS, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, with OpenROAD, Verilator,
Yosys and KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`. `build/` should be
a link to a cache folder outside the checkout.

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the reference model of the arithmetic |
| `tb/` | the self-checking testbench, the four-state bench and the scan bench |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | the floorplan, grid, scan, placement, clock tree, routing, ECO and view scripts |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and small generators |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the table of runs and the records of the runs that decided something |
