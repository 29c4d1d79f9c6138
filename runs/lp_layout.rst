Routed layout of the power-recovery level (release 4.0)
=======================================================

The level ``ibfb_lp`` went from the placement of its frozen outline to GDS
by the released stage scripts with its own settings
(``flow/lp_settings.tcl``), in ``build/lp/flow``: scan stitch, detailed
placement, clock tree, global route, detailed route, final, the timing ECO
on sign-off's parasitics, and the GDS. Each stage saves its database and is
redone only when its inputs change. From the floorplan to the GDS the flow
takes about 1.5 minutes on 8 threads, 45 s of it in the ECO's sign-off run
(``--only slack,electrical``) on the routed layout.

Three settings came out of this record. Each is the level's own, so the
released levels build as before:

.. list-table::
   :header-rows: 1

   * - Setting
     - Stage
     - Level
     - Reason
   * - ``rail_via_options``
     - power grid
     - ``-max_columns 1``
     - global route overflow beside two strap columns
   * - ``place_density``
     - global placement
     - 0.60 (released 0.65)
     - global route overflow in the forward band under bank 3
   * - ``spare_flop_points``
     - site step
     - cluster 10_0 at (1,450, 40) um
     - spare flop 155.9 um from the kick port buffers

Slack is setup at the slow corner and hold at the fast corner, in ns.
"Flow" figures are the stage's own, on estimated parasitics. "Sign-off"
figures are the sign-off command's, or ``scripts/slack_by_unit.tcl`` on
sign-off's slow extraction of the same layout (``SLACK_SPEF``).

Global route overflow
---------------------

Part 1's placement (full rail via stacks, density 0.65) left two gcell
edges one track over the adjusted capacity after repair, both beside a
TopMetal1 strap::

    capacity:19 usage:20  (1807.2, 432.0) - (1814.4, 439.2)  strap at x 1,820.16 um
    capacity:12 usage:13  (1720.8, 410.4) - (1728.0, 417.6)  strap at x 1,720.16 um

The cause is release 3.0's: the stack from each rail to a strap is as wide
as the strap (4 um) on Metal2 to Metal5, a wall to upright routes and a
narrows to level ones. We took release 3.0's fix first, then read the
new map.

.. list-table::
   :header-rows: 1

   * - Try
     - Stacks
     - Density
     - Overflow after repair
     - Tightest area
     - Global route WNS
   * - part 1 (6dd7f1d)
     - full
     - 0.65
     - 2 edges, 2 tracks, beside the straps at x 1,720 and 1,820 um
     - (1,713.6, 388.8) um, 99%
     - +0.762
   * - 1
     - one column
     - 0.65
     - 5 edges, 6 tracks, at x 1,756 to 1,771 um, y 374 to 468 um, Metal3 and Metal5
     - (1,656.0, 273.6) um, 98%
     - +0.531
   * - 2
     - full
     - 0.60
     - 5 edges, 5 tracks
     - (1,641.6, 72.0) um, 101%
     - +0.448
   * - 3
     - one column
     - 0.60
     - none
     - (1,713.6, 388.8) um, 94%
     - +0.556
   * - 3 in make (476700e)
     - one column
     - 0.60
     - none (first route 1 edge of 1 track at (1,663.2, 100.8) um, Metal3)
     - (1,641.6, 72.0) um, 105% of the first route
     - +0.662

With narrow stacks the strap edges were gone, and the overflow moved into
the forward transform's band under bank 3, on the nets of mode 4's product
and accumulator words, where the east end under bank 4 stood almost empty
(picture below). Lower density alone left the walls. Both together left
the route clean after repair. Tries 1 to 3 ran from the part 1 placement
as scratch runs beside the flow on 7 threads, so their figures do not
repeat exactly under make's 8; the last row is the flow itself, with the
spare flop below also moved. The narrow stacks raise the block's own
static drop to 4.9 mV on VDD (0.41%, see Sign-off), against 3%.

Spare flop
----------

At detailed placement of try 3 the spare check failed on the flop kind
alone::

    check_spares: FAIL coverage sdfrbp_1: worst 155.94 um at output7618 (1462.56, 24.57), nearest spare_9_0_sdfrbp_1_0; 5 of 31126 start cells over 150 um (105 spares)

The five cells are kick port buffers on the bottom row at x 1,412 to
1,489 um. The inverse transform's register columns fill the rows under the
grid point of cluster 10_0 (x 1,517 um) up to y 121 um, so its flop stood
at y 124.74 um, and cluster 9_0's at x 1,331.52 um. The site step now
takes a point of its own for that flop (``spare_flop_points``, read by
``flow/m4_spares.tcl`` and absent from the released settings), and the
flop takes the free stretch nearest to (1,450, 40) um::

    spares: spare_10_0 flop moved to 1424.64 83.16 um for the point 1450.00 40.00 um

The check then passed at detailed placement and after the ECO, with the
flop at 142.38 um (``_27462_`` at (1,762.08, 24.57) um to cluster 12_0)
and every other kind at 112.62 um or less.

Stages
------

``make lp-gds`` on 3b8785a's settings (the same as 476700e's):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Notes
   * - global placement
     - +0.301
     -
     - timing-driven placement's own slack
   * - detailed placement
     - +0.644
     - -0.546
     - before any hold repair
   * - clock tree
     - +0.731
     - +0.101
     - macros -0.116 to -0.014 ns from their read-data registers
   * - global route
     - +0.662
     - +0.101
     - no overflow after repair
   * - detailed route and final
     - +0.699
     - +0.072
     - 200, 8, 1, 0, 0 violations in the passes, 0 antenna violations
   * - sign-off before the ECO
     - +0.675
     - +0.055
     - ``build/lp/signoff-final``
   * - ECO
     -
     -
     - 76 cells resized, 146 hold buffers, 402 nets routed again
   * - sign-off
     - +0.675
     - +0.101
     - ``u_inverse.gen_mode[4]`` twiddle to product; ``slice_data[10]`` to the input register

The SRAM reads kept their margin through the flow, at +1.001 ns at global
placement, +0.885 to +1.007 ns after the tree and +0.899 to +1.018 ns on
sign-off's extraction before the ECO (bank 2 the worst). The gate
enables were at +1.603 ns or more after the tree and +1.200 ns at
sign-off (bank 4's address gate, from the sequencer's slice count), with
hold at +0.276 ns or more at the fast corner (``make lp-gate-enables``,
87 gates). The hold buffers gather at the bank inputs, as at the earlier
levels (``make lp-hold-by-bank``):

=========================  ===========  ===========
Layout                     At banks     All
=========================  ===========  ===========
release 1.0, global route  359          400
level, global route        384          446
level, after the ECO       457          592
=========================  ===========  ===========

Every datapath and bank register stood on its site after detailed
placement and after the ECO (2,150 registers, 338 at the bank pins,
largest distance 0.00 um), and the floorplan check passed 46 items on both.

.. image:: ../doc/layout_lp.png

Power
-----

The estimate of the part 1 record, on the same workload, at each stage of
this layout (``make lp-estimates``, ``lp-estimate-table``), in mW:

.. list-table::
   :header-rows: 1

   * - Stage
     - Part 1 (6dd7f1d)
     - Routed layout (3b8785a)
   * - global placement
     - 23.592
     - 23.714
   * - clock tree
     - 26.163
     - 26.476
   * - global route
     - 26.169
     - 26.406
   * - detailed route
     -
     - 26.406
   * - after the ECO
     -
     - 26.411
   * - after the ECO, sign-off's typical extraction
     -
     - 25.887
   * - sign-off ``power``
     -
     - 25.900

The estimate reads 0.511 mW above sign-off at the level, 0.524 mW from the
parasitics and -0.013 mW from the activity, against 0.506 mW (0.478 and
0.028) at release 1.3. The routed layout reads 0.24 mW above part 1's at
global route, from its longer wires at the lower density.

Sign-off's instance powers of the routed level, summed as release 1.3's
(``make lp-breakdown-level``), in mW:

.. list-table::
   :header-rows: 1

   * - Fix
     - Release 1.3, flops and logic
     - Level
     - Tree, release 1.3 to level
     - Saving
     - Part 1 estimate
   * - bank address words
     - 0.318
     - 0.158
     - 0.099 to 0.066
     - 0.193
     - 0.203
   * - bank write-data words
     - 0.692
     - 0.042
     - 0.324 to 0.090
     - 0.884
     - 0.948
   * - bank read-data words
     - 0.820
     - 0.212
     - 0.322 to 0.167
     - 0.763
     - 0.866
   * - forward twiddle words
     - 1.213
     - 1.046
     - 0.165 to 0.176
     - 0.156
     - 0.264
   * - forward product words and slice copy
     - 5.058
     - 3.627
     - 0.368 to 0.299
     - 1.501
     - 1.547
   * - active mask words
     - 0.202
     - 0.000
     - 0.079 to 0.001
     - 0.280
     - 0.277
   * - PHASE
     - 0.067
     - 0.000
     - 0.026 to 0.008
     - 0.086
     - 0.082
   * - port read word
     - 0.067
     - 0.000
     - 0.025 to 0.014
     - 0.078
     - 0.084
   * - PHASE copy
     - 0.070
     - 0.002
     - 0.033 to 0.009
     - 0.093
     - 0.079
   * - kick gain
     - 0.031
     - 0.001
     - 0.010 to 0.007
     - 0.033
     - 0.035

The groups of the fixes fall from 8.539 to 5.088 mW, the clock network from
4.024 to 3.171 mW (free-clock leaves 1.303 to 0.343, gates 0.089 to 0.184,
trees below the gates 1.641 to 1.559, root and trunk 0.842 to 0.918), and
the rest from 17.861 to 17.641 mW: 30.424 to 25.900 mW in all. Sign-off's
totals match the instances' sums to 0.001 mW.

Trees of the new gates
----------------------

``make lp-gate-tree-power`` sets the power of each new gate, with its tree
and its share of the leaf that feeds it, beside the share of release 1.3's
leaves that clocked the same registers (``scripts/gate_tree_power.py``;
the rows are in ``build/lp/breakdown/gate_trees.tsv``). The 28 gates take
0.693 mW for their 650 registers, where release 1.3's leaves took 0.928 mW
for the 638 of them that it has (the 12-bit slice copy is new). A bank's
write-data and read-data trees take 0.009 to 0.024 mW against 0.025 to
0.052 mW; the forward product trees about what release 1.3's leaves took
(0.058 to 0.065 mW); the twiddle trees more (0.034 to 0.043 mW against
0.026 to 0.031 mW), because the twiddles load in 32 of 48 slices. Each
gate's own cell, whose switching power holds its output wire, takes 2.1
to 5.5 uW, so moving gates toward their registers could save at most a
few uW a gate. No gate was moved (review finding M-2). The table was seen
failing on release 1.3's netlist read with the level's power run.

Sign-off
--------

``make signoff-lp`` on 3b8785a, ``signoff run signoff/ibfb_lp.toml``
in 459 s::

    FAIL  record       runs/signoff.csv has no row for ibfb_lp: run once with --record, and commit it
    SIGNOFF FAIL ibfb_lp (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
    setup/func/slow_1p08V_125C   0.6746 ns, u_inverse.gen_mode[4].twiddle_real[2]$_DFF_PP0_/Q to u_inverse.gen_mode[4].product_real[25]$_DFF_PP0_/D
    hold/func/fast_1p32V_m40C    0.10146 ns, slice_data[10] to u_forward.input_slice[10]$_DFF_PP0_/D
    setup/shift/slow_1p08V_125C  27.443 ns;  hold/shift/fast_1p32V_m40C 0.10146 ns
    slew/func/slow_1p08V_125C    0 pins over; worst fanout9267/A 0.523 ns (at most 0.595)
    slew/func/typ_1p20V_25C      70.544 ps (at most 150), u_coeffs.active_used[427]$_DFF_PP0_/CLK
    drop/VDD 0.40642 % (at most 3), 4.88 mV;  drop/VSS 0.38725 %, 4.65 mV (typical)
    die_area_um2 1.5184e+06, within 1.5182e+06 and 1.5185e+06
    cells    25260 cells (at most 93000), buffers and ties aside; 62000 planned
    rtl      3753 of 4233 registers' next states proved equal to the RTL; 0 differences in 64 random runs of 20000 cycles
    mutants  28 of 30 caught; control 16 of 20 caught
    power    25.9 mW on the run test=workload, mode func, corner typ_1p20V_25C
    lvs      compared 186132 instances, 34585 nets and 127 ports

The level's first run could not pass ``record``, which needs its rows in
``runs/signoff.csv`` (see Record run). The own
checks passed in the same run: floorplan and chains (46 items, placed and
routed), clock figures (``clk`` flop skew 0.129 ns slow and 0.060 ns fast,
``reg_clk`` 0.084 and 0.039 ns, macros 0.002 to 0.050 ns ahead of the mean
flop at slow), power and IR at slow and fast (21.696 and 31.788 mW), the
views against the layout (354 figures within 20 ps), equivalence of the
routed netlist with the RTL (EQUIVALENT in 6 s), the four-state check on
RTL, synthesis and routed netlist, scan shift through all eight chains (524
to 534 flops), sites, the 27 bench runs on RTL, synthesis and routed
netlist, spares (14 of 14 items, placed and routed), the bench's 17 bad
runs and the four bad copies of the site and floorplan checks.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` on 17ee388 signed off all seven
levels in 90 minutes (01:10 to 02:40 by the machine's clock)::

    SIGNOFF PASS ibfb: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS ibfb_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS ibfb_eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS ibfb_eco3: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS ibfb_m4: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS ibfb_f160: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS ibfb_lp: 30 passed; not applicable: frozen, levels, faults, record
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    m4-drc-extra:   PASS  drc          3 of 3 items passed, 3588 s
    f160-drc-extra: PASS  drc          3 of 3 items passed, 4717 s
    lp-drc-extra:   PASS  drc          3 of 3 items passed, 5016 s

The six released DEFs kept their checksums (486529ea, 7ea6fdba, ca8e2f2a,
e3923a9d, 05288d96, 30ae5d0d), the derivative's and the grade's after
their site step ran again for the new setting in ``flow/m4_spares.tcl``;
the level's is 468b9bf6. Every own check gave the same verdict as before,
with the spare checks of releases 1.2 and 1.3 failing on the flop kind
alone as ``signoff/pending`` lists, so ``make signoff`` ended with exit 2.
The level's sign-off took 718 s and its own checks passed.

The first record run on b70ba48 started the level's sign-off beside the
grade's. With three sign-off runs, three extra DRC runs and the grade's
own checks side by side, the machine ran out of memory (48 GB) and the
kernel killed the grade's sign-off run (exit 137) after its ``macros``
check. That run was stopped, and ``make signoff`` now runs the level's
sign-off after the grade's in one background job (17ee388).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
d26573c, with the locked limits beside it and an empty build folder, and
rebuilt every level from its sources in 106 minutes (02:40 to 04:27 by the
machine's clock)::

    SIGNOFF PASS ibfb: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ibfb_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS ibfb_eco2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS ibfb_eco3: 32 passed; not applicable: levels, faults
    SIGNOFF PASS ibfb_m4: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ibfb_f160: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ibfb_lp: 31 passed; not applicable: frozen, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    m4-drc-extra:   PASS  drc          3 of 3 items passed, 3852 s
    f160-drc-extra: PASS  drc          3 of 3 items passed, 5706 s
    lp-drc-extra:   PASS  drc          3 of 3 items passed, 5903 s

The seven DEFs have the checksums of the record run (the level's
468b9bf6). The own checks gave the same verdicts, with the spare checks of
releases 1.2 and 1.3 failing on the flop kind alone, so ``make signoff``
ended with exit 2. ``make handoff`` then built the views of all seven
levels, the level's into ``build/lp/handoff``.

Mutant survivors
----------------

The sign-off run's draws left release 3.0's six survivors under the
level's numbers: 8 and 10 in the draw over all modules, 92, 100, 107 and
109 in the control draw (``mutants`` 28 of 30 and 16 of 20). We read them
again on the level's RTL. Counts of bank events come from a short scratch
simulation of the good RTL with each mutant forced, over four turns
(6,144 edges), and energies from the A_CLK internal power of the kit's
typical SRAM Liberty at 144 MHz. Every bank reads 7 edges of a 48-edge
slot, writes 1 and idles 40 (``A_MEN`` low, ``A_REN`` high), whether or
not the block runs. A read costs 26.006 pJ, a write 33.450 pJ, an idle edge
0.302 pJ and a write with ``A_REN`` high 37.728 pJ.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Reason it stays
     - Power
   * - 8
     - bit 1 of the positive saturation value of ``u_forward.gen_mode[1].amplitude_real``
     - No input reaches it. Mode 1's real part peaks at 2,047 x 5,198 + 2,048 x 5,198 = 21,285,810 with +2,047 on its positive twiddles and -2,048 on its negative ones, which narrows to 20,787, and saturation needs 33,553,920. A reframe restarts the sum, so no window adds more than 32 slices. The worst pattern gave exactly these values in simulation (IBFB block specification, "Arithmetic").
     - none
   * - 10
     - bank 2's macro select stuck at 1 (``A_MEN`` high but in scan)
     - Equivalent at the ports. Every idle edge of bank 2 becomes a read at the last address (1,504 reads a turn against 224). The read-data word loads only after a scheduled read, whose address and data are unchanged, and the write strobe is the same.
     - +3.08 mW (bank 2's A_CLK 0.68 to 3.77 mW)
   * - 100
     - bank 2's registered select stuck at 1
     - Equivalent at the ports. The macro reads as in survivor 10, and the read flag, taken from the stuck select, loads the read-data word at every edge without a write (1,504 loads a turn). The unit takes bank 2's operands two edges after each scheduled read, when the word holds that read's output.
     - +3.08 mW at the macro and about +0.14 mW in the read-data word, estimated from the cell Liberty
   * - 92
     - bank 2's ``A_REN`` held high during writes
     - Equivalent at the ports. A write then also reads out the written word, and bank 2's next read, 16 edges later, replaces it before the unit takes any operand.
     - +12.8 uW
   * - 107
     - ``u_inverse.twiddle_index`` never reset
     - A stale count steps back to zero within 31 edges, and its pipeline valids give no kick while no bunch is armed. The first inverse start of a run comes 42 edges after its first marker (31 + MODES + 6), and a run needs a CONTROL write after the core reset.
     - none
   * - 109
     - ``u_regport.core_acknowledge`` never reset
     - Its next value in reset is zero, so the first ``clk`` edge of a reset clears it, at most one ``clk`` period after ``rst_n`` falls, and the port gives no acknowledge while its copy of ``rst_n`` is asserted. If a ``reg_clk`` edge takes the stale level in that period, the port takes the still-high ``reg_req`` afresh after the reset, and the access is carried out on the reset core with its acknowledge two ``reg_clk`` edges later than on the RTL, inside the bound of twelve.
     - none

No run was added. The power figures are estimates from the Liberty and the
event counts, not power runs on the mutants.

Not run or open
---------------

- Tries 1 to 3 of the overflow were scratch runs on 7 threads and are not
  in make.
- The narrow stacks were not tried on a second column count.
- The twiddle trees take more than release 1.3's leaves of the same
  registers. The breakdown does not split a gate's power between its enable
  logic and its output wire.
- The estimate is zero-delay, so its offset holds no glitch power.
