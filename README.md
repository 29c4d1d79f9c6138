# IBFB: intra-bunch mode feedback processor

`ibfb` is the intra-bunch feedback block of a transverse damper ASIC. It takes
one 12-bit difference-signal slice in every cycle of the core clock, measures
the head-tail modes of each bunch with a 32-point DFT, filters each mode over
eight turns with a complex FIR on one shared multiply-accumulate unit, and
rebuilds a 14-bit kick for every slice. It is laid out flat on IHP SG13G2 as
a 4:1 strip with one 256x32 SRAM bank per mode along its north edge.

![Layout of ibfb by unit](doc/layout_small.png)

Four releases are current, each signed off:

- 1.3, the five-mode block at 144 MHz after three ECOs, the tape-out
  database at metal revision 1 (INFO 0x105).
- 2.0, `ibfb_m4`, a four-mode derivative laid out from scratch (INFO 0x004).
- 3.0, `ibfb_f160`, a 160 MHz speed grade of release 1.3's function on base
  layers of its own (INFO 0x015).
- 4.0, `ibfb_lp`, release 1.3's function at 144 MHz with 28 more clock
  gates on idle register words, on base layers of its own (INFO 0x025). Its
  workload power is 25.9 mW at the typical corner, 14.9% below release
  1.3's 30.4 mW, against at most 27.3 mW.

The IBFB release notes give every release with the run and commit of each
figure, and the IBFB block specification the design.

## Targets and results

The figures come from `make signoff SIGNOFF_FLAGS=--record` on commit
2738256 (release 1.3), 82b4504 (2.0), b73822b (3.0) and 17ee388 (4.0),
the last of which signed off all seven levels. The release run on commit
d26573c, release 4.0, gave the same. Timing is at the slow corner
(1.08 V, 125 C) and the fast corner with extracted parasitics and 5% OCV.

| Target | Release 1.3 | Release 2.0 | Release 3.0 | Release 4.0 |
|---|---|---|---|---|
| Core clock | 6.944 ns | 6.944 ns | 6.25 ns | 6.944 ns |
| Setup at slow | +0.424 ns | +0.312 ns | +0.250 ns | +0.675 ns |
| Hold, fast and slow | +0.124, +0.312 ns | +0.120, +0.327 ns | +0.106, +0.308 ns | +0.101, +0.337 ns |
| Scan shift at 25 MHz, setup and hold | +26.5, +0.125 ns | +26.9, +0.132 ns | +27.4, +0.112 ns | +27.4, +0.101 ns |
| Full scan, 8 chains | 522 to 534 flops a chain | 425 to 438 | 524 to 534 | 527 to 534 |
| Port budgets, port skew | met, 0.061 ns | met, 0.053 ns | met, 0.049 ns | met, 0.040 ns |
| Slew and fanout | met | met | met, worst data slew 0.511 ns | met, 0.523 ns |
| Flop skew of `clk` (0.15 ns), slow and fast | 0.136, 0.078 ns | 0.132, 0.057 ns | 0.099, 0.045 ns | 0.129, 0.060 ns |
| Outline 4:1, 54% start | 2,419.20 x 604.80 um, 60.2% final | 2,222.40 x 555.66 um, 54.2%, 59.1% final | 2,464.32 x 616.14 um, 54.1%, 58.6% final | 2,464.32 x 616.14 um, 53.8%, 58.4% final |
| Pin edges and buses | as required | as required | as required | as required |
| Signal layers | Metal2 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 |
| Static IR drop per rail (3%), slow, typical, fast | 0.96, 1.03, 1.13 mV | 1.30, 1.40, 1.55 mV | VDD 5.66, 6.00, 6.64 mV; VSS 5.70, 6.07, 6.72 mV | VDD 4.60, 4.88, 5.38 mV; VSS 4.39, 4.65, 5.12 mV |
| Latency (16 cycles) | 15 cycles | 14 cycles | 15 cycles | 15 cycles |
| Kick slices a turn | 1,024 | 1,024 | 1,024 | 1,024 |
| Registers on their sites, 5 um | 1,799 at 0.00 um | 1,469 at 0.00 um | 2,138 (338 at the banks) at 0.00 um | 2,150 (338 at the banks) at 0.00 um |
| DRC and LVS | 0 markers, extra rules too; clean | 0 markers, extra rules too; clean | 0 markers, extra rules too; clean | 0 markers, extra rules too; clean |
| Cells | 33,327 placed | 28,016 placed | 34,796 placed | 34,255 placed, 25,260 logic cells |
| Power on the workload, slow, typical, fast | 25.3, 30.4, 37.4 mW | 20.4, 24.5, 30.0 mW | 28.5, 34.2, 42.0 mW | 21.7, 25.9, 31.8 mW (27.3 mW typical at most) |
| Spares within 150 um | flop 237.7 um (open) | flop 136.6 um, others 112.2 um | flop 129.0 um, others 115.2 um | flop 142.4 um, others 112.6 um |

The power of the SRAM banks rests on sign-off's weighting of their enables
as independent: at release 4.0 it counts 3.29 mW, where the banks'
schedule with the kit's Liberty gives 3.41 mW. Release 1.3 is read by the
same rule, so the saving stands.

## Open items

- At releases 1.2 and 1.3 the spare flop reaches 237.7 um against 150 um,
  because their placement is frozen. Both spare checks fail on it alone,
  and it stands in `signoff/pending`.
- Releases 3.0 and 4.0 join each rail to the straps by via stacks of one
  column of cuts, which cleared global route of overflow but raised the
  block's own static drop from about 1 mV to 4 to 7 mV (under 0.6% of the
  3% budget).
- Release 4.0's power figures are zero-delay, without glitch power.
- The kit's density rules were not run.
- Further caveats of each release stand in the release notes.

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off on the lock, design and testbench of every level, the
layout flow of releases 1.0 and 2.0 through scan stitching with its checks,
equivalence of release 1.0's stitched netlist, the early sign-off run at
every new level and every bench run of release 4.0 (seventeen steps, 750 s
in a clean clone of commit 31a494b with an empty HOME).

`make signoff` rebuilds every level to GDS and runs sign-off and the own
checks on each, with the kit's extra DRC rules on the GDS of releases 2.0,
3.0 and 4.0. `make handoff` builds every release's views under `build/`,
and `make handoff-sdc-check` loads each release's hand-off SDC alone in
OpenSTA and holds its port delays to the integration notes.

Required tools: the `signoff` command, which is the project's sign-off and
the only judge of SIGNOFF PASS (only a level at SIGNOFF PASS is signed off),
the synthesis, layout, simulation and equivalence tools described in `tools/`,
OpenROAD, Verilator, Yosys, KLayout, and the IHP SG13G2 kit under
`$PDK_ROOT`. `build/` should be a link to a cache folder outside the checkout.
