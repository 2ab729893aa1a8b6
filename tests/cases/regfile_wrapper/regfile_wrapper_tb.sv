// ============================================================================
// regfile_wrapper_tb.sv  Testbench of the 128x64 array wrapper
// ============================================================================

`timescale 1ns / 1ps

module regfile_wrapper_tb #(
  parameter bit GATE_READ = 1'b1
);

  localparam real HALF_PERIOD   = 0.5;
  localparam real WATCHDOG_NS   = 20000.0;
  localparam int  RANDOM_CYCLES = 3000;

  // ==========================================================================
  // Clock
  // ==========================================================================
  logic clk = 1'b0;

  initial begin
    forever begin
      #(HALF_PERIOD);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        scan_en = 1'b0;
  logic        ce      = 1'b0;
  logic        we      = 1'b0;
  logic [6:0]  addr    = '0;
  logic [63:0] wdata   = '0;
  wire  [63:0] rdata;

  ptw_sram_128x64 #(
    .GATE_READ(GATE_READ)
  ) dut (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (ce),
    .we     (we),
    .addr   (addr),
    .wdata  (wdata),
    .rdata  (rdata)
  );

  // ==========================================================================
  // Macro pins
  // ==========================================================================
  int   read_edges  = 0;
  int   write_edges = 0;
  logic ren_seen;
  logic wen_seen;

  always @(posedge dut.u_macro.rclk) begin
    read_edges++;
  end

  always @(posedge dut.u_macro.wclk) begin
    write_edges++;
  end

  // Enables as the macro sees them at the rising edge
  always @(posedge clk) begin
    ren_seen = dut.u_macro.ren_in;
    wen_seen = dut.u_macro.wen_in;
  end

  // ==========================================================================
  // Reference
  // ==========================================================================
  logic [63:0] shadow  [0:127];
  bit          written [0:127];
  logic [63:0] held;
  bit          held_valid = 1'b0;

  int read_cycles  = 0;
  int write_cycles = 0;
  int idle_cycles  = 0;
  int scan_cycles  = 0;
  int data_checks  = 0;

  function automatic void fail(string step, string message);
    $display("ERROR at %0t: %s: %s", $time, step, message);
    $fatal(1, "BENCH FAIL");
  endfunction

  // ==========================================================================
  // Cycles
  // ==========================================================================
  // Inputs change just after the falling edge, and every pin is checked at
  // the next falling edge.
  task automatic cycle(string step, bit enable, bit write_enable, logic [6:0] address,
                       logic [63:0] data, bit scan = 1'b0);
    bit is_read;
    bit is_write;
    int read_expected;
    int write_expected;

    scan_en     = scan;
    ce          = enable;
    we          = write_enable;
    addr        = address;
    wdata       = data;
    read_edges  = 0;
    write_edges = 0;
    @(negedge clk);

    is_read        = enable && !write_enable;
    is_write       = enable && write_enable;
    read_expected  = (is_read || scan || !GATE_READ) ? 1 : 0;
    write_expected = (is_write || scan) ? 1 : 0;

    // Clocks and enables
    if (read_edges != read_expected) begin
      fail(step, $sformatf("rclk rose %0d times, expected %0d", read_edges, read_expected));
    end
    if (write_edges != write_expected) begin
      fail(step, $sformatf("wclk rose %0d times, expected %0d", write_edges, write_expected));
    end
    if (ren_seen !== is_read) begin
      fail(step, $sformatf("ren_in %b, expected %b", ren_seen, is_read));
    end
    if (wen_seen !== is_write) begin
      fail(step, $sformatf("wen_in %b, expected %b", wen_seen, is_write));
    end

    // Data
    if (is_write) begin
      shadow[address]  = data;
      written[address] = 1'b1;
    end
    if (is_read) begin
      held       = shadow[address];
      held_valid = written[address];
    end
    if (held_valid) begin
      if (rdata !== held) begin
        fail(step, $sformatf("rdata %h, expected %h", rdata, held));
      end
      data_checks++;
    end

    // Tally
    if (scan) begin
      scan_cycles++;
    end
    if (is_read) begin
      read_cycles++;
    end else if (is_write) begin
      write_cycles++;
    end else begin
      idle_cycles++;
    end
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  task automatic read(string step, int address, bit scan = 1'b0);
    cycle(step, 1'b1, 1'b0, 7'(address), random_word(), scan);
  endtask

  task automatic write(string step, int address, logic [63:0] data, bit scan = 1'b0);
    cycle(step, 1'b1, 1'b1, 7'(address), data, scan);
  endtask

  // Address and data move in idle cycles
  task automatic idle(string step, bit write_enable, bit scan = 1'b0);
    cycle(step, 1'b0, write_enable, 7'($urandom), random_word(), scan);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_idle();
    for (int count = 0; count < 4; count++) begin
      idle($sformatf("idle cycle %0d, we low", count), 1'b0);
    end
    for (int count = 0; count < 4; count++) begin
      idle($sformatf("idle cycle %0d, we high", count), 1'b1);
    end
  endtask

  task automatic test_write_read();
    int order [128];

    for (int address = 0; address < 128; address++) begin
      write($sformatf("write of row %0d", address), address, random_word());
      order[address] = address;
    end
    for (int address = 0; address < 128; address++) begin
      read($sformatf("read of row %0d", address), address);
    end
    order.shuffle();
    foreach (order[index]) begin
      read($sformatf("shuffled read of row %0d", order[index]), order[index]);
    end
  endtask

  task automatic test_hold();
    read("read of row 90", 90);
    for (int count = 0; count < 6; count++) begin
      idle($sformatf("idle cycle %0d after the read", count), 1'(count));
    end
    write("write of the held row", 90, random_word());
    write("write of another row", 3, random_word());
    idle("idle cycle after the writes", 1'b0);
    write("second write of the held row", 90, random_word());
    read("read of the rewritten row", 90);
    read("read of the other row", 3);

    // Alternating reads and writes of one row
    for (int step = 0; step < 4; step++) begin
      write($sformatf("write %0d of row 64", step), 64, random_word());
      read($sformatf("read %0d of row 64", step), 64);
    end

    // Back-to-back reads
    for (int step = 0; step < 8; step++) begin
      read($sformatf("back-to-back read %0d", step), $urandom_range(0, 127));
    end
  endtask

  // Both gates pass the clock while scan_en is high, and the enables still
  // decide what the macro does.
  task automatic test_scan();
    read("read of row 17", 17);
    idle("scan idle cycle, we low", 1'b0, 1'b1);
    idle("scan idle cycle, we high", 1'b1, 1'b1);
    write("scan write of the held row", 17, random_word(), 1'b1);
    write("scan write of another row", 18, random_word(), 1'b1);
    read("scan read of row 17", 17, 1'b1);
    read("scan read of row 18", 18, 1'b1);
    idle("idle cycle after scan", 1'b0);
    read("read after scan", 17);
  endtask

  // A quarter of the accesses reuse the last address
  task automatic test_random();
    logic [6:0] address = '0;
    bit         enable;
    bit         write_enable;
    bit         scan;

    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      enable       = ($urandom_range(0, 3) != 0);
      write_enable = 1'($urandom_range(0, 1));
      scan         = ($urandom_range(0, 15) == 0);
      if ($urandom_range(0, 3) != 0) begin
        address = 7'($urandom);
      end
      cycle($sformatf("random cycle %0d", count), enable, write_enable, address, random_word(), scan);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    $display("GATE_READ %0d", GATE_READ);

    test_idle();
    test_write_read();
    test_hold();
    test_scan();
    test_random();

    $display("%0d read, %0d write, %0d idle and %0d scan cycles, %0d data checks",
             read_cycles, write_cycles, idle_cycles, scan_cycles, data_checks);
    if (data_checks < RANDOM_CYCLES) begin
      fail("end", $sformatf("only %0d data checks", data_checks));
    end
    $display("BENCH PASS");
    $finish;
  end

  // Run time limit
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog", "run time limit reached");
  end

endmodule
