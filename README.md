# IBFB: intra-bunch mode feedback processor

`ibfb` is the intra-bunch feedback block of a transverse damper ASIC. It takes
one 12-bit slice of the beam's difference signal in every cycle of the
144 MHz core clock, measures five head-tail modes of each bunch with a
32-point DFT, filters each mode over eight turns with a complex FIR on one
shared multiply-accumulate unit, and rebuilds a 14-bit kick for every slice.
The block is laid out flat on IHP SG13G2 as a 4:1 strip with five 256x32 SRAM
banks along its north edge.

![Layout of ibfb](doc/layout.png)

## Status

The design is signed off. The full sign-off run of commit 03ff5c2 gave
SIGNOFF PASS with 29 checks passed (four not applicable), and the project's
own checks all passed on the same layout. `make signoff` from a clean
checkout of commit a8da63b rebuilt every stage to GDS, gave the same figures
and SIGNOFF PASS again (its copy had no locked files beside it, so `lock` was
not applicable there), and `make handoff` built every view. `make ci` passed
in a clean checkout in about 7 minutes. The figures below come from the
sign-off run of commit 03ff5c2 unless the table says otherwise. The RTL is
frozen as it stands at commit 03ff5c2, with a die of 2,419.20 x 604.80 um and
a core of 2,378.40 x 559.44 um.

Open or not checked:
- DRC ran the kit's main rules. Its extra rules and the density rules were not
  run: the configuration sets `extra_rules = false`, as a release of over
  10,000 cells does, because the latch-up deck alone ran for more than 100
  minutes.
- The IR drop at the slow and fast corners is an estimate. The project's
  script propagates the workload's register activity to the other nets and
  reads 70.7 mW at the slow corner, where sign-off reads 29.5 mW at the
  typical one, so the estimate errs high.
- The `rtl` check proved 12,758 of 13,235 compare points, and the rest (forward
  products) rest on 20,000 random cycles.
- Seven mutants survive the bench, each with the reason recorded in the run
  records ("Mutant runs").
- The inverse transform is placed east of the kick pins rather than under
  them, and the slice pins are not in bit order. Timing is met as placed.

## Targets

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C, 5% OCV) | 6.944 ns, 0.21 ns uncertainty | WNS +0.280 ns | sign-off `slack` |
| Register-port clock, setup at slow | 20 ns, 0.6 ns uncertainty | met; worst setup over both clocks +0.280 ns | sign-off `slack` |
| Hold at every corner | 0.05 ns uncertainty | +0.079 ns (fast), +0.203 ns (slow) | sign-off `slack` |
| Scan shift at 25 MHz | 40 ns | setup +26.6 ns, hold +0.087 ns | sign-off `slack` |
| Full scan and clock gating | 8 chains | 8 chains of 517 or 518 flops, each shifted through | `make scan-sim` |
| Port budgets | 2.8 ns slices and kicks, 3.5 ns marker, 10 ns register port | met; port skew 0.045 ns | sign-off `sdc`, `clocks`, `slack` |
| Outline and starting utilization | 4:1, 54% | die 2,419.20 x 604.80 um (4.000:1), 53.7% at the floorplan, 57.2% final | `make check-floorplan`, sign-off `placement` |
| Pin edges | slices and clock north, kicks south, the rest west | as required | `make check-floorplan` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signals on Metal2 to Metal5, nothing on TopMetal2 | sign-off `routing`, `grid` |
| Static IR drop per rail | 3% (32.4, 36, 39.6 mV) | typical 0.86 mV; slow 6.1 mV and fast 6.8 mV (estimate) | sign-off `ir`; `make ir-corners` |
| Latency | 16 cycles | 15 cycles | bench `kick_latency_cycles` |
| Throughput | one kick slice a cycle in each window | 1,024 kick slices a turn | bench `kick_slices_per_turn` |
| Datapath registers on their sites | 5 um, bit order | 1,799 registers, largest distance 0.00 um | `make check-sites` |
| DRC and LVS | no marker | 0 markers (main rules), LVS clean | sign-off `drc`, `lvs` |
| Size | about 31,000 cells | 30,266 placed, 25,514 synthesized | sign-off `placement`, `size` |
| Power on the workload | | 29.5 mW at the typical corner | sign-off `power` |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, coverage and mutants, the layout flow through global placement
and scan stitching with its constraint, macro and supply checks, the
equivalence check of that netlist against the RTL, the early sign-off run on
the placed DEF and the floorplan check. `make signoff` rebuilds every stage
from a clean checkout to GDS, runs the full sign-off and the project's own
checks (scan shift, four-state reset check, datapath sites, IR drop at the
slow and fast corners). `make handoff` builds the views for chip integration.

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
