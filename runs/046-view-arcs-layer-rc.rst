.. ===========================================================================
.. 046-view-arcs-layer-rc.rst   output arcs of the views, top's layer values
.. ===========================================================================

=====================================================
Run 046: View Output Arcs and the Top's Layer Values
=====================================================

1 Run
=====

Commit 4ff3667 in a checkout of its own, with a copy of run 044's
partition build (the partition's stages kept by the stage script, which
ran its final GDS merge again): ``make partition-views`` wrote the three
views with the new output arcs, then ``make top-final`` built the top from
its synthesis (7 threads), since the top's configuration changed. The
measurements of sections 2 and 3 were taken on run 045's databases before
the run, with the scripts of this commit.

2 Output arcs of the views
==========================

The views took each clock-to-output arc behind a sharp edge at the
partition's clock pin, and from the latest path to the output. The top's
tree delivers 10 to 61 ps at the pin, and a slower edge delays every
register's clock, so the partitions' outputs launched early in the views
for setup. For hold the top reads the same table, where the earliest path
counts: in the fast view ``overflow[3]`` took 226.4 ps, where its earliest
path takes 218.4 ps without derates.

``write_views.tcl`` now writes, without derates (the top derates the arcs
itself), a model with a sharp clock edge and one with the clock pin at 80
ps, the edge that the view admits, and makes each arc table a table over
the clock pin's edge and the output load. In the fast view each output's
delays are moved down by the difference between its latest and earliest
arrival, rise and fall apart::

    [INFO FLW-0913] write_views: 556 clock-to-output tables made tables over the clock edge, up to 19.9 ps later at 80 ps
    [INFO FLW-0913] write_views: 556 clock-to-output tables made tables over the clock edge, up to 12.3 ps later at 80 ps
    [INFO FLW-0917] write_views: delays taken from the earliest paths, up to 17.9 ps below the latest

(slow, then fast). The table gives the worst slack of the paths that the
partitions launch into the top (through any partition output), on run
045's routed top with its SPEF, in OpenROAD with the views and in flat
timing (``sta`` with both netlists and SPEFs, as ``make check-flat``).

==================================== ========== ========= ========
Worst slack on partition outputs     Old views  New views Flat
==================================== ========== ========= ========
Setup at SS (``req_stall``)          +73.4 ps   +57.1 ps  +62.5 ps
Setup at SS (``opr_data[14]``)       +72.8 ps   +58.2 ps  +70.4 ps
Hold at FF (``overflow_flags[7]``)   +74.4 ps   +68.7 ps  +63.2 ps
==================================== ========== ========= ========

Setup on these paths was 10.9 ps optimistic in the views and is now 5.4 ps
pessimistic. Hold was 11.2 ps optimistic and is still 5.5 ps optimistic
on the worst path: the view's arc to ``overflow[3]`` is 213.1 ps at the
top, where flat timing takes 205.9 ps from the partition's clock pin to
its output. The remainder was not traced to its cause in this run and is
listed as a weakness in the README; these paths hold 63 ps or more in
flat timing. The slow view keeps the latest
paths, so the top's hold at SS reads them too, and the fast view's setup
at FF reads the earliest paths; both are far from binding.

3 Estimate before detailed routing
==================================

Run 045's repair at global routing ended at +0.4 ps, and extraction of the
routed database read -65.8 ps (TNS -258.1 ps), which the final swap
recovered with 91 cells to SLVT. The 20 worst endpoints after extraction
were compared path by path with the global-route estimate of the same
database (``estimate_parasitics -global_routing`` on ``5_1_grt.odb``):

* the four worst were the core reset into partitions 0, 1, 3 and 4, each
  67 ps worse extracted than estimated; the other 16, result buses into
  partitions 0 and 3, were 4 to 24 ps worse;
* net by net, the routed layers and lengths follow the global routes (the
  reset's M6 run: 63.6 um routed, 72.4 um of guides), so the routing is
  not the cause;
* the long nets extract 30 to 45% more capacitance than estimated, most
  of it coupling to the neighbouring bus wires (``_03973_``: 13.6 of 18.0
  fF), and their vias add a third to their resistance.

A least-squares fit of the extraction over the 2,854 signal nets longer
than 40 um (``make top-fit-rc``) gave these values per um:

===== ================= ================ ================= ================
Layer Platform R (ohm)  Fitted R (ohm)   Platform C (fF)   Fitted C (fF)
===== ================= ================ ================= ================
M2    46.2              29.7             0.185             0.193
M3    36.3              31.3             0.154             0.137
M4    20.3              18.0             0.189             0.228
M5    19.3              19.0             0.172             0.191
M6    11.9              11.9             0.176             0.222
M7    12.5              12.5             0.147             0.111
===== ================= ================ ================= ================

``flow/rf_top/set_rc.tcl`` now sets them, with the fitted via resistance
(17.5 to 8.6 ohm). With them, the same global-route database estimates
-46.6 ps (TNS -188.9 ps) on the reset path, 19 ps from the extraction, and
the result-bus paths within -12 to +7 ps of it. One long net in ten still
extracts 16% more capacitance than the fit gives, so repair before detailed
routing keeps 15 ps of setup margin (``SETUP_SLACK_MARGIN``).

============================ ============== ================= ===========
Worst endpoints              Estimate, old  Estimate, fitted  Extracted
============================ ============== ================= ===========
``u_partition_0/rst_n``      +1.1 ps        -46.6 ps          -65.8 ps
``u_partition_3/res_index``  +11.8 ps       -0.3 ps           -12.2 ps
``u_partition_3/res_data``   +5.0 ps        -3.2 ps           -11.2 ps
============================ ============== ================= ===========

4 Top of run 046
================

The tree step placed the partition pins at 280.5 to 285.5 ps at SS
(estimated with the fitted M5 values; run 045: 248.5 to 250.4 ps). Global
routing's repair started at -9.6 ps against its 15-ps margin and ended at
+15.8 ps with 33 cells resized and 16 hold buffers.
Detailed routing ended with 0 violations (46 minutes).

The final ECO's extraction read setup -30.06 ps (one endpoint), hold
+1.22 ps and 120 slew violations, against run 045's -65.77 ps (TNS -258.1
ps), +7.38 ps and 2. The swap took 6 cells to SLVT (run 045: 91) and left
-19.23 ps. The remaining misses are not the estimate's gap but two nets
that extraction of run 046 shows (``ana`` session on ``6_1_fill.odb``):

* ``opr_data[20]``: the output buffer ``output779`` (BUFx6f) drives 79.4
  fF to its east-edge pin, with 346.7 ps of wire delay and a 1,036-ps edge
  at the pin, so the path from ``u_partition_0`` misses by 30.06 ps;
* the scan-enable net driven by ``_16005_`` reaches the SE pins of the
  APB registers and synchronizers at 350 to 391 ps, over the 320-ps limit
  (97 of the violations).

The port buffer ``output779`` stands beside ``u_partition_0`` at x = 25.3
um, 205 um west of its pin at (230.5, 231.4) um, and 405 of the 573
``opr_`` port buffers stand west of x = 150 um; run 045 placed them the
same way (``output779`` at x = 25.2 um) and met timing there. The output
buffers of the east edge are placed by wire length, unlike its input
buffers (specification 12.2), so their long wires to the pins are left to
repair. Why this net and the scan-enable net came out worse in run 046 was
not traced. The repair with rerouting was still running when this record
was written, and its result is not recorded. Run 046 was
not signed off, and neither were the project checks run on it.
