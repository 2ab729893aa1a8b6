// ============================================================================
// ptw_ulc.sv  Fully associative upper-level cache
// ============================================================================

module ptw_ulc
  import ptw_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic       check_enable,
  input  logic              scan_en,

  // Lookup key in S1
  input  logic [ASID_W-1:0] lookup_asid,
  input  logic [17:0]       lookup_key,

  // Deepest hit in S3
  output logic              hit_l3,
  output logic              hit_l4,
  output logic [PPN_W-1:0]  hit_ppn,
  output logic [2:0]        hit_perm,

  // Fill from a walker
  input  logic              fill_valid,
  input  logic              fill_l3,
  input  logic [ASID_W-1:0] fill_asid,
  input  logic [17:0]       fill_key,
  input  logic [PPN_W-1:0]  fill_ppn,
  input  logic [2:0]        fill_perm,

  // Invalidation
  input  logic              inv_valid,
  input  logic [1:0]        inv_kind,
  input  logic [ASID_W-1:0] inv_asid,
  input  logic [17:0]       inv_key
);

  localparam int INDEX_W = $clog2(ENTRIES);

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_l3;
  logic [PPN_W-1:0]   entry_ppn [ENTRIES];
  logic [2:0]         entry_perm [ENTRIES];
  logic [ENTRIES-1:0] lookup_l3;
  logic [ENTRIES-1:0] lookup_l4;
  logic [ENTRIES-1:0] maint_asid_match;
  logic [ENTRIES-1:0] maint_cover;
  logic [ASID_W-1:0]  maint_asid;
  logic [17:0]        maint_key;

  logic [ENTRIES-1:0] fill_match;
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] rr_onehot;
  logic [ENTRIES-1:0] victim;
  logic [ENTRIES-1:0] write;
  logic [ENTRIES-1:0] clear;
  logic [INDEX_W-1:0] rr;
  logic               allocate;

  logic [ENTRIES-1:0] s2_l3;
  logic [ENTRIES-1:0] s2_l4;
  logic [ENTRIES-1:0] s2_written;
  logic [ENTRIES-1:0] live_l3;
  logic [ENTRIES-1:0] live_l4;
  logic [ENTRIES-1:0] select;
  logic [PPN_W-1:0]   select_ppn;
  logic [2:0]         select_perm;

  // Each bit checks the lower bits through its own OR tree. The shorter
  // v & -v form synthesizes to a ripple chain on the fill path.
  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] pick;
    logic [ENTRIES-1:0] lower;
    for (int i = 0; i < ENTRIES; i++) begin
      lower   = (ENTRIES'(1) << i) - 1'b1;
      pick[i] = request[i] & ~(|(request & lower));
    end
    return pick;
  endfunction

  // ==========================================================================
  // Entries
  // ==========================================================================
  assign maint_asid = inv_valid ? inv_asid : fill_asid;
  assign maint_key  = inv_valid ? inv_key : fill_key;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    ptw_ulc_entry u_entry (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .lookup_asid     (lookup_asid),
      .lookup_key      (lookup_key),
      .lookup_l3       (lookup_l3[i]),
      .lookup_l4       (lookup_l4[i]),
      .maint_asid      (maint_asid),
      .maint_key       (maint_key),
      .maint_asid_match(maint_asid_match[i]),
      .maint_cover     (maint_cover[i]),
      .write           (write[i]),
      .write_l3        (fill_l3),
      .write_asid      (fill_asid),
      .write_key       (fill_key),
      .write_ppn       (fill_ppn),
      .write_perm      (fill_perm),
      .clear           (clear[i]),
      .valid           (entry_valid[i]),
      .is_l3           (entry_l3[i]),
      .ppn             (entry_ppn[i]),
      .perm            (entry_perm[i])
    );
  end

  // ==========================================================================
  // Fill victim
  // ==========================================================================
  // A fill overwrites the entry that holds its key, so every key is held at
  // most once and a nocache walk replaces what it finds.
  assign fill_match = entry_valid & ~(entry_l3 ^ {ENTRIES{fill_l3}}) & maint_asid_match & maint_cover;
  assign entry_free = ~entry_valid;

  // Round-robin pointer
  always_comb begin
    rr_onehot = '0;
    rr_onehot[rr] = 1'b1;
  end

  always_comb begin
    if (|fill_match) begin
      victim = lowest_one(fill_match);
    end else if (|entry_free) begin
      victim = lowest_one(entry_free);
    end else begin
      victim = rr_onehot;
    end
  end

  assign write    = fill_valid ? victim : '0;
  assign allocate = fill_valid & ~(|fill_match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr <= '0;
    end else if (allocate && rr == INDEX_W'(ENTRIES - 1)) begin
      rr <= '0;
    end else if (allocate) begin
      rr <= rr + 1'b1;
    end
  end

  // ==========================================================================
  // Invalidation
  // ==========================================================================
  always_comb begin
    case (inv_kind)
      INV_ALL:     clear = '1;
      INV_ASID:    clear = maint_asid_match;
      INV_ASID_VA: clear = maint_asid_match & maint_cover;
      default:     clear = maint_cover;
    endcase
    if (!inv_valid) begin
      clear = '0;
    end
  end

  // ==========================================================================
  // Lookup, S1 to S3
  // ==========================================================================
  always_ff @(posedge clk) begin
    s2_l3      <= lookup_l3;
    s2_l4      <= lookup_l4;
    s2_written <= write | clear;
  end

  // An entry written in the compare cycle no longer holds the compared key
  assign live_l3 = s2_l3 & ~s2_written;
  assign live_l4 = s2_l4 & ~s2_written;
  assign select  = (|live_l3) ? live_l3 : live_l4;

  always_comb begin
    select_ppn  = '0;
    select_perm = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      select_ppn  = select_ppn | (entry_ppn[i] & {PPN_W{select[i]}});
      select_perm = select_perm | (entry_perm[i] & {3{select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    hit_l3   <= |live_l3;
    hit_l4   <= ~(|live_l3) & (|live_l4);
    hit_ppn  <= select_ppn;
    hit_perm <= select_perm;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(fill_valid && inv_valid));
      assert ((live_l3 & (live_l3 - 1'b1)) == '0);
      assert ((live_l4 & (live_l4 - 1'b1)) == '0);
    end
  end

endmodule
