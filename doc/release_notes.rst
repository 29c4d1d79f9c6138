IBFB release notes
==================

``ibfb`` is the intra-bunch mode feedback block of the transverse damper ASIC,
laid out flat on IHP SG13G2. Releases 1.0 to 1.3 are the five-mode block and
three ECOs, each on the routed database of the release before it. Release
2.0 is a four-mode derivative, release 3.0 a 160 MHz speed grade and
release 4.0 a power-recovery level at 144 MHz, each laid out from scratch.
Releases 1.4, 2.1, 3.1 and 4.1, the current ones, are metal revisions of
releases 1.3, 2.0, 3.0 and 4.0. Every ``make signoff`` rebuilds and signs
off releases 1.0 to 1.4 and the three current levels laid out from
scratch. Every figure below
names the run and the commit that gave it. Timing is at the slow corner
(1.08 V, 125 C) and the fast corner with extracted parasitics and 5% OCV.
Power and IR drop are given at slow, typical and fast.

Releases 1.4, 2.1, 3.1 and 4.1
------------------------------

Each current release is rewired in metal and vias below Metal5, on the
routed database of the release it revises, for one fault and INFO's
metal revision. No cell is added, moved, resized or removed, and the base
layers, the grid and the pins stay as released. The clock tree stays as
released too, except at release 4.1, where two spare buffers each drive a
gated ``reg_clk`` tree that was over the clock-path transition.

.. list-table::
   :header-rows: 1

   * - Release
     - Level
     - Revises
     - INFO
     - Nets changed
     - Spares used
   * - 1.4
     - ``ibfb_eco4``
     - 1.3 (``build/eco3/flow/eco3.odb``)
     - 0x205
     - 5
     - none (release 1.3's decode moved from bit 8 to bit 9)
   * - 2.1
     - ``ibfb_m4``
     - 2.0 (``build/m4/flow/eco.odb``)
     - 0x104
     - 9
     - an a21oi and an inverter of one cluster
   * - 3.1
     - ``ibfb_f160``
     - 3.0 (``build/f160/flow/eco.odb``)
     - 0x115
     - 10
     - an a21oi and an inverter of one cluster
   * - 4.1
     - ``ibfb_lp``
     - 4.0 (``build/lp/flow/eco.odb``)
     - 0x125
     - 15
     - an a21oi and an inverter of one cluster, and the buffers of two
       more on clock nets

What is new:

- The port's copy of the core reset. Up to releases 1.3, 2.0, 3.0 and 4.0
  the copy asserted the moment ``rst_n`` fell, and that edge reached the D
  inputs of ``reg_ack``, ``capture`` and the 24 flops of the read word,
  each by a path of its own (1.0 to 4.8 ns at the slow corner). A reset a
  little before the ``reg_clk`` edge that acknowledges a read could leave
  the flops with different decisions: ``reg_ack`` high with a partly loaded
  ``reg_rdata``, held until ``reg_req`` falls and never repeated, or an
  unknown ``reg_ack`` at its pin. Now the copy's second stage is cleared by
  the port's own reset and samples the first, so the copy asserts at the
  first ``reg_clk`` edge after ``rst_n`` falls, and every port register
  takes one decision from it. At that edge the port can still acknowledge
  an access that the core finished before ``rst_n`` fell (IBFB interface,
  "Outcomes where requests meet"). In the netlist this is one reset pin,
  moved by ``flow/metal.tcl`` to the nearest free leaf of the port reset's
  tree (10 to 74 um away).
- INFO's REVISION steps: 2 at release 1.4, 1 at releases 2.1, 3.1 and 4.1.
- The bench (``eco/reset_copy/bench.patch``) allows an acknowledge at the
  copy's edge only for an access finished before ``rst_n`` fell and checks
  its read value, and gains a PHASE read sweep and a GAIN sweep across
  ``rst_n``.
- A reset window run of each routed netlist with its layout's delays and
  the cells' timing checks (``make <level>-reset-window``): ``rst_n`` falls
  at 1,686 offsets around the acknowledging edge of an INFO read. It fails
  at releases 1.3, 2.0, 3.0 and 4.0 (``make reset-window-before``) and
  passes at the four current releases.
- The hand-off SDCs of every release load on their own (Integration notes,
  "Port timing").
- Clock pins: the clock figures hold every pin on a clock path to the
  constraints' 0.15 ns clock-path transition at the slow and fast corners,
  which sign-off checks on register clock pins at the typical corner only.
  Release 4.0 has three pins over it at the slow corner (0.1565 ns worst,
  ``clkbuf_2_0__f__00194_/A``, two gated trees of the shadow coefficient
  entries). Release 4.1's metal stage drives each of those two trees through
  a spare ``buf_4``, and its worst clock pin reads 0.1481 ns; releases 1.4,
  2.1 and 3.1 read 0.1470, 0.1428 and 0.1394 ns without a change.

Sign-off: ``signoff run --record`` of each level on commit 62050c1 gave
SIGNOFF PASS at ``ibfb_eco4``, ``ibfb_m4`` and ``ibfb_f160`` with 31 checks
each, and wrote their figures into ``runs/signoff.csv``; release 4.1's
present layout was recorded so on commit 18163bc, also with 31 checks.
Every figure equals that of the release revised but release 4.1's hold:
setup +0.424, +0.312, +0.250 and +0.675 ns, hold +0.124, +0.120, +0.106
and +0.099 ns (release 4.0: +0.101 ns; the scan path into entry 7, whose
clock now comes later), power on the workload at typical 30.424, 24.483,
34.241 and 25.900 mW, static drop 1.03, 1.40, 6.07 and 4.88 mV, port skew
0.061, 0.053, 0.049 and 0.040 ns, for releases 1.4, 2.1, 3.1 and 4.1.
``frozen`` found the base layers, placement, pins, outline, clock tree and
grid layers unchanged, but for the two spare buffers and the two tree
buffers they drive at release 4.1, which ``signoff/ibfb_lp.toml`` lists,
and ``goals`` no cell added, moved, resized or removed. The rows of the
three levels laid out from scratch changed only in the cell count of their
reference synthesis, six fewer excepted endpoints (the copy's second stage
left the core reset's paths) and 0.02% more wire.

Caveats of these releases:

- The copy's second stage is the only register that samples the reset's
  assertion, and its output feeds the port's logic directly: it settles
  within the slack of its worst path, about 14 ns of the 20 ns ``reg_clk``
  period at the slow corner (release 1.4's metal stage estimate).
- The spare flop of release 1.4 reaches 237.7 um against 150 um, as at
  releases 1.2 and 1.3 (``eco4-check-spares``, ``signoff/pending``).
- The zero-delay bench keeps every ``rst_n`` edge away from ``reg_clk``
  edges, so the copy always takes the reset at the next edge there. The
  reset window run covers the edge itself, on INFO reads only, with the
  timing checks off the synchronizers' first stages, the copy's second
  stage, ``reset_delay[0]`` and every flop's scan-data pin (which the cell
  models check while ``scan_en`` holds it unselected).
- The bench's check of a finished access allows one ``clk`` edge of slack,
  because release 4.1's model lands a PHASE write one edge after the core
  acknowledge.
- Release 4.1's ``reg_clk`` flop skew is 0.144 ns at the slow corner
  against the 0.15 ns limit (0.084 ns at release 4.0), from the two
  rebuffered trees.
- ``flow/metal.tcl`` walks the logic below a set of registers twice in the
  same way (address products and ``access_start``), and
  ``flow/metal_edit.tcl`` repeats procedures of release 1.3's frozen
  script; ``scripts/write_sdf.tcl`` repeats the corner-loading preamble of
  the clock-figure script. ``flow/metal_edit.tcl`` reads a net's wire twice
  in the same way (``wire_items`` for comparison, ``wire_shapes`` for
  rewriting), and ``flow/picture_nets.py`` repeats the drawing and legend
  code of ``flow/picture.py``.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit 93f77a9 with the locked limits beside it and an empty
build folder, gave SIGNOFF PASS at all eight levels in 117 minutes:
``ibfb`` (31 checks), ``ibfb_eco1`` to ``ibfb_eco4``, ``ibfb_m4``,
``ibfb_f160`` and ``ibfb_lp`` (32 each), with ``record`` finding the
figures of the record runs. Released DEFs kept their checksums (486529ea,
7ea6fdba, ca8e2f2a, e3923a9d), and so did eco4.def 7ae51a13 (1.4) and
metal.def 5e098297 (2.1) and cfc14231 (3.1), as in the release run of
commit f5215f9; release 4.1's metal.def is c5cf14ab, equal to its record
run's layout. The kit's extra DRC rules passed on the GDS of releases 2.1,
3.1 and 4.1 (3,032 s, 3,990 s and 3,987 s). Every own check passed, the
clock figures with the clock pin transitions, the reset window runs and
the hand-off SDC checks among them, except the spare checks of releases
1.2 to 1.4 on the flop kind, which ``signoff/pending`` lists, so ``make
signoff`` ended with exit 2 as before. Release 4.1 is commit 93f77a9, and
releases 1.4, 2.1 and 3.1 are commit f5215f9, whose layouts 93f77a9
rebuilds unchanged; later commits change documents and run records only.

The layout, bench and timing runs are in the run records, "Metal revisions
of the current releases (1.4, 2.1, 3.1 and 4.1)" and "Clock pin transitions
of release 4.1".

Release 4.0
-----------

Release 4.0 is ``ibfb_lp``, release 1.3's function at five modes and
144 MHz with 28 more clock gates on the register words that hold their
value in most cycles, on base layers of its own. REVISION is 0 and INFO
bits 7:4 carry the base-layer set, 2 at the level, so INFO reads 0x025. Its
RTL, bench and model are release 3.0's patch stack with the level's own
patches (``lp/``), built in ``build/lp``. It is synthesized at 6.944 ns
(25,963 cells in sign-off's count) and laid out from scratch on an outline
solved by release 1.0's rule at its RTL freeze, die 2,464.32 x 616.14 um,
release 3.0's outline. Every target is release 1.0's, with the workload
power at the typical corner at most 27.3 mW (10% below release 1.3's
30.424 mW) and the outline as a goal (1,518,216 to 1,518,516 um2).

What is new:

- Clock gates (``lp/rtl.patch``): each bank's address, write-data and
  read-data words (a read flag a bank), the forward twiddles and products
  of each mode with a gated 12-bit copy of the slice that holds the
  multipliers in the gap, the active mask into the active set's gate,
  PHASE, the port's read word, the sequencer's PHASE copy and the kick
  gain. Every gate takes ``scan_en`` as its test enable. One-bit flags,
  the input register, the product slice and the macros' clocks stay on the
  free clock.
- Four framing runs in the level's bench (``reframe_phase0``,
  ``relock_missing``, ``first_lock``, ``phase_landing``), and the
  tracker's PHASE landing bound one ``clk`` edge after the acknowledge.
- Layout settings of the level's own: release 3.0's rail via stacks of one
  column, a placement density of 0.60, release 3.0's spare grid with the
  flop of cluster 10_0 moved beside the kick port buffers, and release
  2.0's bounded clock tree with release 1.0's bank clocking.

Power at the typical corner, sign-off's ``power`` on the bench's workload
run (mW):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.3
     - Release 4.0
   * - groups of the fixes (flops and logic)
     - 8.539
     - 5.088
   * - clock buffers and gates
     - 4.024
     - 3.171
   * - other groups
     - 17.861
     - 17.641
   * - total
     - 30.424
     - 25.900

The macro share (3.292 mW at the level, 3.305 mW at release 1.3) rests on
sign-off's weighting of the SRAM's enables as independent, which counts
reads at 0.160 and writes at 0.0035 of the ``clk`` edges where the banks'
schedule has 0.146 and 0.021. By the schedule and the kit's Liberty the
five banks take 3.41 mW. Both releases are read by the same rule, so the
saving of 4.524 mW (14.9%) stands. The placement estimate reads the
routed level 0.511 mW above sign-off (release 1.3: 0.506 mW).

The figures below come from ``make signoff SIGNOFF_FLAGS=--record`` on
commit 17ee388, which signed off all seven levels in one run (90 minutes):
SIGNOFF PASS at ``ibfb_lp`` with 30 checks passed, and at ``ibfb`` (30),
``ibfb_eco1``, ``ibfb_eco2``, ``ibfb_eco3`` (31 each), ``ibfb_m4`` and
``ibfb_f160`` (30 each) with their DEFs unchanged. ``record`` wrote the
level's 15 figures into ``runs/signoff.csv``. The spare checks of releases
1.2 and 1.3 failed on the flop kind alone, as ``signoff/pending`` lists,
so ``make signoff`` ended with exit 2. An earlier record run, with the
level's sign-off beside the grade's rather than after it, ran out of
memory and lost the grade's run, so the two now share one background job.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit d26573c with the locked limits beside it and an empty
build folder, gave SIGNOFF PASS at ``ibfb`` (31), ``ibfb_eco1``,
``ibfb_eco2``, ``ibfb_eco3`` (32 each), ``ibfb_m4``, ``ibfb_f160`` and
``ibfb_lp`` (31 each) in 106 minutes, with ``record`` finding the level's
figures equal to the ``--record`` run's and the same seven DEF checksums
(the level's ``eco.def`` ``468b9bf6c2960177dc7a308275e11e70``). The extra
DRC rules passed there on the GDS of releases 2.0, 3.0 and 4.0 (3,852 s,
5,706 s and 5,903 s), and ``make handoff`` then built every release's
views. Release 4.0 is commit d26573c; later commits change documents and
run records only.


- The own checks as at release 3.0 passed on its layout: floorplan and
  chains (46 items, placed and routed), clock insertion and skew, power and
  IR at slow and fast, the Liberty views against the layout (354 figures
  within 20 ps), equivalence of the routed netlist with the level's RTL,
  the four-state check on RTL, synthesis and routed netlist, scan shift
  through all eight chains, datapath and bank-register sites, the 27 bench
  runs on the RTL, its synthesis and the routed netlist at 6.944 ns, the
  spare check at 150 um for every kind (placed and routed), and the
  seen-failing runs of the bench (17) and of the site and floorplan checks
  (4).
- The kit's extra DRC rules ran on its GDS beside the other sign-off runs
  and passed with no marker in 5,016 s (releases 2.0 and 3.0 in 3,588 s and
  4,717 s beside them).
- ``make lp-handoff`` writes GDS, LEF, Liberty at both corners (each in a
  session of its own, from the functional SDC at 6.944 ns), netlist, SPEF
  at both corners, the SDC of each mode and the pin order into
  ``build/lp/handoff``.
- CI has seventeen steps with the level's lock, design, bench, early check
  and 27 bench runs. They passed in a clean clone of commit 31a494b with an
  empty HOME in 750 s.

The layout runs are in the level's layout record, and the breakdown,
estimate, RTL freeze and placement in its earlier records.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Figure
     - From
   * - Core clock, setup at slow
     - 6.944 ns, 0.21 ns uncertainty
     - WNS +0.675 ns (``u_inverse.gen_mode[4]`` twiddle to product); SRAM reads +0.899 ns or more, gate enables +1.200 ns or more
     - sign-off ``slack``; slack by unit and gate enables on sign-off's extraction
   * - Register-port clock, setup at slow
     - 20 ns, 0.6 ns uncertainty
     - met
     - sign-off ``slack``
   * - Hold at every corner
     - 0.05 ns uncertainty
     - +0.101 ns (fast, ``slice_data[10]`` to the input register), +0.193 ns (typical), +0.337 ns (slow); gate enables +0.276 ns or more at fast
     - sign-off ``slack``
   * - Scan shift at 25 MHz
     - 40 ns
     - setup +27.443 ns, hold +0.101 ns
     - sign-off ``slack``
   * - Full scan and clock gating
     - 8 chains
     - 8 chains of 527 to 534 flops, each shifted through, spare flops on none; 87 gates, each open while ``scan_en`` is high
     - scan shift simulation, floorplan check
   * - Port budgets
     - 2.8 ns slices and kicks, 3.5 ns marker, 10 ns register port
     - met, port skew 0.040 ns (``clk``, slow) and 0.039 ns (``reg_clk``)
     - sign-off ``sdc``, ``clocks``, ``slack``
   * - Slew and fanout
     - 0.595 ns data, 0.15 ns clock paths, fanout 8
     - data slew and fanout met, worst data slew 0.523 ns at slow; clock pins 70.5 ps at typical, but three over 0.15 ns at slow, worst ``clkbuf_2_0__f__00194_/A`` 0.1565 ns (0.1559 ns on sign-off's parasitics), which release 4.1 mends
     - sign-off ``electrical``, ``clocks``; clock figures
   * - Clock skew
     - 0.15 ns among the flops of a clock
     - 0.129 ns (``clk``, slow), 0.060 ns (fast), ``reg_clk`` 0.084 ns and 0.039 ns; banks 0.002 to 0.050 ns ahead of the mean flop at slow
     - clock figures
   * - Outline and starting utilization
     - 4:1, 54%, die area 1,518,216 to 1,518,516 um2
     - die 2,464.32 x 616.14 um (1,518,366 um2), 53.8% after the site step with the spares, 58.4% final
     - sign-off ``goals``, ``placement``, floorplan check
   * - Pin edges and buses
     - slices and clock north, kicks south, the rest west
     - as required, buses in bit order at 4.80 um centred on the bank gap
     - floorplan check
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free
     - signals Metal2 to Metal5, grid Metal1, Metal5 and TopMetal1
     - sign-off ``routing``, ``grid``
   * - Static IR drop per rail
     - 3% (32.4, 36, 39.6 mV)
     - VDD 4.60, 4.88, 5.38 mV and VSS 4.39, 4.65, 5.12 mV at slow, typical and fast (0.39 to 0.43%)
     - sign-off ``ir`` at each corner
   * - Latency
     - 16 cycles
     - 15 cycles
     - bench ``kick_latency_cycles``
   * - Throughput
     - one kick slice a cycle in each window
     - 1,024 kick slices a turn
     - bench ``kick_slices_per_turn``
   * - Registers on their sites
     - 5 um, bit order
     - 2,150 registers (338 at the bank pins), largest distance 0.00 um
     - site check
   * - DRC and LVS
     - no marker
     - 0 markers (main rules; extra rules in 5,016 s), LVS clean
     - sign-off ``drc``, ``lvs``, extra DRC rules
   * - Size
     - 62,000 cells planned, at most 93,000
     - 25,260 logic cells, 34,255 placed (1,470 spares), 25,963 synthesized
     - sign-off ``size``, ``placement``
   * - Power on the workload
     - 27.3 mW at typical
     - 21.70 mW slow, 25.90 mW typical, 31.79 mW fast
     - sign-off ``power`` at each corner
   * - Spares of each kind within 150 um of every start cell
     - 150 um for every kind
     - flop 142.38 um, every other kind 112.62 um or less
     - spare check

Release 4.0 has no row in ``signoff/pending``. Open or not run:

- The power figures are zero-delay, so glitch power is not in them, and
  the macro share follows sign-off's weighting of the SRAM's enables.
- The twiddle gates' trees take more than release 1.3's leaves of the same
  registers (0.034 to 0.043 mW against 0.026 to 0.031 mW). No gate was
  moved, since a gate's own cell with its output wire takes at most 5.5 uW.
- The six mutant survivors are release 3.0's, read again on the level's
  RTL; 10, 100 and 92 are equivalent at the ports and would cost about 3.1,
  3.2 and 0.013 mW of bank power.
- 480 of the level's 4,233 registers' next states rest on 64 random runs
  of 20,000 cycles in sign-off's ``rtl`` check; the routed netlist is
  proved equal to the RTL by the project's equivalence check.
- The east end under bank 4 holds only spares and the bank's own registers
  (M-5).
- The kit's density rules were not run.

Release 3.0
-----------

Release 3.0 is ``ibfb_f160``, release 1.3's function at five modes with
``clk`` at 6.25 ns (160 MHz), on base layers of its own. REVISION is 0 and
INFO bits 7:4 carry the base-layer set, 1 at the grade, so INFO reads 0x015.
Its RTL, bench and model are release 1.0's with the patches of releases 1.1
and 1.3, release 2.0's bench patch and its own (``f160/``), built in
``build/f160``. It is synthesized at 6.25 ns (26,492 cells in sign-off's
count) and laid out from scratch on an outline solved by release 1.0's rule
at its RTL freeze, die 2,464.32 x 616.14 um, with the spare clusters placed
before global placement as at release 2.0. Every target but the ``clk``
period and the outline is release 1.0's; the outline is a goal in the
grade's locked limits (1,518,216 to 1,518,516 um2).

What is new in the layout, each a setting of the grade that the released
levels leave empty or 0:

- Bank-register rows: each bank's 74 pin registers (42 at bank 0) stand in
  the four rows under it, read data under ``A_DOUT`` in bit order.
- Bank clocks: one clock buffer for each bank drives its pin registers, and
  the macro hangs on the bank's own tree one buffer above the registers, so
  that the two share their clock path down to there and the macro leads by
  about 0.16 ns.
- Rail via stacks of one column of cuts, which cleared global route of
  overflow at the strap columns.
- A timing ECO that sizes paths up to 0.1 ns on sign-off's parasitics.

The figures below come from ``make signoff SIGNOFF_FLAGS=--record`` on
commit b73822b, which signed off all six levels in one run (88 minutes):
SIGNOFF PASS at ``ibfb_f160`` with 30 checks passed, and at ``ibfb`` (30),
``ibfb_eco1``, ``ibfb_eco2``, ``ibfb_eco3`` (31 each) and ``ibfb_m4`` (30)
with their DEFs unchanged. The spare checks of releases 1.2 and 1.3 failed
on the flop kind alone, as ``signoff/pending`` lists.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout
of commit dabf199 with the locked limits beside it and an empty build
folder, gave SIGNOFF PASS at ``ibfb`` (31), ``ibfb_eco1``, ``ibfb_eco2``,
``ibfb_eco3`` (32 each), ``ibfb_m4`` (31) and ``ibfb_f160`` (31) in 80
minutes, with the same six DEF checksums (the grade's ``eco.def``
``30ae5d0de4b540c69e882499bc5cfa58``) and the same figures. The extra DRC
rules passed there on the GDS of releases 2.0 and 3.0 (2,591 s and
3,681 s), and ``make handoff`` then built every release's views. Release
3.0 is commit dabf199, which differs from b73822b only in where the layout
tool's option for the bank buffers is read, and later commits change
documents and run records only.

- The own checks as at release 2.0 passed on its layout: floorplan and
  chains (46 items, on the placed and the routed layout), clock insertion
  and skew, power and IR at slow and fast, the Liberty views against the
  layout (354 figures within 20 ps), equivalence of the routed netlist with
  the grade's RTL, the four-state check on RTL, synthesis and routed
  netlist, scan shift through all eight chains, datapath and bank-register
  sites, the 23 bench runs on the RTL, its synthesis and the routed netlist
  at 6.250 ns, the spare check at 150 um for every kind, and the seen-failing
  runs of the bench (13) and of the site and floorplan checks (4).
- The kit's extra DRC rules ran on its GDS beside the other sign-off runs
  and passed with no marker in 4,195 s (release 2.0's in 3,176 s beside
  them).
- ``make f160-handoff`` writes GDS, LEF, Liberty at both corners (each in a
  session of its own, from the functional SDC at 6.25 ns), netlist, SPEF at
  both corners, the SDC of each mode and the pin order into
  ``build/f160/handoff``.
- CI adds the grade's lock, design and bench and the early check on its
  synthesized netlist. The 14 steps passed in a clean clone of commit
  dabf199 with an empty HOME in 654 s.

The layout runs are in the grade's layout record, the bench at 6.25 ns in
its bench record, and the trial, outline and placement in the 160 MHz trial
and bank-register records.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Figure
     - From
   * - Core clock, setup at slow
     - 6.25 ns, 0.21 ns uncertainty
     - WNS +0.250 ns (``u_sequencer.phase_copy[1]`` to a forward twiddle register); SRAM reads +0.398 to +0.406 ns
     - sign-off ``slack``
   * - Register-port clock, setup at slow
     - 20 ns, 0.6 ns uncertainty
     - met
     - sign-off ``slack``
   * - Hold at every corner
     - 0.05 ns uncertainty
     - +0.106 ns (fast, bank 0's write register to its macro), +0.182 ns (typical), +0.308 ns (slow)
     - sign-off ``slack``
   * - Scan shift at 25 MHz
     - 40 ns
     - setup +27.422 ns, hold +0.112 ns
     - sign-off ``slack``
   * - Full scan and clock gating
     - 8 chains
     - 8 chains of 524 to 534 flops, each shifted through, spare flops on none
     - scan shift simulation
   * - Port budgets
     - 2.8 ns slices and kicks, 3.5 ns marker, 10 ns register port
     - met, port skew 0.040 ns (``clk``, slow) and 0.049 ns (``reg_clk``)
     - sign-off ``sdc``, ``clocks``, ``slack``
   * - Slew and fanout
     - 0.595 ns data, 0.15 ns clock paths, fanout 8
     - met, worst data slew 0.511 ns at slow, clock slew 63.6 ps at typical
     - sign-off ``electrical``, ``clocks``
   * - Clock skew
     - 0.15 ns among the flops of a clock
     - 0.099 ns (``clk``, slow), 0.045 ns (fast), ``reg_clk`` 0.094 ns and 0.048 ns; banks 0.130 to 0.179 ns ahead of the mean flop at slow
     - clock figures
   * - Outline and starting utilization
     - 4:1, 54%, die area 1,518,216 to 1,518,516 um2
     - die 2,464.32 x 616.14 um (1,518,366 um2), 54.1% after the site step with the spares, 58.6% final
     - sign-off ``goals``, ``placement``, floorplan check
   * - Pin edges and buses
     - slices and clock north, kicks south, the rest west
     - as required, buses in bit order at 4.80 um centred on the bank gap
     - floorplan check
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free
     - signals Metal2 to Metal5, grid Metal1, Metal5 and TopMetal1
     - sign-off ``routing``, ``grid``
   * - Static IR drop per rail
     - 3% (32.4, 36, 39.6 mV)
     - VDD 5.66, 6.00, 6.64 mV and VSS 5.70, 6.07, 6.72 mV at slow, typical and fast (0.50 to 0.53%)
     - sign-off ``ir`` at each corner
   * - Latency
     - 16 cycles
     - 15 cycles
     - bench ``kick_latency_cycles``
   * - Throughput
     - one kick slice a cycle in each window
     - 1,024 kick slices a turn
     - bench ``kick_slices_per_turn``
   * - Registers on their sites
     - 5 um, bit order
     - 2,138 registers (338 at the bank pins), largest distance 0.00 um
     - site check
   * - DRC and LVS
     - no marker
     - 0 markers (main rules; extra rules in 4,195 s), LVS clean
     - sign-off ``drc``, ``lvs``, extra DRC rules
   * - Size
     - 70,000 cells planned, at most 105,000
     - 25,885 logic cells, 34,796 placed (1,470 spares), 26,492 synthesized
     - sign-off ``size``, ``placement``
   * - Power on the workload
     -
     - 28.51 mW slow, 34.24 mW typical, 42.03 mW fast
     - sign-off ``power``
   * - Spares of each kind within 150 um of every start cell
     - 150 um for every kind
     - flop 129.00 um, every other kind 115.20 um or less
     - spare check

Release 3.0 has no row in ``signoff/pending``. Open or not run:

- The rail via stacks of one column raised the block's own static drop to
  6 to 7 mV (0.5%), against about 1 mV at the earlier releases.
- 492 of the grade's 4,216 registers' next states rest on 64 random runs of
  20,000 cycles in sign-off's ``rtl`` check (all 48 outputs and 770 macro
  inputs proved); the routed netlist is proved equal to the RTL by the
  project's equivalence check.
- The bench's six mutant survivors are release 1.0's, read again at five
  modes and 6.25 ns.
- The east end under bank 4 holds only spares and the bank's own registers
  (K-4).
- The kit's density rules were not run.

Release 2.0
-----------

Release 2.0 is ``ibfb_m4``, release 1.3's function at MODES = 4 with
REVISION 0, so INFO reads 0x004. Its RTL, bench and model are release 1.0's
with the patches of releases 1.1 and 1.3 and then its own, built in a folder
of their own. It is synthesized and laid out from scratch on an outline of
its own, die 2,222.40 x 555.66 um, and the spare cells are placed in the flow
before global placement instead of by an ECO.

The figures below come from ``make signoff SIGNOFF_FLAGS=--record`` on
commit 82b4504, which signed off all five levels in one run (67 minutes):
SIGNOFF PASS at ``ibfb_m4`` with 30 checks passed, and at ``ibfb`` (30),
``ibfb_eco1``, ``ibfb_eco2`` and ``ibfb_eco3`` (31 each) with their DEFs
unchanged.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout
of commit 0e1cf7d with the locked limits beside it and an empty build folder,
gave SIGNOFF PASS at ``ibfb`` (31), ``ibfb_eco1``, ``ibfb_eco2``,
``ibfb_eco3`` (32 each) and ``ibfb_m4`` (31) in 72 minutes, with the same
five DEF checksums and the same figures. ``make handoff`` built the views of
every release there. Later commits change documents and run records only.

- The own checks as at release 1.0 passed on its layout: floorplan and
  chains, clock insertion and skew, power and IR at slow and fast, the
  Liberty views against the layout (354 figures within 20 ps), equivalence,
  the four-state check, scan shift, datapath sites, the 23 bench runs on the
  RTL, its synthesis and the routed netlist, and the spare check at 150 um
  for every kind, the flop included.
- The kit's extra DRC rules ran on its GDS in a target of their own, started
  once the GDS existed, and passed with no marker in 2,309 s (2,326 s in the release run).
- ``make m4-handoff`` writes its views into ``build/m4/handoff``.
- CI adds the derivative's lock, design and bench, the early check on its
  synthesized netlist and its strict flow through the scan stitch. The 12
  steps passed in a clean clone of commit 0e1cf7d with an empty HOME in
  550 s.

The layout runs, the clock-skew fix and the sign-off lines are in the
derivative's run record, and the bench at four modes in its own record.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Figure
     - From
   * - Core clock, setup at slow (1.08 V, 125 C, 5% OCV)
     - 6.944 ns, 0.21 ns uncertainty
     - WNS +0.312 ns (an SRAM read path of bank 0)
     - sign-off ``slack``
   * - Register-port clock, setup at slow
     - 20 ns, 0.6 ns uncertainty
     - met, worst setup over both clocks +0.312 ns
     - sign-off ``slack``
   * - Hold at every corner
     - 0.05 ns uncertainty
     - +0.120 ns (fast), +0.327 ns (slow)
     - sign-off ``slack``
   * - Scan shift at 25 MHz
     - 40 ns
     - setup +26.906 ns, hold +0.132 ns
     - sign-off ``slack``
   * - Full scan and clock gating
     - 8 chains
     - 8 chains of 425 to 438 flops, each shifted through, spare flops on none
     - scan shift simulation
   * - Port budgets
     - 2.8 ns slices and kicks, 3.5 ns marker, 10 ns register port
     - met, port skew 0.053 ns (``clk``, slow) and 0.018 ns (``reg_clk``)
     - sign-off ``sdc``, ``clocks``, ``slack``
   * - Slew and fanout
     - 0.595 ns data, 0.15 ns clock paths, fanout 8
     - met, worst data slew 0.574 ns at slow
     - sign-off ``electrical``
   * - Clock skew
     - 0.15 ns among the flops of a clock
     - 0.132 ns (``clk``, slow), 0.057 ns (fast), ``reg_clk`` 0.064 ns
     - clock figures
   * - Outline and starting utilization
     - 4:1, 54%, die 2,222.40 x 555.66 um
     - die 2,222.40 x 555.66 um (1,234,899 um2), 54.2% after the site step with the spares, 59.1% final
     - sign-off ``goals``, ``placement``, floorplan check
   * - Pin edges and buses
     - slices and clock north, kicks south, the rest west
     - as required, buses in bit order at 4.80 um centred on the bank gap
     - floorplan check
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free
     - signals Metal2 to Metal5, grid Metal1, Metal5 and TopMetal1
     - sign-off ``routing``, ``grid``
   * - Static IR drop per rail
     - 3% (32.4, 36, 39.6 mV)
     - 1.30 mV slow, 1.40 mV typical, 1.55 mV fast
     - sign-off ``ir`` at slow and fast
   * - Latency
     - 16 cycles
     - 14 cycles
     - bench ``kick_latency_cycles``
   * - Throughput
     - one kick slice a cycle in each window
     - 1,024 kick slices a turn
     - bench ``kick_slices_per_turn``
   * - Datapath registers on their sites
     - 5 um, bit order
     - 1,469 registers, largest distance 0.00 um
     - datapath site check
   * - DRC and LVS
     - no marker
     - 0 markers (main rules; extra rules in 2,309 s), LVS clean
     - sign-off ``drc``, ``lvs``, extra DRC rules
   * - Size
     - at most 55,400 cells (27,700 planned)
     - 28,016 placed (1,162 spares), 21,440 synthesized
     - sign-off ``placement``, ``size``
   * - Power on the workload
     -
     - 20.39 mW slow, 24.48 mW typical, 30.00 mW fast
     - sign-off ``power``
   * - Spares of each kind within 150 um of every start cell
     - 150 um for every kind
     - flop 136.56 um, every other kind 112.20 um or less
     - spare check

Release 2.0 has no row in ``signoff/pending``. Open or not run:

- The global route left 32 tracks of overflow on 25 gcell edges under bank
  2's address and control pins, which the detailed router cleared.
- 366 of 3,427 registers' next states rest on 64 random runs of 20,000
  cycles in sign-off's ``rtl`` check.
- The bench's six mutant survivors are release 1.0's, read again at four
  modes.
- The kit's density rules were not run.

Release 1.3
-----------

Release 1.3 is the metal-only ECO on release 1.2's routed database, and so
the tape-out database at metal revision 1. A masked bunch keeps
``kick_valid`` low, and INFO reads REVISION 1. ``eco/eco3/``
holds its RTL and bench patches, which ``make`` applies after release 1.1's
to a copy under ``build/eco3``. ``flow/eco3_metal.tcl`` finds the registers,
the kick select and an address decode by query and rewires five spares (an
inverter for ``kick_valid``, and a NAND2, two inverters and an A21OI for
INFO bit 8). It routes the 14 changed nets on Metal2 to Metal4 with every net
on the grid layers held. ``signoff/ibfb_eco3.toml`` judges the result
against release 1.2 with ports, base layers, placement, pins, pin order,
outline, clock tree and the grid layers frozen and no cell added, removed,
resized or moved.

``make signoff SIGNOFF_FLAGS=--record`` on commit 2738256 gave SIGNOFF PASS
at ``ibfb`` (30 checks), ``ibfb_eco1`` (31), ``ibfb_eco2`` (31) and
``ibfb_eco3`` (31, ``frozen``, ``equiv``, ``rtl`` and ``goals`` among them).
Every own check passed at every level but the spare checks of releases 1.2
and 1.3, which fail on the spare flop's distance alone. The figures below
come from that run and its own checks. The GDS differs from release 1.2's on
Via1, Metal2, Via2, Metal3, Via3 and Metal4 alone (``make eco3-mask-layers``),
and the kit's extra DRC rules passed on it in a run of their own
(``make eco3-drc-extra``, 2,716 s).

The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout
of commit 902d3ff with the locked limits beside it and an empty build folder,
rebuilt all four releases in 58 minutes. It gave SIGNOFF PASS at ``ibfb``
(31 checks), ``ibfb_eco1``, ``ibfb_eco2`` and ``ibfb_eco3`` (32 each, record
against runs/signoff.csv among them) with the same figures and the same
release 1.2 and 1.3 DEFs, and the own checks gave the same verdicts.
``make ci`` passed in a clean clone of the same commit with an empty HOME
(9 steps in 457 s). The commits after 902d3ff change documents and run
records only. The run record is "Metal-only ECO (release 1.3)".

``make signoff-eco3`` signs the release off with its own checks, among them
the mask runs on its netlists, the spare check, the INFO and read-hold runs,
the mask layers against release 1.2 and the changed endpoints. ``make
handoff`` writes its views to ``build/eco3/handoff``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Figure
     - From
   * - Core clock, setup at slow (1.08 V, 125 C, 5% OCV)
     - 6.944 ns, 0.21 ns uncertainty
     - WNS +0.424 ns
     - sign-off ``slack``
   * - Register-port clock, setup at slow
     - 20 ns, 0.6 ns uncertainty
     - met, worst setup over both clocks +0.424 ns
     - sign-off ``slack``
   * - Hold at every corner
     - 0.05 ns uncertainty
     - +0.124 ns (fast), +0.312 ns (slow)
     - sign-off ``slack``
   * - Scan shift at 25 MHz
     - 40 ns
     - setup +26.5 ns, hold +0.125 ns
     - sign-off ``slack``
   * - Full scan and clock gating
     - 8 chains
     - the same 8 chains as release 1.1
     - ``make eco3-scan-sim``
   * - Port budgets
     - 2.8 ns slices and kicks, 3.5 ns marker, 10 ns register port
     - met, port skew 0.061 ns
     - sign-off ``sdc``, ``clocks``, ``slack``
   * - Slew and fanout
     - 0.595 ns data, 0.15 ns clock paths, fanout 8
     - met at every corner
     - sign-off ``electrical``
   * - Clock skew
     - 0.15 ns among the flops of a clock
     - as release 1.2
     - ``make eco3-clock-figures``
   * - Outline and starting utilization
     - 4:1, 54%, die area 1,463,000 to 1,463,300 um2 (locked)
     - same outline, 60.2% final
     - sign-off ``goals``, ``placement``, ``make check-floorplan``
   * - Pin edges and buses
     - slices and clock north, kicks south, the rest west
     - unchanged (sign-off ``frozen``)
     - ``make check-floorplan``
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free
     - as release 1.0, the change on Via1 to Metal4 alone
     - sign-off ``routing``, ``grid``, ``frozen``, ``make eco3-mask-layers``
   * - Static IR drop per rail
     - 3% (32.4, 36, 39.6 mV)
     - 0.96 mV slow, 1.03 mV typical, 1.13 mV fast
     - sign-off ``ir``, ``make power-corners``
   * - Latency
     - 16 cycles
     - 15 cycles
     - bench ``kick_latency_cycles``
   * - Throughput
     - one kick slice a cycle in each window
     - 1,024 kick slices a turn with the reset mask
     - bench ``kick_slices_per_turn``
   * - Datapath registers on their sites
     - 5 um, bit order
     - as release 1.0
     - ``make check-sites``
   * - DRC and LVS
     - no marker
     - 0 markers (main and extra rules), LVS clean
     - sign-off ``drc``, ``lvs``, ``make eco3-drc-extra``
   * - Size
     - about 31,000 cells
     - 33,327 placed (5 spares used)
     - sign-off ``placement``, ``size``
   * - Power on the workload
     -
     - 25.3 mW slow, 30.4 mW typical, 37.4 mW fast
     - sign-off ``power``
   * - ECO, start cells moved and cells added
     - 0 moved, 0 added
     - 0 added, moved, resized or removed, 14 nets rerouted
     - sign-off ``frozen``, ``goals``
   * - Spares of each kind within 150 um of every start cell
     - 150 um
     - unused spares: logic kinds 133.2 um or less, flop 237.7 um (open)
     - ``make eco3-check-spares``

Release 1.2
-----------

Release 1.2 is the spare-cell ECO on release 1.1's routed database and the
tape-out database at metal revision 0. It adds 82 clusters of 14 spare cells (a scan flop, eleven
gates and three tie cells) on a grid derived in the IBFB block specification
("Spare cells (release 1.2)"), with every input tied low and every output
open. ``flow/eco2_spares.tcl`` adds and places them with the start cells
locked and routes only their tie nets. ``signoff/ibfb_eco2.toml`` judges the
result against release 1.1 with ports, netlist, pins, pin order, outline,
placement and clock tree frozen.

``make signoff SIGNOFF_FLAGS=--record`` on commit 0102627 gave SIGNOFF PASS
at ``ibfb`` (30 checks), ``ibfb_eco1`` (31) and ``ibfb_eco2`` (31,
``frozen``, ``equiv``, ``rtl`` and ``goals`` among them). Every own check
passed at every level but the spare check, which fails on the spare flop's
distance alone. The figures below come from that run and its own checks.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout
of commit c27da76 with the locked limits beside it and an empty build folder,
rebuilt all three releases in 37 minutes. It gave SIGNOFF PASS at ``ibfb``
(31 checks), ``ibfb_eco1`` (32) and ``ibfb_eco2`` (32, record against
runs/signoff.csv among them) with the same figures and the same release 1.2
DEF, and the own checks gave the same verdicts. The kit's extra DRC rules
passed on the release 1.2 GDS in a run of their own
(``make eco2-drc-extra``, 862 rules, no marker). ``make ci`` passed in clean
clones of c27da76 and a2397bb with an empty HOME (7 steps, in 427 s and
347 s).

The commits after c27da76 make the spare report name a clock net that keeps
the skew, regenerate its tables, give the level folders' make rules one
target each (a make warning), and change documents. The spare report
(``make spare-report``, committed as ``doc/spare_report_slow.txt`` and
``doc/spare_report_fast.txt``) lists for each cluster where its flop can join
each clock. The run record is "Spare-cell ECO (release 1.2)".

``make signoff-eco2`` signs the release off with its own checks, among them
the mask runs on its routed netlist and the spare check. ``make handoff``
writes its views to ``build/eco2/handoff``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Figure
     - From
   * - Core clock, setup at slow (1.08 V, 125 C, 5% OCV)
     - 6.944 ns, 0.21 ns uncertainty
     - WNS +0.424 ns
     - sign-off ``slack``
   * - Register-port clock, setup at slow
     - 20 ns, 0.6 ns uncertainty
     - met, worst setup over both clocks +0.424 ns
     - sign-off ``slack``
   * - Hold at every corner
     - 0.05 ns uncertainty
     - +0.124 ns (fast), +0.312 ns (slow)
     - sign-off ``slack``
   * - Scan shift at 25 MHz
     - 40 ns
     - setup +26.5 ns, hold +0.125 ns
     - sign-off ``slack``
   * - Full scan and clock gating
     - 8 chains
     - the same 8 chains as release 1.1, the 82 spare flops on none, their inputs tied
     - ``make eco2-scan-sim``, ``make eco2-check-floorplan``
   * - Port budgets
     - 2.8 ns slices and kicks, 3.5 ns marker, 10 ns register port
     - met, port skew 0.061 ns
     - sign-off ``sdc``, ``clocks``, ``slack``
   * - Slew and fanout
     - 0.595 ns data, 0.15 ns clock paths, fanout 8
     - met at every corner
     - sign-off ``electrical``
   * - Clock skew
     - 0.15 ns among the flops of a clock
     - 0.136 ns (``clk``, slow), 0.078 ns (fast), ``reg_clk`` 0.100 ns
     - ``make eco2-clock-figures``
   * - Outline and starting utilization
     - 4:1, 54%, die area 1,463,000 to 1,463,300 um2 (locked)
     - same outline, 60.2% final
     - sign-off ``goals``, ``placement``, ``make check-floorplan``
   * - Pin edges and buses
     - slices and clock north, kicks south, the rest west
     - unchanged (sign-off ``frozen``)
     - ``make check-floorplan``
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free
     - as release 1.0
     - sign-off ``routing``, ``grid``
   * - Static IR drop per rail
     - 3% (32.4, 36, 39.6 mV)
     - 0.96 mV slow, 1.03 mV typical, 1.13 mV fast
     - sign-off ``ir``, ``make power-corners``
   * - Latency
     - 16 cycles
     - 15 cycles
     - bench ``kick_latency_cycles``
   * - Throughput
     - one kick slice a cycle in each window
     - 1,024 kick slices a turn with the reset mask
     - bench ``kick_slices_per_turn``
   * - Datapath registers on their sites
     - 5 um, bit order
     - as release 1.0
     - ``make check-sites``
   * - DRC and LVS
     - no marker
     - 0 markers (main and extra rules), LVS clean
     - sign-off ``drc``, ``lvs``, ``make eco2-drc-extra``
   * - Size
     - about 31,000 cells
     - 33,327 placed (1,148 spares)
     - sign-off ``placement``, ``size``
   * - Power on the workload
     -
     - 25.3 mW slow, 30.4 mW typical, 37.4 mW fast
     - sign-off ``power``
   * - ECO, start cells moved and cells added
     - 0 moved, at most 1,848 added
     - 0 moved, resized or removed, 1,148 added
     - sign-off ``frozen``, ``goals``
   * - Spares of each kind within 150 um of every start cell
     - 150 um
     - logic kinds 133.2 um or less, flop 237.7 um (open)
     - ``make eco2-check-spares``

Release 1.1
-----------

Release 1.1 is the kick-mask ECO at commit 1c671bb. It adds a per-bunch kick
mask (two registers, IBFB interface, "Kick mask") on release 1.0's routed
database. ``eco/`` holds its RTL and bench change as patches, which ``make``
applies to a copy under ``build/eco1``. The ECO is the scripts
``flow/eco1_patch.tcl`` and ``flow/eco1_repair.tcl``, judged by
``signoff/ibfb_eco1.toml`` with its ``[frozen]`` table.

``make signoff SIGNOFF_FLAGS=--record`` on commit 5d3fd0a gave SIGNOFF PASS
at ``ibfb`` (30 checks) and at ``ibfb_eco1`` (31 checks, ``frozen``,
``equiv`` and ``rtl`` among them), and every own check passed on both
layouts. The figures below come from that run (run records, "Kick-mask ECO
(release 1.1)").

The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout
of commit 1c671bb with the locked limits beside it, rebuilt release 1.0 and
the ECO from an empty build folder. It gave SIGNOFF PASS at ``ibfb``
(31 checks) and at ``ibfb_eco1`` (32 checks, record against runs/signoff.csv
among them) with the same figures, and every own check passed on both
layouts. ``make handoff`` and ``make eco1-handoff`` built every view there,
and ``make ci`` passed in a clean clone of the same commit with an empty HOME
(6 passed).

The commits after 1c671bb add the mask run ``mask_relock`` to the bench
patch, change documents and run records, and let ``make handoff`` build both
releases' views (it built both in the main checkout). They also give each
entry of the ECO's frozen except list its reason as a comment, and sign-off's
``frozen`` check passed with it.

``make signoff-eco1`` signs the release off with its own checks, among them
the mask runs on its netlists. Release 1.1's bench, which releases 1.1 and
1.2 share, runs there and in ``make ci-eco1-bench``. ``make handoff`` writes
its views to ``build/eco1/handoff``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Figure
     - From
   * - Core clock, setup at slow (1.08 V, 125 C, 5% OCV)
     - 6.944 ns, 0.21 ns uncertainty
     - WNS +0.428 ns
     - sign-off ``slack``
   * - Register-port clock, setup at slow
     - 20 ns, 0.6 ns uncertainty
     - met, worst setup over both clocks +0.428 ns
     - sign-off ``slack``
   * - Hold at every corner
     - 0.05 ns uncertainty
     - +0.124 ns (fast), +0.312 ns (slow)
     - sign-off ``slack``
   * - Scan shift at 25 MHz
     - 40 ns
     - setup +26.5 ns, hold +0.126 ns
     - sign-off ``slack``
   * - Full scan and clock gating
     - 8 chains
     - 8 chains of 522 to 534 flops, each shifted through
     - ``make eco1-scan-sim``
   * - Port budgets
     - 2.8 ns slices and kicks, 3.5 ns marker, 10 ns register port
     - met, port skew 0.061 ns
     - sign-off ``sdc``, ``clocks``, ``slack``
   * - Slew and fanout
     - 0.595 ns data, 0.15 ns clock paths, fanout 8
     - met at every corner
     - sign-off ``electrical``
   * - Clock skew
     - 0.15 ns among the flops of a clock
     - 0.136 ns (``clk``, slow), 0.078 ns (fast), ``reg_clk`` 0.100 ns
     - ``make eco1-clock-figures``
   * - Outline and starting utilization
     - 4:1, 54%, die area 1,463,000 to 1,463,300 um2 (locked)
     - same outline, 59.0% final
     - sign-off ``goals``, ``placement``, ``make check-floorplan``
   * - Pin edges and buses
     - slices and clock north, kicks south, the rest west
     - unchanged (sign-off ``frozen``)
     - ``make check-floorplan``
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free
     - as release 1.0
     - sign-off ``routing``, ``grid``
   * - Static IR drop per rail
     - 3% (32.4, 36, 39.6 mV)
     - 1.01 mV slow, 1.09 mV typical, 1.16 mV fast
     - sign-off ``ir``, ``make power-corners``
   * - Latency
     - 16 cycles
     - 15 cycles
     - bench ``kick_latency_cycles``
   * - Throughput
     - one kick slice a cycle in each window
     - 1,024 kick slices a turn with the reset mask
     - bench ``kick_slices_per_turn``
   * - Datapath registers on their sites
     - 5 um, bit order
     - as release 1.0
     - ``make check-sites``
   * - DRC and LVS
     - no marker
     - 0 markers (main rules), LVS clean
     - sign-off ``drc``, ``lvs``
   * - Size
     - about 31,000 cells
     - 32,179 placed
     - sign-off ``placement``, ``size``
   * - Power on the workload
     -
     - 25.3 mW slow, 30.4 mW typical, 37.3 mW fast
     - sign-off ``power``
   * - ECO, start cells moved and cells added
     - 0 moved, at most 600 added
     - 0 moved, resized or removed, 347 added
     - sign-off ``frozen``, ``goals``

Release 1.0
-----------

Release 1.0 is the block as laid out, at commit b65871b. The release run
there, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout with the
locked limits beside it, rebuilt every stage to GDS and gave SIGNOFF PASS with
31 checks passed, lock, goals, rebuilt and record among them. Every own check
of the project passed on the same layout. The figures below come from that
run and its own checks, except the extra DRC rules, which passed in a run of
their own on the same layout (run records, "Release 1.0 sign-off").

``make signoff-release`` signs the release off and runs the own checks:
floorplan, clock insertion and skew, sign-off's power and IR checks at the
slow and fast corners, the Liberty views against the layout, equivalence,
four-state reset check, scan shift and datapath sites. ``make drc-extra``
runs the extra DRC rules, and ``make handoff`` writes the views to
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Figure
     - From
   * - Core clock, setup at slow (1.08 V, 125 C, 5% OCV)
     - 6.944 ns, 0.21 ns uncertainty
     - WNS +0.428 ns
     - sign-off ``slack``
   * - Register-port clock, setup at slow
     - 20 ns, 0.6 ns uncertainty
     - met, worst setup over both clocks +0.428 ns
     - sign-off ``slack``
   * - Hold at every corner
     - 0.05 ns uncertainty
     - +0.110 ns (fast), +0.309 ns (slow)
     - sign-off ``slack``
   * - Scan shift at 25 MHz
     - 40 ns
     - setup +26.9 ns, hold +0.119 ns
     - sign-off ``slack``
   * - Full scan and clock gating
     - 8 chains
     - 8 chains of 517 to 520 flops, each shifted through
     - ``make scan-sim``
   * - Port budgets
     - 2.8 ns slices and kicks, 3.5 ns marker, 10 ns register port
     - met, port skew 0.030 ns
     - sign-off ``sdc``, ``clocks``, ``slack``
   * - Slew and fanout
     - 0.595 ns data, 0.15 ns clock paths, fanout 8
     - met at every corner
     - sign-off ``electrical``
   * - Clock skew
     - 0.15 ns among the flops of a clock
     - 0.136 ns (``clk``, slow), 0.079 ns (fast)
     - ``make clock-figures``
   * - Outline and starting utilization
     - 4:1, 54%, die area 1,463,000 to 1,463,300 um2 (locked)
     - die 2,419.20 x 604.80 um (1,463,132 um2), 53.9% at the floorplan, 58.4% final
     - sign-off ``goals``, ``placement``, ``make check-floorplan``
   * - Pin edges and buses
     - slices and clock north, kicks south, the rest west
     - as required, both buses in bit order at 4.80 um
     - ``make check-floorplan``
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free
     - signals on Metal2 to Metal5, nothing on TopMetal2
     - sign-off ``routing``, ``grid``
   * - Static IR drop per rail
     - 3% (32.4, 36, 39.6 mV)
     - 1.01 mV slow, 1.09 mV typical, 1.16 mV fast
     - sign-off ``ir``, ``make power-corners``
   * - Latency
     - 16 cycles
     - 15 cycles
     - bench ``kick_latency_cycles``
   * - Throughput
     - one kick slice a cycle in each window
     - 1,024 kick slices a turn
     - bench ``kick_slices_per_turn``
   * - Datapath registers on their sites
     - 5 um, bit order
     - 1,799 registers, largest distance 0.00 um
     - ``make check-sites``
   * - DRC and LVS
     - no marker
     - 0 markers (main and extra rules), LVS clean
     - sign-off ``drc``, ``lvs``, ``make drc-extra``
   * - Size
     - about 31,000 cells
     - 31,832 placed, 25,648 synthesized
     - sign-off ``placement``, ``size``
   * - Power on the workload
     -
     - 25.0 mW slow, 30.0 mW typical, 36.9 mW fast
     - sign-off ``power``

Open items and caveats
----------------------

These hold for releases 1.0 to 1.3 as noted. Release 2.0 lists its own
above.

- The spare flop misses the 150 um distance at releases 1.2, 1.3 and 1.4. No free
  stretch as wide as the flop (18.24 um) lies within 150 um of the south rows
  under the inverse transform (the nearest is 222.8 um away), and placement
  is frozen since release 1.0. 978 start cells therefore lie over 150 um from
  the nearest spare flop, the worst at (1,640.16, 32.13) um and 237.72 um
  away. Releases 1.3 and 1.4 use no spare flop, so their figure is the same.
  ``make eco2-check-spares`` and ``make eco3-check-spares`` fail on this item
  alone, and it stands in ``signoff/pending`` at both levels. Every other
  kind is within 133.2 um, with release 1.3's used spares left out.
- The density rules of the kit were not run. The extra DRC rules ran to the
  end on the release 1.0, 1.2 and 1.3 layouts with no marker, but not on the
  release 1.1 layout alone, which release 1.2 holds unchanged.
- Release 1.3's changed nets keep below Metal5 by a layer range that only
  the layout tool in use sets (``tools/layout_eco_options.tcl``). Under
  OpenROAD alone the ECO script stops. Its other wires stay by holding every
  net on the grid layers, and the router trims the old D net of
  ``kick_valid`` without moving its Metal5 segment.
- The read-hold run cannot fail on EM-1's form (the OR on the read register's
  D after its hold), because the port never shows the wrong bit. The
  equivalence checks catch it (Design review, "Review of the metal change",
  EM-1).
- Release 1.2's router moved the wires of 259 nets of release 1.1, 12 of
  them clock leaves, while it routed the 246 tie nets. Sign-off judged timing
  again on its own parasitics. Setup fell by 3.5 ps and clock insertion rose
  by 1 ps (run records, "Spare-cell ECO (release 1.2)").
- Release 1.2's first sign-off found one tie net in two parts, because a
  junction of its wiring was lost between the layout tool's DEF and
  sign-off's reading of it. A different tie grouping removed it, but the
  cause is not removed. Release 1.3 routed 14 nets again, three of them tie
  nets, and every net was whole, so no smaller case could be cut.
- The spare report's ``buf_4`` routes are timed from the hand-off parasitics
  with the changed nets estimated from placement. Routes longer than about
  150 um fit the skew only by their estimated wire delay, and their slew is
  not checked. On ``reg_clk`` no route keeps the skew for the clusters at the
  east end (13 at the slow corner, 24 at the fast one).
- The nine mask runs stand as an extra bench at ``ibfb_eco1`` to
  ``ibfb_eco3``, with the INFO and read-hold runs at ``ibfb_eco3``, because
  sign-off's bench check takes twelve runs and the release's runs fill them.
  Sign-off runs them only for coverage and mutants. ``make eco1-mask-runs``
  and ``make eco3-mask-runs`` run them on the patched RTL, its synthesis and
  the routed netlist, and ``make eco2-mask-runs`` on release 1.2's routed
  netlist.
- The ``rtl`` check proves every output, clock, reset and macro input equal
  to the RTL, and the next states of all registers but some forward products,
  which rest on 20,000 random cycles. These are 480 at release 1.0, 479 at
  releases 1.1 and 1.2, and 480 at release 1.3.
- Six mutants survive the bench at every level, each with its reason in the
  run records ("Mutant runs"). No new test was written for them.
- The changed-endpoint script repeats the input checks and the loading of
  one corner's routed layout that the clock-figure script and the spare
  report also hold. They are left as three copies, because the other two are
  own checks of released levels.
- Power and IR drop leave out glitch power, and IR drop assumes ideal
  supplies at the TopMetal1 straps (Integration notes, "Figures that rest on
  estimates").
- The SRAM's fast Liberty is characterized at -55 C and the cells' at -40 C
  (Integration notes, "Figures that rest on estimates").
- The reset ports' arcs in the Liberty views lie below the block's bound by
  the clock latency to the synchronizers. The integration notes give the flat
  figures to time them by (Integration notes, "Port timing").
