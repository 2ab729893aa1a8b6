// ============================================================================
// ptw_core_port.sv  Core request skid buffer and response queue
// ============================================================================

module ptw_core_port
  import ptw_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_n_async,
  input  logic                     scan_en,

  input  logic                     core_req_valid,
  output logic                     core_req_ready,
  input  logic [CORE_ID_W-1:0]     core_req_id,
  input  logic [VPN_W-1:0]         core_req_vpn,
  input  logic [ASID_W-1:0]        core_req_asid,
  input  logic [PPN_W-1:0]         core_req_root,
  input  logic [2:0]               core_req_access,

  output logic                     core_rsp_valid,
  input  logic                     core_rsp_ready,
  output logic [CORE_ID_W-1:0]     core_rsp_id,
  output logic [PPN_W-1:0]         core_rsp_ppn,
  output logic [1:0]               core_rsp_size,
  output logic [2:0]               core_rsp_perm,
  output logic [1:0]               core_rsp_fault,

  output logic                     req_valid,
  input  logic                     req_ready,
  output logic [CORE_ID_W-1:0]     req_id,
  output logic [VPN_W-1:0]         req_vpn,
  output logic [ASID_W-1:0]        req_asid,
  output logic [PPN_W-1:0]         req_root,
  output logic [2:0]               req_access,

  input  logic [1:0]               rsp_push,
  input  logic [2*CORE_ID_W-1:0]   rsp_id,
  input  logic [2*PPN_W-1:0]       rsp_ppn,
  input  logic [3:0]               rsp_size,
  input  logic [5:0]               rsp_perm,
  input  logic [3:0]               rsp_fault,
  output logic [1:0]               rsp_space,

  output logic                     rsp_idle,
  output logic                     rsp_taken,
  output logic                     rsp_taken_fault
);

  localparam int REQ_W   = CORE_ID_W + VPN_W + ASID_W + PPN_W + 3;
  localparam int RSP_W   = CORE_ID_W + PPN_W + 2 + 3 + 2;
  localparam int QUEUE_DEPTH = 2;
  localparam int POINTER_W   = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W     = POINTER_W + 1;

  // ==========================================================================
  // Request skid buffer
  // ==========================================================================
  logic             skid_valid;
  logic [REQ_W-1:0] skid_data;
  logic [REQ_W-1:0] main_data;
  logic [REQ_W-1:0] core_data;
  logic             main_load;
  logic             core_fire;
  logic             skid_valid_next;
  logic             main_clock;
  logic             skid_clock;
  logic             ready_q;

  assign core_data = {core_req_id, core_req_vpn, core_req_asid, core_req_root, core_req_access};
  assign main_load = !req_valid || req_ready;
  assign core_fire = core_req_valid && core_req_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_load) begin
      skid_valid_next = 1'b0;
    end else if (core_fire) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid  <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      if (main_load) begin
        req_valid <= skid_valid || core_fire;
      end
      skid_valid <= skid_valid_next;
      ready_q    <= !skid_valid_next;
    end
  end

  // Reset is asserted asynchronously and the flops clear only at the next
  // edge, so ready is also gated by a reset that falls at once. That reset
  // comes from a synchronizer of its own on the reset pin, to keep the
  // output path to one flop and one gate.
  logic ready_enable;

  ptw_reset_sync u_ready_reset (
    .clk      (clk),
    .rst_n_in (rst_n_async),
    .rst_n_out(ready_enable)
  );

  assign core_req_ready = ready_q && ready_enable;

  ptw_clock_gate u_main_gate (
    .clk    (clk),
    .enable (main_load),
    .scan_en(scan_en),
    .gclk   (main_clock)
  );

  always_ff @(posedge main_clock) begin
    if (skid_valid) begin
      main_data <= skid_data;
    end else begin
      main_data <= core_data;
    end
  end

  ptw_clock_gate u_skid_gate (
    .clk    (clk),
    .enable (!skid_valid),
    .scan_en(scan_en),
    .gclk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= core_data;
  end

  assign {req_id, req_vpn, req_asid, req_root, req_access} = main_data;

  // ==========================================================================
  // Response queue
  // ==========================================================================
  logic [RSP_W-1:0] queue_data [QUEUE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   queue_count;
  logic [COUNT_W-1:0]   queue_count_next;
  logic [RSP_W-1:0] lane_data [2];
  logic             out_load;
  logic             queue_pop;

  assign lane_data[0] = {rsp_id[0 +: CORE_ID_W], rsp_ppn[0 +: PPN_W], rsp_size[1:0], rsp_perm[2:0], rsp_fault[1:0]};
  assign lane_data[1] = {rsp_id[CORE_ID_W +: CORE_ID_W], rsp_ppn[PPN_W +: PPN_W], rsp_size[3:2], rsp_perm[5:3], rsp_fault[3:2]};

  assign out_load  = !core_rsp_valid || core_rsp_ready;
  assign queue_pop = out_load && (queue_count != '0);

  always_comb begin
    queue_count_next = queue_count + COUNT_W'(rsp_push[0]) + COUNT_W'(rsp_push[1]) - COUNT_W'(queue_pop);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      rsp_space     <= 2'b00;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(rsp_push[0]) + POINTER_W'(rsp_push[1]);
      read_pointer  <= read_pointer + POINTER_W'(queue_pop);
      queue_count   <= queue_count_next;
      rsp_space[0]  <= queue_count_next <= COUNT_W'(QUEUE_DEPTH - 1);
      rsp_space[1]  <= queue_count_next <= COUNT_W'(QUEUE_DEPTH - 2);
    end
  end

  // Free slots are clocked every cycle so that the late push select stays
  // off the gate enable. A slot that is not yet counted may hold anything.
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic [POINTER_W-1:0] distance;
    logic       slot_free;
    logic       slot_clock;
    logic [RSP_W-1:0] slot_q;

    assign distance  = POINTER_W'(slot) - read_pointer;
    assign slot_free = {1'b0, distance} >= queue_count;

    ptw_clock_gate u_slot_gate (
      .clk    (clk),
      .enable (slot_free),
      .scan_en(scan_en),
      .gclk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (rsp_push[0] && (write_pointer == POINTER_W'(slot))) begin
        slot_q <= lane_data[0];
      end else begin
        slot_q <= lane_data[1];
      end
    end

    assign queue_data[slot] = slot_q;
  end

  // ==========================================================================
  // Response output register
  // ==========================================================================
  logic [RSP_W-1:0] out_data;
  logic             out_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_rsp_valid <= 1'b0;
    end else if (out_load) begin
      core_rsp_valid <= queue_count != '0;
    end
  end

  // The gate opens while the queue holds a response, which keeps the core's
  // ready, a late input, off the enable
  ptw_clock_gate u_out_gate (
    .clk    (clk),
    .enable (queue_count != '0),
    .scan_en(scan_en),
    .gclk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (queue_pop) begin
      out_data <= queue_data[read_pointer];
    end
  end

  assign {core_rsp_id, core_rsp_ppn, core_rsp_size, core_rsp_perm, core_rsp_fault} = out_data;

  // ==========================================================================
  // Drain status and events
  // ==========================================================================
  assign rsp_idle = (queue_count == '0) && !core_rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_taken       <= 1'b0;
      rsp_taken_fault <= 1'b0;
    end else begin
      rsp_taken       <= core_rsp_valid && core_rsp_ready;
      rsp_taken_fault <= core_rsp_valid && core_rsp_ready && (core_rsp_fault != FAULT_NONE);
    end
  end

endmodule
