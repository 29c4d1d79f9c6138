Integration notes
=================

These notes are for the chip team that places ``ibfb`` between the ADC
capture block and the kick DAC driver. The block is delivered flat, as one
hard macro. Every figure below comes from the release sign-off run and the
project's own checks on the same layout, which the README names with their
commit. Timing figures are at the slow corner (1.08 V, 125 C) and the fast
corner (1.32 V, -40 C for the cells, -55 C for the SRAM), with extracted
parasitics and 5% on-chip variation.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File from ``make handoff``
     - Notes
   * - GDS
     - ``ibfb.gds``
     - standard cells and the five SRAMs merged from the kit's layouts
   * - LEF abstract
     - ``ibfb.lef``
     - pins, obstructions on Metal1 to Metal5, supply pins on TopMetal1
   * - Liberty, slow and fast
     - ``ibfb_slow.lib``, ``ibfb_fast.lib``
     - each corner written in its own session, from constraints without a driving cell
   * - netlist
     - ``ibfb.v``
     - the final netlist with the scan chains stitched
   * - SPEF
     - ``ibfb_slow.spef``, ``ibfb_fast.spef``
     - one file for each corner
   * - SDC
     - ``ibfb.sdc``
     - the functional mode as one file that loads alone in any timing tool, with the reference pins of Port timing
   * - pin order
     - ``ibfb_pins.txt``
     - each pin with its edge, position and layer; committed as ``doc/ibfb_pins.txt`` and held to the layout by sign-off

Outline and layers
------------------

The die is 2,419.20 x 604.80 um (4:1), with its long axis east-west and the
origin at the south-west corner. The core is 2,378.40 x 559.44 um, inset
20.16 um on the west and east and 22.68 um on the south and north. The five
banks stand along the north core edge. Signals use Metal2 to Metal5 and the
block leaves TopMetal2 free.

Supply pins
-----------

VDD and VSS are TopMetal1 straps, 4.00 um wide, that run north-south over the
full height of the die at a pitch of 100 um each:

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Centre of the first strap
     - Centre of the last strap
   * - VSS
     - 24
     - x = 70.16 um
     - x = 2,370.16 um
   * - VDD
     - 23
     - x = 120.16 um
     - x = 2,320.16 um

The chip grid joins the straps from TopMetal2. The specification allows 3% of
static drop per rail. Sign-off measures the block's own drop from its strap
pins, on the testbench's sustained workload:

.. list-table::
   :header-rows: 1

   * - Corner
     - Power
     - Worst drop
     - Limit
   * - slow
     - 25.02 mW
     - 1.01 mV
     - 32.4 mV
   * - typical
     - 30.03 mW
     - 1.09 mV
     - 36.0 mV
   * - fast
     - 36.87 mW
     - 1.16 mV
     - 39.6 mV

The block needs about 1 mV of the 3% budget, so the chip grid down to the
TopMetal1 straps may take the rest. The drop is static and assumes ideal
supplies at the straps. Glitch power is not counted, because the activity
comes from a simulation without cell delays.

Pins
----

North and south edge pins are on Metal4 (0.20 x 0.72 um), west edge pins on
Metal3. Positions are the pin centres along the edge, in um from the die's
south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Positions
   * - north, y = 604.80
     - ``clk``
     - x = 1,377.60
   * - north, y = 604.80
     - ``slice_data[0]`` to ``slice_data[11]``
     - x = 1,401.60 + 4.80 n for bit n, to 1,454.40
   * - south, y = 0
     - ``kick_valid``
     - x = 1,394.40
   * - south, y = 0
     - ``kick_data[0]`` to ``kick_data[13]``
     - x = 1,399.20 + 4.80 n for bit n, to 1,461.60
   * - west, x = 0
     - register port, ``reg_clk``, ``reg_rst_n``, ``rst_n``, ``rev_marker``, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - y = 2.10 to 602.70, as the pin order lists them

Both abutting buses stand in bit order, bit 0 to the west, at a 4.80 um pitch
(ten Metal4 tracks), centred on the gap between banks 2 and 3. The ADC capture
block drives ``slice_data[n]`` from its south edge at the same x, and the DAC
driver takes ``kick_data[n]`` and ``kick_valid`` on its north edge at the same
x, so both can be joined by straight Metal4 wires. The floorplan check of the
project holds the order, pitch and centre.

Port timing
-----------

The port budgets of the specification count from the mean arrival of the
block's own clock at its registers. They are the same in both modes and at
every release:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Max delay (ns)
     - Min delay (ns)
   * - ``slice_data[11:0]``
     - ``clk``
     - input
     - 2.8
     - 0.0
   * - ``rev_marker``
     - ``clk``
     - input
     - 3.5
     - 0.0
   * - ``kick_data[13:0]``, ``kick_valid``
     - ``clk``
     - output
     - 2.8
     - 0.0
   * - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - ``reg_clk``
     - input
     - 10.0
     - 0.0
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - ``reg_clk``
     - output
     - 10.0
     - 0.0
   * - ``scan_in[5:0]``
     - ``clk``
     - input
     - 2.0
     - 0.0
   * - ``scan_out[5:0]``
     - ``clk``
     - output
     - 2.0
     - 0.0
   * - ``scan_in[7:6]``
     - ``reg_clk``
     - input
     - 2.0
     - 0.0
   * - ``scan_out[7:6]``
     - ``reg_clk``
     - output
     - 2.0
     - 0.0
   * - ``rst_n``
     - ``clk``
     - input
     - 0.0
     - 0.0
   * - ``reg_rst_n``
     - ``reg_clk``
     - input
     - 0.0
     - 0.0

The zero delays on ``rst_n`` and ``reg_rst_n`` only mark the resets as
timed. Their bound is given after the port figures below.

A timing tool cannot take a mean arrival from an SDC, so each hand-off SDC
counts the delays of a clock from the clock pin of one of its flops
(``-reference_pin``). The hand-off rules take the flop whose clock arrival,
halfway between early and late, lies nearest the mean arrival of that clock
at the slow and the fast corner at once, on the routed layout with the
hand-off parasitics. The SRAMs and the clock gates are left out of the
mean, as in sign-off. At every release the pin lies within 1.7 ps of the
mean at both corners. Sign-off looks for its pin at each corner
separately, so it may pick another flop, whose arrival differs from this
one's by less than 4 ps.

The hand-off SDC sets propagated clocks, reads no other file and uses only
SDC and Tcl commands, so it loads alone in any timing tool. The project's
hand-off SDC check (``make handoff-sdc-check``) loads each one in OpenSTA on
the routed netlist with nothing else read, and holds its clock periods, port
delays and reference pins to the tables of this section. The hand-off rules
resolved these pins on each release's routed layout:

.. list-table::
   :header-rows: 1

   * - Release
     - SDC
     - clk period (ns)
     - reg_clk period (ns)
     - clk reference
     - reg_clk reference
   * - 1.0
     - ``ibfb.sdc``
     - 6.944
     - 20.0
     - ``u_mac.gen_mode[3].partial_real[24]$_DFF_PP0_/CLK``
     - ``u_coeffs.gen_entry[1].entry[9]$_SDFF_PP0_/CLK``
   * - 1.1
     - ``ibfb.sdc``
     - 6.944
     - 20.0
     - ``u_mac.accumulator_imag[24]$_DFF_PP0_/CLK``
     - ``u_coeffs.gen_entry[39].entry[3]$_SDFF_PP0_/CLK``
   * - 1.2
     - ``ibfb.sdc``
     - 6.944
     - 20.0
     - ``u_mac.accumulator_imag[24]$_DFF_PP0_/CLK``
     - ``u_coeffs.gen_entry[39].entry[3]$_SDFF_PP0_/CLK``
   * - 1.3
     - ``ibfb.sdc``
     - 6.944
     - 20.0
     - ``u_mac.accumulator_imag[24]$_DFF_PP0_/CLK``
     - ``u_coeffs.gen_entry[39].entry[3]$_SDFF_PP0_/CLK``
   * - 1.4
     - ``ibfb.sdc``
     - 6.944
     - 20.0
     - ``u_mac.accumulator_imag[24]$_DFF_PP0_/CLK``
     - ``u_coeffs.gen_entry[39].entry[3]$_SDFF_PP0_/CLK``
   * - 2.1
     - ``ibfb.sdc``
     - 6.944
     - 20.0
     - ``gen_bank[2].u_bank.memory_data[11]$_DFF_PP0_/CLK``
     - ``u_coeffs.gen_entry[10].entry[22]$_SDFF_PP0_/CLK``
   * - 3.1
     - ``ibfb.sdc``
     - 6.25
     - 20.0
     - ``u_mac.gen_mode[1].partial_imag[5]$_DFF_PP0_/CLK``
     - ``u_coeffs.gen_entry[25].entry[5]$_SDFF_PP0_/CLK``
   * - 3.1
     - ``ibfb_shift.sdc``
     - 40.0
     - 40.0
     - ``u_mac.gen_mode[1].partial_imag[5]$_DFF_PP0_/CLK``
     - ``u_coeffs.gen_entry[25].entry[5]$_SDFF_PP0_/CLK``
   * - 4.1
     - ``ibfb.sdc``
     - 6.944
     - 20.0
     - ``u_forward.gen_mode[1].product_real[21]$_DFF_PP0_/CLK``
     - ``u_coeffs.gen_entry[35].entry[20]$_SDFF_PP0_/CLK``
   * - 4.1
     - ``ibfb_shift.sdc``
     - 40.0
     - 40.0
     - ``u_forward.gen_mode[1].product_real[21]$_DFF_PP0_/CLK``
     - ``u_coeffs.gen_entry[35].entry[20]$_SDFF_PP0_/CLK``

The Liberty views carry the ports' arcs against the clock pins, with the
block's clock tree inside them. The project's view check times every port
through each view and flat on the block's own parasitics, and the two agree
within 1.9 ps at both corners (limit 20 ps). The worst bit of each
group, from clock edge at the block's clock pin, in ns:

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Slow, flat
     - Slow, view
     - Fast, flat
     - Fast, view
   * - ``rev_marker``
     - setup clk
     - -0.204 (``rev_marker``)
     - -0.203
     - 0.019 (``rev_marker``)
     - 0.019
   * - ``rev_marker``
     - hold clk
     - 0.759 (``rev_marker``)
     - 0.759
     - 0.353 (``rev_marker``)
     - 0.353
   * - ``scan_in``
     - setup clk
     - -0.245 (``scan_in[5]``)
     - -0.245
     - 0.007 (``scan_in[5]``)
     - 0.007
   * - ``scan_in``
     - hold clk
     - 0.901 (``scan_in[0]``)
     - 0.901
     - 0.402 (``scan_in[2]``)
     - 0.401
   * - ``slice_data``
     - setup clk
     - -0.194 (``slice_data[0]``)
     - -0.194
     - 0.010 (``slice_data[0]``)
     - 0.010
   * - ``slice_data``
     - hold clk
     - 0.856 (``slice_data[11]``)
     - 0.857
     - 0.397 (``slice_data[11]``)
     - 0.397
   * - ``kick_valid``
     - output latest clk
     - 2.325 (``kick_valid``)
     - 2.325
     - 0.922 (``kick_valid``)
     - 0.922
   * - ``kick_data``
     - output latest clk
     - 2.386 (``kick_data[6]``)
     - 2.387
     - 0.939 (``kick_data[6]``)
     - 0.940
   * - ``reg_req``
     - setup reg_clk
     - 2.198 (``reg_req``)
     - 2.198
     - 1.177 (``reg_req``)
     - 1.177
   * - ``reg_req``
     - hold reg_clk
     - 0.336 (``reg_req``)
     - 0.337
     - 0.189 (``reg_req``)
     - 0.189
   * - ``reg_we``
     - setup reg_clk
     - 0.685 (``reg_we``)
     - 0.686
     - 0.590 (``reg_we``)
     - 0.590
   * - ``reg_we``
     - hold reg_clk
     - 0.223 (``reg_we``)
     - 0.222
     - 0.159 (``reg_we``)
     - 0.159
   * - ``reg_addr``
     - setup reg_clk
     - 1.713 (``reg_addr[1]``)
     - 1.714
     - 0.984 (``reg_addr[1]``)
     - 0.986
   * - ``reg_addr``
     - hold reg_clk
     - 0.368 (``reg_addr[3]``)
     - 0.368
     - 0.202 (``reg_addr[3]``)
     - 0.202
   * - ``reg_wdata``
     - setup reg_clk
     - 0.726 (``reg_wdata[5]``)
     - 0.726
     - 0.594 (``reg_wdata[5]``)
     - 0.594
   * - ``reg_wdata``
     - hold reg_clk
     - 0.364 (``reg_wdata[24]``)
     - 0.364
     - 0.204 (``reg_wdata[24]``)
     - 0.204
   * - ``scan_in``
     - setup reg_clk
     - 0.502 (``scan_in[7]``)
     - 0.502
     - 0.545 (``scan_in[7]``)
     - 0.545
   * - ``scan_in``
     - hold reg_clk
     - 0.386 (``scan_in[7]``)
     - 0.386
     - 0.195 (``scan_in[6]``)
     - 0.195
   * - ``reg_ack``
     - output latest reg_clk
     - 1.762 (``reg_ack``)
     - 1.764
     - 0.712 (``reg_ack``)
     - 0.712
   * - ``reg_rdata``
     - output latest reg_clk
     - 1.913 (``reg_rdata[6]``)
     - 1.914
     - 0.760 (``reg_rdata[6]``)
     - 0.760
   * - ``kick_valid``
     - output earliest clk
     - not timed
     - not timed
     - 0.823 (``kick_valid``)
     - 0.823
   * - ``kick_data``
     - output earliest clk
     - not timed
     - not timed
     - 0.783 (``kick_data[3]``)
     - 0.783
   * - ``reg_ack``
     - output earliest reg_clk
     - not timed
     - not timed
     - 0.633 (``reg_ack``)
     - 0.633
   * - ``reg_rdata``
     - output earliest reg_clk
     - not timed
     - not timed
     - 0.566 (``reg_rdata[21]``)
     - 0.566

The reset ports are bounded in the block's constraints by one ``clk`` period
(6.944 ns) with no clock latency counted, since their release is retimed by
synchronizers. A Liberty view cannot carry such a bound: its setup arc for
``rst_n`` and ``reg_rst_n`` lies below the flat figure by the clock's arrival
at the synchronizer. The chip must time these ports with the same
latency-free bound, using the flat figures:

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Corner
     - Flat bound
     - Clock arrival at the synchronizer
     - View arc
   * - ``rst_n``
     - ``clk``
     - slow
     - 2.196
     - 1.200
     - 0.998
   * - ``reg_rst_n``
     - ``reg_clk``
     - slow
     - 0.501
     - 0.730
     - -0.230
   * - ``rst_n``
     - ``reg_clk``
     - slow
     - 0.413
     - 0.742
     - -0.329
   * - ``rst_n``
     - ``clk``
     - fast
     - 0.882
     - 0.489
     - 0.394
   * - ``reg_rst_n``
     - ``reg_clk``
     - fast
     - 0.198
     - 0.314
     - -0.117
   * - ``rst_n``
     - ``reg_clk``
     - fast
     - 0.175
     - 0.319
     - -0.144

Clocks
------

``clk`` runs at 144 MHz, 48 times the RF, and must be the ADC's sample clock
so that slices arrive synchronously. ``reg_clk`` runs at up to 50 MHz,
unrelated to ``clk``. ``reg_clk`` may stop while ``reg_req`` and ``reg_ack``
are low and neither reset is asserted. The chip's tree must be balanced to the
block's own insertion delay, measured from the clock pin at the block's edge to
the register clock pins (the sign-off constraints drive each clock pin through a
``sg13g2_buf_4``, whose delay is included):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, min / mean / max
     - Flop skew
     - SRAM clock pins against the mean flop arrival
   * - ``clk``
     - slow
     - 1.176 / 1.343 / 1.501 ns
     - 0.136 ns
     - -0.106 to -0.067 ns
   * - ``clk``
     - fast
     - 0.483 / 0.561 / 0.634 ns
     - 0.079 ns
     - -0.052 to -0.038 ns
   * - ``reg_clk``
     - slow
     - 0.870 / 0.942 / 1.015 ns
     - 0.054 ns
     - none
   * - ``reg_clk``
     - fast
     - 0.357 / 0.384 / 0.413 ns
     - 0.018 ns
     - none

The skew limit of the specification, 0.15 ns among the flops of one clock,
holds at both corners. The SRAMs are clocked ahead of the flops on purpose,
by the offsets in the last column, so that their read data reach the
read-data registers in time. Clock pins see at most 0.15 ns of slew.

Resets
------

Each domain has an active-low asynchronous reset, and both clocks must run
while either is asserted. Each reset must be held low for at least 100 ns
and for at least five ``reg_clk`` cycles.

- ``rst_n`` resets the core (sequencer, CONTROL, PHASE, STATUS, the active
  coefficient set, the datapath and the kick outputs, which read zero). The
  register port takes the reset at the first ``reg_clk`` edge after
  ``rst_n`` falls; there it can still acknowledge an access that the core
  finished before the reset. It holds any other access without acknowledge
  until the core is out of reset, then serves it. An access already
  acknowledged keeps ``reg_ack`` until ``reg_req`` falls.
- ``reg_rst_n`` resets the register port alone. ``reg_ack`` falls at once, a
  forwarded write may or may not take effect, and the shadow set is cleared
  three ``reg_clk`` edges later. The kick stream is not disturbed.
- After ``rst_n`` rises, ``rev_marker`` and ``slice_data`` are ignored at the
  first two ``clk`` edges and captured from the third, and the port first
  samples ``reg_req`` at the third ``reg_clk`` edge. After ``reg_rst_n`` rises
  the port first samples ``reg_req`` at the sixth ``reg_clk`` edge. An access
  that the host starts earlier is held without acknowledge and then served,
  and its handshake bounds count from that edge.

Scan
----

Full scan has eight chains, each inside one clock domain, with no lockup
latch between domains:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - ``scan_in[0]`` to ``scan_out[0]``, chain 0
     - ``clk``
     - 520
   * - chains 1, 2, 4 and 5
     - ``clk``
     - 519 each
   * - chain 3
     - ``clk``
     - 520
   * - chain 6
     - ``reg_clk``
     - 518
   * - chain 7
     - ``reg_clk``
     - 517

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. A shift runs both clocks
at 25 MHz (40 ns) with ``scan_en`` and ``scan_mode`` at 1. The tester changes
``scan_in`` and reads ``scan_out`` at the falling edge, and the chains shift
at the rising edge. ``scan_mode`` bypasses the reset synchronizers, so the
tester drives both resets directly, holds the SRAMs disabled and enables the
scan outputs, which are low in functional use. ``scan_en`` is the test
enable of every clock gate. Capture runs with ``scan_en`` at 0 and
``scan_mode`` at 1. Both resets must be applied after a scan test, before
functional use. In functional use ``scan_en`` and ``scan_mode`` must be tied
to 0.

SRAM test ports
---------------

The block gives no access to the SRAMs' own test ports. Inside the wrapper of
each bank the BIST port (A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM) is tied to 0, the bit mask
A_BM to all ones and A_DLY to 1, as the SRAM's datasheet asks. Memory test
must therefore be run through the functional path or left out.

Figures that rest on estimates
------------------------------

- The SRAM's fast Liberty is characterized at -55 C and the cells' at -40 C.
  The fast corner pairs them as the kit ships them.
- The SRAM has no timing arcs from A_DLY.
- Extraction at the slow and fast corners is the kit's nominal rule file with
  capacitance and resistance scaled by 1.12 and 0.88.
- Power and IR drop leave out glitch power, and IR drop assumes ideal
  supplies at the straps.

Release 1.1
-----------

Release 1.1 adds the kick mask (MASK_LOW at 0x44 and MASK_HIGH at 0x45, IBFB
interface document) by an ECO on the routed layout of release 1.0. The
figures of this section come from the release 1.1 sign-off run and own checks
that the README names. For the chip team:

- Register map: the two mask registers. After reset they read 0x0FFF_0FFF and
  0x0000_00FF, and a host that never writes them gets the kicks of release
  1.0. Software that wrote 0x44 or 0x45 of release 1.0, where they were
  unmapped, must not rely on those writes being ignored.
- Outline, pins, pin order, supply pins and layers are those of release 1.0.
  No cell of release 1.0 moved. The pin order file is the same.
- Views: ``make eco1-handoff`` writes the same set of views from the ECO's
  layout into ``build/eco1/handoff``, beside release 1.0's in
  ``build/handoff``. The project's view check held every port figure of the
  release 1.1 views within 1.7 ps of flat timing at both corners.
- Port timing: the port paths are those of release 1.0. Sign-off gives a
  port skew of 0.061 ns against 0.030 ns for release 1.0, because the new
  flops hang on new leaves of the trees.
- Clocks: the figures that the chip's tree balances to are below. Only the
  ``reg_clk`` figures move, by up to 0.056 ns, and both clocks keep their
  skew within 0.15 ns.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, min / mean / max
     - Flop skew
   * - ``clk``
     - slow
     - 1.176 / 1.347 / 1.502 ns
     - 0.136 ns
   * - ``clk``
     - fast
     - 0.484 / 0.562 / 0.634 ns
     - 0.078 ns
   * - ``reg_clk``
     - slow
     - 0.878 / 0.957 / 1.071 ns
     - 0.100 ns
   * - ``reg_clk``
     - fast
     - 0.360 / 0.389 / 0.437 ns
     - 0.039 ns

- Power on the workload: 25.3, 30.4 and 37.3 mW at the slow, typical and fast
  corners, against 25.0, 30.0 and 36.9 mW. Static drop is unchanged at
  1.01, 1.09 and 1.16 mV.

Release 1.2
-----------

Release 1.2 is the tape-out database: release 1.1 with 82 clusters of spare
cells in its free sites (Spare cells, IBFB block specification). Function,
connections, placement, clock tree and timing are those of release 1.1. The
figures of this section come from the release 1.2 sign-off run and own checks
that the README names.

.. list-table::
   :header-rows: 1

   * - Spares
     - Count
     - Names
   * - ``sg13g2_sdfrbp_1``
     - 82
     - ``spare_<column>_<row>_sdfrbp_1_0``
   * - ``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 164 each
     - ``spare_<column>_<row>_<kind>_0`` and ``_1``
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_buf_4``
     - 82 each
     - ``spare_<column>_<row>_<kind>_0``
   * - ``sg13g2_tielo``
     - 246
     - ``spare_<column>_<row>_tielo_0`` to ``_2``, driving ``spare_<column>_<row>_tie_0`` to ``_2``

The grid has 16 columns of 148.65 um and five rows of 85.43 um over the rows
below the banks (columns from the west, rows from the south), and row 5 holds
two clusters in the bank gap. Every input of a spare is on a tie net of its
own cluster and every output is open.

A metal-only change may use Metal1 to Metal5 and the vias Via1 to Via4. It
cuts a spare input from its tie net on Metal1 or above and joins it to the
new net, and it must leave the base layers (Activ, GatPoly, the implants and
Cont) and the supply straps on TopMetal1 unchanged. Every spare pin is on
Metal1, so it can be reached by a Via1 drop.

For the chip team:

- The netlist view holds the 1,148 spares and their 246 tie nets, so the
  chip's LVS and equivalence runs see them. They drive nothing. Each flop has
  its clock and reset tied low, which the chip's clock and reset checks should
  see as constant.
- Outline, pins, pin order, supply pins and layers are those of release 1.1,
  and the pin order file is the same. No cell of release 1.1 moved, and the
  clock tree is unchanged.
- Views: ``make eco2-handoff`` writes the views from the release 1.2 layout
  into ``build/eco2/handoff``. ``make handoff`` builds all three releases.
- Timing: the port paths are those of release 1.1, and the view check held
  every port figure of the release 1.2 views within 1.7 ps of flat timing at
  both corners. The router moved a few wires beside the new tie nets, so the
  ``clk`` insertion delay rose by 1 ps at the slow corner (1.177 / 1.348 /
  1.503 ns, min / mean / max) and 1 ps at the fast one. The flop skew is
  unchanged at 0.136 ns (``clk``) and 0.100 ns (``reg_clk``) at the slow
  corner, and the ``reg_clk`` figures are those of release 1.1.
- Power on the workload: 25.3, 30.4 and 37.4 mW at the slow, typical and fast
  corners. Static drop is 0.96, 1.03 and 1.13 mV.

Spare report
~~~~~~~~~~~~

A spare flop can join a clock in metal only where a leaf net near it drives
fewer than eight pins, because the fanout limit of 8 binds clock nets too.
Otherwise its cluster's ``buf_4`` becomes a new leaf on a clock net above,
at an arrival of its own. ``make spare-report`` reads the release 1.2 layout
with its hand-off parasitics and writes, for every cluster and both clocks,
the nearest leaf with room and its distance, the arrival that the ``buf_4``
route on the nearest net above would give the flop, and the nearest net
above at which that route keeps the flop skew within 0.15 ns. The tables are
committed as ``doc/spare_report_slow.txt`` and ``doc/spare_report_fast.txt``.
In summary:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Leaves with room
     - Clusters with such a leaf within 150 um
     - Clusters with a net above that keeps the skew, within 150 um / anywhere
   * - ``clk``, slow
     - 14 of 407 (19 free pins)
     - 31 of 82
     - 72 / 82
   * - ``clk``, fast
     - 14 of 407
     - 31 of 82
     - 72 / 82
   * - ``reg_clk``, slow
     - 149 of 187 (381 free pins)
     - 31 of 82
     - 29 / 69
   * - ``reg_clk``, fast
     - 149 of 187
     - 31 of 82
     - 29 / 58

A route must keep the skew at both corners. On ``reg_clk`` no net above
keeps it for the 13 clusters east of x = 2,000 um at the slow corner, and
for 24 clusters east of x = 1,700 um at the fast one, because the
``reg_clk`` tree stands at the west end. Routes longer than about 150 um fit
only by their estimated wire delay, and their slew and the router's wire are
not checked, so those rows are optimistic.

The nearest leaf with room lies behind a clock gate for 56 of the 82
clusters on ``clk`` and 81 on ``reg_clk``, which the tables mark, so a flop
joined there is clocked only when that gate is enabled. The ``reg_clk`` tree
stands at the west end, and only clusters within about 410 um of the west
core edge have one of its leaves within 150 um.

Release 1.3
-----------

Release 1.3 is release 1.2 with two functional changes made in the metal and
via layers alone (Metal change, IBFB block specification): a masked bunch
keeps ``kick_valid`` low, and INFO reads REVISION = 1 in bits 10:8 (IBFB
interface). Every cell of release 1.2, fill included, keeps its master and
place. The figures of this section come from the release 1.3 sign-off run
and own checks that the README names.

Masks to order. The layer-by-layer comparison of the release 1.2 and 1.3
GDS files finds these layers changed, and no other:

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS layer/datatype
     - Shapes that differ
   * - Via1
     - 19/0
     - 11
   * - Metal2
     - 10/0
     - 37
   * - Via2
     - 29/0
     - 43
   * - Metal3
     - 30/0
     - 31
   * - Via3
     - 49/0
     - 20
   * - Metal4
     - 50/0
     - 10

Metal1, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 and every base
layer are unchanged, so six masks are new. The decode of INFO's address needs
a net that carries address bit 2, and every such net has wire on Metal4, so
the change could not stop at Metal3.

Spares used and left:

.. list-table::
   :header-rows: 1

   * - Spare
     - Used for
   * - ``spare_7_0_inv_2_0``
     - ``kick_valid`` register's D, the complement of the kick select
   * - ``spare_3_3_nand2_1_0``, ``spare_3_3_inv_2_1``
     - decode of address 0xF from two existing address products
   * - ``spare_3_3_a21oi_1_0``, ``spare_3_3_inv_2_0``
     - INFO bit 8 onto the core read register's D, ahead of its hold

1,143 spares stay unused, with every input on its tie net and every output
open: all 82 flops, 815 gates and the 246 tie cells. Cluster ``spare_3_3`` keeps its second
NAND2, both NOR2, its MUX2, XOR2, ``buf_4`` and flop, and ``spare_7_0`` all
but one inverter. The three tie nets that lost loads keep 7, 5 and 4.

For the chip team:

- The netlist view changes: five spares now drive logic, and two registers
  take their D from them. The chip's equivalence run compares against the RTL
  of release 1.3.
- Outline, pins, pin order, supply pins, placement and clock tree are those
  of release 1.2, and the LEF view is the same file as release 1.2's. ``make eco3-handoff`` writes
  the views from the release 1.3 layout into ``build/eco3/handoff``, and
  ``make handoff`` builds all four releases.
- Timing: setup +0.424 ns and hold +0.124 ns as in release 1.2. The view
  check held every port figure of the release 1.3 views within 20 ps of flat
  timing at both corners. Clock insertion and skew are those of release 1.2.
- Power on the workload: 25.3, 30.4 and 37.4 mW at the slow, typical and fast
  corners, and static drop 0.96, 1.03 and 1.13 mV, as in release 1.2.
- Software can read REVISION to tell release 1.3 parts from earlier ones. A
  kick driver that counted windows with ``kick_valid`` now sees none for a
  masked bunch.

Release 2.0
-----------

Release 2.0 is the four-mode derivative (Four-mode derivative, IBFB block
specification): release 1.3's function with four modes and four banks,
laid out on an outline of its own, with REVISION 0 so that INFO reads 0x004
(IBFB interface). It is a separate hard macro with its own base layers, not
a metal revision of release 1.3. The figures of this section come from its
sign-off and own checks in the ``--record`` run that the release notes name.

What differs for the chip team:

- Outline: die 2,222.40 x 555.66 um, core 2,182.08 x 510.30 um inset
  20.16 um west and east and 22.68 um south and north. The four banks stand
  along the north core edge at x = 20.16, 456.96, 1,348.80 and 1,785.60 um.
  Signals use Metal2 to Metal5, and TopMetal2 stays free.
- Supply pins: TopMetal1 straps, 4.00 um wide at a pitch of 100 um as
  before, 22 of VSS from x = 70.16 to 2,170.16 um and 21 of VDD from
  x = 120.16 to 2,120.16 um.
- Pins: ``clk`` at x = 1,060.80 um and ``slice_data[n]`` at
  1,084.80 + 4.80 n um on the north edge (y = 555.66 um), ``kick_valid`` at
  1,077.60 um and ``kick_data[n]`` at 1,082.40 + 4.80 n um on the south edge,
  both buses centred on the gap between banks 1 and 2. The west pins run from
  y = 2.10 to 553.14 um. ``doc/ibfb_m4_pins.txt`` is the pin order, held to
  the layout by sign-off.
- Views: ``make m4-handoff`` writes GDS, LEF, Liberty at both corners (each
  in a session of its own), netlist, SPEF, SDC and pin order into
  ``build/m4/handoff``, under the same file names as the other releases.
  The view check held all 354 port figures within 20 ps of flat timing at
  both corners.
- Clocks at the slow corner: ``clk`` insertion 1.108 to 1.357 ns (mean
  1.230 ns) with 0.132 ns of flop skew, ``reg_clk`` 0.885 to 1.042 ns with
  0.064 ns. At the fast corner ``clk`` 0.441 to 0.544 ns with 0.057 ns and
  ``reg_clk`` 0.358 to 0.422 ns with 0.027 ns. The banks are clocked 0.027
  to 0.058 ns before the mean flop arrival at the slow corner.
- Timing: setup +0.312 ns at the slow corner (an SRAM read path of bank 0)
  and hold +0.120 ns at the fast one, port skew 0.053 ns on ``clk``. The
  port budgets and delays of the other releases hold.
- Power on the workload: 20.4, 24.5 and 30.0 mW at the slow, typical and
  fast corners, and static drop 1.30, 1.40 and 1.55 mV, under 0.13% of the
  supply. The drop is higher than release 1.3's (about 1 mV) because the
  logic stands closer together on the smaller core, and the chip grid may
  still take the rest of the 3% budget.
- Spares: 83 clusters of release 1.2's kind, placed before placement, with
  every kind within 150 um of every cell (flop 136.6 um). Their names follow
  release 1.2's rule, and the spare report of release 1.2 does not apply to
  this layout.

Release 3.0
-----------

Release 3.0 is the 160 MHz speed grade (160 MHz speed grade, IBFB block
specification): release 1.3's function at five modes with ``clk`` at
6.25 ns, laid out on an outline of its own, with REVISION 0 and the
base-layer set 1 in INFO bits 7:4, so that INFO reads 0x015 (IBFB
interface). It is a separate hard macro with its own base layers. The
figures of this section come from its sign-off and own checks in the
``--record`` run that the release notes name.

What differs for the chip team:

- Clock: ``clk`` at 160 MHz (6.25 ns), 48 times an RF of 3.333 MHz. The
  port budgets stay in ns (2.8 ns for slices and kicks, 3.5 ns for the
  marker), so the chip has the same time outside the block as at 144 MHz.
  ``reg_clk``, the register port and scan are unchanged.
- Outline: die 2,464.32 x 616.14 um, core 2,424.00 x 570.78 um inset
  20.16 um west and east and 22.68 um south and north. The five banks stand
  along the north core edge at x = 20.16, 456.96, 893.76, 1,590.72 and
  2,027.52 um. Signals use Metal2 to Metal5, and TopMetal2 stays free.
- Supply pins: TopMetal1 straps, 4.00 um wide at a pitch of 100 um as
  before, 24 of VSS from x = 70.16 to 2,370.16 um and 24 of VDD from
  x = 120.16 to 2,420.16 um. The block's own static drop from its strap
  pins is 5.7 to 6.7 mV (0.50 to 0.53%) at the three corners, higher than
  the earlier releases' (about 1 mV) because each rail joins a strap
  through a via stack of one column of cuts.
- Pins: ``clk`` at x = 1,400.16 um and ``slice_data[n]`` at
  1,424.16 + 4.80 n um on the north edge (y = 616.14 um), ``kick_valid`` at
  1,416.96 um and ``kick_data[n]`` at 1,421.76 + 4.80 n um on the south edge,
  both buses centred on the gap between banks 2 and 3. The west pins run from
  y = 2.10 to 613.62 um. ``doc/ibfb_f160_pins.txt`` is the pin order, held
  to the layout by sign-off.
- Views: ``make f160-handoff`` writes GDS, LEF, Liberty at both corners
  (each in a session of its own, characterized at 6.25 ns), netlist, SPEF,
  the SDC of each mode (``ibfb.sdc`` and ``ibfb_shift.sdc``) and the pin
  order into ``build/f160/handoff``. The view check held all 354 port
  figures within 20 ps of flat timing at both corners.
- Clocks at the slow corner: ``clk`` insertion 1.224 to 1.594 ns (mean
  1.468 ns) with 0.099 ns of flop skew, ``reg_clk`` 0.828 to 1.009 ns with
  0.094 ns. At the fast corner ``clk`` 0.512 to 0.665 ns with 0.045 ns and
  ``reg_clk`` 0.336 to 0.419 ns with 0.048 ns. Each bank shares its clock
  buffer with its pin registers and is clocked 0.130 to 0.179 ns before the
  mean flop arrival at the slow corner (0.061 to 0.072 ns at the fast
  one).
- Timing: setup +0.250 ns at the slow corner and hold +0.106 ns at the fast
  one, port skew 0.040 ns on ``clk`` and 0.049 ns on ``reg_clk``.
- Power on the workload: 28.5, 34.2 and 42.0 mW at the slow, typical and
  fast corners, about release 1.3's scaled by the clock rate.
- INFO: 0x015. Software that tells the releases apart reads REVISION in bits
  10:8, the base-layer set in bits 7:4 (0 at every earlier release) and
  MODES in bits 2:0.
- Spares: 105 clusters of release 1.2's kind, placed before placement, with
  every kind within 150 um of every cell (flop 129.0 um).

Release 4.0
-----------

Release 4.0 is the power-recovery level (Power recovery, IBFB block
specification): release 1.3's function at five modes and 144 MHz with 28
more clock gates on register words that hold their value in most cycles,
laid out on an outline of its own, with REVISION 0 and the base-layer set
2 in INFO bits 7:4, so that INFO reads 0x025 (IBFB interface). It is a
separate hard macro with its own base layers. The figures of this section
come from its sign-off and own checks in the ``--record`` run that the
release notes name.

What differs for the chip team:

- Power on the workload: 21.7, 25.9 and 31.8 mW at the slow, typical and
  fast corners, against 25.3, 30.4 and 37.4 mW at release 1.3. The macro
  share (3.29 mW at typical) counts the banks' reads and writes as
  sign-off weighs the SRAM's enables, taken as independent. By the banks'
  schedule and the kit's Liberty the five banks take 3.41 mW, so a chip
  budget built from the schedule should add about 0.12 mW.
- Clock gates: every gate is the kit's ``sg13g2_slgcp_1`` with ``scan_en``
  on its test enable, so each gate passes the clock while ``scan_en`` is
  high and every flop stays on its chain. Nothing else changes for scan.
  The gates' enables have at least 1.20 ns of setup at the slow corner
  and 0.28 ns of hold at the fast one.
- Clock: ``clk`` at 144 MHz (6.944 ns) as at release 1.3, with the same
  port budgets. ``reg_clk``, the register port and scan are unchanged.
- Outline, supply pins and pins: release 3.0's. Die 2,464.32 x 616.14 um,
  core 2,424.00 x 570.78 um, banks along the north core edge at the same x,
  TopMetal1 straps at the same places, and the north and south pins at the
  same positions (``clk`` at x = 1,400.16 um, ``slice_data[n]`` at
  1,424.16 + 4.80 n um, ``kick_valid`` at 1,416.96 um, ``kick_data[n]`` at
  1,421.76 + 4.80 n um). The west pins run from y = 2.10 to 613.62 um in an
  order of their own. ``doc/ibfb_lp_pins.txt`` is the pin order, held to
  the layout by sign-off.
- Supply: the block's own static drop from its strap pins is 4.4 to 5.4 mV
  (0.39 to 0.43%) at the three corners, since each rail joins a strap
  through a via stack of one column of cuts, as at release 3.0.
- Views: ``make lp-handoff`` writes GDS, LEF, Liberty at both corners
  (each in a session of its own, characterized at 6.944 ns), netlist,
  SPEF, the SDC of each mode (``ibfb.sdc`` and ``ibfb_shift.sdc``) and the
  pin order into ``build/lp/handoff``. The view check held all 354 port
  figures within 20 ps of flat timing at both corners.
- Clocks at the slow corner: ``clk`` insertion 1.148 to 1.398 ns (mean
  1.260 ns) with 0.129 ns of flop skew, ``reg_clk`` 0.782 to 0.948 ns with
  0.084 ns. At the fast corner ``clk`` 0.476 to 0.586 ns with 0.060 ns and
  ``reg_clk`` 0.334 to 0.408 ns with 0.039 ns. The banks are clocked 0.002
  to 0.050 ns before the mean flop arrival at the slow corner.
- Timing: setup +0.675 ns at the slow corner and hold +0.101 ns at the fast
  one, port skew 0.040 ns on ``clk`` and 0.039 ns on ``reg_clk``.
- INFO: 0x025. The base-layer set reads 2 (0 at releases 1.0 to 2.0, 1 at
  release 3.0).
- Spares: 105 clusters of release 1.2's kind, placed before placement,
  with every kind within 150 um of every cell (flop 142.4 um).

Releases 1.4, 2.1, 3.1 and 4.1
------------------------------

These are metal revisions of releases 1.3, 2.0, 3.0 and 4.0: the same base
layers, cells, pins, outline, supply straps and clock tree, with changed
wiring on Metal2 to Metal4 and Via1 to Via3 alone. At release 4.1 two
spare buffers join the clock tree, each between the first inverter of a
gated ``reg_clk`` tree and the buffer that it fed. A chip that holds one of
the earlier releases takes the new one as a metal change. The figures of
this section come from the record and release runs that the release notes
name.

What differs for the chip team:

- Register port and core reset: the port's copy of ``rst_n`` asserts at the
  first ``reg_clk`` edge after ``rst_n`` falls, where the earlier releases
  asserted it at once. At that edge the port can still acknowledge an
  access that the core finished before ``rst_n`` fell, with the whole read
  value; a write acknowledged there is cleared by the reset and not
  repeated (IBFB interface, "Outcomes where requests meet"). The reset's
  minimum length and the edges after its release are unchanged.
- INFO: 0x205 at release 1.4, 0x104 at 2.1, 0x115 at 3.1 and 0x125 at 4.1.
- Timing, power, IR drop, clock insertion and skew: those of the release
  each one revises (setup +0.424, +0.312, +0.250 and +0.675 ns, hold
  +0.124, +0.120, +0.106 and +0.099 ns, typical power 30.4, 24.5, 34.2 and
  25.9 mW at releases 1.4, 2.1, 3.1 and 4.1), except at release 4.1, whose
  hold is 2 ps less and whose ``reg_clk`` reaches shadow coefficient
  entries 7 and 2 later: insertion 0.782 to 1.009 ns with 0.144 ns of
  flop skew at the slow corner, and 0.334 to 0.436 ns with 0.066 ns at the
  fast corner. The Liberty views are written afresh from each new layout.
- Clock pins: every pin on a clock path within 0.15 ns at the slow corner,
  worst 0.1470, 0.1428, 0.1394 and 0.1481 ns at releases 1.4, 2.1, 3.1 and
  4.1 (the clock figures on the hand-off extraction).
- Views: ``make eco4-handoff``, ``make m4-handoff``, ``make f160-handoff``
  and ``make lp-handoff`` write the views of releases 1.4, 2.1, 3.1 and 4.1
  into ``build/eco4/handoff``, ``build/m4/handoff``, ``build/f160/handoff``
  and ``build/lp/handoff``. The pin order files are those of the releases
  they revise. The SDCs load on their own, with the reference pins of
  "Port timing".
