##############################################
First routed run and sign-off run (e89d642)
##############################################

1. Run
======

Commit e89d642 was built from a clean export through the final stage
(``make final``, 8 threads): clock tree, global and detailed routing, fill,
extraction and GDS. The full sign-off command then ran on the result in both
modes (``signoff run signoff/iwb.toml``, 24 minutes). Its summary is in
runs/signoff/e89d642_summary.txt.

=================  ===========  ==================================================
Stage              Time         Result
=================  ===========  ==================================================
Clock tree         6 min        see runs/cts_e956dc7.rst (same inputs)
Global route       7 min        no overflow
Detailed route     93 min       0 violations after 5 iterations (27,365 after
                                the first), 0 antenna violations
Final and GDS      8 min        GDS with the SRAMs as empty cells
=================  ===========  ==================================================

Detailed routing took 24 and 31 minutes for its first two iterations, which
end with 27,365 and 5,165 violations, mostly on M2 and M3.

2. Sign-off
===========

The run gives SIGNOFF FAIL. The table lists every check group that failed
and what followed.

============  ===============================================  ================================================
Group         Finding                                          Action
============  ===============================================  ================================================
slack         setup -18.5 ps at SS (stream table to the        RC table calibrated (runs/measure_e89d642.rst);
              ingress header queue); hold -15.9 ps at FF,       timing ECO stage; pending rows
              30 endpoints at the data macros' write data
slack         removal -47 ps at the cfg_clk reset              shift.sdc holds both resets released by case
              synchronizer, shift mode only                    analysis, as the tester does while it shifts
electrical    slew over 320 ps on 216 pins of 15 nets          ECO stage runs repair_design first; pending row
structure     12 constant outputs, 1 unread input not listed   listed under [[allow]] with their reasons
gatesim       every run failed at cycle 16 on the final        the bench's check that scan_out is low held only
              netlist                                          before stitching; removed, interface says so
power, ir     the workload run failed on the final netlist     as gatesim
record        no row in runs/signoff.csv                       recorded with the next complete run
============  ===============================================  ================================================

DRC (258 rules, 0 violations), LVS (no opens or shorts on 58,701 nets,
1,630 ports labelled), routing (nothing above M7 for signals), grid, clocks
(port registers within 30.1 ps of the mean against 58.8 ps), constraints,
exceptions, crossings, equivalence, macros, coverage, bench and mutants
passed. The SRAMs have no layout in the kit, so DRC and LVS take them as
their LEF pins.

3. Timing
=========

The worst setup path runs from a stream-table domain register, clocked
510.7 ps after the edge, to an ingress header-queue register clocked
358.1 ps after it (runs/signoff/e89d642_worst_core_setup.txt). The 152 ps
between them is the tree's skew (97 ps at SS) with the 5% derate on each
branch. Bit 53 of the same register had +84.7 ps after the clock tree and
-16.4 ps routed. Over the worst 1,000 endpoints the stage-margin script puts
a median of 18 ps of the loss in global routing and 30 ps between the
global-route estimate and extraction, whose wire delay the estimate gave as
0.70 of the extracted (runs/measure_e89d642.rst).

=================  ==========  ==========  ==========
Slack (ps)         SS          TT          FF
=================  ==========  ==========  ==========
setup, func        -18.5       +163.6      +232.8
hold, func         +13.8       +9.5        -15.9
=================  ==========  ==========  ==========

4. Timing ECO trial
===================

The ECO stage's repair, run on these routes with OpenRCX parasitics, took
setup from -18.5 ps to within its 5 ps margin with 9 threshold-voltage
swaps and 4 resized cells, hold at FF from -15.9 to +3.5 ps in the repair's own report, and inserted 15
buffers on the slew nets, 110 cells in all. Its first routing step, an
incremental global route of the database read from disk, rerouted every
net, and the detailed router then reported about a million violations, so
that trial was stopped. The stage now keeps the guides of the unchanged
nets.
