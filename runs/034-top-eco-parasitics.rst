.. ===========================================================================
.. 034-top-eco-parasitics.rst   rf_top final ECO with estimated nets
.. ===========================================================================

=====================================================
Run 034: Final ECO with Parasitics for Changed Nets
=====================================================

1 Diagnosis
===========

Run 033's threshold-voltage swap reached +0.20 ps by the flow's extraction,
and its ECO took that to -72.64 ps. The ECO read the extracted SPEF and
nothing else, so each net that its repair made or changed had no parasitics
(``EST-0027``) and was timed on its pins alone. The slew repair so chose
BUFx2 cells for nets of 22 fF, and after routing those nets took up to 47 ps
of wire and reached the partitions' result inputs at up to 216 ps.

2 Changes
=========

- Before the repair, ``eco_route.tcl`` extracts the routed database again
  (the swap deletes its own SPEF), estimates every net from placement and
  reads the SPEF over those estimates. The untouched nets so keep their
  extracted parasitics, and the resizer estimates each net that it changes.
  The figure read back after that (+0.20 ps) equalled the swap's, so the
  SPEF did replace the estimates.
- After the ECO's routing, ``final_eco.tcl`` writes the repaired database
  to a folder of its own and runs the swap again on its extraction.

Run 034 took run 033's routed database through the final stage again at 7
threads; the route stage and all before it were kept.

3 Results
=========

The repair found the same 98 slew violations and put 63 buffers in 95
nets, resized 9 cells for setup and put one hold buffer. Legalisation moved
more cells than in run 033, and 291 nets were routed again (2,309, 120, 68,
0 violations, 25 min for the first pass). The extracted result then stood at
-52.27 ps, and the second swap (49 cells to SLVT) took it to -33.90 ps, both
by the flow's extraction.

=================================== =============== ===============
Figure (flow's extraction)          Run 033         Run 034
=================================== =============== ===============
Setup at SS after the first swap    +0.20           +0.20
(ps)
Setup at SS after the ECO's route   -72.64          -52.27
(ps)
Setup at SS after the second swap   --              -33.90
(ps), TNS (ps)                                      -126.7
Slew violations at the end          10              10
=================================== =============== ===============

The worst path is now ``res_index[6]`` into partition 3, the far west
partition of the bottom row: the bus-0 index bit crosses 190 um of the band
from its east pin through the AND2, the AO21 and six buffers, all SLVT, in
339 ps. Moving those gates to the east end mended the east partitions and
lengthened this path, so a copy of the bus-0 select for each partition
column, or the select at the band's middle, is the next change. The slew
misses left are result inputs of partition 1 (up to 137 ps against 80) on
nets that the repair buffered, and three band pins up to 370 ps.

4 Sign-off
==========

``signoff run signoff/rf_top.toml --record`` ran whole on run 034's final
database (DRC 1,491 s) and ended with SIGNOFF OPEN: 27 checks passed, and
``slack`` and ``electrical`` stayed open.

=================================== =============== ===============
Figure                              Run 033         Run 034
=================================== =============== ===============
Setup at SS, partition views (ps),  -72.1, 17,      -33.4, 8,
endpoints, TNS (ps)                 -612.5          -122.4
Setup at TT, FF (ps)                +102.1, +160.5  +126.0, +162.4
Hold at SS, FF (ps)                 +22.6, +3.4     +24.8, +7.2
Pins over the slew limit at SS, FF  10, 7           10, 7
Worst slew at a partition input     216             137
(ps, limit 80)
Static drop VDD, VSS (%)            1.893, 1.866    1.893, 1.866
DRC (judged rules), LVS             0, pass         0, pass
Power on the workload (mW)          159.93          159.95
Top cells placed, cell area (um2)   13,969, 1,977.7 13,971, 1,983.5
=================================== =============== ===============

The eight endpoints that miss are bus-0 index and data bits into the west
partitions (3 and 0), as in section 3.

The project's checks then ran on run 034's final netlists (``make
check-all``). Scan (27 chains, 29,212 flops), the four-state reset and usage
(SLVT 1.8% of the block's cells, channels 8.80 and 9.23 um with no cell)
pass. Flat timing fails at -57.2 ps at SS in func (TNS -785.4 ps; hold
+5.6 ps at FF, shift +1,026.0 and +7.2 ps). The clock check fails on the
partition's own shares alone: through the hierarchy the insertion is 526.3
ps and the skew 83.7 ps (run 032: 591.0 ps), the partition clock pins arrive
at 190.7 to 199.9 ps, within the top's share of 250 ps, since the clock
input buffer, and the partition's tree keeps 326.4 ps and 74.5 ps against
300 and 50.
