.. ===========================================================================
.. 030-top-port-nets.rst   rf_top with spaced port nets and a clock input buffer
.. ===========================================================================

==================================================
Run 030: Spaced North and South Port Nets
==================================================

1 Diagnosis
===========

Run 027's 59 slew misses at SS (limit 320 ps, the Liberty's) were of four
kinds, read from its final database and sign-off's ``timing/func/SS/max_slew.rpt``:

- North and south port nets, each driven by the port's ``BUFx2_ASAP7_75t_R``
  (the specification's driver) over 160 to 197 um to a buffer in the band.
  On M5 in the partitions' free edge strips and in the channels
  (``apb_paddr[11]`` 160 um, ``scan_in[5]`` 184 um) they reached 513 to
  577 ps; ``scan_in[19]`` ran 159 um on M3. Run 028's region adjustment
  moves such nets to M7, but on M7 too they reached 362 to 371 ps
  (``req_dst_file[1]`` 160 um, ``req_valid[5]`` 171 um, and the clock's
  own port net, 197 um, 37.5 fF and 2.56 kohm in sign-off's SPEF). Their
  slew comes mostly from the BUFx2's load, and some buffers stood at the
  band's far edge, 28 um further than its near one.
- ``scan_in[26]``, stitched after the ports were buffered, met a scan flop
  with no buffer between (``port_buffers``).
- A band net of 181 um on M6 with eleven loads, driven by a BUFx2 that the
  repair at placement had left (``_03891_``, 390 ps at its loads).
- Two flops' pins near the slow nets (345 ps).

The channels between partitions carry no cells in the plan, and the
partitions have no rows, so no buffer can stand nearer the north and south
pins than the band's edge.

2 Changes
=========

Run 030 is run 029 with four changes.

- The north and south port nets (329) are routed at three times the
  minimum spacing on M2 to M7 (``create_ndr``, ``flow/rf_top/grt_layers.tcl``),
  which leaves a free track beside each and takes most of its coupling.
- Each such port's buffer is moved, after global placement, to the band's
  row nearest its pin, under the pin (``flow/rf_top/port_buffers.tcl``);
  an input port that meets logic with no buffer gets a ``BUFx6f`` first
  (four did: ``scan_in[24]`` to ``[26]`` and one other).
- The clock port drives a ``BUFx12`` (``clock_input_buffer``) in the band's
  north row under the pin, which drives the root buffer
  (``flow/rf_top/cts_prepare.tcl``).
- The repair after placement and global routing aims 20% under the slew
  limit (``SLEW_MARGIN = 20``, ``flow/rf_top/config.mk``).

3 Run
=====

It ran from synthesis at 7 threads (synthesis again, since the flow's
configuration is one of its inputs; its netlist differs from run 029's only in the source paths that Yosys notes).

=================================== =============== ===============
Figure                              Run 029         Run 030
=================================== =============== ===============
Partition clock pins after the      248.9-251.3     244.4-247.6
tree, flow's estimate (ps)
Extra rounds of global routing to   21              24
no overflow
WNS after the repair at global      +0.30           +0.09
route (ps)
Detailed routing, first pass        33 min, 6,534   80% after 62
                                    violations      min (4,200);
                                                    no further
                                                    report by 95 min
=================================== =============== ===============

The flow's estimates do not model the spacing rule, so they show little
change. Detailed routing's first pass slowed down sharply after 80% of its
work, and the run was stopped after 95 minutes in that pass, while the
machine also ran run 029's sign-off checks (load average 25 to 30 on 15
cores, against 14 threads for the two routers). The rule applies on M2 to M5
too, where each such net meets its buffer in the band, whose M2 and M4 are
55% and 60% used; that is the likely cause, and it was not measured. The
next attempt gives the rule to M6 and M7 only, where the nets cross the
partition rows. None of run 030's changes is in the checkout's flow.
