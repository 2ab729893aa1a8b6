// ============================================================================
// ptw_fifo2.sv  Two-entry FIFO with registered head
// ============================================================================

module ptw_fifo2 #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,

  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_data
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] tail;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             head_clock;
  logic             tail_clock;

  assign push      = push_valid & push_ready;
  assign pop       = pop_valid & pop_ready;
  assign pop_valid = (count != 2'd0);
  assign pop_data  = head;

  // ==========================================================================
  // Occupancy
  // ==========================================================================
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // Ready comes from a flop, so it is low during reset and never depends on push_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= 2'd0;
      push_ready <= 1'b0;
    end else begin
      count      <= count_next;
      push_ready <= (count_next != 2'd2);
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  // The head is read straight from its flops. An empty or popped head
  // reloads, from the tail when two words are held and else from the input.
  assign head_load = pop | ~pop_valid;

  ptw_clock_gate u_head_gate (
    .clk    (clk),
    .enable (head_load),
    .scan_en(scan_en),
    .gclk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (count == 2'd2) begin
      head <= tail;
    end else begin
      head <= push_data;
    end
  end

  ptw_clock_gate u_tail_gate (
    .clk    (clk),
    .enable (push),
    .scan_en(scan_en),
    .gclk   (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    tail <= push_data;
  end

  count_in_range : assert property (@(posedge clk) disable iff (!rst_n) count != 2'd3);

endmodule
