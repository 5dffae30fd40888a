.. ===========================================================================
.. integration.rst   Dugite-RF notes for chip integration
.. ===========================================================================

=====================================
Dugite-RF Integration Notes
=====================================

1 Block
=======

``rf_top`` is placed once in every core as a hard block of 230.688 x 346.032
um in ASAP7. It routes its signals on M1 to M7 and carries its supply on M8
and M9, and its abstract obstructs M1 to M9 over the whole outline. The six
``rf_partition`` instances inside it are hard blocks of 69.39 x 155.52 um,
merged into the top's GDS and netlisted separately. The ports, the outcome
of every command and the stall contract are specified in *Dugite-RF
Interface*. These notes give what the chip needs to place, clock, constrain
and power the block, and list the files handed over.

Figures name the run whose databases they come from (the run table in
``runs/``). Release 1.0 is the databases of run 050, which rebuilt both
revisions from their sources and gave every sign-off figure of the runs
before it: the partition of run 044, the top of run 048, the partition's
ECO and the same top with five cells swapped to SLVT. Figures measured on
run 045, whose partition is the same, were not taken again on the later
tops.
Figures marked *est.* rest on the typical-only macro model (section 7).

2 Clocks
========

2.1 Clock ports
---------------

The block has two clocks, asynchronous to each other.

========= ====== ===================== ============= =========================
Port      Edge   Period                Uncertainty   Use
========= ====== ===================== ============= =========================
clk       north  1,176 ps (850 MHz),   35 ps setup,  core, both levels
                 10 ns in shift        8 ps hold
apb_pclk  south  10 ns (100 MHz)       35 ps setup,  APB registers (top only)
                                       8 ps hold
========= ====== ===================== ============= =========================

The ``clk`` pin stands at the middle of the north edge (x = 115.344 um, M7).
Every crossing between the two clocks passes a two-flop synchronizer and is
bounded by one core period in the constraints.

2.2 Trunk point
---------------

Every port budget of section 3 counts from the mean clock arrival at the
top's own registers. The issue and execution neighbours must balance their
registers to this same point, so that a budget on either side of the
boundary adds up to the period. The partitions' registers arrive 30 ps after
this point on purpose (useful skew for the result buses, *Dugite-RF Design
Specification*, section 13). The table gives the trunk point from the ``clk``
pin with a ``BUFx2_ASAP7_75t_R`` driving it, as the constraints assume,
measured by ``make handoff-base`` on run 045's databases.

=========== ============================== =================================
Corner      Mean arrival, top registers    Mean arrival, ``apb_pclk``
                                           registers
=========== ============================== =================================
SS, 0.63 V  455.3 ps                       260.8 ps
FF, 0.77 V  252.5 ps                       139.7 ps
=========== ============================== =================================

The SS figure equals sign-off's clock latency of the top in run 045.

2.3 Insertion delay
-------------------

The insertion delay from the ``clk`` pin to every register and macro clock
pin of the block is given below at SS, through both levels, as measured by
the project's clock check in run 045. The specification's limits are 595 ps
and 100 ps of skew.

=============================================== ==================== ======
Part                                            Arrival (ps)         Skew
=============================================== ==================== ======
clock pin to the partitions' clock pins         211.9 to 222.2       10.3
partition clock pin to its registers and macro  257.0 to 295.1       38.1
clock pins
clock pin to every sink of the block            up to 517.3          70.2
=============================================== ==================== ======

Each timing view comes with a latency file, written with a sharp edge and no
driving cell at the clock pin, which the next level uses to balance against
the view. The files of run 045 give, in ps (min, mean, max):

============ ====================== ========================= ======================
Corner       Top registers          Partition clock pins      Partition registers
                                    (top view)                (partition view)
============ ====================== ========================= ======================
slow         365.8, 374.0, 389.5    130.6, 136.8, 140.8       248.5, 264.0, 286.1
typical      275.4, 284.0, 296.0    104.7, 111.5, 115.8       189.4, 200.3, 219.8
fast         222.0, 230.7, 240.4    88.7, 96.2, 100.8         153.1, 164.1, 182.2
============ ====================== ========================= ======================

The partition's macro clock pins arrive 248.0 to 262.7 ps (slow), 186.4 to
198.6 ps (typical) and 151.5 to 162.0 ps (fast) after its clock pin.

The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the
``clk`` pin in every view give the earliest and latest of these sinks at
the view's corner, through both levels in the top's views, so a chip can
balance the block by them. They are the figures of the latency files,
midway between early and late, from the pin with a sharp edge and no
driving cell, since the chip's own tree drives the pin. The project's clock
check measures the same sinks in the same way at SS, TT and FF and fails
when an arc differs from its figure by more than 2 ps. The views of
run 051's base revision give the following, each equal to the check's
figure (the ECO revision's top maxima are up to 0.9 ps later):

=========== ======================== ========================
Corner      Top view (ps)            Partition view (ps)
=========== ======================== ========================
slow        348.5 to 416.2           248.0 to 286.1
typical     263.3 to 326.1           186.4 to 219.8
fast        212.4 to 274.3           151.5 to 182.2
=========== ======================== ========================

Behind the constrained driver the block's sinks arrive up to 500.0 ps
after the pin at SS in run 051, where the table above gives run 045's
top.

3 Port budgets
==============

The budgets below are the time that the outside of the block takes, from
the trunk point of section 2.2 to the port for an input and from the port to
the capturing register for an output. Every minimum delay is 0 ps. Every
input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF
in the constraints, and cells and nets are derated by 5% early and late.
Every output's edge at its pin is at most 320 ps with that load, so a
neighbour's wire to its first cell must be sized for that edge.

==================================== ====== ===== ============= ============
Ports                                Edge   Dir   Budget (ps)   Clock
==================================== ====== ===== ============= ============
``req_*`` inputs                     north  in    530           clk
``req_stall``                        north  out   530           clk
``pred_value``                       north  out   470           clk
``res_*``                            east   in    590           clk
``opr_*``                            east   out   590           clk
``br_valid``, ``br_cmd``,            west   in    640           clk
``br_qp``, ``br_data``
``br_lc``, ``br_ec``                 west   out   640           clk
APB inputs                           south  in    4,000         apb_pclk
``apb_prdata``, ``apb_pready``,      south  out   4,000         apb_pclk
``apb_pslverr``
``scan_en``                          south  in    4,000 shift   clk and
                                                                apb_pclk
``scan_in[25:0]``,                   south  both  4,000 shift,  clk
``scan_out[25:0]``                                470 func
``scan_in[26]``, ``scan_out[26]``    south  both  4,000 shift,  apb_pclk
                                                  470 func
==================================== ====== ===== ============= ============

The timing views check every input for edges up to 80 ps and carry a
``max_transition`` of 80 ps on every input pin, so a chip timed on the views
must deliver each input, the clock included, within 80 ps.

4 Reset and test ports
======================

The resets and test controls are listed below. Each reset acts on its own
domain alone (*Dugite-RF Interface*, section 10).

================ ======================================================== ================================
Port             Use                                                      Constraint
================ ======================================================== ================================
``rst_n``        core reset, asserted asynchronously, released through a  one core period (1,176 ps) from
                 two-flop synchronizer, after which the rows are cleared  the pin, no hold check
                 in 64 cycles with ``req_stall`` high
``apb_presetn``  APB reset, asserted asynchronously, released through a   10 ns from the pin, no hold
                 two-flop synchronizer in the ``apb_pclk`` domain         check
``test_mode``    high in test, where both resets bypass their             held 0 in func, 1 in shift
                 synchronizers
``scan_en``      scan shift enable, which selects the scan input of       held 0 in func, 4,000 ps in
                 every flop and opens every clock gate                    shift from both clocks
``scan_in``,     27 chains: 0 to 23 through the partitions (chain 4p + k  4,000 ps in shift, 470 ps in
``scan_out``     is chain k of partition p), 24 and 25 the top's ``clk``  func, ``scan_out`` not timed in
                 registers, 26 the ``apb_pclk`` registers                 func
================ ======================================================== ================================

The chains hold 29,212 flops, 418 to 1,152 a chain, and shift at 100 MHz
(the project's scan check, run 045). ``scan_en`` fans out to every scan
flop and clock gate of both levels, across the die. Sign-off times it from
the pin in shift, with 4,000 ps outside the block after the mean arrival of
``clk`` and of ``apb_pclk``, for setup at SS and hold at FF, so it must
change only while the clocks run at the shift period. Each partition's
constraints take its ``scan_en`` pin to be reached 4,800 ps after the
mean clock arrival at its registers: the 4,000 ps outside the block and
800 ps for the top's part of the tree, which in run 052 reached the six
partitions' pins 453.3 to 537.5 ps after it at SS (flat). The other scan
ports of a partition are reached at 4,270 ps. The top's flow bounds the
whole tree, through the partitions' views, by the shift period, and not
its arrival at the partitions' pins; the project's flat check compares
that arrival with the 4,800 ps. In run 052 the whole tree met setup by
4,929.1 ps at SS and hold by 102.8 ps at FF (flat), and the partition's
own tree met setup by 4,610.5 ps and hold by 15.0 ps.

5 Supply pins and bumps
=======================

5.1 Supply pins
---------------

The top's supply pins are the ends of its grid at the die edges. The table
gives them by layer, and the pin order (section 8) lists every shape.

======== ========== ======== ===============================================
Layer    Edges      Shapes   Description
                    an edge
======== ========== ======== ===============================================
M9       north,     24       bars 2.0 um wide under the bump columns, two a
         south               column 5 um apart, VDD and VSS columns in turn
                             every 20 um
M8       east,      74       straps 1.6 um wide across the die, one VDD and
         west                one VSS 2.6 um apart, a pair every 9.276 um
                             from y = 4.682 um
M1, M2   east,      208      the band's row rails at its ends (y = 159.03
         west                to 186.84 um)
======== ========== ======== ===============================================

Each partition has its supply on M5 straps 0.12 um wide from edge to edge,
a VSS and a VDD strap every 4.32 um, 16 of each, which the top's M8 straps
join.

5.2 Bump sites
--------------

The grid is fed from 96 bumps at a pitch of 40 um, taken as pads 16 um
across that land on both M9 bars of their column. The sites below are the
bump centres in um from the die's lower left corner, and the sign-off drop
analysis feeds the grid there.

===== ======== =================================== =========================
Net   Bumps    Columns (x)                         Rows (y)
===== ======== =================================== =========================
VDD   48       5.344 + 40 i, i = 0 to 5            42.95 + 40 j, j = 0 to 7
VSS   48       25.344 + 40 i, i = 0 to 5           22.95 + 40 j, j = 0 to 7
===== ======== =================================== =========================

The specification's static drop limit of 3% per rail is shared as 0.5%
inside a partition and 2.5% at the top, since the two drops add. Run 045
gives 1.899% on VDD and 1.872% on VSS at the top (*est.*), and the
partition of run 044 0.235% and 0.210% (*est.*), with each macro taken at
2 mW. The block draws 160.3 mW on the sustained workload in run 045
(*est.*).

6 Revisions
===========

Two revisions are delivered, since the ECO awaits the issue team's
approval. They differ only in the bank's control (*Dugite-RF Design
Specification*, sections 4.3 and 4.4), as the table shows.

================================ ========================= ==================================
Item                             base                      eco
================================ ========================= ==================================
bank stall flag raised at        ``BUFFER_DEPTH`` entries  ``BUFFER_DEPTH`` - 3 entries
                                 (4)                       (1)
write port while the flag is     result of the lowest bus  buffer head, ahead of new results
high                             first
entries a bank can hold          ``BUFFER_DEPTH`` + 5      ``BUFFER_DEPTH`` + 2
ports, pins, clocks, budgets     as above                  unchanged
state                            released (run 050)        released (run 050)
================================ ========================= ==================================

Seen from the ports, ``req_stall`` rises earlier in the ECO revision, as
soon as a bank holds one waiting result, so the core sees more held cycles
when results meet on one bank. The stall contract of *Dugite-RF Interface*,
section 4.2, is unchanged. With results spread so that no bank gets more
than one in a cycle, each result still goes straight to its macro and no
buffer fills, so such traffic sees no added stall. In run 050 the
sustained-rate check of ``make check-all`` measured 6 reads and 3 writes a
cycle at depths 4, 8 and 12 in both revisions.
``make handoff-eco`` fails unless the ECO revision's pin order equals the
committed one.

7 Typical-only macro model
==========================

The register-file macro ``fakeregfile_64x64`` has a typical Liberty view
only, which every corner reads with a 10% derate. Every figure of a path
through a macro is therefore an estimate, and so are the views below.

* Every partition view, slow, typical and fast. Of its inputs, 33 reach a
  macro's address or data pins within the cycle (``bof``, ``sof``,
  ``sor[6:3]``, ``rrb_gr``, ``rrb_fr`` and ``inject_parity``), so their
  setup and hold checks rest on the macro's typical checks. No output is
  timed from a macro.
* The partition's sign-off slacks on paths into and out of its macros.
* The drop and power figures, which take each macro at 2 mW.

No port of the top reaches those 33 partition inputs within the cycle (no
timed path from a port to them on run 045's databases), since the top
drives them from registers in its band. The top's views therefore take no
macro arc at their ports. The clock latencies of section 2 end at the
macro clock pins and do not use the macro model.

8 Hand-off files
================

``make handoff-base`` builds the base revision's files from its routed
databases, ``make handoff-eco`` the ECO revision's, and ``make handoff``
both, failing on any missing input. The files of a revision stand in
``build/handoff/<revision>/<level>/``, for level ``rf_partition`` and
``rf_top``. The table lists them with their sizes for the base revision of
run 045, built in about two and a half minutes on four threads.

================================== ========================================== ============ ============
File                               Content                                    rf_partition rf_top
================================== ========================================== ============ ============
``<level>.gds``                    final GDS, the top's with the partitions   56.2 MB      86.2 MB
``<level>.lef``                    abstract, obstructed on the level's        75.5 kB      233.0 kB
                                   routing layers (M1 to M5, M1 to M9)
``<level>_<corner>.lib``           timing view at slow, typical and fast,     385 kB       1.18 MB
                                   each written in a session of its own       each         each
``<level>_<corner>_latency.txt``   clock latency inside the view              160 B        154 B
                                   (section 2.3)                              each         each
``<level>.v``                      final netlist without physical-only cells  5.6 MB       1.5 MB
``<level>_<corner>.spef``          parasitics for slow, typical and fast      70.9 MB      35.4 MB
                                                                              each         each
``<level>_func.sdc``,              constraints of each mode, resolved         221 kB,      571 kB,
``<level>_shift.sdc``                                                         195 kB       570 kB
``<level>_pins.txt``               pin order                                  41.1 kB      136.0 kB
================================== ========================================== ============ ============

The partition's views are the ones that its flow writes for the top. The
top's are written the same way from its final database, on the revision's
partition views. Each SPEF is an extraction of the final database with the
flow's rules. The kit gives one rule set, with one process corner, so the
slow, typical and fast SPEF are the same extraction, as in sign-off. Each
SDC is read as sign-off reads it (the partition's in shift with
``scan_enable.sdc`` after it), on the final database with its parasitics,
and written with ``write_sdc``. Its times are in ps and its capacitances in
fF, and a ``set_units`` line makes a session in other units warn. Every
budget names one reference register, the one whose clock arrives nearest
the mean at both slow and fast (within 0.1 ps of it in run 045).

The pin order gives every pin shape with its edge, its order along that
edge (north and south from west to east, east and west from south to
north), its layer and its centre. The pin orders of both levels are
committed as ``doc/pins/rf_top_pins.txt`` and
``doc/pins/rf_partition_pins.txt``, written by
``flow/handoff/pin_order.tcl``, and sign-off compares them with the ones
built for the base revision.

9 Known weaknesses
==================

The weaknesses below are known, and none of them is a failing check.

* The views' clock-to-output arcs are tables over the clock pin's edge,
  and the fast view takes the earliest paths, but on the worst
  partition-launched hold path the fast view still reads 5.5 ps later than
  flat timing (run 045's top, record 046). The cause is not traced. These
  paths hold by 63 ps or more in flat timing.
* The hand-off SDC names one reference register for slow and fast, where
  sign-off picks one for each corner. With it, timing of the top's final
  database in the hand-off session gives setup +2.7 ps at SS and hold
  +3.8 ps at FF in func, where sign-off gives +3.1 ps and +7.4 ps (run
  045). The partition gives +13.0 ps and +5.0 ps, against +13.0 ps and
  +5.6 ps.
* The kit's one extraction rule set gives no spread of parasitics between
  corners, so the SPEF files of all three corners are one extraction.
* Every figure through a macro rests on its typical-only model (section 7).
* Run 050 built the release from an empty build folder in two parts: a
  first ``make signoff``, stopped in the top's detailed routing, and
  ``make release`` one commit later in the same folder, which kept the
  stages already recorded by the content of their inputs.
* The ECO partition's setup margin is 0.2 ps at SS.
