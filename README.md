# IBFB: intra-bunch mode feedback processor

`ibfb` is the intra-bunch feedback block of a transverse damper ASIC. It takes
one 12-bit difference-signal slice in every cycle of the core clock, measures
the head-tail modes of each bunch with a 32-point DFT, filters each mode over
eight turns with a complex FIR on one shared multiply-accumulate unit, and
rebuilds a 14-bit kick for every slice. It is laid out flat on IHP SG13G2 as
a 4:1 strip with one 256x32 SRAM bank per mode along its north edge.

![Layout of ibfb by unit](doc/layout_small.png)

Four releases are current, each signed off. Each is a metal revision of
the release before it, with the register port's copy of the core reset
made to change only on `reg_clk` edges, so that a core reset at the edge
that acknowledges a read can no longer leave `reg_ack` high with a partly
loaded `reg_rdata`:

- 1.4, `ibfb_eco4`, the five-mode block at 144 MHz, release 1.3's
  database rewired (INFO 0x205).
- 2.1, `ibfb_m4`, the four-mode derivative (INFO 0x104).
- 3.1, `ibfb_f160`, the 160 MHz speed grade (INFO 0x115).
- 4.1, `ibfb_lp`, release 1.3's function at 144 MHz with 28 more clock
  gates on idle register words (INFO 0x125). Its workload power is 25.9 mW
  at the typical corner, 14.9% below release 1.3's 30.4 mW, against at
  most 27.3 mW. Two of its gated `reg_clk` trees are driven through spare
  buffers, so that every clock pin stays within the constraints' 0.15 ns
  clock-path transition at the slow corner.

The IBFB release notes give every release with the run and commit of each
figure, and the IBFB block specification the design.

## Targets and results

The sign-off figures come from `signoff run --record` of the four levels
(releases 1.4, 2.1 and 3.1 on commit 62050c1, release 4.1 on commit
18163bc), and the release run, `make signoff SIGNOFF_FLAGS=--release` in a
clean checkout of commit 93f77a9 (release 4.1; releases 1.4, 2.1 and 3.1
rebuilt with unchanged DEF checksums), which signed off all eight levels
from an empty build folder with the same figures; the own checks' figures,
the clock pin transitions among them, come from that run. Each revision
left every figure of the release it revises as it was, but release 4.1's
hold and `reg_clk` skew, from its two spare buffers on clock nets. Timing
is at the slow corner (1.08 V, 125 C) and the fast corner with extracted
parasitics and 5% OCV.

| Target | Release 1.4 | Release 2.1 | Release 3.1 | Release 4.1 |
|---|---|---|---|---|
| Core clock | 6.944 ns | 6.944 ns | 6.25 ns | 6.944 ns |
| Setup at slow | +0.424 ns | +0.312 ns | +0.250 ns | +0.675 ns |
| Hold, fast and slow | +0.124, +0.312 ns | +0.120, +0.327 ns | +0.106, +0.308 ns | +0.099, +0.337 ns |
| Scan shift at 25 MHz, setup and hold | +26.5, +0.125 ns | +26.9, +0.132 ns | +27.4, +0.112 ns | +27.4, +0.099 ns |
| Full scan, 8 chains | 522 to 534 flops a chain | 425 to 438 | 524 to 534 | 527 to 534 |
| Port budgets, port skew | met, 0.061 ns | met, 0.053 ns | met, 0.049 ns | met, 0.040 ns |
| Slew (0.595 ns) and fanout | met | met | met | met |
| Clock pin transition (0.15 ns), worst at slow | 0.147 ns | 0.143 ns | 0.139 ns | 0.148 ns |
| Flop skew (0.15 ns) | met at both corners | met | met | met; `reg_clk` 0.144 ns at slow |
| Outline 4:1, 54% start | 2,419.20 x 604.80 um | 2,222.40 x 555.66 um | 2,464.32 x 616.14 um | 2,464.32 x 616.14 um |
| Pin edges and buses | as required | as required | as required | as required |
| Signal layers | Metal2 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 |
| Static IR drop (3%), typical | 1.03 mV | 1.40 mV | 6.07 mV | 4.88 mV |
| Latency (16 cycles) | 15 cycles | 14 cycles | 15 cycles | 15 cycles |
| Kick slices a turn | 1,024 | 1,024 | 1,024 | 1,024 |
| Registers on their sites, 5 um | 1,799 at 0.00 um | 1,469 at 0.00 um | 2,138 at 0.00 um | 2,150 at 0.00 um |
| DRC and LVS | 0 markers; clean | 0 markers, extra rules too; clean | 0 markers, extra rules too; clean | 0 markers, extra rules too; clean |
| Cells | 33,327 placed, none changed | 28,016, none changed | 34,796, none changed | 34,255, none changed |
| Power on the workload, typical | 30.4 mW | 24.5 mW | 34.2 mW | 25.9 mW (27.3 mW at most) |
| Spares within 150 um | flop 237.7 um (open) | flop 136.6 um, others 112.2 um | flop 129.0 um, others 115.2 um | flop 142.4 um, buffer 144.1 um, others 112.9 um |
| Core reset across the acknowledging edge, 1,686 steps | whole read or none at every step | at every step | at every step | at every step |
| Hand-off SDC loads alone | yes | yes | yes | yes |

The power of the SRAM banks rests on sign-off's weighting of their enables
as independent: at release 4.1 it counts 3.29 mW, where the banks'
schedule with the kit's Liberty gives 3.41 mW. Release 1.3 is read by the
same rule, so the saving stands.

## Open items

- At releases 1.2 to 1.4 the spare flop reaches 237.7 um against 150 um,
  because their placement is frozen. Their spare checks fail on it alone,
  and it stands in `signoff/pending`.
- The port's copy of the core reset settles in one `reg_clk` stage (about
  14 ns of slack at 50 MHz) and the port can still acknowledge, at the edge
  where the copy asserts, an access that the core finished before the
  reset, as the IBFB interface states. The zero-delay bench keeps `rst_n`
  away from `reg_clk` edges; the reset window run covers the edge itself.
- The reset window run leaves the timing checks off the synchronizers'
  first stages and off every flop's scan-data pin, and reads only INFO, so
  a partly loaded word shows on its set bits alone.
- Releases 3.1 and 4.1 join each rail to the straps by via stacks of one
  column of cuts, which raised the block's own static drop from about 1 mV
  to 4 to 7 mV (under 0.6% of the 3% budget).
- Release 4.1's power figures are zero-delay, without glitch power.
- Sign-off holds register clock pins to 0.15 ns at the typical corner only;
  the project's clock figures (`make <level>-clock-figures`) hold every pin
  on a clock path to the constraints' 0.15 ns at the slow and fast corners.
  At the slow corner the worst pin keeps 2 ps of margin at release 4.1 and 3
  ps at release 1.4, and release 4.1's `reg_clk` flop skew is 0.144 ns
  against 0.15 ns.
- The kit's density rules were not run.
- Further caveats of each release stand in the release notes.

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off on the lock, design and testbench of every level, the
layout flow of releases 1.0 and 2.0 through scan stitching with its checks,
equivalence of release 1.0's stitched netlist, the early sign-off run at
every new level and every bench run of release 4.1 (nineteen steps, 908 s
in a clean clone of commit df6677c with an empty HOME, beside the release
run).

`make signoff` rebuilds every level to GDS and runs sign-off and the own
checks on each, with the kit's extra DRC rules on the GDS of releases 2.1,
3.1 and 4.1. The scripts of the metal revisions run at every build, after
each level's own stages. `make handoff` builds every release's views under `build/`,
and `make handoff-sdc-check` loads each release's hand-off SDC alone in
OpenSTA and holds its port delays to the integration notes.

Required tools: the `signoff` command, which is the project's sign-off and
the only judge of SIGNOFF PASS (only a level at SIGNOFF PASS is signed off),
the synthesis, layout, simulation and equivalence tools described in `tools/`,
OpenROAD, Verilator, Yosys, KLayout, and the IHP SG13G2 kit under
`$PDK_ROOT`. `build/` should be a link to a cache folder outside the checkout.
