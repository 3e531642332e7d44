#####################################################
Routed run of 0ad1a33: flow of main after release 1.0
#####################################################

1. Run
======

``make signoff FLOW_THREADS=8 ROUTE_THREADS=13 SIGNOFF_ARGS=--record`` ran
in a clean clone with an empty build folder. The flow inputs up to the
detailed route are those of 0ad1a33: main after release 1.0 (hold repair
of port and SRAM paths at placement, clock gates at their registers, long
scan links buffered, a fanout limit of 23 and 40 ps of uncertainty before
the tree in the flow, a buffer at each port's pin), with the port buffers
fixed from the tree stage on (68376a7) and the scan order's last link
ending at the scan output's buffer (0ad1a33).

Four stops came before the run reached sign-off.

* At 68376a7 the clock tree stage stopped with ODB-0375 (``Attempt to
  disconnect bterm of dont_touch net scan_out[0]``). The scan order after
  the tree took the scan output port as the chain's last load, and
  buffering that link disconnected the port's net. 0ad1a33 takes the
  scan output buffer's input instead. The stages up to placement were
  kept.
* The timing ECO stage's Vt swaps left hold at -2.0 ps at FF, and its
  buffer repair then stopped at once with EST-0104 (``inconsistent
  parasitics state``) in repair_design: the swaps had gone through the
  database after the SPEF was read. 12d0358 loads the estimates and the
  SPEF again after the swaps.
* With that fix the buffer repair inserted 7 cells, resized 2 and routed
  200 nets again. The incremental detailed route stopped in its second
  pass with DRT-1231 at u_egress/m_axi_wdata[486]$_DFF_P_/SE, a pin of an
  unchanged cell. The retry routed that cell's nets again, and its route
  stayed at 776 violations from the fourth to the 64th pass (FLW-0336).
* 0cf32aa adds ``ECO_REPAIR=vt``, which ends the stage after the swaps and
  passes their database on. The run went on with it.

The clone ran the ECO and later stages on branch ``run``, which is 0ad1a33
with the two ECO commits; their content is that of 12d0358 and 0cf32aa on
main. A pull of a3fadf4 started synthesis and the floorplan again before
it was stopped; that commit changes constraints/func.sdc only where the
measurement sets ``::stage_slack``, so the synthesized netlist was the
same (cmp of 1_2_yosys.v), and the first results and stamps were restored
from a copy of the build taken before it. The routed database was not
touched.

The table gives the wall time of each stage.

==================  ==========  ===============================================
Stage               Time        Result
==================  ==========  ===============================================
Synthesis           3 min
Floorplan           1.5 min     52.0% utilization of the notched core
Global placement    5.6 min     1,584 port buffers, the farthest 3.87 um
Placement           3.5 min     632 hold cells at port and SRAM inputs
Clock tree          8.1 min     setup +4.9 ps with the margin, 207 hold cells
Global route        10.9 min    no overflow, setup +37.4 ps with the route
                                margin, hold +5.8 ps FF
Detailed route      86 min      0 violations
Timing ECO          6.8 min     4 slew and 23 hold Vt swaps, no routing
                                (``ECO_REPAIR=vt``), hold -2.0 ps FF left
Final and GDS       7.3 min     setup +1.7 ps SS, hold -2.0 ps FF
signoff run         19 min      SIGNOFF FAIL: slack and electrical
==================  ==========  ===============================================

2. Sign-off
===========

``signoff run signoff/iwb.toml -j 10 --record`` gave SIGNOFF FAIL for iwb:
25 checks passed, and slack and electrical failed
(runs/signoff/0ad1a33_summary.txt). The report of the checks that failed
follows.

::

    FAIL  electrical   11 of 13 items passed, 149 s
            fail slew/func/SS: 1 pins over; worst u_inval/kill_page[2]$_DFF_P_/D 0.343 ns (at most 0.32)
    FAIL  slack        37 of 39 items passed, 152 s
            fail hold/func/FF: -0.001833 ns (at least 0), iommu_trsp_pfn[17] to u_xlat_link/response_pfn[17]$_DFF_P_/D; 2 of 22428 endpoints miss, by 0.001914 ns in all
    SIGNOFF FAIL iwb (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both misses are those that the ECO stage's swaps left. The flow read hold
-2.0 ps at FF on u_xlat_link/response_pfn (5_4_eco_after) and sign-off
-1.8 ps. The swaps found no cell to slow on those two paths within the
setup guard, and the buffer repair that would have added delay there could
not be routed (section 1). The slew miss is the driver of
u_inval/kill_page[2], which the swaps made faster; its pin stays 23 ps over
the limit. The rest of the run passed, among them DRC (3 of 3 items), LVS,
equivalence, the gate-level simulation, clocks, IR drop and power.

The table compares the main figures with release 1.0.

================================  =================  =================
Figure                            Release 1.0        This run
                                  (9bf5f48)          (0ad1a33)
================================  =================  =================
Verdict                           SIGNOFF PASS       SIGNOFF FAIL
Setup slack, SS                   +0.66 ps           +1.74 ps
Hold slack, FF                    +4.45 ps           -1.83 ps
Slew over the limit               0 pins             1 pin, 343 ps
Power, workload at TT             117.45 mW          117.1 mW
Standard-cell area                8,573.5 um2        8,579.7 um2
Wire length                       687,909 um         681,894 um
core_clk skew, routed, SS         46.7 ps            47.2 ps
Hold cells at the global route    2,574              1,980
Port buffer farthest from pin     no buffers at      4.46 um (global
                                  the pins           route)
Liberty models against the block  28 of 296 arcs     0 of 288 arcs over
                                  over 5 ps          5 ps, 0.3 ps worst
================================  =================  =================

3. Port buffers and views
=========================

Fixing the port buffers from the tree stage on kept every buffer at its
pin. ``make flow-checks`` on the global-route database passed with the
farthest buffer 4.46 um from its pin (iommu_trsp_tag[4]), against 13.57 um
on 7955ac5, where hold cells behind the input buffers had pushed them
away. One buffer was resized by the tree stage's repair and legalized
again (FLW-0318).

``make views`` and ``make views-check`` on the final database passed: the
Liberty models of both modes at both corners match the block's own port
timing within 0.3 ps on 288 arcs (runs/views/model_check.txt, written in
the clone on branch run, named by its commit 62e778b there). On release
1.0, whose output drivers sat up to 196 um of port net from their pins,
28 arcs were up to 15.2 ps early.

4. Stage margins
================

4.1 Measurement
---------------

Until this run the measurement read the flow's own constraints with a
stage margin of 0. Those constraints keep two more additions of the flow:
40 ps of setup uncertainty until the tree is built, and scan_en and
test_mode timed as data at 850 MHz. The first took 40 ps off every loss
after placement, so that the check held the loss to 100 ps instead of the
specification's 60 ps, and the second put scan enables, which sign-off
holds at 0 in the functional mode, among the worst endpoints. Commit
a3fadf4 reads the functional mode as sign-off does, and keeps only the
flow's model of the clock gates' early arrival before the tree, which is a
prediction of the tree and not a margin. The table shows both readings of
the placed and clock tree databases of this run
(runs/stage_margins/0ad1a33_place_cts_flow_constraints.txt and
0ad1a33_place_cts_signoff_constraints.txt).

=================================  =================  =================
Placement to clock tree            Flow constraints   Sign-off
                                   (before a3fadf4)   constraints
=================================  =================  =================
Largest loss                       82.4 ps            122.4 ps
Endpoints over 60 ps of 1,000      2                  216
=================================  =================  =================

4.2 Causes after placement
--------------------------

The 216 endpoints over 60 ps fall into few groups. The losses of the
largest groups are 60 to 85 ps.

=============================================  =========  ==============
Endpoints                                      Count      Largest loss
=============================================  =========  ==============
u_egress/aw_skid_q, from m_axi_awready         82         75.5 ps
u_stream_table/page_write_data_q               45         84.4 ps
u_egress/m_axi_awaddr, from m_axi_awready      38         75.4 ps
u_egress/m_axi_awuser, from m_axi_awready      18         75.3 ps
u_slots/u_meta_seq/u_mem/wd_in                 7          122.4 ps
other registers (u_inval, u_slots, u_egress)   26         89.2 ps
=============================================  =========  ==============

The clock part is the largest. In the path of u_egress/aw_skid_q[45]
(runs/stage_margins/0ad1a33_cts_clock_paths.txt) the input delay counts
from the reference register that sign-off's port budget names, reached at
490.3 ps on the late derate, while the capturing register is reached at
411.2 ps on the early derate. The data cells are the same at both stages,
so the loss of 75.5 ps is these 79.1 ps of clock, less 3.6 ps of
placement estimate. The two trees share only the first 86 ps from the
clock pin, and no reconvergence credit is given to the reference pin. The
5% derates on about 400 ps of unshared tree cost about 40 ps, and the
remainder is the skew between the two registers. The path of
u_stream_table/page_write_data_q[22] loses 82.1 ps of clock in the same
way (launch 490.5 ps, capture 408.4 ps, 10.1 ps of reconvergence credit).
The mean clock change over the 30 largest losses is 74.2 ps
(runs/stage_margins/0ad1a33_path_cells_place_cts.txt).

The second part is hold cells that the tree stage inserts. The SRAM write
data of u_meta_seq gain an HB4xp67 of 121 ps on their worst path, and
u_egress/read_pointer_q[10] one of 121 ps after its start flop.

One fix was tried on a copy of the run's build: the hold repair of port
and SRAM input paths at placement kept 45 ps more hold slack, the need
that the tree of this run gives those paths at FF (a port path launched
at the mean register, 265.0 ps on the early derate, and captured at the
latest, 282.0 ps on the late derate, needs 44.3 ps). Placement then
inserted 2,754 hold cells (632 in the run) and the tree stage 832 (207).
The largest loss fell to 82.9 ps and the count over 60 ps to 164
(runs/stage_margins/0ad1a33_place_cts_hold_allowance.txt), but the hold
cells would more than double and setup after the tree fell to -0.6 ps
with its margin, so the change was not taken.

With the kit's 5% derates and a tree of about 450 ps mean insertion whose
branches separate near the root, the clock alone costs about 45 ps on an
unshared path, which leaves 15 ps of the 60 ps margin for skew, wire
estimates and hold cells. The boundary can pass only with a tree of much
lower insertion delay, or with branches that share most of their path.

4.3 Clock tree to route
-----------------------

``make measure`` on the routed database (scripts of 0cf32aa, which read
the functional mode as sign-off does) gives 134.7 ps at
u_slots/u_meta_addr/u_mem/wd_in[16], with 643 of the worst 1,000 over the
30 ps margin (runs/stage_margins/0ad1a33_stage_margins_route.txt). The
loss split (0ad1a33_stage_loss_route.txt) puts 61.1 ps of the mean of the
20 largest losses into cells inserted between the stages, and 18 of the
20 are SRAM write-data pins. On wd_in[16] three BUFx2 named hold17695 to
hold17697 add 126.0 ps: the global route stage's hold repair inserted
them. The split lists them under repair, since BUFx2 is not one of the
kit's hold cells. The capture clock adds 14.0 ps and the wires 3.9 ps.

The global route's estimate of the clock wires is the likely cause. The
clock report of the global route reads core_clk at a mean of 504.8 ps
with 63.1 ps of skew at SS, against 451.8 ps and 40.8 ps after the tree
and 451.2 ps and 47.2 ps routed (6_final_clock.txt): the SRAM branch and
the registers that launch into the SRAMs are estimated apart by more than
the routed tree shows, and hold repair at FF pays for the difference. It
was not confirmed by a run with the clock nets' estimate corrected or with
hold repair left to the tree stage.

5. Clock tree
=============

The routed core_clk skew at SS is 47.2 ps (goal 50 ps), 33.4 ps at FF; the
port registers lie within 20.1 ps of the mean (bar 58.8 ps), and the SRAM
clock pins from -16.4 to +19.2 ps about it. The tree stage inserted 624
balance buffers, and its third round took the latest registers from 453.0
to 472.7 ps, past the target of 454.6 ps (FLW-0316), since the step of the
second round (18.6 ps) was measured on 13 nodes only.

6. Other project checks
=======================

The table lists each check that ``make signoff`` runs after the sign-off
command, with its exit status. The clone's ``make measure`` ran the scripts
of 0ad1a33; the figures below come from ``make measure
RESULTS=<the clone's results>`` with the scripts of 0cf32aa, which differ
only in the stage margin reading of section 4.1.

==============================  =====  =======================================
Check                           Exit   Result
==============================  =====  =======================================
Scan flush, final netlist       0      16 of 16 chains
Reset X check, RTL and netlist  0      0 unknown in 4 cases
Flow checks, global placement   0      PASS
Utilization                     0      52.0% at the floorplan
SLVT share                      0      0.7%
Clock tree offset               0      cfg_clk 4.8 ps from core_clk at SS
RC correlation                  2      wire delay 0.993 (PASS); capacitance
                                       of long nets 28.3% within 10% (FAIL)
Stage margins                   2      134.7 ps lost after the tree, 643 over
                                       30 ps; 122.4 ps after placement, 216
                                       over 60 ps (FAIL)
Hold cells at the global route  0      1,980: 1,159 port inputs, 781 scan
                                       links, 40 register paths
Views check                     0      0 of 288 arcs over 5 ps
==============================  =====  =======================================

7. What failed or went unchecked
================================

* Sign-off fails on hold (-1.83 ps at FF, 2 endpoints from
  iommu_trsp_pfn) and on one slew (343 ps at u_inval/kill_page[2]/D). The
  ECO stage's buffer repair, which would add the missing delay, could not
  be routed: its incremental detailed route stopped at DRT-1231 on an
  unchanged scan enable pin and then kept 776 violations. The cause of
  both is not known. The run went on with the swaps alone
  (``ECO_REPAIR=vt``), so the database is routed clean but not signed
  off. Release 1.0 (9bf5f48) stays the released design.
* Both stage-margin boundaries fail (section 4). The reading of section
  4.1 makes the place-to-tree boundary stricter than the figures of
  release 1.0, which read 203.5 ps with the 40 ps taken off.
* The hold allowance at placement was tried on the tree stage only and
  not taken. The global route's clock estimate (section 4.3) was not
  corrected in any run.
* The RC capacitance share (28.3%) stays below 90% after three
  calibrations, as listed in signoff/pending.
* The run did not go through one uninterrupted ``make signoff``: the
  clone was moved to branch run for the ECO commits (section 1), and the
  sign-off command's record of figures (runs/signoff.csv in the clone) was
  not copied, since the run is not signed off; runs/signoff.csv keeps the
  figures of release 1.0.
* ``signoff run --release`` was not run on this build.
