.. ===========================================================================
.. 052-scan-enable-budget.rst   scan_en's budget at the partition, sign-off
.. ===========================================================================

=====================================
Run 052: Scan enable budget
=====================================

1 Cause and fix
===============

In run 051 the flat check found ``scan_en`` at the six partitions' pins
453.3 to 537.5 ps after the mean clock arrival at SS, beyond the 4,000 ps
of the tester, against the 4,270 ps that the partition's constraints gave
every scan port in shift. The partition's derivation had given the top
270 ps for a 20-ps buffer and 260 um of wire, but the top's enable tree
also drives every scan flop and clock gate of the top's own, and its flow
repairs that tree against the shift period alone.

Commit 8733bcc gives the partition's ``scan_en`` 4,800 ps in shift: the
tester's 4,000 ps and 800 ps for the top's part of the tree. The other
scan ports keep 4,270 ps. The arrival is set by
``flow/rf_partition/scan_enable.sdc``, which sign-off reads after the
partition's SDC in shift (both partition configurations list it), and
which the hand-off's shift SDC reads as well. The flow reads no sign-off
mode, so that file is no flow input, the stages' hashes are unchanged and
run 051's databases stand. The partition configurations' port budgets and
the flat check's comparison take 4,800 ps.

The top's flow keeps its bound on the whole tree, from the pin through the
partitions' views to the last SE pin, by the shift period. A bound at the
partitions' pins was tried in an STA session on run 051's top database
(SS, shift), and was not taken:
a partition's ``scan_en`` pin is a setup check of its view, so a
``set_max_delay`` to it is measured against the view's setup time of
251.5 ps at SS, which holds the partition's own tree, and bounds the
whole tree again, not the top's part. The flat check compares the
arrival at the partitions' pins with the 4,800 ps in every run.

2 Run
=====

Run 052 ran at commit 8733bcc on run 051's build folder, from 23:25 UTC,
on one machine (15 cores, 47 GB), by hand in the order of ``make signoff``
after the flow: the hand-off of both revisions (its SDCs only, since
``write_sdc.tcl`` had changed), ``signoff run --record`` on both
partitions side by side and then on both tops side by side, and the
project's checks of both revisions beside them. No flow stage ran. Every
stage's hash of both levels, computed as ``flow/common/stages.tcl``
computes it from the checkout at commit 2c7e889, equals the stamp that
run 051 recorded, so ``make`` would keep them all.

================================== ================ =====================
Step                               Time (UTC)       Result
================================== ================ =====================
hand-off SDCs, both revisions      23:25 to 23:35   passed
sign-off rf_partition              23:25 to 00:03   SIGNOFF PASS
sign-off rf_partition_eco          23:26 to 00:04   SIGNOFF PASS
check-flat, check-flat-eco         23:35 to 00:14   PASS
sign-off rf_top                    00:03 to 01:07   SIGNOFF PASS
sign-off rf_top_eco                00:04 to 01:09   SIGNOFF PASS
other checks, both revisions       00:14 to 01:24   PASS
release bars rf_partition, rf_top  01:11 to 02:37   SIGNOFF PASS, both
release bars, ECO revision         01:11 to 02:42   SIGNOFF PASS, both
================================== ================ =====================

The hand-off's shift SDC of the partition now gives ``scan_en`` 4,800 ps
after the reference register's clock, and its func SDC 502 ps under case
analysis, as before.

3 Sign-off
==========

``signoff run --record`` on the four configurations::

    SIGNOFF PASS rf_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rf_partition_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rf_top: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS rf_top_eco: 31 passed; not applicable: antenna, faults, record

The tops' rows in ``runs/signoff.csv`` equal run 050's but for two
figures of each, since ``scan_en`` is now timed in shift through the top
and into the partitions' views:

================== ================== ============ ============
Configuration      Figure             Run 050      Run 052
================== ================== ============ ============
rf_top             timed_endpoints    11,651       13,221
rf_top             excepted_endpoints 2,484        7,194
rf_top_eco         timed_endpoints    11,651       13,221
rf_top_eco         excepted_endpoints 2,484        7,194
================== ================== ============ ============

The 1,570 new timed endpoints are as many as the top's 1,564 scan flops
(29,212 in all, less six partitions of 4,608) and the six partitions'
``scan_en`` pins. From the tops' ``timing/shift`` tables, ``scan_en``
meets setup by +4,934.7 ps at SS at ``u_partition_2/scan_en``, through
the partition view's setup time (ECO +4,933.0 ps), and hold by +102.7 ps
at FF at a top register's SE pin (``u_destination.opr_pdst[11]``), in
both revisions. Setup +1.7 ps and hold +5.3 ps (ECO +3.3 ps and +4.1 ps)
are run 050's, so no ``scan_en`` path is the worst of its mode at the top
either, and every other figure that sign-off records for the tops equals
run 050's.

The partitions' rows in ``runs/signoff.csv`` equal run 051's in every
figure, since no ``scan_en`` path is the worst of its mode. From
sign-off's ``timing/shift`` tables, 530 ps less setup slack than in run
051 at SS, as the constraint moved, and the same hold:

================== ========================= =========================
Configuration      Setup at SS, ``scan_en``  Hold at FF, ``scan_en``
================== ========================= =========================
rf_partition       +4,610.5 ps (a clock      +15.0 ps
                   gate's SE)                (``rr_data[107]``)
rf_partition_eco   +4,607.5 ps               +14.4 ps
================== ========================= =========================

The release bars then ran as ``make release`` runs them after its
sign-off part, ``signoff run --release`` on each partition and then its
top, the two revisions side by side, and compared their figures with the
record just written::

    SIGNOFF PASS rf_partition: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rf_partition_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rf_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS rf_top_eco: 32 passed; not applicable: antenna, faults

4 Project checks
================

The flat check passed on both revisions. Its shift session at SS found
``scan_en`` at the partitions' pins at the times of run 051, now within
the 4,800 ps:

=============== ========== =============== ==========
Partition       Time (ps)  Partition       Time (ps)
=============== ========== =============== ==========
u_partition_0   4,524.4    u_partition_3   4,518.6
u_partition_1   4,527.2    u_partition_4   4,453.3
u_partition_2   4,537.5    u_partition_5   4,464.8
=============== ========== =============== ==========

The latest leaves 262.5 ps of the top's 800. Run 051's flat check, which
compared the same times with 4,270 ps, is the run in which this
comparison was seen to fail. The other figures equal run 051's: base func
setup +4.9 ps at SS and hold +5.6 ps at FF, shift setup +1,023.0 ps and
hold +5.6 ps, ``scan_en`` +4,929.1 ps and +102.8 ps; ECO func setup
+0.2 ps and hold +5.6 ps, ``scan_en`` +4,927.4 ps and +102.8 ps.

The other checks passed on both revisions, each target alone beside the
sign-off runs: scan shift through all 27 chains (29,212 flops, 29,236 in
the ECO revision), the four-state reset on the RTL and both netlists,
usage (SLVT 1.6% and 2.5%), the sustained rate (6 reads and 3 writes a
cycle at depths 4, 8 and 12, ``make check-depth`` once for both
revisions) and the clock (500.0 ps and 76.7 ps through the hierarchy at
SS, ECO 500.8 ps and 77.5 ps; every arc of both levels' views within 2 ps
of the check's figure at SS, TT and FF), as in run 051.

5 Not run
=========

* No ``make signoff`` or ``make release`` ran whole: the flow's stages
  were those of run 051, and the hand-off, sign-off runs, checks and
  release bars were started by hand.
