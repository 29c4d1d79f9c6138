160 MHz grade bench (release 3.0)
=================================

Release 3.0 (``ibfb_f160``) is release 1.3's function at MODES = 5, with
``clk`` at 6.25 ns, REVISION 0 and the base-layer field BASE_LAYERS = 1 in
INFO bits 7:4, so INFO reads 0x015. Its RTL, bench and model are built by
``make f160-sources`` into ``build/f160``, from release 1.0's files with
release 1.1's and 1.3's patches, release 2.0's bench patch, then
``f160/rtl.patch`` and ``f160/bench.patch``. Sign-off judges it at level
``ibfb_f160``.

Cause
-----

Release 2.0's bench failed every run at bring-up on the grade's RTL, in
``signoff run signoff/ibfb_f160.toml --only lock,design,bench -j 4 --out build/f160-bench/signoff/first``::

    FAIL  bench        0 of 12 items passed, 94 s
            fail run/test=workload: BENCH FAIL INFO reads 0x15, expected 0x5 (REVISION 0, MODES 5)
            fail run/test=both_resets: BENCH FAIL INFO reads 0x15 after both resets, expected 0x5

The model's INFO word had no base-layer field, and every INFO check of the
bench and the model's self-check required bits 7:3 to be zero.

Fix
---

``f160/bench.patch`` changes the bench and model only:

- The model holds the grade's BASE_LAYERS (1) beside REVISION, and
  ``info_word`` takes MODES, REVISION and BASE_LAYERS and places the field
  in bits 7:4.
- The bench keeps the expected field in a variable that starts at the
  model's BASE_LAYERS, as it does for REVISION. The plusarg
  ``+base_layers=N`` overrides it.
- Every expected INFO word is built from the two variables: the bring-up
  read, the reads after both resets, the register run's reset values,
  writes and unmapped addresses, ``info_revision``, ``read_hold``, and the
  core model's own INFO reads. The core model and the candidate tracker take
  the field when they are created.
- ``expect_info`` checks bits 7:4 against the field and allows no bit
  outside bits 10:8, 7:4 and 2:0. The writes of ``info_revision`` invert
  exactly those bits (0xFFFF_F808 and the expected word XOR 0x7F7).
- The model's self-check covers every word for REVISION 0 to 7,
  BASE_LAYERS 0 to 15 and MODES 3 to 5, field by field, with no fixed word.

The MODES range check at bring-up reads bits 2:0 alone, so it needed no
change. Nothing else in the bench is sized or timed by INFO.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
   * - ``signoff run signoff/ibfb_f160.toml --only lock,design,bench -j 4 --out build/f160-bench/signoff/first``
     - RTL, before the patch
     - 0 of 12 runs pass
   * - ``signoff run signoff/ibfb_f160.toml --only lock,design,bench -j 4 --out build/f160-bench/signoff/bench1``
     - RTL
     - 12 runs pass, latency 15 cycles, 1,024 kick slices a turn
   * - ``signoff run signoff/ibfb_f160.toml --only lock,design,bench -j 4 --out build/f160-bench/signoff/bench2``
     - RTL, again with the final bench targets
     - 12 runs pass, latency 15 cycles, 1,024 kick slices a turn
   * - ``make f160-bench-runs``
     - ``build/f160`` (RTL)
     - 23 of 23 runs pass, latency 15, 1,024 slices
   * - ``make f160-bench-runs DESIGN=build/f160/synth/ibfb.v``
     - synthesized netlist (26,497 cells, MD5 ``edeeb680``)
     - 23 of 23 runs pass, latency 15, 1,024 slices
   * - ``make f160-bench-seen-failing``
     - bad copies and plusarg runs
     - 13 of 13 bad runs fail as expected (12 before the late-read run joined)

Closing lines of the ``bench1`` run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 74 s
    figures: bench_kick_slices_per_turn=1024 bench_kick_latency_cycles=15

.. list-table::
   :header-rows: 1

   * - Figure
     - ``first``
     - ``bench1``
   * - bench runs passed
     - 0 of 12
     - 12 of 12
   * - bench_kick_latency_cycles
     - none
     - 15
   * - bench_kick_slices_per_turn
     - none
     - 1,024

The 23 runs of ``f160-bench-runs`` are the twelve of the design file and the
eleven extra runs of the mask, ``info_revision`` and ``read_hold``. The
simulator ran each through ``tools/simulate.sh`` with ``+period_ns=6.25``.
Note that the bench then rounded half a period to whole 2 ps steps, so
``clk`` ran at 6.252 ns (``INFO: MODES = 5, clk period 6.252 ns``), which
sign-off accepted within its 1%
(``period_ns is 6.25; the runs applied 6.252 ns``). The section on the clock
period below takes it to 6.250 ns.
The RTL and the netlist both read INFO as 0x00000015 in ``info_revision``.
The synthesized netlist was not rebuilt, because the patch changes no RTL.

Seen failing
------------

``make f160-bench-seen-failing`` passes only when each bad run ends with the
bench's ``BENCH FAIL`` line and the expected text. It failed as it should on
a copy of its own file with three faults
(``build/f160-bench/check/seen_failing_faults.log``)::

    f160-bench-seen-failing: bad_tap_workload passed
    f160-bench-seen-failing: revision_1_both_resets did not end with the expected failure
    simulate: FAIL ibfb_tb on build/f160-bench/check/missing: no netlist
    f160-bench-seen-failing: base_layers_0_workload passed

The first run there had the grade's own RTL in place of the bad tap, the
second a missing design, and the third ``+base_layers=1``. The bad inputs of
the target and their failure lines:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - Failure line
   * - RTL copy in which tap 5 of mode 3 takes tap 4's coefficient
     - ``workload``
     - ``kick mismatch at clk edge 9111: seen valid 1 data -2699, expected valid 1 data -2696``
   * - the same
     - ``commit``
     - ``kick mismatch at clk edge 10992: seen valid 1 data -209, expected valid 1 data -210``
   * - the same
     - ``mask_walk_one``
     - ``kick mismatch at clk edge 9370: seen valid 1 data 602, expected valid 1 data 626``
   * - ``+revision=1`` on the grade's RTL
     - ``workload``
     - ``INFO reads 0x15, expected 0x115 (REVISION 1, BASE_LAYERS 1, MODES 5)``
   * - the same
     - ``both_resets``
     - ``INFO reads 0x15 after both resets, expected 0x115``
   * - the same
     - ``info_revision``
     - ``INFO reads 0x15, expected 0x115 (REVISION 1, BASE_LAYERS 1, MODES 5)``
   * - ``+revision=7`` on the grade's RTL
     - ``read_hold``
     - ``INFO reads 0x15, expected 0x715 (REVISION 7, BASE_LAYERS 1, MODES 5)``
   * - ``+base_layers=0`` on the grade's RTL
     - ``workload``
     - ``INFO reads 0x15, expected 0x5 (REVISION 0, BASE_LAYERS 0, MODES 5)``
   * - the same
     - ``both_resets``
     - ``INFO reads 0x15 after both resets, expected 0x5``
   * - the same
     - ``info_revision``
     - ``INFO reads 0x15, expected 0x5 (REVISION 0, BASE_LAYERS 0, MODES 5)``
   * - ``+base_layers=15`` on the grade's RTL
     - ``read_hold``
     - ``INFO reads 0x15, expected 0xf5 (REVISION 0, BASE_LAYERS 15, MODES 5)``
   * - model copy with BASE_LAYERS at bit 3
     - ``workload``
     - ``model INFO word 0xb for REVISION 0, BASE_LAYERS 1 and MODES 3``
   * - RTL copy whose core read data loads at every ``clk`` edge (survivor 104, below)
     - ``status``
     - ``acknowledge at 37443.141 ns of access 0x48 (we 0 data 0x0) read 0x39 fits no allowed landing edge``

A wrong field fails at bring-up first, so the later INFO checks were also
run once on their own, from copies of the bench in
``build/f160-bench/check`` with ``+base_layers=0``. With the bring-up
comparison taken out, the core model's INFO read failed first
(``acknowledge at 523.141 ns of access 0x4f (we 0 data 0x0) read 0x15 fits
no allowed landing edge`` in ``info_revision``). With the core model also
given the grade's field, ``expect_info`` and the register run failed
(``INFO after bring-up: INFO reads 0x15, expected REVISION 0, BASE_LAYERS 0
and MODES 5 alone`` and ``reset value: register 0x4f read 0x15, expected
0x5``). These copies are not part of the build.

``make f160-bench-runs DESIGN=build/f160-bench/failing/bad_tap`` also failed,
on 15 of the 23 runs. The eight that pass on that copy are release 2.0's
eight (``registers``, ``core_reset``, ``both_resets``, both ``markers``
runs, ``mask_relock``, ``info_revision`` and ``read_hold``), for the reason
given in the four-mode bench record.

Coverage and mutants at RTL freeze
----------------------------------

The RTL freeze ran ``signoff run signoff/ibfb_f160.toml --only lock,design,bench,coverage,mutants -j 4 --out build/f160/signoff/freeze``
on the bench above and passed all five checks::

    PASS  coverage     3 of 3 items passed, 320 s
    PASS  bench        16 of 16 items passed, 320 s
    PASS  mutants      3 of 3 items passed, 473 s
            note: control: 70.0% by the design's own bench alone, which is what binds at a release
            note: survivor 104 (control): ibfb_regport.sv:254: u_regport.access_start stuck at 1 as the condition of 'core_read_data <= core_read_value;'

Lines reached 100% (493 of 493) and branches 99.4% (177 of 178). The
uncovered branch is the sequencer's slice number after a marker with PHASE 1
(``ibfb_sequencer.sv`` line 183), as at releases 1.3 and 2.0. The mutants
caught 28 of 30 over all modules, with one proved equivalent and one set
aside, and 15 of 20 in control logic, with one proved equivalent. The
design's own bench alone caught 14 of 20 in control logic, which is exactly
the bar. Mutant 102 fell to the mask runs of the extra bench.

The survivors were 9 and 10 in the draw over all modules and 92, 99, 104,
107 and 109 in the control draw. Six of them are release 1.0's survivors
under release 1.3's numbers. Survivor 104 is new at this grade.

Survivor 104
------------

Cause
~~~~~

The mutant loads the port's core read data (``core_read_data``) at every
``clk`` edge instead of at the access start. A read then returns the
register as it stood at the last ``clk`` edge before the port took the word,
two to three ``reg_clk`` periods after the snapshot edge. For STATUS the
value differs only if an event changes STATUS in that time.

Releases 1.3 and 2.0 caught it at 6.944 ns in ``test=status``
(``build/eco3/signoff/full`` and ``build/m4/signoff/full``)::

    BENCH FAIL reg_rdata changed while reg_ack was high (test status, time 6503.641 ns)

That line is release 1.3's. Release 2.0 failed the same way at 5683.641 ns.
The port reloads ``reg_rdata`` from the core read data at every ``reg_clk``
edge while the synchronized acknowledge is high, which is the acknowledge
edge and the two after it. In that run the first marker locked the sequencer
(LOCKED and RUNNING) 7.9 ns before the acknowledge of a back-to-back read,
and ``reg_rdata`` changed at the next edge. The value check of the bench did
not see the mutant. The candidate tracker accepted any landing edge up to one
``reg_clk`` period before the acknowledge, although the acknowledge takes
more than two periods to cross back through the two synchronizer flops and
the ``reg_ack`` register. The reads placed at the listed events put each
event in the middle of that window, where either value passed.

At 6.25 ns the same bench passes on the mutant. Our traced runs of the good
RTL at both periods (``build/f160-mutants/debug``) show why:

- The first marker came 54.5 ns after the acknowledge of a read, after the
  port's last reload.
- The placed reads put the DEPTH steps and the marker events 31 to 73 ns
  ahead of their acknowledge, where the tracker accepted either value. Two
  placed reads started late, and their DEPTH step came before the port
  sampled the request.
- A turn is 1,536 x 6.252 = 9,603.07 ns, 3.07 ns more than a whole number of
  ``reg_clk`` periods (5.98 ns at 6.944 ns), so the back-to-back reads met
  the turn boundaries at nearly the same phase in every turn.

No STATUS event fell between an accepted landing edge and the port's last
reload, which is the only stretch in which the mutant's value differs from
an allowed one.

Fix
~~~

``f160/bench.patch`` changes the bench in two places:

- The tracker keeps a candidate only if its landing edge lies more than two
  ``reg_clk`` periods before the acknowledge. The core's acknowledge is
  loaded into ``reg_ack`` no earlier than the third ``reg_clk`` edge after
  it, so the good RTL always meets this. Read data taken at a later edge fits
  no candidate.
- The status run places one read at each listed event, with its request k +
  1/2 ``reg_clk`` periods ahead of the event. From one event to the next, k
  steps through 0 up to the slowest forwarded acknowledge plus 2. Over the
  list an event falls before the port samples the request, inside the
  snapshot window, between the snapshot window and the acknowledge, and
  while ``reg_ack`` is high.

The event list grows from 8 to 15. After the relock the run continues until
DEPTH has stepped up to 7 in the new frame. Four checks are new in the run:
DEPTH reaches 7, at least one event falls between a snapshot window and its
acknowledge, every placed read starts in time, and no listed event is left
without a read.

A late read shows for an event in the last two ``reg_clk`` periods before
the acknowledge less two ``clk`` periods, at least 26.1 ns at 6.944 ns. That
is more than the 20 ns step of the sweep, so the sweep puts an event there
for any ``clk`` period below 10 ns. No new run was added, and the design file
is unchanged.

Runs
~~~~

The mutant was applied by hand to a copy of the grade's RTL
(``build/f160-mutants/m104``, ``if (1'b1)`` in place of
``if (access_start)`` at the core read data). Each status run went through
``tools/simulate.sh``.

.. list-table::
   :header-rows: 1

   * - Bench
     - Design
     - ``clk``
     - Result
     - Folder
   * - before
     - mutant copy
     - 6.25 ns
     - BENCH PASS, 462 reads, 5 across an event
     - ``build/f160-mutants/before/m104_status_6.25``
   * - before
     - mutant copy
     - 6.944 ns
     - ``reg_rdata changed while reg_ack was high`` at 6503.641 ns
     - ``build/f160-mutants/before/m104_status_6.944``
   * - after
     - mutant copy
     - 6.25 ns
     - ``acknowledge at 37443.141 ns of access 0x48 (we 0 data 0x0) read 0x39 fits no allowed landing edge``
     - ``build/f160-mutants/scratch/sweep_m104_6.25``
   * - after
     - mutant copy
     - 6.944 ns
     - ``reg_rdata changed while reg_ack was high`` at 6503.641 ns
     - ``build/f160-mutants/scratch/sweep_m104_6.944``
   * - after
     - ``build/f160`` (RTL)
     - 6.25 ns
     - BENCH PASS, 702 reads, 15 placed, 4 events after the snapshot window
     - ``build/f160-mutants/scratch/sweep_good_6.25``
   * - after
     - ``build/f160`` (RTL)
     - 6.944 ns
     - BENCH PASS, 768 reads, 15 placed, 5 events after the snapshot window
     - ``build/f160-mutants/scratch/sweep_good_6.944``
   * - after
     - RTL and mutant copy
     - 6.25, 6.4, 6.6, 6.944 and 7.1 ns, seeds 1 to 3
     - RTL passes all 15, the mutant fails all 15
     - ``build/f160-mutants/scratch/matrix``

At 6.944 ns the first marker still catches the mutant before any placed
read does. The mutant at 6.25 ns fails at the fourth placed read, the third
DEPTH step. With the tighter tracker alone and the old centred reads, the
mutant failed at 6.25 ns at the second DEPTH step
(``build/f160-mutants/scratch/bound_m104_6.25``). With the new tracker and
every read placed at k = 1 it passed every read, and the run failed only on
its own check that no event fell after a snapshot window
(``build/f160-mutants/scratch/self_checks/fixed_step_1``). Three of the new
checks were each seen failing on a copy of the bench in
``build/f160-mutants/scratch/self_checks``:

.. list-table::
   :header-rows: 1

   * - Bench copy
     - Failure line
   * - every read placed at k = 1
     - ``no STATUS event fell between the snapshot window and the acknowledge``
   * - reads placed with no lead time
     - ``STATUS read for the event at clk edge 2912 could not be placed``
   * - six DEPTH steps listed after the relock
     - ``STATUS run did not reach depth 7 after the relock``

``make f160-bench-seen-failing`` now builds the mutant copy itself in
``build/f160-bench/failing/late_read_data`` and passed, with 13 of 13 bad
runs failing as expected (``build/f160-mutants/seen-failing.log``).

The grade's runs with the final patch:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make f160-bench-runs``
     - 23 of 23 runs pass at 6.25 ns, latency 15, 1,024 slices
   * - ``make f160-bench-runs DESIGN=build/f160/synth/ibfb.v``
     - 23 of 23 runs pass at 6.25 ns, latency 15, 1,024 slices (netlist MD5 ``edeeb680``, not rebuilt)
   * - the same 23 runs on ``build/f160`` at 6.944 ns (``build/f160-mutants/runs-6.944``)
     - 23 of 23 pass
   * - ``signoff run signoff/ibfb_f160.toml --only lock,design,bench,coverage,mutants -j 4 --out build/f160-mutants/signoff/final``
     - PASS on all five checks, survivor 104 caught by ``test=status``

Closing lines of the ``final`` run::

    PASS  bench        16 of 16 items passed, 385 s
    PASS  coverage     3 of 3 items passed, 387 s
    PASS  mutants      3 of 3 items passed, 558 s
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
    figures: bench_kick_slices_per_turn=1024 bench_kick_latency_cycles=15
    SIGNOFF PARTIAL ibfb_f160 (not signed off): 5 passed; not run: gatesim, ...

and the mutant's row::

    104,control,caught,test=status,"ibfb_regport.sv:254: u_regport.access_start stuck at 1 as the condition of 'core_read_data <= core_read_value;'"

The status run now takes 1.4 s in sign-off's build (0.8 s before). The
draw was the same in both runs. The same command on commit e132e1c, with
the patch committed (``--out build/f160/signoff/freeze2``), passed all
five checks again with the same coverage and the same mutant verdicts
(28 of 30, 16 of 20, 104 caught by ``test=status``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/f160/signoff/freeze``
     - ``build/f160-mutants/signoff/final``
   * - lines
     - 100%, 493 of 493
     - 100%, 493 of 493
   * - branches
     - 99.4%, 177 of 178
     - 99.4%, 177 of 178
   * - mutants, all
     - 28 of 30 (93.3%), 1 proved equivalent, 1 set aside
     - 28 of 30 (93.3%), 1 proved equivalent, 1 set aside
   * - mutants, control
     - 15 of 20 (75%), 1 proved equivalent
     - 16 of 20 (80%), 1 proved equivalent
   * - mutants, control, own bench alone
     - 70%
     - 75%
   * - survivors
     - 9, 10, 92, 99, 104, 107, 109
     - 9, 10, 92, 99, 107, 109

Survivors at five modes
-----------------------

We read the six remaining survivors again at MODES = 5 and 6.25 ns. None
changes an output that the bench can see within the specification's bounds,
so no further test was added. The bank schedule figures come from a traced
workload run of the good RTL (``build/f160-mutants/debug/probe``), and the
acknowledge latencies of survivor 109 from core reset runs of the good RTL
and a hand-made copy of the mutant (``build/f160-mutants/debug2``).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Reason it stays
   * - 9
     - bit 1 of the positive saturation value in ``u_forward.gen_mode[1].amplitude_real``
     - Mode 1's bin never saturates. Its largest real part is 2,048 times the sum of mode 1's cosine twiddle magnitudes (10,396), which narrows to 20,792. MODES adds mode 4 and leaves mode 1's twiddles as they are.
   * - 10, 99
     - bank 2's macro enable and registered select stuck at 1
     - Bank 2 then also reads the shared bank address at every edge without a write. The unit loads bank 2's operands at the second edge after each scheduled read, 18 to 24 edges after the bank's write, and that read has the scheduled address. The write strobe is unchanged, and scan mode still holds the macro off.
   * - 92
     - read enable held during writes in bank 2
     - The read data of the write edge is never used. At five modes bank 2's next read comes 16 edges after the write (15 at four modes), and its data replaces the write edge's output before the unit takes bank 2's first operand two edges later.
   * - 107
     - ``u_inverse.twiddle_index`` never reset
     - A stale count steps back to zero within 31 edges, and its pipeline valids give no kick while no bunch is armed. The first inverse start of a run comes 42 edges after its first marker (31 + MODES + 6), and a run needs a CONTROL write after the core reset.
   * - 109
     - ``u_regport.core_acknowledge`` never reset
     - Its next value is zero in reset, so the first ``clk`` edge of a reset clears it, at most one ``clk`` period after ``rst_n`` falls. The port gives no acknowledge while its copy of ``rst_n`` is asserted. If a ``reg_clk`` edge takes the stale level in that period, the request level falls in reset and the port takes the still-high ``reg_req`` afresh after it. The access is then carried out on the reset core as specified, with the acknowledge two ``reg_clk`` edges later than on the RTL (5 against 3 edges after the request is sampled again), inside the bound of twelve. The core reset run passed on both copies with the same CONTROL and PHASE sweep counts. Its COMMIT sweep split 18 and 15 on the RTL and 19 and 14 on the mutant, because the later acknowledge moves the later steps of the run.

Clock period
------------

Every run above asked for 6.25 ns had ``clk`` at 6.252 ns. The bench rounded half a period to
whole 2 ps steps under a 1 ps precision, so that a quarter period stayed on
whole picoseconds, and 3.126 ns was the step nearest to 3.125 ns. We changed
``f160/bench.patch`` alone, in ``ibfb_tb.sv``:

- The precision is 100 fs, and half a period is rounded to 0.2 ps. At
  6.25 ns the half period is 3.125 ns and the quarter 1.5625 ns, both on the
  grid. At 6.944 ns the half period is 3.472 ns, as before.
- ``REG_OFFSET`` moves from 3.141 to 3.1411 ns. Every ``reg_clk`` edge then
  lies on an odd multiple of 100 fs and every ``clk`` edge on an even one,
  and the two clocks can never share a time step, as the odd picoseconds
  ensured on the old grid.
- The period line prints the time between the last two rising edges of
  ``clk`` instead of twice the half period that was asked for.

The other uses of the half period needed no change. The PHASE sweep steps in
quarter periods and the reset sweeps place resets at fractions of a period
from an edge, but each of these resets goes through ``safe_time``, which
keeps it at least 0.3 ns from a ``clk`` edge. The host drives its requests
2 ns after a falling ``reg_clk`` edge and the port monitor samples 0.5 ns
after a rising one, both on the odd grid. The scan and four-state benches are untouched.

Sign-off builds the bench in Verilator with ``--timescale 1ns/1ps``, which
sets the time unit only of files that have none. The RTL takes it, and the
bench's own ``timeprecision`` makes 100 fs the precision of the whole
simulation. In ``tools/simulate.sh`` the kit's cell models carry a timescale
of 1ns/10ps, which the bench's packages inherit, and the RTL or netlist,
read first, has no unit. None of them has a delay that runs there (the cells
run without their specify blocks), and the bench sets the grid in the
simulator too. A small case in both put the ``clk`` edges 3.125 ns apart and
a quarter-period delay at 1.5625 ns (``build/f160-period/exp``).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Folder
   * - ``make f160-bench-runs``
     - 23 of 23 runs pass, latency 15, 1,024 slices
     - ``build/f160-bench/runs/build_f160``
   * - ``make f160-bench-runs DESIGN=build/f160/synth/ibfb.v``
     - 23 of 23 runs pass, latency 15, 1,024 slices, on the netlist of ``make f160-synth`` (26,497 cells, MD5 ``edeeb680`` as before)
     - ``build/f160-bench/runs/build_f160_synth_ibfb``
   * - ``make f160-bench-seen-failing``
     - 13 of 13 bad runs fail as expected
     - ``build/f160-bench/failing``
   * - ``signoff run signoff/ibfb_f160.toml --only lock,design,bench,coverage,mutants -j 4 --out build/f160/signoff/k2``
     - design, bench, coverage and mutants pass, lock not applicable
     - ``build/f160/signoff/k2``

Every run that prints the period line reads ``INFO: MODES = 5, clk period
6.250 ns``, on the RTL, the netlist and in sign-off. Only ``both_resets``
reads INFO without printing it. Sign-off's clock item now reads ``period_ns
is 6.25; the runs applied 6.25 ns``. Closing lines of the ``k2`` run::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 330 s
    PASS  coverage     3 of 3 items passed, 333 s
    PASS  mutants      3 of 3 items passed, 483 s
    figures: bench_kick_slices_per_turn=1024 bench_kick_latency_cycles=15
    SIGNOFF PARTIAL ibfb_f160 (not signed off): 4 passed; not applicable: lock; not run: gatesim, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/f160/signoff/freeze2`` (6.252 ns)
     - ``build/f160/signoff/k2`` (6.250 ns)
   * - lines
     - 100%, 493 of 493
     - 100%, 493 of 493
   * - branches
     - 99.4%, 177 of 178
     - 99.4%, 177 of 178, the same branch uncovered
   * - mutants, all
     - 28 of 30, 1 proved equivalent, 1 set aside
     - 28 of 30, 1 proved equivalent, 1 set aside
   * - mutants, control
     - 16 of 20, 1 proved equivalent
     - 16 of 20, 1 proved equivalent, 75% by the design's own bench alone
   * - survivors
     - 9, 10, 92, 99, 107, 109
     - 9, 10, 92, 99, 107, 109
   * - mutant 104
     - caught by ``test=status``
     - caught by ``test=status``

At 6.25 ns a turn is 9,600 ns, exactly 480 ``reg_clk`` periods, and the two
clocks repeat their phase every 100 ns. The turn boundaries now meet
``reg_clk`` at one phase in every turn, where at 6.252 ns they moved by
3.07 ns a turn. The status run still placed 15 reads, with 4 events between
the snapshot window and the acknowledge, in 702 reads
(``build/f160-bench/runs/build_f160/test=status``), and caught mutant 104.
The core reset run's COMMIT sweep now splits 17 and 16 on the RTL (18 and 15
at 6.252 ns), which changes nothing in survivor 109's reason.

The bad-tap runs fail at other edges (workload at edge 9112 with data -1022
against -977, ``mask_walk_one`` at edge 9371, ``commit`` at edge 10992 as
before). The late-read run still fails at ``acknowledge at 37443.141 ns of
access 0x48 (we 0 data 0x0) read 0x39``, so its expected text in
``f160/bench.mk`` did not change.

The period line was seen to follow the run rather than the request. A copy
of the bench with 1 ps precision, asked for 6.2506 ns, rounds half a period
to 3.1254 ns and then to 3.125 ns on its grid, and printed 6.250 ns. The
grade's bench printed 6.251 ns for the same request
(``build/f160-period/check``).

Not run with the 6.250 ns bench:

- Sign-off's ``gatesim`` and every check after the mutants. The netlist
  runs are the simulator's, from an unknown start.
- The scan shift run and the four-state run. The grade has no four-state
  run of its own, and ``ibfb_xcheck_tb`` keeps release 1.0's 6.944 ns.
- The lock comparison, which had nothing to compare against in this
  checkout (sign-off gave it as not applicable). The freeze run passed it,
  3 of 3.
- The released levels' benches, whose files are unchanged.

Not run
-------

- Sign-off's ``gatesim`` was not run with the new status run, and no
  routed netlist of the grade was simulated with it.
- The check that every listed event got a placed read was not seen failing.
- Survivor 109's analysis rests on one core reset run at 6.25 ns. The other
  reasons were read from the RTL and one traced workload run.
- Sign-off's ``gatesim`` and every check after it. The netlist runs above
  are the simulator's, from an unknown start, with no random start states.
- No routed netlist of the grade existed, so none was simulated.
- The four-state run (``ibfb_xcheck_tb``) and the scan shift run.
- The check that INFO has no bit set outside its three fields was not seen
  failing, because no bad input sets such a bit.
- The bad-tap copy is made by editing one line of ``ibfb_mac.sv``. The rule
  stops with an error if that line is gone after an RTL re-cut.
