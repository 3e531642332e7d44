##############################################################
IOMMU Inbound Write Ordering Buffer (iwb) Interface
##############################################################

.. sectnum::
   :depth: 2

This document defines what is seen at the ports and registers of the iwb
block. It gives every port, every register and the outcome wherever two
requests can meet on one address or resource. The internal design is
described in the document *IOMMU Inbound Write Ordering Buffer (iwb)
Specification*.

The top module is ``iwb`` with one parameter, ``STREAMS`` (default 8, legal
8 to 20), the number of stream table entries.


===========
Conventions
===========

Clocks and cycles
-----------------

Every port except the clock, reset and test ports belongs to one clock, given
in its table. A transfer takes place at a rising edge of that clock at which
both valid and ready are high. A cycle is the period that follows a rising
edge.

Handshakes
----------

Every link uses valid and ready in the manner of AXI4. These rules hold on
every link, in both directions.

* A valid, once high, stays high with its payload unchanged until the
  transfer.
* A source never waits for ready before it raises valid.
* A ready may be high before valid and may fall without a transfer.
* No combinational path runs from an input valid to an output ready of the
  block.

The block's ready outputs are driven from flops. ``ing_ready`` is driven
straight from a flop with no logic after it. The payload outputs of a link
are not defined while its valid output is low.

Resets at the ports
-------------------

The ready and valid outputs of a link go low in the cycle that the domain's
port reset reaches them and stay low until the logic behind them is out of
reset. No port accepts a transfer while the logic behind it is in reset.
Each reset's effect on each link is given in section `Resets`_.


=============================
Clock, reset and test ports
=============================

The clock, reset and test ports are listed below.

=============  ===  =====  ========================================================
Port           Dir  Width  Function
=============  ===  =====  ========================================================
core_clk       in   1      Core clock, 850 MHz.
cfg_clk        in   1      Control clock, 425 MHz. Its rising edges coincide with
                           every second rising edge of core_clk, within 20 ps at
                           the pins.
core_rst_n     in   1      Core domain reset, active low. Asserted asynchronously,
                           at least 8 core_clk cycles long.
cfg_rst_n      in   1      Control domain reset, active low. Asserted
                           asynchronously, at least 8 cfg_clk cycles long.
scan_en        in   1      Scan shift enable.
test_mode      in   1      Test mode. Opens every clock gate and takes the resets
                           straight from the pins.
scan_in        in   16     Scan chain inputs, one per chain.
scan_out       out  16     Scan chain outputs, one per chain.
=============  ===  =====  ========================================================

In functional operation ``scan_en`` and ``test_mode`` are low. With
``test_mode`` high every clock gate is open, and the translations that the
block holds take their frame number and size from ``iommu_trsp_pfn`` and
``iommu_trsp_size`` in every cycle, whether ``iommu_trsp_valid`` is high or
low. Their pages and domains change too, as the specification gives in its
section on test mode. No write may be presented while ``test_mode`` is high.
A core reset or a global invalidation must follow test mode before traffic
resumes, because a later write can otherwise hit one of these translations. In the RTL
``scan_in`` is unread and ``scan_out`` is driven low. The flow connects the
chains after floorplanning, so that in the netlist each ``scan_out`` carries
the last flop of its chain and changes with functional data; its value in
functional operation is not specified. Chains 0 to 14 hold core_clk flops and chain 15
holds the cfg_clk flops, and each chain inverts the data from flop to
flop.

``cfg_clk`` is divided from ``core_clk`` outside the block. At the pins,
each rising edge of ``cfg_clk`` must lie within 20 ps of the rising edge of
``core_clk`` that it coincides with, early or late, at every corner. The
block times its paths between the two clocks with this skew added to their
setup and hold uncertainty. The limit is the on-chip variation of two
unshared branches of up to 200 ps each at a 5% derate, so the divider is
placed next to the clock pins and the two branches are balanced at the
nominal corner.


============
Ingress link
============

Ports
-----

The ingress link carries posted writes from the transaction layer. All its
ports are in the core_clk domain.

=============  ===  =====  ========================================================
Port           Dir  Width  Function
=============  ===  =====  ========================================================
ing_valid      in   1      Beat valid.
ing_ready      out  1      Beat accepted when valid and ready are high. Driven
                           straight from a flop.
ing_sop        in   1      First beat of a write. The header is valid on this beat.
ing_eop        in   1      Last beat of a write. Not used by the block.
ing_data       in   512    Beat data, byte *b* on lane *b*.
ing_dw_addr    in   55     IOVA DW address of the write's first DW (IOVA[56:2]).
ing_dw_len     in   6      Length in DW minus one (0 to 63, for 1 to 64 DW).
ing_first_be   in   4      First DW byte enables. Bit *k* enables byte *k* of
                           the first DW.
ing_last_be    in   4      Last DW byte enables. Bit *k* enables byte *k* of the
                           last DW.
ing_domain     in   16     Domain ID.
=============  ===  =====  ========================================================

Framing
-------

The header gives the write in the terms of a PCIe memory write request: the
DW address, the length in DW and the byte enables of the first and the last
DW. The IOVA of the first DW is 4 x ``ing_dw_addr``.

A write is framed by its header. The block takes a beat with ``ing_sop``
high as the first beat of a new write and reads the header on it. The write
has ((ing_dw_addr[3:0] + ing_dw_len) >> 4) + 1 beats, 1 to 5, counted from the
DW address and the DW length. The byte enables do not change the framing.
``ing_sop`` must be high exactly on the first beat of each write.
``ing_eop`` is not checked. A write must not cross a 4 KiB boundary, so
ing_dw_addr[9:0] + ing_dw_len must not exceed 1,023. A write that breaks
either rule has no defined outcome.

Byte lanes are address aligned, as on AXI4. Beat *i* of a write carries the
bytes at IOVA (4 x ing_dw_addr & ~63) + 64 *i* to (4 x ing_dw_addr & ~63) +
64 *i* + 63, each on the lane given by its address bits [5:0]. Lanes outside
the write's DWs, and the bytes that the enables leave out, are passed on W
with their strobes low, and their value there is not defined.

Byte enables
------------

The byte enables follow the PCIe rules for a memory write. The legal headers
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Write
     - ``ing_first_be``
     - ``ing_last_be``
   * - One DW (``ing_dw_len`` = 0)
     - Any value. 0000 is a zero-length write.
     - 0000
   * - Two DW with ``ing_dw_addr[0]`` = 0 (aligned to 8 B)
     - Any value but 0000
     - Any value but 0000
   * - Two DW with ``ing_dw_addr[0]`` = 1, and three to 64 DW
     - 1111, 1110, 1100 or 1000
     - 0001, 0011, 0111 or 1111

So a one-DW write and a two-DW write aligned to 8 B may have non-contiguous
enables, and every other write enables a contiguous range of bytes.

The W strobes follow from the header alone. The bytes of the first DW take
``ing_first_be``. The bytes of the last DW of a write of two or more DW take
``ing_last_be``. Every DW between them has all four strobes set.

A zero-length write, one DW with ``ing_first_be`` 0000, is handled as any
other write. It takes a slot and a sequence number, and it is issued in its
turn as one AW with ``m_axi_awlen`` 0 and the address of its DW, and one W
beat with every strobe low, which AXI4 allows. It drains at its B response, it counts in ``CNT_WRITES``
and ``CNT_BEATS``, and an invalidation that matches its page completes only
after its B. A zero-length write whose translation faults is dropped and
logged as any other.

The block does not check the byte enables. A header that breaks the rules
above is issued as any other write, with the strobes that the same rule
gives: ``ing_first_be`` on the first DW, ``ing_last_be`` on the last DW of a
write of two or more DW, including 0000 and non-contiguous values, and all
strobes set on the DWs between. On a one-DW write ``ing_last_be`` is not used.
No error is counted or logged for such a header.

The source may pause between the beats of a write by holding ``ing_valid``
low. The header inputs are read on the first beat only.

Ready
-----

``ing_ready`` is high only when ``CTRL.enable`` is 1, the core logic is out of
reset, and the block has room for every beat and header that may still
arrive while the registered ready is seen high. It may fall between any two
beats, also within a write. When ``CTRL.enable`` is cleared in the middle of
a write, the rest of that write waits until ``CTRL.enable`` is set again.


================
Translation link
================

Ports
-----

The block sends translation requests to the IOMMU and takes responses in any
order. All ports are in the core_clk domain.

====================  ===  =====  ====================================================
Port                  Dir  Width  Function
====================  ===  =====  ====================================================
iommu_treq_valid      out  1      Request valid.
iommu_treq_ready      in   1      Request accepted.
iommu_treq_tag        out  5      Tag, unique among outstanding requests.
iommu_treq_domain     out  16     Domain ID.
iommu_treq_page       out  45     IOVA 4 KiB page number (IOVA[56:12]).
iommu_treq_prefetch   out  1      1 for a prefetch, 0 for a demand request.
iommu_trsp_valid      in   1      Response valid.
iommu_trsp_ready      out  1      Response accepted.
iommu_trsp_tag        in   5      Tag of the request answered.
iommu_trsp_pfn        in   40     4 KiB frame number of the page base (PA[51:12]).
                                  Bits below the page size are zero.
iommu_trsp_size       in   2      0 for 4 KiB, 1 for 2 MiB, 2 for 1 GiB, 3 reserved.
iommu_trsp_fault      in   1      Translation fault.
====================  ===  =====  ====================================================

Rules
-----

A request is outstanding from its transfer on ``iommu_treq`` until the
transfer of its response. A tag is not used again while its request is
outstanding. The block presents at most one request every two cycles, because
``iommu_treq_valid`` is low for at least one cycle after each transfer. Demand
requests are presented ahead of waiting prefetches, except at most one
prefetch picked while a request was presented, which goes first.

The IOMMU must answer every request exactly once, in any order, and without
waiting for the completion of an invalidation. A response on
a tag that is not outstanding is ignored. ``iommu_trsp_ready`` is high from
one cycle after the core logic leaves reset until the next core reset, so the
block takes every response in the cycle it is presented. A response is used
by lookups from the second cycle after its transfer.

With the link idle and the lookup not delayed, the demand request of a write
that misses is first seen high on ``iommu_treq_valid`` at the sixth edge
after the edge that accepts the write's first beat.

A response with ``iommu_trsp_fault`` high, or with size 3, is a fault. Its
frame number and size are ignored. A fault on a request with no waiting
write is not logged. A fault on a prefetch with waiting writes causes a
demand request for the same page. A fault on a demand request drops every
write that waits on it (section `Errors`_).

The block may send a request again for a page after an invalidation, and may
send a request for a page that faulted before, because no fault is kept.

Counting
--------

``CNT_MISSES`` counts lookups that sent a demand request. A demand request
sent again after an invalidation or after a prefetch fault is not counted
again. ``CNT_PREFETCHES`` counts prefetch requests handed to the link,
including a prefetch sent again after an invalidation. When the block is idle
it equals the number of prefetch requests first presented on ``iommu_treq``
since the counters were last cleared.


=================
Invalidation link
=================

Ports
-----

The IOMMU sends invalidations and the block returns a completion for each.
All ports are in the core_clk domain.

====================  ===  =====  ====================================================
Port                  Dir  Width  Function
====================  ===  =====  ====================================================
iommu_inv_valid       in   1      Invalidation valid.
iommu_inv_ready       out  1      Invalidation accepted.
iommu_inv_itag        in   2      Tag returned with the completion.
iommu_inv_scope       in   2      0 global, 1 domain, 2 page range in a domain,
                                  3 reserved (handled as global).
iommu_inv_domain      in   16     Domain ID (scopes 1 and 2).
iommu_inv_page        in   45     IOVA page number (scope 2). The range is 2^am
                                  pages, aligned down.
iommu_inv_am          in   6      Address mask, 0 to 45. A value above 45 acts as 45.
iommu_invc_valid      out  1      Completion valid.
iommu_invc_ready      in   1      Completion accepted.
iommu_invc_itag       out  2      Tag of the completed invalidation.
====================  ===  =====  ====================================================

Outstanding invalidations
-------------------------

An invalidation is outstanding from its transfer on ``iommu_inv`` until the
transfer of its completion. At most four are outstanding, and
``iommu_inv_ready`` is low while four are. After a completion at that limit,
``iommu_inv_ready`` rises at the next edge. The block returns
``iommu_inv_itag`` unchanged on the completion and does not depend on the
tags being distinct. Completions of different invalidations may leave in any
order, and ``iommu_invc_valid`` is low for at least one cycle between two
completions.

The *n*-th invalidation accepted since the core reset has the number *n*
modulo 2^16, the first being 1. This number is the epoch that writes carry
in ``m_axi_awuser[33:18]`` (section `Writes and invalidations`_).

Matching
--------

An invalidation matches a write when the scope is global or reserved, when
the scope is domain and the domains are equal, or when the scope is page
range, the domains are equal and the write's page range overlaps
[page & ~(2^am - 1), page | (2^am - 1)]. The write's page range is its page
at the size of the translation that it used (4 KiB, 2 MiB or 1 GiB).


===================
AXI4 write master
===================

Ports
-----

The block issues writes on an AXI4 write port with one ID. All ports are in
the core_clk domain. There are no ID, AWLOCK, AWQOS or AWREGION ports.

====================  ===  =====  ====================================================
Port                  Dir  Width  Function
====================  ===  =====  ====================================================
m_axi_awvalid         out  1      Write address valid.
m_axi_awready         in   1      Write address accepted.
m_axi_awaddr          out  52     Physical address of the first byte, may be
                                  unaligned.
m_axi_awlen           out  8      Beats minus one, 0 to 4.
m_axi_awsize          out  3      Constant 6 (64 B).
m_axi_awburst         out  2      Constant 1 (INCR).
m_axi_awcache         out  4      ``AXI_ATTR.awcache``.
m_axi_awprot          out  3      ``AXI_ATTR.awprot``.
m_axi_awuser          out  34     {epoch[15:0], sequence[17:0]}.
m_axi_wvalid          out  1      Write data valid.
m_axi_wready          in   1      Write data accepted.
m_axi_wdata           out  512    Write data, byte *b* on lane *b*.
m_axi_wstrb           out  64     Byte strobes.
m_axi_wlast           out  1      Last beat of the burst.
m_axi_bvalid          in   1      Write response valid.
m_axi_bready          out  1      Write response accepted.
m_axi_bresp           in   2      OKAY or EXOKAY for success, SLVERR or DECERR for an
                                  error.
====================  ===  =====  ====================================================

Values
------

For a write with DW address *W*, IOVA *A* = 4 *W* of its first DW, DW length
*n* - 1, first and last byte enables *E0* and *E1*, and domain *D*,
translated to the frame *F* (the 4 KiB frame of *A*'s page), the AXI4 values
are as follows.

====================  ==================================================================
Signal                Value
====================  ==================================================================
m_axi_awaddr          {F, A[11:2], *b*}, the physical address of the first byte,
                      where *b* is the lowest set bit of *E0*, or 0 when *E0* is
                      0000. For a 2 MiB page F = {pfn[39:9], A[20:12]}, and for a
                      1 GiB page F = {pfn[39:18], A[29:12]}.
m_axi_awlen           ((W[3:0] + n - 1) >> 4), the same beat count as at ingress.
m_axi_wstrb           Lane *k* of beat *i* holds byte *k* & 3 of the write's DW
                      *d* = 16 *i* + (*k* >> 2) - W[3:0]. It is set when *d* = 0 and
                      that bit of *E0* is set, when 0 < *d* = *n* - 1 and that bit of
                      *E1* is set, or when 0 < *d* < *n* - 1. It is low for every
                      other *d*.
m_axi_wdata           Beat *i* of the write as it arrived, lane for lane.
m_axi_wlast           High on beat ``m_axi_awlen`` only.
m_axi_awuser[33:18]   Epoch, the number of invalidations accepted before the
                      write's lookup (section `Writes and invalidations`_).
m_axi_awuser[17:0]    Sequence number, the count of writes accepted since the core
                      reset, modulo 2^18. The first write has 0.
====================  ==================================================================

Order
-----

Writes are issued in arrival order, and their sequence numbers increase by
one from write to write, except where a write was dropped. W beats follow AW
order. The first W beat of a write is presented at the earliest at the edge
at which its AW is presented, so W never leads AW. The block does not wait
for ``m_axi_awready`` before it presents W, because AXI4 lets a slave wait
for ``m_axi_wvalid`` before it raises ``m_axi_awready``. The AW channel never
waits for the W channel. A slave that waits for AW before it takes W, or for
W before it takes AW, therefore cannot stall the block for good. Within a
burst ``m_axi_wvalid`` may be low for some cycles when the ingress source
paused between beats.

B responses return in order because there is one ID. The block drains each
write at its B response. SLVERR and DECERR are counted and logged, and the
write drains as usual. Up to 256 writes can be outstanding on AXI4, and at
least 254 while writes wait at ingress.

Hit latency
-----------

With an empty buffer, AXI4 ready and the write's translation held, the block
raises ``m_axi_awvalid`` and the first ``m_axi_wvalid`` within 8 core_clk
cycles, counted from the edge that accepts the first ingress beat to the edge
at which each is first seen high. The design sees ``m_axi_awvalid`` high at
the fifth edge and the first ``m_axi_wvalid`` at the seventh, or at the eighth
when the line four after the write's first line is written at the fifth edge
(a five-beat write, or a write followed at full rate), because a bank write
goes before the read.


==================
AXI4-Lite slave
==================

Ports
-----

The control registers are reached through a 32-bit AXI4-Lite slave. All ports
are in the cfg_clk domain.

====================  ===  =====  ====================================================
Port                  Dir  Width  Function
====================  ===  =====  ====================================================
s_axil_awvalid        in   1      Write address valid.
s_axil_awready        out  1      Write address accepted.
s_axil_awaddr         in   12     Byte address. Bits [1:0] are ignored.
s_axil_wvalid         in   1      Write data valid.
s_axil_wready         out  1      Write data accepted.
s_axil_wdata          in   32     Write data.
s_axil_wstrb          in   4      Byte enables.
s_axil_bvalid         out  1      Write response valid.
s_axil_bready         in   1      Write response accepted.
s_axil_bresp          out  2      OKAY, or SLVERR for an unmapped address.
s_axil_arvalid        in   1      Read address valid.
s_axil_arready        out  1      Read address accepted.
s_axil_araddr         in   12     Byte address. Bits [1:0] are ignored.
s_axil_rvalid         out  1      Read data valid.
s_axil_rready         in   1      Read data accepted.
s_axil_rdata          out  32     Read data.
s_axil_rresp          out  2      OKAY, or SLVERR for an unmapped address.
====================  ===  =====  ====================================================

Rules
-----

The address selects a 32-bit word by bits [11:2]. An unmapped address answers
SLVERR, and a read of it returns 0. A write to a read-only register answers
OKAY and changes nothing. Byte enables apply to the bytes of RW registers.
Every writable bit is in byte 0, so only ``s_axil_wstrb[0]`` and
``s_axil_wdata[6:0]`` have an effect. Reads and writes may be accepted in any
order relative to each other, and each channel keeps its own order. The
slave takes one write and one read at a time. Its write ready outputs stay
low while a write response is pending, so it takes a new address or data
beat for a write only after the response of the previous write has been
accepted, and a new read address only after the previous read data has been
accepted. Address and data of a write may arrive in either order or
together. A write is performed at the cfg_clk edge that accepts the later of
the two, or both. It takes effect in the core domain within 3 core_clk
cycles of that edge.


=========
Registers
=========

Map
---

The registers are listed below. Reserved bits read 0 and are not written.
The reset domain of ``CTRL`` and ``AXI_ATTR`` is cfg_clk. Every other register
is in the core_clk domain and resets with ``core_rst_n``.

=======  ================  ======  ===========  ===========================================
Offset   Name              Access  Reset        Content
=======  ================  ======  ===========  ===========================================
0x000    CTRL              RW      0x0000_0003  Enable and prefetch enable
0x004    AXI_ATTR          RW      0x0000_0003  AWCACHE and AWPROT of every write
0x008    STATUS            RO      0x0000_0000  Occupied slots, outstanding invalidations
0x00C    LAST_SEQ          RO      0x0003_FFFF  Sequence number of the last drained write
0x010    CNT_WRITES        RO      0x0000_0000  Writes accepted at ingress
0x014    CNT_BEATS         RO      0x0000_0000  Beats accepted at ingress
0x018    CNT_HITS          RO      0x0000_0000  Lookups that hit a VALID record
0x01C    CNT_MISSES        RO      0x0000_0000  Lookups that sent a demand request
0x020    CNT_PREFETCHES    RO      0x0000_0000  Prefetch requests sent
0x024    CNT_FAULTS        RO      0x0000_0000  Writes dropped for a translation fault
0x028    CNT_INVALS        RO      0x0000_0000  Invalidations accepted
0x02C    CNT_BERRORS       RO      0x0000_0000  B responses with SLVERR or DECERR
0x030    ERR_STATUS        RW1C    0x0000_0000  Error log status
0x034    ERR_SEQ           RO      0x0000_0000  Sequence number of the logged error
0x038    ERR_PAGE_LO       RO      0x0000_0000  Page of the logged error, low part
0x03C    ERR_PAGE_HI       RO      0x0000_0000  Page of the logged error, high part
0x040    ERR_DOMAIN        RO      0x0000_0000  Domain of the logged error
0x044    CNT_CLEAR         WO      none         Clears the eight counters
=======  ================  ======  ===========  ===========================================

Addresses 0x048 to 0xFFC are unmapped. A write to a read-only register
changes nothing and answers OKAY.

CTRL
----

``CTRL`` holds the two enables. It is in the cfg_clk domain.

=====  ===============  ======  =================================================
Bits   Field            Reset   Function
=====  ===============  ======  =================================================
0      enable           1       1 lets ingress accept beats. 0 holds
                                ``ing_ready`` low. Writes already accepted are
                                issued and drained as usual.
1      prefetch_enable  1       1 lets a hit send a prefetch. 0 stops new
                                prefetches. Prefetches already sent complete as
                                usual.
31:2   reserved         0
=====  ===============  ======  =================================================

AXI_ATTR
--------

``AXI_ATTR`` gives the AXI4 attributes of every write. It is in the cfg_clk
domain. An AW first seen high on ``m_axi_awvalid`` at or before the edge
after the one that performs a write of ``AXI_ATTR`` carries the old value.
Every later AW carries the new value.

=====  ===============  ======  =================================================
Bits   Field            Reset   Function
=====  ===============  ======  =================================================
3:0    awcache          0x3     ``m_axi_awcache``
6:4    awprot           0x0     ``m_axi_awprot``
31:7   reserved         0
=====  ===============  ======  =================================================

STATUS
------

``STATUS`` shows the occupancy of the block.

=====  ===============  ======  =================================================
Bits   Field            Reset   Function
=====  ===============  ======  =================================================
8:0    occupied         0       Slots allocated and not yet drained, 0 to 256.
12:9   invalidations    0       Outstanding invalidations, 0 to 4, counted from
                                the cycle after the transfer on ``iommu_inv``
                                to the transfer of the completion.
31:13  reserved         0
=====  ===============  ======  =================================================

LAST_SEQ
--------

``LAST_SEQ[17:0]`` is the sequence number of the last drained write, dropped
writes included. It reads 0x3FFFF after a core reset, before the first drain.
Bits [31:18] read 0.

Counters
--------

The eight counters at 0x010 to 0x02C are 32 bits wide and wrap. They count
the events below, once per event. They are read-only. A write to a counter
address changes nothing and answers OKAY. Only a write to ``CNT_CLEAR``
clears them.

================  ============================================================
Counter           Event
================  ============================================================
CNT_WRITES        A write accepted at ingress.
CNT_BEATS         A beat accepted at ingress.
CNT_HITS          A lookup that hit a VALID record.
CNT_MISSES        A lookup that sent a demand request.
CNT_PREFETCHES    A prefetch request handed to the translation link.
CNT_FAULTS        A write dropped for a translation fault.
CNT_INVALS        An invalidation accepted.
CNT_BERRORS       A B response with SLVERR or DECERR.
================  ============================================================

A lookup that waits on a PENDING record counts as neither hit nor miss. A
lookup refused for want of a free entry is repeated and counted once, when it
is taken. When the block is idle, every counter is exact. While traffic runs,
a read returns the count held at the edge that accepts its address. It
includes every event at least three core_clk cycles before that edge (for a
beat, a write or an invalidation, its acceptance edge), and a bus error once
its write has drained.

ERR_STATUS
----------

``ERR_STATUS`` holds the state of the error log. The first error is kept
until it is cleared, and a later error only sets ``overflow``.

=====  ===============  ======  =================================================
Bits   Field            Reset   Function
=====  ===============  ======  =================================================
0      valid            0       An error is logged. Writing 1 clears ``valid``
                                and ``overflow``.
1      overflow         0       Another error occurred while ``valid`` was 1.
3:2    cause            0       1 for a translation fault, 2 for a bus error.
31:4   reserved         0
=====  ===============  ======  =================================================

The clear acts only when byte enable 0 is set. Writing 0 to bit 0 changes
nothing, and so does writing bit 1 alone.

A translation fault is captured when the dropped write leaves the issue
stage, in arrival order. A bus error is captured when its B response is
consumed at drain. When a translation fault and a bus error are captured in
the same cycle, the bus error is logged, because it belongs to the older
write, and ``overflow`` is set. A clear in the same cycle as a new error
leaves the new error logged.

Error fields
------------

The error fields describe the logged error while ``ERR_STATUS.valid`` is 1,
and keep their values after it is cleared until the next error.

=============  =======  ===================================  ==========================
Register       Bits     Translation fault (cause 1)          Bus error (cause 2)
=============  =======  ===================================  ==========================
ERR_SEQ        17:0     sequence number of the dropped       sequence number of the
                        write                                write
ERR_PAGE_LO    31:0     IOVA page [31:0]                     0
ERR_PAGE_HI    12:0     IOVA page [44:32]                    0
ERR_DOMAIN     15:0     domain                               0
=============  =======  ===================================  ==========================

Unused high bits of these registers read 0. A bus error is identified by its
sequence number alone. The block keeps no page or address of a write once its
AW has left, since up to 256 writes can be outstanding.

CNT_CLEAR
---------

A write of any value to ``CNT_CLEAR`` clears all eight counters, whatever its
byte enables. A read returns 0 with OKAY.


======
Errors
======

A translation fault on a demand request drops every write that waits on it.
A dropped write sends no AW and no W. It is counted in ``CNT_FAULTS``, logged
with cause 1 and drained once every older write has drained. A bus error is a
B response with SLVERR or DECERR. It is counted in ``CNT_BERRORS`` and logged
with cause 2, and the write drains as usual.

A faulted prefetch is not logged and counts nowhere but in
``CNT_PREFETCHES``. No fault is kept, so a write to a page that faulted
earlier sends a new demand request.


===========================
Requests that meet
===========================

This section gives the outcome wherever two requests can meet on one address
or resource, or states that their order is free.

Two writes to one address
-------------------------

Two writes to one IOVA, or to two IOVAs that translate to one physical
address, are issued in arrival order. The later one has the higher sequence
number. With one AXI ID the fabric completes them in that order, so the later
write's data is the one that stays. Their B responses return in the same
order.

Writes and invalidations
------------------------

Each write belongs to one side of each invalidation. A write is older than
invalidation *n* when its epoch (``m_axi_awuser[33:18]``) is below *n*, and
newer otherwise, compared modulo 2^16. The write's epoch is the number of
invalidations transferred on ``iommu_inv`` at an edge before the edge that
starts the write's lookup cycle. The lookup cycle starts at the edge after
the one that accepts the write's first beat, and later when the lookup is
refused or waits for room. An invalidation transferred at or before the
edge that accepts the first beat of a write whose lookup is not delayed is
therefore counted in that write's epoch, and the write is newer.

The outcomes are as follows.

* An older write that matches invalidation *n* has its B transfer before the
  transfer of *n*'s completion. An older matching write that was dropped has
  drained before it.
* A newer write never uses a translation that the IOMMU gave in answer to a
  request whose transfer on ``iommu_treq`` was at or before the transfer of
  *n* on ``iommu_inv``, when that request's page matches *n*.
* The completion may also wait for writes that do not match, for example a
  write whose translation was pending at allocation, which is compared at
  1 GiB. It never waits for a write whose first beat arrives after the
  completion.
* Every invalidation completes once the older writes that it waits for have
  drained, also when their record was killed after its response.

Translation responses and invalidations
---------------------------------------

A response is registered at the port and reaches the stream table one cycle
later. The outcome depends on the response's transfer relative to the
invalidation's transfer in cycle *H*.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Response transfer
     - Outcome
   * - before *H*
     - The record is VALID when the invalidation kills it. Older writes that wait on it keep its frame.
   * - in *H* or later, for a matching request transferred before the kill reached its record
     - Dropped. The tag is freed, and the record sends its request again.
   * - in *H* or later, for a request sent again after the kill
     - Used as a normal response.

A request matches when the invalidation's scope is global or reserved, when
the scope is domain and the domains are equal, or when the scope is page
range, the domains are equal and the request's page, taken at 1 GiB,
overlaps the range. The page size of the answer is not known while the
request is outstanding, so the 1 GiB comparison keeps an old large
translation from overtaking an invalidation of another page inside it. The
document *Model checking of the protocols*, section 7.1, gives the case. A
request that does not match is not affected. Seen from the IOMMU, a matching
request may be sent twice, and the first answer is not used.

Overlapping invalidations
-------------------------

Invalidations are accepted one a cycle at most, up to four outstanding. Each
has its own number and its own set of older writes. Two invalidations of the
same pages are both completed after the older matching writes of each. Their
scans run in acceptance order, but completions may leave in any order. A
fifth invalidation waits with ``iommu_inv_ready`` low.

Translation faults and later writes
-----------------------------------

A fault on a demand request drops every write that waits on that request. A
write waits on it when its lookup finds the request outstanding, which
includes a lookup in the first cycle after the fault's transfer on
``iommu_trsp``. A write whose lookup is in the second cycle after that
transfer or later is not affected by the fault. It sends a new demand
request, or waits on one sent after the fault, and is issued when that
request is answered with a translation. The driver may therefore map a page
after a fault without an invalidation. Such a write's lookup is refused, and
repeated, while every stream entry has waiting writes, including the entry
of the faulted writes until they have been dropped.

Replaced stream entries and late responses
------------------------------------------

A miss may replace an entry whose record has a request outstanding. Its tag
is then stale, and the late response is dropped when it returns. The tag is
free only after that response. No write ever takes the frame of a stale
response, whatever the domain or page of the entry's new contents.

Register access and events
--------------------------

The outcomes of register accesses that meet events in the core domain are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - ``CNT_CLEAR`` takes effect in the same core cycle as a counter event
     - The counter reads 1 afterwards. The event is counted after the clear.
   * - Counter events between the accepting edge of a ``CNT_CLEAR`` write and its effect
     - The order is free. Each such event may or may not be counted.
   * - ``ERR_STATUS`` clear in the same core cycle as a new error
     - The new error is logged with ``valid`` 1 and ``overflow`` 0, or ``overflow`` 1 when a fault and a bus error are captured together.
   * - A read and a write of one register accepted near each other
     - The order is free. The read returns the value before or after the write.
   * - ``CTRL.enable`` cleared while a write is arriving
     - The write's remaining beats wait until ``CTRL.enable`` is set again.
   * - ``AXI_ATTR`` written while writes are issued
     - An AW first seen high on ``m_axi_awvalid`` at or before the edge after the one that performs the write carries the old value. Every later AW carries the new value.
   * - ``CTRL.prefetch_enable`` cleared while a prefetch is outstanding
     - The prefetch completes as usual. No new prefetch is sent.


======
Resets
======

Each link resets with the reset of its clock's domain, and its partner end
takes the same reset. ``core_rst_n`` is the reset of the ingress, IOMMU and
AXI4 link ends, and the IOMMU's endpoint for this port and the AXI4 fabric
port take it too. ``cfg_rst_n`` is the reset of the AXI4-Lite link, and its
master takes it too.

Each link against each reset
----------------------------

The table below gives the outcome for each link when one reset is asserted
alone. When both are asserted, each link behaves as under its own reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Link
     - ``core_rst_n`` alone
     - ``cfg_rst_n`` alone
   * - ingress
     - ``ing_ready`` low from the second edge after assertion. Writes in the block are lost. The source resets too.
     - Unaffected. ``CTRL`` returns to 0x3, so ingress is enabled even if software had disabled it.
   * - ``iommu_treq``
     - ``iommu_treq_valid`` low from the second edge. Outstanding requests are forgotten, and every tag is free after the reset.
     - Unaffected. ``CTRL`` returns to 0x3, so prefetch is enabled.
   * - ``iommu_trsp``
     - ``iommu_trsp_ready`` low from the second edge. The IOMMU endpoint resets too and answers no request from before the reset.
     - Unaffected.
   * - ``iommu_inv``, ``iommu_invc``
     - ``iommu_inv_ready`` and ``iommu_invc_valid`` low from the second edge. Outstanding invalidations are dropped without a completion. The epoch returns to 0.
     - Unaffected.
   * - ``m_axi`` AW, W, B
     - ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` low from the second edge. A W burst may be cut. The fabric port resets too.
     - Unaffected. AWs presented after the reset value reaches the core domain carry awcache 0x3 and awprot 0.
   * - ``s_axil``
     - Unaffected. Reads of core registers return their reset values. Writes to ``CTRL`` and ``AXI_ATTR`` take effect. Writes to ``CNT_CLEAR`` and ``ERR_STATUS`` have nothing left to clear.
     - All ready and valid outputs low from the second edge. A transfer in flight is abandoned, and the master resets too. ``CTRL`` and ``AXI_ATTR`` return to their reset values.

After a core reset the counters, the error log, ``STATUS`` and ``LAST_SEQ``
hold their reset values, and the sequence number and epoch start again from
0. After a cfg reset the core-domain registers keep their values.

Transfers between the clocks
----------------------------

A register write that acts in the core domain crosses as a pulse register
in the cfg_clk domain, detected by its rising edge in the core_clk domain.

* A cfg reset clears the pulse register without making a rising edge. A
  write accepted before the AXI4-Lite ready outputs fall takes effect, and
  none is accepted after.
* A core reset in the cycles of a pulse leaves the core registers at their
  reset values, which is the outcome of a clear as well.
* A read of a core register during a core reset returns a value that the
  register held within a few cycles of the read, which during the reset is
  its reset value.

First transfer after a reset
----------------------------

A transfer presented in the first cycle after a reset pin rises is held by
the source until the block's ready rises. It is then accepted exactly once
and handled as in normal operation. For a reset pin that rises between edge
*m* and edge *m* + 1, counted in the domain's own clock, ``iommu_inv_ready``
can rise at edge *m* + 4. ``iommu_trsp_ready``, ``m_axi_bready``,
``ing_ready`` (with ``CTRL.enable`` 1) and the ready outputs of the AXI4-Lite
slave can rise at edge *m* + 5. Each rises one edge later when the first
synchronizer stage takes the pin's edge late.


===========
Port timing
===========

Budgets
-------

The port budgets below are the specification's. Each gives the delay outside
the block, counted from the mean clock arrival at the block's registers, and
the time left inside the block in the same period. Minimum input and output
delays are 0 ps, because the neighbours abut.

=====================  ============  ===========  ===========  ================
Ports                  Clock         Outside      Period       Left inside
=====================  ============  ===========  ===========  ================
``ing_*``              core_clk      530 ps       1,176 ps     646 ps
``iommu_*``            core_clk      590 ps       1,176 ps     586 ps
``m_axi_*``            core_clk      640 ps       1,176 ps     536 ps
``s_axil_*``           cfg_clk       940 ps       2,352 ps     1,412 ps
scan ports, shift      100 MHz       4.0 ns       10 ns        6.0 ns
=====================  ============  ===========  ===========  ================

The budget of each interface applies to its inputs and its outputs alike. In
scan shift every timed port has 4.0 ns of the 10 ns shift period outside the
block.

Drivers and loads
-----------------

Every input port, the clocks included, is driven by a ``BUFx4_ASAP7_75t_R``
cell, and every output port drives 5 fF. This holds in every mode.

Pin edges
---------

The ports are placed on the edges below.

==========================================  =====================================
Ports                                       Edge
==========================================  =====================================
``ing_data``, ``ing_valid``, ``ing_ready``  west edge of the north-east notch
``ing_sop``, ``ing_eop``                    west edge of the north-east notch
``ing_dw_addr``, ``ing_dw_len``             south edge of the north-east notch
``ing_first_be``, ``ing_last_be``           south edge of the north-east notch
``ing_domain``                              south edge of the north-east notch
``iommu_*``                                 west edge
``m_axi_*``                                 south edge
``s_axil_*``                                north edge
clocks, resets, scan, ``test_mode``         north edge
==========================================  =====================================
