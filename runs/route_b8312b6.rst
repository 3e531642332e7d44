#################################################################
Run of b8312b6: ECO buffer repair routed, SIGNOFF PASS
#################################################################

1. Run
======

``make signoff FLOW_THREADS=8 ROUTE_THREADS=13 SIGNOFF_ARGS=--record`` ran
in a clean clone with an empty build folder. It started at b1f3999 and
took two later commits from main before the stages that they change: the
ECO stage's slew and capacitance margin (0550412, taken during the
detailed route, before the ECO stage began) and the removal of the hold
and slew rows from signoff/pending (b8312b6, taken before the second
sign-off command, see section 3). The flow inputs of every stage are
those of b8312b6, so a clean ``make signoff`` at b8312b6 repeats this run.
The run was held once between the global route and the detailed route
(about 30 minutes), while a test of the ECO stage used the memory that a
detailed route needs.

The stages up to the global route have the same inputs as run 0ad1a33
(runs/route_0ad1a33.rst), and their databases came out the same: the
global-route database and the detailed-route database (5_2_route.odb)
are byte for byte those of 0ad1a33 (cmp). The table gives the wall time of
each stage.

==================  ==========  ===============================================
Stage               Time        Result
==================  ==========  ===============================================
Synthesis           3.8 min     52,859 cells
Floorplan           2.1 min     52.0% utilization of the notched core
Global placement    7.3 min
Placement           4.9 min
Clock tree          10.2 min
Global route        11.0 min    no overflow, setup +37.4 ps with the route
                                margin, hold +5.8 ps FF
Detailed route      86.1 min    0 violations
Timing ECO          23.9 min    23 Vt swaps, 20 cells added, 2 resized, 498
                                nets routed again, 0 violations
Final and GDS       6.4 min
signoff run         21 min      SIGNOFF PASS
==================  ==========  ===============================================

2. Timing ECO stage
===================

Run 0ad1a33 ended with hold -1.83 ps at FF and one slew 23 ps over the
limit, since the ECO stage's buffer repair could not be routed: its
incremental detailed route kept 776 violations. 758 of them were spacing
between the tree's root nets and the power rails on M1 and M2. Those nets
carry the tree builder's non-default rule (double spacing); their wires
end in pin-access vias that the first route drew under the default rule
(TAPER in the DEF), and a detailed route of the loaded database checks the
non-default spacing on them too. Commit b1f3999 takes the rule off every
net whose wires stay for the ECO's route and puts it back after it, and
keeps every clock net's wires (clock nets are no longer routed again as
neighbours of a changed cell).

That stage, tried on the database of 0ad1a33, routed its 7 new cells and
189 nets in four passes (728, 18, 17, 0 violations) and left hold at
+4.5 ps FF and setup at +26.3 ps SS, but one new slew miss:
u_inval/kill_domain[4]/D went from 317.5 to 330.8 ps, a 180 um net from an
iommu input's buffer whose neighbours the route changed. Commit 0550412
repairs slew and capacitance to 90% of their limits in the ECO, which
takes 13 nets between 288 and 320 ps with it.

In this run the stage's swaps left hold at -2.0 ps FF and one slew miss,
as on 0ad1a33. The repair then inserted 14 buffers on 13 nets and 6 hold
buffers, and made 2 Vt swaps for setup; with the neighbours' signal nets,
498 nets were routed again. The incremental route ended in four passes
(1,210, 27, 14, 0 violations) and 0 antenna violations. The extraction
after the stage reads setup +24.2 ps SS, hold +4.8 ps FF and no slew or
capacitance miss (5_4_eco_after).

3. Sign-off
===========

The first ``signoff run`` of this build failed only on the two pending
rows: with hold and slew met, sign-off asked for the rows
``iwb:slack:hold/*`` and ``iwb:electrical:slew/*`` to be removed. Commit
b8312b6 removes them, and the second run gave SIGNOFF PASS for iwb with
27 checks passed, among them slack, electrical, DRC (3 of 3 items), LVS,
equivalence, gate-level simulation, clocks, IR drop and power
(runs/signoff/b8312b6_summary.txt, runs/signoff.csv). The table compares
the main figures with release 1.0 and run 0ad1a33.

================================  ==============  ==============  ==============
Figure                            Release 1.0     0ad1a33         b8312b6
                                  (9bf5f48)
================================  ==============  ==============  ==============
Verdict                           SIGNOFF PASS    SIGNOFF FAIL    SIGNOFF PASS
Setup slack, SS                   +0.66 ps        +1.74 ps        +24.2 ps
Hold slack, FF                    +4.45 ps        -1.83 ps        +5.04 ps
Slew over the limit               0 pins          1 pin           0 pins
Power, workload at TT             117.45 mW       117.1 mW        117.1 mW
Standard-cell area                8,573.5 um2     8,579.7 um2     8,583.6 um2
Wire length                       687,909 um      681,894 um      681,866 um
Static IR drop, VDD and VSS       0.90%, 0.95%    --              0.90%, 0.95%
core_clk skew, routed, SS         46.7 ps         47.2 ps         46.7 ps
Hold cells at the global route    2,574           1,980           1,980
Liberty models against the block  28 of 296       0 of 288        0 of 288
                                  arcs over 5 ps  arcs over 5 ps  arcs over 5 ps
================================  ==============  ==============  ==============

The IR drop figures are the worst drop of each rail in sign-off's static
analysis (6.31 mV of 0.7 V on VDD, 6.65 mV on VSS). ``signoff run
--release`` was not run on this build.

4. Project checks
=================

``make signoff`` ran its checks after the sign-off command; the table gives
each exit status. ``make signoff`` itself therefore ends with exit status 2
from ``make measure``.

==============================  =====  =======================================
Check                           Exit   Result
==============================  =====  =======================================
Scan flush, final netlist       0      16 of 16 chains
Reset X check, RTL and netlist  0      0 unknown in 4 cases
Flow checks                     0      PASS
Utilization                     0      52.0% at the floorplan
SLVT share                      0      0.7%
Clock tree offset               0      cfg_clk 4.7 ps from core_clk at SS
RC correlation                  2      wire delay 0.993 (PASS); capacitance
                                       of long nets 28.2% within 10% (FAIL)
Stage margins                   2      122.4 ps lost after placement, 216 of
                                       1,000 over 60 ps; 113.8 ps after the
                                       tree, 589 over 30 ps (FAIL)
Hold cells at the global route  0      1,980: 1,159 port inputs, 781 scan
                                       links, 40 register paths
Views check (make views-check)  0      0 of 288 arcs over 5 ps
==============================  =====  =======================================

The figures are in runs/measure (run named ``commit b8312b6``) and
runs/views/model_check.txt.

5. Clock wires at the global route
==================================

The clock tree to route loss keeps the cause of run 0ad1a33: hold buffers
that the global route stage inserts on SRAM write-data paths
(u_slots/u_meta_addr/u_mem/wd_in[16] again loses the most, 113.8 ps). The
global route reads core_clk 53 ps later than the routed tree. ``make
clock-wires`` (new in 0550412) compares each clock net's wire capacitance
at the global route with extraction (runs/stage_margins/
b8312b6_clock_wires.txt). The 184 nets with the tree's non-default rule
read 1.28 times their extracted capacitance (673.9 against 525.8 fF), the
other 1,700 clock nets 1.02. The ruled nets are the trunks of each tree,
with double spacing, and the SRAM branch's long M5 nets have few
neighbours; the global route's estimate gives every net its layer's value
from the RC table, which was fitted to signal nets among neighbours, and
OpenROAD has no separate value for clock nets after the placement stage.
The SRAM clock pins are therefore estimated late against the registers
that write them, and the hold repair at FF pays for that. No fix was run.

6. What failed or went unchecked
================================

* Both stage-margin boundaries fail (section 4), with the causes of
  runs/route_0ad1a33.rst section 4 and section 5 above.
* The RC capacitance share stays below 90% (28.2%), as listed in
  signoff/pending.
* ``make signoff`` ends with exit status 2 on ``make measure`` for these
  two targets.
* ``signoff run --release`` was not run on this build.
* The run was held once and took two commits while it ran (section 1); it
  is not one uninterrupted ``make signoff``.
