Runs
====

The records of the runs that decided something are in this folder: trial
synthesis and the mode count, the first complete layout at five modes,
congestion over the forward columns, the full sign-off of the routed layout,
the mutant runs, the own checks on bad inputs, the closure at the frozen
outline, the release 1.0 sign-off, the kick-mask ECO (release 1.1), the
spare-cell ECO (release 1.2), the metal-only ECO (release 1.3), and the
four-mode derivative (release 2.0) with its bench, and the 160 MHz speed
grade (release 3.0): its trial, bank-register rows and outline, bench, and
routed layout, and the power-recovery level (release 4.0): the power
breakdown of releases 1.3 and 3.0, the estimate of its fixes at placement,
and its RTL freeze and placement, the metal revisions of the current
releases (1.4, 2.1, 3.1 and 4.1), and the clock pin transitions of release
4.1.

One row for each run that reached a stage. WNS and TNS are at the slow
corner, hold at the fast corner, in ns. Area is the standard-cell area
without the macros, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Record
   * - trial synthesis, MODES 3
     - fc52070
     - synthesis
     - -0.75
     - 
     - 
     - 
     - 
     - 254,932
     - Trial synthesis and the mode count
   * - trial synthesis, MODES 4
     - fc52070
     - synthesis
     - -0.74
     - -97.8
     - 
     - 
     - 
     - 332,045
     - Trial synthesis and the mode count
   * - first placement, MODES 4
     - b87530d
     - detailed placement
     - +0.512
     - 0
     - not run
     - 
     - 
     - 402,956
     - 
   * - trial synthesis, MODES 5
     - fc52070
     - synthesis
     - -1.09
     - 
     - 
     - 
     - 
     - 398,417
     - Trial synthesis and the mode count
   * - first layout, five modes
     - before 72bb1a1
     - final (routed)
     - +0.273
     - 0
     - +0.041
     - 0
     - 0
     - 
     - First complete layout at five modes
   * - column gap 12 um
     - before 72bb1a1
     - final (routed)
     - +0.435 (flow)
     - 0
     - +0.083 (flow)
     - 1 edge over by 1 track, free tracks
     - 0
     - 513,842
     - Congestion over the forward columns
   * - final layout and ECO
     - 72bb1a1
     - ECO, GDS, full sign-off
     - +0.280
     - 0
     - +0.079
     - 0
     - 0
     - 513,880
     - Full sign-off of the routed layout
   * - sign-off of the frozen RTL
     - 03ff5c2
     - full sign-off, SIGNOFF PASS
     - +0.280
     - 0
     - +0.079
     - 0
     - 0
     - 513,878
     - Full sign-off of the routed layout
   * - closure, full sign-off with --record
     - ae8b3b1
     - sign-off, SIGNOFF PASS (30)
     - +0.428
     - 0
     - +0.110
     - 0
     - 0
     - 529,899
     - Closure at the frozen outline
   * - closure, extra DRC rules
     - ae8b3b1
     - DRC with the extra rules
     - 
     - 
     - 
     - 
     - 0
     - 529,899
     - Closure at the frozen outline
   * - release 1.0, clean checkout, --release
     - b65871b
     - sign-off, SIGNOFF PASS (31)
     - +0.428
     - 0
     - +0.110
     - 0
     - 0
     - 529,899
     - Release 1.0 sign-off
   * - kick-mask ECO, patched layout before repair
     - 56c5579
     - sign-off logic, timing and layout checks; ``electrical`` failed
     - +0.428
     - 0
     - +0.108
     - 0
     - 
     - 
     - Kick-mask ECO (release 1.1)
   * - kick-mask ECO, first repaired layout
     - 56c5579
     - sign-off without the bench, every check passed but goals and record; clock figures failed (0.159 ns)
     - +0.428
     - 0
     - +0.124
     - 0
     - 0
     - 537,560
     - Kick-mask ECO (release 1.1)
   * - kick-mask ECO, leaves chosen by arrival, full sign-off with --record
     - 5d3fd0a
     - sign-off, SIGNOFF PASS at ibfb (30) and ibfb_eco1 (31)
     - +0.428
     - 0
     - +0.124
     - 0
     - 0
     - 537,445
     - Kick-mask ECO (release 1.1)
   * - release 1.1, clean checkout, --release
     - 1c671bb
     - sign-off, SIGNOFF PASS at ibfb (31) and ibfb_eco1 (32)
     - +0.428
     - 0
     - +0.124
     - 0
     - 0
     - 537,445
     - Kick-mask ECO (release 1.1)
   * - spare ECO, plan grid of four rows, clusters legalized by the placer
     - before 833e43c
     - ECO script, with the layout tool's timing; spare flop 226 um and NAND2 146.5 um from the worst start cell
     - +0.561
     - 0
     - +0.118
     - 0
     - 0
     - 
     - Spare-cell ECO (release 1.2)
   * - spare ECO, five rows, each cell in its nearest free stretch, first sign-off
     - before 833e43c
     - sign-off, every check passed but ``parasitics`` (tie net ``spare_2_0_tie_1`` in two parts) and ``record``
     - +0.424
     - 0
     - +0.124
     - 0
     - 0
     - 553,067
     - Spare-cell ECO (release 1.2)
   * - spare ECO, ties grouped west to east, full sign-off with --record
     - 0102627
     - sign-off, SIGNOFF PASS at ibfb (30), ibfb_eco1 (31) and ibfb_eco2 (31); spare check failed on the flop kind
     - +0.424
     - 0
     - +0.124
     - 0
     - 0
     - 553,067
     - Spare-cell ECO (release 1.2)
   * - release 1.2, clean checkout, --release
     - c27da76
     - sign-off, SIGNOFF PASS at ibfb (31), ibfb_eco1 (32) and ibfb_eco2 (32); spare check failed on the flop kind
     - +0.424
     - 0
     - +0.124
     - 0
     - 0
     - 553,067
     - Spare-cell ECO (release 1.2)
   * - metal ECO, first full sign-off (NAND2 inputs the other way round)
     - acb18b5
     - sign-off, every check passed but record
     - +0.424
     - 0
     - +0.124
     - 0
     - 0
     - 553,067
     - Metal-only ECO (release 1.3)
   * - metal ECO, full sign-off with --record, four levels
     - 2738256
     - sign-off, SIGNOFF PASS at ibfb (30), ibfb_eco1 (31), ibfb_eco2 (31) and ibfb_eco3 (31); spare checks failed on the flop kind
     - +0.424
     - 0
     - +0.124
     - 0
     - 0
     - 553,067
     - Metal-only ECO (release 1.3)
   * - metal ECO, extra DRC rules on the release 1.3 GDS
     - 2738256
     - sign-off drc with the extra rules, passed in 2,716 s
     - 
     - 
     - 
     - 
     - 0
     - 
     - Metal-only ECO (release 1.3)
   * - release 1.3, clean checkout, --release
     - 902d3ff
     - sign-off, SIGNOFF PASS at ibfb (31), ibfb_eco1 (32), ibfb_eco2 (32) and ibfb_eco3 (32); spare checks failed on the flop kind
     - +0.424
     - 0
     - +0.124
     - 0
     - 0
     - 553,067
     - Metal-only ECO (release 1.3)
   * - derivative, synthesis at MODES 4
     - 61f5523
     - synthesis, 21,440 cells
     - -0.86
     - 
     - 
     - 
     - 
     - 389,361 at scan-twin area
     - Four-mode derivative (release 2.0)
   * - derivative, first layout, released clock settings
     - 61f5523
     - sign-off, 29 passed (rebuilt and record failed); clk flop skew 0.188 ns slow
     - +0.536
     - 0
     - +0.066
     - 
     - 0
     - 454,788
     - Four-mode derivative (release 2.0)
   * - derivative, strong clock buffers (trial)
     - uncommitted
     - clock figures, clk flop skew 0.170 ns slow
     - 
     - 
     - 
     - 
     - 
     - 
     - Four-mode derivative (release 2.0)
   * - derivative, clock buffers every 100 um (trial)
     - uncommitted
     - clock figures, clk flop skew 0.207 ns slow, insertion doubled
     - 
     - 
     - 
     - 
     - 
     - 
     - Four-mode derivative (release 2.0)
   * - derivative, tree bound 0.05 ns below the limit (trial)
     - uncommitted
     - clock figures, clk flop skew 0.146 ns slow
     - 
     - 
     - 
     - 
     - 
     - 
     - Four-mode derivative (release 2.0)
   * - derivative, tree bound 0.07 ns below the limit
     - 79dae16
     - sign-off slack before the timing ECO; clk flop skew 0.132 ns slow
     - +0.312
     - 0
     - +0.068
     - 32 tracks
     - 0
     - 455,480
     - Four-mode derivative (release 2.0)
   * - derivative, full sign-off with --record, five levels
     - 82b4504
     - sign-off, SIGNOFF PASS at ibfb (30), ibfb_eco1, ibfb_eco2, ibfb_eco3 (31 each) and ibfb_m4 (30); spare checks of 1.2 and 1.3 failed on the flop kind
     - +0.312
     - 0
     - +0.120
     - 
     - 0
     - 456,585
     - Four-mode derivative (release 2.0)
   * - derivative, extra DRC rules on the release 2.0 GDS
     - 82b4504
     - sign-off drc with the extra rules, passed in 2,309 s
     - 
     - 
     - 
     - 
     - 0
     - 
     - Four-mode derivative (release 2.0)
   * - release 2.0, clean checkout, --release, five levels
     - 0e1cf7d
     - sign-off, SIGNOFF PASS at ibfb (31), ibfb_eco1, ibfb_eco2, ibfb_eco3 (32 each) and ibfb_m4 (31); extra DRC rules passed in 2,326 s; spare checks of 1.2 and 1.3 failed on the flop kind
     - +0.312
     - 0
     - +0.120
     - 
     - 0
     - 456,585
     - Four-mode derivative (release 2.0)
   * - speed grade, synthesis at 6.25 ns
     - 18840df
     - synthesis, 26,497 cells
     - -0.74
     - 
     - 
     - 
     - 
     - 480,687 at scan-twin area
     - 160 MHz trial (release 3.0)
   * - speed grade trial, release 1.0 floorplan
     - 18840df
     - clock tree; global placement +0.152 ns, no endpoint below 0.125 ns
     - +0.198
     - 0
     - +0.100
     - 
     - 
     - 536,057
     - 160 MHz trial (release 3.0)
   * - released levels rebuilt with the settings hook and the grade's settings
     - e69230e
     - ECO DEFs of all five levels from an empty build folder, the same five checksums
     - 
     - 
     - 
     - 
     - 
     - 
     - Four-mode derivative (release 2.0)
   * - released levels rebuilt with a track tolerance in the floorplan
     - fec9c9a
     - releases 1.0 to 1.2 changed their DEF checksums and release 1.3's ECO stopped, so the tolerance was taken out
     - 
     - 
     - 
     - 
     - 
     - 
     - Four-mode derivative (release 2.0)
   * - speed grade, bank-register rows on the trial outline
     - 652aa91 and working tree
     - global route; global placement +0.307 ns, read paths +0.195 to +0.307 ns
     - +0.197
     - 0
     - +0.100
     - 1 edge
     - 
     - 537,413
     - Bank-register rows and the speed grade's outline (release 3.0)
   * - speed grade on its own outline, 2,464.32 x 616.14 um
     - 1bb921b
     - global route; global placement +0.196 ns, clock tree +0.200 ns
     - +0.235
     - 0
     - +0.101
     - 12 edges
     - 
     - 561,450
     - Bank-register rows and the speed grade's outline (release 3.0)
   * - CI, fourteen steps with the grade's lock, design, bench and early check
     - 63eaa2e
     - ``make ci`` in a clean clone with an empty HOME, 14 passed in 618 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 160 MHz trial (release 3.0)
   * - speed grade, bank buffers with macros on leaves, full rail via stacks
     - working tree of 9df0a95
     - global route; clock tree +0.174 ns, reads +0.192 to +0.235 ns
     - +0.166
     - 0
     - +0.100
     - 8 edges
     - 
     - 561,695
     - Routed layout of the speed grade (release 3.0)
   * - speed grade, macros on leaves, rail via stacks of two columns
     - 713609c
     - ECO and GDS; sign-off before the ECO +0.011 ns, after it +0.107 ns (hold +0.106 ns)
     - +0.170
     - 0
     - +0.100
     - 0
     - 0
     - 564,179
     - Routed layout of the speed grade (release 3.0)
   * - speed grade, macros one buffer up, rail via stacks of two columns
     - a48c7e8
     - final; sign-off +0.188 ns, hold +0.078 ns before the ECO, reads +0.398 to +0.404 ns
     - +0.279
     - 0
     - +0.101
     - 1 edge
     - 0
     - 564,188
     - Routed layout of the speed grade (release 3.0)
   * - speed grade, rail via stacks of one column
     - bce3fcc
     - ECO and GDS; sign-off +0.254 ns and +0.079 ns before the ECO, full sign-off 30 passed (record not yet written)
     - +0.359
     - 0
     - +0.101
     - 0
     - 0
     - 562,137
     - Routed layout of the speed grade (release 3.0)
   * - speed grade with release 2.0's tree (``make f160-tree``)
     - bce3fcc
     - final; sign-off +0.105 ns, hold +0.048 ns before the ECO, reads +0.223 to +0.311 ns
     - +0.193
     - 0
     - +0.100
     - 0
     - 0
     - 
     - Routed layout of the speed grade (release 3.0)
   * - speed grade bench at 6.250 ns
     - 3c48b85
     - sign-off design, bench, coverage and mutants pass; 23 bench runs on RTL and synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 160 MHz grade bench (release 3.0)
   * - speed grade, full sign-off with --record, six levels
     - b73822b
     - SIGNOFF PASS at all six levels in 88 minutes; extra DRC rules on the grade's GDS passed in 4,195 s
     - +0.250
     - 0
     - +0.106
     - 0
     - 0
     - 563,346
     - Routed layout of the speed grade (release 3.0)
   * - CI, fourteen steps at the grade's release commit
     - dabf199
     - ``make ci`` in a clean clone with an empty HOME, 14 passed in 654 s
     - 
     - 
     - 
     - 
     - 
     - 
     - Routed layout of the speed grade (release 3.0)
   * - release 3.0, clean checkout, --release, six levels
     - dabf199
     - SIGNOFF PASS at all six levels in 80 minutes, the same six DEF checksums; extra DRC rules 2,591 s (2.0) and 3,681 s (3.0)
     - +0.250
     - 0
     - +0.106
     - 0
     - 0
     - 563,346
     - Routed layout of the speed grade (release 3.0)
   * - release 1.3, sign-off power check alone (``--only power``)
     - 9b57d96
     - sign-off power 30.424 mW at typical: clock 4.024, sequential 12.847, combinational 10.248, macro 3.305
     - 
     - 
     - 
     - 
     - 
     - 
     - Power breakdown of releases 1.3 and 3.0
   * - release 3.0, sign-off power check alone
     - 9b57d96
     - sign-off power 34.241 mW at typical, 6.25 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - Power breakdown of releases 1.3 and 3.0
   * - power-recovery level, RTL freeze (``make lp-freeze``)
     - 47167c3
     - sign-off lock, design, bench, coverage (100%, 99.5%) and mutants (28 of 30, 15 of 20) pass; synthesized netlist equal to the RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - RTL freeze and placement of the power-recovery level (release 4.0)
   * - power-recovery level with release 1.0's tree
     - bc884c1
     - global route; clock tree +0.684 ns; estimate 26.393 mW at global route
     - +0.582
     - 0
     - +0.100
     - 4 edges
     - 
     - 560,740
     - RTL freeze and placement of the power-recovery level (release 4.0)
   * - power-recovery level, tree of buffers up to buf_8 (``make lp-tree``)
     - f399c8e
     - global route; estimate 26.500 mW at global route
     - +0.710
     - 0
     - +0.100
     - 
     - 
     - 562,651
     - RTL freeze and placement of the power-recovery level (release 4.0)
   * - power-recovery level, tree bounded as release 2.0's, 2,464.32 x 616.14 um
     - 6dd7f1d
     - global route; global placement +0.300 ns, clock tree +0.754 ns; estimate 26.169 mW at global route
     - +0.762
     - 0
     - +0.101
     - 2 edges
     - 
     - 560,082
     - RTL freeze and placement of the power-recovery level (release 4.0)
   * - baseline without the level's gates (``make lp-base``)
     - 8b26c1f
     - global route; estimate 30.671 mW at global route
     - +0.548
     - 0
     - +0.101
     - 5 edges
     - 
     - 556,683
     - Power estimate of the level's fixes at placement
   * - CI, seventeen steps with the power-recovery level's lock, design, bench, early check and bench runs
     - 655a19a
     - ``make ci`` in a clean clone with an empty HOME, 17 passed in 672 s
     - 
     - 
     - 
     - 
     - 
     - 
     - RTL freeze and placement of the power-recovery level (release 4.0)
   * - power-recovery level, RTL freeze again with ``phase_landing``
     - 6134b4b
     - sign-off lock, design, bench, coverage and mutants pass with the same figures and survivors; 27 bench runs on RTL and synthesis; 17 of 17 bad runs fail
     - 
     - 
     - 
     - 
     - 
     - 
     - RTL freeze and placement of the power-recovery level (release 4.0)
   * - CI, seventeen steps with the fourth framing run
     - 3ec0eae
     - ``make ci`` in a clean clone with an empty HOME, 17 passed in 732 s
     - 
     - 
     - 
     - 
     - 
     - 
     - RTL freeze and placement of the power-recovery level (release 4.0)
   * - power-recovery level, one via column a rail stack (scratch, 7 threads)
     - 7aaba67 with the try's settings uncommitted
     - global route
     - +0.531
     - 0
     - +0.101
     - 5 edges, 6 tracks
     - 
     - 
     - Routed layout of the power-recovery level (release 4.0)
   * - power-recovery level, full stacks at density 0.60 (scratch, 7 threads)
     - 7aaba67 with the try's settings uncommitted
     - global route
     - +0.448
     - 0
     - +0.100
     - 5 edges, 5 tracks
     - 
     - 
     - Routed layout of the power-recovery level (release 4.0)
   * - power-recovery level, one via column at density 0.60 (scratch, 7 threads)
     - 7aaba67 with the try's settings uncommitted
     - global route
     - +0.556
     - 0
     - +0.102
     - none
     - 
     - 
     - Routed layout of the power-recovery level (release 4.0)
   * - power-recovery level, spare flop 155.9 um at detailed placement
     - 7aaba67 with the try's settings uncommitted
     - detailed placement; spare check fails on the flop kind
     - +0.606
     - 0
     - 
     - 
     - 
     - 
     - Routed layout of the power-recovery level (release 4.0)
   * - power-recovery level, routed with its spare flop point
     - 476700e
     - GDS, ECO; sign-off before the ECO +0.675 / +0.055
     - +0.675
     - 0
     - +0.101
     - none
     - 0
     - 560,831
     - Routed layout of the power-recovery level (release 4.0)
   * - power-recovery level, sign-off and own checks
     - 3b8785a
     - sign-off; 30 passed, record not yet written; 25.900 mW; own checks pass
     - +0.675
     - 0
     - +0.101
     - 
     - 0
     - 560,831
     - Routed layout of the power-recovery level (release 4.0)
   * - record run of all seven levels, first try (ran out of memory)
     - b70ba48
     - sign-off; grade's run killed
     - 
     - 
     - 
     - 
     - 
     - 
     - Routed layout of the power-recovery level (release 4.0)
   * - record run of all seven levels
     - 17ee388
     - sign-off; SIGNOFF PASS at all seven in 90 min
     - +0.675
     - 0
     - +0.101
     - 
     - 0
     - 560,831
     - Routed layout of the power-recovery level (release 4.0)
   * - release run of all seven levels from an empty build folder
     - d26573c
     - sign-off; SIGNOFF PASS at all seven in 106 min, figures equal to the record run's
     - +0.675
     - 0
     - +0.101
     - 
     - 0
     - 560,831
     - Routed layout of the power-recovery level (release 4.0)
   * - CI, seventeen steps, after the release run
     - 31a494b
     - ``make ci`` in a clean clone with an empty HOME, 17 passed in 750 s
     - 
     - 
     - 
     - 
     - 
     - 
     - Routed layout of the power-recovery level (release 4.0)
   * - metal stage of releases 1.3, 2.0, 3.0 and 4.0 (trial)
     - 2f84423
     - metal-only ECO; 5, 9, 10 and 9 nets changed, no cell
     - +0.562 / +0.494 / +0.346 / +0.654 (estimate)
     - 0
     - +0.118 / +0.113 / +0.107 / +0.107
     - 
     - 0
     - 553,067 / 456,585 / 563,346 / 560,831
     - Metal revisions of the current releases (1.4, 2.1, 3.1 and 4.1)
   * - reset window run on the layouts of releases 1.3, 2.0, 3.0 and 4.0
     - 1e93d2e
     - timing simulation; FAIL at each, 259 / 101 / 170 / 128 of 1,686 steps at slow, 96 / 36 / 63 / 47 at fast
     - 
     - 
     - 
     - 
     - 
     - 
     - Metal revisions of the current releases (1.4, 2.1, 3.1 and 4.1)
   * - reset window run on the layouts of releases 1.4, 2.1, 3.1 and 4.1
     - 1e93d2e
     - timing simulation; WINDOW PASS at each, 1,686 steps, both corners
     - 
     - 
     - 
     - 
     - 
     - 
     - Metal revisions of the current releases (1.4, 2.1, 3.1 and 4.1)
   * - record runs of ibfb_eco4, ibfb_m4, ibfb_f160, ibfb_lp
     - 62050c1
     - sign-off; SIGNOFF PASS at each, 31 checks
     - +0.424 / +0.312 / +0.250 / +0.675
     - 0
     - +0.124 / +0.120 / +0.106 / +0.101
     - 
     - 0
     - 553,067 / 456,585 / 563,346 / 560,831
     - Metal revisions of the current releases (1.4, 2.1, 3.1 and 4.1)
   * - release run with --record and --release together
     - 62050c1
     - stopped: sign-off writes the record only in a run of its own
     - 
     - 
     - 
     - 
     - 
     - 
     - Metal revisions of the current releases (1.4, 2.1, 3.1 and 4.1)
   * - CI, nineteen steps
     - 62050c1
     - ``make ci`` in a clean clone with an empty HOME, 19 passed in 1,483 s beside a sign-off run
     - 
     - 
     - 
     - 
     - 
     - 
     - Metal revisions of the current releases (1.4, 2.1, 3.1 and 4.1)
   * - release run of all eight levels from an empty build folder
     - f5215f9
     - sign-off; SIGNOFF PASS at all eight in 134 min, figures equal to the record runs'
     - +0.424 / +0.312 / +0.250 / +0.675
     - 0
     - +0.124 / +0.120 / +0.106 / +0.101
     - 
     - 0
     - 553,067 / 456,585 / 563,346 / 560,831
     - Metal revisions of the current releases (1.4, 2.1, 3.1 and 4.1)
   * - clock figures with clock pin transitions on the layouts of releases 1.0 to 4.0, and of 4.1 at 8f4d2f8
     - 0989c58
     - own check; 3 clock pins over 0.15 ns at the slow corner at release 4.0 (worst 0.1565 ns), none at the others
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock pin transitions of release 4.1
   * - metal stage of release 4.0 with its two clock nets over the bound
     - 0989c58
     - metal-only ECO; 15 nets changed, two spare buffers on clock nets, no cell
     - +0.654 (estimate)
     - 0
     - +0.103
     - 
     - 0
     - 560,831
     - Clock pin transitions of release 4.1
   * - ``make signoff-lp``
     - 0989c58
     - sign-off; SIGNOFF FAIL on ``frozen`` (clock tree, four changes), 31 passed; own checks passed but the hand-off SDC check
     - +0.675
     - 0
     - +0.099
     - 
     - 0
     - 560,831
     - Clock pin transitions of release 4.1
   * - record run of ibfb_lp
     - 18163bc
     - sign-off; SIGNOFF PASS, 31 checks
     - +0.675
     - 0
     - +0.099
     - 
     - 0
     - 560,831
     - Clock pin transitions of release 4.1
   * - release run of all eight levels from an empty build folder
     - 93f77a9
     - sign-off; SIGNOFF PASS at all eight in 117 min, figures equal to the record runs'; clock figures with clock pin transitions passed at every level
     - +0.424 / +0.312 / +0.250 / +0.675
     - 0
     - +0.124 / +0.120 / +0.106 / +0.099
     - 
     - 0
     - 553,067 / 456,585 / 563,346 / 560,831
     - Clock pin transitions of release 4.1
   * - CI, nineteen steps
     - df6677c
     - ``make ci`` in a clean clone with an empty HOME, 19 passed in 908 s beside the release run
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock pin transitions of release 4.1
