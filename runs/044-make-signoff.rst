.. ===========================================================================
.. 044-make-signoff.rst   make signoff from an empty build folder, 9b3df6e
.. ===========================================================================

==============================================
Run 044: make signoff from an Empty Build
==============================================

1 Run
=====

``make signoff`` in a fresh clone of commit 9b3df6e with an empty build
folder, started at 04:14 and ended at 07:50 (UTC, 3 hours 36 minutes), partition 10 threads, top
7, with run 043 and a CI run beside it for its first hour. It built both
levels from their sources to GDS, ran ``signoff run --record`` on each
and then ``make check-all``. It is the first run of the flow with the
partition tree and views of record 043 from an empty build folder.

The partition came out bit for bit as in run 043 (the same netlist, SPEF
and views: ``sha1sum`` of ``6_final.v``, ``rf_partition_fast.lib`` and
the latency files), so record 043 gives its tree, route and ECO.

2 Top
=====

The tree step: partition clock pins 245.1 to 248.2 ps after four sizing
rounds, the top's register tree padded five times to its target of 480.9
ps (the partitions' register mean less the 30-ps lead); setup +4.00 ps and
hold +8.96 ps with 364 hold buffers. Global routing without overflow
(20 extra rounds); its repair found 7 setup and 7 hold endpoints. Detailed
routing ended with 0 violations (44 minutes). The final ECO read setup
-40.37 ps and 3 slew violations; the swap (43 cells to SLVT) took setup to
+0.82 ps, the pin rule buffered five partition inputs (the worst at 93.9
ps, ``u_partition_0/res_data[5]``), 30 nets were routed again without
violations, and the second swap read setup +5.12 ps, hold +3.80 ps and no
slew violation.

3 Sign-off
==========

::

    SIGNOFF PASS rf_partition: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

============================ ========================== ==========================
Figure                       rf_partition               rf_top
============================ ========================== ==========================
setup, func SS               +13.0 ps                   +5.6 ps (res_data[70] into
                                                        u_partition_3)
hold, func FF                +5.6 ps                    +3.8 ps (res_index[21] into
                                                        u_partition_5)
setup, shift SS              +5,448 ps                  +1,028 ps
slew                         no pin over                no pin over (0.3165 ns at
                                                        SS, 0.32 allowed)
static drop VDD, VSS         0.235%, 0.210%             1.899%, 1.872%
DRC                          0 (36 of 112 windows)      0 (168 of 840 windows)
LVS                          clean                      clean
power (workload, TT)         25.3 mW                    160.3 mW
cell area                    4,270.5 um2                1,993.3 um2
coverage, lines and branches 99.6%, 99.1%               98.0%, 97.4%
mutants, all and control     100%, 90%                  100%, 100%
============================ ========================== ==========================

4 Project checks
================

``make check-all`` after the two sign-off runs (the target's exit status
was 2, from check-flat alone)::

    PASS scan rf_partition: 4 chains of 1152 to 1152 flops (4608 scan flops) shift a 1186-bit pattern at 100 MHz
    PASS scan rf_top: 27 chains of 418 to 1152 flops (29212 scan flops) shift a 1186-bit pattern at 100 MHz
    PASS reset rf_top RTL: no control output unknown after reset, RF_STATUS read known
    PASS reset rf_top netlist (rf_partition): no control output unknown after reset, RF_STATUS read known
    PASS reset rf_top netlist (rf_top, rf_partition): no control output unknown after reset, RF_STATUS read known
    FAIL flat rf_top flat: func_ss setup -4.4 ps
    PASS clock insertion 503.0 ps, skew 69.7 ps through the hierarchy; each level within its share
    PASS usage SLVT 1.5% of the block's cells, partition start 54.41%, 4 channels of at most 10 um

=================== ========== ========== ===================
Flat session        Worst (ps) TNS (ps)   Register to register
=================== ========== ========== ===================
func, SS, setup     -4.4       -4.4       -4.4
func, FF, hold      +5.6       0          +5.6
shift, SS, setup    +1,028.0   0          +1,028.0
shift, FF, hold     +6.6       0          +7.3
=================== ========== ========== ===================

Clock (check-clock): the partition 257.0 to 295.1 ps with its macro clock
pins, skew 38.1 ps (shares 300 and 50); the top's partition clock pins
197.6 to 207.9 ps (share 250, spread 10.3 ps against 40); through the
hierarchy 503.0 ps and 69.7 ps (limits 595 and 100). Usage: the partition
25,941 cells (311 SLVT), the top 14,102 (679 SLVT), the block 169,748
cells with 2,545 SLVT (1.5%); utilization 60.43% and 83.65%; channels
8.80 and 9.23 um. Cells after synthesis: partition 24,181, top 9,230; on
the placed databases, the partition 23,941 and the top 13,341 (its six
partitions among them) without tap cells, 156,981 over the block.

5 Findings
==========

Flat setup misses by 4.4 ps on one path, from the top's reset
synchroniser ``u_core_reset.release_stage[1]`` through
``u_partition_0/rst_n`` to ``u_partition_0/banks[3].bank.stall_flag``,
where the top meets it on the views. The first cell inside the partition
on that input is a hold buffer (HB4xp67), whose delay follows the edge at
the pin: read alone at SS as the views are written, 77.9 ps behind a sharp
edge, 86.7 ps behind 40 ps and 99.8 ps behind 80 ps, where flat timing
gives 83.5 ps. The views take each setup check with a sharp edge at the
data pin, which leaves it optimistic by the slope of the first cells
inside. The views' output arcs are tables of load alone, taken with a
sharp edge at the clock pin, so that partition outputs launch earlier in
the views than behind the top's clock edge (about 10 ps at FF behind a
54-ps edge, by the latency that record 043 read). That optimism, for
setup at the top's registers, was found by reasoning and not measured on
an output path; flat timing, which reads the real edge, misses on no
path but the one above (its TNS equals its worst slack).

Flat hold now meets (+5.6 ps at FF, run 042: -1.9 ps), with the hold
checks of the views taken behind the 80-ps clock edge (record 043).
