Closure at the frozen outline
=============================

The routed layout of commit 03ff5c2 passed sign-off, and the outline of die
2,419.20 x 604.80 um was then locked as a goal on ``die_area_um2``. A
hand-off review of the repository (Design review, Hand-off review) found eight
weaknesses, H-1 to H-8. This record gives each class of change with its
figures before and after. "Before" is the full sign-off run of commit
03ff5c2; "after" is the full sign-off run (``build/signoff/full``) of commit ae8b3b1
with ``--record``, and the project's own checks of ``make signoff`` on the
same layout.

Slew limits (H-1)
-----------------

The constraints set no max transition, so repair held only Liberty's 2.5 ns.
A query of the 03ff5c2 layout in OpenSTA, on sign-off's own layout and slow
parasitics, found 1,058 pins over 0.6 ns and a worst of 1.72 ns
(``_37056_/B1``). The specification now derives 0.595 ns for data nets (the
SRAM inputs' own limit, below the 0.64 ns point of the delay tables) and
0.15 ns for clock paths, the constraints set both, and sign-off judges
``max_slew_ns = 0.595`` and ``max_fanout = 8``.

The first routed run with the limits left five pins over at the slow corner:

    FAIL electrical: slew/func/slow_1p08V_125C: 5 pins over; worst _22277_/A
    0.6343 ns (at most 0.595)

The net is driven by an ``sg13g2_inv_1`` across 530 um (0.101 pF) and is
constant under case analysis of ``scan_mode``. The layout tool's timer gives
such a net no transition, so its repair passes over it, while sign-off times
it. The ECO now reads sign-off's slew reports and gives each listed driver
the strongest size of its cell (``sg13g2_inv_16`` here). Sign-off's
``electrical`` then passed at every corner in both modes.

A trial with the tree builder aiming at 0.12 ns on clock pins was dropped.
The nets behind the clock gates stayed at 0.17 ns in OpenSTA's figures, the
clk tree became 0.19 ns longer and its flop skew rose from 0.115 to
0.149 ns. Sign-off's ``electrical`` reports no pin over the constraints'
limits with the stock aim, and the closure layout's flop skew is 0.136 ns at
the slow corner.

Quasi-static setting across the die (H-1)
------------------------------------------

``scripts/long_paths.tcl`` lists register paths whose ends lie over 1,000 um
apart. On the first layout with the limits:

    long_paths: u_regport.phase -> u_forward.gen_mode   1568 um slack 2.638 ns (497,285 to 1970,380)

PHASE changes only on a register write but starts paths every cycle through
the framing logic. The sequencer now reads a copy, loaded one edge after the
port's register with the write strobe (RTL change in commit 8b2635a; the
testbench passed all its runs on it). Left to the placer, the copy stood at
x = 533 um, still 1,186 um from the twiddle registers, so the floorplan puts
its 12 registers in the spare row under the forward band, centred on it.
After:

    long_paths: u_regport.phase -> u_sequencer.phase_copy   1013 um slack 5.280 ns

That is the copy's own load from the port's register, with no logic between
them. No other path from PHASE or its copy crosses 1,000 um.

Pins and the inverse transform (H-2, H-3)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - 03ff5c2
     - After
   * - kick pins
     - x = 1,345.44 to 1,358.88 um, in no bit order
     - ``kick_valid`` at 1,394.40, ``kick_data[n]`` at 1,399.20 + 4.80 n
   * - slice pins
     - x = 1,390.56 to 1,460.64 um, in no bit order
     - ``slice_data[n]`` at 1,401.60 + 4.80 n; ``clk`` at 1,377.60
   * - inverse transform register columns
     - x = 1,449.60 to 2,255.52 um
     - x = 1,016.16 to 1,822.08 um, centred on the kick bus (1,428.00)
   * - setup at detailed placement
     - +0.667 ns (with the limits, before the move)
     - +0.459 ns, and +0.535 ns with the PHASE copy in place

The floorplan check failed once on a copy of the placed DEF with
``slice_data[3]`` and ``slice_data[4]`` swapped (Own checks on bad inputs).

Views, IR drop, DRC, clocks and picture (H-4 to H-8)
----------------------------------------------------

- H-4. ``doc/ibfb_pins.txt`` stands under ``[[rebuilt]]``, and ``rebuilt``
  passed, where it was not applicable before.
- H-5. Sign-off's power and IR checks at the slow and fast corners (``make
  power-corners``, each a run of its own) replace the project's estimate:

  .. list-table::
     :header-rows: 1

     * - Corner
       - 03ff5c2 (script estimate)
       - After (sign-off)
     * - slow
       - 70.7 mW, 6.1 mV (estimate)
       - 25.02 mW, 1.01 mV
     * - typical (sign-off)
       - 29.5 mW, 0.86 mV
       - 30.03 mW, 1.09 mV
     * - fast
       - 6.8 mV (estimate)
       - 36.87 mW, 1.16 mV

- H-6. The kit's extra DRC rules (``make drc-extra``, a variant with
  ``extra_rules = true``) passed on the layout of 03ff5c2 with no marker in
  99.8 minutes (3 items; density not checked). On the closure layout of commit ae8b3b1 they passed again with no marker, in 98 minutes (``make drc-extra``).
- H-7. ``make clock-figures`` gives insertion delay and skew of both clocks
  at both corners (Integration notes, Clocks). It failed once with a limit
  of 0.01 ns.
- H-8. ``flow/picture.py`` draws the picture in KLayout by unit.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 03ff5c2
     - After
   * - SIGNOFF verdict
     - PASS, 29 passed (lock and rebuilt not applicable)
     - PASS, 30 passed, lock and goals (die area) judged
   * - setup WNS, slow
     - +0.280 ns
     - +0.428 ns
   * - hold WNS, fast
     - +0.079 ns
     - +0.110 ns
   * - synthesized cells, registers
     - 25,514, 4,139
     - 25,648, 4,151
   * - placed cells, cell area
     - 30,266, 513,878 um2
     - 31,832, 529,899 um2
   * - final utilization
     - 57.2%
     - 58.4%
   * - worst data slew, slow
     - 1.72 ns
     - within 0.595 ns
   * - die
     - 2,419.20 x 604.80 um
     - 2,419.20 x 604.80 um (1,463,132 um2)

The setup margin grew with the slew repair and the shorter framing paths.
The ECO pads hold to 0.085 ns on sign-off's parasitics, above the 0.079 ns
that the layout of 03ff5c2 kept; the first closure layout, padded to
0.03 ns, had given +0.078 ns.

Not run or open
---------------

- Density rules were not checked.
- The ``rtl`` check rests the next states of 480 of 4,151 registers (forward products) compare points on 20,000 random cycles.
