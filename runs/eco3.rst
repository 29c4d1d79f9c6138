Metal-only ECO (release 1.3)
============================

Release 1.3 is release 1.2's final routed database
(``build/eco2/flow/eco2.odb``) with five spare cells rewired by
``flow/eco3_metal.tcl``, so that a masked bunch keeps ``kick_valid`` low and
INFO reads REVISION 1 in bits 10:8 (Metal change, IBFB block
specification). No cell is created, removed, resized or moved, and the fill
stays. Sign-off judges it at ``ibfb_eco3`` against release 1.2's DEF, with
ports, base layers, placement, pins, pin order, outline and clock tree
frozen and the grid layers (Via4 to TopMetal2) unchanged.

What was changed
----------------

The script finds every object by query and prints its choices::

    eco3: kick select eco1_kick_select_net from eco1_kick_select
    eco3: kick source eco1_kick_select_net table 0 1 fanout 2 held
    eco3: kick source net3504 table 1 0 fanout 2 free
    eco3: read hold _02151_, access_start _02120_
    eco3: decode from _00245_+_00436_ with 2 gates
    eco3: 5 spares used in 2 clusters, 3 tie nets left
    eco3: 14 nets changed, 0 other nets moved:

.. list-table::
   :header-rows: 1

   * - Spare
     - Pins joined
     - Farthest pin of each net, um
   * - ``spare_7_0_inv_2_0``
     - A on ``net3504`` (the complement of the kick select), Y on ``eco3_kick_valid`` to the ``kick_valid`` register's D
     - A 64.86, Y 147.60
   * - ``spare_3_3_nand2_1_0``
     - A on ``_00245_`` (``held_address[1] & held_address[0]``), B on ``_00436_`` (``held_address[3] & held_address[2]``), Y on ``eco3_info_select_n``
     - A 131.82, B 132.60, Y 4.26
   * - ``spare_3_3_inv_2_1``
     - A on ``eco3_info_select_n``, Y on ``eco3_info_select`` (address 0xF)
     - A 4.26, Y 24.66
   * - ``spare_3_3_a21oi_1_0``
     - A1 on ``eco3_info_select``, A2 on ``_02120_`` (``access_start``), B1 on ``_02151_`` (the old D of ``core_read_data[8]``), Y on ``eco3_read_revision_n``
     - A1 24.66, A2 144.96, B1 114.78, Y 15.00
   * - ``spare_3_3_inv_2_0``
     - A on ``eco3_read_revision_n``, Y on ``eco3_read_revision`` to ``core_read_data[8]``'s D
     - A 15.00, Y 121.08

The distances are Manhattan, from the spare's centre to the centre of the
farthest other cell on the net. Every used gate has all its inputs joined, so
none keeps a tie. The three tie nets that lost loads keep 7, 5 and 4.

The 14 changed nets, all routed again or trimmed: ``_00245_``, ``_00436_``,
``_02120_``, ``_02151_``, ``_02454_`` (the old D net of ``kick_valid``, which
only lost the register's pin and keeps its wire and its Metal5 segment),
``eco3_info_select``, ``eco3_info_select_n``, ``eco3_kick_valid``,
``eco3_read_revision``, ``eco3_read_revision_n``, ``net3504``,
``spare_3_3_tie_0``, ``spare_3_3_tie_2`` and ``spare_7_0_tie_2``. No other
net's wire moved, as the script's comparison of every net's wire before and
after shows, and sign-off's ``frozen`` check agrees. The script's comparison
repeats on the grid layers what ``frozen`` judges. It stays as a guard of
the stage, which then stops before writing a database that sign-off would
fail, and no later script repeats it.

Failing runs and their fixes
----------------------------

- The plan joins the ``kick_valid`` register's D to the kick select,
  ``eco1_kick_select_net``. That net has a Metal5 segment. A trial that
  joined a spare input to a Metal5 net without taking its wire off
  (``net11131``) got a new Metal5 segment for the branch, so the script
  takes only nets without wire on the grid layers and uses the select's
  complement through one spare inverter.
- First ECO runs, global route on Metal2 to Metal4 alone: the detailed
  router put Metal5 on ``_02120_`` and ``eco3_kick_valid``, and the script
  stopped on its grid check. With the detailed router's top layer at Metal4
  it routed every net with wire above anew (6,579 other nets moved). With
  the changed nets routed first and timing off, seven nets took Metal5. With
  routing obstructions on Metal5 and the top metals over the die, 6,729
  other nets moved. A layer range for the changed nets alone, which only the
  layout tool sets (``tools/layout_eco_options.tcl``), kept them on Metal2
  to Metal4 with no other net moved.
- The first decode search took four product nets for two NAND2 and put one
  net on both inputs of the second. The search now builds the decode from
  the fewest spares and gives each gate two different nets: one NAND2 and an
  inverter.
- Metal3 as the top layer would leave the Via3 and Metal4 masks alone. Every
  net below the address registers that carries ``held_address[2]`` has wire
  on Metal4 or above, so no decode exists without one, and joining a load to
  the full decode ``_00437_`` (Metal4 and Metal5 wire) moved its wire on
  both. The change keeps Metal2 to Metal4.
- A trial change of the shared ECO steps (an option for the detailed router)
  rebuilt release 1.2, and taking it back rebuilt it again. The release 1.2
  DEF is the same file as the one of the release 1.2 release run (same
  checksum).
- The first sign-off of ``ibfb_eco3``, on a layout whose NAND2 had its two
  inputs the other way round, passed every check but ``record``. The extra
  DRC run started on that GDS was stopped and run again on the final one.

The tie net split of release 1.2 (G-3) did not recur: sign-off's
``parasitics`` found every net whole.

Changed endpoints
-----------------

``make eco3-endpoints`` times the two changed registers and every changed
net on sign-off's own parasitics of releases 1.2 and 1.3, setup at the slow
corner and hold at the fast one, each corner in a session of its own (the
``--record`` run below):

.. list-table::
   :header-rows: 1

   * - Endpoint or net
     - Setup, 1.2
     - Setup, 1.3
     - Hold, 1.2
     - Hold, 1.3
   * - ``u_inverse.kick_valid`` D
     - 3.438 ns
     - 2.590 ns
     - 0.268 ns
     - 0.450 ns
   * - ``u_regport.core_read_data[8]`` D
     - 4.384 ns
     - 3.961 ns
     - 0.274 ns
     - 0.407 ns
   * - through ``_02454_`` and ``net3504`` (kick select)
     - 1.851 ns
     - 1.716 ns
     - 0.268 ns, 0.418 ns
     - 0.450 ns
   * - through ``_02120_`` (``access_start``)
     - 3.545 ns
     - 3.334 ns
     - 0.347 ns
     - 0.387 ns
   * - through ``_00436_`` and ``_00245_`` (address products)
     - 4.697 ns, 13.947 ns
     - 4.557 ns, 4.859 ns
     - 0.670 ns, 0.722 ns
     - 0.705 ns, 0.769 ns

The valid register lost 0.85 ns of setup to the 148 um wire from the spare
inverter, and the kick select's paths lost 135 ps to the inverter's load on
``net3504``. Every figure keeps more than 1.7 ns of setup and 0.38 ns of
hold, and the block's worst paths lie elsewhere. Paths through ``_00245_``
now reach the read register, a ``reg_clk`` to ``clk`` path under its
maximum delay. The decode's own nets have no hold check, as the held address
is a qualified crossing.

Sign-off with --record
----------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 2738256 signed off the four
levels in turn, with the own checks after each, from 02:06 to 03:01 by the
machine's clock, beside the extra DRC run. Closing lines of the release 1.3
run::

    PASS  frozen       13 of 13 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  rtl          7 of 7 items passed, 413 s
    PASS  mutants      3 of 3 items passed, 385 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: bench_kick_slices_per_turn=1024 bench_kick_latency_cycles=15 synth_cells=26030
    die_area_um2=1.4631e+06 core_area_um2=1.3306e+06 cell_area_um2=5.5307e+05
    wire_length_um=1.7258e+06 power_mw=30.424 period_ns=6.944 setup_slack_ns=0.42431
    hold_slack_ns=0.12411 timed_endpoints=23603 exceptions=10
    SIGNOFF PASS ibfb_eco3: 31 passed; not applicable: levels, faults, record

``frozen`` reported 0 changes on ports, base layers, placement, pins, pin
order, outline, clock tree, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2, with cells added, removed, resized and moved all 0 and 14 nets
rerouted. Releases 1.0, 1.1 and 1.2 gave SIGNOFF PASS with 30, 31 and 31
checks in the same run, with the figures that runs/signoff.csv already held.

Every own check at release 1.3 passed but the spare check: floorplan and
chains (41 items), clock figures at slow and fast, power and IR at slow and
fast, views against the layout (354 figures within 20 ps), equivalence of
the routed netlist with the synthesis of the doubly patched RTL, four-state
check, scan shift through the eight chains, datapath sites, the nine mask
runs with ``info_revision`` and ``read_hold`` on the RTL, its synthesis and
the routed netlist (33 runs), the mask layers and the changed endpoints. The
spare check, with the used spares left out, failed on the flop kind alone::

    check_spares: PASS used: 5 spares used: spare_3_3_a21oi_1_0 spare_3_3_inv_2_0
        spare_3_3_inv_2_1 spare_3_3_nand2_1_0 spare_7_0_inv_2_0
    check_spares: FAIL coverage sdfrbp_1: worst 237.72 um at scan_en_tree_0_454 (1640.16, 32.13),
        nearest spare_10_0_sdfrbp_1_0; 978 of 32179 start cells over 150 um (82 spares)
    check_spares: FAIL, 1 of 15 items failed

Every other kind stays within 133.2 um of every start cell with the used
spares left out, as in release 1.2.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
902d3ff, with the locked limits beside it and an empty build folder, from
03:06 to 04:04 by the machine's clock, with CI beside it for its first eight
minutes. It rebuilt release 1.0, the three ECOs and every check::

    SIGNOFF PASS ibfb: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ibfb_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS ibfb_eco2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS ibfb_eco3: 32 passed; not applicable: levels, faults

The two ``SIGNOFF FAIL`` lines earlier in its log are the ``slack,electrical``
runs on the layouts before each repair, which the flow reads and expects to
fail. The release 1.2 and 1.3 DEFs are the same files as in the main build
folder, and the own checks gave the same verdicts: every one passed but the
spare checks of releases 1.2 and 1.3, on the flop kind. ``make handoff``
then found every view of the four releases in place. ``make ci`` passed in a
clean clone of the same commit with an empty HOME: 9 steps in 457 s.

Mask layers
-----------

``make eco3-mask-layers`` compared the release 1.2 and 1.3 GDS files layer by
layer (45 s)::

    Via1.drawing    19/0  metal  11 shapes   0.397 um2  differs
    Metal2.drawing  10/0  metal  37 shapes  26.983 um2  differs
    Via2.drawing    29/0  metal  43 shapes   1.552 um2  differs
    Metal3.drawing  30/0  metal  31 shapes 102.073 um2  differs
    Via3.drawing    49/0  metal  20 shapes   0.722 um2  differs
    Metal4.drawing  50/0  metal  10 shapes  56.284 um2  differs
    mask_layers: PASS 6 layers differ: Metal2.drawing Via1.drawing Via2.drawing
        Metal3.drawing Via3.drawing Metal4.drawing

Metal1, Via4, Metal5, the top metals, every pin and text layer and every base
layer are unchanged. On release 1.1 against 1.2 the same script failed on
five base layers (own checks record).

Extra DRC rules
---------------

``make eco3-drc-extra`` ran the kit's extra rules on the final release 1.3 GDS
in a sign-off run of its own, started with the ``--record`` run, and passed
after 2,716 s::

    PASS  drc          3 of 3 items passed, 2716 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Bench and mutants
-----------------

The bench patch checks each bunch's 32 slices at the port (``kick_valid``
high in exactly those slices for a kicked bunch, low with ``kick_data`` zero
for a masked one), counts the windows of each turn against the kicked
bunches, reads INFO with REVISION at every bring-up, and adds two runs:
``info_revision`` (REVISION and MODES, ignored writes, reads after both
resets and during a run) and ``read_hold`` (PHASE with bit 8 clear and set,
a local access at 0x0F and other addresses, then PHASE, INFO and CONTROL).
Seen failing on bad inputs, each run by ``tools/simulate.sh`` on a copy:

- release 1.1's RTL: every mask run, ``info_revision`` and ``read_hold``
  fail at bring-up with ``INFO reads 0x5, expected 0x105``;
- release 1.3's RTL with ``kick_valid <= kick_next``: all nine mask runs
  fail, as ``kick mismatch at clk edge 3796: seen valid 1 data 0, expected
  valid 0 data 0``;
- the same RTL with a model that keeps release 1.1's valid: all nine fail in
  the port check, as ``masked bunch has kick_valid high in 32 slices``;
- an RTL copy that keeps the decode of 0xF in a flag until the next load and
  ORs it into bit 8: ``read_hold`` fails (``read 0x5ff fits no allowed
  landing edge``). The form of EM-1 itself, the OR on the register's D,
  passes every run, since the port cannot show it (design review, EM-1); the
  equivalence check fails on it.

Sign-off's mutants at ``ibfb_eco3`` caught 28 of 30 (93.3%) and 16 of 20
control mutants (80%). The six survivors are release 1.0's six, under new
numbers, for the reasons in the mutant record; none is new. Coverage is
100% of lines and 99.4% of branches.

Before and after
----------------

From the same run, release 1.2 against release 1.3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup, slow corner
     - +0.424 ns
     - +0.424 ns
   * - hold, fast corner
     - +0.124 ns
     - +0.124 ns
   * - scan shift setup / hold
     - +26.47 / +0.125 ns
     - +26.47 / +0.125 ns
   * - ``clk`` insertion, slow (min / mean / max), flop skew
     - 1.177 / 1.348 / 1.503 ns, 0.136 ns
     - the same
   * - ``reg_clk`` flop skew, slow
     - 0.100 ns
     - 0.100 ns
   * - port skew
     - 0.0610 ns
     - 0.0608 ns
   * - power, slow / typical / fast
     - 25.34 / 30.42 / 37.36 mW
     - 25.34 / 30.42 / 37.36 mW
   * - static drop, slow / typical / fast
     - 0.96 / 1.03 / 1.13 mV
     - 0.96 / 1.03 / 1.13 mV
   * - wire length
     - 1,724,995 um
     - 1,725,755 um
   * - placed cells, cell area
     - 33,327, 553,067 um2
     - the same
   * - unused spares
     - 1,148
     - 1,143

Open
----

- The spare flop kind misses 150 um (pending row ``eco3-check-spares``).
- The layer range of the changed nets is a command of the layout tool alone.
  Under OpenROAD the ECO stops rather than route them without it.
- The cause of release 1.2's tie net split is not known; it did not recur.
- The kit's density rules were not run.
