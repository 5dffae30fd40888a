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

At a release the partition's own bench (``tb/rf_partition_tb.sv``) does
not count, and ``debug_parity_error`` stuck at 0 in the partition
(``rtl/rf_partition.v``, the capture of the debug read's parity) survives
as well, in both revisions (release runs of run 050). Only that bench
catches it. Why the top's bench misses it, although its debug-parity run
reads injected and clean rows, is not traced. The release bars pass with
both survivors, and the top's bench has no better test for this one yet.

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

6 ECO revision
==============

6.1 Bench
---------

The ECO revision is simulated on the copy of ``rtl/`` and ``tb/`` that ``make
eco-sources`` patches. Its bench change (``eco/tb.patch``) adds an occupancy
model of the four banks to the reference model, written from the design
specification, sections 4.1 to 4.4, with the ECO revision's threshold of
``BUFFER_DEPTH`` - 3 entries and its write port order. The model takes RR's
results in every cycle, and the bench uses it in three ways:

* In every cycle of every run ``req_stall`` must be high while the model
  holds a bank flag, since nothing else lowers it. In the ECO runs below it
  must also be low while the model holds none.
* A result for which the model finds no free entry is left out of the
  expected register contents and sets its bank's flag in ``RF_OVERFLOW``.
  Under the stall contract no result may be lost. In the cycles that a run
  forces on purpose the loss must be the one that the run expects.
* The exact overflow shapes of the hold, core_reset and apb_reset runs and
  the row-clear shapes of the core_reset run take their lost results from
  the model, starting from the settled bank. In the ECO revision the head
  drains from the first buffered entry on, so an overflow shape loses more
  results than in the base revision (shape 0 loses buses 1 and 2 of its last
  cycle, where the base revision loses bus 2 alone).

The model's depth is given by ``+buffer_depth`` (4 unless given), and the
shapes grow with it, so the patched bench runs at any depth from 4 to 12.

6.2 Runs
--------

The ECO design files keep twelve runs, the most that the sign-off allows.
Three runs take a second test after their own with ``+then``, as listed
below. In these tests ``req_stall`` must equal the OR of the model's flags
in every cycle.

=============================== ==============================================
Run                             Second test and what it shows
=============================== ==============================================
conflict, then eco_rise         Three results a cycle into one bank in every
                                advance cycle from an empty buffer, so that
                                results still arrive in the cycle in which the
                                flag rises and in the next. No result may be
                                lost, ``RF_OVERFLOW`` must stay 0 and the
                                model's peak must stay within ``BUFFER_DEPTH``
                                + 2 entries. At depth 4 each bank peaks at 6
                                entries and takes 12 to 24 results in cycles
                                in which its flag rose.
forward, then eco_threshold     A bank filled one entry a cycle (bus 0 to the
                                port, bus 1 to the buffer) to ``BUFFER_DEPTH``
                                - 4 entries, kept there for six cycles and
                                given one more entry. The flag must rise
                                exactly once, at ``BUFFER_DEPTH`` - 3 entries.
hold, then eco_head             A bank filled to one entry below its
                                threshold, then results A and B, which leave B
                                buffered and raise the flag, then one result
                                a cycle for the bank for 70 cycles, held
                                cycles included. Injection is switched on in
                                one partition during the stream and off after
                                it. B must read there with correct parity,
                                since the head takes the port ahead of the
                                stream, and the stream's register with wrong
                                parity. A sweep follows with two results for
                                one register in the buffer at once, at every
                                tail position of every bank, read on every
                                port.
=============================== ==============================================

Each ECO test, started alone with ``+test``, was seen to fail on the base
revision's RTL with the patched bench, in a copy that printed every error.
The errors are listed below. The first error of each is the same: in the
ordering rules that start every run, ``req_stall`` is low in a cycle in
which the model holds the flag of bank 0, which rises at one entry in the
ECO revision and at four in the base revision. The errors of each run's own
part follow it.

============== ===================================================================
Test           Errors on the base revision's RTL
============== ===================================================================
eco_rise       170: ``req_stall`` low with a bank flag of the model, results
               that the model counts as lost and their values, a model peak
               of 8 entries
eco_threshold  15: ``bank 0: 0 stall runs where the flag should rise once, at
               1 entries``, the same for banks 1 to 3
eco_head       447: B read with ``opr_parity_error`` 1 on the injected
               partition's port in all four banks (``port 1 index 84 (request
               cycle 914): opr_parity_error 1, expected 0``), and
               ``RF_DEBUG_RSTATUS`` and ``RF_PARITY_LOG`` to match
============== ===================================================================

The eco_head run shows the write order and not the threshold alone. A copy
of the ECO RTL with ``head_first`` held at 0 fails eco_head on B's parity in
all four banks, as the base revision does, and passes eco_threshold.

6.3 Results
-----------

``signoff run --only lock,design,bench,mutants,coverage`` was run on both
levels of the ECO revision. The ECO sign-off configurations are not in this
repository yet, so each run used a copy of the base configuration in the
build folder, which named the ECO design file and, for the partition, the
partition bench of the patched copy. CI runs both configurations by name,
so its ECO bench targets fail until they are added. Every run of both
benches passed. The table gives the figures; the runs of the partition
include the partition bench.

============== ======================== ===================== =================
Level          Mutants, first run       Mutants, final bench  Coverage
============== ======================== ===================== =================
rf_partition   28 of 30, 19 of 20       29 of 30, 19 of 20    99.6% lines,
                                                              99.1% branches
rf_top         30 of 30, 20 of 20       30 of 30, 20 of 20    98.0% lines,
                                                              97.4% branches
============== ======================== ===================== =================

The first run, before the sweep of eco_head, left ``below_tail[6]`` inverted
in bank 0's buffer alive, which the base revision's forward run catches. In
the ECO revision a register rarely has two results in the buffer at once
with the tail at the right slot. The sweep puts them there, and a copy of the
ECO RTL with that mutation fails the eco_head run (``port 0 index 08 ...
opr_data ...``) while conflict, forward, hold and random seed 2 pass on it.

Two mutants of the partition survive in the ECO revision with the
partition's own bench, and a third at a release (section 4):

* ``banks[2].bank.clear_row[3]`` inverted, as in the base revision
  (section 4).
* ``~head_valid`` stuck at 0 in ``pop`` of bank 2's buffer, so that an
  invalidated head is never dropped. At depth 4 no input can reach it. A
  buffered entry is invalidated only by a result written straight to the
  macro, which happens only while ``head_first`` is clear, and ``head_first``
  is clear exactly when the buffer is empty, because the threshold is one
  entry. A copy of the ECO RTL with this mutation passes all twelve runs at
  depth 4 and fails all twelve at depth 8, where the threshold is five
  entries.

6.4 Sustained rate at every depth
---------------------------------

``make check-depth`` runs the workload run at ``BUFFER_DEPTH`` 4, 8 and 12
in the base sources and in the ECO revision's patched copy, and fails below
six reads or three writes a cycle, on a missing ``FIGURE`` line or when a
bench fails. The simulator cannot set a parameter below the top from its
command line, so each run compiles a copy of ``rf_top.v`` whose six partition
instances carry the depth, and passes the depth to the bench with
``+buffer_depth``. It is part of ``make check-all``. All six runs measured
6.000 reads and 3.000 writes a cycle and passed.

The check was seen to fail twice on purpose: with ``-min_reads 7`` (``eco_4:
6.000 reads and 3.000 writes a cycle, below 7 and 3``) and with ``-test
forward``, whose run prints no figures (``base_4: a FIGURE line is
missing``).

The patched bench was also run in all twelve runs at depths 8 and 12 of the
ECO revision, outside the check, and passed. The model's peak in eco_rise
was at most 10 entries at depth 8 and 14 at depth 12, which is
``BUFFER_DEPTH`` + 2. In the base revision only the workload run is made at
the other depths, because the base bench's overflow and row-clear shapes
are sized for nine entries.
