.. ===========================================================================
.. 043-partition-tree-stages.rst   partition clock tree within its share
.. ===========================================================================

=================================================
Run 043: Partition Clock Tree within its Share
=================================================

1 Run
=====

A second checkout whose flow files are those of commit 9b3df6e, in a build
folder that held run 040's synthesis, floorplan and placement of the
partition, kept by the content of their inputs: ``make partition-cts``
(twice, on the trials below), ``make partition-final`` and ``make
partition-views``, 10 threads, beside run 044. The top was not built in
this checkout, and ``signoff`` did not run here: run 044 builds the same
commit from an empty build folder and judges it. The run decided the
partition's clock tree and the hold margin of its views.

2 Cause
=======

Run 042's check-clock gave the partition 262.9 to 310.8 ps, over its
insertion share of 300 ps. A script of its own read run 042's routed
partition with its extracted parasitics at SS (late and early arrivals,
midway, as the check takes them). The latest sinks hang on leaf
``clkbuf_leaf_36_clock_root_regs`` at (36.8, 141.2) um, whose path from
the clock pin reads, arrival at each buffer's input::

    BUFx12 clock_root_buffer (10,2) 5 ps
    BUFx8  clkbuf_regs_0_clk (34,75) 60 ps
    BUFx8  clkbuf_0_clock_root_regs (34,75) 101 ps
    BUFx12 level 1 (44,49) 137 ps, BUFx12 level 3 (40,49) 173 ps
    BUFx8  level 4 (40,62) 209 ps
    BUFx8  leaf (36.8,141.2) 265 ps, registers 309.2 to 310.8 ps

Three causes were found:

* ``clkbuf_regs_0_clk``, the tree builder's driver of the register side,
  stands beside the register tree's own root and drives it alone: 40.7
  ps for no drive. Each clock gate drives a local root of its own, a BUFx8
  a few um from the gate, which drives the eight leaf buffers: 23.8 ps at
  ``banks[1].bank.buffer/entry[6]`` (gate 199.0 ps, local root 222.8 ps).
* The branches were set 6.0 ps from their target at worst, and the macro
  clock buffers were hung on the tree's nets after that; extracted, the
  gated branch means spread from 270.7 to 305.1 ps.
* The register tree's upper levels stand in the south half, where most of
  its registers are. Its leaves north of y = 100 um hang on about 80 um of
  wire from level-4 buffers at y = 63 um, and are its latest sinks.

A larger root buffer was tried on the same tree (estimate): BUFx16f
gained 2.0 ps, BUFx24 lost 1.3 ps, and an SLVT BUFx16f gained 6.3 ps. It
was left out: the gain is small, and SLVT is for repair alone.

3 Change
========

``flow/common/cts_repair.tcl``:

* every buffer that drives one other buffer alone, on the root net and at
  each clock gate's output, is taken out (FLW 938);
* after the macro clock buffers, the branches are stepped again from their
  places and the macro buffers sized again;
* the buffer above each leaf with a register more than 12 ps past the
  branch target is made one size larger (BUFx8, BUFx12, BUFx16f), a round
  at a time while the latest register gains (FLW 943, 948).

The tree step alone on run 040's placement (estimated parasitics, SS):

====================================== ================ ======= ============
Trial                                  Sinks (ps)       Skew    Hold buffers
====================================== ================ ======= ============
run 042's tree                         252.2 to 291.2   39.0    883
single-load buffers taken out          242.9 to 280.0   37.1    --
and branches again, latest sinks       242.9 to 268.7   25.8    841
====================================== ================ ======= ============

The log of the last trial::

    [INFO FLW-0938] 37 buffers that drove one buffer alone removed
    [INFO FLW-0941] branches: free 239.9 ps, gated 312.7 to 352.6 ps with ICGx1, 235.1 to 256.7 ps with the largest gate; target 256.7 ps
    [INFO FLW-0944] branches: the round with the least worst error (6.9 ps) kept
    [INFO FLW-0942] branches, round 1: means 250.4 to 273.7 ps, worst 17.0 ps from target, 5 stepped
    [INFO FLW-0944] branches: the round with the least worst error (7.0 ps) kept
    [INFO FLW-0943] latest register 280.0 ps, branch target 256.7 ps
    [INFO FLW-0948] latest sinks, round 1: 3 buffers above their leaves made larger, latest register 275.0 ps
    [INFO FLW-0948] latest sinks, round 2: 2 buffers above their leaves made larger, latest register 268.7 ps

The trial of the second row was not run to its repair, so its hold buffer
count was not read. Setup after the tree's repair was +0.91 ps (run 042's
tree: -1.72 ps).

4 Partition route and final database
====================================

Global routing without overflow; its repair found 144 setup and 88 hold
endpoints and inserted 87 hold buffers (clock slack +29.2 ps, estimate).
Detailed routing ended with 0 violations (37 minutes). The final ECO read
setup -34.40 ps before its swap and +13.04 ps after (79 cells to SLVT),
hold +5.61 ps, no slew violation; nothing was left to route again. Cell
area 4,270.5 um2 (run 041: 4,277.2).

The clock of the extracted final database, read by the same script as
``make check-clock`` (``flow/checks/clock_latency.tcl``)::

    CLOCK group {flop} 1368 257.4 269.0 292.0
    CLOCK group {clock gate} 36 162.0 171.6 183.4
    CLOCK group {gated flop} 3240 260.4 274.6 295.1
    CLOCK group {fakeregfile_64x64 rclk} 8 257.1 265.0 271.6
    CLOCK group {fakeregfile_64x64 wclk} 8 257.0 264.8 271.5

Insertion 295.1 ps and skew 38.1 ps, within the shares of 300 and 50 ps
(run 041's tree: 310.8 ps and 47.9 ps). The extraction again reads later
than the tree step's estimate, by 26.4 ps at the latest sink.

5 Views: hold at a slow clock edge
==================================

Run 042's flat hold miss (-1.9 ps at ``res_data[4]`` into
``u_partition_5/rr_data[4]``) was read again. Flat, the partitions' root
buffers see an edge of 10.5 to 53.9 ps at FF and 18.2 to 60.5 ps at SS
(``u_partition_5``: 53.9 ps). The partition alone at FF, read as the views
are written, gave that register a late clock arrival of 184.8 ps with a
sharp edge at its clock pin, and 189.7, 193.2, 194.8 and 195.5 ps behind
edges of 20, 40, 54 and 60 ps; flat timing gives 194.6 ps from the root
buffer's input. The sharp edge of the views thus left the capture clock
10 ps early, which the 5% derate margin did not cover.

``flow/common/write_views.tcl`` now makes each hold check larger by the
later clock behind an 80-ps edge, the max_transition of the view's inputs
(FLW 947)::

    [INFO FLW-0947] write_views: 1336 setup and hold constraints in rf_partition_fast.lib made larger, setup by 9.1 ps, hold by 22.0 ps (12.9 ps of them for the clock edge)
    [INFO FLW-0947] write_views: 1336 setup and hold constraints in rf_partition_slow.lib made larger, setup by 14.3 ps, hold by 35.3 ps (21.0 ps of them for the clock edge)
    [INFO FLW-0947] write_views: 1336 setup and hold constraints in rf_partition_typical.lib made larger, setup by 11.0 ps, hold by 27.6 ps (16.6 ps of them for the clock edge)

A slow edge makes the inputs' setup easier, so the setup checks keep the
sharp edge. The 80-ps edge is more than the top has delivered (60.5 ps at
worst), so the hold checks are pessimistic by up to about 2 ps at FF.
Whether the top then meets flat hold is read in run 044.
