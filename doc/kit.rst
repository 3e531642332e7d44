##########################
ASAP7 Technology Set-up
##########################

.. sectnum::
   :depth: 2

The ASAP7 set-up holds every technology choice of the flow: corners and
libraries, the generated cell lists, the calibrated RC table, the on-chip
variation derates, the stage margins and the routing layers. It stands in
flow/kit/asap7/ apart from the block's hooks in flow/iwb/, and every later
ASAP7 block includes it unchanged. No file of the set-up names a block,
which ``make kit-check`` verifies against the block's RTL.

Counts of cells in this document come from the kit run of commit da69b2f
(``make kit``, the lists in build/flow/kit/asap7/ and the counts in its
cell_lists.log). RC and margin figures name their runs where they appear.


=====
Files
=====

The set-up consists of the files below. The generated lists and the RC
table are written to build/flow/kit/asap7/ by ``make kit``.

===================  =========================================================
File                 Contents
===================  =========================================================
kit.mk               ORFS settings: threshold voltages, corners, macro views,
                     cell lists, routing layers, RC table, stage margins
build.mk             ``kit`` target, library list and stage margins for the
                     project's Makefile
cell_lists.tcl       generator of the don't-use, clock tree, hold and tie lists
layer_rc.tcl         generator of the RC table, with its correlation factors
derates.sdc          on-chip variation derates, read by each mode's SDC
extraction_rc.tcl    platform via resistance, put back before the final
                     extraction
rc_correlation.tcl   wire delays and capacitances, extracted and estimated
rc_correlation.py    comparison against the specification's RC limits
===================  =========================================================

Every file that a flow stage reads (kit.mk, both generators, derates.sdc
and extraction_rc.tcl) is an input of the ``kit`` stage together with the
kit's libraries and rule files. A change to any of them reruns the flow
from synthesis.


=====================
Corners and libraries
=====================

Threshold voltages
------------------

The set-up loads the LVT, RVT and SLVT libraries. LVT is the primary
threshold voltage. Synthesis maps to it alone, and the flops, clock buffers
and tie cells are LVT. RVT provides the clock gate cell and the hold delay
cells. Timing repair may swap cells to any of the three, and the
specification limits SLVT to 35% of the cells.

Corners
-------

Synthesis maps at the slow corner. The stages after it repair and report at
the slow and the fast corner (``CORNERS``). The typical list is set for
scripts that time at the typical corner, and no flow stage uses it. The
table below lists each corner's libraries and the platform's conditions
for it.

=========  =======================  ==============================  =============
Corner     Variable                 Libraries                       Conditions
=========  =======================  ==============================  =============
slow       ``SLOW_LIB_FILES``       SS NLDM, 5 files for each of 3  0.63 V, 100 C
                                    Vts, and the macro views
fast       ``FAST_LIB_FILES``       FF NLDM, 5 files for each of 3  0.77 V, 25 C
                                    Vts, and the macro views
typical    ``TYPICAL_LIB_FILES``    TT NLDM, 5 files for each of 3  0.70 V, 0 C
                                    Vts, and the macro views
=========  =======================  ==============================  =============

Each Vt's slow-corner libraries hold 202 standard cells. The kit's SRAM views
(``fakeram_*`` and ``fakeregfile_*``) are characterized at the typical
corner only, and the same view serves every corner. Every figure in this
document that depends on their timing is marked as an estimate.

Macro views
-----------

The block names its macros in ``MACROS``. The set-up adds each macro's LEF
and its Liberty view from the platform, and loads the Liberty view at every
corner. The kit has no layout for these macros, so the GDS holds each of
them as an empty cell (``GDS_ALLOW_EMPTY``).


==========
Cell lists
==========

Derivation
----------

``cell_lists.tcl`` reads every Vt's slow-corner libraries and sorts each
cell by its name, drive and pins. The lists and their rules are listed
below.

==================  ======================================================  =====
List                Rule                                                    Cells
==================  ======================================================  =====
Don't-use           sub-unit drive, scan enable pin, or a flop or latch     267
                    with a Q output
Synthesis           the don't-use list and every cell of another Vt than    493
don't-use           the primary one
Clock tree          LVT buffers ``BUFx*`` of drive 4 to 16                  9
Hold                RVT delay cells ``HB*``                                 4
Tie                 LVT ``TIEHI`` and ``TIELO``                             2
==================  ======================================================  =====

The don't-use rules do not overlap. Their counts over the 606 standard
cells of the three Vts are listed below.

=========================  =====  ===========================================
Rule                       Cells  Reason
=========================  =====  ===========================================
Drive below 1 (``xp``)     189    weak drives crowd the pins
Scan enable pin (``SE``)   54     scan flops are placed by the scan swap and
                                  clock gates by the RTL
Flop or latch with Q       24     the scan flop ``SDFH`` has a QN output only,
                                  so a flop with Q would have no scan twin
=========================  =====  ===========================================

Synthesis adds the 404 cells of RVT and SLVT, so it chooses among 113 LVT
cells.

Use in the flow
---------------

The flow takes each list as follows.

* ``DONT_USE_CELLS`` is the don't-use list. It overrides the platform's own
  pattern list.
* ``SYNTH_DONT_USE_CELLS`` is the synthesis list.
* ``CTS_BUF_LIST`` is the BUFx12 class of the clock tree list
  (``BUFx12`` and ``BUFx12f``). The first of them also builds the SRAM
  clock branch and the delay chains of the clock tree stage.
* ``CLOCK_DELAY_CELL`` is the ``BUFx4`` of the clock tree list, which the
  clock tree stage's balance pass puts in front of a clock input.
* ``HOLD_CELLS`` fall under the sub-unit drive rule. The hold repairs of
  the block free them for their own run and set them don't-use again.
  Hold repair takes one cell for all of its work, the freed cell of the
  best delay per area at the fastest corner. With the whole list free, in
  the ECO stage, that is ``HB4xp67`` (about 40 ps at FF into one register
  input and 72 to 180 ps at SS, against 17, 25 and 33 ps at FF for
  ``HB1xp67`` to ``HB3xp67``). Placement and the clock tree stage free
  only the narrowest cell of the list, ``HB1xp67``, so that a path that
  needs a few picoseconds at FF does not lose 100 ps of setup at SS. The
  global route's repair, with the list don't-use, takes ``BUFx2`` in
  RVT.
* ``TIEHI_CELL_AND_PORT`` and ``TIELO_CELL_AND_PORT`` take the first and the
  second tie cell.


=======
Derates
=======

Each mode's SDC sources derates.sdc by its path from the project's root,
after its clocks and environment and before its port budgets. The flow, the
measurement scripts and sign-off all read the SDC from the project's root.
The derates are listed below.

===================  =========  =========  =====================================
Objects              Early      Late       Reason
===================  =========  =========  =====================================
Cell delays          0.95       1.05       on-chip variation
Net delays           0.95       1.05       on-chip variation
SRAM macro cells     0.90       1.10       typical-only views at every corner
===================  =========  =========  =====================================

The SRAM derate applies to every loaded library cell whose name starts with
``fake``. A block without SRAM views gets the standard derates alone.
Sign-off's constraint check reads the derates through the mode SDCs and
finds them at all three corners in both modes (``signoff run --early`` on
the globally placed database of the routed run of 863340d, commit c60b44e).


========
RC table
========

Derivation
----------

``layer_rc.tcl`` reads the platform's OpenRCX rules and writes one
``set_layer_rc`` line for each layer and each via. The flow sources the
table as ``LAYER_PARASITICS_FILE`` in every stage that estimates parasitics.

* Resistance per um is the rules' ``RESOVER`` value of the layer.
* Capacitance per um is the mean of two patterns between the layers below
  and above: neighbours on both adjacent tracks, and neighbours one free
  track away.
* Each layer's resistance and capacitance are scaled by that layer's
  correlation factors.
* Via resistance is the platform's value times one factor for all cuts.
* Estimates before global routing take signal wires on M3 and M4, the mean
  of their table values. Setup timing and repair scale both values by a
  detour factor of 1.18; hold repair keeps them unscaled (section 5.5).
* Clock wires have values of their own, 0.012 (resistance) and 0.14
  (capacitance) per um in the table's units. They were fitted to the
  extracted register clock arrivals of the routed run of 863340d (9,866
  register clock pins, slow corner): the estimate on that routed tree lies
  5.8 ps above extraction on the mean, with a standard deviation of 4.7 ps.
  M5 of the table gave 47.8 ps above on the mean (runs/cts_3809647.rst).
  The tree is routed on M4 to M7 with double spacing on its upper levels,
  so no single layer of the table fits it.

Table
-----

The table of the kit run is listed below. Values before the factors are
the table's values divided by them.

=====  ==========  ======  ==========  ==========  ======  ==========
Layer  Rules R     R       Table R     Rules C     C       Table C
       (ohm/um)    factor  (ohm/um)    (fF/um)     factor  (fF/um)
=====  ==========  ======  ==========  ==========  ======  ==========
M1     31.29       1.25    39.11       0.1533      1.00    0.1533
M2     29.71       1.25    37.14       0.1349      1.01    0.1362
M3     31.29       1.25    39.11       0.1410      1.08    0.1523
M4     18.04       1.25    22.55       0.1658      0.90    0.1492
M5     18.99       1.25    23.74       0.1670      1.03    0.1720
M6     11.88       1.25    14.85       0.1790      0.83    0.1486
M7     12.51       1.25    15.64       0.1971      0.87    0.1715
M8     8.45        1.00    8.45        0.1647      1.00    0.1647
M9     8.89        1.00    8.89        0.1654      1.00    0.1654
=====  ==========  ======  ==========  ==========  ======  ==========

Via resistance is twice the platform's value. The values are listed below.

=============  ==============  ==============
Vias           Platform (ohm)  Table (ohm)
=============  ==============  ==============
V1, V2, V3     17.2            34.4
V4, V5         11.8            23.6
V6, V7         8.2             16.4
V8             6.3             12.6
=============  ==============  ==============

OpenRCX takes via resistance from the same layer objects as the estimates.
The final stage therefore sources extraction_rc.tcl before its extraction,
which puts the platform's via values back. Without it the flow's SPEF of the
routed run of 863340d carried 34 ohm a via, and its final report read a
worst setup slack of -62.2 ps where sign-off's own extraction read -8.9 ps
(both estimates, since slack rests on the SRAM views). The final stage was
repeated with the restore at commit 8326213, and its worst setup slack then
equalled sign-off's.

Calibration
-----------

The factors were fitted on the routed run of commit e89d642
(runs/measure_e89d642.rst). The specification asks for the median wire
delay over the 1,000 worst setup paths to fall within 8% of OpenRCX
extraction. With the uncorrected table the global-route estimate gave
0.699 of the extracted wire delay. The fit by layer showed that resistance
per um agrees within 4% on every layer, but the detailed routes have 1.97
times the global routes' vias and the global route puts 58% more length on
M2. Copies of the table were then tried in the estimated session on the same
global routes, and their ratios are listed below.

========================================================  ========
Change to the table                                       Ratio
========================================================  ========
none                                                      0.699
capacitance factors alone                                 0.700
via resistance doubled                                    0.840
via resistance tripled                                    0.958
via resistance doubled, layer resistance x 1.25           0.977
========================================================  ========

The table took doubled vias, close to the detailed routes' via count, and
the factor of 1.25 on M1 to M7. The capacitance factors are the per-layer
fit of extraction on the global route lengths. The calibrated table gave
0.978 on the e89d642 routes.

Correlation of the routed run
-----------------------------

The routed run of 863340d used the calibrated table. Its final stage was
repeated at commit 8326213 so that its own SPEF has the platform's via
resistance, and ``make measure`` then gave the figures below
(runs/measure_863340d/rc_correlation.txt).

==================================  ==================  ===========  ======
Item                                Limit               Measured     Result
==================================  ==================  ===========  ======
Median wire delay, estimated to     within 8%           0.951        PASS
extracted (1,000 paths, 15,320      (57.56 of
arcs)                               60.54 ps)
Long nets with capacitance within   at least 90% of     30.3%        FAIL
10% (4,679 nets over 50 um)         nets                (1,418)
Median capacitance ratio            none                0.911        --
==================================  ==================  ===========  ======

The paths are chosen by the timer with the SRAM views, so the path set is
an estimate where a path starts or ends at a macro. The wire delays
themselves do not depend on those views.

The capacitance target is not met by any per-layer table. The ratio of
estimated to extracted capacitance spreads from 0.74 at the first decile to
1.26 at the ninth. Applying the fitted capacitance factors would give
30.2%, and the table on the exact routed lengths 29.8%
(runs/measure_863340d/rc_correlation_layers.txt). The spread comes from the
coupling to neighbouring wires, which global routing does not know. This
target stands open in signoff/pending.

The fit on the same run gives the resistance factors that the table would
now need without a via term. They lie between 0.84 and 1.13, because the
doubled vias already carry part of the correction. The table has not been
fitted again, and its wire-delay ratio meets the limit.

Placement estimate
------------------

Before global routing the flow estimates each net on its Steiner tree with
one resistance and one capacitance per um. A route is longer than the
Steiner tree and has vias, so the estimate falls short of extraction.
``make rc-placement`` times the same nets and arcs as the RC correlation on
the routed database, once extracted and once with the placement estimate,
and writes the ratios below (runs/stage_margins/b8312b6_rc_placement.txt,
on the SIGNOFF PASS run of b8312b6, before the factor).

======================================  ===========================
Item                                    Extracted over estimated
======================================  ===========================
Median wire capacitance, 4,466 nets     1.184
over 50 um
Median wire delay, 1,327 arcs of the    1.403
1,000 worst paths at 1 ps or more
Total wire delay of the 3,738 arcs      1.339 (8,459 against
                                        6,317 ps)
======================================  ===========================

The factor 1.18 is the capacitance median. The table writes the scaled
values as the flow's ``set_wire_rc -signal``, which setup timing and every
repair before global routing use, and both sets as ``::kit_setup_wire_rc``
and ``::kit_hold_wire_rc``. A route is never shorter than its Steiner tree,
so the unscaled values are the fast bound that hold repair takes: the
block's hold repair at placement and after the tree switches to them and
back. A trial run with the scaled values for hold too left 808 hold misses
(1,755 ps in all) to the global route's repair, which inserted 1,043 hold
buffers, against 406 misses without the factor.

The run of 330d073, the first with the factor, gave the figures below on
its own routed block (runs/measure/rc_placement.txt).

======================================  ==============  ==============
Extracted over estimated                b8312b6         330d073
======================================  ==============  ==============
Median wire capacitance, nets over      1.184           1.004
50 um
Median wire delay, arcs of 1 ps or      1.403           1.436
more
Total wire delay of the arcs            1.339           1.289
======================================  ==============  ==============

The capacitance now meets extraction on the median. The wire delay does
not scale with the square of the factor, since the resistance of a wire
mostly drives the pins' load, which the factor leaves alone, and the
estimate has no vias. Cell delays follow the load, and the loss of setup
slack from the tree to the routed block fell from 589 to 198 endpoints over
the 30 ps margin (runs/route_330d073.rst).


=============
Stage margins
=============

Values
------

Each stage of the flow closes setup with an extra setup uncertainty on top
of the SDC's own 35 ps. The values stand in kit.mk and are listed below.

=====================  =======  =============================================
Stage                  Margin   Applied to
=====================  =======  =============================================
Placement              60 ps    synthesis, floorplan, global and detailed
                                placement, and the repair after placement
Clock tree             30 ps    the clock tree stage, and the repair after
                                global routing, which loads that stage's
                                SDC; the block's hook reads the SDC again
                                with the routing margin after that repair
Routing                0 ps     the constraints written after global
                                routing, detailed routing and final; no
                                repair uses it
Timing ECO             5 ps     setup and hold margin of the repair on the
                                routed database (``ECO_SETUP_MARGIN``,
                                ``ECO_HOLD_MARGIN``)
Hold repair            10 ps    hold slack margin of the repairs after
                                placement, the clock tree and global routing
Slew and capacitance   20%      ``SLEW_MARGIN`` and ``CAP_MARGIN`` of every
                                design-rule repair before routing
=====================  =======  =============================================

The design-rule margin keeps routed slews under the limits. Repaired to the
limit on placement estimates, the routed run of 863340d had 7 pins at SS
and 27 at FF up to 3% over the 320 ps limit.

The project's Makefile passes the stage's setup margin as
``STAGE_SETUP_MARGIN`` to each ORFS stage, and each mode's SDC adds it to the
setup uncertainty. Sign-off reads the SDC without it. The hold margin is
ORFS's ``HOLD_SLACK_MARGIN``.

Measurement
-----------

The specification allows no endpoint among the worst 1,000 to lose more
than its stage's margin at the next stage. ``make measure-margins`` runs
flow/iwb/reports/endpoint_slack.tcl on three databases of a run and
flow/iwb/reports/stage_margins.tcl on their results.

* endpoint_slack.tcl reads the functional mode's SDC as sign-off reads it
  and writes the setup slack of every constrained endpoint at the slow
  corner. It uses placement estimates from the RC table on the placed and
  the clock tree databases, and the flow's SPEF on the final database.
  Before the tree is built it keeps the flow's model of the clock gates'
  early arrival, since that is a prediction of the tree. The flow's other
  additions stay out: the stage margin, the 40 ps of setup uncertainty that
  the flow adds until the tree is built, and the timing of scan_en and
  test_mode as data, which sign-off holds at 0 in the functional mode.
  The figures of release 1.0 and of the runs before it read the flow's own
  constraints with a stage margin of 0, which took the 40 ps off every loss
  after placement and counted the scan enables among the worst endpoints.
* stage_margins.tcl takes the 1,000 worst endpoints at placement and at the
  clock tree stage, and finds each of them at the next stage. An endpoint
  loses the difference of its two slacks, and the check fails when any
  loss exceeds the earlier stage's margin.
* A line that does not parse, a missing endpoint or a file without its
  closing count fails the check. ``make measure-negative`` cuts the clock
  tree stage's file at 20 kB to show it.

The routed run of 863340d gave the losses below
(runs/measure_863340d/stage_margins.txt, final stage at 8326213). Both are
estimates, since the slacks rest on the typical-only SRAM views.

=========================  =======  ================  ================  ======
Stages                     Margin   Largest loss      Endpoints over    Result
=========================  =======  ================  ================  ======
Placement to clock tree    60 ps    269.9 ps          414 of 1,000      FAIL
                                    (estimate)        (estimate)
Clock tree to routed       30 ps    73.0 ps           141 of 1,000      FAIL
                                    (estimate)        (estimate)
=========================  =======  ================  ================  ======

The first loss is at clock gate enables and counters whose clock pins are
reached ahead of or after the registers once the tree is built. The second
is at the ingress header queue. Both stand open in signoff/pending.

Causes
------

Three further targets find the causes of a loss. With ``LATE_STAGE=grt``,
``make measure-margins`` and ``make measure-loss`` end their second boundary
at the global route, so that a run without detailed routing can be judged.
``make measure-path-cells`` lists every cell of the worst paths of the
largest losers with its master, load, input slew and delay at both stages.
``make measure-fanout-wires`` compares the wire delay estimates of two
stages by fanout class. ``make measure-compare-negative`` shows that both
comparisons fail on inputs cut short. The causes found on a71667b and the
fixes are in runs/stage_margins_d9b9094.rst.


==============
Routing layers
==============

The layer settings of the set-up are listed below. The specification
allows signals on M1 to M7 and reserves M8 and M9 for power.

=============================  ==========  ===================================
Setting                        Layers      Variable or file
=============================  ==========  ===================================
Signal routing                 M2 to M7    ``MIN_ROUTING_LAYER``,
                                           ``MAX_ROUTING_LAYER``
Clock routing                  M4 to M7    ``MIN_CLK_ROUTING_LAYER``
Power only                     M8, M9      no routing layer above M7
Signal estimate before         M3, M4      ``set_wire_rc`` in the RC table
global routing
Clock estimate before global   M4 to M7    ``set_wire_rc -clock`` with the
routing                                    fitted values in the RC table
=============================  ==========  ===================================

Global routing takes the platform's capacity reduction of 0.25 on M2 to M7.
The routed run of 863340d has no net above M7 (runs/route_863340d.rst).


================================
Including the set-up in a block
================================

Block configuration
-------------------

A block's ORFS configuration sets the items below and includes kit.mk
before anything that reads its variables.

============================  ================================================
Item                          Setting
============================  ================================================
``PROJECT_ROOT``              the repository's root, set before the include
``DESIGN_NAME``               the top module
``include``                   ``$(PROJECT_ROOT)/flow/kit/asap7/kit.mk``
``MACROS``                    the names of the kit's macro views it uses, or
                              nothing
``VERILOG_FILES``             its RTL
``SDC_FILE``, ``FLOW_SDC``    its functional-mode SDC
Hooks                         floorplan, pins, macro placement, power grid,
                              clock tree and routing scripts
============================  ================================================

The platform is set by the kit. A block may override a kit variable after
the include, but then no longer has the shared set-up for that item.

What the block provides
-----------------------

Some settings act only through scripts that the block owns. A block must
provide the following.

* Each mode's SDC adds ``STAGE_SETUP_MARGIN``, when it is set, to its setup
  uncertainty, and sources flow/kit/asap7/derates.sdc after its clocks and
  environment and before its port budgets.
* Its final-report hook (``PRE_FINAL_REPORT_TCL``) sources
  ``$::env(KIT_EXTRACTION_RC)``.
* Any hold repair that it runs itself frees ``HOLD_CELLS`` for that run
  only.
* Its port environment (driving cell and load), clock uncertainty, floorplan
  grid and power grid are its own. They follow from its interface and its
  data flow, not from the kit.

Project Makefile
----------------

The project's Makefile defines ``PLATFORM_DIR``, ``KIT_BUILD``,
``FLOW_THREADS`` and the content-hashed ``stage`` macro, then includes
flow/kit/asap7/build.mk. That file provides the ``kit`` target,
``KIT_LIBS``, ``KIT_CORNERS`` and the margins ``PLACE_MARGIN``,
``CTS_MARGIN`` and ``ROUTE_MARGIN``, which the Makefile passes to each ORFS
stage. Synthesis lists the kit's stamp among its inputs, so that a change to
the set-up reruns the flow.

Checks
------

``make kit-check`` reads the top, the modules and packages, the instance
names and the generate block labels of the block's RTL from design.json and
its sources, and fails when any of them appears in a file under flow/kit/.
The top name is matched in any case and within longer words, the others as
whole identifiers. ``make kit-check-negative`` copies the set-up twice, adds
a file that names the block to one copy and a file that names an instance
to the other (tests/cases/kit/), and passes only when each copy fails with
the planted name. CI runs ``make kit-check``.


=====================================
Technology items in the block's files
=====================================

The items below are technology choices that stay in the block's files. Each
is either the block's own design or a script that reads the kit's variables
rather than its own copy.

==================================  ===========================================
Item                                Reason it stays
==================================  ===========================================
Driving cell ``BUFx4_ASAP7_75t_R``  the port environment is part of the
and 5 fF load in both SDCs          block's interface budget
Clock uncertainty 35 and 8 ps       the specification's values for the block
Flop mapping to the primary Vt's    scan insertion of the block, by the kit's
``DFFHQN`` and the ``SDFH`` swap    cell names (synth.tcl, scan_swap.tcl)
Clock gate cell in the RTL          behind the block's clock gate wrapper
Power grid widths, pitches and      designed from the block's macros and
via pitches on M1 to M9             buses (doc/floorplan.rst)
Floorplan grid of 0.432 um and      the site and track pitches that the
2.16 um, pins on M4 and M5          outline and pins are aligned to
Vt and cell class patterns in       measurement of the block's targets
vt_share.tcl, place_report.tcl
and synth_cells.py
Corner names in ``make views``      the views are written per corner
==================================  ===========================================

The timing ECO stage (flow/iwb/eco/eco.tcl) extracts parasitics without
sourcing extraction_rc.tcl, so its extraction uses the doubled via
resistance. The final stage takes that stage's database. The ECO first
swaps threshold-voltage flavours for hold and slew, which keeps every
wire, and passes the database on when that closes it. Otherwise it repairs
slew and capacitance to 90% of their limits, setup and hold to 5 ps, and
routes only the nets whose pins changed and the signal nets of cells
beside them; clock nets keep their wires, and the tree's non-default
rules are taken off the kept wires during that route. When that route
ends with violations, every signal net is routed again from its guides.
The items that
moved from the block's files into the set-up, and the comparisons that
showed the tools' inputs unchanged, are recorded in
runs/kit_setup_c60b44e.rst.
