####################################################
Stage margins: causes of the losses and their fixes
####################################################

This record covers the setup slack lost between placement, the clock tree
and the global route, its causes on the routed run of a71667b, the fixes,
and two runs of the flow through the global route. Run A has the flow
inputs of b7d74b3 (the first four fixes) and run B those of d9b9094 (all
five). Both ran ``make global_route FLOW_THREADS=4`` and then ``make
measure-margins measure-loss measure-hold LATE_STAGE=grt RESULTS=...`` on
their databases. Neither run was routed in detail, so the routed boundary
of the specification stays unmeasured for them.

1. Method
=========

``make measure-path-cells`` times the worst path of each listed endpoint at
the later stage, then the same path from the same start at the earlier
stage, and writes every cell with its master, load, input slew and delay
at both. ``make measure-fanout-wires`` estimates the largest wire delay into
the loads of every net of 8 loads or more at two stages and groups the nets
by fanout. ``LATE_STAGE=grt`` lets ``measure-margins`` and ``measure-loss``
end their second boundary at the global route. ``make
measure-compare-negative`` cuts the inputs of both comparisons, and both
fail (runs/stage_margins/a71667b_compare_negative.txt). Slack is that of the
slow corner without the stage margin, as in runs/measure/stage_margins.txt.

2. Causes, placement to clock tree
==================================

2.1 Scan links after the tree
-----------------------------

The scan order after the tree (flow/iwb/scan/scan_order.tcl) links each
chain's last flop straight to its scan_out port and leaves some links
between clock leaves long. Those wires load flop outputs that also drive
functional logic. On a71667b the 16 scan_out links measure 130 to 350 um,
and the longest other link 221 um (9,153 links, 28,392 um in all, against
14,926 um as stitched at placement). The largest cell changes of the loss
table come from two such flops (runs/stage_margins/a71667b_path_cells_place_cts.txt)::

  instance                            change  load place cts (fF)  slew in
  u_ingress/lk_page[33]$_DFFE_PP_      173.2       1.92   44.94      0.0   18.5
  u_xlat_link/trsp_tag_q[0]$_DFF_P_     83.0       2.13   16.14      0.0   31.4

u_ingress/lk_page[33] became the last flop of chain 9, and its output net
gained scan_out[9], 256 um away: 38.75 fF of wire, 565 ps of slew at the
next cell. Its paths are the worst of 434 u_ingress endpoints and of the
stream table's clock gate enables. u_xlat_link/trsp_tag_q[0] gained a link
of 90 um, which starts the worst paths to the pfn gates. The sample of 24
endpoints in a71667b_path_cells_place_cts_sample.txt shows the same start in
every u_ingress and u_stream_table entry.

2.2 Clock gates moved by the tree builder
-----------------------------------------

The tree builder moves each clock gate to the centre of its gated pins. On
a71667b the 77 gates moved by 20 to 95 um between 3_place.odb and 4_cts.odb.
The nets that drive their enables grew by 4 to 6 fF of wire, and their
drivers slowed by 11 to 25 ps, for example u_stream_table/_16571_ (OR3x1,
0.89 to 5.89 fF, +23.3 ps) before u_page_write_gate.

2.3 Hold cells after the tree
-----------------------------

The tree stage's hold repair inserted 142.9 ps of hold cells after
m_axi_bvalid and 80 to 82 ps before u_slots/u_meta_addr wd_in. Every input
port has a minimum input delay of 0 ps against the registers' mean clock
arrival and the SRAM views ask 50 ps of hold, so these cells are needed
whatever the tree. Placement never timed them.

2.4 Clock tree skew and variation
---------------------------------

Ideal clocks carry neither the tree's skew nor the derates on the part of
the tree that launch and capture do not share. In the loss split of
a71667b the clock columns (launch, capture and pessimism removal) cost 29 to
51 ps by class: 37.2 ps from u_ingress registers, 29.0 ps at the stream
table state, 51.0 ps at the SRAM write data, 44.7 ps at the pfn gates, and
45.3 ps on the mean of the 20 largest losses.

3. Causes, clock tree to global route
=====================================

The largest losses end at u_egress/m_axi_awuser and m_axi_awaddr, all from
m_axi_awready (runs/stage_margins/a71667b_path_cells_cts_grt_sample.txt).
Two parts make them up. The global route's hold repair added a 30.6 ps
buffer after m_axi_awready (hold15261), the cause of section 2.3. The rest
is one wire: the enable net u_egress/net11122, driven by place11123 into 68
loads over 52 um. Its estimated wire delay into u_egress/_17795_/B is
31.5 ps at the tree stage and 66.0 ps on the global routes, with the same
wire capacitance (17.4 and 18.3 fF). The global route lays it on M1 to M3
(69, 114 and 43 guides, one on M4), while the placement estimate takes the
mean of M3 and M4.

The same growth holds for every net of many loads on a71667b (make
measure-fanout-wires, runs/stage_margins/a71667b_fanout_wires.txt)::

  fanout      nets    cts ps    grt ps    growth       90%   largest
  8-11         709       3.0       4.3       1.1       3.5      28.5
  16-23        558       8.2      12.6       3.8       9.6      27.5
  24-31        271      11.6      19.4       7.6      14.3      35.0
  32-47        367      15.3      30.8      12.6      24.1      45.9
  64+           70      19.1      37.3      17.3      33.0      44.9

Run A, with the fixes of section 2 alone, shows the other nets of this
kind (runs/stage_margins/b7d74b3_stage_loss_grt.txt and
b7d74b3_path_cells_cts_grt_sample.txt). The scan_en tree's nets of 38 to 49
loads lost 78 ps of wire delay to 153 u_egress scan enables. The enable net
of u_ingress/lk_page, 86 loads on a BUFx24, was split by the global route's
design repair, whose buffer wire14379 added 51.6 ps.

4. Fixes
========

The fixes are these, each in the commit named.

======================================  =========  ==============================================
Fix                                     Commit     Script
======================================  =========  ==============================================
Scan links over 20 um buffered at       c27552f    flow/iwb/scan/scan_order.tcl,
their flop, chain nets repaired                    flow/iwb/cts/post_cts.tcl
Clock gates placed at the centre of     60cb696    flow/iwb/place/gate_place.tcl
their gated pins after placement
Hold repair of port and SRAM input      1f15be2    flow/iwb/place/post_resize.tcl
paths at placement
40 ps setup uncertainty until the tree  b7d74b3    constraints/func.sdc (flow only)
is built
No net above 23 loads in the flow       d9b9094    constraints/func.sdc (flow only)
======================================  =========  ==============================================

The 20 um limit follows from the slope of section 2.1: 83 ps for 90 um on
an SDFHx1 output is 0.9 ps a um, so no link adds more than about 18 ps.
Run A buffered 55 links. The gates are placed where the tree builder puts
them, so the enable wires are timed at placement. Hold repair after design
repair at placement covers paths from ports and into macros. Paths between
standard-cell registers are left to the tree stage, since their need is
the tree's skew and the scan links are stitched again after the tree. The
40 ps lies within the 29 to 51 ps of section 2.4. The limit of 23 loads
keeps every net in the classes whose median growth is under 4 ps and whose
90th percentile is under 10 ps. Sign-off reads constraints/func.sdc without
STAGE_SETUP_MARGIN, so neither constraint reaches it.

5. Results
==========

The table compares the reference with both runs. The losses come from
make measure-margins, the hold cells from make measure-hold, and setup,
hold and overflow from the flow's own global route report (FLW-0321 and
FLW-0320 in 5_1_grt.log).

==================================  =============  =============  =============
Figure                              a71667b        Run A          Run B
                                                   (b7d74b3)      (d9b9094)
==================================  =============  =============  =============
Place to cts, worst loss            203.5 ps       179.7 ps       106.2 ps
Place to cts, over 60 ps            818            63             16
Cts to grt, worst loss              97.2 ps        112.0 ps       86.6 ps
Cts to grt, over 30 ps              308            565            529
Cts to route, worst loss            101.9 ps       not routed     not routed
Setup at grt, slow, route margin    +6.4 ps        +31.3 ps       +15.4 ps
Hold at grt, slow and fast          +10.3, +8.5    +10.8, +9.1    +15.5, +5.7
Global route overflow               0              0              0
Hold cells at grt                   2,584          2,116          2,570
Cells at grt                        59,182         58,108         60,486
Design area at grt                  32,936 um2     32,828 um2     32,999 um2
==================================  =============  =============  =============

The a71667b row of the second boundary is measured on its 5_1_grt.odb
(runs/stage_margins/a71667b_stage_margins_grt.txt). Design area is the
flow's report of standard cells and macros at the global route, 44% of its
core in all three runs.

In run A the boundary after placement kept 63 endpoints over 60 ps, all
port paths at m_axi_awready, m_axi_bvalid and ing_valid. The loss split
gives 108.0 to 152.5 ps of hold cells that the tree stage still inserted
on them::

  endpoint                               loss  launch capture   hold    unc
  u_egress/b_count_q[0]$_SDFF_PP0_/D    179.7   500.0  -426.3  152.5  -40.0
  u_egress/m_axi_awaddr[1]$_DFFE_PP_/D  152.6   500.0  -412.8  108.0  -40.0
  u_ingress/u_input_gate/u_icg/ENA      133.4   500.0  -432.4  126.2  -40.0

The placement hold repair inserted 633 cells, but these paths met hold with
ideal clocks and got none. The boundary after the tree lost more than on
a71667b. There the u_ingress and stream table endpoints gained a median
39.3 and 42.8 ps at the global route, whose design repair put a buffer
(wire14364) between u_ingress/lk_page[33] and its scan_out link. Run A has
removed that link at the tree stage, so nothing is left to gain, and the
fanout cause of section 3 shows unmasked. Run B addresses it.

In run B no net has more than 23 loads after design repair at placement
(max fanout slack 0.0 at the limit of 23 in 3_resizer.rpt). The boundary
after placement keeps 16 endpoints over 60 ps, all from ports, with 105 to
120 ps of hold cells that the tree stage inserted::

  start of the cts path, mean of each part   endpoints  loss  launch capture  hold    unc
  from port scan_en, hold cell                      15  105.8   469.3  -407.5  105.3  -40.0
  from port test_mode, hold cell                     4   51.4   469.3  -397.9  105.5  -40.0

The boundary after the tree keeps 529 endpoints over 30 ps. Of them 387 are
scan enables (median loss 67.2 ps) and 138 other data pins (median 25.2 ps
over all 558). The 20 largest all start at scan_en::

  start of the grt path, mean of each part   endpoints  loss  launch capture  cell   wire
  from port scan_en                                 20   83.3    70.3   -46.0  13.9   43.8

The wire part is the scan_en tree, whose nets the estimate still
underrates by 5 to 23 ps a level (largest wire change 22.6 ps at
place14464/A and 23.0 ps at place14478/A). The clock part is common to
every port path: the input delays count from the registers' mean arrival,
which the global route's clock wires move 70.3 ps later than the tree
stage's estimate, while the capturing registers move 46.0 ps. The data
pins of m_axi_awuser and m_axi_awaddr, which led the loss on a71667b with
97.2 ps, lose at most 43.4 ps in run B (median 35.5 ps over their 86
endpoints), still over the margin by that clock part and their wires.

6. What failed or went unchecked
================================

* Both boundaries still fail in both runs. In run B the boundary after
  placement misses by 46.2 ps on 16 endpoints and the boundary after the
  tree by 56.6 ps on 529, the causes of section 5.
* Run B costs 1,304 cells (60,486 against 59,182) and 63 um2 at the global
  route, and its hold cells (2,570) are 14 below the reference's 2,584,
  within the brief's limit but more than run A's 2,116. The buffer trees of
  23 loads or fewer shorten the paths to many registers.
* The clock estimate of the tree stage (set_wire_rc of the clock layers)
  against the global route's clock wires, which moves the port reference by
  70.3 ps, was not examined.
* The hold cells at the port inputs after the tree (section 5) remain. With
  ideal clocks placement sees no hold violation on those paths. A hold
  uncertainty before the tree, like the setup one, was not tried.
* The routed boundary (clock tree to route, 30 ps) was not measured for
  either run, since the brief allows no detailed routing. The global route
  boundary stands in for it. The RC table and the layer assignment of the
  global route, which section 3 points at, were not changed.
* The 40 ps setup uncertainty before the tree is one figure for all paths.
  Paths between registers of one leaf lose less, and it also lowers the
  placement slack that timing-driven placement sees.
* The scan chains of run A and run B were not flushed (make scan-flush on
  4_cts.odb), and no sign-off check ran on either run.
* The a71667b fanout table came from fanout_wires.tcl sessions and the
  comparison run by hand with the arguments of ``make
  measure-fanout-wires``, before the target existed. The target itself has
  run only through ``make measure-compare-negative``.
* Each fix was judged only in combination: run A holds four fixes and
  run B adds the fifth.
