.. ===========================================================================
.. 047-top-port-edges.rst   output port edges and the scan-enable leaf
.. ===========================================================================

=====================================================
Run 047: Output Port Edges and the Scan-Enable Leaf
=====================================================

1 Run
=====

Commit 1c843ef in a checkout of its own, with a copy of run 044's partition
build. The partition's stages were kept by the stage script (their inputs
differ from run 044's in comment lines only, and the stamps were written
again for the new hash), ``make partition-views`` wrote the three views with
the current script, and ``make top-final`` built the top from its synthesis
(7 threads), since the top's SDC changed. The run was stopped in detailed
routing once its global route had been read (section 3), and the top was
built again as run 048.

2 Causes in run 046
===================

The final ECO of run 046 ended after this record's predecessor was
written: after its rerouting, extraction read setup -28.50 ps at
``opr_data[20]`` and 51 slew violations. Both misses of run 046 were
traced on its ``6_1_fill.odb`` with the extracted SPEF.

The output ``opr_data[20]`` is driven by its port buffer ``output779``
beside ``u_partition_0``. Its net took 380 um of wire for 252 um of
distance, with 227 vias, and the guides show the same path:

===== ========== ===== ========== ===== ==========
Layer Wire (um)  Layer Wire (um)  Layer Wire (um)
===== ========== ===== ========== ===== ==========
M2    19.2       M4    46.0       M6    139.7
M3    60.1       M5    9.7        M7    105.8
===== ========== ===== ========== ===== ==========

Global routing changes layer every few microns along the band, since the
band's east end carries the result buses and the operands of all six
partitions, more east-west nets than M6's 420 or so tracks there hold. The
estimate after global routing saw the same route (952 ps edge, 318.9 ps of
wire), and setup at +16.2 ps met the 15-ps margin, so nothing was repaired.
No limit applied to the ports: 159 of the 574 outputs had edges over 350
ps at their pins after routing, up to 1,036 ps.

The 94 scan-enable violations lay on one net, ``net2956``, which the
BUFx24 ``wire2957`` drives to 86 SE pins spread over 29 x 10 um. Global
routing's estimate gave 238 ps at the pins and extraction 372 ps, since
the estimate takes every signal wire at M6's values while this net runs on
M2 to M4 (36, 43 and 7 um, 223 vias). Record 046 named ``_16005_`` as its
driver, which is wrong: ``_16005_`` is the buffer of ``pred_value[0]``,
whose net ran 137 um on M2 (391 ps).

3 Fixes and the global route of run 047
=======================================

The SDC now holds every output to a 320-ps edge (``set_max_transition``),
and placement's repair limits each net to 32 loads (a flow setting in
``port_buffers.tcl``; the committed SDC sets no fanout limit). Placement
inserted 3,378 buffers (run 046: 3,242) and the tree step ended at +5.5 ps.

Global routing's estimate then gave 146 outputs over 320 ps before repair.
Repair at global route found 247 slew violations and inserted 38 buffers,
and left the port nets as they were: it sizes and buffers by the placement
estimate, on which these nets are short of the limit. Two trials of global
routing alone on the run's ``4_cts.odb`` (4 threads) gave:

========================== ========= ============= ========== =========
Trial                      Time      Outputs over  Overflow   WNS
                                     320 ps
========================== ========= ============= ========== =========
FastRoute, as the flow     661 s     146           0          -7.6 ps
CUGR (``-use_cugr``)       6 s       39            847        -936.2 ps
========================== ========= ============= ========== =========

CUGR left 6,027 nets with overflow and was not taken further. A third
trial, with less M2 and M4 capacity in the band by region adjustment, left
the layers' resources as they were and so tested nothing. The run was
stopped, and placement now puts repeaters on the outputs (run 048).
