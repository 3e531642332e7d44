###################################################
Routed run and sign-off of the frozen RTL (863340d)
###################################################

1. Run
======

The flow ran from synthesis to GDS on an export of commit 636b3a5 through
global routing, and on an export of 863340d from detailed routing on (the
two commits have the same flow inputs, so every stage up to global routing
was reused by its content hash). It is the first run with the PCIe header
(RTL of 78d63f8), the calibrated RC table, the scan chains stitched by
placement and the 20 ps skew allowance between the clock pins. A first
detailed routing was stopped by the out-of-memory killer, with two other
routing sessions on the machine, and was run again alone on 12 threads.

=================  ===========  ==================================================
Stage              Time         Result
=================  ===========  ==================================================
Synthesis          3 min        52,859 cells, 9,940 flops
Placement          10 min       -50.3 ps with the 60 ps margin, TNS -9,453 ps
Clock tree         11 min       -19.6 ps with the 30 ps margin, hold +8.8 ps FF
Global route       10 min       -19.7 ps with the 30 ps margin, no overflow
Detailed route     71 min       0 violations after 6 iterations
Final and GDS      10 min
=================  ===========  ==================================================

The sign-off command ran on the result in both modes with ``--record``
(``signoff run signoff/iwb.toml --record -j 10``, 17 minutes). Its summary
is in runs/signoff/863340d_summary.txt and its figures in runs/signoff.csv.

2. Sign-off
===========

The run gives SIGNOFF FAIL with 25 groups passing: DRC (the deck on 159 of
the die's 792 windows, 0 violations), LVS, routing, grid, power (116.8 mW on
the workload at TT), IR drop (0.95% on VSS, 0.90% on VDD against 2.5%),
gate-level simulation of both netlists (24 of 24), equivalence, crossings,
structure, constraints, exceptions, coverage and mutants. Three groups fail.

============  ===============================================  ================================================
Group         Finding                                          Cause
============  ===============================================  ================================================
slack         setup -8.9 ps at SS on 20 endpoints, TNS         stream-table lookup to the ingress header queue;
              -118 ps                                          the queue's write enable drives 163 loads, and
                                                               117 ps of skew and derate lie between the two
                                                               registers
slack         hold -27.6 ps at SS, -16.9 ps at FF, at most 5   ``scan_in[2]`` reaches the first scan input of
              endpoints                                        its chain with no port buffer
electrical    slew over 320 ps on 7 pins at SS (324 ps) and    no repair on extracted parasitics yet
              27 at FF (329 ps); ``scan_in[2]`` without a
              port buffer
clocks        24 of 1,610 port registers 72 ps ahead of the    the ingress write-data registers at the notch
              mean at SS (limit 58.8 ps); clock slew 85 ps     sit on an early branch with a slow leaf
              at TT on one of them
============  ===============================================  ================================================

Each stands in signoff/pending. Against the run of e89d642, setup improved
from -18.5 to -8.9 ps and FF hold at the data macros closed, with the
calibrated RC table in the repair from placement on.

3. Flow and sign-off disagree
=============================

The flow's final report read -62.2 ps of setup where sign-off reads -8.9 ps.
The flow's own extraction took its via resistance from the layers, where
the calibrated table had doubled it for the estimates: the fit over the long
nets of 6_final.spef gives 34.2 ohm a via against 17.3 in the run of
e89d642. Commit 8326213 puts the platform's via resistance back before the
final extraction, and the final stage of this run was repeated with it.

4. Hold cells
=============

The global-route database holds 5,795 cells named ``hold*``, 4,638 of them on
paths to a scan input. Chains ordered by placement link neighbouring flops
with short wires, which need hold delay at FF where the chains in name order
had wire. Ordering each chain by clock leaf after the tree, so that linked
flops share a clock buffer, is the next step for this count.

5. Target measurements
======================

With the final stage repeated at 8326213 (platform via resistance in the
extraction), the flow's final report equals sign-off's worst setup slack,
-8.9 ps. ``make measure`` on that result gives the figures below
(runs/measure_863340d/).

=====================================  ============  ============================  ======
Target                                 Limit         Measured                      Result
=====================================  ============  ============================  ======
Utilization at the floorplan           52%           52.0% (53.9% final)           PASS
SLVT share of the standard cells       at most 35%   0.7% (418 of 61,777)          PASS
cfg_clk mean less core_clk mean        within 30 ps  +1.1 ps SS, +3.8 ps FF        PASS
Median wire delay, estimate / RCX      within 8%     0.951                         PASS
Long nets with capacitance within 10%  at least 90%  30.3%                         FAIL
Loss, placement to clock tree          60 ps         269.9 ps, 414 endpoints over  FAIL
Loss, clock tree to routed             30 ps         73.0 ps, 141 endpoints over   FAIL
=====================================  ============  ============================  ======

The clock-tree to route loss fell from 102.0 ps (578 endpoints over) in the
run of e89d642 to 73.0 ps (141 over) with the calibrated table.

6. Scan flush
=============

The flush test ran on the final database of this run
(``python3 tests/scan/flush.py --odb .../6_final.odb``, the command of
``make scan-flush``, 2 minutes): all 16 chains shift their patterns with no
mismatch, and all 9,936 scan flops of the netlist are on a chain. The copy
with two scan inputs swapped fails on those two chains alone
(runs/scan_flush_863340d.txt).

7. Sign-off with the pending list
=================================

The sign-off command ran again on the same database from commit 587e6b6,
whose signoff/pending lists each miss above (``signoff run
signoff/iwb.toml -j 10``, 16 minutes). It gives SIGNOFF OPEN: 26 groups
pass, slack, clocks and electrical are open on listed items only, and the
record check finds every figure within 2% of runs/signoff.csv
(runs/signoff/587e6b6_summary.txt).

8. Views
========

``make views`` wrote every hand-off view of this database in 3 minutes:
GDS (103 MB), LEF abstract, netlist, SDC, Liberty for SS and FF (each from
a session of its own) and the SPEF. The views were not read back at a top.
