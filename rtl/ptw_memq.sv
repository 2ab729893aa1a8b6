// ============================================================================
// ptw_memq.sv  Memory queue, L2 requests and fill routing
// ============================================================================

module ptw_memq
  import ptw_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Allocation from the two check lanes
  input  logic [1:0]                    alloc_valid,
  output logic [1:0]                    alloc_room,
  input  logic [3:0]                    alloc_slice,
  input  logic [2*WALKER_W-1:0]         alloc_walker,
  input  logic [2*TAG_W-1:0]            alloc_tag,
  input  logic [3:0]                    alloc_level,
  input  logic [2*PTE_ADDR_W-1:0]       alloc_addr,
  input  logic [5:0]                    alloc_access,
  input  logic [5:0]                    alloc_perm,
  input  logic [1:0]                    alloc_cached,
  input  logic [1:0]                    alloc_fill,
  input  logic [1:0]                    alloc_atomic,
  input  logic [2*PTE_W-1:0]            alloc_entry,

  // Returned entry for the fill check
  output logic                          result_valid,
  input  logic                          result_advance,
  input  logic                          result_reissue,
  input  logic                          result_update,
  output logic [1:0]                    result_slice,
  output logic                          result_upper,
  output logic [WALKER_W-1:0]           result_walker,
  output logic [TAG_W-1:0]              result_tag,
  output logic [1:0]                    result_level,
  output logic [6:0]                    result_index,
  output logic [2:0]                    result_access,
  output logic [2:0]                    result_perm,
  output logic                          result_cached,
  output logic                          result_atomic,
  output logic                          result_atomic_ok,
  output logic                          result_error,
  output logic [PTE_W-1:0]              result_entry,

  // Sector write into the leaf-line buffer
  output logic                          fill_write,
  output logic [SECTOR_W-1:0]           fill_sector,
  output logic [SECTOR_BITS-1:0]        fill_line,
  output logic                          fill_busy,

  // L2 request link
  output logic                          l2_req_valid,
  input  logic                          l2_req_ready,
  output logic [L2_ID_W-1:0]            l2_req_id,
  output logic [PTE_ADDR_W-1:0]         l2_req_addr,
  output logic                          l2_req_atomic,
  output logic [PTE_W-1:0]              l2_req_cmp,
  output logic [PTE_W-1:0]              l2_req_data,

  // L2 fill return
  input  logic                          l2_fill_valid,
  input  logic [L2_ID_W-1:0]            l2_fill_id,
  input  logic [SECTOR_BITS-1:0]        l2_fill_data,
  input  logic                          l2_fill_error,
  input  logic                          l2_fill_poison,

  output logic                          ev_l2_error
);

  localparam int DEPTH  = 1 << L2_ID_W;
  localparam int SLOTS  = 4;
  localparam int SLOT_W = 2;

  localparam logic [1:0] STATE_FREE  = 2'd0;
  localparam logic [1:0] STATE_PEND  = 2'd1;
  localparam logic [1:0] STATE_WAIT  = 2'd2;
  localparam logic [1:0] STATE_CHECK = 2'd3;

  function automatic logic [PTE_W-1:0] ad_bits(input logic [2:0] access);
    logic [PTE_W-1:0] bits;
    bits        = '0;
    bits[PTE_A] = 1'b1;
    bits[PTE_D] = access[ACC_WRITE];
    return bits;
  endfunction

  function automatic logic two_or_more(input logic [DEPTH-1:0] bits);
    logic [3:0] group_any;
    logic [3:0] group_two;
    logic       result;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = bits[4*g +: 4] != '0;
      group_two[g] = (bits[4*g] & (bits[4*g+1] | bits[4*g+2] | bits[4*g+3]))
                   | (bits[4*g+1] & (bits[4*g+2] | bits[4*g+3]))
                   | (bits[4*g+2] & bits[4*g+3]);
    end
    result = (group_two != '0)
           | (group_any[0] & (group_any[1] | group_any[2] | group_any[3]))
           | (group_any[1] & (group_any[2] | group_any[3]))
           | (group_any[2] & group_any[3]);
    return result;
  endfunction

  function automatic logic [SLOTS-1:0] lowest_slot(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < SLOTS; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [SLOTS-1:0] highest_slot(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] above;
    above[SLOTS-1] = 1'b0;
    for (int i = SLOTS - 2; i >= 0; i--) begin
      above[i] = above[i+1] | bits[i+1];
    end
    return bits & ~above;
  endfunction

  function automatic logic [SLOT_W-1:0] slot_index(input logic [SLOTS-1:0] onehot);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (onehot[i]) begin
        index = index | SLOT_W'(i);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Entry table
  // ==========================================================================
  logic [1:0]            entry_state     [DEPTH];
  logic [1:0]            entry_state_next[DEPTH];
  logic [1:0]            entry_slice     [DEPTH];
  logic [WALKER_W-1:0]   entry_walker    [DEPTH];
  logic [TAG_W-1:0]      entry_tag       [DEPTH];
  logic [1:0]            entry_level     [DEPTH];
  logic [PTE_ADDR_W-1:0] entry_addr      [DEPTH];
  logic [2:0]            entry_access    [DEPTH];
  logic [2:0]            entry_perm      [DEPTH];
  logic [SLOT_W-1:0]     entry_slot      [DEPTH];
  logic [DEPTH-1:0]      entry_cached;
  logic [DEPTH-1:0]      entry_fill;
  logic [DEPTH-1:0]      entry_atomic;
  logic [DEPTH-1:0]      entry_owns_slot;

  logic [DEPTH-1:0]      entry_free;
  logic [DEPTH-1:0]      entry_free_next;
  logic [DEPTH-1:0]      entry_pending;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_free[e]    = (entry_state[e] == STATE_FREE);
      entry_pending[e] = (entry_state[e] == STATE_PEND);
    end
  end

  // ==========================================================================
  // Compare slots
  // ==========================================================================
  // Only an atomic update needs its expected word, so the words are kept in
  // a few slots rather than in every entry
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_busy_next;
  logic [PTE_W-1:0] slot_word [SLOTS];
  logic [SLOTS-1:0] slot_take   [2];
  logic [SLOTS-1:0] slot_retake;
  logic [SLOTS-1:0] slot_release;
  logic [SLOTS-1:0] slot_spare;

  assign slot_take[0] = (alloc_valid[0] & alloc_atomic[0]) ? lowest_slot(~slot_busy) : '0;
  assign slot_take[1] = (alloc_valid[1] & alloc_atomic[1]) ? highest_slot(~slot_busy) : '0;
  assign slot_spare   = ~slot_busy & ~slot_take[0] & ~slot_take[1];

  // ==========================================================================
  // Allocation
  // ==========================================================================
  // Lane 0 takes the lowest free entry and lane 1 the highest. The check stage
  // holds lane 1 back unless two entries and two slots are free, so the two
  // never collide.
  // The picks are made from the next state and registered, which keeps the
  // free-entry search off the wide payload select
  logic [DEPTH-1:0] alloc_first;
  logic [DEPTH-1:0] alloc_last;
  logic [DEPTH-1:0] first_next;
  logic [DEPTH-1:0] last_next;

  // Each bit looks at the whole mask below or above it, to avoid a ripple chain
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      first_next[e] = entry_free_next[e] & ((entry_free_next & ((DEPTH'(1) << e) - DEPTH'(1))) == '0);
      last_next[e]  = entry_free_next[e] & ((entry_free_next & ~((DEPTH'(2) << e) - DEPTH'(1))) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_room  <= 2'b00;
      alloc_first <= '0;
      alloc_last  <= '0;
    end else begin
      alloc_room[0] <= (|entry_free_next) & (|(~slot_busy_next));
      alloc_room[1] <= two_or_more(entry_free_next)
                     & (|(~slot_busy_next & ~lowest_slot(~slot_busy_next)));
      alloc_first   <= first_next;
      alloc_last    <= last_next;
    end
  end

  // A copy of the lane-0 pick steers the payload select
  logic [DEPTH-1:0] payload_lane_one;

  always_ff @(posedge clk) begin
    payload_lane_one <= ~first_next;
  end

  // ==========================================================================
  // L2 request
  // ==========================================================================
  // No request leaves for 256 cycles after reset, so that fills of reads
  // issued before the reset have returned and been dropped.
  logic [7:0] quiet_count;
  logic       quiet_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 8'd0;
      quiet_done  <= 1'b0;
    end else if (!quiet_done) begin
      quiet_count <= quiet_count + 8'd1;
      if (quiet_count == 8'hff) begin
        quiet_done <= 1'b1;
      end
    end
  end

  // The pick is registered before the entry is read, so the round robin
  // and the 64-bit compare word select fall in different cycles
  logic [DEPTH-1:0]      issue_grant;
  logic [DEPTH-1:0]      send_grant;
  logic                  send_valid;
  logic                  l2_open;
  logic                  issue_open;
  logic                  issue_load;
  logic                  send_load;
  logic [L2_ID_W-1:0]    send_index;
  logic                  send_atomic;
  logic [SLOTS-1:0]      send_slot;
  logic [2:0]            send_access;
  logic [PTE_ADDR_W-1:0] send_addr;

  assign l2_open    = ~l2_req_valid | l2_req_ready;
  assign send_load  = send_valid & l2_open;
  assign issue_open = quiet_done & (~send_valid | l2_open);
  assign issue_load = issue_open & (entry_pending != '0);

  ptw_mst_arbiter #(
    .WIDTH(DEPTH)
  ) u_issue_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(entry_pending),
    .advance(issue_open),
    .grant  (issue_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_grant <= '0;
    end else if (issue_open) begin
      send_valid <= issue_load;
      send_grant <= issue_grant;
    end
  end

  always_comb begin
    send_index  = '0;
    send_atomic = 1'b0;
    send_slot   = '0;
    send_access = '0;
    send_addr   = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (send_grant[e]) begin
        send_index  = send_index | e[L2_ID_W-1:0];
        send_atomic = send_atomic | entry_atomic[e];
        send_slot   = send_slot | (SLOTS'(1) << entry_slot[e]);
        send_access = send_access | entry_access[e];
        send_addr   = send_addr | entry_addr[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid  <= 1'b0;
      l2_req_atomic <= 1'b0;
    end else if (l2_open) begin
      l2_req_valid  <= send_valid;
      l2_req_atomic <= send_valid & send_atomic;
    end
  end

  always_ff @(posedge clk) begin
    if (send_load) begin
      l2_req_id   <= send_index;
      l2_req_addr <= send_addr;
      l2_req_data <= send_atomic ? ad_bits(send_access) : '0;
      l2_req_cmp  <= '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (send_atomic && send_slot[j]) begin
          l2_req_cmp <= slot_word[j];
        end
      end
    end
  end

  // ==========================================================================
  // Fill return
  // ==========================================================================
  logic                   fill_valid_q;
  logic [L2_ID_W-1:0]     fill_id_q;
  logic                   fill_error_q;
  logic                   fill_clk;
  logic                   fill_hit;
  logic                   fill_bad;
  logic [PTE_ADDR_W-1:2]  fill_addr;
  logic [PTE_W-1:0]       fill_word;
  logic                   fill_atomic_ok;
  logic [PTE_W-1:0]       fill_expected;
  logic [1:0]             fill_select_q;
  logic [SLOT_W-1:0]      fill_slot_q;
  logic                   fill_dirty_q;
  logic                   fill_waiting_q;
  logic [DEPTH-1:0]       fill_onehot_q;
  logic                   fill_accept;
  logic                   fill_bounce;

  // Poison is registered here but not used in A0. The A1 change ORs it into fill_bad.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic        fill_poison;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= l2_fill_valid;
    end
  end

  // The word select and compare slot are looked up as the fill arrives,
  // which keeps the entry read off the 64-bit compare. An entry waiting for
  // its fill does not change.
  always_ff @(posedge clk) begin
    fill_id_q     <= l2_fill_id;
    fill_error_q  <= l2_fill_error;
    fill_poison   <= l2_fill_poison;
    fill_select_q <= entry_addr[l2_fill_id][1:0];
    fill_slot_q   <= entry_slot[l2_fill_id];
    fill_dirty_q  <= entry_access[l2_fill_id][ACC_WRITE];
    fill_onehot_q <= DEPTH'(1) << l2_fill_id;
  end

  // An entry waits from its pick, two stages ahead of the handshake, so a
  // fill for an ID still in the send register or on l2_req_ is dropped. A
  // second fill for the same ID in the next cycle finds the entry gone.
  logic fill_unsent;

  assign fill_unsent = (send_valid & send_grant[l2_fill_id]) | (l2_req_valid & (l2_req_id == l2_fill_id));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_waiting_q <= 1'b0;
    end else begin
      fill_waiting_q <= l2_fill_valid & (entry_state[l2_fill_id] == STATE_WAIT) & ~fill_unsent
                      & ~(fill_hit & (fill_id_q == l2_fill_id));
    end
  end

  ptw_clock_gate u_fill_gate (
    .clk    (clk),
    .enable (l2_fill_valid),
    .scan_en(scan_en),
    .gclk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_line <= l2_fill_data;
  end

  // Fills for an ID that is not outstanding are dropped
  assign fill_hit       = fill_valid_q & fill_waiting_q;
  assign fill_bad       = fill_error_q;
  assign fill_addr      = entry_addr[fill_id_q][PTE_ADDR_W-1:2];
  assign fill_word      = fill_line[fill_select_q*PTE_W +: PTE_W];
  assign fill_atomic_ok = (fill_word == fill_expected);

  always_comb begin
    fill_expected        = slot_word[fill_slot_q];
    fill_expected[PTE_A] = 1'b1;
    fill_expected[PTE_D] = slot_word[fill_slot_q][PTE_D] | fill_dirty_q;
  end

  assign fill_write  = fill_hit & entry_fill[fill_id_q] & ~fill_bad;
  assign fill_sector = fill_addr[48:2];
  assign fill_busy   = fill_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_l2_error <= 1'b0;
    end else begin
      ev_l2_error <= fill_hit & fill_error_q;
    end
  end

  // ==========================================================================
  // Fill check stage
  // ==========================================================================
  // The fill is checked straight from the fill register. Fills have no
  // ready, so one that finds the check stage blocked is dropped and its read
  // is sent to the L2 again. A repeated compare-and-update then returns the
  // updated word, which counts as done.
  logic [L2_ID_W-1:0] result_id;
  logic [SLOT_W-1:0]  result_slot;
  logic               result_owns_slot;
  logic               result_done;

  assign fill_accept = fill_hit & (~result_valid | result_advance);
  assign fill_bounce = fill_hit & result_valid & ~result_advance;
  assign result_done = result_valid & result_advance & ~result_reissue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (!result_valid || result_advance) begin
      result_valid <= fill_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      result_id        <= fill_id_q;
      result_slot      <= entry_slot[fill_id_q];
      result_owns_slot <= entry_owns_slot[fill_id_q];
      result_slice     <= entry_slice[fill_id_q];
      result_upper     <= (entry_level[fill_id_q] != LEVEL_1);
      result_walker    <= entry_walker[fill_id_q];
      result_tag       <= entry_tag[fill_id_q];
      result_level     <= entry_level[fill_id_q];
      result_index     <= fill_addr[8:2];
      result_access    <= entry_access[fill_id_q];
      result_perm      <= entry_perm[fill_id_q];
      result_cached    <= entry_cached[fill_id_q];
      result_atomic    <= entry_atomic[fill_id_q];
      result_atomic_ok <= fill_atomic_ok;
      result_error     <= fill_bad;
      result_entry     <= fill_word;
    end
  end

  // ==========================================================================
  // Slot update
  // ==========================================================================
  // An entry that must be updated after a plain read takes a spare slot, or
  // else is read once more and asks again
  logic             reissue_go;
  logic             reissue_update;
  logic             reissue_new_slot;
  logic [SLOTS-1:0] reissue_slot;

  assign reissue_go       = result_valid & result_advance & result_reissue;
  assign reissue_new_slot = result_update & ~result_owns_slot & (slot_spare != '0);
  assign reissue_update   = result_update & (result_owns_slot | (slot_spare != '0));
  assign slot_retake      = (reissue_go & reissue_new_slot) ? lowest_slot(slot_spare) : '0;
  assign reissue_slot     = result_owns_slot ? (SLOTS'(1) << result_slot) : slot_retake;
  assign slot_release     = (result_done & result_owns_slot) ? (SLOTS'(1) << result_slot) : '0;
  assign slot_busy_next   = (slot_busy | slot_take[0] | slot_take[1] | slot_retake) & ~slot_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= slot_busy_next;
    end
  end

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic slot_clk;
    logic slot_load;

    assign slot_load = slot_take[0][j] | slot_take[1][j] | (reissue_go & reissue_update & reissue_slot[j]);

    ptw_clock_gate u_slot_gate (
      .clk    (clk),
      .enable (slot_load),
      .scan_en(scan_en),
      .gclk   (slot_clk)
    );

    logic [PTE_W-1:0] word_q;

    always_ff @(posedge slot_clk) begin
      if (slot_take[0][j]) begin
        word_q <= alloc_entry[0 +: PTE_W];
      end else if (slot_take[1][j]) begin
        word_q <= alloc_entry[PTE_W +: PTE_W];
      end else begin
        word_q <= result_entry;
      end
    end

    assign slot_word[j] = word_q;
  end

  // ==========================================================================
  // Entry state and contents
  // ==========================================================================
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic alloc_here0;
    logic alloc_here1;
    logic fill_here;
    logic bounce_here;
    logic reissue_here;
    logic lane_one;
    logic reissue_here_done;
    logic entry_clk;

    assign alloc_here0  = alloc_valid[0] & alloc_first[e];
    assign alloc_here1  = alloc_valid[1] & alloc_last[e];
    assign fill_here    = fill_hit & fill_onehot_q[e];
    assign bounce_here  = fill_bounce & fill_onehot_q[e];
    assign reissue_here = reissue_go & (result_id == e);
    assign lane_one     = payload_lane_one[e];
    assign reissue_here_done = result_done & (result_id == e);

    always_comb begin
      entry_state_next[e] = entry_state[e];
      case (entry_state[e])
        STATE_FREE: begin
          if (alloc_here0 || alloc_here1) begin
            entry_state_next[e] = STATE_PEND;
          end
        end
        STATE_PEND: begin
          if (issue_load && issue_grant[e]) begin
            entry_state_next[e] = STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (fill_here) begin
            entry_state_next[e] = bounce_here ? STATE_PEND : STATE_CHECK;
          end
        end
        default: begin
          if (result_valid && result_advance && result_id == e) begin
            entry_state_next[e] = result_reissue ? STATE_PEND : STATE_FREE;
          end
        end
      endcase
    end

    // Written out so that the L2 issue pick stays off the allocation pick
    assign entry_free_next[e] = (entry_free[e] & ~alloc_here0 & ~alloc_here1)
                              | ((entry_state[e] == STATE_CHECK) & reissue_here_done);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state[e] <= STATE_FREE;
      end else begin
        entry_state[e] <= entry_state_next[e];
      end
    end

    ptw_clock_gate u_entry_gate (
      .clk    (clk),
      .enable (alloc_here0 | alloc_here1 | bounce_here | reissue_here),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    logic [1:0]            slice_q;
    logic [WALKER_W-1:0]   walker_q;
    logic [TAG_W-1:0]      tag_q;
    logic [1:0]            level_q;
    logic [PTE_ADDR_W-1:0] addr_q;
    logic [2:0]            access_q;
    logic [2:0]            perm_q;
    logic                  cached_q;
    logic                  fill_q;
    logic                  atomic_q;
    logic                  owns_slot_q;
    logic [SLOT_W-1:0]     slot_q;

    always_ff @(posedge entry_clk) begin
      if (alloc_here0 || alloc_here1) begin
        slice_q     <= lane_one ? alloc_slice[3:2] : alloc_slice[1:0];
        walker_q    <= lane_one ? alloc_walker[WALKER_W +: WALKER_W] : alloc_walker[0 +: WALKER_W];
        tag_q       <= lane_one ? alloc_tag[TAG_W +: TAG_W] : alloc_tag[0 +: TAG_W];
        level_q     <= lane_one ? alloc_level[3:2] : alloc_level[1:0];
        addr_q      <= lane_one ? alloc_addr[PTE_ADDR_W +: PTE_ADDR_W] : alloc_addr[0 +: PTE_ADDR_W];
        access_q    <= lane_one ? alloc_access[5:3] : alloc_access[2:0];
        perm_q      <= lane_one ? alloc_perm[5:3] : alloc_perm[2:0];
        cached_q    <= lane_one ? alloc_cached[1] : alloc_cached[0];
        fill_q      <= lane_one ? alloc_fill[1] : alloc_fill[0];
        atomic_q    <= lane_one ? alloc_atomic[1] : alloc_atomic[0];
        owns_slot_q <= lane_one ? alloc_atomic[1] : alloc_atomic[0];
        slot_q      <= lane_one ? slot_index(slot_take[1]) : slot_index(slot_take[0]);
      end else if (bounce_here) begin
        fill_q <= 1'b0;
      end else begin
        fill_q      <= 1'b0;
        atomic_q    <= reissue_update;
        owns_slot_q <= result_owns_slot | reissue_new_slot;
        slot_q      <= slot_index(reissue_slot);
      end
    end

    assign entry_slice[e]     = slice_q;
    assign entry_walker[e]    = walker_q;
    assign entry_tag[e]       = tag_q;
    assign entry_level[e]     = level_q;
    assign entry_addr[e]      = addr_q;
    assign entry_access[e]    = access_q;
    assign entry_perm[e]      = perm_q;
    assign entry_cached[e]    = cached_q;
    assign entry_fill[e]      = fill_q;
    assign entry_atomic[e]    = atomic_q;
    assign entry_owns_slot[e] = owns_slot_q;
    assign entry_slot[e]      = slot_q;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  lanes_take_distinct_entries : assert property (@(posedge clk) disable iff (!rst_n)
    !(alloc_valid[0] && alloc_valid[1] && (alloc_first & alloc_last) != '0));
  allocation_has_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(alloc_valid[0] && (alloc_first & entry_free) == '0) && !(alloc_valid[1] && (alloc_last & entry_free) == '0));
  atomic_has_slot : assert property (@(posedge clk) disable iff (!rst_n)
    !(alloc_valid[0] && alloc_atomic[0] && slot_take[0] == '0) && !(alloc_valid[1] && alloc_atomic[1] && slot_take[1] == '0));
  slots_distinct : assert property (@(posedge clk) disable iff (!rst_n)
    (slot_take[0] & slot_take[1]) == '0);

endmodule
