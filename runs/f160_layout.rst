Routed layout of the speed grade (release 3.0)
==============================================

The grade (``ibfb_f160``) went from the placement of its outline to GDS by
the released stage scripts with its own settings (``flow/f160_settings.tcl``),
in ``build/f160/flow``: scan stitch, detailed placement, clock tree, global
route, detailed route, final, the timing ECO on sign-off's parasitics, and
the GDS. Each stage saves its database and is redone only when its inputs
change. The whole flow from the floorplan to the GDS takes about 1.5 minutes
on 8 threads, with the ECO's sign-off run (``--only slack,electrical``) on
the routed layout most of it.

Three changes came out of this record, each a setting that is empty or 0 in
the released settings, so the released levels build as before:

.. list-table::
   :header-rows: 1

   * - Setting
     - Stage
     - Grade
     - Reason
   * - ``bank_clock_buffer``, ``bank_clock_level``
     - clock tree
     - ``sg13g2_buf_8``, 1
     - review finding K-1, read slack of the banks
   * - ``rail_via_options``
     - power grid
     - ``-max_columns 1``
     - overflow at global route, all of it in the strap columns
   * - ``eco_setup_margin``
     - timing ECO
     - 0.1 ns
     - forward products at +0.011 ns in sign-off on one layout

The slack in this record is setup at the slow corner in ns, and hold at the
fast corner. "Clock tree" figures are read on placement parasitics with the
tree propagated (``scripts/slack_by_unit.tcl`` on the stage database);
"sign-off" figures are the sign-off command's own, or that script on
sign-off's slow extraction of the same layout (``SLACK_SPEF``), which gave
the same worst slack as sign-off to 1 ps on every layout where both were
read.

Bank clocks (K-1)
-----------------

The placement of the grade's outline (bank-register record) left the SRAM
reads 0.069 ns worse after the clock tree than at global placement (bank 3,
+0.307 to +0.238 ns). The released tree treats each macro's ``A_CLK`` as
one more sink, so the macro and its read-data registers part high in the
tree, and the late and early derates of 5% act on most of both clock
paths.

The clock-tree stage now gives each bank one buffer (``bank_clock_buffer``,
``flow/bank_clock.tcl``) before the tree is built. The bank's pin registers
are found from the macro's pins by the site step's own query
(``flow/bank_registers.tcl``), and only those on the macro's clock net move
under the buffer, which stands at their centre. The macro's clock pin
leaves the net while the tree is built and then joins the net of the
bank's own tree that lies ``bank_clock_level`` buffers above the
registers, nearest to the pin with room under the fanout limit of 8. The
stage prints where each macro went::

    bank_clock: gen_bank[1].u_bank.u_sram.u_macro on clknet_1_0__f_bank_clock_1_10322, 1 cells below bank_clock_1_10517; its 74 registers 2 to 2 cells below it
    clock_tree: gen_bank[1].u_bank.u_sram.u_macro clocked -0.159 ns after its read-data registers

Four tries decided the form:

1. The buffer drove the macro and its registers together. The tree built
   four levels below the buffer for the 74 registers and left the macro on
   the buffer's own net, 0.653 ns ahead of its registers, and the stage's
   own bound stopped it.
2. With the macro hung on a leaf after the tree, the tree copied each bank
   buffer and shared the registers out among the copies, so some registers
   no longer lay behind their bank's buffer. At a level with bank buffers
   the tree builder is now told to copy no gate, by an option of the
   layout tool that stands with the tools (``LAYOUT_BANK_CLOCK_OPTIONS``);
   the released levels have no copied gate in their trees.
3. On a leaf (``bank_clock_level`` 0) the macro shares its last buffer with
   up to seven registers, and sits 0.007 to 0.035 ns after its read-data
   registers. The read lost the early clock that the released tree gives
   each macro (0.024 to 0.043 ns ahead), and the read slack fell below the
   released tree's at every bank (table below). Sign-off on that routed
   layout read +0.011 ns in the forward products (see Timing ECO).
4. One buffer up (``bank_clock_level`` 1) the macro shares the bank buffer
   and the first buffer below it with its registers, and leads them by
   0.159 to 0.166 ns. The stage allows a macro hung so to lead by up to
   ``bank_clock_lead_limit`` (0.25 ns). The lead costs only the SRAM input
   paths, which keep 4.58 to 4.65 ns at the clock tree, and the hold of the
   read data, which the macro's own clock to output covers.

Tries 1 and 2 were scratch runs beside the flow. The comparison below is
``make f160-tree`` (the grade with ``flow/f160_tree_settings.tcl``, that is
release 2.0's tree with the macros as sinks) against the grade, both on the
final power grid, from the same detailed placement (the DEFs are equal).
The leaf row is try 3, on the grid of two via columns, before the grid
took its final form.

.. list-table:: Worst SRAM read slack by bank, ns
   :header-rows: 1

   * - Tree
     - Read
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
     - Bank 4
   * - released tree
     - clock tree
     - +0.309
     - +0.243
     - +0.263
     - +0.238
     - +0.286
   * - macro on a leaf
     - clock tree
     - +0.192
     - +0.226
     - +0.227
     - +0.217
     - +0.235
   * - macro one buffer up
     - clock tree
     - +0.399
     - +0.393
     - +0.394
     - +0.394
     - +0.397
   * - released tree
     - sign-off, routed, before the ECO
     - +0.311
     - +0.223
     - +0.251
     - +0.242
     - +0.286
   * - macro on a leaf
     - sign-off, routed, before the ECO
     - +0.212
     - +0.219
     - +0.221
     - +0.217
     - +0.233
   * - macro one buffer up
     - sign-off, routed, before the ECO
     - +0.404
     - +0.401
     - +0.402
     - +0.398
     - +0.403
   * - macro one buffer up
     - sign-off, after the ECO
     - +0.404
     - +0.398
     - +0.402
     - +0.398
     - +0.406

The released tree also left the rest of the block worse on this placement:
sign-off read +0.105 ns of setup and +0.048 ns of hold on its routed
layout before the ECO (``build/f160/tree-signoff``), against +0.254 and
+0.079 ns for the grade. In the tree builder's own estimate the grade's
``clk`` tree has a skew of 72.8 ps against 112.2 ps, and a latency of
1,425 to 1,498 ps against 1,250 to 1,362 ps.

Global route
------------

The global route of that placement left 12 gcell edges over the adjusted
capacity after repair, each by one track with real tracks free. With the
bank buffers on leaves it left 8 edges (9 tracks): six at x = 1,908 to
1,922 um (y = 403 to 439 um), one at 1,814 to 1,822 um and one at 1,116 to
1,123 um. The earlier route's lay at x = 1,908 to 1,922, 1,418, 1,965,
2,016, 2,116 and 1,116 um. Every one of them lies beside a TopMetal1 strap
(x = 1,920.16, 1,820.16, 1,420.16, 1,970.16, 2,020.16, 2,120.16 and
1,120.16 um). The grid joins each rail to each strap by a stack of vias
from Metal1 to TopMetal1 as wide as the strap, 4 um, so every
strap column is a wall to upright routes on Metal2 and Metal4 and a narrows
to level ones on Metal3 and Metal5 at each rail. Lowering the Metal3
adjustment from 0.5 to 0.45 (and Metal2 to 0.6) left 5 edges, still at the
strap columns, and was dropped.

``rail_via_options`` gives the stacks from the rails a column limit:

.. list-table::
   :header-rows: 1

   * - Via columns
     - Tree
     - First route after its rounds
     - After repair
     - Global route WNS
   * - as many as the strap takes (4 um, released)
     - macro on a leaf
     - 13 tracks on 12 edges
     - 9 tracks on 8 edges
     - +0.166
   * - 2
     - macro on a leaf
     - 1 track on 1 edge
     - none
     - +0.170
   * - 2
     - macro one buffer up
     - none
     - 1 track on 1 edge, (1,360.8, 432.0) um beside the strap at 1,370.16 um
     - +0.279
   * - 1
     - macro one buffer up
     - none
     - none
     - +0.359

With one column the router's congestion table reads 0 on every layer,
before and after repair. The grid generator widens the narrow via pads to
their minimum area with fill on Metal2 to Metal4 (``SHAPE DRCFILL``). The
floorplan check now counts such fill with its via, as it counts the via's
own pads, and still fails on a copy with a Metal3 strap in the grid
(``make f160-checks-seen-failing``). Sign-off's ``grid``, ``ir``,
``routing`` and ``drc`` items judge the new stacks (see Sign-off).

The detailed router then cleared its violations in six passes (212, 9, 2,
0, 0, 0 on the final layout) with no antenna violation.

Timing ECO
----------

The ECO stage is release 1.0's (``flow/eco.tcl``): sign-off's
``--only slack,electrical`` run on the routed layout
(``build/f160/signoff-final``), then slew, setup and hold repair on its
parasitics, legalizing only new and resized cells, and the touched nets
routed again.

On the layout with the macros on leaves, sign-off read +0.011 ns, at the
end of strings of buffers that repair had left on ``u_forward.input_slice[11]``::

    0.0112 u_forward.input_slice[11]$_DFF_PP0_ -> u_forward.gen_mode[1].product_real[22]$_DFF_PP0_
    0.0148 u_forward.input_slice[11]$_DFF_PP0_ -> u_forward.gen_mode[1].product_real[21]$_DFF_PP0_
    0.0823 u_mac.operand_coefficient_real[3]$_DFF_PP0_ -> u_mac.product_ri[20]$_DFF_PP0_

The released ECO repairs setup only where it fails. ``eco_setup_margin``
(0 in the released settings) makes the grade's ECO repair up to 0.1 ns: on
that layout 7 cells were resized and sign-off then read +0.107 ns of setup
and +0.106 ns of hold. On the final layout sign-off read +0.254 ns before
the ECO, so the margin changed nothing there. Sign-off's only failure before
the ECO was the slew of five pins whose nets case analysis holds constant
(``_24579_/S`` 1.20 ns against 0.595 ns), which the ECO's slew step sizes
up, as at the earlier releases, and 164 hold buffers (168 on the leaf
layout) padded the worst hold paths, at the bank inputs, to the ECO's
margin of 0.085 ns.

Sign-off
--------

The grade was signed off in ``make signoff SIGNOFF_FLAGS=--record`` on
commit b73822b, beside the five released levels, whose DEFs kept their
checksums (the release notes give the run). Its closing lines::

    SIGNOFF PASS ibfb_f160: 30 passed; not applicable: frozen, levels, faults, record
    figures: bench_kick_slices_per_turn=1024 bench_kick_latency_cycles=15 synth_cells=26492
    die_area_um2=1.5184e+06 core_area_um2=1.3836e+06 cell_area_um2=5.6335e+05
    wire_length_um=1.7539e+06 power_mw=34.241 period_ns=6.25 setup_slack_ns=0.25032
    hold_slack_ns=0.10555 timed_endpoints=23602 exceptions=10

``record`` wrote the grade's 15 figures into ``runs/signoff.csv`` for the
first time. Lines from the report::

    setup/func/slow_1p08V_125C   0.2503 ns, u_sequencer.phase_copy[1]$_DFF_PP0_ to u_forward.gen_mode[3].twiddle_imag[5]$_DFF_PP0_
    hold/func/fast_1p32V_m40C    0.10555 ns, gen_bank[0].u_bank.memory_write$_DFF_PP0_ to gen_bank[0].u_bank.u_sram.u_macro
    setup/shift/slow_1p08V_125C  27.422 ns;  hold/shift/fast_1p32V_m40C 0.1117 ns
    port_skew/func/slow_1p08V_125C/clk      0.0399 ns (at most 0.5)
    port_skew/func/slow_1p08V_125C/reg_clk  0.049007 ns (at most 0.6)
    slew/func/slow_1p08V_125C    worst u_forward.input_slice[9]$_DFF_PP0_/D 0.5114 ns (at most 0.595)
    drop/VDD 0.50025 % (at most 3), 6 mV;  drop/VSS 0.50608 %, 6.07 mV (typical)
    goals die_area_um2 1.5184e+06 within 1.5182e+06 and 1.5185e+06
    cells  25885 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
    rtl    3724 of 4216 registers' next states proved equal to the RTL; 0 differences in 64 random runs of 20000 cycles
    mutants 28 of 30 caught; control 16 of 20 caught
    lvs    compared 185814 instances, 35129 nets and 127 ports

The grade's own checks passed in the same run (``make signoff-f160``):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - floorplan and chains, placed and routed
     - 46 passed, 0 failed, on each
   * - clock insertion and skew
     - PASS, flop skew ``clk`` 0.099 ns slow and 0.045 ns fast, ``reg_clk`` 0.094 and 0.048 ns
   * - power and IR at slow and fast
     - PASS, 28.51 mW and 5.66 / 5.70 mV (VDD / VSS) at slow, 42.03 mW and 6.64 / 6.72 mV at fast
   * - views against the layout
     - PASS, 354 figures within 20 ps at slow and fast
   * - equivalence of the routed netlist with the grade's RTL
     - PASS
   * - four-state check on RTL, synthesized and routed netlists
     - XCHECK PASS on each
   * - scan shift on the routed netlist
     - SCAN PASS, 8 chains, 524 to 534 flops
   * - datapath and bank-register sites, placed and routed
     - PASS, 2,138 registers (338 at the bank pins), largest distance 0.00 um
   * - bench runs on RTL, synthesis and routed netlist
     - PASS, 23 runs each at 6.250 ns
   * - spares of every kind within 150 um
     - PASS, 14 of 14 items, flop 129.00 um, others 115.20 um or less
   * - bench on bad inputs
     - 13 of 13 bad runs fail for their reason
   * - site and floorplan checks on bad copies
     - 4 of 4 copies fail as they must

The kit's extra DRC rules ran on the grade's GDS in the same run
(``make f160-drc-extra``, started once the GDS existed) and passed::

    PASS  drc          3 of 3 items passed, 4195 s

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
dabf199, with the locked limits beside it and an empty build folder, and
rebuilt every level from its sources in 80 minutes (19:02 to 20:22 by the
machine's clock)::

    SIGNOFF PASS ibfb: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ibfb_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS ibfb_eco2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS ibfb_eco3: 32 passed; not applicable: levels, faults
    SIGNOFF PASS ibfb_m4: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ibfb_f160: 31 passed; not applicable: frozen, levels, faults
    m4-drc-extra: PASS  drc          3 of 3 items passed, 2591 s
    f160-drc-extra: PASS  drc          3 of 3 items passed, 3681 s

``record`` compared the grade's figures with the ``--record`` run's and
found them equal. The six DEFs have the checksums 486529ea, 7ea6fdba,
ca8e2f2a, e3923a9d, 05288d96 and, for the grade, 30ae5d0d, as in the
``--record`` run. Every own check gave the same verdict, with the spare
checks of releases 1.2 and 1.3 failing on the flop kind alone, so
``make signoff`` ended with exit 2. ``make handoff`` then built the views of
all six releases, the grade's into ``build/f160/handoff``.

Not run or open
---------------

- Tries 1 and 2 of the bank clocks were scratch runs and are not in make.
- The rail via stacks of one column raised the block's own static drop
  from about 1 mV at the earlier releases to 5.7 to 6.7 mV (0.50 to 0.53%
  of the supply at the three corners), against 3%. Two columns were not
  signed off.
- The four-state check's bench runs ``clk`` at release 1.0's 6.944 ns; it
  checks that no control output is unknown after reset, not timing.
- The leaf tree and the Metal3 adjustment were read on the grid of the
  time; they were not rerun on the final grid.
- The stage does not clear an old congestion report when a route ends
  clean, so ``reports/global_route_congestion.rpt`` in a folder that was
  routed before can hold old markers; the stage log is the record.
