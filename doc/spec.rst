##############################################################
IOMMU Inbound Write Ordering Buffer (iwb) Specification
##############################################################

.. sectnum::
   :depth: 2

The iwb block sits in one PCIe Gen5 x16 root port, between the transaction
layer and the system fabric. It accepts posted writes that carry I/O virtual
addresses (IOVA), translates each write's page through the IOMMU, and issues
the writes on an AXI4 write port in the order in which they arrived. It also
keeps the order between those writes and the IOMMU's invalidations. An
invalidation completes only after every older write that may have used one
of the invalidated translations has been acknowledged on AXI4.

The block is built flat on ASAP7 at 850 MHz. It holds about 50,000 standard
cells and 20 SRAM macros. Ports and registers are defined in the document
*IOMMU Inbound Write Ordering Buffer (iwb) Interface*. This document describes
how the block works and how it is built.


========
Function
========

Key figures
-----------

The main figures of the block are listed below. Each size is derived in
section `Sizes and margins`_.

==========================================  ====================================
Item                                        Value
==========================================  ====================================
Core clock                                  850 MHz (1,176 ps)
Control clock                               425 MHz (2,352 ps), divided from the
                                            core clock
Throughput in and out                       one 64 B beat a cycle, 54.4 GB/s
Write size                                  1 to 64 DW (0 to 256 B enabled),
                                            1 to 5 beats
Transaction slots                           256
Data lines                                  1,024 lines of 64 B in 4 banks
Stream table                                ``STREAMS`` entries (8 to 20,
                                            default 8), 2 records each
Translation tags                            32
Outstanding invalidations                   4
Hit latency (specification's limit)         8 core cycles, acceptance to AW
Hit latency (design)                        5 cycles to AW, 7 or 8 to the
                                            first W
Outstanding AXI4 writes                     up to 256 (one ID, B in order)
Scan chains                                 16 (15 core_clk, 1 cfg_clk)
==========================================  ====================================

Units
-----

The block is divided into the units below. Each unit is one module in
``rtl/``. SRAMs, clock gates and reset synchronizers are used only through
their wrappers (``iwb_sram_*``, ``iwb_regfile_128x64``, ``iwb_clock_gate``,
``iwb_sync``).

=====================  =======================================================
Unit                   Function
=====================  =======================================================
``iwb_ingress``        Input register, header decode, beat count, line
                       allocation, data write to the banks, stream lookup
                       request, slot allocation request, ``ing_ready``
``iwb_stream_table``   Stream entries with a current and a next page record,
                       lookup, demand requests, prefetch, invalidation kill
``iwb_xlat_link``      Translation request and response registers at the
                       west edge, 32 tags with a stale bit each
``iwb_slots``          256-slot ring (head, issue pointer, tail), slot state,
                       metadata window, ports of the two metadata macros
``iwb_data_buf``       1,024-line ring over 4 banks of 4 data macros, bank
                       read multiplexer
``iwb_tags``           Page tags in two register-file macros (even and odd
                       slots)
``iwb_inval``          Invalidation queue, epoch, scan, mark matrix,
                       completion
``iwb_egress``         AW and W issue, strobes, W output queue, resolution of
                       waiting slots, drain, error capture
``iwb_csr``            AXI4-Lite slave and control registers (cfg_clk)
``iwb_counters``       Event counters and error log (core_clk)
``iwb_reset``          Reset synchronizers and the port and logic resets of
                       each domain
=====================  =======================================================

Data flow
---------

A write arrives on the ingress link as one to five 64 B beats. The header on
the first beat gives the write as a PCIe memory write request does: the DW
address, the length in DW, the byte enables of the first and the last DW,
and the domain. Ingress writes each
beat into the next line of the line ring and looks up the write's page in the
stream table. A write whose page is held by a VALID record takes its frame
number at allocation. A write whose page is being requested waits on the
PENDING record and takes its frame number when it reaches the issue pointer.
A miss takes a stream entry, sends a demand request and waits in the same way.

The slot ring keeps the writes in arrival order. Egress issues the write at
the issue pointer on AW and its lines on W. Each line is free again once
egress has read it, and the slot drains from the tail when its B response
returns. Invalidations kill matching records at once and mark every slot that
may hold an older write to the invalidated pages. The completion leaves when
all of those marks have cleared.


========
Hit path
========

The hit path is the path of a write whose translation is already held, with
an empty buffer and AXI4 ready. The specification's limit is 8 core_clk
cycles from the edge that accepts the first beat to the edge at which
``m_axi_awvalid`` is first seen high.

The table below gives the stage of each step. Edge 0 is the core_clk edge
that accepts the first beat, and cycle *n* is the period that follows edge
*n*.

=======  =====================  ============================================
Cycle    Unit                   Step
=======  =====================  ============================================
0        ingress                The input register holds the first beat and
                                the header. Beat 0 is written to line *L* at
                                edge 1. The header passes the empty header
                                queue into the lookup register at edge 1.
1        ingress, stream table  The lookup hits a VALID record, and the
                                write samples the current epoch. Results
                                are registered at edge 2.
2        slots, tags, inval     Allocation at the head, one cycle after the
                                lookup. The issue stage is empty, so the
                                metadata passes the window straight into
                                the issue register at edge 3. The tag is
                                written and the mark columns are set by the
                                epoch rule.
3        egress                 Egress pops the slot, and the pop starts the
                                read of line *L* in the same cycle. The AW
                                enters its output register and the read
                                enters the read request register at edge 4.
4        egress, data buffer    ``m_axi_awvalid`` is high. The bank takes
                                the read of line *L* at edge 5, and the
                                one-hot bank select is registered with it.
5        data buffer, egress    Macro read data passes the AND-OR bank
                                multiplexer and the strobe mask straight
                                into the W output register at edge 6.
6        egress                 The AW of the write is presented, so the
                                first ``m_axi_wvalid`` is high.
=======  =====================  ============================================

``m_axi_awvalid`` is first seen high at edge 5 and the first
``m_axi_wvalid`` at edge 7, or at edge 8 when the line four after line *L*,
which is in the same bank, is written at edge 5: a five-beat write, or a
write followed by others at full rate. The bank write goes first and the
read is taken one cycle later (section `Data buffer`_). The counts are 5
and 7 or 8 of the 8 allowed. The latency run of the top-level testbench
measures these two counts on nine writes of different offsets, lengths,
byte enables and page sizes, a zero-length write among them. The W path has
one spare stage, and the retried read uses it. The floorplan keeps the data
macros' read path within one cycle, so no other stage is needed.

The later beats of a write follow at one a cycle when ingress delivers them
at one a cycle. A beat that ingress has not yet written holds ``m_axi_wvalid``
low within the burst (section `Egress and drain`_).


=====================
Memories and storage
=====================

The block uses four kinds of macro. Their sizes are those of the ASAP7 kit's
views.

=======================  =====  ==================================  ==============
Macro                    Count  Use                                 Size (um)
=======================  =====  ==================================  ==============
``fakeram_256x128``      16     data, 4 banks of 4 slices           16.72 x 84.0
``fakeregfile_128x64``   2      page tags, even and odd slots       8.36 x 33.6
``fakeram7_256x34``      1      sequence lap, epoch, pending bit    8.93 x 42.0
``fakeram_256x64``       1      address, length and byte enables    16.72 x 42.0
=======================  =====  ==================================  ==============

The macros have typical-only Liberty views. Sign-off derates them by 10%,
and every timing figure that rests on them is an estimate. Their clock to
output delay is 218 ps, and setup and hold are 50 ps. Every macro has its
signal and supply pins on its left edge on M4. The project keeps its own
simulation models of the four macros in ``rtl/macro_models/``.

Each stored field has a reader whose result reaches an output port. The
tables below name that reader for every field.

Data buffer
-----------

Line *L* of the 1,024-line ring is held in bank *L* mod 4, row *L* >> 2.
Each bank is four ``fakeram_256x128`` macros, one for each 128-bit slice of
the line. The instance of bank *b*, slice *s* is ``u_bank<b>_<s>`` under
``u_data_buf``.

===========  =======  =========================  ==================================
Field        Bits     Writer                     Reader, output
===========  =======  =========================  ==================================
line slice   [127:0]  ingress, one beat a line   egress W read, ``m_axi_wdata``
                                                 bits 128 *s* + 127 to 128 *s*
===========  =======  =========================  ==================================

A beat is stored as it arrives, with byte *b* on lane *b*. No strobes are
stored. Egress derives them from the write's DW offset, DW length and byte
enables (section `AW and W fields`_). A bank does
one access a cycle, and a write has priority over a read in the same bank.
A read that meets a write in its bank is retried in the next cycle. This
moves the read off the write's bank, so at a steady rate the two collide
again only after the distance between the pointers changes.

The bank read multiplexer is an AND-OR of the four banks' outputs with a
one-hot select that is registered with the read. Its output is captured
directly by the W output register or a W skid entry, with no register of its
own.

A line is written once per write beat. It can be read from the cycle after
the edge that wrote it. It is free again once the bank has granted its read
for W, or once egress has skipped it for a dropped write. Lines are not held
until the write drains, because the W data is never sent twice.

Ingress keeps a count of free lines and a header queue of four entries
between the input register and the lookup register. ``ing_ready`` is a flop,
so one more beat can arrive after it is computed. It is therefore high only
while at least two lines beyond the beat in the input register are free and
at least two header entries are free.

Page tags
---------

Each slot has a 64-bit tag. The even slots are in ``u_tags/u_even`` and the
odd slots in ``u_tags/u_odd``, row = slot >> 1. Both macros are written at
allocation (one slot a cycle) and read by the scan, one row of each a cycle,
so the scan covers two slots a cycle.

===========  =======  ========================  ==================================
Field        Bits     Writer                    Reader, output
===========  =======  ========================  ==================================
page         [44:0]   allocation                scan match, ``iommu_invc``
domain       [60:45]  allocation                scan match, ``iommu_invc``
size         [62:61]  allocation                scan match (4 KiB, 2 MiB, 1 GiB,
                                                pending), ``iommu_invc``
reserved     [63]     allocation, written as 1  not read
===========  =======  ========================  ==================================

The scan reads bits [62:0] only. It needs no valid bit, because it reads only
the pairs from the tail to the last occupied slot, and a free slot in such a
pair carries no mark. A slot that waits on a PENDING record stores the size
code ``SIZE_PENDING``. The scan compares it at 1 GiB because its page size is
not yet known. This can only delay a completion.

Slot metadata
-------------

Each slot has a translated-address word of 64 bits and a sequence word of 34
bits. They are held in flops while the slot is in the metadata window and in
``u_slots/u_meta_addr`` and ``u_slots/u_meta_seq`` once it leaves the window
before issue (section `Slot ring and metadata window`_).

The 64-bit word is laid out as follows. Every bit is used.

==============  =======  ====================================================
Field           Bits     Reader, output
==============  =======  ====================================================
last BE         [3:0]    egress, ``m_axi_wstrb``
first BE        [7:4]    egress, ``m_axi_wstrb``, ``m_axi_awaddr[1:0]``
DW length       [13:8]   egress, ``m_axi_awlen``, ``m_axi_wstrb``,
                         ``m_axi_wlast``
DW offset       [23:14]  egress, ``m_axi_awaddr[11:2]``, ``m_axi_awlen``,
                         ``m_axi_wstrb``
xlat            [63:24]  egress, ``m_axi_awaddr[51:12]``
==============  =======  ====================================================

For a slot that waits on a PENDING record, xlat holds {record[5:0],
page[17:0]} in its low 24 bits. Egress resolves the frame through the record,
and the page bits complete it when the record turns out to hold a 2 MiB or
1 GiB page.

The 34-bit word is laid out as follows. Bits [33:27] are written as 0 and
are not read. Slots are allocated in ring order, one sequence number each,
so the low eight bits of a slot's sequence number equal its slot index, and
the word keeps only the high ten bits, the lap. Egress issues the sequence
number as {lap, slot}.

==============  =======  ====================================================
Field           Bits     Reader, output
==============  =======  ====================================================
lap             [9:0]    egress, ``m_axi_awuser[17:8]``, ``ERR_SEQ``
epoch           [25:10]  egress, ``m_axi_awuser[33:18]``
pending         [26]     egress, selects resolution through the record
==============  =======  ====================================================

Flop state
----------

The state below is held in flops. Every field has a reader that reaches a
port.

==========================  ==================  ====================================
State                       Size                Reader, output
==========================  ==================  ====================================
entry domain                STREAMS x 16        lookup, ``iommu_treq_domain``,
                                                ``ERR_DOMAIN``
record page                 2 x STREAMS x 45    lookup, ``iommu_treq_page``,
                                                ``ERR_PAGE_LO``, ``ERR_PAGE_HI``
record frame number, size   2 x STREAMS x 42    allocation and resolution,
                                                ``m_axi_awaddr``
record control              2 x STREAMS x 14    lookup, replacement, requests,
                                                ``iommu_treq_valid``
tag busy, stale, record     32 x 8              response delivery, tag choice,
                                                ``iommu_treq_tag``
invalidation parameters     4 x 87              kill, scan, ``iommu_invc_itag``
mark matrix                 4 x 256             completion, ``iommu_invc_valid``
metadata window             8 x 91              egress, ``m_axi_aw*``
W output register and skid  4 x 577             ``m_axi_wdata``, ``m_axi_wstrb``,
                                                ``m_axi_wlast``
dropped writes              256                 drain order, ``LAST_SEQ``
==========================  ==================  ====================================

Record control is the state, a send bit, a prefetch bit and the waiting
count. The waiting count refuses replacement while slots wait, which shows
at ``ing_ready`` through refused lookups. The record's own tag is kept in the
link's tag table rather than in the record.


=============================
Slot ring and metadata window
=============================

The slot ring has 256 slots and three pointers. The head is the next slot to
allocate, the issue pointer is the next slot to issue, and the tail is the
oldest slot not yet drained. Slots from the tail up to the issue pointer have
been issued and wait for their B response. Slots from the issue pointer up to
the head wait to be issued. A slot gets its sequence number at allocation.
The sequence number is the count of allocations since reset, modulo 2^18.

Both metadata macros are single-port. A 64 B write at full rate needs one
write at allocation and one read at issue in every cycle, which a single port
cannot give. The metadata of the youngest eight slots is therefore held in
flops, the metadata window. A slot that is issued while in the window is read
from the flops and never touches the macros. A slot that is not yet issued
when it is one of the four oldest slots of the window is written to both
macros in a cycle in which their port is free. Write-back takes the oldest
such slot first. Egress reads the macros only for slots that have left the
window, and its reads have priority over the write-back.

Room
----

Ingress decides each lookup from ``alloc_room`` one cycle before the lookup,
and the allocation follows the lookup by exactly one cycle. Up to three
allocations can therefore follow a cycle in which the flop is high: the two
lookups already decided and the one that it admits. ``alloc_room`` is high
when, after the allocation and drain of the current cycle, at most 253 slots
are occupied and the three window entries that the next three allocations
take each hold a slot that is issued or written back. Ingress otherwise
waits.

A write therefore waits for its slot and window entry before its lookup,
never between its lookup and its allocation, and its lines were taken when
its beats were accepted (section `Data buffer`_). An invalidation accepted
while a write waits for room is seen by that write's lookup, which samples
the new epoch and cannot hit a killed record. If a write could be looked up
and then wait for room, its allocation could come after the completion of an
invalidation accepted in the meantime, with no mark and the killed frame.

A check two allocations ahead is not enough. A third allocation would then
overwrite a window entry whose slot is not yet written back, and that slot
would later be read from the macros as a zero or stale entry.

Issue stage
-----------

The issue stage holds an issue register and one skid register in front of
egress. An allocation into an empty issue stage goes straight to the issue
register at the allocation edge. Other slots are read in order at the issue
pointer, from the window or from the macros. A slot read from the macros
reaches the issue stage at the second edge after its read starts, and the
read starts only while the issue register and the skid register can take
it. When issue moves from macro slots back to window slots, one cycle is
idle.

After an egress stall that pushed writes out of the window, egress reads the
macros at one write a cycle. For 64 B writes ingress then waits while the
window is full. For writes of two or more beats the macro port has free
cycles, so the write-back keeps up and ingress continues at full rate. The
window depth is derived in section `Sizes and margins`_.


===========
Translation
===========

Records and states
------------------

The stream table has ``STREAMS`` entries, and each entry has a current and a
next record. A record holds an IOVA page (4 KiB page number), a frame
number, a page size, a state, a send bit, a prefetch bit and the count of
slots that wait on it (0 to 256). The entry holds the domain of both its
records, and the link's tag table holds the record of each outstanding
request. The states are listed below.

===========  ==============================================================
State        Meaning
===========  ==============================================================
EMPTY        Free.
PENDING      A request for the page is outstanding or waits for a tag.
VALID        Holds the frame number and size of the page.
RETIRED      Killed by an invalidation while slots wait on it. Keeps its
             frame number for those slots and is never hit by a lookup.
FAULTED      Its demand request faulted while slots wait on it. Never hit.
===========  ==============================================================

The state changes are given below. A change that the table does not list
does not happen.

=============  ===========================================  ===============
From           Event                                        To
=============  ===========================================  ===============
EMPTY          miss takes the entry (current record), or    PENDING
               prefetch (next record)
PENDING        response without fault, size 0 to 2          VALID
PENDING        fault or size 3, no waiting slot and no      EMPTY
               lookup hit in that cycle
PENDING        fault or size 3 on a prefetch, slots wait    PENDING (sent
                                                            again as
                                                            demand)
PENDING        fault or size 3 on a demand, slots wait      FAULTED
PENDING        invalidation kill                            PENDING (sent
                                                            again), old
                                                            tag stale
VALID          invalidation kill, no waiting slot           EMPTY
VALID          invalidation kill, slots wait                RETIRED
any            miss takes the entry, current record         PENDING (new
                                                            page), old tag
                                                            stale
any            miss takes the entry, next record            EMPTY, tag
                                                            stale
any            current record, no waiting slot, the used    EMPTY or
               hit is on the next record (switch)           PENDING
                                                            (prefetch),
                                                            tag stale
RETIRED        waiting count reaches zero                   EMPTY
FAULTED        waiting count reaches zero                   EMPTY
=============  ===========================================  ===============

No negative result is kept. A later lookup of a faulted page misses and sends
a new demand request, so a page that the driver maps after a fault is used
as soon as it is requested again.

Lookup
------

Every write is looked up once, in cycle *L*, with its domain and 4 KiB page.
The lookup hits a VALID record when the domain is equal and the page is equal
at the record's size (4 KiB page[44:0], 2 MiB page[44:9], 1 GiB page[44:18]).
It hits a PENDING record when the domain and page[44:0] are equal, and the
write then waits on that record. RETIRED and FAULTED records never hit.

A hit returns the frame of the write's own 4 KiB page. For a large page the
low bits of the frame come from the IOVA ({pfn[39:9], page[8:0]} for 2 MiB,
{pfn[39:18], page[17:0]} for 1 GiB). The IOMMU answers with those bits at
zero, and the record keeps the frame number as answered.

Several records can hit one lookup. Between a mapping change and its
invalidation two records can hold different frames for one page, and a
prefetch in one entry and a demand in another can be PENDING for the same
page. The hits are therefore resolved, not merged. The lookup uses the VALID
hit of the lowest record, or, when no VALID record hits, the PENDING hit of
the lowest record.

The domain is held once for each entry and shared by its two records. On a
miss the stream table takes an entry in which neither record has a waiting
slot. The choice is round-robin: the first such entry above the last victim,
or else the lowest such entry. The entry takes the write's domain, its
current record becomes PENDING for the write's page with a demand request,
and its next record is emptied. Requests outstanding for either old record
become stale. The write waits on the new PENDING record. If no entry can be
taken, the lookup is refused (``lk_retry``) in the same cycle and ingress
repeats it.

The lookup's results are registered and used by allocation in *L* + 1. A
lookup in *L* + 1 sees every update made by the lookup in *L*. A record page
written by the lookup in *L* is still in the page write register in *L* + 1,
and that record is compared through the register's own comparator. The
lookup loop, from ``lk_page`` through the compares, the hit tree and the
next-page select into the page write register, is the critical path of the
stream table.

Stream following and prefetch
-----------------------------

Only the hit that the lookup uses moves its stream forward, and only in the
lookup cycle. The rules are as follows.

* A VALID hit on the current record, with the next record EMPTY, prefetches
  the page that follows.
* A hit on the next record makes it current when no slot waits on the old
  current record. The old current record is freed and becomes the next
  record, and its outstanding request becomes stale. When the hit is VALID,
  the freed record prefetches the page that follows the hit.
* While slots still wait on the old current record, the switch waits.
  Nothing is prefetched, and both records keep serving lookups.
* A hit on a PENDING record never prefetches, because its page size is not
  yet known. A PENDING hit on the next record still makes it current.

The page that follows is the hit's aligned base plus its size: page + 1 for
4 KiB, the next 2 MiB boundary for 2 MiB and the next 1 GiB boundary for
1 GiB. A lookup sends at most one prefetch. No prefetch is made while
``CTRL.prefetch_enable`` is 0.

Requests
--------

A record with a request to send is picked by a priority multiplexer into the
stream table's request register, demand requests first and then the lowest
record. A record whose page is still in the page write register waits one
cycle. The link loads a new request only while ``iommu_treq_valid`` is low,
so it presents at most one request every two cycles. With the link idle, a
demand request for a miss in cycle *L* is presented on ``iommu_treq_valid``
in cycle *L* + 4.

``CNT_PREFETCHES`` counts the prefetch requests that the link takes from the
stream table, including a prefetch sent again after a kill. ``CNT_MISSES``
counts lookups that took an entry.

Tags and stale responses
------------------------

Each outstanding request holds one of 32 tags, the lowest free one. A tag is
free again only when its response has returned, so a tag never names two
outstanding requests. The link's tag table holds, for each tag, a busy bit, a
sent bit, a stale bit and the record that sent the request. The busy bit is
set when the request is loaded into the port register; the sent bit is set
one edge after the request's transfer on ``iommu_treq``, so in the cycle
after a response's transfer it shows exactly the requests that transferred
before that edge. Both are cleared when the response is delivered.

A request becomes stale when its record is killed by an invalidation,
replaced by a miss, or freed by a switch. The stream table reports those
records one cycle later. In that cycle the link marks every busy tag of
them, and also the tag of a request that it loads in that cycle, because the
stream table picked that request before the kill. A request still in the
stream table's request register in that cycle is dropped. A killed PENDING
record has its send bit set again, so its request is sent again with a new
tag, which is not stale.

A response taken at the port in cycle *F* reaches its record in *F* + 1 and
is seen by lookups from *F* + 2. There is no register between the check of a
response and the write of its record. In *F* + 1 the link reads the tag's
stale bit and the stream table reads the record's state and send bit, and
the record is written at the end of that cycle. On a stale tag the response
is dropped and the tag is freed. A response delivered to a record in the
cycle of its kill, replacement or release by a switch is overridden by that
change. A response delivered in the cycle after, before its tag is marked,
finds the record waiting to send a new request or no longer PENDING, and is
ignored. A response on a tag whose sent bit is clear is ignored: its request
was not sent, or is still on the port, or transferred at the response's own
edge, or has had its response.

Kill
----

An invalidation kills every record that it matches in its acceptance cycle
(section `Acceptance cycle`_). Global and reserved scopes match every record,
and a domain scope matches both records of every entry of that domain. A
page-range scope compares a VALID record's page at the record's size and a
PENDING record's page at 1 GiB, as the scan compares slot tags (section
`Tag scan`_).

The 1 GiB rule for PENDING records was found by the protocol model, in the
document *Model checking of the protocols*, section 7.1. If a PENDING record
for page 0 is compared at 4 KiB, its demand request can be answered with a
2 MiB translation covering pages 0 and 1 while an invalidation of page 1
overtakes the response. The kill misses the record, the old response makes
it VALID, and a later write to page 0 takes the revoked translation without
a mark.

A killed VALID record is emptied, or retired when slots wait on it. A killed
PENDING record keeps its page and sends its request again.

Faults
------

A response with the fault bit, or with size code 3, is a fault. With no
waiting slot the record becomes EMPTY and nothing is logged. With slots
waiting on a prefetch, the request is sent again as a demand request. With
slots waiting on a demand request, the record becomes FAULTED. Each waiting
slot is then dropped at the issue pointer, counted in ``CNT_FAULTS``, logged
with cause 1 and drained in order.

The waiting slots hold only the record index, so the fault stays in the
record until the last of them has been resolved. A FAULTED record keeps its
page and domain for the error log, is never hit, and keeps its entry from
being replaced. A lookup in the cycle in which the fault reaches the record
still waits on it, and its write is dropped with the others. A lookup from
the next cycle on misses, so a write to a page that the driver has mapped in
the meantime takes another entry and a new request, or is refused while no
entry is free.

Resolution of waiting slots
---------------------------

A slot that waits on a record is resolved when it reaches the issue stage.
Egress sends the record index in cycle *R* (``res_valid``), and the stream
table answers with the record's state, frame number and size in *R* + 1.
Egress uses the answer in the cycle it arrives. While the record is PENDING,
egress asks again every second cycle. Each consumed answer decrements the
record's waiting count (``res_release``). The decrement is applied one cycle
late, which only keeps the record busy for one more cycle.


======================
Invalidation ordering
======================

An invalidation names a scope (global, domain, or a page range of 2^am pages
in a domain). Up to four are outstanding, each with its own mark column of
256 bits. A set mark means that the slot may hold a write that is older than
the invalidation and uses a translation that it removes.

Epoch rule
----------

The epoch is a 16-bit count of accepted invalidations. Each write samples it
in its lookup cycle and carries it to allocation, into ``m_axi_awuser`` and
into the sequence macro. An invalidation accepted in cycle *K* is numbered
with the epoch that follows *K*. At allocation the slot's mark is set in
every valid column whose number is newer than the write's sampled epoch. Its
marks in the other columns are already clear, because a drain clears every
mark of its slot.

A column is newer when the difference between the column's number and the
write's epoch, taken modulo 2^16 as a signed number, is positive. Because
allocation follows the lookup by exactly one cycle, only the column accepted
in the write's own lookup cycle can be newer in normal operation. A column
that stays outstanding while 2^15 later invalidations are accepted would
compare as newer than a much younger write and give it a mark that it does
not need. That write would then hold the old column until it drains, which is
safe and only delays the completion.

Acceptance cycle
----------------

The invalidation link registers each request at the port. Cycle *K* is the
cycle after the port handshake, in which ``iwb_inval`` presents the request
from that register. The table below shows what happens around *K*.

============  ==================================================================
Cycle         Step
============  ==================================================================
*K*           ``kill_*`` is asserted to the stream table. Lookups in *K* still
              see the records before the kill and the old epoch. Allocation
              and drain of cycle *K* take place as usual.
end of *K*    Matching records are killed. The epoch is incremented. The mark
              column is loaded with the occupied-slot vector after *K*'s
              allocation and drain.
*K* + 1       Lookups see the killed records and the new epoch. A write looked
              up in *K* is allocated now and has its mark set by the epoch rule.
              The link marks the outstanding requests of the killed records
              stale. The scan may start.
============  ==================================================================

A write looked up in *K* or earlier is older than the invalidation. Either it
was allocated by the end of *K* and is in the snapshot, or it is allocated in
*K* + 1 with the old epoch and the epoch rule sets its mark. A write looked
up in *K* + 1 or later is newer. It cannot hit a killed record, and a PENDING
record that it waits on takes its translation from a request sent after *K*.

Tag scan
--------

The scan reads the tags of two slots a cycle, one invalidation at a time in
acceptance order, and clears the mark of every slot that does not match. The
scan of an invalidation accepted in cycle *K* starts in *K* + 1 at the
earliest, and otherwise in the cycle after the previous scan's last compare,
so scans never overlap. Its range is the pairs from the tail to the pair of
the last occupied slot (head - 1) at its start. A full buffer takes 128 read
cycles.

Each pair passes three stages. The tag read is launched in cycle *t*, the
macros return the tags in *t* + 1 and they are registered at the end of that
cycle, and in *t* + 2 the compare result clears the marks. The first tag read
is launched one cycle after the scan starts, in *K* + 2 at the earliest.
Between two scans the pipeline drains for two cycles.

A column's marks are set only by the snapshot at the end of *K* and by writes
allocated up to *K* + 1, because a write looked up in *K* + 1 or later carries
the new epoch. A slot allocated at or after its pair's tag read therefore has
no mark in the scanned column. The tag macro returns the previous occupant's
tag for a slot that is written in the read cycle, and the compare may clear
the mark of such a slot on that stale tag, which does no harm. This relies on
the allocation following the lookup by exactly one cycle.

The protocol model found that a slot allocated in the read cycle must not lose
its mark to a stale tag (document *Model checking of the protocols*, section
7.2). With the first read in *K* + 2 at the earliest, such a slot carries no
mark, so the two statements agree. A write allocated in *K* + 1 may sit just
outside the scan's range. It then keeps its mark until it drains, which only
delays the completion.

The match rules are listed below. A slot's page is compared at its tag size,
and a slot with the pending code is compared at 1 GiB.

===========  ================================================================
Scope        A slot matches when
===========  ================================================================
0 global     always
1 domain     its domain is equal
2 range      its domain is equal and its page range overlaps
             [page & ~(2^am - 1), page | (2^am - 1)]
3 reserved   always (treated as global)
===========  ================================================================

An ``am`` above 45 acts as 45. The stream table's kill uses the same rules on
its records.

Mark update
-----------

The mark update is fixed at one cycle, so that no write slips past an
invalidation. In one cycle it merges the scan's clear (from registered tag
read data through the two tag compares), the allocation's set and the
drain's clear, and writes all four columns of the 256 slots. A drain and a
scan clear remove a mark, and an allocation's set is applied after them. A
column loaded in the cycle takes the snapshot as a whole. This is the longest
control path of the block and sits in region B beside the tag macros.

Completion
----------

The completion is sent on ``iommu_invc`` with the invalidation's ``itag`` once
the column's scan has ended and the column is all zero. A column is cleared
only by the scan and by drains, so a completion leaves after the B response
of every older matching write, and after the drain of every older matching
write that was dropped. Completions of different invalidations may leave in
any order, and two completions are separated by at least one idle cycle.

``iommu_inv_ready`` is low while four invalidations are outstanding. Its
count leaves out a completion in the same cycle, so after a completion at
four outstanding it rises one cycle later.

Retired records
---------------

A killed record with waiting slots is retired rather than cleared. Its
waiting slots are older than the invalidation and are held by their marks, so
the completion waits for them. The record keeps its frame number for those
slots and is freed when the last one has consumed it.


================
Egress and drain
================

Writes are issued in slot order, which is arrival order. Egress takes a
write from the issue stage when the one-entry AW skid register is empty and
its command queue of four writes has room. The AW enters the AW output
register, or the skid register while the output register waits for
``m_axi_awready``. ``m_axi_awcache`` and ``m_axi_awprot`` are sampled from
``AXI_ATTR`` when the AW output register loads.

The W beats of each write are read from the line ring in the same order.
When the command queue is empty, the pop starts the first line read in the
same cycle. A line is read only after the ingress write pointer has passed
it, so within a burst ``m_axi_wvalid`` is held low while the next line is not
yet written. A read that meets an ingress write in its bank is retried in the
next cycle (section `Data buffer`_).

W queue
-------

The W queue is an output register and three skid entries, with four credits.
A credit is taken when a line read is issued and returned when a beat leaves
on W. The output register takes the first beat of a write and keeps
``m_axi_wvalid`` low until that write's AW is presented on
``m_axi_awvalid``. It does not wait for the AW to be taken, because AXI4 lets
a slave wait for ``m_axi_wvalid`` before it raises ``m_axi_awready``. W
therefore never leads AW, and a slave that waits for W before it takes AW
does not deadlock the block. The AW channel never waits for W.

Waiting slots and drops
-----------------------

A slot that waits on a record is resolved when it reaches the issue stage
(section `Resolution of waiting slots`_). A VALID or RETIRED record gives the
frame number. A FAULTED record drops the write. A dropped write sends no AW
and no W. Its lines are skipped, one a cycle, and freed, and it is counted
and logged.

AW and W fields
---------------

The fields of AW and W are derived as follows.

==================  ==========================================================
Signal              Value
==================  ==========================================================
``m_axi_awaddr``    {frame[39:0], DW offset[9:0], lowest set bit of the first
                    BE}, the physical address of the first byte; a
                    zero-length write gives its DW's address
``m_axi_awlen``     ((DW offset[3:0] + DW length) >> 4), the beat count minus
                    one
``m_axi_awuser``    {epoch[15:0], sequence[17:0]}
``m_axi_wstrb``     per DW of the beat: the first BE on the write's first DW,
                    the last BE on the last DW of a write of two or more DW,
                    all four strobes on each DW between, none outside the
                    write
``m_axi_wlast``     high on beat ``m_axi_awlen``
==================  ==========================================================

Each write command in egress carries the DW lane of the write's first DW
(DW offset[3:0]) and of its last DW ((DW offset[3:0] + DW length)[3:0]) with
the two byte enables. For each beat the strobe logic forms the mask of the
write's DWs from the two lanes, on the first and the last beat only, and
puts the first BE on the first DW and the last BE on the last DW. On a
one-DW write the two lanes are equal and the first BE wins, so the last BE
is not used. The logic works from the registers that hold the beat's read
request at the bank, in parallel with the bank read multiplexer, so it adds
no stage. A zero-length write needs no logic of its own: its one DW takes
the first BE 0000, and its beat leaves with every strobe low.

Drain
-----

A slot drains when its B response returns. B responses return in order
because the block uses one AXI ID. ``m_axi_bready`` is a flop in front of a
B queue of two entries. SLVERR and DECERR responses are counted and logged
with cause 2, and the slot drains as usual. A dropped write drains once every
older write has drained. ``LAST_SEQ`` holds the sequence number of the last
drained write.

Outstanding writes are the slots from the tail to the issue pointer. There is
no separate table of outstanding writes.


===================
Control and status
===================

The control registers are in the cfg_clk domain. They hold the enable, the
prefetch enable and the AXI4 attributes. The counters, the error log,
``STATUS`` and ``LAST_SEQ`` are in the core_clk domain and are read across
directly, because the two clocks are synchronous. A write that acts in the
core domain (a clear of the counters or of the error log) is sent as a
one-cfg-cycle pulse register that the core domain detects by its rising edge.
A cfg reset clears the pulse register without making an edge.

Register access
---------------

The AXI4-Lite slave takes one write and one read at a time. A write is
performed at the cfg_clk edge that takes the later of its address and its
data, or at the edge that takes both. The ready outputs stay low while a
write response is pending, so the slave takes no new write until the
response of the last one has been accepted. Only ``s_axil_wdata[6:0]`` and
``s_axil_wstrb[0]`` are used, because every writable bit is in byte 0.

The control registers change at the cfg_clk edge that performs the write and
are seen by the core domain from the next core_clk edge. A clear request is
high for one cfg_clk cycle, which is two core_clk cycles, and the core domain
acts on its first cycle only. Two clear requests always have a low cycle
between them, because of the wait for the response. The counters are
read-only and are cleared only by a write to ``CNT_CLEAR``. Each counter
counts its event one cycle late, from a registered copy of the event.

Error log
---------

A translation fault is logged when the dropped write leaves the issue stage.
A bus error is logged when its B response is consumed from the B queue at
drain. The first detected error is kept until software clears it, and any
later error sets ``overflow``. When a fault and a bus error are detected in
the same cycle, the bus error is logged, because it belongs to the older
write, and ``overflow`` is set. A clear in the same cycle as a new error
leaves the new error logged. A bus error logs page 0 and domain 0, because
no address of an issued write is kept.

The register map, the fields and the outcomes of accesses that meet other
events are given in the document *IOMMU Inbound Write Ordering Buffer (iwb)
Interface*, sections Registers and Requests that meet.


=================
Sizes and margins
=================

Throughput
----------

One 64 B beat a cycle at 850 MHz is 54.4 GB/s. Every stage in the data path
takes one beat a cycle. The bank write and the bank read take one access
each in the bank they use, and the two collide only as described in section
`Data buffer`_.

Outstanding writes and B latency
--------------------------------

With one AXI ID the issued slots are the record of outstanding writes. A slot
is held from allocation to drain. This time is the B latency plus a fixed
number of cycles in the block. A 64 B write is allocated in cycle 2 and
its W beat is taken at edge 7, which is five cycles. The B response then
takes about three cycles to pass the B queue and the drain register and free
the slot. At a rate of *r* writes a cycle, full rate needs *r* x (B latency
+ 8) <= 256.

=============================  ==============  ===========================
Write size                     Writes a cycle  Largest B latency at full
                                               rate (cycles)
=============================  ==============  ===========================
64 B, aligned                  1               about 248
256 B, aligned (4 beats)       1/4             about 1,016
256 B, unaligned (5 beats)     1/5             about 1,272
=============================  ==============  ===========================

The two throughput runs of the top-level testbench (workload with 256 B
writes, full64 with 64 B writes) use a B latency of 200 cycles, which is
inside every row, and both measure 1,000 beats per 1,000 cycles. A separate
tracker of 32 entries would limit 64 B writes at that
latency to 32 / 208 of a write a cycle, about 8 GB/s.

Line ring
---------

A line is held from its ingress write until egress reads it. The ring absorbs
the backlog while the issue pointer waits, for a PENDING translation at the
oldest slot or for a stalled AXI4 port. At one beat a cycle, 1,024 lines hide
a wait of about 1,000 cycles before ``ing_ready`` falls. Four lines a slot
matches the largest aligned write, so for 256 B writes the slots and lines
run out together. For 64 B writes the slots run out first, after 256 cycles.

Metadata window
---------------

The window must hold every slot from allocation until issue while egress
keeps up, so that neither macro needs two accesses in one cycle. In the hit
path a slot is allocated in cycle 2 and enters the issue register at edge 3.
At one write a cycle up to three slots are between allocation and issue (the
slot being allocated, the issue register and its skid register).
``alloc_room`` keeps the three entries that the next three allocations take
free of unissued slots (section `Room`_). These six entries are the least
that full rate needs. The window has eight, the next power of two. Write-back
serves its four oldest entries, so a slot that falls behind issue is written
back while it is among them, one slot a cycle whenever egress is not reading
the macros.

Translation tags and IOMMU latency
----------------------------------

A sequential stream at full rate crosses a 4 KiB page every 64 beats. Its
prefetch is sent on the first hit in the current page, so the IOMMU latency
is hidden while it stays under about 60 cycles for one stream at full rate,
and under about 64 x *n* cycles for *n* streams that share the rate. The
request rate of sequential traffic is one per 64 beats in total, so 32 tags
would cover an IOMMU latency of 2,048 cycles. Tags are therefore not the limit
for sequential traffic.

Each record has at most one live request, so the 16 records of the default
eight entries need 16 tags, and 20 entries would need all 32. The other tags
serve stale requests whose responses have not returned, and a record that
finds no free tag waits for one. Writes to scattered pages are limited by the
entries rather than the tags. A miss can take only an entry with no waiting
slot, so at most ``STREAMS`` demand requests with waiting slots are
outstanding, which gives about ``STREAMS`` / (IOMMU latency) writes a
cycle.

Sequence number and epoch
-------------------------

The sequence number is 18 bits. At most 256 writes are in the block, so the
number is unique among them by a factor of 1,024. The epoch is 16 bits. In
normal operation a write's epoch and the number of a newer column differ by
one, and the wrap case of section `Epoch rule`_ only adds a mark. The width
serves the fabric beyond ``m_axi_awuser``.

Stream count
------------

``STREAMS`` is 8. The first synthesis at 16 streams counted 60,489 cells, 21%
over the planned 50,000, and the stream table alone held 20,181 of them,
about 1,250 cells a stream. Eight streams bring the block nearest the plan.
At 8 streams the netlist holds 52,859 cells, or 47,915 without buffers and
tie cells, with 9,940 flops and 77 clock gates. The standard cells take
6,491 um2 and the macros 24,110 um2.

Eight entries limit traffic that spreads over many pages at once. A lookup
that misses is refused while every entry has a waiting write. The translate
run of the top-level testbench, which sends 24 streams over six domains with
IOMMU latencies of 20 to 300 cycles, takes 27,551 cycles at 8 streams against
13,693 cycles at 16 streams. A sequential stream needs one entry, so up to
eight sequential streams each keep their own.


========
Clocking
========

The block has two clocks, listed below.

=============  ==========  ==========  ==========================================
Clock          Frequency   Period      Source
=============  ==========  ==========  ==========================================
``core_clk``   850 MHz     1,176 ps    port, all links but AXI4-Lite
``cfg_clk``    425 MHz     2,352 ps    port, divided from core_clk outside the
                                       block, AXI4-Lite and control registers
=============  ==========  ==========  ==========================================

The rising edges of ``cfg_clk`` coincide with every second rising edge of
``core_clk``. The two clocks are synchronous and are timed together in STA.
There are no synchronizers between them. A path between the two domains has
one core_clk period, because a cfg_clk edge always has a core_clk edge one
period before and after it.

The divider that makes ``cfg_clk`` is outside the block, so the two clocks
reach their pins by separate routes. The interface document limits the skew
between the two pins to 20 ps, early or late, at every corner. The limit is
the on-chip variation of two unshared branches of up to 200 ps each at the
5% derate used in sign-off, one branch early and one late. Integration meets
it by placing the divider next to the clock pins and balancing the two
branches at the nominal corner. The block cannot see this skew, so the
constraints add 20 ps to the setup and hold uncertainty of every path
between the two clocks, in both directions.

Both clock pins are on the north edge near x = 160 um, so that the longest
route to a register is about equal to the east and to the west. The cfg_clk
tree is balanced to the insertion delay of the core_clk tree, and the skew
between the two trees is measured by the project's clock script
(``make measure-clocks``). In the routed run of commit e89d642 the cfg_clk
mean arrival is 5.6 ps after core_clk's at SS and 11.5 ps at FF, and the
core_clk skew is 96.8 ps at SS.

Port budgets count from the mean clock arrival at the registers, so the
insertion delay cancels on port paths. What remains is the spread of the
port registers' arrivals about the mean, which sign-off bounds. The port
registers are therefore placed by their pins on balanced branches. Macro
clock pins join the register tree after it is built. Each macro clock leaf
is driven from the deepest buffer of the ungated tree that lies above most
of the registers writing its macros and from which the macros can be
clocked 25 ps ahead of those registers, so that the shared clock path
takes the on-chip variation out of the macros' 50 ps hold check. Leaves
without such a buffer stay on a branch from the tree's root, which clocks
them 25 ps before the registers' mean arrival. Until the tree is built,
the flow's constraints give each macro clock pin the same 25 ps lead.

Setup uncertainty is 35 ps and hold uncertainty 8 ps, and 55 ps and 28 ps
on paths between the two clocks. Hold also closes at the fast corner. The
inputs have 0 ps minimum delay because the neighbours abut, so they need hold
buffers at the fast corner. About 1,000 hold cells are budgeted within the
50,000 cells.


======
Resets
======

Each domain has its own reset pin, active low, and its own ``iwb_reset``
instance. The pin clears the two stages of ``iwb_sync`` asynchronously, and
its release passes the two stages in the domain's clock. A flop after the
synchronizer gives the port reset (``port_rst``), which resets the ready and
valid flops of the domain's links. One flop later comes the logic reset
(``rst``) for everything else. Apart from the two synchronizer stages, every
flop that has a reset is reset synchronously, because the ASAP7 scan flops
have no asynchronous reset.

Sequence
--------

The ready and valid flops take the reset one cycle before the logic behind
them. A transfer on the last edge before the ready flops are reset is
therefore taken by logic that is still running, and no port accepts a
transfer while the logic behind it is in reset. The table below counts the
edges of the domain's clock after the pin falls between edge 0 and edge 1.

=========  ======================================================================
Edge       Reset state
=========  ======================================================================
at once    Both synchronizer stages are cleared.
1          The port reset is asserted.
2          Ready and valid flops of the domain's links are low. The logic reset
           is asserted.
3          Every ungated flop is reset. Each clock gate's enable includes the
           logic reset, so its latch opens in the low phase before this edge
           and every flop behind a gate is reset at the same edge.
=========  ======================================================================

The port reset flop is the only flop whose input changes at an arbitrary
time, when the pin falls. If the fall comes inside its setup and hold
window, the flop can settle either way, so the port reset is asserted at
edge 1 or edge 2 and every later row moves with it. The ready, valid and
clock-gate enable logic of the links and the logic reset flop take the
reset from that flop's output on timed paths, so they all see the assertion
at the same edge. The slack on those paths is the time that the port reset
flop has to settle.

On release the pin's rising edge passes the two synchronizer stages. When
the pin rises between edge *m* and edge *m* + 1, the port reset falls at edge
*m* + 3 and the logic reset at edge *m* + 4, or one edge later each when the
first stage takes the rising edge late. A ready flop that depends on the
logic reset, such as ``iommu_trsp_ready``, rises at edge *m* + 5. A ready flop
that needs only the port reset, such as ``iommu_inv_ready``, rises at edge
*m* + 4, so its first transfer is at edge *m* + 5, after the logic reset has
fallen.

Minimum length
--------------

The minimum reset length is 8 core_clk cycles for ``core_rst_n`` and 8
cfg_clk cycles for ``cfg_rst_n``. Inside the block three edges clear every
flop, as the table above shows. The synchronizer needs no length of its own
on assertion because its flops are cleared asynchronously. Every valid bit
and state flop of a pipeline has its own synchronous reset, so no pipeline
has to be flushed by clocking it, and data flops without a reset are never
read without a valid bit. Clock gates are open from edge 3 on, so the gated
flops need no extra length. The 8 cycles are more than twice those three
edges. They cover a pin edge that the block takes one edge late (the port
reset flop on assertion, the first synchronizer stage on release), and the
partners of the links, which take the same pin. A cfg_clk reset of 8 cfg_clk
cycles lasts 16 core_clk cycles.

Flops without reset
-------------------

Valid bits, pointers, counts, record states and other control flops are
reset. Data fields have no reset, because each is written before it is read
under a valid bit or state that is reset. One cycle of the logic reset
therefore clears every unit. The fields without reset are listed below.

=====================  =========================================================
Unit                   Data fields without reset
=====================  =========================================================
``iwb_ingress``        input register, header queue, lookup and allocation
                       copies of the header and epoch
``iwb_stream_table``   record page, frame number and size, entry domain, page
                       write register, lookup results, resolution data, request
                       register data
``iwb_xlat_link``      request port data, tag record numbers, response input
                       register data
``iwb_slots``          metadata window, issue and skid registers
``iwb_inval``          request register, column parameters, mark columns, scan
                       parameters, tag registers
``iwb_egress``         resolved frame, AW output and skid data, command queue,
                       read request and W queue data, B status, error capture
``iwb_data_buf``       bank read select
``iwb_csr``            held write address and data, response data
=====================  =========================================================

A mark column is loaded as a whole when its invalidation is accepted, so its
old contents are never read. The payload outputs of the links are not
defined while their valid is low.

One domain alone
----------------

A core reset alone resets all core logic and the ingress, IOMMU and AXI4
link ends. Writes and invalidations that were in the block are discarded, and
the partners of those links take the same reset. The counters, the error log,
``STATUS`` and ``LAST_SEQ`` are in the core domain and return to their reset
values. The control registers keep their values, and AXI4-Lite accesses
continue.

A cfg reset alone resets ``CTRL`` and ``AXI_ATTR`` to their reset values and
the AXI4-Lite link end. Core traffic continues. Because ``CTRL`` resets to
0x3, a cfg reset enables ingress and prefetch if software had disabled them.
Writes issued after the new ``AXI_ATTR`` value reaches the core domain carry
the reset attributes.

Unknown start states
--------------------

The bench runs in Verilator, which has two states, so a flop that misses its
reset shows there only as a random start value. A short four-state
simulation in Icarus Verilog therefore starts with every flop and memory
unknown and checks that the valid and ready outputs of the links are known
once the resets have ended. The RTL is read by Yosys (``read_slang``) and
written as Verilog of flops and multiplexers first, because Icarus Verilog
cannot elaborate the stream table's part-selects of loop-indexed packed
arrays. A multiplexer with an unknown select gives an unknown result where
its inputs differ, which is more pessimistic than an ``if`` in the source.

The clocks run as at the pins, with cfg_clk at half the frequency of
core_clk and rising with it. Every input is held at a known value. The
valids are low, and the readies are low too, so that a flop that holds its
value until a ready keeps an unknown start value. The four cases are listed
below. Each pin is low for its minimum length of 8 cycles of its own clock,
and a pin that falls after power-up falls 0.37 of a core_clk period after a
cfg_clk edge.

====  ================================================================
Case  Resets
====  ================================================================
1     both pins low from power-up
2     ``core_rst_n`` alone, with the cfg_clk domain running
3     ``cfg_rst_n`` alone, with the core_clk domain running
4     both pins together
====  ================================================================

From the first edge of its clock after its first reset has ended, each
domain's outputs are sampled at every falling edge of core_clk, through the
later cases as well. These are the 8 valid and ready outputs of the ingress,
IOMMU and AXI4 links in the core domain and the 5 of the AXI4-Lite slave in
the cfg domain, which are all the valid and ready outputs of the block. A
sample that is X or Z fails the check, and so does a case without samples.

``make reset-xcheck`` runs the RTL, and ``make test`` includes it.
``make reset-xcheck-netlist`` runs the final netlist, or the one given as
``NETLIST``, with the cell models of the scan flush test. A cell type
without a model stops that run with its name. ``make reset-xcheck-negative``
removes the reset of the AXI4-Lite read valid flop (``rvalid_q`` in
``iwb_csr``) from a copy of the RTL outside the repository and passes only
when that copy fails on ``s_axil_rvalid``.

Test mode
---------

With ``test_mode`` high the synchronized resets are replaced by the pins,
through a multiplexer inside ``iwb_reset``, so the tester controls every
reset directly from the pins.

Test mode also opens every clock gate, so each gated register loads at every
edge of its clock whatever its enable. Valid bits and states are not behind
gates, so these loads change no state, and the data behind the gates is
written before it is read again. The stream records are the exception,
because a VALID record keeps its state while its contents change. The
registers of the stream table load as listed below at each edge with
``test_mode`` high and no lookup in progress.

=============================  ===============================================
Register                       Loads
=============================  ===============================================
page write register            the page that follows the lookup register's
                               page at 4 KiB
page of each record            the page write register
domain of each entry           the lookup register's domain
frame number and size of each  the response input register, which takes
record                         ``iommu_trsp_pfn`` and ``iommu_trsp_size`` at
                               every edge
=============================  ===============================================

The lookup register keeps the header of the last write that was looked up.
From the second edge in test mode on, every VALID record therefore
translates the page that follows the last write's page, in that write's
domain, to the frame number and size that the response inputs carried at the
edge before. A write after test mode hits the
lowest of these records. A core reset or a global invalidation must follow
test mode before traffic resumes.

The last part of the bench's ``test=reset_both`` run has 16 rounds, each
after a core reset. Each round makes one of the 16 records the lowest VALID
record, with the others empty, and drives the frame number of a page that
no write has used on the response inputs while ``test_mode`` is high for 8
cycles. A write to that page must then go to that frame, with
``CNT_HITS`` 1 and ``CNT_MISSES`` 0 since a counter clear just before it. A
gate that test mode does not open leaves its record with the old frame or
page, and the write goes to the old frame or misses.


===========
Clock gates
===========

Clock gates are used on the data queues, the stream records, the mark
columns and the counters. Each is an instance of ``iwb_clock_gate``, which
holds one ``ICGx1_ASAP7_75t_R`` cell. Its enable is the functional enable or
the domain's logic reset, so that flops behind a gate are cleared by a
synchronous reset. Its test enable is ``scan_en`` or ``test_mode``, so that
every gate is open during shift and in test mode.

The block has 77 gates at 8 streams, listed below.

=====================  =====  ==================================================
Unit                   Gates  Registers behind the gates
=====================  =====  ==================================================
``iwb_stream_table``   41     page write register, page of each of the 16
                              records, frame number and size of each record,
                              domain of each of the 8 entries
``iwb_inval``          11     request register, 4 column parameter sets, 4 mark
                              columns, scan parameters, tag registers
``iwb_slots``          10     8 window entries, issue and skid registers
``iwb_counters``       9      8 counters, error log
``iwb_egress``         4      W output register, 3 W skid entries
``iwb_ingress``        1      input register
``iwb_xlat_link``      1      request port register
=====================  =====  ==================================================

The gate sits at the root of the branch that it drives, so its clock arrives
earlier than that of its registers by the delay of the tree below it. The
enable path loses that delay, and STA checks it as a clock gating check.


=========
Floorplan
=========

The floorplan below is the first plan, derived from the macro area and an
estimate of the cell area. It has been redone from the synthesized area of
the eight-stream design. The floorplan document gives the implemented
outline (326.592 x 233.280 um, 52% of the notched core), regions, macro
locations, pins and power grid, which differ from the first plan in the
regions: the IOMMU link registers no longer have a west band, the macro
tiers hang under a narrow north band, and the south band joins region B.
The outline is frozen at RTL freeze.

Outline
-------

The core is a rectangle of aspect ratio 1.4 : 1 with its north-east corner,
40% of the width by 45% of the height, notched out for the root port's link
layer block. The notched core has 1 - 0.40 x 0.45 = 0.82 of the rectangle's
area. The area of the notched core is the macro and cell area divided by the
utilization of 52%. With width W = 1.4 H, the area is 0.82 x 1.4 x H² =
1.148 H².

The macro area is 24,111 um2 (16 x 1,404.5 + 2 x 280.9 + 375.1 + 702.2). The
cell area is estimated at 7,000 to 9,000 um2 for 50,000 cells. The table below
gives the outline at both ends of that estimate.

=======================  ============  =============  =============
Item                     7,000 um2     9,000 um2      Unit
=======================  ============  =============  =============
Notched core area        59,830        63,680         um2
Height H                 228           236            um
Width W                  320           330            um
Notch (width x height)   128 x 103     132 x 106      um
Cell density (a)         20            23             percent
=======================  ============  =============  =============

(a) Cell area over the core area outside the macros.

The first plan uses 320 x 228 um with the notch at x 192 to 320, y 125 to
228. The die and core areas are rectilinear polygons. The standard cells fill
only about a fifth of the area outside the macros, which leaves room for the
repeaters of the 512-bit buses, the hold cells and the scan cells.

Regions
-------

The regions of the first plan are listed below. Coordinates are in um from
the south-west corner of the core.

===============  ================================  ===================================
Region           Extent                            Contents
===============  ================================  ===================================
West band        x 0 to 18, full height            Translation and invalidation link
                                                   registers at the ``iommu_*`` pins
A                x 18 to 192, y 22 to 194          16 data macros in four columns
South band       x 18 to 192, y 0 to 20            Bank read multiplexer and W output
                                                   queue under the ``m_axi_w*`` pins
North band       x 18 to 192, y 194 to 228         Stream table between the ingress
                                                   header and the IOMMU link, CSR
                                                   under the ``s_axil_*`` pins
Ingress band     x 180 to 192, y 125 to 228        Ingress registers beside the
                                                   notch's west edge
B                x 192 to 320, y 0 to 125          Slots, invalidation and mark
                                                   matrix, tag and metadata macros,
                                                   egress AW and B logic
===============  ================================  ===================================

Macro columns
-------------

Region A holds four columns, one for each 128-bit slice of the line, slice 0
to the west. A column is two macros wide, facing a 7 um channel, and two
macros high. Banks 0 and 1 form the lower tier (y 22 to 106) and banks 2 and
3 the upper tier (y 110 to 194). The west macro of each pair is mirrored about
the Y axis so that its pins face the channel. A column is 2 x 16.72 + 7 =
40.4 um wide, and the four columns fit in the 174 um of region A with room
for their halos. The floorplan script finds each macro by its instance name
(``u_bank<b>_<s>``) and places it from its bank and slice number.

The tag macros sit in the north part of region B, near the header pins on the
notch's south edge and near the mark matrix. The metadata macros sit in the
south part of region B near the ``m_axi_aw*`` pins.

Data buses
----------

The write data for each slice comes from the notch's west edge and crosses
the upper tier on M6. The channel between the macros of a pair has 254
vertical tracks on M5 and M7 and carries only pin escapes and vias. The read
buses and the write bits of the lower tier leave the M4 pins and run
vertically over the macros on M5 and M7 to the south band. A column needs
640 such wires (4 x 128 read bits and 128 write bits). Over the two macros of
a column M5 and M7 offer about 1,200 tracks, and the strap pitch over region A
leaves at least 640 of them free. The inner corner of the notch carries only
header and control wires, and the 512-bit buses do not pass it.

Pins
----

The pins are placed by edge as listed below, by a script that finds the ports
by name.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Ports
     - Edge
     - Pins
   * - ``ing_data``, ``ing_valid``, ``ing_ready``, ``ing_sop``, ``ing_eop``
     - notch west edge (x 192, y 125 to 228)
     - 516
   * - ``ing_dw_addr``, ``ing_dw_len``, ``ing_first_be``, ``ing_last_be``,
       ``ing_domain``
     - notch south edge (y 125, x 192 to 320)
     - 85
   * - ``iommu_*``
     - west edge
     - 196
   * - ``m_axi_w*``
     - south edge under region A
     - 579
   * - ``m_axi_aw*``, ``m_axi_b*``
     - south edge under region B
     - 112
   * - ``s_axil_*``
     - north edge
     - 106
   * - clocks, resets, ``scan_*``, ``test_mode``
     - north edge near x 160
     - 38


==========
Power grid
==========

The grid uses M1 to M9. Signals route on M1 to M7 only, and M8 and M9 carry
power only. The layers are used as follows.

=========  ======================================================================
Layer      Use
=========  ======================================================================
M1, M2     Standard-cell rails
M5, M6     Straps over the whole core. Over the macros they connect to the
           macros' M4 supply pins. Over region A the M5 pitch leaves the
           vertical tracks of section `Data buses`_ free.
M7         Straps, sparse over region A for the same reason
M8, M9     Mesh that carries power only. The M9 straps are the block's supply
           pins.
=========  ======================================================================

Static IR drop is held to 2.5% of the supply on each rail, VDD and VSS. The
block is flat, so the whole share is measured from the M9 pins. The macro
power used for the analysis is 2.5 mW for each data macro and 1 mW for each
other macro, 44 mW in total. The standard-cell power comes from the activity
of the sustained-workload run.


=========
Scan test
=========

The design is full scan with 16 chains. Shift runs at 100 MHz on both clock
ports with ``scan_en`` and ``test_mode`` high. ``test_mode`` opens every
clock gate and takes the resets from the pins. The scan ports have 4.0 ns of
the 10 ns shift period outside the block.

Chains
------

Each chain holds the flops of one clock domain. A chain that passed from
core_clk flops to cfg_clk flops would need a lockup latch at the crossing, so
no chain mixes the two clocks. The synthesized design has 9,932 scan flops,
split as listed below.

=======  =========  =====  ===================================================
Chains   Clock      Flops  Contents
=======  =========  =====  ===================================================
0 to 14  core_clk   9,860  every core_clk flop, 657 or 658 a chain
15       cfg_clk    72     control registers, AXI4-Lite slave, reset flops
=======  =========  =====  ===================================================

The longest chain, 658 flops, sets the shift time of one pattern, 6.58 us.
Chain 15 is short because the cfg_clk domain has only 72 flops. Spreading all
flops over 16 equal chains would shorten the longest chain to 621 flops,
5.6% of the shift time, at the cost of a lockup latch and a clock crossing in
chain 15, so it is not done.

The four flops of the two reset synchronizers (``iwb_sync``) stay plain
flops off the chains. In test mode the resets come from the pins, so the
synchronizers are not used, and no chain starts or ends on a synchronizer
stage. The scan script selects them by their instance path (``u_sync``), not
by their cell type.

Insertion and order
-------------------

The scan script runs in two steps. After floorplanning it replaces every
``DFFHQN`` flop by the ``SDFH`` scan flop of the same drive and threshold
voltage, connects its scan enable to ``scan_en``, and finds its clock domain
by tracing its clock net back to a clock port. The scan inputs and outputs
stay open through global placement, so the chains do not pull on the
placement of the functional logic.

After global placement the flops of each domain are split into one region
per chain with equal flop counts, by cutting the longer side of the bounding
box in proportion to the number of chains on each side. The regions are
given to the chains in order of x. Each chain starts at its ``scan_in`` pin
and takes the flops of its region in nearest-neighbour order, and its last
flop drives ``scan_out``. All scan pins lie on the north edge between x 118
and 158 um. The chain and position of each flop are kept as properties in
the database.

The ``SDFH`` flop has only an inverted output, so the data inverts from flop
to flop. A chain of *n* flops delivers its input after *n* shift cycles,
inverted when *n* is odd. In the RTL ``scan_in`` is unread and ``scan_out``
is tied low. The tie cells go when the outputs are opened after
floorplanning.

Flush test
----------

Sign-off does not trace the chains, so ``make scan-flush`` shifts every chain
of the placed netlist in simulation. It writes the netlist from the database,
simulates it in Icarus Verilog with cell models made from the Liberty
functions of the kit and the project's macro models, and holds ``scan_en``
and ``test_mode`` high with both clocks at 100 MHz. The clock gate cell has
no function in its Liberty view, so the test models it as a latch that is
open while the clock is low, followed by an AND gate.

Each chain gets zeros until it is full, a single one, 64 alternating bits,
256 pseudo-random bits of its own and zeros until the rest has left. Every
``scan_out`` must equal its ``scan_in`` delayed by the chain length and
inverted when the length is odd. The length seen in the data is the cycle at
which the single one leaves. The test also requires every ``SDFH`` flop of
the netlist to be on a chain.

The test then swaps the scan inputs of two flops of chains 2 and 9 in a copy
of the netlist. This copy must fail on those two chains and pass on the
others, which shows that the check detects a miswired chain.


====================================
Threshold voltages and stage margins
====================================

LVT cells may be used without limit, and SLVT cells may make up at most 35%
of the cells. The project's script counts the mix on the routed design.

Each stage of the flow closes setup with an extra uncertainty, listed below,
on top of the 35 ps setup uncertainty.

===================  ================  ========================
Stage                Extra margin      Setup budget of a core
                                       path
===================  ================  ========================
Placement            60 ps             1,081 ps
Clock tree           30 ps             1,111 ps
Routing              0 ps              1,141 ps
===================  ================  ========================

No endpoint among the worst 1,000 may lose more than its stage's margin at
the next stage. The project's script compares the worst 1,000 endpoints of
each pair of stages (``make measure-margins``), and ``make measure-loss``
splits the largest losses into clock, cell, wire and inserted-cell parts.
In the SIGNOFF PASS run of 330d073, read in the functional mode as sign-off
reads it, the largest loss from placement to the clock tree was 128.4 ps
(7 endpoints over 60 ps, all SRAM write data behind hold cells of the tree
stage) and from the clock tree to routing 98.9 ps (198 over 30 ps, paths
behind hold buffers of the global route stage), so the target is not met
(runs/measure/stage_margins.txt, runs/route_330d073.rst). The run of b8312b6
had 216 and 589 endpoints over. Run 330d073 has 0.6% SLVT cells.

The RC table is held to OpenRCX by the project's script
(``make measure-rc``). In the SIGNOFF PASS run of 330d073 the median wire
delay of the 1,000 worst setup paths estimated from global routing is
0.966 of the extracted value, within the 8% limit, while 28.3% of the nets over
50 um have their capacitance within 10%, against 90%
(runs/measure/rc_correlation.txt). Three calibrations of the table on the
routed run of 863340d reached at best 40.9% (runs/rc_attempt_c.rst).
