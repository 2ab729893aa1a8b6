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

  localparam int DEPTH = 1 << L2_ID_W;

  localparam logic [2:0] STATE_FREE  = 3'd0;
  localparam logic [2:0] STATE_PEND  = 3'd1;
  localparam logic [2:0] STATE_WAIT  = 3'd2;
  localparam logic [2:0] STATE_FILL  = 3'd3;
  localparam logic [2:0] STATE_CHECK = 3'd4;

  function automatic logic [PTE_W-1:0] ad_bits(input logic [2:0] access);
    logic [PTE_W-1:0] bits;
    bits        = '0;
    bits[PTE_A] = 1'b1;
    bits[PTE_D] = access[ACC_WRITE];
    return bits;
  endfunction

  function automatic logic [L2_ID_W:0] pick_after(input logic [DEPTH-1:0] request, input logic [L2_ID_W-1:0] last);
    logic [L2_ID_W:0]   result;
    logic [L2_ID_W-1:0] index;
    result = '0;
    for (int i = DEPTH; i >= 1; i--) begin
      index = last + i[L2_ID_W-1:0];
      if (request[index]) begin
        result = {1'b1, index};
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Entry table
  // ==========================================================================
  logic [2:0]            entry_state     [DEPTH];
  logic [2:0]            entry_state_next[DEPTH];
  logic [1:0]            entry_slice     [DEPTH];
  logic [WALKER_W-1:0]   entry_walker    [DEPTH];
  logic [TAG_W-1:0]      entry_tag       [DEPTH];
  logic [1:0]            entry_level     [DEPTH];
  logic [PTE_ADDR_W-1:0] entry_addr      [DEPTH];
  logic [2:0]            entry_access    [DEPTH];
  logic [2:0]            entry_perm      [DEPTH];
  logic [DEPTH-1:0]      entry_cached;
  logic [DEPTH-1:0]      entry_fill;
  logic [DEPTH-1:0]      entry_atomic;
  logic [DEPTH-1:0]      entry_atomic_ok;
  logic [DEPTH-1:0]      entry_error;
  logic [PTE_W-1:0]      entry_word      [DEPTH];

  logic [DEPTH-1:0]      entry_free;
  logic [DEPTH-1:0]      entry_free_next;
  logic [DEPTH-1:0]      entry_pending;
  logic [DEPTH-1:0]      entry_filled;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_free[e]    = (entry_state[e] == STATE_FREE);
      entry_pending[e] = (entry_state[e] == STATE_PEND);
      entry_filled[e]  = (entry_state[e] == STATE_FILL);
    end
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================
  // Lane 0 takes the lowest free entry and lane 1 the highest. The check stage
  // holds lane 1 back unless two entries are free, so the two never collide.
  logic [L2_ID_W-1:0] alloc_index [2];

  always_comb begin
    alloc_index[0] = '0;
    alloc_index[1] = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        alloc_index[0] = e[L2_ID_W-1:0];
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_free[e]) begin
        alloc_index[1] = e[L2_ID_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_room <= 2'b00;
    end else begin
      alloc_room[0] <= |entry_free_next;
      alloc_room[1] <= |(entry_free_next & (entry_free_next - 1'b1));
    end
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

  logic [L2_ID_W-1:0] issue_pointer;
  logic [L2_ID_W-1:0] issue_index;
  logic               issue_found;
  logic               issue_load;

  assign {issue_found, issue_index} = pick_after(entry_pending, issue_pointer);
  assign issue_load = issue_found & quiet_done & (~l2_req_valid | l2_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer <= '0;
    end else if (issue_load) begin
      issue_pointer <= issue_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid  <= 1'b0;
      l2_req_atomic <= 1'b0;
    end else if (!l2_req_valid || l2_req_ready) begin
      l2_req_valid  <= issue_load;
      l2_req_atomic <= issue_load & entry_atomic[issue_index];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      l2_req_id   <= issue_index;
      l2_req_addr <= entry_addr[issue_index];
      l2_req_cmp  <= entry_atomic[issue_index] ? entry_word[issue_index] : '0;
      l2_req_data <= entry_atomic[issue_index] ? ad_bits(entry_access[issue_index]) : '0;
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
  logic [PTE_ADDR_W-1:0]  fill_addr;
  logic [PTE_W-1:0]       fill_word;
  logic                   fill_atomic_ok;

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

  always_ff @(posedge clk) begin
    fill_id_q    <= l2_fill_id;
    fill_error_q <= l2_fill_error;
    fill_poison  <= l2_fill_poison;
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
  assign fill_hit       = fill_valid_q & (entry_state[fill_id_q] == STATE_WAIT);
  assign fill_bad       = fill_error_q;
  assign fill_addr      = entry_addr[fill_id_q];
  assign fill_word      = fill_line[fill_addr[1:0]*PTE_W +: PTE_W];
  assign fill_atomic_ok = (fill_word == (entry_word[fill_id_q] | ad_bits(entry_access[fill_id_q])));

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
  logic [L2_ID_W-1:0] result_id;
  logic [L2_ID_W-1:0] result_pointer;
  logic [L2_ID_W-1:0] result_pick;
  logic               result_found;
  logic               result_load;

  assign {result_found, result_pick} = pick_after(entry_filled, result_pointer);
  assign result_load = result_found & (~result_valid | result_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid   <= 1'b0;
      result_pointer <= '0;
    end else begin
      if (!result_valid || result_advance) begin
        result_valid <= result_found;
      end
      if (result_load) begin
        result_pointer <= result_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      result_id    <= result_pick;
      result_slice <= entry_slice[result_pick];
      result_upper <= (entry_level[result_pick] != LEVEL_1);
    end
  end

  assign result_walker    = entry_walker[result_id];
  assign result_tag       = entry_tag[result_id];
  assign result_level     = entry_level[result_id];
  assign result_index     = entry_addr[result_id][8:2];
  assign result_access    = entry_access[result_id];
  assign result_perm      = entry_perm[result_id];
  assign result_cached    = entry_cached[result_id];
  assign result_atomic    = entry_atomic[result_id];
  assign result_atomic_ok = entry_atomic_ok[result_id];
  assign result_error     = entry_error[result_id];
  assign result_entry     = entry_word[result_id];

  // ==========================================================================
  // Entry state and contents
  // ==========================================================================
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic alloc_here0;
    logic alloc_here1;
    logic fill_here;
    logic reissue_here;
    logic entry_clk;

    assign alloc_here0  = alloc_valid[0] & (alloc_index[0] == e);
    assign alloc_here1  = alloc_valid[1] & (alloc_index[1] == e);
    assign fill_here    = fill_hit & (fill_id_q == e);
    assign reissue_here = result_valid & result_advance & result_reissue & (result_id == e);

    always_comb begin
      entry_state_next[e] = entry_state[e];
      case (entry_state[e])
        STATE_FREE: begin
          if (alloc_here0 || alloc_here1) begin
            entry_state_next[e] = STATE_PEND;
          end
        end
        STATE_PEND: begin
          if (issue_load && issue_index == e) begin
            entry_state_next[e] = STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (fill_here) begin
            entry_state_next[e] = STATE_FILL;
          end
        end
        STATE_FILL: begin
          if (result_load && result_pick == e) begin
            entry_state_next[e] = STATE_CHECK;
          end
        end
        default: begin
          if (result_valid && result_advance && result_id == e) begin
            entry_state_next[e] = result_reissue ? STATE_PEND : STATE_FREE;
          end
        end
      endcase
      entry_free_next[e] = (entry_state_next[e] == STATE_FREE);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state[e] <= STATE_FREE;
      end else begin
        entry_state[e] <= entry_state_next[e];
      end
    end

    ptw_clock_gate u_entry_gate (
      .clk    (clk),
      .enable (alloc_here0 | alloc_here1 | fill_here | reissue_here),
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
    logic                  atomic_ok_q;
    logic                  error_q;
    logic [PTE_W-1:0]      word_q;

    always_ff @(posedge entry_clk) begin
      if (alloc_here0 || alloc_here1) begin
        slice_q  <= alloc_here1 ? alloc_slice[3:2] : alloc_slice[1:0];
        walker_q <= alloc_here1 ? alloc_walker[WALKER_W +: WALKER_W] : alloc_walker[0 +: WALKER_W];
        tag_q    <= alloc_here1 ? alloc_tag[TAG_W +: TAG_W] : alloc_tag[0 +: TAG_W];
        level_q  <= alloc_here1 ? alloc_level[3:2] : alloc_level[1:0];
        addr_q   <= alloc_here1 ? alloc_addr[PTE_ADDR_W +: PTE_ADDR_W] : alloc_addr[0 +: PTE_ADDR_W];
        access_q <= alloc_here1 ? alloc_access[5:3] : alloc_access[2:0];
        perm_q   <= alloc_here1 ? alloc_perm[5:3] : alloc_perm[2:0];
        cached_q <= alloc_here1 ? alloc_cached[1] : alloc_cached[0];
        fill_q   <= alloc_here1 ? alloc_fill[1] : alloc_fill[0];
        atomic_q <= alloc_here1 ? alloc_atomic[1] : alloc_atomic[0];
        word_q   <= alloc_here1 ? alloc_entry[PTE_W +: PTE_W] : alloc_entry[0 +: PTE_W];
      end else if (fill_here) begin
        word_q      <= fill_word;
        error_q     <= fill_bad;
        atomic_ok_q <= fill_atomic_ok;
      end else if (reissue_here) begin
        fill_q   <= 1'b0;
        atomic_q <= result_update;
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
    assign entry_atomic_ok[e] = atomic_ok_q;
    assign entry_error[e]     = error_q;
    assign entry_word[e]      = word_q;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  lanes_take_distinct_entries : assert property (@(posedge clk) disable iff (!rst_n)
    !(alloc_valid[0] && alloc_valid[1] && alloc_index[0] == alloc_index[1]));
  allocation_has_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(alloc_valid[0] && !entry_free[alloc_index[0]]) && !(alloc_valid[1] && !entry_free[alloc_index[1]]));

endmodule
