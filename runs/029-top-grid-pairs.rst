.. ===========================================================================
.. 029-top-grid-pairs.rst   rf_top with paired M8 straps and split M9 bars
.. ===========================================================================

=====================================================
Run 029: Paired M8 Straps over the Partitions' Middle
=====================================================

1 Diagnosis
===========

Run 027's static drop was 3.233% on VDD and 3.106% on VSS against 2.5%, and
its worst points were the six partition instances themselves, at the
middles of the partitions; the worst standard cell of the band read 1.34%
(run 026). The drop analysis of ``signoff`` (OpenROAD's ``analyze_power_grid``,
log ``ir/VDD.log``) turns each pin shape of an instance into a terminal node at
the shape's centre and joins the instance's current source to those nodes.
The partition's supply pins are 16 M5 straps a net, 0.12 um wide and as tall
as the partition (155.52 um), so each partition's 36 mA (25.2 mW) enters the
grid at the middle of each strap, 77.76 um up, and M5 at 0.463 ohm a square
is 3.86 ohm/um there. The M8 straps that the grid's via stacks join to those
pins stood one of each net every 10.8 um, so the middles lay 1.7 to 3.7 um
from a stack of their net. The figures fit: for the north row, VDD 3.7 um
from a stack and 7.1 um from the next gives 9.4 ohm and about 21 mV at
2.25 mA a strap, against 22.6 mV read; VSS 1.7 um from a stack gives about
12 mV against 15.1 mV.

2 Experiment
============

The grid was drawn again with ``pdngen`` on run 027's final database (the
signal wires left as they were, the supply wires and pins removed first),
and the sign-off's own drop scripts (``ir/VDD.tcl``, ``ir/VSS.tcl``, with
the feed points moved onto the bars where the bars moved) were run on it.
The same grid as run 027's gave its figures again, 3.23% and 3.11%.

========= ================================================ ======= =======
Variant   M8 and M9                                        VDD %   VSS %
========= ================================================ ======= =======
base      M8 1.6 um, one strap a net every 10.8 um; M9     3.23    3.11
          1.6 um a column (run 027)
A         M8 pairs of 1.6 um, 1.0 um apart, every 9.276    2.32    2.22
          um, centred on both rows' middle lines
B         M8 pairs of 0.96 um, 0.5 um apart, every 9.276   2.34    2.32
          um, centred likewise
C         A, with M9 2.0 um a column                       2.25    2.14
H         A, with two M9 bars of 2.0 um a column, 5.0 um   1.95    1.87
          apart
I         B, with two M9 bars of 2.0 um a column           1.91    1.86
========= ================================================ ======= =======

The pitch of 9.276 um divides the 185.52 um between the two rows' middle
lines 20 times, so one pair sits on both. The spacings are the technology
LEF's for parallel straps of those widths (1.0 um from 1.0 um wide, 0.5 um
below). ``pdngen`` drew no second M9 bar 1.1 um from the first, and drew it
3.0 um away. The bump's pad, taken as 16 um across, lands on both bars, so
the feed points stand on both (``flow/rf_top/bumps.tcl``).

Run 029 takes variant H. Variant I blocks less of the east edge, where the
pins keep clear of the M8 straps (section 3), and reads the same.

3 Run
=====

Run 029 is run 028's flow with the grid of variant H (``flow/rf_top/plan.tcl``,
``pdn.tcl``) and with M2 to M5 obstructed in the strip between the die's
west edge and the west partitions above and below the band, which the
global router's region adjustment of run 028 did not reach
(``grt_layers.tcl``). It ran from the floorplan at 7 threads.

The pairs block more of the east edge's heights than single straps did, so
the east pins spread over 138.0 um instead of 124.0 um. Global routing
ended without overflow after 21 extra rounds (run 027: 21), in 11 min 45 s,
and the repair after it left WNS +0.30 ps at SS.

Detailed routing converged in five passes (6,534, 1,303, 1,049, 38 and 6
violations, then 0) with no antenna violation. The final stage's
threshold-voltage swap took setup TNS from -947.6 ps to -387.4 ps (79 cells
to SLVT), and left WNS at -67.10 ps, hold at -2.17 ps and 28 slew
violations, by the flow's own extraction.

4 Checks
========

``signoff run --only slack,electrical,ir,clocks,drc,lvs`` ran on the final
database. Its ``ir`` check read 0.80% and 0.77%, but ``power`` was not in
that run, and without the partition's own sign-off report under ``build/``
the partitions counted with no power at all (8.5 mW in total): that figure
stands for the band's cells alone and is not the block's. ``--only power,ir``
then ran with the partition's report in place (25.23 mW a partition,
159.86 mW in total).

=================================== =============== ===============
Figure                              Run 027         Run 029
=================================== =============== ===============
Static drop VDD, VSS (%)            3.233, 3.106    1.89, 1.87
DRC (judged rules, 168 of 840       not run         0
windows)
LVS (traced)                        pass (run 027,  pass
                                    later)
Setup at SS, partition views (ps)   -31.9, 8        -64.3, 15
and endpoints
Hold at SS (ps)                     +3.4 (FF)       -4.8 (scan_in[25])
Pins over the slew limit at SS, FF  59, 10          12, 16
Worst slew at SS (ps)               577             381
Unbuffered inputs                   scan_in[26]     scan_in[25], [26]
Clocks (tree, port skew, slew)      pass            pass
=================================== =============== ===============

The drop meets its limit, and the deck finds nothing in the new grid. The
slew misses fall from 59 to 12 at SS, since no port net now runs on M2 to
M5 outside the band; the worst are band nets (``_16022_/A``, 381 ps).
Setup misses by 64.3 ps on ``res_index[1]`` into partition 5: the port's
buffer at the band's east end drives 49 fF to an AND gate that global
placement left far to the west (247 ps of slew at its input, 80.6 ps of
wire), and the path comes back east to the partition. The 16 pins over
the limit at FF are scan enables of the frame's copy registers (337 ps).
Run 031 repairs these on the routed database.

The rest of the sign-off's checks (all but ``drc``, ``lvs`` and ``record``,
run on the same final database, kept aside before run 031 rewrote it) then
ended with 24 passed and ``slack`` and ``electrical`` open under their
pending rows: bench (6 reads and 3 writes a cycle), coverage, mutants,
gatesim, equivalence, rtl, structure, crossings, placement, grid, routing,
power (159.86 mW), ir, parasitics, clocks, sdc, constrained, exceptions,
levels and goals passed; ``antenna`` is not applicable (the kit has no antenna rules).
