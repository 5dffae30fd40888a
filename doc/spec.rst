.. ===========================================================================
.. spec.rst   Dugite-RF design specification
.. ===========================================================================

=====================================
Dugite-RF Design Specification
=====================================

1 Design
========

Dugite-RF is the rotating register file and operand-read block of one core of
a bundle-issued server processor. It holds the general (GR), floating-point
(FR) and predicate (PR) files, delivers six operands and accepts three results
in every cycle of an 850 MHz clock, and is built in ASAP7.

The block has two levels. The top, ``rf_top``, holds the frame state, the
rotating bases, the loop counters, the 64 predicates, the APB register block
and six instances of one hardened partition, ``rf_partition``. Each partition
serves one read port from its own replica of the GR and FR files, kept in
eight ``fakeregfile_64x64`` two-port macros. The ports, the outcome of every
command and the ordering rules are given in the interface document
(``doc/interface.rst``). This document gives the structure that implements
them.

The write banking, the write buffer that forwards to reads and the stall on
a full buffer follow the multi-banked table and the write buffer of
*Area-efficient Register Map Table Using a Cache*, sections 3.1 and 4.2.

The RTL is frozen at commit 578825e. A later change under ``rtl/`` needs a
reason from a report, a review finding or a failing test, given in its
commit message.

2 Register file organization
============================

A physical index is ``{file, number[6:0]}``. Bank ``number[1:0]`` holds the
register in row ``{file, number[6:2]}``, so each bank has 64 rows. A row holds
83 bits: the 82-bit value and one even parity bit over it. The low macro of a
bank stores bits 41:0 and the high macro stores bits 82:42 (bit 82 is the
parity bit). Unused macro bits are written with zero and their write mask
low.

The macro's read address is registered at the rising edge, and the data
follows 218 ps later (typical view). A write at an edge is not seen by a read
whose address is registered at the same edge.

3 Read pipeline
===============

3.1 Stages
----------

A request presented in cycle 0 passes through the stages below. The
registers named in the last column load at the end of the cycle.

===== ======================================================= ==============
Cycle Work                                                    Register
===== ======================================================= ==============
0     request crosses the top into the partition              REQ
1     remap, bank select, read address into the bank's macros S2 (and macro)
2     macro read; write-buffer and retiring-register match    S3
3     operand select: in-flight results over S3; parity check OPR
4     ``opr_`` driven from OPR
===== ======================================================= ==============

3.2 Result stages
-----------------

Results are captured from the top's wires into the result register RR at the
end of the cycle in which they are presented. In the next cycle each bank
takes its results from RR: the macro write port writes one and the others
enter the bank's write buffer. RD is a copy of RR one cycle later, kept for
forwarding only.

Duplicates are removed in RR: when two buses carry one index, the lower bus's
result is dropped. A result for GR0, FR0 or FR1 is dropped at capture.

3.3 Forwarding
--------------

A read presented in cycle 0 must see every result presented up to cycle 2.
The sources cover these results as follows.

=============================== =============================================
Source                          Results covered at the stage that uses it
=============================== =============================================
macro row (read in cycle 2)     written at an edge up to the end of cycle 0
retiring register (cycle 2)     the macro write at the end of cycle 1
write buffer (cycle 2)          entries made up to the end of cycle 1
RD (cycle 3)                    presented in cycle 1
RR (cycle 3)                    presented in cycle 2
=============================== =============================================

The youngest source wins, in this order: RR, RD, the youngest matching buffer
entry, the retiring register, the macro. A buffer entry is never older than
the retiring register's value for the same index (section 4.2), so this order
is correct when a drain and a read address meet at one edge.

3.4 Holds
---------

Every partition registers ``req_stall`` as HOLD. A cycle with HOLD high is a
held cycle. In a held cycle REQ, S2, S3, OPR and the top's destination pipe
keep their contents, the requests on ``req_`` are ignored, and the base copies
beside the partitions keep their values. RR, RD and the banks run in every
cycle, so results move into the buffers and drain to the macros while the
pipeline holds.

A read held in a stage must still see the results that reach the banks
during the hold, and only those presented before it:

* REQ holds the logical specifier. The base copies do not change in held
  cycles, so the remap in the first advance cycle is the one that the request
  would have had.
* S2 in its first held cycle registers the merged value of macro, retiring
  register and buffer in a hold register H2. In later held cycles H2 takes a
  matching RD result. In the next advance cycle S3 loads from H2 and RD
  instead of the macro. The macro read port is then free from the second
  held cycle on.
* S3 takes a matching RD result in every held cycle.
* OPR keeps its value.

Each of these keeps the rule that a stage at cycle c covers every result
presented up to cycle c-3, so no result is lost and none is seen early. A
result marked as a debug write (section 7.2) never enters H2 or S3.

4 Bank
======

4.1 Write buffer
----------------

Each bank has a circular buffer of ``BUFFER_DEPTH`` + 5 entries, each with a
valid bit, an 8-bit index and an 82-bit value. Up to three entries are
appended in one cycle, in bus order, at the tail. Every entry can be loaded
from any of the three buses. The head drains into the macro write port. An
entry whose valid bit is clear is dropped from the head without using the
port. The occupancy is the number of entries between head and tail, valid or
not. An entry freed at the head in a cycle can be loaded from the next cycle
on. When fewer entries are free than results arrive for the buffer, the
lower buses take the free entries and the results of the higher buses are
lost.

4.2 Write port
--------------

In each cycle the macro write port takes, in this order of priority:

1. the row clear after reset (section 6),
2. the result of the lowest bus that carries one for the bank,
3. the buffer head, when it is valid.

All other results for the bank enter the buffer. A result written to the
macro straight from RR clears the valid bit of every buffer entry with the
same index, since all of them are older. A drained head clears nothing. The port writes the parity bit with the value, and
inverts it while ``inject_parity`` is high.

The retiring register holds the index and value of the last macro write for
one cycle.

4.3 Stall flag and skid
-----------------------

In the base revision the bank's stall flag is registered and is high when
the occupancy after the edge is ``BUFFER_DEPTH`` or more, and during the row
clear. The top ORs the 24 flags into ``req_stall``. The stall loop is two cycles long, so a bank can
gain two entries at the edge that crosses the threshold and at each of the two
edges after it: the skid of 5 entries above ``BUFFER_DEPTH`` absorbs them. A
result that finds no free entry is lost and raises the bank's ``overflow``
pulse.

4.4 Functional ECO
------------------

The ECO revision lowers the stall threshold by three entries and gives the
buffer head the write port while the bank is at or above it. It changes the
bank's control alone. The write buffer, its ports and the macros are those of
the base revision, because the base buffer already loads every entry from any
bus.

The two revisions of the bank differ as listed below.

======================= ============================== ==============================
Item                    Base revision                  ECO revision
======================= ============================== ==============================
stall threshold         ``BUFFER_DEPTH`` entries       ``BUFFER_DEPTH`` - 3 entries
write port at or above  lowest new result, then the    valid buffer head
the threshold           valid head
results buffered at or  all but the lowest bus's       all
above the threshold
peak occupancy          ``BUFFER_DEPTH`` + 5           ``BUFFER_DEPTH`` + 2
added register          none                           ``head_first``
======================= ============================== ==============================

In the ECO revision the write port takes, in this order of priority:

1. the row clear after reset (section 6),
2. the buffer head, when ``head_first`` is set and the head is valid,
3. the result of the lowest bus that carries one for the bank, when
   ``head_first`` is clear,
4. the buffer head, when it is valid.

``head_first`` is cleared by the core reset and loads at every edge the
threshold compare of the stall flag (occupancy after the edge at least
``BUFFER_DEPTH`` - 3). It leaves out the flag's row-clear term, so the row
clear keeps the port. The stall flag still drives ``bank_stall`` and the
top's OR. While ``head_first`` is set, every new result for the bank enters
the buffer in bus order. An invalid head is dropped as in section 4.1, and
the port is then idle for the cycle. The head written to the macro clears no
entry (section 4.2), because every entry behind it is younger, so the
forwarding order of section 3.3 holds unchanged.

The peak follows from the stall loop of section 4.3. Outside the row clear a
bank gains at most two entries at an edge in either revision. In the base
revision one of three results takes the port. In the ECO revision with
``head_first`` set, three results enter and one entry leaves the head, because
the occupancy is then at least the threshold, which is at least one. Before
the crossing edge the occupancy is at most ``BUFFER_DEPTH`` - 4, and it gains
at most two entries at that edge and at each of the two after it, which gives
``BUFFER_DEPTH`` + 2. Three of the five skid entries stay free, and no result
is lost under the stall contract. The bank model of section 11 checks this
bound in the ECO revision at depth 4 with three buses.

The threshold and the peak at the accepted depths are listed below.

============== ======= ============= ========
BUFFER_DEPTH   Entries ECO threshold ECO peak
============== ======= ============= ========
4              9       1             6
8              13      5             10
12             17      9             14
============== ======= ============= ========

At depth 4 the flag rises with the first buffered result. Below depth 4 the
threshold would be zero, the flag would never fall and ``head_first`` could
meet an empty buffer, so the ECO revision needs a depth of at least 4. When no
bank gets more than one result in a cycle, every result takes the port, no
buffer grows and ``head_first`` stays clear, so the sustained rate of the base
revision holds at every depth from 4 to 12.

5 Top
=====

5.1 Units
---------

The top holds the units below.

================ ============================================================
Unit             Work
================ ============================================================
rf_frame         frame, bases, LC, EC, command decode, loop status, seven
                 base copies (six partitions and the destination pipe)
rf_predicates    64 predicate flops, writes from ``res_`` and loop commands,
                 logical-order output register
rf_remap         the remap of the interface document, section 6
rf_destination   destination remap and the pipe that delivers it with the
                 operands
rf_stall         one node of the stall OR (section 5.4)
rf_apb           APB3 slave and registers in the ``apb_pclk`` domain
rf_debug         core side of the debug access
================ ============================================================

5.2 Frame and bases
-------------------

A command is registered at the west edge in the cycle after it is presented.
In that cycle the new frame, bases, LC, EC and PR63 are computed and loaded
into the master registers. The base copies load from the masters at the end
of every advance cycle, so a command presented in cycle t reaches reads
presented from cycle t+1 on, also when held cycles follow. ``br_lc`` and
``br_ec`` are saturated from the master LC and EC.

5.3 Predicates
--------------

Predicate writes are registered at the east edge. In the next cycle the
physical predicates are updated, loop command first, and the output register
loads the logical order of the new values with the new ``rrb_pr``, so
``pred_value`` shows the change two cycles after it was presented.

5.4 Stall
---------

``req_stall`` is the OR of the 24 registered bank flags, the synchronized core
reset and the debug stall register, without a further register. The OR is
built as a tree of ``rf_stall`` nodes: one OR of four flags beside each
partition, one OR of three beside each partition row, and a last OR of four
that is built twice. One copy drives the ``req_stall`` pin alone and the other
drives the six partitions' ``stall`` inputs and the top's own held-cycle
register, so that the pin's branch carries no fanout.

The release of the core reset never changes ``req_stall``, because every bank
flag is set through the reset and stays set through the row clear. The
constraints therefore time the reset term only from ``rst_n``, on its
asynchronous assertion.

6 Resets and row clear
======================

``rst_n`` and ``apb_presetn`` each pass through a two-flop reset synchronizer
that asserts at once and releases two edges later. ``test_mode`` selects the
raw reset in place of the synchronized one. Every other register uses a
synchronous reset from the synchronizer of its domain. The partitions take
the core reset from the top's synchronizer.

After the core reset each bank writes zero with correct parity into its rows
0 to 63, one row a cycle, with its flag high. The partition reports
``init_busy`` until the last row is written. The order in which a bank
clears its rows is not visible at the ports.

7 Debug access
==============

7.1 Handshake
-------------

The core side reports a busy status to the APB side through a two-flop
synchronizer. Busy is high while the core is in reset, while the rows are
being cleared and while an access is in progress, and the synchronizer reads
busy during an APB reset. The APB side starts an access only when it sees
busy low and the acknowledge low. It then holds the operation, index,
partition, word and write value stable and raises the request.

The core side synchronizes the request, performs the access, and raises the
acknowledge together with an error bit and the read data. The acknowledge,
the error bit and the read data have no reset, and the acknowledge falls only
after the request has fallen. The APB transfer completes when the APB side
sees the acknowledge, with ``apb_pslverr`` if the error bit is set.

After a core reset the core side stays busy until the rows are cleared, and
then answers a request that is still high with an error acknowledge and no
access. So an access acknowledged before the core reset completes with its
data, and any other whose request had been raised completes with
``apb_pslverr`` once the rows are cleared. An access still waiting for the
core side, or started during the core reset, raises no request and completes
with ``apb_pslverr`` as soon as the APB side sees the reset.

The debug model of section 11 found that a handshake without the busy status
and the error acknowledge fails in three ways: a request raised just before
a core reset could be performed after it, an acknowledge cleared by the core
reset turned a completed access into an error, and after an APB reset a new
transfer could complete on the old acknowledge.

7.2 Core side
-------------

The core side raises the debug stall and waits for ``quiet`` from the chosen
partition (from all six for a write). ``quiet`` is registered. It is high in
cycle c when HOLD was high in cycles c-1 and c-2 and, in cycle c-1, no result
was presented on the buses (one for a constant register included), RR, RD
and every buffer were empty and the rows were cleared. It can therefore be
high in the first advance cycle after a held run, so the core side samples
it only from the fourth cycle of its debug stall. The core side then makes
the access:

* Read: a one-cycle ``debug_read`` to the partition, whose macro read port is
  free. ``debug_data`` and ``debug_parity_error`` are valid three cycles later
  and stay until the next ``debug_read``.
* Write: for one cycle the top drives result bus 0 with the value and
  ``res_debug`` high. The partitions write it like any result. The core side
  waits for ``quiet`` again.

The debug stall then falls.

8 Partition ports
=================

The partition ports are listed below. Inputs from the top's ports pass only
through wires and buffers in the top, except result bus 0, which passes the
debug write multiplexer.

================== ===== ===== ===============================================
Port               Dir   Width Function
================== ===== ===== ===============================================
clk                in    1     core clock
rst_n              in    1     synchronous core reset from the top
scan_en            in    1     scan shift enable
scan_in            in    4     scan chain inputs
scan_out           out   4     scan chain outputs
stall              in    1     ``req_stall``; registered as HOLD
req_valid          in    1     request of this read port
req_file           in    1     file of the source
req_reg            in    7     logical source register
bof                in    7     frame base, from the base copy
sof                in    7     frame size
sor                in    7     rotating size, a multiple of 8
rrb_gr             in    7     GR rotating base
rrb_fr             in    7     FR rotating base
res_valid          in    3     result buses
res_index          in    24
res_data           in    246
res_debug          in    1     bus 0 carries a debug write
opr_valid          out   1     operand register
opr_data           out   82
opr_parity_error   out   1
opr_index          out   8     physical index of the operand, for the log
bank_stall         out   4     registered stall flags
overflow           out   4     one-cycle pulse: a result was lost
init_busy          out   1     rows are being cleared
quiet              out   1     section 7.2
debug_read         in    1     one-cycle debug read
debug_index        in    8     physical index, stable during the access
debug_word         in    2     word to return
debug_data         out   32    selected word of the row
debug_parity_error out   1     the row's parity is wrong
inject_parity      in    1     store inverted parity
================== ===== ===== ===============================================

9 Scan and clock gating
=======================

Every register except the reset synchronizers is replaced by a scan flop
after synthesis. Each partition has four chains, the top two in the ``clk``
domain and one in the ``apb_pclk`` domain. Every buffer entry has its own
clock gate (``rf_clock_gate``), enabled when the entry is loaded. The gate's
test enable is ``scan_en``, so every register shifts.

10 Sizes
========

The plan estimated 20,000 cells a partition, 10,000 at the top and 130,000
placed in the block. The first synthesis of the partition (flow synthesis
at 1,176 ps, ``BUFFER_DEPTH`` 8) gave 32,563 cells, of them 4,584 buffers
that ABC inserts, and 6,066 flops. A Yosys mapping of the same RTL gave
22,854 cells at depth 8 and 17,534 at depth 4. ``BUFFER_DEPTH`` is
therefore 4, the least depth that the architects accept, and the planned
size is corrected to the measured one below rather than the design cut or
padded.

The table gives the measured counts. Logic cells are the synthesized cells
without buffers and macros. Placed and routed counts leave out tap, filler
and decap cells and include the clock tree, repair buffers and macros. The
block counts each partition six times and the top's partition instances
once.

============== ======== =========== ======== ======== =====================
Level          Logic    Synthesized Placed   Routed   Runs
============== ======== =========== ======== ======== =====================
rf_partition   20,795   24,189      23,941   25,949   044
rf_top         8,340    9,236       15,023   15,839   048
whole block    133,110  154,364     158,663  171,527  as above
============== ======== =========== ======== ======== =====================

The partition holds 4,608 flops and 8 macros, the top 1,570 flops. The top's
placed count is larger than its synthesis because the input and output
buffers of its ports, the repeaters on its outputs (1,107 in run 048) and
the buffers on its long bus wires are added at placement.

11 Protocol models
==================

Two Murphi models under ``model/`` are checked with rumur by ``make model``.
The bank model runs the read pipeline, RR, RD, the buffer, the retiring
register and the macro cycle by cycle with holds at any time, in both
revisions. The debug model runs the handshake of section 7.1 with either
reset at any point. ``model/README.rst`` gives their sizes, what each leaves
out, and the counterexamples that changed this specification.

12 Floorplan
============

12.1 Partition
--------------

The partition's outline follows from its cell area and the block's shape.
Synthesis at ``BUFFER_DEPTH`` 4 gave 3,653 um2 of cells, and the eight macros
take 1,834 um2 (8.36 x 28 um each), so the core holds 5,488 um2 at 54% in
10,163 um2. Three partitions across and two up, around a band of 20 to 30 um,
give the block its east edge of 1.5 times its north edge when a partition is
about 2.2 times as tall as it is wide. The core is therefore 67.23 x 151.2 um, inside a
margin of 1.08 um east and west and 2.16 um north and south, and the die is
69.39 x 155.52 um.

The macros stand in two columns of four at the far end of the core, flush
with its west, east and far edges. Each slot is 28.08 um high (104 rows), so
every macro sits on a row and its pins on M4 tracks. The west column is
mirrored, so that the pin rows of both columns face the logic column between
them. The two macros of a bank stand at one height, bank 0 nearest the pins.
The macros' M1 to M4 obstructions leave the logic column, 50.5 um wide, as the
only way between the pins and the banks. Its vertical layers (M3 and M5)
carry the result buses up and the read data down, so global routing takes
15% of their capacity off for detailed routing, against 25% on M2 and M4.
The clock tree's nets are routed at the normal width and spacing, since the
double-spacing rule of the tree builder overflowed the die's south margin
at the clock root and slowed detailed routing (run 005).

Every pin stands on the edge that faces the top's band, on M5. Result buses
and operands take the east 70% of that edge, requests, bases and the clock
the middle, and debug, control and scan the west.

12.2 Top
--------

The six partitions stand in two rows of three. The south row is mirrored, so
that both rows face the band between them with their pin edges. The top's own
cells are placed in the band alone. The table gives the outline.

=========================== =================== ==============================
Item                        Size                Derivation
=========================== =================== ==============================
Die                         230.688 x 346.032   east edge 1.5 times north edge
Partition columns (x)       2.16, 80.352,       8.80 and 9.23 um channels
                            158.976
Partition rows (y)          2.43, 187.95        30-um band between the rows
=========================== =================== ==============================

The band was first 20 um high. Global routing of that floorplan overflowed
in the band wherever the top's logic gathered, since the band's M2, M4 and
M6 carried both that logic's wiring and the buses on their way to the
partitions' pin edges (run 015). The band is therefore 30 um high, and the
die grows with it to keep its shape. Over the partitions, where M6 and M7
carry only the buses, global routing keeps 10% of their capacity for
detailed routing instead of the platform's 25%.

The buses run side by side on M4 and M6, so their wires carry more
coupling than the platform's mean layer values, which are taken from small
blocks. The top's estimates before detailed routing therefore use layer
values fitted to the extraction of a routed top: per um, 0.228 fF on M4,
0.222 fF on M6 and 0.111 fF on M7, against the platform's 0.189, 0.176
and 0.147 fF, with the vias' resistance (record 046). On the nets longer
than 40 um, one in ten still extracts 16% more capacitance than the fit
gives, so repair before detailed routing keeps 15 ps of setup margin.

Pins follow the data flow. Result buses and operands are on the east edge,
centred on the band, and requests, stall and predicates on the north edge over
the partition columns that use them. The branch unit's commands enter at the
west end of the band. APB, scan, test and resets are on the south edge. The
clock enters at the middle of the north edge.

On the east edge the pins take M4 and M6 in turn and keep 0.2 um clear of
the M8 straps' rows, because the supply vias from M5 to M8 under each strap
leave M6 no horizontal track there (run 018). The 321 result pins are
centred on the band at a pitch of 0.072 um and the 573 outputs follow above
and below at 0.096 um, so the east pins span 124.4 um and only 68 result
pins stand outside the band's height (run 021).

The input buffers of the east edge, and the cells between them and the
partitions (the merge of result bus 0 with debug write data), stand at the
band's east end beside their pins. Placed by wirelength alone, they were
drawn to the partition pins that they feed, and a result bit for the east
partitions ran west to its buffer and back (run 016). A buffer whose pin
stands above or below the band is placed west of the east end by twice the
pin's distance from the band, so that those nets do not all enter the band
at its corner.

Every output's edge at its pin is held to 320 ps, the cells' own limit. The
output buffers stand by the partition pins that drive them, and the band's
east end carries more east-west nets than its M6 tracks hold, so a long
output net ran on M2 to M5 with a layer change every few microns and
reached its pin with an edge of up to 1,036 ps (run 046). Placement puts
repeaters on each output's net at most 70 um apart along the band, the last
where the net leaves the band for its pin. The final ECO gives an output
still within 15% of its limit a buffer of its own, placed as the east input
buffers are (run 048).

12.3 Power grid
---------------

Inside a partition, rails on M1 and M2 climb to M5 straps 0.12 um wide, a pair
every 4.32 um, which are the partition's supply pins. The macros' M4 bars join
the M5 straps that cross them. At the top, M8 straps 1.6 um wide cross the
whole die in VDD and VSS pairs 1.0 um apart, a pair every 9.276 um, so each
partition's M5 pins meet 16 or 17 straps of each net, and M9 straps 1.6 um wide run under the bump columns, one net every
20 um. The first M8 strap is centred 2.8 um above the die's south edge, so
that no strap covers a row's pin edge, and each stack of vias from M5 to M8
holds six rows of cuts, which keeps its M6 pad under the 0.64 um that the deck
allows across M6's direction (runs 021, 026 and 027). The band has its own M5
straps on the partitions' pitch. The 3% drop of each rail is shared as 0.5%
inside a partition and 2.5% at the top, since the two drops add. With 2 mW a
macro, the drop from a macro through its M4 to M5 cuts is about 1 mV.

13 Clock Tree
=============

The 595-ps insertion limit and 100-ps skew limit hold through the hierarchy,
macro clock pins included. The partition's own tree is built to about 300 ps
and 50 ps, so that the top's share is the path from the clock pin to the
partitions' clock pins.

Inside a partition, a buffer at the clock pin drives a register tree and a
tree of the 36 entry clock gates. A buffer of the tree builder's that
drives one other buffer alone is taken out: the register side's driver
beside the register tree's root, and each clock gate's local root, so that
each gate drives its leaf buffers itself. Each gated branch is set to a
common target arrival by the size of its clock gate (ICGx1 to ICGx4) and at
most one pad buffer of a chosen cell ahead of the gate, stepped from
measured arrivals; the target is the latest branch with its largest gate,
or the register tree if that is later. Each macro clock pin is driven by a
buffer of its own from the register tree, about 10 ps ahead of the
registers' mean, which takes part of the macros' 50-ps input hold off the
data paths. The macro buffers load the nets they hang on, so the branches
are then stepped again and the macro buffers sized again. Last, the buffer
above each leaf that has a register more than 12 ps past the target is made
one size larger, a round at a time while the latest register gains: the
register tree's upper levels stand in the south half, where most of its
registers are, and its few leaves in the north hang on long wires. After the tree is built,
each scan chain keeps its flops but is reordered, in stretches of 64 flops,
from the latest clock leaf to the earliest, so that the shift path of a chain
needs a hold buffer only where one stretch meets the next.

At the top, the partitions' clock pins are taken off the tree builder and
each is driven by a buffer of its own beside the clock root, which stands in
the band at the mean x of the six pins. Each buffer drives the wire to its
pin, and the buffers are sized, with a BUFx2 ahead of one where the smallest
size is still early, until the pins arrive within a few ps of each other
(248.5 to 250.4 ps at SS after the tree, run 021). The top's register
tree is then delayed until its mean arrival is 30 ps ahead of the
partitions' own registers, whose mean is the pins' mean arrival plus the
partition's internal register latency, which each partition view carries in
a latency file. Ports are timed from the mean arrival at the top's
registers.

The 30-ps lead is useful skew for the result buses, whose bits cross up to
190 um of the band from the east pins to the west partitions. It takes the
same time from the paths that the partitions launch into the top, which
held at least 88 ps of setup slack with no lead (run 034). The top's
registers stay inside the spread of the partitions' registers, so the
insertion delay and skew through the hierarchy are not changed by it. The
``apb_pclk`` tree is built by the stock tree builder.

Each partition timing view is written at one corner, in a session of its
own, from the routed block with its extracted parasitics, a sharp edge at
the clock pin and no driving cells at the ports. A slow edge at a data
input delays the first cells inside, which makes setup harder and hold
easier, and a slow edge at the clock pin delays the internal clock, which
does the reverse. Each setup check at an input is therefore a table over
the edge at that pin, from its value with a sharp edge to its value behind
80 ps, the slowest edge that the view admits, taken from a second model
written with every data input at 80 ps; the top's timer interpolates at
the edge it computes. The hold checks are scalars with a sharp data edge.
Each check is made larger by 5% of the block's latest internal clock
latency at that corner, since the model leaves that clock path without
the derate, and each hold check also by how much later the latest
internal clock arrives behind an 80-ps edge at the clock pin. Each
clock-to-output arc is a table over the edge at the clock pin (0 and 80
ps) and the output load, from a second pair of models written without
derates, since the top derates the arcs itself. A model takes each arc from
the latest path to its output, so the fast view's delays are moved down by
each output's difference between its latest and earliest arrival, rise
and fall apart: the fast view serves the top's hold, and the slow view,
which keeps the latest paths, its setup.
