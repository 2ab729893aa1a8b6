// ============================================================================
// ptw_slice_xcheck_tb.sv  Four-state reset check of one slice
// ============================================================================

`timescale 1ns / 1ps

module ptw_slice_xcheck_tb;

  import ptw_pkg::*;

  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES   = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.588 clk = ~clk;

  // ==========================================================================
  // Device under test, inputs idle
  // ==========================================================================
  logic                  req_valid = 1'b0;
  logic                  req_ready;
  logic [PTE_ADDR_W-1:0] pte_req_addr;
  logic                  pte_req_valid;
  logic                  pte_req_ready = 1'b1;
  logic [1:0]            pte_req_level;
  logic                  pte_done_valid;
  logic                  inv_ready;
  logic                  inv_ack;
  logic [3:0]            scan_out;

  ptw_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_tag         (5'd3),
    .req_vpn         (36'h0),
    .req_asid        (12'h005),
    .req_root        (40'h00_0000_1000),
    .req_access      (3'b000),
    .req_nocache     (1'b0),
    .pte_req_valid   (pte_req_valid),
    .pte_req_ready   (pte_req_ready),
    .pte_req_tag     (),
    .pte_req_walker  (),
    .pte_req_level   (pte_req_level),
    .pte_req_addr    (pte_req_addr),
    .pte_req_access  (),
    .pte_req_perm    (),
    .pte_req_cached  (),
    .pte_req_nocache (),
    .pte_rsp_valid   (1'b0),
    .pte_rsp_walker  (2'd0),
    .pte_rsp_data    (64'h0),
    .pte_rsp_done    (1'b0),
    .pte_done_valid  (pte_done_valid),
    .pte_done_ready  (1'b1),
    .pte_done_tag    (),
    .inv_valid       (1'b0),
    .inv_ready       (inv_ready),
    .inv_kind        (2'd0),
    .inv_asid        (12'h0),
    .inv_vpn         (36'h0),
    .inv_ack         (inv_ack),
    .scan_en         (1'b0),
    .scan_in         (4'h0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Outputs are judged from the second edge of the reset on, when the
  // synchronous reset has acted.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= 2 && ^{req_ready, pte_req_valid, pte_done_valid, inv_ready, inv_ack} === 1'bx) begin
      errors <= errors + 1;
      $display("ERROR cycle %0d: unknown control output: req_ready %b pte_req_valid %b pte_done_valid %b inv_ready %b inv_ack %b",
               cycle, req_ready, pte_req_valid, pte_done_valid, inv_ready, inv_ack);
    end
  end

  // A walk after the sweep must start from the root, whatever the tag SRAMs held
  logic seen_read = 1'b0;
  always @(posedge clk) begin
    if (rst_n && pte_req_valid === 1'b1 && !seen_read) begin
      seen_read <= 1'b1;
      if (pte_req_level !== 2'd3 || pte_req_addr !== {40'h00_0000_1000, 9'h000}) begin
        errors <= errors + 1;
        $display("ERROR cycle %0d: first read level %0d address %h, a root read was expected", cycle, pte_req_level,
                 pte_req_addr);
      end
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    while (req_ready !== 1'b1 && cycle < RESET_CYCLES + RUN_CYCLES) begin
      @(negedge clk);
    end
    req_valid = 1'b1;
    @(posedge clk);
    while (req_ready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    req_valid = 1'b0;
    repeat (40) @(negedge clk);
    if (!seen_read) begin
      errors++;
      $display("ERROR: no PTE read after the sweep");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
