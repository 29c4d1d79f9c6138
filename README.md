# IBFB: intra-bunch mode feedback processor

`ibfb` is the intra-bunch feedback block of a transverse damper ASIC. It takes
one 12-bit difference-signal slice in every cycle of the 144 MHz core clock,
measures the head-tail modes of each bunch with a 32-point DFT, filters each
mode over eight turns with a complex FIR on one shared multiply-accumulate
unit, and rebuilds a 14-bit kick for every slice. It is laid out flat on
IHP SG13G2 as a 4:1 strip with one 256x32 SRAM bank per mode along its north
edge.

![Layout of ibfb by unit](doc/layout_small.png)

Releases 1.0 to 1.3, all signed off, are the five-mode block and three ECOs
on its routed database (1.1 kick mask, 1.2 spare cells, 1.3 a metal-only
change). Release 1.3 is the tape-out database at metal revision 1. Release
2.0 (`ibfb_m4`, INFO 0x004) is a four-mode derivative laid out from scratch
on its own outline, with spares placed before global placement, and is
signed off too. The IBFB release notes give each release with the run and
commit of every figure.

Release 3.0 (`ibfb_f160`, INFO 0x015) is in progress: a 160 MHz speed grade
with release 1.3's function at five modes, synthesized at 6.25 ns and laid
out from scratch on its own outline. Its RTL is frozen and its placement is
timed; its routed layout and sign-off are still to come.

## Targets and results

Release 1.3's figures come from `make signoff SIGNOFF_FLAGS=--record` on
commit 2738256, and the release run on commit 902d3ff gave the same. Release
2.0's come from `make signoff SIGNOFF_FLAGS=--record` on commit 82b4504,
which signed off all five levels in one run.

| Target | Release 1.3 | Release 2.0 |
|---|---|---|
| Setup at slow, 5% OCV | WNS +0.424 ns | WNS +0.312 ns |
| Hold at every corner | +0.124 ns fast, +0.312 ns slow | +0.120 ns fast, +0.327 ns slow |
| Scan shift at 25 MHz | setup +26.5 ns, hold +0.125 ns | setup +26.9 ns, hold +0.132 ns |
| Full scan, 8 chains | 522 to 534 flops a chain, each shifted through | 425 to 438 flops a chain, each shifted through |
| Port budgets | met, port skew 0.061 ns | met, port skew 0.053 ns |
| Slew and fanout | met at every corner | met at every corner |
| Clock skew 0.15 ns | `clk` 0.136 ns slow, 0.078 ns fast, `reg_clk` 0.100 ns | `clk` 0.132 ns slow, 0.057 ns fast, `reg_clk` 0.064 ns |
| Outline 4:1, 54% start | die 2,419.20 x 604.80 um, 60.2% final | die 2,222.40 x 555.66 um, 54.2% start, 59.1% final |
| Pin edges | as required, buses in bit order at 4.80 um | as required, buses in bit order at 4.80 um |
| Signal layers, Metal1 to Metal5 | Metal2 to Metal5, change on Via1 to Metal4 | Metal2 to Metal5 |
| Static IR drop 3% per rail (slow, typical, fast) | 0.96, 1.03, 1.13 mV | 1.30, 1.40, 1.55 mV |
| Latency 16 cycles | 15 cycles | 14 cycles |
| Throughput, kick slices a turn | 1,024 | 1,024 |
| Datapath registers on their sites, 5 um | 1,799, largest 0.00 um | 1,469, largest 0.00 um |
| DRC and LVS | 0 markers (main and extra rules), LVS clean | 0 markers (main and extra rules), LVS clean |
| Size, about 31,000 cells (2.0: ceiling 55,400) | 33,327 placed | 28,016 placed |
| Power on the workload (slow, typical, fast) | 25.3, 30.4, 37.4 mW | 20.4, 24.5, 30.0 mW |
| Spares of each kind within 150 um | logic kinds up to 133.2 um, flop 237.7 um (open) | logic kinds up to 112.2 um, flop 136.6 um |

## Open items

- At releases 1.2 and 1.3 the spare flop reaches 237.7 um against 150 um,
  because placement is frozen. Both spare checks fail on it alone, and it
  stands in `signoff/pending`.
- The kit's density rules were not run.
- Caveats stand in the IBFB release notes ("Open items and caveats").
- Release 2.0 has no row in `signoff/pending`. Its global route left 32
  tracks of overflow under bank 2's address pins to the detailed router,
  which cleared them. 366 of its 3,427 registers' next states rest on
  random cycles in the `rtl` check, and the bench's six mutant survivors
  are release 1.0's.

Release 2.0 gave SIGNOFF PASS at `ibfb_m4` (30 checks) in the `--record`
run on commit 82b4504, in the same `make signoff` as the four other levels,
whose DEFs kept their checksums. Its own checks passed there as at release
1.0, with the spare check at 150 um for every kind, and the kit's extra DRC
rules passed on its GDS (2,309 s). `make m4-handoff` writes its views into
`build/m4/handoff`.

The release run, `make signoff SIGNOFF_FLAGS=--release` in a clean checkout
of commit 0e1cf7d with the locked limits beside it and an empty build
folder, gave SIGNOFF PASS at `ibfb` (31), `ibfb_eco1`, `ibfb_eco2`,
`ibfb_eco3` (32 each) and `ibfb_m4` (31) in 72 minutes, with the same five
DEF checksums and the same figures. The extra DRC rules passed there in
2,326 s and `make handoff` built every release's views. Release 2.0 is
commit 0e1cf7d, and the commits after it change documents and run records
only.

## Release 3.0 in progress

The grade's RTL freeze figures come from sign-off on commit e132e1c, its
placement figures from commit 6af8e5d (rebuilt the same on e69230e), and
the runs named in the 160 MHz trial, bank-register and grade bench
records. What is closed:

- RTL freeze: sign-off's lock, design, bench, coverage and mutants pass at
  `ibfb_f160` (lines 100%, branches 99.4%, mutants 28 of 30 and 16 of 20,
  latency 15 cycles, 1,024 kick slices a turn), and the synthesized
  netlist (26,497 cells) is proved equal to the grade's RTL. No re-cut was
  needed, since the trial on release 1.0's floorplan left no endpoint
  below +0.125 ns at global placement. The bench is seen failing on a
  wrong tap, REVISION, base-layer field and a late register read.
- Outline by the released rule with the spares counted: die 2,464.32 x
  616.14 um (1,518,366 um2), 151 rows, 54.1% at the start.
- Placement through global placement with each bank's 74 pin registers
  (42 at bank 0) in the four rows under it and 105 spare clusters fixed
  before it: setup WNS +0.196 ns at the slow corner (the forward
  products; the SRAM reads keep +0.307 ns), +0.200 ns after the clock
  tree. The floorplan,
  site and spare checks pass on the detailed placement.

What is open:

- The grade's routed layout, timing ECO, GDS, sign-off, hand-off views and
  the die-area goal in its locked limits.
- The SRAM reads lose up to 0.069 ns after the clock tree (bank 3, to
  +0.238 ns), to the derated clock paths of the macro and its read
  registers.
- The east end under bank 4 holds few cells besides spares, as in the
  earlier releases.

![Placement of the 160 MHz grade by unit](doc/layout_f160.png)

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, coverage and mutants at `ibfb`, on the lock and design at
`ibfb_eco1`, `ibfb_eco2` and `ibfb_eco3`, and on the testbench, coverage and
mutants of release 1.3's RTL at `ibfb_eco3`. Release 1.1's
bench, which releases 1.1 and 1.2 share, runs in `make ci-eco1-bench` and in
every `make signoff`, not in CI. Then come the layout flow through global
placement and scan stitching with its constraint, macro and supply checks,
the equivalence check of that netlist against the RTL, the early sign-off
run on the placed DEF and the floorplan check. Last come the derivative's
lock, design and testbench at `ibfb_m4`, the early sign-off run on its
synthesized netlist, and its layout flow through scan stitching under the
strict layout run with the same constraint, macro and supply checks. Then
come the 160 MHz grade's lock, design and testbench at `ibfb_f160` and the
early sign-off run on its synthesized netlist (fourteen steps in all, 618 s
in a clean clone of commit 63eaa2e with an empty HOME).

`make signoff` rebuilds every level from a clean checkout to GDS and runs
sign-off and the own checks on each, with the kit's extra DRC rules on the
derivative's GDS beside them. `make handoff` builds the views of every
release under `build/`.

Required tools: the `signoff` command, which is the project's sign-off and
the only judge of SIGNOFF PASS (only a level at SIGNOFF PASS is signed off),
the synthesis, layout, simulation and equivalence tools described in `tools/`,
OpenROAD, Verilator, Yosys, KLayout, and the IHP SG13G2 kit under
`$PDK_ROOT`. `build/` should be a link to a cache folder outside the checkout.
