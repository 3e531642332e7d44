// ============================================================================
// iwb_ingress.sv -- ingress register, line write and lookup request
// ============================================================================

module iwb_ingress
  import iwb_pkg::*;
(
  input  logic                 clk,
  input  logic                 port_rst,
  input  logic                 logic_rst,
  input  logic                 test_enable,
  input  logic                 enable,

  // ingress link
  input  logic                 ing_valid,
  output logic                 ing_ready,
  input  logic                 ing_sop,
  input  logic [511:0]         ing_data,
  input  logic [IOVA_W-3:0]    ing_dw_addr,
  input  logic [5:0]           ing_dw_len,
  input  logic [3:0]           ing_first_be,
  input  logic [3:0]           ing_last_be,
  input  logic [DOM_W-1:0]     ing_domain,

  // lookup
  output logic                 lk_valid,
  output logic [DOM_W-1:0]     lk_domain,
  output logic [PAGE_W-1:0]    lk_page,
  input  logic                 lk_retry,
  input  logic                 lk_done,
  input  logic                 lk_hit,
  input  logic                 lk_pending,
  input  logic [PFN_W-1:0]     lk_frame,
  input  logic [1:0]           lk_size,
  input  logic [REC_W-1:0]     lk_record,
  input  logic [EPOCH_W-1:0]   cur_epoch,

  // allocation
  output logic                 alloc_valid,
  output logic                 alloc_pending,
  output logic [PFN_W-1:0]     alloc_xlat,
  output logic [9:0]           alloc_dw_offset,
  output logic [5:0]           alloc_dw_len,
  output logic [3:0]           alloc_first_be,
  output logic [3:0]           alloc_last_be,
  output logic [DOM_W-1:0]     alloc_domain,
  output logic [PAGE_W-1:0]    alloc_page,
  output logic [1:0]           alloc_size,
  output logic [EPOCH_W-1:0]   alloc_epoch,
  input  logic                 alloc_room,

  // data buffer write
  output logic                 write_valid,
  output logic [LINE_W-1:0]    write_line,
  output logic [511:0]         write_data,

  // line ring
  output logic [LINE_W:0]      line_written,
  input  logic                 line_free,

  // events
  output logic                 ev_write,
  output logic                 ev_beat
);

  // header {page, extent, domain}; extent {DW offset, DW count - 1, first BE, last BE}
  localparam int HEADER_DEPTH = 4;
  localparam int EXTENT_W = 10 + 6 + 4 + 4;
  localparam int HEADER_W = PAGE_W + EXTENT_W + DOM_W;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic             ing_ready_q;
  logic             accept;
  logic             input_clk;
  logic             beat_q;
  logic             sop_q;
  logic [511:0]     data_q;
  logic [IOVA_W-3:0] dw_addr_q;
  logic [5:0]       dw_len_q;
  logic [3:0]       first_be_q;
  logic [3:0]       last_be_q;
  logic [DOM_W-1:0] domain_q;

  assign accept = ing_valid && ing_ready_q;

  // data and header flops load only on an accepted beat
  iwb_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept || port_rst || logic_rst),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    sop_q <= ing_sop;
    data_q <= ing_data;
    dw_addr_q <= ing_dw_addr;
    dw_len_q <= ing_dw_len;
    first_be_q <= ing_first_be;
    last_be_q <= ing_last_be;
    domain_q <= ing_domain;
  end

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      beat_q <= 1'b0;
    end else begin
      beat_q <= accept;
    end
  end

  // ==========================================================================
  // Line write
  // ==========================================================================

  logic [LINE_W:0] write_pointer_q;
  logic [LINE_W:0] free_lines_q;

  assign write_valid = beat_q;
  assign write_line = write_pointer_q[LINE_W-1:0];
  assign write_data = data_q;
  assign line_written = write_pointer_q;

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      write_pointer_q <= '0;
      free_lines_q <= (LINE_W + 1)'(LINES);
    end else begin
      write_pointer_q <= write_pointer_q + (LINE_W + 1)'(beat_q);
      free_lines_q <= free_lines_q - (LINE_W + 1)'(beat_q) + (LINE_W + 1)'(line_free);
    end
  end

  // ==========================================================================
  // Header queue
  // ==========================================================================

  logic                header_valid;
  logic [HEADER_W-1:0] header;
  logic [HEADER_W-1:0] header_queue_q [HEADER_DEPTH];
  logic [1:0]          header_read_q;
  logic [1:0]          header_write_q;
  logic [2:0]          header_count_q;
  logic                header_push;
  logic                header_pop;
  logic                queue_empty;

  assign header_valid = beat_q && sop_q;
  assign header = {dw_addr_q, dw_len_q, first_be_q, last_be_q, domain_q};
  assign queue_empty = header_count_q == '0;

  // lookup register
  logic                lookup_held_q;
  logic                lookup_valid_q;
  logic                lookup_free;
  logic                lookup_load;
  logic                lookup_accept;
  logic                lookup_held_next;
  logic [HEADER_W-1:0] lookup_next;
  logic [PAGE_W-1:0]   lookup_page_q;
  logic [EXTENT_W-1:0]  lookup_extent_q;
  logic [DOM_W-1:0]    lookup_domain_q;

  assign lookup_accept = lookup_valid_q && !lk_retry;
  assign lookup_free = !lookup_held_q || lookup_accept;
  assign lookup_load = lookup_free && (!queue_empty || header_valid);
  assign lookup_held_next = lookup_load || (lookup_held_q && !lookup_free);
  assign lookup_next = queue_empty ? header : header_queue_q[header_read_q];

  // A header bypasses the queue when the queue is empty and the lookup
  // register takes it in the same cycle.
  assign header_pop = lookup_load && !queue_empty;
  assign header_push = header_valid && !(lookup_load && queue_empty);

  always_ff @(posedge clk) begin
    if (header_push) begin
      header_queue_q[header_write_q] <= header;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      header_read_q <= '0;
      header_write_q <= '0;
      header_count_q <= '0;
    end else begin
      header_read_q <= header_read_q + 2'(header_pop);
      header_write_q <= header_write_q + 2'(header_push);
      header_count_q <= header_count_q + 3'(header_push) - 3'(header_pop);
    end
  end

  // ==========================================================================
  // Lookup request
  // ==========================================================================

  // A lookup starts only with room for its allocation one cycle after it.
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      lookup_held_q <= 1'b0;
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_held_q <= lookup_held_next;
      lookup_valid_q <= lookup_held_next && alloc_room;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_load) begin
      lookup_page_q <= lookup_next[HEADER_W-1 -: PAGE_W];
      lookup_extent_q <= lookup_next[DOM_W +: EXTENT_W];
      lookup_domain_q <= lookup_next[DOM_W-1:0];
    end
  end

  assign lk_valid = lookup_valid_q;
  assign lk_domain = lookup_domain_q;
  assign lk_page = lookup_page_q;

  // ==========================================================================
  // Allocation
  // ==========================================================================

  logic [PAGE_W-1:0]  alloc_page_q;
  logic [EXTENT_W-1:0] alloc_extent_q;
  logic [DOM_W-1:0]   alloc_domain_q;
  logic [EPOCH_W-1:0] alloc_epoch_q;

  // Copied in every lookup cycle, so a repeated lookup samples the epoch again.
  always_ff @(posedge clk) begin
    if (lookup_valid_q) begin
      alloc_page_q <= lookup_page_q;
      alloc_extent_q <= lookup_extent_q;
      alloc_domain_q <= lookup_domain_q;
      alloc_epoch_q <= cur_epoch;
    end
  end

  assign alloc_valid = lk_done;
  assign alloc_pending = lk_pending;
  assign alloc_xlat = lk_hit ? lk_frame : PFN_W'({lk_record, alloc_page_q[17:0]});
  assign {alloc_dw_offset, alloc_dw_len, alloc_first_be, alloc_last_be} = alloc_extent_q;
  assign alloc_domain = alloc_domain_q;
  assign alloc_page = alloc_page_q;
  assign alloc_size = lk_size;
  assign alloc_epoch = alloc_epoch_q;

  // ==========================================================================
  // Ready
  // ==========================================================================

  // The ready flop lets one more beat in after it is computed, so room is
  // kept for the beat accepted now and the one after it.
  logic lines_room;
  logic headers_room;

  assign lines_room = free_lines_q >= (LINE_W + 1)'(2) + (LINE_W + 1)'(beat_q);
  assign headers_room = header_count_q + 3'(header_valid) <= 3'(HEADER_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (port_rst) begin
      ing_ready_q <= 1'b0;
    end else begin
      ing_ready_q <= enable && !logic_rst && lines_room && headers_room;
    end
  end

  assign ing_ready = ing_ready_q;

  // ==========================================================================
  // Events
  // ==========================================================================

  assign ev_write = header_valid;
  assign ev_beat = beat_q;

endmodule
