// ============================================================================
// ptw_leaf_check.sv  Leaf, permission and accessed/dirty check
// ============================================================================

module ptw_leaf_check
  import ptw_pkg::*;
(
  input  logic [1:0]       level,
  input  logic [2:0]       access,
  input  logic [2:0]       perm_above,
  input  logic             cached,
  input  logic             buffered,
  input  logic             bus_error,
  input  logic [PTE_W-1:0] entry,

  output logic             reread,
  output logic             update,
  output logic [PTE_W-1:0] update_bits,
  output logic             complete,
  output logic             respond,
  output logic [1:0]       fault,
  output logic             retry,
  output logic [PPN_W-1:0] ppn,
  output logic [1:0]       size,
  output logic [2:0]       perm
);

  logic       present;
  logic       leaf;
  logic [2:0] perm_total;
  logic       denied;
  logic       page_fault;
  logic       stale;
  logic       ends_walk;

  // ==========================================================================
  // Entry decode
  // ==========================================================================
  assign present = entry[PTE_P];
  assign leaf    = (level == LEVEL_1) | (entry[PTE_PS] & ((level == LEVEL_2) | (level == LEVEL_3)));

  assign perm_total[PERM_WRITE] = perm_above[PERM_WRITE] & entry[PTE_W_BIT];
  assign perm_total[PERM_USER]  = perm_above[PERM_USER] & entry[PTE_U];
  assign perm_total[PERM_XD]    = perm_above[PERM_XD] | entry[PTE_XD];

  assign denied = (access[ACC_WRITE] & ~perm_total[PERM_WRITE])
                | (access[ACC_USER] & ~perm_total[PERM_USER])
                | (access[ACC_FETCH] & perm_total[PERM_XD]);

  assign page_fault = ~present | (leaf & denied);

  assign stale = ~entry[PTE_A] | (access[ACC_WRITE] & ~entry[PTE_D]);

  // ==========================================================================
  // Outcome
  // ==========================================================================
  // A buffered entry never faults: it is read again from the L2 instead
  assign reread = buffered & page_fault;
  assign update = ~bus_error & present & leaf & ~denied & stale;

  assign ends_walk = bus_error | (present & leaf) | (~present & (level == LEVEL_1));
  assign complete  = ~reread & ~update & ends_walk;
  assign respond   = ~reread & ~update & (level != LEVEL_1);

  always_comb begin
    update_bits         = '0;
    update_bits[PTE_A]  = 1'b1;
    update_bits[PTE_D]  = access[ACC_WRITE];
  end

  // ==========================================================================
  // Completion fields
  // ==========================================================================
  always_comb begin
    if (bus_error) begin
      fault = FAULT_BUS;
    end else if (page_fault) begin
      fault = FAULT_PAGE;
    end else begin
      fault = FAULT_NONE;
    end
  end

  assign retry = ~bus_error & page_fault & cached;

  always_comb begin
    ppn  = '0;
    size = SIZE_4K;
    perm = '0;
    if (fault == FAULT_NONE) begin
      ppn  = entry[51:12];
      perm = perm_total;
      if (level == LEVEL_2) begin
        size = SIZE_2M;
      end else if (level == LEVEL_3) begin
        size = SIZE_1G;
      end
    end
  end

endmodule
