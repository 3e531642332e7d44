###########################################################################
Global route of 5552365: calibrated capacitance of the tree's ruled nets
###########################################################################

Status: not taken. The calibration moves the register clocks 20.4 ps
closer to the routed tree at SS, but it leaves the SRAM branch on the
table's values, so the SRAM clock pins come out later against the registers
and the stage adds more hold buffers (1,005 against 933), with the tree to
global route loss unchanged. Commits 21863c0 to 259de42 are merged into the
history of main with their flow, kit and report changes left out; main's
flow keeps the stock repair of the global route stage on the table's
estimate. Fitting the branch needs a routed run that keeps each clock net's
wire file (the report of b8312b6 lists only the ten widest ratios).

1. Runs
=======

Three runs of the global route stage alone, each in a copy of one build of
a40407c (the flow of the SIGNOFF PASS run 330d073) taken after its clock tree
stage, so that the stage stamps rerun the global route only. No detailed
routing was run.

=============  ===========================================  =======  =======
Run            Stage                                        Threads  Time
=============  ===========================================  =======  =======
a40407c        stock repair of ORFS on the table's          8        838 s
               estimate, in the build of a40407c
a40407c, 4     the same stage, same inputs, in a copy of    4        1,000 s
threads        that build
5552365        the block's own repair (skipping the stock   4        1,338 s
               repair), each step on the estimate with the
               ruled clock nets calibrated (section 2)
=============  ===========================================  =======  =======

The run at 4 threads gave the same figures as the base build's run: 682
hold endpoints, 933 hold buffers, the same hold cells by cause and the same
FLW-320 and FLW-321 lines. The stage of 5552365 took 338 s more than it:
repair_timing 447 s against 385 s, and the SPEF read-backs.

The run of 5552365 took a peak of 4,242,412 KB against 3,392,356 KB, since
the SPEF read back keeps every net's RC network, and its four read-backs
took 36 s each in a session on the same database. The figures of the base build are those of the run named
a40407c unless a row says otherwise.

2. Change
=========

The clock tree builder gives the 184 trunk nets of the trees a non-default
rule of double spacing. OpenROAD's global-route estimate divides the
resistance of such a net by the rule's width ratio (1 here) and keeps the
layer's capacitance, so that these nets read 1.28 times their extracted
wire capacitance on b8312b6 (runs/stage_margins/b8312b6_clock_wires.txt).
The kit now holds a factor of 0.7802 for them, fitted by ndr_clock_fit.py
on that report, and ndr_clock.tcl estimates every net, scales the ruled
clock nets in the SPEF of the estimate and reads the whole file back
(doc/kit.rst, section 5.6). The block's global route stage runs with
``SKIP_INCREMENTAL_REPAIR = 1`` and repairs design rules, then setup and
hold, in flow/iwb/route/global_route.tcl, in the stock stage's order and
with its settings (hold margin 10 ps, the kit's hold cells), each step on
that estimate.

The first form tried, a SPEF of the 184 ruled nets alone read after the
estimate, replaced the estimate of every other net:
``report_parasitic_annotation`` went from ``Found 765 unannotated drivers``
to ``Found 64876 unannotated drivers``, and a data net's wire capacitance
from 4.1953 fF to 0. A single net estimated again with
``est::estimate_parasitic_net`` took its Steiner tree instead of its global
route (core_clk 8.02 fF against 6.48 fF with the unscaled table) and left
the timer's delays as they were. The whole-design read-back has neither
fault: with a factor of 1 it moved no endpoint by more than 0.272 ps
(runs/stage_margins/a40407c_ndr_clock_check.txt).

In the run of 5552365 every read-back passed its checks (FLW-360: 184
ruled nets, 672.1 fF estimated, 524.4 fF with the factor), and after the
design and after the timing repair all 184 ruled nets kept their
annotation, with 765 drivers unannotated as after the estimate (FLW-361).

3. Results
==========

Hold cells are counted by cause with flow/iwb/reports/hold_cells.tcl as
corrected on this branch (42eeda9): the count before it took only cells
named at the top of the hierarchy and found 2,443 of the 3,342 of
a40407c. Slack is the stage's FLW-320 and FLW-321 lines, each on the
stage's own estimate. The loss from the tree is read by ``make
measure-margins LATE_STAGE=grt`` with both clock estimates
(``GRT_CLOCK=table`` and ``calibrated``).

=============================================  ================  ================
Item                                           a40407c           5552365
=============================================  ================  ================
Ruled clock nets, wire capacitance             672.1 fF          524.4 fF
core_clk mean insertion, SS (routed 330d073:   489.6 ps          469.2 ps
436.9 ps)
core_clk mean insertion, FF (routed: 264.1)    299.5 ps          288.4 ps
SRAM clock pins about the register mean, SS    -1.9 to 21.9 ps   5.3 to 29.0 ps
(routed: -24.6 to 15.7 ps)
Hold endpoints found by the stage's repair     682               776
Hold buffers that the stage inserted (BUFx2    933               1,005
named hold, none after the tree)
Hold cells at the global route, all            3,342             3,415
- port input (clock tree stage: 959)           1,356             1,305
- scan link (943)                              1,094             1,088
- register path (492)                          834               951
- macro input (19)                             58                71
Hold cells by top-level name (the count of     2,443             2,388
a40407c and before)
Setup worst, SS / FF (FLW-320)                 +2.2/+197.9 ps    +2.0/+198.0 ps
Hold worst, SS / FF (FLW-320)                  +15.4/+7.3 ps     +16.3/+5.8 ps
Setup worst with the route margin, SS / FF     +23.6/+220.7 ps   +24.9/+221.1 ps
(FLW-321)
Tree to global route, table estimate           66.7 ps, 124      68.5 ps, 122
(largest loss, endpoints over 30 ps)
Tree to global route, calibrated estimate      63.0 ps, 123      63.6 ps, 122
Global route overflow                          0                 0
=============================================  ================  ================

The repair's own line (RSZ-0032) gives the buffers of its last pass only:
352 on a40407c, whose repair ran a first pass of 576 buffers (its table
starts again at iteration 330), and 1,005 on 5552365, whose repair ran one
pass. The record of 330d073 took the 352 for the whole stage.

The clock figures are the stage's clock report
(runs/stage_margins/a40407c_grt_clock.txt, 5552365_grt_clock.txt) and the
routed ones runs/measure/clock_tree_detail.txt of 330d073, whose tree is the
one of a40407c. The hold cell and stage margin reports are in
runs/stage_margins under the names of the runs. The placement to tree
boundary is the same in every reading (128.4 ps, 7 of 1,000 over 60 ps).
Neither incremental route of either run reported overflow.

4. What it gained and what it did not
=====================================

The calibration brings the register clocks 20.4 ps closer to the routed
tree at SS (52.7 ps late against 32.3 ps) and 11.1 ps at FF. It did not
reduce the hold cells: the stage inserted 1,005 hold buffers against 933.
Split by the module of the pin that each buffer delays, the port input
paths of u_ingress took 50 fewer (391 to 341), and the register paths of
u_ingress 77 more (98 to 175), those of u_slots 47 more (180 to 227) and
the SRAM write data of u_slots and u_tags 12 more (43 to 55).

The SRAM clock pins hang on the tree's SRAM branch, whose nets carry no
non-default rule and keep the table's value. With the trunks faster, the
SRAM pins came out 7 ps later against the registers that write them, away
from the routed tree, where they lie up to 24.6 ps before the register
mean. The b8312b6 report lists the SRAM branch among the default-rule nets
with the highest ratios (sram_clkbuf_0_5_out 2.03 fF estimated against
1.00 fF extracted, sram_clkbuf_1_0_out 6.40 against 3.46), but it lists the
ten highest of each kind only, so that no factor for the branch can be
fitted from it without choosing its nets by their error.

The loss from the tree to the global route is unchanged within 3 ps: its
largest losers, u_egress/b_count_q and m_axi_bready after m_axi_bvalid and
SRAM write data of u_meta_addr, keep 59.9 to 68.5 ps, and 122 endpoints of the
worst 1,000 stay over 30 ps against 124.

5. What failed or went unchecked
================================

* The hold cell target is not approached: 3,415 hold cells against 3,342,
  and 72 more global-route hold buffers. The flow change of 5552365 is not
  a fix on its own.
* The factor is one for all layers, since the report it is fitted on holds
  sums only; no per-layer fit was made.
* The SRAM branch and the other long default-rule clock nets have no value
  of their own. A routed run with ``make clock-wires`` keeping the whole
  per-net files (grt.txt and route.txt of the build) would give the data
  for them.
* No detailed route was run, so the routed slack, the clock tree to routed
  loss and the clock wires of the calibrated flow are not measured; the
  clock tree to global route figures stand in for them.
* All three runs shared the machine with other jobs, so their times
  compare only roughly.
