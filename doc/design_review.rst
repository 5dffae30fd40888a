.. ===========================================================================
.. design_review.rst   review findings against the plan and their cover
.. ===========================================================================

=====================================
Dugite-RF Design Review
=====================================

1 Scope
=======

The plan was reviewed twice before design work by reviewers who had no part
in it and were given the requirements and the plan alone. Each finding below
has its failing case, the fix, and the test or run that covers it. A cover
named "planned" has not run yet.

2 Findings
==========

The findings of both reviews are listed below.

==== ============================================ ======== ======================================= ==========================
No.  Failing case                                 Severity Fix or reason for none                  Cover
==== ============================================ ======== ======================================= ==========================
R1   Depth 8, bank at 7 entries: two results in   high     stall contract and a skid of 5 entries  Murphi bank model; bench
     cycle n fill it, two more in n+1 from                 above ``BUFFER_DEPTH``; overflow is     run ``conflict`` (base
     bundles issued before the stall was seen:             sticky in ``RF_OVERFLOW``               revision; the change:
     one is lost                                                                                   planned)
R2   ``sof`` 16, ``sor`` 8, ``rrb_gr`` 7: GR40 (a high     ``rrb_gr`` only inside the rotating     bench run ``remap``
     local) mapped to bank 3 instead of bank 0;            region, counts modulo ``sor``, 0 while
     ``ctop`` with ``sor`` 0 rotated ``rrb_gr``            ``sor`` is 0
R3   LC 1, loop branch every cycle: status lags   high     status latency stated as two cycles;    bench run ``loop``
     two commands and the branch unit resolves             the branch unit subtracts commands in
     on stale counts                                       flight
R4   321 ``res_`` and 573 ``opr_`` pins at the    high     pins spread over at least 120 um of     top pin placement (run
     band's 20 um east end: not enough M4/M6               the east edge on M4 and M6, buses on    010); top global route
     tracks                                                M6 over the partition rows; the pins    without overflow on the
                                                           keep clear of the M8 straps' rows and   30-um band, pins over
                                                           the result pins are packed to the band  124.4 um (run 021);
                                                                                                   detailed route without
                                                                                                   violations (run 026)
R5   Macro Liberty gives 4.6 mW at 850 MHz and    high     run-time Liberty copy without internal  partition sign-off power
     ``macro_mw`` adds 2 mW                                power tables                            report: 17.06 mW for the
                                                                                                   eight macros on the
                                                                                                   workload (run 005)
R6   IR share of 2.0% at the top missed with bump medium   0.5% per partition, 2.5% at the top;    partition ``ir``: 0.314%
     feeds                                                 feeds under bumps at 40 um pitch        VDD, 0.233% VSS (run
                                                                                                   006, pass); top ``ir``:
                                                                                                   1.893% VDD, 1.866% VSS
                                                                                                   (run 033, pass)
R7   Rows never written report parity errors      medium   every bank writes zero with parity      bench run ``core_reset``;
     after power-up                                        into its 64 rows after ``rst_n``        four-state reset
                                                                                                   simulation
R8   Y (newer) buffered behind X (older); X       medium   select order RR, RD, youngest buffer    bench run ``forward``;
     drains at the edge that captures a read of            entry, retiring register, macro         Murphi bank model
     the register and X is returned
R9   Core reset after a debug read's acknowledge  medium   core-side read data register has no     bench run ``core_reset``;
     is sampled: APB returns zero with OKAY                reset                                   Murphi debug model
R10  Debug write on an idle slot finds a full     medium   debug write stalls issue, waits until   bench runs ``conflict``
     buffer and is lost                                    the buffers are empty, then uses bus 0  and ``debug``
R11  ``cells`` ceiling of twice the estimate      medium   not changed: ``cells`` is a ceiling;    first synthesis count
     allows three times the estimate                       ``BUFFER_DEPTH`` is set against the     (run 001)
                                                           planned size at the first synthesis
S1   Stall holds results and execution but not    high     read pipeline, destination pipe and     bench run ``hold``;
     reads: a read accepted in the stall cycle             ``opr_`` hold in held cycles; timing    Murphi bank model
     misses its producer's result, and operands            counts advance cycles
     leave while execution is held
S2   Base buffer has no load path for a bus-0     high     every entry loads from every bus; bus   synthesis check of the
     result, which the change of requirement 6             0 enters during the row clear in the    bus-0 path (run 001);
     needs for three results a cycle                       base                                    bench run ``conflict``
S3   EC reported up to 3: a one-cycle loop ends   high     EC reported in 3 bits, saturated at 7   bench run ``loop``
     one stage early
S4   ``wtop``/``wexit`` rotated by LC and EC      high     the qualifying predicate rides with     bench runs ``remap`` and
     instead of the qualifying predicate                   ``wtop``/``wexit``; they rotate unless  ``loop``
                                                           it is 0 and EC is 0
S5   Debug write during the row clear after a     medium   debug access waits with ``apb_pready``  bench run ``core_reset``
     core reset is acknowledged and lost                   low until the rows are cleared
==== ============================================ ======== ======================================= ==========================

3 Sizes at the first synthesis
==============================

The first synthesis of the partition gave 32,563 cells at ``BUFFER_DEPTH`` 8
and 24,167 (20,852 without buffers and ties) at depth 4, which stands
(run 001). The specification's section 10 gives the reasoning.
