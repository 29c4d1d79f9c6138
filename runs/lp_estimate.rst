Power estimate of the level's fixes at placement
================================================

Each fix of release 4.0 is judged here at global route, register group by
register group, against an ungated baseline: release 1.3's function laid
out with the level's own outline and flow settings, and run on the level's
bench. Both layouts were read as they stand in ``build/lp/flow`` and
``build/lp/ungated/flow``. Every estimate below runs in its own folder,
``build/lp-estimate/<run>``, and the breakdowns and comparisons are in
``build/lp-estimate/breakdown``.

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

    power_estimate: 34372 instances add up to 26.394 mW in instances.tsv, 0.34 uW from the total
    power_estimate: 33781 instances add up to 30.876 mW in instances.tsv, 0.45 uW from the total

The limit was first 0.001%, and the level's run stopped on it (switching
9.298359 mW in the instances against 9.298067 mW in the total row), so it
was set to 0.01%.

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

    make lp-estimates                        # ten estimates, 25 to 56 s each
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
ungated baseline, global route     ``lp-estimate-ungated-global_route``   30.876  4.008  12.934      10.636         3.298
level, global placement            ``lp-estimate-lp-global_place``        23.592  0.714  10.489      9.098          3.291
level, clock tree                  ``lp-estimate-lp-clock_tree``          26.411  3.496  10.148      9.476          3.291
level, global route                ``lp-estimate-lp-global_route``        26.393  3.496  10.138      9.468          3.291
=================================  =====================================  ======  =====  ==========  =============  =====

Every run annotated 99.65 to 99.74% of the pins, and every bench run
passed.

The fixes, one by one
---------------------

``make lp-estimate-breakdown`` broke down the ungated baseline and the
level at global route and compared them (``fixes.tsv``)::

    power_breakdown: ungated: 30.876 mW in 33781 instances, the estimate 30.876 mW
    power_breakdown: level: 26.394 mW in 34372 instances, the estimate 26.393 mW
    power_breakdown: fixes: fix forward product words: 5.2677 -> 3.7756 mW, tree 0.3849 -> 0.4010 mW, saving 1.4760 mW, gates 0.0258 mW, 196 flops

A fix's power is that of its register groups (flop cells, the logic and
repair buffers assigned to them) with their clock-tree share. In the level
that share holds the new gates and the trees below them, so the gates are
counted against their fix. The gates' own power is also shown apart.
Power in mW, with the five banks summed.

=============================================  =========  =======  =====  ======  ==============
Fix                                            Flops      Ungated  Level  Saving  New gates
=============================================  =========  =======  =====  ======  ==============
bank address words                             40         0.420    0.233  0.187   0.016 (5)
bank write-data words                          144        1.071    0.127  0.945   0.012 (5)
bank read-data words, with read flags          144 + 5    1.204    0.359  0.844   0.015 (5)
forward twiddle words                          88         1.398    1.176  0.222   0.018 (4)
forward product words, with multiplier slice   184 + 12   5.653    4.177  1.476   0.026 (5)
active mask words                              32         0.284    0.001  0.282   none
PHASE register                                 11         0.095    0.007  0.087   0.002 (1)
port read word                                 11         0.097    0.012  0.085   0.002 (1)
PHASE copy                                     11         0.095    0.008  0.087   0.002 (1)
kick gain                                      5          0.043    0.007  0.036   0.002 (1)
all fixes                                      670 + 17   10.358   6.107  4.251   0.095 (28)
=============================================  =========  =======  =====  ======  ==============

The mask words join the active set's existing gate, so they bring no gate
of their own. The read flags cost 0.064 mW and the multiplier slice
0.114 mW, each with its tree share, inside their fixes.

The clock network as a whole and the rest:

=============================================  =======  ======  ======
Part                                           Ungated  Level   Change
=============================================  =======  ======  ======
``clk`` root and trunk (65 and 52 buffers)     1.117    0.908   -0.209
free-clock leaves (148 and 26 buffers)         1.298    0.387   -0.911
gates (59 and 87)                              0.091    0.182   +0.091
trees below the gates                          1.326    1.837   +0.511
``reg_clk`` tree                               0.177    0.182   +0.004
clock network                                  4.009    3.496   -0.513
groups of the fixes, without tree share        8.780    5.149   -3.632
other groups                                   18.087   17.749  -0.338
total                                          30.876   26.394  -4.482
=============================================  =======  ======  ======

The last four rows add up to the total. The fixes' savings also hold
0.619 mW of tree share, more than the clock network loses, because the
free-clock flops that remain share fewer leaves and so take a larger share
of each.

Of the 0.338 mW left over, 0.248 mW is in the forward accumulators, whose
adders now see products that hold in the gap, so it follows from the
product fix. The inverse twiddle words (-0.055 mW), the forward input and
product slices (-0.031 mW) and the hold buffers (-0.028 mW) fall, and the
inverse product words (+0.027 mW), the MAC partial sums (+0.014 mW) and
the amplitude registers (+0.016 mW) rise, with no fix in them. Every other
group moves by less than 0.012 mW.

What the estimate says
----------------------

The estimate supports every fix. Each fix's power falls by more than ten
times the power of its new gates, and the smallest saving, the kick gain's
0.036 mW, is fifteen times its gate's 2.4 uW. No fix fails on either rule
(its groups' power does not fall, or falls by less than its gates cost).

The forward twiddle words are the weakest of the large fixes. Their
saving is in the flop cells (0.875 to 0.673 mW) and their logic, while
their tree share rises from 0.173 to 0.182 mW. The same holds for the
forward transform as a whole. Its three new trees (51 buffers, 0.419 mW)
and nine gates (0.044 mW) take more than the 0.364 mW that the forward
free-clock leaves lose, so the forward saving comes from the flops and the
multipliers held in the gap, not from the clock. The banks' new trees
(0.079 mW) and gates (0.042 mW) are small against the 0.535 mW that the
bank leaves lose.

At global route the level's 26.393 mW is 4.483 mW (14.5%) below the
ungated baseline's 30.876 mW and 4.136 mW (13.5%) below release 1.0's
30.529 mW. The baseline is itself 0.347 mW above release 1.0
(``release_to_ungated.tsv``). Release 1.1's mask words in the coefficient
unit give 0.273 mW of that, and the rest is the net of a larger root and
trunk (+0.220 mW), smaller gated trees (-0.368 mW), the ``reg_clk`` tree
(+0.056 mW) and the forward, inverse and MAC logic (+0.192, +0.087 and
-0.077 mW).

With release 1.3's offset of 0.506 mW, the level's global-route estimate
gives an expected sign-off figure of about 25.9 mW. This is an estimate
only, 1.4 mW under the 27.3 mW goal. Release 1.0's routed layout
estimates the same as its global route (30.529 mW), so routing and fill
add nothing that the estimate sees there. The level's offset can still
differ, because 0.200 mW of release 1.3's parasitics part is in a clock
tree that the level builds anew around 28 more gates.

Seen failing
------------

``make lp-estimate-breakdown-seen-failing`` spoils one input in each of
four copies of the level's estimate, and the script stops on every one::

    truncated: FAIL .../truncated/instances.tsv:20000: cannot parse: _43136_	sg13g2_nor3_
    activity: FAIL .../activity/simulation/activity.saif:40: cannot parse: (gen_bank\[0\]\.u_bank\.read_d
    total: FAIL the unit rows add up to 26.3937 mW, the estimate has 26.4330 mW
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
  more (the banks' select and write flags 0.027 to 0.070 mW), which moves
  power between rows but not out of the clock total.
- Logic that reaches several groups goes to the one with most endpoints
  (2,161 cells, 0.911 mW in the level).
- The level was not estimated past global route, and its routed layout
  and sign-off are not made.
- The timer's total row stays 0.13 to 0.45 uW below the sum of its group
  rows, and the cause was not looked for.
- The read-data part of the activity offset (+0.020 mW) was not traced.
