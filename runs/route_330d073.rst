###################################################################
Run of 330d073: placement estimate scaled for setup, hold unscaled
###################################################################

1. Run
======

``make signoff FLOW_THREADS=8 ROUTE_THREADS=13 SIGNOFF_ARGS=--record`` ran
in a clean clone. It started at 019e9a3, which scales the placement
estimate by the detour factor alone, and was stopped after that commit's
global route (section 3). Commit 330d073 adds the hold estimate, and the
run went on in the same build from placement. Synthesis, floorplan and
global placement were kept from the first start: their inputs differ only
in the two lines that the table adds for hold, which none of them reads
(their stage stamps were written for the new inputs by hand, and every
later stage ran). A clean ``make signoff`` at 330d073 reruns those three
stages with the same inputs. The table gives the wall time of each stage.

==================  ==========  ===============================================
Stage               Time        Result
==================  ==========  ===============================================
Synthesis           3.4 min     52,859 cells (first start)
Floorplan           1.7 min     52.0% utilization (first start)
Global placement    6.4 min     (first start)
Placement           4.0 min     worst setup -84.7 ps with the 60 ps margin and
                                the 40 ps tree estimate, 679 hold misses
                                repaired
Clock tree          9.1 min     setup -30.1 ps with the 30 ps margin on three
                                SRAM write-data pins, hold +4.5 ps FF
Global route        12.6 min    no overflow, setup +23.6 ps with the route
                                margin, hold +7.3 ps FF, 682 hold misses
                                repaired (352 buffers)
Detailed route      90.0 min    0 violations
Timing ECO          8.0 min     12 Vt swaps for hold, 1 for slew; no cell
                                added, nothing routed again
Final and GDS       7.7 min
signoff run         about 20    SIGNOFF PASS
                    min
==================  ==========  ===============================================

2. Cause and fix
================

The loss from the clock tree to the routed block on b8312b6 was spread over
whole paths. On the 325 endpoints of u_ingress/header_queue_q (largest loss
56.8 ps) every cell of the worst path grew by 1 to 9 ps, with no inserted
cell: the routed wire load of its nets was up to 55% above the estimate of
the tree stage (``make measure-path-cells`` from cts to route, 24 listed
endpoints: 32.5 ps a path from cells of the same master, 14.5 ps from
wires, 34.7 ps from inserted cells).

Before global routing the flow estimates each net on its Steiner tree with
the mean values of M3 and M4. ``make rc-placement`` (new) compares that
estimate with extraction on the same routed database
(runs/stage_margins/b8312b6_rc_placement.txt)::

  long nets compared     4466 (0 missing in the estimate)
  capacitance median     1.184 extracted over estimated
  arcs compared          3738 (0 missing), 1327 at 1 ps or more
  wire delay median      1.403 extracted over estimated
  wire delay total       8459.2 ps extracted, 6317.4 ps estimated

A detour factor of 1.18 on both resistance and capacitance per um meets
both medians (1.18 on capacitance, 1.39 on delay). The kit's table now
writes the scaled values for setup and the unscaled ones for hold
(doc/kit.rst, section 5.5).

3. Trial with the factor alone (019e9a3)
========================================

With the scaled values for hold repair too, placement and the tree stage
saw slower data paths than the routes give, and left hold misses to the
global route. Its repair found 808 endpoints (total -1,756 ps, SRAM write
data, ingress write data and tag write data) and inserted 1,043 hold
buffers, against 406 endpoints (-371 ps) on b8312b6. The run was stopped
there. Commit 330d073 repairs hold at placement and after the tree on the
unscaled Steiner estimate, the shortest that a route can take, and
switches back for setup.

4. Stage margins
================

Slack is read as ``make measure`` reads it: slow corner, the functional
mode as signed off, no stage margin, placement parasitics up to the tree
and the global routes or extraction after it. The global-route figures
come from ``stage_margins.tcl`` with LATE_STAGE=grt on each run's
databases (runs/stage_margins/330d073_stage_margins_grt.txt and
b8312b6_stage_margins_grt.txt), the routed ones from ``make measure``.

The table compares the two runs at each boundary.

=================================  ==================  ==================
Boundary, figure                   b8312b6             330d073
=================================  ==================  ==================
Placement to tree, largest loss    122.4 ps            128.4 ps
Placement to tree, over 60 ps      216 of 1,000        7 of 1,000
Tree to global route, largest      101.8 ps            66.7 ps
Tree to global route, over 30 ps   216 of 1,000        124 of 1,000
Tree to routed block, largest      113.8 ps            98.9 ps
Tree to routed block, over 30 ps   589 of 1,000        198 of 1,000
=================================  ==================  ==================


After placement the groups of b8312b6 are gone. The egress skid entries,
address and user registers from m_axi_awready (175 endpoints among the
worst 1,000) and the stream table's page_write_data_q (45) lose at most
56.3 ps, against up to 84.4 ps. The seven
endpoints left over the margin are SRAM write data of u_meta_seq and
u_meta_addr (largest 128.4 ps at u_slots/u_meta_addr/u_mem/wd_in[58]),
which gain hold cells after the tree, as on b8312b6.

After the tree the 325 endpoints of u_ingress/header_queue_q fall to 4
over 30 ps, and the whole count from 589 to 198. The groups left are
u_egress/aw_skid_q from m_axi_awready (88, up to 53.6 ps) and
u_egress/b_count_q and m_axi_bready from m_axi_bvalid (up to 73.2 ps), where
the global route's hold repair adds buffers after the ports' input buffers,
the stream table's lk_frame (16, up to 73.3 ps, 47.1 ps of it wire), and
SRAM write data (5, up to 98.9 ps at
u_slots/u_meta_addr/u_mem/wd_in[56]), which gain hold buffers at the global
route against its clock estimate (runs/stage_margins/b8312b6_clock_wires.txt).
The target is still missed at both boundaries.

5. Clock tree experiment (not taken)
====================================

A second change was tried on the clock tree stage alone, on the placed
database of b8312b6 (``make cts`` in a copy of that build): an entry chain
of the tree's buffers from each clock pin to the centre of the tree's
roots, one every 50 um, in place of the small buffers that the tree
builder's repair strings on that net, and a balance pass that measures
the delay of each node's balance buffers and takes the nearest count, and
removes a buffer where a step overshot. The results are in
runs/stage_margins/b8312b6_cts_entry_balance.txt.

=====================================  ==================  ==================
Tree stage on the placement of         b8312b6 flow        Experiment
b8312b6
=====================================  ==================  ==================
core_clk mean insertion, SS            451.8 ps            489.7 ps
core_clk skew, SS                      40.8 ps             28.6 ps
Largest loss, placement to tree        122.4 ps            150.6 ps
Endpoints over 60 ps                   216                 145
=====================================  ==================  ==================

The balance steps held the registers within 28.6 ps, but the entry was
slower than the repair's buffers: after four BUFx12 over 150 um the gated
tree's root buffer was reached at 184.5 ps on the late derate, against
158.2 ps, and the register tree's delay chain starts north of the roots'
centre, so the insertion rose by 38 ps. The tree stage's hold repair
then put a 111 ps HB4xp67 after m_axi_awready on the paths to
u_egress/m_axi_awaddr, which lost up to 150.6 ps. The change was not
taken.

6. Sign-off and project checks
==============================

``signoff run`` gave SIGNOFF PASS for iwb with 27 checks passed, among
them slack, electrical, DRC (3 of 3 items), LVS, equivalence, gate-level
simulation, clocks, IR drop and power (runs/signoff/330d073_summary.txt,
runs/signoff.csv). The table compares the main figures with run b8312b6.

================================  ==============  ==============
Figure                            b8312b6         330d073
================================  ==============  ==============
Verdict                           SIGNOFF PASS    SIGNOFF PASS
Setup slack, SS                   +24.2 ps        +8.8 ps
Hold slack, FF                    +5.04 ps        +5.13 ps
Slew over the limit               0 pins          0 pins
Power, workload at TT             117.1 mW        117.5 mW
Standard-cell area                8,583.6 um2     8,795.2 um2
Wire length                       681,866 um      680,831 um
Static IR drop, VDD and VSS       0.90%, 0.95%    0.96%, 0.95%
core_clk skew, routed, SS         46.7 ps         49.1 ps
Hold cells at the global route    1,980           2,443
ECO stage                         20 cells added  13 Vt swaps,
                                  and 498 nets    nothing routed
                                  routed
================================  ==============  ==============

The IR drop figures are the worst drop of each rail in sign-off's static
analysis (6.75 mV of 0.7 V on VDD, 6.65 mV on VSS). Setup after routing
is 15.4 ps less than on b8312b6: the ECO stage of b8312b6 gained 22.5 ps by
its buffer repair, and this run's Vt swaps closed hold and slew without
one. The 2.5% more cell area comes from the repairs before routing, which
now see the longer wires.

``make signoff`` ran its checks after the sign-off command; the table gives
each exit status, so ``make signoff`` itself ends with exit status 2 from
``make measure``.

==============================  =====  =======================================
Check                           Exit   Result
==============================  =====  =======================================
Scan flush, final netlist       0      16 of 16 chains
Reset X check, RTL and netlist  0      0 unknown in 4 cases
Flow checks                     0      PASS
Utilization                     0      52.0% at the floorplan
SLVT share                      0      0.6%
Clock tree offset               0      cfg_clk 6.6 ps from core_clk at SS
RC correlation                  2      wire delay 0.966 (PASS); capacitance
                                       of long nets 28.3% within 10% (FAIL)
Stage margins                   2      128.4 ps lost after placement, 7 of
                                       1,000 over 60 ps; 98.9 ps after the
                                       tree, 198 over 30 ps (FAIL)
Hold cells at the global route  0      2,443: 1,321 port inputs, 1,094 scan
                                       links, 28 register paths
==============================  =====  =======================================

The figures are in runs/measure (run named ``commit 330d073``).
``make rc-placement`` on this run's routed block gave a capacitance median
of 1.004 (runs/measure/rc_placement.txt, doc/kit.rst section 5.5).

7. Not run or not met
=====================

* Stage margins: both boundaries still miss (128.4 ps and 98.9 ps). After
  placement the loss is the tree stage's hold cells on SRAM write data.
  After the tree, cells inserted between the stages make 54.1 ps of the
  mean of the 20 largest losses (runs/measure/stage_loss.txt): buffers of
  the global route's hold repair after m_axi_awready (33.5 ps) and
  m_axi_bvalid (67.7 ps) and on SRAM write data (95.6 ps on the mean of
  five), while the wires add 7.5 ps and the cells of the same master give
  12.0 ps back.
* RC correlation, capacitance: 28.3% of long nets within 10%, unchanged by
  this run (the global-route table was not changed).
* Hold cells: 2,443 at the global route, above the 1,500 of the closure
  plan; the scan links rose from 781 to 1,094 and the port inputs from
  1,159 to 1,321. Their reason stands as on b8312b6 (port inputs with a
  minimum input delay of 0 ps); the rise of the scan links was not
  examined.
* ``make views`` and ``make views-check`` were not run on this build, and
  ``signoff run --release`` was not run on it.
* Synthesis, floorplan and global placement ran once, in the first start
  (section 1). The flow inputs of the landing commit differ from 330d073 in
  comments of layer_rc.tcl and in the text that rc_placement.py prints.
