// ============================================================================
// ptw_mst.sv  Miss-status table, merge, dispatch and completion
// ============================================================================

module ptw_mst
  import ptw_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [CORES-1:0]               req_valid,
  output logic [CORES-1:0]               req_ready,
  input  logic [CORES*CORE_ID_W-1:0]     req_id,
  input  logic [CORES*VPN_W-1:0]         req_vpn,
  input  logic [CORES*ASID_W-1:0]        req_asid,
  input  logic [CORES*PPN_W-1:0]         req_root,
  input  logic [CORES*3-1:0]             req_access,

  output logic [CORES*2-1:0]             rsp_push,
  output logic [CORES*2*CORE_ID_W-1:0]   rsp_id,
  output logic [2*PPN_W-1:0]             rsp_ppn,
  output logic [3:0]                     rsp_size,
  output logic [5:0]                     rsp_perm,
  output logic [3:0]                     rsp_fault,
  input  logic [CORES*2-1:0]             rsp_space,

  output logic [SLICES-1:0]              disp_valid,
  input  logic [SLICES-1:0]              disp_ready,
  output logic [SLICES*TAG_W-1:0]        disp_tag,
  output logic [SLICES*VPN_W-1:0]        disp_vpn,
  output logic [SLICES*ASID_W-1:0]       disp_asid,
  output logic [SLICES*PPN_W-1:0]        disp_root,
  output logic [SLICES*3-1:0]            disp_access,
  output logic [SLICES-1:0]              disp_nocache,

  input  logic [SLICES-1:0]              done_valid,
  output logic [SLICES-1:0]              done_ready,
  input  logic [SLICES*TAG_W-1:0]        done_tag,

  input  logic                           cmp0_valid,
  output logic                           cmp0_ready,
  input  logic [TAG_W-1:0]               cmp0_tag,
  input  logic [1:0]                     cmp0_fault,
  input  logic [PPN_W-1:0]               cmp0_ppn,
  input  logic [1:0]                     cmp0_size,
  input  logic [2:0]                     cmp0_perm,
  input  logic                           cmp0_retry,

  input  logic                           cmp1_valid,
  output logic                           cmp1_ready,
  input  logic [TAG_W-1:0]               cmp1_tag,
  input  logic [1:0]                     cmp1_fault,
  input  logic [PPN_W-1:0]               cmp1_ppn,
  input  logic [1:0]                     cmp1_size,
  input  logic [2:0]                     cmp1_perm,
  input  logic                           cmp1_retry,

  input  logic                           dispatch_hold,
  input  logic                           epoch_flip,
  output logic                           walks_drained
);

  localparam int ENTRIES = MST_ENTRIES;
  localparam int LANES   = 2;

  typedef logic [ENTRIES-1:0] entry_vector_t;

  localparam entry_vector_t LOW_BANK = entry_vector_t'((1 << (ENTRIES / 2)) - 1);

  function automatic entry_vector_t lowest_set(input entry_vector_t bits);
    entry_vector_t below;
    below[0] = 1'b0;
    for (int i = 1; i < ENTRIES; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [TAG_W-1:0] encode(input entry_vector_t onehot);
    logic [TAG_W-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        index = index | TAG_W'(i);
      end
    end
    return index;
  endfunction

  function automatic entry_vector_t decode(input logic [TAG_W-1:0] tag);
    entry_vector_t onehot;
    for (int i = 0; i < ENTRIES; i++) begin
      onehot[i] = tag == TAG_W'(i);
    end
    return onehot;
  endfunction

  function automatic logic [1:0] index_of(input logic [CORES-1:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int c = 0; c < CORES; c++) begin
      if (onehot[c]) begin
        index = index | 2'(c);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Table state
  // ==========================================================================
  entry_vector_t        entry_valid;
  entry_vector_t        entry_open;
  entry_vector_t        entry_current;
  entry_vector_t        entry_pending;
  entry_vector_t        entry_sent;
  entry_vector_t        entry_late;
  entry_vector_t        entry_retried;
  entry_vector_t        entry_nocache;
  logic [CORES-1:0]     entry_mask   [ENTRIES];
  logic [CORE_ID_W-1:0] entry_id     [ENTRIES][CORES];
  logic [VPN_W-1:0]     entry_vpn    [ENTRIES];
  logic [ASID_W-1:0]    entry_asid   [ENTRIES];
  logic [PPN_W-1:0]     entry_root   [ENTRIES];
  logic [2:0]           entry_access [ENTRIES];

  // ==========================================================================
  // Port pick
  // ==========================================================================
  logic [LANES-1:0]     lane_valid;
  logic [VPN_W-1:0]     lane_vpn    [LANES];
  logic [ASID_W-1:0]    lane_asid   [LANES];
  logic [2:0]           lane_access [LANES];

  logic [LANES-1:0]     place_valid;
  logic [1:0]           place_core   [LANES];
  logic [CORE_ID_W-1:0] place_id     [LANES];
  logic [VPN_W-1:0]     place_vpn    [LANES];
  logic [ASID_W-1:0]    place_asid   [LANES];
  logic [PPN_W-1:0]     place_root   [LANES];
  logic [2:0]           place_access [LANES];
  logic [1:0]           place_slice  [LANES];

  logic [1:0]           pick_pointer;
  logic [CORES-1:0]     pick        [LANES];
  logic                 lanes_advance;
  entry_vector_t        free_entries;
  entry_vector_t        free_first;
  entry_vector_t        free_second;
  logic [LANES-1:0]     free_any;

  always_comb begin
    logic [1:0] port;
    pick[0] = '0;
    pick[1] = '0;
    for (int step = 0; step < CORES; step++) begin
      port = pick_pointer + 2'(step);
      if (req_valid[port] && (pick[0] == '0)) begin
        pick[0][port] = 1'b1;
      end else if (req_valid[port] && (pick[1] == '0)) begin
        pick[1][port] = 1'b1;
      end
    end
  end

  // Lane 0 allocates in the low half of the table and lane 1 in the high
  // half, so every entry payload is written from one lane only
  assign free_entries = ~entry_valid;
  assign free_first   = lowest_set(free_entries & LOW_BANK);
  assign free_second  = lowest_set(free_entries & ~LOW_BANK);
  assign free_any[0]  = (free_entries & LOW_BANK) != '0;
  assign free_any[1]  = (free_entries & ~LOW_BANK) != '0;

  assign lanes_advance = (!place_valid[0] || free_any[0]) && (!place_valid[1] || free_any[1]);
  assign req_ready     = (lanes_advance && rst_n) ? (pick[0] | pick[1]) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid   <= '0;
      pick_pointer <= 2'd0;
    end else if (lanes_advance) begin
      lane_valid[0] <= pick[0] != '0;
      lane_valid[1] <= pick[1] != '0;
      if (pick[1] != '0) begin
        pick_pointer <= index_of(pick[1]) + 2'd1;
      end else if (pick[0] != '0) begin
        pick_pointer <= index_of(pick[0]) + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Page compare
  // ==========================================================================
  // The lanes are compared against every entry and against the requests
  // one stage ahead. The result is registered with the request, and the
  // merge or allocation is made from it in the next cycle.
  entry_vector_t        page_match   [LANES];
  logic [LANES-1:0]     follow_match [LANES];
  logic                 lanes_same;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_page
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_compare
      assign page_match[lane][e] = (lane_vpn[lane] == entry_vpn[e])
                                && (lane_asid[lane] == entry_asid[e])
                                && (lane_access[lane] == entry_access[e]);
    end

    for (genvar ahead = 0; ahead < LANES; ahead++) begin : g_follow_compare
      assign follow_match[lane][ahead] = (lane_vpn[lane] == place_vpn[ahead])
                                      && (lane_asid[lane] == place_asid[ahead])
                                      && (lane_access[lane] == place_access[ahead]);
    end
  end

  assign lanes_same = lane_valid[1]
                   && (lane_vpn[0] == lane_vpn[1])
                   && (lane_asid[0] == lane_asid[1])
                   && (lane_access[0] == lane_access[1]);

  // ==========================================================================
  // Lane registers
  // ==========================================================================
  entry_vector_t        place_match  [LANES];
  logic [LANES-1:0]     place_follow [LANES];
  logic                 place_same;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                 lane_clock;
    logic [CORE_ID_W-1:0] next_id;
    logic [VPN_W-1:0]     next_vpn;
    logic [ASID_W-1:0]    next_asid;
    logic [PPN_W-1:0]     next_root;
    logic [2:0]           next_access;
    logic [1:0]           core_q;
    logic [CORE_ID_W-1:0] id_q;
    logic [VPN_W-1:0]     vpn_q;
    logic [ASID_W-1:0]    asid_q;
    logic [PPN_W-1:0]     root_q;
    logic [2:0]           access_q;
    logic [1:0]           place_core_q;
    logic [CORE_ID_W-1:0] place_id_q;
    logic [VPN_W-1:0]     place_vpn_q;
    logic [ASID_W-1:0]    place_asid_q;
    logic [PPN_W-1:0]     place_root_q;
    logic [2:0]           place_access_q;
    entry_vector_t        place_match_q;
    logic [LANES-1:0]     place_follow_q;

    always_comb begin
      next_id     = '0;
      next_vpn    = '0;
      next_asid   = '0;
      next_root   = '0;
      next_access = '0;
      for (int c = 0; c < CORES; c++) begin
        if (pick[lane][c]) begin
          next_id     = next_id     | req_id[c*CORE_ID_W +: CORE_ID_W];
          next_vpn    = next_vpn    | req_vpn[c*VPN_W +: VPN_W];
          next_asid   = next_asid   | req_asid[c*ASID_W +: ASID_W];
          next_root   = next_root   | req_root[c*PPN_W +: PPN_W];
          next_access = next_access | req_access[c*3 +: 3];
        end
      end
    end

    ptw_clock_gate u_lane_gate (
      .clk    (clk),
      .enable (lanes_advance),
      .scan_en(scan_en),
      .gclk   (lane_clock)
    );

    // Compare stage
    always_ff @(posedge lane_clock) begin
      core_q   <= index_of(pick[lane]);
      id_q     <= next_id;
      vpn_q    <= next_vpn;
      asid_q   <= next_asid;
      root_q   <= next_root;
      access_q <= next_access;
    end

    // Place stage
    always_ff @(posedge lane_clock) begin
      place_core_q   <= core_q;
      place_id_q     <= id_q;
      place_vpn_q    <= vpn_q;
      place_asid_q   <= asid_q;
      place_root_q   <= root_q;
      place_access_q <= access_q;
      place_match_q  <= page_match[lane];
      place_follow_q <= follow_match[lane];
    end

    assign lane_vpn[lane]    = vpn_q;
    assign lane_asid[lane]   = asid_q;
    assign lane_access[lane] = access_q;

    assign place_core[lane]   = place_core_q;
    assign place_id[lane]     = place_id_q;
    assign place_vpn[lane]    = place_vpn_q;
    assign place_asid[lane]   = place_asid_q;
    assign place_root[lane]   = place_root_q;
    assign place_access[lane] = place_access_q;
    assign place_match[lane]  = place_match_q;
    assign place_follow[lane] = place_follow_q;
    assign place_slice[lane]  = place_vpn_q[10:9];
  end

  // ==========================================================================
  // Merge or allocate
  // ==========================================================================
  entry_vector_t        mergeable;
  entry_vector_t        allocated_last [LANES];
  entry_vector_t        recent;
  entry_vector_t        hit            [LANES];
  entry_vector_t        merge_select   [LANES];
  logic [LANES-1:0]     merge_any;
  logic                 join_first;
  logic [LANES-1:0]     allocate;
  entry_vector_t        allocate_entry [LANES];
  logic [LANES-1:0]     merge_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid       <= '0;
      place_same        <= 1'b0;
      allocated_last[0] <= '0;
      allocated_last[1] <= '0;
    end else if (lanes_advance) begin
      place_valid       <= lane_valid;
      place_same        <= lanes_same;
      allocated_last[0] <= allocate_entry[0];
      allocated_last[1] <= allocate_entry[1];
    end
  end

  // An entry allocated at the last advance was compared while it still held
  // its old page, so its registered match is ignored and the request is
  // matched against the lane that allocated it instead
  assign mergeable = entry_valid & entry_open & entry_current;
  assign recent    = allocated_last[0] | allocated_last[1];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_hit
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_hit
      logic page_hit;

      assign page_hit = (place_match[lane][e] && !recent[e])
                     || (place_follow[lane][0] && allocated_last[0][e])
                     || (place_follow[lane][1] && allocated_last[1][e]);

      assign hit[lane][e] = place_valid[lane] && mergeable[e] && page_hit && !entry_mask[e][place_core[lane]];
    end
  end

  assign merge_select[0] = lowest_set(hit[0]);
  assign merge_select[1] = lowest_set(hit[1]);
  assign merge_any[0]    = hit[0] != '0;
  assign merge_any[1]    = hit[1] != '0;

  // A second lane to the same page joins the first lane's new entry
  assign join_first     = lanes_advance && place_same && !merge_any[0] && !merge_any[1];
  assign allocate[0]    = lanes_advance && place_valid[0] && !merge_any[0];
  assign allocate[1]    = lanes_advance && place_valid[1] && !merge_any[1] && !(place_same && !merge_any[0]);
  assign merge_write[0] = lanes_advance && merge_any[0];
  assign merge_write[1] = lanes_advance && merge_any[1];

  assign allocate_entry[0] = allocate[0] ? free_first  : '0;
  assign allocate_entry[1] = allocate[1] ? free_second : '0;

  // ==========================================================================
  // Completion
  // ==========================================================================
  // Completions wait one cycle in a head register before the entry is read.
  // Lane 0 serves cmp0, lane 1 serves cmp1 and the slices' page faults.
  logic [LANES-1:0]     item_valid;
  entry_vector_t        item_entry [LANES];
  logic [1:0]           item_fault [LANES];
  logic [PPN_W-1:0]     item_ppn   [LANES];
  logic [1:0]           item_size  [LANES];
  logic [2:0]           item_perm  [LANES];
  logic [LANES-1:0]     item_retry;

  logic [LANES-1:0]     skid_valid;
  logic [LANES-1:0]     head_free;
  logic [LANES-1:0]     head_from_done;
  logic                 held_done_valid;
  logic [TAG_W-1:0]     held_done_tag;

  logic [LANES-1:0]     in_fire;
  logic [TAG_W-1:0]     in_tag   [LANES];
  logic [1:0]           in_fault [LANES];
  logic [PPN_W-1:0]     in_ppn   [LANES];
  logic [1:0]           in_size  [LANES];
  logic [2:0]           in_perm  [LANES];
  logic [LANES-1:0]     in_retry;

  logic                 done_fire;
  logic [TAG_W-1:0]     done_fire_tag;
  entry_vector_t        arriving;

  assign in_fire[0]  = cmp0_valid && cmp0_ready;
  assign in_tag[0]   = cmp0_tag;
  assign in_fault[0] = cmp0_fault;
  assign in_ppn[0]   = cmp0_ppn;
  assign in_size[0]  = cmp0_size;
  assign in_perm[0]  = cmp0_perm;
  assign in_retry[0] = cmp0_retry;

  assign in_fire[1]  = cmp1_valid && cmp1_ready;
  assign in_tag[1]   = cmp1_tag;
  assign in_fault[1] = cmp1_fault;
  assign in_ppn[1]   = cmp1_ppn;
  assign in_size[1]  = cmp1_size;
  assign in_perm[1]  = cmp1_perm;
  assign in_retry[1] = cmp1_retry;

  assign done_fire = (done_valid & done_ready) != '0;

  always_comb begin
    done_fire_tag = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (done_ready[s]) begin
        done_fire_tag = done_fire_tag | done_tag[s*TAG_W +: TAG_W];
      end
    end
  end

  // An arriving entry is closed to merges from the next cycle. A merge in
  // the arrival cycle is still answered, because the entry is read later.
  assign arriving = (in_fire[0] ? decode(in_tag[0]) : '0)
                  | (in_fire[1] ? decode(in_tag[1]) : '0)
                  | (done_fire ? decode(done_fire_tag) : '0);

  // Entry read for each lane
  logic [CORES-1:0]     item_mask    [LANES];
  logic [CORE_ID_W-1:0] item_id      [LANES][CORES];
  logic [17:0]          item_vpn_low [LANES];
  logic [LANES-1:0]     item_late;
  logic [LANES-1:0]     item_retried;
  logic [LANES-1:0]     redo;
  logic [LANES-1:0]     space_ok;
  logic [LANES-1:0]     push;
  logic [LANES-1:0]     consumed;
  logic [CORES-1:0]     space_one;
  logic [CORES-1:0]     space_two;

  for (genvar c = 0; c < CORES; c++) begin : g_space
    assign space_one[c] = rsp_space[2*c];
    assign space_two[c] = rsp_space[2*c+1];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_item
    logic [PPN_W-1:0] frame;

    always_comb begin
      item_mask[lane]    = '0;
      item_vpn_low[lane] = '0;
      item_late[lane]    = 1'b0;
      item_retried[lane] = 1'b0;
      for (int c = 0; c < CORES; c++) begin
        item_id[lane][c] = '0;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (item_entry[lane][e]) begin
          item_mask[lane]    = item_mask[lane] | entry_mask[e];
          item_vpn_low[lane] = item_vpn_low[lane] | entry_vpn[e][17:0];
          item_late[lane]    = item_late[lane] | entry_late[e];
          item_retried[lane] = item_retried[lane] | entry_retried[e];
          for (int c = 0; c < CORES; c++) begin
            item_id[lane][c] = item_id[lane][c] | entry_id[e][c];
          end
        end
      end
    end

    // A page fault after a merge into a running walk is walked once more
    // without the caches, because the merged request may postdate the
    // entries that the walk read
    assign redo[lane] = item_valid[lane] && !item_retried[lane]
                     && (item_retry[lane] || ((item_fault[lane] == FAULT_PAGE) && item_late[lane]));

    always_comb begin
      case (item_size[lane])
        SIZE_2M: frame = {item_ppn[lane][PPN_W-1:9], item_vpn_low[lane][8:0]};
        SIZE_1G: frame = {item_ppn[lane][PPN_W-1:18], item_vpn_low[lane][17:0]};
        default: frame = item_ppn[lane];
      endcase
    end

    assign rsp_fault[2*lane +: 2]       = item_fault[lane];
    assign rsp_ppn[lane*PPN_W +: PPN_W] = (item_fault[lane] == FAULT_NONE) ? frame : '0;
    assign rsp_size[2*lane +: 2]        = (item_fault[lane] == FAULT_NONE) ? item_size[lane] : '0;
    assign rsp_perm[3*lane +: 3]        = (item_fault[lane] == FAULT_NONE) ? item_perm[lane] : '0;

    for (genvar c = 0; c < CORES; c++) begin : g_core
      assign rsp_push[2*c + lane] = push[lane] && item_mask[lane][c];
      assign rsp_id[(2*c + lane)*CORE_ID_W +: CORE_ID_W] = item_id[lane][c];
    end
  end

  // Lane 1 asks for two free slots where lane 0 also writes that queue
  assign space_ok[0] = (~item_mask[0] | space_one) == '1;
  assign space_ok[1] = (~item_mask[1] | (item_mask[0] & space_two) | (~item_mask[0] & space_one)) == '1;
  assign push        = item_valid & ~redo & space_ok;
  assign consumed    = item_valid & (redo | space_ok);
  assign head_free   = ~item_valid | consumed;

  // Head and skid registers
  logic [LANES-1:0]  item_valid_next;
  logic [LANES-1:0]  skid_valid_next;
  logic              held_done_next;
  logic [SLICES-1:0] done_grant;
  logic [1:0]        done_pointer;
  logic [SLICES-1:0] done_ready_q;

  // Readies drop with reset at once, not at the next edge
  assign cmp0_ready = !skid_valid[0] && rst_n;
  assign cmp1_ready = !skid_valid[1] && rst_n;
  assign done_ready = rst_n ? done_ready_q : '0;

  assign head_from_done[0] = 1'b0;
  assign head_from_done[1] = !skid_valid[1] && held_done_valid;

  // A completion is taken only while its skid register is empty, so it
  // goes to the head when the head frees and to the skid otherwise
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (head_free[k]) begin
        item_valid_next[k] = skid_valid[k] || head_from_done[k] || in_fire[k];
        skid_valid_next[k] = head_from_done[k] && in_fire[k];
      end else begin
        item_valid_next[k] = 1'b1;
        skid_valid_next[k] = skid_valid[k] || in_fire[k];
      end
    end
    held_done_next = (held_done_valid && !(head_free[1] && head_from_done[1])) || done_fire;
  end

  always_comb begin
    logic [1:0] slice;
    done_grant = '0;
    for (int step = 0; step < SLICES; step++) begin
      slice = done_pointer + 2'(step);
      if (done_valid[slice] && !done_ready_q[slice] && (done_grant == '0)) begin
        done_grant[slice] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid      <= '0;
      skid_valid      <= '0;
      held_done_valid <= 1'b0;
      done_ready_q    <= '0;
      done_pointer    <= 2'd0;
    end else begin
      item_valid      <= item_valid_next;
      skid_valid      <= skid_valid_next;
      held_done_valid <= held_done_next;
      done_ready_q    <= held_done_next ? '0 : done_grant;
      if (done_fire) begin
        done_pointer <= done_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_fire) begin
      held_done_tag <= done_fire_tag;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_head
    logic             skid_clock;
    logic             head_clock;
    logic [TAG_W-1:0] skid_tag_q;
    logic [1:0]       skid_fault_q;
    logic [PPN_W-1:0] skid_ppn_q;
    logic [1:0]       skid_size_q;
    logic [2:0]       skid_perm_q;
    logic             skid_retry_q;
    entry_vector_t    entry_q;
    logic [1:0]       fault_q;
    logic [PPN_W-1:0] ppn_q;
    logic [1:0]       size_q;
    logic [2:0]       perm_q;
    logic             retry_q;

    ptw_clock_gate u_skid_gate (
      .clk    (clk),
      .enable (!skid_valid[lane]),
      .scan_en(scan_en),
      .gclk   (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      skid_tag_q   <= in_tag[lane];
      skid_fault_q <= in_fault[lane];
      skid_ppn_q   <= in_ppn[lane];
      skid_size_q  <= in_size[lane];
      skid_perm_q  <= in_perm[lane];
      skid_retry_q <= in_retry[lane];
    end

    ptw_clock_gate u_head_gate (
      .clk    (clk),
      .enable (head_free[lane]),
      .scan_en(scan_en),
      .gclk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
      if (skid_valid[lane]) begin
        entry_q <= decode(skid_tag_q);
        fault_q <= skid_fault_q;
        ppn_q   <= skid_ppn_q;
        size_q  <= skid_size_q;
        perm_q  <= skid_perm_q;
        retry_q <= skid_retry_q;
      end else if (head_from_done[lane]) begin
        entry_q <= decode(held_done_tag);
        fault_q <= FAULT_PAGE;
        ppn_q   <= '0;
        size_q  <= SIZE_4K;
        perm_q  <= '0;
        retry_q <= 1'b0;
      end else begin
        entry_q <= decode(in_tag[lane]);
        fault_q <= in_fault[lane];
        ppn_q   <= in_ppn[lane];
        size_q  <= in_size[lane];
        perm_q  <= in_perm[lane];
        retry_q <= in_retry[lane];
      end
    end

    assign item_entry[lane] = item_valid[lane] ? entry_q : '0;
    assign item_fault[lane] = fault_q;
    assign item_ppn[lane]   = ppn_q;
    assign item_size[lane]  = size_q;
    assign item_perm[lane]  = perm_q;
    assign item_retry[lane] = retry_q;
  end

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  entry_vector_t     candidate  [SLICES];
  entry_vector_t     grant      [SLICES];
  logic [SLICES-1:0] candidate_any;
  logic [SLICES-1:0] disp_free;
  logic [SLICES-1:0] bypass_open;
  logic [LANES-1:0]  lane_bypass;
  entry_vector_t     dispatched;
  logic [SLICES-1:0] serve;
  logic [1:0]        serve_pointer;
  entry_vector_t     shared_grant;
  logic [TAG_W-1:0]  shared_tag;
  logic [VPN_W-1:0]  shared_vpn;
  logic [ASID_W-1:0] shared_asid;
  logic [PPN_W-1:0]  shared_root;
  logic [2:0]        shared_access;
  logic              shared_nocache;

  // One entry read is shared by the four slices. New entries mostly go out
  // by the bypass, so the entries are read only after a slice stall or for
  // a retry, and then one slice is served a cycle.
  always_comb begin
    logic [1:0] slice;
    serve = '0;
    for (int step = 0; step < SLICES; step++) begin
      slice = serve_pointer + 2'(step);
      if (candidate_any[slice] && disp_free[slice] && (serve == '0)) begin
        serve[slice] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_pointer <= 2'd0;
    end else if (serve != '0) begin
      serve_pointer <= serve_pointer + 2'd1;
    end
  end

  always_comb begin
    shared_grant = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (serve[s]) begin
        shared_grant = shared_grant | grant[s];
      end
    end
    shared_tag     = encode(shared_grant);
    shared_vpn     = '0;
    shared_asid    = '0;
    shared_root    = '0;
    shared_access  = '0;
    shared_nocache = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (shared_grant[e]) begin
        shared_vpn     = shared_vpn     | entry_vpn[e];
        shared_asid    = shared_asid    | entry_asid[e];
        shared_root    = shared_root    | entry_root[e];
        shared_access  = shared_access  | entry_access[e];
        shared_nocache = shared_nocache | entry_nocache[e];
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic                 slice_clock;
    logic                 from_lane_one;
    logic                 bypass_taken;
    logic [TAG_W-1:0]     next_tag;
    logic [VPN_W-1:0]     next_vpn;
    logic [ASID_W-1:0]    next_asid;
    logic [PPN_W-1:0]     next_root;
    logic [2:0]           next_access;
    logic                 next_nocache;
    logic [TAG_W-1:0]     tag_q;
    logic [VPN_W-1:0]     vpn_q;
    logic [ASID_W-1:0]    asid_q;
    logic [PPN_W-1:0]     root_q;
    logic [2:0]           access_q;
    logic                 nocache_q;

    // Retries of walks already sent may go out during a shootdown
    for (genvar e = 0; e < ENTRIES; e++) begin : g_candidate
      assign candidate[s][e] = entry_valid[e] && entry_pending[e]
                            && (entry_sent[e] || !dispatch_hold)
                            && (entry_vpn[e][10:9] == 2'(s));
    end

    assign candidate_any[s] = candidate[s] != '0;
    assign disp_free[s]     = !disp_valid[s] || disp_ready[s];
    assign bypass_open[s]   = disp_free[s] && !candidate_any[s] && !dispatch_hold;

    ptw_mst_arbiter #(
      .WIDTH(ENTRIES)
    ) u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(candidate[s]),
      .advance(serve[s]),
      .grant  (grant[s])
    );

    assign from_lane_one = !(place_valid[0] && (place_slice[0] == 2'(s)));
    assign bypass_taken  = (allocate[0] && lane_bypass[0] && (place_slice[0] == 2'(s)))
                        || (allocate[1] && lane_bypass[1] && (place_slice[1] == 2'(s)));

    always_comb begin
      next_tag     = '0;
      next_vpn     = '0;
      next_asid    = '0;
      next_root    = '0;
      next_access  = '0;
      next_nocache = 1'b0;
      if (candidate_any[s]) begin
        next_tag     = shared_tag;
        next_vpn     = shared_vpn;
        next_asid    = shared_asid;
        next_root    = shared_root;
        next_access  = shared_access;
        next_nocache = shared_nocache;
      end else if (from_lane_one) begin
        next_tag    = encode(free_second);
        next_vpn    = place_vpn[1];
        next_asid   = place_asid[1];
        next_root   = place_root[1];
        next_access = place_access[1];
      end else begin
        next_tag    = encode(free_first);
        next_vpn    = place_vpn[0];
        next_asid   = place_asid[0];
        next_root   = place_root[0];
        next_access = place_access[0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        disp_valid[s] <= 1'b0;
      end else if (disp_free[s]) begin
        disp_valid[s] <= serve[s] || bypass_taken;
      end
    end

    ptw_clock_gate u_slice_gate (
      .clk    (clk),
      .enable (disp_free[s]),
      .scan_en(scan_en),
      .gclk   (slice_clock)
    );

    always_ff @(posedge slice_clock) begin
      tag_q     <= next_tag;
      vpn_q     <= next_vpn;
      asid_q    <= next_asid;
      root_q    <= next_root;
      access_q  <= next_access;
      nocache_q <= next_nocache;
    end

    assign disp_tag[s*TAG_W +: TAG_W]    = tag_q;
    assign disp_vpn[s*VPN_W +: VPN_W]    = vpn_q;
    assign disp_asid[s*ASID_W +: ASID_W] = asid_q;
    assign disp_root[s*PPN_W +: PPN_W]   = root_q;
    assign disp_access[s*3 +: 3]         = access_q;
    assign disp_nocache[s]               = nocache_q;
  end

  // A new entry goes straight to an idle slice register, which saves a
  // cycle of entry lifetime. The lane data is loaded whether or not the
  // lane allocates, and only the valid bit waits for the merge result.
  assign lane_bypass[0] = place_valid[0] && bypass_open[place_slice[0]];
  assign lane_bypass[1] = place_valid[1] && bypass_open[place_slice[1]]
                       && !(place_valid[0] && (place_slice[0] == place_slice[1]));

  assign dispatched = shared_grant;

  // ==========================================================================
  // Entry update
  // ==========================================================================
  entry_vector_t release_entry;
  entry_vector_t redo_entry;

  assign release_entry = (push[0] ? item_entry[0] : '0) | (push[1] ? item_entry[1] : '0);
  assign redo_entry    = (redo[0] ? item_entry[0] : '0) | (redo[1] ? item_entry[1] : '0);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic             payload_clock;
    logic             payload_load;
    logic             allocated;
    logic             bypassed;
    logic [CORES-1:0] new_mask;
    logic [CORES-1:0] merged_mask;
    logic [VPN_W-1:0]  vpn_q;
    logic [ASID_W-1:0] asid_q;
    logic [PPN_W-1:0]  root_q;
    logic [2:0]        access_q;

    assign allocated = allocate_entry[0][e] || allocate_entry[1][e];
    assign bypassed  = (allocate_entry[0][e] && lane_bypass[0]) || (allocate_entry[1][e] && lane_bypass[1]);

    always_comb begin
      new_mask    = '0;
      merged_mask = '0;
      if (allocate_entry[0][e]) begin
        new_mask[place_core[0]] = 1'b1;
        if (join_first) begin
          new_mask[place_core[1]] = 1'b1;
        end
      end else begin
        new_mask[place_core[1]] = 1'b1;
      end
      if (merge_write[0] && merge_select[0][e]) begin
        merged_mask[place_core[0]] = 1'b1;
      end
      if (merge_write[1] && merge_select[1][e]) begin
        merged_mask[place_core[1]] = 1'b1;
      end
    end

    // Control state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e]   <= 1'b0;
        entry_open[e]    <= 1'b0;
        entry_current[e] <= 1'b0;
        entry_pending[e] <= 1'b0;
        entry_sent[e]    <= 1'b0;
        entry_late[e]    <= 1'b0;
        entry_retried[e] <= 1'b0;
        entry_nocache[e] <= 1'b0;
        entry_mask[e]    <= '0;
      end else if (allocated) begin
        entry_valid[e]   <= 1'b1;
        entry_open[e]    <= 1'b1;
        entry_current[e] <= 1'b1;
        entry_pending[e] <= !bypassed;
        entry_sent[e]    <= bypassed;
        entry_late[e]    <= 1'b0;
        entry_retried[e] <= 1'b0;
        entry_nocache[e] <= 1'b0;
        entry_mask[e]    <= new_mask;
      end else begin
        if (release_entry[e]) begin
          entry_valid[e] <= 1'b0;
        end
        if (arriving[e]) begin
          entry_open[e] <= 1'b0;
        end
        if (epoch_flip) begin
          entry_current[e] <= 1'b0;
        end
        if (merged_mask != '0) begin
          entry_mask[e] <= entry_mask[e] | merged_mask;
          if (entry_sent[e]) begin
            entry_late[e] <= 1'b1;
          end
        end
        if (dispatched[e]) begin
          entry_pending[e] <= 1'b0;
          entry_sent[e]    <= 1'b1;
        end
        if (redo_entry[e]) begin
          entry_pending[e] <= 1'b1;
          entry_retried[e] <= 1'b1;
          entry_nocache[e] <= 1'b1;
        end
      end
    end

    // Page fields are written into the free entry of the bank whenever its
    // lane is valid. A free entry may hold anything, and this keeps the late
    // merge result off the gate enable.
    localparam int BANK = (e < ENTRIES / 2) ? 0 : 1;

    assign payload_load = (place_valid[0] && free_first[e]) || (place_valid[1] && free_second[e]);

    ptw_clock_gate u_payload_gate (
      .clk    (clk),
      .enable (payload_load),
      .scan_en(scan_en),
      .gclk   (payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      vpn_q    <= place_vpn[BANK];
      asid_q   <= place_asid[BANK];
      root_q   <= place_root[BANK];
      access_q <= place_access[BANK];
    end

    assign entry_vpn[e]    = vpn_q;
    assign entry_asid[e]   = asid_q;
    assign entry_root[e]   = root_q;
    assign entry_access[e] = access_q;

    // Request IDs, written on any hit since the requester bit is clear there.
    // The gate opens for a write from either lane, whatever its core.
    logic id_clock;
    logic id_load;

    assign id_load = (place_valid[0] && (free_first[e] || hit[0][e]))
                  || (place_valid[1] && (free_first[e] || free_second[e] || hit[1][e]));

    ptw_clock_gate u_id_gate (
      .clk    (clk),
      .enable (id_load),
      .scan_en(scan_en),
      .gclk   (id_clock)
    );

    for (genvar c = 0; c < CORES; c++) begin : g_id
      logic                 write_first;
      logic                 write_second;
      logic [CORE_ID_W-1:0] id_q;

      assign write_first  = place_valid[0] && (place_core[0] == 2'(c)) && (free_first[e] || hit[0][e]);
      assign write_second = place_valid[1] && (place_core[1] == 2'(c)) && (free_first[e] || free_second[e] || hit[1][e]);

      always_ff @(posedge id_clock) begin
        if (write_first) begin
          id_q <= place_id[0];
        end else if (write_second) begin
          id_q <= place_id[1];
        end
      end

      assign entry_id[e][c] = id_q;
    end
  end

  // ==========================================================================
  // Shootdown drain
  // ==========================================================================
  assign walks_drained = (entry_valid & entry_sent) == '0;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((release_entry & redo_entry) == '0);
      assert ((item_entry[0] & item_entry[1]) == '0);
      assert ((allocate_entry[0] & allocate_entry[1]) == '0);
    end
  end

endmodule
