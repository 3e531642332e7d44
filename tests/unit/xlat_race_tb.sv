// ============================================================================
// xlat_race_tb.sv -- directed response, kill and fault races, and responses
// on a tag whose request has not transferred
// ============================================================================

`timescale 1ns / 1ps

module xlat_race_tb #(
  parameter int STREAMS = 16
);
  import iwb_pkg::*;

  localparam int RECORDS = 2 * STREAMS;
  localparam int DEFAULT_LATENCY = 3;
  localparam longint BASE_PAGE = 64'h0_1234_5000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic port_rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;
  int   runs = 0;
  bit   verbose = 1'b0;

  always #1 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                 prefetch_enable;
  logic                 lk_valid;
  logic [DOM_W-1:0]     lk_domain;
  logic [PAGE_W-1:0]    lk_page;
  logic                 lk_retry;
  logic                 lk_done;
  logic                 lk_hit;
  logic                 lk_pending;
  logic [PFN_W-1:0]     lk_frame;
  logic [1:0]           lk_size;
  logic [REC_W-1:0]     lk_record;
  logic                 kill_valid;
  logic [1:0]           kill_scope;
  logic [DOM_W-1:0]     kill_domain;
  logic [PAGE_W-1:0]    kill_page;
  logic [5:0]           kill_am;
  logic                 res_valid;
  logic [REC_W-1:0]     res_record;
  logic                 res_release;
  logic                 res_done;
  logic                 res_state_valid;
  logic                 res_fault;
  logic [PFN_W-1:0]     res_pfn;
  logic [1:0]           res_size;
  logic [DOM_W-1:0]     res_domain;
  logic [PAGE_W-1:0]    res_page;
  logic                 request_valid;
  logic                 request_ready;
  logic [REC_W-1:0]     request_record;
  logic [DOM_W-1:0]     request_domain;
  logic [PAGE_W-1:0]    request_page;
  logic                 request_prefetch;
  logic                 response_valid;
  logic [REC_W-1:0]     response_record;
  logic [PFN_W-1:0]     response_pfn;
  logic [1:0]           response_size;
  logic                 response_fault;
  logic [RECORDS-1:0]   stale_records;
  logic                 ev_hit;
  logic                 ev_miss;
  logic                 ev_prefetch;
  logic                 iommu_treq_valid;
  logic                 iommu_treq_ready;
  logic [XTAG_W-1:0]    iommu_treq_tag;
  logic [DOM_W-1:0]     iommu_treq_domain;
  logic [PAGE_W-1:0]    iommu_treq_page;
  logic                 iommu_treq_prefetch;
  logic                 iommu_trsp_valid;
  logic                 iommu_trsp_ready;
  logic [XTAG_W-1:0]    iommu_trsp_tag;
  logic [PFN_W-1:0]     iommu_trsp_pfn;
  logic [1:0]           iommu_trsp_size;
  logic                 iommu_trsp_fault;

  iwb_stream_table #(.STREAMS(STREAMS)) u_table (
    .clk, .rst, .test_enable(1'b0), .prefetch_enable,
    .lk_valid, .lk_domain, .lk_page, .lk_retry, .lk_done, .lk_hit, .lk_pending,
    .lk_frame, .lk_size, .lk_record,
    .kill_valid, .kill_scope, .kill_domain, .kill_page, .kill_am,
    .res_valid, .res_record, .res_release, .res_done, .res_state_valid, .res_fault,
    .res_pfn, .res_size, .res_domain, .res_page,
    .request_valid, .request_ready, .request_record, .request_domain, .request_page,
    .request_prefetch,
    .response_valid, .response_record, .response_pfn, .response_size, .response_fault,
    .stale_records, .ev_hit, .ev_miss, .ev_prefetch
  );

  iwb_xlat_link #(.STREAMS(STREAMS)) u_link (
    .clk, .rst, .port_rst, .test_enable(1'b0),
    .iommu_treq_valid, .iommu_treq_ready, .iommu_treq_tag, .iommu_treq_domain,
    .iommu_treq_page, .iommu_treq_prefetch,
    .iommu_trsp_valid, .iommu_trsp_ready, .iommu_trsp_tag, .iommu_trsp_pfn,
    .iommu_trsp_size, .iommu_trsp_fault,
    .request_valid, .request_ready, .request_record, .request_domain, .request_page,
    .request_prefetch,
    .response_valid, .response_record, .response_pfn, .response_size, .response_fault,
    .stale_records
  );

  task automatic fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // ==========================================================================
  // Page table with versions
  // ==========================================================================

  // A version is one answer for one 4 KiB page. Requests accepted from its
  // start cycle on get it; a kill in cycle revoked ends its use by lookups
  // made after that cycle.
  typedef struct {
    longint     key;
    int         start;
    int         revoked;
    bit         fault;
  } version_t;

  version_t   versions [int];
  int         next_version;

  function automatic longint page_key(int domain, longint page);
    return (longint'(domain) << 47) | page;
  endfunction

  function automatic logic [PFN_W-1:0] version_pfn(int id);
    return PFN_W'(40'h00_0100_0000 + longint'(id));
  endfunction

  function automatic int add_version(int domain, longint page, int start, bit fault);
    version_t version;
    version.key = page_key(domain, page);
    version.start = start;
    version.revoked = -1;
    version.fault = fault;
    versions[next_version] = version;
    next_version++;
    return next_version - 1;
  endfunction

  // answer to a request accepted in cycle accepted: the newest version in force
  function automatic int answer_for(longint key, int accepted);
    int best;
    best = -1;
    foreach (versions[id]) begin
      if (versions[id].key == key && versions[id].start <= accepted) begin
        best = id;
      end
    end
    return best;
  endfunction

  function automatic void revoke(int id, int kill_cycle);
    versions[id].revoked = kill_cycle;
  endfunction

  // a translation used by a write looked up in cycle lookup
  task automatic check_frame(string what, int lookup, int domain, longint page, logic [PFN_W-1:0] pfn);
    int id;
    id = int'(pfn - 40'h00_0100_0000);
    if (!versions.exists(id) || versions[id].fault) begin
      fail($sformatf("%s of lookup %0d (dom %0d page %0h): frame %0h names no mapping", what, lookup, domain, page, pfn));
    end else if (versions[id].key != page_key(domain, page)) begin
      fail($sformatf("%s of lookup %0d (dom %0d page %0h): frame %0h of another page", what, lookup, domain, page, pfn));
    end else if (versions[id].revoked >= 0 && lookup > versions[id].revoked) begin
      fail($sformatf("%s of lookup %0d (dom %0d page %0h): frame %0h killed in cycle %0d", what, lookup, domain, page, pfn, versions[id].revoked));
    end
  endtask

  // ==========================================================================
  // IOMMU: answers every request with the version in force at acceptance
  // ==========================================================================

  typedef struct {
    int               tag;
    int               due;
    logic [PFN_W-1:0] pfn;
    bit               fault;
    longint           key;
  } answer_t;

  answer_t          answers [$];
  int               latency_of [longint];
  int               held_domain;
  bit               hold_answers;
  int               requests;
  int               responses;
  int               first_accept [longint];
  int               first_delivery [longint];
  int               last_accept [longint];
  int               last_delivery [longint];
  int               accept_count [longint];
  int               fault_delivery [longint][$];
  bit [XTAGS-1:0]   tag_out;

  // One response that the IOMMU was not asked for, transferred at edge
  // stray_edge (none when negative); it takes the place of a due answer.
  int               stray_edge = -1;
  logic [XTAG_W-1:0] stray_tag;
  logic [PFN_W-1:0] stray_pfn;
  bit               stray_fault;

  always @(negedge clk) begin
    int pick;
    iommu_trsp_valid <= 1'b0;
    iommu_trsp_tag <= '0;
    pick = -1;
    foreach (answers[i]) begin
      if (pick < 0 && answers[i].due <= cycle) begin
        pick = i;
      end
    end
    if (!rst && iommu_trsp_ready && cycle == stray_edge) begin
      iommu_trsp_valid <= 1'b1;
      iommu_trsp_tag <= stray_tag;
      iommu_trsp_pfn <= stray_pfn;
      iommu_trsp_size <= SIZE_4K;
      iommu_trsp_fault <= stray_fault;
    end else if (!rst && iommu_trsp_ready && pick >= 0) begin
      iommu_trsp_valid <= 1'b1;
      iommu_trsp_tag <= XTAG_W'(answers[pick].tag);
      iommu_trsp_pfn <= answers[pick].pfn;
      iommu_trsp_size <= SIZE_4K;
      iommu_trsp_fault <= answers[pick].fault;
    end
  end

  // ==========================================================================
  // Monitor: lookups, requests and responses of each cycle
  // ==========================================================================

  typedef struct {
    int               lookup;
    int               domain;
    longint           page;
    logic [REC_W-1:0] record;
    bit               must_fault;
  } waiter_t;

  waiter_t          waiters [$];
  bit               in_flight;
  waiter_t          flight;
  int               retries;
  int               load_edge;
  int               taken_tag [longint];

  always @(posedge clk) begin
    if (rst) begin
      in_flight = 1'b0;
    end else begin

      // result of the lookup of the previous cycle
      if (lk_done != in_flight) begin
        fail($sformatf("lk_done %0d, expected %0d", lk_done, in_flight));
      end
      if (in_flight && lk_hit) begin
        check_frame("hit", flight.lookup, flight.domain, flight.page, lk_frame);
      end
      if (in_flight && lk_pending) begin
        flight.record = lk_record;
        waiters.push_back(flight);
      end
      if (in_flight && lk_hit == lk_pending) begin
        fail("lookup result neither hit nor pending");
      end
      in_flight = 1'b0;

      // lookup of this cycle
      if (lk_valid && !lk_retry) begin
        in_flight = 1'b1;
        flight.lookup = cycle;
        flight.domain = int'(lk_domain);
        flight.page = longint'(lk_page);
        flight.must_fault = 1'b0;
      end
      if (lk_valid && lk_retry) begin
        retries++;
      end

      // edge that loads a request into the port register
      if (request_valid && request_ready) begin
        load_edge = cycle;
      end

      // a stray response must not reach the stream table
      if (stray_edge >= 0 && cycle == stray_edge + 1 && u_link.returned) begin
        fail($sformatf("response on tag %0d transferred at edge %0d, before its request's transfer, was delivered",
                       stray_tag, stray_edge));
      end

      // request taken by the IOMMU
      if (iommu_treq_valid && iommu_treq_ready) begin
        answer_t answer;
        longint key;
        int id;
        key = page_key(int'(iommu_treq_domain), longint'(iommu_treq_page));
        if (tag_out[iommu_treq_tag]) begin
          fail($sformatf("tag %0d reused before its response", iommu_treq_tag));
        end
        tag_out[iommu_treq_tag] = 1'b1;
        taken_tag[key] = int'(iommu_treq_tag);
        id = answer_for(key, cycle);
        answer.tag = int'(iommu_treq_tag);
        answer.key = key;
        answer.due = cycle + (latency_of.exists(key) ? latency_of[key] : DEFAULT_LATENCY) - 1;
        if (hold_answers && int'(iommu_treq_domain) == held_domain) begin
          answer.due = 1 << 30;
        end
        answer.fault = id < 0 || versions[id].fault;
        answer.pfn = answer.fault ? '0 : version_pfn(id);
        answers.push_back(answer);
        if (!first_accept.exists(key)) begin
          first_accept[key] = cycle;
        end
        last_accept[key] = cycle;
        accept_count[key] = accept_count.exists(key) ? accept_count[key] + 1 : 1;
        requests++;
      end

      // response delivered to the stream table in the next cycle
      if (iommu_trsp_valid && iommu_trsp_ready && cycle != stray_edge) begin
        foreach (answers[i]) begin
          if (answers[i].tag == int'(iommu_trsp_tag) && answers[i].due <= cycle) begin
            if (!first_delivery.exists(answers[i].key)) begin
              first_delivery[answers[i].key] = cycle + 1;
            end
            last_delivery[answers[i].key] = cycle + 1;
            if (answers[i].fault) begin
              fault_delivery[answers[i].key].push_back(cycle + 1);
            end
            answers.delete(i);
            break;
          end
        end
        tag_out[iommu_trsp_tag] = 1'b0;
        responses++;
      end
    end
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Resolution of waiting writes in arrival order
  // ==========================================================================

  bit               resolving;
  int               resolve_state;
  int               head_wait;
  int               resolved_valid;
  int               resolved_fault;
  waiter_t          head;

  // A fault goes to a write that waited on the faulted request, so its
  // lookup came no later than the delivery of that fault.
  task automatic check_fault(waiter_t waiter);
    longint key;
    bit found;
    key = page_key(waiter.domain, waiter.page);
    found = 1'b0;
    if (fault_delivery.exists(key)) begin
      foreach (fault_delivery[key][i]) begin
        if (fault_delivery[key][i] >= waiter.lookup) begin
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      fail($sformatf("fault for lookup %0d (dom %0d page %0h) with no fault delivered after it",
                     waiter.lookup, waiter.domain, waiter.page));
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_release <= 1'b0;
      res_record <= '0;
      resolve_state = 0;
      head_wait = 0;
    end else begin
      res_valid <= 1'b0;
      res_release <= 1'b0;
      case (resolve_state)
        0: begin
          if (resolving && waiters.size() > 0) begin
            head = waiters[0];
            res_valid <= 1'b1;
            res_record <= head.record;
            resolve_state = 1;
          end
        end
        1: begin
          resolve_state = 2;
        end
        default: begin
          if (!res_done) begin
            fail("res_done missing");
          end
          if (res_state_valid || res_fault) begin
            if (int'(res_domain) != head.domain || longint'(res_page) != head.page) begin
              fail($sformatf("record %0d holds dom %0d page %0h, write has dom %0d page %0h",
                             head.record, res_domain, res_page, head.domain, head.page));
            end
            if (res_state_valid && head.must_fault) begin
              fail($sformatf("write of lookup %0d (dom %0d page %0h) issued, its request faulted",
                             head.lookup, head.domain, head.page));
            end
            if (res_state_valid) begin
              resolved_valid++;
              check_frame("resolution", head.lookup, head.domain, head.page, res_pfn);
            end else begin
              resolved_fault++;
              check_fault(head);
            end
            res_release <= 1'b1;
            res_record <= head.record;
            void'(waiters.pop_front());
            head_wait = 0;
          end else begin
            head_wait++;
            if (head_wait > 2000) begin
              fail($sformatf("record %0d never resolved", head.record));
              head_wait = 0;
            end
          end
          resolve_state = 0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  // Inputs change at the falling edge; one-cycle requests are cleared at the
  // next falling edge.
  task automatic step(int count = 1);
    repeat (count) begin
      @(negedge clk);
      lk_valid = 1'b0;
      kill_valid = 1'b0;
      lk_domain = '0;
      lk_page = '0;
    end
  endtask

  task automatic step_to(int target);
    while (cycle < target) begin
      step();
    end
  endtask

  task automatic lookup(int domain, longint page);
    lk_valid = 1'b1;
    lk_domain = DOM_W'(domain);
    lk_page = PAGE_W'(page);
  endtask

  task automatic kill(int domain, longint page);
    kill_valid = 1'b1;
    kill_scope = 2'd2;
    kill_domain = DOM_W'(domain);
    kill_page = PAGE_W'(page);
    kill_am = '0;
  endtask

  // reset and a clean bench state for each run
  task automatic restart();
    port_rst = 1'b1;
    rst = 1'b1;
    step(4);
    port_rst = 1'b0;
    step();
    rst = 1'b0;
    answers.delete();
    waiters.delete();
    versions.delete();
    latency_of.delete();
    first_accept.delete();
    first_delivery.delete();
    last_accept.delete();
    last_delivery.delete();
    accept_count.delete();
    fault_delivery.delete();
    taken_tag.delete();
    stray_edge = -1;
    load_edge = -1;
    tag_out = '0;
    next_version = 0;
    hold_answers = 1'b0;
    resolving = 1'b0;
    requests = 0;
    responses = 0;
    prefetch_enable = 1'b1;
    iommu_treq_ready = 1'b1;
    step(3);
    runs++;
  endtask

  // every write resolved, every tag back, nothing left to send
  task automatic settle(string name);
    int limit;
    resolving = 1'b1;
    hold_answers = 1'b0;
    foreach (answers[i]) begin
      if (answers[i].due > cycle + 8) begin
        answers[i].due = cycle + 8;
      end
    end
    limit = cycle + 3000;
    while ((waiters.size() > 0 || answers.size() > 0 || request_valid || iommu_treq_valid
            || u_link.busy_q != '0) && cycle < limit) begin
      step();
    end
    step(4);
    if (waiters.size() > 0 || u_link.busy_q != '0 || requests != responses) begin
      fail($sformatf("%s: not settled, %0d writes waiting, tags %h, %0d requests, %0d responses",
                     name, waiters.size(), u_link.busy_q, requests, responses));
    end
  endtask

  // ==========================================================================
  // Kill or replacement against the response of the record's request
  // ==========================================================================

  // Offset of the kill or replacement from the cycle in which the raced
  // response reaches the stream table, by kind of run; a request not yet
  // taken by the IOMMU at that cycle counts as early.
  localparam int KIND_DEMAND = 0;
  localparam int KIND_PREFETCH = 1;
  localparam int KIND_REPLACE = 2;

  int offsets_seen [3][int];
  int early_seen [3];

  task automatic note_offset(int kind, int event_cycle, longint key);
    if (!first_accept.exists(key) || first_accept[key] > event_cycle) begin
      early_seen[kind]++;
      if (verbose) $display("run kind %0d: event in cycle %0d, request not yet taken", kind, event_cycle);
    end else if (!first_delivery.exists(key)) begin
      fail($sformatf("run kind %0d: the raced request never got its response", kind));
    end else begin
      offsets_seen[kind][event_cycle - first_delivery[key]] = 1;
      if (verbose) $display("run kind %0d: event in cycle %0d, response delivered in cycle %0d, offset %0d",
                            kind, event_cycle, first_delivery[key], event_cycle - first_delivery[key]);
    end
  endtask

  // The IOMMU holds iommu_treq_ready low for stall cycles from the cycle
  // before a kill or replacement, so that requests wait in both registers.
  task automatic stall_requests(int stall);
    if (stall > 0) begin
      fork
        begin
          iommu_treq_ready = 1'b0;
          repeat (stall) @(negedge clk);
          iommu_treq_ready = 1'b1;
        end
      join_none
    end
  endtask

  // A demand record with a waiting write, killed at a delay after its lookup.
  task automatic kill_demand(int delay, int latency, int stall);
    int start;
    int kill_cycle;
    int old_id;
    longint page;
    longint key;
    restart();
    page = BASE_PAGE + longint'(delay);
    key = page_key(1, page);
    old_id = add_version(1, page, 0, 1'b0);
    latency_of[key] = latency;
    start = cycle;
    lookup(1, page);
    step_to(start + delay - 1);
    stall_requests(stall);
    step();
    kill_cycle = cycle;
    kill(1, page);
    revoke(old_id, kill_cycle);
    void'(add_version(1, page, kill_cycle + 1, 1'b0));
    for (int turn = 0; turn < 12; turn++) begin
      step(2);
      lookup(1, page);
    end
    step(20);
    note_offset(KIND_DEMAND, kill_cycle, key);
    settle($sformatf("kill_demand delay %0d latency %0d stall %0d", delay, latency, stall));
  endtask

  // A prefetched next record with no waiting write, killed at a delay after
  // the hit that sent the prefetch.
  task automatic kill_prefetch(int delay, int latency, int stall);
    int start;
    int kill_cycle;
    int old_id;
    longint page;
    longint key;
    restart();
    page = BASE_PAGE + 64 + 2 * longint'(delay);
    key = page_key(1, page + 1);
    void'(add_version(1, page, 0, 1'b0));
    old_id = add_version(1, page + 1, 0, 1'b0);
    latency_of[key] = latency;
    lookup(1, page);
    step(12);
    resolving = 1'b1;
    step(6);
    resolving = 1'b0;
    start = cycle;
    lookup(1, page);
    step_to(start + delay - 1);
    stall_requests(stall);
    step();
    kill_cycle = cycle;
    kill(1, page + 1);
    revoke(old_id, kill_cycle);
    void'(add_version(1, page + 1, kill_cycle + 1, 1'b0));
    for (int turn = 0; turn < 12; turn++) begin
      step(2);
      lookup(1, page + 1);
    end
    step(20);
    note_offset(KIND_PREFETCH, kill_cycle, key);
    settle($sformatf("kill_prefetch delay %0d latency %0d stall %0d", delay, latency, stall));
  endtask

  // Pages of the writes that hold the other entries. A kill compares a
  // PENDING record at 1 GiB, so the first one lies in a 1 GiB page of its own.
  function automatic longint blocker_page(int entry);
    return BASE_PAGE + 1024 + longint'(entry) + (entry == 1 ? 64'h4_0000 : 64'h0);
  endfunction

  // The only free entry holds a prefetch in flight when a miss of another
  // domain replaces it. The late response must reach neither record, so a
  // lookup of that page by the new domain never hits. With queued set, a
  // killed waiting record sends its request again just before the prefetch
  // and the IOMMU holds it, so the prefetch waits in the stream table's
  // request register.
  task automatic replace_prefetch(int delay, int latency, int stall, bit queued = 1'b0);
    int start;
    int replace_cycle;
    longint page;
    longint other;
    longint key;
    restart();
    page = BASE_PAGE + 256 + 2 * longint'(delay);
    other = BASE_PAGE + 512 + 2 * longint'(delay);
    key = page_key(1, page + 1);
    void'(add_version(1, page, 0, 1'b0));
    void'(add_version(1, page + 1, 0, 1'b0));
    void'(add_version(3, other, 0, 1'b0));
    void'(add_version(3, other + 1, 0, 1'b0));
    latency_of[key] = latency;
    latency_of[page_key(3, other + 1)] = 30;

    // entry 0 for the stream, every other entry held by a waiting write
    lookup(1, page);
    step(12);
    resolving = 1'b1;
    step(6);
    resolving = 1'b0;
    hold_answers = 1'b1;
    held_domain = 2;
    for (int entry = 1; entry < STREAMS; entry++) begin
      void'(add_version(2, blocker_page(entry), 0, 1'b0));
      step();
      lookup(2, blocker_page(entry));
    end
    step(2 * STREAMS + 8);
    if (u_table.candidate != STREAMS'(1)) begin
      fail($sformatf("replace_prefetch: free entries %b, expected entry 0 alone", u_table.candidate));
    end

    // prefetch of page + 1, then the replacing miss
    start = cycle;
    lookup(1, page);
    if (queued) begin
      kill(2, blocker_page(1));
      stall_requests(8);
    end
    step_to(start + delay - 1);
    stall_requests(stall);
    step();
    replace_cycle = cycle;
    lookup(3, other);
    for (int turn = 0; turn < 18; turn++) begin
      step(2);
      lookup(3, (turn % 3 == 0) ? page + 1 : ((turn % 3 == 1) ? other : other + 1));
    end
    step(20);
    note_offset(KIND_REPLACE, replace_cycle, key);
    settle($sformatf("replace_prefetch delay %0d latency %0d stall %0d queued %0d", delay, latency, stall, queued));

    // the stream of the new domain goes on from its own translations
    lookup(3, other);
    step(4);
    lookup(3, other + 1);
    step(20);
    settle("replace_prefetch follow-up");
  endtask

  // ==========================================================================
  // Fault with waiting writes, then the page is mapped
  // ==========================================================================

  // Two writes wait on a demand request that faults. When prefetched is set
  // they joined a prefetch, which faults first and is sent again as a demand.
  // A third write to the page is looked up at offset from the delivery of the
  // demand fault (none for NO_THIRD); the page is mapped from that delivery
  // on, without a kill, unless mapped is clear. With crowded set, every other
  // entry is held by a waiting write, so the third write can only be refused.
  localparam int NO_THIRD = 99;

  task automatic fault_waiters(int offset, bit mapped, bit prefetched, bit crowded = 1'b0);
    int delivery;
    int record;
    int earlier;
    int limit;
    longint page;
    longint key;
    string name;
    restart();
    name = $sformatf("fault_waiters offset %0d mapped %0d prefetched %0d crowded %0d", offset, mapped,
                     prefetched, crowded);
    page = BASE_PAGE + 4096 + 4 * longint'(offset + 8) + (prefetched ? 1024 : 0);
    key = page_key(1, page);
    latency_of[key] = 12;
    if (prefetched) begin
      void'(add_version(1, page - 1, 0, 1'b0));
      lookup(1, page - 1);
      step(12);
      resolving = 1'b1;
      step(6);
      resolving = 1'b0;
    end
    if (crowded) begin
      hold_answers = 1'b1;
      held_domain = 2;
      for (int entry = 1; entry < STREAMS; entry++) begin
        void'(add_version(2, blocker_page(entry), 0, 1'b0));
        lookup(2, blocker_page(entry));
        step();
      end
      step(STREAMS + 4);
    end
    if (prefetched) begin
      lookup(1, page - 1);
      step(6);
    end
    void'(add_version(1, page, 0, 1'b1));
    lookup(1, page);
    step(2);
    lookup(1, page);
    step();

    // delivery of the demand fault, from the acceptance of its request
    limit = cycle + 200;
    while (!accept_count.exists(key) || accept_count[key] < (prefetched ? 2 : 1)) begin
      step();
      if (cycle > limit) begin
        fail({name, ": demand request not sent"});
        return;
      end
    end
    delivery = last_accept[key] + 12;
    if (mapped) begin
      void'(add_version(1, page, delivery, 1'b0));
    end
    if (offset != NO_THIRD) begin
      step_to(delivery + offset);
      earlier = waiters.size();
      lookup(1, page);
      if (crowded && offset >= 1 && u_table.candidate != '0) begin
        fail($sformatf("%s: free entries %b, expected none", name, u_table.candidate));
      end
    end
    step_to(delivery + (offset > 0 && offset != NO_THIRD ? offset : 0) + 3);

    // the faulted record is hidden and kept; a later write uses another record
    if (!last_delivery.exists(key) || last_delivery[key] != delivery) begin
      fail($sformatf("%s: fault delivered in cycle %0d, expected %0d", name,
                     last_delivery.exists(key) ? last_delivery[key] : -1, delivery));
    end
    foreach (waiters[i]) begin
      if (waiters[i].page == page && waiters[i].lookup <= delivery) begin
        waiters[i].must_fault = 1'b1;
      end
    end
    record = -1;
    foreach (waiters[i]) begin
      if (record < 0 && waiters[i].page == page) begin
        record = int'(waiters[i].record);
      end
    end
    if (record < 0 || u_table.state_q[record] != 3'd4) begin
      fail($sformatf("%s: record %0d state %0d, expected FAULTED", name, record,
                     record < 0 ? -1 : int'(u_table.state_q[record])));
    end
    if (offset != NO_THIRD && offset >= 1) begin
      if ((waiters.size() != earlier + 1 && !crowded) || (waiters.size() == earlier + 1 && int'(waiters[$].record) == record)) begin
        fail($sformatf("%s: write after the fault waits on record %0d, the faulted record is %0d", name,
                       waiters.size() > 0 ? int'(waiters[$].record) : -1, record));
      end
    end
    step(30);
    settle(name);
    if (record >= 0 && u_table.state_q[record] != 3'd0) begin
      fail($sformatf("%s: record %0d not freed after its writes", name, record));
    end
  endtask

  // ==========================================================================
  // Response on a tag whose request has not transferred
  // ==========================================================================

  // A write misses and its demand request is loaded at edge L, lookup_to_load
  // edges after its lookup, with tag 0. The IOMMU holds iommu_treq_ready low
  // for hold edges after L, so the request transfers at T = L + 1 + hold. A
  // response on tag 0, with frame of no mapping and with or without the
  // fault bit, is transferred at edge L + offset. Up to T it must be ignored,
  // and the write must take the IOMMU's own answer, which comes five edges
  // after T. At T + 1 the tag is outstanding: there the IOMMU's own answer is
  // transferred, with the fault bit of the page, and must be delivered.
  localparam int STRAY_LATENCY = 6;

  int lookup_to_load;
  int stray_faults_before;

  task automatic stray_response(int hold, int offset, bit fault);
    int lookup_edge;
    int transfer_edge;
    bit answer_early;
    longint page;
    longint key;
    string name;
    restart();
    name = $sformatf("stray_response hold %0d offset %0d fault %0d", hold, offset, fault);
    prefetch_enable = 1'b0;
    iommu_treq_ready = 1'b0;
    page = BASE_PAGE + 8192;
    key = page_key(1, page);
    answer_early = offset == hold + 2;
    void'(add_version(1, page, 0, answer_early && fault));
    latency_of[key] = answer_early ? 2 : STRAY_LATENCY;
    step();
    lookup_edge = cycle;
    transfer_edge = lookup_edge + lookup_to_load + 1 + hold;
    if (!answer_early) begin
      stray_edge = lookup_edge + lookup_to_load + offset;
      stray_tag = '0;
      stray_pfn = PFN_W'(40'h00_0300_0000 + longint'(offset));
      stray_fault = fault;
    end
    lookup(1, page);
    step_to(transfer_edge);
    iommu_treq_ready = 1'b1;
    step(3);
    if (load_edge != lookup_edge + lookup_to_load) begin
      fail($sformatf("%s: request loaded at edge %0d, expected %0d", name, load_edge, lookup_edge + lookup_to_load));
    end
    if (!first_accept.exists(key) || first_accept[key] != transfer_edge || taken_tag[key] != 0) begin
      fail($sformatf("%s: request transferred at edge %0d with tag %0d, expected edge %0d with tag 0", name,
                     first_accept.exists(key) ? first_accept[key] : -1,
                     taken_tag.exists(key) ? taken_tag[key] : -1, transfer_edge));
    end
    step(STRAY_LATENCY + 4);
    if (!first_delivery.exists(key)
        || first_delivery[key] != transfer_edge + (answer_early ? 2 : STRAY_LATENCY)) begin
      fail($sformatf("%s: answer delivered at edge %0d, expected %0d", name,
                     first_delivery.exists(key) ? first_delivery[key] : -1,
                     transfer_edge + (answer_early ? 2 : STRAY_LATENCY)));
    end
    if (waiters.size() != 1 || waiters[0].page != page) begin
      fail($sformatf("%s: %0d writes waiting, expected the one write", name, waiters.size()));
    end else begin
      waiters[0].must_fault = answer_early && fault;
    end
    settle(name);
    if (resolved_fault != stray_faults_before + (answer_early && fault ? 1 : 0)) begin
      fail($sformatf("%s: %0d writes dropped, expected %0d", name, resolved_fault - stray_faults_before,
                     answer_early && fault ? 1 : 0));
    end
    stray_faults_before = resolved_fault;
  endtask

  // edges from a lookup that misses to the load of its request, with the
  // link idle
  task automatic stray_calibrate();
    int lookup_edge;
    restart();
    prefetch_enable = 1'b0;
    void'(add_version(1, BASE_PAGE + 8192, 0, 1'b0));
    step();
    lookup_edge = cycle;
    lookup(1, BASE_PAGE + 8192);
    step(12);
    lookup_to_load = load_edge - lookup_edge;
    if (load_edge < 0 || lookup_to_load < 1 || lookup_to_load > 8) begin
      fail($sformatf("stray_calibrate: request loaded at edge %0d after lookup at %0d", load_edge, lookup_edge));
      lookup_to_load = 2;
    end
    settle("stray_calibrate");
    stray_faults_before = resolved_fault;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int latencies [3] = '{2, 6, 14};
    int stray_holds [3] = '{0, 1, 4};
    lk_valid = 1'b0;
    kill_valid = 1'b0;
    res_valid = 1'b0;
    iommu_treq_ready = 1'b0;
    iommu_trsp_valid = 1'b0;
    prefetch_enable = 1'b1;
    kill_scope = '0;
    kill_domain = '0;
    kill_page = '0;
    kill_am = '0;
    lk_domain = '0;
    lk_page = '0;
    verbose = $test$plusargs("verbose");

    // case: kill and replacement in every cycle around the response
    foreach (latencies[l]) begin
      for (int stall = 0; stall <= 3; stall += 3) begin
        for (int delay = 1; delay <= 14; delay++) begin
          kill_demand(delay, latencies[l], stall);
          kill_prefetch(delay, latencies[l], stall);
          replace_prefetch(delay, latencies[l], stall);
        end
      end
    end
    for (int delay = 1; delay <= 10; delay++) begin
      replace_prefetch(delay, 14, 0, 1'b1);
    end
    for (int kind = 0; kind < 3; kind++) begin
      if (early_seen[kind] == 0) begin
        fail($sformatf("run kind %0d: no kill or replacement before the IOMMU took the request", kind));
      end
      for (int offset = -3; offset <= 3; offset++) begin
        if (!offsets_seen[kind].exists(offset)) begin
          fail($sformatf("run kind %0d: no kill or replacement %0d cycles from the response's delivery", kind, offset));
        end
      end
    end

    // case: fault with waiting writes, a third write at every offset
    for (int offset = -3; offset <= 3; offset++) begin
      fault_waiters(offset, 1'b1, 1'b0);
      fault_waiters(offset, 1'b1, 1'b1);
    end
    for (int offset = 1; offset <= 3; offset++) begin
      fault_waiters(offset, 1'b1, 1'b0, 1'b1);
      fault_waiters(offset, 1'b1, 1'b1, 1'b1);
    end
    fault_waiters(NO_THIRD, 1'b1, 1'b0);
    fault_waiters(2, 1'b0, 1'b0);
    fault_waiters(2, 1'b0, 1'b1);

    // case: a response at every edge from one before the load of its tag's
    // request to one after the request's transfer, the request transferring
    // at the edge after its load or held on the port
    stray_calibrate();
    foreach (stray_holds[h]) begin
      for (int offset = -1; offset <= stray_holds[h] + 2; offset++) begin
        stray_response(stray_holds[h], offset, 1'b0);
        stray_response(stray_holds[h], offset, 1'b1);
      end
    end

    $display("runs %0d, resolved %0d valid %0d fault, lookups refused %0d", runs, resolved_valid,
             resolved_fault, retries);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #4000000;
    $display("ERROR: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
