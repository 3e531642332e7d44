// ============================================================================
// iwb_egress.sv -- AXI4 write issue, W queue and drain
// ============================================================================

module iwb_egress
  import iwb_pkg::*;
(
  input  logic                 clk,
  input  logic                 port_rst,
  input  logic                 logic_rst,
  input  logic                 test_enable,
  input  logic [3:0]           axi_cache,
  input  logic [2:0]           axi_prot,

  // issue stage
  input  logic                 iss_valid,
  input  logic [SLOT_W-1:0]    iss_slot,
  input  logic                 iss_pending,
  input  logic [PFN_W-1:0]     iss_xlat,
  input  logic [9:0]           iss_dw_offset,
  input  logic [5:0]           iss_dw_len,
  input  logic [3:0]           iss_first_be,
  input  logic [3:0]           iss_last_be,
  input  logic [SEQ_W-1:0]     iss_seq,
  input  logic [EPOCH_W-1:0]   iss_epoch,
  output logic                 iss_pop,

  // resolution of a waiting slot
  output logic                 res_valid,
  output logic [REC_W-1:0]     res_record,
  output logic                 res_release,
  input  logic                 res_done,
  input  logic                 res_state_valid,
  input  logic                 res_fault,
  input  logic [PFN_W-1:0]     res_pfn,
  input  logic [1:0]           res_size,
  input  logic [DOM_W-1:0]     res_domain,
  input  logic [PAGE_W-1:0]    res_page,

  // drain
  output logic                 drain_valid,

  // data buffer read
  output logic                 read_valid,
  output logic [LINE_W-1:0]    read_line,
  input  logic                 read_granted,
  input  logic [511:0]         read_data,

  // line ring
  input  logic [LINE_W:0]      line_written,
  output logic                 line_free,

  // AXI4 write address
  output logic                 m_axi_awvalid,
  input  logic                 m_axi_awready,
  output logic [PA_W-1:0]      m_axi_awaddr,
  output logic [7:0]           m_axi_awlen,
  output logic [3:0]           m_axi_awcache,
  output logic [2:0]           m_axi_awprot,
  output logic [EPOCH_W+SEQ_W-1:0] m_axi_awuser,

  // AXI4 write data
  output logic                 m_axi_wvalid,
  input  logic                 m_axi_wready,
  output logic [511:0]         m_axi_wdata,
  output logic [63:0]          m_axi_wstrb,
  output logic                 m_axi_wlast,

  // AXI4 write response
  input  logic                 m_axi_bvalid,
  output logic                 m_axi_bready,
  input  logic [1:0]           m_axi_bresp,

  // events and error capture
  output logic                 ev_fault,
  output logic                 ev_berror,
  output logic                 err_valid,
  output logic                 err_overflow,
  output logic [1:0]           err_cause,
  output logic [SEQ_W-1:0]     err_seq,
  output logic [PAGE_W-1:0]    err_page,
  output logic [DOM_W-1:0]     err_domain,
  output logic [SEQ_W-1:0]     last_seq
);

  localparam int COMMAND_DEPTH = 4;
  localparam int SKID_DEPTH = 3;
  localparam int W_CREDITS = SKID_DEPTH + 1;
  localparam int AW_W = PA_W + 8 + EPOCH_W + SEQ_W;
  localparam int W_W = 512 + 64 + 1;
  localparam logic [1:0] CAUSE_FAULT = 2'd1;
  localparam logic [1:0] CAUSE_BUS = 2'd2;

  // ==========================================================================
  // Resolution of a waiting slot
  // ==========================================================================

  logic               res_wait_q;
  logic               resolved_q;
  logic               resolved_fault_q;
  logic [PFN_W-1:0]   resolved_frame_q;
  logic [DOM_W-1:0]   resolved_domain_q;
  logic [PAGE_W-1:0]  resolved_page_q;
  logic               resolve_start;
  logic               resolve_end;
  logic [PFN_W-1:0]   resolve_frame;
  logic               pop;

  // The record is asked in the cycle its slot reaches the issue stage, and
  // again every second cycle while it is still pending.
  assign resolve_start = iss_valid && iss_pending && !resolved_q && !res_wait_q;
  assign resolve_end = res_done && (res_state_valid || res_fault);

  // large pages take the low page bits from the write
  always_comb begin
    case (res_size)
      SIZE_2M: resolve_frame = {res_pfn[PFN_W-1:9], iss_xlat[8:0]};
      SIZE_1G: resolve_frame = {res_pfn[PFN_W-1:18], iss_xlat[17:0]};
      default: resolve_frame = res_pfn;
    endcase
  end

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      res_wait_q <= 1'b0;
      resolved_q <= 1'b0;
    end else begin
      res_wait_q <= resolve_start;
      resolved_q <= (resolved_q || resolve_end) && !pop;
    end
  end

  // kept while the write waits for room
  always_ff @(posedge clk) begin
    if (resolve_end) begin
      resolved_fault_q <= res_fault;
      resolved_frame_q <= resolve_frame;
      resolved_domain_q <= res_domain;
      resolved_page_q <= res_page;
    end
  end

  assign res_valid = resolve_start;
  assign res_record = iss_xlat[23:18];
  assign res_release = resolve_end;

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic               issue_ready;
  logic               drop;
  logic               aw_room;
  logic               command_room;
  logic [PFN_W-1:0]   frame;
  logic [DOM_W-1:0]   fault_domain;
  logic [PAGE_W-1:0]  fault_page;
  logic [6:0]         end_dword;
  logic [2:0]         beats_minus_one;
  logic [1:0]         first_byte;

  // A resolution is used in the cycle it arrives, or later from its register.
  assign issue_ready = iss_valid && (!iss_pending || resolved_q || resolve_end);
  assign drop = iss_pending && (resolved_q ? resolved_fault_q : res_fault);
  assign pop = issue_ready && command_room && (drop || aw_room);
  assign iss_pop = pop;

  always_comb begin
    if (!iss_pending) begin
      frame = iss_xlat;
    end else if (resolved_q) begin
      frame = resolved_frame_q;
    end else begin
      frame = resolve_frame;
    end
  end

  assign fault_domain = resolved_q ? resolved_domain_q : res_domain;
  assign fault_page = resolved_q ? resolved_page_q : res_page;
  assign end_dword = {3'b000, iss_dw_offset[3:0]} + {1'b0, iss_dw_len};
  assign beats_minus_one = end_dword[6:4];

  // first enabled byte; a zero-length write keeps its DW address
  always_comb begin
    casez (iss_first_be)
      4'b???1: first_byte = 2'd0;
      4'b??10: first_byte = 2'd1;
      4'b?100: first_byte = 2'd2;
      4'b1000: first_byte = 2'd3;
      default: first_byte = 2'd0;
    endcase
  end

  // ==========================================================================
  // Write address channel
  // ==========================================================================

  logic               aw_push;
  logic [AW_W-1:0]    aw_entry;
  logic               aw_out_valid_q;
  logic [AW_W-1:0]    aw_out_q;
  logic               aw_skid_valid_q;
  logic [AW_W-1:0]    aw_skid_q;
  logic               aw_out_free;
  logic [3:0]         aw_cache_q;
  logic [2:0]         aw_prot_q;

  // A write is taken only with the skid register empty.
  assign aw_push = pop && !drop;
  assign aw_room = !aw_skid_valid_q;
  assign aw_out_free = !aw_out_valid_q || m_axi_awready;
  assign aw_entry = {frame, iss_dw_offset, first_byte, 5'b00000, beats_minus_one, iss_epoch, iss_seq};

  always_ff @(posedge clk) begin
    if (port_rst || logic_rst) begin
      aw_out_valid_q <= 1'b0;
      aw_skid_valid_q <= 1'b0;
    end else if (aw_out_free) begin
      aw_out_valid_q <= aw_skid_valid_q || aw_push;
      aw_skid_valid_q <= 1'b0;
    end else begin
      aw_skid_valid_q <= aw_skid_valid_q || aw_push;
    end
  end

  // attributes as held in the cycle before the AW is presented
  always_ff @(posedge clk) begin
    if (aw_out_free) begin
      aw_out_q <= aw_skid_valid_q ? aw_skid_q : aw_entry;
      aw_cache_q <= axi_cache;
      aw_prot_q <= axi_prot;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_push && !aw_out_free) begin
      aw_skid_q <= aw_entry;
    end
  end

  assign m_axi_awvalid = aw_out_valid_q;
  assign {m_axi_awaddr, m_axi_awlen, m_axi_awuser} = aw_out_q;
  assign m_axi_awcache = aw_cache_q;
  assign m_axi_awprot = aw_prot_q;

  // ==========================================================================
  // Write data commands
  // ==========================================================================

  // command: {drop, beats - 1, first DW, last DW, first BE, last BE}
  localparam int COMMAND_W = 1 + 3 + 4 + 4 + 4 + 4;

  logic [COMMAND_W-1:0] command_queue_q [COMMAND_DEPTH];
  logic [1:0]           command_read_q;
  logic [1:0]           command_write_q;
  logic [2:0]           command_count_q;
  logic [COMMAND_W-1:0] new_command;
  logic [COMMAND_W-1:0] head;
  logic                 head_valid;
  logic                 bypass;
  logic                 command_push;
  logic                 command_pop;
  logic                 head_drop;
  logic [2:0]           head_beats_minus_one;
  logic [3:0]           head_first_dword;
  logic [3:0]           head_last_dword;
  logic [3:0]           head_first_be;
  logic [3:0]           head_last_be;

  assign command_room = command_count_q != 3'(COMMAND_DEPTH);
  assign new_command = {drop, beats_minus_one, iss_dw_offset[3:0], end_dword[3:0], iss_first_be, iss_last_be};

  // A command popped from an empty queue starts its first line in the same cycle.
  assign bypass = command_count_q == '0;
  assign head_valid = !bypass || pop;
  assign head = bypass ? new_command : command_queue_q[command_read_q];
  assign {head_drop, head_beats_minus_one, head_first_dword, head_last_dword, head_first_be, head_last_be} = head;

  // ==========================================================================
  // Line read sequencer
  // ==========================================================================

  logic [LINE_W:0]      read_pointer_q;
  logic [2:0]           beat_index_q;
  logic [2:0]           credits_q;
  logic                 line_ready;
  logic                 request_free;
  logic                 consume;
  logic                 consume_drop;
  logic                 consume_read;
  logic                 head_done;
  logic                 w_depart;

  // request register, read at the banks in its cycle
  logic                 request_valid_q;
  logic                 request_first_q;
  logic                 request_last_q;
  logic [3:0]           request_first_dword_q;
  logic [3:0]           request_last_dword_q;
  logic [3:0]           request_first_be_q;
  logic [3:0]           request_last_be_q;
  logic [LINE_W-1:0]    request_line_q;

  assign line_ready = read_pointer_q != line_written;
  assign request_free = !request_valid_q || read_granted;

  // Dropped lines are skipped only with the request register empty, so that
  // at most one line is freed per cycle.
  assign consume_drop = head_valid && head_drop && line_ready && !request_valid_q;
  assign consume_read = head_valid && !head_drop && line_ready && request_free && credits_q != '0;
  assign consume = consume_drop || consume_read;
  assign head_done = consume && beat_index_q == head_beats_minus_one;

  assign command_push = pop && !(bypass && head_done);
  assign command_pop = head_done && !bypass;

  always_ff @(posedge clk) begin
    if (command_push) begin
      command_queue_q[command_write_q] <= new_command;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      command_read_q <= '0;
      command_write_q <= '0;
      command_count_q <= '0;
      beat_index_q <= '0;
      read_pointer_q <= '0;
    end else begin
      command_read_q <= command_read_q + 2'(command_pop);
      command_write_q <= command_write_q + 2'(command_push);
      command_count_q <= command_count_q + 3'(command_push) - 3'(command_pop);
      if (consume) begin
        beat_index_q <= head_done ? 3'd0 : beat_index_q + 3'd1;
      end
      read_pointer_q <= read_pointer_q + (LINE_W + 1)'(consume);
    end
  end

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      request_valid_q <= 1'b0;
    end else if (request_free) begin
      request_valid_q <= consume_read;
    end
  end

  always_ff @(posedge clk) begin
    if (consume_read) begin
      request_line_q <= read_pointer_q[LINE_W-1:0];
      request_first_q <= beat_index_q == '0;
      request_last_q <= beat_index_q == head_beats_minus_one;
      request_first_dword_q <= head_first_dword;
      request_last_dword_q <= head_last_dword;
      request_first_be_q <= head_first_be;
      request_last_be_q <= head_last_be;
    end
  end

  assign read_valid = request_valid_q;
  assign read_line = request_line_q;

  // A line is free once its read is granted or it is skipped.
  assign line_free = read_granted || consume_drop;

  // W queue credits, returned when a beat leaves
  assign w_depart = m_axi_wvalid && m_axi_wready;

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      credits_q <= 3'(W_CREDITS);
    end else begin
      credits_q <= credits_q - 3'(consume_read) + 3'(w_depart);
    end
  end

  // ==========================================================================
  // Read data and strobes
  // ==========================================================================

  logic                 landing_q;
  logic                 landing_first_q;
  logic                 landing_last_q;
  logic [3:0]           landing_first_dword_q;
  logic [3:0]           landing_last_dword_q;
  logic [3:0]           landing_first_be_q;
  logic [3:0]           landing_last_be_q;
  logic [15:0]          low_dwords;
  logic [15:0]          high_dwords;
  logic [63:0]          strobe;
  logic [W_W-1:0]       landing_entry;

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      landing_q <= 1'b0;
    end else begin
      landing_q <= read_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (read_granted) begin
      landing_first_q <= request_first_q;
      landing_last_q <= request_last_q;
      landing_first_dword_q <= request_first_dword_q;
      landing_last_dword_q <= request_last_dword_q;
      landing_first_be_q <= request_first_be_q;
      landing_last_be_q <= request_last_be_q;
    end
  end

  // DWs of the write in this beat
  assign low_dwords = landing_first_q ? {16{1'b1}} << landing_first_dword_q : {16{1'b1}};
  assign high_dwords = landing_last_q ? {16{1'b1}} >> (4'd15 - landing_last_dword_q) : {16{1'b1}};

  // The first DW takes the first BE; the last DW takes the last BE unless it
  // is also the first, as in a one-DW write, whose last BE is not used.
  always_comb begin
    for (int dword = 0; dword < 16; dword++) begin
      if (landing_first_q && landing_first_dword_q == 4'(dword)) begin
        strobe[4 * dword +: 4] = landing_first_be_q;
      end else if (landing_last_q && landing_last_dword_q == 4'(dword)) begin
        strobe[4 * dword +: 4] = landing_last_be_q;
      end else begin
        strobe[4 * dword +: 4] = {4{low_dwords[dword] && high_dwords[dword]}};
      end
    end
  end

  assign landing_entry = {read_data, strobe, landing_last_q};

  // ==========================================================================
  // Write data queue
  // ==========================================================================

  logic                 w_out_valid_q;
  logic [W_W-1:0]       w_out_q;
  logic [W_W-1:0]       skid_data [SKID_DEPTH];
  logic [1:0]           skid_read_q;
  logic [1:0]           skid_write_q;
  logic [1:0]           skid_count_q;
  logic                 skid_empty;
  logic                 w_out_free;
  logic                 w_out_load;
  logic                 skid_push;
  logic                 skid_pop;
  logic [1:0]           skid_read_next;
  logic [1:0]           skid_write_next;
  logic                 w_out_clk;
  logic [SKID_DEPTH-1:0] skid_load;
  logic [SKID_DEPTH-1:0] skid_clk;
  logic [SKID_DEPTH-1:0] skid_first_q;
  logic                 head_available;
  logic                 head_first;
  logic                 w_out_full_q;
  logic                 w_out_first_q;
  logic                 w_out_full_next;
  logic                 w_out_first_next;
  logic                 aw_present;
  logic [3:0]           aw_presented_q;
  logic [3:0]           aw_presented_next;

  // The first beat of a write waits in the output register with wvalid low
  // until its AW is presented; it never waits for awready, as a slave may
  // wait for wvalid before it raises awready. The register keeps taking
  // beats meanwhile, so the skid entries and the output register hold all
  // W_CREDITS beats.
  assign skid_empty = skid_count_q == '0;
  assign head_available = !skid_empty || landing_q;
  assign head_first = skid_empty ? landing_first_q : skid_first_q[skid_read_q];
  assign w_out_free = !w_out_full_q || w_depart;
  assign w_out_load = w_out_free && head_available;
  assign w_out_full_next = w_out_load || (w_out_full_q && !w_depart);
  assign w_out_first_next = w_out_load ? head_first : w_out_first_q;
  assign skid_pop = w_out_load && !skid_empty;
  assign skid_push = landing_q && !(w_out_load && skid_empty);
  assign skid_read_next = skid_read_q == 2'(SKID_DEPTH - 1) ? 2'd0 : skid_read_q + 2'd1;
  assign skid_write_next = skid_write_q == 2'(SKID_DEPTH - 1) ? 2'd0 : skid_write_q + 2'd1;

  // AWs presented whose first beat has not yet left
  assign aw_present = aw_out_free && (aw_skid_valid_q || aw_push);
  assign aw_presented_next = aw_presented_q + 4'(aw_present) - 4'(w_depart && w_out_first_q);

  always_ff @(posedge clk) begin
    if (port_rst || logic_rst) begin
      aw_presented_q <= '0;
    end else begin
      aw_presented_q <= aw_presented_next;
    end
  end

  // output register state and wvalid
  always_ff @(posedge clk) begin
    if (port_rst || logic_rst) begin
      w_out_full_q <= 1'b0;
      w_out_first_q <= 1'b0;
      w_out_valid_q <= 1'b0;
    end else begin
      w_out_full_q <= w_out_full_next;
      w_out_first_q <= w_out_first_next;
      w_out_valid_q <= w_out_full_next && (!w_out_first_next || aw_presented_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_first_q[skid_write_q] <= landing_first_q;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      skid_read_q <= '0;
      skid_write_q <= '0;
      skid_count_q <= '0;
    end else begin
      if (skid_pop) begin
        skid_read_q <= skid_read_next;
      end
      if (skid_push) begin
        skid_write_q <= skid_write_next;
      end
      skid_count_q <= skid_count_q + 2'(skid_push) - 2'(skid_pop);
    end
  end

  // output register
  iwb_clock_gate u_w_out_gate (
    .clk         (clk),
    .enable      (w_out_load || port_rst || logic_rst),
    .test_enable (test_enable),
    .gated_clk   (w_out_clk)
  );

  always_ff @(posedge w_out_clk) begin
    w_out_q <= skid_empty ? landing_entry : skid_data[skid_read_q];
  end

  // skid entries
  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    assign skid_load[entry] = skid_push && skid_write_q == 2'(entry);

    iwb_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load[entry] || port_rst || logic_rst),
      .test_enable (test_enable),
      .gated_clk   (skid_clk[entry])
    );

    logic [W_W-1:0] entry_q;

    always_ff @(posedge skid_clk[entry]) begin
      entry_q <= landing_entry;
    end

    assign skid_data[entry] = entry_q;
  end

  assign m_axi_wvalid = w_out_valid_q;
  assign {m_axi_wdata, m_axi_wstrb, m_axi_wlast} = w_out_q;

  // ==========================================================================
  // Write response and drain
  // ==========================================================================

  logic                 bready_q;
  logic                 b_accept;
  logic [1:0]           b_error_q;
  logic                 b_read_q;
  logic                 b_write_q;
  logic [1:0]           b_count_q;
  logic [1:0]           b_count_next;
  logic                 b_pop;
  logic [SLOTS-1:0]     dropped_q;
  logic [SLOT_W-1:0]    tail_q;
  logic [SLOT_W:0]      outstanding_q;
  logic                 tail_dropped;
  logic                 drain;
  logic                 drain_valid_q;
  logic                 bus_error;
  logic [SEQ_W-1:0]     drain_seq_q;
  logic [SEQ_W-1:0]     last_seq_q;

  // B queue of two, so that bready can be a flop; SLVERR and DECERR are errors
  assign b_accept = m_axi_bvalid && bready_q;
  assign b_count_next = b_count_q + 2'(b_accept) - 2'(b_pop);

  always_ff @(posedge clk) begin
    if (b_accept) begin
      b_error_q[b_write_q] <= m_axi_bresp >= 2'b10;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      bready_q <= 1'b0;
    end else begin
      bready_q <= !logic_rst && b_count_next <= 2'd1;
    end
  end

  assign m_axi_bready = bready_q;

  // B responses follow AW order, so the queue head belongs to the oldest
  // issued write that was not dropped.
  assign tail_dropped = dropped_q[tail_q];
  assign drain = outstanding_q != '0 && (tail_dropped || b_count_q != '0);
  assign b_pop = drain && !tail_dropped;
  assign bus_error = b_pop && b_error_q[b_read_q];

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      b_read_q <= 1'b0;
      b_write_q <= 1'b0;
      b_count_q <= '0;
      dropped_q <= '0;
      tail_q <= '0;
      outstanding_q <= '0;
      drain_valid_q <= 1'b0;
      drain_seq_q <= '0;
      last_seq_q <= '1;
    end else begin
      b_read_q <= b_read_q ^ b_pop;
      b_write_q <= b_write_q ^ b_accept;
      b_count_q <= b_count_next;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (pop && drop && iss_slot == SLOT_W'(slot)) begin
          dropped_q[slot] <= 1'b1;
        end else if (drain && tail_q == SLOT_W'(slot)) begin
          dropped_q[slot] <= 1'b0;
        end
      end
      tail_q <= tail_q + SLOT_W'(drain);
      outstanding_q <= outstanding_q + (SLOT_W + 1)'(pop) - (SLOT_W + 1)'(drain);
      drain_valid_q <= drain;
      if (drain) begin
        drain_seq_q <= drain_seq_q + 1'b1;
        last_seq_q <= drain_seq_q;
      end
    end
  end

  assign drain_valid = drain_valid_q;
  assign last_seq = last_seq_q;

  // ==========================================================================
  // Events and error capture
  // ==========================================================================

  logic                 fault;
  logic                 ev_fault_q;
  logic                 ev_berror_q;
  logic                 err_valid_q;
  logic                 err_overflow_q;
  logic [1:0]           err_cause_q;
  logic [SEQ_W-1:0]     err_seq_q;
  logic [PAGE_W-1:0]    err_page_q;
  logic [DOM_W-1:0]     err_domain_q;

  assign fault = pop && drop;

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      ev_fault_q <= 1'b0;
      ev_berror_q <= 1'b0;
      err_valid_q <= 1'b0;
      err_overflow_q <= 1'b0;
    end else begin
      ev_fault_q <= fault;
      ev_berror_q <= bus_error;
      err_valid_q <= fault || bus_error;
      err_overflow_q <= fault && bus_error;
    end
  end

  // The bus error belongs to the older write and is logged first.
  always_ff @(posedge clk) begin
    if (bus_error) begin
      err_cause_q <= CAUSE_BUS;
      err_seq_q <= drain_seq_q;
      err_page_q <= '0;
      err_domain_q <= '0;
    end else if (fault) begin
      err_cause_q <= CAUSE_FAULT;
      err_seq_q <= iss_seq;
      err_page_q <= fault_page;
      err_domain_q <= fault_domain;
    end
  end

  assign ev_fault = ev_fault_q;
  assign ev_berror = ev_berror_q;
  assign err_valid = err_valid_q;
  assign err_overflow = err_overflow_q;
  assign err_cause = err_cause_q;
  assign err_seq = err_seq_q;
  assign err_page = err_page_q;
  assign err_domain = err_domain_q;

endmodule
