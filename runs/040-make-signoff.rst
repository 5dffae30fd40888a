.. ===========================================================================
.. 040-make-signoff.rst   make signoff from an empty build folder, again
.. ===========================================================================

=====================================================
Run 040: make signoff from an Empty Build Folder
=====================================================

1 Run
=====

``make signoff`` in a fresh clone of commit bdb3d9a (the flow of run 039
with the pending rows of e23a516), with an empty build folder: both levels
from synthesis to GDS (partition 10 threads, top 7), ``signoff`` on each
level, then ``make check-all``. It took 3 hours 27 minutes (21:01 to
00:28), with run 041 beside it from 21:39. Every figure of the flow that runs 039 and 040
both logged came out the same, down to the top's final ECO, so the build
repeats itself at the fixed thread counts.

2 Partition
===========

Synthesis 24,189 cells (the sign-off command's count 24,181); global
routing without overflow, whose repair put 323 buffers in 187 nets and
104 hold buffers; detailed routing without violations. The final stage
read setup -7.00 ps, hold +5.61 ps and no slew violation, and its swap of
69 cells to SLVT took setup to +16.12 ps with nothing left to repair.

``signoff run signoff/rf_partition.toml``::

    SIGNOFF PASS rf_partition: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

with setup +17.2 ps, hold +5.6 ps, cell area 4,280 um2, wire 287,410 um,
power 25.342 mW, and DRC on 36 of the die's 112 windows. The mutant check
notes two survivors (94, ``clear_row[3]`` inverted, and 105,
``debug_parity_error`` stuck at 0), within its limit.

3 Top
=====

The final ECO repeated run 039's (setup -47.11 ps and 23 slew violations
before, +5.05 ps and one slew violation after the second swap).

``signoff run signoff/rf_top.toml``::

    SIGNOFF OPEN rf_top (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail slew/func/SS: 1 pins over; worst u_partition_0/res_index[1] 0.08693 ns (at most 0.08)

The one pin of run 039 stays over the limit at every corner (82.7 ps at
FF). Levels passed with the partition's SIGNOFF PASS. Setup +4.3 ps, hold
+6.8 ps, cell area 1,981.6 um2, wire 391,970 um, power 160.68 mW, DRC on
168 of 840 windows (1,596 s).

4 Checks
========

=================== ====== ==================================================
Check               Result Figures
=================== ====== ==================================================
scan rf_partition   PASS   4 chains of 1,152 flops
scan rf_top         PASS   27 chains of 418 to 1,152 flops, 29,212 flops
reset (3 runs)      PASS   RTL, partition netlist, both netlists
flat                FAIL   func setup -52.0 ps at SS (TNS -1,887.3 ps), hold
                           +5.6 ps at FF; register to register -6.5 ps
clock               FAIL   partition 327.5 ps, skew 74.2 ps (shares 300 and
                           50); top pins 226.2 to 236.3 ps; through the
                           hierarchy 563.8 ps and 84.3 ps (595 and 100)
usage               PASS   SLVT 1.7% of 170,223 cells; partition start
                           54.41%; channels 8.80 and 9.23 um
=================== ====== ==================================================

The partition's tree, measured on the extracted final database, spans
253.3 to 327.5 ps; the tree step's own estimate was 245.2 to 314.0 ps. Its
late sinks are gated registers behind whole BUFx4 pads, and its early ones
the macro clock pins, 20 ps ahead of the registers' mean by design. Run
041 sets the branches by clock-gate size and pad cell.

5 Flat timing
=============

The worst flat path started at the ``res_valid[1]`` input port, whose
budget counted from ``u_partition_2/s3_value[75]/CLK`` at 567.4 ps: read
flat, the SDC's reference is the register nearest the mean of every
register, partitions included (533.9 ps), while the top's sign-off, where
each partition is a block, takes the mean of the top's own registers
(496.1 ps). The check now takes the top's registers, as the sign-off does.
On this run's databases it then reads setup -11.9 ps (TNS -135.9 ps) and
hold -11.5 ps at FF in both modes; the worst hold path runs from the
``res_index[21]`` input through two top buffers to
``u_partition_5/rr_index[21]``, whose clock arrives 78 ps after the
reference register at FF. Why the top's sign-off on the partition's views
passes that hold check (+6.8 ps) is not yet known.

The register-to-register miss (-6.5 ps) is the core reset: from
``u_core_reset.release_stage[1]`` through the top's reset buffers and a
hold buffer at the partition's input (85.7 ps) to
``u_partition_0/banks[3].bank.stall_flag``. The partition's views pass
this path.
