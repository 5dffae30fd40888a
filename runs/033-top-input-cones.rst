.. ===========================================================================
.. 033-top-input-cones.rst   rf_top with input cones and a clock input buffer
.. ===========================================================================

=====================================================
Run 033: Input Cones at the East Edge, Clock Input
=====================================================

1 Diagnosis
===========

Run 032 missed setup by 126.6 ps at SS on 22 endpoints, all bus-0 index
bits into the partitions. Result bus 0 carries the debug write, so each of
its index bits passes an AND2 and an AO21 between the port's buffer and the
partitions. ``port_buffers.tcl`` moved the buffer and the cells that drive a
partition pin to the band's east end, but not these two, and global
placement had left them beside the debug registers at the band's west end
(x = 45 um for ``res_index[1]``, whose pin is at x = 230 um). The path ran
172 um west on 43 fF from the buffer, 193 ps in the AND2, and back east to
partition 5.

The clock port's net ran 197 um from the pin to the clock root buffer at
the band's centre, 37.4 fF on the port's BUFx2, and had 308 ps of slew at
the port and 357 ps at the root's input against 320 ps. The scan enable of
the frame's copy registers read 308 ps at SS and 337 ps at FF after the
final stage's repair, which aimed 10% under the limit.

2 Changes
=========

- ``port_buffers.tcl`` moves, with each east input's buffer, every cell of
  the buffer's fanout cone up to three cells deep that lies on a path to a
  partition pin. On run 032's placement this adds the AND2 and AO21 of the
  eight bus-0 index bits (420 cells moved in all, 404 before).
- ``cts_prepare.tcl`` puts a BUFx12 (``clock_input_buffer``) in the band's
  north row under the clk pin, ahead of the root buffer, and
  ``grt_layers.tcl`` gives the clock port's net three times the minimum
  spacing on M6 and M7 alone. Run 030 had given that rule to every north
  and south port net on M2 to M7, and its detailed route crawled.
- Repair aims 20% under the slew limit (``SLEW_MARGIN``), and the final
  stage's ECO repairs slew 20% under it and setup by sizing alone.

Run 033b ran the same flow without the clock input buffer and the spacing
rule, in a second checkout. Both ran from synthesis at 7 threads.

3 Results
=========

Global routing ended with no overflow in both, and the repair after it left
+0.08 ps (033) and +0.45 ps (033b) by the flow's estimate. Detailed routing
converged in seven passes in 64 min (6,441, 1,284, 953, 31, 1, 1, 0).

The port's net now carries 17.4 fF, with 140 ps of slew at the port, and
the clock reaches the partitions' pins 62 ps earlier than in run 032 (186
against 248 ps at SS for partition 3); the register tree, padded to the
pins' arrival plus the partition's own latency, follows, so the window of
the result inputs stays as it was.

The final stage's threshold-voltage swap took setup from -46.01 ps to
+0.20 ps (163 cells to SLVT) by the flow's extraction. The ECO then buffered
``test_mode``, which scan insertion had left without a buffer, repaired 98
nets for slew with 62 buffers and resized 6 cells, and routed 142 nets again
(911, 78, 70, 2, 2, 0 violations). Its repair had no parasitics for the
nets it made (``EST-0027``), and hung BUFx2 cells on nets of 22 fF: the
extracted result missed setup by 72.64 ps (flow) on ``res_data[58]`` into
partition 3, where ``wire4392`` (BUFx2) drives 22.2 fF at 99 ps of slew and
the wire after it takes 47 ps, and left its buffers' nets to partition pins
at up to 216 ps against the partition Liberty's 80 ps.

=================================== =============== =============== ===============
Figure                              Run 032         Run 033         Run 033b
=================================== =============== =============== ===============
Top cells after synthesis           9,230           9,230           9,021
Setup at SS after the swap, flow    -67.10          +0.20           -31.35
(ps)
Setup at SS after the ECO, flow     -129.30         -72.64          -64.89
(ps)
Slew violations after the ECO, flow 3               10              13
=================================== =============== =============== ===============

The two checkouts synthesised the same RTL and settings to 9,230 and 9,021
cells. Their inputs differ only in the source paths that Yosys records in
its attributes and names, so the top's netlist depends on the checkout's
path, and a rebuild in another folder does not repeat a run's cell count
exactly. How the paths reach the mapping was not traced.

4 Sign-off
==========

``signoff run signoff/rf_top.toml --record`` ran whole on run 033's final
database (DRC 2,388 s, with the next run's routing beside it) and ended
with SIGNOFF OPEN: 27 checks passed, and ``slack`` and ``electrical`` stayed
open.

=================================== =============== ===============
Figure                              Run 032         Run 033
=================================== =============== ===============
Setup at SS, partition views (ps),  -126.6, 22,     -72.1, 17,
endpoints, TNS (ps)                 -1,023.0        -612.5
Setup at TT, FF (ps)                +24.4, +106.2   +102.1, +160.5
Hold at SS, FF (ps)                 +26.5, +8.4     +22.6, +3.4
Pins over the slew limit at SS, FF  3, 17           10, 7
Clock slew at the root's input (ps) 357             28 (140 at the
                                                    port)
Static drop VDD, VSS (%)            1.893, 1.866    1.893, 1.866
DRC (judged rules), LVS             0, pass         0, pass
Power on the workload (mW)          159.87          159.93
=================================== =============== ===============

Every pin over the limit is now a partition's result input (80 ps in the
partition's Liberty) on a net that the ECO buffered, worst
``u_partition_1/res_index[5]`` at 216 ps at SS, and one band pin at 334 ps.
The bus-0 index paths meet timing, and the worst setup paths are result
data bits through the ECO's buffers.

Of the project's checks on run 033's final netlists, scan (27 chains,
29,212 flops) and the four-state reset passed, and flat timing failed at
-97.1 ps at SS in func (TNS -1,563.4 ps, register to register -6.8 ps;
hold +5.6 ps at FF, shift +1,026.1 and +7.1 ps). The clock and usage checks
were stopped before they ran, when run 034's database took the place of run
033's. Run 034 gives the ECO's repair
parasitics for the nets that it changes, and swaps threshold voltage again
after it.
