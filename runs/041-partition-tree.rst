.. ===========================================================================
.. 041-partition-tree.rst   partition clock branches and both levels signed off
.. ===========================================================================

=========================================================
Run 041: Partition Clock Branches, Both Levels Signed Off
=========================================================

1 Run
=====

``make signoff`` in a second checkout of commit b990b41, moved to ce2f0da
(the ECO's message numbers, a top input) while the partition was being
routed and to f598060 (the pending file) before the sign-off runs, whose
build folder held run 040's
synthesis, floorplan and placement: the stage script kept those three by
the content of their inputs, and everything from the partition's clock
tree on was built anew, the top from synthesis. Partition 10 threads, top
7, run 040 beside it. The run decided the partition's clock branches and
the top's pin buffers, and is the first in which both levels end in
SIGNOFF PASS.

2 Partition clock tree
======================

Run 040's tree padded gated branches with whole BUFx4 buffers to the
branch that was latest at the first count. On run 040's placed database,
with its pads taken off (a script of its own, placement estimate), the
36 gated branches spread from 244.6 to 289.1 ps at SS. Each cell that
could set a branch was tried on all 36 at once:

=================== ===================== ====================
Change              Delta on the branches Branch means (ps)
=================== ===================== ====================
ICGx2 for ICGx1     -17.0 to -2.4 ps      242.1 to 277.9
ICGx4 for ICGx1     -22.4 to +0.7 ps      244.2 to 276.9
pad BUFx6f          +14.1 to +17.6 ps     260.1 to 306.4
pad BUFx4           +21.7 to +28.0 ps     268.4 to 316.7
pad HB1xp67         +28.4 to +32.5 ps     274.0 to 321.1
=================== ===================== ====================

An ICGx1 drives its branch's local tree slowly, so the late branches gain
most from a larger gate. ``flow/common/cts_repair.tcl`` now measures each
branch with ICGx1 and with ICGx4, takes as target the latest branch at
its fastest (or the free tree, if later), and steps each branch along its
own list of gate sizes and pad cells, ordered by estimate, while its mean
is over 3 ps from the target and the step brings it nearer. The macro
clocks lead the registers' mean by 10 ps, not 20.

Three trials on the same placement (the tree step alone), before the
timing repair that follows:

==================================== ================ ======= ==============
Trial                                Sinks at SS (ps) Skew    Hold buffers
==================================== ================ ======= ==============
run 040's tree                       245.2 to 314.0   68.8    449
branches and every leaf buffer sized 240.6 to 295.1   54.5    893
branches stepped, swinging           252.8 to 300.5   47.8    538
branches stepped towards the target  252.2 to 291.2   39.0    883
==================================== ================ ======= ==============

Sizing the free tree's leaf buffers was left out: a larger leaf loaded
the trunk above it and arrived later, and the free tree's sinks spread
from 31.6 to 46.1 ps. In the second trial the free tree swung between no
pad (3.8 ps early) and a 16-ps pad; a step is now taken only when its
estimate lands nearer the target. The last trial needs 883 hold buffers,
most of them for the macros' 50-ps input hold, which the smaller macro
lead no longer covers; setup after the tree's repair was -1.72 ps
(run 040: +1.19 ps).

The extracted final database reads later than the tree step's estimate:
the check gives 262.9 to 310.8 ps, a skew of 47.9 ps, within the share of
50 ps but 10.8 ps over the insertion share of 300 ps. Through the
hierarchy, 514.8 ps and 81.0 ps (limits 595 and 100).

3 Partition route and sign-off
==============================

The repair after global routing started from -23.9 ps (77 endpoints; run
040: -49.2 ps, 199 endpoints), put 331 buffers in 192 nets and 82 hold
buffers. Detailed routing ended without violations. The final stage read
setup +4.86 ps, hold +6.24 ps and no slew violation, and its swap and
repair found nothing to do.

::

    SIGNOFF PASS rf_partition: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Setup +4.9 ps, hold +6.2 ps, cell area 4,277.2 um2, wire 286,069 um,
power 25.297 mW.

4 Top
=====

The top balanced its tree to the new views: partition clock pins 246.6
ps and its registers 487.6 ps against a target of 494.7 ps (5 pads).
Global routing without overflow, detailed routing without violations.
The final ECO read setup -46.85 ps and no slew violation; the swap took
setup to +0.82 ps. The pin rule now logs each partition input over
64 ps::

    [INFO FLW-0958] eco_pin_buffers: u_partition_0/rrb_gr[5] slew 70.1 ps setup slack 132.242279 ps, buffered
    [INFO FLW-0959] eco_route: 1 partition inputs within 15% of the slew limit buffered at the pin

Seven more inputs between 64 and 68 ps were logged and left. The test
mode input was buffered as before; six nets were routed again without
violations, and the second swap read setup +6.76 ps with no slew
violation.

::

    SIGNOFF PASS rf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +3.5 ps, hold +6.5 ps, cell area 1,984.1 um2, wire 385,105 um,
power 160.3 mW, DRC on 168 of 840 windows (779 s), levels passed on the
partition's report. The pending row of the top's slew was removed before
this run's top was signed off (commit f598060).

5 Checks
========

=================== ====== ==================================================
Check               Result Figures
=================== ====== ==================================================
scan rf_partition   PASS   4 chains of 1,152 flops
scan rf_top         PASS   27 chains of 418 to 1,152 flops, 29,212 flops
reset (3 runs)      PASS   RTL, partition netlist, both netlists
flat                FAIL   see below
clock               FAIL   partition 310.8 ps (share 300), skew 47.9 ps
                           (share 50); top pins 194.1 to 204.0 ps; through
                           the hierarchy 514.8 ps and 81.0 ps
usage               PASS   SLVT 1.1% of 169,933 cells; partition start
                           54.41%; channels 8.80 and 9.23 um
=================== ====== ==================================================

The run's own check-all timed flat with the reference of every register
and read setup -57.0 ps. The check with the top's registers as reference
(commit a5117b9), run on this build afterwards, reads:

=================== ========== ========== ===================
Session             Worst (ps) TNS (ps)   Register to register
=================== ========== ========== ===================
func, SS, setup     -8.5       -12.3      +4.9
func, FF, hold      -7.4       -120.0     +6.2
shift, SS, setup    +1,022.4   0          +1,022.4
shift, FF, hold     -7.4       -120.0     +6.5
=================== ========== ========== ===================

The worst setup path runs from the ``res_index[2]`` input to
``u_partition_3/rr_valid[0]``, the worst hold path from ``res_data[137]``
to ``u_partition_2/rr_data[137]``; the top's sign-off on the views passes
both (its worst are +3.5 and +6.5 ps). A session of its own (``sta``, the
top's final netlist and SPEF with the slow view, the top's SDC) gives the
setup path to ``u_partition_3/res_index[2]`` +5.0 ps, with a setup arc of
-80.3 ps at the pin. Flat, the path inside the
partition takes 164.7 ps of data delay (late derate) against a capture
clock latency of 257.5 ps (early derate) and a setup time of 26.0 ps,
-66.8 ps in all. The view's figure is what the same sum gives with the
clock latency underated (271.1 ps): the timing model leaves the 5% early
derate off the partition's internal clock path, and is 13.5 ps optimistic
there. The pin's data transition is 18.4 ps, so the sharp edges of the
view's inputs do not explain it. The hold gap at FF is taken to have the
same cause (the late derate left off); that was not shown in this
session.
