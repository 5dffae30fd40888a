.. ===========================================================================
.. 039-make-signoff.rst   make signoff from an empty build folder
.. ===========================================================================

=====================================================
Run 039: make signoff from an Empty Build Folder
=====================================================

1 Run
=====

``make signoff`` in a fresh clone of commit fefa066, with an empty build
folder: both levels from synthesis to GDS (partition 10 threads, top 7),
the sign-off command on each level, then the project's own checks. The
machine was replaced while the checks and a second sign-off run of the
partition were running, and the build folder, the logs and the clone's
copy of ``runs/signoff.csv`` were lost with it. The figures below were
read from the logs and reports while the run went on; the checks after the
partition's scan check and the second sign-off run of the partition have
no result. Run 040 repeats this run on the next commit.

2 Partition
===========

Synthesis ran once (24,189 cells, SLVT barred), as record 038 expects. The
repair after global routing at a slew margin of 40% found 207 slew
violations and put 323 buffers in 187 nets; detailed routing ended with no
violation. The final stage read setup -7.00 ps, hold +5.61 ps and no slew
violation after extraction; the threshold-voltage swap changed 69 cells
and took setup to +16.12 ps, and the slew repair with rerouting found
nothing to repair.

The tree's own report (placement estimate) gave all sinks from 245.2 to
314.0 ps at SS, a skew of 68.8 ps: gated registers 263 to 314 ps, macro
clock pins 245 to 270 ps, and the macro buffers' sizing worst 14.2 ps from
their target of 259.0 ps.

``signoff`` ended in SIGNOFF FAIL for one reason alone: the pending row
``rf_partition:electrical`` stood while nothing failed under it ("remove
the row"). Its other 25 checks passed, among them setup +17.2 ps and hold
+5.6 ps, DRC (36 of 112 windows), LVS, IR drop, power 25.342 mW, cell area
4,280 um2, wire length 287,410 um and its own synthesis count of 24,181
cells. The row was removed (commit e23a516).

3 Top
=====

Global routing had no overflow. The final ECO read setup -47.11 ps and 23
slew violations after extraction; the first swap took setup to +1.70 ps.
The repair with rerouting buffered the ``test_mode`` input port, put
buffers at three partition inputs (``u_partition_2/res_data[40]``,
``[11]`` and ``[29]``), repaired 3, 1 and 1 nets at the margins of 20, 40
and 60%, needed no midway buffer and routed 24 nets again without a
violation; the second swap took setup from -20.67 to +5.05 ps with one
slew violation left.

``signoff`` ended in SIGNOFF FAIL: the levels check failed on the
partition's report, and the electrical check stood open under its pending
row with one pin, ``u_partition_0/res_index[1]``, at 86.9 ps at SS against
the 80 ps that the partition's view gives its inputs. The pin is driven
over 76 um from the band (``wire4413``, BUFx12 SLVT), and its setup slack
in the final database was +52.7 ps. The ECO's session did not log this
pin's slew or slack, so why its pin rule (a pin over the limit with 50 ps
of setup slack) passed it over is not known. Each partition input over
64 ps is now logged, and the rule takes every input within 15% of the
limit with 30 ps of slack (commit b990b41).

26 checks passed, among them setup +4.3 ps and hold +6.8 ps, DRC (168 of
840 windows, 697 s), LVS, IR drop, power 160.68 mW, cell area 1,981.6 um2
and wire length 391,970 um. The top's tree report gave the partitions'
clock pins 247.0 ps and the top's registers 509.9 ps against a target of
508.9 ps.

4 Checks
========

The scan shift check of the partition passed (four chains of 1,152 flops).
The top's scan, the reset simulation, flat timing, the clock check and the
usage check have no result from this run.
