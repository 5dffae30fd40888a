.. ===========================================================================
.. 048-top-output-repeaters.rst   output repeaters and the port buffers' ECO
.. ===========================================================================

=====================================================
Run 048: Output Repeaters and the Final Port Buffers
=====================================================

1 Run
=====

Run 047's checkout and build, at commit 388b368 (placement's repeaters on
the outputs): ``make top-final`` kept the synthesis and floorplan and built
the top from its placement (7 threads). The final stage stopped in its slew
repair and was run again with the port buffers of commit a71700e, the only
file that differed from 388b368 in that checkout (section 4). Commit
2c779bb holds exactly the flow of this run, since it withdraws the
placement rule that run 049 tried (section 5).

2 Repeaters on the outputs
==========================

Placement now puts BUFx4f repeaters at most 70 um apart on each output's
net along the band, the last where the net leaves the band for its pin:
1,107 repeaters. The figures after global routing, each from the global
route's estimate with the fitted layer values:

============================ ============== ================
Global route                 Run 047        Run 048
============================ ============== ================
Outputs over 320 ps          146            1 (335.4 ps)
Worst output edge            845.6 ps       335.4 ps
``opr_data[20]`` setup       +16.2 ps       +131.9 ps
Slew violations for repair   247            57
Setup after repair           +15.1 ps       +15.7 ps
============================ ============== ================

Detailed routing ended with 0 violations in 33 minutes.

3 Extraction
============

The final stage's extraction read setup -36.19 ps on one endpoint, hold
-0.66 ps and 11 slew violations. The miss was ``opr_data[57]``, whose last
repeater stood at the east end of the band, 47 um below its pin: the net
took 176 um of M7 and 35 um of M3 for that distance, since the nets of
every pin above the band climbed in the same few microns at the east end,
and it reached the pin at 556 ps::

    port_repeater2088/Y (BUFx4f)   57.8 fF   181.8 ps   856.7 ps
    opr_data[57] (out)                        555.8 ps  1041.1 ps
    slack (VIOLATED)                                     -36.2 ps

The threshold-voltage swap took 5 cells to SLVT and left setup +0.82 ps,
hold -0.66 ps and 5 slew violations.

4 Port buffers in the final ECO
===============================

The repair with rerouting stopped at its slew repair (``invalid command
name "NULL"``): the repair's list of nets cannot name a port's database
net, and the ports are slew violators now that the SDC limits them. The
top's own ECO step (``eco_pin_buffers.tcl``) now gives each output within
15% of its limit a BUFx6f that drives the pin, under a north or south pin
or, for an east pin above or below the band, twice its distance from the
band west of the east end, as placement does for the inputs' buffers. It
buffered 10 outputs (``opr_data[57]`` at (130.5, 185.9) um). The repair
then took 2 nets, hold repair 6 endpoints, and 50 nets were routed again
without violations. The second extraction and swap:

==================== ============== ============== ==============
Final stage          Before swap    After swap     After reroute
                                                   and second swap
==================== ============== ============== ==============
Setup at SS          -36.19 ps      +0.82 ps       +4.76 ps
Hold at FF           -0.66 ps       -0.66 ps       +4.64 ps
Slew violations      11             5              0
Cells to SLVT        --             5              4
==================== ============== ============== ==============

The final stage took 42.5 minutes.

5 Run 049, the staggered last repeater
======================================

Run 049 (commit 45e6a86, in a checkout of its own) put the last repeater
of each east pin above or below the band twice its distance from the band
west of the east end, at placement, with 663 repeaters. Its global route
repaired 138 slew violations (run 048: 57) and ended at +15.0 ps. It was
stopped in detailed routing once run 048's final stage had met every
limit, and the placement rule was withdrawn (commit 2c779bb), so the flow
of this record is that of run 048.

6 Sign-off of both revisions
============================

Sign-off ran with ``--record`` in checkouts of commits 157f421 (the
partitions) and 2c779bb (the tops, with the ECO top's stage and
configuration of 1adc597 and the hand-off rule of 9fc88e6), on this run's
build. The base partition's stages are run 044's. The ECO partition is
``make partition-eco`` on it, built once on branch work and kept by its
stamp, whose first line was written again for the base's stage stamp of
the new hash (the base's ``6_final.odb`` is the same file, sha1 a3c36b2).
The first runs of three configurations failed only on pending rows that
had been met (``nothing fails under the pending row``); each was run
again with those rows removed. The first run of the ECO top failed setup
at ``u_partition_0/rst_n`` by 7.6 ps on the ECO views, which ``make
top-eco`` then mended with five cells swapped to SLVT; its next run failed
``levels`` until the ECO partition had a run of its own in the same build.

================== ============= ========== ========== ========== ========
Configuration      Verdict       Setup SS   Hold FF    Power      Checks
================== ============= ========== ========== ========== ========
rf_partition       SIGNOFF PASS  +13.0 ps   +5.6 ps    25.3 mW    29
rf_top             SIGNOFF PASS  +1.7 ps    +5.3 ps    161.4 mW   30
rf_partition_eco   SIGNOFF PASS  +0.2 ps    +5.6 ps    25.3 mW    30
rf_top_eco         SIGNOFF PASS  +3.3 ps    +4.1 ps    161.6 mW   31
================== ============= ========== ========== ========== ========

Setup in shift mode is +5,448 ps on the partition and +1,023 ps on the
top, and TNS is 0 in every mode. The ECO added 43 cells, removed 14,
resized 345 and moved 156 (``eco_cells`` 199 against 400). The top's
static drop is 1.899% and the partition's 0.235%.

``make check-all`` on the base databases::

    PASS scan rf_top: 27 chains of 418 to 1152 flops (29212 scan flops) shift a 1186-bit pattern at 100 MHz
    PASS flat rf_top flat: setup at SS and hold at FF met in func, shift
    PASS clock insertion 500.0 ps, skew 76.7 ps through the hierarchy; each level within its share
    PASS usage SLVT 1.6% of the block's cells, partition start 54.41%, 4 channels of at most 10 um

with the reset checks passing on the RTL and both netlists, flat setup +4.9
ps at SS and hold +5.6 ps at FF in func (+1,023.0 ps and +8.0 ps in
shift). The sustained-rate check ran the workload at depths 4, 8 and 12
in both revisions and read 6.000 reads and 3.000 writes a cycle in all
six.

``make check-all-eco`` on the ECO revision passed scan shift on all 27
chains (29,236 flops, the partition's chain 0 of 1,156), the reset checks
on the patched RTL and both ECO netlists, flat timing (setup +0.2 ps at SS
and hold +5.6 ps at FF in func, +1,023.0 ps and +7.6 ps in shift), the
clock (500.8 ps and 77.5 ps through the hierarchy, the partition 295.9 ps
and 38.4 ps) and usage (SLVT 2.5% of 171,653 cells). Its usage check first
failed for want of the ECO partition's synthesis and floorplan, which the
ECO does not rebuild; it now takes the start utilization from the base's
(``-start_results``), which the ECO keeps, and passed on the second run.
