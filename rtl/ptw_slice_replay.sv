// ============================================================================
// ptw_slice_replay.sv  Queue of lookups waiting for a walker or read slot
// ============================================================================

module ptw_slice_replay #(
  parameter int WIDTH = 104,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic      check_enable,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0]           count;
  logic [COUNT_W-1:0]           write_pos;
  logic [DEPTH-1:0][WIDTH-1:0]  entry;
  logic                         queue_clk;

  // ==========================================================================
  // Occupancy
  // ==========================================================================
  assign head_valid = (count != '0);
  assign write_pos  = count - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  // Entry 0 is the head, so a pop shifts the queue down by one
  ptw_clock_gate u_gate (
    .clk    (clk),
    .enable (push | pop),
    .scan_en(scan_en),
    .gclk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_pos == COUNT_W'(i)) begin
        entry[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  assign head_data = entry[0];

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(pop && count == '0));
      assert (!(push && !pop && count == COUNT_W'(DEPTH)));
    end
  end

endmodule
