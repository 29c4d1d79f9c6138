Design review
=============

The plan was reviewed twice before and during the RTL work, by reading alone:
the reviewers had the requirements and the plan, worked concrete cases through
it and recomputed its budgets. Each case below is one they could show, with
the fix that went into the specification and the bench run or flow step that
covers it. Bench runs are named by their ``+test`` argument. Every run named
here passed on the RTL and, as gate-level simulation, on the synthesized and
final netlists in the full sign-off run of commit 03ff5c2. The IR-drop script
passed on the same layout.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A COMMIT written before the first marker, or with ENABLE low, waited for a turn boundary that never came, so the port held every later access and the host could not reach CONTROL.
     - serious
     - The copy is made at once when no run is in progress, and at the next turn boundary during a run.
     - ``commit``
   * - DR-2
     - A commit at the turn boundary changed GAIN while bunch 31's kicks were still passing the gain shift, so they came out four times too small.
     - serious
     - The gain is sampled with each bunch's first tap-0 operand and travels with its amplitudes.
     - ``commit``
   * - DR-3
     - History counted turns since lock, so after ENABLE was toggled or PHASE written the taps read rows from power-up or from an earlier run.
     - serious
     - Runs start at a marker and end on ENABLE cleared, a PHASE write or a relock; the history depth counts complete turns of the current run only.
     - ``enable_phase``, gate-level runs from random SRAM contents
   * - DR-4
     - Toggle crossings turned a reset of one domain into a false COMMIT or a replayed CONTROL write, depending on the parity of earlier writes.
     - serious
     - One four-phase level handshake carries every core access, and a reset only lowers levels.
     - ``port_reset``, ``core_reset``
   * - DR-5
     - STATUS crossed bit by bit, so a depth step from 3 to 4 could read as 7 or 0.
     - serious
     - STATUS is read on ``clk`` and returned as a held word.
     - ``status``
   * - DR-6
     - A plain synchronizer let the port acknowledge a PHASE write 19 ns after the core had entered reset.
     - serious
     - The port's copy of the core reset blocks every new acknowledge. Its second stage is cleared by the port's reset and samples the first, so the copy asserts at the first ``reg_clk`` edge after ``rst_n`` falls and every port register takes one decision from it (releases 1.4, 2.1, 3.1 and 4.1; earlier releases asserted it at once, into the D inputs of ``reg_ack`` and the read word). At that edge the port can still acknowledge an access that the core finished before the reset.
     - ``core_reset``, the reset window timing run
   * - DR-7
     - Precomputing the next bunch during the current slot overwrote the partial sums before tap 0 was added.
     - serious
     - A MAC frame runs from one bunch's tap-0 operations to the next, with one partial sum per mode and a static schedule.
     - ``workload`` and the RTL assertions on bank and MAC conflicts
   * - DR-8
     - Half an LSB at GAIN 30 or 31 does not fit in the inverse sum's width, so a zero sum gave a kick of -1.
     - minor
     - The rounding add is two bits wider than the sum.
     - ``saturation``
   * - DR-9
     - The 3% drop limit holds at every corner, but sign-off analyses the typical one only.
     - minor
     - Sign-off's power and IR checks run at the slow and fast corners too, each in a run of its own.
     - ``make power-corners`` in ``make signoff``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RC-1
     - With the gain captured together with the narrowed amplitudes, a commit at the turn boundary gave bunch 31 the new gain with the old coefficients.
     - serious
     - Held by the specification: the gain is sampled at edge 4 with the first tap-0 operand, and the copy is made at edge 3 + MODES.
     - ``commit``
   * - RC-2
     - Spurious markers that relock every few hundred cycles kept a run in progress without turn boundaries, so a COMMIT was never made and the port stayed locked.
     - serious
     - A COMMIT is made at once during a run whose first bunch has not yet loaded its first tap-0 operand, which every relock starts.
     - ``markers``
   * - RC-3
     - A register-port reset cleared the shadow set asynchronously while a COMMIT was copying it, leaving a mixture of old, new and zero bits in the active set.
     - serious
     - No core register is reset by ``reg_rst_n``. The shadow set is cleared synchronously three ``reg_clk`` edges later, after the core has seen the request fall.
     - ``port_reset``
   * - RC-4
     - The first bunch of a new run added the partial sums that the MAC had left from the previous run.
     - serious
     - The first bunch of every run uses zero in place of the partial sums.
     - ``enable_phase``, ``markers``
   * - RC-5
     - The plan did not say which bunches overlapping a run's end are kicked, and one reading let a new bunch 0 overwrite the amplitudes of a bunch still being kicked.
     - moderate
     - A kick window whose first slice was loaded at the end edge or earlier finishes, and every other bunch of the run gives no kick.
     - ``markers``, ``enable_phase``
   * - RC-6
     - After a core reset, an access that had already been acknowledged was forwarded again, and its acknowledge was taken as the answer to the next access.
     - serious
     - An acknowledged access keeps ``reg_ack`` until ``reg_req`` falls and is never forwarded again.
     - ``core_reset``

Held under review
-----------------

The bit widths at every stage, the twiddle values and signs, the latency of
14 cycles (15 at five modes), the 1,024 MAC operations and 256 accesses per bank
in a turn, the read rows at the turn wrap, the SRAM read path, the area and
utilization estimate, the pin count of the west edge, the port budgets, the
scan chain lengths and the static drop at the planned strap pitch were
recomputed and held. A doubled marker relocks once or twice, as the
specification states, and is tested in ``markers``.

Hand-off review
---------------

The repository and run records of commit d4fc649 were read for hand-off,
without running anything. Each finding was first shown by a run or a check,
then fixed at its cause. The covering runs are those of the closure record
in the run records, on the layout that the README names.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H-1
     - No max transition was set, so repair accepted 1,058 pins over 0.6 ns at the slow corner, up to 1.72 ns. PHASE ran from the port's register at the west end through the framing logic to the forward transform's twiddle registers, 1,568 um in one cycle, ending at 1.34 ns of slew.
     - serious
     - The constraints set 0.595 ns on data and 0.15 ns on clock paths, and sign-off judges 0.595 ns and a fanout of 8. The sequencer reads its own copy of PHASE, placed in the spare row under the forward transform. The ECO sizes up drivers of constant nets, which the layout tool's repair skips.
     - sign-off ``electrical``, ``sdc``; ``scripts/long_paths.tcl``
   * - H-2
     - The kick pins spanned the core centre, while the bank gap and the forward transform lie 218 um east of it, so the inverse transform stood east of its pins.
     - moderate
     - The kick pins are centred on the bank gap, and the inverse transform's register columns are centred over them.
     - floorplan check, layout picture, pin order
   * - H-3
     - The slice and kick pins were placed by the pin placer in no bit order, which the ADC capture block and the DAC driver cannot match.
     - moderate
     - Both buses stand in bit order at a 4.80 um pitch, and the floorplan check holds order, pitch and centre.
     - floorplan check (seen failing on a swapped pin)
   * - H-4
     - The committed pin order was not held to the layout, so sign-off's ``rebuilt`` check had nothing to judge.
     - minor
     - The pin order stands under ``[[rebuilt]]``, and ``make signoff`` builds it first.
     - sign-off ``rebuilt``
   * - H-5
     - IR drop at the slow and fast corners came from the project's script, which read 70.7 mW at the slow corner.
     - minor
     - Sign-off's own power and IR checks run at both corners from a variant configuration, and the script is removed.
     - ``make power-corners``
   * - H-6
     - The kit's extra DRC rules, latch-up among them, had never run on the layout.
     - moderate
     - They ran once on the layout of 03ff5c2 and once on the closure layout, in runs of their own.
     - ``make drc-extra``
   * - H-7
     - The integration notes asked for balancing to the block's clock arrival but gave no figure.
     - moderate
     - A project script measures insertion delay and skew of both clocks at both corners and holds the 0.15 ns skew limit; the integration notes give the figures.
     - ``make clock-figures``
   * - H-8
     - The layout picture showed cells and banks but not the units.
     - minor
     - The picture colours the forward transform, MAC, inverse transform, register port and coefficient sets, and labels the banks.
     - ``make picture``

Review of the kick mask
-----------------------

The plan of the kick mask (release 1.1) was reviewed before its RTL was
written, with the requirements, the plan and the released specification. Each
fault below was fixed in the plan. The covering runs are those of the ECO
record in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - A single 32-bit mask register at 0x44 written 0xFFFF_FFFE keeps only bits 27:16 and 11:0, because the register port carries 24 data bits. Slots 12 to 15 and 28 to 31 would never be kicked again, and sign-off would not see it, since those bits are allowed as unread and constant.
     - serious
     - MASK_LOW at 0x44 holds slots 0 to 23 in bits 11:0 and 27:16, MASK_HIGH at 0x45 holds slots 24 to 31 in bits 7:0.
     - bench ``mask_walk_one`` and ``mask_walk_zero`` (over all 32 slots, read back, committed and checked per bunch)
   * - EC-2
     - With a ``reg_rst_n`` reset on the shadow mask, a COMMIT of a new set with a cleared bit that waits for bunch 31 and meets ``reg_rst_n`` 10 ns before the copy edge copies the new coefficients with the reset mask, or a metastable mask if the reset lands at the copy edge.
     - serious
     - The shadow mask has no reset. It takes all ones through its write path under the shadow clear, three ``reg_clk`` edges after ``reg_rst_n``, as the coefficients take zero.
     - bench ``mask_port_reset_sweep`` (``reg_rst_n`` over the last three ``clk`` edges before the copy: coefficients, gain and mask all old or all new)
   * - EC-3
     - Copying the fan-in cones of the changed registers from a new synthesis brings in the whole read-back select (about 400 cells) and the gain shift and saturation (at least 120), over 600 cells with the new logic, without the release's repair.
     - moderate
     - The database is patched at the last unchanged nets: gates ahead of the read-back register and one gate on the kick select. Sign-off's ``equiv`` and ``rtl`` prove the result equal to the patched RTL and its synthesis.
     - sign-off ``equiv``, ``rtl``, ``frozen`` and the goal ``cells_added`` at ``ibfb_eco1``
   * - EC-4
     - The release bench's ``registers`` run reads every address after reset expecting zero except INFO and writes every unmapped address expecting zero back, so it fails once 0x44 and 0x45 hold the mask.
     - moderate
     - The ECO's bench patch changes ``registers`` for 0x44 and 0x45 only, and the interface's reset-value rule names the mask.
     - bench ``registers`` at ``ibfb_eco1``; the release bench unpatched at ``ibfb``

Release review
--------------

The release records of release 1.0 were read once it had landed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The README named release 1.0 by a tag that the repository does not hold.
     - minor
     - Each release is named by its commit.
     - README
   * - R-2
     - The specification opened with four SRAM banks, while five are built, one per mode.
     - minor
     - The opening gives five banks.
     - IBFB block specification
   * - R-3
     - The core reset reaches its farthest register (``u_coeffs.active_used[923]``) through the scan bypass mux and 20 buffers in series, 5.45 ns after the ``clk`` edge at the slow corner.
     - minor
     - Kept. Placement has been frozen since release 1.0, and the path meets recovery with 2.33 ns to spare at the slow corner on the release 1.2 layout.
     - sign-off ``slack`` at every level
   * - R-4
     - The layout holds no spare cell, so any change after tape-out touches the base layers.
     - moderate
     - Closed by release 1.2, whose 82 spare clusters stand in the free sites of release 1.1.
     - ``make eco2-check-spares``; sign-off ``frozen`` at ``ibfb_eco2``
   * - R-5
     - The east end under bank 4 is nearly empty: cells cover 10.0% of the field below bank 4 (x 1,981.9 to 2,398.6 um), against 75% below bank 3, and 1.8% of its last 200 um.
     - minor
     - Kept, since placement has been frozen since release 1.0. The spares of release 1.2 raise the cover below bank 4 to 11.6%.
     - the placement of release 1.2 (ECO 2 record)

Review of release 1.1
---------------------

The repository and records of release 1.1 were read once it had landed. The
covering runs are those of the ``--record`` run of commit 0102627.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - The ECO's make include named the equivalence tool's script outside the tools folder.
     - minor
     - The tools include names the script once, and the equivalence check of every level calls it through that name.
     - ``make eco1-equivalence``, ``make eco2-equivalence``
   * - F-2
     - The kit's extra DRC rules had not run to the end on the release 1.1 layout.
     - open
     - The extra rules run to the end on the release 1.2 GDS, which holds the release 1.1 layout with the spares (``make eco2-drc-extra``).
     - ECO 2 record
   * - F-3
     - The ECO steps (fill removal, incremental route, reroute of touched nets, fill) stood in three scripts.
     - minor
     - One file of procedures serves ECO 2 and later ECOs. The scripts of releases 1.0 and 1.1 are kept, so that their databases rebuild as released.
     - ``flow/eco_steps.tcl``, used by ``flow/eco2_spares.tcl``
   * - F-4
     - R-3 to R-5 of the release review were missing from the review table.
     - minor
     - They stand in the release review table with their state and figures.
     - this document

Review of the spare cells
-------------------------

The plan of the spare cells (release 1.2) was reviewed before the ECO script
was written. Each fault below was fixed in the plan. The covering runs are
those of the ``--record`` run of commit 0102627 in the ECO record.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ES-1
     - The floorplan check counts every scan-flop instance as a scan flop, so the spare flops, which lie on no chain, fail it.
     - serious
     - The check takes spare flops by name. Each must be on no chain, with its CLK, SCE, SCD, RESET_B and D pins driven by a tie cell, and every other flop is checked as before.
     - ``make eco2-check-floorplan`` (seen failing on a spare flop whose clock pin was moved to a clock leaf)
   * - ES-2
     - Three rows of 16 clusters leave the worst start cell 145.5 um from its grid point, so a cluster spread over 50 um breaks the 150 um limit.
     - serious
     - A finer grid with two clusters in the bank gap. The plan's four rows still came within 0.5 um of the limit once the cells spread in the dense columns, so the grid has five rows (Spare cells, IBFB block specification).
     - ``make eco2-check-spares``
   * - ES-3
     - A hold buffer between a start cell and its driver changes the start cell's connection, which ``netlist`` under ``[frozen]`` counts, although the plan allowed repair by buffers.
     - moderate
     - No repair is made unless sign-off's parasitics call for one, and ``logic`` then replaces ``netlist``. None was needed.
     - sign-off ``frozen`` and ``slack`` at ``ibfb_eco2``
   * - ES-4
     - A spare flop can join a clock in metal alone only where a leaf within reach drives fewer than eight pins, and release 1.1 found few such leaves.
     - moderate
     - The spare report lists for each cluster the nearest leaf of each clock with room and the arrival that its ``buf_4`` would get on the nearest net above.
     - the spare report in the integration notes
   * - ES-5
     - ``spare_<column>_<row>_<kind>`` names both inverters, both NAND2, both NOR2 and the three tie cells of a cluster alike, so the second one cannot be created.
     - moderate
     - Names carry an index, ``spare_<column>_<row>_<kind>_<index>``.
     - the ECO script's cell count (1,148 cells in 82 clusters) and ``make eco2-check-spares``

Review of the metal change
--------------------------

The plan of release 1.3 was reviewed before the ECO script was written. Each
fault below was fixed in the plan. The covering runs are those of the
``--record`` run of commit 2738256 in the ECO 3 record.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EM-1
     - The INFO term was ORed onto the read register's D pin, after its hold. A read of PHASE with bit 8 clear and then a local read of COEF at 0x0F leave ``held_address`` at 0x0F without a forwarded access, and the next ``clk`` edge loads bit 8 = 1 where the RTL holds 0.
     - serious
     - The term goes onto the read value ahead of the hold. Synthesis merged the hold into the D cone, so the new D is ``D | (decode & access_start)``, with ``access_start`` found as the input that returns Q whenever it is low.
     - sign-off ``equiv`` and ``rtl`` at ``ibfb_eco3``; ``make eco3-equivalence``, seen failing (NOT-EQUIVALENT at ``u_regport.core_read_data[8]``) on a copy of the routed netlist whose A21OI takes 1 in place of ``access_start``; bench run ``read_hold``
   * - EM-2
     - A second patch in ``eco/`` changes release 1.1's own copy, so releases 1.1 and 1.2 are judged against release 1.3's function, and a patch name that sorts first misses its context.
     - serious
     - The patches lie in ``eco/eco3/`` and apply after release 1.1's to ``build/eco3``, with a synthesis of their own. The ECO levels' own checks take sources, synthesis and bench per level.
     - the ``--record`` run: all four levels SIGNOFF PASS, releases 1.1 and 1.2 with their figures unchanged
   * - EM-3
     - Release 1.2 marks every spare logic cell and ``spare_*`` net ``dont_touch``, so the first rewiring stops the script.
     - moderate
     - ``dont_touch`` is cleared on the used spares and the tie nets they leave, and set again on every spare after the route. The ``kick_valid`` register is ``dont_touch`` too and is cleared only while its D pin moves.
     - the ECO log and sign-off ``frozen`` (no cell added, removed, resized or moved)

The read-hold run can't fail on EM-1's form. ``held_address`` loads one
``reg_clk`` edge before the request level rises, so the OR term is gone by the
``access_start`` of any forwarded access, and the only forwarded address that
ends in 0xF is INFO, whose bit 8 is 1. The port never shows the wrong bit,
and only the equivalence checks see it. The run does fail on a copy of the
RTL that keeps the decode of 0xF in a flag until the next load, which the
port shows.

Review of release 1.2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Case
     - Severity
     - Fix or reason
     - Covered by
   * - G-1
     - ``eco/levels.mk`` named the equivalence tool in a build folder path outside ``tools/``.
     - minor
     - The folder is ``build/eco<N>/checks/equivalence``.
     - ``make eco3-equivalence``
   * - G-2
     - The spare flop kind misses 150 um in the south rows under the inverse transform.
     - open
     - Kept, since placement is frozen. Release 1.3 uses no spare flop, and with its five used spares left out the flop kind is at 237.72 um with 978 start cells beyond 150 um, as in release 1.2. Every other kind stays within 133.2 um.
     - ``make eco3-check-spares``
   * - G-3
     - One tie net split between the layout tool's DEF and sign-off's reading in release 1.2's first sign-off.
     - open
     - ECO 3 routed 14 nets again, three of them tie nets, and sign-off's ``parasitics`` found every net whole, so no split recurred and no DEF was cut down. The cause is still unknown.
     - sign-off ``parasitics`` at ``ibfb_eco3``
   * - G-4
     - No ``reg_clk`` net keeps the skew for a spare flop at the east end.
     - open
     - Kept as listed in the spare report. Release 1.3 uses no flop and leaves the clock trees unchanged.
     - the spare report in the integration notes
   * - G-5
     - Static drop changed by 0.03 to 0.06 mV from release 1.1 to 1.2 with the grid unchanged.
     - open
     - Kept as unexplained. Release 1.3 gives 0.96, 1.03 and 1.13 mV at the slow, typical and fast corners, the figures of release 1.2, so its metal change moved none of them.
     - ``make eco3-power-corners``

Review of the four-mode derivative
----------------------------------

The plan of release 2.0 was reviewed against the requirements, the released
flow, bench and checks, and a floorplan print of the derivative's netlist,
before its layout was built. Each fault below was fixed in the plan. The
covering runs are those of the derivative's run record.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DM-1
     - Release 1.3's bench holds REVISION 1 as a constant and checks its model's INFO word against 0x103 and 0x105, so at REVISION 0 every run fails at bring-up ("INFO reads 0x4, expected 0x104").
     - serious
     - The derivative's bench takes REVISION from the model's own value and builds every expected INFO word from it (``m4/bench.patch``); ``+revision=N`` overrides it.
     - sign-off ``bench`` and ``gatesim`` at ``ibfb_m4``; ``make m4-mask-runs`` (23 runs on the RTL, its synthesis and the routed netlist); ``make m4-bench-seen-failing`` (wrong REVISION, wrong tap of mode 3, model with REVISION in the wrong bits)
   * - DM-2
     - The scan stitch takes every scan twin, and a spare ``sdfrbp_1`` placed before the stitch has its clock on a tie, so the stitch stops ("clocked from '', which has no chain").
     - serious
     - The stitch leaves out flops named ``spare_*_sdfrbp_1_*``, the floorplan check's rule. Release 1.0 has none, and its stitched database rebuilt byte for byte.
     - ``make ci-m4-flow`` (strict flow through the stitch with the flow's checks), ``make m4-check-floorplan`` (eight chains whole, spare flops on none), ``make m4-scan-sim``
   * - DM-3
     - The floorplan prints the solved height and then takes release 1.0's frozen height, so the derivative's netlist gets a die of 2,419.20 x 604.80 um at 44.2%.
     - serious
     - The derivative's stages read ``flow/m4_settings.tcl`` after the released settings (netlist, build folder, frozen height 555.66 um, width rule), through ``flow/level_stage.tcl`` and the hook at the end of the released settings. Release 1.0's settings stay as they are.
     - sign-off ``goals`` (die area) at ``ibfb_m4``; ``make m4-check-floorplan`` (outline, start utilization); release 1.0's DEF unchanged in the release run
   * - DM-4
     - The start utilization left out the spares placed before global placement: 133 rows would start at about 55.8%.
     - moderate
     - The spares count in the starting utilization, and the floorplan check takes it after the site step. The solve gives 135 rows.
     - ``make m4-check-floorplan`` (54.2% at the start, spares included); sign-off ``goals``
   * - DM-5
     - Four heights of an odd row count put the east edge on half a track (133 rows: east margin 20.40 um against 20.16 um west).
     - moderate
     - The width is four heights rounded down to whole tracks: 2,222.40 x 555.66 um, margins 20.16 um.
     - ``make m4-check-floorplan`` (outline within 0.5% of 4:1); sign-off ``goals``

Review of release 1.3
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Case
     - Severity
     - Fix or reason
     - Covered by
   * - H-1
     - The README was about 3,100 words, with a section per release and a six-column target table, where a short README is asked for.
     - moderate
     - The README keeps what the design is, one picture, the targets against the tape-out database and the derivative, what is open and how to build and test. The release histories moved to the IBFB release notes, each figure with its run and commit.
     - the README and the IBFB release notes
   * - H-2
     - ``flow/eco3_metal.tcl`` compares every wire of the die on the grid layers, which sign-off's ``frozen`` check judges too.
     - minor
     - It stays as a guard of the ECO stage, which stops before writing a database that sign-off would fail. No new script repeats it.
     - the ECO 3 record; sign-off ``frozen`` at ``ibfb_eco3``
   * - H-3
     - The per-net layer range of ECO 3 is a command of the layout tool alone.
     - accepted
     - Kept as listed, with the command in ``tools/``. Under another layout tool the ECO stops with an error.
     - the ECO 3 record

G-2 (the spare flop at releases 1.2 and 1.3) stays open, and so do G-3 and
G-4. The derivative places its spares before global placement, so its spare
check passes for every kind at 150 um.

Review of the 160 MHz speed grade
---------------------------------

The plan of release 3.0 was reviewed against the requirements and the
released flow before the grade's RTL was frozen, by working its cases and
budgets through again. Each fault below was fixed in the plan. The runs
that cover them are in the 160 MHz trial record, the grade's bench record
and the bank-register record. The grade's routed layout and sign-off come
later, so the sign-off checks named below have not run on it yet.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The bench sets the latency to 10 + MODES and predicts every kick from it, so a re-cut of the forward stage that adds a sixteenth cycle fails every run on correct RTL ("kick latency 16, expected 15").
     - serious
     - The latency stays 15 cycles. The trial found no endpoint below 0.125 ns at global placement, so no re-cut was made and the RTL was frozen with no timing change.
     - sign-off ``bench`` at ``ibfb_f160`` (latency 15, 1,024 kick slices a turn); ``make f160-bench-runs`` on the RTL and the synthesized netlist; the routed netlist later
   * - SG-2
     - The released site step starts the forward band in the first row under the bank keep-out, where a bank's 74 registers (42 at bank 0) must stand, so they overlap fixed forward flops or land far from their pins and the read margin is lost.
     - serious
     - The first four rows under each bank hold its registers, found from the macro's pins and fixed before global placement, the read data under the ``A_DOUT`` pins in bit order. The datapath bands start below them (``bank_register_rows``).
     - ``make f160-check-sites`` (338 of 338 bank registers on their sites), ``make f160-check-floorplan`` (five bank-row items), ``make f160-checks-seen-failing``; the read paths at +0.307 ns at global placement; sign-off's slack at slow later
   * - SG-3
     - Release 1.0's strip would start at about 55.6% with the mask logic and the spares, outside 54% +/- 1%.
     - serious
     - The grade's outline is solved by the released rule with the spares counted: 2,464.32 x 616.14 um (1,518,366 um2), 151 rows, 54.1% at the start.
     - ``make f160-check-floorplan`` (outline and start utilization with spares); sign-off ``goals`` once the die area is locked
   * - SG-4
     - At REVISION 0 and five modes the grade would read INFO 0x005, as releases 1.1 and 1.2 do, whose masked bunches keep ``kick_valid`` high.
     - moderate
     - INFO bits 7:4 give the base-layer set, 1 at the grade, so INFO reads 0x015. The model and the bench carry the field (``+base_layers=N``).
     - sign-off ``bench`` at ``ibfb_f160``; ``make f160-bench-seen-failing`` (wrong field 0 and 15, wrong REVISION, wrong tap)
   * - SG-5
     - The timing table counted paths with released slack up to 1.118 ns as failing, and failures up to 0.69 ns.
     - minor
     - Only paths below +0.694 ns at 6.944 ns fail at 6.25 ns, by at most 0.27 ns. Synthesis at 6.25 ns sized the failing paths, and none failed in the trial.
     - ``make f160-trial-slack`` (endpoint slack by unit and path class)

Review of release 2.0
---------------------

The repository and records of release 2.0 were read once it had landed.
J-1 to J-3 are fixed in the speed grade or in the shared flow, and J-4 is
kept.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Case
     - Severity
     - Fix or reason
     - Covered by
   * - J-1
     - The derivative's worst setup path (+0.312 ns) and worst slew (0.574 of 0.595 ns) are one net, bank 0's ``A_DOUT[7]`` to its read-data register, and the record gave no cause.
     - moderate
     - The derivative's record now gives it: no stage places the read-data registers at the bank's pins, so the macro drives a long wire. The grade places them there (SG-2).
     - the derivative's record; the bank-register record (read path +0.195 to +0.307 ns at global placement on the trial outline)
   * - J-2
     - A derivative's stages read its settings by replacing Tcl's ``source`` command.
     - minor
     - The released settings end in a hook that reads the file named by ``LEVEL_SETTINGS``, and ``flow/level_stage.tcl`` runs a stage with it, for the derivative and the grade. The five released levels were rebuilt from an empty build folder with the same DEF checksums.
     - the rebuild in the derivative's record
   * - J-3
     - Global routing left 32 tracks of overflow under bank 2's address pins, for the detailed router to clear.
     - minor
     - The grade's bank-register rows take those rows. Its global route leaves 12 gcell edges of overflow after repair, all with free tracks and none within 21 um of the bank-register rows (the highest at y = 417.6 to 424.8 um, in the forward band under bank 3).
     - the bank-register record (global route of the grade and of the bank rows on the trial outline)
   * - J-4
     - The east quarter of the derivative holds only spares.
     - minor
     - Kept, as R-5 is. The placement of the derivative is released and does not change.
     - the derivative's layout picture

Review of the speed grade's placement
-------------------------------------

These findings concern the grade's frozen RTL, outline and timed
placement. K-1 to K-3 are answered in the routed grade, and K-4 is kept.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Case
     - Severity
     - Fix or reason
     - Covered by
   * - K-1
     - After the clock tree the SRAM reads lose up to 0.069 ns (bank 3, +0.307 to +0.238 ns) to the clock paths that a macro's ``A_CLK`` and its read registers do not share, which carry the late and early derates.
     - moderate
     - Each bank gets one clock buffer that drives its pin registers, found by the site step's query, and after the tree the macro hangs on the bank's own tree one buffer above the registers' leaves (``bank_clock_buffer``, ``bank_clock_level``). On a leaf the macro lost the early clock that the released tree gave it, and the read fell to +0.212 to +0.233 ns in sign-off; one buffer up it shares two buffers with its registers and leads them by about 0.16 ns. Read slack by bank at the clock tree +0.393 to +0.399 ns (released tree +0.238 to +0.309 ns), and in sign-off after the ECO +0.398 to +0.406 ns (released tree +0.223 to +0.311 ns before its ECO).
     - the grade's layout record (bank clocks, with the released tree, the leaf and the final form at the clock tree and in sign-off); ``make f160-tree``
   * - K-2
     - The grade's bench runs ``clk`` at 6.252 ns, because the released bench rounds half a period to 2 ps.
     - minor
     - The grade's bench patch sets a precision of 100 fs and rounds half a period to 0.2 ps, so ``clk`` runs at 6.250 ns. Coverage and the mutant survivors are unchanged.
     - the grade's bench record (clock period); sign-off ``bench``, ``coverage`` and ``mutants`` at ``ibfb_f160``
   * - K-3
     - The README has grown to about 1,500 words and would grow by a third release column.
     - minor
     - The README keeps the design, the picture, one targets table with the current releases' figures, the open items and the build and test commands. Release history and the grade's progress notes stand in the release notes.
     - the README and the release notes
   * - K-4
     - The east end under bank 4 holds only spares and the bank's own registers.
     - minor
     - Kept, as R-5 and J-4 are. The cell area sets the outline, and the datapath bands stay centred on the bank gap and the kick pins.
     - the grade's layout picture

Review of release 3.0
---------------------

The repository and records of release 3.0 were read once it had landed.
L-1 to L-3 are answered in the power-recovery level or in the shared flow,
and L-4 is kept.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Case
     - Severity
     - Fix or reason
     - Covered by
   * - L-1
     - The grade's rail via stacks of one column raised its own static drop from about 1 mV to 6.7 mV, with every rail's current through single cuts.
     - minor
     - The power-recovery level starts from the released full stacks and narrows them only where its own global route shows overflow at the strap columns. Its global route ends with two gcell edges one track over the adjusted capacity beside two straps, both with free tracks, so the stacks stay full for now.
     - the level's placement record (power grid and routing)
   * - L-2
     - The global-route stage left an old congestion map in place when a later route ended clean.
     - minor
     - The stage removes its map before it routes. A clone with release 3.0's build folder reran the global routes of releases 1.0, 2.0 and 3.0 with byte-identical databases, and no later stage ran, so the six DEF checksums stay.
     - the level's placement record (the rebuild of 6581302)
   * - L-3
     - At 6.25 ns the macro leads its read registers by 0.16 ns and the worst hold is on a macro input; the bank clocking must be chosen again at 144 MHz.
     - minor
     - The level keeps release 1.0's bank clocking, each macro a sink of the free tree above its bank's gates, chosen by read and hold slack: with the bounded tree the reads keep 0.90 ns and the banks' inputs take 378 hold buffers, against 397 with release 1.0's tree, whose lead of up to 0.17 ns over the gated read registers broke the stage's skew check.
     - the level's placement record (clock tree, bank clocking); ``make lp-hold-by-bank``
   * - L-4
     - The east end under bank 4 holds only spares and bank 4's registers.
     - minor
     - Kept, as R-5, J-4 and K-4 are. The level has release 3.0's outline and datapath bands.
     - the level's layout picture

Review of the power recovery
----------------------------

The plan of release 4.0 was reviewed against the requirements and the
released design before its RTL was written, by working its cases through
and recomputing its energies from the kit's typical Liberty. Each fault
below was fixed in the plan. The covering runs are in the breakdown, the
estimate and the placement records of the level, and its routed layout
and sign-off in the level's layout record.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Case
     - Severity
     - Fix or reason
     - Covered by
   * - P-1
     - A window-gated input register loses slice 0 at a reframe to PHASE 0, whose marker is seen an edge after slice 0 was loaded in what the old framing called the gap, and every accumulator restarts from a stale slice. First lock and a relock fail the same way.
     - serious
     - The input and product-slice registers stay on the free clock. The twiddles, the multipliers' slice copy and the products are gated by the slice number that the sequencer corrects at a PHASE 0 or 1 marker, and slice 0's products are never used.
     - bench runs ``reframe_phase0``, ``relock_missing`` and ``first_lock`` on the RTL and the synthesized netlist; each fails on a window-gated input register (``make lp-bench-seen-failing``)
   * - P-2
     - A flag gated by its own assertion never clears: a gated write flag writes at every read, and gated selects write every bank at every edge.
     - serious
     - Every one-bit flag stays on the free clock, the banks' new read flags too, and only address and data words are gated.
     - the workload and every bench run over several turns on the RTL and the synthesized netlist; the macro power by bank in the estimate's breakdown
   * - P-3
     - The named causes give about 2.3 mW of the 3.12 mW needed.
     - serious
     - The breakdown found the rest: the forward datapath switching in the gap, which a gated copy of the slice now holds, the mask, PHASE and port words on the free clock, and the clock tree, bounded as release 2.0's. The level estimates 26.169 mW at global route against 30.671 mW without its gates.
     - the breakdown and estimate records; sign-off's ``power_mw`` on the routed level, 25.900 mW
   * - P-4
     - The macro's address hold time of up to 1.38 ns at slow sets the hold buffers at its inputs. Its lead over its registers lessens them, it does not cause them.
     - moderate
     - The claim was dropped. The bank clocking was chosen by read and hold slack, and the hold buffers are counted by bank.
     - the level's placement record (bank clocking); ``make lp-hold-by-bank``
   * - P-5
     - Release 3.0's bank-clock step would hang ``A_CLK`` below the read-data gate, so the macro would miss its writes and first reads.
     - moderate
     - The level does not use that step. ``A_CLK`` stays a sink of the free clock, and the clock-tree stage holds each macro within the skew limit of its read-data registers (-0.034 to +0.027 ns at the clock tree).
     - the clock-tree stage's report of each bank; the 27 bench runs on the routed netlist
   * - P-6
     - The registers to be gated load at every edge, so no multiplexer goes away and each gate adds area; and release 1.3 has no placement of its own.
     - minor
     - The outline counts the gates and the new flops (1,930 um2 at scan-twin area). The estimate runs on release 1.0's placed stages and on release 1.3's routed layout, on placement and on sign-off's parasitics.
     - the specification's outline; the estimate record's tables

Review of the level's placement
-------------------------------

The part 1 records of release 4.0 (RTL freeze, outline, placement, power
estimate) were read once they had landed. Each finding below was worked in
the routed layout, whose record covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Case
     - Severity
     - Fix or reason
     - Covered by
   * - M-1
     - Mutant survivor 8 (mode 1's real amplitude at positive saturation) looks like a gap in the bench. Survivors 10, 100 and 92 add bank reads, and 107 and 109 had their reasons only in release 3.0's record.
     - minor
     - No input reaches that saturation: mode 1's real part peaks at 21,285,810, which narrows to 20,787 against 32,767 (IBFB block specification, "Arithmetic"), so no run was added. Survivors 10 and 100 are equivalent at the ports and cost about 3.1 and 3.2 mW of bank-2 reads, survivor 92 is equivalent at the ports and costs 13 uW. Every survivor has its reason in the layout record.
     - "Routed layout of the power-recovery level (release 4.0)", "Mutant survivors"; sign-off ``mutants`` in the record run
   * - M-2
     - The bounded tree leaves the gates a mean 120 um from their registers, so their long output wires may cost more than the bound saves.
     - minor
     - The new gates with their trees take 0.693 mW against 0.928 mW of release 1.3's leaves of the same registers, and a gate's own cell with its output wire at most 5.5 uW. No gate was moved. Every enable has at least +1.200 ns of setup and +0.276 ns of hold on sign-off's extraction.
     - ``make lp-gate-tree-power``, ``make lp-gate-enables``
   * - M-3
     - Sign-off weighs the macro's enables as independent, so the macro share does not follow the bank schedule.
     - minor
     - Kept, since release 1.3 and the level share the rule. The README and the release notes give the macro share (3.29 mW at the level) with the schedule's figure (3.41 mW) beside it.
     - IBFB block specification, "Power"; IBFB release notes, "Release 4.0"
   * - M-4
     - The spare flop stood at 147.4 um of 150 um at global route.
     - minor
     - With the placement of the routed layout the flop reached 155.9 um from the kick port buffers. The flop of cluster 10_0 now takes the free stretch nearest those buffers, and the check passes at 142.4 um after detailed placement, after the ECO and at sign-off.
     - ``make lp-check-spares`` in ``make signoff-lp``
   * - M-5
     - The east end under bank 4 holds only spares and bank 4's registers.
     - kept
     - As L-4. The lower placement density spreads the forward band a little toward it.
     - the routed picture

