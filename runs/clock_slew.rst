Clock pin transitions of release 4.1
====================================

The constraints bound the transition of every pin on a clock path to
0.15 ns at every corner (``set_max_transition -clock_path 0.15``), beside
0.595 ns for all pins. Sign-off's ``electrical`` check holds every pin to
0.595 ns at each corner, and its ``clocks`` check holds the register clock
pins to 0.15 ns at the typical corner (70.5 ps at release 4.1). OpenSTA's
``report_check_types -max_slew`` applies no clock-path bound on this
design: with the bound tightened to 0.10 ns it still listed no pin. The
clock buffers' own pins at the slow corner are therefore held to 0.15 ns
by the project's clock figures alone.

The check
---------

``scripts/clock_figures.tcl`` now reads the clock-path bound from the
functional constraints and holds every pin that a clock reaches as a clock
to it, at each corner (``flow/clock_slew.tcl``). It runs in every level's
clock figures, on the hand-off parasitics. ``make
lp-clock-figures-seen-failing`` runs it on release 4.0's layout, the metal
stage's start, and requires it to fail; it fails with three pins over at
the slow corner, the worst ``clkbuf_2_0__f__00194_/A`` at 0.1565 ns.

Clock pin transitions by release, worst pin at each corner, from the
clock figures on each layout with the hand-off extraction, built at commit
0989c58 (releases 1.0 to 1.4, 2.0, 2.1, 3.0 and 3.1 in a second checkout,
release 4.0 and the new 4.1 in the main one):

.. list-table::
   :header-rows: 1

   * - Release
     - Clock pins
     - Slow, ns
     - Fast, ns
     - Over 0.15 ns
   * - 1.0
     - 5,764
     - 0.1470 (``clkbuf_0__00218_/A``)
     - 0.0724
     - none
   * - 1.1, 1.2, 1.3 and 1.4
     - 5,847
     - 0.1470 (``clkbuf_0__00218_/A``)
     - 0.0725
     - none
   * - 2.0 and 2.1
     - 4,731
     - 0.1428 (``clkbuf_leaf_0_clk/A``)
     - 0.0600
     - none
   * - 3.0 and 3.1
     - 5,905
     - 0.1394 (``clkbuf_2_0__f__00219_/A``)
     - 0.0706
     - none
   * - 4.0 (and 4.1 of commit 8f4d2f8)
     - 6,226
     - 0.1565 (``clkbuf_2_0__f__00194_/A``)
     - 
     - 3: ``clkbuf_2_0__f__00194_/A`` 0.1565, ``clkbuf_0__00194_/Y``
       0.1557, ``clkbuf_2_0__f__00199_/A`` 0.1501
   * - 4.1
     - 6,230
     - 0.1481 (``clkbuf_2_0_0__00205_/A``)
     - 0.0685
     - none

On sign-off's own parasitics of the layout of commit 8f4d2f8 (``signoff run
signoff/ibfb_lp.toml --only slack,electrical``), the same pins read 0.1559,
0.1552 and 0.1497 ns, so sign-off's extraction puts only the first two
over; the hand-off extraction reads them 0.4 to 0.6 ps higher.

The cause
---------

Each of the 40 shadow coefficient entries has a clock gate on ``reg_clk``
(``u_coeffs.gen_entry[n].u_gate``). The tree builder gave each gated tree
an inverter beside the gate (``sg13g2_inv_2`` or ``inv_4``) that drives
one buffer or inverter 85 to 250 um away (cell to cell, release 4.0's
DEF). Where the first is an ``inv_2`` and the wire is long, its output
nears the bound. For entry 7 (``_00194_``) the ``inv_2`` drives a
``sg13g2_buf_16`` 216 um away over one Metal5 wire: 27.7 fF of wire and
the buffer's 15.6 fF input at the slow corner, which gives 0.1552 ns at
its output on sign-off's parasitics. Entry 2 (``_00199_``, 194 um) reads
0.1497 ns there, and the next are ``_00205_`` at 0.148 ns and entries 1
and 30 (``_00200_`` and ``_00171_``) at 0.146 ns.

The fix
-------

Release 4.1 is a metal revision of release 4.0, so no cell may be added,
moved or resized, and Metal5 and above are frozen with the power grid. The
metal stage now drives each clock net over the bound through a spare
buffer:

- ``flow/clock_slew_nets.tcl`` lists the clock nets of the start layout
  over the bound at the slow corner, with the hand-off extraction. At
  release 4.0 it lists ``clknet_0__00194_`` (0.1565 ns) and
  ``clknet_0__00199_`` (0.1501 ns); at releases 1.3, 2.0 and 3.0 none.
- ``flow/metal.tcl`` (CLOCK NETS) takes the ``buf_4`` of the unused spare
  cluster nearest to the net's driver: ``spare_1_2_buf_4_0`` and
  ``spare_1_3_buf_4_0``. The inverter now drives the buffer by a new clock
  net (``metal_clock_0`` and ``metal_clock_1``, 41.8 and 23.8 um), and the
  buffer drives the old net. The old net keeps its Metal5 wire and both of
  its Via4 cuts. Its stub below Metal5 from the inverter (six and seven
  shapes) is removed, and a route from the buffer's output to the lower
  side of the Via4 cut at (253.92, 232.68) and (250.56, 296.52) um takes
  its place. The router makes that route as a net of its own, to a pin on
  Metal4 where the cut stands, and the script then writes it into the old
  net's wire with the cut.
- The stage changed 15 nets (9 before) and moved no other net's wire. It
  found 0 route and 0 antenna violations, and sign-off's ``frozen`` found
  Via4, Metal5 and the layers above unchanged. ``scripts/mask_layers.py``
  on release 4.0's GDS (streamed from its DEF by ``flow/gds.py``) and the
  new 4.1 GDS found six layers changed: Metal2 to Metal4 and Via1 to Via3.

The two trees after the change, generated by ``flow/picture_nets.py``
(``make doc/layout_lp_clock.png``): on the left of each, the clock gate,
its inverter just east of it and the spare buffer below; on the right,
the ``buf_16`` that the Metal5 wire feeds.

.. image:: ../doc/layout_lp_clock.png

Results
-------

On the new layout (commit 0989c58 onwards, DEF checksum c5cf14ab):

- Clock pins: worst 0.1481 ns at the slow corner on the hand-off
  extraction, 0.1477 ns on sign-off's (``clkbuf_2_0_0__00205_/A``). The two
  rebuffered nets read 0.106 and 0.097 ns at their loads, and the
  inverters' outputs 0.042 ns.
- ``reg_clk``: the branches of entries 7 and 2 now clock later. Insertion
  at the slow corner is 0.782 to 1.009 ns with 0.144 ns of flop skew
  (0.782 to 0.948 ns and 0.084 ns before), and 0.334 to 0.436 ns with
  0.066 ns at the fast corner (0.039 ns before), within the 0.15 ns limit
  at both. ``clk`` is unchanged (0.129 and 0.060 ns).
- The spares of kind ``buf_4`` still cover every cell within 144.1 um
  (150 um limit), after the two used (``make lp-check-spares``).
- ``make signoff-lp`` on 0989c58: every sign-off check passed but
  ``frozen``, whose ``clock_tree`` item found four changes: the two spare
  buffers added and the two ``buf_16`` on new drivers. ``signoff/ibfb_lp.toml``
  now lists these four under ``frozen.except`` with the reason; with them
  ``frozen`` passed all 14 items. The own checks passed, the reset window
  run (1,686 steps) and the bench on the routed netlist among them, except
  the hand-off SDC check: the ``reg_clk`` reference pin moved to
  ``u_coeffs.gen_entry[35].entry[20]`` (0.13 ps from the mean), which the
  integration notes now give.
- ``signoff run signoff/ibfb_lp.toml --record`` on commit 18163bc: SIGNOFF
  PASS with 31 checks. Setup +0.6746 ns, power 25.900 mW and IR drop
  4.88 mV are unchanged; hold is +0.0991 ns (was +0.1015 ns), and wire
  1,784,880 um (was 1,784,760 um).
- Layouts of the other levels, rebuilt at commit 0989c58 in a second
  checkout, kept their DEF checksums: 486529ea, 7ea6fdba, ca8e2f2a and
  e3923a9d (releases 1.0 to 1.3), 7ae51a13 (1.4), 5e098297 (2.1) and
  cfc14231 (3.1).
- The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean
  checkout of commit 93f77a9 from an empty build folder, gave SIGNOFF PASS
  at all eight levels in 117 minutes, with the same DEF checksums and
  c5cf14ab at release 4.1. The clock figures, with the clock pin
  transitions, passed at every level at both corners with the figures of
  the table above, and ``lp-clock-figures-seen-failing`` failed the check
  on release 4.0's layout as it must. The kit's extra DRC rules passed on
  the GDS of releases 2.1, 3.1 and 4.1 (3,032, 3,990 and 3,987 s). Every
  other own check passed but the spare checks of releases 1.2 to 1.4 that
  ``signoff/pending`` lists, so the run ended with exit 2, as before.
- ``make ci`` in a clean clone of commit df6677c with an empty HOME: 19
  steps passed in 908 s, beside the release run.

Open points:

- ``reg_clk`` flop skew at release 4.1 is 0.144 ns at the slow corner, 6 ps
  inside its limit.
- Releases 1.0 to 1.4 keep 3 ps of margin on the clock-path bound at
  ``clkbuf_0__00218_/A``, and release 4.1 2 ps at ``clkbuf_2_0_0__00205_/A``.
- Release 4.0's layout stays over the bound; it is the metal stage's start
  and no longer a current release.
