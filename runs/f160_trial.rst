160 MHz trial (release 3.0)
===========================

The speed grade's RTL before any timing change (release 1.3's function at
five modes, REVISION 0, base-layer field 1) was synthesized at 6.25 ns and
laid out on release 1.0's floorplan by the released stage scripts, with
the grade's constraints read in place of the released ones
(``flow/f160_trial_settings.tcl``, ``make f160-trial``, commit 18840df).
The trial runs through the clock tree with scan flops, clock gates, OCV
derates (1.05 late, 0.95 early) and 0.21 ns of setup uncertainty in. Its
endpoint slack by unit and by path class was read at global placement and
after the clock tree with ``scripts/slack_by_unit.tcl`` on placement
parasitics (``make f160-trial-slack``).

Synthesis
---------

The synthesis script reports 4,216 registers and::

    cells 26497
    area 666816.524
    worst slack -0.7436   (ideal clocks, wires by fan-out, before any repair)

The floorplan step solves 608.58 um of die height for this netlist at 54%
without the spares, against 604.80 um in release 1.0's strip, so the
strip is 54.7% full before the spares are counted (SG-3).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ns
     - TNS, ns
     - Hold WNS, ns
     - Cells
   * - Global placement (ideal clocks, no repair)
     - +0.152
     - 0
     - not read
     - 
   * - Detailed placement (ideal clocks, after repair)
     - +0.267
     - 0
     - -0.538
     - 31,017
   * - Clock tree (propagated, after repair)
     - +0.198
     - 0
     - +0.100
     - 32,459

Endpoint slack by unit and class
--------------------------------

Worst setup slack at the slow corner, in ns, with the count of endpoints
below 0.125 ns. No endpoint fails at either stage. The scan inputs, the
recovery checks and the register port's own paths all keep more than
1.1 ns.

.. list-table::
   :header-rows: 1

   * - Unit
     - Class
     - Endpoints
     - Global placement
     - Clock tree
     - Below 0.125 ns
   * - ``u_forward``
     - register
     - 673
     - +0.152
     - +0.296
     - 0
   * - ``u_mac``
     - register
     - 543
     - +0.280
     - +0.289
     - 0
   * - ``u_inverse``
     - register
     - 568
     - +0.234
     - +0.198
     - 0
   * - ``u_coeffs``
     - register
     - 1,930
     - +1.398
     - +1.268
     - 0
   * - ``u_sequencer``
     - register
     - 77
     - +1.888
     - +2.200
     - 0
   * - banks 0 to 4
     - SRAM read
     - 144
     - +0.195
     - +0.238
     - 0
   * - banks 0 to 4
     - SRAM input
     - 199
     - +4.194
     - +4.116
     - 0
   * - banks 0 to 4
     - register
     - 194
     - +1.779
     - +1.280
     - 0
   * - ``u_inverse``
     - clock gate
     - 6
     - +2.418
     - +0.663
     - 0
   * - ports
     - output port (kicks)
     - 40
     - +2.075
     - +2.004
     - 0
   * - ``u_forward``
     - input port (slices)
     - 12
     - +2.467
     - +2.356
     - 0
   * - ``u_sequencer``
     - input port (marker)
     - 1
     - +1.838
     - +1.723
     - 0

Worst paths
-----------

The worst path at global placement is the forward product, from the input
slice to the product of mode 1, 28 levels of logic::

    u_forward.input_slice[0]$_DFF_PP0_/Q -> u_forward.gen_mode[1].product_imag[19]$_DFF_PP0_/D
    5.509   data arrival time
    0.152   slack (MET)

The SRAM read is the next class. Bank 0's read of bit 5 leaves the macro
at 5.406 ns (clock to output with the late derate), is buffered once and
meets the capture flop's 0.324 ns setup with 0.195 ns left::

    gen_bank[0].u_bank.u_sram.u_macro/A_DOUT[5] (RM_IHPSG13_1P_256x32_c2_bm_bist)   5.406
    rebuffer6905/X (sg13g2_buf_8)                                                   5.521
    0.195   slack (MET)

After the clock tree the inverse transform's product leads (twiddle of mode
2 to its product, +0.198 ns), then the reads of banks 3 and 4 (+0.238 to
+0.262 ns). Each bank's clock arrives 0.017 to 0.062 ns ahead of its
capture registers, which gives the read that much more room.

Decision
--------

- The forward product, estimated at about -0.27 ns from the released
  netlist, keeps +0.152 ns at global placement and +0.296 ns after the
  clock tree, because synthesis at 6.25 ns sizes the multiplier for the
  period. The trial does not call for the forward re-cut, and no RTL
  change is made for timing. The grade's RTL is frozen as the trial's.
- The SRAM read keeps less than 0.31 ns at every bank, with the read-data
  registers where global placement puts them. The bank-register rows fix
  them at their pins before global placement (SG-2), judged in the
  bank-register record.
- Hold after the clock tree is met by repair (+0.100 ns at the fast
  corner, with the flow constraints and placement parasitics).

Equivalence at the freeze
-------------------------

The grade's synthesized netlist (the trial's, unchanged since no RTL
change was made) was proved equal to the grade's patched RTL by
``make f160-equivalence-synth`` on commits 9d5ce49 and b8c5376. The proof
holds ``scan_en`` and ``scan_mode`` at 0, matches registers freely,
compares the five banks at their pins and does not look for glitches on
clocks and resets.

Not checked
-----------

The trial was not routed, and its parasitics are placement estimates.
The slack by unit was read for setup alone, and the shift mode was not
read. The endpoint counts before the scan stitch hold no scan inputs.
