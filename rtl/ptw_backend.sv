// ============================================================================
// ptw_backend.sv  PTE reads, leaf-line buffer and memory queue
// ============================================================================

module ptw_backend
  import ptw_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Registers and shootdown sequencer
  input  logic                          llb_enable,
  input  logic                          llb_flush,
  output logic [1:0]                    ev_llb_hit,
  output logic                          ev_l2_error,

  // PTE reads from the slices
  input  logic [SLICES-1:0]             slc_req_valid,
  output logic [SLICES-1:0]             slc_req_ready,
  input  logic [SLICES*TAG_W-1:0]       slc_req_tag,
  input  logic [SLICES*WALKER_W-1:0]    slc_req_walker,
  input  logic [SLICES*2-1:0]           slc_req_level,
  input  logic [SLICES*PTE_ADDR_W-1:0]  slc_req_addr,
  input  logic [SLICES*3-1:0]           slc_req_access,
  input  logic [SLICES*3-1:0]           slc_req_perm,
  input  logic [SLICES-1:0]             slc_req_cached,
  input  logic [SLICES-1:0]             slc_req_nocache,

  // Entries back to the walkers
  output logic [SLICES-1:0]             slc_rsp_valid,
  output logic [SLICES*WALKER_W-1:0]    slc_rsp_walker,
  output logic [SLICES*PTE_W-1:0]       slc_rsp_data,
  output logic [SLICES-1:0]             slc_rsp_done,

  // Walk completions to the miss-status table
  output logic                          cmp0_valid,
  input  logic                          cmp0_ready,
  output logic [TAG_W-1:0]              cmp0_tag,
  output logic [1:0]                    cmp0_fault,
  output logic [PPN_W-1:0]              cmp0_ppn,
  output logic [1:0]                    cmp0_size,
  output logic [2:0]                    cmp0_perm,
  output logic                          cmp0_retry,

  output logic                          cmp1_valid,
  input  logic                          cmp1_ready,
  output logic [TAG_W-1:0]              cmp1_tag,
  output logic [1:0]                    cmp1_fault,
  output logic [PPN_W-1:0]              cmp1_ppn,
  output logic [1:0]                    cmp1_size,
  output logic [2:0]                    cmp1_perm,
  output logic                          cmp1_retry,

  // L2 request link
  output logic                          l2_req_valid,
  input  logic                          l2_req_ready,
  output logic [L2_ID_W-1:0]            l2_req_id,
  output logic [PTE_ADDR_W-1:0]         l2_req_addr,
  output logic                          l2_req_atomic,
  output logic [PTE_W-1:0]              l2_req_cmp,
  output logic [PTE_W-1:0]              l2_req_data,

  // L2 fill return
  input  logic                          l2_fill_valid,
  input  logic [L2_ID_W-1:0]            l2_fill_id,
  input  logic [SECTOR_BITS-1:0]        l2_fill_data,
  input  logic                          l2_fill_error,
  input  logic                          l2_fill_poison
);

  // ==========================================================================
  // Links between the units
  // ==========================================================================
  logic [1:0]                check_valid;
  logic [1:0]                check_advance;
  logic [3:0]                check_slice;
  logic [2*WALKER_W-1:0]     check_walker;
  logic [2*TAG_W-1:0]        check_tag;
  logic [3:0]                check_level;
  logic [2*PTE_ADDR_W-1:0]   check_addr;
  logic [5:0]                check_access;
  logic [5:0]                check_perm;
  logic [1:0]                check_cached;
  logic [1:0]                check_lookup;
  logic [1:0]                check_hit;
  logic [2*PTE_W-1:0]        check_entry;
  logic [1:0]                check_pointer;

  logic [2:0]                inval_valid;
  logic [20:0]               inval_index;

  logic                      fill_write;
  logic [SECTOR_W-1:0]       fill_sector;
  logic [SECTOR_BITS-1:0]    fill_line;
  logic                      fill_busy;

  logic [1:0]                alloc_valid;
  logic [1:0]                alloc_room;
  logic [1:0]                alloc_fill;
  logic [1:0]                alloc_atomic;

  logic                      result_valid;
  logic                      result_advance;
  logic                      result_reissue;
  logic                      result_update;
  logic [1:0]                result_slice;
  logic                      result_upper;
  logic [WALKER_W-1:0]       result_walker;
  logic [TAG_W-1:0]          result_tag;
  logic [1:0]                result_level;
  logic [6:0]                result_index;
  logic [2:0]                result_access;
  logic [2:0]                result_perm;
  logic                      result_cached;
  logic                      result_atomic;
  logic                      result_atomic_ok;
  logic                      result_error;
  logic [PTE_W-1:0]          result_entry;

  // ==========================================================================
  // Leaf-line buffer
  // ==========================================================================
  ptw_llb u_llb (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .llb_enable     (llb_enable),
    .llb_flush      (llb_flush),
    .slc_req_valid  (slc_req_valid),
    .slc_req_ready  (slc_req_ready),
    .slc_req_tag    (slc_req_tag),
    .slc_req_walker (slc_req_walker),
    .slc_req_level  (slc_req_level),
    .slc_req_addr   (slc_req_addr),
    .slc_req_access (slc_req_access),
    .slc_req_perm   (slc_req_perm),
    .slc_req_cached (slc_req_cached),
    .slc_req_nocache(slc_req_nocache),
    .check_valid    (check_valid),
    .check_advance  (check_advance),
    .check_slice    (check_slice),
    .check_walker   (check_walker),
    .check_tag      (check_tag),
    .check_level    (check_level),
    .check_addr     (check_addr),
    .check_access   (check_access),
    .check_perm     (check_perm),
    .check_cached   (check_cached),
    .check_lookup   (check_lookup),
    .check_hit      (check_hit),
    .check_entry    (check_entry),
    .check_pointer  (check_pointer),
    .inval_valid    (inval_valid),
    .inval_index    (inval_index),
    .fill_write     (fill_write),
    .fill_sector    (fill_sector),
    .fill_line      (fill_line),
    .fill_busy      (fill_busy)
  );

  // ==========================================================================
  // Leaf check and completion
  // ==========================================================================
  ptw_completion u_completion (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .check_valid     (check_valid),
    .check_advance   (check_advance),
    .check_slice     (check_slice),
    .check_walker    (check_walker),
    .check_tag       (check_tag),
    .check_level     (check_level),
    .check_index     ({check_addr[PTE_ADDR_W+8:PTE_ADDR_W+2], check_addr[8:2]}),
    .check_access    (check_access),
    .check_perm      (check_perm),
    .check_cached    (check_cached),
    .check_lookup    (check_lookup),
    .check_hit       (check_hit),
    .check_entry     (check_entry),
    .check_pointer   (check_pointer),
    .result_valid    (result_valid),
    .result_advance  (result_advance),
    .result_reissue  (result_reissue),
    .result_update   (result_update),
    .result_slice    (result_slice),
    .result_upper    (result_upper),
    .result_walker   (result_walker),
    .result_tag      (result_tag),
    .result_level    (result_level),
    .result_index    (result_index),
    .result_access   (result_access),
    .result_perm     (result_perm),
    .result_cached   (result_cached),
    .result_atomic   (result_atomic),
    .result_atomic_ok(result_atomic_ok),
    .result_error    (result_error),
    .result_entry    (result_entry),
    .alloc_room      (alloc_room),
    .alloc_valid     (alloc_valid),
    .alloc_fill      (alloc_fill),
    .alloc_atomic    (alloc_atomic),
    .inval_valid     (inval_valid),
    .inval_index     (inval_index),
    .slc_rsp_valid   (slc_rsp_valid),
    .slc_rsp_walker  (slc_rsp_walker),
    .slc_rsp_data    (slc_rsp_data),
    .slc_rsp_done    (slc_rsp_done),
    .cmp0_valid      (cmp0_valid),
    .cmp0_ready      (cmp0_ready),
    .cmp0_tag        (cmp0_tag),
    .cmp0_fault      (cmp0_fault),
    .cmp0_ppn        (cmp0_ppn),
    .cmp0_size       (cmp0_size),
    .cmp0_perm       (cmp0_perm),
    .cmp0_retry      (cmp0_retry),
    .cmp1_valid      (cmp1_valid),
    .cmp1_ready      (cmp1_ready),
    .cmp1_tag        (cmp1_tag),
    .cmp1_fault      (cmp1_fault),
    .cmp1_ppn        (cmp1_ppn),
    .cmp1_size       (cmp1_size),
    .cmp1_perm       (cmp1_perm),
    .cmp1_retry      (cmp1_retry),
    .ev_llb_hit      (ev_llb_hit)
  );

  // ==========================================================================
  // Memory queue
  // ==========================================================================
  ptw_memq u_memq (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_room      (alloc_room),
    .alloc_slice     (check_slice),
    .alloc_walker    (check_walker),
    .alloc_tag       (check_tag),
    .alloc_level     (check_level),
    .alloc_addr      (check_addr),
    .alloc_access    (check_access),
    .alloc_perm      (check_perm),
    .alloc_cached    (check_cached),
    .alloc_fill      (alloc_fill),
    .alloc_atomic    (alloc_atomic),
    .alloc_entry     (check_entry),
    .result_valid    (result_valid),
    .result_advance  (result_advance),
    .result_reissue  (result_reissue),
    .result_update   (result_update),
    .result_slice    (result_slice),
    .result_upper    (result_upper),
    .result_walker   (result_walker),
    .result_tag      (result_tag),
    .result_level    (result_level),
    .result_index    (result_index),
    .result_access   (result_access),
    .result_perm     (result_perm),
    .result_cached   (result_cached),
    .result_atomic   (result_atomic),
    .result_atomic_ok(result_atomic_ok),
    .result_error    (result_error),
    .result_entry    (result_entry),
    .fill_write      (fill_write),
    .fill_sector     (fill_sector),
    .fill_line       (fill_line),
    .fill_busy       (fill_busy),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_id       (l2_req_id),
    .l2_req_addr     (l2_req_addr),
    .l2_req_atomic   (l2_req_atomic),
    .l2_req_cmp      (l2_req_cmp),
    .l2_req_data     (l2_req_data),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_data    (l2_fill_data),
    .l2_fill_error   (l2_fill_error),
    .l2_fill_poison  (l2_fill_poison),
    .ev_l2_error     (ev_l2_error)
  );

endmodule
