Four-mode bench (release 2.0)
=============================

Release 2.0 is release 1.3's function at MODES = 4 with REVISION 0, so INFO
reads 0x004. Its RTL, bench and model are built by ``make m4-sources`` into
``build/m4``, from release 1.0's files with release 1.1's and 1.3's patches,
then ``m4/rtl.patch`` and ``m4/bench.patch``. Sign-off judges it at level
``ibfb_m4``.

Cause
-----

Release 1.3's bench failed every run at bring-up on the four-mode RTL, in
``signoff run signoff/ibfb_m4.toml --only lock,design,bench``::

    FAIL  bench        0 of 12 items passed, 81 s
            fail run/test=workload: BENCH FAIL INFO reads 0x4, expected 0x104 (REVISION 1, MODES 4)
            fail run/test=both_resets: BENCH FAIL INFO reads 0x4 after both resets

The model package held REVISION 1 as a constant, every INFO word was built
from it, and the model's self-check compared against the fixed words 0x103
and 0x105.

Fix
---

``m4/bench.patch`` changes the bench and model only:

- The model holds the derivative's own REVISION (0), and ``info_word`` takes
  the revision as an argument.
- The bench keeps the expected revision in a variable that starts at the
  model's REVISION. The plusarg ``+revision=N`` overrides it.
- Every expected INFO word is built from that variable: the bring-up read,
  the reads after both resets, the register run's reset values, writes and
  unmapped addresses, ``info_revision``, ``read_hold``, and the core model's
  own INFO reads. The core model and the candidate tracker take the revision
  when they are created.
- The self-check of the model's INFO word checks the fields of every word
  for REVISION 0 to 7 and MODES 3 to 5 (MODES in bits 2:0, REVISION in bits
  10:8, no other bit set), and no fixed word.

We read the bench and model for anything sized or timed for five modes
alone, and found nothing. Arrays are sized by ``MAX_MODES`` (5) and indexed
up to the MODES read from INFO. The latency (10 + MODES), the turn boundary
and copy edge (3 + MODES after slice 31), the precompute start and the
coefficient addresses (8 × MODES) follow MODES. The beam stimulus excites
modes 0 to 3, which at four modes is every mode. At four modes the bank
reads of the next bunch start in the cycle after the history write (read
and write edges both at slice 35), one cycle earlier than at five modes.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
   * - ``signoff run signoff/ibfb_m4.toml --only lock,design,bench -j 4 --out build/m4-bench/signoff/bench1``
     - RTL
     - 12 runs pass, latency 14 cycles, 1,024 kick slices a turn
   * - ``signoff run signoff/ibfb_m4.toml --only lock,design,bench,coverage,mutants -j 4 --out build/m4-bench/signoff/mutants1``
     - RTL, with the 11 extra runs in coverage and mutants
     - PASS on all five checks
   * - ``make m4-bench-runs``
     - ``build/m4`` (RTL)
     - 23 of 23 runs pass, latency 14, 1,024 slices
   * - ``make m4-bench-runs DESIGN=build/m4/synth/ibfb.v``
     - synthesized netlist
     - 23 of 23 runs pass, latency 14, 1,024 slices
   * - ``make m4-bench-runs DESIGN=build/m4/flow/eco.v``
     - routed netlist after the timing ECO (MD5 ``176d2309``)
     - 23 of 23 runs pass, latency 14, 1,024 slices
   * - ``make m4-bench-seen-failing``
     - bad copies and ``+revision`` runs
     - 8 of 8 bad runs fail as expected

Closing lines of the ``mutants1`` run::

    PASS  bench        16 of 16 items passed, 397 s
    PASS  coverage     3 of 3 items passed, 400 s
    PASS  mutants      3 of 3 items passed, 542 s
    figures: bench_kick_slices_per_turn=1024 bench_kick_latency_cycles=14
    SIGNOFF PARTIAL ibfb_m4 (not signed off): 5 passed; not run: gatesim, ...

The simulator ran every run of the three ``m4-bench-runs`` targets through
``tools/simulate.sh``, at a ``clk`` period of 6.944 ns. Both netlists read INFO
as 0x00000004 in ``info_revision``.

Seen failing
------------

``make m4-bench-seen-failing`` passes only when each bad run ends with the
bench's ``BENCH FAIL`` line and the expected text. It failed as it should on
two copies of its own file: one with an unchanged RTL copy in place of the
bad tap (``bad_tap_workload passed``, three times), and one with
``ibfb_mac.sv`` missing from the copy (``did not end with the expected
failure``, three times). The bad inputs and their failure lines:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - Failure line
   * - RTL copy in which tap 5 of mode 3 takes tap 4's coefficient
     - ``workload``
     - ``kick mismatch at clk edge 8914: seen valid 1 data 1605, expected valid 1 data 1635``
   * - the same
     - ``commit``
     - ``kick mismatch at clk edge 10799: seen valid 1 data -35, expected valid 1 data -27``
   * - the same
     - ``mask_walk_one``
     - ``kick mismatch at clk edge 10019: seen valid 1 data -305, expected valid 1 data -323``
   * - ``+revision=1`` on the four-mode RTL
     - ``workload``
     - ``INFO reads 0x4, expected 0x104 (REVISION 1, MODES 4)``
   * - the same
     - ``both_resets``
     - ``INFO reads 0x4 after both resets, expected 0x104``
   * - the same
     - ``info_revision``
     - ``INFO reads 0x4, expected 0x104 (REVISION 1, MODES 4)``
   * - ``+revision=7`` on the four-mode RTL
     - ``read_hold``
     - ``INFO reads 0x4, expected 0x704 (REVISION 7, MODES 4)``
   * - model copy with REVISION at bit 9
     - ``workload``
     - ``model INFO word 0x203 for REVISION 1 and MODES 3``

``make m4-bench-runs DESIGN=build/m4-bench/failing/bad_tap`` also failed, on
15 of the 23 runs. The eight that pass on that copy (``registers``,
``core_reset``, ``both_resets``, both ``markers`` runs, ``mask_relock``,
``info_revision`` and ``read_hold``) were not traced one by one.
``registers`` and ``read_hold`` start no run, and the others reset or relock
their runs within a few turns, while tap 5 enters the sum only from the
sixth turn of a run.

Coverage and mutants
--------------------

From the ``mutants1`` run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``ibfb_eco3``)
     - Release 2.0 (``ibfb_m4``)
   * - lines
     - 100%
     - 100%, 493 of 493
   * - branches
     - 99.4%
     - 99.4%, 177 of 178
   * - mutants, all
     - 28 of 30
     - 28 of 30 (93.3%), 1 proved equivalent, 2 set aside
   * - mutants, control
     - 16 of 20
     - 16 of 20 (80%), 1 proved equivalent

The uncovered branch is the sequencer's slice number after a marker with
PHASE 1 (``ibfb_sequencer.sv`` line 183, ``phase_copy[0]`` set), which no run
reaches, as at release 1.3.

The six survivors are release 1.0's six, under release 1.3's numbers. We
read each of them again at four modes. None can be caught at the ports, so
no test was added:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Reason it stays
   * - 9
     - bit 1 of the positive saturation value in ``u_forward.gen_mode[1].amplitude_real``
     - Mode 1's bin never saturates. Its largest real part is 2,048 times the sum of the cosine twiddles' magnitudes (10,396), which narrows to 20,792.
   * - 10, 99
     - bank 2's macro enable and registered select stuck at 1
     - Bank 2 then reads the shared bank address in idle cycles. Its scheduled reads see the same address as before, and the multiply-accumulate unit takes bank 2's data only at the edge after each one. No extra write occurs, because the write strobe is unchanged.
   * - 92
     - read enable held during writes in bank 2
     - The read data of the write cycle is never used. At four modes bank 2's next read comes 15 cycles after the write and replaces it before the unit takes bank 2's data.
   * - 107
     - ``u_inverse.twiddle_index`` never reset
     - A stale count returns to zero within 31 edges, and no kick can start before the first bunch's inverse start, 41 edges after the earliest marker (31 + MODES + 6).
   * - 109
     - ``u_regport.core_acknowledge`` never reset
     - Its next value is zero while the core is in reset, so the first ``clk`` edge of a reset clears it. The shortest reset is 100 ns (IBFB block specification, Resets), 14 ``clk`` edges.

Not run
-------

- The routed netlist was taken as it stood in ``build/m4/flow``, while a
  sign-off of that layout was still running. A later layout needs ``make m4-bench-runs DESIGN=build/m4/flow/eco.v`` again.
- Sign-off's ``gatesim`` was not run, nor any check after it. The netlist
  runs above are the simulator's, from an unknown start, with no random
  start states.
- The four-state run (``ibfb_xcheck_tb``) and the scan shift run were not
  run at four modes.
- The ``expect_info`` check of ``info_revision`` and ``read_hold`` compares
  against the plusarg's revision too, but a wrong revision fails at
  bring-up first, so that check was not seen failing on its own here.
