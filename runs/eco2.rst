Spare-cell ECO (release 1.2)
============================

Release 1.2 is release 1.1's final routed database (``build/eco1/flow/eco1.odb``)
with 82 clusters of spare cells in its free sites, added by
``flow/eco2_spares.tcl``. The script locks every start cell, removes the fill,
creates the clusters at their grid points (Spare cells, IBFB block
specification), ties their inputs, routes the tie nets alone and fills the
layout again. Sign-off judges it at ``ibfb_eco2`` against release 1.1, with
the netlist, placement and clock tree frozen except for ``spare_*``.

What was added
--------------

- 82 clusters of 14 cells: 1,148 cells of 15,621 um2, on a grid of 16 by 5
  points over the full-width rows (pitch 148.65 by 85.43 um) and two points
  in the bank gap.
- 246 tie nets, each from one ``sg13g2_tielo`` to eight spare inputs of its
  own cluster. No spare output is connected.
- 62 clusters lie within 20 um of their grid points (median 5.3 um),
  measured at the centre of the cluster's bounding box. The other 20 stand in
  the dense columns of the MAC and the inverse transform (columns 7 to 12)
  and one west of them, at these distances in um: ``spare_8_0`` 50.5,
  ``spare_9_0`` 32.9, ``spare_10_0`` 52.7, ``spare_11_0`` 41.8,
  ``spare_7_1`` 20.5, ``spare_9_1`` 27.5, ``spare_10_1`` 28.0,
  ``spare_11_1`` 40.7, ``spare_12_1`` 26.9, ``spare_1_2`` 24.6,
  ``spare_7_2`` 28.5, ``spare_8_2`` 20.7, ``spare_7_3`` 39.4,
  ``spare_8_3`` 25.4, ``spare_9_3`` 51.7, ``spare_8_4`` 49.8,
  ``spare_9_4`` 54.1, ``spare_10_4`` 29.5, ``spare_11_4`` 61.4 and
  ``spare_12_4`` 32.5. The ECO log prints every cluster's place.
- No start cell was moved, resized or removed, and no repair was needed.

Failing runs and their fixes
----------------------------

The distances in the first three runs were measured from the DEF by a short
throwaway script, before the project's spare check was written, so they
differ from the check's figures by a few um.

- Plan grid, four rows of 16 and two gap clusters, each cluster laid out in
  three rows at its point and legalized by the detailed placer with the start
  cells locked. The placer scattered clusters in the dense columns (19 more
  than 20 um from their points, up to 73 by 42 um). The worst start cell lay
  226 um from the nearest spare flop and 146.5 um from the nearest NAND2.
- Each cluster row given the nearest free stretch of its width (20.2, 16.8
  and 15.4 um). The datapath rows hold no such stretch, so whole clusters
  moved up to 136 um, and every kind was worse, up to 243 um.
- Each cell given the nearest free stretch on its own, widest first. Every
  logic kind but the flop met 150 um, but the nearest ``buf_4`` lay 149.5 um
  from the worst start cell, half a micron from the limit. A fifth row of
  points (pitch 85.43 um) brought every logic kind but the flop to 133.2 um
  or less.
- The flop kind cannot meet 150 um. No free stretch of 18.24 um lies within
  150 um of the south rows under the inverse transform: for the start cell
  at (1,640.16, 32.13) um the nearest one is 222.8 um away, and the placed
  spares leave it at 237.7 um. This stays open (``signoff/pending``).
- First sign-off of the five-row layout: every check passed but
  ``parasitics`` and ``record``. Sign-off's extraction found tie net
  ``spare_2_0_tie_1`` in two parts, the ``a21oi_1`` and ``buf_4`` inputs cut
  off from the tie. The layout tool's own extraction of the same database
  joined every pin of every net, and an extraction of the written DEF split
  only this one, so the junction was lost between the DEF writer and reader.
  In the net's DEF wiring a Metal3 segment ends on a via that a later path
  starts, which we take to be the joint that the reader missed; this was not
  proved. Fix: each tie now holds eight inputs taken from
  west to east, so that a tie serves neighbours. That cut the tie wiring from
  11,082 to 9,511 um, and sign-off's ``parasitics`` then passed. The cause in
  the DEF is not removed, so a later ECO can meet it again on another net.

Sign-off with --record
----------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 0102627 signed off release
1.0, release 1.1 and release 1.2 in turn, with the own checks after each, in
36 minutes (22:55 to 23:31 by the machine's clock). Closing lines of the
release 1.2 sign-off run::

    PASS  frozen       8 of 8 items passed
            note: netlist: frozen.except allows 1148 changes
            note: clock_tree: frozen.except allows 82 changes
    PASS  goals        10 of 10 items passed
    figures: bench_kick_slices_per_turn=1024 bench_kick_latency_cycles=15 synth_cells=26053
    die_area_um2=1.4631e+06 core_area_um2=1.3306e+06 cell_area_um2=5.5307e+05
    wire_length_um=1.725e+06 power_mw=30.424 period_ns=6.944 setup_slack_ns=0.42431
    hold_slack_ns=0.12411 timed_endpoints=23603 exceptions=10
    SIGNOFF PASS ibfb_eco2: 31 passed; not applicable: levels, faults, record

Releases 1.0 and 1.1 gave SIGNOFF PASS with 30 and 31 checks in the same
run, with the figures that runs/signoff.csv already held. Every own check
passed at each level, except the spare check at release 1.2, which failed on
the flop kind alone::

    check_spares: FAIL coverage sdfrbp_1: worst 237.72 um at scan_en_tree_0_454 (1640.16, 32.13),
        nearest spare_10_0_sdfrbp_1_0; 978 of 32179 start cells over 150 um (82 spares)
    check_spares: PASS coverage mux2_1: worst 133.20 um at hold11218 (1225.44, 447.93) ...
    check_spares: FAIL, 1 of 14 items failed

The release 1.2 own checks that passed: floorplan and chains (41 items, the
82 spare flops on no chain with their pins tied), clock figures, power and IR
at slow and fast, views against the layout (354 figures, worst 1.7 ps),
equivalence of the routed netlist with the patched RTL, four-state check,
scan shift through the eight chains, datapath sites and the nine mask runs
on the routed netlist.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
c27da76, with the locked limits beside it and an empty build folder, from
23:33 to 00:10 by the machine's clock, with CI beside it for its first seven
minutes. It rebuilt release 1.0, both ECOs and every check::

    SIGNOFF PASS ibfb: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ibfb_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS ibfb_eco2: 32 passed; not applicable: levels, faults

The figures equal those of the ``--record`` run, and the release 1.2 DEF is
the same file; its GDS differs only in the time stamps of its records. Every
own check passed at every level except the spare check, which failed on the
flop kind as before. ``make ci`` passed in a clean clone of the same commit
with an empty HOME (7 steps in 427 s), and again on commit a2397bb (347 s).

Extra DRC rules
---------------

``make eco2-drc-extra`` ran the kit's extra rules on the release 1.2 GDS of
the same layout (the file of 22:41, which the ``--record`` run used as it
stood) in a sign-off run of its own, beside the other runs. It passed after
2,910 s::

    PASS  drc          3 of 3 items passed, 2910 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

All 862 rules ran, with no marker. This holds release 1.1's layout too, which
release 1.2 contains unchanged but for the fill and the moved wires.

Before and after
----------------

From the same run, release 1.1 against release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup, slow corner
     - +0.428 ns
     - +0.424 ns
   * - hold, fast and slow corners
     - +0.124 / +0.312 ns
     - +0.124 / +0.312 ns
   * - scan shift, setup and hold
     - +26.48 / +0.126 ns
     - +26.47 / +0.125 ns
   * - cells placed
     - 32,179
     - 33,327 (1,148 added, 0 moved, resized or removed)
   * - nets routed or moved
     - 
     - 246 tie nets routed, 259 nets of release 1.1 moved (``nets_rerouted`` 505)
   * - cell area, final utilization
     - 537,445 um2, 59.0%
     - 553,067 um2, 60.2%
   * - power, slow / typical / fast
     - 25.33 / 30.42 / 37.35 mW
     - 25.34 / 30.42 / 37.36 mW
   * - static drop, slow / typical / fast
     - 1.01 / 1.09 / 1.16 mV
     - 0.96 / 1.03 / 1.13 mV
   * - ``clk`` insertion at slow, min / mean / max
     - 1.176 / 1.347 / 1.502 ns
     - 1.177 / 1.348 / 1.503 ns
   * - flop skew, ``clk`` and ``reg_clk``, slow
     - 0.136 / 0.100 ns
     - 0.136 / 0.100 ns
   * - port skew
     - 0.061 ns
     - 0.061 ns
   * - views against flat timing, worst
     - 1.7 ps
     - 1.7 ps
   * - coverage, lines and branches
     - 100% / 99.4%
     - 100% / 99.4%
   * - mutants caught, all and control
     - 93.3%, 80%
     - 93.3%, 80%

- Setup lost 3.5 ps on the same path (``u_forward.input_slice[1]`` to
  ``u_forward.gen_mode[1].product_imag[22]``). Its launch clock arrives
  4.1 ps later: the net of ``clkbuf_5_16__f_clk`` gained 1.5 fF beside new
  tie wires, and the root net 0.6 fF. Of the 259 nets whose wires the router
  moved, 12 are clock leaves, the rest data nets. Clock skew and insertion
  moved by at most 1 ps.
- The static drop fell by 0.03 to 0.06 mV at every corner. The power grid in
  the DEF is the same to the letter, and power rose by 0.01 mW. The worst
  VDD node is the same fill cell at (1,757.76, 336.42) um in both layouts,
  with 1.086 mV against 0.992 mV at the typical corner. We take the change
  to come from the 1,148 new instances, whose pins add nodes to the Metal1
  rails of the drop analysis, but this was not proved.

Open
----

- The spare flop is 237.7 um from the farthest start cell, over the 150 um
  limit, and 978 start cells lie beyond 150 um of a spare flop, all in the
  south rows under the inverse transform. ``make eco2-check-spares`` fails on
  this item alone.
- The spare check holds the distance to the nearest spare of each kind, not
  the spread of a cluster. A cell moved 300 um within the field still
  passed, because neighbouring clusters cover its area.
- The spare report times each ``buf_4`` route from the hand-off parasitics,
  with the changed nets estimated from placement, and names the nearest net
  above at which the route keeps the flop skew within 0.15 ns. Routes longer
  than about 150 um fit only by their estimated wire delay, and their slew is
  not checked. On ``reg_clk`` no net keeps the skew for the 13 clusters
  east of x = 2,000 um at the slow corner and 24 east of x = 1,700 um at the
  fast one. Sixteen of the report's choices were timed alone and matched,
  and one ``none`` was confirmed by timing all 87 candidates.
- The router moved the wires of 259 nets of release 1.1 besides routing the
  246 tie nets (sign-off's ``nets_rerouted`` is 505). Timing, slew and hold
  were judged again on sign-off's parasitics and passed.
- The duplicate finder pairs the shared ECO procedures with the lines of
  the release 1.0 and 1.1 ECO scripts that they repeat, which stay unchanged
  so that those databases rebuild as released, and the spare report's input
  checks with those of the clock-figure script.
- The density rules of the kit were not run.
