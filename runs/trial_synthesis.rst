Trial synthesis and the mode count
==================================

The mode count sets the size of the block, so we synthesized the RTL of
commit fc52070 at three, four and five modes before fixing the floorplan.
Each run used the synthesis script of ``tools/`` with the slow corner, the
functional constraints and kept register names, on a copy of the RTL whose
only change was the default of ``MODES``.

.. list-table::
   :header-rows: 1

   * - MODES
     - Cells
     - Buffers and ties
     - Logic cells
     - Registers
     - Area (um2, with macros)
     - Pre-repair slack (ns)
   * - 3
     - 16,177
     - 373
     - 15,804
     - 2,542
     - 403,397
     - -0.75
   * - 4
     - 20,962
     - 541
     - 20,421
     - 3,321
     - 529,999
     - -0.74
   * - 5
     - 24,849
     - 686
     - 24,163
     - 4,072
     - 645,859
     - -1.09

The plan allows three to five modes and asks for the count nearest 31,000
cells. Five modes come nearest, so ``MODES`` is 5 from here on, with five
banks. The latency becomes 15 cycles, one below the limit of 16, and the MAC
runs 40 operations in each 48-cycle frame.

The slack is the synthesis tool's estimate with ideal clocks and wires by
fanout, before any repair. The worst paths end at the forward accumulators
(27-bit add behind the product register) and at the inverse products
(16 x 11 multiply). At four modes the same paths closed after placement with
a setup repair ahead of legalization (WNS +0.51 ns), so no RTL change was
made for them.
