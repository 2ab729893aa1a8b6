// ============================================================================
// ptw_pde_cache.sv  Four-way PDE cache with tag and pointer SRAMs
// ============================================================================

module ptw_pde_cache
  import ptw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic       check_enable,
  input  logic              scan_en,

  // Row read in S1
  input  logic              read_tag,
  input  logic              read_ptr,
  input  logic [6:0]        read_set,

  // Tag compare in S2
  input  logic              s2_fill,
  input  logic [ASID_W-1:0] s2_asid,
  input  logic [17:0]       s2_key,

  // Way select in S3
  input  logic              s3_lookup,
  output logic              hit,
  output logic [PPN_W-1:0]  hit_ppn,
  output logic [2:0]        hit_perm,

  // Fill in S3
  input  logic              s3_fill,
  input  logic              s3_nocache,
  input  logic [6:0]        s3_set,
  input  logic [ASID_W-1:0] s3_asid,
  input  logic [17:0]       s3_key,
  input  logic              s3_shared,
  input  logic [PPN_W-1:0]  s3_ppn,
  input  logic [2:0]        s3_perm,
  output logic              fill_done,
  output logic              write_busy,

  // Invalidating writes
  input  logic              sweep_write,
  input  logic [6:0]        sweep_row
);

  localparam int WORD_W = PPN_W + 3;

  logic [1:0]          tag_ce;
  logic [1:0]          tag_we;
  logic [1:0]          tag_write;
  logic [6:0]          tag_addr;
  logic [63:0]         tag_wdata;
  logic [63:0]         tag_rdata [2];
  logic [3:0]          ptr_ce;
  logic [3:0]          ptr_we;
  logic [6:0]          ptr_addr;
  logic [63:0]         ptr_wdata;
  logic [63:0]         ptr_rdata [PDE_WAYS];

  logic [31:0]         way_tag [PDE_WAYS];
  logic [PDE_WAYS-1:0] way_valid;
  logic [PDE_WAYS-1:0] way_key_match;
  logic [PDE_WAYS-1:0] way_hit;

  logic [PDE_WAYS-1:0] hit_vec;
  logic [PDE_WAYS*WORD_W-1:0] word;
  logic [PDE_WAYS-1:0] first_hit;
  logic [1:0]          first_hit_way;

  logic [PDE_WAYS-1:0] way_free;
  logic [1:0]          free_way;
  logic                fill_drop;
  logic [2:0]          plru_bits;
  logic [1:0]          plru_way;
  logic [1:0]          victim;
  logic [31:0]         new_tag;
  logic [63:0]         new_row;
  logic                fill_write;
  logic                fill_clk;
  logic [6:0]          write_set;
  logic [1:0]          write_way;
  logic [63:0]         write_row;
  logic [WORD_W-1:0]   write_word;

  logic [PDE_SETS-1:0][2:0] plru;
  logic                touch;
  logic [1:0]          touch_way;
  logic [2:0]          touch_bits;
  logic                plru_load;
  logic                plru_clk;

  // ==========================================================================
  // SRAM ports
  // ==========================================================================
  // Tag SRAMs
  assign tag_write[0] = write_busy & ~write_way[1];
  assign tag_write[1] = write_busy & write_way[1];
  assign tag_ce       = {2{read_tag | sweep_write}} | tag_write;
  assign tag_we       = {2{sweep_write}} | tag_write;
  assign tag_addr     = sweep_write ? sweep_row : (write_busy ? write_set : read_set);
  assign tag_wdata    = sweep_write ? 64'd0 : write_row;

  // Pointer SRAMs
  for (genvar w = 0; w < PDE_WAYS; w++) begin : g_ptr_port
    assign ptr_we[w] = write_busy & (write_way == 2'(w));
    assign ptr_ce[w] = read_ptr | ptr_we[w];
  end

  assign ptr_addr  = write_busy ? write_set : read_set;
  assign ptr_wdata = {{(64 - WORD_W){1'b0}}, write_word};

  ptw_sram_128x64 u_pde_tag0 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (tag_ce[0]),
    .we   (tag_we[0]),
    .addr (tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata[0])
  );

  ptw_sram_128x64 u_pde_tag1 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (tag_ce[1]),
    .we   (tag_we[1]),
    .addr (tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata[1])
  );

  ptw_sram_128x64 u_pde_ptr0 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (ptr_ce[0]),
    .we   (ptr_we[0]),
    .addr (ptr_addr),
    .wdata(ptr_wdata),
    .rdata(ptr_rdata[0])
  );

  ptw_sram_128x64 u_pde_ptr1 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (ptr_ce[1]),
    .we   (ptr_we[1]),
    .addr (ptr_addr),
    .wdata(ptr_wdata),
    .rdata(ptr_rdata[1])
  );

  ptw_sram_128x64 u_pde_ptr2 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (ptr_ce[2]),
    .we   (ptr_we[2]),
    .addr (ptr_addr),
    .wdata(ptr_wdata),
    .rdata(ptr_rdata[2])
  );

  ptw_sram_128x64 u_pde_ptr3 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (ptr_ce[3]),
    .we   (ptr_we[3]),
    .addr (ptr_addr),
    .wdata(ptr_wdata),
    .rdata(ptr_rdata[3])
  );

  // ==========================================================================
  // Tag compare, S2
  // ==========================================================================
  // Each way's ASID match is kept as its own net so that a metal change can
  // OR the stored shared bit into it. Nothing else may sit between the
  // compare and the hit-vector register, which must keep its ECO slack.
  (* keep *) logic [PDE_WAYS-1:0] way_asid_match;

  for (genvar w = 0; w < PDE_WAYS; w++) begin : g_way
    assign way_tag[w]        = tag_rdata[w / 2][32 * (w % 2) +: 32];
    assign way_valid[w]      = way_tag[w][31];
    assign way_asid_match[w] = (way_tag[w][29:18] == s2_asid);
    assign way_key_match[w]  = (way_tag[w][17:0] == s2_key);
    assign way_hit[w]        = way_valid[w] & way_asid_match[w] & way_key_match[w];
  end

  // A fill carries the tag words to S3 in place of the pointer words
  always_ff @(posedge clk) begin
    hit_vec <= way_hit;
    for (int w = 0; w < PDE_WAYS; w++) begin
      word[w*WORD_W +: WORD_W] <= s2_fill ? {{(WORD_W - 32){1'b0}}, way_tag[w]} : ptr_rdata[w][WORD_W-1:0];
    end
  end

  // ==========================================================================
  // Way select, S3
  // ==========================================================================
  assign hit           = |hit_vec;
  assign first_hit     = hit_vec & (~hit_vec + 1'b1);
  assign first_hit_way = {first_hit[3] | first_hit[2], first_hit[3] | first_hit[1]};

  always_comb begin
    hit_ppn  = '0;
    hit_perm = '0;
    for (int w = 0; w < PDE_WAYS; w++) begin
      hit_ppn  = hit_ppn | (word[w*WORD_W +: PPN_W] & {PPN_W{first_hit[w]}});
      hit_perm = hit_perm | (word[w*WORD_W+PPN_W +: 3] & {3{first_hit[w]}});
    end
  end

  // ==========================================================================
  // Fill, S3
  // ==========================================================================
  // A present tag drops the fill, except for a nocache walk, which rewrites
  // the matching way with what it read.
  for (genvar w = 0; w < PDE_WAYS; w++) begin : g_free
    assign way_free[w] = ~word[w*WORD_W+31];
  end

  assign fill_drop  = hit & ~s3_nocache;
  assign plru_bits  = plru[s3_set];
  assign plru_way   = plru_bits[0] ? {1'b1, plru_bits[2]} : {1'b0, plru_bits[1]};

  always_comb begin
    free_way = 2'd3;
    for (int w = PDE_WAYS - 1; w >= 0; w--) begin
      if (way_free[w]) begin
        free_way = 2'(w);
      end
    end
  end

  always_comb begin
    if (hit) begin
      victim = first_hit_way;
    end else if (|way_free) begin
      victim = free_way;
    end else begin
      victim = plru_way;
    end
  end

  // Merged tag row
  assign new_tag = {1'b1, s3_shared, s3_asid, s3_key};

  always_comb begin
    if (victim[0]) begin
      new_row = {new_tag, word[{victim[1], 1'b0} * WORD_W +: 32]};
    end else begin
      new_row = {word[{victim[1], 1'b1} * WORD_W +: 32], new_tag};
    end
  end

  // Write register
  assign fill_write = s3_fill & ~fill_drop;

  ptw_clock_gate u_fill_gate (
    .clk    (clk),
    .enable (fill_write),
    .scan_en(scan_en),
    .gclk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    write_set  <= s3_set;
    write_way  <= victim;
    write_row  <= new_row;
    write_word <= {s3_perm, s3_ppn};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
    end else begin
      write_busy <= fill_write;
    end
  end

  assign fill_done = (s3_fill & fill_drop) | write_busy;

  // ==========================================================================
  // Tree pseudo-LRU
  // ==========================================================================
  // Bit 0 selects the half that holds the next victim. Bit 1 then selects
  // between ways 0 and 1, bit 2 between ways 2 and 3.
  assign touch     = (s3_lookup & hit) | fill_write;
  assign touch_way = s3_fill ? victim : first_hit_way;

  always_comb begin
    touch_bits = plru_bits;
    if (touch_way[1]) begin
      touch_bits[0] = 1'b0;
      touch_bits[2] = ~touch_way[0];
    end else begin
      touch_bits[0] = 1'b1;
      touch_bits[1] = ~touch_way[0];
    end
  end

  // The reset is part of the gate's enable, so that the array still clears
  // with the gate closed to lookups.
  assign plru_load = touch | ~rst_n;

  ptw_clock_gate u_plru_gate (
    .clk    (clk),
    .enable (plru_load),
    .scan_en(scan_en),
    .gclk   (plru_clk)
  );

  always_ff @(posedge plru_clk) begin
    if (!rst_n) begin
      plru <= '0;
    end else if (touch) begin
      plru[s3_set] <= touch_bits;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!((read_tag || read_ptr) && (write_busy || sweep_write)));
      assert (!(s3_fill && s3_lookup));
      assert (!(write_busy && sweep_write));
    end
  end

endmodule
