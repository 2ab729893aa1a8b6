// ============================================================================
// ptw_sram_128x64.sv  Single-port 128x64 wrapper on the register file
// ============================================================================

module ptw_sram_128x64 #(
  parameter bit GATE_READ = 1'b1
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic read;
  logic write;
  logic read_clock;
  logic write_clock;

  assign read  = ce & ~we;
  assign write = ce & we;

  // ==========================================================================
  // Port clocks
  // ==========================================================================
  // With GATE_READ clear the read clock runs free and ren_in alone keeps the
  // read data, for an array whose read enable is too late for the gate.
  if (GATE_READ) begin : g_read_gate
    ptw_clock_gate u_read_gate (
      .clk    (clk),
      .enable (read),
      .scan_en(scan_en),
      .gclk   (read_clock)
    );
  end else begin : g_read_free
    assign read_clock = clk;
  end

  ptw_clock_gate u_write_gate (
    .clk    (clk),
    .enable (write),
    .scan_en(scan_en),
    .gclk   (write_clock)
  );

  // ==========================================================================
  // Macro
  // ==========================================================================
  // Both ports share the one address, and a write always covers the whole row
  fakeregfile_128x64 u_macro (
    .rclk     (read_clock),
    .wclk     (write_clock),
    .ren_in   (read),
    .wen_in   (write),
    .raddr_in (addr),
    .waddr_in (addr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata)
  );

endmodule
