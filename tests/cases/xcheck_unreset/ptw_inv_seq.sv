// ============================================================================
// ptw_inv_seq.sv  Shootdown sequencer with ready_q left unreset
// ============================================================================

module ptw_inv_seq
  import ptw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_n_async,
  input  logic                 scan_en,

  input  logic                 inv_req_valid,
  output logic                 inv_req_ready,
  input  logic [1:0]           inv_req_kind,
  input  logic [ASID_W-1:0]    inv_req_asid,
  input  logic [VPN_W-1:0]     inv_req_vpn,
  output logic                 inv_done,

  output logic [SLICES-1:0]    sinv_valid,
  input  logic [SLICES-1:0]    sinv_ready,
  output logic [1:0]           sinv_kind,
  output logic [ASID_W-1:0]    sinv_asid,
  output logic [VPN_W-1:0]     sinv_vpn,
  input  logic [SLICES-1:0]    sinv_ack,
  output logic                 llb_flush,

  output logic                 dispatch_hold,
  output logic                 epoch_flip,
  input  logic                 walks_drained,

  input  logic [CORES-1:0]     rsp_idle,
  input  logic [CORES-1:0]     rsp_taken,
  input  logic [CORES-1:0]     rsp_taken_fault,

  output logic [2:0]           ev_walk,
  output logic [2:0]           ev_fault,
  output logic                 ev_shootdown
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    DRAIN = 2'd1,
    SLICE = 2'd2
  } state_t;

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  state_t            state;
  logic [SLICES-1:0] acked;
  logic [SLICES-1:0] acked_next;
  logic              accept;
  logic              drained;
  logic              finished;
  logic              ready_q;
  logic              ready_enable;

  // Ready falls with the reset pin at once, through a synchronizer of its
  // own so that the output path stays one flop and one gate
  ptw_reset_sync u_ready_reset (
    .clk      (clk),
    .rst_n_in (rst_n_async),
    .rst_n_out(ready_enable)
  );

  assign inv_req_ready = ready_q && ready_enable;
  assign accept        = inv_req_valid && inv_req_ready;
  assign drained       = walks_drained && (rsp_idle == '1);
  assign acked_next    = acked | sinv_ack;
  assign finished      = (acked_next == '1) && ((sinv_valid & ~sinv_ready) == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      dispatch_hold <= 1'b0;
      epoch_flip    <= 1'b0;
      sinv_valid    <= '0;
      acked         <= '0;
      llb_flush     <= 1'b0;
      inv_done      <= 1'b0;
    end else begin
      epoch_flip <= 1'b0;
      llb_flush  <= 1'b0;
      inv_done   <= 1'b0;
      case (state)
        IDLE: begin
          ready_q <= !accept;
          if (accept) begin
            state         <= DRAIN;
            dispatch_hold <= 1'b1;
            epoch_flip    <= 1'b1;
          end
        end

        // Old walks must be answered and their responses taken by the
        // cores, so that no translation from before the shootdown is
        // still queued when inv_done is seen
        DRAIN: begin
          if (drained) begin
            state      <= SLICE;
            sinv_valid <= '1;
            llb_flush  <= 1'b1;
            acked      <= '0;
          end
        end

        SLICE: begin
          sinv_valid <= sinv_valid & ~sinv_ready;
          acked      <= acked_next;
          if (finished) begin
            state         <= IDLE;
            ready_q       <= 1'b1;
            dispatch_hold <= 1'b0;
            inv_done      <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Command held for the slices
  logic command_clock;

  ptw_clock_gate u_command_gate (
    .clk    (clk),
    .enable (ready_q),
    .scan_en(scan_en),
    .gclk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    sinv_kind <= inv_req_kind;
    sinv_asid <= inv_req_asid;
    sinv_vpn  <= inv_req_vpn;
  end

  // ==========================================================================
  // Response events
  // ==========================================================================
  function automatic logic [2:0] count_ones(input logic [CORES-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int c = 0; c < CORES; c++) begin
      total = total + {2'b00, bits[c]};
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_walk  <= '0;
      ev_fault <= '0;
    end else begin
      ev_walk  <= count_ones(rsp_taken);
      ev_fault <= count_ones(rsp_taken_fault);
    end
  end

  assign ev_shootdown = inv_done;

endmodule
