######################################################################
Clock balance by trial rounds: tree stage and global route of 0309db2
######################################################################

Status: not taken into the flow. Main's flow is that of afe2576; the
change stands in commits 7a388e1 and 0309db2, which reach main's history
by a merge that keeps main's files.

1. Cause
========

On the SIGNOFF PASS run of afe2576 the tree stage's balance pass stopped
after one round at a core_clk spread of 52.7 ps at SS, above its stop of
40 ps, and the routed skew came to 69.8 ps (runs/route_afe2576.rst,
section 5). The pass counts buffers for every node with one mean step per
round. The first round measured 54.3 ps, the delay of a buffer in front of
the upper branches; in front of a leaf a buffer adds about 20 ps, so the
second round found no node whose gap reached 0.8 of the mean step and
placed nothing.

2. Change
=========

After the mean-step rounds, while the spread stays above 40 ps, each trial
round puts one buffer in front of the top tree node of every branch whose
latest register lies at least 12 ps before the latest register of the
clock, estimates the clock again, and takes the buffer out where the
node's latest register ends more than 4 ps after that target. A node that
lost its buffer is not tried again; its children are tried in its place.
At most eight rounds run. The build took the placed database of afe2576
and ran the tree stage and global routing of 0309db2
(``make cts FLOW_THREADS=4``, ``make global_route FLOW_THREADS=8``)::

  [INFO FLW-0316] core_clk balance round 1: 90 buffers at 86 nodes, 54.3 ps each; registers 397.8 to 450.5 ps (were 328.0 to 453.0)
  [INFO FLW-0323] core_clk trial round 1: 66 buffers kept, 52 taken out; registers 409.4 to 460.4 ps
  [INFO FLW-0323] core_clk trial round 2: 19 buffers kept, 57 taken out; registers 409.4 to 460.4 ps
  [INFO FLW-0323] core_clk trial round 3: 4 buffers kept, 69 taken out; registers 408.1 to 460.4 ps
  [INFO FLW-0323] core_clk trial round 4: 23 buffers kept, 94 taken out; registers 408.1 to 460.4 ps
  [INFO FLW-0323] core_clk trial round 5: 13 buffers kept, 50 taken out; registers 422.7 to 460.4 ps
  [INFO FLW-0317] 220 clock buffers inserted for balance

The latest register moved from 450.5 to 460.4 ps although no kept buffer
ended more than 4 ps late: the buffers' input pins load the nets above
them, which delays the siblings too.

3. Results
==========

The table compares the two builds on the same placed database.

==================================  ============  ============
Figure                              afe2576       0309db2
==================================  ============  ============
Balance buffers                     95            220
core_clk skew, tree stage, SS/FF    52.7/31.6 ps  37.3/25.3 ps
Setup, tree stage, 30 ps margin     -25.6 ps      -2.8 ps
Hold buffers, tree stage            1,065         1,005
Port registers about the mean, SS   32.2 ps       20.1 ps
SRAM clock pins about the mean, SS  -0.4 to 8.8   -13.7 to -4.5
core_clk skew, global route, SS/FF  63.4/51.3 ps  56.8/53.8 ps
Setup, global route, route margin   +27.4 ps      +33.0 ps
Hold, global route, FF              +8.0 ps       +10.0 ps
Hold buffers, global route          1,074         433
Overflow                            0             0
==================================  ============  ============

The trial rounds take the tree stage's skew under the 40 ps stop and save
about 700 hold buffers by the global route, for 125 more balance buffers
(about 0.13 mW at about 1 uW each, from the 95 balance buffers of
afe2576 at 0.102 mW). The SRAM branch is
balanced to the register mean before the trial rounds move it, so the
macro pins end 5 to 14 ps early at the tree stage; the branch's delay
should follow the trial rounds. At the fast corner the global route's skew
is 2.5 ps larger.

4. Not run
==========

No detailed route, extraction or sign-off was made of this build, so its
routed skew, stage margins and power are not known. A run of the change
needs the SRAM branch's delay moved after the trial rounds, a routed run
and ``make signoff``.
