####
Runs
####

The table lists every flow run that decided something, newest first. Slack
is the worst setup slack at the slow corner (SS, 0.63 V, 100 C) with the
stage margin in force, read with placement parasitics and ideal clocks.
Overflow is the total of global routing. Area is standard-cell area, macros
apart.

=========  ===========  =========  ========  ========  ========  ====  ==========  =============================
Commit     Stage        WNS (ps)   TNS (ps)  Hold      Overflow  DRC   Area (um2)  Record
=========  ===========  =========  ========  ========  ========  ====  ==========  =============================
879c267    routed       +39.6      0         +5.0 FF   --        0     8,842       route_879c267.rst
879c267    global rt.   +36.1      0         +10.0 FF  0         --    --          route_879c267.rst
f3f8bd1    det. route   stopped    --        --        --        4     --          route_879c267.rst
521b158    routed       +39.8      0         +6.0 FF   --        2     8,842       route_521b158.rst
1722dbe    global rt.   +27.1      0         +9.6 FF   0         --    --          route_521b158.rst
1722dbe    clock tree   +1.4       0         +8.2 FF   --        --    --          route_521b158.rst
521b158    global rt.   +36.1      0         +10.0 FF  0         --    --          route_521b158.rst
521b158    clock tree   +4.0       0         +8.7 FF   --        --    --          route_521b158.rst
703ce01    global rt.   +27.6      0         +8.9 FF   0         --    --          route_521b158.rst
703ce01    clock tree   +3.7       0         +9.0 FF   --        --    --          route_521b158.rst
f5020b4    routed       +37.9      0         +4.9 FF   --        0     --          route_f5020b4.rst
f5020b4    global rt.   +42.4      0         +0.9 FF   0         --    --          route_f5020b4.rst
f5020b4    clock tree   +1.9       0         +8.7 FF   --        --    --          route_f5020b4.rst
b30f26d    routed       +49.3      0         +5.0 FF   --        0     --          route_f5020b4.rst
b30f26d    global rt.   +32.9      0         +9.0 FF   0         --    --          route_f5020b4.rst
b30f26d    clock tree   +2.1       0         +8.7 FF   --        --    --          route_f5020b4.rst
71e6bc5    global rt.   +34.7      0         +7.0 FF   0         --    --          route_f5020b4.rst
71e6bc5    clock tree   +4.9       0         +7.8 FF   --        --    --          route_f5020b4.rst
a66a9c6    global rt.   +29.2      0         +9.4 FF   0         --    --          route_f5020b4.rst
a66a9c6    clock tree   +0.4       0         +6.9 FF   --        --    --          route_f5020b4.rst
62f907c    global rt.   +34.6      0         +8.4 FF   0         --    --          route_f5020b4.rst
62f907c    clock tree   +2.9       0         +8.7 FF   --        --    --          route_f5020b4.rst
0309db2    global rt.   +33.0      0         +10.0 FF  0         --    --          balance_trial_0309db2.rst
0309db2    clock tree   -2.8       -10.2     +9.6 FF   --        --    --          balance_trial_0309db2.rst
afe2576    routed       +27.3      0         +4.9 FF   --        0     8,723       route_afe2576.rst
afe2576    global rt.   +27.4      0         +8.0 FF   0         --    --          route_afe2576.rst
afe2576    clock tree   -25.6      -33.2     +6.9 FF   --        --    --          route_afe2576.rst
2f2cedc    ECO          stopped    --        --        --        325   --          route_2f2cedc.rst
2f2cedc    global rt.   +30.5      0         +5.9 FF   0         --    --          route_2f2cedc.rst
2f2cedc    clock tree   -25.9      -131.1    +6.8 FF   --        --    --          route_2f2cedc.rst
5552365    global rt.   +24.9      0         +5.8 FF   0         --    --          grt_clock_5552365.rst
a40407c    global rt.   +23.6      0         +7.3 FF   0         --    --          grt_clock_5552365.rst
c4b4ab0    global rt.   +23.6      0         +10.1 FF  0         --    --          hold_cells_c4b4ab0.rst
c4b4ab0    clock tree   -34.7      -65.4     +5.4 FF   --        --    --          hold_cells_c4b4ab0.rst
4176d73    global rt.   +19.9      0         +10.1 FF  0         --    --          hold_cells_c4b4ab0.rst
4176d73    clock tree   -34.7      -61.8     +5.4 FF   --        --    --          hold_cells_c4b4ab0.rst
b44bc9d    global rt.   +32.8      0         +6.7 FF   0         --    --          hold_cells_c4b4ab0.rst
b44bc9d    clock tree   -30.2      -38.9     +8.8 FF   --        --    --          hold_cells_c4b4ab0.rst
27063d4    global rt.   +33.2      0         +5.8 FF   0         --    --          hold_cells_c4b4ab0.rst
27063d4    clock tree   -30.1      -62.7     +9.1 FF   --        --    --          hold_cells_c4b4ab0.rst
330d073    routed       +8.8       0         +5.1 FF   --        0     8,795       route_330d073.rst
330d073    global rt.   +23.6      0         +7.3 FF   0         --    --          route_330d073.rst
330d073    clock tree   -30.1      -89.7     +4.5 FF   --        --    --          route_330d073.rst
330d073    placement    -84.7      -268      --        --        --    8,316       route_330d073.rst
019e9a3    clock tree   -0.4       -0.9      +8.1 FF   --        --    --          route_330d073.rst
b8312b6    routed       +24.2      0         +5.0 FF   --        0     8,584       route_b8312b6.rst
b8312b6    global rt.   +37.4      0         +5.8 FF   0         --    --          route_b8312b6.rst
0ad1a33    routed       +1.7       0         -1.8 FF   --        0     8,580       route_0ad1a33.rst
0ad1a33    global rt.   +37.4      0         +5.8 FF   0         --    --          route_0ad1a33.rst
0ad1a33    clock tree   +4.9       0         +9.3 FF   --        --    --          route_0ad1a33.rst
0ad1a33    placement    -79.4      -3,578    --        --        --    8,195       route_0ad1a33.rst
9bf5f48    routed       +0.7       0         +4.2 FF   --        0     8,574       release_1_0.rst
9bf5f48    global rt.   +6.8       0         +7.7      0         --    --          release_1_0.rst
d9b9094    global rt.   +15.4      0         +5.7      0         --    --          stage_margins_d9b9094.rst
b7d74b3    global rt.   +31.3      0         +9.1      0         --    --          stage_margins_d9b9094.rst
7955ac5    global rt.   +17.8      0         -7.4 FF   0         --    --          views_ports_7955ac5.rst
7955ac5    clock tree   -5.5       -5.5      +7.3      --        --    --          views_ports_7955ac5.rst
7955ac5    placement    -13.6      -77.9     --        --        --    8,081       views_ports_7955ac5.rst
cef90bf    placement    -14.8      -83.0     --        --        --    8,069       views_ports_7955ac5.rst
a71667b    routed       -7.9       -87.5     -5.3 FF   --        0     8,562       route_a71667b.rst
a71667b    global rt.   +6.4       0         +8.5      0         --    --          route_a71667b.rst
a71667b    clock tree   -3.5       -17.8     +9.3      --        --    --          route_a71667b.rst
863340d    routed       -8.9       -118      -27.6 SS  --        0     9,120       route_863340d.rst
636b3a5    global rt.   -19.7      -86.4     +10.0     0         --    9,120       flow run of 636b3a5, table note
636b3a5    clock tree   -19.6      -630.0    +8.8      --        --    8,411       flow run of 636b3a5, table note
636b3a5    placement    -50.3      -9,453    --        --        --    8,064       flow run of 636b3a5, table note
e89d642    routed       -18.5      -1,506    -15.9     --        0     8,318       route_e89d642.rst
0a5c005    placement    +37.9      0         -0.4      0         --    7,743       scan_0a5c005.rst
e956dc7    global rt.   -0.6       -0.8      +10.0     0         --    8,318       cts_e956dc7.rst
e956dc7    clock tree   -0.0       -0.0      +9.4      --        --    8,312       cts_e956dc7.rst
68ca9d5    global rt.   -3.2       -7.2      +10.0     0         --    8,287       cts_e956dc7.rst
68ca9d5    clock tree   -2.3       -4.1      +9.7      --        --    8,279       cts_e956dc7.rst
acacd97    clock tree   -8.8       -26.2     +9.4      --        --    8,274       cts_e956dc7.rst
605dfc7    placement    +41        0         +12       0         --    7,756       place_605dfc7.rst
116406e    placement    +54        0         +12       0         --    7,755       place_605dfc7.rst
2df5443    placement    +28        0         +12       0         --    7,763       place_605dfc7.rst
47b89eb    placement    -18        -287      --        --        --    --          global_place_scan_enable.rst
47b89eb    global pl.   +32        0         -8        --        --    --          global_place_scan_enable.rst
49a2918    global pl.   -98        -126,270  --        --        --    --          global_place_scan_enable.rst
76748d5    synthesis    --         --        --        --        --    6,447       synth_cells.rst
49a2918    synthesis    +218       0         --        --        --    7,848       synth_cells.rst
=========  ===========  =========  ========  ========  ========  ====  ==========  =============================

Commits 49a2918 and 47b89eb had 16 stream entries; every later run has 8.
The rows of 7955ac5 and cef90bf come from the flow's own reports as those
of a71667b do; the placement rows after detailed placement with the 60 ps
margin. The placement of cef90bf is that of a71667b (the same distances
and slack).
Hold before the clock tree is read with ideal clocks and is not a hold
figure of the design. From the clock tree on, slack is read with propagated
clocks and the 30 ps post-CTS margin, on placement parasitics after the tree
and on global-route parasitics after global routing, and hold is the worst
hold slack at the fast corner (FF). DRC counts start at detailed routing.

Routed slack is read by sign-off on OpenRCX parasitics, with no stage
margin. The rows of a71667b are the flow's own reports: the clock tree row
with the 30 ps margin, the global-route row without margin, and the routed
row from the ECO stage's extraction before repair, which sign-off reads
alike; its area is sign-off's standard-cell area. The routed row of 863340d is the detailed route of the 636b3a5
flow inputs (the two commits have the same flow inputs), read by sign-off:
its hold figure is the worst at SS, at a scan input without a port buffer
(-16.9 ps at FF), and its area is that of the global-route database. The rows of 636b3a5 come from the flow's own reports of the first
run with the calibrated RC table, the scan chains stitched by placement and
the PCIe header: the placement row after detailed placement with the 60 ps
margin and both corners loaded, the clock tree and global-route rows with
the 30 ps margin. The calibrated table reads wire delay about 1.4 times the
old estimate, which accounts for most of the drop from +37.9 ps at
placement. The clock tree stage reported 3,463 hold buffers and global
routing 333. The global-route database holds 5,795 cells named ``hold*``,
and 4,638 of them sit on paths that end at a scan input (SI): the short
links between neighbouring flops of a chain now need hold delay where the
name-order chains had wire. The routed run of e89d642 had 1,400.

The rows of 0ad1a33 come from the flow's own reports: the placement row
after detailed placement with the 60 ps margin and the 40 ps tree estimate
(its area is the design area less the macros), the clock tree row with the
30 ps margin (FLW-0320), the global-route row with the route margin of 0
(FLW-0321), and the routed row from sign-off on OpenRCX parasitics, after
the ECO stage's Vt swaps (ECO_REPAIR=vt); its hold is sign-off's at FF.

The rows of b8312b6 come from one ``make signoff`` in a clean clone. Its
stages up to the detailed route are those of 0ad1a33, and its detailed
route is byte for byte the same database; the clock tree and placement
rows are therefore those of 0ad1a33. The routed row is sign-off's, after
the ECO stage's Vt swaps and its routed buffer repair.

The rows of 330d073 come from one ``make signoff`` in a clean clone whose
synthesis, floorplan and global placement ran at 019e9a3 (their inputs are
the same apart from two table lines that they do not read). The placement
row is the flow's report after detailed placement with the 60 ps margin
and the 40 ps tree estimate, its area the design area less the macros; the
clock tree row has the 30 ps margin, the global-route row the route margin
of 0, and the routed row is sign-off's. The clock tree row of 019e9a3 is
that of the trial with the detour factor for hold as well, stopped in its
global route's hold repair (808 misses).

The rows of 27063d4, b44bc9d, 4176d73 and c4b4ab0 come from the flow's own
reports of one build, each run from the stages whose inputs changed: the
clock tree row with the 30 ps margin (FLW-0320), the global-route row with
the route margin of 0 (FLW-0321). The build of 27063d4 ran from synthesis,
and b44bc9d shares its placement. The placement without the port hold
cells ran once, in a trial before 4176d73 with the same placement inputs,
and 4176d73 and c4b4ab0 share it.

The tree-stage and global-route rows of 62f907c, a66a9c6, 71e6bc5 and
b30f26d come from the flow's own reports (FLW-0320 with the 30 ps margin,
FLW-0321 with the route margin of 0), each in a copy of the build of
afe2576 taken after its placement, ``make cts`` and ``make global_route``
at 4 threads; f5020b4 ran them at 8 threads in the build of b30f26d. The
routed row of b30f26d is the ECO stage's extraction (FLW-0352); its
sign-off failed equivalence (route_f5020b4.rst, section 4). The routed row of
f5020b4 is likewise the ECO stage's extraction after its buffer repair;
its sign-off failed on one slew (route_f5020b4.rst, section 5).
