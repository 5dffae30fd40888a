.. ===========================================================================
.. 051-scan-enable-tree-arcs.rst   scan enable timed, views' tree arcs
.. ===========================================================================

=====================================
Run 051: Scan enable and tree arcs
=====================================

1 Cause and fix
===============

Release 1.0 held ``scan_en`` by case analysis in both sign-off modes, 0 in
func and 1 in shift, at both levels. A port held constant starts no path,
so its tree to the SE pin of every scan flop and the test enable of every
clock gate was timed in no mode, and the 4,000-ps budget that the top's
constraints gave it in shift timed nothing. The flow bounded it at
9,408 ps from a 470-ps input delay, looser than the 5,965 ps that the
budget leaves in a 10-ns shift period.

Commit e3edc76 leaves ``scan_en`` free in shift at both levels. The top
gives it 4,000 ps after the mean arrival of ``clk`` and of ``apb_pclk``
(chain 26 and the APB registers are on ``apb_pclk``), in shift and in the
flow, and a bound of 10,000 ps on the port gives every path the shift
period, also into the other clock's registers, whose crossing bound would
otherwise hold it to one core period. The partition keeps its 4,270 ps.
The flat check now reports the worst ``scan_en`` path in both shift
sessions and, at SS, the time at which ``scan_en`` reaches each
partition's pin, against the partition's 4,270 ps.

The top's views were written with ``write_timing_model`` on a top whose
partitions are timing views, so their ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs ended at the partitions' clock pins (360.0
and 142.6 ps in run 045's slow view, against sinks up to 517.3 ps).
``flow/handoff/tree_arcs.tcl`` now sets the arcs of every hand-off view
from the latency files: at the top, the earliest and latest of its own
registers and of each partition's registers and macro clock pins at the
top's latency to the partition's pin plus its own (commits e3edc76 and
0d9fb60). The partition's own arcs were also off, since the model takes
undrated arrivals: 244.3 and 291.3 ps in the slow view against 248.0 and
286.1 ps, midway between early and late. The clock check now measures the
sinks at SS, TT and FF and fails when an arc of either level's view differs
from its figure by more than 2 ps.

2 Run
=====

Run 051 ran ``make signoff`` at commit e3edc76 in a fresh checkout with an
empty build folder (the machine's earlier build folders were gone), from
17:17 UTC, on one machine (15 cores, 47 GB). Its first part was stopped at
19:00 in the partition's final stage, after the detailed route had taken
64 iterations (63 min), on a misreading of that route's log: its last two
iterations had cleared the last shorts. The second part, ``make signoff``
again from 19:03 in the same folder, kept every stage up to the route by
the content of its inputs and went on. Once the top's final stage had
passed, the recipe's main shell was stopped and its two running parts
(hand-off and sign-off of the base, ECO top and its hand-off) went on,
with the checks of both revisions started beside them, each target alone,
and the ECO top's sign-off as soon as its hand-off had passed, beside the
base's (``make check-depth`` ran once, for both revisions). The hand-off
views were built again after commit d492b51 (below).

================================== ================ =====================
Step                               Time (UTC)       Result
================================== ================ =====================
partition, synthesis to route      17:17 to 18:57   0 violations after 64
                                                    iterations
partition, final stage and views   19:03 to 19:17   setup +13.04 ps at the
                                                    flow's extraction
partition ECO and its views        19:17 to 20:27   passed
sign-off rf_partition              20:27 to 20:53   SIGNOFF PASS
sign-off rf_partition_eco          20:53 to 21:27   SIGNOFF PASS
top, synthesis to route            19:17 to 21:16   0 violations
top, final stage                   21:16 to 22:11   setup +4.76 ps, hold
                                                    +4.64 ps
top ECO, hand-off of both          22:11 to 22:24   passed
sign-off rf_top, rf_top_eco        22:20, 22:24 on  stopped at 22:57 in DRC
================================== ================ =====================

The partition's detailed route kept four shorts of one net, the address
bit ``raddr_in[1]`` of the ``sram_low`` macros of banks 2 and 3 (three
against the macros, one against VSS), from its 25th iteration to its 50th,
two at the 60th, and ended with 0 violations after 64 iterations; run
050's took 26 min. The partition's sign-off figures nevertheless equal run
050's in every recorded figure but two (below), its wire length (285,717
um) included, and its clock latency files equal run 045's. Why the route
took more than twice as long was not traced. The partition's flow reads no
changed constraint, since it leaves ``scan_en`` free as before.

The top's final stage read setup -36.19 ps and 11 slew violations before
its swap, as in run 050, swapped five cells, routed 50 nets again without
violations (its incremental route took 36 min) and ended at setup +4.76 ps
and hold +4.64 ps at the flow's extraction, as in run 050. The new bound on
``scan_en`` changed none of the top's flow figures that the run compared.

The first hand-off rewrote the clock tree arcs of ``apb_pclk`` as well as
those of ``clk``, and the first clock check measured the sinks behind the
constrained driver, 75 ps later at the top than the views, which are
written without it. Commit d492b51 limits the rewrite to the ``clk`` pin
and measures the sinks twice, behind the driver for the limits and without
it for the arcs. The views were built again and the clock check ran on
them.

3 Sign-off
==========

``make signoff`` ran ``signoff run --record`` on both partitions::

    SIGNOFF PASS rf_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rf_partition_eco: 30 passed; not applicable: antenna, levels, faults, record

The rows written to ``runs/signoff.csv`` equal run 050's but for two
figures of each partition, which come from the constraint change:

================== ================ ============ ============
Configuration      Figure           Run 050      Run 051
================== ================ ============ ============
rf_partition       timed_endpoints  19,670       24,314
rf_partition       exceptions       2            1
rf_partition_eco   timed_endpoints  19,686       24,334
rf_partition_eco   exceptions       2            1
================== ================ ============ ============

The 4,644 new endpoints are the SE pins of the scan flops and clock gates,
which sign-off's shift reports now list (4,648 in the ECO revision, whose
``head_first`` flops are scan flops as well). From sign-off's
``timing/shift`` tables:

================== ========================= =========================
Configuration      Setup at SS, ``scan_en``  Hold at FF, ``scan_en``
================== ========================= =========================
rf_partition       +5,140.5 ps (a clock      +15.0 ps
                   gate's SE)                (``rr_data[107]``)
rf_partition_eco   +5,137.5 ps               +14.4 ps
================== ========================= =========================

Setup +13.0 ps and hold +5.6 ps (partition), +0.2 ps and +5.6 ps (ECO
partition) are unchanged, so no ``scan_en`` path is the worst of its
mode.

The sign-off runs of ``rf_top`` and ``rf_top_eco`` (``--record``) had
passed 27 checks each, with no fail, slack, sdc, constrained, exceptions
and clocks among them, when the session's landing stopped them at 22:57
in their DRC. Neither has a verdict, and the tops' rows in
``runs/signoff.csv`` are still run 050's.

4 Project checks
================

The clock check passed on both revisions::

    PASS clock insertion 500.0 ps, skew 76.7 ps through the hierarchy at SS; each level within its share; the views' clock tree arcs within 2 ps at SS, TT and FF
    PASS clock insertion 500.8 ps, skew 77.5 ps through the hierarchy at SS; each level within its share; the views' clock tree arcs within 2 ps at SS, TT and FF

Every arc of both levels' views equals the check's figure to 0.1 ps. On a
copy of the views as the model writes them (the top's from the hand-off
session, the partition's from its flow) the same check failed, as it
should::

    FAIL clock rf_partition_slow.lib min arc 244.3 against 248.0 ps; rf_partition_slow.lib max arc 291.3 against 286.1 ps; rf_top_slow.lib min arc 343.0 against 348.5 ps; rf_top_slow.lib max arc 132.0 against 416.2 ps; ...

The model's own ``max_clock_tree_path`` of the top's slow view is 132.0
ps, the latest partition clock pin, against 416.2 ps to the latest sink.

The reset checks, usage (SLVT 1.6% and 2.5%), the partition's scan shift
in both revisions and the depth check (6 reads and 3 writes a cycle at
depths 4, 8 and 12 in both revisions) passed.

The flat check's shift session at SS timed ``scan_en`` through both levels
with +4,929.1 ps of setup (a clock gate's SE in ``u_partition_1``) and
reports the time at which it reaches each partition's pin after the clock's
mean arrival:

=============== ========== =============== ==========
Partition       Time (ps)  Partition       Time (ps)
=============== ========== =============== ==========
u_partition_0   4,524.4    u_partition_3   4,518.6
u_partition_1   4,527.2    u_partition_4   4,453.3
u_partition_2   4,537.5    u_partition_5   4,464.8
=============== ========== =============== ==========

Each is later than the 4,270 ps that the partition's constraints assume,
by up to 267.5 ps, so the flat check fails on them. The top's share of the
tree takes 453 to 538 ps, not the 270 ps of the partition's derivation (a
20-ps buffer and 260 um of wire), since the top's flow repairs the tree
only against the 10-ns bound. The budget itself holds: the whole tree
meets setup by 4,929 ps, and the partition's own tree by 5,140 ps, so a
partition assumption of 4,600 ps would cost nothing. That change reads
into the partition's flow, which rebuilds both levels, and was not made in
this run. Its other sessions pass: func setup +4.9 ps at SS and hold
+5.6 ps at FF, shift setup +1,023.0 ps and hold +5.6 ps, with ``scan_en``'s
worst hold +102.8 ps at FF (a top register's SE). Shift hold is now the
functional paths' +5.6 ps, since with ``scan_en`` free the shift session
times them as well (+8.0 ps in run 050, with the chains alone).

5 Not run
=========

* The release runs.
* The verdicts of ``rf_top`` and ``rf_top_eco``, stopped in DRC.
* The ECO revision's flat check, besides the same miss at the partitions'
  pins, read func setup +0.2 ps and hold +5.6 ps, shift setup +1,023.0 ps
  and hold +5.6 ps, and ``scan_en`` +4,927.4 ps and +102.8 ps, so it fails
  on the same six pins alone.
* No single ``make signoff`` ran whole: the recipe was stopped twice, as
  above.
