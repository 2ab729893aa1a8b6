// ============================================================================
// ptw_slice_tb.sv  Self-checking testbench of one slice
// ============================================================================

`timescale 1ns / 1ps

module ptw_slice_tb;

  import ptw_pkg::*;
  import ptw_ref_pkg::*;

  localparam int     TAGS           = 24;
  localparam longint WATCHDOG       = 4000;
  localparam int     RESET_CYCLES   = 32;
  localparam int     HIT_LIMIT      = 5;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  real    period_ns = 1.176;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(negedge clk) begin
    cycle++;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                  req_valid = 1'b0;
  logic                  req_ready;
  logic [TAG_W-1:0]      req_tag = '0;
  logic [VPN_W-1:0]      req_vpn = '0;
  logic [ASID_W-1:0]     req_asid = '0;
  logic [PPN_W-1:0]      req_root = '0;
  logic [2:0]            req_access = '0;
  logic                  req_nocache = 1'b0;

  logic                  pte_req_valid;
  logic                  pte_req_ready = 1'b0;
  logic [TAG_W-1:0]      pte_req_tag;
  logic [WALKER_W-1:0]   pte_req_walker;
  logic [1:0]            pte_req_level;
  logic [PTE_ADDR_W-1:0] pte_req_addr;
  logic [2:0]            pte_req_access;
  logic [2:0]            pte_req_perm;
  logic                  pte_req_cached;
  logic                  pte_req_nocache;

  logic                  pte_rsp_valid = 1'b0;
  logic [WALKER_W-1:0]   pte_rsp_walker = '0;
  logic [PTE_W-1:0]      pte_rsp_data = '0;
  logic                  pte_rsp_done = 1'b0;

  logic                  pte_done_valid;
  logic                  pte_done_ready = 1'b0;
  logic [TAG_W-1:0]      pte_done_tag;

  logic                  inv_valid = 1'b0;
  logic                  inv_ready;
  logic [1:0]            inv_kind = '0;
  logic [ASID_W-1:0]     inv_asid = '0;
  logic [VPN_W-1:0]      inv_vpn = '0;
  logic                  inv_ack;

  logic                  scan_en = 1'b0;
  logic [3:0]            scan_in = '0;
  logic [3:0]            scan_out;

  ptw_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_tag         (req_tag),
    .req_vpn         (req_vpn),
    .req_asid        (req_asid),
    .req_root        (req_root),
    .req_access      (req_access),
    .req_nocache     (req_nocache),
    .pte_req_valid   (pte_req_valid),
    .pte_req_ready   (pte_req_ready),
    .pte_req_tag     (pte_req_tag),
    .pte_req_walker  (pte_req_walker),
    .pte_req_level   (pte_req_level),
    .pte_req_addr    (pte_req_addr),
    .pte_req_access  (pte_req_access),
    .pte_req_perm    (pte_req_perm),
    .pte_req_cached  (pte_req_cached),
    .pte_req_nocache (pte_req_nocache),
    .pte_rsp_valid   (pte_rsp_valid),
    .pte_rsp_walker  (pte_rsp_walker),
    .pte_rsp_data    (pte_rsp_data),
    .pte_rsp_done    (pte_rsp_done),
    .pte_done_valid  (pte_done_valid),
    .pte_done_ready  (pte_done_ready),
    .pte_done_tag    (pte_done_tag),
    .inv_valid       (inv_valid),
    .inv_ready       (inv_ready),
    .inv_kind        (inv_kind),
    .inv_asid        (inv_asid),
    .inv_vpn         (inv_vpn),
    .inv_ack         (inv_ack),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  ptw_random     rng;
  ptw_ref_model  model;
  string         test_name;
  int            errors = 0;

  typedef struct {
    logic [VPN_W-1:0]  vpn;
    logic [ASID_W-1:0] asid;
    logic [2:0]        access;
    bit                nocache;
  } dispatch_t;

  typedef struct {
    int               walker;
    int               tag;
    int               level;
    bit               error;
    longint           due;
    logic [PTE_W-1:0] data;
    bit               done;
  } response_t;

  dispatch_t dispatch_queue [$];
  response_t response_queue [$];

  // Walk state by MST tag
  bit                walk_active     [TAGS];
  logic [VPN_W-1:0]  walk_vpn        [TAGS];
  logic [ASID_W-1:0] walk_asid       [TAGS];
  logic [PPN_W-1:0]  walk_root       [TAGS];
  logic [2:0]        walk_access     [TAGS];
  bit                walk_nocache    [TAGS];
  longint            walk_start      [TAGS];
  int                walk_level      [TAGS];
  int                walk_first      [TAGS];
  bit                walk_cached     [TAGS];
  bit                walk_reading    [TAGS];
  bit                walk_fault      [TAGS];
  bit                walk_current    [TAGS];
  logic [2:0]        walk_perm       [TAGS];
  logic [PPN_W-1:0]  walk_table      [TAGS];
  int unsigned       walk_floor      [TAGS];
  int                walk_latency    [TAGS];

  bit                walker_busy     [WALKERS];
  int                walker_tag      [WALKERS];

  // Fences from invalidations and resets
  int unsigned       floor_state = 0;
  logic [1:0]        fence_kind  [$];
  logic [ASID_W-1:0] fence_asid  [$];
  logic [VPN_W-1:0]  fence_vpn   [$];
  int unsigned       fence_state [$];

  // Knobs
  int     pte_ready_percent  = 100;
  int     done_ready_percent = 100;
  int     dispatch_percent   = 100;
  int     latency_min        = 2;
  int     latency_max        = 12;
  int     error_percent      = 0;
  int     nocache_percent    = 0;
  int     hold_level         = 0;
  bit     release_walks      = 1'b0;
  bit     in_reset           = 1'b1;

  // Results
  longint walks_done = 0;
  longint first_level_count [1:4];
  longint slice_faults = 0;
  int     hit_latency_best = -1;
  int     last_first_level = 0;
  int     last_latency = -1;
  logic [2:0] last_perm;
  longint inv_acks = 0;
  longint inv_sent = 0;
  bit     inv_busy = 1'b0;
  longint ready_low_in_burst = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Expected walks
  // ==========================================================================
  function automatic int unsigned floor_for(int tag);
    int unsigned result;
    ptw_walk_t   current;
    result = floor_state;
    current = model.walk(walk_root[tag], walk_vpn[tag], walk_access[tag]);
    foreach (fence_state[i]) begin
      if (fence_state[i] > result
          && model.covers(fence_kind[i], fence_asid[i], fence_vpn[i], walk_asid[tag], walk_vpn[tag], current.outcome.size)) begin
        result = fence_state[i];
      end
    end
    return result;
  endfunction

  // The first read of a walk must sit on the walk of some state since the floor
  function automatic bit first_read_allowed(int tag, int level, logic [PTE_ADDR_W-1:0] address, logic [2:0] perm,
                                            output bit current);
    int unsigned states [$];
    ptw_walk_t   result;
    bit          allowed;

    allowed = 1'b0;
    current = 1'b0;
    model.walk_states(walk_root[tag], walk_vpn[tag], walk_floor[tag], states);
    foreach (states[i]) begin
      result = model.walk_at(walk_root[tag], walk_vpn[tag], walk_access[tag], states[i]);
      if (level >= result.final_level && result.address[level-1] == address && result.perm_above[level-1] == perm) begin
        if (walk_nocache[tag] && states[i] < model.memory.generation) begin
          continue;
        end
        allowed = 1'b1;
        if (states[i] == model.memory.generation) begin
          current = 1'b1;
        end
      end
    end
    return allowed;
  endfunction

  function automatic void end_walk(int tag, int level, bit slice_fault, bit check);
    ptw_walk_t expected;
    last_first_level = walk_first[tag];
    last_latency = walk_latency[tag];
    last_perm = walk_perm[tag];
    if (walk_current[tag] && check) begin
      expected = model.walk(walk_root[tag], walk_vpn[tag], walk_access[tag]);
      if (expected.final_level != level || expected.slice_fault != slice_fault) begin
        fail($sformatf("tag %0d vpn %h ended at level %0d (slice fault %0d), model ends at level %0d address %h (slice fault %0d)",
                       tag, walk_vpn[tag], level, slice_fault, expected.final_level,
                       expected.address[expected.final_level-1], expected.slice_fault));
      end
    end
    walk_active[tag] = 1'b0;
    walks_done++;
  endfunction

  // ==========================================================================
  // Top-side model of dispatch, PTE reads and results
  // ==========================================================================
  always @(posedge clk) begin
    int               tag;
    int               level;
    int               free_tags [$];
    dispatch_t        item;
    response_t        response;
    logic [PTE_W-1:0] entry;
    bit               current;
    int               pick;

    if (!rst_n) begin
      req_valid <= 1'b0;
      pte_rsp_valid <= 1'b0;
      pte_req_ready <= 1'b0;
      pte_done_ready <= 1'b0;
    end else begin

      // Dispatch accepted
      if (req_valid && req_ready) begin
        tag = int'(req_tag);
        walk_active[tag]  = 1'b1;
        walk_vpn[tag]     = req_vpn;
        walk_asid[tag]    = req_asid;
        walk_root[tag]    = req_root;
        walk_access[tag]  = req_access;
        walk_nocache[tag] = req_nocache;
        walk_start[tag]   = cycle;
        walk_level[tag]   = 5;
        walk_reading[tag] = 1'b0;
        walk_fault[tag]   = 1'b0;
        walk_current[tag] = 1'b0;
        walk_floor[tag]   = floor_for(tag);
        walk_latency[tag] = -1;
      end

      // PTE read issued
      if (pte_req_valid && pte_req_ready) begin
        tag = int'(pte_req_tag);
        level = int'(pte_req_level) + 1;
        if (tag >= TAGS || !walk_active[tag]) begin
          fail($sformatf("PTE read for tag %0d, which has no walk", tag));
        end else if (walk_reading[tag] || walk_fault[tag]) begin
          fail($sformatf("tag %0d issued a read at level %0d while its walk waits for a result", tag, level));
        end else begin
          if (pte_req_access != walk_access[tag] || pte_req_nocache != walk_nocache[tag]) begin
            fail($sformatf("tag %0d read carries access %b nocache %0d, dispatched %b %0d", tag, pte_req_access,
                           pte_req_nocache, walk_access[tag], walk_nocache[tag]));
          end

          if (walk_level[tag] == 5) begin
            // Level 4 first, unless a cache hit allows a deeper start
            walk_first[tag] = level;
            walk_cached[tag] = level < 4;
            if (walk_nocache[tag] && level != 4) begin
              fail($sformatf("tag %0d nocache walk started at level %0d", tag, level));
            end
            if (!first_read_allowed(tag, level, pte_req_addr, pte_req_perm, current)) begin
              fail($sformatf("tag %0d vpn %h first read at level %0d address %h perm %b is on no walk of the tables",
                             tag, walk_vpn[tag], level, pte_req_addr, pte_req_perm));
            end
            walk_current[tag] = current;
            walk_perm[tag] = pte_req_perm;
            first_level_count[level]++;
          end else begin
            // Later reads follow the entries that this bench returned
            if (level != walk_level[tag] - 1) begin
              fail($sformatf("tag %0d read level %0d after level %0d", tag, level, walk_level[tag]));
            end
            if (pte_req_addr != entry_address(walk_table[tag], walk_vpn[tag], level) || pte_req_perm != walk_perm[tag]) begin
              fail($sformatf("tag %0d level %0d read address %h perm %b, expected %h perm %b", tag, level, pte_req_addr,
                             pte_req_perm, entry_address(walk_table[tag], walk_vpn[tag], level), walk_perm[tag]));
            end
          end
          if (pte_req_cached != walk_cached[tag]) begin
            fail($sformatf("tag %0d level %0d read has cached %0d, walk started at level %0d", tag, level,
                           pte_req_cached, walk_first[tag]));
          end
          walk_level[tag] = level;

          if (level == 1) begin
            walk_latency[tag] = int'(cycle - walk_start[tag]);
            end_walk(tag, 1, 1'b0, 1'b1);
          end else begin
            if (walker_busy[pte_req_walker]) begin
              fail($sformatf("walker %0d issued a read for tag %0d while waiting for tag %0d", pte_req_walker, tag,
                             walker_tag[pte_req_walker]));
            end
            walker_busy[pte_req_walker] = 1'b1;
            walker_tag[pte_req_walker] = tag;
            walk_reading[tag] = 1'b1;
            entry = model.memory.read(pte_req_addr);
            response.walker = int'(pte_req_walker);
            response.tag = tag;
            response.due = cycle + rng.range(latency_min, latency_max);
            response.data = entry;
            response.level = level;
            response.done = entry[PTE_P] && entry[PTE_PS] && level <= 3;
            response.error = rng.chance(error_percent) || release_walks;
            if (response.error) begin
              response.done = 1'b1;
              response.data = rng.next64();
            end
            response_queue.push_back(response);
          end
        end
      end

      // Walk ended in the slice
      if (pte_done_valid && pte_done_ready) begin
        tag = int'(pte_done_tag);
        if (tag >= TAGS || !walk_active[tag] || !walk_fault[tag]) begin
          fail($sformatf("pte_done for tag %0d without a non-present entry returned to it", tag));
        end else begin
          slice_faults++;
          end_walk(tag, walk_level[tag], 1'b1, 1'b1);
        end
      end

      // Results to walkers, one a cycle
      pte_rsp_valid <= 1'b0;
      if (response_queue.size() > 0) begin
        pick = -1;
        foreach (response_queue[i]) begin
          if (pick < 0 && response_queue[i].due <= cycle && !(hold_level == response_queue[i].level)) begin
            pick = i;
          end
        end
        if (pick >= 0) begin
          response = response_queue[pick];
          response_queue.delete(pick);
          tag = response.tag;
          pte_rsp_valid  <= 1'b1;
          pte_rsp_walker <= WALKER_W'(response.walker);
          pte_rsp_data   <= response.data;
          pte_rsp_done   <= response.done;
          walker_busy[response.walker] = 1'b0;
          walk_reading[tag] = 1'b0;
          if (response.done) begin
            end_walk(tag, walk_level[tag], 1'b0, !response.error);
          end else if (!response.data[PTE_P]) begin
            walk_fault[tag] = 1'b1;
          end else begin
            walk_table[tag] = response.data[51:12];
            walk_perm[tag][PERM_WRITE] = walk_perm[tag][PERM_WRITE] & response.data[PTE_W_BIT];
            walk_perm[tag][PERM_USER]  = walk_perm[tag][PERM_USER] & response.data[PTE_U];
            walk_perm[tag][PERM_XD]    = walk_perm[tag][PERM_XD] | response.data[PTE_XD];
          end
        end
      end

      // Next dispatch
      if (!req_valid || req_ready) begin
        req_valid <= 1'b0;
        free_tags = {};
        for (int t = 0; t < TAGS; t++) begin
          if (!walk_active[t] && !(req_valid && req_ready && int'(req_tag) == t)) begin
            free_tags.push_back(t);
          end
        end
        if (dispatch_queue.size() > 0 && free_tags.size() > 0 && rng.chance(dispatch_percent)) begin
          item = dispatch_queue.pop_front();
          req_valid   <= 1'b1;
          req_tag     <= TAG_W'(free_tags[rng.below(free_tags.size())]);
          req_vpn     <= item.vpn;
          req_asid    <= item.asid;
          req_root    <= model.root(int'(item.asid));
          req_access  <= item.access;
          req_nocache <= item.nocache;
        end
      end

      pte_req_ready  <= rng.chance(pte_ready_percent);
      pte_done_ready <= rng.chance(done_ready_percent);
    end
  end

  // ==========================================================================
  // Protocol and reset checks
  // ==========================================================================
  logic                  last_pte_stall = 1'b0;
  logic [PTE_ADDR_W-1:0] last_pte_addr;
  logic [TAG_W-1:0]      last_pte_tag;
  logic [1:0]            last_pte_level;
  logic                  last_done_stall = 1'b0;
  logic [TAG_W-1:0]      last_done_tag;
  int                    reset_age = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_age <= reset_age + 1;
      last_pte_stall <= 1'b0;
      last_done_stall <= 1'b0;

      // Nothing may be offered or accepted once the reset has been seen
      if (reset_age >= 1) begin
        if (req_ready !== 1'b0 || inv_ready !== 1'b0 || pte_req_valid !== 1'b0 || pte_done_valid !== 1'b0
            || inv_ack !== 1'b0) begin
          fail($sformatf("in reset: req_ready %b inv_ready %b pte_req_valid %b pte_done_valid %b inv_ack %b",
                         req_ready, inv_ready, pte_req_valid, pte_done_valid, inv_ack));
        end
      end
    end else begin
      reset_age <= 0;
      if (last_pte_stall && (pte_req_valid !== 1'b1 || pte_req_addr !== last_pte_addr || pte_req_tag !== last_pte_tag
                             || pte_req_level !== last_pte_level)) begin
        fail("pte_req changed or dropped while stalled");
      end
      if (last_done_stall && (pte_done_valid !== 1'b1 || pte_done_tag !== last_done_tag)) begin
        fail("pte_done changed or dropped while stalled");
      end
      last_pte_stall  <= pte_req_valid && !pte_req_ready;
      last_pte_addr   <= pte_req_addr;
      last_pte_tag    <= pte_req_tag;
      last_pte_level  <= pte_req_level;
      last_done_stall <= pte_done_valid && !pte_done_ready;
      last_done_tag   <= pte_done_tag;
      if (^{req_ready, pte_req_valid, pte_done_valid, inv_ready, inv_ack} === 1'bx) begin
        fail("control output unknown out of reset");
      end
    end
  end

  // A command closes the request port from the cycle after inv_valid rises
  // until its inv_ack
  logic inv_waiting = 1'b0;
  longint lookups_held = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      inv_waiting <= 1'b0;
    end else begin
      if (inv_waiting && req_valid && req_ready && inv_ack !== 1'b1) begin
        fail($sformatf("lookup of tag %0d accepted while an invalidation command waits", req_tag));
      end
      if (inv_waiting && req_valid && !req_ready) begin
        lookups_held++;
      end
      if (inv_ack === 1'b1) begin
        inv_waiting <= 1'b0;
      end else if (inv_valid) begin
        inv_waiting <= 1'b1;
      end
    end
  end

  // Watchdog on every walk
  always @(posedge clk) begin
    if (rst_n && cycle % 64 == 0) begin
      for (int t = 0; t < TAGS; t++) begin
        if (walk_active[t] && cycle - walk_start[t] > WATCHDOG) begin
          fail($sformatf("tag %0d vpn %h dispatched at cycle %0d never finished (last read level %0d)", t, walk_vpn[t],
                         walk_start[t], walk_level[t]));
          walk_active[t] = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================
  function automatic int active_walks();
    int count;
    count = 0;
    for (int t = 0; t < TAGS; t++) begin
      count += walk_active[t];
    end
    return count;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic dispatch(logic [VPN_W-1:0] vpn, int asid, logic [2:0] access = 3'b000, bit nocache = 1'b0);
    dispatch_t item;
    item.vpn = vpn;
    item.asid = ASID_W'(asid);
    item.access = access;
    item.nocache = nocache;
    dispatch_queue.push_back(item);
  endtask

  task automatic drain();
    longint start;
    start = cycle;
    while (dispatch_queue.size() > 0 || active_walks() > 0 || req_valid) begin
      @(posedge clk);
      if (cycle - start > 20 * WATCHDOG) begin
        fail("walks did not drain");
        return;
      end
    end
    wait_cycles(2);
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    dispatch_queue = {};
    response_queue = {};
    for (int t = 0; t < TAGS; t++) begin
      walk_active[t] = 1'b0;
    end
    for (int w = 0; w < WALKERS; w++) begin
      walker_busy[w] = 1'b0;
    end
    inv_busy = 1'b0;
    repeat (length) @(negedge clk);
    floor_state = model.memory.generation;
    fence_kind = {};
    fence_asid = {};
    fence_vpn = {};
    fence_state = {};
    rst_n = 1'b1;
    in_reset = 1'b0;
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (req_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > 1000) begin
        fail("req_ready stays low after reset");
        return;
      end
    end
  endtask

  // Inputs change at the falling edge, outputs are sampled at the rising edge
  task automatic invalidate(logic [1:0] kind, int asid, logic [VPN_W-1:0] vpn);
    longint start;
    int unsigned state;

    while (inv_busy) begin
      @(posedge clk);
    end
    @(negedge clk);
    inv_valid = 1'b1;
    inv_kind  = kind;
    inv_asid  = ASID_W'(asid);
    inv_vpn   = vpn;
    inv_busy  = 1'b1;
    start = cycle;
    do begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail("inv_ready never rose");
        @(negedge clk);
        inv_valid = 1'b0;
        return;
      end
    end while (inv_ready !== 1'b1);
    state = model.memory.generation;
    inv_sent++;
    @(negedge clk);
    inv_valid = 1'b0;
    do begin
      if (inv_ack === 1'b1) begin
        break;
      end
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail($sformatf("no inv_ack for kind %0d", kind));
        return;
      end
    end while (inv_ack !== 1'b1);
    inv_acks++;
    inv_busy = 1'b0;
    if (kind == INV_ALL) begin
      floor_state = state;
    end else begin
      fence_kind.push_back(kind);
      fence_asid.push_back(ASID_W'(asid));
      fence_vpn.push_back(vpn);
      fence_state.push_back(state);
    end
  endtask

  // One ack for every command
  longint acks_seen = 0;
  always @(posedge clk) begin
    if (rst_n && inv_ack === 1'b1) begin
      acks_seen++;
      if (acks_seen > inv_sent) begin
        fail("inv_ack without a command");
      end
    end
    if (!rst_n) begin
      acks_seen = inv_sent;
    end
  end

  // ==========================================================================
  // Page tables
  // ==========================================================================
  // Slice 0 owns VPN[10:9] = 0, and a region is one 2 MB PDE.
  function automatic logic [VPN_W-1:0] region_vpn(int gigabyte, int set, int page);
    logic [VPN_W-1:0] vpn;
    vpn = '0;
    vpn[35:18] = 18'(gigabyte);
    vpn[17:11] = 7'(set);
    vpn[10:9]  = 2'b00;
    vpn[8:0]   = 9'(page);
    return vpn;
  endfunction

  function automatic void map_region(int asid, int gigabyte, int set, int pages, logic [PTE_W-1:0] flags);
    for (int page = 0; page < pages; page++) begin
      void'(model.map(asid, region_vpn(gigabyte, set, page * (512 / pages)), PPN_W'(rng.next64()), SIZE_4K, flags));
    end
  endfunction

  localparam logic [PTE_W-1:0] USER_RW = BIT_W | BIT_U;

  // Fetch and write are never requested together
  localparam logic [2:0] ACCESS_TYPES [6] = '{3'b000, 3'b001, 3'b010, 3'b100, 3'b101, 3'b110};

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_hits();
    longint burst_start;
    longint burst_end;
    int     pages;

    // Walks from the root, then partial hits at each level
    map_region(1, 5, 3, 8, USER_RW);
    map_region(1, 5, 4, 8, USER_RW);
    map_region(1, 9, 3, 8, USER_RW);
    map_region(1, 300000 & 18'h3ffff, 7, 8, USER_RW);
    map_region(2, 5, 3, 8, BIT_U);
    dispatch(region_vpn(5, 3, 0), 1);
    drain();
    dispatch(region_vpn(5, 3, 64), 1);
    drain();
    dispatch(region_vpn(5, 4, 0), 1);
    drain();
    dispatch(region_vpn(9, 3, 0), 1);
    drain();
    dispatch(region_vpn(300000 & 18'h3ffff, 7, 0), 1, 3'b101);
    drain();
    dispatch(region_vpn(5, 3, 0), 2, 3'b100);
    drain();
    if (first_level_count[1] == 0 || first_level_count[2] == 0 || first_level_count[3] == 0) begin
      fail($sformatf("walks started at levels 4..1: %0d %0d %0d %0d, a level-1, level-2 and level-3 start were expected",
                     first_level_count[4], first_level_count[3], first_level_count[2], first_level_count[1]));
    end

    // Execute disable in an upper entry of each level
    for (int level = 2; level <= 4; level++) begin
      map_region(13, 800 + 512 * level, 5 + level, 4, USER_RW);
      model.change_entry(13, region_vpn(800 + 512 * level, 5 + level, 0), level, BIT_XD, '0);
      dispatch(region_vpn(800 + 512 * level, 5 + level, 0), 13, 3'b010);
      drain();
      dispatch(region_vpn(800 + 512 * level, 5 + level, 128), 13);
      drain();
    end

    // PDE hit latency without contention
    pte_ready_percent = 100;
    for (int page = 1; page < 8; page++) begin
      dispatch(region_vpn(5, 3, page * 64), 1);
      drain();
      if (last_first_level == 1 && (hit_latency_best < 0 || last_latency < hit_latency_best)) begin
        hit_latency_best = last_latency;
      end
    end

    // One hit a cycle
    pages = 16;
    for (int page = 0; page < pages; page++) begin
      dispatch(region_vpn(5, 3 + (page % 2), (page / 2) * 64), 1);
    end
    burst_start = cycle;
    while (dispatch_queue.size() > 0) begin
      @(posedge clk);
      if (req_valid && !req_ready) begin
        ready_low_in_burst++;
      end
    end
    drain();
    burst_end = cycle;
    $display("hit burst: %0d hits dispatched in %0d cycles, req_ready low in %0d of them", pages,
             burst_end - burst_start, ready_low_in_burst);
    if (ready_low_in_burst != 0) begin
      fail($sformatf("req_ready fell %0d times during back-to-back hits", ready_low_in_burst));
    end
  endtask

  task automatic test_large();
    logic [VPN_W-1:0] vpn;

    // 2 MB and 1 GB pages in one slice, then a 4 KB miss
    for (int i = 0; i < 6; i++) begin
      vpn = region_vpn(20 + i, 10 + i, 0);
      void'(model.map(1, vpn, PPN_W'(rng.next64()), SIZE_2M, BIT_W | (i[0] ? BIT_U : '0)));
    end
    for (int i = 0; i < 4; i++) begin
      vpn = region_vpn(64 * (i + 1), 0, 0);
      void'(model.map(1, vpn, PPN_W'(rng.next64()), SIZE_1G, BIT_U | (i[0] ? BIT_XD : '0)));
    end
    map_region(1, 40, 1, 4, USER_RW);

    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 6; i++) begin
        dispatch(region_vpn(20 + i, 10 + i, rng.below(512)), 1, 3'(rng.below(3)));
      end
      for (int i = 0; i < 4; i++) begin
        dispatch(region_vpn(64 * (i + 1), rng.below(128), rng.below(512)), 1, 3'b100);
      end
      dispatch(region_vpn(40, 1, 128 * round), 1);
      drain();
    end

    // Large pages with walkers all busy
    latency_min = 20;
    latency_max = 40;
    for (int i = 0; i < 12; i++) begin
      dispatch(region_vpn(20 + (i % 6), 10 + (i % 6), rng.below(512)), 1);
    end
    dispatch(region_vpn(40, 1, 384), 1);
    drain();
    latency_min = 2;
    latency_max = 12;
  endtask

  // A probe's miss is released as if the top had completed the walk, so that
  // a probe never fills
  task automatic probe(logic [VPN_W-1:0] vpn, int asid, output bit hit);
    release_walks = 1'b1;
    dispatch(vpn, asid);
    drain();
    release_walks = 1'b0;
    hit = last_first_level == 1;
  endtask

  // Several walkers fill ways of one PDE set in the same few cycles. A fill
  // into a set with a free way never evicts, and a fill whose tag is present
  // is dropped, so the count of regions that hit afterwards does not depend
  // on the order in which the fills land.
  task automatic test_fill();
    int regions;
    int walks;
    int hits;
    int expected;
    bit hit;

    for (int round = 0; round < 4; round++) begin
      regions = round == 0 ? 2 : (round == 2 ? 5 : 4);
      for (int r = 0; r < regions; r++) begin
        map_region(3, 100 + 8 * round + r, 77 + round, 4, USER_RW);
      end

      // Level-2 results are held, then returned in consecutive cycles. The
      // last round walks its last region twice, so one of its fills is
      // dropped, and a kept duplicate would cost the first region its way.
      hold_level = 2;
      for (int r = 0; r < regions; r++) begin
        dispatch(region_vpn(100 + 8 * round + r, 77 + round, 0), 3);
      end
      walks = regions;
      if (round == 3) begin
        dispatch(region_vpn(100 + 8 * round + regions - 1, 77 + round, 256), 3);
        walks++;
      end
      wait_cycles(80);
      hold_level = 0;
      foreach (response_queue[i]) begin
        response_queue[i].due = cycle;
      end
      drain();

      // Every way keeps its own tag and pointer, which the level-1 address
      // of each hit shows
      hits = 0;
      for (int r = 0; r < regions; r++) begin
        probe(region_vpn(100 + 8 * round + r, 77 + round, 128), 3, hit);
        hits += hit;
      end
      expected = regions > PDE_WAYS ? PDE_WAYS : regions;
      $display("fill round %0d: %0d walks of %0d regions, %0d PDE hits afterwards", round, walks, regions, hits);
      if (hits != expected) begin
        fail($sformatf("%0d of %0d regions hit after %0d fills of one set, expected %0d", hits, regions, walks,
                       expected));
      end
    end
  endtask

  // Nocache refresh of stale PDE entries, and the pseudo-LRU victim. Regions
  // 0 to 3 fill the ways of one set in order. Regions 1 and 3 have read-only
  // PDEs that are made writable without an invalidation, and a nocache walk
  // must then overwrite the stale entry in its own way. The victims of two
  // fills of the full set then follow the tree pseudo-LRU.
  task automatic test_replace();
    localparam int SET = 90;
    logic [VPN_W-1:0] vpn [5];
    int               order [4];
    ptw_walk_t        expected;
    bit               hit;

    order = '{1, 0, 3, 2};
    for (int r = 0; r < 5; r++) begin
      vpn[r] = region_vpn(600 + r, SET, 8);
      map_region(11, 600 + r, SET, 4, USER_RW);
      if (r == 1 || r == 3) begin
        model.change_entry(11, vpn[r], 2, '0, BIT_W);
      end
    end
    for (int r = 0; r < 4; r++) begin
      dispatch(vpn[r], 11);
      drain();
    end
    @(negedge clk);
    model.change_entry(11, vpn[1], 2, BIT_W, '0);
    model.change_entry(11, vpn[3], 2, BIT_W, '0);

    foreach (order[i]) begin
      if (order[i] % 2 == 1) begin
        dispatch(vpn[order[i]], 11, 3'b001, 1'b1);
        drain();
        dispatch(vpn[order[i]], 11, 3'b001);
        drain();
        expected = model.walk(model.root(11), vpn[order[i]], 3'b001);
        if (last_first_level != 1 || last_perm != expected.perm_above[0]) begin
          fail($sformatf("region %0d after its nocache walk: walk started at level %0d with perm %b, expected a PDE hit with perm %b",
                         order[i], last_first_level, last_perm, expected.perm_above[0]));
        end
        for (int r = 0; r < 4; r++) begin
          probe(vpn[r], 11, hit);
          if (!hit) begin
            fail($sformatf("region %0d lost its PDE entry when region %0d was refreshed", r, order[i]));
          end
        end
      end
    end

    // More level-3 keys than ULC entries, each found right after its fill
    for (int i = 0; i < 30; i++) begin
      map_region(11, 700 + i, SET + 1, 2, USER_RW);
      map_region(11, 700 + i, SET + 2, 2, USER_RW);
      dispatch(region_vpn(700 + i, SET + 1, 0), 11);
      drain();
      dispatch(region_vpn(700 + i, SET + 2, 0), 11);
      drain();
      if (last_first_level != 2) begin
        fail($sformatf("a walk under the level-3 entry filled just before started at level %0d", last_first_level));
      end
    end

    pseudo_lru_rounds(vpn, 11);

    // Every other set, with random tags, filled in order from empty
    for (int set = 0; set < PDE_SETS; set++) begin
      if (set >= SET && set <= SET + 2) begin
        continue;
      end
      for (int r = 0; r < 5; r++) begin
        vpn[r] = region_vpn(rng.below(1 << 18), set, 8);
        void'(model.map(12, vpn[r], PPN_W'(rng.next64()), SIZE_4K, USER_RW));
      end
      for (int r = 0; r < 4; r++) begin
        dispatch(vpn[r], 12);
        drain();
      end
      pseudo_lru_rounds(vpn, 12);
    end
  endtask

  // Touch the ways in a known order, then fill the missing region. Ways 0 to
  // 3 hold regions 0 to 3, then 0, 4, 2, 3.
  task automatic pseudo_lru_rounds(logic [VPN_W-1:0] vpn [5], int asid);
    int order [4];
    bit hit;

    for (int round = 0; round < 2; round++) begin
      order = round == 0 ? '{1, 0, 3, 2} : '{3, 2, 4, 0};
      foreach (order[i]) begin
        probe(vpn[order[i]], asid, hit);
      end
      dispatch(vpn[round == 0 ? 4 : 1], asid);
      drain();
      for (int r = 0; r < 5; r++) begin
        probe(vpn[r], asid, hit);
        if (hit != (r != (round == 0 ? 1 : 3))) begin
          fail($sformatf("set %0d region %0d %0s after a fill of a full set, region %0d was the pseudo-LRU victim",
                         vpn[r][17:11], r, hit ? "hit" : "missed", round == 0 ? 1 : 3));
        end
      end
    end
  endtask

  task automatic test_inval();
    logic [VPN_W-1:0] vpn_a;
    logic [VPN_W-1:0] vpn_b;

    for (int kind = 0; kind < 4; kind++) begin
      vpn_a = region_vpn(200 + kind, 10, 5);
      vpn_b = region_vpn(200 + kind, 11, 5);
      void'(model.map(4, vpn_a, PPN_W'(rng.next64()), SIZE_4K, USER_RW));
      void'(model.map(4, vpn_b, PPN_W'(rng.next64()), SIZE_4K, USER_RW));
      void'(model.map(5, vpn_a, PPN_W'(rng.next64()), SIZE_4K, USER_RW));
      dispatch(vpn_a, 4);
      dispatch(vpn_b, 4);
      dispatch(vpn_a, 5);
      drain();
      dispatch(vpn_a, 4);
      dispatch(vpn_a, 5);
      drain();

      // Move the level-1 and level-2 tables, then invalidate
      @(negedge clk);
      model.copy_table(4, vpn_a, 2);
      model.copy_table(4, vpn_a, 3);
      model.copy_table(5, vpn_a, 2);
      model.change_entry(4, vpn_a, 2, '0, BIT_U);
      invalidate(2'(kind), 4, vpn_a);
      dispatch(vpn_a, 4);
      drain();
      dispatch(vpn_a, 4, 3'b100);
      dispatch(vpn_a, 5);
      dispatch(vpn_b, 4);
      drain();

      // The ULC takes entries again after the command
      map_region(4, 260 + kind, 12, 2, USER_RW);
      map_region(4, 260 + kind, 13, 2, USER_RW);
      dispatch(region_vpn(260 + kind, 12, 0), 4);
      drain();
      dispatch(region_vpn(260 + kind, 13, 0), 4);
      drain();
      if (last_first_level != 2) begin
        fail($sformatf("after a kind %0d command a walk under a new level-3 entry started at level %0d", kind,
                       last_first_level));
      end
    end
  endtask

  // Invalidation offered while walkers are busy
  task automatic test_inval_busy();
    map_region(6, 300, 20, 16, USER_RW);
    for (int i = 0; i < 40; i++) begin
      dispatch(region_vpn(300, 20, 32 * (i % 16)), 6);
    end
    fork
      drain();
      begin
        wait_cycles(15);
        invalidate(INV_ASID, 6, '0);
      end
    join
    for (int i = 0; i < 16; i++) begin
      dispatch(region_vpn(300, 20, 32 * i + 1), 6);
    end
    drain();
  endtask

  // ==========================================================================
  // Upper-level cache order
  // ==========================================================================
  // The ULC writes a fill into the entry that holds its key, else into the
  // lowest free entry, else at the round-robin pointer. The pointer moves
  // only on a fill that takes a new entry, and an invalidation leaves it
  // where it is.
  localparam int ULC_SIZE = 24;

  bit                ulc_valid [ULC_SIZE];
  bit                ulc_l3    [ULC_SIZE];
  logic [ASID_W-1:0] ulc_asid  [ULC_SIZE];
  logic [17:0]       ulc_key   [ULC_SIZE];
  int                ulc_pointer = 0;

  function automatic bit ulc_match(int entry, bit l3, logic [ASID_W-1:0] asid, logic [17:0] key);
    return ulc_valid[entry] && ulc_l3[entry] == l3 && ulc_asid[entry] == asid && ulc_key[entry][17:9] == key[17:9]
           && (!l3 || ulc_key[entry][8:0] == key[8:0]);
  endfunction

  function automatic void ulc_fill(bit l3, logic [ASID_W-1:0] asid, logic [17:0] key);
    int victim;
    victim = -1;
    for (int entry = ULC_SIZE - 1; entry >= 0; entry--) begin
      if (ulc_match(entry, l3, asid, key)) begin
        victim = entry;
      end
    end
    if (victim < 0) begin
      for (int entry = ULC_SIZE - 1; entry >= 0; entry--) begin
        if (!ulc_valid[entry]) begin
          victim = entry;
        end
      end
      if (victim < 0) begin
        victim = ulc_pointer;
      end
      ulc_pointer = (ulc_pointer + 1) % ULC_SIZE;
    end
    ulc_valid[victim] = 1'b1;
    ulc_l3[victim]    = l3;
    ulc_asid[victim]  = asid;
    ulc_key[victim]   = key;
  endfunction

  // First read level of a lookup that misses the PDE cache
  function automatic int ulc_start(logic [ASID_W-1:0] asid, logic [VPN_W-1:0] vpn);
    int level;
    level = 4;
    for (int entry = 0; entry < ULC_SIZE; entry++) begin
      if (ulc_match(entry, 1'b1, asid, vpn[35:18])) begin
        return 2;
      end
      if (ulc_match(entry, 1'b0, asid, vpn[35:18])) begin
        level = 3;
      end
    end
    return level;
  endfunction

  // A walk from level 4 fills a level-4 entry, then a level-3 entry
  task automatic ulc_walk(logic [VPN_W-1:0] vpn, int asid, bit nocache = 1'b0);
    int expected;
    expected = nocache ? 4 : ulc_start(ASID_W'(asid), vpn);
    dispatch(vpn, asid, 3'b000, nocache);
    drain();
    if (last_first_level != expected) begin
      fail($sformatf("walk of vpn %h (nocache %0d) started at level %0d, the ULC order gives level %0d", vpn, nocache,
                     last_first_level, expected));
    end
    if (expected == 4) begin
      ulc_fill(1'b0, ASID_W'(asid), vpn[35:18]);
    end
    if (expected >= 3) begin
      ulc_fill(1'b1, ASID_W'(asid), vpn[35:18]);
    end
  endtask

  task automatic ulc_probe(logic [VPN_W-1:0] vpn, int asid);
    int expected;
    bit hit;
    expected = ulc_start(ASID_W'(asid), vpn);
    probe(vpn, asid, hit);
    if (last_first_level != expected) begin
      fail($sformatf("probe of vpn %h started at level %0d, the ULC order gives level %0d", vpn, last_first_level,
                     expected));
    end
  endtask

  // Three entries are taken and then refilled by a nocache walk, which must
  // take no new entry. After a kind 0 command, 24 fills of one level-4 key
  // and its gigabytes take the entries in order from entry 0, and the 25th
  // replaces the entry at the pointer, which the probes of every gigabyte
  // show. The walks use set 60 and the probes set 61, so no probe hits the
  // PDE cache.
  task automatic test_ulc();
    localparam int ASID  = 15;
    localparam int FIRST = 512 * 3;
    localparam int BASE  = 512 * 5;
    int     held;
    longint start;
    longint done_before;

    for (int entry = 0; entry < ULC_SIZE; entry++) begin
      ulc_valid[entry] = 1'b0;
    end
    ulc_pointer = 0;

    for (int g = 0; g < 2; g++) begin
      map_region(ASID, FIRST + g, 60, 1, USER_RW);
      map_region(ASID, FIRST + g, 61, 1, USER_RW);
    end
    for (int g = 0; g <= 24; g++) begin
      map_region(ASID, BASE + g, 60, 1, USER_RW);
      map_region(ASID, BASE + g, 61, 1, USER_RW);
    end

    ulc_walk(region_vpn(FIRST, 60, 0), ASID);
    ulc_walk(region_vpn(FIRST + 1, 60, 0), ASID);
    ulc_walk(region_vpn(FIRST, 60, 0), ASID, 1'b1);
    ulc_probe(region_vpn(FIRST, 61, 0), ASID);
    ulc_probe(region_vpn(FIRST + 1, 61, 0), ASID);

    invalidate(INV_ALL, 0, '0);
    for (int entry = 0; entry < ULC_SIZE; entry++) begin
      ulc_valid[entry] = 1'b0;
    end

    for (int g = 0; g < 24; g++) begin
      ulc_walk(region_vpn(BASE + g, 60, 0), ASID);
    end
    for (int g = 0; g <= 24; g++) begin
      ulc_probe(region_vpn(BASE + g, 61, 0), ASID);
    end
    ulc_probe(region_vpn(FIRST, 61, 0), ASID);

    // A PDE hit needs no walker, so it is served while all four wait
    map_region(ASID, BASE + 30, 60, 2, USER_RW);
    ulc_walk(region_vpn(BASE + 30, 60, 0), ASID);
    for (int w = 0; w < WALKERS; w++) begin
      map_region(ASID, 512 * (10 + w), 62, 1, USER_RW);
    end
    hold_level = 4;
    for (int w = 0; w < WALKERS; w++) begin
      dispatch(region_vpn(512 * (10 + w), 62, 0), ASID);
    end
    start = cycle;
    while (response_queue.size() < WALKERS && cycle - start < 200) begin
      @(posedge clk);
    end
    held = response_queue.size();
    if (held != WALKERS) begin
      fail($sformatf("%0d level-4 reads held, all four walkers were expected to wait", held));
    end
    done_before = walks_done;
    dispatch(region_vpn(BASE + 30, 60, 256), ASID);
    start = cycle;
    while (walks_done == done_before && cycle - start < 40) begin
      @(posedge clk);
    end
    if (walks_done == done_before) begin
      fail("a PDE hit waited while all four walkers were busy");
    end else if (last_first_level != 1 || last_latency > HIT_LIMIT || response_queue.size() != WALKERS) begin
      fail($sformatf("lookup beside four busy walkers started at level %0d after %0d cycles, %0d reads still held",
                     last_first_level, last_latency, response_queue.size()));
    end
    hold_level = 0;
    drain();
  endtask

  task automatic test_reset();
    for (int round = 0; round < 4; round++) begin
      map_region(7, 400 + round, 30 + round, 16, USER_RW);
      for (int i = 0; i < 16; i++) begin
        dispatch(region_vpn(400 + round, 30 + round, 32 * i), 7);
      end
      drain();
      for (int i = 0; i < 30; i++) begin
        dispatch(region_vpn(400 + round, 30 + round, 32 * (i % 16)), 7, 3'(rng.below(2)));
      end
      wait_cycles(5 + rng.below(30));

      // Reset with walks in flight, tables moved while the block is down
      apply_reset(RESET_CYCLES);
      @(negedge clk);
      for (int r = 0; r <= round; r++) begin
        model.copy_table(7, region_vpn(400 + r, 30 + r, 0), 2);
      end

      // A dispatch waits in the first cycle after the reset
      for (int r = 0; r <= round; r++) begin
        dispatch(region_vpn(400 + r, 30 + r, 32), 7);
      end
      for (int k = 0; k < 4; k++) begin
        first_level_count[k + 1] = 0;
      end
      drain();
      if (first_level_count[4] == 0) begin
        fail("no walk started from the root after the reset");
      end
      for (int r = 0; r <= round; r++) begin
        dispatch(region_vpn(400 + r, 30 + r, 64 + 32 * (r % 8)), 7);
      end
      drain();
    end
  endtask

  task automatic test_random();
    int               asid;
    logic [VPN_W-1:0] vpn;
    int               walks;
    int               region;

    pte_ready_percent = 70;
    done_ready_percent = 60;
    dispatch_percent = 70;
    latency_min = 1;
    latency_max = 30;
    error_percent = 2;
    nocache_percent = 10;
    if (!$value$plusargs("walks=%d", walks)) begin
      walks = 5000;
    end

    // Several address spaces over a few regions and large pages
    for (int a = 8; a < 11; a++) begin
      for (int r = 0; r < 6; r++) begin
        map_region(a, 500 + r % 3, 40 + r, 32, rng.chance(80) ? USER_RW : BIT_XD);
      end
      void'(model.map(a, region_vpn(520, 3, 0), PPN_W'(rng.next64()), SIZE_2M, USER_RW));
      void'(model.map(a, region_vpn(1024 + a, 0, 0), PPN_W'(rng.next64()), SIZE_1G, BIT_U));
      model.change_entry(a, region_vpn(501, 41, 0), 2, '0, BIT_P);
    end

    for (int i = 0; i < walks; i++) begin
      asid = 8 + rng.below(3);
      case (rng.below(6))
        0: vpn = region_vpn(520, 3, rng.below(512));
        1: vpn = region_vpn(1024 + asid, rng.below(128), rng.below(512));
        2: vpn = region_vpn(rng.below(1200), rng.below(128), rng.below(512));
        default: begin
          region = rng.below(6);
          vpn = region_vpn(500 + region % 3, 40 + region, rng.chance(50) ? 16 * rng.below(32) : rng.below(512));
        end
      endcase
      dispatch(vpn, asid, ACCESS_TYPES[rng.below(6)], rng.chance(nocache_percent));
      if (i % 300 == 299) begin
        drain();
        @(negedge clk);
        region = rng.below(6);
        vpn = region_vpn(500 + region % 3, 40 + region, 16 * rng.below(32));
        model.copy_table(asid, vpn, 2 + rng.below(2));
        invalidate(2'(rng.below(4)), asid, vpn);
      end
      if (i % 300 == 149) begin
        drain();
        invalidate(INV_ALL, 0, '0);
      end

      // Commands offered while lookups flow, with the tables unchanged
      if (i % 100 == 40) begin
        fork
          invalidate(2'(rng.below(4)), asid, vpn);
        join_none
      end
    end
    drain();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    longint seed;
    longint limit;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "hits";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = new(seed);
    model = new(rng);
    for (int k = 1; k <= 4; k++) begin
      first_level_count[k] = 0;
    end
    for (int t = 0; t < TAGS; t++) begin
      walk_active[t] = 1'b0;
      walk_start[t] = 0;
      walk_latency[t] = -1;
      walk_first[t] = 0;
    end

    apply_reset(RESET_CYCLES);
    wait_ready();

    case (test_name)
      "hits":   test_hits();
      "large":  test_large();
      "fill":   test_fill();
      "replace": test_replace();
      "ulc":    test_ulc();
      "inval":  test_inval();
      "inval_busy": test_inval_busy();
      "reset":  test_reset();
      "random": test_random();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    $display("walks %0d, starting at levels 4..1: %0d %0d %0d %0d, slice faults %0d, invalidations %0d, lookups held by a command %0d",
             walks_done, first_level_count[4], first_level_count[3], first_level_count[2], first_level_count[1],
             slice_faults, inv_acks, lookups_held);
    if (test_name == "hits") begin
      if (hit_latency_best < 0) begin
        fail("no PDE hit was measured");
      end else begin
        $display("FIGURE pde_hit_cycles %0d", hit_latency_best);
        if (hit_latency_best > HIT_LIMIT) begin
          fail($sformatf("PDE hit took %0d cycles, limit %0d", hit_latency_best, HIT_LIMIT));
        end
      end
    end
    if (walks_done == 0) begin
      fail("no walk finished");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Run time limit
  initial begin
    longint limit;
    if (!$value$plusargs("max_cycles=%d", limit)) begin
      limit = 400000;
    end
    wait (cycle >= limit);
    $display("ERROR cycle %0d: run time limit reached", cycle);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
