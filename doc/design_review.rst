##############################################################
IOMMU Inbound Write Ordering Buffer (iwb) Design Review
##############################################################

.. sectnum::
   :depth: 2

The architecture was reviewed before design work by reading it against the
requirements alone. Concrete cases were worked through it step by step, and
its budgets were recomputed. Each fault below was shown by a failing case.
The design was then changed as stated, and the specification describes the
design after those changes.


========
Findings
========

The findings are listed below. The last column names the run of the
top-level testbench (by its ``test`` argument) or the flow run that covers
each of them. All twelve testbench runs pass.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Write W looks up page P and hits record R (frame X) in cycle *n*. An
       invalidation of P is accepted in cycle *n*, kills R and copies the
       occupied-slot vector, which has no bit for W yet. W is allocated in
       cycle *n* + 1 with its marks clear. The invalidation completes, and W
       is issued afterwards with the stale frame X.
     - high
     - Every write samples the invalidation epoch at lookup and carries it to
       allocation. Allocation sets the slot's mark in every column newer than
       that epoch. Kill and snapshot are aligned to the lookup stage.
     - ``test=inval_offsets``, an invalidation at every cycle from 3 before to
       5 after a matching write's first beat, AXI4 ready and stalled
   * - DR-2
     - A prefetch for page Q (tag *t*) is outstanding. A miss from another
       domain replaces the entry. The late response on *t* is written into the
       new page's record, and the other domain's writes take Q's frame.
     - high
     - Replacing a record with an outstanding request marks its tag stale. A
       response on a stale tag is dropped. A tag is used again only after its
       response has returned.
     - ``test=translate``, 24 streams over 8 entries, responses late and out
       of order
   * - DR-3
     - (a) Slot S waits on PENDING record R. R's response arrives, and an
       invalidation kills R before S is issued. Nothing requests R again, S
       never issues, the invalidation never completes and the block hangs.
       (b) S's tag was written at allocation with a 4 KiB size, and R turns
       out to hold a 2 MiB page. An invalidation of another 4 KiB page inside
       it clears S's mark and completes before S's B.
     - high
     - A killed record with waiting slots is retired. No lookup hits it, it
       keeps its frame for its waiting slots, which are older and marked, and
       it is freed when its count reaches zero. A slot allocated while its
       record is pending gets the size code for pending, which the scan and
       the kill compare at 1 GiB.
     - ``test=inval_mix``, (a) a record killed after its response with
       writes waiting, (b) a 4 KiB page invalidated inside 2 MiB and 1 GiB
       translations
   * - DR-4
     - A 256 B write whose source pauses 3 cycles after beat 0. Egress reads
       line *L* + 1 before it is written and sends the previous occupant's
       data on W.
     - high
     - Egress reads a line only after the ingress write pointer has passed
       it, and holds ``m_axi_wvalid`` low within the burst until then.
     - ``test=axi`` and ``test=translate``, random ingress gaps and AXI4
       ready, W data checked byte by byte
   * - DR-5
     - 64 B writes at one a cycle with a B latency of 100 cycles. A B tracker
       of 32 entries limits issue to 0.32 writes a cycle (17 GB/s).
     - medium
     - No B tracker. The issued range of the slot ring, up to 256 slots,
       records the outstanding writes, since one AXI ID returns B in order.
     - ``test=workload`` (256 B) and ``test=full64`` (64 B), B latency 200,
       1,000 beats per 1,000 cycles
   * - DR-6
     - A prefetch of an unmapped next page faults, and the record keeps the
       fault. The driver maps that page, which sends no invalidation, and
       every later write to it is dropped as a fault.
     - high
     - No fault is kept in a record. A fault goes only to the slots waiting
       on that request. A faulted prefetch is not logged, and with slots
       waiting it becomes a demand request.
     - ``test=faults``, a faulted prefetch followed by a mapping of the page
   * - DR-7
     - ``core_rst_n`` asserted in mid-traffic. A ready flop stays high one
       edge after the logic behind it is reset, and a beat is lost. The IOMMU
       and the AXI4 fabric, not reset, are left with lost invalidation
       completions, late translation responses matched to new requests, and
       half a W burst.
     - high
     - Each link's partner end resets with the reset of the link's clock
       domain (``core_rst_n`` for ingress, IOMMU and AXI4, ``cfg_rst_n`` for
       AXI4-Lite). Ready and valid flops take the reset one cycle before the
       logic behind them. The interface document states the outcome for each
       link.
     - ``test=reset_core``, ``test=reset_cfg``, ``test=reset_both``, each
       reset at its minimum length in mid-traffic and in every cycle of a
       register transfer
   * - DR-8
     - Stream entries sit behind a clock gate whose enable is functional
       only. During reset no enable rises, so the entries keep their pending
       states and waiting counts. After release no record can be replaced and
       ingress stops. A gated W queue keeps its valid bits and sends W
       without AW.
     - high
     - Every clock gate's enable includes its domain's logic reset. The
       minimum reset length covers the gate's latch.
     - ``test=reset_core`` and ``test=reset_both``, with records pending and
       writes waiting at the reset. The gate-level simulation from a random
       start state is not yet run.
   * - DR-9
     - The read buses are routed in the 7 um channel of a macro column, with
       512 wires beside the lower tier against 254 vertical tracks on M5 and
       M7 (448 with M3).
     - medium
     - The channel carries pin escapes and vias only. Read buses and the
       write bits of the lower tier run vertically over the macros on M5 and
       M7, and the strap pitch over region A leaves at least 640 tracks a
       column.
     - Global route of the placed design at commit 116406e
       (runs/place_116406e.rst, runs/place/congestion.png): no overflow on
       any layer, region A included. Detailed routing is not yet run.
   * - DR-10
     - Output paths lose the whole clock insertion delay (160 to 270 ps) at
       clock tree synthesis against a 60 ps placement margin. Inputs with
       0 ps minimum delay need 2,000 hold cells.
     - medium (partly)
     - The insertion-delay part does not hold. Port budgets count from the
       mean clock arrival, so the insertion delay cancels on port paths. What
       remains is the port registers' spread about the mean, which sign-off
       bounds, so port registers sit by their pins on balanced branches with
       the clock pins near x = 160 um. The hold part holds, and about 1,000
       hold cells are budgeted within the 50,000 cells.
     - Stage-margin script, clock skew script and hold-cell count of a
       routed run, not yet run.
   * - DR-11
     - A device writes one DW at IOVA 0x1000 with first DW byte enables
       0101, bytes 0 and 2 only, as PCIe allows on a one-DW write. The
       ingress header held a byte address and a byte length, so the nearest
       encoding was address 0x1000 with 3 bytes. Egress derived the strobes
       0111, and byte 1 in memory was overwritten. A zero-length write (one
       DW, enables 0000) had no encoding at all. The transaction layer does
       not split or filter such writes, and the model and bench used the
       same address and length, so they could not show it.
     - high
     - The header is in PCIe terms: DW address (IOVA[56:2]), DW length,
       first and last DW byte enables. The slot's 64-bit metadata word keeps
       DW offset, DW length and both enables, and egress derives the strobes
       of each DW from them. A zero-length write leaves as one W beat with
       every strobe low and is ordered and drained as any other write.
     - ``test=axi``, its opening section: the case above, zero-length writes
       (also before an invalidation's completion and on a fault), every
       one-DW enable pattern, sparse two-DW writes in every 8 B lane of a
       beat, headers outside the rules; ``test=latency`` with a zero-length
       and a sparse two-DW write; sparse, zero-length and two-DW writes in
       the random traffic of six more runs. Before the fix ``test=axi``
       failed with wstrb 0x7 against 0x5 for the case above.
