// ============================================================================
// ptw_slice_skid.sv  Two-entry buffer with registered space flag
// ============================================================================

module ptw_slice_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic      check_enable,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_space,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             drain;
  logic             head_load;
  logic             spare_load;
  logic             head_clk;
  logic             spare_clk;

  assign drain      = out_valid & out_ready;
  assign head_load  = (~out_valid | drain) & (spare_valid | in_valid);
  assign spare_load = in_valid & out_valid & ~drain;
  assign in_space   = ~spare_valid;

  // ==========================================================================
  // Valid flags
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid   <= (out_valid & ~drain) | spare_valid | in_valid;
      spare_valid <= spare_valid ? (out_valid & ~drain) : spare_load;
    end
  end

  // ==========================================================================
  // Data
  // ==========================================================================
  ptw_clock_gate u_head_gate (
    .clk    (clk),
    .enable (head_load),
    .scan_en(scan_en),
    .gclk   (head_clk)
  );

  ptw_clock_gate u_spare_gate (
    .clk    (clk),
    .enable (spare_load),
    .scan_en(scan_en),
    .gclk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(in_valid && spare_valid));
    end
  end

endmodule
