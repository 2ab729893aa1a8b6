// ============================================================================
// ptw_regs.sv  APB register block with pclk to clk handshake
// ============================================================================

module ptw_regs (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        clk,
  input  logic        rst_n_sync,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // Only bits 1:0 are writable in any register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic [2:0]  ev_walk,
  input  logic [2:0]  ev_fault,
  input  logic [1:0]  ev_llb_hit,
  input  logic        ev_shootdown,
  input  logic        ev_l2_error,

  output logic        llb_enable
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_WALKS      = 12'h010;
  localparam logic [11:0] ADDR_FAULTS     = 12'h014;
  localparam logic [11:0] ADDR_LLB_HITS   = 12'h018;
  localparam logic [11:0] ADDR_SHOOTDOWNS = 12'h01C;

  localparam logic [31:0] ID_VALUE        = 32'h4B50_5701;

  // Request hold fields
  localparam int HOLD_WRITE = 14;
  localparam int HOLD_ADDR  = 2;

  // Response hold fields
  localparam int RESPONSE_ERROR = 32;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_RELEASE
  } apb_state_t;

  // ==========================================================================
  // APB side (pclk)
  // ==========================================================================
  logic        clk_ready;
  logic        apb_run;
  logic        acknowledge_seen;
  logic        request;
  logic [14:0] request_hold;
  logic        start;
  logic        finish;
  apb_state_t  apb_state;

  logic        acknowledge;
  logic [32:0] response_hold;

  // Register side out of reset
  ptw_sync2 u_sync_clk_ready (
    .clk  (pclk),
    .rst_n(presetn_sync),
    .d    (rst_n_sync),
    .q    (clk_ready)
  );

  assign apb_run = presetn_sync & clk_ready;

  ptw_sync2 u_sync_acknowledge (
    .clk  (pclk),
    .rst_n(apb_run),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  assign start  = apb_run & (apb_state == APB_IDLE) & apb_psel;
  assign finish = apb_run & (apb_state == APB_REQUEST) & acknowledge_seen;

  // Transfer sequence
  always_ff @(posedge pclk) begin
    if (!apb_run) begin
      apb_state   <= APB_IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel) begin
            request   <= 1'b1;
            apb_state <= APB_REQUEST;
          end
        end
        APB_REQUEST: begin
          if (acknowledge_seen) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= response_hold[RESPONSE_ERROR];
            apb_state   <= APB_RELEASE;
          end
        end
        APB_RELEASE: begin
          if (!acknowledge_seen) begin
            apb_state <= APB_IDLE;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // Request hold
  // No reset, because the register side can still sample these flops for a
  // few clk cycles after presetn drops the request. They only load at start.
  always_ff @(posedge pclk) begin
    if (start) begin
      request_hold <= {apb_pwrite, apb_paddr, apb_pwdata[1:0]};
    end
  end

  // Read data
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      apb_prdata <= '0;
    end else if (finish) begin
      apb_prdata <= response_hold[31:0];
    end
  end

  // ==========================================================================
  // Register side (clk)
  // ==========================================================================
  logic        pclk_ready;
  logic        reg_run;
  logic        request_seen;
  logic        access;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [1:0]  hold_wdata;
  logic [31:0] read_data;
  logic        address_valid;

  logic [2:0]  walk_event;
  logic [2:0]  fault_event;
  logic [1:0]  llb_hit_event;
  logic        shootdown_event;
  logic        l2_error_event;

  logic        l2_error;
  logic [31:0] walk_count;
  logic [31:0] fault_count;
  logic [31:0] llb_hit_count;
  logic [31:0] shootdown_count;

  logic        ctrl_write;
  logic        status_clear;

  // APB side out of reset
  ptw_sync2 u_sync_pclk_ready (
    .clk  (clk),
    .rst_n(rst_n_sync),
    .d    (presetn_sync),
    .q    (pclk_ready)
  );

  assign reg_run = rst_n_sync & pclk_ready;

  ptw_sync2 u_sync_request (
    .clk  (clk),
    .rst_n(reg_run),
    .d    (request),
    .q    (request_seen)
  );

  assign access = reg_run & request_seen & ~acknowledge;

  // Acknowledge
  always_ff @(posedge clk) begin
    if (!reg_run) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Held request fields
  assign hold_write = request_hold[HOLD_WRITE];
  assign hold_addr  = request_hold[HOLD_WRITE-1:HOLD_ADDR];
  assign hold_wdata = request_hold[1:0];

  // Read multiplexer
  always_comb begin
    read_data     = '0;
    address_valid = 1'b1;
    case (hold_addr)
      ADDR_ID:         read_data = ID_VALUE;
      ADDR_CTRL:       read_data = {31'b0, llb_enable};
      ADDR_STATUS:     read_data = {30'b0, l2_error, 1'b0};
      ADDR_WALKS:      read_data = walk_count;
      ADDR_FAULTS:     read_data = fault_count;
      ADDR_LLB_HITS:   read_data = llb_hit_count;
      ADDR_SHOOTDOWNS: read_data = shootdown_count;
      default:         address_valid = 1'b0;
    endcase
  end

  // Response hold
  // No reset, because the APB side can still sample these flops for a few
  // pclk cycles after rst_n drops the acknowledge. They only load on access.
  always_ff @(posedge clk) begin
    if (access) begin
      response_hold <= {~address_valid, read_data};
    end
  end

  // Register writes
  assign ctrl_write   = access & hold_write & (hold_addr == ADDR_CTRL);
  assign status_clear = access & hold_write & (hold_addr == ADDR_STATUS) & hold_wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      llb_enable <= 1'b1;
    end else if (ctrl_write) begin
      llb_enable <= hold_wdata[0];
    end
  end

  // A new error in the cycle of its clear wins, to avoid losing the event
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      l2_error <= 1'b0;
    end else if (l2_error_event) begin
      l2_error <= 1'b1;
    end else if (status_clear) begin
      l2_error <= 1'b0;
    end
  end

  // Event registers
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      walk_event      <= '0;
      fault_event     <= '0;
      llb_hit_event   <= '0;
      shootdown_event <= 1'b0;
      l2_error_event  <= 1'b0;
    end else begin
      walk_event      <= ev_walk;
      fault_event     <= ev_fault;
      llb_hit_event   <= ev_llb_hit;
      shootdown_event <= ev_shootdown;
      l2_error_event  <= ev_l2_error;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      walk_count      <= '0;
      fault_count     <= '0;
      llb_hit_count   <= '0;
      shootdown_count <= '0;
    end else begin
      walk_count      <= walk_count + {29'b0, walk_event};
      fault_count     <= fault_count + {29'b0, fault_event};
      llb_hit_count   <= llb_hit_count + {30'b0, llb_hit_event};
      shootdown_count <= shootdown_count + {31'b0, shootdown_event};
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  request_after_release: assert property (
    @(posedge pclk) disable iff (!apb_run) !(start && acknowledge_seen)
  );

  ready_in_access_phase: assert property (
    @(posedge pclk) disable iff (!presetn_sync) !apb_pready || (apb_psel && apb_penable)
  );

endmodule
