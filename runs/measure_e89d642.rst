#####################################################
Target measurements of the routed run (e89d642)
#####################################################

1. Run
======

The results of a complete routed run of commit e89d642 (``make final``,
GDS included) were measured from a checkout of their own that read the
run's results folder without rebuilding it: the targets with the scripts of
commit a7025b4, the negative check and the views with those of commit
30d9ff4. The kit build of that checkout has the same RC table as the run's.
``make -j2 measure`` took about 3 minutes, ``make measure-negative`` 2.5
and ``make views`` 3, each session with 4 threads.

.. code-block:: sh

   RESULTS=RUN/build/flow/results/asap7/iwb/base
   make -j2 measure RESULTS=$RESULTS MEASURE_RUN="commit e89d642, routed run"
   make measure-negative RESULTS=$RESULTS MEASURE_RUN="commit e89d642, routed run"
   make views RESULTS=$RESULTS

The short reports are in runs/measure/. The table compares each target with
its figure.

=====================================  ============  =============================  ======
Target                                 Limit         Measured                       Result
=====================================  ============  =============================  ======
Utilization at the floorplan           52%           51.9% (53.0% final)            PASS
SLVT share of the standard cells       at most 35%   0.7% (386 of 56,345)           PASS
cfg_clk mean less core_clk mean, SS    within 30 ps  +5.6 ps                        PASS
cfg_clk mean less core_clk mean, FF    within 30 ps  +11.5 ps                       PASS
core_clk insertion and skew, SS / FF   none          412.2 / 96.8, 246.9 / 59.3 ps  --
cfg_clk insertion and skew, SS / FF    none          417.8 / 65.2, 258.3 / 44.0 ps  --
Median wire delay, estimate / RCX      within 8%     0.699 (41.0 / 58.7 ps)         FAIL
Long nets with capacitance within 10%  at least 90%  30.9% (1,489 of 4,820)         FAIL
Loss, placement to clock tree          60 ps         199.6 ps, 54 endpoints over    FAIL
Loss, clock tree to routed             30 ps         102.0 ps, 578 endpoints over   FAIL
=====================================  ============  =============================  ======

Every path, net arc and long net of the extracted session was found in the
estimated one (1,000 paths, 15,433 arcs, 4,820 nets), and every one of the
worst 1,000 endpoints of each stage was found at the next.

2. RC correlation
=================

The global-route estimate gives 70% of the extracted wire delay on the
median path. The paths with the lowest ratio end in the ingress header
queue, where one 56-pin net (``u_ingress/net8484``) takes 36.5 ps extracted
against 11.1 ps estimated. Its capacitance agrees within 6%, but its
detailed route has 199 vias and 21 um of M2 against 102 vias and 52 um of M2
in the global route, and its loads hang on a different tree.

The fit by layer over the 4,778 long nets with extracted resistance is
listed below (runs/measure/rc_correlation_layers.txt). The first columns are
the nets' total lengths, the later ones the kit's value and the
extraction's own value per um, fitted on the routed lengths.

======  ==========  ==========  ===========  ===========  ===========  ===========
Layer   grt (um)    drt (um)    kit R        RCX R        kit C        RCX C
                                (ohm/um)     (ohm/um)     (fF/um)      (fF/um)
======  ==========  ==========  ===========  ===========  ===========  ===========
M2      62,422      39,505      29.71        29.92        0.1349       0.1331
M3      163,018     150,340     31.29        31.33        0.1410       0.1533
M4      80,645      85,101      18.04        17.95        0.1658       0.1516
M5      72,290      72,022      18.99        18.76        0.1670       0.1756
M6      69,558      69,700      11.88        11.56        0.1791       0.1515
M7      7,470       7,370       12.51        12.02        0.1971       0.1725
Vias    103,352     203,853     --           17.3 a via   --           --
======  ==========  ==========  ===========  ===========  ===========  ===========

The resistance per um of every layer agrees within 4%, since both come from
the rules' RESOVER values. The detailed routes have twice the global
routes' vias, and the global route puts 58% more length on M2. The
estimate's resistance is therefore low. To find what the table would need,
the estimated session was run again with changed copies of the table in a
scratch folder; the kit's table was not changed. The median wire delay ratio
with each copy is listed below.

========================================================  ========
Change to the table                                       Ratio
========================================================  ========
none                                                      0.699
capacitance by the fitted factors below                   0.700
every via's resistance doubled                            0.840
every via's resistance doubled, capacitance factors       0.839
every via's resistance tripled                            0.958
vias doubled, layer resistance x 1.25 on every layer      0.977
vias doubled, layer resistance x 1.5 on M2 and M3         1.032
========================================================  ========

To meet 8%, ``flow/kit/asap7/layer_rc.tcl`` would need via resistances
about twice the platform's and layer resistance factors of about 1.25 (or
1.5 on M2 and M3 alone), in its correlation table and the via lines that it
copies. The capacitance factors that the fit gives for the global-route
lengths are 1.01 (M2), 1.08 (M3), 0.90 (M4), 1.03 (M5), 0.83 (M6) and 0.87
(M7).

The capacitance target cannot be met by a per-layer table. With those
factors applied, 30.7% of the long nets fall within 10%, and with the
kit's table on the exact routed lengths, 28.9%. Extracted capacitance per
um of a long net ranges from about 0.08 fF/um for a wire without neighbours
(``iommu_treq_page[30]``, 5.6 fF on 68 um) to 0.26 fF/um for a wire between
neighbours (``iommu_trsp_tag[3]``, 17.6 fF on 67 um). Coupling depends on
the neighbouring wires, which the global route does not know.

3. Stage margins
================

From placement to the clock tree, 54 of the worst 1,000 endpoints lose more
than 60 ps. The largest losses are at clock-gate enables
(``u_egress/u_w_out_gate/u_icg/ENA``, 199.6 ps) and at slot and stream-table
registers. At placement the clocks are ideal. After the tree a gate's own
clock pin is reached ahead of the registers, so its enable check moves
earlier.

From the clock tree to the routed design, 578 endpoints lose more than
30 ps, 408 of them in the ingress unit. The worst slack falls from +36.1 ps
to -18.5 ps. A further session on the global-route database, with the same
constraints and global-route estimates, splits the loss of the clock tree
stage's worst 1,000 endpoints. The median loss is 18.0 ps up to global
routing (181 endpoints over 30 ps) and 30.1 ps from global routing to
extraction (500 over 30 ps). ``u_ingress/lk_page[37]`` reads +86.4 ps after
the tree, +51.7 ps after global routing and -15.6 ps extracted. Most of the
loss after global routing is the RC correlation miss: the repair at global
routing saw slack that extraction took away.

4. Negative check
=================

Each script failed on its bad input (runs/measure/negative.txt): utilization
against a target of 40%, the SLVT share against a limit of 0%, the clock
offset against 0 ps, the stage margins with the clock tree stage's slack
file cut at 20 kB (an unparsed line), the RC correlation with every
layer's R and C scaled by 2.5 (ratio 2.353, no net within 10%), and the RC
correlation with its estimated paths file cut at 300 kB (an unparsed
line).

5. Views
========

``make views`` wrote the GDS, the LEF abstract, the netlist, the SDC, a
Liberty model for SS and one for FF, and the SPEF for each corner from the
run's final database. The LEF abstract has 1,630 pins, and its blockages
on every layer cover the two rectangles of the notched outline (0 to
326.592 by 0 to 127.44 um, and 0 to 196.128 by 127.44 to 233.28 um). The
SDC holds 811 ``set_driving_cell`` lines, which the timing models leave
out. At SS the model gives 526 ps from core_clk to
``m_axi_awvalid`` at the smallest load, at FF 315 ps, so the two corners
were kept apart. The views were not read back at a top.

6. Not checked
==============

Hold was not compared between stages, and no figure was measured at the
typical corner. The capacitance comparison counts coupling capacitance to
ground, as the timer does. Skew and insertion delay have no limit in the
specification. The offset limit of 30 ps between the trees is the project's
own.

7. Calibrated table
===================

The kit's table then took via resistance at twice the platform's values and
layer resistance at 1.25 times the rules' value on M1 to M7, with the
fitted capacitance factors above (flow/kit/asap7/layer_rc.tcl). The
estimated session was run again on the same global routes with the new
table (runs/measure/rc_correlation_calibrated.txt).

=====================================  ============  ================  ======
Target                                 Limit         Measured          Result
=====================================  ============  ================  ======
Median wire delay, estimate / RCX      within 8%     0.978             PASS
Long nets with capacitance within 10%  at least 90%  30.4%             FAIL
=====================================  ============  ================  ======

The capacitance ratio of the long nets spreads from 0.73 at the first
decile to 1.23 at the ninth, around a median of 0.90. No factor per layer
narrows that spread, since it comes from the neighbours of each wire, so
the capacitance target stays open with this cause. The calibrated table
moves every stage's estimate from placement on, and takes effect in the
next flow run.
