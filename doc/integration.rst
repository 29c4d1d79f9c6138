Integration notes
=================

These notes are for the chip team that places ``ibfb`` between the ADC
capture block and the kick DAC driver. The block is delivered flat, as one
hard macro, with the views below. Their figures come from the runs listed in
the README.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Notes
   * - GDS
     - ``make handoff``
     - standard cells and the five SRAMs merged from the kit's layouts
   * - LEF abstract
     - ``make handoff``
     - pins, obstructions on Metal1 to Metal5, supply pins on TopMetal1
   * - Liberty, slow and fast
     - ``make handoff``
     - each corner written in its own session, from constraints without a driving cell
   * - netlist
     - ``make handoff``
     - the final netlist with the scan chains stitched
   * - SPEF
     - ``make handoff``
     - one file for each corner
   * - SDC
     - ``constraints/``
     - ``ibfb_func.sdc`` and ``ibfb_shift.sdc``, with ``ibfb_common.sdc``
   * - pin order
     - ``make handoff``
     - each pin with its edge and position; the copy of the signed-off layout is committed as ``doc/ibfb_pins.txt``

Outline and layers
------------------

The block is a 4:1 strip with its long axis east-west. Signals use Metal1 to
Metal5. The supply grid uses Metal5 over the banks and TopMetal1 straps that
run north-south across the whole block. The TopMetal1 straps are the block's
supply pins (VDD and VSS), and the chip grid joins them from TopMetal2, which
the block leaves free.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``clk``, ``slice_data[11:0]``, in the gap between the banks above the forward transform
   * - south
     - ``kick_data[13:0]``, ``kick_valid``, under the inverse transform
   * - west
     - ``rst_n``, ``rev_marker``, the register port, ``reg_clk``, ``reg_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``

The slice and kick buses abut their neighbours, so their budgets are short:
2.8 ns of input delay on ``slice_data`` and of output delay on ``kick_data``
and ``kick_valid``, counted from the mean clock arrival at the block's
registers. ``rev_marker`` comes from the timing block across the die and has
3.5 ns. The register port has 10 ns each way on ``reg_clk``. The Liberty
views carry the block's own arrival of ``clk``, so the chip's tree must be
balanced to it.

Clocks and resets
-----------------

``clk`` runs at 144 MHz, 48 times the RF, and must be the ADC's sample clock
so that slices arrive synchronously. ``reg_clk`` runs at up to 50 MHz,
unrelated to ``clk``. Both clocks must run while either reset is asserted.
Each reset must be held low for at least 100 ns. A reset of one domain alone
leaves the other domain running: ``reg_rst_n`` does not disturb the kick
stream, and ``rst_n`` holds the register port without acknowledge until the
core is back.

Scan
----

There are eight chains, six in the ``clk`` domain and two in the ``reg_clk``
domain, with no lockup latches between domains. In shift mode both clocks run
at 25 MHz with ``scan_en`` and ``scan_mode`` at 1. ``scan_mode`` bypasses the
reset synchronizers and disables the SRAMs. After a scan test both resets
must be applied before functional use.

Power
-----

The static drop limit of 3% per rail applies to the block alone. The chip's
own drop down to the TopMetal1 straps comes on top, so the chip budget must
leave the block's share free. The block's drop at the typical corner comes
from sign-off, and at the slow and fast corners from the project's own
script, both on the bench's sustained workload.

Caveats
-------

- The SRAM's fast Liberty is characterized at -55 C and the cells' at -40 C.
  The fast corner pairs them as the kit ships them.
- The SRAM has no timing arcs from A_DLY, which the wrapper ties to 1 as its
  datasheet asks.
