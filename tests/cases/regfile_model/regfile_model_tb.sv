// ============================================================================
// regfile_model_tb.sv  Testbench of the register-file model
// ============================================================================

`timescale 1ns / 1ps

module regfile_model_tb;

  localparam real         HALF_PERIOD = 0.5;
  localparam real         WATCHDOG_NS = 20000.0;
  localparam logic [63:0] WORD_A      = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] WORD_B      = 64'hFEDC_BA98_7654_3210;
  localparam logic [63:0] WORD_C      = 64'h5A5A_0F0F_C3C3_9696;
  localparam logic [63:0] WORD_D      = 64'h0BAD_F00D_DEAD_BEEF;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both port clocks come from clk through one OR gate each. For a fixed
  // order of the two edges, an early input raises one port clock first and
  // clk follows in the NBA region of the same time step.
  logic  clk         = 1'b0;
  logic  read_early  = 1'b0;
  logic  write_early = 1'b0;
  wire   rclk        = clk | read_early;
  wire   wclk        = clk | write_early;
  string order       = "shared";

  initial begin
    forever begin
      #(HALF_PERIOD);
      case (order)
        "read_first":  read_early  = 1'b1;
        "write_first": write_early = 1'b1;
        default:       clk         = 1'b1;
      endcase
      #(HALF_PERIOD);
      clk         = 1'b0;
      read_early  = 1'b0;
      write_early = 1'b0;
    end
  end

  // A process of its own raises clk, because Verilator 5.046 loses the
  // second edge when the generator waits #0 between the two.
  always @(posedge read_early or posedge write_early) begin
    clk <= 1'b1;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        ren   = 1'b0;
  logic        wen   = 1'b0;
  logic [6:0]  raddr = '0;
  logic [6:0]  waddr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '0;
  wire  [63:0] rdata;

  fakeregfile_128x64 u_regfile (
    .rdata_out(rdata),
    .wdata_in (wdata),
    .raddr_in (raddr),
    .waddr_in (waddr),
    .wmask_in (wmask),
    .wen_in   (wen),
    .ren_in   (ren),
    .wclk     (wclk),
    .rclk     (rclk)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int   errors = 0;
  logic never_driven;
  bit   four_state;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endfunction

  function automatic void expect_word(string step, logic [63:0] expected);
    if (rdata !== expected) begin
      fail($sformatf("%s: rdata_out %h, expected %h", step, rdata, expected));
    end
  endfunction

  // A two-state simulator turns X into some value, so there the check is
  // that the output is neither the held word nor the word at the address.
  function automatic void expect_unknown(string step, logic [63:0] held, logic [63:0] stored);
    if (four_state) begin
      if (rdata !== {64{1'bx}}) begin
        fail($sformatf("%s: rdata_out %h, expected all X", step, rdata));
      end else begin
        $display("%s: rdata_out all X", step);
      end
    end else if (rdata === held || rdata === stored) begin
      fail($sformatf("%s: rdata_out %h, expected neither %h nor %h", step, rdata, held, stored));
    end else begin
      $display("%s: rdata_out %h, neither held nor stored word", step, rdata);
    end
  endfunction

  // ==========================================================================
  // Cycles
  // ==========================================================================
  // Inputs change after the falling edge and outputs are checked there
  task automatic tick();
    @(negedge clk);
  endtask

  task automatic write(int address, logic [63:0] data, logic [63:0] mask = '1);
    wen   = 1'b1;
    waddr = 7'(address);
    wdata = data;
    wmask = mask;
    tick();
    wen   = 1'b0;
  endtask

  task automatic read(int address);
    ren   = 1'b1;
    raddr = 7'(address);
    tick();
    ren   = 1'b0;
  endtask

  // Idle cycles move every input but the enables
  task automatic idle(int cycles);
    repeat (cycles) begin
      raddr = 7'($urandom);
      waddr = 7'($urandom);
      wdata = {$urandom, $urandom};
      wmask = {$urandom, $urandom};
      tick();
    end
  endtask

  function automatic logic [63:0] pattern(int address);
    return {32'(address) * 32'h9E37_79B9, ~(32'(address) * 32'h85EB_CA6B)};
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_good();
    logic [63:0] shadow [0:127];
    logic [63:0] held;
    logic [63:0] masks  [5] = '{64'h0000_0000_FFFF_FFFF, 64'hFFFF_0000_0000_0000,
                                64'hAAAA_AAAA_AAAA_AAAA, 64'h8000_0000_0000_0001, 64'h0};

    // Full-mask writes and reads of every row
    for (int address = 0; address < 128; address++) begin
      shadow[address] = pattern(address);
      write(address, shadow[address]);
    end
    for (int address = 0; address < 128; address++) begin
      read(address);
      expect_word($sformatf("read of row %0d", address), shadow[address]);
    end

    // Partial masks
    foreach (masks[m]) begin
      write(37, WORD_C ^ 64'(m), masks[m]);
      shadow[37] = (shadow[37] & ~masks[m]) | ((WORD_C ^ 64'(m)) & masks[m]);
      read(37);
      expect_word($sformatf("read after mask %h", masks[m]), shadow[37]);
    end

    // Held word
    read(90);
    held = shadow[90];
    expect_word("read of row 90", held);
    for (int cycle = 0; cycle < 4; cycle++) begin
      idle(1);
      expect_word($sformatf("idle cycle %0d", cycle), held);
    end
    write(90, WORD_D);
    expect_word("write of the held row", held);
    write(3, WORD_A);
    expect_word("write of another row", held);
    idle(2);
    expect_word("idle after the writes", held);
    read(90);
    expect_word("read of the rewritten row", WORD_D);
    read(3);
    expect_word("read of the other row", WORD_A);

    // Alternating reads and writes of one row
    for (int step = 0; step < 4; step++) begin
      write(64, WORD_B ^ 64'(step));
      read(64);
      expect_word($sformatf("read after write %0d", step), WORD_B ^ 64'(step));
    end
  endtask

  // A clash gives unknown data, which the next read replaces. The write
  // itself takes effect.
  task automatic test_read_write();
    write(5, WORD_A);
    write(77, WORD_B);
    read(5);
    expect_word("read of row 5", WORD_A);

    ren   = 1'b1;
    raddr = 7'd77;
    wen   = 1'b1;
    waddr = 7'd5;
    wdata = WORD_C;
    wmask = '1;
    tick();
    ren   = 1'b0;
    wen   = 1'b0;
    expect_unknown("after the clash", WORD_A, WORD_B);
    idle(2);
    expect_unknown("idle after the clash", WORD_A, WORD_B);
    write(9, WORD_D);
    expect_unknown("write after the clash", WORD_A, WORD_B);

    read(77);
    expect_word("read of row 77", WORD_B);
    read(5);
    expect_word("read of the row written in the clash", WORD_C);
  endtask

  // The expectation is wrong on purpose: a write without a read must leave
  // rdata_out alone, so this test fails.
  task automatic test_wrong_hold();
    write(5, WORD_A);
    read(5);
    expect_word("read of row 5", WORD_A);
    write(5, WORD_B);
    expect_word("write without a read", WORD_B);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string test_name;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "good";
    end
    void'($value$plusargs("order=%s", order));
    four_state = $isunknown(never_driven);
    $display("test %s, order %s, %0s simulator", test_name, order, four_state ? "four-state" : "two-state");

    if (!(order inside {"shared", "read_first", "write_first"})) begin
      fail($sformatf("unknown order %s", order));
    end else begin
      case (test_name)
        "good":       test_good();
        "read_write": test_read_write();
        "wrong_hold": test_wrong_hold();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
    end

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL (%0d errors)", errors);
    end
  end

  // Run time limit
  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "BENCH FAIL (watchdog)");
  end

endmodule
