.. ===========================================================================
.. 050-release.rst   release 1.0, both revisions rebuilt and signed off
.. ===========================================================================

=====================================
Run 050: Release 1.0
=====================================

1 Run
=====

Run 050 rebuilt both revisions in a fresh clone with an empty build folder
on one machine (15 cores, 47 GB), in two parts:

============ ========= ============== ================================================
Part         Commit    Time (UTC)     What it did
============ ========= ============== ================================================
make signoff 21267a6   00:29 to 01:58 the partition and its views, the partition's ECO
                                      and its views, the top to detailed routing; its
                                      sign-off runs stopped at once, and the run was
                                      stopped in the top's detailed routing
make release 4024898   01:59 to 05:24 everything else, in the same build folder
============ ========= ============== ================================================

The first part's sign-off runs were given ``--record --release`` together,
and the command refused them::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit 4024898 therefore runs ``--record`` in ``make signoff`` and adds
``make release``, which runs ``signoff run --release`` on the four
configurations after it. No other file differs between the two commits, so
the second part kept every stage that the first had recorded, each by the
content of its inputs (``stages: ... kept``), and redid the top's detailed
routing, which the stop had cut off.

Both parts run the level's flows at their fixed thread counts (partition
10, ECO 6, top 7). From the partition's views on, the ECO and the
partition's sign-off runs go beside the top's flow, and the top's sign-off
and checks beside its ECO (``make signoff``, 5 cores for each sign-off
run).

2 Builds
========

The times of each part, from the lines of ``build/make_signoff/``:

================================== ================ ==================
Step                               Wall time        Part
================================== ================ ==================
partition, synthesis to views      44 min           first
partition ECO and its views        29 min           first, beside top
top, synthesis to global route     40 min           first
top, detailed route                31 min           second
top, final stage (ECO)             23 min           second
top ECO                            1 min            second
hand-off views, both revisions     4 min            second
sign-off rf_partition              12 min           second
sign-off rf_partition_eco          13 min           second
sign-off rf_top                    29 min           second
sign-off rf_top_eco                30 min           second
check-all                          37 min           second, beside it
check-all-eco                      39 min           second
================================== ================ ==================

A whole ``make signoff`` from an empty folder is then about 4 hours (239 min), by the
sum of the steps on its longest chain (partition, top, the base hand-off,
the top's sign-off, the ECO top's sign-off and ``check-all-eco``). The
second part's ``make signoff`` took 2 hours 37 minutes (01:59 to 04:36). It was not run whole in one part.

The partition's detailed route ended with 0 violations in 26 min; its final
stage swapped 79 cells to SLVT (setup -34.40 ps to +13.04 ps at the flow's
extraction) and found nothing to repair. The ECO report::

    cells added                      43
    cells removed                    14
    cells resized                   345
    cells moved                     156
    cells added or moved            199   limit 400

The top's final stage read setup -36.19 ps and 11 slew violations before
its swap, buffered 10 outputs within 15% of the edge limit and one
partition input, routed 50 nets again without violations and ended at
setup +4.76 ps and hold +4.64 ps at the flow's extraction. The ECO top read
setup -8.19 ps on the ECO views and swapped the same five cells as in run
048 (``_09293_``, ``_09297_``, ``load_slew2521``, ``wire2522``,
``wire2524``), which the ``[frozen]`` table of ``rf_top_eco`` names, and
ended at +6.43 ps.

3 Sign-off
==========

``make signoff`` ran ``signoff run --record`` on the four configurations.
The rows that it wrote to ``runs/signoff.csv`` equal the committed ones,
so every figure that the record holds is that of runs 044 and 048 and of
the ECO of run 048's record.

The verdicts, from ``build/make_signoff/``::

    SIGNOFF PASS rf_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rf_partition_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rf_top: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS rf_top_eco: 31 passed; not applicable: antenna, faults, record

================== ========== ========== ========== ========== ============
Configuration      Setup SS   Hold FF    Power      eco_cells  Cell area
================== ========== ========== ========== ========== ============
rf_partition       +13.0 ps   +5.6 ps    25.3 mW    --         4,270.5 um2
rf_top             +1.7 ps    +5.3 ps    161.4 mW   --         2,250.6 um2
rf_partition_eco   +0.2 ps    +5.6 ps    25.3 mW    199        4,274.6 um2
rf_top_eco         +3.3 ps    +4.1 ps    161.6 mW   --         2,250.6 um2
================== ========== ========== ========== ========== ============

The top's DRC took 1,713 s of its 29-min run, and the ECO top's 1,792 s.

4 Project checks
================

Both check sets passed. ``make check-all``::

    PASS scan rf_top: 27 chains of 418 to 1152 flops (29212 scan flops) shift a 1186-bit pattern at 100 MHz
    PASS flat rf_top flat: setup at SS and hold at FF met in func, shift
    PASS clock insertion 500.0 ps, skew 76.7 ps through the hierarchy; each level within its share
    PASS usage SLVT 1.6% of the block's cells, partition start 54.41%, 4 channels of at most 10 um
    PASS depth workload run at depths 4, 8, 12 in revisions base and eco: at least 6 reads and 3 writes a cycle

``make check-all-eco``::

    PASS scan rf_top: 27 chains of 418 to 1156 flops (29236 scan flops) shift a 1190-bit pattern at 100 MHz
    PASS flat rf_top flat: setup at SS and hold at FF met in func, shift
    PASS clock insertion 500.8 ps, skew 77.5 ps through the hierarchy; each level within its share
    PASS usage SLVT 2.5% of the block's cells, partition start 54.41%, 4 channels of at most 10 um

with the reset checks passing on the RTL and both netlists of each
revision. The flat sessions:

============= ================ ================
Session       Base             ECO
============= ================ ================
func, SS      setup +4.9 ps    setup +0.2 ps
func, FF      hold +5.6 ps     hold +5.6 ps
shift, SS     setup +1,023 ps  setup +1,023 ps
shift, FF     hold +8.0 ps     hold +7.6 ps
============= ================ ================

TNS is 0 in every session.

5 Release runs
==============

``make release`` then ran ``signoff run --release`` on the four
configurations, the two revisions side by side, from 04:36 to 05:24, and
ended with status 0::

    SIGNOFF PASS rf_partition: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rf_partition_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rf_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS rf_top_eco: 32 passed; not applicable: antenna, faults

Each release run compared its figures with the record that ``make
signoff`` had just written and passed that check. At a release the
partition's own bench does not count, so the partition's coverage and
mutants rest on the top's bench alone (the ECO partition: 99.6% lines,
99.1% branches, 96.7% of all mutants and 90.0% in control, from its
recorded run's notes). The mutant that sets the debug read's parity flag
stuck at 0 then survives in both revisions, since only the partition's
bench catches it; the bars pass with it (*Dugite-RF Verification*,
section 4).

6 Not run
=========

No single run took the build from an empty folder to the end, and the
4-hour figure for that is a sum of steps. The hand-off views were built
but not compared with earlier builds, apart from the pin orders, which
``[[rebuilt]]`` compares with the committed ones.
