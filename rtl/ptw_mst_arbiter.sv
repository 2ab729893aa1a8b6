// ============================================================================
// ptw_mst_arbiter.sv  Round-robin pick of one table entry
// ============================================================================

module ptw_mst_arbiter #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  function automatic logic [WIDTH-1:0] below_set(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < WIDTH; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return below;
  endfunction

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;

  assign masked = request & after_last;
  assign grant  = (masked != '0) ? (masked & ~below_set(masked)) : (request & ~below_set(request));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (advance && (request != '0)) begin
      after_last <= below_set(grant);
    end
  end

endmodule
