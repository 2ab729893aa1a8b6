// ============================================================================
// ptw_ulc_entry.sv  One upper-level cache entry with its compares
// ============================================================================

module ptw_ulc_entry
  import ptw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Lookup compare
  input  logic [ASID_W-1:0] lookup_asid,
  input  logic [17:0]       lookup_key,
  output logic              lookup_l3,
  output logic              lookup_l4,

  // Fill and invalidation compare
  input  logic [ASID_W-1:0] maint_asid,
  input  logic [17:0]       maint_key,
  output logic              maint_asid_match,
  output logic              maint_cover,

  // Write and clear
  input  logic              write,
  input  logic              write_l3,
  input  logic [ASID_W-1:0] write_asid,
  input  logic [17:0]       write_key,
  input  logic [PPN_W-1:0]  write_ppn,
  input  logic [2:0]        write_perm,
  input  logic              clear,

  // Stored entry
  output logic              valid,
  output logic              is_l3,
  output logic [PPN_W-1:0]  ppn,
  output logic [2:0]        perm
);

  logic [ASID_W-1:0] asid;
  logic [17:0]       key;
  logic              entry_clk;
  logic              lookup_asid_match;
  logic              lookup_upper_match;
  logic              lookup_lower_match;
  logic              maint_upper_match;
  logic              maint_lower_match;

  // ==========================================================================
  // Storage
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (write) begin
      valid <= 1'b1;
    end else if (clear) begin
      valid <= 1'b0;
    end
  end

  ptw_clock_gate u_gate (
    .clk    (clk),
    .enable (write),
    .scan_en(scan_en),
    .gclk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    is_l3 <= write_l3;
    asid  <= write_asid;
    key   <= write_key;
    ppn   <= write_ppn;
    perm  <= write_perm;
  end

  // ==========================================================================
  // Compares
  // ==========================================================================
  // Key bits 17:9 are VPN[35:27], bits 8:0 are VPN[26:18]
  assign lookup_asid_match  = (asid == lookup_asid);
  assign lookup_upper_match = (key[17:9] == lookup_key[17:9]);
  assign lookup_lower_match = (key[8:0] == lookup_key[8:0]);
  assign lookup_l4          = valid & ~is_l3 & lookup_asid_match & lookup_upper_match;
  assign lookup_l3          = valid & is_l3 & lookup_asid_match & lookup_upper_match & lookup_lower_match;

  assign maint_asid_match   = (asid == maint_asid);
  assign maint_upper_match  = (key[17:9] == maint_key[17:9]);
  assign maint_lower_match  = (key[8:0] == maint_key[8:0]);
  assign maint_cover        = maint_upper_match & (~is_l3 | maint_lower_match);

endmodule
