// ============================================================================
// korat_ptw_tb.sv  Self-checking testbench of the walker
// ============================================================================

`timescale 1ns / 1ps

module korat_ptw_tb;

  import ptw_pkg::*;
  import ptw_ref_pkg::*;

  localparam longint WATCHDOG       = 6000;
  localparam int     RESET_CYCLES   = 32;
  localparam int     PRESET_CYCLES  = 2;
  localparam real    PCLK_PERIOD    = 10.0;
  localparam int     L2_IDS         = 16;

  // Registers
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_WALKS      = 12'h010;
  localparam logic [11:0] REG_FAULTS     = 12'h014;
  localparam logic [11:0] REG_LLB_HITS   = 12'h018;
  localparam logic [11:0] REG_SHOOTDOWNS = 12'h01C;
  localparam logic [31:0] ID_VALUE       = 32'h4B50_5701;
  localparam logic [11:0] UNMAPPED [4]   = '{12'h00C, 12'h005, 12'h040, 12'hFFC};

  // Leaf pages of the LLB case, in sector rows 1, 10 and 1 of a data SRAM
  localparam int          LLB_PAGES [3]  = '{4, 40, 5};

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   presetn = 1'b0;
  real    period_ns = 1.176;
  longint cycle = 0;
  longint pcycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts at an odd offset, so that its edges drift across clk
  initial begin
    #(3.3);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(negedge clk) begin
    cycle++;
  end

  always @(negedge pclk) begin
    pcycle++;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [CORES-1:0]              core_req_valid = '0;
  logic [CORES-1:0]              core_req_ready;
  logic [CORES*CORE_ID_W-1:0]    core_req_id = '0;
  logic [CORES*VPN_W-1:0]        core_req_vpn = '0;
  logic [CORES*ASID_W-1:0]       core_req_asid = '0;
  logic [CORES*PPN_W-1:0]        core_req_root = '0;
  logic [CORES*3-1:0]            core_req_access = '0;
  logic [CORES-1:0]              core_rsp_valid;
  logic [CORES-1:0]              core_rsp_ready = '0;
  logic [CORES*CORE_ID_W-1:0]    core_rsp_id;
  logic [CORES*PPN_W-1:0]        core_rsp_ppn;
  logic [CORES*2-1:0]            core_rsp_size;
  logic [CORES*3-1:0]            core_rsp_perm;
  logic [CORES*2-1:0]            core_rsp_fault;

  logic                          l2_req_valid;
  logic                          l2_req_ready = 1'b0;
  logic [L2_ID_W-1:0]            l2_req_id;
  logic [PTE_ADDR_W-1:0]         l2_req_addr;
  logic                          l2_req_atomic;
  logic [PTE_W-1:0]              l2_req_cmp;
  logic [PTE_W-1:0]              l2_req_data;
  logic                          l2_fill_valid = 1'b0;
  logic [L2_ID_W-1:0]            l2_fill_id = '0;
  logic [SECTOR_BITS-1:0]        l2_fill_data = '0;
  logic                          l2_fill_error = 1'b0;
  logic                          l2_fill_poison = 1'b0;

  logic                          inv_req_valid = 1'b0;
  logic                          inv_req_ready;
  logic [1:0]                    inv_req_kind = '0;
  logic [ASID_W-1:0]             inv_req_asid = '0;
  logic [VPN_W-1:0]              inv_req_vpn = '0;
  logic                          inv_done;

  logic                          apb_psel = 1'b0;
  logic                          apb_penable = 1'b0;
  logic                          apb_pwrite = 1'b0;
  logic [11:0]                   apb_paddr = '0;
  logic [31:0]                   apb_pwdata = '0;
  logic [31:0]                   apb_prdata;
  logic                          apb_pready;
  logic                          apb_pslverr;

  logic                          scan_en = 1'b0;
  logic [24:0]                   scan_in = '0;
  logic [24:0]                   scan_out;

  korat_ptw dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .core_req_valid  (core_req_valid),
    .core_req_ready  (core_req_ready),
    .core_req_id     (core_req_id),
    .core_req_vpn    (core_req_vpn),
    .core_req_asid   (core_req_asid),
    .core_req_root   (core_req_root),
    .core_req_access (core_req_access),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp_ready  (core_rsp_ready),
    .core_rsp_id     (core_rsp_id),
    .core_rsp_ppn    (core_rsp_ppn),
    .core_rsp_size   (core_rsp_size),
    .core_rsp_perm   (core_rsp_perm),
    .core_rsp_fault  (core_rsp_fault),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_id       (l2_req_id),
    .l2_req_addr     (l2_req_addr),
    .l2_req_atomic   (l2_req_atomic),
    .l2_req_cmp      (l2_req_cmp),
    .l2_req_data     (l2_req_data),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_data    (l2_fill_data),
    .l2_fill_error   (l2_fill_error),
    .l2_fill_poison  (l2_fill_poison),
    .inv_req_valid   (inv_req_valid),
    .inv_req_ready   (inv_req_ready),
    .inv_req_kind    (inv_req_kind),
    .inv_req_asid    (inv_req_asid),
    .inv_req_vpn     (inv_req_vpn),
    .inv_done        (inv_done),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  ptw_random     rng;
  ptw_ref_model  model;
  ptw_scoreboard board;
  string         test_name;
  int            errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  // Core requests waiting to be issued
  typedef struct {
    logic [VPN_W-1:0]  vpn;
    logic [ASID_W-1:0] asid;
    logic [PPN_W-1:0]  root;
    logic [2:0]        access;
    int                id;
    longint            not_before;
  } core_item_t;

  core_item_t  issue_queue   [CORES][$];
  core_item_t  issuing       [CORES];
  int          issue_percent [CORES];
  int          ready_percent [CORES];
  bit          hold_ready    [CORES];

  // L2 operations in flight
  typedef struct {
    logic [L2_ID_W-1:0]     id;
    logic [PTE_ADDR_W-1:0]  address;
    bit                     atomic;
    logic [SECTOR_BITS-1:0] data;
    longint                 due;
  } l2_op_t;

  l2_op_t                  l2_ops [$];
  int                      l2_ready_percent = 90;
  int                      l2_latency_min = 4;
  int                      l2_latency_max = 24;
  int                      l2_error_percent = 0;
  bit                      l2_poison_random = 1'b0;
  bit                      l2_hold  [logic [SECTOR_W-1:0]];
  logic [PTE_W-1:0]        replace_on_atomic [logic [PTE_ADDR_W-1:0]];
  int                      reads_of_sector   [logic [SECTOR_W-1:0]];
  int                      atomics_of        [logic [PTE_ADDR_W-1:0]];
  int                      failed_atomics_of [logic [PTE_ADDR_W-1:0]];
  longint                  l2_reads = 0;
  longint                  l2_atomics = 0;
  longint                  l2_failed_atomics = 0;
  longint                  l2_errors = 0;

  // Shootdowns waiting to be sent
  typedef struct {
    logic [1:0]        kind;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0]  vpn;
  } inv_item_t;

  inv_item_t   inv_queue [$];
  int          inv_pending = 0;
  longint      inv_accept_cycle [$];

  // Earliest inv_done cycle of each shootdown in progress. Every slice must
  // acknowledge before inv_done, a slice takes a command only after its
  // 128-cycle reset sweep, and it answers kinds 0 and 1 only once it has
  // written all 128 PDE rows (Interface Specification, Reset and Slice). A
  // shootdown of kind 0 or 1 therefore completes at least 128 cycles after
  // its handshake, and one accepted during the reset sweep after that sweep
  // and its own work.
  localparam int SWEEP_CYCLES = 128;
  longint      inv_earliest_done [$];
  longint      released_at = 0;

  // Event times for ordering checks
  longint      answered_at       [int];
  longint      inv_accepted_at   [$];
  longint      inv_done_at       [$];
  longint      read_at           [logic [SECTOR_W-1:0]][$];
  longint      filled_at         [logic [SECTOR_W-1:0]];

  // Counts since the last reset of clk
  longint      walks_since_reset = 0;
  longint      faults_since_reset = 0;
  longint      shootdowns_since_reset = 0;
  longint      responses_total = 0;
  longint      bus_faults = 0;
  longint      in_reset_edges = 0;
  longint      after_reset_edges = 1000;
  bit          after_first_reset = 1'b0;
  logic [CORES-1:0] ready_seen_core = '0;
  logic        ready_seen_inv = 1'b0;

  // ==========================================================================
  // Environment: cores, L2 and shootdown driver
  // ==========================================================================
  // One block keeps the order fixed within an edge: responses are taken
  // before a shootdown completes, and a request before a shootdown starts.
  logic [CORES-1:0]       rsp_stalled = '0;
  logic [CORES*64-1:0]    rsp_stalled_word = '0;
  logic                   l2_stalled = 1'b0;
  logic [53:0]            l2_stalled_word = '0;

  always @(posedge clk) begin
    ptw_outcome_t outcome;
    string        message;
    int           id;
    int           pick;
    int           eligible [$];
    l2_op_t       operation;
    logic [SECTOR_W-1:0] sector;
    ptw_request   request;
    bit           accepted;

    if (!rst_n) begin
      in_reset_edges <= in_reset_edges + 1;
      after_reset_edges <= 0;

      // Nothing may be offered or taken once the reset has been seen
      if (in_reset_edges >= 1) begin
        if (core_req_ready !== '0 || inv_req_ready !== 1'b0 || core_rsp_valid !== '0 || l2_req_valid !== 1'b0
            || inv_done !== 1'b0) begin
          fail($sformatf("in reset: core_req_ready %b inv_req_ready %b core_rsp_valid %b l2_req_valid %b inv_done %b",
                         core_req_ready, inv_req_ready, core_rsp_valid, l2_req_valid, inv_done));
        end
      end
      l2_req_ready <= 1'b0;
      core_rsp_ready <= '0;
      rsp_stalled <= '0;
      l2_stalled <= 1'b0;
    end else begin
      in_reset_edges <= 0;
      after_reset_edges <= after_reset_edges + 1;
      if (after_reset_edges == 0) begin
        released_at = cycle;
      end

      // The synchronizer holds the logic in reset two more edges
      if (after_reset_edges < 2) begin
        if (core_req_ready !== '0 || inv_req_ready !== 1'b0 || core_rsp_valid !== '0 || l2_req_valid !== 1'b0) begin
          fail($sformatf("%0d edges after reset: core_req_ready %b inv_req_ready %b core_rsp_valid %b l2_req_valid %b",
                         after_reset_edges, core_req_ready, inv_req_ready, core_rsp_valid, l2_req_valid));
        end
      end

      // Ready within four cycles of the release, and no L2 request for 256
      if (after_reset_edges < 6) begin
        ready_seen_core <= after_reset_edges == 0 ? core_req_ready : ready_seen_core | core_req_ready;
        ready_seen_inv <= after_reset_edges == 0 ? inv_req_ready : ready_seen_inv | inv_req_ready;
      end
      if (after_reset_edges == 6 && after_first_reset && (ready_seen_core != '1 || !ready_seen_inv)) begin
        fail($sformatf("core_req_ready %b and inv_req_ready %0d were not all high within four cycles of the reset",
                       ready_seen_core, ready_seen_inv));
      end
      if (after_reset_edges < 256 && l2_req_valid === 1'b1) begin
        fail($sformatf("L2 request %0d cycles after the reset", after_reset_edges));
      end
      if (^{core_req_ready, core_rsp_valid, l2_req_valid, inv_req_ready, inv_done} === 1'bx) begin
        fail("control output unknown out of reset");
      end

      // ----------------------------------------------------------------------
      // Core responses
      // ----------------------------------------------------------------------
      for (int c = 0; c < CORES; c++) begin
        if (rsp_stalled[c] && (core_rsp_valid[c] !== 1'b1
            || {core_rsp_id[c*6 +: 6], core_rsp_ppn[c*40 +: 40], core_rsp_size[c*2 +: 2], core_rsp_perm[c*3 +: 3],
                core_rsp_fault[c*2 +: 2]} !== rsp_stalled_word[c*64 +: 53])) begin
          fail($sformatf("core %0d response changed or dropped while stalled", c));
        end
        if (core_rsp_valid[c] && core_rsp_ready[c]) begin
          outcome.fault = core_rsp_fault[c*2 +: 2];
          outcome.ppn   = core_rsp_ppn[c*40 +: 40];
          outcome.size  = core_rsp_size[c*2 +: 2];
          outcome.perm  = core_rsp_perm[c*3 +: 3];
          if (outcome.fault != FAULT_NONE && (outcome.ppn != '0 || outcome.size != '0 || outcome.perm != '0)) begin
            fail($sformatf("core %0d fault response carries ppn %h size %0d perm %b", c, outcome.ppn, outcome.size,
                           outcome.perm));
          end
          message = board.respond(c, int'(core_rsp_id[c*6 +: 6]), outcome);
          answered_at[c * 64 + int'(core_rsp_id[c*6 +: 6])] = cycle;
          if (message != "") begin
            fail(message);
          end
          walks_since_reset++;
          responses_total++;
          if (outcome.fault != FAULT_NONE) begin
            faults_since_reset++;
          end
          if (outcome.fault == FAULT_BUS) begin
            bus_faults++;
          end
        end
        rsp_stalled[c] <= core_rsp_valid[c] && !core_rsp_ready[c];
        rsp_stalled_word[c*64 +: 53] <= {core_rsp_id[c*6 +: 6], core_rsp_ppn[c*40 +: 40], core_rsp_size[c*2 +: 2],
                                         core_rsp_perm[c*3 +: 3], core_rsp_fault[c*2 +: 2]};
      end

      // ----------------------------------------------------------------------
      // Core requests accepted
      // ----------------------------------------------------------------------
      for (int c = 0; c < CORES; c++) begin
        if (core_req_valid[c] && core_req_ready[c]) begin
          request = board.accept(c, issuing[c].id, issuing[c].vpn, issuing[c].asid, issuing[c].root, issuing[c].access,
                                 cycle);
        end
      end

      // ----------------------------------------------------------------------
      // Shootdowns
      // ----------------------------------------------------------------------
      // One shootdown at a time, so ready is low from the cycle after the
      // handshake until the inv_done cycle, and high again in that cycle
      if (inv_pending > 0 && inv_done !== 1'b1 && inv_req_ready !== 1'b0) begin
        fail("inv_req_ready high while a shootdown runs");
      end
      if (inv_done === 1'b1 && inv_req_ready !== 1'b1) begin
        fail("inv_req_ready low in the inv_done cycle");
      end

      if (inv_req_valid && inv_req_ready) begin
        longint work;
        board.shootdown_accepted(inv_req_kind, inv_req_asid, inv_req_vpn, cycle);
        inv_pending++;
        inv_accept_cycle.push_back(cycle);
        inv_accepted_at.push_back(cycle);
        work = (inv_req_kind == INV_ALL || inv_req_kind == INV_ASID) ? SWEEP_CYCLES : 1;
        inv_earliest_done.push_back(cycle - released_at < SWEEP_CYCLES ? released_at + SWEEP_CYCLES + work
                                                                       : cycle + work);
      end
      if (inv_done === 1'b1) begin
        if (!board.shootdown_done()) begin
          fail("inv_done without a shootdown in progress");
        end else begin
          if (cycle < inv_earliest_done[0]) begin
            fail($sformatf("inv_done %0d cycles after the handshake at cycle %0d and %0d after the reset, before every slice can have answered",
                           cycle - inv_accept_cycle[0], inv_accept_cycle[0], cycle - released_at));
          end
          void'(inv_earliest_done.pop_front());
          inv_pending--;
          void'(inv_accept_cycle.pop_front());
          inv_done_at.push_back(cycle);
          shootdowns_since_reset++;
        end
      end
      if (inv_accept_cycle.size() > 0 && cycle - inv_accept_cycle[0] > WATCHDOG) begin
        bit held;
        held = 1'b0;
        for (int c = 0; c < CORES; c++) begin
          held |= hold_ready[c];
        end
        if (!held) begin
          fail($sformatf("shootdown accepted at cycle %0d never completed", inv_accept_cycle[0]));
          inv_accept_cycle[0] = cycle;
        end
      end

      // ----------------------------------------------------------------------
      // L2 requests
      // ----------------------------------------------------------------------
      if (l2_stalled && (l2_req_valid !== 1'b1 || {l2_req_id, l2_req_addr, l2_req_atomic} !== l2_stalled_word)) begin
        fail("L2 request changed or dropped while stalled");
      end
      l2_stalled <= l2_req_valid && !l2_req_ready;
      l2_stalled_word <= {l2_req_id, l2_req_addr, l2_req_atomic};

      if (l2_req_valid && l2_req_ready) begin
        foreach (l2_ops[i]) begin
          if (l2_ops[i].id == l2_req_id) begin
            fail($sformatf("L2 request reuses id %0d, which is outstanding", l2_req_id));
          end
        end
        operation.id = l2_req_id;
        operation.address = l2_req_addr;
        operation.atomic = l2_req_atomic;
        operation.due = cycle + rng.range(l2_latency_min, l2_latency_max);
        sector = l2_req_addr[PTE_ADDR_W-1:2];
        if (l2_req_atomic) begin
          l2_atomics++;
          if ((l2_req_data & ~(BIT_A | BIT_D)) != '0 || l2_req_data == '0 || !l2_req_cmp[PTE_P]) begin
            fail($sformatf("atomic at %h with cmp %h data %h", l2_req_addr, l2_req_cmp, l2_req_data));
          end
          if (replace_on_atomic.exists(l2_req_addr)) begin
            board.write(l2_req_addr, replace_on_atomic[l2_req_addr]);
            replace_on_atomic.delete(l2_req_addr);
          end
          atomics_of[l2_req_addr] = atomics_of.exists(l2_req_addr) ? atomics_of[l2_req_addr] + 1 : 1;
          if (!model.memory.compare_update(l2_req_addr, l2_req_cmp, l2_req_data)) begin
            l2_failed_atomics++;
            failed_atomics_of[l2_req_addr] = failed_atomics_of.exists(l2_req_addr) ? failed_atomics_of[l2_req_addr] + 1 : 1;
          end
        end else begin
          l2_reads++;
          if (l2_req_cmp != '0 || l2_req_data != '0) begin
            fail($sformatf("read at %h carries cmp %h data %h", l2_req_addr, l2_req_cmp, l2_req_data));
          end
          reads_of_sector[sector] = reads_of_sector.exists(sector) ? reads_of_sector[sector] + 1 : 1;
          read_at[sector].push_back(cycle);
        end
        operation.data = model.memory.read_sector(sector);
        l2_ops.push_back(operation);
        if (l2_ops.size() > L2_IDS) begin
          fail("more than 16 L2 requests outstanding");
        end
      end
    end

    // ------------------------------------------------------------------------
    // L2 fills, one a cycle, any order, also while the block is in reset
    // ------------------------------------------------------------------------
    l2_fill_valid <= 1'b0;
    l2_fill_error <= 1'b0;
    l2_fill_poison <= l2_poison_random ? rng.chance(50) : 1'b0;
    eligible = {};
    foreach (l2_ops[i]) begin
      if (l2_ops[i].due <= cycle && !l2_hold.exists(l2_ops[i].address[PTE_ADDR_W-1:2])) begin
        eligible.push_back(i);
      end
    end
    if (eligible.size() > 0) begin
      pick = eligible[rng.below(eligible.size())];
      operation = l2_ops[pick];
      l2_ops.delete(pick);
      l2_fill_valid <= 1'b1;
      filled_at[operation.address[PTE_ADDR_W-1:2]] = cycle;
      l2_fill_id    <= operation.id;
      l2_fill_data  <= operation.data;
      if (!operation.atomic && rng.chance(l2_error_percent)) begin
        l2_fill_error <= 1'b1;
        l2_fill_data  <= {rng.next64(), rng.next64(), rng.next64(), rng.next64()};
        l2_errors++;
        board.bus_error(operation.address[PTE_ADDR_W-1:2], cycle);
      end
    end

    // ------------------------------------------------------------------------
    // Drive the next cycle
    // ------------------------------------------------------------------------
    // Requests queued during a reset are offered while it lasts, so that the
    // ports are seen to refuse them and to take them in the first cycle after.
    if (!rst_n && in_reset_edges == 0) begin
      core_req_valid <= '0;
      inv_req_valid <= 1'b0;
    end else begin
      for (int c = 0; c < CORES; c++) begin
        accepted = rst_n && core_req_valid[c] && core_req_ready[c];
        if (!core_req_valid[c] || accepted) begin
          core_req_valid[c] <= 1'b0;
          if (issue_queue[c].size() > 0 && issue_queue[c][0].not_before <= cycle && rng.chance(issue_percent[c])) begin
            id = issue_queue[c][0].id;
            if (id < 0) begin
              id = free_id(c);
            end else if (board.busy(c, id) || (accepted && issuing[c].id == id)) begin
              id = -1;
            end
            if (id >= 0) begin
              issuing[c] = issue_queue[c].pop_front();
              issuing[c].id = id;
              core_req_valid[c] <= 1'b1;
              core_req_id[c*6 +: 6]      <= 6'(id);
              core_req_vpn[c*36 +: 36]   <= issuing[c].vpn;
              core_req_asid[c*12 +: 12]  <= issuing[c].asid;
              core_req_root[c*40 +: 40]  <= issuing[c].root;
              core_req_access[c*3 +: 3]  <= issuing[c].access;
            end
          end
        end
      end

      if (!inv_req_valid || (rst_n && inv_req_ready)) begin
        inv_req_valid <= 1'b0;
        if (inv_queue.size() > 0) begin
          inv_req_valid <= 1'b1;
          inv_req_kind  <= inv_queue[0].kind;
          inv_req_asid  <= inv_queue[0].asid;
          inv_req_vpn   <= inv_queue[0].vpn;
          void'(inv_queue.pop_front());
        end
      end
    end

    if (rst_n) begin
      for (int c = 0; c < CORES; c++) begin
        core_rsp_ready[c] <= !hold_ready[c] && rng.chance(ready_percent[c]);
      end
      l2_req_ready <= rng.chance(l2_ready_percent);
    end
  end

  // A free ID, not outstanding and not on the wires
  function automatic int free_id(int core);
    int start;
    int id;
    start = rng.below(64);
    for (int k = 0; k < 64; k++) begin
      id = (start + k) % 64;
      if (!board.busy(core, id) && !(core_req_valid[core] && issuing[core].id == id)) begin
        return id;
      end
    end
    return -1;
  endfunction

  // Watchdog on every outstanding ID
  always @(posedge clk) begin
    if (rst_n && cycle % 32 == 0) begin
      foreach (board.outstanding[k]) begin
        if (!hold_ready[board.outstanding[k].core]) begin
          board.outstanding[k].waited += 32;
        end
        if (board.outstanding[k].waited > WATCHDOG) begin
          fail($sformatf("%s accepted at cycle %0d was never answered", board.outstanding[k].text(),
                         board.outstanding[k].accept_cycle));
          board.outstanding[k].waited = -1000000;
        end
      end
    end
  end

  // ==========================================================================
  // Environment reset
  // ==========================================================================
  // The cores and the shootdown source are reset with the block. The L2 is
  // not, so it still returns the fills of requests made before the reset.
  task automatic assert_rst_n();
    @(negedge clk);
    rst_n = 1'b0;
    board.drop_all();
    inv_queue = {};
    inv_pending = 0;
    inv_accept_cycle = {};
    inv_earliest_done = {};
  endtask

  task automatic release_rst_n();
    @(negedge clk);
    after_first_reset = 1'b1;
    board.fence_all();
    walks_since_reset = 0;
    faults_since_reset = 0;
    shootdowns_since_reset = 0;
    rst_n = 1'b1;
  endtask

  task automatic reset_clk(int length);
    assert_rst_n();
    repeat (length - 1) @(negedge clk);
    release_rst_n();
  endtask

  // The APB master shares presetn, so a transfer in progress is dropped
  task automatic assert_presetn();
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  longint  presetn_low_edges = 0;
  realtime apb_completed_at = 0;
  longint rst_n_low_pclk_edges = 0;

  always @(posedge pclk) begin
    presetn_low_edges <= presetn ? 0 : presetn_low_edges + 1;
    rst_n_low_pclk_edges <= rst_n ? 0 : rst_n_low_pclk_edges + 1;
    if (apb_psel && apb_penable && apb_pready === 1'b1) begin
      if (presetn_low_edges >= 1 || !presetn) begin
        fail("APB transfer completed while presetn was asserted");
      end
      if (rst_n_low_pclk_edges >= 3) begin
        fail("APB transfer completed while rst_n was asserted");
      end
    end
    if (!presetn && presetn_low_edges >= 2 && (apb_pready !== 1'b0 || apb_prdata !== '0)) begin
      fail($sformatf("in presetn: apb_pready %b apb_prdata %h", apb_pready, apb_prdata));
    end
    if (presetn && presetn_low_edges == 0 && ^{apb_pready, apb_pslverr} === 1'bx) begin
      fail("apb_pready or apb_pslverr unknown out of reset");
    end
  end

  // pready only in an access phase
  // pready clears synchronously, so the first pclk edge of a presetn can still
  // show the pulse of a transfer that the reset cut. At power-up the reset
  // synchronizer itself only clears on the first edge, which allows one more.
  bit presetn_was_high = 1'b0;

  always @(posedge pclk) begin
    presetn_was_high <= presetn_was_high | presetn;
    if (presetn) begin
      if (apb_pready !== 1'b0 && (apb_pready !== 1'b1 || apb_psel !== 1'b1 || apb_penable !== 1'b1)) begin
        fail($sformatf("apb_pready %b outside an access phase: apb_psel %b apb_penable %b", apb_pready, apb_psel,
                       apb_penable));
      end
    end else if (presetn_low_edges >= (presetn_was_high ? 1 : 2) && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready %b on pclk edge %0d of presetn", apb_pready, presetn_low_edges + 1));
    end
  end

  // Wait states and the idle edges ahead of each setup phase
  longint apb_edges_since_done = 1000;
  longint apb_setup_gap = 0;
  int     apb_waits = 0;
  longint apb_last_gap = 0;

  always @(posedge pclk) begin
    if (apb_psel === 1'b1 && apb_penable === 1'b0) begin
      apb_setup_gap <= apb_edges_since_done;
      apb_waits <= 0;
    end
    if (apb_psel === 1'b1 && apb_penable === 1'b1) begin
      if (apb_pready === 1'b1) begin
        apb_last_gap <= apb_setup_gap;
        if (apb_waits < 3) begin
          fail($sformatf("APB transfer completed after %0d wait states", apb_waits));
        end
      end else begin
        apb_waits <= apb_waits + 1;
      end
    end
    apb_edges_since_done <= apb_psel && apb_penable && apb_pready === 1'b1 ? 1 : apb_edges_since_done + 1;
  end

  // With at_once set, the setup phase starts at the current falling edge
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output bit slverr, output bit aborted, input bit at_once = 1'b0);
    longint start;

    aborted = 1'b0;
    slverr = 1'b0;
    rdata = '0;
    if (!at_once) begin
      @(negedge pclk);
    end
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    apb_penable = 1'b1;
    start = pcycle;
    forever begin
      @(posedge pclk);
      if (!presetn || !apb_psel) begin
        aborted = 1'b1;
        return;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        apb_completed_at = $realtime;
        break;
      end
      if (pcycle - start > 2000) begin
        fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
        aborted = 1'b1;
        break;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit aborted;
    apb_transfer(1'b0, address, '0, data, slverr, aborted);
    if (slverr || aborted) begin
      fail($sformatf("APB read of %h: pslverr %0d aborted %0d", address, slverr, aborted));
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    bit          slverr;
    bit          aborted;
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused, slverr, aborted);
    if (slverr || aborted) begin
      fail($sformatf("APB write of %h: pslverr %0d aborted %0d", address, slverr, aborted));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // Transfers back to back, with psel held high from the first setup phase to
  // the last access phase
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    longint      gap;
  } apb_op_t;

  task automatic apb_burst(ref apb_op_t ops [$], output bit aborted);
    int waits;

    aborted = 1'b0;
    @(negedge pclk);
    foreach (ops[i]) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = ops[i].write;
      apb_paddr = ops[i].address;
      apb_pwdata = ops[i].wdata;
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (apb_pready === 1'b1) begin
          break;
        end
        waits++;
        if (waits > 2000) begin
          fail($sformatf("APB transfer %0d of a burst never completed", i));
          aborted = 1'b1;
          break;
        end
      end
      ops[i].rdata = apb_prdata;
      ops[i].slverr = apb_pslverr;
      @(negedge pclk);
      ops[i].waits = waits;
      ops[i].gap = apb_last_gap;
      if (aborted) begin
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void request(int core, logic [VPN_W-1:0] vpn, int asid, logic [2:0] access = 3'b000, int id = -1,
                         longint not_before = 0);
    core_item_t item;
    item.vpn = vpn;
    item.asid = ASID_W'(asid);
    item.root = model.root(asid);
    item.access = access;
    item.id = id;
    item.not_before = not_before;
    issue_queue[core].push_back(item);
  endfunction

  function automatic void shootdown(logic [1:0] kind, int asid, logic [VPN_W-1:0] vpn);
    inv_item_t item;
    item.kind = kind;
    item.asid = ASID_W'(asid);
    item.vpn = vpn;
    inv_queue.push_back(item);
  endfunction

  function automatic bit busy();
    for (int c = 0; c < CORES; c++) begin
      if (issue_queue[c].size() > 0 || core_req_valid[c]) begin
        return 1'b1;
      end
    end
    return board.count() > 0 || inv_queue.size() > 0 || inv_req_valid || inv_pending > 0;
  endfunction

  task automatic wait_idle(int limit = 200000);
    longint start;
    start = cycle;
    while (busy()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain: %0d requests and %0d shootdowns outstanding", board.count(),
                       inv_pending));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_response(int core, int id);
    longint start;
    start = cycle;
    while (board.busy(core, id) || issue_queue[core].size() > 0 || core_req_valid[core]) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("no response for core %0d id %0d", core, id));
        return;
      end
    end
  endtask

  task automatic wait_reads(logic [SECTOR_W-1:0] sector, int count);
    longint start;
    start = cycle;
    while (!reads_of_sector.exists(sector) || reads_of_sector[sector] < count) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail($sformatf("sector %h was never read", sector));
        return;
      end
    end
  endtask

  // Software changes happen between edges, after the bench has sampled
  task automatic change_begin();
    @(negedge clk);
  endtask

  function automatic void change_end();
    board.refresh();
  endfunction

  function automatic void set_ready(int percent);
    for (int c = 0; c < CORES; c++) begin
      ready_percent[c] = percent;
    end
  endfunction

  function automatic void set_issue(int percent);
    for (int c = 0; c < CORES; c++) begin
      issue_percent[c] = percent;
    end
  endfunction

  // Register counts after the traffic has drained
  task automatic check_counters();
    logic [31:0] hits;
    repeat (6) @(posedge pclk);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_WALKS, 32'(walks_since_reset));
    apb_expect(REG_FAULTS, 32'(faults_since_reset));
    apb_expect(REG_SHOOTDOWNS, 32'(shootdowns_since_reset));
    apb_read(REG_LLB_HITS, hits);
    $display("counters: walks %0d faults %0d shootdowns %0d LLB hits %0d", walks_since_reset, faults_since_reset,
             shootdowns_since_reset, hits);
  endtask

  // ==========================================================================
  // Address map
  // ==========================================================================
  // A 2 MB region index is VPN[35:9], and its low two bits select the slice.
  function automatic logic [VPN_W-1:0] page_vpn(longint region, int page);
    return {27'(region), 9'(page)};
  endfunction

  function automatic longint region_in(int slice, longint base);
    return (base << 2) | slice;
  endfunction

  function automatic logic [SECTOR_W-1:0] leaf_sector(int asid, logic [VPN_W-1:0] vpn);
    logic [PTE_ADDR_W-1:0] address;
    address = model.leaf_address(asid, vpn);
    return address[PTE_ADDR_W-1:2];
  endfunction

  localparam logic [PTE_W-1:0] USER_RW  = BIT_W | BIT_U;
  localparam logic [2:0]       LOAD     = 3'b000;
  localparam logic [2:0]       STORE    = 3'b001;
  localparam logic [2:0]       FETCH    = 3'b010;
  localparam logic [2:0]       USER     = 3'b100;

  // Fetch and write are never requested together
  localparam logic [2:0] ACCESS_TYPES [6] = '{3'b000, 3'b001, 3'b010, 3'b100, 3'b101, 3'b110};

  function automatic logic [PTE_W-1:0] random_flags();
    logic [PTE_W-1:0] flags;
    flags = '0;
    if (rng.chance(85)) flags |= BIT_W;
    if (rng.chance(85)) flags |= BIT_U;
    if (rng.chance(15)) flags |= BIT_XD;
    if (rng.chance(30)) flags |= BIT_A;
    if (rng.chance(15)) flags |= BIT_D;
    if (rng.chance(10)) flags |= BIT_SH;
    return flags;
  endfunction

  // Pages of the random traffic
  logic [VPN_W-1:0]  pool_vpn  [$];
  int                pool_asid [$];
  logic [1:0]        pool_size [$];

  function automatic void add_page(int asid, logic [VPN_W-1:0] vpn, logic [1:0] size, bit present);
    logic [PTE_W-1:0] flags;
    flags = random_flags();
    void'(model.map(asid, vpn, PPN_W'(rng.next64()), size, flags));
    if (!present) begin
      model.unmap(asid, vpn, size);
    end
    pool_vpn.push_back(vpn);
    pool_asid.push_back(asid);
    pool_size.push_back(size);
  endfunction

  // Three address spaces with 4 KB pages in every slice, 2 MB and 1 GB pages,
  // holes and a missing PDE
  function automatic void build_pool(int regions_per_slice, int pages_per_region);
    longint region;
    for (int asid = 1; asid <= 3; asid++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int r = 0; r < regions_per_slice; r++) begin
          region = region_in(slice, 64'h1000 + 64'h40 * asid + r);
          for (int p = 0; p < pages_per_region; p++) begin
            add_page(asid, page_vpn(region, rng.below(512)), SIZE_4K, rng.chance(92));
          end
        end
        add_page(asid, page_vpn(region_in(slice, 64'h2000 + asid), 0), SIZE_2M, 1'b1);
        add_page(asid, page_vpn(region_in(slice, 64'h2010 + asid), 0), SIZE_2M, rng.chance(80));
      end
      add_page(asid, {9'(asid), 9'(5), 18'h0}, SIZE_1G, 1'b1);
      add_page(asid, {9'(asid), 9'(6), 18'h0}, SIZE_1G, 1'b1);
      model.change_entry(asid, page_vpn(region_in(asid % 4, 64'h1000 + 64'h40 * asid), 0), 2, '0, BIT_P);
    end
  endfunction

  function automatic void random_request(int core);
    int               index;
    logic [VPN_W-1:0] vpn;
    index = rng.below(pool_vpn.size());
    vpn = pool_vpn[index];
    if (pool_size[index] == SIZE_2M) begin
      vpn[8:0] = 9'(rng.below(512));
    end else if (pool_size[index] == SIZE_1G) begin
      vpn[17:0] = 18'(rng.next64());
    end
    if (rng.chance(3)) begin
      vpn = VPN_W'(rng.next64());
    end
    request(core, vpn, pool_asid[index], ACCESS_TYPES[rng.below(6)]);
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Random traffic with leaf changes, table moves and shootdowns
  // --------------------------------------------------------------------------
  task automatic test_random(int count, bit changes);
    int               index;
    logic [VPN_W-1:0] vpn;
    int               asid;
    logic [PTE_W-1:0] entry;
    logic [PTE_ADDR_W-1:0] address;

    build_pool(2, 24);
    board.fence_all();
    for (int c = 0; c < CORES; c++) begin
      issue_percent[c] = rng.range(10, 100);
      ready_percent[c] = rng.range(10, 100);
    end
    l2_ready_percent = rng.range(20, 100);
    l2_latency_min = rng.range(1, 10);
    l2_latency_max = l2_latency_min + (rng.chance(20) ? rng.range(100, 200) : rng.range(4, 60));

    for (int i = 0; i < count; i++) begin
      random_request(rng.below(CORES));
      if (i % 16 == 15) begin
        while (issue_queue[0].size() + issue_queue[1].size() + issue_queue[2].size() + issue_queue[3].size() > 24) begin
          @(posedge clk);
        end
      end
      if (changes && i % 97 == 96) begin
        index = rng.below(pool_vpn.size());
        vpn = pool_vpn[index];
        asid = pool_asid[index];
        change_begin();
        if (rng.chance(60)) begin
          // Leaf change without a shootdown
          address = model.leaf_address(asid, vpn);
          entry = model.memory.read(address);
          case (rng.below(5))
            0: entry ^= BIT_P;
            1: entry ^= BIT_W;
            2: entry ^= BIT_U;
            3: entry ^= BIT_XD;
            default: entry = (entry & ~ADDRESS_MASK) | {12'h0, PPN_W'(rng.next64()), 12'h0};
          endcase
          board.write(address, entry);
        end else begin
          // Move a table and change the page inside it, then shoot it down
          model.copy_table(asid, vpn, 2 + rng.below(2));
          address = model.leaf_address(asid, vpn);
          entry = model.memory.read(address);
          if (entry[PTE_P]) begin
            model.memory.write(address, entry ^ BIT_W ^ {12'h0, 40'h1, 12'h0});
          end
          change_end();
          shootdown(2'(rng.below(4)), asid, vpn);
        end
      end
    end
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Workload of two sequential streams
  // --------------------------------------------------------------------------
  task automatic test_workload();
    longint region_low;
    longint region_high;
    longint window_start;
    longint window_end;
    longint count_start;
    longint reads_start;
    int     figure;

    // Leaves carry A already, so the steady state issues no atomics
    region_low = region_in(0, 64'h5000);
    region_high = region_low + 1;
    for (int page = 0; page < 256; page++) begin
      void'(model.map(1, page_vpn(region_low, page), PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
      void'(model.map(1, page_vpn(region_high, 256 + page), PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
    end
    board.fence_all();
    set_ready(100);
    set_issue(100);
    l2_ready_percent = 100;
    l2_latency_min = 8;
    l2_latency_max = 12;

    // Warm-up of upper levels and all 128 leaf sectors
    for (int page = 0; page < 256; page++) begin
      request(0, page_vpn(region_low, page), 1);
      request(1, page_vpn(region_high, 256 + page), 1);
    end
    wait_idle();

    // Steady loop
    for (int pass = 0; pass < 14; pass++) begin
      for (int page = 0; page < 256; page++) begin
        request(0, page_vpn(region_low, page), 1);
        request(1, page_vpn(region_high, 256 + page), 1);
      end
    end
    wait_cycles(300);
    window_start = cycle;
    count_start = responses_total;
    reads_start = l2_reads;
    wait_cycles(2400);
    window_end = cycle;
    figure = int'((responses_total - count_start) * 100 / (window_end - window_start));
    $display("workload: %0d responses in %0d cycles, %0d L2 reads in the window", responses_total - count_start,
             window_end - window_start, l2_reads - reads_start);
    if (issue_queue[0].size() == 0 || issue_queue[1].size() == 0) begin
      fail("the streams ran dry inside the measuring window");
    end
    $display("FIGURE walks_per_100_cycles %0d", figure);
    for (int c = 0; c < 2; c++) begin
      issue_queue[c] = {};
    end
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Merges by access type and ID, faults seen before a merge, shootdowns
  // --------------------------------------------------------------------------
  task automatic test_merge();
    longint           region;
    logic [VPN_W-1:0] vpn;
    longint           start;
    int               page;
    logic [2:0]       first;
    logic [2:0]       second;

    region = region_in(1, 64'h3000);
    for (int p = 0; p < 128; p++) begin
      void'(model.map(1, page_vpn(region, p), PPN_W'(rng.next64()), SIZE_4K, BIT_U | (p % 8 == 7 ? '0 : BIT_W)));
    end
    board.fence_all();
    set_ready(100);
    set_issue(100);
    request(2, page_vpn(region, 63), 1);
    wait_idle();

    // Load and store to one page in one cycle and in adjacent cycles, both
    // orders, on writable pages with D clear and on read-only pages
    page = 0;
    for (int order = 0; order < 2; order++) begin
      for (int gap = 0; gap < 3; gap++) begin
        for (int readonly = 0; readonly < 2; readonly++) begin
          vpn = page_vpn(region, readonly ? 8 * page + 7 : 8 * page + 1);
          first = order == 0 ? LOAD : STORE;
          second = order == 0 ? STORE : LOAD;
          start = cycle + 4;
          request(0, vpn, 1, first, -1, start);
          request(1, vpn, 1, second, -1, start + gap);
          if (gap == 2) begin
            request(2, vpn, 1, second | USER, -1, start);
            request(3, vpn, 1, first | USER, -1, start + 1);
          end
          wait_idle();
          page++;
        end
      end
    end

    // Two IDs of one core to one page, back to back, and again on a hit
    for (int round = 0; round < 2; round++) begin
      vpn = page_vpn(region, 40 + round);
      start = cycle + 4;
      request(2, vpn, 1, LOAD, 5, start);
      request(2, vpn, 1, LOAD, 9, start);
      request(2, vpn, 1, STORE, 12, start);
      request(3, vpn, 1, LOAD, 5, start);
      wait_idle();
      request(2, vpn, 1, LOAD, 5, cycle + 4);
      request(2, vpn, 1, LOAD, 9, cycle + 4);
      wait_idle();
    end

    // A read sees a missing entry, the entry appears, then a request merges
    change_begin();
    model.unmap(1, page_vpn(region, 50), SIZE_4K);
    change_end();
    request(0, page_vpn(region, 51), 1);
    wait_idle();
    for (int variant = 0; variant < 2; variant++) begin
      vpn = page_vpn(region, 50 + 2 * variant);
      change_begin();
      model.unmap(1, vpn, SIZE_4K);
      change_end();
      if (variant == 0) begin
        // The fill is held until the merge has happened
        l2_hold[leaf_sector(1, vpn)] = 1'b1;
        start = reads_of_sector.exists(leaf_sector(1, vpn)) ? reads_of_sector[leaf_sector(1, vpn)] : 0;
        request(0, vpn, 1);
        wait_reads(leaf_sector(1, vpn), start + 1);
        change_begin();
        void'(model.map(1, vpn, PPN_W'(rng.next64()), SIZE_4K, USER_RW));
        change_end();
        request(1, vpn, 1);
        request(3, vpn, 1);
        wait_cycles(12);
        l2_hold.delete(leaf_sector(1, vpn));
      end else begin
        // The fault waits for room in core 0's response queue
        hold_ready[0] = 1'b1;
        for (int k = 0; k < 5; k++) begin
          request(0, page_vpn(region, 16 + k), 1);
        end
        wait_cycles(300);
        start = reads_of_sector.exists(leaf_sector(1, vpn)) ? reads_of_sector[leaf_sector(1, vpn)] : 0;
        request(0, vpn, 1);
        wait_reads(leaf_sector(1, vpn), start + 1);
        wait_cycles(60);
        change_begin();
        void'(model.map(1, vpn, PPN_W'(rng.next64()), SIZE_4K, USER_RW));
        change_end();
        request(1, vpn, 1);
        wait_cycles(100);
        hold_ready[0] = 1'b0;
      end
      wait_idle();
    end

    // Shootdown of X while a walk to X is in flight and a new request for X arrives
    test_shootdown_in_flight(region, 60);
  endtask

  task automatic test_shootdown_in_flight(longint region, int page);
    logic [VPN_W-1:0]    vpn;
    logic [SECTOR_W-1:0] sector;
    int                  reads;
    longint              start;

    vpn = page_vpn(region, page);
    change_begin();
    void'(model.map(1, vpn, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
    change_end();
    request(3, page_vpn(region, page + 1), 1);
    wait_idle();
    sector = leaf_sector(1, vpn);
    l2_hold[sector] = 1'b1;
    reads = reads_of_sector.exists(sector) ? reads_of_sector[sector] : 0;
    request(0, vpn, 1);
    wait_reads(sector, reads + 1);
    change_begin();
    void'(model.map(1, vpn, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
    change_end();
    shootdown(INV_ASID_VA, 1, vpn);
    start = cycle;
    while (inv_pending == 0 && cycle - start < 200) begin
      @(posedge clk);
    end
    if (inv_pending == 0) begin
      $display("note: the shootdown was not accepted while the walk was in flight");
    end
    request(1, vpn, 1, LOAD, -1, cycle + 1);
    request(2, vpn, 1, LOAD, -1, cycle + 3);
    wait_cycles(40);
    l2_hold.delete(sector);
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Large pages in one slice, and several walkers filling one PDE set
  // --------------------------------------------------------------------------
  task automatic test_large();
    longint           region;
    logic [VPN_W-1:0] vpn;
    longint           start;
    int               slice;

    slice = 2;
    for (int i = 0; i < 6; i++) begin
      void'(model.map(1, page_vpn(region_in(slice, 64'h700 + 64'h80 * i), 0), PPN_W'(rng.next64()), SIZE_2M,
                      random_flags() | BIT_U | BIT_W));
    end
    for (int i = 0; i < 4; i++) begin
      void'(model.map(1, {9'(3), 9'(20 + i), 18'h0}, PPN_W'(rng.next64()), SIZE_1G, random_flags() | BIT_U));
    end
    region = region_in(slice, 64'h7700);
    for (int round = 0; round < 3; round++) begin
      void'(model.map(1, page_vpn(region + 4 * round, 3), PPN_W'(rng.next64()), SIZE_4K, USER_RW));
    end
    for (int round = 0; round < 3; round++) begin
      for (int r = 0; r < 5; r++) begin
        vpn = '0;
        vpn[35:18] = 18'(64'h100 + 16 * round + r);
        vpn[17:11] = 7'd45;
        vpn[10:9] = 2'(slice);
        for (int p = 0; p < 4; p++) begin
          vpn[8:0] = 9'(100 * p);
          void'(model.map(1, vpn, PPN_W'(rng.next64()), SIZE_4K, USER_RW));
        end
      end
    end
    board.fence_all();
    set_ready(100);
    set_issue(100);

    // Large-page walks fill every walker of the slice, then a 4 KB miss
    for (int round = 0; round < 3; round++) begin
      l2_latency_min = round == 2 ? 30 : 4;
      l2_latency_max = round == 2 ? 60 : 24;
      start = cycle + 4;
      for (int i = 0; i < 6; i++) begin
        request(i % CORES, page_vpn(region_in(slice, 64'h700 + 64'h80 * i), rng.below(512)), 1,
                ACCESS_TYPES[rng.below(6)], -1, start);
      end
      for (int i = 0; i < 4; i++) begin
        vpn = {9'(3), 9'(20 + i), 18'(rng.next64())};
        vpn[10:9] = 2'(slice);
        request(i, vpn, 1, LOAD, -1, start + 1);
      end
      request(3, page_vpn(region + 4 * round, 3), 1, LOAD, -1, start + 2);
      wait_idle();
    end
    l2_latency_min = 4;
    l2_latency_max = 24;

    // Two, then four, then five regions of one PDE set and slice at once
    for (int round = 0; round < 3; round++) begin
      int regions;
      regions = round == 0 ? 2 : (round == 1 ? 4 : 5);
      start = cycle + 4;
      for (int r = 0; r < regions; r++) begin
        vpn = '0;
        vpn[35:18] = 18'(64'h100 + 16 * round + r);
        vpn[17:11] = 7'd45;
        vpn[10:9] = 2'(slice);
        request(r % CORES, vpn, 1, LOAD, -1, start);
      end
      wait_idle();
      for (int p = 1; p < 4; p++) begin
        for (int r = 0; r < regions; r++) begin
          vpn = '0;
          vpn[35:18] = 18'(64'h100 + 16 * round + r);
          vpn[17:11] = 7'd45;
          vpn[10:9] = 2'(slice);
          vpn[8:0] = 9'(100 * p);
          request(r % CORES, vpn, 1, LOAD);
        end
        wait_idle();
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Table updates without a shootdown, and the A/D rule
  // --------------------------------------------------------------------------
  task automatic test_update();
    longint                region;
    logic [VPN_W-1:0]      vpn;
    logic [VPN_W-1:0]      large_vpn;
    logic [PTE_ADDR_W-1:0] address;
    logic [PTE_W-1:0]      entry;
    ptw_walk_t             expected;
    int                    reads;
    int                    atomics;

    // Page 4 missing, page 6 read-only, a region behind a missing PDE, and a
    // read-only 2 MB page
    region = region_in(3, 64'h4400);
    for (int p = 0; p < 16; p++) begin
      void'(model.map(1, page_vpn(region, p), PPN_W'(rng.next64()), SIZE_4K, p == 6 ? BIT_U : USER_RW));
    end
    model.unmap(1, page_vpn(region, 4), SIZE_4K);
    void'(model.map(1, page_vpn(region + 4, 9), PPN_W'(rng.next64()), SIZE_4K, USER_RW));
    model.change_entry(1, page_vpn(region + 4, 9), 2, '0, BIT_P);
    large_vpn = page_vpn(region_in(3, 64'h4500), 0);
    void'(model.map(1, large_vpn, PPN_W'(rng.next64()), SIZE_2M, BIT_U | BIT_A));
    large_vpn[8:0] = 9'd77;
    board.fence_all();
    set_ready(100);
    set_issue(100);

    // Missing leaf, made present without a shootdown
    vpn = page_vpn(region, 4);
    for (int round = 0; round < 2; round++) begin
      request(0, vpn, 1);
      wait_idle();
      change_begin();
      void'(model.map(1, vpn, PPN_W'(rng.next64()), SIZE_4K, USER_RW));
      change_end();
      request(0, vpn, 1);
      request(1, vpn, 1, LOAD, -1, cycle + 2);
      wait_idle();
      change_begin();
      model.unmap(1, vpn, SIZE_4K);
      change_end();
      shootdown(INV_ASID_VA, 1, vpn);
      wait_idle();
    end

    // Missing PDE, made present without a shootdown
    vpn = page_vpn(region + 4, 9);
    request(2, vpn, 1);
    wait_idle();
    change_begin();
    model.change_entry(1, vpn, 2, BIT_P, '0);
    change_end();
    request(2, vpn, 1);
    wait_idle();

    // Read-only leaf made writable without a shootdown
    vpn = page_vpn(region, 6);
    request(3, vpn, 1, LOAD);
    wait_idle();
    request(3, vpn, 1, STORE);
    wait_idle();
    change_begin();
    model.change_entry(1, vpn, 1, BIT_W, '0);
    change_end();
    request(3, vpn, 1, STORE);
    wait_idle();

    // An A/D update, then more walks to the same sector
    vpn = page_vpn(region, 8);
    address = model.leaf_address(1, vpn);
    request(0, vpn, 1, LOAD);
    wait_idle();
    atomics = atomics_of.exists(address) ? atomics_of[address] : 0;
    request(0, vpn, 1, LOAD);
    wait_idle();
    if ((atomics_of.exists(address) ? atomics_of[address] : 0) != atomics) begin
      fail("a second load to a page with A set issued an atomic update, so its sector was stale");
    end
    request(0, vpn, 1, STORE);
    request(1, page_vpn(region, 9), 1, LOAD, -1, cycle + 30);
    wait_idle();
    if (failed_atomics_of.exists(address) || failed_atomics_of.exists(model.leaf_address(1, page_vpn(region, 9)))) begin
      fail("an atomic update after an earlier update to its sector compared against stale data");
    end

    // Store whose entry is replaced before the compare-and-update
    vpn = page_vpn(region, 12);
    address = model.leaf_address(1, vpn);
    entry = BIT_P | BIT_W | BIT_U | {12'h0, PPN_W'(rng.next64()), 12'h0};
    replace_on_atomic[address] = entry;
    request(2, vpn, 1, STORE, 33);
    wait_cycles(1);
    while (replace_on_atomic.exists(address) && (board.busy(2, 33) || issue_queue[2].size() > 0 || core_req_valid[2])) begin
      @(posedge clk);
    end
    if (board.busy(2, 33)) begin
      expected = model.walk(model.root(1), vpn, STORE);
      board.expect_exact(2, 33, expected.outcome);
    end
    wait_idle();
    if (replace_on_atomic.exists(address)) begin
      fail("the store issued no atomic update, so the replaced entry was never exercised");
      replace_on_atomic.delete(address);
    end else if (!failed_atomics_of.exists(address) || atomics_of[address] < 2) begin
      fail($sformatf("after a failed compare the store made %0d atomic updates", atomics_of[address]));
    end

    // Stale read-only 2 MB page made writable without a shootdown
    request(1, large_vpn, 1, LOAD);
    wait_idle();
    request(1, large_vpn, 1, LOAD);
    wait_idle();
    change_begin();
    model.change_entry(1, large_vpn, 2, BIT_W, '0);
    change_end();
    address = model.leaf_address(1, large_vpn);
    reads = reads_of_sector.exists(address[PTE_ADDR_W-1:2]) ? reads_of_sector[address[PTE_ADDR_W-1:2]] : 0;
    request(1, large_vpn, 1, STORE);
    wait_idle();
    reads = reads_of_sector[address[PTE_ADDR_W-1:2]] - reads;
    if (reads > 2) begin
      fail($sformatf("the store to a stale read-only 2 MB page read its entry %0d times", reads));
    end
  endtask

  // --------------------------------------------------------------------------
  // Helpers of the directed cases
  // --------------------------------------------------------------------------
  // VPN by PDE tag, PDE set, slice and page
  function automatic logic [VPN_W-1:0] pde_vpn(int tag, int set, int slice, int page);
    return {18'(tag), 7'(set), 2'(slice), 9'(page)};
  endfunction

  function automatic int sector_reads(logic [SECTOR_W-1:0] sector);
    return reads_of_sector.exists(sector) ? reads_of_sector[sector] : 0;
  endfunction

  function automatic int reads_between(logic [SECTOR_W-1:0] sector, longint from, longint to);
    int count;
    count = 0;
    if (read_at.exists(sector)) begin
      foreach (read_at[sector][i]) begin
        if (read_at[sector][i] >= from && read_at[sector][i] <= to) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic longint first_read_after(logic [SECTOR_W-1:0] sector, longint from);
    if (read_at.exists(sector)) begin
      foreach (read_at[sector][i]) begin
        if (read_at[sector][i] >= from) begin
          return read_at[sector][i];
        end
      end
    end
    return -1;
  endfunction

  // Sector of the entry that a walk of the current tables reads at a level
  function automatic logic [SECTOR_W-1:0] entry_sector(int asid, logic [VPN_W-1:0] vpn, int level);
    ptw_walk_t result;
    result = model.walk(model.root(asid), vpn, LOAD);
    return result.address[level-1][PTE_ADDR_W-1:2];
  endfunction

  // Point the whole path of a page at fresh tables and a new frame
  function automatic void move_page(int asid, logic [VPN_W-1:0] vpn);
    model.copy_table(asid, vpn, 4);
    model.copy_table(asid, vpn, 3);
    model.copy_table(asid, vpn, 2);
    void'(model.map(asid, vpn, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
  endfunction

  task automatic wait_issued();
    longint start;
    start = cycle;
    while (issue_queue[0].size() + issue_queue[1].size() + issue_queue[2].size() + issue_queue[3].size() > 0
           || core_req_valid != '0) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail("queued requests were not accepted");
        return;
      end
    end
  endtask

  task automatic wait_accepted_shootdowns(int count, int limit);
    longint start;
    start = cycle;
    while (inv_accepted_at.size() < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("shootdown %0d was not accepted within %0d cycles", count, limit));
        return;
      end
    end
  endtask

  task automatic wait_done_shootdowns(int count, int limit);
    longint start;
    start = cycle;
    while (inv_done_at.size() < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("shootdown %0d did not complete within %0d cycles", count, limit));
        return;
      end
    end
  endtask

  // A walk whose upper levels must all come from the slice's caches
  task automatic expect_pde_hit(int asid, logic [VPN_W-1:0] vpn, logic [2:0] access, int core, string what);
    logic [SECTOR_W-1:0] upper  [3];
    int                  earlier [3];
    for (int level = 2; level <= 4; level++) begin
      upper[level-2] = entry_sector(asid, vpn, level);
      earlier[level-2] = sector_reads(upper[level-2]);
    end
    request(core, vpn, asid, access);
    wait_idle(5000);
    for (int level = 2; level <= 4; level++) begin
      if (sector_reads(upper[level-2]) != earlier[level-2]) begin
        fail($sformatf("%s: vpn %h read its level-%0d entry from the L2 again", what, vpn, level));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Two shootdowns against a request held in the MST
  // --------------------------------------------------------------------------
  // Four walks hold every walker of slice 1 on a level-4 read, so that the
  // requests after them fill the slice's queue and the rest wait
  // undispatched in the MST while shootdown A is accepted.
  // Variant 0 queues shootdown B right behind A. Variants 1 and 2 offer B
  // once the first waiting request has started its walk after A, with that
  // walk's level-4 fill (variant 1) or leaf fill (variant 2) held and its
  // tables moved in between.
  task automatic test_drain_epoch();
    localparam int SLICE   = 1;
    localparam int TARGETS = 16;
    logic [VPN_W-1:0]    blocker_vpn [4];
    logic [VPN_W-1:0]    target_vpn  [TARGETS];
    int                  target_asid [TARGETS];
    logic [SECTOR_W-1:0] target_root [TARGETS];
    logic [SECTOR_W-1:0] target_leaf [TARGETS];
    logic [SECTOR_W-1:0] held        [TARGETS];
    bit                  waiting     [TARGETS];
    logic [SECTOR_W-1:0] blocker_root;
    int                  blocker_asid;
    int                  first;
    int                  accepted;
    int                  done;
    int                  reads;
    int                  key;
    longint              start;
    longint              first_done;
    longint              second_accept;
    longint              second_done;
    longint              read;

    set_ready(100);
    set_issue(100);
    for (int variant = 0; variant < 3; variant++) begin
      blocker_asid = 100 + 20 * variant;
      for (int k = 0; k < 4; k++) begin
        blocker_vpn[k] = pde_vpn(18'h3000 + k, 10 + k, SLICE, 7);
        void'(model.map(blocker_asid, blocker_vpn[k], PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
      end
      blocker_root = entry_sector(blocker_asid, blocker_vpn[0], 4);
      for (int t = 0; t < TARGETS; t++) begin
        target_asid[t] = blocker_asid + 1 + t;
        target_vpn[t] = pde_vpn(18'h3100 + t, 20 + t, SLICE, 9);
        void'(model.map(target_asid[t], target_vpn[t], PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
        target_root[t] = entry_sector(target_asid[t], target_vpn[t], 4);
        target_leaf[t] = entry_sector(target_asid[t], target_vpn[t], 1);
        held[t] = variant == 1 ? target_root[t] : target_leaf[t];
      end
      board.fence_all();
      accepted = inv_accepted_at.size();
      done = inv_done_at.size();
      start = cycle;

      // Busy walkers, then sixteen requests that find the slice full
      l2_hold[blocker_root] = 1'b1;
      reads = sector_reads(blocker_root);
      for (int k = 0; k < 4; k++) begin
        request(k, blocker_vpn[k], blocker_asid, LOAD, 30);
      end
      wait_reads(blocker_root, reads + 4);
      for (int t = 0; t < TARGETS; t++) begin
        request(t % CORES, target_vpn[t], target_asid[t], LOAD, 31 + t / CORES);
      end
      wait_issued();
      wait_cycles(6);

      // Shootdown A, and B at once in variant 0
      if (variant == 0) begin
        change_begin();
        for (int t = 0; t < TARGETS; t++) begin
          move_page(target_asid[t], target_vpn[t]);
        end
        change_end();
        shootdown(INV_ALL, 0, '0);
        shootdown(INV_ASID_VA, target_asid[0], target_vpn[0]);
      end else begin
        shootdown(INV_ASID, blocker_asid, '0);
      end
      wait_accepted_shootdowns(accepted + 1, 500);
      wait_cycles(20);
      l2_hold.delete(blocker_root);
      wait_done_shootdowns(done + 1, 4000);
      first_done = inv_done_at.size() > done ? inv_done_at[done] : cycle;

      // Requests still waiting were not dispatched before A
      for (int t = 0; t < TARGETS; t++) begin
        waiting[t] = board.busy(t % CORES, 31 + t / CORES);
      end

      if (variant > 0) begin
        first = -1;
        for (int t = 0; t < TARGETS; t++) begin
          if (waiting[t]) begin
            l2_hold[held[t]] = 1'b1;
          end
        end
        if (waiting.sum() with (int'(item)) == 0) begin
          fail("no request was left undispatched at the first shootdown, so the case was not reached");
        end
        // Variant 2 waits until every such walk has left the slice
        while (cycle - first_done < 3000 && waiting.sum() with (int'(item)) > 0) begin
          @(posedge clk);
          reads = 0;
          for (int t = 0; t < TARGETS; t++) begin
            if (waiting[t] && reads_between(held[t], first_done, cycle) > 0) begin
              reads++;
              if (first < 0) begin
                first = t;
              end
            end
          end
          if (first >= 0 && (variant == 1 || reads == waiting.sum() with (int'(item)))) begin
            break;
          end
        end
        if (first < 0) begin
          fail("no held request started its walk after the first shootdown");
        end else begin
          change_begin();
          for (int t = 0; t < TARGETS; t++) begin
            if (t == first || (variant == 2 && waiting[t])) begin
              move_page(target_asid[t], target_vpn[t]);
            end
          end
          change_end();
          shootdown(variant == 1 ? INV_ASID_VA : INV_ALL, target_asid[first], target_vpn[first]);
          wait_accepted_shootdowns(accepted + 2, 500);

          // Held past an invalidation sweep, unless B completes first
          start = cycle;
          while (inv_done_at.size() < done + 2 && cycle - start < 300) begin
            @(posedge clk);
          end
        end
        for (int t = 0; t < TARGETS; t++) begin
          l2_hold.delete(held[t]);
        end
      end
      wait_idle(8000);

      // A walk that read the L2 before B was accepted is answered before B's inv_done
      if (inv_done_at.size() < done + 2 || inv_accepted_at.size() < accepted + 2) begin
        fail($sformatf("variant %0d: two shootdowns were sent, %0d accepted and %0d completed", variant,
                       inv_accepted_at.size() - accepted, inv_done_at.size() - done));
        continue;
      end
      second_accept = inv_accepted_at[accepted + 1];
      second_done = inv_done_at[done + 1];
      for (int t = 0; t < TARGETS; t++) begin
        key = (t % CORES) * 64 + 31 + t / CORES;
        read = first_read_after(target_root[t], start);
        if (read >= 0 && read < second_accept && answered_at[key] >= second_done) begin
          fail($sformatf("variant %0d: the walk of vpn %h started at cycle %0d, before shootdown B was accepted at %0d, but was answered at %0d, after B's inv_done at %0d",
                         variant, target_vpn[t], read, second_accept, answered_at[key], second_done));
        end
      end
      $display("drain variant %0d: A accepted %0d done %0d, B accepted %0d done %0d, %0d requests left in the MST", variant,
               inv_accepted_at[accepted], first_done, second_accept, second_done, waiting.sum() with (int'(item)));
    end
  endtask

  // --------------------------------------------------------------------------
  // A shootdown meeting a fault that is retried
  // --------------------------------------------------------------------------
  // A request merges into a walk whose leaf read went out before the page was
  // mapped. The walk faults and is retried, and a shootdown is offered at a
  // sweep of offsets around that completion.
  task automatic test_retry_shootdown();
    logic [VPN_W-1:0]    vpn;
    logic [SECTOR_W-1:0] sector;
    ptw_walk_t           expected;
    longint              released;
    int                  reads;
    int                  done;

    set_ready(100);
    set_issue(100);
    for (int offset = 0; offset < 12; offset++) begin
      vpn = pde_vpn(18'h3400 + offset, 30 + offset, 3, 11);
      change_begin();
      void'(model.map(1, vpn, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
      model.unmap(1, vpn, SIZE_4K);
      change_end();
      sector = leaf_sector(1, vpn);
      l2_hold[sector] = 1'b1;
      reads = sector_reads(sector);
      request(0, vpn, 1, LOAD, 44);
      wait_reads(sector, reads + 1);

      change_begin();
      void'(model.map(1, vpn, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
      change_end();
      request(1, vpn, 1, LOAD, 44);
      wait_issued();
      wait_cycles(6);
      expected = model.walk(model.root(1), vpn, LOAD);
      board.expect_exact(0, 44, expected.outcome);
      board.expect_exact(1, 44, expected.outcome);

      done = inv_done_at.size();
      released = cycle;
      l2_hold.delete(sector);
      while (!(filled_at.exists(sector) && filled_at[sector] >= released) && cycle - released < 500) begin
        @(posedge clk);
      end
      wait_cycles(offset);
      shootdown(offset % 2 == 1 ? INV_ASID : INV_ASID_VA, 1, vpn);
      wait_idle(5000);
      if (inv_done_at.size() == done) begin
        fail($sformatf("the shootdown offered %0d cycles after a faulting fill never completed", offset));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Requests that arrive while a shootdown runs
  // --------------------------------------------------------------------------
  // A response held back by core 0 keeps the shootdown open. Cores 1 to 3
  // then offer twice as many requests as the MST has entries, so that every
  // entry is allocated while dispatch is stopped. None of them may be walked
  // before inv_done, because the slice caches still point at the old tables.
  task automatic test_shootdown_arrivals();
    localparam int ASID     = 90;
    localparam int ID       = 40;
    localparam int ARRIVALS = 2 * MST_ENTRIES;
    logic [VPN_W-1:0] held_vpn;
    logic [VPN_W-1:0] vpn      [ARRIVALS];
    int               core     [ARRIVALS];
    int               id       [ARRIVALS];
    ptw_walk_t        expected;
    int               accepted;
    int               done;
    int               early;
    int               key;
    longint           handshake;
    longint           start;

    set_ready(100);
    set_issue(100);
    l2_ready_percent = 90;
    l2_latency_min = 4;
    l2_latency_max = 24;

    // Walk every page once to fill the caches
    held_vpn = page_vpn(region_in(0, 64'h6100), 3);
    void'(model.map(ASID, held_vpn, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
    for (int k = 0; k < ARRIVALS; k++) begin
      core[k] = 1 + k % 3;
      id[k] = ID + k / 3;
      vpn[k] = page_vpn(region_in(core[k], 64'h6100), 16 + k / 3);
      void'(model.map(ASID, vpn[k], PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
    end
    board.fence_all();
    for (int k = 0; k < ARRIVALS; k++) begin
      request(core[k], vpn[k], ASID, LOAD, id[k]);
    end
    wait_idle();

    // Response held in core 0's queue
    hold_ready[0] = 1'b1;
    request(0, held_vpn, ASID, LOAD, ID);
    start = cycle;
    while (core_rsp_valid[0] !== 1'b1 && cycle - start < 1000) begin
      @(posedge clk);
    end
    if (core_rsp_valid[0] !== 1'b1) begin
      fail("arrivals: the response to hold in core 0 never came");
    end

    // Tables moved, then the shootdown
    change_begin();
    for (int k = 0; k < ARRIVALS; k++) begin
      move_page(ASID, vpn[k]);
    end
    change_end();
    accepted = inv_accepted_at.size();
    done = inv_done_at.size();
    shootdown(INV_ASID, ASID, '0);
    wait_accepted_shootdowns(accepted + 1, 500);
    handshake = inv_accepted_at.size() > accepted ? inv_accepted_at[accepted] : cycle;

    // Requests accepted after the handshake
    for (int k = 0; k < ARRIVALS; k++) begin
      request(core[k], vpn[k], ASID, LOAD, id[k]);
    end
    wait_cycles(100);
    for (int k = 0; k < ARRIVALS; k++) begin
      expected = model.walk(model.root(ASID), vpn[k], LOAD);
      board.expect_exact(core[k], id[k], expected.outcome);
      key = board.key(core[k], id[k]);
      if (board.outstanding.exists(key) && board.outstanding[key].accept_cycle <= handshake) begin
        fail($sformatf("arrivals: core %0d id %0d was accepted at cycle %0d, not after the handshake at %0d", core[k],
                       id[k], board.outstanding[key].accept_cycle, handshake));
      end
    end

    // Nothing is walked while the shootdown waits for core 0
    wait_cycles(200);
    if (inv_done_at.size() != done) begin
      fail("arrivals: inv_done came while core 0 still held the response of an older walk");
    end
    early = 0;
    for (int k = 0; k < ARRIVALS; k++) begin
      key = board.key(core[k], id[k]);
      if (!board.busy(core[k], id[k]) && answered_at.exists(key) && answered_at[key] > handshake) begin
        early++;
        fail($sformatf("arrivals: vpn %h, accepted after the shootdown's handshake at cycle %0d, was answered at %0d, before inv_done",
                       vpn[k], handshake, answered_at[key]));
      end
    end
    hold_ready[0] = 1'b0;
    wait_idle();

    // Answered after inv_done, with the moved tables
    if (inv_done_at.size() == done) begin
      fail("arrivals: the shootdown never completed");
      return;
    end
    for (int k = 0; k < ARRIVALS; k++) begin
      key = board.key(core[k], id[k]);
      if (!answered_at.exists(key) || answered_at[key] <= inv_done_at[done]) begin
        fail($sformatf("arrivals: vpn %h was answered at cycle %0d, not after inv_done at %0d", vpn[k],
                       answered_at.exists(key) ? answered_at[key] : -1, inv_done_at[done]));
      end
    end
    $display("arrivals: shootdown accepted %0d done %0d, %0d requests answered early", handshake, inv_done_at[done],
             early);
  endtask

  // --------------------------------------------------------------------------
  // Shootdowns
  // --------------------------------------------------------------------------
  task automatic test_shootdown();
    longint           region;
    logic [VPN_W-1:0] vpn;
    longint           start;
    longint           done_before;
    int               id;

    region = region_in(0, 64'h6000);
    for (int p = 0; p < 32; p++) begin
      void'(model.map(1, page_vpn(region, p), PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
      void'(model.map(2, page_vpn(region, p), PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
    end
    board.fence_all();
    set_ready(100);
    set_issue(100);

    // A translation waits in core 0's response queue during a shootdown
    vpn = page_vpn(region, 3);
    hold_ready[0] = 1'b1;
    request(0, vpn, 1, LOAD, 17);
    wait_cycles(300);
    change_begin();
    void'(model.map(1, vpn, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
    change_end();
    done_before = shootdowns_since_reset;
    shootdown(INV_ASID_VA, 1, vpn);
    start = cycle;
    while (cycle - start < 400 && board.busy(0, 17)) begin
      @(posedge clk);
      if (shootdowns_since_reset != done_before) begin
        fail("inv_done came while core 0 still held the response of an older walk");
        break;
      end
    end
    if (inv_pending == 0 && shootdowns_since_reset == done_before) begin
      fail("the shootdown was not accepted while a response waited");
    end
    hold_ready[0] = 1'b0;
    wait_idle();
    request(1, vpn, 1);
    wait_idle();

    // Every kind, with the same VA in two address spaces
    for (int kind = 0; kind < 4; kind++) begin
      vpn = page_vpn(region, 8 + kind);
      request(0, vpn, 1);
      request(1, vpn, 2);
      request(2, page_vpn(region, 20 + kind), 1);
      wait_idle();
      change_begin();
      void'(model.map(1, vpn, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
      void'(model.map(2, vpn, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
      model.copy_table(1, page_vpn(region, 20 + kind), 2);
      void'(model.map(1, page_vpn(region, 20 + kind), PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
      change_end();
      shootdown(2'(kind), 1, vpn);
      wait_idle();
      request(0, vpn, 1);
      request(1, vpn, 2);
      request(2, page_vpn(region, 20 + kind), 1);
      wait_idle();
      shootdown(INV_ALL, 0, '0);
      wait_idle();
    end

    // A request held in the MST across two shootdowns, and a retry met by one
    test_drain_epoch();
    test_retry_shootdown();

    // Shootdowns under random traffic
    test_random(3000, 1'b1);

    // Requests accepted while a shootdown runs
    test_shootdown_arrivals();
  endtask

  // --------------------------------------------------------------------------
  // Stale PDE entries refreshed in place, and the pseudo-LRU of one set
  // --------------------------------------------------------------------------
  // With the LLB off, a PDE miss shows as an L2 read of the level-2 entry.
  // Regions 0 to 3 fill the ways of one set of slice 2 in order, and the
  // PDEs of regions 1 and 3 are read-only until software widens them.
  task automatic test_pde_set();
    localparam int SLICE = 2;
    localparam int SET   = 91;
    logic [VPN_W-1:0]    vpn   [5];
    logic [SECTOR_W-1:0] pde   [5];
    int                  order [4];
    int                  reads;
    logic [VPN_W-1:0]    other;

    apb_write(REG_CTRL, 32'h0);
    set_ready(100);
    set_issue(100);
    for (int r = 0; r < 5; r++) begin
      vpn[r] = pde_vpn(18'h2200 + r, SET, SLICE, 8);
      void'(model.map(1, vpn[r], PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A | BIT_D));
      void'(model.map(1, {vpn[r][35:9], 9'd300}, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A | BIT_D));
      if (r == 1 || r == 3) begin
        model.change_entry(1, vpn[r], 2, '0, BIT_W);
      end
      pde[r] = entry_sector(1, vpn[r], 2);
    end
    other = pde_vpn(18'h2280, SET + 1, SLICE, 8);
    void'(model.map(1, other, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
    board.fence_all();
    for (int r = 0; r < 4; r++) begin
      request(r, vpn[r], 1);
      wait_idle();
    end

    // A store on a stale read-only PDE is retried, and its nocache walk
    // rewrites the entry, so the next store hits with the new permission
    change_begin();
    model.change_entry(1, vpn[1], 2, BIT_W, '0);
    model.change_entry(1, vpn[3], 2, BIT_W, '0);
    change_end();
    for (int r = 1; r < 4; r += 2) begin
      request(r, vpn[r], 1, STORE);
      wait_idle();
      expect_pde_hit(1, {vpn[r][35:9], 9'd300}, STORE, r, "store after a nocache refresh");
    end

    // A fill in the next set, then every region still hits in its own way
    request(0, other, 1);
    wait_idle();
    for (int r = 0; r < 4; r++) begin
      expect_pde_hit(1, vpn[r], LOAD, r, "lookup after a refresh in the same set");
    end

    // Touch the ways in a known order, so that a fifth region replaces region 1
    order = '{1, 0, 3, 2};
    foreach (order[i]) begin
      expect_pde_hit(1, vpn[order[i]], LOAD, i, "lookup of a full set");
    end
    request(0, vpn[4], 1);
    wait_idle();
    for (int r = 0; r < 5; r++) begin
      if (r != 1) begin
        expect_pde_hit(1, vpn[r], LOAD, r, "lookup after a fill of a full set");
      end
    end
    reads = sector_reads(pde[1]);
    request(1, vpn[1], 1);
    wait_idle();
    if (sector_reads(pde[1]) == reads) begin
      fail("region 1 still hit after a fill of its full set, where it was the pseudo-LRU victim");
    end
    apb_write(REG_CTRL, 32'h1);
  endtask

  // --------------------------------------------------------------------------
  // The latest ULC fill is found
  // --------------------------------------------------------------------------
  // Each walk in slice 0 fills a new level-3 entry into the ULC. A second
  // region under that entry misses the PDE cache and must start at level 2.
  task automatic test_ulc_recent();
    logic [VPN_W-1:0]    first;
    logic [VPN_W-1:0]    second;
    logic [SECTOR_W-1:0] upper [2];
    int                  reads [2];

    set_ready(100);
    set_issue(100);
    for (int i = 0; i < 30; i++) begin
      first = pde_vpn({9'h0B3, 9'(i + 1)}, 40, 0, 3);
      second = pde_vpn({9'h0B3, 9'(i + 1)}, 41, 0, 3);
      void'(model.map(1, first, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
      void'(model.map(1, second, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
    end
    board.fence_all();
    for (int i = 0; i < 30; i++) begin
      first = pde_vpn({9'h0B3, 9'(i + 1)}, 40, 0, 3);
      second = pde_vpn({9'h0B3, 9'(i + 1)}, 41, 0, 3);
      request(i % CORES, first, 1);
      wait_idle();
      for (int level = 3; level <= 4; level++) begin
        upper[level-3] = entry_sector(1, second, level);
        reads[level-3] = sector_reads(upper[level-3]);
      end
      request(i % CORES, second, 1);
      wait_idle();
      for (int level = 3; level <= 4; level++) begin
        if (sector_reads(upper[level-3]) != reads[level-3]) begin
          fail($sformatf("vpn %h read its level-%0d entry again right after a walk filled it into the ULC", second,
                         level));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sixteen stale-permission retries at once
  // --------------------------------------------------------------------------
  // Every read of the memory queue belongs to a walk that used a cached PDE
  // and fails its check, so each slot of the queue carries a retry.
  task automatic test_stale_retries();
    logic [VPN_W-1:0] vpn [16];
    longint           start;
    int               peak;

    apb_write(REG_CTRL, 32'h0);
    set_ready(100);
    set_issue(100);
    for (int k = 0; k < 16; k++) begin
      vpn[k] = pde_vpn(18'h2600 + k, 50 + k, k % SLICES, 21);
      void'(model.map(1, vpn[k], PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A | BIT_D));
      model.change_entry(1, vpn[k], 2, '0, BIT_W);
    end
    board.fence_all();
    for (int k = 0; k < 16; k++) begin
      request(k % CORES, vpn[k], 1);
    end
    wait_idle();
    change_begin();
    for (int k = 0; k < 16; k++) begin
      model.change_entry(1, vpn[k], 2, BIT_W, '0);
    end
    change_end();

    l2_latency_min = 60;
    l2_latency_max = 80;
    l2_ready_percent = 100;
    start = cycle + 4;
    peak = 0;
    for (int k = 0; k < 16; k++) begin
      request(k % CORES, vpn[k], 1, STORE, -1, start);
    end
    while (busy()) begin
      @(posedge clk);
      if (l2_ops.size() > peak) begin
        peak = l2_ops.size();
      end
    end
    wait_idle();
    $display("stale retries: %0d L2 requests outstanding at most", peak);
    if (peak < 16) begin
      fail($sformatf("only %0d L2 requests were outstanding at once, so the memory queue was never full", peak));
    end
    l2_latency_min = 4;
    l2_latency_max = 24;
    apb_write(REG_CTRL, 32'h1);
  endtask

  // --------------------------------------------------------------------------
  // Resident sectors are served by the LLB
  // --------------------------------------------------------------------------
  // A walk to another row of the same data SRAM comes in between, so the
  // sector must be read from the SRAM and not from the held output.
  task automatic test_llb_resident();
    logic [VPN_W-1:0]    base;
    logic [SECTOR_W-1:0] sector;
    int                  reads;

    set_ready(100);
    set_issue(100);
    base = pde_vpn(18'h2700, 33, 1, 0);
    for (int half = 0; half < 2; half++) begin
      foreach (LLB_PAGES[i]) begin
        void'(model.map(1, {base[35:9], 9'(LLB_PAGES[i] + 256 * half)}, PPN_W'(rng.next64()), SIZE_4K,
                        USER_RW | BIT_A));
      end
    end
    board.fence_all();
    for (int round = 0; round < 2; round++) begin
      for (int half = 0; half < 2; half++) begin
        request(0, {base[35:9], 9'(LLB_PAGES[0] + 256 * half)}, 1);
        wait_idle();
        request(1, {base[35:9], 9'(LLB_PAGES[1] + 256 * half)}, 1);
        wait_idle();
        sector = leaf_sector(1, {base[35:9], 9'(LLB_PAGES[2] + 256 * half)});
        reads = sector_reads(sector);
        request(2, {base[35:9], 9'(LLB_PAGES[2] + 256 * half)}, 1);
        wait_idle();
        if (sector_reads(sector) != reads) begin
          fail($sformatf("a walk to the resident sector %h read it again from the L2", sector));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Observers of the directed L2 cases
  // --------------------------------------------------------------------------
  // Stray fills name tables in frames from STRAY_TABLE up, which the model
  // never allocates in practice, so a read there shows that stray data was used.
  localparam logic [PPN_W-1:0] STRAY_TABLE = 40'hB_AD00_0000;

  typedef struct {
    longint                presented;
    logic [L2_ID_W-1:0]    id;
    logic [PTE_ADDR_W-1:0] address;
  } l2_presented_t;

  bit              watch_l2 = 1'b0;
  bit              l2_waiting = 1'b0;
  l2_presented_t   l2_presented [$];
  longint          l2_accepted_at [L2_IDS];
  bit              stray_on_wires = 1'b0;
  longint          stray_fill_at = 0;
  int              stray_table_reads = 0;
  ptw_outcome_t    response_of [int];

  always @(posedge clk) begin
    l2_presented_t item;

    if (rst_n) begin
      if (watch_l2 && l2_req_valid === 1'b1 && !l2_waiting) begin
        item.presented = cycle;
        item.id = l2_req_id;
        item.address = l2_req_addr;
        l2_presented.push_back(item);
      end
      l2_waiting = l2_req_valid === 1'b1 && l2_req_ready !== 1'b1;
      if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
        l2_accepted_at[l2_req_id] = cycle;
        if (l2_req_addr[PTE_ADDR_W-1:9] >= STRAY_TABLE && l2_req_addr[PTE_ADDR_W-1:9] < STRAY_TABLE + 4) begin
          stray_table_reads++;
        end
      end
      for (int c = 0; c < CORES; c++) begin
        if (core_rsp_valid[c] === 1'b1 && core_rsp_ready[c] === 1'b1) begin
          response_of[c * 64 + int'(core_rsp_id[c*6 +: 6])] = '{fault: core_rsp_fault[c*2 +: 2],
                                                               ppn:   core_rsp_ppn[c*40 +: 40],
                                                               size:  core_rsp_size[c*2 +: 2],
                                                               perm:  core_rsp_perm[c*3 +: 3]};
        end
      end
    end
    if (stray_on_wires) begin
      stray_fill_at = cycle;
      stray_on_wires = 1'b0;
    end
  end

  // Outcome of one request, or a failure when it was never answered
  function automatic bit response_seen(int core, int id, output ptw_outcome_t outcome);
    if (!response_of.exists(core * 64 + id)) begin
      fail($sformatf("core %0d id %0d was never answered", core, id));
      return 1'b0;
    end
    outcome = response_of[core * 64 + id];
    return 1'b1;
  endfunction

  task automatic hold_exact(int core, int id, ptw_outcome_t outcome, string what);
    wait_issued_core(core);
    if (board.busy(core, id)) begin
      board.expect_exact(core, id, outcome);
    end else begin
      fail($sformatf("%s: core %0d id %0d answered before its outcome could be held", what, core, id));
    end
  endtask

  task automatic expect_status_clear(string what);
    logic [31:0] data;
    apb_read(REG_STATUS, data);
    if (data[1:0] != 2'b00) begin
      fail($sformatf("%s: STATUS reads %h, a fill for an ID that was not outstanding set it", what, data));
      apb_write(REG_STATUS, 32'h3);
    end
  endtask

  // --------------------------------------------------------------------------
  // Fills for reads that the L2 has not accepted
  // --------------------------------------------------------------------------
  // The bench drives the stray fill itself at a falling edge, in a cycle in
  // which the L2 model has no fill on the wires. Its next edge clears the
  // fill again, so the fill lasts exactly one cycle.
  localparam int STRAY_ASID = 70;

  function automatic logic [SECTOR_BITS-1:0] stray_sector();
    logic [SECTOR_BITS-1:0] data;
    for (int word = 0; word < 4; word++) begin
      data[64*word +: 64] = BIT_P | BIT_W | BIT_U | BIT_A | {12'h0, STRAY_TABLE + PPN_W'(word), 12'h0};
    end
    return data;
  endfunction

  task automatic drive_stray_fill(logic [L2_ID_W-1:0] id, bit error, bit poison, string what);
    if (l2_fill_valid !== 1'b0) begin
      fail($sformatf("%s: the L2 model had a fill on the wires where the stray fill was due", what));
    end
    l2_fill_valid  = 1'b1;
    l2_fill_id     = id;
    l2_fill_data   = stray_sector();
    l2_fill_error  = error;
    l2_fill_poison = poison;
    stray_on_wires = 1'b1;
  endtask

  task automatic hold_l2_port();
    @(negedge clk);
    l2_ready_percent = 0;
    @(negedge clk);
    l2_presented = {};
    watch_l2 = 1'b1;
  endtask

  // Wait for the next read put on the L2 port, seen from a falling edge
  task automatic next_presented(output l2_presented_t item, input string what);
    longint start;
    start = cycle;
    while (l2_presented.size() == 0) begin
      @(negedge clk);
      if (cycle - start > 1000) begin
        fail($sformatf("%s: no L2 read was presented", what));
        item = '{presented: -1, default: '0};
        return;
      end
    end
    item = l2_presented.pop_front();
  endtask

  // Check one walk's outcome, STATUS and the reads of stray tables
  task automatic stray_verdict(int core, int id, ptw_outcome_t expected, int table_reads, string what);
    ptw_outcome_t outcome;
    string        reads;
    reads = $sformatf("%0d L2 reads of a table that only a stray fill pointed to", stray_table_reads - table_reads);
    if (response_seen(core, id, outcome) && outcome != expected) begin
      fail($sformatf("%s: the walk ended with %s, the tables give %s, %s (%s)", what, outcome_text(outcome),
                     outcome_text(expected), "so a fill whose read was not accepted was used", reads));
    end else if (stray_table_reads != table_reads) begin
      fail($sformatf("%s: %s", what, reads));
    end
    expect_status_clear(what);
  endtask

  // One level-4 read, held off the L2 while a fill with its ID goes by at
  // the given offset after it was presented, accepted the given delay later
  task automatic stray_round(int core, logic [VPN_W-1:0] vpn, int id, int offset, int delay, bit error, bit poison);
    ptw_walk_t     expected;
    l2_presented_t read;
    int            table_reads;
    string         what;

    what = $sformatf("read presented in cycle n, stray fill in n+%0d, handshake in n+%0d, error %0d poison %0d", offset,
                     offset + delay, error, poison);
    shootdown(INV_ALL, 0, '0);
    wait_idle(2000);
    expected = model.walk(model.root(STRAY_ASID), vpn, LOAD);
    table_reads = stray_table_reads;
    response_of.delete(core * 64 + id);

    hold_l2_port();
    request(core, vpn, STRAY_ASID, LOAD, id);
    hold_exact(core, id, expected.outcome, what);
    next_presented(read, what);
    if (read.presented < 0) begin
      return;
    end
    if (read.address != expected.address[3]) begin
      fail($sformatf("%s: the first read of the walk was %h, not its level-4 entry %h", what, read.address,
                     expected.address[3]));
    end

    repeat (offset - 1) @(negedge clk);
    drive_stray_fill(read.id, error, poison, what);
    repeat (delay - 1) @(negedge clk);
    l2_ready_percent = 100;
    watch_l2 = 1'b0;
    repeat (2) @(negedge clk);
    if (stray_fill_at - read.presented != offset || l2_accepted_at[read.id] - stray_fill_at != delay) begin
      fail($sformatf("%s: the stray fill came in n+%0d and the handshake in n+%0d", what,
                     stray_fill_at - read.presented, l2_accepted_at[read.id] - read.presented));
    end
    wait_idle(3000);
    stray_verdict(core, id, expected.outcome, table_reads, what);
  endtask

  // Two walks, the second waiting behind the held read of the first. A
  // fill goes by for each of the other 15 IDs, so that the ID given to the
  // waiting read gets one whatever it is.
  task automatic stray_queued(logic [VPN_W-1:0] first, logic [VPN_W-1:0] second, bit error);
    ptw_walk_t     expected [2];
    l2_presented_t read [2];
    int            table_reads;
    longint        sent_at [L2_IDS];
    string         what;

    what = $sformatf("stray fills for the IDs not on the port while a second read waits, error %0d", error);
    shootdown(INV_ALL, 0, '0);
    wait_idle(2000);
    expected[0] = model.walk(model.root(STRAY_ASID), first, LOAD);
    expected[1] = model.walk(model.root(STRAY_ASID + 1), second, LOAD);
    table_reads = stray_table_reads;
    response_of.delete(0 * 64 + 30);
    response_of.delete(1 * 64 + 31);

    hold_l2_port();
    request(0, first, STRAY_ASID, LOAD, 30);
    request(1, second, STRAY_ASID + 1, LOAD, 31);
    hold_exact(0, 30, expected[0].outcome, what);
    hold_exact(1, 31, expected[1].outcome, what);
    next_presented(read[0], what);
    if (read[0].presented < 0) begin
      return;
    end
    repeat (16) @(negedge clk);
    for (int id = 0; id < L2_IDS; id++) begin
      if (id != read[0].id) begin
        drive_stray_fill(L2_ID_W'(id), error, 1'b0, what);
        @(negedge clk);
        sent_at[id] = stray_fill_at;
      end
    end
    l2_ready_percent = 100;
    next_presented(read[1], what);
    watch_l2 = 1'b0;
    if (read[1].presented < 0) begin
      return;
    end
    if (read[1].address != expected[0].address[3] && read[1].address != expected[1].address[3]
        && !(read[1].address[PTE_ADDR_W-1:9] >= STRAY_TABLE && read[1].address[PTE_ADDR_W-1:9] < STRAY_TABLE + 4)) begin
      fail($sformatf("%s: the read after the held one was %h, not a level-4 entry of the two walks", what,
                     read[1].address));
    end
    $display("%s: read %h with ID %0d presented in cycle %0d, the first accepted in cycle %0d, %s", what,
             read[1].address, read[1].id, read[1].presented, l2_accepted_at[read[0].id],
             $sformatf("stray fill of ID %0d in cycle %0d", read[1].id, sent_at[read[1].id]));
    wait_idle(3000);
    stray_verdict(0, 30, expected[0].outcome, table_reads, {what, ", held read"});
    stray_verdict(1, 31, expected[1].outcome, table_reads, {what, ", waiting read"});
  endtask

  task automatic test_stray_fill();
    logic [VPN_W-1:0] vpn [12];
    logic [VPN_W-1:0] queued [2];
    int               offset;
    int               flags;
    int               only;

    for (int round = 0; round < 12; round++) begin
      vpn[round] = page_vpn(region_in(round % SLICES, 64'h7a00 + round), 5 + round);
      void'(model.map(STRAY_ASID, vpn[round], PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
    end
    queued[0] = page_vpn(region_in(0, 64'h7a20), 9);
    queued[1] = page_vpn(region_in(1, 64'h7a21), 9);
    void'(model.map(STRAY_ASID, queued[0], PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
    void'(model.map(STRAY_ASID + 1, queued[1], PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
    board.fence_all();
    set_ready(100);
    set_issue(100);
    l2_ready_percent = 100;
    apb_expect(REG_STATUS, 32'h0);

    // Offsets 1 to 3, each with a clean, error, poisoned and error-and-poison
    // fill, and ready 1 to 3 cycles after the fill. A run can be narrowed to
    // one offset, or with offset 0 to the waiting reads.
    if (!$value$plusargs("offset=%d", only)) begin
      only = -1;
    end
    for (int round = 0; round < 12; round++) begin
      offset = 1 + round / 4;
      flags = round % 4;
      if (only < 0 || only == offset) begin
        stray_round(round % CORES, vpn[round], 20 + round, offset, 1 + (offset - 1 + flags) % 3, flags[0], flags[1]);
      end
    end

    if (only <= 0) begin
      stray_queued(queued[0], queued[1], 1'b0);
      stray_queued(queued[0], queued[1], 1'b1);
    end
    l2_ready_percent = 90;
  endtask

  // --------------------------------------------------------------------------
  // A buffered level-2 entry narrower than the L2
  // --------------------------------------------------------------------------
  // Regions R0 and R1 have their level-2 entries at indices 4g and 4g+1 of
  // one table, in one sector, in slices 0 and 1. ASID X walks R0, so that
  // the sector is buffered with the narrow entry of R1. The entry is then
  // widened in the L2 without a shootdown, and ASIDs Y and Z, whose
  // level-3 entries point to the same level-2 table, walk a page of R1.
  // The leaves' sectors lie in other LLB rows than the level-2 sector.
  localparam int WIDEN_SET = 20;

  task automatic widen_round(int variant, bit llb_on, int round);
    localparam logic [2:0] ACCESS [3] = '{USER, STORE, FETCH};
    localparam string      NAMES  [3] = '{"U", "W", "XD"};
    int                    asid_x;
    int                    asid_y;
    int                    asid_z;
    logic [VPN_W-1:0]      near;
    logic [VPN_W-1:0]      page;
    logic [PTE_W-1:0]      narrow;
    logic [PTE_ADDR_W-1:0] pointer;
    logic [SECTOR_W-1:0]   pde_sector;
    ptw_walk_t             expected;
    ptw_outcome_t          outcome;
    logic [31:0]           hits [2];
    int                    reads;
    int                    walk_reads;
    string                 what;

    what = $sformatf("%s widened in the level-2 entry, LLB %0s", NAMES[variant], llb_on ? "on" : "off");
    asid_x = 80 + 3 * round;
    asid_y = asid_x + 1;
    asid_z = asid_x + 2;
    near = pde_vpn(18'h2e00 + round, WIDEN_SET, 0, 3);
    page = pde_vpn(18'h2e00 + round, WIDEN_SET, 1, 100);
    narrow = variant == 0 ? BIT_U : (variant == 1 ? BIT_W : '0);

    // Tables of X, and the level-2 table shared by Y and Z
    void'(model.map(asid_x, near, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A | BIT_D));
    void'(model.map(asid_x, page, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A | BIT_D));
    model.change_entry(asid_x, page, 2, variant == 2 ? BIT_XD : '0, narrow);
    pointer = model.table_entry(model.root(asid_x), page, 3, 1'b0);
    model.memory.write(model.table_entry(model.root(asid_y), page, 3, 1'b1), model.memory.read(pointer));
    model.memory.write(model.table_entry(model.root(asid_z), page, 3, 1'b1), model.memory.read(pointer));
    pde_sector = entry_sector(asid_x, page, 2);
    if (entry_sector(asid_x, near, 2) != pde_sector || entry_sector(asid_y, page, 2) != pde_sector) begin
      fail($sformatf("%s: the level-2 entries of the two regions and ASIDs do not share a sector", what));
    end
    board.fence_all();

    apb_write(REG_CTRL, 32'(llb_on));
    shootdown(INV_ALL, 0, '0);
    wait_idle(2000);

    // X buffers the sector, then software widens the entry of R1
    reads = sector_reads(pde_sector);
    request(0, near, asid_x, LOAD, 40);
    wait_idle(2000);
    if (sector_reads(pde_sector) - reads != 1) begin
      fail($sformatf("%s: the walk of X made %0d L2 reads of the level-2 sector, so it was not buffered as meant", what,
                     sector_reads(pde_sector) - reads));
    end
    change_begin();
    model.change_entry(asid_x, page, 2, narrow, variant == 2 ? BIT_XD : '0);
    change_end();
    expected = model.walk(model.root(asid_y), page, ACCESS[variant]);
    if (expected.outcome.fault != FAULT_NONE || expected.entry[1] != model.memory.read(expected.address[1])
        || expected.address[1][PTE_ADDR_W-1:2] != pde_sector) begin
      fail($sformatf("%s: the tables of Y do not give a translation through the widened entry", what));
    end

    // Y walks a page of R1 with the widened permission
    repeat (4) @(posedge pclk);
    apb_read(REG_LLB_HITS, hits[0]);
    reads = sector_reads(pde_sector);
    response_of.delete(1 * 64 + 41);
    request(1, page, asid_y, ACCESS[variant], 41);
    hold_exact(1, 41, expected.outcome, what);
    wait_idle(3000);
    walk_reads = sector_reads(pde_sector) - reads;
    repeat (4) @(posedge pclk);
    apb_read(REG_LLB_HITS, hits[1]);
    $display("%s: L2 reads of the level-2 sector in the walk of Y %0d, LLB hits %0d", what, walk_reads,
             hits[1] - hits[0]);
    if (response_seen(1, 41, outcome) && outcome != expected.outcome) begin
      fail($sformatf("%s: ASID %0d access %b of vpn %h gave %s, the tables give %s%s", what, asid_y, ACCESS[variant],
                     page, outcome_text(outcome), outcome_text(expected.outcome),
                     walk_reads == 0 ? ", with the level-2 entry taken from the LLB" : ""));
    end

    // Y again, then Z on the same tables
    for (int k = 0; k < 2; k++) begin
      response_of.delete(2 * 64 + 42 + k);
      request(2, page, k == 0 ? asid_y : asid_z, ACCESS[variant], 42 + k);
      hold_exact(2, 42 + k, expected.outcome, what);
      wait_idle(3000);
      if (response_seen(2, 42 + k, outcome) && outcome != expected.outcome) begin
        fail($sformatf("%s: a later walk by ASID %0d gave %s, the tables give %s", what, k == 0 ? asid_y : asid_z,
                       outcome_text(outcome), outcome_text(expected.outcome)));
      end
    end
  endtask

  task automatic test_llb_widen();
    set_ready(100);
    set_issue(100);
    for (int variant = 0; variant < 3; variant++) begin
      widen_round(variant, 1'b1, variant);
    end
    for (int variant = 0; variant < 3; variant++) begin
      widen_round(variant, 1'b0, 3 + variant);
    end
    apb_write(REG_CTRL, 32'h1);
  endtask

  // --------------------------------------------------------------------------
  // A walk in a slice saturated with PDE hits
  // --------------------------------------------------------------------------
  // Two streams keep a lookup a cycle going into slice 3, and a walk in that
  // slice must still get its reads out while the streams run.
  task automatic test_read_starvation();
    longint           region_low;
    longint           region_high;
    logic [VPN_W-1:0] miss;
    longint           start;
    longint           waited;

    region_low = region_in(3, 64'h5400);
    region_high = region_in(3, 64'h5401);
    for (int page = 0; page < 256; page++) begin
      void'(model.map(1, page_vpn(region_low, page), PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
      void'(model.map(1, page_vpn(region_high, 256 + page), PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
    end
    miss = pde_vpn(18'h2900, 60, 3, 17);
    void'(model.map(1, miss, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
    board.fence_all();
    set_ready(100);
    set_issue(100);
    l2_ready_percent = 100;
    l2_latency_min = 8;
    l2_latency_max = 12;
    for (int page = 0; page < 256; page++) begin
      request(0, page_vpn(region_low, page), 1);
      request(1, page_vpn(region_high, 256 + page), 1);
    end
    wait_idle();

    for (int pass = 0; pass < 4; pass++) begin
      for (int page = 0; page < 256; page++) begin
        request(0, page_vpn(region_low, page), 1);
        request(1, page_vpn(region_high, 256 + page), 1);
      end
    end
    wait_cycles(200);
    request(2, miss, 1, LOAD, 61);
    wait_issued_core(2);
    start = cycle;
    while (board.busy(2, 61) && cycle - start < 2000) begin
      @(posedge clk);
    end
    waited = cycle - start;
    $display("walk behind a hit stream answered after %0d cycles, %0d stream requests still queued", waited,
             issue_queue[0].size() + issue_queue[1].size());
    if (waited > 400 && issue_queue[0].size() > 0) begin
      fail($sformatf("a walk in slice 3 waited %0d cycles behind a stream of PDE hits", waited));
    end
    if (issue_queue[0].size() == 0) begin
      fail("the hit streams ran dry before the walk was answered");
    end
    issue_queue[0] = {};
    issue_queue[1] = {};
    wait_idle();
    l2_latency_min = 4;
    l2_latency_max = 24;
  endtask

  task automatic wait_issued_core(int core);
    longint start;
    start = cycle;
    while (issue_queue[core].size() > 0 || core_req_valid[core]) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail($sformatf("core %0d request was not accepted", core));
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Merges from every core into long-lived entries
  // --------------------------------------------------------------------------
  task automatic test_merge_storm();
    logic [VPN_W-1:0] pool [12];

    for (int k = 0; k < 12; k++) begin
      pool[k] = pde_vpn(18'h2a00 + k / 4, 70 + k, k % SLICES, 5 * k);
      void'(model.map(1, pool[k], PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
    end
    board.fence_all();
    set_ready(90);
    set_issue(100);
    l2_latency_min = 20;
    l2_latency_max = 50;
    for (int i = 0; i < 2400; i++) begin
      request(rng.below(CORES), pool[rng.below(12)], 1);
      if (i % 16 == 15) begin
        while (issue_queue[0].size() + issue_queue[1].size() + issue_queue[2].size() + issue_queue[3].size() > 24) begin
          @(posedge clk);
        end
        if (i % 256 == 255) begin
          apb_write(REG_CTRL, 32'(i / 256 % 2));
        end
      end
    end
    wait_idle();
    apb_write(REG_CTRL, 32'h1);
    l2_latency_min = 4;
    l2_latency_max = 24;
  endtask

  // --------------------------------------------------------------------------
  // Same-cycle pairs joining one new entry
  // --------------------------------------------------------------------------
  // Each pair of cores asks for one page in the same cycle, so the second
  // request joins the first one's new entry. Leaf fills are held, so the
  // pairs take one entry after another.
  task automatic test_join_ids();
    logic [VPN_W-1:0]    vpn    [12];
    logic [SECTOR_W-1:0] sector [12];
    longint              start;

    set_ready(100);
    set_issue(100);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 12; i++) begin
        vpn[i] = pde_vpn(18'h2b00 + round, 80, round % SLICES, 8 * i + 1);
        void'(model.map(1, vpn[i], PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
      end
      for (int i = 0; i < 12; i++) begin
        sector[i] = leaf_sector(1, vpn[i]);
        l2_hold[sector[i]] = 1'b1;
      end
      board.fence_all();
      start = cycle + 4;
      for (int i = 0; i < 12; i++) begin
        request((i + round) % 3, vpn[i], 1, LOAD, -1, start + 3 * i);
        request(3, vpn[i], 1, LOAD, -1, start + 3 * i + (round == 3 && i % 2 == 1 ? 1 : 0));
      end
      wait_issued();
      wait_cycles(40);
      for (int i = 0; i < 12; i++) begin
        l2_hold.delete(sector[i]);
      end
      wait_idle();
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed corner cases, then random traffic
  // --------------------------------------------------------------------------
  task automatic test_corner(int count);
    test_pde_set();
    test_ulc_recent();
    test_stale_retries();
    test_llb_resident();
    test_read_starvation();
    test_merge_storm();
    test_join_ids();
    test_random(count, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  task automatic test_registers();
    longint           region;
    logic [VPN_W-1:0] vpn;
    logic [31:0]      data;
    logic [31:0]      hits_before;
    logic [31:0]      hits_after;
    bit               slverr;
    bit               aborted;
    int               reads;

    region = region_in(2, 64'h6600);
    for (int p = 0; p < 16; p++) begin
      void'(model.map(1, page_vpn(region, p), PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
    end
    board.fence_all();
    set_ready(100);
    set_issue(100);

    // Reset values and read-only registers
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CTRL, 32'h1, 32'h1);
    apb_expect(REG_STATUS, 32'h0, 32'h3);
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE);
    foreach (UNMAPPED[i]) begin
      apb_transfer(1'b0, UNMAPPED[i], '0, data, slverr, aborted);
      if (!slverr || data != '0) begin
        fail($sformatf("read of unmapped address %h: pslverr %0d data %h", UNMAPPED[i], slverr, data));
      end
    end
    apb_transfer(1'b1, 12'h0FC, 32'hFFFF_FFFF, data, slverr, aborted);
    if (!slverr) begin
      fail("write to an unmapped address gave no pslverr");
    end

    // Buffered sectors count hits
    for (int p = 0; p < 8; p++) begin
      request(p % CORES, page_vpn(region, p), 1);
    end
    wait_idle();
    check_counters();
    apb_read(REG_LLB_HITS, hits_before);
    for (int p = 0; p < 8; p++) begin
      request(0, page_vpn(region, p), 1);
      wait_idle();
    end
    apb_read(REG_LLB_HITS, hits_after);
    if (hits_after == hits_before) begin
      fail("eight walks to buffered sectors counted no LLB hit");
    end

    // With the LLB disabled every leaf is read from the L2
    apb_write(REG_CTRL, 32'h0);
    apb_expect(REG_CTRL, 32'h0, 32'h1);
    repeat (4) @(posedge pclk);
    reads = reads_of_sector.exists(leaf_sector(1, page_vpn(region, 0))) ? reads_of_sector[leaf_sector(1, page_vpn(region, 0))] : 0;
    apb_read(REG_LLB_HITS, hits_before);
    for (int round = 0; round < 4; round++) begin
      request(1, page_vpn(region, 0), 1);
      wait_idle();
    end
    apb_read(REG_LLB_HITS, hits_after);
    if (reads_of_sector[leaf_sector(1, page_vpn(region, 0))] - reads < 4) begin
      fail($sformatf("with the LLB disabled four walks read their leaf sector %0d times",
                     reads_of_sector[leaf_sector(1, page_vpn(region, 0))] - reads));
    end
    if (hits_after != hits_before) begin
      fail("LLB hits counted while the LLB was disabled");
    end
    apb_write(REG_CTRL, 32'h1);

    // Bus errors end walks with fault 2 and set the sticky bit, poison is ignored
    l2_error_percent = 100;
    vpn = page_vpn(region, 12);
    request(2, vpn, 1);
    wait_idle();
    l2_error_percent = 0;
    if (bus_faults == 0) begin
      fail("a walk through a fill error did not end with a bus error");
    end
    repeat (4) @(posedge pclk);
    apb_expect(REG_STATUS, 32'h2, 32'h3);
    apb_write(REG_STATUS, 32'h2);
    apb_expect(REG_STATUS, 32'h0, 32'h3);
    l2_poison_random = 1'b1;
    for (int p = 0; p < 16; p++) begin
      request(p % CORES, page_vpn(region, p), 1, STORE);
    end
    wait_idle();
    l2_poison_random = 1'b0;
    apb_expect(REG_STATUS, 32'h0, 32'h3);

    // Error traffic on all cores
    l2_error_percent = 5;
    test_random(1500, 1'b0);
    l2_error_percent = 0;

    // Shootdowns are counted
    shootdown(INV_ALL, 0, '0);
    shootdown(INV_ASID, 1, '0);
    wait_idle();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Resets of clk
  // --------------------------------------------------------------------------
  function automatic void traffic_burst(int count);
    for (int i = 0; i < count; i++) begin
      random_request(rng.below(CORES));
    end
  endfunction

  task automatic test_reset_clk();
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    int          offsets;
    realtime     asserted_at;
    realtime     completed_at;

    build_pool(1, 16);
    board.fence_all();
    set_issue(80);
    set_ready(80);

    // Reset in mid-traffic. The tables move while the block is down, so
    // cached entries that survived would give wrong answers.
    for (int round = 0; round < 4; round++) begin
      traffic_burst(300);
      wait_cycles(200 + rng.below(300));
      assert_rst_n();
      for (int c = 0; c < CORES; c++) begin
        issue_queue[c] = {};
      end
      for (int asid = 1; asid <= 3; asid++) begin
        model.copy_table(asid, pool_vpn[rng.below(pool_vpn.size())], 4);
        model.copy_table(asid, pool_vpn[rng.below(pool_vpn.size())], 3);
        model.copy_table(asid, pool_vpn[rng.below(pool_vpn.size())], 2);
      end
      repeat (RESET_CYCLES - 1) @(negedge clk);
      release_rst_n();
      traffic_burst(200);
      wait_idle();
      check_counters();
    end

    // Requests and a shootdown offered while in reset and in the first cycle after it
    traffic_burst(40);
    wait_cycles(100);
    assert_rst_n();
    for (int c = 0; c < CORES; c++) begin
      issue_queue[c] = {};
    end
    repeat (RESET_CYCLES - 2) @(negedge clk);
    for (int c = 0; c < CORES; c++) begin
      random_request(c);
    end
    shootdown(INV_ALL, 0, '0);
    release_rst_n();
    wait_idle();

    // A shootdown of each kind in the first cycle that inv_req_ready allows
    // after the reset, with requests behind it. The slices are still in
    // their reset sweep, and inv_done must wait for every slice to finish
    // it and the command (the earliest inv_done check above).
    for (int kind = 0; kind < 4; kind++) begin
      int done_before;
      traffic_burst(40);
      wait_idle();
      assert_rst_n();
      for (int c = 0; c < CORES; c++) begin
        issue_queue[c] = {};
      end
      repeat (RESET_CYCLES - 2) @(negedge clk);
      shootdown(2'(kind), 1 + kind % 2, pool_vpn[rng.below(pool_vpn.size())]);
      for (int c = 0; c < CORES; c++) begin
        random_request(c);
      end
      release_rst_n();
      done_before = inv_done_at.size();
      wait_idle();
      if (inv_done_at.size() != done_before + 1 || inv_accepted_at[$] - released_at > 4) begin
        fail($sformatf("kind %0d shootdown offered in reset: accepted %0d cycles after the release, %0d inv_done pulses",
                       kind, inv_accepted_at[$] - released_at, inv_done_at.size() - done_before));
      end
    end

    // rst_n in every clk cycle of an APB transfer between the clocks. An
    // access that completes before the reset acts on the old registers, and
    // one that completes after it on the reset values (CTRL = 1).
    if (!$value$plusargs("apb_offsets=%d", offsets)) begin
      offsets = 48;
    end
    for (int offset = 0; offset < offsets; offset++) begin
      bit write;
      write = offset % 2;
      if (!write) begin
        apb_write(REG_CTRL, 32'h0);
      end
      traffic_burst(8);
      fork
        begin
          apb_transfer(write, REG_CTRL, 32'h0, data, slverr, aborted);
          completed_at = apb_completed_at;
        end
        begin
          @(posedge apb_psel);
          repeat (offset) @(negedge clk);
          assert_rst_n();
          asserted_at = $realtime;
          for (int c = 0; c < CORES; c++) begin
            issue_queue[c] = {};
          end
          repeat (RESET_CYCLES - 2) @(negedge clk);
          for (int c = 0; c < CORES; c++) begin
            random_request(c);
          end
          release_rst_n();
        end
      join
      if (aborted || slverr) begin
        fail($sformatf("APB access with rst_n at offset %0d: aborted %0d pslverr %0d", offset, aborted, slverr));
      end
      if (!write) begin
        if (completed_at < asserted_at ? data[0] != 1'b0 : (completed_at > asserted_at + 3 * PCLK_PERIOD && data[0] != 1'b1)) begin
          fail($sformatf("CTRL read with rst_n at offset %0d returned %h, completing %0.1f ns after rst_n fell", offset,
                         data, completed_at - asserted_at));
        end
      end else begin
        apb_read(REG_CTRL, data);
        if (completed_at < asserted_at ? data[0] != 1'b1 : (completed_at > asserted_at + 3 * PCLK_PERIOD && data[0] != 1'b0)) begin
          fail($sformatf("CTRL write with rst_n at offset %0d left %h, completing %0.1f ns after rst_n fell", offset, data,
                         completed_at - asserted_at));
        end
        apb_write(REG_CTRL, 32'h1);
      end
      wait_idle();
    end
    apb_write(REG_CTRL, 32'h1);

    // An APB access in the first pclk cycle after rst_n
    assert_rst_n();
    repeat (RESET_CYCLES - 1) @(negedge clk);
    fork
      release_rst_n();
      begin
        @(posedge rst_n);
        apb_expect(REG_CTRL, 32'h1, 32'h1);
      end
    join
    wait_idle();
    check_counters();

    // rst_n during the sweep of a shootdown, then another shootdown
    for (int round = 0; round < 2; round++) begin
      int accepted;
      traffic_burst(40);
      wait_cycles(60);
      accepted = inv_accepted_at.size();
      shootdown(round == 0 ? INV_ALL : INV_ASID, 1, '0);
      wait_accepted_shootdowns(accepted + 1, 2000);
      wait_cycles(40 + 30 * round);
      assert_rst_n();
      for (int c = 0; c < CORES; c++) begin
        issue_queue[c] = {};
      end
      repeat (RESET_CYCLES - 1) @(negedge clk);
      release_rst_n();
      shootdown(INV_ASID_VA, 2, pool_vpn[rng.below(pool_vpn.size())]);
      traffic_burst(60);
      wait_idle();
      shootdown(INV_ALL, 0, '0);
      traffic_burst(60);
      wait_idle();
    end

    // rst_n with requests allocated in the MST and not yet dispatched
    begin
      logic [VPN_W-1:0]    vpn [12];
      logic [SECTOR_W-1:0] root;
      for (int k = 0; k < 12; k++) begin
        vpn[k] = pde_vpn(18'h3600 + k, 90 + k, 1, 3);
        void'(model.map(3, vpn[k], PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
      end
      root = entry_sector(3, vpn[0], 4);
      l2_hold[root] = 1'b1;
      for (int k = 0; k < 12; k++) begin
        request(k % CORES, vpn[k], 3);
      end
      wait_issued();
      wait_cycles(20);
      assert_rst_n();
      l2_hold.delete(root);
      repeat (RESET_CYCLES - 1) @(negedge clk);
      release_rst_n();
      for (int k = 0; k < 12; k++) begin
        request(k % CORES, vpn[k], 3);
      end
      traffic_burst(100);
      wait_idle();
      check_counters();
    end

    // Walks to regions cached before the reset
    for (int i = 0; i < 200; i++) begin
      random_request(rng.below(CORES));
    end
    wait_idle();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Resets of pclk, and both together
  // --------------------------------------------------------------------------
  task automatic test_reset_apb();
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    int          offsets;

    build_pool(1, 16);
    board.fence_all();
    set_issue(70);
    set_ready(80);

    // presetn alone in mid-traffic, walks and clk-side registers unaffected
    apb_write(REG_CTRL, 32'h0);
    for (int round = 0; round < 3; round++) begin
      traffic_burst(200);
      wait_cycles(100 + rng.below(200));
      @(negedge pclk);
      assert_presetn();
      repeat (PRESET_CYCLES) @(negedge pclk);
      presetn = 1'b1;
      apb_expect(REG_CTRL, 32'h0, 32'h1);
      apb_expect(REG_ID, ID_VALUE);
      wait_idle();
      check_counters();
    end
    apb_write(REG_CTRL, 32'h1);

    // A transfer offered while presetn is asserted is not taken
    @(negedge pclk);
    assert_presetn();
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = REG_ID;
    apb_pwrite = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (PRESET_CYCLES - 2) @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    presetn = 1'b1;
    apb_expect(REG_ID, ID_VALUE);

    // presetn alone, then an access whose setup phase starts in the cycle of
    // the release or a few cycles after it. The sweep is repeated with clk
    // slowed to the pclk period, where the register side answers in pclk
    // cycles rather than within one.
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] value;
      value = 32'(offset % 2);
      if (offset == 8) begin
        @(negedge clk);
        period_ns = PCLK_PERIOD;
      end
      @(negedge pclk);
      assert_presetn();
      repeat (PRESET_CYCLES) @(negedge pclk);
      presetn = 1'b1;
      repeat (offset % 8 / 2) @(negedge pclk);
      apb_transfer(1'b1, REG_CTRL, value, data, slverr, aborted, 1'b1);
      if (slverr || aborted) begin
        fail($sformatf("CTRL write %0d cycles after presetn: pslverr %0d aborted %0d", offset % 8 / 2, slverr, aborted));
      end
      @(negedge pclk);
      assert_presetn();
      repeat (PRESET_CYCLES) @(negedge pclk);
      presetn = 1'b1;
      repeat (offset % 8 / 2) @(negedge pclk);
      apb_transfer(1'b0, offset % 4 < 2 ? REG_CTRL : REG_ID, '0, data, slverr, aborted, 1'b1);
      if (slverr || aborted || data != (offset % 4 < 2 ? value : ID_VALUE)) begin
        fail($sformatf("%s read %0d cycles after presetn gave %h, pslverr %0d aborted %0d",
                       offset % 4 < 2 ? "CTRL" : "ID", offset % 8 / 2, data, slverr, aborted));
      end
    end
    @(negedge clk);
    void'($value$plusargs("period_ns=%f", period_ns));
    apb_write(REG_CTRL, 32'h1);

    // presetn in every clk cycle of a transfer between the clocks. The cut
    // write lands at once or never, so CTRL must not change afterwards.
    if (!$value$plusargs("apb_offsets=%d", offsets)) begin
      offsets = 48;
    end
    for (int offset = 0; offset < offsets; offset++) begin
      logic [31:0] later;
      traffic_burst(4);
      apb_write(REG_CTRL, 32'(1 - offset % 2));
      fork
        begin
          apb_transfer(1'b1, REG_CTRL, 32'(offset % 2), data, slverr, aborted);
          if (!aborted && slverr) begin
            fail($sformatf("APB write with presetn at offset %0d gave pslverr", offset));
          end
        end
        begin
          @(posedge apb_psel);
          repeat (offset) @(negedge clk);
          assert_presetn();
          repeat (PRESET_CYCLES) @(negedge pclk);
          presetn = 1'b1;
        end
      join
      apb_read(REG_CTRL, data);
      if (!aborted && data[0] != 1'(offset % 2)) begin
        fail($sformatf("CTRL reads %h after a write of %0d completed before presetn", data, offset % 2));
      end
      wait_cycles(60);
      apb_read(REG_CTRL, later);
      if (later != data) begin
        fail($sformatf("CTRL changed from %h to %h after presetn cut a write", data, later));
      end
    end
    apb_write(REG_CTRL, 32'h1);
    wait_idle();
    check_counters();

    // Both resets together, then accesses in the first cycle after each
    for (int round = 0; round < 3; round++) begin
      traffic_burst(100);
      wait_cycles(150 + rng.below(100));
      fork
        begin
          @(negedge pclk);
          assert_presetn();
          repeat (PRESET_CYCLES) @(negedge pclk);
          presetn = 1'b1;
          apb_expect(REG_ID, ID_VALUE);
        end
        begin
          assert_rst_n();
          for (int c = 0; c < CORES; c++) begin
            issue_queue[c] = {};
          end
          repeat (RESET_CYCLES - 2) @(negedge clk);
          for (int c = 0; c < CORES; c++) begin
            random_request(c);
          end
          release_rst_n();
        end
      join
      wait_idle();
      apb_expect(REG_CTRL, 32'h1, 32'h1);
      check_counters();
    end
  endtask

  // --------------------------------------------------------------------------
  // Back-to-back APB transfers
  // --------------------------------------------------------------------------
  localparam logic [11:0] COUNTERS [4] = '{REG_WALKS, REG_FAULTS, REG_LLB_HITS, REG_SHOOTDOWNS};

  // Registers as software expects them
  logic        expected_ctrl = 1'b1;
  logic        expected_l2_error = 1'b0;
  logic [31:0] expected_hits = '0;

  function automatic apb_op_t random_apb_op(bit counters);
    apb_op_t op;
    op.write = rng.chance(40);
    op.wdata = 32'(rng.next64());
    case (rng.below(counters ? 6 : 5))
      0:       op.address = REG_ID;
      1, 2:    op.address = REG_CTRL;
      3:       op.address = REG_STATUS;
      4:       op.address = UNMAPPED[rng.below(4)];
      default: op.address = COUNTERS[rng.below(4)];
    endcase
    return op;
  endfunction

  function automatic void check_apb_op(apb_op_t op, string where);
    logic [31:0] data;
    bit          mapped;

    mapped = 1'b1;
    case (op.address)
      REG_ID:         data = ID_VALUE;
      REG_CTRL:       data = {31'b0, expected_ctrl};
      REG_STATUS:     data = {30'b0, expected_l2_error, 1'b0};
      REG_WALKS:      data = 32'(walks_since_reset);
      REG_FAULTS:     data = 32'(faults_since_reset);
      REG_LLB_HITS:   data = expected_hits;
      REG_SHOOTDOWNS: data = 32'(shootdowns_since_reset);
      default: begin
        data = '0;
        mapped = 1'b0;
      end
    endcase
    if (op.write && op.slverr != !mapped) begin
      fail($sformatf("%s: write of %h gave pslverr %0d", where, op.address, op.slverr));
    end
    if (!op.write && (op.slverr != !mapped || op.rdata != data)) begin
      fail($sformatf("%s: read of %h gave %h pslverr %0d, expected %h pslverr %0d", where, op.address, op.rdata,
                     op.slverr, data, !mapped));
    end

    if (op.write && op.address == REG_CTRL) begin
      expected_ctrl = op.wdata[0];
    end
    if (op.write && op.address == REG_STATUS && op.wdata[1]) begin
      expected_l2_error = 1'b0;
    end
  endfunction

  // A walk through a fill error sets L2_ERROR. Each call takes a region of
  // its own, so that no cached level spares the L2 read.
  task automatic raise_l2_error(int index);
    longint faults;

    faults = bus_faults;
    l2_error_percent = 100;
    request(rng.below(CORES), page_vpn(region_in(1, 64'h6900 + index), 0), 1);
    wait_idle();
    l2_error_percent = 0;
    if (bus_faults == faults) begin
      fail("a walk through a fill error did not end with a bus error");
    end
    repeat (4) @(posedge pclk);
    expected_l2_error = 1'b1;
    apb_read(REG_LLB_HITS, expected_hits);
  endtask

  task automatic test_apb_b2b();
    localparam int BURSTS [3] = '{60, 40, 30};
    apb_op_t ops [$];
    longint  region;
    real     nominal_ns;
    bit      aborted;
    int      raised;
    int      transfers;
    int      back_to_back;
    longint  minimum_waits;

    region = region_in(1, 64'h6800);
    for (int p = 0; p < 16; p++) begin
      void'(model.map(1, page_vpn(region, p), PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
    end
    for (int i = 0; i < 4; i++) begin
      void'(model.map(1, page_vpn(region_in(1, 64'h6900 + i), 0), PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
    end
    board.fence_all();
    set_ready(100);
    set_issue(100);
    for (int p = 0; p < 16; p++) begin
      request(p % CORES, page_vpn(region, p), 1);
    end
    wait_idle();

    // Walks idle, walks running, then clk slowed to the pclk period
    nominal_ns = period_ns;
    raised = 0;
    transfers = 0;
    back_to_back = 0;
    for (int phase = 0; phase < 3; phase++) begin
      if (phase == 1) begin
        for (int i = 0; i < 400; i++) begin
          request(rng.below(CORES), page_vpn(region, rng.below(16)), 1, rng.chance(30) ? STORE : 3'b000);
        end
      end
      if (phase == 2) begin
        wait_idle();
        raise_l2_error(raised++);
        @(negedge clk);
        period_ns = PCLK_PERIOD;
      end

      for (int burst = 0; burst < BURSTS[phase]; burst++) begin
        if (phase == 0 && burst % 20 == 0) begin
          raise_l2_error(raised++);
        end
        ops = {};
        repeat (rng.range(2, 8)) begin
          ops.push_back(random_apb_op(phase != 1));
        end
        repeat (rng.below(4)) @(negedge pclk);
        apb_burst(ops, aborted);
        if (aborted) begin
          return;
        end

        foreach (ops[i]) begin
          string where;
          where = $sformatf("clk %0.3f ns, burst %0d transfer %0d", period_ns, burst, i);
          check_apb_op(ops[i], where);
          if (i > 0 && ops[i].gap != 1) begin
            fail($sformatf("%s: setup phase %0d edges after the previous transfer", where, ops[i].gap));
          end

          // Taken three edges after the previous transfer at the earliest,
          // then completed four edges after it is taken
          minimum_waits = 3 + (ops[i].gap < 3 ? 3 - ops[i].gap : 0);
          if (ops[i].waits < minimum_waits || (3.0 * period_ns < PCLK_PERIOD && ops[i].waits != minimum_waits)) begin
            fail($sformatf("%s: %0d wait states %0d edges after the previous transfer, expected %0d", where,
                           ops[i].waits, ops[i].gap, minimum_waits));
          end
          transfers++;
          back_to_back += i > 0;
        end
      end

      if (phase == 1) begin
        wait_idle();
        repeat (4) @(posedge pclk);
        apb_read(REG_LLB_HITS, expected_hits);
      end
    end

    @(negedge clk);
    period_ns = nominal_ns;
    apb_write(REG_CTRL, 32'h1);
    $display("APB bursts: %0d transfers, %0d back to back", transfers, back_to_back);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    longint seed;
    int     count;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("requests=%d", count)) begin
      count = 2000;
    end
    rng = new(seed);
    model = new(rng);
    board = new(model);
    for (int c = 0; c < CORES; c++) begin
      issue_percent[c] = 100;
      ready_percent[c] = 100;
      hold_ready[c] = 1'b0;
    end

    // Both resets at their minimum length from the start
    fork
      begin
        repeat (PRESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        assert_rst_n();
        repeat (RESET_CYCLES - 1) @(negedge clk);
        release_rst_n();
      end
    join

    // Random traffic can run with the LLB disabled
    if ($test$plusargs("llb_off")) begin
      apb_write(REG_CTRL, 32'h0);
      apb_expect(REG_CTRL, 32'h0, 32'h1);
    end

    case (test_name)
      "workload":    test_workload();
      "random":      test_random(count, 1'b1);
      "merge":       test_merge();
      "large":       test_large();
      "update": begin
        test_update();
        test_llb_widen();
      end
      "shootdown":   test_shootdown();
      "corner":      test_corner(count);
      "registers": begin
        test_registers();
        test_apb_b2b();
        test_stray_fill();
      end
      "reset_clk":   test_reset_clk();
      "reset_apb":   test_reset_apb();
      "apb_b2b":     test_apb_b2b();
      "stray_fill":  test_stray_fill();
      "llb_widen":   test_llb_widen();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    check_counters();
    $display("responses %0d (faults %0d, from older table states %0d), L2 reads %0d, atomics %0d (failed %0d), fill errors %0d",
             board.responses, board.fault_responses, board.stale_responses, l2_reads, l2_atomics, l2_failed_atomics,
             l2_errors);
    if (board.responses == 0) begin
      fail("no response was checked");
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
      limit = 600000;
    end
    wait (cycle >= limit);
    $display("ERROR cycle %0d: run time limit reached", cycle);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
