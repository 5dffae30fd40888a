.. ===========================================================================
.. 031-top-eco.rst   runs 031 and 032: repair by ECO on run 029's routed top
.. ===========================================================================

=====================================================
Runs 031 and 032: ECO on the Routed Top
=====================================================

1 Runs
======

Run 029 ended routing with setup -64.3 ps at SS on the partition views, hold
-4.8 ps, 12 slew misses at SS and 16 at FF, and two inputs that met scan
flops with no buffer (record 029). The final stage's threshold-voltage swap
needs no new wiring and could not mend these, so the final stage now goes
on, in the same session and on the same extracted parasitics, with
``flow/rf_top/eco_route.tcl``:

- ``remove_fillers`` and ``global_route -start_incremental``;
- in run 032 only: a ``BUFx6f`` between each input port and its loads where
  a load is neither a buffer nor a hold buffer, placed at the first load;
- ``repair_design -slew_margin 10``, ``repair_timing -setup -setup_margin 5``,
  and ``repair_timing -hold -hold_margin 5`` where hold misses;
- ``detailed_placement``, then the removal of the wires of every net whose
  pins, or their cells' masters, places or orientations, changed;
- ``global_route -end_incremental`` and ``detailed_route`` of those nets
  with the other wires in place; the stage fails on any violation left;
- ``filler_placement`` and ``global_connect``.

Both runs took run 029's routed database (``5_route.odb``) through the
final stage again at 7 threads, run 031 with the ECO above without the port
buffers, run 032 with them; the route stage and all before it were kept.

2 Run 031
=========

The swap left what it left in run 029 (setup -67.10 ps, hold -2.17 ps and
28 slew violations by the flow's extraction). The repair found 31 slew
violations and put 42 buffers in 31 nets, found 19 setup endpoints and
resized 12 cells (the resizer's own estimate, with the extracted parasitics
on the untouched nets: WNS +5.75 ps), and put 7 hold buffers. Legalisation
and the changes left 105 nets to route again. Detailed routing, which
starts from the routed database and works over the whole die, took 37 min
54 s for its first pass (918 violations) and converged in three more (75,
62, 0). The stage then stopped at ``filler_placement``, which read the fill
cells from the flow's environment, where the final stage no longer has
them, and wrote no result. The ECO now takes the filler masters from the
routed database before it removes them.

3 Run 032
=========

Run 032 added the port buffers (``scan_in[25]``, ``scan_in[26]`` and
``test_mode``); the repair then did as in run 031 (42 buffers in 31 nets
for slew, 12 cells resized for setup, 7 hold buffers), and 111 nets were
routed again. Detailed routing took six passes (987, 85, 67, 1, 1, 0
violations), 37 min for the first, and the stage wrote its results. The
flow's own extraction of the result (``6_finish.rpt``) against run 029's:

=================================== =============== ===============
Figure                              Run 029         Run 032
=================================== =============== ===============
Setup WNS at SS (ps), TNS           -67.10, -387.4  -129.30,
                                                    -1,083.4
Hold at FF (ps)                     -2.17           +5.76
Slew violations                     28              3
Unbuffered inputs                   2               0
=================================== =============== ===============

The repair mended slew, hold and the unbuffered inputs, and made setup
worse. On the worst path (``res_index[1]`` into partition 5, as in run 029)
it took the AND gate that global placement had left far west to a size
larger and swapped its inputs, and the wire from the port's buffer to it,
routed again, now takes 119.4 ps instead of 80.6 ps, at 357 ps of slew.
The repair had timed the nets that it touched on wire-load estimates
(``EST-0027``: no estimated parasitics), and its own figure after the
setup repair was +5.75 ps. Two changes follow: estimate the touched nets
from the incremental global route before the timing repair, and, in the
flow itself, move the first gate after each east input's buffer beside it
(``port_buffers.tcl`` moves only the cells that drive a partition pin).
Neither has run.

4 Sign-off of Run 032
=====================

``signoff run signoff/rf_top.toml --record`` ran whole on run 032's final
database (about 26 min; DRC 1,458 s) and ended with SIGNOFF OPEN: 27 checks
passed, ``slack`` and ``electrical`` stayed open under their pending rows,
and ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and ``record`` (figures
written, not compared) were not applicable.

=================================== =============== ===============
Figure                              Run 029         Run 032
=================================== =============== ===============
Setup at SS, partition views (ps),  -64.3, 15,      -126.6, 22,
endpoints, TNS (ps)                 -343.5          -1,023.0
Setup at TT, FF (ps)                +86.9, +170.3   +24.4, +106.2
Hold at SS, FF (ps)                 -4.8, +2.9      +26.5, +8.4
Pins over the slew limit at SS, FF  12, 16          3, 17
Unbuffered inputs                   2               0
Static drop VDD, VSS (%)            1.89, 1.87      1.893, 1.866
DRC (judged rules), LVS             0, pass         0, pass
Power on the workload (mW)          159.86          159.87
Mutants caught (all, control)       --              29 of 30, 20
                                                    of 20
=================================== =============== ===============

The slew misses left are the input of the worst path's AND gate (365 ps),
the clock root's input (357 ps, 197 um of wire from the clk pin on the
port's BUFx2) and, at FF, the scan enables of the frame's copy registers
(337 ps). One drawn mutant of the top survived; ``doc/verification.rst``
lists it.

The project's checks then ran on run 032's final netlists (``make
check-all``): scan (27 chains, 29,212 flops), four-state reset and usage
(SLVT 1.6% of the block's cells, channels 8.80 and 9.23 um with no cell)
pass. Flat timing fails at -154.9 ps at SS in func (TNS -1,653.6 ps; hold
+5.6 ps at FF, shift +1,025.0 and +8.4 ps), 28 ps worse than at the views.
The clock check fails on the shares alone: through the hierarchy the
insertion is 591.0 ps and the skew 84.9 ps, within 595 and 100 ps (run 027:
596.1 ps), while the partition clock pins arrive at 254.2 to 264.6 ps
against a share of 250 ps and the partition's own tree keeps 326.4 ps and
74.5 ps against 300 and 50.
