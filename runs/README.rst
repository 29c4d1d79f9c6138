Runs
====

One row for each run that reached a stage. WNS and TNS are at the slow
corner, hold at the fast corner, in ns. Area is the standard-cell area
without the macros, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Record
   * - trial synthesis, MODES 3
     - fc52070
     - synthesis
     - -0.75
     - 
     - 
     - 
     - 
     - 254,932
     - Trial synthesis and the mode count
   * - trial synthesis, MODES 4
     - fc52070
     - synthesis
     - -0.74
     - -97.8
     - 
     - 
     - 
     - 332,045
     - Trial synthesis and the mode count
   * - first placement, MODES 4
     - b87530d
     - detailed placement
     - +0.512
     - 0
     - not run
     - 
     - 
     - 402,956
     - 
   * - trial synthesis, MODES 5
     - fc52070
     - synthesis
     - -1.09
     - 
     - 
     - 
     - 
     - 398,417
     - Trial synthesis and the mode count
