##################################################
Port buffers at their pins, placement run (7955ac5)
##################################################

1. Cause
========

``make views-check`` on the routed run of a71667b (views and check at
commit cef90bf, the run's results read in place) fails on 28 of 296 arcs.
Every failure is a clock-to-output arc that the Liberty model gives early
against the block at the 5 fF load, at ``iommu_treq_valid``,
``s_axil_rdata[0]``, ``scan_out[0]`` and ``scan_out[15]``::

   FAIL func slow scan_out[0] clock_to_out rise: -14.4 ps
   FAIL func fast scan_out[0] clock_to_out fall: -15.2 ps
   FAIL func fast iommu_treq_valid clock_to_out fall: -8.8 ps
   FAIL func fast s_axil_rdata[0] clock_to_out rise: -7.3 ps
   FAIL: 296 arcs compared, 28 failures

``write_timing_model`` gives an output the delay of its driver over a
lumped load, indexed by the total capacitance of the port net. Where the
driver is far from the pin, the top's 5 fF sits at the end of a resistive
wire, and the block adds more delay than the table. ``make port-nets``
lists every port with the distance from its pin to the cell at the other
end of its net. On the routed database of a71667b (with its SPEF) 221 of
817 outputs and 263 of 779 inputs lie more than 5 um from that cell.
The farthest are listed below.

::

   output ports: 817, farthest 215.54 um, median 1.76 um; 379 over 2 um, 221 over 5 um, 184 over 10 um, 141 over 20 um
   port                   kind     dist(um)   len(um) wire(fF) cells  master           instance
   scan_out[10]           output     215.54    215.18    26.30     1  BUFx16f_R        wire14358
   scan_out[0]            output     195.52    196.14    20.89     1  BUFx16f_R        wire14387
   scan_out[15]           output     185.38    185.56    25.75     1  BUFx16f_R        wire14357
   s_axil_rdata[15]       output     155.92    155.76    20.89     1  BUFx16f_R        wire4470
   s_axil_rdata[24]       output     152.03    152.31    27.53     1  BUFx2_L          output1708
   iommu_trsp_ready       output     143.28    143.42    20.91     1  BUFx2_L          output1011
   input ports: 779, farthest 146.99 um, median 3.40 um; 586 over 2 um, 263 over 5 um, 142 over 10 um, 127 over 20 um
   iommu_trsp_valid       input      146.99    146.82    14.95     1  BUFx2_L          input898
   iommu_trsp_pfn[38]     input      145.78    145.75    18.31     1  BUFx12f_R        wire5678

The check compares 27 ports. The table below relates the largest miss of
each compared output, over both modes and corners, to its port net in the
routed database.

=======================  ========  =========  ==========  ============  ===========
Output                   Distance  Net        Net wire    Driver        Largest
                         (um)      length     (fF)                      miss (ps)
                                   (um)
=======================  ========  =========  ==========  ============  ===========
``m_axi_wdata[511]``     1.17      0.95       0.08        BUFx2         -0.2
``m_axi_awvalid``        1.40      1.22       0.10        BUFx2         -0.2
``s_axil_rvalid``        1.17      1.22       0.11        BUFx2         -0.2
``m_axi_wdata[0]``       4.08      3.87       0.41        BUFx2         -0.3
``ing_ready``            15.58     15.44      1.52        BUFx2         -1.1
``iommu_treq_page[44]``  63.50     62.93      10.56       BUFx16f       -3.4
``s_axil_rdata[0]``      88.01     87.44      13.04       BUFx16f       -7.3
``iommu_treq_valid``     139.03    142.76     17.22       BUFx2         -8.8
``scan_out[15]``         185.38    185.56     25.75       BUFx16f       -7.9
``scan_out[0]``          195.52    196.14     20.89       BUFx16f       -15.2
=======================  ========  =========  ==========  ============  ===========

The miss is the model less the block, the largest over both modes and
corners. Distance and length are routed, the wire capacitance is from the
run's SPEF (runs/views_ports/port_nets_a71667b_routed.txt).

The miss grows with the port net's wire, and only the outputs whose nets
are long miss the limit. The cause lies in the flow, not in the model
writer. OpenROAD-flow-scripts buffers every port before global placement
(``buffer_ports``), and timing-driven global placement then puts each
buffer near the logic that it serves rather than at its pin: on the
globally placed database of a71667b, 116 of the flow's output buffers stand
more than 5 um from their pins, 91 outputs end at a wide buffer that
placement's repair added on the port net, and the 16 scan outputs were
driven straight by the last flop of their chain (up to 351 um away). The
inputs have the same pattern.

2. Fix
======

``flow/iwb/place/port_buffers.tcl`` runs after global placement and the
scan stitch (``post_global_place.tcl``). It finds each port's buffer by
query, the one load of an input or the driver of an output that drives the
port alone, swaps it to ``BUFx2_ASAP7_75t_L``, and places it on the free
site nearest the core's edge beside its pin. The port net is set
``dont_touch``, so no later repair removes the buffer or adds a cell on the
port net. The scan stitch now inserts a buffer at each scan output's pin,
and the scan order after the tree relinks that buffer's input instead of
the port. Constant outputs (12, one tie cell each at its pin) and inputs
without a load (34) have no buffer. ``make flow-checks`` gained the check
``port buffers`` (5 um from pin to buffer pin, the net kept from the
resizer). The section Port buffers of doc/floorplan.rst derives the limit.

Three attempts led to the committed form.

* At first the buffers were fixed (FIRM) and kept from the resizer. The
  supply rules then skipped them (3,168 unconnected supply pins at the flow
  check), and ``repair_design`` stopped at 3_4 with ``[ERROR RSZ-3006]
  Failed to insert buffer before loads for net net996`` after ``Load pin
  'wire2646/A' is dont_touch``. Only the net is kept from the resizer now,
  and the buffers are placed, not fixed.
* Commit 0ccd704 kept the input buffers' sizes. Legalization moved
  ``iommu_trsp_valid`` and ``iommu_trsp_tag[3]`` to 5.67 and 5.30 um from
  their pins: they are the top pins of the west edge, beside the keep-out
  of ``u_bank0_0`` where no row runs, and the rows below were crowded by
  the 0.97 um wide ``BUFx12f`` input buffers.
* Commit 7955ac5 makes every port buffer ``BUFx2``, which is this run.

3. Placement run and figures
============================

``make place FLOW_THREADS=2 SYNTH_THREADS=2`` ran from synthesis, once on
cef90bf (no port buffer placement) and once on each fix. The distances
come from ``make port-nets`` on each run's ``3_place.odb``, the timing from
the flow's detailed placement report (3_detailed_place.rpt, slow corner,
60 ps placement margin).

=====================================  ============  ============  ============
Figure, detailed placement             cef90bf       0ccd704       7955ac5
=====================================  ============  ============  ============
Outputs: farthest from pin             204.12 um     3.51 um       2.77 um
Outputs more than 5 um from pin        220           0             0
Inputs: farthest from pin              146.99 um     5.67 um       4.38 um
Inputs more than 5 um from pin         323           2             0
Setup WNS                              -14.8 ps      -13.2 ps      -13.6 ps
Setup TNS                              -83.0 ps      -73.4 ps      -77.9 ps
Setup endpoints failing                11            10            10
Max slew violations                    0             1             28
Standard cells                         61,895        62,118        62,204
Standard-cell area                     8,068.5 um2   8,077.8 um2   8,081.3 um2
=====================================  ============  ============  ============

The worst distances of 7955ac5 are listed below
(runs/views_ports/port_nets_7955ac5_place.txt)::

   output ports: 817, farthest 2.77 um, median 1.28 um; 95 over 2 um, 0 over 5 um, 0 over 10 um, 0 over 20 um
   iommu_invc_itag[0]     output       2.77      2.77     0.41     1  BUFx2_L          wire4428
   iommu_treq_page[18]    output       2.70      2.70     0.40     1  BUFx2_L          wire2675
   input ports: 779, farthest 4.38 um, median 1.84 um; 293 over 2 um, 0 over 5 um, 0 over 10 um, 0 over 20 um
   iommu_trsp_tag[3]      input        4.38      4.38     0.66     1  BUFx2_L          input896
   iommu_trsp_tag[4]      input        4.19      4.19     0.63     1  BUFx2_L          input897
   ing_data[126]          input        3.80      3.80     0.57     1  BUFx2_L          input206

``make flow-checks`` at commit 7cb39eb passes on the globally placed
database (farthest buffer 3.78 um) and on the detailed placed one
(4.38 um), and ``make flow-checks-negative`` fails each check on its bad
input, the port buffer check on the buffer of ``s_axil_rdata[0]`` moved
30 um (31.17 um read). The scan chain check had to follow up to 12 buffers
to a scan output, since repair now buffers the wire from a chain's last
flop to the buffer at the pin (up to 6 buffers). The records are in
runs/views_ports/.

4. Clock tree and global route
==============================

``make global_route FLOW_THREADS=2`` then ran the clock tree and global
routing of 7955ac5 (13 and 32 minutes). The scan order after the tree
relinked the 16 scan output buffers (7,127 links between leaves before,
1,866 after). The table compares the flow's own reports with the run of a71667b.

=====================================  ==================  ==================
Figure                                 a71667b             7955ac5
=====================================  ==================  ==================
Clock tree: setup, 30 ps margin, SS    -3.5 ps             -5.5 ps
Clock tree: hold, FF                   +9.3 ps             +7.3 ps
Clock tree: balance buffers            627                 968
Clock tree: hold buffers               1,310               986
Global route: setup, route margin, SS  +6.4 ps             +17.8 ps
Global route: hold, FF                 +8.5 ps             -7.4 ps (8 pins)
Global route: slew repairs             31                  63
Global route: hold buffers             340                 1,099
Outputs: farthest buffer from pin      --                  2.90 um
Inputs: farthest buffer from pin       --                  13.57 um
=====================================  ==================  ==================

The hold misses at FF are SRAM write-data pins of ``u_bank2`` and
``u_bank3``, the same class as the routed run of a71667b. Every output
buffer stays at its pin, but the input buffers drift: after the clock tree
50 inputs lie more than 5 um from their buffers (6.27 um at most), after
global routing 160 (13.57 um at ``ing_data[384]``), nearly all ``ing_data``
bits on the notch's west edge. The hold cells that both stages add behind
those inputs (their minimum input delay is 0 ps) fill the rows at the edge,
and each stage's legalization moves the port buffers to make room. One
input buffer was also sized up (``BUFx12f`` at global routing). ``make
flow-checks`` on the global-route database therefore fails on the port
buffer check (runs/views_ports/flow_checks_7cb39eb_global_route.txt)::

   FAIL  port buffers    1584 port buffers, the farthest 13.57 um from its pin (ing_data[384]), limit 5.0 um; ...

5. What a routed run must show
==============================

* ``make views-check`` on the next routed run: every clock-to-output arc
  within 5 ps. The output port nets are now 1 to 3 um long at global
  routing, and their wire, about 0.1 kilohm and 0.5 fF, adds well under
  1 ps into the top's 5 fF that the model's table leaves out. Until then
  views_check stays in signoff/pending.
* ``make flow-checks`` with ``FLOW_CHECKS_ODB`` on the final database, and
  ``make port-nets`` on it with its SPEF. The inputs fail that check from
  the clock tree on (section 4), so the flow must first keep the port
  buffers on their sites after placement. Fixing them (FIRM) from the clock
  tree stage on is the next step. It needs care, since the resizer still
  sizes a port buffer now and then (one input here), and a wider fixed cell
  overlaps its neighbours. A trial outside the committed flow set every
  buffer on a ``dont_touch`` port net to FIRM at the start of
  ``pre_cts.tcl`` and reran ``make cts`` on this placement: every buffer
  stayed within 4.38 um of its pin, the flow checks passed on
  ``4_cts.odb``, and the stage reported setup -5.6 ps (-6.8 ps total) at
  SS and hold +7.5 ps at FF, with 972 hold buffers. It was not run through
  global routing, whose legalization ends in ``check_placement``.
* The scan flush and the equivalence check on the final netlist, since the
  scan outputs now leave through a buffer.
* No max slew violation after global routing. The 28 of this placement
  (none after cef90bf's) are the ends of long nets inside the block, which
  the port buffers now drive or receive; the worst, 354.7 ps against
  320 ps, is the input of the buffer of ``iommu_invc_itag[0]``, which a
  ``BUFx3`` drove over about 205 um in the run of 0ccd704. Global routing's
  repair found 63 slew violations against 31 in a71667b and inserted 129
  buffers; its report after repair was not read for slew.

6. What failed or went unchecked
================================

* ``make flow-checks`` fails on the global-route database of 7955ac5: 160
  input buffers lie more than 5 um from their pins (13.57 um at most), a
  listed miss of this change. Every output buffer stays within 2.90 um.
* No detailed routing, extraction or views were made of the changed flow,
  so the Liberty models were not compared after the fix.
* ``write_timing_model`` was not found wrong in a case that the design
  cannot avoid: every output's buffer reaches its pin within the limit, and
  the notch's edges have rows beside them. The model's lumped load table is
  still blind to the port net's resistance, so an output with a long port
  net would read early again.
* The changes at the clock tree (968 balance buffers against 627, 986 hold
  buffers against 1,310) and at global routing (1,099 hold buffers against
  340, FF hold -7.4 ps) were not traced to the port buffers; no clock tree
  run of cef90bf's placement was made for comparison.
* The scan flush was not run on the new netlists; the scan chain check
  passes on the placed and global-route databases.
* The clock inputs were left out: ``core_clk`` and ``cfg_clk`` reach their
  trees' first buffers over 45 and 28 um of routed wire in a71667b.
* The inputs' buffers are BUFx2, so a top's driver sees about 0.5 fF each.
  The input pin capacitance of the models was not compared.
