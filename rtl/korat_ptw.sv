// ============================================================================
// korat_ptw.sv  Page table walker of one four-core cluster
// ============================================================================

module korat_ptw
  import ptw_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // Core links
  input  logic [3:0]    core_req_valid,
  output logic [3:0]    core_req_ready,
  input  logic [23:0]   core_req_id,
  input  logic [143:0]  core_req_vpn,
  input  logic [47:0]   core_req_asid,
  input  logic [159:0]  core_req_root,
  input  logic [11:0]   core_req_access,
  output logic [3:0]    core_rsp_valid,
  input  logic [3:0]    core_rsp_ready,
  output logic [23:0]   core_rsp_id,
  output logic [159:0]  core_rsp_ppn,
  output logic [7:0]    core_rsp_size,
  output logic [11:0]   core_rsp_perm,
  output logic [7:0]    core_rsp_fault,

  // L2 link
  output logic          l2_req_valid,
  input  logic          l2_req_ready,
  output logic [3:0]    l2_req_id,
  output logic [48:0]   l2_req_addr,
  output logic          l2_req_atomic,
  output logic [63:0]   l2_req_cmp,
  output logic [63:0]   l2_req_data,
  input  logic          l2_fill_valid,
  input  logic [3:0]    l2_fill_id,
  input  logic [255:0]  l2_fill_data,
  input  logic          l2_fill_error,
  input  logic          l2_fill_poison,

  // Shootdown link
  input  logic          inv_req_valid,
  output logic          inv_req_ready,
  input  logic [1:0]    inv_req_kind,
  input  logic [11:0]   inv_req_asid,
  input  logic [35:0]   inv_req_vpn,
  output logic          inv_done,

  // Registers
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // Scan
  input  logic          scan_en,
  // The top's own chain inputs are read only once the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic rst_n_sync;
  logic presetn_sync;

  ptw_reset_sync u_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(rst_n_sync)
  );

  ptw_reset_sync u_preset_sync (
    .clk      (pclk),
    .rst_n_in (presetn),
    .rst_n_out(presetn_sync)
  );

  // ==========================================================================
  // Links between the units
  // ==========================================================================
  logic [CORES-1:0]               port_req_valid;
  logic [CORES-1:0]               port_req_ready;
  logic [CORES*CORE_ID_W-1:0]     port_req_id;
  logic [CORES*VPN_W-1:0]         port_req_vpn;
  logic [CORES*ASID_W-1:0]        port_req_asid;
  logic [CORES*PPN_W-1:0]         port_req_root;
  logic [CORES*3-1:0]             port_req_access;

  logic [CORES*2-1:0]             rsp_push;
  logic [CORES*2*CORE_ID_W-1:0]   rsp_id;
  logic [2*PPN_W-1:0]             rsp_ppn;
  logic [3:0]                     rsp_size;
  logic [5:0]                     rsp_perm;
  logic [3:0]                     rsp_fault;
  logic [CORES*2-1:0]             rsp_space;
  logic [CORES-1:0]               rsp_idle;
  logic [CORES-1:0]               rsp_taken;
  logic [CORES-1:0]               rsp_taken_fault;

  logic [SLICES-1:0]              disp_valid;
  logic [SLICES-1:0]              disp_ready;
  logic [SLICES*TAG_W-1:0]        disp_tag;
  logic [SLICES*VPN_W-1:0]        disp_vpn;
  logic [SLICES*ASID_W-1:0]       disp_asid;
  logic [SLICES*PPN_W-1:0]        disp_root;
  logic [SLICES*3-1:0]            disp_access;
  logic [SLICES-1:0]              disp_nocache;

  logic [SLICES-1:0]              done_valid;
  logic [SLICES-1:0]              done_ready;
  logic [SLICES*TAG_W-1:0]        done_tag;

  logic [SLICES-1:0]              slc_req_valid;
  logic [SLICES-1:0]              slc_req_ready;
  logic [SLICES*TAG_W-1:0]        slc_req_tag;
  logic [SLICES*WALKER_W-1:0]     slc_req_walker;
  logic [SLICES*2-1:0]            slc_req_level;
  logic [SLICES*PTE_ADDR_W-1:0]   slc_req_addr;
  logic [SLICES*3-1:0]            slc_req_access;
  logic [SLICES*3-1:0]            slc_req_perm;
  logic [SLICES-1:0]              slc_req_cached;
  logic [SLICES-1:0]              slc_req_nocache;

  logic [SLICES-1:0]              slc_rsp_valid;
  logic [SLICES*WALKER_W-1:0]     slc_rsp_walker;
  logic [SLICES*PTE_W-1:0]        slc_rsp_data;
  logic [SLICES-1:0]              slc_rsp_done;

  logic [SLICES-1:0]              sinv_valid;
  logic [SLICES-1:0]              sinv_ready;
  logic [1:0]                     sinv_kind;
  logic [ASID_W-1:0]              sinv_asid;
  logic [VPN_W-1:0]               sinv_vpn;
  logic [SLICES-1:0]              sinv_ack;

  logic                           cmp0_valid;
  logic                           cmp0_ready;
  logic [TAG_W-1:0]               cmp0_tag;
  logic [1:0]                     cmp0_fault;
  logic [PPN_W-1:0]               cmp0_ppn;
  logic [1:0]                     cmp0_size;
  logic [2:0]                     cmp0_perm;
  logic                           cmp0_retry;
  logic                           cmp1_valid;
  logic                           cmp1_ready;
  logic [TAG_W-1:0]               cmp1_tag;
  logic [1:0]                     cmp1_fault;
  logic [PPN_W-1:0]               cmp1_ppn;
  logic [1:0]                     cmp1_size;
  logic [2:0]                     cmp1_perm;
  logic                           cmp1_retry;

  logic                           dispatch_hold;
  logic                           epoch_flip;
  logic                           walks_drained;
  logic                           llb_flush;
  logic                           llb_enable;

  logic [2:0]                     ev_walk;
  logic [2:0]                     ev_fault;
  logic [1:0]                     ev_llb_hit;
  logic                           ev_shootdown;
  logic                           ev_l2_error;


  // ==========================================================================
  // Core ports
  // ==========================================================================

  ptw_core_port u_port0 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .rst_n_async    (rst_n),
    .scan_en        (scan_en),
    .core_req_valid (core_req_valid[0]),
    .core_req_ready (core_req_ready[0]),
    .core_req_id    (core_req_id[0*CORE_ID_W +: CORE_ID_W]),
    .core_req_vpn   (core_req_vpn[0*VPN_W +: VPN_W]),
    .core_req_asid  (core_req_asid[0*ASID_W +: ASID_W]),
    .core_req_root  (core_req_root[0*PPN_W +: PPN_W]),
    .core_req_access(core_req_access[0*3 +: 3]),
    .core_rsp_valid (core_rsp_valid[0]),
    .core_rsp_ready (core_rsp_ready[0]),
    .core_rsp_id    (core_rsp_id[0*CORE_ID_W +: CORE_ID_W]),
    .core_rsp_ppn   (core_rsp_ppn[0*PPN_W +: PPN_W]),
    .core_rsp_size  (core_rsp_size[0*2 +: 2]),
    .core_rsp_perm  (core_rsp_perm[0*3 +: 3]),
    .core_rsp_fault (core_rsp_fault[0*2 +: 2]),
    .req_valid      (port_req_valid[0]),
    .req_ready      (port_req_ready[0]),
    .req_id         (port_req_id[0*CORE_ID_W +: CORE_ID_W]),
    .req_vpn        (port_req_vpn[0*VPN_W +: VPN_W]),
    .req_asid       (port_req_asid[0*ASID_W +: ASID_W]),
    .req_root       (port_req_root[0*PPN_W +: PPN_W]),
    .req_access     (port_req_access[0*3 +: 3]),
    .rsp_push       (rsp_push[0*2 +: 2]),
    .rsp_id         (rsp_id[0*2*CORE_ID_W +: 2*CORE_ID_W]),
    .rsp_ppn        (rsp_ppn),
    .rsp_size       (rsp_size),
    .rsp_perm       (rsp_perm),
    .rsp_fault      (rsp_fault),
    .rsp_space      (rsp_space[0*2 +: 2]),
    .rsp_idle       (rsp_idle[0]),
    .rsp_taken      (rsp_taken[0]),
    .rsp_taken_fault(rsp_taken_fault[0])
  );

  ptw_core_port u_port1 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .rst_n_async    (rst_n),
    .scan_en        (scan_en),
    .core_req_valid (core_req_valid[1]),
    .core_req_ready (core_req_ready[1]),
    .core_req_id    (core_req_id[1*CORE_ID_W +: CORE_ID_W]),
    .core_req_vpn   (core_req_vpn[1*VPN_W +: VPN_W]),
    .core_req_asid  (core_req_asid[1*ASID_W +: ASID_W]),
    .core_req_root  (core_req_root[1*PPN_W +: PPN_W]),
    .core_req_access(core_req_access[1*3 +: 3]),
    .core_rsp_valid (core_rsp_valid[1]),
    .core_rsp_ready (core_rsp_ready[1]),
    .core_rsp_id    (core_rsp_id[1*CORE_ID_W +: CORE_ID_W]),
    .core_rsp_ppn   (core_rsp_ppn[1*PPN_W +: PPN_W]),
    .core_rsp_size  (core_rsp_size[1*2 +: 2]),
    .core_rsp_perm  (core_rsp_perm[1*3 +: 3]),
    .core_rsp_fault (core_rsp_fault[1*2 +: 2]),
    .req_valid      (port_req_valid[1]),
    .req_ready      (port_req_ready[1]),
    .req_id         (port_req_id[1*CORE_ID_W +: CORE_ID_W]),
    .req_vpn        (port_req_vpn[1*VPN_W +: VPN_W]),
    .req_asid       (port_req_asid[1*ASID_W +: ASID_W]),
    .req_root       (port_req_root[1*PPN_W +: PPN_W]),
    .req_access     (port_req_access[1*3 +: 3]),
    .rsp_push       (rsp_push[1*2 +: 2]),
    .rsp_id         (rsp_id[1*2*CORE_ID_W +: 2*CORE_ID_W]),
    .rsp_ppn        (rsp_ppn),
    .rsp_size       (rsp_size),
    .rsp_perm       (rsp_perm),
    .rsp_fault      (rsp_fault),
    .rsp_space      (rsp_space[1*2 +: 2]),
    .rsp_idle       (rsp_idle[1]),
    .rsp_taken      (rsp_taken[1]),
    .rsp_taken_fault(rsp_taken_fault[1])
  );

  ptw_core_port u_port2 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .rst_n_async    (rst_n),
    .scan_en        (scan_en),
    .core_req_valid (core_req_valid[2]),
    .core_req_ready (core_req_ready[2]),
    .core_req_id    (core_req_id[2*CORE_ID_W +: CORE_ID_W]),
    .core_req_vpn   (core_req_vpn[2*VPN_W +: VPN_W]),
    .core_req_asid  (core_req_asid[2*ASID_W +: ASID_W]),
    .core_req_root  (core_req_root[2*PPN_W +: PPN_W]),
    .core_req_access(core_req_access[2*3 +: 3]),
    .core_rsp_valid (core_rsp_valid[2]),
    .core_rsp_ready (core_rsp_ready[2]),
    .core_rsp_id    (core_rsp_id[2*CORE_ID_W +: CORE_ID_W]),
    .core_rsp_ppn   (core_rsp_ppn[2*PPN_W +: PPN_W]),
    .core_rsp_size  (core_rsp_size[2*2 +: 2]),
    .core_rsp_perm  (core_rsp_perm[2*3 +: 3]),
    .core_rsp_fault (core_rsp_fault[2*2 +: 2]),
    .req_valid      (port_req_valid[2]),
    .req_ready      (port_req_ready[2]),
    .req_id         (port_req_id[2*CORE_ID_W +: CORE_ID_W]),
    .req_vpn        (port_req_vpn[2*VPN_W +: VPN_W]),
    .req_asid       (port_req_asid[2*ASID_W +: ASID_W]),
    .req_root       (port_req_root[2*PPN_W +: PPN_W]),
    .req_access     (port_req_access[2*3 +: 3]),
    .rsp_push       (rsp_push[2*2 +: 2]),
    .rsp_id         (rsp_id[2*2*CORE_ID_W +: 2*CORE_ID_W]),
    .rsp_ppn        (rsp_ppn),
    .rsp_size       (rsp_size),
    .rsp_perm       (rsp_perm),
    .rsp_fault      (rsp_fault),
    .rsp_space      (rsp_space[2*2 +: 2]),
    .rsp_idle       (rsp_idle[2]),
    .rsp_taken      (rsp_taken[2]),
    .rsp_taken_fault(rsp_taken_fault[2])
  );

  ptw_core_port u_port3 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .rst_n_async    (rst_n),
    .scan_en        (scan_en),
    .core_req_valid (core_req_valid[3]),
    .core_req_ready (core_req_ready[3]),
    .core_req_id    (core_req_id[3*CORE_ID_W +: CORE_ID_W]),
    .core_req_vpn   (core_req_vpn[3*VPN_W +: VPN_W]),
    .core_req_asid  (core_req_asid[3*ASID_W +: ASID_W]),
    .core_req_root  (core_req_root[3*PPN_W +: PPN_W]),
    .core_req_access(core_req_access[3*3 +: 3]),
    .core_rsp_valid (core_rsp_valid[3]),
    .core_rsp_ready (core_rsp_ready[3]),
    .core_rsp_id    (core_rsp_id[3*CORE_ID_W +: CORE_ID_W]),
    .core_rsp_ppn   (core_rsp_ppn[3*PPN_W +: PPN_W]),
    .core_rsp_size  (core_rsp_size[3*2 +: 2]),
    .core_rsp_perm  (core_rsp_perm[3*3 +: 3]),
    .core_rsp_fault (core_rsp_fault[3*2 +: 2]),
    .req_valid      (port_req_valid[3]),
    .req_ready      (port_req_ready[3]),
    .req_id         (port_req_id[3*CORE_ID_W +: CORE_ID_W]),
    .req_vpn        (port_req_vpn[3*VPN_W +: VPN_W]),
    .req_asid       (port_req_asid[3*ASID_W +: ASID_W]),
    .req_root       (port_req_root[3*PPN_W +: PPN_W]),
    .req_access     (port_req_access[3*3 +: 3]),
    .rsp_push       (rsp_push[3*2 +: 2]),
    .rsp_id         (rsp_id[3*2*CORE_ID_W +: 2*CORE_ID_W]),
    .rsp_ppn        (rsp_ppn),
    .rsp_size       (rsp_size),
    .rsp_perm       (rsp_perm),
    .rsp_fault      (rsp_fault),
    .rsp_space      (rsp_space[3*2 +: 2]),
    .rsp_idle       (rsp_idle[3]),
    .rsp_taken      (rsp_taken[3]),
    .rsp_taken_fault(rsp_taken_fault[3])
  );

  // ==========================================================================
  // Miss-status table
  // ==========================================================================

  ptw_mst u_mst (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .req_valid    (port_req_valid),
    .req_ready    (port_req_ready),
    .req_id       (port_req_id),
    .req_vpn      (port_req_vpn),
    .req_asid     (port_req_asid),
    .req_root     (port_req_root),
    .req_access   (port_req_access),
    .rsp_push     (rsp_push),
    .rsp_id       (rsp_id),
    .rsp_ppn      (rsp_ppn),
    .rsp_size     (rsp_size),
    .rsp_perm     (rsp_perm),
    .rsp_fault    (rsp_fault),
    .rsp_space    (rsp_space),
    .disp_valid   (disp_valid),
    .disp_ready   (disp_ready),
    .disp_tag     (disp_tag),
    .disp_vpn     (disp_vpn),
    .disp_asid    (disp_asid),
    .disp_root    (disp_root),
    .disp_access  (disp_access),
    .disp_nocache (disp_nocache),
    .done_valid   (done_valid),
    .done_ready   (done_ready),
    .done_tag     (done_tag),
    .cmp0_valid   (cmp0_valid),
    .cmp0_ready   (cmp0_ready),
    .cmp0_tag     (cmp0_tag),
    .cmp0_fault   (cmp0_fault),
    .cmp0_ppn     (cmp0_ppn),
    .cmp0_size    (cmp0_size),
    .cmp0_perm    (cmp0_perm),
    .cmp0_retry   (cmp0_retry),
    .cmp1_valid   (cmp1_valid),
    .cmp1_ready   (cmp1_ready),
    .cmp1_tag     (cmp1_tag),
    .cmp1_fault   (cmp1_fault),
    .cmp1_ppn     (cmp1_ppn),
    .cmp1_size    (cmp1_size),
    .cmp1_perm    (cmp1_perm),
    .cmp1_retry   (cmp1_retry),
    .dispatch_hold(dispatch_hold),
    .epoch_flip   (epoch_flip),
    .walks_drained(walks_drained)
  );

  // ==========================================================================
  // Shootdown sequencer
  // ==========================================================================

  ptw_inv_seq u_inv_seq (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .rst_n_async    (rst_n),
    .scan_en        (scan_en),
    .inv_req_valid  (inv_req_valid),
    .inv_req_ready  (inv_req_ready),
    .inv_req_kind   (inv_req_kind),
    .inv_req_asid   (inv_req_asid),
    .inv_req_vpn    (inv_req_vpn),
    .inv_done       (inv_done),
    .sinv_valid     (sinv_valid),
    .sinv_ready     (sinv_ready),
    .sinv_kind      (sinv_kind),
    .sinv_asid      (sinv_asid),
    .sinv_vpn       (sinv_vpn),
    .sinv_ack       (sinv_ack),
    .llb_flush      (llb_flush),
    .dispatch_hold  (dispatch_hold),
    .epoch_flip     (epoch_flip),
    .walks_drained  (walks_drained),
    .rsp_idle       (rsp_idle),
    .rsp_taken      (rsp_taken),
    .rsp_taken_fault(rsp_taken_fault),
    .ev_walk        (ev_walk),
    .ev_fault       (ev_fault),
    .ev_shootdown   (ev_shootdown)
  );

  // ==========================================================================
  // Leaf-line buffer and memory queue
  // ==========================================================================

  ptw_backend u_backend (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .llb_enable     (llb_enable),
    .llb_flush      (llb_flush),
    .ev_llb_hit     (ev_llb_hit),
    .ev_l2_error    (ev_l2_error),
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
    .slc_rsp_valid  (slc_rsp_valid),
    .slc_rsp_walker (slc_rsp_walker),
    .slc_rsp_data   (slc_rsp_data),
    .slc_rsp_done   (slc_rsp_done),
    .cmp0_valid     (cmp0_valid),
    .cmp0_ready     (cmp0_ready),
    .cmp0_tag       (cmp0_tag),
    .cmp0_fault     (cmp0_fault),
    .cmp0_ppn       (cmp0_ppn),
    .cmp0_size      (cmp0_size),
    .cmp0_perm      (cmp0_perm),
    .cmp0_retry     (cmp0_retry),
    .cmp1_valid     (cmp1_valid),
    .cmp1_ready     (cmp1_ready),
    .cmp1_tag       (cmp1_tag),
    .cmp1_fault     (cmp1_fault),
    .cmp1_ppn       (cmp1_ppn),
    .cmp1_size      (cmp1_size),
    .cmp1_perm      (cmp1_perm),
    .cmp1_retry     (cmp1_retry),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_id      (l2_req_id),
    .l2_req_addr    (l2_req_addr),
    .l2_req_atomic  (l2_req_atomic),
    .l2_req_cmp     (l2_req_cmp),
    .l2_req_data    (l2_req_data),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_error  (l2_fill_error),
    .l2_fill_poison (l2_fill_poison)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  ptw_regs u_regs (
    .pclk        (pclk),
    .presetn_sync(presetn_sync),
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .ev_walk     (ev_walk),
    .ev_fault    (ev_fault),
    .ev_llb_hit  (ev_llb_hit),
    .ev_shootdown(ev_shootdown),
    .ev_l2_error (ev_l2_error),
    .llb_enable  (llb_enable)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  ptw_slice u_slice0 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .req_valid      (disp_valid[0]),
    .req_ready      (disp_ready[0]),
    .req_tag        (disp_tag[0*TAG_W +: TAG_W]),
    .req_vpn        (disp_vpn[0*VPN_W +: VPN_W]),
    .req_asid       (disp_asid[0*ASID_W +: ASID_W]),
    .req_root       (disp_root[0*PPN_W +: PPN_W]),
    .req_access     (disp_access[0*3 +: 3]),
    .req_nocache    (disp_nocache[0]),
    .pte_req_valid  (slc_req_valid[0]),
    .pte_req_ready  (slc_req_ready[0]),
    .pte_req_tag    (slc_req_tag[0*TAG_W +: TAG_W]),
    .pte_req_walker (slc_req_walker[0*WALKER_W +: WALKER_W]),
    .pte_req_level  (slc_req_level[0*2 +: 2]),
    .pte_req_addr   (slc_req_addr[0*PTE_ADDR_W +: PTE_ADDR_W]),
    .pte_req_access (slc_req_access[0*3 +: 3]),
    .pte_req_perm   (slc_req_perm[0*3 +: 3]),
    .pte_req_cached (slc_req_cached[0]),
    .pte_req_nocache(slc_req_nocache[0]),
    .pte_rsp_valid  (slc_rsp_valid[0]),
    .pte_rsp_walker (slc_rsp_walker[0*WALKER_W +: WALKER_W]),
    .pte_rsp_data   (slc_rsp_data[0*PTE_W +: PTE_W]),
    .pte_rsp_done   (slc_rsp_done[0]),
    .pte_done_valid (done_valid[0]),
    .pte_done_ready (done_ready[0]),
    .pte_done_tag   (done_tag[0*TAG_W +: TAG_W]),
    .inv_valid      (sinv_valid[0]),
    .inv_ready      (sinv_ready[0]),
    .inv_kind       (sinv_kind),
    .inv_asid       (sinv_asid),
    .inv_vpn        (sinv_vpn),
    .inv_ack        (sinv_ack[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*4 +: 4]),
    .scan_out       (scan_out[0*4 +: 4])
  );

  ptw_slice u_slice1 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .req_valid      (disp_valid[1]),
    .req_ready      (disp_ready[1]),
    .req_tag        (disp_tag[1*TAG_W +: TAG_W]),
    .req_vpn        (disp_vpn[1*VPN_W +: VPN_W]),
    .req_asid       (disp_asid[1*ASID_W +: ASID_W]),
    .req_root       (disp_root[1*PPN_W +: PPN_W]),
    .req_access     (disp_access[1*3 +: 3]),
    .req_nocache    (disp_nocache[1]),
    .pte_req_valid  (slc_req_valid[1]),
    .pte_req_ready  (slc_req_ready[1]),
    .pte_req_tag    (slc_req_tag[1*TAG_W +: TAG_W]),
    .pte_req_walker (slc_req_walker[1*WALKER_W +: WALKER_W]),
    .pte_req_level  (slc_req_level[1*2 +: 2]),
    .pte_req_addr   (slc_req_addr[1*PTE_ADDR_W +: PTE_ADDR_W]),
    .pte_req_access (slc_req_access[1*3 +: 3]),
    .pte_req_perm   (slc_req_perm[1*3 +: 3]),
    .pte_req_cached (slc_req_cached[1]),
    .pte_req_nocache(slc_req_nocache[1]),
    .pte_rsp_valid  (slc_rsp_valid[1]),
    .pte_rsp_walker (slc_rsp_walker[1*WALKER_W +: WALKER_W]),
    .pte_rsp_data   (slc_rsp_data[1*PTE_W +: PTE_W]),
    .pte_rsp_done   (slc_rsp_done[1]),
    .pte_done_valid (done_valid[1]),
    .pte_done_ready (done_ready[1]),
    .pte_done_tag   (done_tag[1*TAG_W +: TAG_W]),
    .inv_valid      (sinv_valid[1]),
    .inv_ready      (sinv_ready[1]),
    .inv_kind       (sinv_kind),
    .inv_asid       (sinv_asid),
    .inv_vpn        (sinv_vpn),
    .inv_ack        (sinv_ack[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*4 +: 4]),
    .scan_out       (scan_out[1*4 +: 4])
  );

  ptw_slice u_slice2 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .req_valid      (disp_valid[2]),
    .req_ready      (disp_ready[2]),
    .req_tag        (disp_tag[2*TAG_W +: TAG_W]),
    .req_vpn        (disp_vpn[2*VPN_W +: VPN_W]),
    .req_asid       (disp_asid[2*ASID_W +: ASID_W]),
    .req_root       (disp_root[2*PPN_W +: PPN_W]),
    .req_access     (disp_access[2*3 +: 3]),
    .req_nocache    (disp_nocache[2]),
    .pte_req_valid  (slc_req_valid[2]),
    .pte_req_ready  (slc_req_ready[2]),
    .pte_req_tag    (slc_req_tag[2*TAG_W +: TAG_W]),
    .pte_req_walker (slc_req_walker[2*WALKER_W +: WALKER_W]),
    .pte_req_level  (slc_req_level[2*2 +: 2]),
    .pte_req_addr   (slc_req_addr[2*PTE_ADDR_W +: PTE_ADDR_W]),
    .pte_req_access (slc_req_access[2*3 +: 3]),
    .pte_req_perm   (slc_req_perm[2*3 +: 3]),
    .pte_req_cached (slc_req_cached[2]),
    .pte_req_nocache(slc_req_nocache[2]),
    .pte_rsp_valid  (slc_rsp_valid[2]),
    .pte_rsp_walker (slc_rsp_walker[2*WALKER_W +: WALKER_W]),
    .pte_rsp_data   (slc_rsp_data[2*PTE_W +: PTE_W]),
    .pte_rsp_done   (slc_rsp_done[2]),
    .pte_done_valid (done_valid[2]),
    .pte_done_ready (done_ready[2]),
    .pte_done_tag   (done_tag[2*TAG_W +: TAG_W]),
    .inv_valid      (sinv_valid[2]),
    .inv_ready      (sinv_ready[2]),
    .inv_kind       (sinv_kind),
    .inv_asid       (sinv_asid),
    .inv_vpn        (sinv_vpn),
    .inv_ack        (sinv_ack[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*4 +: 4]),
    .scan_out       (scan_out[2*4 +: 4])
  );

  ptw_slice u_slice3 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .req_valid      (disp_valid[3]),
    .req_ready      (disp_ready[3]),
    .req_tag        (disp_tag[3*TAG_W +: TAG_W]),
    .req_vpn        (disp_vpn[3*VPN_W +: VPN_W]),
    .req_asid       (disp_asid[3*ASID_W +: ASID_W]),
    .req_root       (disp_root[3*PPN_W +: PPN_W]),
    .req_access     (disp_access[3*3 +: 3]),
    .req_nocache    (disp_nocache[3]),
    .pte_req_valid  (slc_req_valid[3]),
    .pte_req_ready  (slc_req_ready[3]),
    .pte_req_tag    (slc_req_tag[3*TAG_W +: TAG_W]),
    .pte_req_walker (slc_req_walker[3*WALKER_W +: WALKER_W]),
    .pte_req_level  (slc_req_level[3*2 +: 2]),
    .pte_req_addr   (slc_req_addr[3*PTE_ADDR_W +: PTE_ADDR_W]),
    .pte_req_access (slc_req_access[3*3 +: 3]),
    .pte_req_perm   (slc_req_perm[3*3 +: 3]),
    .pte_req_cached (slc_req_cached[3]),
    .pte_req_nocache(slc_req_nocache[3]),
    .pte_rsp_valid  (slc_rsp_valid[3]),
    .pte_rsp_walker (slc_rsp_walker[3*WALKER_W +: WALKER_W]),
    .pte_rsp_data   (slc_rsp_data[3*PTE_W +: PTE_W]),
    .pte_rsp_done   (slc_rsp_done[3]),
    .pte_done_valid (done_valid[3]),
    .pte_done_ready (done_ready[3]),
    .pte_done_tag   (done_tag[3*TAG_W +: TAG_W]),
    .inv_valid      (sinv_valid[3]),
    .inv_ready      (sinv_ready[3]),
    .inv_kind       (sinv_kind),
    .inv_asid       (sinv_asid),
    .inv_vpn        (sinv_vpn),
    .inv_ack        (sinv_ack[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*4 +: 4]),
    .scan_out       (scan_out[3*4 +: 4])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The top's own chains are stitched after placement
  assign scan_out[24:16] = '0;

endmodule
