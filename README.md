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

Release 1.0 is the block as laid out. Release 1.1 adds a per-bunch kick mask
(two registers, IBFB interface document) as an ECO on release 1.0's routed
database. Release 1.2, the tape-out database, adds spare cells for
metal-only changes as an ECO on release 1.1's. Release 1.3 rewires five of
those spares in metal alone, so that a masked bunch keeps `kick_valid` low
and INFO reads a metal revision. All four are rebuilt and signed off by
every `make signoff`.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | From |
|---|---|---|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C, 5% OCV) | 6.944 ns, 0.21 ns uncertainty | WNS +0.428 ns | WNS +0.428 ns | +0.424 ns | +0.424 ns | sign-off `slack` |
| Register-port clock, setup at slow | 20 ns, 0.6 ns uncertainty | met; worst setup over both clocks +0.428 ns | met; +0.428 ns | met; +0.424 ns | met; +0.424 ns | sign-off `slack` |
| Hold at every corner | 0.05 ns uncertainty | +0.110 ns (fast), +0.309 ns (slow) | +0.124 ns (fast), +0.312 ns (slow) | +0.124 ns (fast), +0.312 ns (slow) | +0.124 ns (fast), +0.312 ns (slow) | sign-off `slack` |
| Scan shift at 25 MHz | 40 ns | setup +26.9 ns, hold +0.119 ns | setup +26.5 ns, hold +0.126 ns | setup +26.5 ns, hold +0.125 ns | setup +26.5 ns, hold +0.125 ns | sign-off `slack` |
| Full scan and clock gating | 8 chains | 8 chains of 517 to 520 flops, each shifted through | 8 chains of 522 to 534 flops, each shifted through | the same 8 chains; 82 spare flops on none, their inputs tied | the same 8 chains | `make scan-sim`, `make eco1-scan-sim` to `make eco3-scan-sim`, `make eco2-check-floorplan` |
| Port budgets | 2.8 ns slices and kicks, 3.5 ns marker, 10 ns register port | met; port skew 0.030 ns | met; port skew 0.061 ns | met; port skew 0.061 ns | met; port skew 0.061 ns | sign-off `sdc`, `clocks`, `slack` |
| Slew and fanout | 0.595 ns data, 0.15 ns clock paths, fanout 8 | met at every corner | met at every corner | met at every corner | met at every corner | sign-off `electrical` |
| Clock skew | 0.15 ns among the flops of a clock | 0.136 ns (`clk`, slow), 0.079 ns (fast) | 0.136 ns (`clk`, slow), 0.078 ns (fast); `reg_clk` 0.100 ns | 0.136 ns (`clk`, slow), 0.078 ns (fast); `reg_clk` 0.100 ns | as release 1.2 | `make clock-figures`, `make eco1-clock-figures` to `make eco3-clock-figures` |
| Outline and starting utilization | 4:1, 54%; die area 1,463,000 to 1,463,300 um2 (locked) | die 2,419.20 x 604.80 um (1,463,132 um2), 53.9% at the floorplan, 58.4% final | same outline, 59.0% final | same outline, 60.2% final | same outline, 60.2% final | sign-off `goals`, `placement`; `make check-floorplan` |
| Pin edges and buses | slices and clock north, kicks south, the rest west | as required; both buses in bit order at 4.80 um | unchanged (sign-off `frozen`) | unchanged (sign-off `frozen`) | unchanged (sign-off `frozen`) | `make check-floorplan` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signals on Metal2 to Metal5, nothing on TopMetal2 | same | same | same; the change on Via1 to Metal4 alone | sign-off `routing`, `grid`, `frozen`; `make eco3-mask-layers` |
| Static IR drop per rail | 3% (32.4, 36, 39.6 mV) | 1.01 mV slow, 1.09 mV typical, 1.16 mV fast | 1.01, 1.09, 1.16 mV | 0.96, 1.03, 1.13 mV | 0.96, 1.03, 1.13 mV | sign-off `ir`; `make power-corners` |
| Latency | 16 cycles | 15 cycles | 15 cycles | 15 cycles | 15 cycles | bench `kick_latency_cycles` |
| Throughput | one kick slice a cycle in each window | 1,024 kick slices a turn | 1,024 with the reset mask | 1,024 with the reset mask | 1,024 with the reset mask | bench `kick_slices_per_turn` |
| Datapath registers on their sites | 5 um, bit order | 1,799 registers, largest distance 0.00 um | same | same | same | `make check-sites` |
| DRC and LVS | no marker | 0 markers (main and extra rules), LVS clean | 0 markers (main rules), LVS clean | 0 markers (main and extra rules), LVS clean | 0 markers (main and extra rules), LVS clean | sign-off `drc`, `lvs`; `make drc-extra`, `make eco2-drc-extra`, `make eco3-drc-extra` |
| Size | about 31,000 cells | 31,832 placed, 25,648 synthesized | 32,179 placed | 33,327 placed (1,148 spares) | 33,327 placed (5 spares used) | sign-off `placement`, `size` |
| Power on the workload | | 25.0 mW slow, 30.0 mW typical, 36.9 mW fast | 25.3, 30.4, 37.3 mW | 25.3, 30.4, 37.4 mW | 25.3, 30.4, 37.4 mW | sign-off `power` |
| ECO: start cells moved, cells added | 0 moved; at most 600 added (1.1), 1,848 (1.2), 0 (1.3) | | 0 moved, resized or removed; 347 added | 0 moved, resized or removed; 1,148 added | 0 added, moved, resized or removed; 14 nets rerouted | sign-off `frozen`, `goals` |
| Spares of each kind within 150 um of every start cell | 150 um | | | logic kinds 133.2 um or less; flop 237.7 um, open | unused spares: logic kinds 133.2 um or less; flop 237.7 um, open | `make eco2-check-spares`, `make eco3-check-spares` |

## Release 1.0

Release 1.0 is commit b65871b. The release run there (`make signoff
SIGNOFF_FLAGS=--release` in a clean checkout with the locked limits beside it)
rebuilt every stage to GDS and gave SIGNOFF PASS with 31 checks passed, lock,
goals, rebuilt and record among them, and every own check of the project
passed on the same layout. Its figures in the table come from that run and
its own checks, except the extra DRC rules, which passed in a run of their
own on the same layout (run records, "Release 1.0 sign-off").

## Release 1.1

Release 1.1 is the kick-mask ECO at commit 1c671bb. `eco/` holds its RTL
and bench change as patches, which `make` applies to a copy under
`build/eco1`; the ECO is the scripts `flow/eco1_patch.tcl` and
`flow/eco1_repair.tcl` on release 1.0's routed database, judged by
`signoff/ibfb_eco1.toml` with its `[frozen]` table. `make signoff
SIGNOFF_FLAGS=--record` on commit 5d3fd0a gave SIGNOFF PASS at `ibfb` (30
checks) and at `ibfb_eco1` (31 checks, `frozen`, `equiv` and `rtl` among
them), and every own check passed on both layouts; release 1.1's figures in
the table come from that run (run records, "Kick-mask ECO (release 1.1)").
The release run, `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of
commit 1c671bb with the locked limits beside it, rebuilt release 1.0 and the
ECO from an empty build folder and gave SIGNOFF PASS at `ibfb` (31 checks)
and at `ibfb_eco1` (32 checks, record against runs/signoff.csv among them),
with the same figures, and every own check passed on both layouts. `make
handoff` and `make eco1-handoff` built every view there, and `make ci`
passed in a clean clone of the same commit with an empty HOME (6 passed).
The commits after 1c671bb add the mask run `mask_relock` to the bench patch,
change documents and run records, let `make handoff` build both releases' views (it built both in the main checkout), and give each entry of the ECO's frozen except list its reason as a comment (sign-off's `frozen` check passed with it).

## Release 1.2

Release 1.2 is the spare-cell ECO on release 1.1's routed database: 82
clusters of 14 spare cells (a scan flop, eleven gates and three tie cells)
on a grid derived in the specification ("Spare cells"), with every input
tied low and every output open. `flow/eco2_spares.tcl` adds and places them
with the start cells locked and routes only their tie nets, and
`signoff/ibfb_eco2.toml` judges the result against release 1.1 with ports,
netlist, pins, pin order, outline, placement and clock tree frozen. `make signoff
SIGNOFF_FLAGS=--record` on commit 0102627 gave SIGNOFF PASS at `ibfb` (30
checks), `ibfb_eco1` (31) and `ibfb_eco2` (31, `frozen`, `equiv`, `rtl` and
`goals` among them), and every own check passed at every level but the spare
check, which fails on the spare flop's distance alone (open, below). Release
1.2's figures in the table come from that run and its own checks. The
release run, `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of
commit c27da76 with the locked limits beside it and an empty build folder,
rebuilt all three releases and gave SIGNOFF PASS at `ibfb` (31 checks),
`ibfb_eco1` (32) and `ibfb_eco2` (32, record against runs/signoff.csv among
them) with the same figures and the same release 1.2 DEF, and the own checks
gave the same verdicts (37 minutes). The kit's extra DRC rules passed on the
release 1.2 GDS in a run of their own (`make eco2-drc-extra`, 862 rules, no
marker). `make ci` passed in clean clones of c27da76 and a2397bb with an empty
HOME (7 steps, in 427 s and 347 s). The commits after c27da76 make the spare report name a
clock net that keeps the skew, regenerate its tables, give the level
folders' make rules one target each (a make warning), and change documents.
The spare report (`make spare-report`, committed as
`doc/spare_report_slow.txt` and `doc/spare_report_fast.txt`) lists for each
cluster where its flop can join each clock. The run record is "Spare-cell ECO
(release 1.2)" in the run records.

## Release 1.3

Release 1.3 is the metal-only ECO on release 1.2's routed database (run
record "Metal-only ECO (release 1.3)"). `eco/eco3/` holds its RTL and bench
patches, which `make` applies after release 1.1's to a copy under
`build/eco3`. `flow/eco3_metal.tcl` finds the registers, the kick select and
an address decode by query, rewires five spares (an inverter for
`kick_valid`; a NAND2, two inverters and an A21OI for INFO bit 8) and routes
the 14 changed nets on Metal2 to Metal4 with every net on the grid layers
held, and `signoff/ibfb_eco3.toml` judges it against release 1.2 with ports,
base layers, placement, pins, pin order, outline, clock tree and the grid
layers frozen and no cell added, removed, resized or moved. `make signoff
SIGNOFF_FLAGS=--record` on commit 2738256 gave SIGNOFF PASS at `ibfb` (30
checks), `ibfb_eco1` (31), `ibfb_eco2` (31) and `ibfb_eco3` (31, `frozen`,
`equiv`, `rtl` and `goals` among them), and every own check passed at every
level but the spare checks of releases 1.2 and 1.3, which fail on the spare
flop's distance alone. Release 1.3's figures in the table come from that run
and its own checks. The GDS differs from release 1.2's on Via1, Metal2,
Via2, Metal3, Via3 and Metal4 alone (`make eco3-mask-layers`), and the kit's
extra DRC rules passed on it in a run of their own (`make eco3-drc-extra`,
2,716 s). The release run, `make signoff SIGNOFF_FLAGS=--release` in a clean
checkout of commit 902d3ff with the locked limits beside it and an empty
build folder, rebuilt all four releases and gave SIGNOFF PASS at `ibfb` (31
checks), `ibfb_eco1`, `ibfb_eco2` and `ibfb_eco3` (32 each, record against
runs/signoff.csv among them) with the same figures and the same release 1.2
and 1.3 DEFs, and the own checks gave the same verdicts (58 minutes). `make
ci` passed in a clean clone of the same commit with an empty HOME (9 steps in
457 s). The commits after 902d3ff change documents and run records only.

## Open, not run, or resting on an estimate

- The spare flop misses the 150 um distance: no free stretch as wide as the
  flop lies within 150 um of the south rows under the inverse transform, and
  placement is frozen, so 978 start cells lie up to 237.7 um from the
  nearest spare flop. `make eco2-check-spares` and `make eco3-check-spares`
  fail on this item alone, and it stands in `signoff/pending` at both levels.
  Every other kind is within 133.2 um, with release 1.3's used spares left
  out.
- The density rules of the kit were not run. The extra DRC rules ran to the
  end on the release 1.0, 1.2 and 1.3 layouts with no marker, but not on the
  release 1.1 layout alone, which release 1.2 holds unchanged.
- Release 1.3's changed nets keep below Metal5 by a layer range that only
  the layout tool in use sets (`tools/layout_eco_options.tcl`); under
  OpenROAD alone the ECO script stops. Its other wires stay by holding every
  net on the grid layers, and the router trims the old D net of `kick_valid`
  without moving its Metal5 segment.
- The read-hold run cannot fail on EM-1's form (the OR on the read
  register's D after its hold), because the port never shows the wrong bit;
  the equivalence checks catch it (design review, EM-1).
- Release 1.2's router moved the wires of 259 nets of release 1.1, 12 of
  them clock leaves, while it routed the 246 tie nets. Sign-off judged timing
  again on its own parasitics: setup fell by 3.5 ps and clock insertion rose
  by 1 ps (run records, "Spare-cell ECO (release 1.2)").
- Release 1.2's first sign-off found one tie net in two parts, because a
  junction of its wiring was lost between the layout tool's DEF and
  sign-off's reading of it. A different tie grouping removed it, but the
  cause is not removed. Release 1.3 routed 14 nets again, three of them tie
  nets, and every net was whole, so no smaller case could be cut.
- The spare report's `buf_4` routes are timed from the hand-off parasitics
  with the changed nets estimated from placement. Routes longer than about
  150 um fit the skew only by their estimated wire delay, and their slew is
  not checked. On `reg_clk` no route keeps the skew for the clusters at the
  east end (13 at the slow corner, 24 at the fast one).
- The nine mask runs stand as an extra bench at `ibfb_eco1` to
  `ibfb_eco3`, with the INFO and read-hold runs at `ibfb_eco3`, because
  sign-off's bench check takes twelve runs and the release's runs fill them.
  Sign-off runs them only for coverage and mutants; `make eco1-mask-runs` and
  `make eco3-mask-runs` run them on the patched RTL, its synthesis and the
  routed netlist, and `make eco2-mask-runs` on release 1.2's routed netlist.
- The `rtl` check proves every output, clock, reset and macro input equal to
  the RTL, and the next states of all registers but 480 (release 1.0) and
  479 (releases 1.1 and 1.2) or 480 (release 1.3) forward products, which
  rest on 20,000 random cycles.
- Six mutants survive the bench at every level, each with its reason in the
  run records ("Mutant runs"); no new test was written for them.
- The changed-endpoint script repeats the input checks and the loading of
  one corner's routed layout that the clock-figure script and the spare
  report also hold. They are left as three copies, since the other two are
  own checks of released levels.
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
testbench, coverage and mutants at `ibfb`, on the lock and design at
`ibfb_eco1`, `ibfb_eco2` and `ibfb_eco3`, and on the testbench, coverage and
mutants of the newest RTL, release 1.3's, at `ibfb_eco3`. Release 1.1's bench,
which releases 1.1 and 1.2 share, runs in `make ci-eco1-bench` and in every
`make signoff`, not in CI. Then come the layout flow through global placement and scan
stitching with its constraint, macro and supply checks, the equivalence
check of that netlist against the RTL, the early sign-off run on the placed
DEF and the floorplan check. `make signoff` rebuilds every stage from a clean
checkout to GDS, runs the full sign-off and the project's own checks
(floorplan, clock insertion and skew, sign-off's power and IR checks at the
slow and fast corners, the Liberty views against the layout, equivalence,
four-state reset check, scan shift, datapath sites), then builds the ECOs of
releases 1.1, 1.2 and 1.3 and does the same for each (`make signoff-release`,
`make signoff-eco1`, `make signoff-eco2`, `make signoff-eco3`), with the mask
runs on their netlists, the spare check at releases 1.2 and 1.3, and at
release 1.3 the INFO and read-hold runs, the mask layers against release 1.2
and the changed endpoints. `make drc-extra`, `make eco2-drc-extra` and `make
eco3-drc-extra` run the kit's extra DRC rules in runs of their own. `make
handoff` builds the views of all four releases for chip integration, release
1.0's into `build/handoff` and the others' into `build/eco1/handoff` to
`build/eco3/handoff`. `make spare-report` writes the spare report.

Required tools: the `signoff` command, which is the project's sign-off and
the only judge of SIGNOFF PASS, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, with OpenROAD, Verilator,
Yosys and KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`. `build/` should be
a link to a cache folder outside the checkout.

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `eco/` | the RTL and bench patches of releases 1.1 and 1.3 (`eco/eco3/`), their design descriptions, and the make rules of the three ECOs |
| `model/` | the reference model of the arithmetic |
| `tb/` | the self-checking testbench, the four-state bench and the scan bench |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | the floorplan, grid, scan, placement, clock tree, routing, ECO and view scripts |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and small generators |
| `signoff/` | the sign-off configurations of the four levels, their locked limits and the pending list |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the table of runs and the records of the runs that decided something |
