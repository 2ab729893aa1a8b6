// ============================================================================
// ptw_llb.sv  Leaf-line buffer, request slots and lookup lanes
// ============================================================================

module ptw_llb
  import ptw_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          llb_enable,
  input  logic                          llb_flush,

  // PTE reads from the slices
  input  logic [SLICES-1:0]             slc_req_valid,
  output logic [SLICES-1:0]             slc_req_ready,
  input  logic [SLICES*TAG_W-1:0]       slc_req_tag,
  input  logic [SLICES*WALKER_W-1:0]    slc_req_walker,
  input  logic [SLICES*2-1:0]           slc_req_level,
  input  logic [SLICES*PTE_ADDR_W-1:0]  slc_req_addr,
  input  logic [SLICES*3-1:0]           slc_req_access,
  input  logic [SLICES*3-1:0]           slc_req_perm,
  input  logic [SLICES-1:0]             slc_req_cached,
  input  logic [SLICES-1:0]             slc_req_nocache,

  // Check stage, lane k serves data SRAM k
  output logic [1:0]                    check_valid,
  input  logic [1:0]                    check_advance,
  output logic [3:0]                    check_slice,
  output logic [2*WALKER_W-1:0]         check_walker,
  output logic [2*TAG_W-1:0]            check_tag,
  output logic [3:0]                    check_level,
  output logic [2*PTE_ADDR_W-1:0]       check_addr,
  output logic [5:0]                    check_access,
  output logic [5:0]                    check_perm,
  output logic [1:0]                    check_cached,
  output logic [1:0]                    check_lookup,
  output logic [1:0]                    check_hit,
  output logic [2*PTE_W-1:0]            check_entry,

  // Lanes that return a level-2 pointer from the buffer
  input  logic [1:0]                    check_pointer,

  // Sector invalidation from lane 0, lane 1 and the fill check
  input  logic [2:0]                    inval_valid,
  input  logic [20:0]                   inval_index,

  // Sector write from the memory queue
  input  logic                          fill_write,
  input  logic [SECTOR_W-1:0]           fill_sector,
  input  logic [SECTOR_BITS-1:0]        fill_line,
  input  logic                          fill_busy
);

  localparam int REQ_W = TAG_W + WALKER_W + 2 + PTE_ADDR_W + 3 + 3 + 1 + 1;
  localparam int LANES = 2;

  localparam logic [1:0] KIND_DIRECT = 2'd0;
  localparam logic [1:0] KIND_MISS   = 2'd1;
  localparam logic [1:0] KIND_HELD   = 2'd2;
  localparam logic [1:0] KIND_NEW    = 2'd3;

  // ==========================================================================
  // Request slots
  // ==========================================================================
  logic [REQ_W-1:0]      slot_data    [SLICES];
  logic [SLICES-1:0]     slot_valid;
  logic [SLICES-1:0]     slot_take;
  logic [TAG_W-1:0]      slot_tag     [SLICES];
  logic [WALKER_W-1:0]   slot_walker  [SLICES];
  logic [1:0]            slot_level   [SLICES];
  logic [PTE_ADDR_W-1:0] slot_addr    [SLICES];
  logic [2:0]            slot_access  [SLICES];
  logic [2:0]            slot_perm    [SLICES];
  logic [SLICES-1:0]     slot_cached;
  logic [SLICES-1:0]     slot_nocache;

  // A buffered level-2 pointer can hold narrower permissions than the L2,
  // so the next read of its walker is marked cached. A page fault at the
  // leaf is then retried without the caches rather than given.
  logic [SLICES*WALKERS-1:0] walker_buffered;
  logic [SLICES-1:0]         slot_buffered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_buffered <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int w = 0; w < WALKERS; w++) begin
          if ((check_pointer[0] && check_slice[1:0] == s[1:0] && check_walker[0 +: WALKER_W] == w[WALKER_W-1:0])
              || (check_pointer[1] && check_slice[3:2] == s[1:0]
                  && check_walker[WALKER_W +: WALKER_W] == w[WALKER_W-1:0])) begin
            walker_buffered[s*WALKERS + w] <= 1'b1;
          end else if (slc_req_valid[s] && slc_req_ready[s]
                       && slc_req_walker[s*WALKER_W +: WALKER_W] == w[WALKER_W-1:0]) begin
            walker_buffered[s*WALKERS + w] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slot
    logic [WALKERS-1:0] slice_buffered;

    assign slice_buffered   = walker_buffered[s*WALKERS +: WALKERS];
    assign slot_buffered[s] = slice_buffered[slc_req_walker[s*WALKER_W +: WALKER_W]];

    ptw_fifo2 #(
      .WIDTH(REQ_W)
    ) u_slot (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push_valid(slc_req_valid[s]),
      .push_ready(slc_req_ready[s]),
      .push_data ({slc_req_tag[s*TAG_W +: TAG_W],
                   slc_req_walker[s*WALKER_W +: WALKER_W],
                   slc_req_level[s*2 +: 2],
                   slc_req_addr[s*PTE_ADDR_W +: PTE_ADDR_W],
                   slc_req_access[s*3 +: 3],
                   slc_req_perm[s*3 +: 3],
                   slc_req_cached[s] | slot_buffered[s],
                   slc_req_nocache[s]}),
      .pop_valid (slot_valid[s]),
      .pop_ready (slot_take[s]),
      .pop_data  (slot_data[s])
    );

    assign {slot_tag[s], slot_walker[s], slot_level[s], slot_addr[s], slot_access[s], slot_perm[s], slot_cached[s],
            slot_nocache[s]} = slot_data[s];
  end

  // ==========================================================================
  // Sector state
  // ==========================================================================
  logic [LLB_SECTORS-1:0] sector_valid;
  logic [LANES-1:0]       held_valid;
  logic [LANES-1:0]       held_good;
  logic [SECTOR_W-1:0]    held_sector  [LANES];

  // ==========================================================================
  // Slot classification
  // ==========================================================================
  logic [SLICES-1:0] slot_lane;
  logic [SLICES-1:0] slot_lookup;
  logic [SLICES-1:0] slot_held;
  logic [SLICES-1:0] slot_present;
  logic [1:0]        slot_kind    [SLICES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slot_lane[s]    = slot_addr[s][8];
      slot_lookup[s]  = llb_enable & ~slot_nocache[s] & ((slot_level[s] == LEVEL_1) | (slot_level[s] == LEVEL_2));
      slot_held[s]    = held_valid[slot_lane[s]] & (slot_addr[s][48:2] == held_sector[slot_lane[s]]);
      slot_present[s] = sector_valid[slot_addr[s][8:2]];
      if (!slot_lookup[s]) begin
        slot_kind[s] = KIND_DIRECT;
      end else if (slot_held[s]) begin
        slot_kind[s] = KIND_HELD;
      end else if (slot_present[s]) begin
        slot_kind[s] = KIND_NEW;
      end else begin
        slot_kind[s] = KIND_MISS;
      end
    end
  end

  // ==========================================================================
  // Lane pick, round robin over the slots of each lane
  // ==========================================================================
  function automatic logic [2:0] pick_after(input logic [SLICES-1:0] request, input logic [1:0] last);
    logic [2:0] result;
    logic [1:0] index;
    result = '0;
    for (int i = SLICES; i >= 1; i--) begin
      index = last + i[1:0];
      if (request[index]) begin
        result = {1'b1, index};
      end
    end
    return result;
  endfunction

  logic [1:0]       lane_pointer [LANES];
  logic [1:0]       lane_pick    [LANES];
  logic [LANES-1:0] lane_found;
  logic [1:0]       pick_kind    [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      {lane_found[k], lane_pick[k]} = pick_after(slot_valid & (k[0] ? slot_lane : ~slot_lane), lane_pointer[k]);
      pick_kind[k] = slot_kind[lane_pick[k]];
    end
  end

  // ==========================================================================
  // Lane stages
  // ==========================================================================
  logic [LANES-1:0]      t_valid;
  logic [1:0]            t_kind       [LANES];
  logic [1:0]            t_slice      [LANES];
  logic [TAG_W-1:0]      t_tag        [LANES];
  logic [WALKER_W-1:0]   t_walker     [LANES];
  logic [1:0]            t_level      [LANES];
  logic [PTE_ADDR_W-1:0] t_addr       [LANES];
  logic [2:0]            t_access     [LANES];
  logic [2:0]            t_perm       [LANES];
  logic [LANES-1:0]      t_cached;

  logic [LANES-1:0]      c_valid;
  logic [1:0]            c_kind       [LANES];
  logic [1:0]            c_slice      [LANES];
  logic [TAG_W-1:0]      c_tag        [LANES];
  logic [WALKER_W-1:0]   c_walker     [LANES];
  logic [1:0]            c_level      [LANES];
  logic [PTE_ADDR_W-1:0] c_addr       [LANES];
  logic [2:0]            c_access     [LANES];
  logic [2:0]            c_perm       [LANES];
  logic [LANES-1:0]      c_cached;
  logic [PTE_W-1:0]      c_entry      [LANES];
  logic [PPN_W-1:0]      c_sector_tag [LANES];

  logic [LANES-1:0]      c_free;
  logic [LANES-1:0]      t_move;
  logic [LANES-1:0]      t_free;
  logic [LANES-1:0]      t_stuck;
  logic [LANES-1:0]      want_tag;
  logic [LANES-1:0]      tag_grant;
  logic                  tag_blocked;
  logic                  tag_turn;
  logic [LANES-1:0]      lane_go;
  logic [LANES-1:0]      issue;
  logic [LANES-1:0]      tag_match;
  logic [LANES-1:0]      new_miss;
  logic [LANES-1:0]      lane_inval;

  logic [SECTOR_BITS-1:0] data_rdata  [LANES];

  // The upper tag bits are written as zero and never compared
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            tag_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Stall and tag port arbitration
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      c_free[k]   = ~c_valid[k] | check_advance[k];
      t_move[k]   = t_valid[k] & c_free[k];
      t_free[k]   = ~t_valid[k] | c_free[k];
      t_stuck[k]  = t_valid[k] & (t_kind[k] == KIND_NEW) & ~c_free[k];
      want_tag[k] = lane_found[k] & (pick_kind[k] == KIND_NEW) & t_free[k];
    end
  end

  // A stalled lane still needs the tag read register, so no other tag read may start
  assign tag_blocked = fill_busy | t_stuck[0] | t_stuck[1];

  assign tag_grant[0] = want_tag[0] & ~tag_blocked & (~want_tag[1] | ~tag_turn);
  assign tag_grant[1] = want_tag[1] & ~tag_blocked & (~want_tag[0] | tag_turn);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_go[k] = lane_found[k] & t_free[k] & ((pick_kind[k] != KIND_NEW) | tag_grant[k]);
      issue[k]   = lane_go[k] & (pick_kind[k] == KIND_NEW);
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slot_take[s] = (lane_go[0] & (lane_pick[0] == s[1:0])) | (lane_go[1] & (lane_pick[1] == s[1:0]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_turn <= 1'b0;
    end else if (want_tag[0] && want_tag[1] && !tag_blocked) begin
      tag_turn <= ~tag_turn;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane

    // Pointer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_pointer[k] <= 2'd0;
      end else if (lane_go[k]) begin
        lane_pointer[k] <= lane_pick[k];
      end
    end

    // Tag stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        t_valid[k] <= 1'b0;
      end else if (t_free[k]) begin
        t_valid[k] <= lane_go[k];
      end
    end

    // Loaded whenever the stage is free, since t_valid alone says whether it holds a read
    always_ff @(posedge clk) begin
      if (t_free[k]) begin
        t_kind[k]   <= pick_kind[k];
        t_slice[k]  <= lane_pick[k];
        t_tag[k]    <= slot_tag[lane_pick[k]];
        t_walker[k] <= slot_walker[lane_pick[k]];
        t_level[k]  <= slot_level[lane_pick[k]];
        t_addr[k]   <= slot_addr[lane_pick[k]];
        t_access[k] <= slot_access[lane_pick[k]];
        t_perm[k]   <= slot_perm[lane_pick[k]];
        t_cached[k] <= slot_cached[lane_pick[k]];
      end
    end

    // Check stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        c_valid[k] <= 1'b0;
      end else if (c_free[k]) begin
        c_valid[k] <= t_valid[k];
      end
    end

    // The data word goes through the sector word select only, then into this register
    always_ff @(posedge clk) begin
      if (t_move[k]) begin
        c_kind[k]       <= t_kind[k];
        c_slice[k]      <= t_slice[k];
        c_tag[k]        <= t_tag[k];
        c_walker[k]     <= t_walker[k];
        c_level[k]      <= t_level[k];
        c_addr[k]       <= t_addr[k];
        c_access[k]     <= t_access[k];
        c_perm[k]       <= t_perm[k];
        c_cached[k]     <= t_cached[k];
        c_entry[k]      <= data_rdata[k][t_addr[k][1:0]*PTE_W +: PTE_W];
        c_sector_tag[k] <= tag_rdata[PPN_W-1:0];
      end
    end

    assign tag_match[k] = (c_sector_tag[k] == c_addr[k][48:9]);
    assign new_miss[k]  = check_advance[k] & (c_kind[k] == KIND_NEW) & ~tag_match[k];

    assign check_valid[k]                           = c_valid[k];
    assign check_slice[k*2 +: 2]                    = c_slice[k];
    assign check_walker[k*WALKER_W +: WALKER_W]     = c_walker[k];
    assign check_tag[k*TAG_W +: TAG_W]              = c_tag[k];
    assign check_level[k*2 +: 2]                    = c_level[k];
    assign check_addr[k*PTE_ADDR_W +: PTE_ADDR_W]   = c_addr[k];
    assign check_access[k*3 +: 3]                   = c_access[k];
    assign check_perm[k*3 +: 3]                     = c_perm[k];
    assign check_cached[k]                          = c_cached[k];
    assign check_lookup[k]                          = (c_kind[k] != KIND_DIRECT);
    assign check_hit[k]                             = ((c_kind[k] == KIND_HELD) & held_good[k])
                                                    | ((c_kind[k] == KIND_NEW) & tag_match[k]);
    assign check_entry[k*PTE_W +: PTE_W]            = c_entry[k];

    // ------------------------------------------------------------------------
    // Held sector
    // ------------------------------------------------------------------------
    assign lane_inval[k] = (inval_valid[0] & (inval_index[6] == k[0]))
                         | (inval_valid[1] & (inval_index[13] == k[0]))
                         | (inval_valid[2] & (inval_index[20] == k[0]));

    // The held address is set when the read starts, before its tag is known.
    // Lookups that match it are confirmed in the check stage by held_good.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[k] <= 1'b0;
      end else if (llb_flush) begin
        held_valid[k] <= 1'b0;
      end else if (issue[k]) begin
        held_valid[k] <= 1'b1;
      end else if (lane_inval[k] || new_miss[k]) begin
        held_valid[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_good[k] <= 1'b0;
      end else if (llb_flush || lane_inval[k]) begin
        held_good[k] <= 1'b0;
      end else if (check_advance[k] && c_kind[k] == KIND_NEW) begin
        held_good[k] <= tag_match[k];
      end
    end

    logic                held_clk;
    logic [SECTOR_W-1:0] held_sector_q;

    ptw_clock_gate u_held_gate (
      .clk    (clk),
      .enable (issue[k]),
      .scan_en(scan_en),
      .gclk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_sector_q <= slot_addr[lane_pick[k]][48:2];
    end

    assign held_sector[k] = held_sector_q;

  end

  // ==========================================================================
  // Data SRAMs
  // ==========================================================================
  logic [LANES-1:0] data_write;
  logic [5:0]       data_addr [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      data_write[k] = fill_write & (fill_sector[6] == k[0]);
      data_addr[k]  = data_write[k] ? fill_sector[5:0] : slot_addr[lane_pick[k]][7:2];
    end
  end

  ptw_sram_64x256 u_llb_data0 (
    .clk  (clk),
    .ce   (issue[0] | data_write[0]),
    .we   (data_write[0]),
    .addr (data_addr[0]),
    .wdata(fill_line),
    .rdata(data_rdata[0])
  );

  ptw_sram_64x256 u_llb_data1 (
    .clk  (clk),
    .ce   (issue[1] | data_write[1]),
    .we   (data_write[1]),
    .addr (data_addr[1]),
    .wdata(fill_line),
    .rdata(data_rdata[1])
  );

  // ==========================================================================
  // Tag SRAM
  // ==========================================================================
  logic [6:0] tag_addr;

  always_comb begin
    if (fill_write) begin
      tag_addr = fill_sector[6:0];
    end else if (tag_grant[1]) begin
      tag_addr = slot_addr[lane_pick[1]][8:2];
    end else begin
      tag_addr = slot_addr[lane_pick[0]][8:2];
    end
  end

  ptw_sram_128x64 u_llb_tag (
    .clk  (clk),
    .ce   (tag_grant[0] | tag_grant[1] | fill_write),
    .we   (fill_write),
    .addr (tag_addr),
    .wdata({{(64-PPN_W){1'b0}}, fill_sector[46:7]}),
    .rdata(tag_rdata)
  );

  // ==========================================================================
  // Valid bits
  // ==========================================================================
  logic [LLB_SECTORS-1:0] valid_set;
  logic [LLB_SECTORS-1:0] valid_clear;

  always_comb begin
    valid_set   = '0;
    valid_clear = '0;
    if (fill_write) begin
      valid_set[fill_sector[6:0]] = 1'b1;
    end
    for (int i = 0; i < 3; i++) begin
      if (inval_valid[i]) begin
        valid_clear[inval_index[i*7 +: 7]] = 1'b1;
      end
    end
  end

  // A clear wins over a fill of the same sector, which only costs a later miss
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_valid <= '0;
    end else if (llb_flush) begin
      sector_valid <= '0;
    end else begin
      sector_valid <= (sector_valid | valid_set) & ~valid_clear;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  fill_owns_tag_port : assert property (@(posedge clk) disable iff (!rst_n) !(fill_write && (tag_grant[0] || tag_grant[1])));
  fill_owns_data_port : assert property (@(posedge clk) disable iff (!rst_n) !(fill_write && (issue[0] || issue[1])));

endmodule
