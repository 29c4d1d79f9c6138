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
   * - IR drop at slow and fast
     - a database copy with 3 of 23 VDD and 3 of 24 VSS straps kept
     - a failed VDD grid at the slow corner, non-zero exit

The IR-drop script failed there on a grid that no longer connects. With one
strap kept over each bank and gap the drop rose only to 24.5 mV at the slow
corner and 28.3 mV at the fast one, under the limits. To see the limit itself
fail, the script was run once more on the real grid with a copy of the
workload's activity whose toggle counts were multiplied by 12:

    ir_corners: FAIL, 4 drops over the limit: slow 702.7 mW, VDD 64.7 mV,
    VSS 69.3 mV of 32.4 mV; fast 1021.8 mW, VDD 72.6 mV, VSS 77.1 mV of 39.6 mV
