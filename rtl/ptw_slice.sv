// ============================================================================
// ptw_slice.sv  Page walk slice with ULC, PDE cache and walkers
// ============================================================================

module ptw_slice
  import ptw_pkg::*;
#(
  parameter int ULC_ENTRIES = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Dispatch from the MST
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [TAG_W-1:0]      req_tag,
  input  logic [VPN_W-1:0]      req_vpn,
  input  logic [ASID_W-1:0]     req_asid,
  input  logic [PPN_W-1:0]      req_root,
  input  logic [2:0]            req_access,
  input  logic                  req_nocache,

  // PTE reads to the top
  output logic                  pte_req_valid,
  input  logic                  pte_req_ready,
  output logic [TAG_W-1:0]      pte_req_tag,
  output logic [WALKER_W-1:0]   pte_req_walker,
  output logic [1:0]            pte_req_level,
  output logic [PTE_ADDR_W-1:0] pte_req_addr,
  output logic [2:0]            pte_req_access,
  output logic [2:0]            pte_req_perm,
  output logic                  pte_req_cached,
  output logic                  pte_req_nocache,

  // Entries returned to the walkers
  input  logic                  pte_rsp_valid,
  input  logic [WALKER_W-1:0]   pte_rsp_walker,
  input  logic [PTE_W-1:0]      pte_rsp_data,
  input  logic                  pte_rsp_done,

  // Walks that end in the slice
  output logic                  pte_done_valid,
  input  logic                  pte_done_ready,
  output logic [TAG_W-1:0]      pte_done_tag,

  // Invalidation
  input  logic                  inv_valid,
  output logic                  inv_ready,
  input  logic [1:0]            inv_kind,
  input  logic [ASID_W-1:0]     inv_asid,
  input  logic [VPN_W-1:0]      inv_vpn,
  output logic                  inv_ack,

  // Scan
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan inputs are connected when the chains are stitched after synthesis
  input  logic [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out
);

  // Request word {tag, vpn, asid, root, access, nocache}
  localparam int REQ_W  = TAG_W + VPN_W + ASID_W + PPN_W + 4;
  // Walk step {walk, tag, vpn, asid, access, nocache, level, table, perm, cached}
  localparam int STEP_W = TAG_W + VPN_W + ASID_W + PPN_W + 11;
  // PTE read {tag, walker, level, addr, access, perm, cached, nocache}
  localparam int READ_W = TAG_W + WALKER_W + PTE_ADDR_W + 10;

  localparam logic [2:0] ROOT_PERM = 3'b011;

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic                  slice_rst_n;
  logic                  port_rst_n;
  logic                  check_enable;

  logic                  lookup_enable;
  logic                  request_enable;
  logic                  hold;
  logic                  port_space;

  logic                  s1_valid;
  logic                  s1_go;
  logic                  s1_read;
  logic [REQ_W-1:0]      s1_word;
  logic [ASID_W-1:0]     s1_asid;
  logic [6:0]            s1_set;
  logic [17:0]           s1_key;

  logic                  fill_inject;
  logic                  fill_busy;
  logic [1:0]            fill_index;
  logic [REQ_W-1:0]      fill_word;

  logic                  s2_valid;
  logic                  s2_fill;
  logic                  s2_shared;
  logic [REQ_W-1:0]      s2_word;
  logic [ASID_W-1:0]     s2_asid;
  logic [17:0]           s2_key;

  logic                  s3_valid;
  logic                  s3_fill;
  logic                  s3_shared;
  logic [REQ_W-1:0]      s3_word;
  logic [TAG_W-1:0]      s3_tag;
  logic [VPN_W-1:0]      s3_vpn;
  logic [ASID_W-1:0]     s3_asid;
  logic [PPN_W-1:0]      s3_root;
  logic [2:0]            s3_access;
  logic                  s3_nocache;
  logic                  s3_lookup;
  logic                  s3_cacheable;

  logic                  pde_hit;
  logic [PPN_W-1:0]      pde_ppn;
  logic [2:0]            pde_perm;
  logic                  pde_fill_done;
  logic                  pde_write_busy;
  logic                  sweep_write;
  logic [6:0]            sweep_row;

  logic                  ulc_hit_l3;
  logic                  ulc_hit_l4;
  logic [PPN_W-1:0]      ulc_ppn;
  logic [2:0]            ulc_perm;
  logic                  ulc_inv_valid;
  logic [1:0]            ulc_inv_kind;
  logic [ASID_W-1:0]     ulc_inv_asid;
  logic [17:0]           ulc_inv_key;
  logic                  ulc_fill_valid;

  logic                  step_pde_hit;
  logic                  step_ulc_l3;
  logic                  step_ulc_l4;
  logic [1:0]            step_level;
  logic [PPN_W-1:0]      step_table;
  logic [2:0]            step_perm;
  logic [STEP_W-1:0]     s3_step;

  logic                  replay_valid;
  logic [STEP_W-1:0]     replay_step;
  logic                  replay_push;
  logic                  replay_pop;

  logic                  head_valid;
  logic [STEP_W-1:0]     head_step;
  logic                  head_walk;
  logic [TAG_W-1:0]      head_tag;
  logic [VPN_W-1:0]      head_vpn;
  logic [ASID_W-1:0]     head_asid;
  logic [2:0]            head_access;
  logic                  head_nocache;
  logic [1:0]            head_level;
  logic [PPN_W-1:0]      head_table;
  logic [2:0]            head_perm;
  logic                  head_cached;
  logic                  head_start;
  logic                  head_served;

  logic                  out_space;
  logic                  read_from_head;
  logic                  read_from_walker;
  logic                  grant_head;
  logic                  grant_walker;
  logic                  prefer_head;
  logic [1:0]            read_last;
  logic [1:0]            read_index;
  logic [1:0]            start_index;
  logic [READ_W-1:0]     head_read;
  logic [READ_W-1:0]     walker_read;
  logic [READ_W-1:0]     out_read;

  logic                  rsp_valid;
  logic [WALKER_W-1:0]   rsp_walker;
  logic                  rsp_done;
  logic                  rsp_present;
  logic                  rsp_write;
  logic                  rsp_user;
  logic                  rsp_shared;
  logic                  rsp_xd;
  logic [PPN_W-1:0]      rsp_ppn;

  logic [1:0]            fault_index;
  logic                  fault_take;

  logic [WALKERS-1:0]    walker_busy;
  logic [WALKERS-1:0]    walker_read_valid;
  logic [WALKERS-1:0]    walker_fault_valid;
  logic [WALKERS-1:0]    walker_fill_valid;
  logic [WALKERS-1:0]    walker_ulc_fill;
  logic [WALKERS-1:0]    walker_start;
  logic [WALKERS-1:0]    walker_rsp;
  logic [WALKERS-1:0]    walker_read_grant;
  logic [WALKERS-1:0]    walker_fault_grant;
  logic [WALKERS-1:0]    walker_fill_grant;
  logic [TAG_W-1:0]      walker_tag [WALKERS];
  logic [VPN_W-1:0]      walker_vpn [WALKERS];
  logic [ASID_W-1:0]     walker_asid [WALKERS];
  logic [2:0]            walker_access [WALKERS];
  logic                  walker_nocache [WALKERS];
  logic                  walker_cached [WALKERS];
  logic [1:0]            walker_level [WALKERS];
  logic [PPN_W-1:0]      walker_table [WALKERS];
  logic [2:0]            walker_perm [WALKERS];
  logic                  walker_shared [WALKERS];
  logic [PTE_ADDR_W-1:0] walker_addr [WALKERS];
  logic [2:0]            walker_next_perm [WALKERS];

  logic                  slice_idle;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [1:0] pick_first(input logic [3:0] request);
    logic [1:0] pick;
    pick = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (request[k]) begin
        pick = 2'(k);
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] pick_after(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] pick;
    logic [1:0] candidate;
    pick = last;
    for (int k = 4; k >= 1; k--) begin
      candidate = last + 2'(k);
      if (request[candidate]) begin
        pick = candidate;
      end
    end
    return pick;
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================
  // The registered copy resets the slice, because rst_n reaches about 3,400
  // flops and arrives late in the cycle. The flops behind the port
  // handshakes also take rst_n itself, so they clear at the same edge as the
  // top's flops and release with the rest of the slice.
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  assign port_rst_n = rst_n & slice_rst_n;

  // ==========================================================================
  // Port register, S0 to S1
  // ==========================================================================
  assign req_ready = port_space & request_enable;

  ptw_slice_skid #(
    .WIDTH (REQ_W)
  ) u_port (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .check_enable (check_enable),
    .scan_en      (scan_en),
    .in_valid     (req_valid & req_ready),
    .in_data      ({req_tag, req_vpn, req_asid, req_root, req_access, req_nocache}),
    .in_space     (port_space),
    .out_valid    (s1_valid),
    .out_ready    (s1_go),
    .out_data     (s1_word)
  );

  // S1 fields
  assign s1_key  = s1_word[REQ_W-TAG_W-1 -: 18];
  assign s1_set  = s1_word[REQ_W-TAG_W-19 -: 7];
  assign s1_asid = s1_word[REQ_W-TAG_W-VPN_W-1 -: ASID_W];

  // ==========================================================================
  // SRAM read, S1
  // ==========================================================================
  // A PDE fill takes the read slot ahead of S1, and no read is made while
  // the fill writes back or while the replay queue holds a lookup.
  assign fill_index  = pick_first(walker_fill_valid);
  assign fill_inject = (|walker_fill_valid) & ~fill_busy & ~pde_write_busy & lookup_enable;
  assign s1_go       = lookup_enable & ~hold & ~pde_write_busy & ~fill_inject;
  assign s1_read     = s1_valid & s1_go;

  assign fill_word = {{TAG_W{1'b0}},
                      walker_vpn[fill_index],
                      walker_asid[fill_index],
                      walker_table[fill_index],
                      walker_perm[fill_index],
                      walker_nocache[fill_index]};

  // Fill grant
  for (genvar i = 0; i < WALKERS; i++) begin : g_fill_grant
    assign walker_fill_grant[i] = fill_inject & (fill_index == 2'(i));
  end

  // One fill at a time, from its tag read to its write, so that two fills
  // of one set never merge a stale copy of the tag row.
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      fill_busy <= 1'b0;
    end else if (fill_inject) begin
      fill_busy <= 1'b1;
    end else if (pde_fill_done) begin
      fill_busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Pipeline registers, S2 and S3
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      s2_valid <= 1'b0;
      s2_fill  <= 1'b0;
      s3_valid <= 1'b0;
      s3_fill  <= 1'b0;
    end else begin
      s2_valid <= s1_read | fill_inject;
      s2_fill  <= fill_inject;
      s3_valid <= s2_valid;
      s3_fill  <= s2_fill;
    end
  end

  always_ff @(posedge clk) begin
    s2_word   <= fill_inject ? fill_word : s1_word;
    s2_shared <= walker_shared[fill_index];
    s3_word   <= s2_word;
    s3_shared <= s2_shared;
  end

  // S2 and S3 fields
  assign s2_key  = s2_word[REQ_W-TAG_W-1 -: 18];
  assign s2_asid = s2_word[REQ_W-TAG_W-VPN_W-1 -: ASID_W];

  assign {s3_tag, s3_vpn, s3_asid, s3_root, s3_access, s3_nocache} = s3_word;

  assign s3_lookup    = s3_valid & ~s3_fill;
  assign s3_cacheable = s3_lookup & ~s3_nocache;

  // ==========================================================================
  // PDE cache
  // ==========================================================================
  // For a fill, the root field carries the pointer and the access field the
  // permissions.
  ptw_pde_cache u_pde (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .check_enable (check_enable),
    .scan_en      (scan_en),
    .read_tag     (s1_read | fill_inject),
    .read_ptr     (s1_read),
    .read_set     (fill_inject ? walker_vpn[fill_index][17:11] : s1_set),
    .s2_fill      (s2_fill),
    .s2_asid      (s2_asid),
    .s2_key       (s2_key),
    .s3_lookup    (s3_cacheable),
    .hit          (pde_hit),
    .hit_ppn      (pde_ppn),
    .hit_perm     (pde_perm),
    .s3_fill      (s3_valid & s3_fill),
    .s3_nocache   (s3_nocache),
    .s3_set       (s3_vpn[17:11]),
    .s3_asid      (s3_asid),
    .s3_key       (s3_vpn[35:18]),
    .s3_shared    (s3_shared),
    .s3_ppn       (s3_root),
    .s3_perm      (s3_access),
    .fill_done    (pde_fill_done),
    .write_busy   (pde_write_busy),
    .sweep_write  (sweep_write),
    .sweep_row    (sweep_row)
  );

  // ==========================================================================
  // Upper-level cache
  // ==========================================================================
  assign ulc_fill_valid = |walker_ulc_fill;

  ptw_ulc #(
    .ENTRIES (ULC_ENTRIES)
  ) u_ulc (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .check_enable (check_enable),
    .scan_en      (scan_en),
    .lookup_asid  (s1_asid),
    .lookup_key   (s1_key),
    .hit_l3       (ulc_hit_l3),
    .hit_l4       (ulc_hit_l4),
    .hit_ppn      (ulc_ppn),
    .hit_perm     (ulc_perm),
    .fill_valid   (ulc_fill_valid),
    .fill_l3      (walker_level[rsp_walker] == LEVEL_3),
    .fill_asid    (walker_asid[rsp_walker]),
    .fill_key     (walker_vpn[rsp_walker][35:18]),
    .fill_ppn     (rsp_ppn),
    .fill_perm    (walker_next_perm[rsp_walker]),
    .inv_valid    (ulc_inv_valid),
    .inv_kind     (ulc_inv_kind),
    .inv_asid     (ulc_inv_asid),
    .inv_key      (ulc_inv_key)
  );

  // ==========================================================================
  // Lookup result, S3
  // ==========================================================================
  // Start level and table
  assign step_pde_hit = s3_cacheable & pde_hit;
  assign step_ulc_l3  = ~s3_nocache & ulc_hit_l3;
  assign step_ulc_l4  = ~s3_nocache & ulc_hit_l4;

  always_comb begin
    if (step_pde_hit) begin
      step_level = LEVEL_1;
      step_table = pde_ppn;
      step_perm  = pde_perm;
    end else if (step_ulc_l3) begin
      step_level = LEVEL_2;
      step_table = ulc_ppn;
      step_perm  = ulc_perm;
    end else if (step_ulc_l4) begin
      step_level = LEVEL_3;
      step_table = ulc_ppn;
      step_perm  = ulc_perm;
    end else begin
      step_level = LEVEL_4;
      step_table = s3_root;
      step_perm  = ROOT_PERM;
    end
  end

  assign s3_step = {~step_pde_hit,
                    s3_tag,
                    s3_vpn,
                    s3_asid,
                    s3_access,
                    s3_nocache,
                    step_level,
                    step_table,
                    step_perm,
                    step_pde_hit | step_ulc_l3 | step_ulc_l4};

  // ==========================================================================
  // Replay queue
  // ==========================================================================
  // A lookup that finds no free walker or read slot waits here, and S1
  // reads nothing until the queue is empty. Three entries cover the lookups
  // already in S2 and S3 when the wait starts.
  ptw_slice_replay #(
    .WIDTH (STEP_W),
    .DEPTH (3)
  ) u_replay (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .check_enable (check_enable),
    .scan_en      (scan_en),
    .push         (replay_push),
    .push_data    (s3_step),
    .pop          (replay_pop),
    .head_valid   (replay_valid),
    .head_data    (replay_step)
  );

  // Queue head or S3
  assign hold       = replay_valid;
  assign head_valid = replay_valid | s3_lookup;
  assign head_step  = replay_valid ? replay_step : s3_step;

  assign {head_walk,
          head_tag,
          head_vpn,
          head_asid,
          head_access,
          head_nocache,
          head_level,
          head_table,
          head_perm,
          head_cached} = head_step;

  assign head_served = head_start | grant_head;
  assign replay_pop  = replay_valid & head_served;
  assign replay_push = s3_lookup & (replay_valid | ~head_served);

  // ==========================================================================
  // Walker start
  // ==========================================================================
  assign start_index = pick_first(~walker_busy);
  assign head_start  = head_valid & head_walk & ~(&walker_busy);

  for (genvar i = 0; i < WALKERS; i++) begin : g_start
    assign walker_start[i] = head_start & (start_index == 2'(i));
  end

  // ==========================================================================
  // PTE read arbitration
  // ==========================================================================
  // Lookup hits and walker reads alternate when both wait, so neither side
  // starves. Hits alone get every cycle.
  assign read_from_head   = head_valid & ~head_walk & out_space;
  assign read_from_walker = (|walker_read_valid) & out_space;
  assign grant_head       = read_from_head & (~read_from_walker | prefer_head);
  assign grant_walker     = read_from_walker & ~grant_head;
  assign read_index       = pick_after(walker_read_valid, read_last);

  for (genvar i = 0; i < WALKERS; i++) begin : g_read_grant
    assign walker_read_grant[i] = grant_walker & (read_index == 2'(i));
  end

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      prefer_head <= 1'b1;
      read_last   <= 2'd3;
    end else begin
      if (read_from_head && read_from_walker) begin
        prefer_head <= ~prefer_head;
      end
      if (grant_walker) begin
        read_last <= read_index;
      end
    end
  end

  // Read words
  assign head_read = {head_tag,
                      {WALKER_W{1'b0}},
                      LEVEL_1,
                      head_table,
                      head_vpn[8:0],
                      head_access,
                      head_perm,
                      head_cached,
                      head_nocache};

  assign walker_read = {walker_tag[read_index],
                        read_index,
                        walker_level[read_index],
                        walker_addr[read_index],
                        walker_access[read_index],
                        walker_perm[read_index],
                        walker_cached[read_index],
                        walker_nocache[read_index]};

  ptw_slice_skid #(
    .WIDTH (READ_W)
  ) u_read_out (
    .clk          (clk),
    .rst_n        (port_rst_n),
    .check_enable (check_enable),
    .scan_en      (scan_en),
    .in_valid     (grant_head | grant_walker),
    .in_data      (grant_head ? head_read : walker_read),
    .in_space     (out_space),
    .out_valid    (pte_req_valid),
    .out_ready    (pte_req_ready),
    .out_data     (out_read)
  );

  assign {pte_req_tag,
          pte_req_walker,
          pte_req_level,
          pte_req_addr,
          pte_req_access,
          pte_req_perm,
          pte_req_cached,
          pte_req_nocache} = out_read;

  // ==========================================================================
  // Entry returned by the top
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= pte_rsp_valid;
    end
  end

  // Fields used by the walkers
  always_ff @(posedge clk) begin
    rsp_walker  <= pte_rsp_walker;
    rsp_done    <= pte_rsp_done;
    rsp_present <= pte_rsp_data[PTE_P];
    rsp_write   <= pte_rsp_data[PTE_W_BIT];
    rsp_user    <= pte_rsp_data[PTE_U];
    rsp_shared  <= pte_rsp_data[PTE_SH];
    rsp_xd      <= pte_rsp_data[PTE_XD];
    rsp_ppn     <= pte_rsp_data[51:12];
  end

  for (genvar i = 0; i < WALKERS; i++) begin : g_rsp
    assign walker_rsp[i] = rsp_valid & (rsp_walker == 2'(i));
  end

  // ==========================================================================
  // Walkers
  // ==========================================================================
  for (genvar i = 0; i < WALKERS; i++) begin : g_walker
    ptw_walker u_walker (
      .clk            (clk),
      .rst_n          (slice_rst_n),
      .check_enable   (check_enable),
      .scan_en        (scan_en),
      .start_valid    (walker_start[i]),
      .start_tag      (head_tag),
      .start_vpn      (head_vpn),
      .start_asid     (head_asid),
      .start_access   (head_access),
      .start_nocache  (head_nocache),
      .start_level    (head_level),
      .start_table    (head_table),
      .start_perm     (head_perm),
      .start_cached   (head_cached),
      .rsp_valid      (walker_rsp[i]),
      .rsp_done       (rsp_done),
      .rsp_present    (rsp_present),
      .rsp_write      (rsp_write),
      .rsp_user       (rsp_user),
      .rsp_shared     (rsp_shared),
      .rsp_xd         (rsp_xd),
      .rsp_ppn        (rsp_ppn),
      .read_valid     (walker_read_valid[i]),
      .read_grant     (walker_read_grant[i]),
      .fault_valid    (walker_fault_valid[i]),
      .fault_grant    (walker_fault_grant[i]),
      .fill_valid     (walker_fill_valid[i]),
      .fill_grant     (walker_fill_grant[i]),
      .ulc_fill_valid (walker_ulc_fill[i]),
      .busy           (walker_busy[i]),
      .tag            (walker_tag[i]),
      .vpn            (walker_vpn[i]),
      .asid           (walker_asid[i]),
      .access         (walker_access[i]),
      .nocache        (walker_nocache[i]),
      .cached         (walker_cached[i]),
      .level          (walker_level[i]),
      .table_ppn      (walker_table[i]),
      .perm           (walker_perm[i]),
      .shared         (walker_shared[i]),
      .read_addr      (walker_addr[i]),
      .next_perm      (walker_next_perm[i])
    );
  end

  // ==========================================================================
  // Page fault report
  // ==========================================================================
  assign fault_index = pick_first(walker_fault_valid);
  assign fault_take  = (|walker_fault_valid) & (~pte_done_valid | pte_done_ready);

  for (genvar i = 0; i < WALKERS; i++) begin : g_fault_grant
    assign walker_fault_grant[i] = fault_take & (fault_index == 2'(i));
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pte_done_valid <= 1'b0;
    end else if (fault_take) begin
      pte_done_valid <= 1'b1;
    end else if (pte_done_ready) begin
      pte_done_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fault_take) begin
      pte_done_tag <= walker_tag[fault_index];
    end
  end

  // ==========================================================================
  // Reset sweep and invalidation
  // ==========================================================================
  // A request taken in this cycle counts as busy, since inv_ready is
  // registered from this state.
  assign slice_idle = ~(req_valid & req_ready) & ~s1_valid & ~s2_valid & ~s3_valid & ~replay_valid & ~fill_busy & ~pde_write_busy & (walker_busy == '0);

  ptw_slice_maint u_maint (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .check_enable   (check_enable),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .idle           (slice_idle),
    .lookup_enable  (lookup_enable),
    .request_enable (request_enable),
    .inv_valid      (inv_valid),
    .inv_ready      (inv_ready),
    .inv_kind       (inv_kind),
    .inv_asid       (inv_asid),
    .inv_vpn        (inv_vpn),
    .inv_ack        (inv_ack),
    .sweep_write    (sweep_write),
    .sweep_row      (sweep_row),
    .ulc_inv_valid  (ulc_inv_valid),
    .ulc_inv_kind   (ulc_inv_kind),
    .ulc_inv_asid   (ulc_inv_asid),
    .ulc_inv_key    (ulc_inv_key)
  );

  // Tied off until stitched
  assign scan_out = 4'd0;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // Checks start only once a reset has been seen, because state that starts at
  // random (as in a gate-level run from a random start) may break them before.
  // The flop feeds assertions alone and is dropped by synthesis.
  /* verilator lint_off PROCASSINIT */
  logic check_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  assign check_enable = check_armed & port_rst_n;

  // A command is taken only with every walker and fill finished, so no walk
  // can refill an entry it clears.
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(inv_valid && inv_ready && (walker_busy != '0 || fill_busy || pde_write_busy)));
      assert (!(pte_rsp_valid && pte_rsp_done && walker_busy == '0));
      assert (!(replay_push && !s3_lookup));
    end
  end

endmodule
