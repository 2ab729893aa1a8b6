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

  // Each bit reduces the whole mask below it, to avoid a ripple chain
  function automatic logic [WIDTH-1:0] below_set(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] below;
    for (int i = 0; i < WIDTH; i++) begin
      below[i] = (bits & ((WIDTH'(1) << i) - WIDTH'(1))) != '0;
    end
    return below;
  endfunction

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] request_below;
  logic             masked_any;

  assign masked        = request & after_last;
  assign masked_any    = masked != '0;
  assign masked_below  = below_set(masked);
  assign request_below = below_set(request);
  assign grant         = masked_any ? (masked & ~masked_below) : (request & ~request_below);

  // The bits above the grant are the bits with a request below them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (advance && (request != '0)) begin
      after_last <= masked_any ? masked_below : request_below;
    end
  end

endmodule
