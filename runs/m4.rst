Four-mode derivative (release 2.0)
==================================

Release 2.0 is release 1.3's RTL at MODES = 4 with REVISION 0
(``m4/rtl.patch``), synthesized and laid out from scratch by the released
stage scripts with the derivative's settings (``flow/m4_settings.tcl``)
read after the released ones. The spare clusters are placed at the site
step and fixed before global placement. Sign-off judges it at ``ibfb_m4``.
The bench at four modes has a record of its own, the four-mode bench
record.

Synthesis and outline
---------------------

The released synthesis script on the derivative's RTL (``make m4-synth``,
commit 61f5523) gives::

    cells 21440
    area 537475.752
    worst slack -0.8567   (ideal clocks, wires by fan-out, before any repair)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (MODES 5)
     - Release 2.0 (MODES 4)
   * - Cells at synthesis
     - 25,653
     - 21,440
   * - Registers
     - 4,151
     - 3,427
   * - Cell area at scan-twin area, um2
     - 469,340
     - 389,361
   * - Banks, um2
     - 247,442 (five)
     - 197,954 (four)
   * - Spares before placement, um2
     - none
     - 15,812 (83 clusters)
   * - Die, um
     - 2,419.20 x 604.80
     - 2,222.40 x 555.66
   * - Start utilization
     - 53.9%
     - 54.2%, spares included

The floorplan solves the core height to 511.1 um with the spares counted
(135.2 rows), so 135 rows. Four heights would put the east edge on half a
track, so the width is rounded down to whole tracks (specification,
"Four-mode derivative").

First layout
------------

Commit 61f5523 ran every stage. The site step placed 83 clusters, three of
them more than 20 um from their points, in the inverse transform's band
where the flop does not fit between the datapath columns. The first attempt
stopped at detailed placement::

    [WARNING DPL-0004] Placed in rows check failed (444).
    [WARNING DPL-0005] Overlap check failed (567).
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The free-site search places a cell without its row's orientation, and ECO 2
had the legalizer set it. Fixed spares are not legalized, so
``flow/m4_spares.tcl`` gives each spare its row's orientation and places it
again at the same point. The run then reached the end, and timing was met
from global placement on:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ns
     - Hold WNS, ns
   * - detailed placement (ideal clocks)
     - +0.470
     - -0.546
   * - clock tree
     - +0.557
     - +0.100
   * - global route
     - +0.565
     - +0.101
   * - sign-off ``slack`` on the routed layout, before the timing ECO
     - +0.536
     - +0.066

A trial sign-off of that layout gave 29 checks passed, with ``rebuilt``
(the pin order was not committed yet) and ``record`` failing. The own clock
figures failed: the ``clk`` flops spread over 0.188 ns at the slow corner,
against the specification's 0.15 ns.

Clock skew
----------

The late ``clk`` flops sat behind ``sg13g2_buf_2`` leaves. Such a leaf took
0.215 ns at the slow corner to drive six flops of bank 2's register row,
where the others took about 0.1 ns. The tree builder had chosen
``sg13g2_buf_2`` for 408 of its buffers here, against 108 on release 1.0's
outline. The runs below changed the derivative's clock tree settings alone,
and each was judged by ``make m4-clock-figures`` on the hand-off parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree settings
     - Builder's skew estimate, ps
     - ``clk`` insertion at slow, ns
     - ``clk`` flop skew, slow / fast, ns
   * - 1 (61f5523)
     - released
     - not kept
     - 0.965 to 1.281
     - 0.188 / 0.083
   * - 2 (trial)
     - ``sg13g2_buf_4`` and stronger
     - not kept
     - 0.993 to 1.300
     - 0.170 / 0.067
   * - 3 (trial)
     - and a buffer every 100 um of wire
     - 120.8
     - 2.223 to 2.679
     - 0.207 / 0.077
   * - 4 (trial)
     - strong buffers, bound 0.05 ns below the limit
     - 112.2
     - 1.006 to 1.258
     - 0.146 / 0.065
   * - 5 (79dae16)
     - strong buffers, bound 0.07 ns below the limit
     - 109.1
     - 1.108 to 1.357
     - 0.132 / 0.057

In run 2 the late flops were the amplitude registers of mode 1 in the
inverse transform, behind their clock gate, with 210 um of wire from the
gate's subtree root to its leaf buffer. Buffering long wires (run 3) added
levels everywhere and doubled the insertion delay, so it was dropped. The
builder bounds the skew of its own estimate and expects routing to add
some 0.04 ns (``CTS-0912``). Run 4 left it 0.05 ns of room and came within
4 ps of the limit, so run 5 leaves 0.07 ns. Setup on sign-off's parasitics
before the timing ECO fell from +0.536 to +0.312 ns, since the tree no
longer spends skew on timing. Hold stayed at +0.068 ns.

Routing
-------

Global routing left 32 tracks of overflow on 25 gcell edges, 22 of them on
Metal3, around (1,555 to 1,584 um, 360 to 389 um), under the cluster of
address and control pins of bank 2, where the forward transform's columns
reach under the bank. The detailed router cleared them in three passes
(172, 4, then 0 violations), and sign-off's ``routing`` and ``drc`` passed.
Release 1.0's global route had one track of overflow. No change was made
for it.

Sign-off
--------

The figures of release 2.0 come from ``make signoff SIGNOFF_FLAGS=--record``
on commit 82b4504, which signed off all five levels in one run.

Every level gave SIGNOFF PASS: ``ibfb`` (30 passed), ``ibfb_eco1``,
``ibfb_eco2`` and ``ibfb_eco3`` (31 each) with their DEFs unchanged, and
``ibfb_m4``::

    SIGNOFF PASS ibfb_m4: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - DEF checksum (MD5) in this run
   * - ``ibfb`` (release 1.0)
     - ``486529ea528c7f12360987694a00cdb0``
   * - ``ibfb_eco1`` (release 1.1)
     - ``7ea6fdba0e541e6b1be5cd7df5aee34b``
   * - ``ibfb_eco2`` (release 1.2)
     - ``ca8e2f2affc0b3e2ecc78d1b9bd7b1f4``
   * - ``ibfb_eco3`` (release 1.3)
     - ``e3923a9dd9966b8f0e6792699f257a15``
   * - ``ibfb_m4`` (release 2.0)
     - ``05288d96e4dc92a5ed924009883be9d9``

The first four are the checksums of the release 1.3 sign-off. Lines from
the derivative's sign-off report::

    setup/func/slow_1p08V_125C   0.3119 ns, gen_bank[0].u_bank.u_sram.u_macro/A_DOUT[7] to gen_bank[0].u_bank.read_data[7]$_DFF_PP0_/D
    hold/func/fast_1p32V_m40C    0.11997 ns, gen_bank[1].u_bank.memory_select$_DFF_PP0_/Q to gen_bank[1].u_bank.u_sram.u_macro/A_MEN
    hold/func/slow_1p08V_125C    0.32735 ns
    setup/shift/slow_1p08V_125C  26.906 ns;  hold/shift/fast_1p32V_m40C 0.13191 ns
    port_skew/func/slow_1p08V_125C/clk  0.052576 ns (at most 0.5)
    slew/func/slow_1p08V_125C    worst gen_bank[0].u_bank.read_data[7]$_DFF_PP0_/D 0.5737 ns (at most 0.595)
    drop/VDD 0.11658 % (1.4 mV);  drop/VSS 0.087333 % (1.05 mV);  total 24.48 mW (typical)
    cells   20868 cells (at most 83100), buffers and ties aside; 55400 planned
    rtl     3061 of 3427 registers' next states proved equal to the RTL; 0 differences in 64 random runs of 20000 cycles
    mutants 28 of 30 caught; control 16 of 20 caught

The worst setup path and the worst slew are one net, bank 0's ``A_DOUT[7]``
to its read-data register. No stage places the read-data registers at the
bank's pins, so global placement pulls each of them toward the MAC that
reads it, and the macro's output pin drives the whole wire down to it. With a
short wire the path would keep about 1.0 ns at 6.944 ns (the macro's clock
to output of 5.41 ns with the late derate and 0.32 ns of setup at a sharp
edge, as the 160 MHz trial reads them), so about 0.7 ns is lost on that
wire and on the slow edge that it leaves at the flop's D pin. The speed
grade reserves the first rows under each bank for that bank's registers
(specification, "Bank-register rows").

The derivative's own checks in the same run all passed: floorplan and
chains (38 items, on the placed and on the routed layout), clock figures
(``clk`` 0.132 ns slow, 0.057 ns fast), power and drop at slow and fast
(20.39 mW, 1.30 mV; 30.00 mW, 1.55 mV), the views within 20 ps (354
figures), equivalence of the routed netlist with the RTL, the four-state
check on RTL, synthesis and routed netlist, scan shift through all eight
chains (longest 438 flops), datapath sites (1,469 registers at 0.00 um),
the 23 bench runs on each of the RTL, its synthesis and the routed netlist,
the spare check (14 items, flop 136.56 um) and the bench's seen-failing
runs. The spare checks of releases 1.2 and 1.3 failed on the flop kind
alone, as recorded in ``signoff/pending``, so ``make signoff`` ended with
exit 2.

The kit's extra DRC rules ran on the derivative's GDS beside the other
levels and passed::

    PASS  drc          3 of 3 items passed, 2309 s

The whole run took 67 minutes.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
0e1cf7d, with the locked limits beside it and an empty build folder, and
rebuilt every level from its sources::

    SIGNOFF PASS ibfb: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ibfb_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS ibfb_eco2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS ibfb_eco3: 32 passed; not applicable: levels, faults
    SIGNOFF PASS ibfb_m4: 31 passed; not applicable: frozen, levels, faults
    m4-drc-extra: PASS  drc          3 of 3 items passed, 2326 s

The five DEFs have the checksums of the table above, the derivative's
figures are those of the ``--record`` run, and every own check gave the
same verdict (the spare checks of releases 1.2 and 1.3 failed on the flop
kind alone). The run took 72 minutes, and ``make handoff`` then built the
views of all five releases, the derivative's into ``build/m4/handoff``.

``make ci`` (12 steps) passed in a clean clone of the same commit with an
empty HOME in 550 s.

Settings hook
-------------

The derivative first read its settings through a stage script that
replaced Tcl's ``source`` command, so that the released stage scripts
sourced ``flow/m4_settings.tcl`` after the released settings. The released
settings now end in a hook that sources the file named by
``LEVEL_SETTINGS``, and ``flow/level_stage.tcl`` runs a released stage
script with it and then the level's addition to that stage
(``stage_additions``). The speed grade uses the same hook. It added two
settings, each 0 in the released settings: ``bank_register_rows``, with
one branch of the site step, and ``spare_area``, which the floorplan adds
to the area that it solves the outline for. The register query of the
site step lies in ``flow/bank_registers.tcl``, which only a level with
bank-register rows reads.

These changes alter the stage inputs of every released level, so the five
levels were rebuilt in a clean clone of commit e69230e with an empty build
folder (``make build/flow/eco.def build/eco1/flow/eco1.def
build/eco2/flow/eco2.odb build/eco3/flow/eco3.odb build/m4/flow/eco.def``,
every stage from synthesis, with the ECO stages on sign-off's parasitics,
in 4.9 minutes, as on commit 6af8e5d in 4.0). The DEFs kept their
checksums:

.. list-table::
   :header-rows: 1

   * - Level
     - DEF
     - MD5
   * - ``ibfb`` (release 1.0)
     - ``build/flow/eco.def``
     - ``486529ea528c7f12360987694a00cdb0``
   * - ``ibfb_eco1`` (release 1.1)
     - ``build/eco1/flow/eco1.def``
     - ``7ea6fdba0e541e6b1be5cd7df5aee34b``
   * - ``ibfb_eco2`` (release 1.2)
     - ``build/eco2/flow/eco2.def``
     - ``ca8e2f2affc0b3e2ecc78d1b9bd7b1f4``
   * - ``ibfb_eco3`` (release 1.3)
     - ``build/eco3/flow/eco3.def``
     - ``e3923a9dd9966b8f0e6792699f257a15``
   * - ``ibfb_m4`` (release 2.0)
     - ``build/m4/flow/eco.def``
     - ``05288d96e4dc92a5ed924009883be9d9``

The hook alone (commit 652aa91) and the hook with the bank-register rows
(commit 1bb921b) gave the same five checksums in earlier clean builds. A
track tolerance in the floorplan's width (commit fec9c9a) widened release
1.0's core by a track and changed the first three DEFs (release 1.0
``a2358bf4``, 1.1 ``701bab4c``, 1.2 ``d4ea1d0f``, and release 1.3's ECO
stopped), so it was taken out (commit d290cce). Sign-off was not run again on these DEFs, since they
are the signed-off ones byte for byte.

What was not run or stays open
------------------------------

- The kit's density rules were not run, as at every release.
- The bench's six mutant survivors are release 1.0's, read again at four
  modes (four-mode bench record).
- The global route's overflow under bank 2 was left to the detailed router.
