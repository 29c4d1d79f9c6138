Mutant runs
===========

First run
---------

The first mutant run stopped before drawing any mutant:

    error run: with no mutant on, run test=port_reset of ibfb_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL reg_ack 1 and reg_rdata 0x00000000
    did not clear at once with reg_rst_n

The same run passes on the RTL, in Verilator and in the four-state
simulator, and every other run passed on the flattened model. In the
flattened model ``reg_ack`` is reset by the output of the port's reset
synchronizer, whose own second stage the raw ``reg_rst_n`` clears in the same
time step, and the simulation of that model missed the second step.
``ibfb_reset_sync`` was put under ``[[mutants.keep]]`` with that reason, so
it is simulated as written. The run then passed with no mutant on. No mutant
is drawn inside that module, whose three instances the crossing check and
the reset runs of the bench cover.

Survivors
---------

With the draw fixed, the first passing run caught 26 of 30 mutants over all
modules (bar 26) and 16 of 20 in control logic (bar 14). The bench was then
extended for the survivors, and the run on the bench of commit 03ff5c2 caught
27 of 30 and 16 of 20. The survivors that remain are listed with the reason that no port
shows them.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Reason it stays
   * - 9
     - a constant bit of the forward saturation value
     - The forward narrowing never saturates: a bin reaches at most 2^25 in size, which narrows to -32768 exactly, and the positive limit narrows to 32752. The saturation run drives both limits.
   * - 10, 98
     - bank 2's memory enable stuck at 1
     - Extra reads in idle cycles. The MAC takes bank data only at the scheduled edge after each scheduled read, and scan mode still holds the macro off.
   * - 92
     - read enable held during writes (write-through)
     - The read data of a write cycle is never captured.
   * - 31
     - ``u_mac.product_rr`` never reset
     - Every user of the product registers is qualified by a valid flag that is reset and rises only with a fresh product.
   * - 105
     - ``u_inverse.twiddle_index`` never reset
     - The stale count returns to zero within 31 edges of the reset, before any kick of a new run can start.
   * - 107
     - ``u_regport.core_acknowledge`` never reset
     - The clock clears it at the first edge after ``rst_n`` falls. A quarter-cycle sweep of ``rst_n`` over a forwarded write (121 cases, each read back) shows the same outcomes as the RTL, with the acknowledge two edges later, inside the bound of twelve.

The closure sign-off run (commit ae8b3b1, with the sequencer's copy of PHASE)
drew its mutants again and caught 28 of 30 and 16 of 20. Its survivors are 9,
10, 92, 98, 105 and 107 above, for the same reasons; 31 was not among them.

Added to the bench for survivor 8 (the port's copy of the core reset ignoring
``scan_mode``): the core-reset run reads GAIN across a core reset with
``scan_mode`` at 0 and at 1 and checks that the bypass shortens the wait. It
catches the mutant.

At release 1.3 (``ibfb_eco3``, the ``--record`` run of commit 2738256) the
mutants are drawn from the doubly patched RTL and run against its bench with
the mask, INFO and read-hold runs. They caught 28 of 30 and 16 of 20. The six
survivors are the six above under new numbers: 9 (forward saturation), 10
and 99 (bank 2's enable and select), 92 (read during writes), 107
(``u_inverse.twiddle_index``) and 109 (``u_regport.core_acknowledge``), for
the same reasons. The draw put no mutant on the lines that release 1.3
changes. Hand-made copies of the RTL were run instead: REVISION 0 or 3 fails
every run at bring-up, and a ``kick_next`` without its hold term fails
``enable_phase``, ``markers`` and ``mask_relock``.
