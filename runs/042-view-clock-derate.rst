.. ===========================================================================
.. 042-view-clock-derate.rst   partition views with the clock derate in checks
.. ===========================================================================

================================================
Run 042: Partition Views with the Clock Derate
================================================

1 Run
=====

Run 041's build, in its checkout moved to commit 0a66663: ``make
partition-views`` wrote the three timing views again with the new
constraint margin, ``make top-final`` rebuilt the top from its floorplan
on (7 threads; its synthesis was kept), and ``signoff run`` judged the
top, then the partition and the top again with ``--record`` (the first
top run failed ``levels``, since the partition's own report predated the
new views), and ``make check-flat`` timed both levels flat. The partition's
database is run 041's.

2 Cause and change
==================

Record 041 found the slow view's setup arc at
``u_partition_3/res_index[2]`` 13.5 ps optimistic against flat timing: the
timing model takes the block's internal clock latency without the 5%
derate that the block's own SDC sets, while the top derates only the
view's delay arcs, not its checks. ``flow/common/write_views.tcl`` now
adds 5% of the latest internal clock latency of each corner to every setup
and hold constraint of the view::

    [INFO FLW-0947] write_views: 1336 setup and hold constraints made 15.1 ps larger in rf_partition_slow.lib
    [INFO FLW-0947] write_views: 1336 setup and hold constraints made 11.7 ps larger in rf_partition_typical.lib
    [INFO FLW-0947] write_views: 1336 setup and hold constraints made 9.7 ps larger in rf_partition_fast.lib

3 Top
=====

The tree step ended at setup +18.88 ps and hold +9.74 ps with 334 hold
buffers; global routing without overflow, its repair from -7.33 ps to
+3.17 ps with 12 hold buffers; detailed routing without violations. The
final ECO read setup -41.89 ps and 6 slew violations; the swap took setup
to +0.51 ps, the pin rule buffered five partition inputs (the worst at
97.9 ps, ``u_partition_1/res_data[70]``), the margins repaired 4, 3 and 2
nets, 23 nets were routed again without violations, and the second swap
read setup +2.66 ps, hold +7.33 ps and no slew violation.

4 Sign-off
==========

::

    SIGNOFF PASS rf_partition: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The partition's figures are run 041's (setup +4.9 ps, hold +6.2 ps). The
top: setup +2.4 ps, hold +7.3 ps, no slew pin over, cell area 1,992.8
um2, wire 387,976 um, power 160.35 mW, static drop 1.898% VDD and 1.871%
VSS, DRC on 168 of 840 windows (925 s), LVS clean, coverage 98.0% of lines
and 97.4% of branches, mutants 30 of 30 and 20 of 20. The first run on
the top, before the partition's was repeated, failed ``levels`` ("no run
of its own has judged this GDS") and ``record`` (power 8.57 mW, the
partitions not counted without their report).

5 Flat timing
=============

=================== ========== ========== ===================
Session             Worst (ps) TNS (ps)   Register to register
=================== ========== ========== ===================
func, SS, setup     +4.9       0          +4.9
func, FF, hold      -1.9       -5.3       +6.2
shift, SS, setup    +1,023.6   0          +1,023.6
shift, FF, hold     -1.9       -5.3       +7.3
=================== ========== ========== ===================

Setup now meets flat (run 041: -8.5 ps). Hold misses by 1.9 ps on five
endpoints (run 041: -7.4 ps, TNS -120.0 ps); the worst runs from the
``res_data[4]`` input to ``u_partition_5/rr_data[4]``. The fast view's
margin (9.7 ps) is smaller than run 041's hold gap of about 14 ps. Flat,
the partition's clock pin is driven with a 53-ps edge (slow corner, read
at ``u_partition_3/clk``), which delays the clock inside the block, while
the view is written with a sharp edge at its clock pin; that part of the
gap is not covered by the derate margin, and was not measured at FF in
this session.

6 Clock and usage
=================

``make check-clock``: partition 262.9 to 310.8 ps (run 041's tree, over
its insertion share of 300 ps, skew 47.9 ps within 50); the top's
partition clock pins 192.1 to 202.9 ps; through the hierarchy 513.7 ps
and 81.8 ps (limits 595 and 100). ``make check-usage`` passed (SLVT 1.1%
of the block's cells, channels 8.80 and 9.23 um).
