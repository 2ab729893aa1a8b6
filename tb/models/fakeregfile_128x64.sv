// ============================================================================
// fakeregfile_128x64.sv  Simulation model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  output wire [63:0] rdata_out,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [63:0] mem [0:127];
  reg [63:0] read_word;
  reg [6:0]  read_address;
  reg [6:0]  write_address;

  // Each port keeps the time of its last access. The two clocks can rise in
  // one time step in either order, so the times are compared only once both
  // have settled.
  realtime read_time;
  realtime write_time;
  realtime clash_time;

  // No access yet
  initial begin
    read_time  = -1.0;
    write_time = -2.0;
    clash_time = -3.0;
  end

  // A read that shares its edge with a write stays unknown until the next
  // read. The write itself takes effect.
  assign rdata_out = (read_time == clash_time) ? {64{1'bx}} : read_word;

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      write_time    <= $realtime;
      write_address <= waddr_in;
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port, held through idle cycles and writes
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time    <= $realtime;
      read_address <= raddr_in;
      read_word    <= mem[raddr_in];
    end
  end

  // Read and write in one cycle
  always @(read_time or write_time) begin
    if (read_time == write_time) begin
      clash_time = read_time;
    end
    assert (read_time != write_time)
      else $error("%m: read of address %0d and write of address %0d in one cycle", read_address, write_address);
  end

endmodule
