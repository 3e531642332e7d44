##########################################################################
Runs of b30f26d and f5020b4: trial rounds, macro taps, fine hold cells
##########################################################################

Status: not taken. Main's flow stays that of afe2576, whose figures the
README and signoff/pending keep. The commits of the changes (62f907c to
f5020b4) reach main's history by a merge that keeps main's files. The
first routed run, b30f26d, failed equivalence on two data macros
(section 4); the second, f5020b4, passes equivalence and setup and hold
but fails sign-off's slew check on one clock buffer input that a tap
drives over a long wire (section 5), so neither has a passing sign-off.

1. Cause
========

On the SIGNOFF PASS run of afe2576 the stage margins fell behind those of
330d073 (runs/route_afe2576.rst, section 4), and the routed core_clk skew
rose to 69.8 ps at SS. The stage-loss split of afe2576
(runs/measure/stage_loss.txt of that run) put the largest losses from
placement to the tree on the metadata macros' write data, each behind one
or two ``HB4xp67`` cells of the tree stage's hold repair (up to 266 ps at
SS). A probe of the tree stage's database at FF gives the reason, on
``u_slots/u_meta_seq/u_mem/wd_in[13]``::

  launching register  u_slots/g_window[0].entry_order[13]   229.4 ps (early)
  macro clock pin     u_slots/u_meta_seq/u_mem/clk          270.8 ps (late)
  reconvergence credit                                        6.0 ps
  macro hold time                                            50.0 ps

The SRAM branch leaves the register tree at ``wire17962``, 52 ps from the
clock pin at FF, so the 5% derates act on about 200 ps of each side, and
the macro pin, balanced to the register mean at nominal delay, is read
41 ps after the launching register. With the 50 ps hold time and 8 ps of
uncertainty the path needed 35 ps of delay at FF. Hold repair inserts the
one cell of the best delay per area, ``HB4xp67``: 38 to 66 ps at FF and
72 to 181 ps at SS. The same cell covered hold needs of a few picoseconds
on port and register paths elsewhere. The balance pass stopped after one
round (section 5 of the afe2576 record).

2. Changes
==========

Three changes to flow/iwb/cts/post_cts.tcl, all in the clock tree stage,
and one to its macro clock check:

* Trial rounds after the balance rounds (62f907c, from the trial of
  0309db2, runs/balance_trial_0309db2.rst): one buffer in front of the top
  node of each branch at least 12 ps before the latest register, measured,
  and taken out where it overshoots by more than 4 ps.
* Hold repair with ``HB1xp67`` alone (62f907c): the narrowest cell of the
  kit's hold list, 16 ps at FF and 28 ps at SS, so that a path gets about
  the delay that it needs.
* Macro taps (b30f26d): each SRAM leaf is driven from the deepest clock
  buffer that lies above 75% of the registers launching into its macros,
  at least 60% of their depth down the tree, through a buffer beside that
  node, with the macro pins 25 ps (8 ps allowed either way) before those
  registers' mean. A buffer from which the macros arrive too late is taken
  out again and the next one up is tried; SRAM branch buffers left without
  a load are removed.
* Taps on the ungated tree only, and a stop when a macro gate is clocked
  through another clock gate (f5020b4, FLW-336 in
  flow/iwb/cts/macro_clocks.tcl), after the first routed run of the taps
  failed equivalence (section 4).

The tree stage's log of b30f26d (section 5 gives that of f5020b4)::

  [INFO FLW-0323] core_clk trial round 5: 13 buffers kept, 50 taken out; registers 422.7 to 460.4 ps
  [INFO FLW-0317] 220 clock buffers inserted for balance
  [INFO FLW-0325] macro tap: leaf sram_clkbuf_0_8 on wire17965, 11 levels down of 14.9, 638 of 767 launching registers below it at 447.6 ps; macro pins 430.5 ps, were 434.3 ps
  [INFO FLW-0325] macro tap: leaf sram_clkbuf_0_10 on clock_balance_7, 10 levels down of 15.4, 88 of 88 launching registers below it at 439.9 ps; macro pins 413.7 ps, were 439.3 ps
  [INFO FLW-0325] macro tap: leaf sram_clkbuf_0_9 stays on the SRAM branch (88 launching registers, 1 buffers tried)
  [INFO FLW-0327] macro taps: 17 tried, 3 SRAM branch buffers left without a load removed
  [INFO FLW-0324] hold repair with HB1xp67_ASAP7_75t_R alone
  [INFO RSZ-0032] Inserted 1177 hold buffers.

Seven of the eleven SRAM leaves were tapped: the metadata leaf on the
tree of the slot window registers, one tag leaf, and five data leaves on
the tree of the ingress write data. Four leaves (two data leaves of the
upper tier, one more data leaf and one tag leaf) stay on the branch,
since from every buffer tried their macros arrived after the registers.

3. Trials at the tree stage and the global route
=================================================

Each change was first run through the tree stage and the global route
alone, in copies of the build of afe2576 taken after its placement
(``make cts`` and ``make global_route`` at 4 threads). The losses are read
by ``stage_margins.tcl`` with LATE_STAGE=grt on each build's databases
(runs/stage_margins/COMMIT_stage_margins_grt.txt), the skew and hold
buffers from the flow's clock reports and logs.

The table compares the base with the four variants.

=============================  ===========  ===========  ===========  ===========  ===========
Figure                         afe2576      62f907c      a66a9c6      71e6bc5      b30f26d
=============================  ===========  ===========  ===========  ===========  ===========
Trial rounds                   no           yes          no           no           yes
Hold cell after the tree       HB4xp67      HB1xp67      HB1xp67      HB1xp67      HB1xp67
Macro taps                     no           no           no           yes          yes
Skew, tree stage, SS           52.7 ps      37.3 ps      52.7 ps      57.7 ps      37.3 ps
Setup, tree stage, 30 ps       -25.6 ps     +2.9 ps      +0.4 ps      +4.9 ps      +2.1 ps
margin
Hold buffers, tree stage       1,065        1,256        1,218        1,109        1,177
Skew, global route, SS / FF    63.4 / 51.3  57.3 / 54.5  64.6 / 52.1  67.0 / 59.1  56.3 / 54.2
Hold buffers, global route     1,074        1,432        1,860        1,478        1,174
Placement to tree, largest     260.7 ps     145.6 ps     158.0 ps     100.3 ps     125.0 ps
Placement to tree, over 60 ps  38           171          42           209          183
Tree to global route, largest  89.7 ps      118.0 ps     117.9 ps     49.9 ps      17.7 ps
Tree to global route, over     106          21           124          97           0
30 ps
=============================  ===========  ===========  ===========  ===========  ===========

The narrow hold cell alone (a66a9c6) cut the largest loss after the tree
from 260.7 to 158.0 ps, but left the metadata write data short of hold
until the global route, whose repair then added 1,860 buffers. The taps
took the metadata write data out of the hold repair: in b30f26d they lost
at most 77.3 ps from placement to the tree (145.6 ps in 62f907c), on paths
from ``u_slots/ring_head``, whose tree is not shared with the macros, and
no endpoint lost more than 17.7 ps from the tree to the global route. In
71e6bc5 the largest loss was the metadata clock gates' enable and address
from the same registers (100.3 ps). The trial rounds move the register mean about 13 ps
later, and the output registers of the AW channel, which capture
``m_axi_awready``, stay where they were: their paths from that port count
from the reference register at the mean, and lose 120 to 125 ps after the
tree with one ``HB1xp67`` on the port's net. Run b30f26d, with the best
figures after the tree and the smaller skew, was routed.

4. First routed run: b30f26d
============================

Run b30f26d went on from its global route in the same build (``make final
FLOW_THREADS=13``): detailed route 55.6 min with 0 violations, the ECO
stage closed hold by 43 Vt swaps (+0.1 to +5.0 ps at FF) with setup at
+49.3 ps, and nothing was routed again. ``signoff run`` then failed::

  FAIL  equiv        4 of 6 items passed, 169 s
          fail registers: 2 of 9996 registers' next states differ from the synthesised netlist: u_data_buf.u_bank0_3.u_clock_gate.u_icg, u_data_buf.u_bank1_3.u_clock_gate.u_icg
  FAIL  gatesim      12 of 24 items passed, 376 s
          fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 67: seq 0 beat 0 lane 48 data 0x47, expected 0x1e, ...
  SIGNOFF FAIL iwb (not signed off): 22 passed; failed: gatesim, equiv, rtl, power, ir, goals; ...

The tap of leaf ``sram_clkbuf_0_3`` had taken ``clkbuf_0_u_ingress/input_clk``,
a buffer below the ingress input's clock gate, so the gates of the bank 0
and bank 1 macros of slice 3 were clocked only while the ingress input
register was enabled, and the bench read old data on lanes 48 to 63. The
tap's walk up the tree counted every buffer and passed through clock
gates. At f5020b4 it keeps only the buffers above the last gate that it
passes, and the macro clock check stops the stage when a macro gate's
clock comes through another gate. Run on the final databases, the check
fails b30f26d on exactly those two pins and passes afe2576
(runs/stage_margins/b30f26d_macro_clocks.txt and
afe2576_macro_clocks.txt)::

  [WARNING FLW-0336] u_data_buf/u_bank0_3/u_mem/clk: gate u_data_buf/u_bank0_3/u_clock_gate/u_icg is clocked through clock gate u_ingress/u_input_gate/u_icg
  [WARNING FLW-0336] u_data_buf/u_bank1_3/u_mem/clk: gate u_data_buf/u_bank1_3/u_clock_gate/u_icg is clocked through clock gate u_ingress/u_input_gate/u_icg
  [INFO FLW-0334] macro clock pins: 22, 2 failing; worst transition 35.1 ps at default (bar 60.0 ps)

Its timing, which does not depend on the gate's function, is the first
routed reading of the changes (``make measure-slack-route measure-clocks``
on its copied databases, runs/stage_margins/b30f26d_stage_margins_route.txt
and b30f26d_clock_tree.txt): core_clk skew 47.9 ps at SS and 37.2 ps at
FF, placement to tree 125.0 ps with 183 over 60 ps, tree to route 33.2 ps
with 1 over 30 ps.

5. Run of f5020b4
=================

The run took the placement of afe2576 in the build of b30f26d and ran the
tree stage and global route (``make global_route FLOW_THREADS=8``), then
``make final FLOW_THREADS=14``.

==================  ==========  ===============================================
Stage               Time        Result
==================  ==========  ===============================================
Clock tree          15.8 min    setup +1.9 ps SS with the 30 ps margin, hold
                                +8.7 ps FF; core_clk skew 43.8 ps SS, 30.7 ps
                                FF; 220 balance buffers; ten of eleven SRAM
                                leaves tapped; 1,379 hold buffers
Global route        13.3 min    no overflow, setup +42.4 ps with the route
                                margin, hold +0.9 ps FF; 1,062 hold buffers;
                                core_clk skew 65.3 ps SS, 59.2 ps FF
Detailed route      56.0 min    0 violations (14 threads)
Timing ECO          25.3 min    hold -23.6 ps FF before, -10.9 ps after 330
                                Vt swaps, +4.9 ps after 61 buffers and an
                                incremental route of 1,027 nets (0
                                violations); setup +37.9 ps; one slew miss
Final and GDS       7.1 min     core_clk skew 51.9 ps SS, 41.4 ps FF (flow's
                                clock report)
==================  ==========  ===============================================

With the ingress gate's net out of reach, the taps of f5020b4 hung all
eight data leaves on the ungated tree, five on ``clkbuf_leaf_2_core_clk``
and three on ``clock_balance_2`` and ``clock_balance_3``; the metadata
leaf and one tag leaf as in b30f26d::

  [INFO FLW-0325] macro tap: leaf sram_clkbuf_0_4 on clock_balance_3, 8 levels down of 11.0, 128 of 150 launching registers below it at 458.0 ps; macro pins 422.7 ps, were 435.0 ps
  [INFO FLW-0325] macro tap: leaf sram_clkbuf_0_9 stays on the SRAM branch (88 launching registers, 1 buffers tried)
  [INFO FLW-0327] macro taps: 15 tried, 8 SRAM branch buffers left without a load removed

The losses up to the global route are those of b30f26d: placement to tree
125.0 ps with 183 over 60 ps, tree to global route 17.7 ps with none over
30 ps (runs/stage_margins/f5020b4_stage_margins_grt.txt). The skew at the
global route rose from 56.3 to 65.3 ps at SS: the three upper-tier data
leaves hang on long wires from their tap buffers, whose estimate at the
tree stage was short.

After detailed routing the flow's extraction read hold at -23.6 ps at FF
on the write data of the upper-tier data macros of slice 2
(``u_data_buf/u_bank3_2/u_mem/wd_in[61]``): their clock, estimated at the
tree stage 20 to 30 ps before the ingress write-data registers, arrives
after them once the tap's wire is routed::

  [INFO FLW-0332] setup worst 37.9 ps, hold worst -23.6 ps, 2 slew and 0 capacitance violations
  [INFO FLW-0352] after Vt swaps: setup worst 37.9 ps, hold worst -10.9 ps, 1 slew and 0 capacitance violations
  [INFO FLW-0334] cells: 61 new, 0 resized, 0 moved, 0 removed; 1027 nets to route again
  [INFO FLW-0335] detailed routing: 0 violations
  [INFO FLW-0330] after fast: setup worst 237.4 ps, total 0.0 ps; hold worst 4.9 ps, total 0.0 ps
  [INFO FLW-0331] after: 1 slew and 0 capacitance violations

The ECO stage's buffer repair and incremental route ran here for the
first time on this block and closed hold. The slew miss is the input of
a tapped leaf::

  sram_clkbuf_0_5/A                     320.00  336.69  -16.69 (VIOLATED)

Its tap buffer sits at ``clock_balance_2`` and drives the leaf over a long
wire, which ``repair_clock_nets``, run before the taps, never split; the
stage's incremental route also took 183 clock nets without their
non-default rule.

``signoff run signoff/iwb.toml -j 13`` on the final database, without
``--record``, gave SIGNOFF FAIL with 27 checks passed, equivalence,
gate-level simulation, slack, clocks, DRC, LVS, power and IR drop among
them. It failed on that pin, and on the record check only because the run
was not recorded in runs/signoff.csv::

  PASS  equiv        6 of 6 items passed, 130 s
  FAIL  electrical   7 of 13 items passed, 162 s
          fail slew/func/SS: 1 pins over; worst sram_clkbuf_0_5/A 0.3367 ns (at most 0.32)
  PASS  slack        39 of 39 items passed, 165 s
  FAIL  record       16 of 17 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
  SIGNOFF FAIL iwb (not signed off): 27 passed; failed: electrical, record; ...

Its figures: setup +37.9 ps at SS, hold +4.93 ps at FF, 85.17 mW on the
workload (84.80 on afe2576), cell area 8,714.4 um2, wire length
702,260 um. The routed core_clk skew is 51.9 ps at SS and 41.4 ps at FF (``make
measure-clocks`` on its results; runs/stage_margins/f5020b4_clock_tree.txt).
Splitting the taps' long wires, or placing each tap buffer near its leaf,
is the fix that a next run takes; ``make measure`` was not run on this
database.

6. What the runs show and what is left
======================================

* The metadata write data no longer need hold cells from the tree stage
  on, and the tree-to-route boundary is within its margin up to the global
  route (17.7 ps) and, on b30f26d, after routing (33.2 ps, 1 endpoint over
  30 ps, against 98.9 ps and 198 on 330d073).
* From placement to the tree the largest loss is 125.0 ps (128.4 ps on
  330d073), but 183 endpoints are over 60 ps: 128 egress registers, most
  of them of the AW channel, whose paths from ``m_axi_awready`` count from the reference
  register at the register mean, lose the derates of the unshared tree
  and a hold cell, and sit about 20 ps before a mean that the trial rounds
  moved later; and 46 metadata write-data pins, on paths from
  ``u_slots/ring_head``, whose tree the macros do not share and which now
  also lose the taps' lead of 17 to 25 ps.
* The routed core_clk skew of b30f26d is 47.9 ps at SS, within the 50 ps
  goal; f5020b4, with three more leaves tapped far from their tap buffers, had
  65.3 ps at its global route and 51.9 ps routed.
* A tap must be judged on routed clock wires: the leaves tapped from
  ``clock_balance_2`` made the hold miss and the slew miss of f5020b4. Taps limited to
  leaves whose tap buffer lies within a short distance of the leaf, or a
  check of the tapped leaves' arrival after the global route, are the
  next steps, together with the AW channel's registers at the mean.

7. Not run or not checked
=========================

* No sign-off passed on either run. Neither was measured with ``make
  measure`` beyond the losses and clock trees above, and neither gave a
  recorded power, IR drop or views.
* The probes of section 1 and the arrivals of the taps were read with the
  placement estimate; the routed arrival of each tapped leaf was not
  listed.
