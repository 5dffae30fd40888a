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
``test_mode``) and took 111 nets to route again; its first pass of
detailed routing left 987 violations. It was still routing when this
record was written.
