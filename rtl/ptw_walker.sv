// ============================================================================
// ptw_walker.sv  Walk state machine for one PDE miss
// ============================================================================

module ptw_walker
  import ptw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic           check_enable,
  input  logic                  scan_en,

  // Start from the lookup pipeline
  input  logic                  start_valid,
  input  logic [TAG_W-1:0]      start_tag,
  input  logic [VPN_W-1:0]      start_vpn,
  input  logic [ASID_W-1:0]     start_asid,
  input  logic [2:0]            start_access,
  input  logic                  start_nocache,
  input  logic [1:0]            start_level,
  input  logic [PPN_W-1:0]      start_table,
  input  logic [2:0]            start_perm,
  input  logic                  start_cached,

  // Entry returned by the top
  input  logic                  rsp_valid,
  input  logic                  rsp_done,
  input  logic                  rsp_present,
  input  logic                  rsp_write,
  input  logic                  rsp_user,
  input  logic                  rsp_shared,
  input  logic                  rsp_xd,
  input  logic [PPN_W-1:0]      rsp_ppn,

  // Requests and grants
  output logic                  read_valid,
  input  logic                  read_grant,
  output logic                  fault_valid,
  input  logic                  fault_grant,
  output logic                  fill_valid,
  input  logic                  fill_grant,
  output logic                  ulc_fill_valid,
  output logic                  busy,

  // Walk state
  output logic [TAG_W-1:0]      tag,
  output logic [VPN_W-1:0]      vpn,
  output logic [ASID_W-1:0]     asid,
  output logic [2:0]            access,
  output logic                  nocache,
  output logic                  cached,
  output logic [1:0]            level,
  output logic [PPN_W-1:0]      table_ppn,
  output logic [2:0]            perm,
  output logic                  shared,
  output logic [PTE_ADDR_W-1:0] read_addr,
  output logic [2:0]            next_perm
);

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_READ  = 2'd1;
  localparam logic [1:0] STATE_WAIT  = 2'd2;
  localparam logic [1:0] STATE_FAULT = 2'd3;

  logic [1:0] state;
  logic       fill_pending;
  logic       step;
  logic       step_enable;
  logic       start_clk;
  logic       step_clk;
  logic [8:0] index;

  // ==========================================================================
  // Walk state
  // ==========================================================================
  // Non-leaf entry received
  assign step = (state == STATE_WAIT) & rsp_valid & ~rsp_done & rsp_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_valid) begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          if (read_grant && level == LEVEL_1) begin
            state <= STATE_IDLE;
          end else if (read_grant) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (rsp_valid && rsp_done) begin
            state <= STATE_IDLE;
          end else if (rsp_valid && !rsp_present) begin
            state <= STATE_FAULT;
          end else if (rsp_valid) begin
            state <= STATE_READ;
          end
        end
        default: begin
          if (fault_grant) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // The PDE fill runs beside the level-1 read, and the walker stays busy
  // until both are done so that its registers still hold the fill data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= 1'b0;
    end else if (fill_grant) begin
      fill_pending <= 1'b0;
    end else if (step && level == LEVEL_2) begin
      fill_pending <= 1'b1;
    end
  end

  // ==========================================================================
  // Walk registers
  // ==========================================================================
  assign step_enable = start_valid | step;

  ptw_clock_gate u_start_gate (
    .clk    (clk),
    .enable (start_valid),
    .scan_en(scan_en),
    .gclk   (start_clk)
  );

  ptw_clock_gate u_step_gate (
    .clk    (clk),
    .enable (step_enable),
    .scan_en(scan_en),
    .gclk   (step_clk)
  );

  always_ff @(posedge start_clk) begin
    tag     <= start_tag;
    vpn     <= start_vpn;
    asid    <= start_asid;
    access  <= start_access;
    nocache <= start_nocache;
    cached  <= start_cached;
  end

  always_ff @(posedge step_clk) begin
    if (start_valid) begin
      table_ppn <= start_table;
      perm      <= start_perm;
      shared    <= 1'b0;
    end else begin
      table_ppn <= rsp_ppn;
      perm      <= next_perm;
      shared    <= rsp_shared;
    end
  end

  // Level is reset, unlike the other walk registers, because the fill flags
  // and the read index decode it and must be known from the first cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= LEVEL_4;
    end else if (start_valid) begin
      level <= start_level;
    end else if (step) begin
      level <= level - 2'd1;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  always_comb begin
    case (level)
      LEVEL_4: index = vpn[35:27];
      LEVEL_3: index = vpn[26:18];
      LEVEL_2: index = vpn[17:9];
      default: index = vpn[8:0];
    endcase
  end

  assign read_addr      = {table_ppn, index};
  assign next_perm      = {perm[PERM_XD] | rsp_xd, perm[PERM_USER] & rsp_user, perm[PERM_WRITE] & rsp_write};
  assign read_valid     = (state == STATE_READ);
  assign fault_valid    = (state == STATE_FAULT);
  assign fill_valid     = fill_pending;
  assign ulc_fill_valid = step & (level == LEVEL_4 || level == LEVEL_3);
  assign busy           = (state != STATE_IDLE) | fill_pending;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(start_valid && busy));
      assert (!(rsp_valid && state != STATE_WAIT));
    end
  end

endmodule
