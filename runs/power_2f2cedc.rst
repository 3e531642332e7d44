######################################################################
Power of the gated memories and the levers of the standard cells
######################################################################

1. Runs
=======

Every figure below is a power estimate of ``make power-estimate``: the
locked bench's workload run (``+test=workload``) simulated on the netlist
of the named database, its activity read back by OpenSTA at the typical
corner, with that stage's parasitics (doc/integration.rst, power estimate
section). The sign-off adds the specification's stated macro power
(44 mW for the 20 macros, ``power.macro_mw`` of the limits) to its total;
the totals here include it. The sign-off remains the judge of
``power_mw``. On the global route of a40407c (the flow of the SIGNOFF PASS
run 330d073) the estimate reads 117.42 mW against sign-off's
117.48 mW.

==========  ===========================================  ==========  ========
Run         Database                                     Stage       Total
==========  ===========================================  ==========  ========
a40407c     flow of 330d073, in a build of a40407c       global rt.  117.42
2f2cedc     memory clock gates, balance within 40 ps     clock tree  85.08
2f2cedc     the same                                     global rt.  84.80
2f2cedc+rp  2f2cedc with ``repair_timing -recover_power  global rt.  84.50
            100`` at the global route
==========  ===========================================  ==========  ========

The records: runs/power/a40407c_grt_{summary,classes}.txt,
runs/power/2f2cedc_{cts,grt}_{summary,classes}.txt and
runs/power/2f2cedc_rp_grt_{summary,classes}.txt.

The memory clock gates' saving rests on the kit's memory views, which are
typical-only and charge 1.345 pJ on each rise and fall of a macro clock
pin, with no condition on its enable. A compiled memory that draws little
clock power when it is disabled would show a smaller saving.

2. Breakdown by the project's classes
=====================================

Classes inside the groups of ``report_power``, in mW, on the global route
(``make power-classes``). The stated macro power (44 mW) is not in the
table.

============================  ======  =======  ======  =======
Class                         a40407c          2f2cedc
----------------------------  ---------------  ---------------
..                            cells   mW       cells   mW
============================  ======  =======  ======  =======
fakeram_256x128 (data)        16      39.668   16      20.464
fakeregfile_128x64 (tags)     2       9.413    2       0.807
fakeram_256x64 (metadata)     1       2.416    1       0.129
fakeram7_256x34 (metadata)    1       2.416    1       0.129
tree buffers                  1,110   3.844    1,103   3.815
tree dummy loads              720     0.138    741     0.150
balance buffers               1,521   0.736    409     0.529
long clock net buffers        29      0.202    37      0.237
SRAM branch                   25      0.445    28      0.273
cfg_clk delay                 10      0.029    11      0.032
register clock gates          77      0.034    77      0.034
macro clock gates             0       0.000    22      0.130
register clock pins           9,940   3.824    9,940   3.824
other sequential              9,940   1.905    9,940   1.900
hold cells, port inputs       1,356   0.366    1,244   0.327
hold cells, scan links        1,094   0.015    795     0.016
hold cells, macro inputs      58      0.001    58      0.000
hold cells, register paths    834     0.069    997     0.094
port buffers                  1,584   0.722    1,584   0.744
data-path buffers (512 bits)  1,407   2.730    1,408   2.718
other combinational           42,206  4.454    42,163  4.446
Liberty total                         73.42            40.80
with the stated macro power           117.42           84.80
============================  ======  =======  ======  =======

The memory clock gates take the macros' Liberty power from 53.91 to
21.53 mW: the data macros from 2.48 to 1.28 mW each (at full rate a write
uses one bank of four and a read another), the metadata macros from 2.42
to 0.13 mW (accessed only for slots that leave the window), the tag
register files from 4.71 to 0.40 mW. The 22 x8 gates cost 0.13 mW.

Of the standard cells' 19.3 mW, the classes that a lever can reach are
small: balance buffers 0.5 mW, hold cells 0.4 mW, the data-path buffers
on the 512-bit buses 2.7 mW (sized by timing), the tree buffers 3.8 mW.
The register clock pins (3.8 mW) follow from the 9,940 flops and the
clock.

3. Levers
=========

Memory clock gates (taken)
--------------------------
-32.6 mW on the global route (117.42 to 84.80 mW). Design review rows
DR-17 and DR-18; the tree stage's log of run 2f2cedc::

  [INFO FLW-0300] 77 clock gates swapped to ICGx2_ASAP7_75t_L, 22 macro clock gates to ICGx8DC_ASAP7_75t_L
  [INFO FLW-0301] 22 SRAM clock pins, 22 behind their own clock gates: 22 sinks taken off their clock nets
  [INFO FLW-0312] SRAM clock branch: 22 sinks for 22 macro clock pins, 11 leaves, 6 levels, top at (200.9, 125.9), root on core_clk_regs
  [INFO FLW-0315] SRAM leaf trim round 1: 3 buffers at 3 leaves, 24.5 ps each
  [INFO FLW-0315] SRAM leaf trim: 3 buffers; leaf means 521.5 to 526.5 ps
  [INFO FLW-0314] SRAM clock branch on delaynet_16_core_clk, 66.3 ps later than the registers on core_clk_regs
  [INFO FLW-0313] sram_clk_delay: 1 BUFx12_ASAP7_75t_L, -0.2 ps left

After the tree the SRAM clock pins lie from -3.4 to 6.0 ps about the
register mean at SS (-2.2 to 6.3 ps at FF), each macro clock pin slews
33 to 37 ps at SS behind its x8 gate (4_cts_clock.txt), and ``make
macro-clocks`` passes on the tree stage's database (22 pins, worst 36.8 ps,
bar 60 ps) and fails, as it must, with one gate swapped to the x2 cell
(122.2 ps) or moved onto core_clk_regs.

Clock tree: balance within the skew goal (taken)
------------------------------------------------
Before the balance pass the core_clk registers arrive from 330.3 to
460.5 ps at SS. The latest branches are not only those behind the large
gates: with the tree builder's insertion delay the five gates of 578 to
602 registers get their clock at 284 to 293 ps and their registers at
about 455 ps, and the stream table's gates of 42 to 45 registers also end
at 460 to 464 ps, after 100 to 106 ps of local tree behind an x2 gate. The
pass used to pad every branch up to the latest register in four rounds;
rounds 3 and 4 then put a buffer in front of single registers and small
nodes with a step of 24 ps. On the placement of 2f2cedc:

=========================  ==========  ============  ===========
Rule                       Buffers     Spread at SS  Run
=========================  ==========  ============  ===========
to the latest, four        1,485       35.7 ps       85e1d61 tree
rounds                                               stage
within 40 ps, tree nodes   409         31.5 ps       2f2cedc tree
only                                   (34.1 ps in   stage
                                       the report)
=========================  ==========  ============  ===========

The balance buffers' power on the global route falls from 0.736 mW
(1,521 on a40407c) to 0.529 mW (409 on 2f2cedc). The estimate of the
tree stage of 85e1d61 stopped in read_vcd (``stoll``, twice on the same
activity file), and its global route stopped on an overlap of two port
buffers after repair (DPL-0033, output1687 and input902), so the rule's
saving on one placement is not measured beyond the buffer count.

Sizing and threshold voltage: power recovery (not taken)
--------------------------------------------------------
``repair_timing -recover_power 100`` after the global route's repair
resized 10,399 instances and took the estimate from 84.80 to 84.50 mW
(combinational 8.35 to 8.02 mW, sequential 5.72 to 5.75 mW), with setup
and hold unchanged (+0.1 ps SS with the 30 ps margin; hold +25.5 ps SS,
+7.0 ps FF). It added about 45 minutes to the stage at 4 threads (3,320 s
against 835 s at 8 threads). The stock procedure (recover_power_helper, RECOVER_POWER) stops with
two corners loaded (STA-0103 in its report_power). Leakage is 0.09 mW of
standard cells at the typical corner, so a threshold-voltage swap has
almost nothing to recover there. Left out: 0.3 mW does not pay for a
stage three to four times as long and 10,399 resized cells that every
later stage and the stage margins see.

Hold cells (in part)
--------------------
Counted with the corrected script (cells that repair names inside a
module, u_slots/hold16943, were missed before): 3,342 on the global route
of a40407c, 3,094 on 2f2cedc (port inputs 1,244, register paths 997, scan
links 795, macro inputs 58). Their power is 0.44 mW. The scan-link cells
sit on links between two clock gates' branches; ordering each chain along
the clock tree took them from 815 to 262 on a global route of 27063d4
(runs/hold_cells_b44bc9d.rst when recorded). The global route's clock
estimate calibrated for the tree's ruled nets did not reduce the hold
cells (runs/grt_clock_5552365.rst, not taken).
