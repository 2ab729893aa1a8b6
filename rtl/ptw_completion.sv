// ============================================================================
// ptw_completion.sv  Leaf outcome, walker responses and walk completions
// ============================================================================

module ptw_completion
  import ptw_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Check stage of the two lanes
  input  logic [1:0]                    check_valid,
  output logic [1:0]                    check_advance,
  input  logic [3:0]                    check_slice,
  input  logic [2*WALKER_W-1:0]         check_walker,
  input  logic [2*TAG_W-1:0]            check_tag,
  input  logic [3:0]                    check_level,
  input  logic [13:0]                   check_index,
  input  logic [5:0]                    check_access,
  input  logic [5:0]                    check_perm,
  input  logic [1:0]                    check_cached,
  input  logic [1:0]                    check_lookup,
  input  logic [1:0]                    check_hit,
  input  logic [2*PTE_W-1:0]            check_entry,
  output logic [1:0]                    check_pointer,

  // Fill check stage of the memory queue
  input  logic                          result_valid,
  output logic                          result_advance,
  output logic                          result_reissue,
  output logic                          result_update,
  input  logic [1:0]                    result_slice,
  input  logic                          result_upper,
  input  logic [WALKER_W-1:0]           result_walker,
  input  logic [TAG_W-1:0]              result_tag,
  input  logic [1:0]                    result_level,
  input  logic [6:0]                    result_index,
  input  logic [2:0]                    result_access,
  input  logic [2:0]                    result_perm,
  input  logic                          result_cached,
  input  logic                          result_atomic,
  input  logic                          result_atomic_ok,
  input  logic                          result_error,
  input  logic [PTE_W-1:0]              result_entry,

  // Memory queue allocation
  input  logic [1:0]                    alloc_room,
  output logic [1:0]                    alloc_valid,
  output logic [1:0]                    alloc_fill,
  output logic [1:0]                    alloc_atomic,

  // Sector invalidation
  output logic [2:0]                    inval_valid,
  output logic [20:0]                   inval_index,

  // Responses to the walkers
  output logic [SLICES-1:0]             slc_rsp_valid,
  output logic [SLICES*WALKER_W-1:0]    slc_rsp_walker,
  output logic [SLICES*PTE_W-1:0]       slc_rsp_data,
  output logic [SLICES-1:0]             slc_rsp_done,

  // Walk completions
  output logic                          cmp0_valid,
  input  logic                          cmp0_ready,
  output logic [TAG_W-1:0]              cmp0_tag,
  output logic [1:0]                    cmp0_fault,
  output logic [PPN_W-1:0]              cmp0_ppn,
  output logic [1:0]                    cmp0_size,
  output logic [2:0]                    cmp0_perm,
  output logic                          cmp0_retry,

  output logic                          cmp1_valid,
  input  logic                          cmp1_ready,
  output logic [TAG_W-1:0]              cmp1_tag,
  output logic [1:0]                    cmp1_fault,
  output logic [PPN_W-1:0]              cmp1_ppn,
  output logic [1:0]                    cmp1_size,
  output logic [2:0]                    cmp1_perm,
  output logic                          cmp1_retry,

  output logic [1:0]                    ev_llb_hit
);

  localparam int CMP_W = TAG_W + 2 + PPN_W + 2 + 3 + 1;

  // ==========================================================================
  // Leaf checks
  // ==========================================================================
  logic [1:0]       lane_reread;
  logic [1:0]       lane_update;
  logic [1:0]       lane_complete;
  logic [1:0]       lane_respond;
  logic [1:0]       lane_fault   [2];
  logic [1:0]       lane_retry;
  logic [PPN_W-1:0] lane_ppn     [2];
  logic [1:0]       lane_size    [2];
  logic [2:0]       lane_perm    [2];

  for (genvar k = 0; k < 2; k++) begin : g_lane_check
    /* verilator lint_off PINCONNECTEMPTY */
    ptw_leaf_check u_check (
      .level      (check_level[k*2 +: 2]),
      .access     (check_access[k*3 +: 3]),
      .perm_above (check_perm[k*3 +: 3]),
      .cached     (check_cached[k]),
      .buffered   (1'b1),
      .bus_error  (1'b0),
      .entry      (check_entry[k*PTE_W +: PTE_W]),
      .reread     (lane_reread[k]),
      .update     (lane_update[k]),
      .update_bits(),
      .complete   (lane_complete[k]),
      .respond    (lane_respond[k]),
      .fault      (lane_fault[k]),
      .retry      (lane_retry[k]),
      .ppn        (lane_ppn[k]),
      .size       (lane_size[k]),
      .perm       (lane_perm[k])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  logic             fill_reread;
  logic             fill_update;
  logic             fill_complete;
  logic             fill_respond;
  logic [1:0]       fill_fault;
  logic             fill_retry;
  logic [PPN_W-1:0] fill_ppn;
  logic [1:0]       fill_size;
  logic [2:0]       fill_perm;

  /* verilator lint_off PINCONNECTEMPTY */
  ptw_leaf_check u_fill_check (
    .level      (result_level),
    .access     (result_access),
    .perm_above (result_perm),
    .cached     (result_cached),
    .buffered   (1'b0),
    .bus_error  (result_error),
    .entry      (result_entry),
    .reread     (fill_reread),
    .update     (fill_update),
    .update_bits(),
    .complete   (fill_complete),
    .respond    (fill_respond),
    .fault      (fill_fault),
    .retry      (fill_retry),
    .ppn        (fill_ppn),
    .size       (fill_size),
    .perm       (fill_perm)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Output resources
  // ==========================================================================
  logic [1:0] cmp_room;
  logic       result_channel;
  logic [1:0] lane_claims_slice;
  logic       fill_claims_slice;
  logic [1:0] blocked;

  // Every stall term comes from flops, so the stall chain back to the slots
  // stays short. The fill check goes first because fills cannot be held off.
  assign lane_claims_slice[0] = check_valid[0] & check_lookup[0] & (check_level[1:0] == LEVEL_2);
  assign lane_claims_slice[1] = check_valid[1] & check_lookup[1] & (check_level[3:2] == LEVEL_2);
  assign fill_claims_slice    = result_valid & result_upper;

  assign blocked[0] = ~cmp_room[0]
                    | (result_valid & ~result_channel)
                    | (lane_claims_slice[0] & fill_claims_slice & (check_slice[1:0] == result_slice))
                    | ~alloc_room[0];

  assign blocked[1] = ~cmp_room[1]
                    | (result_valid & result_channel)
                    | (lane_claims_slice[1] & fill_claims_slice & (check_slice[3:2] == result_slice))
                    | (lane_claims_slice[1] & lane_claims_slice[0] & (check_slice[3:2] == check_slice[1:0]))
                    | ~alloc_room[1];

  assign check_advance  = check_valid & ~blocked;
  assign result_advance = result_valid & cmp_room[result_channel];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_channel <= 1'b0;
    end else if (result_advance) begin
      result_channel <= ~result_channel;
    end
  end

  // ==========================================================================
  // Lane outcome
  // ==========================================================================
  logic [1:0] lane_alloc;
  logic [1:0] lane_inval;
  logic [1:0] lane_cmp;
  logic [1:0] lane_rsp;

  assign lane_alloc   = check_advance & (~check_hit | lane_reread | lane_update);
  assign lane_inval   = check_advance & check_hit & (lane_reread | lane_update);
  assign lane_cmp     = check_advance & check_hit & lane_complete;
  assign lane_rsp     = check_advance & check_hit & lane_respond;

  // A buffered entry that is returned and does not end the walk is a level-2 pointer
  assign check_pointer = lane_rsp & ~lane_complete;

  assign alloc_valid  = lane_alloc;
  assign alloc_fill   = check_lookup & ~check_hit;
  assign alloc_atomic = check_hit & lane_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_llb_hit <= 2'd0;
    end else begin
      ev_llb_hit <= {1'b0, check_advance[0] & check_hit[0]} + {1'b0, check_advance[1] & check_hit[1]};
    end
  end

  // ==========================================================================
  // Fill check outcome
  // ==========================================================================
  logic fill_redo;
  logic fill_cmp;
  logic fill_rsp;
  logic fill_inval;

  // A compare-and-update that found a changed entry is read again and checked again
  assign fill_redo      = result_atomic & ~result_atomic_ok & ~result_error;
  assign result_reissue = fill_redo | fill_update;
  assign result_update  = ~fill_redo & fill_update;

  assign fill_cmp   = result_advance & ~fill_redo & fill_complete;
  assign fill_rsp   = result_advance & ~fill_redo & fill_respond;
  assign fill_inval = result_advance & ~fill_redo & fill_update;

  // ==========================================================================
  // Sector invalidation
  // ==========================================================================
  assign inval_valid = {fill_inval, lane_inval};
  assign inval_index = {result_index, check_index};

  // ==========================================================================
  // Completion queues
  // ==========================================================================
  logic [CMP_W-1:0] fill_payload;
  logic [CMP_W-1:0] lane_payload [2];
  logic [1:0]       cmp_push;
  logic [CMP_W-1:0] cmp_push_data [2];
  logic [CMP_W-1:0] cmp_pop_data  [2];

  assign fill_payload    = {result_tag, fill_fault, fill_ppn, fill_size, fill_perm, fill_retry};
  assign lane_payload[0] = {check_tag[0 +: TAG_W], lane_fault[0], lane_ppn[0], lane_size[0], lane_perm[0], lane_retry[0]};
  assign lane_payload[1] = {check_tag[TAG_W +: TAG_W], lane_fault[1], lane_ppn[1], lane_size[1], lane_perm[1], lane_retry[1]};

  assign cmp_push[0]      = lane_cmp[0] | (fill_cmp & ~result_channel);
  assign cmp_push[1]      = lane_cmp[1] | (fill_cmp & result_channel);
  assign cmp_push_data[0] = (result_valid & ~result_channel) ? fill_payload : lane_payload[0];
  assign cmp_push_data[1] = (result_valid & result_channel) ? fill_payload : lane_payload[1];

  ptw_fifo2 #(
    .WIDTH(CMP_W)
  ) u_cmp0_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push_valid(cmp_push[0]),
    .push_ready(cmp_room[0]),
    .push_data (cmp_push_data[0]),
    .pop_valid (cmp0_valid),
    .pop_ready (cmp0_ready),
    .pop_data  (cmp_pop_data[0])
  );

  ptw_fifo2 #(
    .WIDTH(CMP_W)
  ) u_cmp1_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push_valid(cmp_push[1]),
    .push_ready(cmp_room[1]),
    .push_data (cmp_push_data[1]),
    .pop_valid (cmp1_valid),
    .pop_ready (cmp1_ready),
    .pop_data  (cmp_pop_data[1])
  );

  assign {cmp0_tag, cmp0_fault, cmp0_ppn, cmp0_size, cmp0_perm, cmp0_retry} = cmp_pop_data[0];
  assign {cmp1_tag, cmp1_fault, cmp1_ppn, cmp1_size, cmp1_perm, cmp1_retry} = cmp_pop_data[1];

  // ==========================================================================
  // Walker responses
  // ==========================================================================
  // At most one source addresses a slice in a cycle, which the stall terms above ensure
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slc_rsp_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slc_rsp_valid[s] <= (fill_rsp & (result_slice == s[1:0]))
                          | (lane_rsp[0] & (check_slice[1:0] == s[1:0]))
                          | (lane_rsp[1] & (check_slice[3:2] == s[1:0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (fill_rsp && result_slice == s[1:0]) begin
        slc_rsp_walker[s*WALKER_W +: WALKER_W] <= result_walker;
        slc_rsp_data[s*PTE_W +: PTE_W]         <= result_entry;
        slc_rsp_done[s]                        <= fill_complete;
      end else if (lane_rsp[0] && check_slice[1:0] == s[1:0]) begin
        slc_rsp_walker[s*WALKER_W +: WALKER_W] <= check_walker[0 +: WALKER_W];
        slc_rsp_data[s*PTE_W +: PTE_W]         <= check_entry[0 +: PTE_W];
        slc_rsp_done[s]                        <= lane_complete[0];
      end else if (lane_rsp[1] && check_slice[3:2] == s[1:0]) begin
        slc_rsp_walker[s*WALKER_W +: WALKER_W] <= check_walker[WALKER_W +: WALKER_W];
        slc_rsp_data[s*PTE_W +: PTE_W]         <= check_entry[PTE_W +: PTE_W];
        slc_rsp_done[s]                        <= lane_complete[1];
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  fill_never_rereads : assert property (@(posedge clk) disable iff (!rst_n) !(result_valid && fill_reread));

endmodule
