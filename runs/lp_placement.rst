RTL freeze and placement of the power-recovery level (release 4.0)
===================================================================

The level ``ibfb_lp`` is release 1.3's function at five modes and 144 MHz
with clock gates on the register words that hold their value in most
cycles. Its sources are release 3.0's patch stack followed by three patches
of its own: ``lp/info.patch`` (INFO's base-layer field 2, so INFO reads
0x025), ``lp/rtl.patch`` (the gates) and ``lp/bench.patch`` (the model's
field and four framing runs). The breakdown that chose the fixes is in the
record "Power breakdown of releases 1.3 and 3.0", and the estimate that
judges each of them in "Power estimate of the level's fixes at placement".
This record covers the frozen RTL, the outline, the placement through
global route and the choice of the clock tree.

RTL freeze
----------

``make lp-freeze`` on 47167c3 (``signoff run signoff/ibfb_lp.toml --only
lock,design,bench,coverage,mutants``, 3 min 49 s)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 95 s
    PASS  coverage     3 of 3 items passed, 98 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.5% by the design's own bench alone, which is what binds at a release
    PASS  mutants      3 of 3 items passed, 226 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
    figures: bench_kick_slices_per_turn=1024 bench_kick_latency_cycles=15

The RTL has not changed since. ``make lp-freeze`` on 6134b4b, with the
fourth framing run below, gave the same lines and survivors.
``make lp-equivalence-synth`` proved the synthesized netlist equal to the
patched RTL with the scan controls at 0 (EQUIVALENT in 6 s, five banks
compared at their pins). ``make lp-bench-runs`` passed all 27 runs (the
twelve of the design file, the eleven of release 1.3 and the four framing
runs) on the RTL and on the synthesized netlist
(``DESIGN=build/lp/synth/ibfb.v``) at 6.944 ns, with 1,024 kick slices a
turn and a latency of 15 cycles.

A PHASE copy in the sequencer that loads one edge late (its gate enabled
by the registered strobe) first passed every run, since no run captured a
marker on the edge at which a PHASE write lands. The run
``phase_landing`` writes PHASE during a run so that it lands near a
marker, with the request's lead stepped from 62 to 34 ns over eight
steps of two turns, and tells from the kicks which case a step hit: the
window at the marker survives only if the write landed on that edge or
later, and a new run starts there only if it landed on it or earlier. It
hit the landing edge twice and the edges before and after it, and fails
if it does not. It also showed that the bench's tracker bounded a PHASE
write's landing by the core's acknowledge, while the specification puts it
one edge later, at the copy. The level's bench patch moves that bound. The
released benches keep it, and none of their runs reaches the case.

The survivors are 8 and 10 in the draw over all modules and 92, 100, 107
and 109 in the control draw: release 3.0's six (9, 10, 92, 99, 107, 109
there) under the level's numbers. We read them again for the gated banks.
Survivor 8 is the positive saturation value of mode 1's real amplitude,
which mode 1 never reaches. Survivors 10 and 100 hold bank 2's macro enable
or its registered select at 1. The macro then also reads at the held
address in idle cycles, but the read-data word loads only after a
scheduled read (its flag comes from the registered select and write, and
in survivor 100 from the stuck select, which still loads the scheduled
read's output), and the write strobe is unchanged. Survivor 92 holds
``A_REN`` high during writes, and the read-data word does not load after a
write. Survivors 107 and 109 are in the inverse transform's slice count and
the port's acknowledge, which the level does not change. No further test
was added for them.

``make lp-bench-seen-failing`` holds 17 bad runs failing with the bench's
own line: a wrong tap in three runs, REVISION 1 in three, base-layer field
1 in four and a model with the field one bit low, an input register that
loads only inside the window in all three framing runs, and a bank
read-data word loaded one edge late in the workload and ``reframe_phase0``
(``kick output unknown at clk edge 2889``, since the late word takes an
unwritten row of a tap above the history depth), and the late PHASE copy
in ``phase_landing`` alone (``kick mismatch at clk edge 15525``). Of the
existing runs only ``markers`` and its second seed catch the gated input
register.

Outline
-------

The synthesized netlist has 25,968 cells (release 1.3's function without
the gates, ``make lp-base``, has 25,991), 477,441 um2 at scan-twin area,
with 87 clock gates against 59 and 4,233 flops against 4,216. The floorplan
solves the released rule with the banks (247,442 um2) and 105 spare
clusters (20,004 um2) at 54%: a core height of 569.90 um, 150.77 rows of
3.78 um, so 151 rows, a core of 570.78 um and a die height of 616.14 um.
Four heights are 2,464.56 um, on half a track, so the width is rounded down
to whole tracks: die 2,464.32 x 616.14 um (1,518,366 um2), core 2,424.00 x
570.78 um. This is release 3.0's outline. The floorplan check finds 53.8%
at the start with the spares.

Placement
---------

``make lp-global-route`` with ``flow/lp_settings.tcl`` of 6dd7f1d. The
stages from the floorplan to global route took 23 s of wall time on 8
threads.

==================  ==========  ==========  ===================  =========
Stage               Setup WNS   Hold WNS    Overflow             Cell area
==================  ==========  ==========  ===================  =========
global placement    +0.300 ns
detailed placement  +0.714 ns   -0.546 ns                        
clock tree          +0.754 ns   +0.100 ns                        
global route        +0.762 ns   +0.101 ns   2 edges, 2 tracks    560,082
==================  ==========  ==========  ===================  =========

The global-placement slack is ``make lp-place-slack``'s, by unit and path
class, from ``u_forward.multiplier_slice[3]`` to mode 3's product word, the
new gated copy of the slice. The SRAM reads keep +1.001 ns there and
+0.895 to +0.939 ns after the tree, and the clock-gate enables +2.807 ns
there and +1.675 ns after the tree. Both remaining overflow edges lie beside TopMetal1 straps (x 1,720.8
and 1,807.2 um, y 410 to 439 um, in the forward band under bank 3), and
both have free tracks. The floorplan check passed 46 of 46 items, the site
check every one of 2,150 registers at 0.00 um with the 338 bank registers,
and the spare check 14 of 14 (the flop kind within 147.4 um, at the south
edge under the inverse transform, every other kind within 112.9 um). Picture:
``doc/layout_lp.png`` (``make doc/layout_lp.png``).

Clock tree for power
--------------------

The tree was judged on the level's own placement against release 1.0's tree
settings, by the estimate at global route, the builder's skew, the bank
clocks and the hold buffers (``make lp-hold-by-bank``, ``make
lp-gate-trees``).

=====================================  ===============  ===============  ==============
Level at global route                  Release 1.0's    Buffers up to    Bounded as
                                       tree (bc884c1)   buf_8 (f399c8e)  release 2.0's
=====================================  ===============  ===============  ==============
estimate, total                        26.393 mW        26.500 mW        26.169 mW
estimate, clock                        3.496 mW         3.534 mW         3.206 mW
``clk`` skew after the builder         0.183 ns         0.137 ns         0.081 ns
registers apart by the timer           0.310 ns         0.283 ns         0.204 ns
macros after their read-data regs      -0.171..-0.073   -0.113..-0.060   -0.034..+0.027
hold buffers at the banks, of all      397 of 430       not counted      378 of 448
setup WNS                              +0.582 ns        +0.710 ns        +0.762 ns
=====================================  ===============  ===============  ==============

Release 1.0's tree spends its skew bound on timing. On the level its
gated read-data registers came 0.07 to 0.17 ns after their macros, which
broke the stage's 0.15 ns check at bank 1 until the check allowed a lead
for gated registers (bc884c1). The bound of release 2.0, 0.07 ns below the
limit, gave the lowest clock power, the lowest skew and the best slack,
and put the macros within 0.034 ns of their read-data registers, so the
lead allowance was taken out again and the released clock-tree stage is
unchanged. The reads lose the lead (about 0.1 ns) and keep 0.90 ns. The
bank inputs took 19 fewer hold buffers. The tree of smaller buffers cost
0.04 mW more than release 1.0's and was dropped.

The bounded tree does not keep the gates beside their groups. The gates
stand 150 um on average from their registers' centre after placement. The
tree builder without the bound moved them to 21 um on average on the
level (the tree of smaller buffers; 26 um at release 1.0), while the
bounded tree leaves them at 120 um on average (226 um at most, the inverse
pipeline's gate 190 um), and builds the trees below them of inverters. It still takes 0.290 mW less clock power in
the estimate, with both the trunk (0.844 against 0.908 mW) and the trees
below the gates (1.668 against 1.837 mW) lower, so we keep it and do not
place the gates by hand.

Bank clocking
-------------

The level keeps release 1.0's bank clocking: each macro's ``A_CLK`` is a
sink of the free ``clk`` tree, above every gate of its pin registers, and
the clock-tree stage checks it against its read-data registers within the
skew limit. Release 3.0's bank buffers are not used, since its bank-clock
step would put the macro under the read-data gate. Hold buffers by bank at
global route (``make lp-hold-by-bank``)::

    release 1.0:  37, 82, 90, 65, 85  (359 of 400 at the banks' inputs)
    level:        49, 81, 84, 82, 82  (378 of 448 at the banks' inputs)

The macros' address and data hold times of up to 1.38 ns set these, and
the lead that release 1.0's tree gave the level changed them little (397
of 430), as the review found. The buffers at the banks' inputs switch only
when their gated registers load.

Power grid and routing
----------------------

The rail via stacks are the released ones, full width under each strap.
The level's global route ends with 2 gcell edges over the adjusted
capacity by one track each, beside the straps at x 1,720 and 1,820 um,
with free tracks on both. That is too little to narrow the stacks, which
raised release 3.0's static drop six times, so they stay as released until
the detailed route shows a need.

The global-route stage now removes its old congestion map before it
routes (6581302). A clone of 6581302 with release 3.0's build folder ran
``make eco3-gds m4-gds f160-gds``: only the global routes of releases
1.0, 2.0 and 3.0 ran again (30 s), their databases came out byte for byte
the same, no later stage ran, and the six DEF checksums stayed 486529ea,
7ea6fdba, ca8e2f2a, e3923a9d, 05288d96 and 30ae5d0d. The released flow
files of HEAD are those of 6581302.

Power at each stage
-------------------

Estimates at the typical corner on placement parasitics (``make
lp-estimates``), in mW. Release 1.3's routed layout reads 0.506 mW above
sign-off's 30.424 mW in the same estimate.

================  =========  ===========  ============
Stage             Level      Baseline     Release 1.0
================  =========  ===========  ============
global placement  23.592                  26.591
clock tree        26.163                  30.572
global route      26.169     30.671       30.529
================  =========  ===========  ============

Global placement has ideal clocks and no tree. The level's expected
sign-off figure is about 25.7 mW, an estimate, against the goal of
27.3 mW.

Not run or open
---------------

- Nothing of the level has been routed in detail or through sign-off's
  layout, timing or power checks. The early check passed on the
  synthesized netlist (``make ci-lp-early``).
- Clock skew and port skew of the routed tree, and hold at the fast corner
  after routing, are not measured yet.
- The framing runs are extra runs, which sign-off's bench check does not
  take. CI runs them through ``make lp-bench-runs`` on the RTL.
- The two overflow edges beside the straps are left to the detailed router.
- The spare flop kind reaches 147.4 um of the 150 um limit at the south
  edge under the inverse transform.
- The east end under bank 4 holds only spares and the bank's registers, as
  at release 3.0.
