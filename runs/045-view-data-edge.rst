.. ===========================================================================
.. 045-view-data-edge.rst   partition views with setup tables over the edge
.. ===========================================================================

===============================================
Run 045: Partition Views over the Data Edge
===============================================

1 Run
=====

Run 043's checkout and build, with ``flow/common/write_views.tcl`` of
commit 41b881a: ``make partition-views`` wrote the three timing views
again, ``make top-final`` built the top (its synthesis copied from run
044, whose inputs it shares, and kept by the stage script; floorplan on
built anew, 7 threads), then ``signoff run --record`` on the partition
and on the top, and ``make check-all``. Started at 07:32 (UTC). The
partition's database is run 043's, which is run 044's bit for bit.

2 Cause and change
==================

Run 044 missed flat setup by 4.4 ps on one path into ``u_partition_0/rst_n``
(record 044): the views took each setup check with a sharp edge at the
data pin. The script now writes a second model with every data input at
80 ps, the max_transition that the view gives its inputs, and makes each
setup check a table over the edge at its pin, from the sharp-edge value to
the 80-ps value (a template ``rf_data_edge`` over
``constrained_pin_transition``); the top's timer interpolates at the edge
it computes. The hold checks keep the sharp data edge, which is the harder
for hold::

    [INFO FLW-0926] write_views: 668 setup checks made tables over the data edge, up to 24.4 ps larger at 80 ps
    [INFO FLW-0926] write_views: 668 setup checks made tables over the data edge, up to 23.3 ps larger at 80 ps
    [INFO FLW-0926] write_views: 668 setup checks made tables over the data edge, up to 21.1 ps larger at 80 ps

(slow, typical and fast). The same script ran on CI's placed partition
(``make ci-views``), and the top's early sign-off run read those views.

3 Top
=====

The tree step: partition clock pins and top registers as in run 044
(246.9 and 480.8 ps), setup -2.13 ps after its repair (run 044: +4.00
ps), hold +8.96 ps with 364 hold buffers. Global routing without overflow
(15 extra rounds); its repair found 13 setup and 14 hold endpoints.
Detailed routing ended with 0 violations (39 minutes). The final ECO read
setup -65.77 ps (TNS -258.1 ps, run 044: -40.37 ps) and 2 slew
violations; the swap (91 cells to SLVT) left -12.65 ps at
``u_partition_0/rst_n``, which the repair with rerouting resized to a
slack above its 5-ps margin (7 cells), with 2 hold buffers and 33 nets
routed again without violations; the second swap took setup from -4.11 to
+1.12 ps, hold +7.39 ps, no slew violation.

4 Sign-off
==========

::

    SIGNOFF PASS rf_partition: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The partition's figures are run 044's. The top: setup +3.1 ps at SS
(``res_index[2]`` into ``u_partition_3``), hold +7.4 ps at FF, no slew pin
over, cell area 1,992.8 um2, wire 382,243 um, power 160.3 mW, static drop
1.899% VDD and 1.872% VSS, DRC on 168 of 840 windows with no violation,
LVS clean, coverage 98.0% of lines and 97.4% of branches, mutants 30 of
30 and 20 of 20.

5 Project checks
================

``make check-all``, and the same scripts run beside it (flat timing,
clock and usage, each in a work folder of its own, on the same
databases)::

    PASS scan rf_partition: 4 chains of 1152 to 1152 flops (4608 scan flops) shift a 1186-bit pattern at 100 MHz
    PASS scan rf_top: 27 chains of 418 to 1152 flops (29212 scan flops) shift a 1186-bit pattern at 100 MHz
    PASS reset rf_top RTL: no control output unknown after reset, RF_STATUS read known
    PASS reset rf_top netlist (rf_partition): no control output unknown after reset, RF_STATUS read known
    PASS reset rf_top netlist (rf_top, rf_partition): no control output unknown after reset, RF_STATUS read known
    PASS flat rf_top flat: setup at SS and hold at FF met in func, shift
    PASS clock insertion 517.3 ps, skew 70.2 ps through the hierarchy; each level within its share
    PASS usage SLVT 1.5% of the block's cells, partition start 54.41%, 4 channels of at most 10 um

=================== ========== ========== ===================
Flat session        Worst (ps) TNS (ps)   Register to register
=================== ========== ========== ===================
func, SS, setup     +9.2       0          +9.2
func, FF, hold      +5.6       0          +5.6
shift, SS, setup    +1,025.4   0          +1,025.4
shift, FF, hold     +7.4       0          +7.4
=================== ========== ========== ===================

Clock: the partition 257.0 to 295.1 ps, skew 38.1 ps (shares 300 and 50);
the top's partition clock pins 211.9 to 222.2 ps (share 250, spread 10.3
ps); through the hierarchy 517.3 ps and 70.2 ps (limits 595 and 100).
Usage: the top 14,101 cells (733 SLVT), the block 169,747 with 2,599 SLVT
(1.5%); channels 8.80 and 9.23 um.

Every project check passes on this run, and the flat row of
``signoff/pending`` is removed.
