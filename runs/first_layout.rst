First complete layout at five modes
===================================

This record covers the first runs from the five-bank floorplan to a routed
database and the first full sign-off run on it.

Floorplan
---------

Synthesis gave 24,849 cells. With every flop at its scan-flop area the cells
need 457,633 um2 and the five banks 247,442 um2, so a core of 2,363.5 x 555.7 um
inside a die of 2,404.1 x 601.0 um holds them at 53.7%. The five banks cannot
leave a gap at the centre of the north edge: three banks and a pair gap take
more than half the core. Banks 0 to 2 are packed from the west edge and banks
3 and 4 from the east edge, and the slice pins and ``clk`` enter in the gap,
whose centre lies 218 um east of the core centre. Detailed placement reached
WNS +0.655 ns at the slow corner with ideal clocks.

Bank registers joined by synthesis
----------------------------------

The first hold report showed the path into ``gen_bank[2]`` A_ADDR[7] starting
at ``gen_bank[0].u_bank.memory_address[7]``, 900 um away. Synthesis had joined
the equal address and write registers of banks 1 to 4 into those of bank 0,
although the RTL keeps one copy at each bank's pins. The synthesis script now
keeps equal registers apart. After: every bank drives its own pins, and the
netlist grew to 25,519 cells and 4,139 registers (654,637 um2 with the
banks), which moved the core to 2,378.4 x 559.4 um.

Tree buffers named like their nets
----------------------------------

The first full sign-off run stopped in every check that reads the netlist:

    ERROR rtl: Cannot add cell `\reset_tree_0_0_0' because a signal with the
    same name was already created
    FAIL parasitics: 996 of 30524 loaded nets have no or partial parasitics:
    reset_tree_0_0_0, reset_tree_0_0_1, ...

The flow's buffer trees for the resets and ``scan_en`` gave each buffer and
its output net the same name. The tree nets now end in ``_net``, and the final
and ECO stages stop on any net named like an instance.

The same run failed the port-buffer rule on ``scan_in[0]``, which no
placement buffer reached because the scan inputs are unread until the chains
are stitched. The stitching stage now puts a buffer on every scan input.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Cells
   * - clock tree
     - +0.462
     - +0.100
     - 
   * - global route
     - +0.492
     - +0.101
     - 
   * - final, flow extraction
     - +0.531
     - +0.059
     - 
   * - final, sign-off extraction
     - +0.273
     - +0.041
     - 

The flow's own extraction read about 0.25 ns more setup slack than sign-off.
The kit's extra DRC rules were still running after 100 minutes on this layout
(the latch-up deck LU.c) and the run was stopped. The main rules and LVS had
passed.
