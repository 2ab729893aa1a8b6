// ============================================================================
// ptw_fifo2.sv  Two-entry FIFO with registered ready
// ============================================================================

module ptw_fifo2 #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,

  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_data
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] storage [2];
  logic             write_pointer;
  logic             read_pointer;
  logic             push;
  logic             pop;

  assign push      = push_valid & push_ready;
  assign pop       = pop_valid & pop_ready;
  assign pop_valid = (count != 2'd0);
  assign pop_data  = storage[read_pointer];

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
      count         <= 2'd0;
      push_ready    <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      count         <= count_next;
      push_ready    <= (count_next != 2'd2);
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  // Words are written by pointer, so the pop, which arrives late, only
  // moves the read pointer
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  count_in_range : assert property (@(posedge clk) disable iff (!rst_n) count != 2'd3);

endmodule
