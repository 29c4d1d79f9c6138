Full sign-off of the routed layout
==================================

Structure and crossings
-----------------------

The first run after the ECO gave SIGNOFF FAIL with 27 checks passed:

    FAIL structure: 8 constant outputs ... reg_rdata[12], reg_rdata[13], ...
    FAIL structure: 8 unread inputs ... reg_wdata[12], reg_wdata[13], ...
    FAIL crossings: 1035 crossings with no [[crossing]] entry

Bits 15:12 and 31:28 of the register port belong to no field, so they read as
zero and are ignored on write, as the interface document states. They are
listed under ``[[allow]]``. The crossings are those of the design: the request
and acknowledge levels through ``ibfb_sync``, both resets through
``ibfb_reset_sync``, and the words held under the handshake (the request
word, the core's read data and the shadow set). Each has an entry with its
scheme.

Unknown scan outputs
--------------------

The four-state check failed on the final netlist while it passed on the RTL
and the synthesized netlist:

    XCHECK FAIL: 4837 of 5019 samples unknown

In functional use each scan output showed the last flop of its chain:
``scan_out[6]`` was ``u_regport.held_data[7]``, which has no reset, and
``scan_out[0]`` was read data of an unwritten SRAM row. Each scan output now
leaves through an AND gate with ``scan_mode``, so it is low in functional use,
as in the RTL. After: the four-state check passed on all three netlists, and
the scan shift run passed on all eight chains through the gates.

Final run
---------

The next full run gave 29 checks passed, with only ``record`` failing until
``runs/signoff.csv`` was written. Setup slack was +0.280 ns (slow) and hold
slack +0.079 ns (fast). The worst setup path runs from ``u_regport.phase[3]``
at the west end to ``u_forward.gen_mode[1].twiddle_imag[4]``, ending in a
NOR3 cell on 68 fF with 1.34 ns of slew, which the flow's own extraction read
0.3 ns better. The ECO on sign-off's parasitics added 5 hold buffers and
routed 12 nets again.

Not run: the kit's extra DRC rules (off, as at a release of over 10,000
cells, since the latch-up deck alone ran for more than 100 minutes) and the
density rules.

Sign-off of commit 03ff5c2
--------------------------

The run with ``--record`` on the layout of commit 03ff5c2 wrote
``runs/signoff.csv``. Its closing lines:

    PASS  slack        39 of 39 items passed
    PASS  lvs          10 of 10 items passed, 757 s
    PASS  drc          3 of 3 items passed, 794 s
            note: the kit's extra rules were not run: decks.extra_rules is false
            in a design of over 10,000 cells
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_kick_slices_per_turn=1024 bench_kick_latency_cycles=15
    synth_cells=25514 ... power_mw=29.517 period_ns=6.944
    setup_slack_ns=0.27976 hold_slack_ns=0.078766
    SIGNOFF PASS ibfb: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

The project's own checks on the same layout:

    equivalence check of the CI netlist: PASS
    XCHECK PASS: 5019 samples, no unknown output (RTL, synthesized, final)
    SCAN PASS: 8 chains, longest 518 flops, 1000 bits through each
    check_sites: PASS (1799 registers, 89 words, largest distance 0.00 um)
    ir_corners: PASS, slow 70.7 mW, VDD 5.6 mV, VSS 6.1 mV of 32.4 mV;
    fast 104.0 mW, VDD 6.4 mV, VSS 6.8 mV of 39.6 mV
