.. ===========================================================================
.. README.rst   table of implementation runs
.. ===========================================================================

=====================================
Dugite-RF Runs
=====================================

1 Run table
===========

Each run that decided something has a record in this folder. The table
lists the stage that each run reached and its main figures. WNS and TNS are
setup at the SS corner, hold is the worst hold slack at FF, overflow is the
global-route overflow and DRC the router's violation count.

===== ============ ================ ========= ========= ========= ========= ===== ===========
Run   Level        Stage reached    WNS (ps)  TNS (ps)  Hold (ps) Overflow  DRC   Area (um2)
===== ============ ================ ========= ========= ========= ========= ===== ===========
001   rf_partition detailed place   +24.2     0         +0.3      0 (trial) --    4,022
002   rf_partition clock tree, hold +4.1      0         +10.0     --        --    4,418
003   rf_partition global route     +0.2      0         +10.0     0         21675 4,426
004   rf_partition global route     -7.2      --        +10.0     0         --    4,238
005   rf_partition sign-off run     -65.9     -141.5    +3.7      0         0     4,239
006   rf_partition sign-off run     +8.6      0         +5.6      0         0     4,219
010   rf_top       detailed place   --        --        --        --        --    1,581
011   rf_top       detailed place   -82.4     -101      -7.3      --        --    1,580
012   rf_top       detailed place   -420.3    -94,932   -7.5      --        --    1,545
013   rf_top       clock tree       -191.9    -81,874   +9.8      --        --    --
014   rf_top       clock tree       +1.3      0         +10.0     --        --    --
015   rf_top       global route     --        --        --        322 (25)  --    --
016   rf_top       global route     -280.7    --        +10.1     0         --    --
017   rf_top       global route     +3.2      0         +10.0     21        --    --
018a  rf_top       global route     +0.3      0         +10.0     51        --    --
018b  rf_top       global route     -324.8    -1,191    +10.1     0         --    --
020   rf_top       clock tree       --        --        --        --        --    --
021   rf_top       detailed route   +0.2      0         +10.0     0         357   --
022   rf_top       global route     --        --        --        --        --    --
023   rf_top       detailed route   +0.3      0         +10.1     0         4,713 --
024   rf_top       detailed route   +0.7      0         +10.0     0         4,229 --
025   rf_top       global route     --        --        --        38        --    --
026   rf_top       sign-off run     -7.4      -19.3     +7.0      0         0     1,727
027   rf_top       sign-off checks  -31.9     -112.7    +3.4      0         0     --
028   rf_top       global route     +0.3      0         +10.0     0         --    --
029   rf_top       sign-off checks  -64.3     -343.5    +2.9      0         0     1,921
030   rf_top       detailed route   +0.1      0         +10.0     0         --    --
031   rf_top       final (ECO)      --        --        --        --        0     --
032   rf_top       sign-off run     -126.6    -1,023.0  +8.4      0         0     1,926
033   rf_top       sign-off run     -72.1     -612.5    +3.4      0         0     1,978
033b  rf_top       final (ECO)      -64.9     -504.6    --        0         0     --
034   rf_top       sign-off run     -33.4     -122.4    +7.2      0         0     1,983
035   rf_top       final (ECO)      +1.2      --        +8.4      0         --    --
036   rf_top       sign-off run     +3.7      0         +7.8      0         0     1,978
037   rf_partition sign-off run     +1.7      0         +3.3      0         0     4,188
037   rf_top       sign-off run     +6.5      0         +7.9      0         0     1,984
038   rf_partition final (ECO)      +5.01     0         +3.25     0         0     --
039   rf_partition sign-off run     +17.2     0         +5.6      0         0     4,280
039   rf_top       sign-off run     +4.3      0         +6.8      0         0     1,982
040   rf_partition sign-off run     +17.2     0         +5.6      0         0     4,280
040   rf_top       sign-off run     +4.3      0         +6.8      0         0     1,982
041   rf_partition sign-off run     +4.9      0         +6.2      0         0     4,277
041   rf_top       sign-off run     +3.5      0         +6.5      0         0     1,984
042   rf_top       sign-off run     +2.4      0         +7.3      0         0     1,993
043   rf_partition final (ECO)      +13.0     0         +5.6      0         0     4,270
044   rf_partition sign-off run     +13.0     0         +5.6      0         0     4,270
044   rf_top       sign-off run     +5.6      0         +3.8      0         0     1,993
045   rf_top       sign-off run     +3.1      0         +7.4      0         0     1,993
046   rf_top       final ECO        -28.5     -28.5     +0.3      0         0     --
047   rf_top       global route     +15.1     0         +10.1     0         --    --
048   rf_top       sign-off run     +1.7      0         +5.3      0         0     2,251
049   rf_top       global route     +15.0     0         +10.0     0         --    --
050   rf_partition sign-off run     +13.0     0         +5.6      0         0     4,270
050   rf_top       sign-off run     +1.7      0         +5.3      0         0     2,251
050   rf_partition ECO sign-off run +0.2      0         +5.6      0         0     4,275
050   rf_top       ECO sign-off run +3.3      0         +4.1      0         0     2,251
051   rf_partition sign-off run     +13.0     0         +5.6      0         0     4,270
051   rf_partition ECO sign-off run +0.2      0         +5.6      0         0     4,275
051   rf_top       final stage      +4.8      0         +4.6      0         0     --
052   rf_partition sign-off run     +13.0     0         +5.6      0         0     4,270
052   rf_top       sign-off run     +1.7      0         +5.3      0         0     2,251
052   rf_partition ECO sign-off run +0.2      0         +5.6      0         0     4,275
052   rf_top       ECO sign-off run +3.3      0         +4.1      0         0     2,251
===== ============ ================ ========= ========= ========= ========= ===== ===========

Area is the standard-cell area of the level alone (the top without its
partitions). Figures before routing come from the flow's own estimates.
Run 003's DRC count is the detailed router's after its first pass; the route
had not converged when the run was stopped. Runs 010 and 011 time the top
with an ideal clock on partition views that are not those of a routed block.
Runs 005 and 006 give ``signoff``'s figures, after extraction, run 006
after its threshold-voltage ECO. Run 015 was stopped
after 25 rounds of global routing, with the overflow given. Run 016 was
stopped during the repair after global routing: its WNS is that repair's
worst, and its hold the figure after the tree. Run 017's slack is after the
tree; its global route failed with the overflow given. Runs 018a and 018b
differ in the weighing of layer assignment by resistance (off in 018b),
and run 018a's slack is after the tree. Run 020 was stopped in the tree
step, and run 022 (run 021 without the resistance weighing) in global
routing once run 021 had routed without overflow; neither decided
anything beyond the records of runs 021 and 018. Run 023 was stopped after
three passes of detailed routing, with the violations given. The slack of
runs 021, 023 and 024 is after the repair at global routing, and their
hold after the tree. The DRC column of runs 021 and 024 is the detailed
router's count after its last pass when this table was written; neither
had converged. Run 025 failed global routing with the overflow given. Run
026 gives ``signoff``'s figures after extraction, timed on the partition's views
(flat timing, by check-flat, is -198.2 ps), and its DRC column is the
router's count; the sign-off deck found 865 markers in the supply grid.
Run 027 gives the figures of ``signoff`` run on some of its checks (DRC
and LVS not run), flat timing -53.9 ps. Run 028's slack is after the repair
at global routing, and its hold after the tree. Run 029 gives the figures
of ``signoff`` run on some of its checks, before the ECO; hold at SS
missed by 4.8 ps there (``scan_in[25]``). Run 030 was stopped in the first pass of detailed
routing; its slack is after the repair at global routing, and its hold
after the tree. Run 031 routed its ECO without violations and stopped before
writing its results (record 031). Run 032 gives ``signoff``'s figures of its whole
run after the ECO; the DRC column there is the router's count after the
ECO, and the deck found nothing in the judged rules. Run 033 gives
``signoff``'s figures of its whole run; run 033b, the same flow without the
clock input buffer in a second checkout, gives the flow's own extraction
after its ECO, and was not signed off. Run 034 took run 033's routed
database through a new final stage and gives ``signoff``'s figures of its
whole run. Run 035 gives the flow's own extraction at the end of its final
stage, and was not signed off. Run 036 gives the figures that ``signoff``
wrote to ``runs/signoff.csv``, and its DRC column is the router's count
after the ECO; the command's report and verdict, and the logs and
databases of runs 035 and 036, were lost with the machine that ran them. Run 037 rebuilt both levels from an empty build folder with the flow
of run 036 (``make partition-views``, then ``make top-final``) and gives
``signoff``'s figures of each level's whole run (record 037). Run 038 gives the
flow's extraction after its repair with rerouting, before the second
swap, and was not signed off (record 038). Runs 039 and 040 ran ``make
signoff`` from an empty build folder on the same flow and gave the same
figures; run 039's logs and build were lost with its machine before its
checks ended (records 039 and 040). Run 041 rebuilt both levels from the
partition's clock tree on, with the new branch setting, and both levels
end in SIGNOFF PASS (record 041). Run 042 rebuilt the top from its
floorplan on the partition views with the clock derate in their checks,
and both levels end in SIGNOFF PASS again (record 042). Run 043 rebuilt the partition
from its clock tree on with the tree's single-load stages taken out, and
gives the flow's extraction after its final ECO; it was not signed off, and
its top was not built (record 043). Run 044 ran ``make signoff``
from an empty build folder on the flow of run 043; its partition equals run
043's, and both levels end in SIGNOFF PASS (record 044). Run 045 rebuilt the top from its floorplan on
views whose setup checks are tables over the data edge, on run 044's
partition, and both levels end in SIGNOFF PASS with every project check
passing (record 045).

Run 046's final ECO ended after its record was written, with setup -28.5
ps and 51 slew violations at extraction (record 047). Run 047 held the
outputs to a 320-ps edge and limited fanout to 32, and was stopped in
detailed routing since its global route left 146 outputs over the limit
(record 047). Run 048 put repeaters on the outputs at placement and port
buffers in the final ECO, and the top ends in SIGNOFF PASS on run 044's
partition; run 049 tried a staggered last repeater and was stopped in
detailed routing (record 048).

Run 050 is release 1.0: ``make signoff`` from an empty build folder at
commit 21267a6, stopped in the top's detailed routing once its sign-off
runs had been refused, then ``make release`` at commit 4024898 in the same
folder. Both revisions end in SIGNOFF PASS at both levels with the figures
of runs 044 and 048, and the release runs pass (record 050).

Run 051 rebuilt both revisions from an empty build folder with ``scan_en``
timed in shift. Both partitions end in SIGNOFF PASS with run 050's figures
and 4,644 more timed endpoints; the tops' sign-off runs were stopped in
their DRC with no fail, the clock check passes on the views' new arcs, and
the flat check fails on the partitions' ``scan_en`` budget (record 051).

Run 052 gave the partitions' ``scan_en`` 4,800 ps in shift, a sign-off
constraint that the flow does not read, and signed off all four
configurations with ``--record`` on run 051's databases: SIGNOFF PASS with
run 050's figures but for the endpoint counts, the release bars pass on
all four, and the flat check passes (record 052).
