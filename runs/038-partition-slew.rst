.. ===========================================================================
.. 038-partition-slew.rst   partition slew repair and the synthesis rerun
.. ===========================================================================

=====================================================
Run 038: Partition Slew Repair and Synthesis Rerun
=====================================================

1 Run
=====

The partition was built again from an empty build folder (``make
partition-route``, 10 threads), and its final stage was then run with the
top's slew repair and incremental routing (``flow/common/final_eco.tcl``
and ``eco_route.tcl``, moved from the top's folder so that both levels use
them). The run decided two changes, which run 039 carries.

2 Synthesis ran twice
=====================

The partition's synthesis gave 24,169 cells in this build and 24,161 in
run 037, where run 006's record gives 24,189. (Record 037 compared its
count with 24,181, which is the sign-off command's own count, not the
flow's.) Two syntheses of the same checkout in scratch folders (``make
synth`` alone, 2 threads each) both gave 24,189 cells with the same
database hash, so synthesis repeats itself. The build's log shows why the
build differed: the floorplan step ran synthesis a second time, and that
run's ABC command lacks ``-dont_use *_ASAP7_75t_SL``::

    stages: synth recorded
    stages: synth kept
    make -C /opt/orfs/flow ... DONT_USE_CELLS="... *_ASAP7_75t_R" floorplan
    /opt/orfs/flow/scripts/synth.sh /opt/orfs/flow/scripts/synth_canonicalize.tcl ...
    1_synth                            8            534 c1b93f4e6ed0c7000785

The stage script dated a kept stage's results one minute back, and the
flow's makefile reruns synthesis when an input is newer than its results.
The run-time copy of the macro Liberty had been written less than a minute
before, so the floorplan step synthesised again with the floorplan's cell
list, which does not bar SLVT. This build, and by its SLVT share of 11.4%
(run 034: 1.8%) run 037 too, placed a netlist with SLVT cells from
synthesis. Run 006's count matches a synthesis with SLVT barred; the logs
of the runs before 037 are lost, so when the rerun began is not known. Kept results are now dated a few seconds back, one second
a stage, and the Liberty copy takes the date of its generator. Run 039's
log shows one synthesis (24,189 cells, SLVT barred, as in run 006).

3 Slew repair with rerouting
============================

The first attempt stopped at once: the flow clears ``PRE_GLOBAL_ROUTE_TCL``
in the final stage::

    Error: final_report.tcl, 5 can't read "::env(PRE_GLOBAL_ROUTE_TCL)": no such variable

The level's global-route script is now given as ``ECO_GRT_TCL``. The
second attempt repaired the two nets over the limit and routed again
without violations, but extraction of the result showed more misses than
before::

    [INFO FLW-0962] after the ECO: setup 1.68 ps, hold 3.34 ps, setup TNS 0.0 ps, 29 slew violations
    [INFO FLW-0972] eco_route: 2 nets over the slew limit repaired at a margin of 20%, 25543 held
    [INFO FLW-0977] eco_route: 34 nets to route again
    [INFO FLW-0962] before the ECO: setup 5.01 ps, hold 3.25 ps, setup TNS 0.0 ps, 54 slew violations

The 31 pins over the limit before the ECO were the loads of two nets, of
213 um (21 loads, up to 340 ps) and 98 um (10 loads). The repair put one
buffer beside each driver, so the long wire stayed behind the buffer (245
and 107 um once routed). Legalisation moved 11 cells beside the new
buffers, and one of their nets, routed again, grew from 62 to 234 um. After
the ECO the worst pin was at 434 ps on a 57-load net in bank 2's write
buffer.

Two changes followed. The repair after global routing now keeps 40% of the
slew limit in hand, not 20% (``flow/rf_partition/grt_layers.tcl``): at 20%
it found 16 nets, and extraction of the routed block then found the two
nets above at up to 340 ps. The ECO now legalises only new and resized
cells, and a load pin still over the limit after its three margins gets a
buffer midway between its driver and itself.

The table gives the flow's extraction after the first swap and after the
repair (before the second swap). The worst slew before the repair was read
before the first swap, which changed two drivers, and the one after it on
the final database, after the second swap (49 pins over).

=================================== =============== ===============
Figure (flow extraction)            Before repair   After repair
=================================== =============== ===============
Setup (ps)                          +1.68           +5.01
Hold (ps)                           +3.34           +3.25
Pins over the slew limit            29              54
Worst slew (ps)                     340             434
=================================== =============== ===============

The trial's own rebuild at a margin of 40% was stopped in detailed routing
once run 039 had passed its final stage. Neither result of this run was
signed off.
