.. ===========================================================================
.. verification.rst   testbench runs, models and known gaps
.. ===========================================================================

=====================================
Dugite-RF Verification
=====================================

1 Testbench
===========

The self-checking testbench (``tb/rf_tb.sv``) drives ``rf_top`` at its ports
and compares every defined output in every cycle with the reference model
(``tb/rf_model.sv``). Both were written from the interface document and the
specification, by engineers who did not write the RTL. The bench keeps to the
stall contract except where a run breaks it on purpose, and ends each run by
reading ``RF_OVERFLOW`` and ``RF_STATUS``. A watchdog stops a run after 30 us.

The runs are listed below.

=============== ============================================================
Run             Contents
=============== ============================================================
workload        six reads and three results every cycle, spread over the
                banks; prints the sustained read and write rates
conflict        three results a cycle into one bank, stall and skid, debug
                writes under bursts, the buffer head through every entry
forward         reads at every distance from -6 to +4 cycles of a result,
                one index on two and three buses, a drain at the edge that
                captures the read address
remap           frames with locals and a rotating region, every ``rrb_gr``
                from 0 to 7, ``sor`` 0, FR and PR rotation, constants,
                ``wtop`` and ``wexit`` with either predicate
loop            back-to-back loop branches at LC and EC from 0 to 4, status
                latency and saturation, PR63
debug           debug reads of every word and writes, parity injection per
                partition, clear, refused operations, order among traffic
core_reset      core reset alone in mid-traffic and in each phase of a debug
                access, results during the row clear, a full fill before
                the reset, the first access after the clear, and the
                read_reset sweep at its end
apb_reset       APB reset alone in mid-traffic and during a debug access,
                error registers kept, an access in the first cycle after
hold            reads held by the stall, results in held cycles, exact
                overflow shapes
random (3)      constrained-random mix of all of the above, seeds 1 to 3
read_reset      debug reads of rows with injected parity, with a core reset
                at ten points from one cycle before the end of the read's
                stall to eight cycles after it
=============== ============================================================

The bench check of the sign-off allows twelve runs, and the list holds
twelve. The read_reset sweep therefore runs at the end of the core_reset run
and is not listed as a run of its own. It can still be started alone with
``+test=read_reset``.

2 Results
=========

On the RTL of commit f43782a (the stall tree) every run passes. ``signoff
run --only bench,mutants`` on ``rf_top`` caught 30 of 30 drawn mutants and 20
of 20 in control logic; on ``rf_partition`` (RTL unchanged since commit
1077bc7) it caught 30 of 30 and 18 of 20. Commit 578825e changed only the
encoding attribute of three state registers; on it every run passes again
on both levels, and the partition's whole sign-off run (run 006) gave 30 of
30 and 18 of 20 mutants and passed the bench on its synthesized and final
netlists. The workload run measured 6.000
reads and 3.000 writes per cycle. ``signoff run --only coverage`` gave 99.6%
of lines and 99.1% of branches on ``rf_partition``, and 98.0% and 97.4% on
``rf_top``.

3 Timing exceptions covered by the bench
========================================

The top's constraints leave one path inside ``clk`` untimed: from the last
stage of the core reset synchronizer to ``req_stall``. The bench checks in
every run with a core reset that ``req_stall`` is high in every cycle from
the rise of ``rst_n`` to the end of the row clear, which includes the cycle
in which the synchronizer releases, so the release never reaches the pin.

4 Known gaps
=============

Two mutants of the partition survive, and neither can be seen at the ports
of ``rf_top``:

* ``banks[2].bank.clear_row[3]`` inverted changes only the order in which
  one bank clears its rows. All 64 rows are still written in 64 cycles, and
  no access is accepted during the clear.
* ``debug_parity_error`` stuck at 0 outside its capture cycle shortens the
  flag to one cycle. The debug logic samples it only in that cycle.

Both would need a bench of the partition alone, which the project does not
have.

The top's whole sign-off run 032 drew a mutant of the top that survived
(29 of 30 caught, 20 of 20 in control logic). The enable of the debug read's
parity-error register (``rtl/rf_debug.v`` line 249, ``state == S_READ &&
settle == 2'd0``) is stuck at 1 in the logic of
``u_debug.read_parity_error``, so that the register follows the chosen
partition's ``debug_parity_error`` in every cycle and not only in the read's
capture cycle.

The mutation was made by hand in a copy of the RTL, with the read data
register left on its enable, and all twelve runs were simulated on it with
Verilator. A probe outside the bench compared the register with the value of
the capture cycle and listed every load of ``RF_DEBUG_RSTATUS``. The register
differed in the debug, core_reset and apb_reset runs, but only from the
moment the APB side loaded the fields of the next access until that access's
capture. ``RF_DEBUG_RSTATUS`` loads only when a read's acknowledge is seen,
which is after that read's capture, and every load in the twelve runs matched
the RTL's. A result written to the row or a change of ``RF_INJECT`` after the
capture cannot tell the two apart, because the partition holds its flag until
its next debug read (Dugite-RF Design Specification, section 7.2). Between the capture and
the APB side's sample of the acknowledge only a core reset changes the flag,
which it clears. The rst_n sweep of the core_reset run places resets in that
interval, but the rows it reads hold correct parity and it checks
``RF_DEBUG_RDATA`` alone.

The read_reset sweep reads rows written with injected parity and asserts
``rst_n`` at ten points, from one cycle before the end of the read's stall
to eight cycles after it. An
access that the core had acknowledged must complete with its data (Dugite-RF
Interface, section 10), so ``RF_DEBUG_RSTATUS`` must read 1 after every read
that completes without ``apb_pslverr``. In three of the ten accesses the reset
acts in the core before the APB side samples the acknowledge. There the
mutated register has already followed the cleared flag, and
``RF_DEBUG_RSTATUS`` reads 0. In a simulation of the hand-made mutant
the read_reset and core_reset runs fail with three errors each, and both pass
on the RTL. The sweep fails if fewer than two of its reads fall in that
window.

``signoff run --only bench,mutants,coverage`` then ran on the top at commit
6d0d290, with the new sweep. The bench passed in all twelve runs on the RTL,
coverage stayed at 98.0% of lines and 97.4% of branches, and the
mutants check caught 30 of 30 and 20 of 20. Its draw, which follows the
bench's sources, differs from run 032's in one mutant and no longer holds
the line-249 mutant, so that mutant is caught only in the simulation of the
hand-made copy above, not yet by a draw of the sign-off.

The bench does not test a clear operation that is in flight when the APB
reset arrives.

5 Protocol models
==================

``make model`` checks the Murphi models of the bank pipeline and the debug
handshake (``model/README.rst``). The bank model passes in both revisions.
The handshake model found three faults in the first plan's handshake, which
changed the specification (section 7.1) and became the D1 to D3 sweeps of the
``core_reset`` and ``apb_reset`` runs.
