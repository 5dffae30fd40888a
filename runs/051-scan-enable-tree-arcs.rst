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
the content of its inputs and went on.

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
top, final stage                   from 21:16       not ended at 23:00
================================== ================ =====================

The partition's detailed route kept four shorts of one net, the address
bit ``raddr_in[1]`` of the ``sram_low`` macros of banks 2 and 3 (three
against the macros, one against VSS), from its 25th iteration to its 50th,
two at the 60th, and ended with 0 violations after 64 iterations; run
050's took 26 min. The partition's
sign-off figures nevertheless equal run 050's in every recorded figure but
two (below), its wire length (285,717 um) included, and its clock latency
files equal run 045's. Why the route took more than twice as long was not
traced. Commit e3edc76 changes no constraint that the partition's flow
reads, since the flow leaves ``scan_en`` free as before.

The top's flow read setup -36.19 ps and 11 slew violations before its final
swap, as in run 050, and took the same five cells to SLVT, so its flow
stages did not change with the new bound on ``scan_en``. Its incremental
detailed route of 50 nets in the final stage had 590 violations after its
first iteration, which took 20 minutes, and had not ended at 23:00, when
the run was stopped with the session. The top's sign-off, its ECO
revision, the hand-off views and the project's checks were not reached.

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

4 Project checks
================

None of the project's checks ran in run 051. The new clock check, with
its comparison of the views' arcs, has not run on any build, and was not
yet seen to fail on views with the tool's own arcs. ``tree_arcs.tcl`` was
run by hand on run 051's slow partition view, where it moved the arcs from
244.3 and 291.3 ps to 248.0 and 286.1 ps, and on a small model, and it
stopped on a latency file with an unparsed line.

5 Not run
=========

* The top's final stage, the ECO top, the hand-off views of both
  revisions and the sign-off of ``rf_top`` and ``rf_top_eco`` under the
  new constraints. The rows of both tops in ``runs/signoff.csv`` are still
  run 050's, under the constraints of release 1.0.
* ``make check-all`` and ``make check-all-eco``, the flat check's new
  ``scan_en`` report and the clock check's comparison of the arcs, so
  neither the arrival of ``scan_en`` at the partitions' pins against their
  4,270 ps nor the top's arcs have a figure yet.
* The release runs.
