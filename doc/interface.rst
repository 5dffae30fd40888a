.. ===========================================================================
.. interface.rst   ports, registers and ordering rules of rf_top
.. ===========================================================================

=====================================
Dugite-RF Interface
=====================================

1 Overview
==========

``rf_top`` delivers six operands and accepts three results in every cycle of
``clk`` (850 MHz). Read requests and slot destinations arrive from issue on the
north edge, results arrive and operands leave on the east edge, frame and loop
commands come from the branch unit on the west edge, and the APB slave and the
scan ports are on the south edge. Every port except the APB and scan ports is
synchronous to ``clk``.

A cycle number in this document counts rising edges of ``clk``. "Presented in
cycle t" means that the value is on the port during cycle t and is sampled at
the edge that ends cycle t.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

============== ===== ===== ==================================================
Port           Dir   Width Function
============== ===== ===== ==================================================
clk            in    1     core clock, 850 MHz (10 ns in shift mode)
rst_n          in    1     core reset, active low, asserted asynchronously
apb_pclk       in    1     APB clock, 100 MHz, asynchronous to ``clk``
apb_presetn    in    1     APB reset, active low, asserted asynchronously
scan_en        in    1     scan shift enable
test_mode      in    1     bypasses both reset synchronizers
scan_in        in    27    scan chain inputs
scan_out       out   27    scan chain outputs
============== ===== ===== ==================================================

Chains 0 to 23 run through the partitions (chain ``4p + k`` is chain ``k`` of
partition ``p``), chains 24 and 25 hold the top's ``clk`` registers and chain 26
holds the ``apb_pclk`` registers. No chain mixes clock domains.

2.2 Issue (north edge)
----------------------

Read port ``i`` (0 to 5) uses bit ``i`` of the one-bit fields and bits
``7i+6:7i`` of ``req_reg``. Slot ``s`` (0 to 2) uses bit ``s`` of the slot
fields, bits ``7s+6:7s`` of ``req_dst_reg``, and predicate destinations
``2s`` and ``2s+1``.

=============== ===== ===== =================================================
Port            Dir   Width Function
=============== ===== ===== =================================================
req_valid       in    6     read request on port i
req_file        in    6     file of the source: 0 GR, 1 FR
req_reg         in    42    logical source register, 7 bits a port
req_dst_valid   in    3     slot s has a register destination
req_dst_file    in    3     file of the destination: 0 GR, 1 FR
req_dst_reg     in    21    logical destination register, 7 bits a slot
req_pdst_valid  in    6     predicate destination j is present
req_pdst        in    36    logical predicate destination, 6 bits each
req_stall       out   1     issue stall (section 4)
pred_value      out   64    the 64 predicates in logical order
=============== ===== ===== =================================================

2.3 Results and operands (east edge)
------------------------------------

Result bus ``b`` (0 to 2) uses bit ``b`` of ``res_valid``, bits ``8b+7:8b`` of
``res_index`` and bits ``82b+81:82b`` of ``res_data``. Predicate write ``j``
(0 to 5) uses bit ``j`` of ``res_pvalid`` and ``res_pvalue`` and bits
``6j+5:6j`` of ``res_pindex``. Operand port ``i`` uses bits ``82i+81:82i`` of
``opr_data``.

================= ===== ===== ===============================================
Port              Dir   Width Function
================= ===== ===== ===============================================
res_valid         in    3     result on bus b
res_index         in    24    physical index ``{file, number[6:0]}``
res_data          in    246   result value, 82 bits a bus
res_pvalid        in    6     predicate write j
res_pindex        in    36    physical predicate number, 6 bits each
res_pvalue        in    6     predicate value
opr_valid         out   6     operand for the request of port i
opr_data          out   492   operand value, 82 bits a port
opr_parity_error  out   6     the operand came from a macro row whose
                              parity is wrong
opr_dst_valid     out   3     slot s has a physical register destination
opr_dst           out   24    physical destination ``{file, number}``
opr_pdst_valid    out   6     predicate destination j is present
opr_pdst          out   36    physical predicate destination, 6 bits each
================= ===== ===== ===============================================

2.4 Branch unit (west edge)
---------------------------

One command is presented in a cycle. Section 5 gives the commands.

============== ===== ===== ==================================================
Port           Dir   Width Function
============== ===== ===== ==================================================
br_valid       in    1     a command is presented
br_cmd         in    4     command code
br_qp          in    1     qualifying predicate of ``wtop`` and ``wexit``
br_data        in    64    operand of ``frame``, ``lc_write``, ``ec_write``
br_lc          out   2     loop count, saturated at 3
br_ec          out   3     epilogue count, saturated at 7
============== ===== ===== ==================================================

2.5 APB (south edge)
--------------------

The APB3 slave has a 12-bit address and 32-bit data.

============== ===== ===== ==================================================
Port           Dir   Width Function
============== ===== ===== ==================================================
apb_psel       in    1     select
apb_penable    in    1     access phase
apb_pwrite     in    1     write
apb_paddr      in    12    byte address, bits 1:0 ignored
apb_pwdata     in    32    write data
apb_prdata     out   32    read data
apb_pready     out   1     transfer complete
apb_pslverr    out   1     transfer failed
============== ===== ===== ==================================================

3 Data formats
==============

A physical index is 8 bits, ``{file, number[6:0]}`` with file 0 for GR and 1
for FR. Every register holds 82 bits. A GR value uses bits 64:0 with the NaT
bit in bit 64. The block stores and returns all 82 bits of every result. The
constant registers below are never stored, and a read request never takes
them from a macro (a debug read does, section 9.1).

============ =============================================== ================
Register     Read value                                      Writes
============ =============================================== ================
GR0          0                                               discarded
FR0          0 (+0.0)                                        discarded
FR1          ``{1'b0, 17'h0FFFF, 64'h8000_0000_0000_0000}``  discarded
             (+1.0)
PR0          1                                               discarded
============ =============================================== ================

A read of a GR outside the current frame returns ``82'h1_0000_0000_0000_0000``
(zero with NaT set), and a destination outside the frame is returned with
``opr_dst_valid`` low.

4 Read, write and stall timing
==============================

4.1 Normal operation
--------------------

A request presented on ``req_`` in cycle t returns its operand on ``opr_`` in
cycle t+4, together with the physical destinations of the same cycle's
slots. ``opr_valid`` is high in cycle t+4 exactly when ``req_valid`` was high in
cycle t. The operand is the value of the youngest result for its physical
register that was presented on ``res_`` up to cycle t+2. A result presented in
cycle t+3 or later is not seen. Without holds (section 4.2) this gives the
outcomes below for a read of register P presented in cycle t and a result for
P presented in cycle t+d.

========== ==================================================================
d          Operand returned
========== ==================================================================
-1 or less the result (from its macro row once written there, else forwarded)
0 to 2     the result (forwarded)
3 or more  the older value
========== ==================================================================

Results on different buses in one cycle are ordered by bus number: bus 2 is
the youngest. When two buses carry the same index in one cycle, the higher
bus wins and the other result is discarded. A result for a constant
register is discarded.

4.2 Stall contract
------------------

``req_stall`` is high while a write buffer is at its threshold (section 4.3),
while the rows are cleared after a core reset, while ``rst_n`` is asserted,
and during a debug access. The contract below holds in both revisions
(section 4.3). The core must follow it:

* In a cycle that follows a cycle with ``req_stall`` high, the core presents
  no request, no slot destination, no result and no branch command. Such a
  cycle is called a held cycle. All other cycles are advance cycles.
* The core's execution pipeline holds in held cycles, so an operand on
  ``opr_`` is captured at the end of an advance cycle only.

The block holds its read pipeline, its destination pipe and ``opr_`` in held
cycles. Requests and branch commands in held cycles are ignored. Results are
never refused: one presented in a held cycle is still taken.

All timing in section 4.1 counts advance cycles only. A request presented in
advance cycle k returns its operand in advance cycle k+4 and sees the results
presented up to advance cycle k+2. ``opr_`` keeps its value through held
cycles.

4.3 Write buffers and back-pressure
-----------------------------------

Each partition keeps its own copy of the register file in four banks, bank
``number[1:0]``. A bank writes one result a cycle into its macros and keeps the
others in a write buffer of ``BUFFER_DEPTH`` (4) entries plus a skid of 5. A
bank raises its stall flag when its buffer holds the threshold number of
entries or more, and ``req_stall`` is the OR of the flags. With results spread
so that no bank gets more than one result in a cycle, no buffer grows and the
block sustains six reads and three writes in every cycle.

The block is delivered in a base and an ECO revision, which differ only in
the banks' back-pressure. The differences are listed below, with the values
at ``BUFFER_DEPTH`` 4 in parentheses.

============================ =========================== ===========================
Item                         Base revision               ECO revision
============================ =========================== ===========================
threshold (entries held)     ``BUFFER_DEPTH`` (4)        ``BUFFER_DEPTH`` - 3 (1)
peak occupancy under the     ``BUFFER_DEPTH`` + 5 (9)    ``BUFFER_DEPTH`` + 2 (6)
stall contract
macro write while the flag   lowest new result, then the oldest buffered result;
is high                      oldest buffered result      new results are buffered
============================ =========================== ===========================

In the ECO revision a bank whose flag is high writes its oldest buffered
result ahead of new results, which all enter the buffer in bus order, so the
buffer drains while results arrive. ``req_stall`` therefore rises earlier and
falls sooner. For example, at depth 4 two results for one bank presented in
cycle t, with its buffer empty, raise ``req_stall`` only in cycle t+2 in the
ECO revision and not at all in the base revision. Operand values, the
ordering rules of section 7 and the debug access are the same in both
revisions.

Results that still find no free entry are lost, those of the higher buses
first, and set the bank's flag in ``RF_OVERFLOW``. Under the contract this
cannot happen. In the ECO revision a result on bus 0 can also be lost while
the flag is high, because it then enters the buffer.

4.4 Predicates and loop status
------------------------------

A predicate write presented on ``res_`` in cycle t, or a branch command
presented in cycle t, is reflected on ``pred_value`` from cycle t+2 on. A
branch command presented in cycle t applies to read requests and slot
destinations presented in advance cycles after t. ``br_lc`` and ``br_ec`` in
cycle c show the effect of every command presented up to cycle c-2.

With ``br_`` budgets of 640 ps each way the branch unit registers the status
and uses it one cycle later, when the commands of the two cycles before are
still in flight. It must subtract those commands. A counted loop branch is
taken when LC is not zero or EC is greater than one, so EC must be known up
to 2 + 2 = 4 and LC up to 2 + 1 = 3. EC is therefore reported in three bits,
saturated at 7, and LC in two bits, saturated at 3.

5 Branch commands
=================

The command codes are given below. ``frame`` packs ``bof`` in ``br_data[6:0]``,
``sof`` in ``br_data[14:8]``, ``sol`` in ``br_data[22:16]`` and ``sor/8`` in
``br_data[27:24]``. The branch unit presents only frames with ``bof`` < 96 and
``sor`` <= ``sof`` <= 96. Other frames give undefined remapping.

==== ============ ===========================================================
Code Name         Outcome
==== ============ ===========================================================
0    nop          none
1    frame        load ``bof``, ``sof``, ``sol``, ``sor``; clear the three
                  rotating bases
2    lc_write     LC = ``br_data``
3    ec_write     EC = ``br_data[5:0]``
4    clrrrb       clear the three rotating bases
5    clrrrb_pr    clear ``rrb_pr``
6    cloop        if LC != 0: LC = LC - 1
7    ctop         see below
8    cexit        same outcome as ``ctop``
9    wtop         see below
10   wexit        same outcome as ``wtop``
11   reserved     codes 11 to 15, none
==== ============ ===========================================================

The modulo-scheduled branches update LC, EC and PR63 and rotate as follows.
PR63 is written before the rotation, so the value appears as PR16 after it.

============ ========================= ======== ======== ======= ==========
Command      Condition                 LC       EC       PR63    Rotate
============ ========================= ======== ======== ======= ==========
ctop, cexit  LC != 0                   LC - 1   EC       1       yes
ctop, cexit  LC = 0, EC != 0           LC       EC - 1   0       yes
ctop, cexit  LC = 0, EC = 0            LC       EC       0       no
wtop, wexit  ``br_qp`` = 1             LC       EC       0       yes
wtop, wexit  ``br_qp`` = 0, EC != 0    LC       EC - 1   0       yes
wtop, wexit  ``br_qp`` = 0, EC = 0     LC       EC       0       no
============ ========================= ======== ======== ======= ==========

A rotation decrements each base modulo its region: ``rrb_gr`` modulo ``sor``
(and stays 0 while ``sor`` is 0), ``rrb_fr`` modulo 96 and ``rrb_pr`` modulo 48.

6 Remapping
===========

A logical specifier is remapped with the current frame and bases as follows.

==== ========================= ================================================
File Logical specifier r       Physical number
==== ========================= ================================================
GR   0 to 31                   r
GR   32 to 32+sor-1            32 + (bof + (r-32+rrb_gr) mod sor) mod 96
GR   32+sor to 32+sof-1        32 + (bof + r-32) mod 96
GR   32+sof and above          outside the frame
FR   0 to 31                   r
FR   32 to 127                 32 + (r-32+rrb_fr) mod 96
PR   0 to 15                   p
PR   16 to 63                  16 + (p-16+rrb_pr) mod 48
==== ========================= ================================================

7 Ordering rules
================

Where two requests meet on one register or resource, the outcome is given
below.

============================================== ==============================
Case                                           Outcome
============================================== ==============================
one index on two buses in one cycle            higher bus wins
read of P, result for P d cycles later         table of section 4.1
result written to a macro while an older one   the older entry is dropped;
for P waits in the buffer                      the newer value is read
result for P drains from the buffer at the     the read returns the youngest
edge that captures a read address of P         value (youngest buffer entry,
                                               then the drained one)
results for P while the bank's flag is high    each enters the buffer behind
(ECO revision)                                 the older ones and reaches the
                                               macro in the order presented;
                                               the youngest value is read
two predicate writes to one physical number    higher write number wins
predicate write and loop command on the        the loop command's PR63 wins
physical number of PR63 in one cycle
branch command and request in one cycle        the request uses the old frame
debug write among traffic                      section 9.2
debug read among traffic                       section 9.2
============================================== ==============================

8 APB registers
===============

The registers are listed below. Unmapped addresses read 0 and complete with
``apb_pslverr``. Reserved bits read 0. A write to a read-only register is
ignored and completes without ``apb_pslverr``.

======= ================== ==== ============================================
Address Name               Type Fields
======= ================== ==== ============================================
0x000   RF_ID              RO   ``32'h5246_0001``
0x004   RF_STATUS          RO   [0] core in reset, [1] rows being cleared
                                (also high while the core is in reset),
                                [2] parity log valid, [3] any overflow
0x008   RF_PARITY_LOG      RO   [31] valid, [10:8] partition, [7:0] index
0x00C   RF_OVERFLOW        RO   bit ``4p+b``: bank b of partition p lost a
                                result
0x010   RF_INJECT          RW   [5:0] partitions whose macro writes store
                                inverted parity
0x020   RF_DEBUG_CTRL      RW   [7:0] index, [10:8] partition, [13:12] word,
                                [17:16] operation; a write starts it
0x024   RF_DEBUG_RDATA     RO   the word of the last debug read
0x028   RF_DEBUG_RSTATUS   RO   [0] parity error in the last debug read
0x030   RF_DEBUG_WDATA0    RW   value bits 31:0 for a debug write
0x034   RF_DEBUG_WDATA1    RW   value bits 63:32
0x038   RF_DEBUG_WDATA2    RW   [17:0] value bits 81:64
======= ================== ==== ============================================

Register reads and writes take no wait states, except a write to
``RF_DEBUG_CTRL``, which completes when the operation has completed in the
core, and a transfer that starts before the APB domain has left reset, two
``apb_pclk`` edges after ``apb_presetn`` rises, which waits until it has.

The operations of ``RF_DEBUG_CTRL`` are 0 read, 1 write and 2 clear errors
(the parity log and the overflow flags). Operation 3 completes at once with
``apb_pslverr``. A write that completes at once with ``apb_pslverr``
(operation 3, or the core in reset) leaves the register unchanged, and any
other write loads it. Word 0 selects bits 31:0, word 1 bits 63:32 and word 2
bits 81:64. Word 3 reads 0. An access that completes with ``apb_pslverr``
leaves ``RF_DEBUG_RDATA`` and ``RF_DEBUG_RSTATUS`` unchanged.

``RF_PARITY_LOG`` holds the first operand parity error after it was cleared,
with the partition (read port) and the physical index. An error counts in
the advance cycle in which its operand is taken (section 4.2). Of several in
one cycle, the lowest port is logged.

9 Debug access
==============

9.1 Sequence
------------

A write to ``RF_DEBUG_CTRL`` passes the operation to the core through a
four-phase handshake with two-flop synchronizers. In the core the access
raises ``req_stall``, waits until the chosen partition has no result in
flight and every buffer is empty, and then makes the access.

* A read takes the chosen partition's macro row of the index. The word
  selected by ``RF_DEBUG_CTRL[13:12]`` is returned in ``RF_DEBUG_RDATA`` and the
  row's parity is checked. A read of GR0, FR0 or FR1 returns its macro row,
  which holds zero. A read of partition 6 or 7 completes without
  ``apb_pslverr`` and returns 0 with no parity error.
* A write puts the value of the ``RF_DEBUG_WDATA`` registers on result bus 0,
  so every partition takes it. A write to a constant register is discarded.
* A clear empties ``RF_PARITY_LOG`` and ``RF_OVERFLOW``.

A debug access starts only when the core is idle and the rows have been
cleared after a core reset. Until then the APB write waits with
``apb_pready`` low. One started while the core is in reset completes at once
with ``apb_pslverr``.

9.2 Order against traffic
-------------------------

A debug access happens in a run of held cycles. It is ordered after every
result presented before those held cycles. A debug write is seen by the
requests presented in the last advance cycle before the held cycles and by
all later ones. Earlier requests do not see it.

10 Resets
=========

Each reset acts on its own domain alone.

================= ==========================================================
Event             Outcome
================= ==========================================================
``rst_n`` low     core state, buffers, pipelines, predicates, frame, LC,
                  EC, ``RF_PARITY_LOG`` and ``RF_OVERFLOW`` are cleared;
                  ``req_stall`` is high, results are
                  ignored, ``opr_valid`` is low; a debug access that the core
                  had acknowledged completes with its data; any other whose
                  request had been raised completes with ``apb_pslverr`` once
                  the rows are cleared; one still waiting for the core side,
                  or started during the reset, completes with ``apb_pslverr``
                  as soon as the APB side sees the reset
``rst_n`` rises   after two cycles of synchronization each bank writes zero
                  with correct parity into its 64 rows in 64 cycles, with
                  ``req_stall`` high; the first advance cycle follows
``apb_presetn``   the APB domain's registers (``RF_INJECT`` and the
low               ``RF_DEBUG_*`` registers) are cleared and ``apb_pready`` is
                  low; ``RF_PARITY_LOG`` and ``RF_OVERFLOW`` report core
                  state and keep their values; a debug access whose request
                  had been raised (*Dugite-RF Design Specification*, section
                  7.1) completes in the core and its result is dropped; one
                  that had not is not made
================= ==========================================================

After a core reset PR0 is 1 and every other predicate is 0, LC, EC and the
frame are zero, and every register reads as zero (GR outside the frame as
zero with NaT).
