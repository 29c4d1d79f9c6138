Release 1.0 sign-off
====================

The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit b65871b, with the locked limits beside it and an empty
build folder. It rebuilt synthesis, every layout stage, the ECO and the GDS,
ran ``signoff run signoff/ibfb.toml --release`` and then the project's own
checks. The whole run took 20 minutes (12:39 to 12:59 by the machine's
clock), with nothing else of the project running beside it but the extra DRC
rules.

Closing lines of the sign-off command:

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_kick_slices_per_turn=1024 bench_kick_latency_cycles=15 synth_cells=25648
    die_area_um2=1.4631e+06 core_area_um2=1.3306e+06 cell_area_um2=5.299e+05
    wire_length_um=1.6481e+06 power_mw=30.026 period_ns=6.944 setup_slack_ns=0.42781
    hold_slack_ns=0.1098 timed_endpoints=23276 exceptions=10 excepted_endpoints=10028
    SIGNOFF PASS ibfb: 31 passed; not applicable: frozen, levels, faults

``lock``, ``goals`` (with the locked die area), ``rebuilt`` (the pin order)
and ``record`` (against runs/signoff.csv) were judged. The command's slowest
checks ended at 533 s from its start: ``drc`` (main rules), ``lvs``,
``rtl``, ``ir``, ``mutants``, ``power`` and ``gatesim``.

The project's own checks on the same layout, in the order ``make signoff``
runs them:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - floorplan check
     - 40 passed, 0 failed
   * - clock insertion and skew
     - PASS at slow and fast, flop skew 0.136 ns (``clk``, slow) against 0.15 ns
   * - power and IR at slow and fast (sign-off, one run a corner)
     - PASS, 25.02 mW and 1.01 mV at slow, 36.87 mW and 1.16 mV at fast
   * - views against the layout
     - PASS, 354 figures within 20 ps at slow and fast, worst 1.9 ps
   * - equivalence of the CI netlist
     - PASS
   * - four-state check on RTL, synthesized and final netlists
     - XCHECK PASS on each, 5019 samples
   * - scan shift on the stitched and final netlists
     - SCAN PASS, 8 chains, longest 520 flops
   * - datapath sites after placement and on the routed layout
     - PASS, 1,799 registers, largest distance 0.00 um

The kit's extra DRC rules are left out of a release of over 10,000 cells.
They ran in a run of their own (``make drc-extra``) on the same layout, built
in the main checkout from commit ae8b3b1, and passed with no marker in 98
minutes. Density rules were not run.
