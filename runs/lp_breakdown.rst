Power breakdown of releases 1.3 and 3.0
=======================================

Sign-off's ``power`` check was run on release 1.3 and on release 3.0 with
the released bench's workload at the typical corner::

    signoff run signoff/ibfb_eco3.toml --only power --out build/lp/breakdown/eco3
    PASS  power        4 of 4 items passed, 159 s
    figures: power_mw=30.424
    signoff run signoff/ibfb_f160.toml --only power --out build/lp/breakdown/f160
    PASS  power        4 of 4 items passed, 175 s
    figures: power_mw=34.241

``make lp-breakdown`` runs ``scripts/power_breakdown.py`` on each run's
instance power and activity and on the level's routed netlist, in about
9 s for both. Every partition adds up to
sign-off's figure, and the script stops when one is more than 0.1% off::

    power_breakdown: release 1.3: 30.424 mW in 172299 instances, sign-off 30.424 mW
    power_breakdown: release 3.0: 34.241 mW in 185814 instances, sign-off 34.241 mW

Flops and macros are grouped by name. A logic cell or repair buffer goes to
the group whose endpoints (flop data and scan pins, macro inputs, gate
enables, output ports) it reaches first, and to the one with the most
endpoints when it reaches several (1,891 cells, 0.80 mW, in release 1.3).
The tree share gives each clock cell's power to the clock pins below it in
equal parts and is not part of the total. Toggles are Q transitions a
``clk`` cycle, and duty is the share of its clock's edges that reach a
flop. The full tables are in ``build/lp/breakdown/*_breakdown.tsv``.

Release 1.3 by unit and group
-----------------------------

Power in mW, with release 3.0's total at 6.25 ns in the last column.

==========================  =======  ==================  ======  ======  ==========  ===========
Unit                        Cells    Flops free / gated  Total   Repair  Tree share  Release 3.0
==========================  =======  ==================  ======  ======  ==========  ===========
``u_forward``               7,843    300 / 387           9.102   1.280   1.088       10.170
``u_mac``                   6,634    7 / 536             4.608   0.778   0.784       5.058
``u_inverse``               9,174    30 / 540            6.258   0.533   0.733       6.988
``u_sequencer``             346      78 / 0              0.536   0.004   0.212       0.594
``u_regport``               1,488    59 / 33             0.241   0.001   0.109       0.262
``u_coeffs``                2,423    64 / 1,834          0.299   0.008   0.245       0.334
``gen_bank[0] to [4]``      573      338 / 0             5.217   0.084   0.832       5.792
resets, synchronizers, top  612      10 / 0              0.066   0.027   0.020       0.073
clock network               813                          4.024                       4.901
other cells                 142,393                      0.072                       0.069
total                       172,299  886 / 3,330         30.424  2.715   4.024       34.241
==========================  =======  ==================  ======  ======  ==========  ===========

Power in mW, with the five banks summed.

================================  ==================  =====  ==========  ======  ==========  =======  =====
Register group                    Flops free / gated  Total  Flop cells  Repair  Tree share  Toggles  Duty
================================  ==================  =====  ==========  ======  ==========  =======  =====
forward input and product slices  24 / 0              0.271  0.241       0.030   0.047       0.420    1.000
forward twiddle words             88 / 0              1.213  0.887       0.094   0.165       0.434    1.000
forward product words             184 / 0             5.058  1.826       1.030   0.368       0.435    1.000
forward accumulators              0 / 243             2.167  1.492       0.061   0.475       0.198    0.666
forward amplitudes                0 / 144             0.368  0.200       0.064   0.024       0.008    0.021
MAC operands                      0 / 64              0.847  0.471       0.235   0.215       0.277    0.830
MAC products                      0 / 120             2.390  0.875       0.400   0.318       0.256    0.830
MAC accumulators                  0 / 64              0.421  0.421       0.000   0.164       0.224    0.830
MAC partial sums                  0 / 288             0.901  0.425       0.142   0.068       0.007    0.021
inverse amplitudes                0 / 144             0.363  0.222       0.109   0.100       0.008    0.021
inverse twiddle words             0 / 88              0.858  0.642       0.091   0.124       0.288    0.726
inverse product words             0 / 216             3.708  1.390       0.287   0.307       0.232    0.726
inverse adder tree                0 / 92              1.071  0.593       0.040   0.130       0.241    0.726
inverse kick gain                 5 / 0               0.031  0.031       0.000   0.010       0.000    1.000
inverse kick registers            16 / 0              0.166  0.115       0.005   0.032       0.204    1.000
sequencer PHASE copy              11 / 0              0.070  0.070       0.000   0.033       0.000    1.000
sequencer                         67 / 0              0.466  0.431       0.004   0.179       0.138    1.000
port PHASE register               11 / 0              0.067  0.067       0.000   0.026       0.000    1.000
port read word                    11 / 0              0.067  0.067       0.000   0.025       0.000    1.000
register port                     37 / 33             0.107  0.105       0.001   0.058       0.001    0.535
shadow set (``reg_clk``)          0 / 965             0.018  0.016       0.002   0.094       0.000    0.002
active set                        0 / 869             0.011  0.007       0.004   0.029       0.000    0.000
mask words, shadow and active     64 / 0              0.271  0.265       0.002   0.123       0.000    1.000
bank macros                                           3.324              0.018   0.063
bank address                      40 / 0              0.318  0.253       0.058   0.099       0.171    1.000
bank write data                   144 / 0             0.692  0.692       0.000   0.324       0.008    1.000
bank read data                    144 / 0             0.820  0.813       0.007   0.322       0.042    1.000
bank select and write             10 / 0              0.064  0.063       0.001   0.023       0.062    1.000
flags, synchronizers, outputs     30 / 0              0.200  0.167       0.029   0.077       0.064    1.000
================================  ==================  =====  ==========  ======  ==========  =======  =====

The clock network takes 4.024 mW, as in sign-off's clock figure: root and
trunk 0.842 mW (49 buffers), leaves of free-clock flops 1.303 mW (banks
0.549, forward 0.422, sequencer 0.164), trees below the gates 1.641 mW
(inverse pipeline 0.527, forward accumulators 0.449, MAC 0.648), the 59
gates 0.089 mW and the ``reg_clk`` tree 0.149 mW.

The plan's estimates
--------------------

All five estimates in "Where the power goes" of the plan of release 4.0
hold.

- Banks, 3.2 mW: the five macros take 3.305 mW (0.659 to 0.662 mW each).
- ``A_REN`` high in deselected banks, 0.18 mW: sign-off gives that state
  0.0348 mW a bank, 0.174 mW for five.
- A free-clock scan flop, about 6 uW: the 380 free-clock flops whose Q
  toggles less than 0.02 a cycle take 4.73 uW in the cell and 2.21 uW of
  tree, 6.9 uW. Gated flops in the same state take 0.52 uW.
- Bank pin registers, about 1.6 mW: the 328 address and data registers
  idle in 0.91 of their edges. At 4.73 uW of cell and 1.60 uW of bank leaf
  each, gating them saves about 1.88 mW, less about 0.05 mW for 15 gates.
- Forward twiddle and product words, about 0.5 mW: 272 flops at 4.73 uW
  and 1.41 uW of forward leaf, idle in 16 of 48 cycles, give 0.56 mW.

The named causes therefore give about 2.5 mW of the 3.12 mW needed.

Further items
-------------

- Forward datapath in the gap, about 1.2 mW. The product words' logic and
  repair buffers take 3.23 mW, those of the twiddle words 0.33 mW. Slices
  and twiddles toggle 0.42 and 0.43 a cycle, because the twiddles follow
  the slice number through the gap, while the accumulators load in 0.666
  of the cycles. The activity holds averages only, so a third is put in
  the 16 gap cycles on the assumption that it is even over the slot.
- Repair buffers, 2.715 mW. The forward product words hold 1.030 mW of
  them: 0.39 mW on the twiddle words' fan-out, 0.07 mW on the input
  slice's own fan-out and 0.58 mW inside the multipliers. A third of that
  is in the item above. The MAC holds 0.778 mW, the inverse 0.533 mW.
- Trees below the gates, 1.641 mW. For each enabled edge they cost from
  1.8 uW a flop (inverse pipeline) to 3.7 uW (MAC operands, 13 buffers for
  64 flops), against 1.6 uW on the free leaves of the banks.
- Clock root and trunk, 0.842 mW at every edge, whatever is gated below.
- Inverse pipeline, 6.258 mW and 0.527 mW of tree. Its gate is open in
  0.726 of the cycles (32 kick slices and three pipeline stages). The
  twiddle words change at each of those edges, so all eight multipliers
  switch (product words 3.708 mW) while the amplitudes change once a slot.
- Free-clock registers that hold: the mask words (0.271 mW and 0.123 mW of
  tree, no toggles), and the sequencer (0.536 and 0.212 mW).

Release 3.0 takes 214.0 pJ a cycle against 211.3 pJ. Its clock network
takes 30.6 pJ a cycle against 27.9 pJ, most of the difference in the root
and trunk (1.218 mW) and the bank leaves (0.728 mW). Five buffers of its
bank clocks drive a macro and further buffers each, and count as leaves.

Seen failing
------------

``make lp-breakdown-seen-failing`` spoils one input in each of five copies
of the release 1.3 run, and the script stops on every one::

    truncated: FAIL .../truncated/power/instances.tsv:111596: cannot parse: FILLER_77_3159  sg13g2_fill_2  0.0
    short: FAIL 33330 netlist instances have no power, first _21642_
    total: FAIL the unit rows add up to 30.4237 mW, sign-off has 30.4700 mW
    activity: FAIL .../activity/activity.tcl:117097: cannot parse: set_power_activity -global 0.1
    missing: FAIL cannot read activity file .../missing/activity/activity.tcl: No such file or directory

Not checked
-----------

- Sign-off weighs the macro's clock-pin states with its enables taken as
  independent. It counts reads at 0.160 of the edges and writes at 0.0035,
  where the schedule has 0.146 and 0.021, so the banks take 3.27 mW at the
  clock pins against 3.41 mW by the schedule. With ``A_REN`` high in reads
  alone (duty 7/48), the same rule would count reads at 0.024 of the edges,
  and the banks' figure would fall by about 2.5 mW with no read removed.
- The activity comes from a zero-delay run, so glitches are not counted.
- The split of the shared cells was not compared with an even split.
