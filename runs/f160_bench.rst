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
     - 12 of 12 bad runs fail as expected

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
Note that the bench rounds half a period to whole 2 ps steps, so ``clk``
runs at 6.252 ns (``INFO: MODES = 5, clk period 6.252 ns``), which sign-off
accepts within its 1% (``period_ns is 6.25; the runs applied 6.252 ns``).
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

Not run
-------

- Coverage and mutants, which run at RTL freeze.
- Sign-off's ``gatesim`` and every check after it. The netlist runs above
  are the simulator's, from an unknown start, with no random start states.
- No routed netlist of the grade existed, so none was simulated.
- The four-state run (``ibfb_xcheck_tb``) and the scan shift run.
- The check that INFO has no bit set outside its three fields was not seen
  failing, because no bad input sets such a bit.
- The bad-tap copy is made by editing one line of ``ibfb_mac.sv``. The rule
  stops with an error if that line is gone after an RTL re-cut.
