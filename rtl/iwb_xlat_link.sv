// ============================================================================
// iwb_xlat_link.sv -- translation request and response link, tags
// ============================================================================

module iwb_xlat_link
  import iwb_pkg::*;
#(
  parameter int STREAMS = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_rst,
  input  logic                   test_enable,

  // translation request port
  output logic                   iommu_treq_valid,
  input  logic                   iommu_treq_ready,
  output logic [XTAG_W-1:0]      iommu_treq_tag,
  output logic [DOM_W-1:0]       iommu_treq_domain,
  output logic [PAGE_W-1:0]      iommu_treq_page,
  output logic                   iommu_treq_prefetch,

  // translation response port
  input  logic                   iommu_trsp_valid,
  output logic                   iommu_trsp_ready,
  input  logic [XTAG_W-1:0]      iommu_trsp_tag,
  input  logic [PFN_W-1:0]       iommu_trsp_pfn,
  input  logic [1:0]             iommu_trsp_size,
  input  logic                   iommu_trsp_fault,

  // requests from the stream table
  input  logic                   request_valid,
  output logic                   request_ready,
  input  logic [REC_W-1:0]       request_record,
  input  logic [DOM_W-1:0]       request_domain,
  input  logic [PAGE_W-1:0]      request_page,
  input  logic                   request_prefetch,

  // responses to the stream table
  output logic                   response_valid,
  output logic [REC_W-1:0]       response_record,
  output logic [PFN_W-1:0]       response_pfn,
  output logic [1:0]             response_size,
  output logic                   response_fault,

  // records whose outstanding requests turn stale
  input  logic [2*STREAMS-1:0]   stale_records
);

  // tag table
  logic [XTAGS-1:0]               busy_q;
  logic [XTAGS-1:0]               sent_q;
  logic [XTAGS-1:0]               stale_q;
  logic [XTAGS-1:0][REC_W-1:0]    record_q;
  logic [XTAGS-1:0]               busy_d;
  logic [XTAGS-1:0]               sent_d;
  logic [XTAGS-1:0]               stale_d;

  // response input register
  logic                           trsp_valid_q;
  logic                           trsp_ready_q;
  logic [XTAG_W-1:0]              trsp_tag_q;
  logic [PFN_W-1:0]               trsp_pfn_q;
  logic [1:0]                     trsp_size_q;
  logic                           trsp_fault_q;

  // ==========================================================================
  // Request port
  // ==========================================================================

  // free tag, lowest first
  logic [XTAGS-1:0]               free_pick;
  logic [XTAG_W-1:0]              free_tag;
  logic                           load;
  logic                           load_clk;

  always_comb begin
    free_tag = '0;
    for (int t = 0; t < XTAGS; t++) begin
      free_pick[t] = !busy_q[t] && (busy_q | ~((XTAGS'(1) << t) - 1'b1)) == '1;
      free_tag = free_tag | ({XTAG_W{free_pick[t]}} & XTAG_W'(t));
    end
  end

  // The ready pin goes to the valid flop alone, so a new request is loaded
  // only in a cycle when valid is low: one request every two cycles at most.
  assign request_ready = !iommu_treq_valid && !(&busy_q);
  assign load = request_valid && request_ready;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      iommu_treq_valid <= 1'b0;
    end else if (iommu_treq_valid) begin
      iommu_treq_valid <= !iommu_treq_ready;
    end else begin
      iommu_treq_valid <= load;
    end
  end

  iwb_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (rst || load),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    iommu_treq_tag <= free_tag;
    iommu_treq_domain <= request_domain;
    iommu_treq_page <= request_page;
    iommu_treq_prefetch <= request_prefetch;
  end

  // A transfer is marked in the tag table one edge after it happens. The tag
  // register holds the transferred tag in that cycle: the next load is at the
  // marking edge at the earliest.
  logic                           treq_taken_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      treq_taken_q <= 1'b0;
    end else begin
      treq_taken_q <= iommu_treq_valid && iommu_treq_ready;
    end
  end

  // ==========================================================================
  // Response port
  // ==========================================================================

  // Ready rises one cycle after the logic reset ends, so the input register
  // never takes a response while it is held in reset.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      iommu_trsp_ready <= 1'b0;
    end else begin
      iommu_trsp_ready <= !rst;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trsp_valid_q <= 1'b0;
      trsp_ready_q <= 1'b0;
    end else begin
      trsp_valid_q <= iommu_trsp_valid;
      trsp_ready_q <= iommu_trsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    trsp_tag_q <= iommu_trsp_tag;
    trsp_pfn_q <= iommu_trsp_pfn;
    trsp_size_q <= iommu_trsp_size;
    trsp_fault_q <= iommu_trsp_fault;
  end

  // Delivery to the stream table. A response counts only when the request of
  // its tag transferred at an edge before the response's own transfer:
  // sent_q, read in the cycle after the response's transfer, holds exactly
  // the transfers before that edge. A sent tag is always busy.
  logic                           returned;

  assign returned = trsp_valid_q && trsp_ready_q && sent_q[trsp_tag_q];
  assign response_valid = returned && !stale_q[trsp_tag_q];
  assign response_record = record_q[trsp_tag_q];
  assign response_pfn = trsp_pfn_q;
  assign response_size = trsp_size_q;
  assign response_fault = trsp_fault_q;

  // ==========================================================================
  // Tag table
  // ==========================================================================

  // The table sends stale records one cycle after a kill or replacement. In
  // that cycle every taken tag of those records is marked, and so is a
  // request loaded in it: the table picked it before the kill or replacement.
  logic [63:0]                    stale_wide;

  assign stale_wide = 64'(stale_records);

  always_comb begin
    busy_d = busy_q;
    sent_d = sent_q;
    stale_d = stale_q;
    for (int t = 0; t < XTAGS; t++) begin
      if (busy_q[t] && stale_wide[record_q[t]]) begin
        stale_d[t] = 1'b1;
      end
    end
    if (treq_taken_q) begin
      sent_d[iommu_treq_tag] = 1'b1;
    end
    if (returned) begin
      busy_d[trsp_tag_q] = 1'b0;
      sent_d[trsp_tag_q] = 1'b0;
      stale_d[trsp_tag_q] = 1'b0;
    end
    if (load) begin
      busy_d[free_tag] = 1'b1;
      stale_d[free_tag] = stale_wide[request_record];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= '0;
      sent_q <= '0;
      stale_q <= '0;
    end else begin
      busy_q <= busy_d;
      sent_q <= sent_d;
      stale_q <= stale_d;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      record_q[free_tag] <= request_record;
    end
  end

endmodule
