// ============================================================================
// ptw_pkg.sv  Widths and encodings shared by the walker
// ============================================================================

package ptw_pkg;

  // ==========================================================================
  // Address widths
  // ==========================================================================
  localparam int VPN_W      = 36;
  localparam int PPN_W      = 40;
  localparam int ASID_W     = 12;
  localparam int PTE_ADDR_W = 49;
  localparam int SECTOR_W   = 47;
  localparam int PTE_W      = 64;
  localparam int SECTOR_BITS = 256;

  // ==========================================================================
  // Block sizes
  // ==========================================================================
  localparam int CORES       = 4;
  localparam int SLICES      = 4;
  localparam int CORE_ID_W   = 6;
  localparam int MST_ENTRIES = 24;
  localparam int TAG_W       = 5;
  localparam int WALKERS     = 4;
  localparam int WALKER_W    = 2;
  localparam int L2_ID_W     = 4;
  localparam int PDE_SETS    = 128;
  localparam int PDE_WAYS    = 4;
  localparam int LLB_SECTORS = 128;

  // ==========================================================================
  // Page table entry bits
  // ==========================================================================
  localparam int PTE_P  = 0;
  localparam int PTE_W_BIT = 1;
  localparam int PTE_U  = 2;
  localparam int PTE_A  = 5;
  localparam int PTE_D  = 6;
  localparam int PTE_PS = 7;
  localparam int PTE_SH = 9;
  localparam int PTE_XD = 63;

  // ==========================================================================
  // Access type {user, fetch, write}
  // ==========================================================================
  localparam int ACC_WRITE = 0;
  localparam int ACC_FETCH = 1;
  localparam int ACC_USER  = 2;

  // ==========================================================================
  // Permission vector {xd, user, write}
  // ==========================================================================
  localparam int PERM_WRITE = 0;
  localparam int PERM_USER  = 1;
  localparam int PERM_XD    = 2;

  // ==========================================================================
  // Page sizes, fault codes, shootdown kinds
  // ==========================================================================
  localparam logic [1:0] SIZE_4K = 2'd0;
  localparam logic [1:0] SIZE_2M = 2'd1;
  localparam logic [1:0] SIZE_1G = 2'd2;

  localparam logic [1:0] FAULT_NONE = 2'd0;
  localparam logic [1:0] FAULT_PAGE = 2'd1;
  localparam logic [1:0] FAULT_BUS  = 2'd2;

  localparam logic [1:0] INV_ALL      = 2'd0;
  localparam logic [1:0] INV_ASID     = 2'd1;
  localparam logic [1:0] INV_ASID_VA  = 2'd2;
  localparam logic [1:0] INV_VA       = 2'd3;

  // Level on wires is the level minus one
  localparam logic [1:0] LEVEL_1 = 2'd0;
  localparam logic [1:0] LEVEL_2 = 2'd1;
  localparam logic [1:0] LEVEL_3 = 2'd2;
  localparam logic [1:0] LEVEL_4 = 2'd3;

endpackage
