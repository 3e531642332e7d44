###############################
iwb Integration and Measurement
###############################

.. sectnum::
   :depth: 2

The iwb block is handed to chip integration as a flat hard macro: one
routed ASAP7 layout with its LEF abstract, the netlist, the extracted
parasitics, and the constraints and Liberty timing models of both modes,
functional and scan shift, at the slow and the fast corner. This document
gives what the top needs to place, connect, power, time and test the block,
lists the views and how each is written and checked, and defines how the
project's own scripts measure the specification's targets that the
``signoff`` command does not measure.

Every figure below names the run that made it. The block handed off is the
SIGNOFF PASS run of 879c267 (runs/route_879c267.rst), which is not signed
off: the capacitance share of the RC correlation and the stage margins stay
listed as misses. Its layout, clock,
power, IR-drop and scan figures come from that run's ``make signoff``, and
the pin map, the views and the model check from ``make views`` and ``make
views-check`` on its results.


================
Outline and pins
================

Outline and notch
-----------------

The block is a 326.592 by 233.280 um rectangle less its north-east corner,
which is left to the root port's link-layer block. The outline is listed
below in block coordinates, with the origin at the south-west corner.

================================  ==================================
Item                              Value
================================  ==================================
Bounding box (LEF ``SIZE``)       326.592 x 233.280 um
Notch                             130.464 x 105.840 um
Notch's inner corner              x 196.128, y 127.440
Die area, notch excluded          62,379 um2
Core margin, every edge           1.080 um, the notch's edges included
M9 supply straps at the notch     end 1.000 um short of it
================================  ==================================

The block keeps out of the notch on every layer. A placement blockage
covers it, the rows, tap cells and power straps end at its edges, and the
LEF abstract has no obstruction inside it (section `LEF abstract`_). The only
block shapes on the notch's edges are the 601 ingress pins, which lie
inside the block's outline. The neighbouring block can therefore fill the
notch, and the top routes to the ingress pins from inside it. The ASAP7
technology LEF defines no overlap layer, so the top's placer must be allowed
to place the neighbouring block inside the block's bounding box.

Pin map
-------

Every signal pin is placed by ``flow/iwb/floorplan/pins.tcl`` on the tracks
of its layer, 0.24 um long, spread evenly over its interface's span. The
map below is read from the routed database by ``flow/iwb/views/pin_map.tcl``
(``make views``, runs/views/pin_map.txt). Spans are those of the pin
centres along the edge.

====================  =====  =====  ============  ========================
Interface             Pins   Layer  Edge          Span (um)
====================  =====  =====  ============  ========================
Ingress handshake     4      M4     notch west    y 129.852 to 132.012
Ingress data          512    M4     notch west    y 132.828 to 230.940
Ingress header        85     M5     notch south   x 199.980 to 272.556
IOMMU invalidation    77     M4     west          y 2.748 to 20.988
IOMMU translation     119    M4     west          y 22.812 to 51.132
AXI4 W                579    M5     south         x 3.372 to 184.620
AXI4 AW and B         112    M5     south         x 187.884 to 265.932
AXI4-Lite             106    M5     north         x 31.356 to 111.996
Scan and test mode    34     M5     north         x 119.292 to 157.308
Resets                2      M5     north         x 160.812 to 161.772
Clocks                2      M5     north         x 163.068 to 163.548
====================  =====  =====  ============  ========================

The ingress handshake lies next to the notch's inner corner and the data
bits above it, so the 512-bit buses do not cross the inner corner. The W
data and strobes of each 128-bit slice lie under that slice's column of data
macros. The clock and reset pins are listed below with their centres.

=============  =====  ======================
Pin            Layer  Centre (um)
=============  =====  ======================
cfg_rst_n      M5     x 160.812, y 233.160
core_rst_n     M5     x 161.772, y 233.160
cfg_clk        M5     x 163.068, y 233.160
core_clk       M5     x 163.548, y 233.160
=============  =====  ======================

Power pins
----------

The supply pins are the block's M9 straps, 30 for ``VDD`` and 30 for
``VSS``, each 1.6 um wide, in pairs at a 10.8 um pitch. The centres run from
x 5.08 um (``VSS``) to x 321.48 um (``VDD``). The 18 pairs west of the notch
run from y 1.07 um to the north edge of the core, and the 12 pairs east of
it end at y 126.44 um, 1.0 um short of the notch. M8 and M9 carry power
only, and no signal of the block is routed above M7.


=================
Clocks and resets
=================

Clocks
------

``core_clk`` runs at 850 MHz (1,176 ps) and ``cfg_clk`` at 425 MHz
(2,352 ps). The top divides ``cfg_clk`` from ``core_clk`` and must deliver
each rising edge of ``cfg_clk`` within 20 ps of the ``core_clk`` edge that
it coincides with, early or late, at the block's pins and at every corner.
The block times its paths between the two clocks with that 20 ps added to
their uncertainty. The divider belongs next to the two pins, which are
0.48 um apart, with its two branches balanced at the nominal corner.

The block's clock trees start at the pins, and its port budgets count from
each tree's mean arrival at the registers. The insertion delays of the
routed run are listed below (runs/measure/clock_tree.txt, ``make
measure`` on run 879c267). The timing models carry the same trees in
their clock arcs.

==========  ======  ==========  ==========  ==========  =========
Clock       Corner  Sinks       Mean (ps)   Min (ps)    Max (ps)
==========  ======  ==========  ==========  ==========  =========
core_clk    SS      9,899       440.0       415.2       461.2
core_clk    FF      9,899       268.0       254.0       286.8
cfg_clk     SS      74          427.3       417.1       446.3
cfg_clk     FF      74          264.5       256.8       279.0
==========  ======  ==========  ==========  ==========  =========

The two trees' means lie within 12.7 ps (SS) and 3.6 ps (FF) of each other,
so the top balances both pins to the same arrival.

Resets
------

Each clock domain has its own active-low reset pin. Each pin asserts
asynchronously and is released through a two-stage synchronizer in its own
domain. Every other flop is reset synchronously, so the domain's clock
must run while its reset is low. The minimum lengths are listed below
(doc/interface.rst and doc/spec.rst).

==============  ============================  ====================================
Pin             Minimum length                Clock
==============  ============================  ====================================
``core_rst_n``  8 core_clk cycles (9.41 ns)   ``core_clk`` running during reset
``cfg_rst_n``   8 cfg_clk cycles (18.82 ns)   ``cfg_clk`` running during reset
==============  ============================  ====================================

The two resets have no required order. Either can be asserted and released
alone or together with the other, and each link then behaves as under its
own reset. Each link's partner takes the same reset pin as the block's end
of that link: ``core_rst_n`` for the ingress, IOMMU and AXI4 partners, and
``cfg_rst_n`` for the AXI4-Lite master. A transfer presented in the first
cycle after a reset pin rises is held until the block's ready rises. For a
pin that rises between edges *m* and *m* + 1 of the domain's clock, the
ready outputs rise at edge *m* + 4 to *m* + 6. With ``test_mode`` high the
resets come straight from the pins.

The reset pins are timed to one period of their domain from the pin to both
synchronizer stages (``set_max_delay -ignore_clock_latency``) and have no
hold relation to either clock.


============
Port timing
============

Budgets
-------

The port budgets below are those of the constraints. Each gives the time
outside the block, counted from the clock's mean arrival at the block's
registers. The minimum input and output delays are 0 ps, because the
neighbours abut.

=====================  ==========  ==============  ==============  ==========
Ports                  Clock       Functional      Period          Shift
=====================  ==========  ==============  ==============  ==========
``ing_*``              core_clk    530 ps          1,176 ps        4.0 ns
``iommu_*``            core_clk    590 ps          1,176 ps        4.0 ns
``m_axi_*``            core_clk    640 ps          1,176 ps        4.0 ns
``s_axil_*``           cfg_clk     940 ps          2,352 ps        4.0 ns
``scan_in``,           core_clk,   470 ps          1,176 ps        4.0 ns
``scan_out``           cfg_clk
                       (chain 15)
=====================  ==========  ==============  ==============  ==========

Every input, the clock pins included, is driven by a ``BUFx4_ASAP7_75t_R``
cell, and every output drives 5 fF, in both modes. In shift mode both clock
pins run at 100 MHz in phase and the shift period is 10 ns.


=======================
Power and IR drop
=======================

The block draws 85.8 mW at TT on the bench's workload (sign-off of the
routed run of 879c267, ``signoff run signoff/iwb.toml --record``,
runs/route_879c267.rst). Sign-off's static analysis takes the supplies as
ideal at the M9 pin shapes, with the specification's macro power of 2.5 mW
for each data macro and 1 mW for each other macro. The share of the
specification's 2.5% limit that the block uses is listed below.

=====  ==========  ===========  ====================
Rail   Block drop  Share        Left to the top grid
=====  ==========  ===========  ====================
VDD    0.95%       38% of 2.5%  1.55%
VSS    0.88%       35% of 2.5%  1.62%
=====  ==========  ===========  ====================

The drops of the block and of the top's grid add at the cells, so the top's
drop from its supply to the block's M9 pins must stay within the last
column. The figures rest on typical-only SRAM models and an activity from a
simulation without cell delays, so they are estimates.


==========
Scan test
==========

Chains and ports
----------------

The block is full scan with 16 chains. In shift mode ``scan_en`` and
``test_mode`` are high, both resets are held high, and both clocks run at
100 MHz in phase. ``test_mode`` opens every clock gate and takes the resets
from the pins. Each chain holds the flops of one clock domain, as listed
below (runs/scan_flush_879c267.txt, flush of the final netlist of the
routed run of 879c267).

=========  =====================  ========  ===========  ==================
Chain      Ports                  Clock     Flops        Output
=========  =====================  ========  ===========  ==================
0 to 14    ``scan_in[0..14]``,    core_clk  659 or 660   inverted on the
           ``scan_out[0..14]``                           659-flop chains
15         ``scan_in[15]``,       cfg_clk   72           not inverted
           ``scan_out[15]``
=========  =====================  ========  ===========  ==================

The lengths by chain are 659 for chains 6, 10 and 14, and 660 for the
other core_clk chains. The scan flop has only an
inverted output, so a chain of *n* flops delivers its input after *n* shift
cycles, inverted when *n* is odd. The longest chain sets the shift time of
one pattern, 6.60 us at 100 MHz. All 9,969 scan flops are on a chain, and
the four flops of the two reset synchronizers are not. In functional mode
``scan_out`` follows the last flop of its chain and its value is not
specified.


==============
Hand-off views
==============

Views
-----

``make views`` writes every view from the final database of the flow into
build/views/. ``RESULTS`` on the command line points it at another run's
results folder, which is then read but not rebuilt. The views and their
commands are listed below. ``MODE`` is ``func`` or ``shift`` and ``CORNER``
is ``slow`` (SS) or ``fast`` (FF).

=========================  =============================  ==========================================
View                       File                           Written by
=========================  =============================  ==========================================
Layout                     ``iwb.gds``                    copy of the flow's ``6_final.gds``
LEF abstract               ``iwb.lef``                    ``write_abstract_lef -bloat_occupied_layers``,
                                                          blockages cut to the notched outline
                                                          (``flow/iwb/views/abstract.tcl``)
Netlist                    ``iwb.v``                      ``write_verilog`` of ``6_final.odb``, tap,
                                                          filler and decap cells removed
                                                          (``flow/iwb/views/abstract.tcl``)
Constraints                ``iwb_MODE_CORNER.sdc``        ``write_sdc`` after the mode's sign-off
                                                          constraints are read on the routed
                                                          design with that corner's libraries
                                                          (``flow/iwb/views/constraints.tcl``)
Timing models              ``iwb_MODE_CORNER.lib``        ``write_timing_model``
                                                          (``flow/iwb/views/timing_model.tcl``)
Parasitics                 ``iwb_slow.spef``,             copies of the flow's ``6_final.spef``
                           ``iwb_fast.spef``
Pin map                    ``pin_map.txt``                ``flow/iwb/views/pin_map.tcl``, also
                                                          copied to runs/views/
=========================  =============================  ==========================================

Each constraints view and each timing model is written in an openroad
session of its own, which holds only its corner's libraries. Eight sessions
write the four SDC and four Liberty views, one after another, in about
5 minutes on two threads.

Constraints and timing models
-----------------------------

Each constraints view is ``constraints/func.sdc`` or
``constraints/shift.sdc`` as sign-off reads it: without a stage margin, on
the built clock tree and extracted parasitics, in functional mode with
``scan_en`` and ``test_mode`` held at 0 and in shift mode with both held at
1. Each port delay therefore names the register clock pin nearest the
clock's mean arrival at that corner as its reference pin, and the file needs
neither the flow nor ``/opt/signoff/sdc.tcl``. The constraints session also
records the slew that the SDC's driving cells give at every input pin.

Each timing model is written from its constraints view with every
``set_driving_cell`` left out, because ``write_timing_model`` would count
the driving cell's delay into each arc from that input, the clock pins
included. The slews that the driving cells give are set on the inputs
instead (``set_input_transition``), so that every arc starts from the edge
that the constraints describe. Source latency is set to 0, so each model's
clock arcs carry the block's own insertion delay.

The models have these properties, which the top must allow for.

* ``write_timing_model`` sets the SDC's derates aside while it builds the
  model, so every arc holds nominal delays. The top's derate on cell delays
  applies to the clock-to-output arcs as it would to the block's paths, but
  the setup and hold arcs are checks and carry no on-chip variation of the
  paths inside the block. Section `Model check`_ gives that part by port.
* Each output has one clock-to-output arc, the latest. A top that times
  hold on a path from the block's output takes that arc as the earliest
  arrival too, which is optimistic by the spread between the earliest and
  the latest path (section `Model check`_).
* Setup and hold arcs are single values with no dependence on slew or load.
  Clock-to-output arcs are tables over the total capacitance of the output
  net. The model gives each output pin the capacitance of its net inside the
  block, and the top's tool adds its own load to that.

Model check
-----------

``make views-check`` compares each Liberty model with the block's own timing
at 27 of its ports, at least five of each group (``ing_``, ``iommu_``,
``m_axi_``, ``s_axil_``, ``scan_``), in both modes and at both corners. For
an input it compares the setup and the hold arc, for an output the
clock-to-output arc, each for a rising and a falling data edge.

The model's value is read from the ``.lib``
(``flow/iwb/views/check_model.py``) at the load that the constraints view
gives, 5 fF plus the pin's own capacitance for an output. The block's value
comes from OpenSTA on the routed database with its SPEF, the mode's
constraints view less its driving cells, and the slews that those cells
give set on the inputs (``flow/iwb/views/port_timing.tcl``). Instead of
setting the input delays to zero, the block session takes each path's delay
from the port pin to the endpoint, the capture clock's delay from its pin,
and the check's own setup or hold time. It forms the arc as
``write_timing_model`` does, the largest over all endpoints of the port. An
output's arc is its latest arrival less the launching clock edge. The block
is timed with every derate at 1, as the model is written, and its figure
with the SDC's derates is reported beside it.

The limit is 5 ps on the difference. That is a quarter of the 20 ps allowed
between the clock pins and less than the 8 ps hold uncertainty, so an error
within it stays inside the margins that the top already carries. In a trial
with ideal input edges and no output load, the conditions under which the
models were written before the input slews were added, the method
reproduced every arc of those models to 0.05 ps (runs/views_863340d.rst).
``make views-check-negative`` runs the check on a copy of the functional SS
model whose rising setup arc of ``ing_valid`` is 50 ps larger. It must fail
on that arc and on nothing that the unchanged model passes
(runs/views/model_check_negative.txt).

The results are summarized below from runs/views/model_check.txt (``make
views-check`` on the views of run 879c267). Each figure is the largest over
the compared arcs of one model, in ps. The two diff columns give the
model's value less the block's, as a magnitude. The three OCV columns give
the block's figure with the SDC's derates less its figure without them.
The last two columns give the latest less the earliest clock-to-output
arrival of an output, without and with the derates.

======  ======  ====  ======  =======  ======  ======  ======  =====  =======
Mode    Corner  Arcs  Inputs  Outputs  OCV     OCV     OCV     Late   Late
                      diff    diff     setup   hold    output  less   less
                                                               early  early,
                                                                      derated
======  ======  ====  ======  =======  ======  ======  ======  =====  =======
func    SS      88    0.0     0.3      54.2    38.3    37.9    26.9   101.4
func    FF      88    0.0     0.3      31.9    23.8    23.4    15.6   61.6
shift   SS      56    0.0     0.3      54.1    38.3    37.4    25.4   95.0
shift   FF      56    0.0     0.3      31.9    23.8    22.8    12.9   56.3
======  ======  ====  ======  =======  ======  ======  ======  =====  =======

Every one of the 288 compared arcs lies within the limit. Each port's
buffer stands at its pin (doc/floorplan.rst, section Port buffers), so the
clock-to-output of every checked output matches within 0.3 ps.

The OCV columns are what the top adds to the models' setup and hold arcs to
time the block's inside as its own sign-off does: up to 54.2 ps on setup
and 38.3 ps on hold (both ``s_axil_araddr[2]``) at SS, and 31.9 and
23.8 ps at FF. The report gives the figure of each checked port. For hold
on paths from the block's outputs the top takes the earliest arrival from
the report's early rows, which lie up to 101.4 ps (SS) and 61.6 ps (FF)
before the derated latest one.

LEF abstract
------------

``write_abstract_lef`` covers the die's bounding box with a blockage on
every layer, the north-east notch included. The script replaces each of
those blockages by the two rectangles of the notched outline, which it finds
from the die area polygon, so that the notch is free for the root port's
link-layer block. The macro's ``SIZE`` is still the bounding box.

Caveats
-------

The views have the following limits, which the integrator must allow for.

* The SRAM macros (``fakeram_256x128``, ``fakeram_256x64``,
  ``fakeram7_256x34``, ``fakeregfile_128x64``) have typical-corner Liberty
  views only. The flow uses them at both corners with a derate of 0.90 early
  and 1.10 late. Every arc of the timing models that passes through a macro,
  and every figure of a path that starts or ends at one, is therefore an
  estimate.
* The kit has no layout for the SRAM macros. The GDS holds each of them as
  an empty cell, so the layout is not complete for DRC or LVS at the top
  until the macros' own layouts are merged.
* ASAP7 has one OpenRCX rule set for every corner, so both SPEF files hold
  the same extraction. Corner differences are in the cell libraries only.

* In shift mode OpenSTA disables the clock gates' arcs from CLK to GCLK,
  because their test enable is held at 1 (``report_disabled_edges`` on run
  afe2576 with ``constraints/shift.sdc``: 198 arcs of the form ``u_icg CLK
  GCLK constant SE=1``). The shift models therefore have no arcs at ports
  whose first or last flop lies behind a clock gate, among the checked
  ports ``scan_in[0]``, ``scan_in[2]`` and ``scan_out[0]`` on run 879c267
  (runs/views/model_check.txt).
  The functional data ports have no shift arcs either, because ``scan_en``
  selects every flop's scan input.


===========================
Measurement of the targets
===========================

Scripts and limits
------------------

Each target below is measured by a script of the project that writes a
short report with the figure, the limit and PASS or FAIL. A script exits
with a non-zero status when the target is missed, and also when it cannot
read an input: a missing file, a report without its closing line, or a
line that it cannot parse. ``make measure`` runs every script on the flow's
results after the final stage and copies the short reports to runs/measure/.
``make measure-utilization``, ``measure-vt``, ``measure-clocks``,
``measure-rc`` and ``measure-margins`` run one script each. All outputs stand
under build/flow/reports/measure/. The scripts and their limits are listed
below.

=====================  ========================================  ==========================================
Target                 Script                                    Limit
=====================  ========================================  ==========================================
Starting utilization   ``flow/iwb/reports/utilization.tcl``      52% at the floorplan, to the nearest
                                                                 percent
Vt mix                 ``flow/iwb/reports/vt_share.tcl``         SLVT at most 35% of the standard cells
Clock trees            ``flow/iwb/reports/clock_tree.tcl``       cfg_clk's mean arrival within 30 ps of
                                                                 core_clk's at SS and FF
RC correlation         ``flow/kit/asap7/rc_correlation.tcl``     median wire delay within 8%; 90% of nets
                       and ``rc_correlation.py``                 over 50 um within 10% in capacitance
Stage margins          ``flow/iwb/reports/endpoint_slack.tcl``   no loss over 60 ps (placement to clock
                       and ``stage_margins.tcl``                 tree) or 30 ps (clock tree to routed)
                                                                 among the worst 1,000 endpoints
=====================  ========================================  ==========================================

``make measure-negative``, run after ``make measure``, runs each script once
more on an input that must fail (a limit that the design cannot meet, a
slack or path file cut short, an RC table scaled by 2.5) and succeeds only
if every script fails. Its record goes to runs/measure/negative.txt.

Utilization
-----------

Utilization is the area of the standard cells and macros over the area of
the notched core. The notched core is the core's bounding box less the
north-east notch, which the script finds as the placement blockage in the
die's north-east corner, widened by the core margin. Tap, filler and decap
cells are not counted. The figure is judged on the floorplan database
(``2_floorplan.odb``), after the scan flop swap and before placement. The
final database's figure, which includes the buffers and hold cells of the
later stages, is reported beside it.

Vt mix
------

Every standard cell of the final database that is not a tap, filler or
decap cell is counted by the threshold voltage in its name (``_L``, ``_R``,
``_SL``). Macros are not cells for this count. A cell name without one of
these suffixes stops the script.

Clock trees
-----------

The routed design is loaded with the slow and fast libraries as two corners,
extracted parasitics at each, and the sign-off constraints. The arrival at a
register is the midpoint of the early and late latency of its active clock
edge, as sign-off takes it. Clock gates and macro clock pins are not sinks.
For each clock and corner, the insertion delay is the mean arrival, and the
skew is the latest arrival less the earliest.

The cfg_clk tree is balanced to core_clk's mean arrival, and the offset
between the trees is cfg_clk's mean arrival less core_clk's. The
specification gives no number for it. It is held to 30 ps, the least
distance that sign-off allows between a port register and its clock's mean
on ASAP7, so that the two trees can be balanced as one at the top. Skew and
insertion delay have no limit in the specification and are reported only.
The script also writes the full clock report
(``flow/iwb/reports/clock_report.tcl``) beside its own, with the spread of
the port registers and SRAM clock pins about the mean.

RC correlation
--------------

The estimate is the global-route database (``5_1_grt.odb``) with
``estimate_parasitics -global_routing`` and the kit's per-layer table
(``layer_rc.tcl`` in the kit build). The reference is the final database
with the OpenRCX extraction of the final stage (``6_final.spef``). Both are
timed at the slow corner with the sign-off constraints.

The extracted session takes the 1,000 worst setup paths, one for each
endpoint. A net arc is a step along a path's data part from a driver pin to
a load pin on the same net. Its wire delay is the latest arrival at the load
pin less the latest arrival at the driver pin, the mean of rise and fall. A
load pin has no other timing arc in than this wire, so the difference is the
same for every path through it. The wire delay of a path is the sum over its
net arcs. The estimated session measures the same arcs, found by pin name.
The figure is the median of the paths' estimated wire delay over the median
of their extracted wire delay. It passes within 8% of 1.

For capacitance, every signal net whose detailed route is longer than 50 um
is compared by name. The capacitance is the net's wire capacitance, pins
excluded, with coupling capacitance counted to ground. The figure is the
share of those nets whose estimate lies within 10% of extraction. It passes
at 90% or more. The report states how many paths, arcs and nets were
matched.

The detail report fits the extracted resistance (the sum of each net's SPEF
resistors) and capacitance of the long nets to their per-layer lengths, once
on the global-route lengths with the kit's values, which gives the factor
that each layer of the kit's table would need, and once on the routed
lengths, which gives the extraction's own value per um. Each fit also has a
term for each via (resistance) or pin (capacitance), which no layer factor
can express.

Calibration of the RC table
---------------------------

The kit's table is written by ``flow/kit/asap7/layer_rc.tcl`` from the
OpenRCX rules and the platform's via resistances, each layer scaled by a
correlation factor for resistance and one for capacitance, and every via by
one factor. A factors file given as its fourth argument replaces those
factors, so that a calibration builds its tables with the same generator.
``make rc-attempts`` fits tables on the sessions of ``measure-rc`` and
judges each with ``rc_correlation.py``. The kit's table is not changed by
it. Its steps are listed below.

======================  ==========================================  ==========================================
Step                    Script                                      Output under build/flow/reports
======================  ==========================================  ==========================================
Lengths by layer        ``flow/kit/asap7/rc_layer_lengths.tcl``     ``measure/rc/layer_lengths.txt``
Residual breakdown      ``flow/kit/asap7/rc_residual.py``           ``rc_attempts/residual.txt``
Fit and measurement     ``flow/kit/asap7/rc_attempt.sh`` and        ``rc_attempts/a``, ``b``, ``c``: table,
                        ``rc_fit.py``                               factors and both figures
======================  ==========================================  ==========================================

The estimate gives a net the sum over its layers of the table's capacitance
per um times its length on the layer, the wire from each pin to its gcell
centre included. The lengths session raises one layer's capacitance at a
time by 0.1 fF/um on the global-route database and takes each long net's
change over the step as its length on that layer. A fit on these lengths
therefore predicts the estimate exactly.

The breakdown splits each long net's log ratio of estimated to extracted
capacitance into a length term, a layer term and a per-um term, and relates
the per-um term to the net's coupling share in the SPEF, its vias and the
density of the global route's guides.

Each attempt fits the capacitance per um of M2 to M7 to the extracted wire
capacitance of the long nets by one method of ``rc_fit.py``: ``lsq``
(attempt ``a``, least squares of total capacitance, pins included),
``median`` (``b``, least absolute log ratio) or ``share`` (``c``, the most
nets within 10%). The layer resistance is then divided by the wire delay
ratio until that ratio lies within 1% of 1. ``make rc-attempt-a`` and its
kin run one attempt. ``make rc-negative`` gives the fit and the breakdown a
length file cut short, which both must reject.

No method meets the capacitance target on the routed run of 863340d. The
best, ``share``, puts 40.9% of the long nets within 10% (runs/rc_attempt_c.rst),
since each net's coupling to its routed neighbours is not known to the
global route.

Stage margins
-------------

Slack at a stage is the setup slack at the slow corner with the stage margin
set to 0, so that the margins of different stages do not enter the
comparison. The constraints are ``constraints/func.sdc`` as the flow reads
it. The stages are read as follows.

=============  ====================  ==============================================
Stage          Database              Clocks and parasitics
=============  ====================  ==============================================
Placement      ``3_place.odb``       ideal clocks, placement estimates
Clock tree     ``4_cts.odb``         propagated clocks, placement estimates
Routed         ``6_final.odb``       propagated clocks, OpenRCX extraction
=============  ====================  ==============================================

The loss of an endpoint is its slack at the earlier stage less its slack at
the later stage. For each pair of stages, the worst 1,000 endpoints of the
earlier stage are found at the later one by name. The report gives the
largest loss and the number of endpoints whose loss exceeds the earlier
stage's margin (60 ps at placement, 30 ps after the clock tree). An endpoint
that is not found at the later stage fails the comparison.

``make measure-loss`` splits the largest losses by cause. It is a
diagnosis and carries no limit. For the 20 largest losers of each pair of
stages (``LOSS_COUNT``), the later stage times each endpoint's worst path,
and the earlier stage times the endpoint's worst path and the worst path
from the later path's start point. ``flow/iwb/reports/path_parts.tcl``
writes each path part by part from the timer's path report, in one session
per stage, and ``flow/iwb/reports/stage_loss.tcl`` adds the parts up. The
parts are the switch between paths, launch and capture clock arrival,
CRPR, cell and wire delays, hold and other cells inserted between the
stages, setup time, uncertainty and the requirement. A part that cannot be
read stops the split, and so does a residual over 0.5 ps. ``make
measure-loss-negative`` runs the split once on a parts file without a
launch line, which must fail, and writes its record to
runs/measure/stage_loss_negative.txt.

Power estimate
--------------

``make power-estimate`` estimates the block's power with the workload's
activity at a design stage, as the project's own measurement; the power
check of ``signoff run`` on the final database remains the judge.
``POWER_STAGE`` names the stage (``grt``, the default, ``cts``, ``place`` or
``route``) and ``POWER_ODB`` its database (by default ``5_1_grt.odb``,
``4_cts.odb``, ``3_place.odb`` or ``6_final.odb`` with ``POWER_SPEF``). A
database given on the command line is not rebuilt. The reports stand under
build/flow/reports/power/STAGE/. The steps are listed below.

=====================  =======================================  ==========================================
Step                   Script                                   Output
=====================  =======================================  ==========================================
Netlist                ``tests/power/export.tcl``               the database's netlist without tap, fill
                                                                and other physical-only cells
Workload activity      ``tests/power/activity.py``,             ``sim/activity.vcd``, ``sim/activity.txt``
                       ``tests/power/power_tb.sv``
Power                  ``flow/iwb/reports/power_estimate.tcl``  ``summary.txt``, ``instances.tsv``,
                                                                ``register_clock.tsv``
Classes                ``flow/iwb/reports/power_classes.py``    ``classes.txt``
                       and ``power_classes.tcl``
=====================  =======================================  ==========================================

The netlist is built in Verilator (``--binary --timing``) with the kit
cells' functions from their Liberty views, the latch model of the clock
gates and the project's macro models (``tests/cells/cell_models.py``),
under the locked bench ``tb/iwb_tb.sv``, which ``power_tb.sv`` instantiates
as it stands and whose block it dumps. The run takes the bench's workload
plusargs from design.json and the core clock's period as sign-off gives it
(``+test=workload +period_ns=1.176``), and it must end with ``BENCH PASS``.
The simulation has no cell delays. The activity is a VCD file: Verilator
also writes SAIF, but OpenSTA's SAIF reader takes an instance name only
without a divider, and the flat netlist's names carry their module path
(``u_tags/...``), so ``read_saif`` stops at the first of them (STA-0169).

The power session reads the typical corner's libraries
(``TYPICAL_LIB_FILES``) and ``constraints/func.sdc`` as the flow reads it
at that stage, with the stage's margin and, from the clock tree on,
``::clock_tree_built`` and propagated clocks. The parasitics are the
stage's own: the kit's placement estimate (``layer_rc.tcl`` in the kit
build, ``estimate_parasitics -placement``) at ``place`` and ``cts``, the
database's global routes (``estimate_parasitics -global_routing``) at
``grt``, the SPEF at ``route``. ``read_vcd`` takes the block's scope,
``power_tb/bench/dut``, and ``report_power`` gives the total and its groups.
OpenSTA does not carry a pin's activity across the clock-to-output arcs of
a memory macro, so the outputs of the SRAMs and the logic behind them would
draw no power (4,539 pins and 1.0 mW on the placed database of a40407c).
The session therefore reads each macro library as a copy, outside the
repository, in which the outputs' arcs start at a data input of the same
clock and are combinational; the copies serve the power session alone.

A pin counts as covered when the VCD file gives it an activity, and as
applied when the analysis takes that activity, or on the free-running tree
the clock's own waveform, which the bench runs at the constraints'
periods. The pins are every signal pin of every leaf instance; the report
also counts the clock pins of registers, macros and clock gates. The
estimate fails when fewer than 95% of the pins are covered or applied, or
fewer than 95% of the clock pins are covered, and also when a tool fails, a
file is missing or a line of its own reports cannot be parsed. TritonCTS
names the buffers of a gated branch after its net, with an escaped divider
(``clkbuf_0_u_slots\/skid_clk``). ``write_verilog`` drops that escape, and
the VCD file then holds the buffer as a module path that OpenSTA does not
find (1,269 pins on the global route of a40407c, 0.57%); ``activity.py``
puts the escape back into the netlist.

``power_classes.py`` takes an instances table, the estimate's or the
sign-off's power/instances.tsv of the final database, and the database, in
which ``power_classes.tcl`` finds each instance's group and class. The
sign-off's table takes the register clock table of the estimate of the
final database (see below), with sign-off's report.json as the reference::

    make power-estimate POWER_STAGE=route
    make power-classes POWER_STAGE=route \
      POWER_INSTANCES=build/signoff/iwb/power/instances.tsv \
      POWER_REFERENCE=build/signoff/iwb/report.json \
      POWER_CLASSES=build/flow/reports/power/route/classes_signoff.txt

The groups are report_power's: an instance is in the clock group when each
of its outputs is reached by a clock. The classes are listed
below. Each has its cells, mW and share of the total; the classes must add
up to the reference total within 0.1%, and each group to the reference's
group.

=============  ==========================  ==================================================
Group          Class                       Cells
=============  ==========================  ==================================================
macro          each master                 the macros
clock          tree buffers                TritonCTS's ``clkbuf_*`` and ``delaybuf_*``
\              tree dummy loads            TritonCTS's ``clkload*``
\              balance buffers             ``clock_balance_*`` (post_cts.tcl)
\              long clock net buffers      ``wire*`` and ``max_length*`` of
                                           ``repair_clock_nets`` (post_cts.tcl)
\              SRAM branch                 ``sram_clkbuf_*``, ``sram_clk_delay_*``,
                                           ``sram_clk_trim_*`` and the macro taps
                                           ``sram_clk_tap_*``
\              cfg_clk delay               ``cfg_clk_delay_*``
\              macro clock gates           a clock gate whose gated clock reaches a macro
                                           clock pin
\              register clock gates        the other clock gates
sequential     register clock pins         the registers' internal power with the clock
                                           alone, see below
\              other sequential            the rest of the registers' power
combinational  hold cells, by cause        port inputs, scan links, macro inputs and
                                           register paths, as ``make measure-hold`` counts
                                           them (``hold_causes.tcl``)
\              port buffers                the buffer that is an input port's one load or
                                           drives an output port alone
\              data-path buffers           repeaters on the 512-bit buses: the write data
                                           into the data SRAMs' ``wd_in`` and the read data
                                           from their ``rd_out``
\              other combinational         the rest
=============  ==========================  ==================================================

The register clock pins are measured by a second analysis in the same
session: every pin of each flip-flop but its clock pin keeps the
workload's duty and loses its transitions, and the flop's internal power is
then what its clock pin draws, at the workload's clock activity (which
clock gating lowers) and the clock's slew at the pin. ``register_clock.tsv``
holds that figure for each register; the sign-off's table takes it from
the estimate of the same database (``POWER_REGISTER_CLOCK``).

Sign-off adds the specification's macro power (``power.macro_mw`` of
signoff/iwb.limits.toml, 2.5 mW for each data macro and 1 mW for each other
macro, 44 mW in all) to each macro's Liberty power in its total, but not to
its instances table. Against report.json it is a class of its own; beside
the estimate's total it is given for comparison. The estimate leaves out
glitches, since the simulation has no delays, and at ``place`` the clock
tree, which does not exist yet: clocks are ideal there, with no tree power
and no clock slew at the register clock pins.

The estimates of the stages of a40407c, the design that sign-off measured
at 117.48 mW, are listed below, each with the bench's 12,203 cycles. On the
global route the total with the specification's macro power lies 0.06 mW
(0.05%) below sign-off's. Sign-off reads the final database, after detailed
routing and the timing ECO stage, with extracted parasitics; the estimate
reads the global routes' estimate of the wires of the database before
them. The groups differ by 0.16 mW at most: the clock group draws more on
the estimate, the combinational group and the macros' output switching
less. At placement the tree is missing, 5.1 mW of the clock group, and
ideal clocks reach the registers without slew, which takes 0.6 mW from
their clock pins. A run takes about 7 minutes, 5 of them the Verilator
build, which a later run of the same netlist uses again. On each stage 8
pins have no activity from the file (224,824 of 224,832 on the global
route): those of five tie cells and one gate at the top, whose names begin
with an underscore, which Verilator leaves out of the VCD file; with
``--trace-underscore`` the file grows from 327 to 995 MB.

============================================  =======  =======  =======  ==========
Figure, mW                                    place    cts      grt      sign-off
============================================  =======  =======  =======  ==========
Total, Liberty power                          67.74    73.64    73.42    73.48
Total with the specification's macro power    111.74   117.64   117.42   117.48
Macro, Liberty power                          53.99    53.99    53.91    54.02
Sequential                                    5.14     5.75     5.73     5.72
Clock network                                 0.15     5.29     5.43     5.27
Combinational                                 8.46     8.61     8.36     8.47
Leakage                                       2.65     2.67     2.67     2.67
Pins with activity                            100.00%  100.00%  100.00%  95% needed
============================================  =======  =======  =======  ==========

``make power-estimate-negative``, run after ``make power-estimate``, reads
the same VCD file under the bench's scope, ``power_tb/bench``, in which the
block's pins have no activity, and a copy of it without one instance in ten
of the block (``tests/power/drop_scopes.awk``); both must fail on their
coverage (0% and 89.97% on the global route of a40407c). Its record goes to
build/flow/reports/power/STAGE/negative/negative.txt.
