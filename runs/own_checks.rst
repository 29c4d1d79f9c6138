Own checks on bad inputs
========================

Each of the project's own checks was run once on a deliberately bad input,
made in the build folder and never committed, to see it fail. Each also
fails when an input is missing.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - floorplan check
     - a DEF with ``slice_data[0]`` moved to the west edge
     - a failed pin-side item and a non-zero exit
   * - equivalence
     - a netlist copy with one AND2 cell changed to an OR2
     - NOT-EQUIVALENT at ``gen_bank[4]`` A_DIN[10], exit 1
   * - four-state check
     - an RTL copy with the reset of the kick register removed
     - ``XCHECK FAIL: 16 of 5019 samples unknown`` (``kick_valid=x``)
   * - scan shift
     - a netlist copy with one scan connection cut; a chain listed one flop too long
     - ``SCAN FAIL chain 0: 499 of 1000 bits differ``; ``the input emerges after 518 shifts, not 519``
   * - datapath sites
     - a DEF copy with ``u_mac.accumulator_real[5]`` moved 10 um; two bits swapped
     - ``is 10.00 um from its site ... FAIL``; ``bit 6 is not beyond bit 5``
   * - IR drop at slow and fast (removed)
     - a database copy with 3 of 23 VDD and 3 of 24 VSS straps kept
     - a failed VDD grid at the slow corner, non-zero exit
   * - floorplan check, bus pin order
     - a copy of the placed DEF of commit 412853b with ``slice_data[3]`` and ``slice_data[4]`` swapped
     - ``FAIL slice bus order: slice_data[3] +9.60 um from slice_data[2]; slice_data[4] -4.80 um from slice_data[3]; ...``, ``39 passed, 1 failed``, exit 1
   * - clock insertion and skew
     - the routed layout of commit 03ff5c2 with a limit of 0.01 ns; a SPEF path that does not exist; a SPEF cut down to one net
     - ``clock_figures: FAIL, clk flop skew 0.119 ns over 0.010 ns, reg_clk flop skew 0.058 ns over 0.010 ns``; ``FAIL, no ... ibfb_none.spef``; ``829 clock drivers unannotated``, each exit 1
   * - views against the layout
     - the views of commit 03ff5c2: a copy of the slow view with 0.05 ns added to the late ``cell_rise`` table of ``kick_data[5]``; one with the ``rst_n`` setup table raised by 0.05 ns; the slow view in place of the fast one; a view without ``reg_we``
     - ``MISS slow: latest of kick_data[5] against clk: flat 1.8922 ns, view 1.9464 ns, +54.1 ps``; ``MISS slow: setup of rst_n against clk: flat 2.3472 ns, clock latency 1.1394 ns, expected 1.2078 ns, view 1.2592 ns, +51.4 ps``; 194 misses; ``port reg_we is absent from the view``, each exit 1
   * - mask runs on the ECO's netlists
     - the release's routed netlist (``build/flow/eco.v``, without the mask) run with ``+test=mask_single``
     - ``BENCH FAIL read of 0x44 returned 0x00000000, expected 0x0fff0ffe``, exit 1
   * - spare check (release 1.2)
     - copies of the release 1.2 DEF: ``spare_3_2_nand2_1_0`` Y joined to a functional net; ``spare_4_1_xor2_1_0`` A moved from its tie to a functional net; ``spare_8_0_xor2_1_0`` moved 300 um east; a DEF path that does not exist
     - ``FAIL outputs: spare_3_2_nand2_1_0/Y on net10530``; ``FAIL ties: spare_4_1_xor2_1_0/A is on net10530, driven by hold11218/X``; ``FAIL coverage xor2_1: worst 155.94 um at _23961_ (1317.60, 24.57) ... 11 of 32179 start cells over 150 um``; ``FAIL inputs: cannot read DEF ...``, each exit 1
   * - floorplan check, spare flops (release 1.2)
     - a copy of the release 1.2 DEF with the clock pin of ``spare_5_2_sdfrbp_1_0`` moved from its tie to ``clknet_leaf_100_clk``
     - ``FAIL spare flops: 82 spare flops (spare_*_sdfrbp_1_*); spare_5_2_sdfrbp_1_0/CLK on clknet_leaf_100_clk, driven by clkbuf_leaf_100_clk/X``, ``40 passed, 1 failed``, exit 1
   * - spare report
     - a copy of the release 1.2 DEF without ``spare_4_2_buf_4_0``; one without any spare; a SPEF copy without the net ``clknet_leaf_30__00204_``; a SPEF cut to half its lines; a SPEF path that does not exist
     - ``spare_report: FAIL, spare_4_2 has no sg13g2_buf_4``; ``FAIL, ... holds no spare clusters``; ``FAIL, ... leaves 1 clock drivers unannotated: clkbuf_leaf_30__00204_/X``; ``FAIL, ... could not be read: STA-1670``; ``FAIL, no ... missing.spef``, each exit 1
   * - mask layers (release 1.3)
     - release 1.1's GDS against release 1.2's, whose spares change the base layers
     - ``mask_layers: FAIL 5 base layers differ: Activ.drawing GatPoly.drawing Cont.drawing pSD.drawing NWell.drawing (16 layers differ in all)``, exit 1, 50 s
   * - spare check with used spares (release 1.3)
     - a copy of the release 1.3 DEF whose tie net ``spare_3_3_tie_0`` also reaches the used ``spare_3_3_inv_2_1`` A
     - ``FAIL ties: spare_3_3_inv_2_1/A on eco3_info_select_n and spare_3_3_tie_0; spare_3_3_tielo_0's net spare_3_3_tie_0 reaches used spare_3_3_inv_2_1/A``, exit 1
   * - changed endpoints (release 1.3)
     - a register name that the layout lacks
     - ``endpoint_slack: FAIL, no register u_inverse.no_such_register``, exit 1
   * - equivalence at ``ibfb_eco3`` (EM-1)
     - a copy of the release 1.3 routed netlist whose ``spare_3_3_a21oi_1_0`` takes 1'b1 on A2 in place of ``access_start``, which ORs the decode onto the read register's D after its hold
     - ``diagnosis: suspect: u_regport.core_read_data[8]$_DFFE_PP_ (sg13g2_sdfrbpq_1) net at its data``, ``Verdict: NOT-EQUIVALENT (exit 1)``, 14 s
   * - flow constraint check with spare flops (release 2.0)
     - sample ``check_setup -verbose`` reports given to ``setup_faults`` of ``flow/checks.tcl`` in tclsh: unclocked pins of two spare flops; one spare flop and ``u_regport.phase[0]``; an unconstrained endpoint
     - 0, 1 and 1 faults; the strict CI run of commit 82b4504 had failed on the 83 spare flops with ``checks: FAIL check_setup is not clean in mode func``
   * - spare check on a layout that is its own start (release 2.0)
     - a copy of the derivative's routed DEF of commit 82b4504 with ``spare_8_0_sdfrbp_1_0`` renamed
     - ``FAIL clusters: spare_8_0 lacks sdfrbp_1_0``; ``FAIL coverage sdfrbp_1: worst 152.52 um ... 2 of 26855 start cells over 150 um (82 spares)``, exit 1
   * - floorplan check, start utilization with spares (release 2.0)
     - the derivative's placed layout with its scan-swap DEF, which has no spares, in place of the site step's
     - ``FAIL start utilization: 52.7% of the core after the scan swap and the site step, spare cells included, target 54%``, exit 1
   * - bench at four modes (release 2.0)
     - ``make m4-bench-seen-failing``: an RTL copy with tap 5 of mode 3 taking tap 4's coefficient; ``+revision=1`` and ``+revision=7`` on the good RTL; a model with REVISION in bits 11:9
     - ``kick mismatch at clk edge 8914``; ``INFO reads 0x4, expected 0x104``; ``expected 0x704``; ``model INFO word 0x203 for REVISION 1 and MODES 3``, each ending in ``BENCH FAIL`` (four-mode bench record)

The IR-drop script was removed once sign-off's own power and IR checks ran at
the slow and fast corners (closure record). Its record stays below.

The IR-drop script failed there on a grid that no longer connects. With one
strap kept over each bank and gap the drop rose only to 24.5 mV at the slow
corner and 28.3 mV at the fast one, under the limits. To see the limit itself
fail, the script was run once more on the real grid with a copy of the
workload's activity whose toggle counts were multiplied by 12:

    ir_corners: FAIL, 4 drops over the limit: slow 702.7 mW, VDD 64.7 mV,
    VSS 69.3 mV of 32.4 mV; fast 1021.8 mW, VDD 72.6 mV, VSS 77.1 mV of 39.6 mV
