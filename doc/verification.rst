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

1.1 Partition bench
-------------------

A second bench (``tb/rf_partition_tb.sv``) drives one ``rf_partition`` at its
own ports as the top does. Its ``stall`` input is the OR of the partition's
bank flags, the core reset and a debug stall, results are presented in
advance cycles only, and a debug access raises the stall, waits for
``quiet`` and sends one ``debug_read`` pulse. The bench checks the rule of
the debug read port (Dugite-RF Design Specification, section 7.2). In the
third cycle after each ``debug_read``, ``debug_data`` and
``debug_parity_error`` must hold the chosen word and the parity of the row as
written. In every cycle from then until the third cycle after the next
``debug_read`` both must keep those values. Meanwhile the bench writes the
row again, changes ``inject_parity``, makes a debug write to the row and
changes ``debug_index`` and ``debug_word``. A core reset clears the flag, so
it ends the comparison until the next capture. Core resets fall before,
between and after the read's pulse and its capture, and ``overflow`` must
stay low.

The top's bench cannot make this check. At the top's ports the flag is seen
only through ``RF_DEBUG_RSTATUS``, which loads in the capture cycle, and the
sign-off's design check fails a bench that refers to a signal inside the
design. The partition bench is an extra bench of the partition's sign-off
configuration with seeds 1 to 3, which counts for coverage and mutants but
not at a release. Each run makes about 55 captures, 23 to 30 of them with a
parity error, and compares about 1,800 held cycles. A run fails with fewer
than five captures with a parity error or with no held cycle in which the
row had changed.

The check was seen to fail twice on purpose, outside the repository. With
``debug_parity_error`` cleared in every cycle but the capture, in a copy of
the RTL, all three seeds failed (first error in seed 1: ``debug_data
00021c84 debug_parity_error 0 changed from 00021c84 1 before the next
debug_read``). With ``debug_data`` forced to its inverse for one cycle of a
hold in a copy of the bench, seed 1 failed with 16 errors, since the
simulator keeps the forced value until the next capture. Both pass on the
RTL.

The same rule was then checked at the ports of all six partitions in a copy
of the top's bench, through references to each partition's ``clk``,
``rst_n``, ``debug_read``, ``debug_data`` and ``debug_parity_error``, with
the core reset ending the comparison. On the RTL of commit 0d2f03e it passed
in all twelve runs with 256 captures, 24 of them with a parity error, and
185,446 held cycles compared. It failed the debug run when bit 5 of
partition 3's ``debug_data`` was forced for three cycles, and it failed the
debug, core_reset and apb_reset runs with the flag's capture enable stuck at
1, which the top's bench passes. In the partition's mutants check this copy
caught the mutant of line 567 (``debug_parity_error`` stuck at 0), so the
top's bench alone would catch 19 of 20 in control logic instead of 18. The
sign-off's design check rejects the copy (30 references inside the design),
so the check is not part of the top's bench and the rule stays with the
partition bench. The copy was not run on the netlists.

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

``signoff run --only lock,design,bench,mutants,coverage`` then ran on the
partition before and after the partition bench was added, and on the top
after it, all on unchanged RTL. The top's bench is unchanged, and the
partition's draw stayed the same. The partition bench catches the mutant of
the debug parity flag (``rtl/rf_partition.v`` line 567) in its seed 1 run.
The table gives the figures.

============== ===================== ===================== =================
Level          Mutants before        Mutants after         Coverage
============== ===================== ===================== =================
rf_partition   30 of 30, 18 of 20    30 of 30, 19 of 20    99.6% lines,
                                                           99.1% branches
rf_top         same bench            30 of 30, 20 of 20    98.0% lines,
                                                           97.4% branches
============== ===================== ===================== =================

The sign-off notes that only the design's own bench binds at a release. For
the partition that bench alone still catches 18 of 20 in control logic,
against a bar of 14. The coverage of the partition is the same with or
without the partition bench, so every line that the partition bench
reaches was already reached by the top's bench.

3 Timing exceptions covered by the bench
========================================

The top's constraints leave one path inside ``clk`` untimed: from the last
stage of the core reset synchronizer to ``req_stall``. The bench checks in
every run with a core reset that ``req_stall`` is high in every cycle from
the rise of ``rst_n`` to the end of the row clear, which includes the cycle
in which the synchronizer releases, so the release never reaches the pin.

4 Known gaps
=============

One mutant of the partition survives. ``banks[2].bank.clear_row[3]``
inverted changes only the order in which one bank clears its rows: all 64
rows are still written, one a cycle, and the clear ends in the same cycle.
That order is not visible at any port, of the partition or of the top, as
the specification states (Dugite-RF Design Specification, section 6). While
the banks clear, their flags are set, so every cycle is held, requests are
ignored and results wait in the buffers, and ``quiet`` stays low, so no
debug read is made. The first advance cycle follows the last row.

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
