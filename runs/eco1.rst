Kick-mask ECO (release 1.1)
===========================

The kick mask was patched into the routed database of release 1.0 (the
layout after its own timing repair, ``build/flow/eco.odb``) by two scripts:
``flow/eco1_patch.tcl`` adds the logic, places and routes it, and
``flow/eco1_repair.tcl`` repairs slew, fanout and hold on sign-off's own
parasitics of the patched layout. The patched RTL is synthesized only as the
reference of ``equiv``.

What was patched
----------------

- 65 scan flops: 32 shadow mask flops on ``reg_clk``, 32 active mask flops
  and ``u_inverse.kick_blocked`` on ``clk``, named as the patched RTL's
  synthesis names them.
- Their logic: the address decode of 0x44 and 0x45, the write data and
  enables, the copy enables, the 32-to-1 select by the bunch counter and the
  gain-load decode (slot position 35).
- 24 OR gates ahead of the read-back register's D pins, with the mask bits of
  a local read of 0x44 or 0x45.
- One gate on ``kick_next`` (net ``_02454_``): its two loads besides
  ``kick_valid`` moved behind it.
- Clock: 4 of the new ``clk`` flops and 3 of the ``reg_clk`` flops joined
  existing leaves that drove fewer than eight pins. The other 29 of each hang
  on eight copies of leaf buffers and one copy of a ``reg_clk`` buffer above
  them (``eco1_clock_buffer_1`` to ``_9``), because no leaf within reach had
  room.
- Scan: each new flop went into a chain of its own clock ahead of the nearest
  flop of that chain. The chains hold 526, 525, 525, 526, 525 and 522 flops
  on ``clk`` and 534 and 533 on ``reg_clk``.

No cell of the release was moved, resized or removed (sign-off ``frozen``).

Failing runs and their fixes
----------------------------

- The first patch runs stopped in the script: register names in the database
  keep their brackets escaped, the chain walk stopped at hold buffers on the
  scan inputs, and the ``reg_clk`` tree had room for only 11 flops in its
  leaves. The script now looks names up unescaped, follows each scan input
  back through repeaters, and copies leaf buffers where no leaf has room.
- First complete layout: sign-off passed every logic, timing, layout and deck
  check on the repaired layout, but on the patched one before repair
  ``electrical`` failed with 273 pins over 0.595 ns at the slow corner (the
  scan-enable inputs of 24 new flops on one net, up to 1.447 ns) and a fanout
  of 40 on a reset net and 34 on the commit strobe. The repair stage, which
  always follows, added 36 buffers on 16 nets and 39 hold buffers, and
  ``electrical`` then passed.
- The project's clock figures failed on that layout: ``clk`` flop skew
  0.159 ns at the slow corner, over 0.15 ns. The 32 active mask flops hung on
  copies of the nearest leaf, on the late branch behind ``clkbuf_5_2__f_clk``,
  and arrived at up to 1.525 ns against 1.501 ns in the release.
- With the ``clk`` flops allowed to reach leaves 1,200 um away, the skew rose
  to 0.242 ns: the remaining copies, on the same late branch, arrived at
  1.609 ns, with their loads spread up to 104 um by legalization.
- Fix: a copied leaf now copies the leaf whose arrival lies nearest the
  clock's mean, with a small weight on distance, among those whose input net
  has room, and stands beside it. The ``clk`` flop skew is back at 0.136 ns,
  the release's figure.

Sign-off with --record
----------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 5d3fd0a signed off release
1.0 and then the ECO. Closing lines of the ECO's sign-off run::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 74 changes
    figures: bench_kick_slices_per_turn=1024 bench_kick_latency_cycles=15 synth_cells=26053
    die_area_um2=1.4631e+06 core_area_um2=1.3306e+06 cell_area_um2=5.3745e+05
    wire_length_um=1.7153e+06 power_mw=30.416 period_ns=6.944 setup_slack_ns=0.42782
    hold_slack_ns=0.12411 timed_endpoints=23603 exceptions=10 excepted_endpoints=10224
    SIGNOFF PASS ibfb_eco1: 31 passed; not applicable: levels, faults, record

Release 1.0 gave SIGNOFF PASS with 30 checks in the same run, with the figures
of its release run. Before and after, from the two sign-off runs and the own
checks that followed them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup, slow corner
     - +0.428 ns
     - +0.428 ns
   * - hold, fast corner
     - +0.110 ns
     - +0.124 ns
   * - scan shift, setup and hold
     - +26.9 / +0.119 ns
     - +26.5 / +0.126 ns
   * - cells placed
     - 31,832
     - 32,179 (347 added, 0 moved, resized or removed)
   * - registers
     - 4,151
     - 4,216
   * - nets rerouted
     - 
     - 622
   * - cell area, final utilization
     - 529,899 um2, 58.4%
     - 537,445 um2, 59.0%
   * - power, slow / typical / fast
     - 25.0 / 30.0 / 36.9 mW
     - 25.3 / 30.4 / 37.3 mW
   * - static drop, slow / typical / fast
     - 1.01 / 1.09 / 1.16 mV
     - 1.01 / 1.09 / 1.16 mV
   * - flop skew, ``clk`` and ``reg_clk``, slow
     - 0.136 / 0.054 ns
     - 0.136 / 0.100 ns
   * - port skew
     - 0.030 ns
     - 0.061 ns
   * - views against flat timing, worst
     - 1.9 ps
     - 1.7 ps
   * - coverage, lines and branches
     - 100% / 99.4%
     - 100% / 99.4%
   * - mutants caught, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20

The ECO's own checks, in the order ``make signoff`` runs them, all passed:
floorplan (outline, pins, chains of 522 to 534 flops, 4,216 scan flops all on
chains), clock figures, power and IR at slow and fast, views against the
layout, equivalence of the routed netlist with the patched RTL, four-state
check on the patched RTL, its synthesis and the routed netlist, scan shift
through all eight chains, datapath sites, and the eight mask runs on the
patched RTL, its synthesis and the routed netlist (24 runs).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
1c671bb, with the locked limits beside it and an empty build folder. It
rebuilt release 1.0 from synthesis to GDS, signed it off, then applied the
patches, patched and repaired the layout and signed off the ECO. The whole
run took 55 minutes (18:51 to 19:46 by the machine's clock), with CI running
beside it for the first 20 minutes. Closing lines of the two sign-off runs::

    SIGNOFF PASS ibfb: 31 passed; not applicable: frozen, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_kick_slices_per_turn=1024 bench_kick_latency_cycles=15 synth_cells=26053
    die_area_um2=1.4631e+06 core_area_um2=1.3306e+06 cell_area_um2=5.3745e+05
    wire_length_um=1.7153e+06 power_mw=30.416 period_ns=6.944 setup_slack_ns=0.42782
    hold_slack_ns=0.12411 timed_endpoints=23603 exceptions=10
    SIGNOFF PASS ibfb_eco1: 32 passed; not applicable: levels, faults

The ECO's figures equal those of the ``--record`` run. Every own check passed
on both layouts: floorplan (40 passed at each level), clock figures, power
and IR at slow and fast (25.33 and 37.35 mW for the ECO), views against the
layout (354 figures within 20 ps), equivalence, four-state check, scan shift
(longest chain 520 and 534 flops), datapath sites and the 24 mask runs.
``make handoff`` and ``make eco1-handoff`` built every view there, and
``make ci`` passed in a clean clone of the same commit with an empty HOME
(6 steps passed).

Relock run
----------

A ninth mask run, ``mask_relock``, was added after the release run: a marker
error inside a masked bunch's kick window, a COMMIT of a new mask pending when
the run relocks (copied at the relock edge), and ENABLE cleared and PHASE
written during a run with a mask set. Each kick is checked bit for bit, and
every bunch of the turns after each event is checked for the mask bit it
took. It failed, as it should, against a bench model that kept the old mask
at a copy after a relock. On commit 1c671bb's patched RTL and layout it passed
in sign-off's coverage and mutant runs (``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` passed, with the figures above) and in
``make eco1-mask-runs`` (27 runs). Seed 1 only. A relock exactly at edge 4
or at the turn-boundary copy, a doubled marker and a COMMIT pending when
ENABLE is cleared are not covered by a mask run.

Open
----

- Sign-off's bench check takes twelve runs and the release fills them, so the
  nine mask runs stand as an extra bench. Sign-off runs them for coverage
  and mutants only, and at a release only the design's own bench binds those
  two; ``make eco1-mask-runs`` runs them on the RTL and both netlists.
- The six mutant survivors are those of release 1.0 (numbered 9, 10, 92, 99,
  106 and 108 in this draw), for the reasons in the mutant record. None lies
  in the mask's logic, and no new test was written for them.
- ``rtl`` leaves 479 of 13,466 compare points (forward products) to random
  cycles, as in release 1.0.
- The repair script repeats the release ECO script's legalization and
  rerouting steps, which stay in that script unchanged, and the patch script
  legalizes twice with the same lines. The duplicate finder lists both.
- The kit's extra DRC rules and its density rules were not run on the ECO's
  layout.
