###########################################
Scan chains stitched by placement (0a5c005)
###########################################

1. Run
======

The flow ran in a checkout of commit 0a5c005 from synthesis through detailed
placement on 4 threads, followed by the flush test:

.. code-block:: sh

   make scan-flush FLOW_THREADS=4 SYNTH_THREADS=4

Synthesis took 218 s, floorplan 128 s, global placement with the stitch
453 s, detailed placement 301 s and the flush test under two minutes. Timing was read
from 3_place.odb with flow/iwb/reports/place_report.tcl, the script of the
run of 605dfc7, at the slow corner with the 60 ps placement margin and
ideal clocks. The output stayed under build/ and runs/place was not
changed.

2. Chains
=========

The stitch splits the 9,860 core_clk scan flops into 15 regions of equal
count and orders each chain by nearest neighbour from its ``scan_in`` pin.
Its log gives the length and wire length of each chain. Wire length is the
sum of Manhattan distances from ``scan_in`` through every flop centre to
``scan_out``.

=======  =====  ================
Chain    Flops  Wire length (um)
=======  =====  ================
0        657    1,338.9
1        658    1,202.9
2        658    1,409.3
3        657    1,385.1
4        657    1,288.4
5        657    1,356.3
6        657    1,374.0
7        657    1,401.5
8        658    1,532.3
9        657    1,475.8
10       658    1,346.4
11       658    1,443.4
12       657    1,663.7
13       657    1,456.0
14       657    1,677.8
15       72     655.5
Total    9,932  22,007.2
=======  =====  ================

On the same placement the chains in name order, dealt out in blocks as the
scan script stitched them after floorplanning before this change, measure
147,225.9 um, 6.7 times as long. This placement was made without scan nets.
In the earlier flow the placer saw the name-ordered nets and pulled those
flops together, so the name-order figure of that flow's own placement is
lower. It was not measured.

Apart from the 32 links to and from the scan pins on the north edge, 28
flop-to-flop links are longer than 20 um, 8 of them longer than 40 um.

A first trial ordered each region in horizontal strips 6 um high, in
alternate directions. It gave 29,887 um, and its hops at the strip ends
loaded functional outputs. One of them, 117 um long, left 21.8 fF on the
output of ``u_xlat_link/trsp_tag_q[0]``, whose delay rose to 161 ps, and the
flow's report after detailed placement read -45.2 ps. The nearest-neighbour order replaced it.

3. Timing
=========

The table compares the placed design with the run of 605dfc7, whose chains
were stitched in name order after floorplanning.

=================================  ============  ============
Figure                             605dfc7       0a5c005
=================================  ============  ============
Chain order                        name          placement
Worst setup slack, core_clk        +41.4 ps      +37.9 ps
Setup TNS                          0             0
Worst hold slack (slow, ideal)     +11.8 ps      -0.4 ps
Standard cells                     52,208        52,018
Standard-cell area                 7,756 um2     7,743 um2
Global-route overflow              0             0
=================================  ============  ============

The worst path is the stream table's lookup loop, as in 605dfc7, from
``u_ingress/lk_domain[3]`` to ``u_stream_table/page_write_data_q[44]``.

To separate the chains from the placement, the placed database was timed
again in one session with the chains removed, and with name-order chains in
their place, buffered by ``repair_design``.

=======================================  ==================  =============
Chains on the placed database            Worst setup slack   Setup TNS
=======================================  ==================  =============
By placement, as stitched                +37.9 ps            0
None (every SI pin open)                 +46.8 ps            0
By name, after repair_design             -30.7 ps            -2,489.8 ps
=======================================  ==================  =============

The 8.9 ps between the first two rows is the scan input of the next flop on
the worst path's start flop. It adds 0.7 fF to its QN net and takes the
flop's delay from 52.9 to 59.3 ps. Every scan flop except the last of a
chain drives such a pin, so that load comes with scan in any order. Name-order
chains on the same placement cost another 69 ps.

The worst hold slack with ideal clocks fell from +11.8 to -0.4 ps, because
the links between neighbouring flops are short. Hold buffers can only be
counted after the clock tree. Until then the chain wire length stands in for
them.

The flow's own report after detailed placement (3_detailed_place.rpt, with
both corners loaded) reads -6.85 ps and a TNS of -13.5 ps on the same path,
and +36.1 ps after the resizer, before legalization. The run of 605dfc7
records only the figures of the placement report script.

4. Flush test
=============

``make scan-flush`` wrote the netlist of 3_place.odb and shifted 1,669 cycles
through all 16 chains. Every chain delivered its patterns after exactly its
length, and every one of the 9,932 scan flops is on a chain. The copy with
the scan inputs of chain 2 position 329 and chain 9 position 219 swapped
failed on chains 2 and 9 and passed on the other 14. The whole summary is
in runs/scan_flush.txt::

   chain  flops  seen  mismatches  result      broken copy: seen  mismatches  result
       2    658   658           0  pass                      548         212  FAIL
       9    657   657           0  pass                     none         277  FAIL
      15     72    72           0  pass                       72           0  pass

   intact netlist: PASS
   broken copy: fails on chains 2 and 9 alone, as it must
   SCAN FLUSH PASS

5. Not checked
==============

The flush test ran on the placed netlist only. The clock tree, hold repair
and routing come later and were not run. Shift-mode timing (constraints/
shift.sdc) and sign-off were not run on this database.
