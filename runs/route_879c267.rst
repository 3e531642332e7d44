##########################################################################
Run 879c267: notch tracks blocked before global routing
##########################################################################

Status: handed off. ``signoff run`` gives SIGNOFF PASS in the functional
and scan shift modes, and ``make signoff`` in its build passed every step
but ``make measure``, which fails on the two listed misses alone (RC
capacitance share and stage margins, signoff/pending). Main's flow files
equal those of 879c267.

Run 879c267 is run 521b158 (runs/route_521b158.rst) with one change at
the global route: the tracks along the notch that can carry no via are
blocked. Synthesis, floorplan, placement and the clock tree are those of
521b158 (the same stage hashes, in the same build); the global route and
everything after it were run again.

1. Cause
========

The detailed route of 521b158 ended with two M2 spacing violations of
``net20014``, the D net of ``u_ingress/write_data[446]`` from the hold
buffer ``hold20015``, which it kept from its fifth to its 64th iteration.
The net's vertical run lay on the last M3 track before the notch's west
edge, x 196.101 um, 27 nm from the notch at 196.128 um. A wire fits there
(9 nm half width, 18 nm spacing), but the VIA23 at each end of the run
has an M2 enclosure of 14 nm towards the edge and leaves 13 nm where M2
needs 18 nm. The global route had given the run to the gcell column from
196.080 to 196.650 um, of which 48 nm lie outside the notch: its one M3
track was that column's whole capacity, and the detailed router had no
legal via on it.

Three repairs were tried on this database before the flow change:

* The ECO stage's incremental route of ``net20014`` alone (6a21034,
  runs/route_521b158.rst, section 5) stops at DRT-1231 on
  ``u_inval/g_column[2].marks[107]$_DFF_P_/SE`` at 283.1, 57.2 um, far
  from the net. A probe that only removes the fillers, takes off the tree
  nets' non-default rules and destroys ``net20014``'s wire on
  5_3_fillcell.odb stops at the same pin in the same pass (20% of
  iteration 0), so neither the Vt swaps nor the ECO's other steps cause
  it. Not examined further.
* A metal move of the run to the next M3 tracks, checked by the router's
  own check on the net's box: x 196.065 um is held by ``net495`` and
  ``net20050`` over the run's span, and x 196.029 um by
  ``write_data[461]``; the channel along the notch carries the ingress
  data and has no free M3 track there.
* A via keep-out along the notch (f3f8bd1: obstruction strips on V2 to V6
  as wide as each layer's via reach) with the same global route: the
  detailed router put the same two vias on the same track again and held
  at four violations (two V2 cut shorts against the strip, two M2
  spacings) from iteration 5; the run was stopped at iteration 45.

2. Change
=========

Before global routing, ``flow/iwb/route/notch_tracks.tcl`` puts an
obstruction on every signal-layer track that runs along a notch edge
facing the core and lies closer to it than a via's reach (the largest half
extent of a via's metal across the edge plus that metal's spacing, over
the vias with a shape on the layer), from one spacing past the nearest
kept track's wire to the notch. It blocked one track on each of M3, M5
and M7 along the west edge and one M4 track along the south edge
(reaches 44, 55, 67 and 47 nm). The global router then sees no capacity
in the cut gcell column, and the detailed router no track there. On the
new global route, ``net20014`` runs on M5 in the column from 194.940 to
195.510 um.

3. Routed run
=============

``make final FLOW_THREADS=12 ROUTE_THREADS=12`` from the clock tree
database of 521b158, in the same build.

==================  ==========  ===============================================
Stage               Time        Result
==================  ==========  ===============================================
Global route        10.7 min    no overflow; setup +36.1 ps SS with the route
                                margin, hold +10.0 ps FF; 302 hold buffers;
                                core_clk skew 61.2 ps SS, 49.9 ps FF
Detailed route      69.5 min    0 violations from iteration 6 (27,468 after
                                iteration 0; 12 threads), wire 708,185 um
Timing ECO          6.5 min     hold +2.9 ps FF before, +5.0 ps after three
                                Vt swaps; setup +39.6 ps; nothing routed
                                again
Final and GDS       6.9 min     core_clk skew 46.0 ps SS, 32.8 ps FF
==================  ==========  ===============================================

4. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=12`` in the build
(runs/signoff/879c267_summary.txt, runs/signoff.csv)::

  PASS  routing      6 of 6 items passed, 720 s
  PASS  slack        39 of 39 items passed, 155 s
  SIGNOFF PASS iwb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ================  ================
Figure                      afe2576           879c267
==========================  ================  ================
Setup, SS                   +27.3 ps          +39.6 ps
Hold, FF                    +4.92 ps          +5.03 ps
Power, workload at TT       84.8 mW           85.8 mW
Static IR drop VDD / VSS    0.92% / 0.89%     0.95% / 0.88%
Cell area                   8,722.9 um2       8,842.3 um2
Wire length                 699,437 um        708,186 um
==========================  ================  ================

The rest of ``make signoff``: the scan flush of the final netlist passes
on all 16 chains and its broken copy fails on chains 2 and 9 alone
(runs/scan_flush_879c267.txt); the reset X check of the final netlist
finds 0 unknown in 4 cases (runs/reset_xcheck_879c267.txt); ``make
flow-checks``, ``make macro-clocks`` (22 macro clock pins, worst
transition 35.3 ps at SS against 60 ps) and its negative run pass.
``make views``, ``make views-check`` (288 arcs, 0 over 5 ps) and ``make
views-check-negative`` ran on the results (runs/views/).

5. Measurements
===============

``make measure`` (runs/measure/, commit 879c267):

=============================  ================  ================  ================
Figure                         330d073 (listed)  afe2576           879c267
=============================  ================  ================  ================
Placement to tree, largest     128.4 ps          260.7 ps          77.0 ps
Placement to tree, over 60 ps  7                 38                79
Tree to route, largest         98.9 ps           109.6 ps          49.3 ps
Tree to route, over 30 ps      198               267               47
core_clk skew, routed, SS      49.1 ps           69.8 ps           46.0 ps
Hold cells, global route       3,342             2,805             5,367
RC capacitance within 10%      28.3%             28.6%             29.0%
RC wire delay ratio            0.966             0.983             0.979
=============================  ================  ================  ================

Placement and the tree are those of 521b158, so the first pair is the
same figure. The largest losses from the tree to the route now lie on
registers of the stream table, the invalidation marks and the ingress
(``u_stream_table/lk_frame[30]`` 49.3 ps), not on SRAM write data or the
AW channel. The hold cells are 3,345 at port inputs (3,274 ``HB1xp67``,
up to six on 406 ports), 1,774 on register paths, 213 on scan links and
35 at macro inputs: the -55 ps minimum port delays before the tree make
placement's repair insert the port paths' hold cells for the tree's
spread, and they stay after the tree, where the minimum delays return to
0 ps.

6. What is left
===============

* From placement to the tree, 79 endpoints lose more than 60 ps (up to
  77.0 ps), against 7 on the listed run: the issue registers and the AW
  channel, whose capture registers sit 16 to 29 ps before their
  launching or reference register, with the 5% derates on about 400 ps
  of unshared tree (runs/route_521b158.rst, section 6).
* From the tree to the route, 47 endpoints lose more than 30 ps (up to
  49.3 ps).
* 5,367 hold cells against about 1,000 budgeted (2,805 on afe2576). No
  step takes out the port paths' cells that the tree's real spread does
  not need. A probe on the final database at FF (OpenSTA with its SPEF
  and 6_final.sdc; for each of the 655 input ports with hold cells, the
  worst hold path from the port, its hold cells' delays taken out largest
  first while the slack stays at 5 ps or more) counts 1,162 of the 3,365
  cells on those paths as not needed. It is an estimate from one path per
  port, and the script is not in the tree.
* The ECO stage's incremental detailed route still stops at DRT-1231 on
  the database of 521b158 (section 1); this run did not need it.

7. Not run or not checked
=========================

* No ``make signoff`` from a clean checkout; the run above reused the
  synthesis, placement and tree databases of 521b158 in the same build,
  whose stage hashes match main's files.
* ``make measure-loss`` ran within ``make measure`` (runs/measure/
  stage_loss.txt); its split was not read for this record.
* The DRT-1231 of the ECO's incremental route was reproduced but not
  explained.
