// ============================================================================
// Survivor 7 of the top's mutation check in every slice: a copy of
// rtl/ptw_slice_maint.sv in which the next value of from_inv is inverted
// outside reset, as the mutant inverts it in slice 0 alone.
// ============================================================================
// ptw_slice_maint.sv  Reset sweep and invalidation sequencing
// ============================================================================

module ptw_slice_maint
  import ptw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic       check_enable,
  input  logic              port_rst_n,
  input  logic              scan_en,

  // Slice state
  input  logic              idle,
  output logic              lookup_enable,
  output logic              request_enable,

  // Invalidation command
  input  logic              inv_valid,
  output logic              inv_ready,
  input  logic [1:0]        inv_kind,
  input  logic [ASID_W-1:0] inv_asid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the ULC keys and the PDE set are invalidated, VPN[10:0] is not used
  input  logic [VPN_W-1:0]  inv_vpn,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              inv_ack,

  // Tag row writes
  output logic              sweep_write,
  output logic [6:0]        sweep_row,

  // ULC invalidation
  output logic              ulc_inv_valid,
  output logic [1:0]        ulc_inv_kind,
  output logic [ASID_W-1:0] ulc_inv_asid,
  output logic [17:0]       ulc_inv_key
);

  localparam logic [1:0] MODE_SWEEP = 2'd0;
  localparam logic [1:0] MODE_RUN   = 2'd1;
  localparam logic [1:0] MODE_ROW   = 2'd2;

  logic [1:0]       mode;
  logic [6:0]       row;
  logic             from_inv;
  logic             accept;
  logic             sweep_last;
  logic             command_clk;
  logic [35:11]     command_vpn;
  logic             run_next;

  assign accept     = inv_valid & inv_ready;
  assign sweep_last = (mode == MODE_SWEEP) & (row == 7'd127);

  // ==========================================================================
  // Mode
  // ==========================================================================
  // The tag SRAMs are not reset, so every reset starts with a full sweep
  // that writes all 128 rows invalid before the first lookup.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode          <= MODE_SWEEP;
      row           <= '0;
      from_inv      <= 1'b0;
      ulc_inv_valid <= 1'b0;
    end else begin
      ulc_inv_valid <= accept;
      from_inv      <= ~from_inv;
      case (mode)
        MODE_SWEEP: begin
          row <= row + 7'd1;
          if (sweep_last) begin
            mode     <= MODE_RUN;
            from_inv <= 1'b1;
          end
        end
        MODE_ROW: begin
          mode     <= MODE_RUN;
          from_inv <= 1'b1;
        end
        default: begin
          row <= '0;
          if (accept && (inv_kind == INV_ALL || inv_kind == INV_ASID)) begin
            mode     <= MODE_SWEEP;
            from_inv <= 1'b0;
          end else if (accept) begin
            mode     <= MODE_ROW;
            from_inv <= 1'b0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Port flags
  // ==========================================================================
  // inv_ready is registered, so it rises a cycle after the slice goes idle.
  // A pending command closes the request port from the next cycle on, while
  // the pipeline keeps running so that the walkers can finish and go idle.
  assign run_next = (lookup_enable & ~accept) | sweep_last | (mode == MODE_ROW);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      lookup_enable  <= 1'b0;
      request_enable <= 1'b0;
      inv_ready      <= 1'b0;
      inv_ack        <= 1'b0;
    end else begin
      lookup_enable  <= run_next;
      request_enable <= run_next & ~inv_valid;
      inv_ready      <= (mode == MODE_RUN) & idle & ~accept;
      inv_ack        <= (sweep_last & from_inv) | (mode == MODE_ROW);
    end
  end

  // ==========================================================================
  // Command registers
  // ==========================================================================
  ptw_clock_gate u_command_gate (
    .clk    (clk),
    .enable (accept),
    .scan_en(scan_en),
    .gclk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    ulc_inv_kind <= inv_kind;
    ulc_inv_asid <= inv_asid;
    command_vpn  <= inv_vpn[35:11];
  end

  assign ulc_inv_key = command_vpn[35:18];
  assign sweep_write = (mode == MODE_SWEEP) | (mode == MODE_ROW);
  assign sweep_row   = (mode == MODE_ROW) ? command_vpn[17:11] : row;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(ulc_inv_valid && !sweep_write));
    end
  end

endmodule
