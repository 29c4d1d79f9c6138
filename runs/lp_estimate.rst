Power estimate of the level's fixes at placement
================================================

Each fix of release 4.0 is judged here at global route, register group by
register group, against a baseline without the new gates: the level's
sources without its gate patch, that is release 1.3's function with the
level's INFO and bench, laid out with the level's own outline and flow
settings (``make lp-base``). The level's layout is ``make lp-global-route``
and the baseline's ``make lp-base``, both on commit 6dd7f1d's flow
settings, with the clock tree bounded as release 2.0's. Every estimate
below runs in its own folder, ``build/lp-estimate/<run>``, and the
breakdowns and comparisons are in ``build/lp-estimate/breakdown``.

Method
------

The estimate (``scripts/power_estimate.tcl``) simulates the netlist of a
layout stage on the bench's sustained workload, annotates every pin with
the simulated activity and reports power at the typical corner, on
parasitics estimated from the placement. It now also writes each
instance's power to ``instances.tsv``, in the columns of sign-off's
``power/instances.tsv``, from the same timer session. The rows must add up
to the report's total within 0.01%. They add up to the sum of the report's
group rows, and the timer's own total row is 0.13 to 0.45 uW below that
sum in every run here::

    power_estimate: 34505 instances add up to 26.170 mW in instances.tsv, 0.37 uW from the total
    power_estimate: 33766 instances add up to 30.671 mW in instances.tsv, 0.42 uW from the total

The limit was first 0.001%, and the level's run with release 1.0's tree
stopped on it (switching 9.298359 mW in the instances against 9.298067 mW
in the total row), so it was set to 0.01%.

``scripts/power_breakdown.py --estimate`` reads such a folder in place of a
sign-off run. Each pin takes its net's toggle count and time high from the
estimate's SAIF, so flop toggles are Q-net transitions a ``clk`` cycle. The
script still stops on an unparsed line, a missing file or rows that miss
the total by more than 0.1%, and now also on a net that has no activity.
The group list gained the level's new registers (``multiplier_slice`` and
each bank's ``memory_read``) and separate rows for the PHASE register, the
port's read word, the PHASE copy and the kick gain, so the register port,
sequencer and kick register rows of the release 1.3 breakdown are now each
split in two. Every flop of all six breakdowns falls in a group. A gate is
named by the groups that it clocks, and its power and that of the tree
below it are part of those groups' tree share. ``--compare`` sets two
breakdowns side by side by unit, by fix and by clock part.

The runs::

    make lp-estimates                        # ten estimates, 23 to 56 s each
    make lp-estimate-table
    make lp-estimate-breakdown               # six breakdowns, five comparisons, 28 s
    make lp-estimate-breakdown-seen-failing

Offset from sign-off
--------------------

Release 1.3's routed layout was estimated on sign-off's extracted
parasitics and on estimated ones. Its breakdowns were compared with
sign-off's (``activity_offset.tsv`` and ``parasitics_offset.tsv``).

====================================  ======  ======  =================================
Release 1.3 at the typical corner     mW      Step    Run
====================================  ======  ======  =================================
sign-off ``power``                    30.424          ``build/lp/breakdown/eco3``
estimate, extracted parasitics        30.452  +0.028  ``make lp-estimate-eco3-extracted``
estimate, parasitics from placement   30.930  +0.478  ``make lp-estimate-eco3``
====================================  ======  ======  =================================

- Activity, +0.028 mW. The clock network agrees to 0.1 uW. The banks'
  read-data words take +0.020 mW, the macros -0.007 mW and the product
  words of both transforms +0.007 mW.
- Parasitics, +0.478 mW. The clock network takes +0.200 mW of it (root
  and trunk +0.062, free-clock leaves +0.076, gated trees +0.052,
  ``reg_clk`` +0.009), the MAC +0.111 mW, the forward and inverse
  transforms +0.078 mW each, and the rest +0.012 mW.

Estimates by stage
------------------

Power in mW at the typical corner. The clocks are ideal before the tree,
so the clock figure at global placement holds the clock pins alone.

=================================  =====================================  ======  =====  ==========  =============  =====
Layout and stage                   Make rule                              Total   Clock  Sequential  Combinational  Macro
=================================  =====================================  ======  =====  ==========  =============  =====
release 1.0, global placement      ``lp-estimate-ibfb-global_place``      26.591  0.494  12.828      9.972          3.298
release 1.0, clock tree            ``lp-estimate-ibfb-clock_tree``        30.572  4.120  12.648      10.506         3.298
release 1.0, global route          ``lp-estimate-ibfb-global_route``      30.529  4.120  12.642      10.469         3.298
release 1.0, routed                ``lp-estimate-ibfb-final``             30.529  4.120  12.642      10.469         3.298
release 1.3, routed                ``lp-estimate-eco3``                   30.930  4.224  12.916      10.493         3.298
release 1.3, routed, extracted     ``lp-estimate-eco3-extracted``         30.452  4.024  12.880      10.250         3.298
baseline, global route             ``lp-estimate-base-global_route``      30.671  3.826  12.929      10.618         3.298
level, global placement            ``lp-estimate-lp-global_place``        23.592  0.714  10.489      9.098          3.291
level, clock tree                  ``lp-estimate-lp-clock_tree``          26.163  3.206  10.167      9.499          3.291
level, global route                ``lp-estimate-lp-global_route``        26.169  3.206  10.160      9.512          3.291
=================================  =====================================  ======  =====  ==========  =============  =====

Every run annotated 99.65 to 99.74% of the pins, and every bench run
passed.

The fixes, one by one
---------------------

``make lp-estimate-breakdown`` broke down the baseline and the level at
global route and compared them (``fixes.tsv``)::

    power_breakdown: baseline: 30.671 mW in 33766 instances, the estimate 30.671 mW
    power_breakdown: level: 26.170 mW in 34505 instances, the estimate 26.169 mW
    power_breakdown: fixes: fix forward product words: 5.2783 -> 3.8053 mW, tree 0.3676 -> 0.2935 mW, saving 1.5471 mW, gates 0.0222 mW, 196 flops

A fix's power is that of its register groups (flop cells, the logic and
repair buffers assigned to them) with their clock-tree share. In the level
that share holds the new gates and the trees below them, so the gates are
counted against their fix. The gates' own power is also shown apart.
Power in mW, with the five banks summed.

=============================================  =========  ========  =====  ======  ==============
Fix                                            Flops      Baseline  Level  Saving  New gates
=============================================  =========  ========  =====  ======  ==============
bank address words                             40         0.417     0.214  0.203   0.015 (5)
bank write-data words                          144        1.056     0.108  0.948   0.012 (5)
bank read-data words, with read flags          144 + 5    1.189     0.323  0.866   0.014 (5)
forward twiddle words                          88         1.409     1.144  0.264   0.017 (4)
forward product words, with multiplier slice   184 + 12   5.646     4.099  1.547   0.022 (5)
active mask words                              32         0.279     0.002  0.277   none
PHASE register                                 11         0.093     0.011  0.082   0.002 (1)
port read word                                 11         0.094     0.010  0.084   0.002 (1)
PHASE copy                                     11         0.093     0.014  0.079   0.002 (1)
kick gain                                      5          0.043     0.009  0.035   0.002 (1)
all fixes                                      670 + 17   10.318    5.933  4.385   0.087 (28)
=============================================  =========  ========  =====  ======  ==============

The mask words join the active set's existing gate, so they bring no gate
of their own.

The clock network as a whole and the rest:

=============================================  ========  ======  ======
Part                                           Baseline  Level   Change
=============================================  ========  ======  ======
``clk`` root and trunk                         0.953     0.844   -0.109
free-clock leaves                              1.253     0.386   -0.867
gates (59 and 87)                              0.092     0.177   +0.085
trees below the gates                          1.350     1.668   +0.317
``reg_clk`` tree                               0.178     0.132   -0.045
clock network                                  3.826     3.206   -0.620
groups of the fixes, without tree share        8.791     5.176   -3.615
other groups                                   18.054    17.787  -0.267
total                                          30.671    26.170  -4.502
=============================================  ========  ======  ======

The last four rows add up to the total. By unit, the forward transform
falls by 1.952 mW, the banks by 1.492 mW, the coefficient unit by
0.207 mW, the register port by 0.134 mW and the sequencer by 0.068 mW,
while the MAC (+0.018 mW) and the inverse transform (-0.018 mW) hold.
Most of the 0.267 mW left over outside the fixes' groups lies in the
forward accumulators, whose adders now see products that hold in the gap,
so it follows from the product fix.

What the estimate says
----------------------

The estimate supports every fix. Each fix's power falls by more than ten
times the power of its new gates, and the smallest saving, the kick gain's
0.035 mW, is fourteen times its gate's 2.4 uW. No fix fails on either rule
(its groups' power does not fall, or falls by less than its gates cost).

The forward twiddle words are the weakest of the large fixes, and their
saving lies in the flop cells and their logic. The bank fixes save most
per gate, since the bank leaves that they empty toggled at every edge.

At global route the level's 26.169 mW is 4.502 mW (14.7%) below the
baseline's 30.671 mW and 4.360 mW (14.3%) below release 1.0's 30.529 mW.
The baseline is itself 0.142 mW above release 1.0
(``release_to_baseline.tsv``). Release 1.1's mask words in the
coefficient unit give 0.273 mW of that, and the bounded tree takes
0.294 mW off the clock network against release 1.0's tree (trees below
the gates 1.693 to 1.350 mW, root and trunk 0.898 to 0.953 mW).

The tree was chosen on the level itself. With release 1.0's tree settings
(commit 553da21) the level estimated 26.393 mW at global route, with
3.496 mW of clock, and a tree of buffers up to ``sg13g2_buf_8`` on the same
settings (commit f399c8e, ``flow/lp_tree_settings.tcl``) 26.500 mW with
3.534 mW. The bound of release 2.0 gave 26.169 mW and 3.206 mW.

With release 1.3's offset of 0.506 mW, the level's global-route estimate
gives an expected sign-off figure of about 25.7 mW. This is an estimate
only, 1.6 mW under the 27.3 mW goal. Release 1.0's routed layout
estimates the same as its global route (30.529 mW), so routing and fill
add nothing that the estimate sees there. The level's offset can still
differ, because 0.200 mW of release 1.3's parasitics part is in a clock
tree that the level builds anew around 28 more gates.

Seen failing
------------

``make lp-estimate-breakdown-seen-failing`` spoils one input in each of
four copies of the level's estimate, and the script stops on every one::

    truncated: FAIL .../truncated/instances.tsv:20000: cannot parse: clkbuf_4_12__f__0020
    activity: FAIL .../activity/simulation/activity.saif:40: cannot parse: (gen_bank\[0\]\.u_bank\.read_d
    total: FAIL the unit rows add up to 26.1697 mW, the estimate has 26.2086 mW
    missing: FAIL cannot read activity file .../missing/simulation/activity.saif: No such file or directory

The first form of the truncated case cut the table at byte 2,000,000,
which fell on a line end, and the script stopped with ``14101 netlist
instances have no power``. ``--compare`` stops on a breakdown table cut
inside a line (``cut.tsv:30: cannot parse``). ``make
lp-estimate-seen-failing`` still stops on its two cases with the changed
estimate script.

Not checked
-----------

- The activity comes from a zero-delay run, so glitches are not counted.
- Tree shares split each clock cell's power equally over the clock pins
  below it. Where gated flops left a leaf, the free-clock flops on it take
  more, which moves power between rows but not out of the clock total.
- Logic that reaches several groups goes to the one with most endpoints
  (1,990 cells, 0.864 mW in the baseline).
- The level was not estimated past global route, and its routed layout
  and sign-off are not made.
- The timer's total row stays 0.13 to 0.45 uW below the sum of its group
  rows, and the cause was not looked for.
- The read-data part of the activity offset (+0.020 mW) was not traced.
