##########################################################################
Run 521b158: port hold and macro lead before the tree, split tap wires
##########################################################################

Status: taken, with the notch tracks of run 879c267, which is handed off
(runs/route_879c267.rst). Run 521b158 meets the 50 ps skew goal (46.5 ps
at SS routed) and loses less than the listed run 330d073 at the largest
endpoint of both stage pairs and in the count after the tree, but its
detailed route left two M2 spacing violations beside the notch that
``signoff run`` fails on (section 4), and the ECO that routes such nets
again did not finish in this run (section 5). Run 879c267 keeps its
placement and tree and routes again with the notch tracks blocked.

1. Cause
========

Run f5020b4 (runs/route_f5020b4.rst) left two groups over the 60 ps
margin from placement to the tree, and one slew miss at sign-off.

The write data of the metadata macros lost 72 to 77 ps on paths from
``u_slots/ring_head``. The taps clock each macro 25 ps before the mean of
most of its launching registers, and placement timed the macro pin at the
ideal edge, so the lead was lost at the tree stage on top of the derates.
The registers of the AW channel behind ``m_axi_awready`` lost up to
125 ps. A probe of f5020b4's tree stage on
``u_egress/m_axi_awuser[8]$_DFFE_PP_/D`` splits the loss into 79.6 ps of
clock (the capture register 37 ps before the mean register that the port
budget counts from, and the 5% derates on both whole insertion delays,
with no reconvergence credit), 38.7 ps of data behind one ``HB1xp67``
that the tree stage's hold repair put on the port's net, and 6.7 ps of
setup time. The same path on afe2576 had neither the hold cell nor the
offset and lost 54.7 ps. At FF the path needed the cell: the latest AW
register sat 32 ps after the reference register, and with the derates
its hold slack without the cell was +12 ps against the repair's 10 ps
margin.

The slew miss was a tap buffer that drove its leaf over about 150 um of
unbuffered wire.

2. Changes
==========

* Macro clock lead before the tree (constraints/func.sdc): a macro gate's
  output carries -25 ps of clock latency until the tree is built, and its
  clock pin -59 ps. The SRAM branch's delay chain aims 25 ps before the
  register mean, so that leaves left on the branch have the taps' lead.
* Port hold estimate before the tree (constraints/func.sdc): minimum input
  and output delays of -55 ps instead of 0 until the tree is built, so
  that placement's hold repair inserts the port paths' hold cells and
  placement times their setup with them. Placement's hold repair frees
  ``HB1xp67`` alone (flow/iwb/place/post_resize.tcl), as the tree stage
  does; with the whole list, the repair of b359ada put 155 ps of hold
  cells on the paths from ``m_axi_awready``.
* Trial rounds (flow/iwb/cts/post_cts.tcl) go on to a register spread of
  24 ps, in up to 12 rounds, and a register that shares its clock net
  with tree buffers gets a buffer of its own once it is 24 ps early.
* Tap wires (flow/iwb/cts/post_cts.tcl) are split into pieces of at most
  60 um, each driven by a clock buffer on the line from the tap to the
  leaf (``sram_clk_tap_N_wire_K``); the tap's delay estimate counts them.

3. Trials
=========

Each variant ran from synthesis to the global route (``make
global_route FLOW_THREADS=4``). Losses are read by ``stage_margins.tcl``
with LATE_STAGE=grt (runs/stage_margins/COMMIT_stage_margins_grt.txt).

The table lists the variants in the order they ran. A variant that
stopped was ended in its tree stage once its log showed the fault named.

========  ======================================  ==================================================
Commit    Change                                  Result
========  ======================================  ==================================================
a5d42fb   macro lead before the tree, SRAM        stopped: a register that shares its clock net
          branch lead, trial rounds to 24 ps,     with tree buffers held the trial rounds at
          split tap wires                         354.6 to 446.6 ps
4575181   a5d42fb with trial rounds to 16 ps      stopped with a5d42fb, the same rounds
0c42e3b   a5d42fb with a hold margin of 5 ps      stopped with a5d42fb (387.1 to 443.3 ps)
703ce01   a5d42fb and a register's own trial      placement to tree 85.8 ps, 90 over 60 ps (all
          buffer                                  egress registers behind m_axi_awready and
                                                  m_axi_wready); tree to global route 31.2 ps, 1
                                                  over 30 ps; skew 41.0 ps SS at the tree,
                                                  53.3 ps at the global route; 438 balance
                                                  buffers; hold buffers 534, 1,040 and 726 at
                                                  placement, tree and global route
de77ff0   703ce01, minimum port delays of -40 ps  stopped: with each round aimed at the latest
          before the tree, trial rounds aimed at  register as it then stood, the latest moved
          the latest of each round                4 ps a round, 673 buffers kept in seven rounds;
                                                  1,568 hold cells at placement
b359ada   de77ff0 with -55 ps                     stopped with de77ff0; placement put 155 ps of
                                                  hold cells on the paths from m_axi_awready
521b158   703ce01, -55 ps, HB1xp67 alone at       placement to tree 77.0 ps, 79 over 60 ps; tree
          placement                               to global route 29.2 ps, none over 30 ps; skew
                                                  41.6 ps SS at the tree, 61.2 ps at the global
                                                  route; 590 balance buffers; hold buffers
                                                  2,794, 331 and 304
========  ======================================  ==================================================

Run 521b158 was routed. The macro lead took the metadata write data out
of the losses over 60 ps, and the port hold estimate moved the hold cells
of the AW channel's paths into placement (``u_egress/m_axi_awuser[10]``:
149.6 ps at placement behind one ``HB1xp67``, against 171 ps without it
on 703ce01). What is left over 60 ps from placement to the tree is clock:
on ``m_axi_awuser[10]`` the capture register arrives 394.2 ps (early) and
the reference register 470.2 ps (late) after the clock edge, 76.0 ps
apart, of which 16.6 ps is the register's offset before the mean and the
rest the derates; on ``u_slots/iss_seq[15]`` the launching register and
the issue gate's registers share 73 ps of the tree, and the capture
register sits 29 ps before the launching one. The trial rounds ended at
418.1 to 449.5 ps: the earliest leaves were up to 21 ps before the
rounds' target of 439.4 ps, where a buffer in front of a leaf overshoots
by more than 4 ps and a register's own buffer needs 24 ps.

A trial on the placement of 521b158 (1722dbe, tree stage and global
route only, at 3 threads during the detailed route of 521b158) kept a
trial buffer up to 8 ps over the latest register and gave a register its
own buffer from 16 ps early: 649 balance buffers, skew 34.7 ps SS at the
tree and 53.4 ps at the global route (61.2 ps on 521b158), tree to
global route 16.5 ps with none over 30 ps, but placement to tree 71.5 ps
with 96 over 60 ps, against 79 on 521b158
(runs/stage_margins/1722dbe_stage_margins_grt.txt). It is not in the
flow.

4. Routed run
=============

Run 521b158 went on from its global route in the same build (``make
final FLOW_THREADS=12 ROUTE_THREADS=12``).

==================  ==========  ===============================================
Stage               Time        Result
==================  ==========  ===============================================
Placement           14.1 min    2,794 ``HB1xp67`` at the port and SRAM
                                inputs; setup worst at the ICG enable of
                                ``u_egress/u_w_out_gate`` (+0.6 ps without
                                the stage margin)
Clock tree          29.8 min    setup +4.0 ps SS with the 30 ps margin, hold
                                +8.7 ps FF; core_clk skew 41.6 ps SS, 29.6 ps
                                FF; 590 balance buffers; seven of eleven SRAM
                                leaves tapped; 331 hold buffers
Global route        19.2 min    no overflow, setup +36.1 ps with the route
                                margin, hold +10.0 ps FF; 304 hold buffers;
                                core_clk skew 61.2 ps SS, 49.9 ps FF
Detailed route      81.3 min    2 violations left (12 threads), M2 spacing of
                                ``net20014`` to the notch's obstruction
                                (die outline)
Timing ECO          about 25    hold +3.7 ps FF before, +6.0 ps after two Vt
                    min         swaps; setup +39.8 ps; no slew or capacitance
                                miss; nothing routed again
Final and GDS       9.5 min     core_clk skew 46.5 ps SS, 32.3 ps FF
==================  ==========  ===============================================

The ECO stage of 521b158 closed hold by two Vt swaps (+3.7 to +6.0 ps at
FF, setup +39.8 ps) and passed the database on without routing, so the
two violations of the detailed route reached the final database.
``signoff run`` failed on them alone, with 27 checks passed::

  FAIL  routing      5 of 6 items passed, 1071 s
          fail rules/Metal_Spacing/M2: 2 in .../signoff/routing/violations.txt: net20014 and obstruction: ...
  SIGNOFF FAIL iwb (not signed off): 27 passed; failed: routing; ...

``signoff run`` figures of 521b158 (recorded in its build, not in
runs/signoff.csv): setup +39.8 ps at SS, hold +5.99 ps at FF, power
85.77 mW on the workload, cell area 8,842.4 um2, wire length 708,001 um.
Equivalence, gate-level simulation, slack, clocks, electrical, LVS, power
and IR drop passed.

The routed stage margins (``make measure-slack-route`` on its databases,
runs/stage_margins/521b158_stage_margins_route.txt) and clock trees
(``make measure-clocks``, runs/stage_margins/521b158_clock_tree.txt):

=============================  ================  ================  ================
Figure                         330d073 (listed)  afe2576 (handed   521b158
                                                 off)
=============================  ================  ================  ================
Placement to tree, largest     128.4 ps          260.7 ps          77.0 ps
Placement to tree, over 60 ps  7                 38                79
Tree to route, largest         98.9 ps           109.6 ps          50.1 ps
Tree to route, over 30 ps      198               267               49
core_clk skew, routed, SS      49.1 ps           69.8 ps           46.5 ps
=============================  ================  ================  ================

5. ECO of the route violations
==============================

At cd936f6 the ECO stage read the detailed route's violation report
(5_route_drc.rpt) and routed each net named there again from its guides,
through the buffer repair: it added two cells, the incremental route
stopped at DRT-1231 on ``u_inval/g_column[2].marks[107]$_DFF_P_/SE``, and
the second attempt, with that cell's nets, held at 275 violations for 23
iterations; the stage was stopped. At 6a21034, where the Vt swaps close
timing, the stage changed no cell and routed only ``net20014``, and the
incremental route stopped at DRT-1231 on the same pin, which no change
touched; the stage was stopped again. Neither change is in the flow.

6. What is left
===============

* From placement to the tree, 79 endpoints lose more than 60 ps (up to
  77.0 ps): the issue registers and the AW channel, whose capture
  registers sit 16 to 29 ps before their launching or reference register
  on a different branch, with the derates on about 400 ps of unshared
  tree. A trial with finer trial rounds (1722dbe) cut the largest loss to
  71.5 ps but left 96 over.
* From the tree to the route, 49 endpoints lose more than 30 ps (up to
  50.1 ps), against 0 up to the global route.
* The incremental detailed route of the ECO stage stops at DRT-1231 on an
  unchanged register pin of this database; the two spacing violations
  need a route that finishes clean, or an ECO route that gets past that
  pin.

7. Not run or not checked
=========================

* No ``make measure`` beyond the stage margins and clock trees, no views,
  no scan flush or reset check of the final netlist of 521b158.
* The probes of section 1 and 3 were read with the placement estimate.
