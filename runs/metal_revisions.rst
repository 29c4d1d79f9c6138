Metal revisions of the current releases (1.4, 2.1, 3.1 and 4.1)
================================================================

Releases 1.3, 2.0, 3.0 and 4.0 are rewired in metal into releases 1.4, 2.1,
3.1 and 4.1, for a fault of the register port's copy of the core reset and
INFO's metal revision. The hand-off SDCs of every release were made to load
on their own in the same round.

The fault
---------

The port's copy of the core reset (``u_core_reset_copy``, an
``ibfb_reset_sync`` on ``reg_clk``) cleared both its stages at once when
``rst_n`` fell. Its output entered ``accept`` and ``acknowledge_rise`` in
``ibfb_regport``, and through them the D inputs of ``reg_ack``, ``capture``
and the 24 ``read_hold`` flops, each by a path of its own. When ``rst_n``
falls a little before the ``reg_clk`` edge that would acknowledge a read,
each of these flops takes the old or the new value or violates its setup
or hold. The structure allows ``reg_ack`` high with a partly loaded read
word, which ``reg_ack & reg_req`` then holds, and ``request`` has already
cleared, so the read is not repeated.

A zero-delay bench cannot show this. The reset window run
(``tb/ibfb_reset_window_tb.sv``, ``eco/reset_window.mk``) simulates the
routed netlist with an SDF of the layout, written by OpenROAD from the
hand-off parasitics, and the cells' own timing checks, a failed check
making its flop unknown. It reads INFO with ``reg_req`` held and lets
``rst_n`` fall at 1,686 offsets from the acknowledging edge (5 ps steps
from -6.5 to +1.0 ns, 100 ps steps from -23 to +3 ns), and checks that
``reg_ack`` and ``reg_rdata`` are known, that the read word is whole while
``reg_ack`` is high and zero while it is low, and that a read not
acknowledged is acknowledged after the reset. The first stage of each
synchronizer, ``reset_delay[0]`` and the copy's second stage run without
timing checks, since they may go metastable and settle in their cycle, and
so do the scan-data pins, which the cell models check while ``scan_en``
holds them unselected.

On the released layouts (``make reset-window-before``), failing steps of
1,686:

.. list-table::
   :header-rows: 1

   * - Layout
     - Slow corner
     - Failing offsets, slow
     - Fast corner
     - ``rst_n`` to the port's D inputs, slow
   * - release 1.3 (``eco3``)
     - 259
     - -1815 to -525 ps
     - 96
     - 1.20 to 4.82 ns
   * - release 2.0 (``m4/flow/eco``)
     - 101
     - -835 to -335 ps
     - 36
     - 0.97 to 3.30 ns
   * - release 3.0 (``f160/flow/eco``)
     - 170
     - -1365 to -520 ps
     - 63
     - 1.01 to 2.39 ns
   * - release 4.0 (``lp/flow/eco``)
     - 128
     - -1210 to -575 ps
     - 47
     - 1.03 to 2.46 ns

At release 1.3 and the slow corner, ``reg_ack`` went unknown at 22 steps
(-630 to -525 ps, a setup check of ``reg_ack`` short by 11 ps), the read
word was loaded whole or in part while ``reg_ack`` stayed low at 179, and
the word was unknown at 58. ``read_hold[0]``, ``[2]`` and ``[8]`` each
failed their setup check 21 times. ``reg_ack`` high with a partial word did
not occur in these runs, since ``reg_ack``'s path is the shortest, but only
the set bits of INFO can show a partial load. The first failing step of
each run::

    eco3: WINDOW FAIL step 1102: rst_n fell at 555021.285 ns, -1815 ps from the acknowledging edge at 555023.100 ns: unknown output at 555025.103 ns (output change): reg_ack=0 reg_rdata=0000000X
    m4:   WINDOW FAIL step 1298: rst_n fell at 653162.265 ns, -835 ps from the acknowledging edge ...
    f160: WINDOW FAIL step 1192: rst_n fell at 598821.735 ns, -1365 ps from the acknowledging edge ...
    lp:   WINDOW FAIL step 1223: rst_n fell at 615601.890 ns, -1210 ps from the acknowledging edge ...

The mend
--------

No synchronous design can both refuse every acknowledge once ``rst_n`` has
fallen and keep ``reg_ack`` once it has risen: the order of the two events
has to be decided by a flop that samples the reset, and its decision can
be used one edge later at the earliest. The copy's second stage is that
flop now. ``ibfb_reset_sync`` gains a reset input for its second stage;
the copy gives it ``port_rst_n``, so the stage samples the first stage,
which ``rst_n`` still clears at once (``eco/reset_copy/rtl.patch``). The
copy asserts at the first ``reg_clk`` edge after ``rst_n`` falls and
releases at the second after it rises, as before. Every port register
takes one decision from its output. At the copy's edge the port can still
acknowledge an access that the core finished before ``rst_n`` fell, which
the IBFB interface now states. The worst path from the stage to a port
register took 5.4 ns of the 20 ns ``reg_clk`` period at the slow corner at
release 1.4 (the metal stage's estimate), which leaves the stage about
14 ns to settle.

In the netlist the mend is one reset pin. Two stepped REVISION in the
same pass: release 1.4 by moving release 1.3's decode from bit 8 to bit 9
of the read register, the three others by a decode of address 0xF with
``access_start`` on two spares, ORed into bit 8's D net.
``flow/metal.tcl`` finds every object by query:

.. list-table::
   :header-rows: 1

   * - Level
     - Copy's RESET_B moved to
     - Revision
     - Nets changed
     - Detailed route
   * - release 1.4 (``eco4``)
     - ``net7591`` of the port reset's tree, 49.32 um away
     - ``spare_3_3_a21oi_1_0`` and ``spare_3_3_inv_2_0`` from bit 8 to bit 9
     - 5
     - 0 violations, 0 antenna
   * - release 2.1
     - ``net6654``, 10.44 um
     - decode net ``_00224_``, ``access_start`` ``net2536``, ``spare_2_3``
     - 9
     - 0, 0
   * - release 3.1
     - the tree's root ``_00970_``, 34.38 um
     - ``_00375_``, ``_02278_``, ``spare_3_3``
     - 10
     - 0, 0
   * - release 4.1
     - ``net11236``, 74.10 um
     - ``_00448_``, ``_00715_``, ``spare_3_4``
     - 9
     - 0, 0

No other net's wire moved, and no cell changed, in the script's comparison
and in sign-off's ``frozen`` check. Release 1.4's GDS differs from release
1.3's on Metal2 to Metal4 and Via1 to Via3 alone (``make eco4-mask-layers``).
Each stage takes about 7 s. The first tries of the revision step of
releases 2.1 to 4.1 looked for ``access_start`` as the enable of the read
register's hold within two levels, as release 1.3's script does; the
derivative's synthesis spreads that enable over two nets, so the script
now finds ``access_start`` by its function over ``request_sync``,
``core_acknowledge`` and ``commit_wait``.

The bench
---------

The frozen bench failed on the mended RTL, as it must, at the first sweep
point whose acknowledge fell at the copy's edge::

    BENCH FAIL reg_ack rose at reg_clk edge 2870 while the port or the core is in reset (test core_reset, time 57383.641 ns)

``eco/reset_copy/bench.patch`` allows an acknowledge at that edge only for
an access sampled before ``rst_n`` fell and, when forwarded, finished by a
history of the tracker early enough to cross the two ``reg_clk`` flops,
with that history's read value, and then closes it. It adds a PHASE read
sweep and a GAIN sweep across ``rst_n``. In ``core_reset`` the mended RTL
acknowledged at the copy's edge 2 to 3 CONTROL, 11 to 13 PHASE and 3 COMMIT
writes, 12 PHASE reads and 8 GAIN accesses; the unmended RTL none. All 96
runs of the four levels passed on mended and unmended RTL. Seen failing on
scratch copies: a copy that asserts two edges late, an acknowledge of an
unfinished access at the copy's edge, a core read word cleared by the core
reset (caught by the read sweep alone), and a shadow acknowledge that the
copy does not hold (caught by the GAIN sweep alone).

After the mend the reset window run passes at all four levels and both
corners: every step ends with the read acknowledged with its whole value,
at the edge or after the reset, the outcome switching at -19.3 to -19.5 ns,
one ``reg_clk`` period before the edge.

Hand-off SDCs
-------------

The written ``ibfb.sdc`` began with ``source /opt/signoff/sdc.tcl`` and set
the port budgets through ``at_mean_arrival``. The hand-off SDC check
(``make handoff-sdc-check``) fails on such a file::

    check_handoff_sdc: MISS ibfb.sdc: handoff_sdc: FAIL, Error: ibfb.sdc, 1 source /opt/signoff/sdc.tcl: the file reads another file

and, with that line taken out, on ``invalid command name
"at_mean_arrival"``. The new files name a reference pin within 1.7 ps of
the mean clock arrival at both corners and pass at every release.

Sign-off
--------

Partial runs on the new layouts (crossings, frozen, equiv, rtl, structure,
slack) passed at all four levels before the bench patch was final. Whole
runs of each level with its own checks, on the tree between a90fe2a and
1e93d2e, failed only ``record``: release 1.4 had no rows yet, and the
three other levels' excepted endpoints fell by six (10,216 against 10,222
recorded at release 3.0), since the copy's second stage left the core
reset's paths. Release 1.4's spare check failed on the flop kind, as
``signoff/pending`` lists for releases 1.2 to 1.4. Every other own check
passed.

``signoff run --record`` of the four levels on commit 62050c1 gave SIGNOFF
PASS with 31 checks each:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 2.1
     - 3.1
     - 4.1
   * - setup at slow, ns
     - +0.424
     - +0.312
     - +0.250
     - +0.675
   * - hold at fast and slow, ns
     - +0.124, +0.312
     - +0.120, +0.327
     - +0.106, +0.308
     - +0.101, +0.337
   * - scan shift setup at slow, hold at fast, ns
     - +26.47, +0.125
     - +26.91, +0.132
     - +27.42, +0.112
     - +27.44, +0.101
   * - port skew, ns
     - 0.061
     - 0.053
     - 0.049
     - 0.040
   * - static drop at typical, mV
     - 1.03
     - 1.40
     - 6.07
     - 4.88
   * - workload power at typical, mW
     - 30.424
     - 24.483
     - 34.241
     - 25.900
   * - cells added, moved, resized, removed
     - 0
     - 0
     - 0
     - 0

Each equals the figure of the release revised. A first release run with
``--record`` and ``--release`` together stopped at its first sign-off run
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), and was ended.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit f5215f9 with the locked limits beside it and an empty
build folder, gave SIGNOFF PASS at all eight levels in 134 minutes:
``ibfb`` (31 checks), ``ibfb_eco1`` to ``ibfb_eco4``, ``ibfb_m4``,
``ibfb_f160`` and ``ibfb_lp`` (32 each), with ``record`` finding the
figures of the record runs. Released DEFs kept their checksums (486529ea,
7ea6fdba, ca8e2f2a, e3923a9d); the new ones are eco4.def 7ae51a13 and
metal.def 5e098297 (2.1), cfc14231 (3.1) and 946b469b (4.1), equal to the
record runs' layouts. The kit's extra DRC rules passed on the GDS of
releases 2.1, 3.1 and 4.1 (4,138 s, 5,878 s and 5,522 s). Every own check
passed, the reset window runs and the hand-off SDC checks among them,
except the spare checks of releases 1.2 to 1.4 on the flop kind, which
``signoff/pending`` lists, so ``make signoff`` ended with exit 2 as
before. Releases 1.4, 2.1, 3.1 and 4.1 are commit f5215f9; later commits
change documents and run records only.
