// ============================================================================
// korat_ptw_xcheck_tb.sv  Four-state reset check of the walker
// ============================================================================

`timescale 1ns / 1ps

module korat_ptw_xcheck_tb;

  import ptw_pkg::*;

  localparam int RESET_CYCLES  = 32;
  localparam int PRESET_CYCLES = 2;
  localparam int RUN_CYCLES    = 600;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int   cycle = 0;
  int   pcycle = 0;
  int   errors = 0;

  always #0.588 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // ==========================================================================
  // Device under test, inputs idle
  // ==========================================================================
  logic [3:0]   core_req_ready;
  logic [3:0]   core_rsp_valid;
  logic         l2_req_valid;
  logic         inv_req_ready;
  logic         inv_done;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [24:0]  scan_out;

  korat_ptw dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .core_req_valid  (4'h0),
    .core_req_ready  (core_req_ready),
    .core_req_id     (24'h0),
    .core_req_vpn    (144'h0),
    .core_req_asid   (48'h0),
    .core_req_root   (160'h0),
    .core_req_access (12'h0),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp_ready  (4'hF),
    .core_rsp_id     (),
    .core_rsp_ppn    (),
    .core_rsp_size   (),
    .core_rsp_perm   (),
    .core_rsp_fault  (),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (1'b1),
    .l2_req_id       (),
    .l2_req_addr     (),
    .l2_req_atomic   (),
    .l2_req_cmp      (),
    .l2_req_data     (),
    .l2_fill_valid   (1'b0),
    .l2_fill_id      (4'h0),
    .l2_fill_data    (256'h0),
    .l2_fill_error   (1'b0),
    .l2_fill_poison  (1'b0),
    .inv_req_valid   (1'b0),
    .inv_req_ready   (inv_req_ready),
    .inv_req_kind    (2'd0),
    .inv_req_asid    (12'h0),
    .inv_req_vpn     (36'h0),
    .inv_done        (inv_done),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'h000),
    .apb_pwdata      (32'h0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_in         (25'h0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  // clk outputs are judged from the fourth edge of the reset on, when the
  // synchronizer has passed it and the synchronous reset has acted.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= 4 && ^{core_req_ready, core_rsp_valid, l2_req_valid, inv_req_ready, inv_done} === 1'bx) begin
      errors <= errors + 1;
      $display("ERROR cycle %0d: unknown control output: core_req_ready %b core_rsp_valid %b l2_req_valid %b inv_req_ready %b inv_done %b",
               cycle, core_req_ready, core_rsp_valid, l2_req_valid, inv_req_ready, inv_done);
    end
  end

  always @(posedge pclk) begin
    pcycle <= pcycle + 1;
    if (pcycle >= 4 && ^{apb_pready, apb_pslverr} === 1'bx) begin
      errors <= errors + 1;
      $display("ERROR pclk cycle %0d: unknown apb_pready %b or apb_pslverr %b", pcycle, apb_pready, apb_pslverr);
    end
  end

  initial begin
    fork
      begin
        repeat (PRESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (RUN_CYCLES) @(negedge clk);

    // One read of ID
    @(negedge pclk);
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && pcycle < 1000) begin
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1 || apb_prdata !== 32'h4B50_5701) begin
      errors++;
      $display("ERROR: ID read gave pready %b data %h", apb_pready, apb_prdata);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(negedge pclk);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
