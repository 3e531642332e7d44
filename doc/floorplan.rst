##############################
iwb Floorplan and Power Grid
##############################

.. sectnum::
   :depth: 2

The iwb block is laid out flat on ASAP7 in a rectilinear outline: a rectangle
of aspect ratio 1.4 : 1 whose north-east corner, 40% of the width by 45% of
the height, is left to the root port's link-layer block. The 16 data macros
stand in four slice columns in the west, under a narrow band for the control
registers. The logic lies in one L-shaped area along the south and east
edges, with the tag and metadata macros against the east edge.

The floorplan is built by four scripts that find every object by query:
``flow/iwb/floorplan/floorplan.tcl`` (outline), ``pins.tcl`` (pins),
``macros.tcl`` (SRAM placement) and ``flow/iwb/pdn/pdn.tcl`` (power grid). The
bounding box stands in ``flow/iwb/floorplan/outline.mk``. Every figure below
comes from the run described in section `Runs and checks`_, on the netlist
synthesized with ``STREAMS`` = 8.


=======
Outline
=======

Area
----

The outline is sized from the area at the floorplan stage, after the scan flop
swap and before the tap cells. The macro sizes are those of the kit's LEF
views.

======================  ======  ==================  ============
Item                    Count   Size (um)           Area (um2)
======================  ======  ==================  ============
``fakeram_256x128``     16      16.720 x 84.000     22,471.7
``fakeram_256x64``      1       16.720 x 42.000     702.2
``fakeram7_256x34``     1       8.930 x 42.000      375.1
``fakeregfile_128x64``  2       8.360 x 33.600      561.8
Macros                  20                          24,110.8
Standard cells          52,287                      7,667.8
Total                                               31,778.6
======================  ======  ==================  ============

The standard cells were 6,938.0 um2 before the scan flop swap. At the
specification's starting utilization of 52%, the notched core must be at
least 31,778.6 / 0.52 = 61,113 um2. The notch takes 0.40 x 0.45 = 0.18 of the
bounding box, so with a width of 1.4 times the height the bounding box is
about 74,500 um2.

Dimensions
----------

The width is a multiple of 0.432 um, where the site width (0.054 um) meets the
M5 track pitch (0.048 um). The height and the notch's height are multiples of
2.16 um, where the row height (0.27 um) meets the M4 track pitch (0.048 um).
The notch's width is rounded to 0.432 um. Rows, tracks and pins along the
notch's edges then lie on the same grids as along the outer edges. The core
keeps a margin of 1.08 um (four rows) on every side, the notch's edges
included. The resulting outline is listed below.

==============================  ==================================
Item                            Value
==============================  ==================================
Die bounding box                326.592 x 233.280 um (1.400 : 1)
Notch                           130.464 x 105.840 um
Notch's inner corner (die)      x 196.128, y 127.440
Core margin                     1.080 um
Notched core area               61,174.4 um2
Core bounding box area          74,982.7 um2
Utilization, floorplan          51.9% (52.4% with 263.2 um2 of taps)
Utilization, placed             52.1% (52.5% with taps)
Cell density outside macros     20.9% placed
==============================  ==================================

Utilization here is the area of cells and macros over the notched core.
Sign-off's ``utilisation_pct`` divides by the core's bounding box and reads
42.8% for the same placement.

The die and the core are polygons (``initialize_floorplan -die_area
-core_area`` with six vertices each), so the rows, taps and power straps end
at the notch. A placement blockage over the notch keeps out the buffers that
timing repair adds during global placement: without it, 17 to 32 of them were
left in the notch, outside the rows, in earlier runs.

The notch is an obstruction on every layer. A track that runs along a
notch edge closer to it than a via's reach can carry a wire but no via: on
the last M3 track before the notch's west edge, 27 nm from it, the M2
enclosure of VIA23 reaches 14 nm towards the edge and leaves 13 nm, where
M2 needs 18 nm. The global router counts such a track as the capacity of the
gcell column that the edge cuts (48 nm of a 570 nm column) and can give it a
net's vertical run, for which the detailed router then has no legal via.
Before global routing, ``flow/iwb/route/notch_tracks.tcl`` puts an
obstruction on every such track of the signal layers, from one spacing past
the nearest kept track's wire to the notch. A track is blocked when it lies
closer to the edge than the largest half extent of a via's metal across the
edge plus that metal's spacing, over the vias with a shape on its layer
(44 nm on M3, 55 nm on M5, 67 nm on M7 along the west edge, 47 nm on M4
along the south edge): one track on each of M3, M5 and M7 along the west
edge and one M4 track along the south edge.


=======
Regions
=======

Layout
------

The regions are listed below in die coordinates (um). The macros fix them;
only the notch blockage restricts placement.

===============  ========================  ===================================
Region           Extent                    Contents
===============  ========================  ===================================
Data columns     x 1.1 to 184.0,           16 data macros, four columns of
                 y 51.8 to 220.1           two tiers
North band       x 1.1 to 196.1,           Control registers under the
                 y 220.1 to 232.2          ``s_axil_*`` pins, reset logic
Ingress band     x 184.0 to 196.1,         Ingress data registers beside the
                 y 127.4 to 232.2          notch's west edge
South band       x 1.1 to 184.0,           Bank read multiplexer and W queue
                 y 1.1 to 51.8             under the W pins, IOMMU link
                                           registers
Region B         x 184.0 to 325.5,         Stream table, slots, invalidation
                 y 1.1 to 126.4            and mark matrix, egress AW and B,
                                           ingress header, tag and metadata
                                           macros
===============  ========================  ===================================

The south band and region B form one area of logic. The two tiers hang from
the north band because nearly all the logic gathers in the south and the east.
With the tiers above a 20 um south band instead (netlist at 16 streams, outline
336.096 x 237.600 um), global placement left 563 of 60,653 cells in the 47 um
band above the tiers and put the control and counter registers into the macro
channels.

Placement by unit
-----------------

The table below gives where the cells of each unit were placed: the 10th,
50th and 90th percentile of their x and y coordinates (um).

==================  ======  =====================  =====================
Unit                Cells   x (10%, 50%, 90%)      y (10%, 50%, 90%)
==================  ======  =====================  =====================
``u_stream_table``  12,055  188.5, 216.9, 241.3    19.4, 38.9, 58.0
``u_egress``        11,468  36.8, 147.9, 204.1     4.6, 15.7, 25.4
``u_inval``         10,470  254.0, 278.2, 304.1    47.0, 64.0, 80.5
``u_slots``         4,489   251.7, 265.4, 284.9    13.0, 25.4, 39.7
``u_ingress``       3,685   188.2, 230.3, 248.3    69.7, 85.6, 188.2
``u_xlat_link``     2,565   136.2, 150.3, 165.3    28.9, 35.4, 42.7
``u_data_buf``      2,190   26.9, 111.4, 160.5     59.4, 129.6, 191.7
``u_counters``      1,683   189.4, 200.2, 213.8    70.7, 81.3, 88.3
``u_csr``           947     70.3, 194.7, 210.3     73.7, 83.7, 230.6
==================  ======  =====================  =====================


======
Macros
======

Placement rules
---------------

``macros.tcl`` finds each macro by its master and instance path (the data
macros by bank and slice, ``u_data_buf/u_bank<b>_<s>``) and places it with
``place_macro``, which puts the M4 pins on the M4 tracks. The script stops
unless it finds exactly 20 macros, each placed once.

- Each column holds one 128-bit slice, slice 0 in the west. Its two macros
  face a channel: the west one is mirrored about the Y axis (MY) so that its
  pins, on the left edge in the LEF, face east. Banks 0 and 1 form the lower
  tier, banks 2 and 3 the upper tier.
- Columns stand back to back and share the width west of the ingress band
  equally, so that no pin faces the back of another macro. The column pitch
  is 45.738 um and the channel 12.278 um.
- The tag macros stand against the east edge under the notch, pins facing
  west to the allocation and the invalidation scan, even slots above odd.
- The two metadata macros share the slot address. They form a mirrored pair
  in the south-east corner with their pins facing a 7 um channel, under the AW
  logic.
- Corners are on the site grid in x and on the 2.16 um grid in y.
- Rows end 2 um short of every macro (the platform's ``MACRO_ROWS_HALO_X`` and
  ``MACRO_ROWS_HALO_Y``); the channels keep rows for the drivers and hold
  buffers of the macro inputs.

Locations
---------

The placed macros are listed below, with their lower-left corners in um.

==========================  ======================  ======  =====================
Instance                    Master                  Orient  Lower left
==========================  ======================  ======  =====================
``u_data_buf/u_bank0_<s>``  ``fakeram_256x128``     MY      x 1.080 + 45.738 s,
                                                            y 51.840
``u_data_buf/u_bank1_<s>``  ``fakeram_256x128``     R0      x 30.078 + 45.738 s,
                                                            y 51.840
``u_data_buf/u_bank2_<s>``  ``fakeram_256x128``     MY      x 1.080 + 45.738 s,
                                                            y 136.080
``u_data_buf/u_bank3_<s>``  ``fakeram_256x128``     R0      x 30.078 + 45.738 s,
                                                            y 136.080
``u_tags/u_even``           ``fakeregfile_128x64``  R0      x 317.142, y 90.720
``u_tags/u_odd``            ``fakeregfile_128x64``  R0      x 317.142, y 56.160
``u_slots/u_meta_addr``     ``fakeram_256x64``      R0      x 308.772, y 2.160
``u_slots/u_meta_seq``      ``fakeram7_256x34``     MY      x 292.842, y 2.160
==========================  ======================  ======  =====================

The instance paths end in the wrapper's ``u_mem``; s is the slice, 0 to 3.


======================
Data buses and tracks
======================

The write data of each slice comes from the ingress band and runs west over
the upper tier on M6. The read data of both tiers and the write bits of the
lower tier run vertically over the macros on M5 and M7 to and from the
south band; a channel carries pin escapes, vias and the buffers at the pins.
A column needs about 640 vertical wires: 4 x 128 read bits and 128 write
bits. The macros obstruct M1 to M4 only.

The table below counts the M5 and M7 tracks over each column (both macros and
the channel) and those that the power straps leave free, counting a track as
blocked when a wire on it would break the spacing to a strap.

======  ===================  ============  ============  ==============
Column  x (um)               M5 free       M7 free       Free, both
======  ===================  ============  ============  ==============
0       1.080 to 46.798      876 of 952    600 of 714    1,476
1       46.818 to 92.536     866 of 952    586 of 714    1,452
2       92.556 to 138.274    877 of 953    601 of 715    1,478
3       138.294 to 184.012   868 of 953    587 of 714    1,455
======  ===================  ============  ============  ==============

Global routing of the placed design (layers M2 to M7, the platform's layer
adjustment of 0.25) found no overflow on any layer. Its usage is listed
below.

=====  =========  ==========  ========
Layer  Resource   Demand      Overflow
=====  =========  ==========  ========
M2     1,013,743  228,196     0
M3     1,315,121  416,591     0
M4     1,016,031  207,347     0
M5     1,227,743  138,863     0
M6     1,081,662  140,745     0
M7     1,020,978  11,993      0
=====  =========  ==========  ========

The total global-route wire length was 764,362 um over 55,132 nets.


====
Pins
====

``pins.tcl`` places every port with ``place_pin`` on the tracks of its layer,
spread evenly over the span of its interface, and stops if a port is left
without a place. Pins are 0.24 um long. The pins are listed below by
interface, with the spans measured in the placed design.

==============================================  ====  =====  ============================
Ports                                           Pins  Layer  Edge and span (um)
==============================================  ====  =====  ============================
``ing_valid``, ``ing_ready``, ``ing_sop``,      4     M4     notch west edge,
``ing_eop``                                                  y 129.8 to 132.0
``ing_data``                                    512   M4     notch west edge,
                                                             y 132.8 to 231.0
``ing_dw_addr`` to ``ing_domain`` (header)      85    M5     notch south edge,
                                                             x 200.0 to 272.6
``m_axi_wdata``, ``m_axi_wstrb``, W handshake   579   M5     south, x 3.4 to 184.6
``m_axi_aw*``, ``m_axi_b*``                     112   M5     south, x 187.9 to 265.9
``iommu_inv_*``, ``iommu_invc_*``               77    M4     west, y 2.7 to 21.0
``iommu_treq_*``, ``iommu_trsp_*``              119   M4     west, y 22.8 to 51.1
``s_axil_*``                                    106   M5     north, x 31.3 to 112.0
``scan_*``, ``test_mode``                       34    M5     north, x 119.3 to 157.3
``core_rst_n``, ``cfg_rst_n``                   2     M5     north, x 160.8 to 161.8
``core_clk``, ``cfg_clk``                       2     M5     north, x 163.1 to 163.6
==============================================  ====  =====  ============================

The W data and strobes of each slice lie under that slice's column. The
ingress handshake sits next to the notch's inner corner, near the ingress
control, and the data bits above it, so the 512-bit buses do not pass the
inner corner. The clock pins sit at the middle of the block's width, so that
the longest route from them to a register is about equal to the east and to
the west. The IOMMU pins face the south band, where the link registers start
the way east to the stream table and the invalidation unit.

Port buffers
------------

Every signal port is joined to one buffer that sits at its pin, so that the
port net inside the block is about a micrometre long. OpenROAD-flow-scripts
inserts the buffers (``buffer_ports``) before global placement, and the scan
stitch adds those of the scan ports. Timing-driven global placement puts
each buffer near the logic that it serves, up to 204 um from its pin at
detailed placement of the flow of cef90bf. A long port net makes the
block's Liberty models early at an output, since their load table has no
wire resistance, and loads the top's driver at an input
(runs/views_ports_7955ac5.rst).

``flow/iwb/place/port_buffers.tcl`` runs after global placement and the
scan stitch. It finds each port's buffer by query: the one load of an input,
or the driver of an output that drives the port alone. A tie cell drives
each constant output, and inputs that the design does not read have no
load; neither has a buffer. Clock inputs start their trees. The script
stops at any other port whose net is not one buffer. Every port buffer
becomes ``BUFx2_ASAP7_75t_L``, the cell that ``buffer_ports`` inserts, since
the larger buffers that placement's repair left on some port nets crowd
the rows beside the pins. Each buffer then takes the free site nearest the
point of the core next to its pin, on the core polygon's edge, so that the
pins on the notch's edges are served from the rows beside the notch. Taps
and the buffers placed before it are the only cells counted as taken.
Legalization moved the buffers by up to 2.0 um in the placement run of
0ccd704. The clock tree and global routing stages legalize again after
their hold repair, and on the run of 7955ac5 they moved the input buffers
of the notch's west edge by up to 13.6 um, where the hold cells behind
those inputs fill the rows. The clock tree stage therefore fixes every
port buffer (placement status FIRM) before the tree is built, so that
legalization moves the neighbours instead; a buffer that the tree stage's
repair resizes is legalized once more and fixed again. On the run of
0ad1a33 the farthest buffer was 4.46 um from its pin at the global route.

The port net is kept from the resizer (``dont_touch`` on the net), so that
no repair removes the buffer or adds a cell between it and the pin. The
resizer buffers the long net inside the block instead. The buffer itself
is not kept from the resizer, because ``repair_design`` stops with RSZ-3006
when it must insert a buffer in front of a cell that is.

The flow checks hold each buffer within 5 um of its pin, measured from the
pin's centre to the buffer's pin. Five micrometres of M2 to M5 wire have
about 0.2 kilohm and 0.8 fF, so the wire that the model's lumped table
leaves out delays an output into the top's 5 fF by about 1 ps, against the
5 ps limit of the model check.

The topmost translation pins (``iommu_trsp_*``, y 49.9 to 51.1 um) lie
beside the keep-out of the data macro ``u_bank0_0``, where the west edge has
no row. Their buffers sit in the rows below, up to 4.4 um from the pins at
detailed placement of 7955ac5, the farthest of all port buffers. On that
run the farthest output buffer is 2.8 um from its pin.

Hold cells at the ports
-----------------------

Every input has a minimum input delay of 0 ps against the registers' mean
clock arrival. Its hold check at FF sets the capture register's late
arrival against the reference register's early one, with no reconvergence
credit, so a port path needs the derates' spread of the whole insertion
delay and the capture register's offset from the mean: 39 to 57 ps behind
the ingress ports on the tree of a40407c, up to 51 ps behind
``m_axi_awready`` on the tree of 703ce01. Until the tree is built, the
flow's constraints therefore set the minimum input and output delays to
-55 ps instead of 0, so that placement's hold repair inserts the cells that
these paths will need and placement times their setup with them. Hold
repair covers it one cell at a time with a single cell type, ``HB1xp67`` at
placement and after the tree and ``BUFx2`` at the global route; on the
global route of 27063d4, with ``HB4xp67`` after the tree, that made 1,377
cells on 630 ports, two to four on most. With the -55 ps delays, the global
route of 879c267 has 3,345 port cells on 655 ports, six on 406 of them. A
probe of the ports' worst hold paths at FF on its final database finds about
1,162 of them not needed once the tree is built, and no step of the flow
takes them out (runs/route_879c267.rst).

A trial that sizes each port's delay at the clock tree stage (a delay cell
in place of the port buffer where all its loads need delay, the smallest
one or two delay cells in front of the rest, 40 ps allowed for the global
route, only on loads with 250 ps of setup slack) took the port cells on the
global route from 1,377 to 1,085 (runs/hold_cells_c4b4ab0.rst). It is not
in the flow: it made the placement-to-tree loss larger (93.8 to 103.0 ps,
190 to 208 endpoints over 60 ps), and placement without port hold cells
changed the tree, so the ports keep the hold repair at placement and after
the tree.

Scan order
----------

The chains are stitched after global placement in nearest-neighbour order
(scan_stitch.tcl) and ordered again after the tree (scan_order.tcl). Each
chain keeps its flops and its ports; its flops follow the clock tree depth
first from the scan input's pin. At each tree node the chain enters next
the branch or leaf whose candidate entry costs least, among the eight
flops of each that lie nearest its end, and within a leaf it takes the
flop of least cost next. A candidate link costs its Manhattan length plus
4 um for each ps of hold delay that it would need at FF: the launch flop's
early clock arrival less the capture flop's late one, plus the
reconvergence credit of the deepest tree node that both share, plus the
16 ps that a link keeps at zero skew, against the repair's 10 ps margin.
Links over 20 um get a buffer beside their launch flop.

A link within one leaf keeps about 17 ps of hold slack at FF, since the
credit takes back nearly all of the derates on its flops' paths. A link
between the leaves of two clock gates carries the 5% derates on the tree
below the gates' common driver, about 14 ps on the tree of a40407c, and
falls under the margin even where both flops are clocked at the same mean
time. The earlier order took the leaves one after another in
nearest-neighbour order, and the gates' branches lie interleaved (the
skid entries of u_egress sit bit by bit beside each other), so that order
crossed between gate branches at most leaf changes. Depth first, a chain
crosses once for each branch that it enters. The table gives the links of
each class and their hold cells at the global route (``make
measure-scan-links``, runs/hold_cells/).

==========================  ============  ============  ============  ============
Links at the global route   a40407c       27063d4       b44bc9d       c4b4ab0
                            (leaf order)  (leaf order)  (tree order)  (weighted)
==========================  ============  ============  ============  ============
Within a leaf               7,660, 0      8,413, 0      8,413, 0      7,721, 0
Leaves of one gate          789, 90       429, 69       1,240, 157    1,932, 173
Leaves of two gates         1,471, 1,004  1,078, 746    267, 105      267, 95
Scan-link hold cells        1,094         815           262           268
Flop-to-flop wire           27,180 um     28,322 um     31,992 um     33,083 um
==========================  ============  ============  ============  ============

Each cell gives the links and their hold cells. The runs of 27063d4 and
b44bc9d share their placement and tree; c4b4ab0 places without the port
hold cells (section `Hold cells at the ports`_), and its tree has 1,373
balance buffers against 363, and 2,199 leaf changes against 1,507. On that
tree the estimate above gives 235 links a need in the weighted order and
258 depth first alone.

The number of scan-link hold cells follows the number of links between
two gates. On the tree of b8312b6, rebuilt for this comparison, the order
by leaf made 1,064 of them (622 hold cells at the tree stage); on that of
a40407c, the flow of 330d073, 1,471 (894). The detour factor of 019e9a3
changed placement and with it the tree, whose balance pass inserted 1,521
buffers against 624 and put 1,133 scan flops on a leaf net of their own,
behind a buffer of their own, against 285. Each such flop was a leaf for
the order, and the nearest-neighbour walk over more and smaller leaves
crossed between the interleaved gate branches more often
(runs/hold_cells_c4b4ab0.rst, section 2).


==========
Power grid
==========

Straps
------

``pdn.tcl`` builds one grid for the notched core and two macro grids. The
layers are listed below; pitches and offsets are in um, offsets from the
core's lower-left corner.

=====  ==========  =====  =======  =======  ======  ==================================
Layer  Direction   Width  Spacing  Pitch    Offset  Role
=====  ==========  =====  =======  =======  ======  ==================================
M1     horizontal  0.018  --       0.54     rails   cell rails
M2     horizontal  0.018  --       0.54     rails   cell rails
M5     vertical    0.120  0.072    5.4      2.7     to the rails, and to the macros'
                                                    M4 supply rails
M6     horizontal  0.288  0.096    10.8     5.4     every 40 rows, to leave M6 to the
                                                    write data
M7     vertical    0.288  0.320    5.4      4.0     joins M6 to M8
M8     horizontal  1.600  1.600    10.8     4.0     power only
M9     vertical    1.600  1.600    10.8     4.0     power only, the block's supply
                                                    pins
=====  ==========  =====  =======  =======  ======  ==================================

The tag and metadata macros, at most one core pair wide, get M5 straps of
their own at a 1.8 um pitch, tied to the core's M6. Vias between M6 and M7
and between M7 and M8 use a cut pitch of 0.080 um and between M8 and M9 of
0.114 um, because pdngen's default arrays break the DRC deck's via spacing
(V6 and V7: 45 nm) and the GDS check (V8).

Drop estimate
-------------

A static analysis of the placed design (``analyze_power_grid``, sources on
the M9 straps, typical corner, an input activity of 0.2, and the
specification's macro power of 2.5 mW per data macro and 1 mW per other
macro) gave 90.5 mW and a worst drop of 1.16% on VDD and on VSS, against the
specification's limit of 2.5%. This is an estimate: the activity is not the
workload's, and the macros have typical-only models. With M7 at 10.8 um, M8
and M9 at 21.6 um and no straps of their own over the tag macros, the same
analysis gave 5.1%, at the tag macros.


===============
Runs and checks
===============

The floorplan stage and placement (``floorplan`` and ``place`` of
OpenROAD-flow-scripts, with the block's ``config.mk``) were run on the
synthesized netlist at ``STREAMS`` = 8 (52,166 cells and 20 macros at
synthesis). On the placed database:

- ``check_placement`` reported no violation; 9,025 tap cells stand in the rows.
- ``check_power_grid`` found every shape of VDD and VSS connected.
- Global routing, figures in section `Data buses and tracks`_.
- The static drop estimate of section `Drop estimate`_.

Detailed routing, DRC of the power grid's vias and sign-off's checks were not
run on this floorplan.


=====================
Placed-design checks
=====================

Checks and limits
-----------------

``make flow-checks`` holds the globally placed database and the flow's
settings to the floorplan and scan targets. It runs in ``make ci`` after
global placement, as one OpenROAD session
(``flow/iwb/reports/placed_checks.tcl``) that reads ``2_floorplan.odb``,
``3_3_place_gp.odb`` and the settings as the flow's makefile resolves them
(its ``print-`` targets). Each check prints PASS or FAIL with its figure,
and any FAIL fails the target. The checks are listed below.

==============  =========================================  ==============================
Check           Limit                                      Source
==============  =========================================  ==============================
Utilization     52% of the notched core at the floorplan,  Specification, starting
                within 0.5 points                          utilization
Keep-outs       No row, fixed cell or other macro within   Section `Placement rules`_,
                a macro's halo (``MACRO_ROWS_HALO_X`` and  section `Dimensions`_
                ``MACRO_ROWS_HALO_Y``, 2 um), a placement
                blockage over the notch
Pin edges       Every signal port on the edge and layer    Section `Pins`_
                of its interface
Port buffers    Each signal port's net ends at one         Section `Port buffers`_
                buffer, within 5 um of the pin, and is
                kept from the resizer
Scan chains     16 chains from ``scan_in[n]`` to           ``scan_stitch.tcl``,
                ``scan_out[n]``, 15 on ``core_clk`` and    specification, scan mode
                one on ``cfg_clk``, each domain's flops
                split evenly, no synchronizer flop
Routing layers  No layer setting, routing command or       Specification, layers
                floorplan routing range above M7, only
                supply straps on M8 and M9
Macro facing    Signal pins on the documented side, more   Section `Placement rules`_
                than two halos (4 um) clear in front
==============  =========================================  ==============================

The utilization is measured as in ``flow/iwb/reports/utilization.tcl``: cells
and macros, without taps, over the notched core. The specification gives
the target in whole percent, so every figure that rounds to 52% passes. The
band of 0.5 points is 306 um2 of the notched core.

The routing-layer check reads ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``,
``MIN_CLK_ROUTING_LAYER`` and the pin layers, and every line that sets a
routing layer or calls ``set_routing_layers`` in ``flow/``, in the
platform's ``config.mk`` and in the platform hooks that the settings name.
A setting referred to in such a line is replaced by its value. It also reads
the routing range that the floorplan stage stored in the database.

Global placement leaves cells over the macros and their halos, and
legalization onto the rows moves them out. On the globally placed database
the check therefore judges the rows, the fixed tap and end cap cells and the
macros, and counts the other cells without judging them. With
``FLOW_CHECKS_ODB`` set to a legalized database and ``FLOW_CHECKS_STAGE=detailed``,
every cell is judged.

Results
-------

The results on the floorplan and placed databases of the flow run of 863340d
are listed below. They come from ``make flow-checks`` and, for the last
column, the same target on ``3_place.odb`` with ``FLOW_CHECKS_STAGE=detailed``,
both at commit 3cfca1e (runs/flow_checks_863340d.txt and
runs/flow_checks_863340d_detailed.txt, written by the target).

==============  =======================================  ========================
Check           Global placement                         Detailed placement
==============  =======================================  ========================
Utilization     52.02%                                   52.02%
Keep-outs       0 rows and 0 fixed cells inside, 0       0 rows and 0 cells
                macro overlaps, notch blocked, 404       inside
                cells over a halo and 1 in the notch
                (not judged)
Pin edges       1,632 ports: 516 notch west, 85 notch    same
                south, 691 south, 196 west, 144 north
Scan chains     15 of 657 to 658 flops, one of 72,       same
                0 of 4 synchronizer flops on a chain
Routing layers  5 settings and 10 lines of 38 files at   same
                M7 or below, M8 and M9 carry VDD and
                VSS only
Macro facing    20 of 20, least clearance 7.000 um       same
==============  =======================================  ========================

The port buffer check came later. On the placement run of 7955ac5 it
passes at commit 7cb39eb with 1,584 buffers, the farthest 3.78 um from its
pin on the globally placed database and 4.38 um on the detailed placed one
(runs/views_ports/flow_checks_7cb39eb.txt and
flow_checks_7cb39eb_detailed.txt).

``make flow-checks-negative`` makes bad inputs in the build folder and
passes only when each check fails on its own: a target of 40%, a tap cell
0.5 um below a data macro, ``ing_valid`` moved to the south edge, chain 4
cut before position 300, the buffer of ``s_axil_rdata[0]`` moved 30 um from
its pin (added at commit 7cb39eb, runs/views_ports/),
``MAX_ROUTING_LAYER=M8``, and the east macro of
data column 0 mirrored. Each failed as it must
(runs/flow_checks_863340d_negative.txt, same commit).

The checks do not judge the cells of the globally placed database against
the halos, the pin spans within an edge, or the order of flops within a
chain. The scan flush simulates the chains, and sign-off judges the legal
placement and the routed layers.
