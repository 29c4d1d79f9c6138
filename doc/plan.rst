IBFB block specification
========================

The ``ibfb`` block is the intra-bunch mode feedback processor of the transverse
damper. It takes one 12-bit difference-signal slice in every 144 MHz cycle,
measures the head-tail mode amplitudes of each bunch with a 32-point DFT,
filters every mode over the last eight turns with a complex FIR, and rebuilds a
14-bit kick for every slice of the bunch. One chip carries one block per
transverse plane. The block is one flat level on IHP SG13G2 with five
single-port SRAM banks, one per mode, laid out as a 4:1 strip between the ADC capture block
to the north and the kick DAC driver to the south.

The ports and registers are specified in the IBFB interface document. This
document defines the function, the timing of every unit, the clocks and resets,
the floorplan and the sizes that follow from them.

Beam timing
-----------

A turn is 1,536 cycles of ``clk``. It holds 32 bunch slots of 48 cycles, one
slot per 3.0 MHz RF bucket. In each slot, slices 0 to 31 form the bunch window
and slices 32 to 47 form the gap.

The revolution marker ``rev_marker`` is a one-cycle pulse, synchronous to
``clk``, once per turn. It is captured into the input stage at the same edge as
the slice that arrives with it. The first slice of bunch 0 is the slice captured
``PHASE`` cycles after the edge that captures the marker, so with ``PHASE`` = 0
the slice captured together with the marker is slice 0 of bunch 0.

We number every ``clk`` edge by the slice that the input register loads at it.
Within a bunch, edge 0 is the edge that loads slice 31. All pipeline timing
below counts from that edge.

Sizing parameter
----------------

``MODES`` is the number of head-tail modes (3 to 5). It sets the number of
forward and inverse multipliers, banks and partial sums. It does not change the
throughput. The block is built with MODES = 5, the count that came nearest
the planned 31,000 cells in trial synthesis, so it has five banks and a
latency of 15 cycles. Tables below that give edges for four modes say so.

Arithmetic
----------

Every narrowing adds half an LSB of the result, shifts right arithmetically and
then saturates to the result width. We call this "round and saturate" below.
Widths follow the bit-growth rule of the FIR tutorial (section "Optimization 5:
Bitwidth Optimization"): a product is as wide as the sum of its operand widths,
and a sum of N terms grows by ceil(log2 N) bits. Sums of more than two terms use
the balanced adder tree of the same tutorial (section "Optimization 3: Loop
Unrolling").

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Definition
   * - slice x[n]
     - s12
     - input, n = 0 to 31 within the window
   * - twiddles C[m][n], S[m][n]
     - s11, 1.0 = 512
     - C = floor(512 cos(2 pi m n / 32) + 0.5), S = floor(512 sin(2 pi m n / 32) + 0.5)
   * - forward bin Xr[m], Xi[m]
     - s28
     - Xr = sum of x[n] C[m][n], Xi = minus the sum of x[n] S[m][n], over n = 0 to 31
   * - stored amplitude A[m]
     - s16 + s16
     - each of Xr, Xi rounded and saturated after a shift of 10 bits
   * - SRAM word
     - 32 bits
     - {Ai[15:0], Ar[15:0]}
   * - coefficient h[m][k]
     - s12 + s12, 1.0 = 1024
     - tap k = 0 applies to the current turn, k = 1 to 7 to earlier turns
   * - MAC sum Y[m]
     - s32 + s32
     - sum over the enabled taps of h[m][k] A[m] of turn t - k, as a complex product
   * - filtered amplitude F[m]
     - s16 + s16
     - Yr and Yi each rounded and saturated after a shift of 10 bits
   * - inverse sum z[n]
     - s30 (s31 at 5 modes)
     - sum over m of Fr[m] C[m][n] - Fi[m] S[m][n], n = 0 to 31
   * - kick k[n]
     - s14
     - z[n] rounded and saturated after a shift of GAIN bits (0 to 31)

The complex product of the MAC is Yr += hr Ar - hi Ai and Yi += hr Ai + hi Ar.
Each partial product is s28, each real or imaginary term is s29, and eight
terms fit in s32.

The rounding add of the kick is 32 bits wide (33 at five modes), two bits wider
than the inverse sum, because half an LSB at GAIN 30 or 31 does not fit in the
sum's own width. At GAIN 0 no rounding is added. A zero sum therefore gives a
zero kick at every gain.

The forward bins stay within the stored range. A full-scale slice train of
-2048 in phase with mode 0 gives Xr = -2048 x 512 x 32 = -2^25, which narrows
to -32768 exactly, and +2047 in every slice gives 33,538,048, which narrows to
32752. The forward narrowing saturates like every other, but no input reaches
its limits. Modes 1 to 4 stay far inside, since the magnitudes of their
twiddles sum to at most 10,396 over a window (at modes 1 and 3, whose
twiddles are the whole table). Mode 1's cosine twiddles sum to +5,198 over
their positive values
and -5,198 over their negative ones, so its real part peaks at
2,047 x 5,198 + 2,048 x 5,198 = 21,285,810, which narrows to 20,787. A
reframe restarts the sum, so no window adds more than its 32 slices, and
the 28-bit accumulator never wraps. The MAC and kick narrowings do saturate. The reference model
defines every value bit for bit, and the RTL matches it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - sequencer
     - ``ibfb_sequencer``
     - marker lock and check, its own copy of PHASE, slot and bunch counters, run state, history depth, turn index, the static schedule of the MAC and the banks, the commit window
   * - forward transform
     - ``ibfb_forward``
     - input register, 2 x MODES multipliers (slice x twiddle), 2 x MODES 28-bit accumulators, narrowing to 16 bits
   * - bank
     - ``ibfb_bank``, one per mode
     - one ``ibfb_sram``, its address and write registers and the read-data register at the SRAM pins
   * - multiply-accumulate
     - ``ibfb_mac``
     - one complex MAC (four 16 x 12 multipliers), 32-bit complex accumulator, one partial sum per mode, narrowing of F
   * - inverse transform
     - ``ibfb_inverse``
     - 2 x MODES multipliers (F x twiddle), balanced adder tree, gain shift, rounding, saturation, kick register
   * - register port
     - ``ibfb_regport``
     - the host handshake on ``reg_clk``, the held request word, the core end of the handshake on ``clk``, CONTROL, PHASE, COMMIT, STATUS and INFO
   * - coefficient sets
     - ``ibfb_coeffs``
     - the shadow set on ``reg_clk``, the active set on ``clk``, the copy between them

Wrappers hold every cell that is not plain logic. ``ibfb_sram`` holds
RM_IHPSG13_1P_256x32_c2_bm_bist with A_DLY tied to 1, the bit mask tied to all
ones and the BIST port off. ``ibfb_clock_gate`` holds sg13g2_slgcp_1, whose test
enable is ``scan_en``. ``ibfb_sync`` is a two-flop synchronizer.
``ibfb_reset_sync`` asserts its output at once and releases it after two edges
of its clock.

Sequencer
---------

Lock and marker check
~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` the sequencer is unlocked. The first captured marker locks it.
The sequencer then expects the next marker exactly 1,536 edges after the last
captured or expected one.

- A marker captured at the expected edge keeps the lock.
- A marker captured at any other edge while locked sets MARKER_ERROR and relocks
  the sequencer at that marker.
- No marker at the expected edge sets MARKER_MISSING. The sequencer keeps its
  own count and expects the next marker 1,536 edges later.

Every captured marker, expected or not, loads the framing: the slice captured
``PHASE`` edges later is slice 0 of bunch 0, with the ``PHASE`` value in force
at the capture edge. A PHASE write therefore takes effect at the next marker.
The sequencer reads its own copy of PHASE, which is loaded one edge after the
port's register together with the write strobe. The port's register stands by
its pins at the west end, and the copy keeps the per-cycle framing logic,
which feeds the forward transform every cycle, on short wires. The edge at
which the copy is loaded is the edge at which PHASE is written in what
follows.

Markers are checked and counted whether or not a run is in progress. Each
marker of a pair on consecutive edges is judged on its own. The second is
always unexpected and relocks, and the first relocks too unless it was
expected.

Runs
~~~~

A run is the span in which the block writes history and drives kicks.

- A run starts at a captured marker while ENABLE is 1 and no run is in
  progress. Its first bunch is bunch 0 of that marker's framing.
- A run ends at the edge at which ENABLE becomes 0, at the edge at which PHASE is
  written, or at the edge that captures a marker that sets MARKER_ERROR. We
  call that edge the end edge.
- A marker that sets MARKER_ERROR while ENABLE is 1 starts a new run at once. So
  does a marker captured at the end edge of a PHASE write, with the new PHASE.
- A marker captured at the edge at which ENABLE becomes 1 starts a run.

At a run's end, a bunch whose first kick slice was loaded into the kick
register at the end edge or earlier finishes all 32 kick slices. Every other
bunch of the ended run is dropped: it gives no kick slice. Its history writes
may or may not be made, since no later run reads them.

The run's turns are counted from its first bunch 0. The history depth of turn t
of the run is min(t, 7). Tap k of a bunch contributes to Y only when k is at
most the depth of the bunch's turn. Every SRAM row that a run reads was
therefore written by that run, and no output depends on the SRAM contents from
power-up or from an earlier run.

The first bunch of every run, after a relock too, uses zero in place of the
partial sums, so only its tap 0 enters Y. No MAC result of an earlier run
reaches a kick.

Bunch pipeline
~~~~~~~~~~~~~~

The table gives the stages of one bunch at MODES = 4, counted from edge 0, the
edge that loads its slice 31. M stands for MODES.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - -31 to 0
     - input register loads slices 0 to 31
   * - -30 to 1
     - forward products x C and x S registered
   * - -29 to 2
     - forward accumulators (cleared by slice 0); complete at edge 2
   * - 3
     - A[m] narrowed and registered at the forward transform
   * - 4
     - bank write registers loaded; GAIN sampled for this bunch
   * - 4 to 3 + M
     - MAC operands for tap 0 of modes 0 to M - 1 (A[m] and h[m][0])
   * - 5
     - SRAM write of A[m] at row {turn index, bunch} in every bank
   * - 5 to 4 + M
     - MAC products
   * - 6 to 5 + M
     - Y = partial sum (zero for a run's first bunch) plus tap 0
   * - 7 to 6 + M
     - F[m] narrowed into the inverse transform's amplitude register
   * - 7 + M
     - inverse products of kick slice 0 (edge 11)
   * - 8 + M, 9 + M
     - adder tree (edges 12, 13)
   * - 10 + M
     - kick register loads kick slice 0 (edge 14)
   * - 10 + M to 41 + M
     - kick slices 0 to 31, one per edge, ``kick_valid`` high

The latency is 10 + M edges: 14 at four modes and 15 at five, within the
limit of 16. The kick slices of successive bunches are 48 edges apart, so a
turn in a run gives 32 x 32 = 1,024 kick slices.

Outside kick windows ``kick_valid`` is low and ``kick_data`` is zero.

MAC frame and bank schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only tap 0 depends on the current turn. The MAC therefore computes taps 1 to 7
of the next bunch ahead, right after the tap-0 operations of the current one,
and keeps them as one partial sum per mode. A MAC frame runs from the tap-0
operations of bunch b to those of bunch b + 1. After bunch 31 the frame
precomputes bunch 0 of the next turn, with the next turn's index and depth.

The precompute operands start at edge S = 4 + max(M, 4), which is edge 8 at
three or four modes and edge 9 at five. Operation j = 7m + (k - 1), for mode
m and tap k = 1 to 7, loads its operands at edge S + j. Its SRAM read is
clocked at edge S + j - 2, from the address registered at edge S + j - 3. The
read data is captured at the bank's pins at edge S + j - 1 and carried to the
MAC operand register at edge S + j. A masked tap (k above the depth) is
read but not accumulated. The accumulator starts each mode from zero at k = 1
and hands its sum to that mode's partial sum after k = 7.

.. list-table:: MAC and bank schedule of one frame at MODES = 4
   :header-rows: 1

   * - Edges
     - MAC operands
     - Bank activity (SRAM clock edge)
   * - 4 to 7
     - tap 0, modes 0 to 3
     - every bank writes at edge 5
   * - 8 to 14
     - mode 0, taps 1 to 7
     - bank 0 reads at edges 6 to 12
   * - 15 to 21
     - mode 1, taps 1 to 7
     - bank 1 reads at edges 13 to 19
   * - 22 to 28
     - mode 2, taps 1 to 7
     - bank 2 reads at edges 20 to 26
   * - 29 to 35
     - mode 3, taps 1 to 7
     - bank 3 reads at edges 27 to 33
   * - 36 to 51
     - idle
     - idle

Each bank sees one write and seven reads a frame, at distinct edges, so no bank
has two accesses in one cycle. The MAC runs 8 x M operations a frame, 1,024 a
turn at four modes. At five modes the precompute ends at edge 43, ahead of the
next tap 0 at edge 52.

Bank m holds A[m] of 32 bunches over eight turns at row {turn index mod 8,
bunch}. The turn index is a 3-bit count that advances between bunch 31 and
bunch 0. The precompute of bunch b + 1 reads rows {index - k, b + 1}, and after
bunch 31 rows {index + 1 - k, 0}.

Commit window
~~~~~~~~~~~~~

COMMIT copies the whole shadow set into the active set in one edge. The copy is
made at the first edge at which no bunch of a run has used part of the active
set:

- at once when no run is in progress, including after a run's end edge;
- at once during a run whose first bunch has not yet loaded its first tap-0
  operand, which covers every relock;
- otherwise at the turn boundary, at edge 3 + M of bunch 31 (the edge that loads
  its last tap-0 operand, which still reads the old set). The first precompute
  operand of bunch 0 reads the new set.

GAIN is sampled at edge 4 of each bunch, with its first tap-0 operand, and
travels with the bunch's amplitudes to the inverse transform. Every bunch
therefore takes its eight taps and its gain from one set. The host waits at
most one turn (10.7 us) plus the handshake. Repeated relocks never hold a
COMMIT back, since each starts a run whose first tap 0 is at least 35 edges
later.

Forward and inverse transforms
------------------------------

The forward transform multiplies the slice in the input register by C[m][n]
and S[m][n] for every mode, with n the slice's number in its window, and adds
the products into 2 x MODES accumulators, which slice 0 restarts. The twiddles
come from a constant table indexed by (m n) mod 32. After slice 31 the bins
are narrowed to A[m] and held for the banks and tap 0.

The inverse transform holds the bunch's F[m] and its gain. For kick slice n it
forms 2 x MODES products with C[m][n] and S[m][n], sums them in a balanced tree
of two register stages, shifts by the gain with rounding, saturates to 14 bits
and loads the kick register.

Register port and commit
------------------------

The host side is a four-phase handshake on ``reg_clk``, specified in the IBFB
interface document. Coefficients and GAIN live in the shadow set on
``reg_clk``. CONTROL, PHASE, COMMIT, STATUS and INFO live on ``clk``. The port
forwards an access to them as a held word (address, write flag, data) under a
four-phase level handshake: the request level crosses to ``clk`` through
``ibfb_sync``, and the acknowledge level crosses back the same way. The core
returns read data as a held word that is stable while its acknowledge is high,
so a STATUS read is one snapshot of one ``clk`` cycle. The port serves one
access at a time, so the held word and the shadow set never change while the
other domain may sample them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Scan shift period
     - Setup / hold uncertainty
   * - ``clk``
     - 6.944 ns (144 MHz, 48 x RF)
     - 40 ns
     - 0.21 / 0.05 ns
   * - ``reg_clk``
     - 20 ns, asynchronous to ``clk``
     - 40 ns
     - 0.6 / 0.05 ns

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` and
``scan_mode`` are 0.

Resets
~~~~~~

Each domain has its own active-low reset. Both clocks must run while either
reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Seen in the other domain
   * - ``rst_n``
     - sequencer (unlocked, no run), CONTROL, PHASE, the sticky STATUS bits, the active set and gain (zero), MAC, transforms, kick outputs, the core end of the handshake
     - through a second ``ibfb_reset_sync`` on ``reg_clk``, whose second stage is cleared by the port's own reset and samples the first: the copy asserts at the first ``reg_clk`` edge after ``rst_n`` falls and releases at the second after it rises. Only that stage samples the asynchronous assertion, and every port register takes one decision from its output. At the copy's edge the port can still acknowledge an access that the core finished before ``rst_n`` fell, with the whole read value; from the next edge it gives no new acknowledge while the copy is asserted. A forwarded access that it has not acknowledged is carried out again by the core once the core leaves reset, since the request level stays high and the core's end of the handshake was reset. An access already acknowledged keeps ``reg_ack`` high until ``reg_req`` falls, and is not forwarded again.
   * - ``reg_rst_n``
     - the port's state, ``reg_ack``, ``reg_rdata``; the shadow set and GAIN are cleared three ``reg_clk`` edges later
     - only through the request level, which the reset lowers and which reaches ``clk`` through ``ibfb_sync``. No core register is reset asynchronously by it.

The shadow set is cleared late on purpose. A COMMIT in flight may sample it at a
``clk`` edge until the lowered request level has passed the synchronizer,
which takes at most three ``clk`` edges (20.8 ns). The clear comes no earlier
than the third ``reg_clk`` edge after the reset asserts (more than 40 ns), so
the active set never samples a changing shadow set. An access forwarded when
``reg_rst_n`` asserts may or may not take effect in the core, and is never
acknowledged.

The minimum length of each reset is 100 ns and five ``reg_clk`` cycles,
which is fourteen ``clk`` cycles. It covers the two synchronizer stages of
either clock, the three-edge delay of the shadow clear and the release of the
handshake. After ``rst_n`` rises, ``rev_marker`` and ``slice_data`` are
ignored at the first two ``clk`` edges and captured from the third, and the
port first samples ``reg_req`` at the third ``reg_clk`` edge. After
``reg_rst_n`` rises the port first samples ``reg_req`` at the sixth
``reg_clk`` edge. An access that the host starts earlier is held without
acknowledge and then served, and its handshake bounds count from that edge.

Scan
~~~~

Full scan has eight chains, each inside one clock domain, stitched by location
after the first placement. ``scan_mode`` bypasses the reset synchronizers, so
that the tester drives every reset directly, and holds the SRAM enables off.
``scan_en`` drives the test enable of every clock gate. After scan both resets
must be applied before functional use. In RTL the scan outputs are tied low
and the scan inputs are unread, so that the RTL and the netlist have the same
ports.

Clock gating
~~~~~~~~~~~~

Clock gates sit on the shadow set (one a coefficient), the held request
word, the active set, the forward accumulators, the MAC and the inverse
transform, which idle for at least a third of every slot.

Floorplan
---------

The block is a 4:1 strip with its long axis east-west, between the ADC
capture block to the north and the kick DAC driver to the south. The data
flow sets the floorplan:

- The five banks (416.64 x 118.78 um each) stand in one row flush with the
  north core edge, unrotated, so that their pins on the lower edge face the
  logic. Banks 0 to 2 are packed from the west edge and banks 3 and 4 from
  the east edge. Three banks take more than half the core width, so the gap
  between the two groups cannot sit at the centre: it is 235 um wide and its
  centre lies 218 um east of the core centre.
- ``clk`` and ``slice_data`` enter the north edge in that gap. The forward
  transform sits under them, the MAC and the coefficient sets below it, and
  the inverse transform towards the south edge. The kick pins leave the south
  edge under the same gap, so the data flow runs straight down the strip.
- The slice and kick buses abut their neighbours, so each stands in bit
  order, bit 0 to the west, at a pitch of 4.80 um (ten Metal4 tracks) and
  centred on the gap. ``clk`` stands five pitches west of slice bit 0, and
  ``kick_valid`` one pitch west of kick bit 0.
- Each bank's address, write and read-data registers sit along its pin row.
  Only the 32-bit write and read buses of each bank run east and west to the
  MAC, one register stage each way.
- The register port, the reset synchronizers and the control logic sit at the
  west end, by their pins, with the shadow set beside the active set.
- The registers of the forward accumulators, the MAC and the inverse adder
  tree are placed by script on bit-ordered sites before global placement, and
  stay within 5 um of them.
- Signals use Metal1 to Metal5. The banks block Metal1 to Metal4 over 119 um of
  the height, so the buses pass below them.

Slew and skew limits
~~~~~~~~~~~~~~~~~~~~

The constraints bound transitions at every corner, and the layout is repaired
to these bounds:

- Data nets: 0.595 ns. This is the SRAM input pins' own limit at the slow
  corner, and it lies below the 0.64 ns point of the cells' delay tables, so
  no delay is read from the sparse upper part of the tables, where the next
  point is 1.26 ns. It is 8.6% of the period.
- Clock pins: 0.15 ns, the sign-off limit at the typical corner, held at the
  slow corner too, so that the flops' clock to output and setup stay at their
  low-slew values. It binds every pin on a clock path, the clock buffers'
  own included. The clock figures check it at the slow and fast corners,
  and a metal revision drives a clock net over it through a spare buffer.
- Fanout: 8, the library's limit, on clock nets too.

The clock tree keeps the skew among the registers of one clock within
0.15 ns at each corner, three times the hold uncertainty. Each bank is clocked
within 0.15 ns of its read-data registers, which the clock tree stage checks.
The insertion delay and skew that the chip team balances to are measured on
the routed layout at both corners by a project script and given in the
integration notes.

A setting that is static during a run still starts timing paths every
cycle, so one that crosses more than 1,000 um in a cycle is placed near its
consumers or copied there. The routed layout of commit 03ff5c2 had one such
setting, PHASE, whose register at the west end fed the framing logic and the
forward transform's twiddle registers 1,568 um away. The sequencer's copy of
PHASE replaces that path, and its registers stand in the spare row under the
forward transform's band.

Power grid
~~~~~~~~~~

The grid uses Metal5 and TopMetal1 only. Metal1 follow-pin rails join
TopMetal1 straps that run north-south across the core at a pitch of 100 um,
and these straps are the block's supply pins. Metal5 stripes run east-west
over the banks to cross their Metal4 supply pins (VDD!, VDDARRAY! and VSS!).
The static drop limit is 3% of the supply per rail at every corner: 32.4 mV at
the slow corner, 36 mV at the typical one and 39.6 mV at the fast one.
Sign-off judges the typical corner, and a project script repeats the analysis
at the slow and fast corners with the workload's activity.

Sizes and margins
-----------------

The figures below come from the synthesis and layout runs of the layout that
the README's sign-off run judged.

- Area. Synthesis gives 25,648 cells and 4,151 registers. With every flop at
  its scan-flop area the cells need 469,340 um2, and the five banks
  247,442 um2. The core frozen with the RTL, 2,378.40 x 559.44 um inside a
  die of 2,419.20 x 604.80 um (exactly 4:1), holds them at 53.9%. The die
  came from 54% at the RTL freeze, rounded to whole rows and tracks.
- Latency. The cycle table gives 10 + MODES = 15 edges from slice 31 at the
  input register to kick slice 0 at the kick register, one below the limit
  of 16. No pipeline stage can be added without breaking it, so every stage
  must close at 6.944 ns.
- SRAM read slack. The SRAM's clock to output is 5.13 to 5.30 ns at the slow
  corner, 5.57 ns with the 5% derate. With 0.21 ns of uncertainty and about
  0.1 ns of setup at the pin register, about 1.0 ns remains. The tree clocks
  every bank 53 to 78 ps ahead of its read-data registers, which adds to that.
- Hold on SRAM inputs. The SRAM asks for up to 1.38 ns of hold on its address
  and 1.08 ns on its data at the slow corner (0.64 and 0.43 ns at the fast
  one), against about 0.3 ns of clock to output of the register at its pins.
  The repair after the clock tree adds hold buffers, mostly on these inputs,
  with a hold margin of 0.1 ns in the flow and 0.085 ns in the ECO on
  sign-off's own parasitics.
- Scan. 4,151 flops in eight chains: six on ``clk`` of 519 or 520 flops and
  two on ``reg_clk`` of 517 and 518 (release 1.0). Release 1.1 adds 65.

Kick mask (release 1.1)
-----------------------

Release 1.1 adds a per-bunch kick mask, so that chosen bunch slots (a pilot
bunch, a bunch under a grow-damp measurement) are measured and filtered but
not kicked. Its registers are given in the IBFB interface document. The change
is made as an ECO on the routed database of release 1.0, whose RTL, bench and
scripts stay as they are.

Function
~~~~~~~~

- The mask is held inverted, as the set of blocked slots, in 32 shadow flops
  on ``reg_clk`` and 32 active flops on ``clk``. The shadow clear after
  ``reg_rst_n`` writes zeros (all slots kicked) through the write path, as it
  writes the coefficients, and the shadow mask has no reset of its own, so a
  COMMIT cut by ``reg_rst_n`` can never copy a mixed set. The active copy
  resets to zero with ``rst_n``.
- COMMIT loads the active mask with the same strobe as the coefficients and
  GAIN. The flops have an enable on the free-running clock instead of a clock
  gate, so that they join the existing leaves of the clock tree.
- At edge 4 of bunch b (slot position 35, the GAIN sample) the inverse
  transform takes the active bit of slot b, selected by the bunch counter, into
  ``kick_blocked``, which holds until edge 4 of the next bunch. Bunch b's kick
  slices load the kick register at edges 15 to 46, all inside that window.
- A blocked bunch loads zero into the kick register in place of its slices,
  with ``kick_valid`` unchanged (until release 1.3, below). The forward transform, banks and MAC are not
  touched, so the bunch keeps its history.
- The shadow mask joins the qualified crossing of the shadow set. It is stable
  while a COMMIT waits and is copied after the request synchronizer, so no new
  synchronizer is needed.

Where the zero is forced
~~~~~~~~~~~~~~~~~~~~~~~~

The zero could be forced on the kick register's select (one gate, once a
slice) or on the filtered-amplitude bus where the inverse transform loads a
bunch's amplitudes (32 gates, once a bunch). The release 1.0 sign-off timing
at the slow corner gave these slacks:

.. list-table::
   :header-rows: 1

   * - Place
     - Worst slack at the slow corner
     - Cells
   * - kick register, paths through its select ``kick_next``
     - 2.47 ns
     - 1
   * - kick register, every path
     - 1.89 ns (through the shift and saturation, which the gate does not touch)
     - 1
   * - amplitude registers of the inverse transform
     - 1.94 ns
     - 32

The endpoint slacks are from sign-off's timing facts of the release run. The
slack through the select was taken from sign-off's database and parasitics of
the same run with a report through that net. The gate is placed on the select,
which has the most slack and costs one cell, and it leaves the 1.89 ns data
path alone.

Netlist patch
~~~~~~~~~~~~~

The patched RTL is synthesized only as the reference of the equivalence
checks. The routed database is patched by script at the last unchanged nets,
and the release's logic is not synthesized again:

- Read-back: the release's read-back register loads zero on a read of 0x44 or
  0x45, so each of its 24 bits gets the mask ORed in ahead of its D pin, under
  a strobe built from the port's local-read state.
- Kick select: the net ``kick_next`` keeps ``kick_valid``, and its other loads
  move behind one gate with ``kick_blocked``.
- New logic: the 65 flops, their write and copy enables, the address decode
  and the 32-to-1 select by the bunch counter.

The new flops are scan flops. Each goes into a chain of its own clock ahead of
the nearest flop of that chain, so the chains hold 522 to 526 flops on
``clk`` and 533 and 534 on ``reg_clk``. A new flop joins the nearest leaf of
its clock that drives fewer than eight pins. Where no such leaf is near, a
copy of a leaf buffer whose arrival lies near the clock's mean is added beside
it on the same input net, so that the new branch keeps the tree's balance.

Spare cells (release 1.2)
-------------------------

Release 1.2 is the tape-out database. It is release 1.1 with clusters of
spare cells in the free sites of its routed layout, so that a change after
tape-out can be made in the metal and via layers alone. Function,
connections, placement, clock tree and timing stay those of release 1.1.

Clusters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - Use
   * - ``sg13g2_sdfrbp_1``
     - 1
     - a new register, joined to a clock leaf and a chain
   * - ``sg13g2_inv_2``
     - 2
     - inversion
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - gating and decode
   * - ``sg13g2_mux2_1``
     - 1
     - select or hold
   * - ``sg13g2_xor2_1``
     - 1
     - compare, invert under control
   * - ``sg13g2_a21oi_1``
     - 1
     - and-or of a decode
   * - ``sg13g2_buf_4``
     - 1
     - driver of a long or loaded net, or a new clock leaf
   * - ``sg13g2_tielo``
     - 3
     - holds the 24 inputs low, eight to a tie

A cluster holds 14 cells, 190.5 um2 in all. Every input is held low by a tie
cell of its own cluster, the flop's ``RESET_B`` and ``CLK`` included, so the
flop stays at 0 and never toggles. Outputs are left open. The flop is on no
clock tree and no chain, and the floorplan check takes it by name. The logic
cells, the ties and the tie nets are kept from removal and resizing by
``dont_touch``. The flop is left free of it, since the tree builder stops on
such a flop, and no repair touches it because it drives nothing.

Grid
~~~~

Every standard cell of release 1.1 must lie within 150 um (Manhattan, centre
to centre) of a spare of each logic kind. The grid is derived from the rows
and the banks' keep-outs, which the ECO script finds by query:

- The rows that span the whole core width (2,378.40 um) run from y = 22.68 to
  449.82 um. Above them the rows are cut 10 um around the banks, and the
  widest remaining segment is the bank gap, 1,320.48 to 1,535.04 um by
  449.82 to 582.12 um.
- The field below the banks is split into 16 columns of 148.65 um and five
  rows of 85.43 um, with a point at the middle of each part. A start cell
  then lies at most 74.3 + 42.7 = 117.0 um from a point.
- The bank gap is split into two halves 107.28 um wide, each with a point at
  its middle, at y = 515.97 um. Its corners lie 119.8 um from the nearer point.
- That is 82 clusters and 1,148 cells, 15,621 um2 or 1.2% of the core.

A cluster does not stand on its point. Each cell takes the free stretch
nearest its point, the widest first, and each tie the stretch nearest the
middle of the eight inputs that it holds, taken from west to east. The
columns of the MAC and the inverse transform leave free stretches of only 2
to 10 um, so the clusters there spread, their centres up to 61 um from their
points. Four rows of 106.79 um
(127.7 um at the point) left the worst start cell 149.5 um from its nearest
``buf_4`` in such a layout, too close to the limit, so the grid has five
rows. The spare check then finds every logic kind but the flop within 133.2 um
of every start cell.

The flop is 18.24 um wide. In the south rows under the inverse transform
(x from about 1,300 to 1,900 um, y below 120 um) no free stretch is that
wide, and the nearest one lies 222.8 um from the start cell at
(1,640.16, 32.13) um. With placement frozen, no spare flop can come within
150 um of those cells, and the placed spares leave 978 start cells beyond
it, the worst at 237.7 um. This target of release 1.2 is open. A register
added there by a metal-only change uses the flop of a neighbouring cluster
and a longer wire.

Names follow the grid: ``spare_<column>_<row>_<kind>_<index>``, where the
kind is the cell name without ``sg13g2_`` and the index counts the cells of
one kind in a cluster from 0. Columns count from the west, rows from the
south, and row 5 is the bank gap with columns 0 and 1.

Routing
~~~~~~~

Only the 246 tie nets are routed. No wire of release 1.1 is ripped up, but
the router may move neighbouring wires to clear its own spacing faults.
Timing, slew and hold are then judged again on sign-off's parasitics, and
no repair was needed. The layout is filled with plain fill cells as before.

Metal change (release 1.3)
--------------------------

Release 1.3 makes two changes to release 1.2 in the metal and via layers
alone, on its spare cells. Every cell of release 1.2, fill included, keeps its
master and its place.

- A masked bunch keeps ``kick_valid`` low: the valid register loads
  ``kick_next & ~kick_blocked``, the condition that already loads the kick
  data. ``kick_valid`` feeds ``kick_next``, so a masked window loses the term
  that holds a window after ``kick_enable`` falls. ``kick_enable`` stays high
  through every window of a run, and the next window starts from
  ``kick_enable`` after the 16-cycle gap, so only a run that ends inside a
  masked window sees it, and that window is zero and invalid either way.
  ``kick_blocked`` changes at the next bunch's GAIN sample, seven cycles after
  the window's last slice loads.
- INFO reads REVISION = 1 in bits 10:8. The core's read register has no reset
  and loads only on ``access_start``, so its D net is a hold. The revision bit
  goes onto the read value ahead of that hold: the new D is
  ``D | (held_address[3:0] == 4'hF & access_start)``. On the D pin itself
  the OR would load bit 8 at every ``clk`` edge while a local access at an
  address ending in 0xF leaves ``held_address`` there.

The RTL and bench changes are a second pair of patches in ``eco/eco3/``,
applied after release 1.1's to a copy of their own in ``build/eco3``, with a
synthesis of their own as the reference of the equivalence checks. Release
1.1's copy takes only ``eco/*.patch``, so releases 1.1 and 1.2 keep their own
function.

Netlist change
~~~~~~~~~~~~~~

``flow/eco3_metal.tcl`` starts from release 1.2's final routed database and
finds every object by query. Functions of nets are computed from the cells'
Liberty functions.

- Kick valid: among the loads of the valid register's D net, the gate whose
  output is ``kick_next & ~kick_blocked`` (release 1.1's
  ``eco1_kick_select``). That net has wire on Metal5, so the register takes
  its complement from the inverter that already drives two loads of it
  (``net3504``), through one spare inverter.
- INFO: the hold of the read register of bit 8 is found as the one input of
  its D cone that returns Q whenever it is low (``access_start``). The decode
  of address 0xF is built from nets below the address registers whose
  function is a product of address bits or its complement, with the fewest
  spares: here one NAND2 and one inverter over ``held_address[3] &
  held_address[2]`` and ``held_address[1] & held_address[0]``. An A21OI and an
  inverter then give the new D.
- Spares: the cluster nearest to the pins that it joins whose cells of the
  needed kinds are all unused. A used gate keeps no input on its tie net.
  ``dont_touch`` is cleared on the used spares and on the tie nets that they
  leave, and set again on every spare after the route.

Five spares in two clusters are used. The flop of every cluster stays
unused.

Routing
~~~~~~~

Only the 14 changed nets are routed: the new nets, the nets that gained or
lost a pin and the three tie nets that lost loads. They are routed on Metal2
to Metal4, with a layer range of their own, because the detailed router takes
Metal5 for a long net although its global route lies below. Every other net
with wire on Metal5 or the top metals is held while the router runs. The
valid register's old D net has wire on Metal5 and only loses a pin, so it
keeps its wire and the router trims the branch that led to the pin. The
script fails if any wire on Metal5, TopMetal1 or TopMetal2 changes or any
cell is added, moved or resized.

Metal3 as the top layer would leave the masks of Via3 and Metal4 unchanged,
but every net below the address registers that carries ``held_address[2]``
has wire on Metal4, and joining a load to such a net moved that wire. The
change therefore needs the six masks of Via1 to Metal4.

Four-mode derivative (release 2.0)
----------------------------------

Release 2.0 serves a damper that filters head-tail modes 0 to 3 only. It is
release 1.3's function at MODES = 4: the kick mask, ``kick_valid`` low for a
masked bunch and INFO with REVISION. REVISION counts metal revisions of one
set of base layers, and the derivative's base layers are new, so it reads 0
and INFO reads 0x004. Nothing else changes, since the mode count is a
parameter of every unit. The derivative is not an ECO: it is synthesized
and laid out from scratch with the released flow, and its spare cells are
placed in the flow before global placement.

- Latency is 10 + MODES = 14 cycles from slice 31 at the input register to
  kick slice 0 at the kick register. The MAC runs 4 x 8 = 32 complex
  operations in each 48-cycle frame, 1,024 a turn.
- Four banks hold the coefficient histories, 197,954 um2 in all.
- The RTL is release 1.3's with one more patch (``m4/rtl.patch``: MODES = 4,
  REVISION 0), built with the bench's own patch in a copy of its own,
  ``build/m4``. The ECO levels' copies take only their own patches.

Outline
~~~~~~~

The outline follows the rule of release 1.0: 4:1 with the long axis
east-west, 54% starting utilization with every flop at its scan twin's area,
rounded to whole rows and tracks. The spares stand in the core before
global placement, so they count in the starting utilization as the scan
twins do.

- Synthesis of the derivative's RTL gives 21,440 cells, 389,361 um2 at
  scan-twin area. The banks take 197,954 um2 and 83 spare clusters
  15,812 um2.
- The core height then solves to 511.1 um, 135.2 rows of 3.78 um, so 135
  rows: core height 510.30 um and die height 555.66 um with the margins of
  22.68 um.
- Four heights are 2,222.64 um, which puts the east edge on half a track
  because each row adds 31.5 tracks. The width is rounded down to whole
  tracks of 0.48 um: die 2,222.40 x 555.66 um (3.9996:1, 1,234,899 um2),
  core 2,182.08 x 510.30 um with margins of 20.16 um east and west.
- The floorplan check finds 54.2% at the start, spares included.

The released settings hold release 1.0's frozen height, so the derivative's
stages read ``flow/m4_settings.tcl`` after the released settings: netlist,
build folder, frozen height and an aspect that carries the rounded width.
The released stage scripts run through ``flow/level_stage.tcl``. The
released settings end in a hook that reads the file named by
``LEVEL_SETTINGS``, which may also add a script to a stage
(``stage_additions``), so release 1.0's settings stay as they are. Two
released scripts changed. The scan stitch leaves the spare flops out
(below), and release 1.0, which has none, rebuilt its stitched database
byte for byte. ECO 2's cluster steps moved
into ``flow/spares.tcl``, which the derivative shares, and release 1.2's
DEF rebuilt with its checksum.

Floorplan
~~~~~~~~~

The released rules place everything, and no number in the flow holds five
banks or the release 1.0 width.

- Banks 0 and 1 are packed from the west core edge and banks 2 and 3 against
  the east one, 20 um apart within a pair: x = 20.16, 456.96, 1,348.80 and
  1,785.60 um, flush with the north edge at y = 414.20 um. The gap from
  873.60 to 1,348.80 um (475.2 um) is centred on the core, so the MAC sits
  under it with two banks on each side.
- ``slice_data`` stands north at 4.80 um pitch from x = 1,084.80 um (bit 0) to
  1,137.60 um, with ``clk`` at 1,060.80 um. ``kick_valid`` and ``kick_data``
  stand south from 1,077.60 to 1,144.80 um. The register port, marker,
  resets and scan ports are on the west edge.
- The datapath registers take bit-ordered sites found by query: the forward
  accumulators in 25 columns under the banks (28 rows from y = 291.06 um),
  the MAC in 17 columns (32 rows from y = 166.32 um) and the inverse adder
  tree in 18 columns centred on the kick pins at x = 1,111.20 um (32 rows
  from the south edge). Four modes give 8 forward multipliers and 8
  accumulators in place of 10.
- The power grid follows the released rule on the new width: TopMetal1
  straps every 100 um and Metal5 belts across the banks' supply pins.

Spare cells
~~~~~~~~~~~

Release 1.2's cluster (a scan flop, eleven gates and three tie cells) is
placed at each point of a grid of this outline, after the scan swap and the
datapath site step, and fixed before global placement. Inputs are tied low,
outputs are open, the gates and ties are ``dont_touch`` and the flop is on
no chain. The scan stitch leaves the spare flops out by the floorplan
check's name rule (``spare_*_sdfrbp_1_*``), since their clock is a tie.

Every start cell must lie within 150 um (Manhattan, centre to centre) of a
spare of each kind, the flop included. The grid is derived from the rows
and keep-outs by query, as in release 1.2:

- The full-width rows run from y = 22.68 to 400.68 um. Sixteen columns of
  136.38 um and five rows of 75.60 um put every point of that field within
  68.19 + 37.80 = 106.0 um of a grid point.
- The bank gap's rows run from x = 883.68 to 1,338.72 um and y = 400.68 to
  532.98 um. Two columns would leave its corners 179.9 um from a point, so it
  has three columns of 151.68 um, with points at y = 466.83 um and the
  corners 142.0 um away.
- That is 83 clusters and 1,162 cells.

Each cell takes the free stretch nearest its point, and before placement
only the datapath columns and the setting copies hold sites. The flop is
18.24 um wide, wider than the 12 um left between datapath columns, so in the
inverse band it lands in the nearest stretch that holds it, for the six
points in the band 1 to 66 um (Manhattan) from the point, mostly north of
it in rows that the band leaves free. The spare check on the routed layout finds the flop within
136.6 um of every start cell and every other kind within 112.2 um.

160 MHz speed grade (release 3.0)
---------------------------------

Release 3.0 serves a damper on a ring whose RF is 3.333 MHz, so the core
clock is 48 x 3.333 = 160 MHz (6.25 ns), 11% faster than release 1.0. The
grade has release 1.3's function at five modes (the kick mask, and
``kick_valid`` low for a masked bunch) on new base layers. It is
synthesized at 6.25 ns and laid out from scratch on an outline of its own,
solved by the rule of release 1.0 at its own RTL freeze. Its level is
``ibfb_f160``. Every limit other than the ``clk`` period and the cell
ceiling is release 1.0's.

Clock and timing budget
~~~~~~~~~~~~~~~~~~~~~~~

The cycle counts do not change. A turn is 1,536 cycles (9.6 us), a slot 48,
the latency 10 + MODES = 15 cycles against the bound of 16, and a COMMIT
waits at most one turn. The minimum reset of 100 ns and five ``reg_clk``
cycles is now 16 ``clk`` cycles.
The port budgets stay in ns, so the slice input and the kick output keep
6.25 - 2.8 - 0.21 = 3.24 ns inside the block. The register port, the scan
shift and ``reg_clk`` are unchanged.

The SRAM read sets the grade's ceiling. The macro's clock to output is
5.41 to 5.43 ns at the slow corner with the late derate, so with 0.21 ns of
uncertainty and about 0.32 ns of setup at a sharp edge, about 0.3 ns is
left for the wire, the clock skew and the capture register. A read cannot
be pipelined inside one cycle, and a grade much above 160 MHz would need a
two-cycle read.

.. list-table:: Worst setup slack at the slow corner in ns, by path class
   :header-rows: 1

   * - Path
     - Trial, global placement
     - Grade, global placement
     - Grade, clock tree
     - Grade, sign-off
   * - SRAM read to its capture register
     - +0.195
     - +0.307
     - +0.393
     - +0.398
   * - Forward transform
     - +0.152
     - +0.196
     - +0.395
     - +0.250
   * - Inverse transform
     - +0.234
     - +0.311
     - +0.338
     - +0.300
   * - MAC
     - +0.280
     - +0.476
     - +0.403
     - +0.353
   * - Slice input
     - +2.467
     - +2.389
     - +2.342
     - +2.130
   * - Marker input
     - +1.838
     - +1.623
     - +1.679
     - +1.563
   * - Kick output
     - +2.075
     - +2.041
     - +1.997
     - +2.094

The trial places the grade's netlist on release 1.0's floorplan. Global
placement is read with ideal clocks, ahead of the repair at detailed
placement, and the clock tree after repair with the tree propagated, both
on placement parasitics (``make f160-trial-slack`` and
``make f160-place-slack``, 160 MHz trial record). The clock-tree column is
the released layout's, with the bank clocks below, and the sign-off column
reads the routed layout after the ECO on sign-off's slow extraction (the
grade's layout record). At release 2.0 the read kept +0.312 ns at
6.944 ns in sign-off.

Function and sources
~~~~~~~~~~~~~~~~~~~~

- The RTL is release 1.3's with one more patch (``f160/rtl.patch``):
  REVISION 0, since the base layers are new, and the base-layer field
  BASE_LAYERS = 1 in INFO bits 7:4. INFO reads 0x015. Without the field it
  would read 0x005 like releases 1.1 and 1.2, whose masked bunches keep
  ``kick_valid`` high.
- The bench and the model are release 1.3's with release 2.0's bench patch
  (REVISION from its own value) and the grade's own (``f160/bench.patch``),
  which gives the model the field and makes the bench build every expected
  INFO word from REVISION and BASE_LAYERS (``+base_layers=N`` overrides
  it). The kicks stay bit-exact against the model.
- The grade's copy is built in ``build/f160``. Its patches lie in ``f160/``,
  outside the folders whose patterns build the other levels.

No re-cut
~~~~~~~~~

Release 1.0's netlist would miss 6.25 ns in the forward product by about
0.27 ns, and a re-cut that keeps 15 cycles was planned for it. A sixteenth
cycle is not allowed, because the bench fixes the schedule in cycles and
would fail every run. Synthesis at 6.25 ns sizes the multipliers for the
period, and the trial on release 1.0's floorplan found no endpoint below
+0.125 ns at global placement and none below 0 after the clock tree (the
forward product at +0.152 ns, the SRAM reads at +0.195 ns). The RTL is
therefore frozen with no timing change. The grade's RTL, bench and model
passed the bench, coverage and mutants at ``ibfb_f160``, and the
synthesized netlist was proved equal to the grade's RTL.

Bank-register rows
~~~~~~~~~~~~~~~~~~

The plan captures the read data at the bank's pins (MAC frame and bank
schedule), but no released stage places the read-data registers there, so
global placement draws them toward the MAC and the macro drives the whole
wire. At the grade the first rows under each bank's keep-out belong to that
bank's pin registers (``bank_register_rows``, 4 at the grade and 0 in the
released settings).

- The site step finds the registers from the macro's pins, through
  repeaters and at most two gates: the registers whose D a read-data pin
  reaches, and those that drive the data, address, select and write pins.
  It stops unless a bank gives as many read-data as write-data registers,
  one register for each address pin, one each for select and write, and one
  register to each read bit. Banks 1 to 4 give 74 registers (32 read data,
  32 write data, 8 address, select and write). Bank 0 holds mode 0, whose
  bank is 16 bits wide, and gives 42.
- The read-data registers take the two rows nearest the bank, in bit order
  with even bits in the upper row, each centred under its own ``A_DOUT``
  pin (the pins lie 11.24 um apart and a flop is 16.80 um wide). The other
  registers take the two rows below, under their pins in pin order.
- The registers are fixed and listed with the datapath registers before
  global placement, and the datapath bands start below the four rows.
- The datapath-site check holds them within 5 um of their sites after
  detailed placement, and the floorplan check holds each in its bank's
  rows.

Outline
~~~~~~~

The outline follows the rule of release 1.0 on the frozen netlist: 4:1
with the long axis east-west and 54% starting utilization with every flop
at its scan twin's area, rounded to whole rows and tracks. The spare
clusters stand in the core before global placement, so they are counted
as at release 2.0.

- Synthesis of the grade's RTL gives 26,497 cells, 480,687 um2 at scan-twin
  area. The banks take 247,442 um2, and 105 spare clusters of 190.5 um2
  take 20,004 um2.
- The core height solves to 571.18 um, 151.10 rows of 3.78 um, so 151 rows:
  core height 570.78 um and die height 616.14 um with the margins of
  22.68 um.
- Four heights are 2,464.56 um, on half a track, so the width is rounded
  down to whole tracks of 0.48 um: die 2,464.32 x 616.14 um (3.9996:1,
  1,518,366 um2), core 2,424.00 x 570.78 um with margins of 20.16 um east
  and west.
- The floorplan check finds 54.1% at the start, spares included.

The grade's settings (``flow/f160_settings.tcl``) hold the frozen height,
the rounded width and the spare area that the floorplan counts
(``spare_area``), and are read through the hook at the end of the
released settings, as the derivative's are.

Floorplan
~~~~~~~~~

- The five banks stand flush with the north edge at y = 474.68 um, at
  x = 20.16, 456.96 and 893.76 um from the west and 1,590.72 and
  2,027.52 um against the east, with the gap from 1,310.40 to 1,590.72 um
  (280.32 um) between banks 2 and 3.
- ``slice_data`` stands north at 4.80 um pitch from x = 1,424.16 um (bit 0)
  to 1,476.96 um, with ``clk`` at 1,400.16 um. ``kick_valid`` and
  ``kick_data`` stand south from 1,416.96 um. The register port, marker,
  resets and scan ports are on the west edge.
- The bank-register rows run from y = 446.04 to 457.38 um under every bank.
  The datapath bands start below them.
- The power grid follows the released rule on the new width, with the
  narrower rail via stacks of the routing section below.

Spare cells
~~~~~~~~~~~

Release 1.2's cluster is placed at the points of a grid of this outline
after the site step and fixed before global placement, as at release 2.0.

- The field under the banks runs from y = 22.68 to 461.16 um across the
  core. Seventeen columns of 142.59 um and six rows of 73.08 um put every
  point of it within 71.3 + 36.5 = 107.8 um of a grid point.
- The bank gap runs from x = 1,320.48 to 1,580.64 um and y = 461.16 to
  593.46 um. Three columns put its corners 109.5 um from a point, where two
  would leave them 131.2 um away.
- That is 105 clusters and 1,470 cells. On the grade's detailed placement
  the spare flop lies within 129.0 um of every start cell and every other
  kind within 115.2 um, against the 150 um rule.

Clock tree
~~~~~~~~~~

The tree is release 2.0's (strong buffers, bounded 0.07 ns below the skew
limit) with one addition for the banks. Before the tree is built, each bank
gets one buffer (``sg13g2_buf_8``) at the centre of its pin registers,
which it alone drives, and the macro's ``A_CLK`` leaves the net. After the
tree, ``A_CLK`` joins the net of the bank's own tree one buffer above the
registers' leaves, nearest to the pin (``bank_clock_buffer``,
``bank_clock_level``, ``flow/bank_clock.tcl``).

- Macro and registers then share their clock path down to the bank
  buffer's first level, so the 5% derates act only on the last buffer or
  two, where the released tree parted them near its root.
- The macro leads its read-data registers by 0.159 to 0.166 ns after the
  tree (0.130 to 0.179 ns ahead of the mean flop at the slow corner in the
  routed layout), which the read path gains. The SRAM input paths, which
  pay for it, keep over 4.5 ns. The stage allows a lead of up to 0.25 ns
  at such a bank and stops otherwise.
- The tree builder copies no gate at the grade, since copies would share a
  bank's registers out among several buffers.

At the clock tree the worst read of each bank has +0.393 to +0.399 ns,
against +0.238 to +0.309 ns with the released tree on the same placement.

Power grid and routing
~~~~~~~~~~~~~~~~~~~~~~

The grid is the released one on the new width (TopMetal1 straps of 4 um at
100 um a net, Metal1 rails, Metal5 belts over the banks), except that each
stack of vias from a rail up to a strap has one column of cuts
(``rail_via_options``), under 1 um wide in place of the strap's 4 um. Full
stacks made every strap column a wall to upright routes and a narrows to
level ones, and held the last global-route overflow. With one column the
global route ends with no overflow before and after its repair. The block's
own static drop rises to 6 to 7 mV (0.5%) from the strap pins, against
3% per rail.

Timing ECO
~~~~~~~~~~

The ECO is release 1.0's stage on sign-off's parasitics of the routed
layout. At the grade it also sizes setup paths up to 0.1 ns
(``eco_setup_margin``), since one routed form of the grade left the forward
products at +0.011 ns behind strings of repair buffers. On the released
layout sign-off read +0.254 ns before the ECO, so it repaired only the
slew of five constant nets and padded hold to 0.085 ns.

Power recovery (release 4.0)
----------------------------

Release 4.0 is the five-mode block at 144 MHz for the next chips of the
damper, where the block's share of the chip's power is to fall. It has
release 1.3's function (the kick mask, and ``kick_valid`` low for a masked
bunch) on new base layers, and its workload power at the typical corner
must be at least 10% below release 1.3's 30.424 mW, so at most 27.3 mW in
sign-off's ``power`` check. Every other limit is release 1.0's. The level
is ``ibfb_lp``. It is synthesized and laid out from scratch on an outline
of its own, solved by the rule of release 1.0 at its own RTL freeze.

The power is compared like for like: the released bench's sustained run
with its stimulus, length and coefficients, at 6.944 ns, at the typical
corner, with zero-delay activity.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power check of release 1.3, summed by unit and register group
from its instance powers (``make lp-breakdown``), in mW:

=====================================  ======  ====================================
Part                                   Power   Notes
=====================================  ======  ====================================
flops                                  12.847  4,216 scan flops, 886 on the free clock
logic, repair and hold buffers         10.248  forward product words alone 5.058 with their logic
clock buffers and gates                4.024   root and trunk 0.842, free leaves 1.303
banks                                  3.305   7 reads and 1 write a slot each
total                                  30.424
=====================================  ======  ====================================

A flop on the free clock costs about 7 uW with its share of the tree
whether or not its data changes, and one whose gate is shut about 0.5 uW.
The bank pin registers (1.8 mW in their cells and 0.7 mW of their leaves)
load at every edge and are used in at most 8 edges of 48. The forward twiddle and product words
and the multipliers switch through the 16 gap cycles of every slot,
because the twiddles follow the slice number there. The mask, PHASE, its
copy, the port's read word and the kick gain are words with load enables
on the free clock.

Clock gates and held multipliers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every new gate is an ``ibfb_clock_gate`` with ``scan_en`` as its test
enable, on a word of several bits. A gate's enable is true at every edge
whose loaded value is used later. The savings are those of the placement
estimate at global route against the same layout without the gates, with
the gates and the trees below them counted in.

====================================  =====  ========================================  ======
Word                                  Flops  Enable                                    Saving
====================================  =====  ========================================  ======
bank address                          40     the bank's select                         0.203
bank write data                       144    the write strobe                          0.948
bank read data                        144    a read flag, the registered select        0.866
                                             without write (one flop a bank)
forward twiddles, one gate a mode     88     the next slice in the window              0.264
                                             (``~slice_number[5]``)
forward products, one gate a mode,    196    the input register holds a window slice   1.547
and a gated copy of the slice                (``input_window``); the copy loads with
for the multipliers                          the twiddles
active mask word                      32     the active set's own gate (COMMIT copy)   0.277
PHASE                                 11     its store strobe                          0.082
port read word                        11     the access start                          0.084
PHASE copy of the sequencer           11     the registered PHASE write strobe         0.079
kick gain                             5      its load                                  0.035
====================================  =====  ========================================  ======

The gated copy of the slice holds the eight forward multipliers still in
the gap. ``input_slice`` and ``product_slice`` stay on the free clock.

Hazards
~~~~~~~

- A reframe. A marker with PHASE 0 is seen an edge after its slice 0 is
  loaded, so slice 0 can fall in what the old framing called the gap. The
  input register and the product slice, which give slice 0's sum, stay on
  the free clock. Slice 0's products and twiddles are never used (its sum
  restarts from ``product_slice``), and the sequencer gives the next slice
  the number 1 at once, so the twiddle and product gates open for it. A
  PHASE 1 marker numbers its slice 0 at once, and a larger PHASE starts a
  window at slice 0. The first lock after reset and a PHASE change act
  through the same framing.
- A flag gated by its own assertion never clears. A bank's select and write
  flags, its new read flag, the forward window and first flags and the
  PHASE write strobe stay on the free clock, and only words are gated.
- The macro's clock. ``A_CLK`` stays a sink of the free clock, above every
  gate of its bank's registers.
- The read-data word loads only in the edge after a read. The macro's
  output changes only at a read, since ``A_REN`` is low in writes, so the
  word holds the value that the free clock would have given it in every
  cycle after the first read.
- Scan. Every gate passes the clock while ``scan_en`` is high, and every
  flop stays on a chain.

``A_REN`` stays ``~write`` as released. Holding it low in idle banks saves
0.17 mW in the kit's Liberty, but sign-off's power check weighs the macro's
read energy by the probability of its enables taken apart, and with an
``A_REN`` that follows ``A_MEN`` it would count about 2.5 mW fewer reads
than the banks make. The comparison with release 1.3 would then no longer
be like for like.

Function and sources
~~~~~~~~~~~~~~~~~~~~

- The sources are release 3.0's patch stack with three patches of the
  level in ``lp/``: the base-layer field BASE_LAYERS = 2 (``lp/info.patch``,
  so INFO reads 0x025), the gates (``lp/rtl.patch``), and the model's field
  with three bench runs (``lp/bench.patch``). The copy is built in
  ``build/lp``. Without ``lp/rtl.patch`` the same stack gives the baseline
  of the estimate (``make lp-base``).
- The kicks stay bit-exact against the model and the latency stays 15
  cycles. The gates add no clock-domain crossing.
- The bench is release 1.3's with the bench patches of releases 2.0 and
  3.0 and the level's field. Its workload run is unchanged. Three runs
  reframe to PHASE 0 from PHASE 5 and three other PHASEs, relock after a
  missing marker, and lock first after reset, each at several positions of
  the new slice 0 in the old gap, and a fourth captures markers on, before
  and after the edge at which a PHASE write lands, with every kick
  compared. The level's bench places that edge one ``clk`` edge after the
  core's acknowledge, where the sequencer's copy loads.

Outline
~~~~~~~

The outline follows the rule of release 1.0 on the frozen netlist: 4:1
with the long axis east-west and 54% starting utilization with every flop
at its scan twin's area and the spare clusters counted, rounded to whole
rows and tracks.

- Synthesis of the level's RTL gives 25,968 cells, 477,441 um2 at scan-twin
  area, about 1,900 um2 more than without the gates (28 gates and 17
  flops). The banks take 247,442 um2, and 105 spare clusters of 190.5 um2
  take 20,004 um2.
- The core height solves to 569.90 um, 150.77 rows of 3.78 um, so 151
  rows: core height 570.78 um and die height 616.14 um with the margins of
  22.68 um.
- Four heights are 2,464.56 um, on half a track, so the width is rounded
  down to whole tracks of 0.48 um: die 2,464.32 x 616.14 um (3.9996:1,
  1,518,366 um2), core 2,424.00 x 570.78 um. It is release 3.0's outline.
- The floorplan check finds 53.8% at the start, spares included.

Floorplan, banks, pins, bus order, datapath sites, bank-register rows and
the spare grid (17 columns and 6 rows in the field, 3 in the bank gap) are
release 3.0's, in ``flow/lp_settings.tcl``. The inverse transform's
columns push the flop of the field cluster nearest the kick pins (10_0) up
to y 124.74 um, 155.9 um from the kick port buffers on the bottom row, so
that flop takes the free stretch nearest to (1,450, 40) um instead, 142.4
um from the farthest cell. Placement runs at a density of 0.60 (see Power
grid and routing).

Clock tree
~~~~~~~~~~

The tree is bounded as release 2.0's, 0.07 ns below the skew limit. With
release 1.0's settings it spent its bound on timing, left 0.183 ns of skew
after the builder, and took 3.50 mW in the estimate at global route. The
bound gave 0.081 ns and 3.21 mW (release 1.0's own tree: 4.12 mW), with
each macro within 0.034 ns of its gated read-data registers. The builder
leaves the gates where placement put them, on average 120 um from their
registers' centre, and builds each gated tree for its own registers.
Without the bound it moved them beside their groups but took more power,
so the gates are not placed by hand.

Each bank keeps release 1.0's clocking: the macro a sink of the free tree,
and the clock-tree stage holds it within the skew limit of its read-data
registers. The reads keep 0.90 ns at sign-off, and the macros' long hold
times set the hold buffers at their inputs (384 of 446 at global route,
457 of 592 after the ECO, against 359 of 400 at release 1.0's global
route). On the routed level the flop skew of ``clk`` is 0.129 ns at slow
and 0.060 ns at fast, and each macro is clocked 0.002 to 0.050 ns ahead of
the mean flop.

Power grid and routing
~~~~~~~~~~~~~~~~~~~~~~

The grid is release 1.0's with release 3.0's rail via stacks of one column
of cuts. With the full stacks the global route left two edges one track
over beside the straps at x 1,720 and 1,820 um. The narrow stacks moved
the overflow into the forward band under bank 3, and a placement density
of 0.60 in place of 0.65 spreads that band into the east end, after which
the route is clean after repair. The stacks raise the static drop to about
0.4% of the supply at the typical corner. The detailed route cleared its
violations in four passes, and the timing ECO on sign-off's parasitics
padded hold at the bank inputs (146 buffers) and resized 76 cells, with
setup unchanged at +0.675 ns.

The gated trees hang below gates a mean 120 um from their registers'
centre. Each new gate with its tree and its share of the leaf above it
takes 5 to 65 uW, and the 28 take 0.69 mW against 0.93 mW for the leaves
that clocked the same registers in release 1.3. A gate's own cell, with
its output wire, takes at most 5.5 uW, so the gates stay where placement
put them. Every enable has at least 1.20 ns of setup and 0.28 ns of hold
on sign-off's extraction.

Power
~~~~~

Sign-off's ``power`` check reads 25.900 mW on the routed level, 4.524 mW
(14.9%) below release 1.3's 30.424 mW, against at most 27.3 mW. Summed as
release 1.3's (``make lp-breakdown-level``), in mW:

=====================================  ======  ======
Part                                   1.3     4.0
=====================================  ======  ======
groups of the fixes                    8.539   5.088
clock buffers and gates                4.024   3.171
other groups                           17.861  17.641
total                                  30.424  25.900
=====================================  ======  ======

The forward products with the slice copy save 1.50 mW, the bank write and
read words 0.88 and 0.76 mW, the mask 0.28 mW, the address words 0.19 mW
and the twiddles 0.16 mW, each with its tree. The free-clock leaves fall
from 1.30 to 0.34 mW. The macro share (3.29 mW) rests on sign-off's
weighting of the macro's enables as independent, which counts reads at
0.160 and writes at 0.0035 of the edges where the schedule has 0.146 and
0.021 (3.41 mW for the five banks by the schedule and the kit's Liberty).
Release 1.3 is read by the same rule, so the comparison stands.

The placement estimate (``scripts/power_estimate.tcl``) reads the routed
level at 26.411 mW, 0.511 mW above sign-off, 0.524 mW of it from the
parasitics. At release 1.3 the offset was 0.506 mW. At slow and fast the
level takes 21.70 and 31.79 mW.

RTL freeze
----------

The RTL is frozen at the MODES = 5 design of this document, with the die of
2,419.20 x 604.80 um and the core of 2,378.40 x 559.44 um that 54% starting
utilization gives. A later RTL change needs a reason from a report, a review
or a failing test.
