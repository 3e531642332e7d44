#########################################################################
Run of afe2576: gated memory clocks and the translation link's sent bits
#########################################################################

Status: SIGNOFF PASS in both modes. This is the run that main hands off.

1. Run
======

The run carries two changes against the SIGNOFF PASS run of 330d073: the
memory clock gates of 937359a, whose first run (2f2cedc) stopped in the
ECO stage's route, and the translation link of f6457de, which takes a
response only on a tag whose request transferred at an earlier edge. The
flow ran stage by stage in the working build of main (build folder under
/var/cache, emptied before synthesis): ``make global_route FLOW_THREADS=8``
at f6457de, ``make route FLOW_THREADS=13``, then ``make final
FLOW_THREADS=13 ROUTE_THREADS=13`` and ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_THREADS=12`` at afe2576. The commits between f6457de and afe2576
change only the bench, documents and the ECO script, which the ECO stage
read at afe2576, so the run is that of afe2576.

==================  ==========  ===============================================
Stage               Time        Result
==================  ==========  ===============================================
Synthesis           3.2 min     53,349 cells
Floorplan           1.8 min     52.2% utilization
Global placement    5.7 min     22 macro clock gates beside their pins
Placement           3.9 min     667 hold buffers
Clock tree          8.6 min     setup -25.6 ps SS with the 30 ps margin (SRAM
                                write data), hold +6.9 ps FF; core_clk skew
                                52.7 ps SS, 31.6 ps FF; 95 balance buffers;
                                1,065 hold buffers
Global route        19.9 min    no overflow, setup +27.4 ps with the route
                                margin, hold +8.0 ps FF; 1,074 hold buffers
Detailed route      67.3 min    0 violations (13 threads)
Timing ECO          8.6 min     hold -6.8 ps FF before, +4.9 ps after 27 Vt
                                swaps; no cell added, nothing routed again
Final and GDS       9.9 min
signoff run         about 20    SIGNOFF PASS, 28 checks passed
                    min
==================  ==========  ===============================================

The pictures of the final stage are runs/route/layout_small.png
(placement, scaled), runs/route/routing.png and runs/route/congestion.png;
the congestion map's hot areas lie in the logic south and east of the
macro columns, where global routing reported no overflow.

2. Sign-off
===========

``signoff run signoff/iwb.toml --record`` (runs/signoff/afe2576_summary.txt,
runs/signoff.csv)::

  PASS  slack        39 of 39 items passed, 208 s
  PASS  power        4 of 4 items passed, 698 s
  PASS  ir           2 of 2 items passed, 955 s
  PASS  clocks       16 of 16 items passed, 1182 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS iwb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ran its own checks. Each exit status:

==========================================  ===========
Check                                       Exit status
==========================================  ===========
``signoff run``                             0
scan flush of the final netlist             0
``make measure``                            2 (RC capacitance share and
                                            stage margins, section 4)
``make reset-xcheck``                       0
``make reset-xcheck-netlist``               0
``make flow-checks``                        0
``make macro-clocks``                       0
``make macro-clocks-negative``              0
==========================================  ===========

The table compares the sign-off of this run with that of 330d073.

================================  ==============  ==============
Figure                            330d073         afe2576
================================  ==============  ==============
Setup slack, SS                   +8.8 ps         +27.3 ps
Hold slack, FF                    +5.13 ps        +4.92 ps
Power, workload at TT             117.48 mW       84.80 mW
  macros (with 44 mW stated)      --              65.64 mW
  sequential                      --              5.74 mW
  clock network                   --              4.75 mW
  combinational                   --              8.66 mW
Static IR drop, VDD and VSS       0.96%, 0.95%    0.92%, 0.89%
Standard-cell area                8,795.2 um2     8,722.9 um2
Wire length                       680,831 um      699,437 um
Port registers about the mean     --              35.7 ps SS
core_clk skew, routed, SS         49.1 ps         69.8 ps
Hold cells at the global route    3,342           2,805
================================  ==============  ==============

The power groups of 330d073 were not kept. The table below sets the
classes of ``make power-estimate POWER_STAGE=route`` on this run's final
database (runs/power/afe2576_route_{summary,classes}.txt, taken at a833182,
whose flow is that of afe2576; 84.84 mW with the 44 mW of stated macro
power, against sign-off's 84.80) beside those of the global route of
a40407c, the flow of 330d073 (runs/power_2f2cedc.rst).

============================  ==========  ==========
Class, Liberty power in mW    a40407c     afe2576
============================  ==========  ==========
Data macros                   39.668      20.575
Tag register files            9.413       0.807
Metadata macros               4.832       0.258
Clock tree buffers            3.844       3.865
Balance buffers               0.736       0.102
Macro clock gates             --          0.129
Register clock pins           3.824       3.859
Hold cells                    0.451       0.489
Data-path buffers             2.730       2.846
Other                         7.922       7.910
Liberty total                 73.42       40.84
With the stated macro power   117.42      84.84
============================  ==========  ==========

The worst setup path ends on a
metadata macro's write data (``u_slots/ring_head[0]`` to
``u_slots/u_meta_seq/u_mem/wd_in[20]``) and the worst hold path on a data
macro's write data (``u_ingress/write_data[367]`` to
``u_data_buf/u_bank3_2/u_mem/wd_in[111]``, FF). Every timing figure that
rests on the memories' typical-only views is an estimate, and so are power
and IR drop.

3. ECO stage
============

The flow's extraction of the routed database read hold at -6.8 ps at FF
(-28.9 ps in total), setup +27.3 ps and one slew miss::

  [INFO FLW-0350] Vt hold round 1: 34 endpoints under 5 ps, 21 cells slower
  [INFO FLW-0350] Vt hold round 2: 9 endpoints under 5 ps, 6 cells slower
  [INFO FLW-0352] after Vt swaps: setup worst 27.3 ps, hold worst 4.9 ps, 0 slew and 0 capacitance violations
  [INFO FLW-0353] Vt swaps closed the routed database, which passes on without routing

The stage's buffer repair and incremental route, which stopped run 2f2cedc,
did not run. The ECO script of afe2576 routes every signal net again from
its guides when the incremental route ends with violations; that path has
not run on any design yet.

4. Targets that stay open
=========================

``make measure`` (runs/measure/) fails on the two rows of signoff/pending.

* RC correlation: wire delay 0.983 of extraction (within 8%), but 28.6% of
  the 4,723 long nets within 10% in capacitance (28.3% on 330d073).
* Stage margins: placement to clock tree 260.7 ps with 38 of the worst
  1,000 over 60 ps, clock tree to route 109.6 ps with 267 over 30 ps
  (330d073: 128.4 ps with 7 over, 98.9 ps with 198 over). The largest
  losses lie on the write data of the two metadata macros, whose gated
  clock pins arrive 10 to 15 ps before the register mean after routing
  and whose 50 ps hold requirement is met by hold buffers from the tree
  stage on.

5. Clock tree
=============

The balance pass stopped after its first round::

  [INFO FLW-0316] core_clk balance round 1: 90 buffers at 86 nodes, 54.3 ps each; registers 397.8 to 450.5 ps (were 328.0 to 453.0)

Its second round counts buffers with the 54.3 ps measured in the first,
and no tree node lay 43 ps or more before the latest register, so it
placed none and the pass ended at a spread of 52.7 ps, above its 40 ps
stop. On 2f2cedc the same pass measured 23.5 ps in its second round and
went on to 34.1 ps. The routed skew of core_clk is 69.8 ps at SS
(runs/measure/clock_tree.txt), against 49.1 ps on 330d073; no
specification limit applies, and port registers stay within 35.7 ps of
the mean against 58.8 ps. A step measured per node, rather than one mean
for the round, is the fix that a next run would take.

The macro clock pins lie -14.6 to 20.7 ps about the register mean at SS
after routing, with transitions of 32.4 to 35.1 ps (6_final_clock.txt of
the flow; ``make macro-clocks`` passes).

6. Views
========

``make views views-check`` on this run's results: every one of the 296
compared arcs of the four Liberty models lies within 5 ps of the block's
own timing, the outputs within 0.3 ps (runs/views/model_check.txt), and
``make views-check-negative`` fails on its changed arc alone
(runs/views/model_check_negative.txt). On the routed runs of 863340d and
a71667b the check had failed at outputs whose buffers lay far from their
pins; the port buffers at their pins mend that.

7. Not run or not checked
=========================

* ``signoff run --release`` and a run from a clean clone were not made for
  this run.
* The DRC deck ran on 159 of the die's 792 windows, as sign-off draws them.
