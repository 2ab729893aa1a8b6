diff -ruN a/rtl/korat_ptw.sv b/rtl/korat_ptw.sv
--- a/rtl/korat_ptw.sv	2026-12-23 09:32:20.300443475 +0000
+++ b/rtl/korat_ptw.sv	2026-12-23 09:32:20.303474058 +0000
@@ -171,6 +171,7 @@
   logic [1:0]                     ev_llb_hit;
   logic                           ev_shootdown;
   logic                           ev_l2_error;
+  logic                           ev_poison;
 
 
   // ==========================================================================
@@ -428,6 +429,7 @@
     .llb_flush      (llb_flush),
     .ev_llb_hit     (ev_llb_hit),
     .ev_l2_error    (ev_l2_error),
+    .ev_poison      (ev_poison),
     .slc_req_valid  (slc_req_valid),
     .slc_req_ready  (slc_req_ready),
     .slc_req_tag    (slc_req_tag),
@@ -494,6 +496,7 @@
     .ev_llb_hit  (ev_llb_hit),
     .ev_shootdown(ev_shootdown),
     .ev_l2_error (ev_l2_error),
+    .ev_poison   (ev_poison),
     .llb_enable  (llb_enable)
   );
 
diff -ruN a/rtl/ptw_backend.sv b/rtl/ptw_backend.sv
--- a/rtl/ptw_backend.sv	2026-12-23 09:32:20.300513226 +0000
+++ b/rtl/ptw_backend.sv	2026-12-23 09:32:20.303550171 +0000
@@ -14,6 +14,7 @@
   input  logic                          llb_flush,
   output logic [1:0]                    ev_llb_hit,
   output logic                          ev_l2_error,
+  output logic                          ev_poison,
 
   // PTE reads from the slices
   input  logic [SLICES-1:0]             slc_req_valid,
@@ -276,7 +277,8 @@
     .l2_fill_data    (l2_fill_data),
     .l2_fill_error   (l2_fill_error),
     .l2_fill_poison  (l2_fill_poison),
-    .ev_l2_error     (ev_l2_error)
+    .ev_l2_error     (ev_l2_error),
+    .ev_poison       (ev_poison)
   );
 
 endmodule
diff -ruN a/rtl/ptw_memq.sv b/rtl/ptw_memq.sv
--- a/rtl/ptw_memq.sv	2026-12-23 09:32:20.300755499 +0000
+++ b/rtl/ptw_memq.sv	2026-12-23 09:32:20.303791282 +0000
@@ -65,7 +65,8 @@
   input  logic                          l2_fill_error,
   input  logic                          l2_fill_poison,
 
-  output logic                          ev_l2_error
+  output logic                          ev_l2_error,
+  output logic                          ev_poison
 );
 
   localparam int DEPTH  = 1 << L2_ID_W;
@@ -340,11 +341,7 @@
   logic [DEPTH-1:0]       fill_onehot_q;
   logic                   fill_accept;
   logic                   fill_bounce;
-
-  // Poison is registered here but not used in A0. The A1 change ORs it into fill_bad.
-  /* verilator lint_off UNUSEDSIGNAL */
-  (* keep *) logic        fill_poison;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic                   fill_poison;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -387,9 +384,10 @@
     fill_line <= l2_fill_data;
   end
 
-  // Fills for an ID that is not outstanding are dropped
+  // Fills for an ID that is not outstanding are dropped. A poisoned fill is
+  // treated as a bus error, so it is never written into the LLB.
   assign fill_hit       = fill_valid_q & fill_waiting_q;
-  assign fill_bad       = fill_error_q;
+  assign fill_bad       = fill_error_q | fill_poison;
   assign fill_addr      = entry_addr[fill_id_q][PTE_ADDR_W-1:2];
   assign fill_word      = fill_line[fill_select_q*PTE_W +: PTE_W];
   assign fill_atomic_ok = (fill_word == fill_expected);
@@ -428,6 +426,10 @@
   assign fill_bounce = fill_hit & result_valid & ~result_advance;
   assign result_done = result_valid & result_advance & ~result_reissue;
 
+  // Unlike ev_l2_error, a poisoned fill counts only once the check stage
+  // takes it, so a discarded one sets nothing
+  assign ev_poison = fill_accept & fill_poison;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       result_valid <= 1'b0;
diff -ruN a/rtl/ptw_regs.sv b/rtl/ptw_regs.sv
--- a/rtl/ptw_regs.sv	2026-12-23 09:32:20.300908085 +0000
+++ b/rtl/ptw_regs.sv	2026-12-23 09:32:20.303947114 +0000
@@ -25,6 +25,7 @@
   input  logic [1:0]  ev_llb_hit,
   input  logic        ev_shootdown,
   input  logic        ev_l2_error,
+  input  logic        ev_poison,
 
   output logic        llb_enable
 );
@@ -165,6 +166,7 @@
   logic        l2_error_event;
 
   logic        l2_error;
+  logic        poison;
   logic [31:0] walk_count;
   logic [31:0] fault_count;
   logic [31:0] llb_hit_count;
@@ -172,6 +174,7 @@
 
   logic        ctrl_write;
   logic        status_clear;
+  logic        poison_clear;
 
   // APB side out of reset
   ptw_sync2 u_sync_pclk_ready (
@@ -215,7 +218,7 @@
     case (hold_addr)
       ADDR_ID:         read_data = ID_VALUE;
       ADDR_CTRL:       read_data = {31'b0, llb_enable};
-      ADDR_STATUS:     read_data = {30'b0, l2_error, 1'b0};
+      ADDR_STATUS:     read_data = {30'b0, l2_error, poison};
       ADDR_WALKS:      read_data = walk_count;
       ADDR_FAULTS:     read_data = fault_count;
       ADDR_LLB_HITS:   read_data = llb_hit_count;
@@ -236,6 +239,7 @@
   // Register writes
   assign ctrl_write   = access & hold_write & (hold_addr == ADDR_CTRL);
   assign status_clear = access & hold_write & (hold_addr == ADDR_STATUS) & hold_wdata[1];
+  assign poison_clear = access & hold_write & (hold_addr == ADDR_STATUS) & hold_wdata[0];
 
   always_ff @(posedge clk) begin
     if (!rst_n_sync) begin
@@ -256,6 +260,19 @@
     end
   end
 
+  // The poison event is taken straight from the memory queue, without an
+  // event register, so POISON reads 1 two cycles after the fill. A set in the
+  // cycle of a clear wins, as for L2_ERROR.
+  always_ff @(posedge clk) begin
+    if (!rst_n_sync) begin
+      poison <= 1'b0;
+    end else if (ev_poison) begin
+      poison <= 1'b1;
+    end else if (poison_clear) begin
+      poison <= 1'b0;
+    end
+  end
+
   // Event registers
   always_ff @(posedge clk) begin
     if (!rst_n_sync) begin
diff -ruN a/tb/korat_ptw_tb.sv b/tb/korat_ptw_tb.sv
--- a/tb/korat_ptw_tb.sv	2026-12-23 10:03:24.359096510 +0000
+++ b/tb/korat_ptw_tb.sv	2026-12-23 10:03:24.361651022 +0000
@@ -201,6 +201,7 @@
     bit                     atomic;
     logic [SECTOR_BITS-1:0] data;
     longint                 due;
+    bit                     poison;
   } l2_op_t;
 
   l2_op_t                  l2_ops [$];
@@ -219,6 +220,24 @@
   longint                  l2_failed_atomics = 0;
   longint                  l2_errors = 0;
 
+  // Poisoned fills, and fills for IDs not outstanding
+  typedef struct {
+    logic [L2_ID_W-1:0] id;
+    bit                 poison;
+    bit                 error;
+    longint             not_before;
+  } stray_fill_t;
+
+  int                      poison_reads      [logic [SECTOR_W-1:0]];
+  bit                      poison_reread     [logic [SECTOR_W-1:0]];
+  bit                      poison_atomic     [logic [PTE_ADDR_W-1:0]];
+  bit                      repeat_fill       [logic [SECTOR_W-1:0]];
+  int                      l2_poison_percent = 0;
+  stray_fill_t             stray_fills [$];
+  longint                  poisoned_fills = 0;
+  longint                  stray_fills_sent = 0;
+  realtime                 poison_fill_at = 0;
+
   // Shootdowns waiting to be sent
   typedef struct {
     logic [1:0]        kind;
@@ -430,6 +449,10 @@
             board.write(l2_req_addr, replace_on_atomic[l2_req_addr]);
             replace_on_atomic.delete(l2_req_addr);
           end
+          if (poison_reread.exists(sector)) begin
+            poison_reads[sector] = 1;
+            poison_reread.delete(sector);
+          end
           atomics_of[l2_req_addr] = atomics_of.exists(l2_req_addr) ? atomics_of[l2_req_addr] + 1 : 1;
           if (!model.memory.compare_update(l2_req_addr, l2_req_cmp, l2_req_data)) begin
             l2_failed_atomics++;
@@ -444,6 +467,19 @@
           read_at[sector].push_back(cycle);
         end
         operation.data = model.memory.read_sector(sector);
+        operation.poison = 1'b0;
+        if (l2_req_atomic && poison_atomic.exists(l2_req_addr)) begin
+          operation.poison = 1'b1;
+          poison_atomic.delete(l2_req_addr);
+        end else if (!l2_req_atomic && poison_reads.exists(sector)) begin
+          operation.poison = 1'b1;
+          poison_reads[sector]--;
+          if (poison_reads[sector] == 0) begin
+            poison_reads.delete(sector);
+          end
+        end else if (l2_poison_percent > 0) begin
+          operation.poison = rng.chance(l2_poison_percent);
+        end
         l2_ops.push_back(operation);
         if (l2_ops.size() > L2_IDS) begin
           fail("more than 16 L2 requests outstanding");
@@ -477,6 +513,35 @@
         l2_errors++;
         board.bus_error(operation.address[PTE_ADDR_W-1:2], cycle);
       end
+
+      // Poison only on fills here, and as noise on cycles without one
+      l2_fill_poison <= operation.poison;
+      if (operation.poison) begin
+        l2_fill_data <= {rng.next64(), rng.next64(), rng.next64(), rng.next64()};
+        poisoned_fills++;
+        poison_fill_at = $realtime;
+        board.poisoned(operation.address[PTE_ADDR_W-1:2], cycle);
+      end
+      if (repeat_fill.exists(operation.address[PTE_ADDR_W-1:2])) begin
+        stray_fills.push_back('{id: operation.id, poison: 1'b1, error: 1'b1, not_before: cycle + 3});
+        repeat_fill.delete(operation.address[PTE_ADDR_W-1:2]);
+      end
+    end else if (stray_fills.size() > 0 && stray_fills[0].not_before <= cycle) begin
+      // A fill for an ID that no request holds
+      bit taken;
+      taken = 1'b0;
+      foreach (l2_ops[i]) begin
+        taken |= l2_ops[i].id == stray_fills[0].id;
+      end
+      if (!taken) begin
+        l2_fill_valid  <= 1'b1;
+        l2_fill_id     <= stray_fills[0].id;
+        l2_fill_data   <= {rng.next64(), rng.next64(), rng.next64(), rng.next64()};
+        l2_fill_error  <= stray_fills[0].error;
+        l2_fill_poison <= stray_fills[0].poison;
+        stray_fills_sent++;
+      end
+      void'(stray_fills.pop_front());
     end
 
     // ------------------------------------------------------------------------
@@ -1224,6 +1289,7 @@
 
     // Shootdown of X while a walk to X is in flight and a new request for X arrives
     test_shootdown_in_flight(region, 60);
+    test_poison_merge();
   endtask
 
   task automatic test_shootdown_in_flight(longint region, int page);
@@ -1470,6 +1536,8 @@
     if (reads > 2) begin
       fail($sformatf("the store to a stale read-only 2 MB page read its entry %0d times", reads));
     end
+    test_poison_llb();
+    test_poison_levels();
   endtask
 
   // --------------------------------------------------------------------------
@@ -2304,7 +2372,8 @@
     end
     apb_write(REG_CTRL, 32'h1);
 
-    // Bus errors end walks with fault 2 and set the sticky bit, poison is ignored
+    // Bus errors end walks with fault 2 and set the sticky bit, poison without
+    // a fill is ignored
     l2_error_percent = 100;
     vpn = page_vpn(region, 12);
     request(2, vpn, 1);
@@ -2324,6 +2393,7 @@
     wait_idle();
     l2_poison_random = 1'b0;
     apb_expect(REG_STATUS, 32'h0, 32'h3);
+    test_poison_status();
 
     // Error traffic on all cores
     l2_error_percent = 5;
@@ -2665,6 +2735,7 @@
       apb_expect(REG_CTRL, 32'h1, 32'h1);
       check_counters();
     end
+    test_poison_resets();
   endtask
 
   // --------------------------------------------------------------------------
@@ -2675,6 +2746,7 @@
   // Registers as software expects them
   logic        expected_ctrl = 1'b1;
   logic        expected_l2_error = 1'b0;
+  logic        expected_poison = 1'b0;
   logic [31:0] expected_hits = '0;
 
   function automatic apb_op_t random_apb_op(bit counters);
@@ -2699,7 +2771,7 @@
     case (op.address)
       REG_ID:         data = ID_VALUE;
       REG_CTRL:       data = {31'b0, expected_ctrl};
-      REG_STATUS:     data = {30'b0, expected_l2_error, 1'b0};
+      REG_STATUS:     data = {30'b0, expected_l2_error, expected_poison};
       REG_WALKS:      data = 32'(walks_since_reset);
       REG_FAULTS:     data = 32'(faults_since_reset);
       REG_LLB_HITS:   data = expected_hits;
@@ -2723,6 +2795,9 @@
     if (op.write && op.address == REG_STATUS && op.wdata[1]) begin
       expected_l2_error = 1'b0;
     end
+    if (op.write && op.address == REG_STATUS && op.wdata[0]) begin
+      expected_poison = 1'b0;
+    end
   endfunction
 
   // A walk through a fill error sets L2_ERROR. Each call takes a region of
@@ -2834,6 +2909,597 @@
     $display("APB bursts: %0d transfers, %0d back to back", transfers, back_to_back);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Poisoned fills
+  // --------------------------------------------------------------------------
+  localparam ptw_outcome_t BUS_FAULT = '{fault: FAULT_BUS, default: '0};
+
+  function automatic ptw_outcome_t walk_outcome(int asid, logic [VPN_W-1:0] vpn, logic [2:0] access);
+    ptw_walk_t result;
+    result = model.walk(model.root(asid), vpn, access);
+    return result.outcome;
+  endfunction
+
+  // Hold an accepted request to one outcome
+  task automatic hold_outcome(int core, int id, ptw_outcome_t outcome, string what);
+    wait_issued_core(core);
+    if (board.busy(core, id)) begin
+      board.expect_exact(core, id, outcome);
+    end else begin
+      fail($sformatf("%s: core %0d id %0d answered before its outcome could be held", what, core, id));
+    end
+  endtask
+
+  task automatic reads_added(logic [SECTOR_W-1:0] sector, int earlier, int added, string what);
+    if (sector_reads(sector) - earlier != added) begin
+      fail($sformatf("%s: %0d L2 reads of sector %h, expected %0d", what, sector_reads(sector) - earlier, sector,
+                     added));
+    end
+  endtask
+
+  // The first read of a sector after the call is poisoned and returned on
+  // its own, once the request that makes it has been offered
+  task automatic poisoned_walk(int core, logic [VPN_W-1:0] vpn, int asid, logic [2:0] access, int id, string what);
+    logic [SECTOR_W-1:0] sector;
+    sector = leaf_sector(asid, vpn);
+    poison_reads[sector] = 1;
+    request(core, vpn, asid, access, id);
+    hold_outcome(core, id, BUS_FAULT, what);
+    wait_idle(5000);
+    if (poison_reads.exists(sector)) begin
+      fail($sformatf("%s: the leaf sector %h was never read", what, sector));
+      poison_reads.delete(sector);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // A poisoned entry that merged requests of every core
+  // --------------------------------------------------------------------------
+  // Round 0 merges cores 1 to 3 after the walk was dispatched, round 1 takes
+  // all four in one cycle. Each requester gets fault 2 with its own ID, the
+  // leaf is read once and nothing is retried. Core 3 holds its response for
+  // a while, and the entry is freed after it. Then a request meets the
+  // poisoned completion, and a store to the same page walks on its own.
+  task automatic test_poison_merge();
+    logic [VPN_W-1:0]    base;
+    logic [VPN_W-1:0]    vpn;
+    logic [SECTOR_W-1:0] sector;
+    logic [SECTOR_W-1:0] root;
+    int                  reads;
+    int                  root_reads;
+    longint              start;
+
+    base = page_vpn(region_in(1, 64'h3100), 0);
+    for (int p = 0; p < 64; p++) begin
+      void'(model.map(1, {base[35:9], 9'(p)}, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
+    end
+    board.fence_all();
+    set_ready(100);
+    set_issue(100);
+    request(0, {base[35:9], 9'd63}, 1);
+    wait_idle();
+    root = entry_sector(1, base, 4);
+
+    for (int round = 0; round < 2; round++) begin
+      vpn = {base[35:9], 9'(4 * round + 1)};
+      sector = leaf_sector(1, vpn);
+      reads = sector_reads(sector);
+      root_reads = sector_reads(root);
+      poison_reads[sector] = 1;
+      l2_hold[sector] = 1'b1;
+      start = cycle + 4;
+      if (round == 0) begin
+        request(0, vpn, 1, LOAD, 50);
+        wait_reads(sector, reads + 1);
+        start = cycle + 2;
+      end else begin
+        request(0, vpn, 1, LOAD, 50, start);
+      end
+      for (int c = 1; c < CORES; c++) begin
+        request(c, vpn, 1, LOAD, 50 + c, start);
+      end
+      wait_issued();
+      for (int c = 0; c < CORES; c++) begin
+        hold_outcome(c, 50 + c, BUS_FAULT, $sformatf("merge round %0d", round));
+      end
+      hold_ready[3] = 1'b1;
+      wait_cycles(20);
+      l2_hold.delete(sector);
+      wait_cycles(200);
+      if (!board.busy(3, 53)) begin
+        fail("core 3 took its response while it held core_rsp_ready low");
+      end
+      hold_ready[3] = 1'b0;
+      wait_idle();
+      reads_added(sector, reads, 1, $sformatf("poisoned leaf of four merged requests, round %0d", round));
+      reads_added(root, root_reads, 0, $sformatf("root after a poisoned merged walk, round %0d", round));
+    end
+
+    // A request that meets the poisoned completion merges or walks again
+    for (int offset = 0; offset < 8; offset++) begin
+      vpn = {base[35:9], 9'(12 + 4 * offset)};
+      sector = leaf_sector(1, vpn);
+      reads = sector_reads(sector);
+      poison_reads[sector] = 1;
+      l2_hold[sector] = 1'b1;
+      request(0, vpn, 1, LOAD, 54);
+      wait_reads(sector, reads + 1);
+      hold_outcome(0, 54, BUS_FAULT, "walk met by a later request");
+      l2_hold.delete(sector);
+      request(1, vpn, 1, LOAD, 55, cycle + offset);
+      wait_idle();
+    end
+
+    // Another access type to the same page reads the leaf on its own
+    vpn = {base[35:9], 9'd50};
+    sector = leaf_sector(1, vpn);
+    reads = sector_reads(sector);
+    poison_reads[sector] = 1;
+    l2_hold[sector] = 1'b1;
+    request(0, vpn, 1, LOAD, 56);
+    wait_reads(sector, reads + 1);
+    hold_outcome(0, 56, BUS_FAULT, "poisoned load");
+    request(1, vpn, 1, STORE, 57);
+    hold_outcome(1, 57, walk_outcome(1, vpn, STORE), "store beside a poisoned load");
+    wait_reads(sector, reads + 2);
+    l2_hold.delete(sector);
+    wait_idle();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // The LLB never holds poisoned data
+  // --------------------------------------------------------------------------
+  // The second part maps one level-1 table under a region of slice 0 and one
+  // of slice 1, so that both slices read one sector. Slice 1 reads it while
+  // the poisoned fill of slice 0 is held, and its own fill decides its walk.
+  task automatic test_poison_llb();
+    logic [VPN_W-1:0]      vpn;
+    logic [VPN_W-1:0]      vpn_a;
+    logic [VPN_W-1:0]      vpn_b;
+    logic [SECTOR_W-1:0]   sector;
+    logic [PTE_ADDR_W-1:0] pde_b;
+    int                    reads;
+
+    vpn = page_vpn(region_in(3, 64'h4600), 0);
+    vpn_a = page_vpn(region_in(0, 64'h4700), 0);
+    vpn_b = page_vpn(region_in(1, 64'h4700), 0);
+    for (int p = 0; p < 64; p++) begin
+      void'(model.map(1, {vpn[35:9], 9'(p)}, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
+      void'(model.map(1, {vpn_a[35:9], 9'(p)}, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
+    end
+    pde_b = model.table_entry(model.root(1), vpn_b, 2, 1'b1);
+    model.memory.write(pde_b, model.memory.read(model.table_entry(model.root(1), vpn_a, 2, 1'b0)));
+    board.fence_all();
+    set_ready(100);
+    set_issue(100);
+    request(0, {vpn[35:9], 9'd60}, 1);
+    request(1, {vpn_a[35:9], 9'd60}, 1);
+    request(2, {vpn_b[35:9], 9'd60}, 1);
+    wait_idle();
+
+    // A later walk reads the L2 again, and a clean fill is then kept
+    vpn[8:0] = 9'd5;
+    sector = leaf_sector(1, vpn);
+    reads = sector_reads(sector);
+    poisoned_walk(0, vpn, 1, LOAD, 20, "poisoned leaf");
+    request(1, vpn, 1, LOAD, 21);
+    hold_outcome(1, 21, walk_outcome(1, vpn, LOAD), "walk after a poisoned leaf");
+    wait_idle();
+    request(2, vpn, 1, LOAD, 22);
+    wait_idle();
+    reads_added(sector, reads, 2, "poisoned leaf, a second walk and a third on the clean fill");
+
+    // Both slices read one sector, the first fill or both poisoned
+    for (int variant = 0; variant < 2; variant++) begin
+      vpn_a[8:0] = 9'(9 + 8 * variant);
+      vpn_b[8:0] = vpn_a[8:0];
+      sector = leaf_sector(1, vpn_a);
+      if (leaf_sector(1, vpn_b) != sector) begin
+        fail("the two slices' pages do not share a leaf sector");
+      end
+      reads = sector_reads(sector);
+      poison_reads[sector] = variant + 1;
+      l2_hold[sector] = 1'b1;
+      request(0, vpn_a, 1, LOAD, 23);
+      wait_reads(sector, reads + 1);
+      hold_outcome(0, 23, BUS_FAULT, "slice 0 on a poisoned sector");
+      request(1, vpn_b, 1, LOAD, 24);
+      hold_outcome(1, 24, variant == 0 ? walk_outcome(1, vpn_b, LOAD) : BUS_FAULT,
+                   "slice 1 while the poisoned fill is held");
+      wait_reads(sector, reads + 2);
+      wait_cycles(10);
+      l2_hold.delete(sector);
+      wait_idle();
+      request(2, vpn_a, 1, LOAD, 25);
+      hold_outcome(2, 25, walk_outcome(1, vpn_a, LOAD), "slice 0 after both fills");
+      wait_idle();
+      reads_added(sector, reads, variant == 0 ? 2 : 3, $sformatf("two slices on one sector, %0d poisoned", variant + 1));
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Poison at every read of a walk
+  // --------------------------------------------------------------------------
+  // Each case takes an address space of its own, so that no cached level
+  // spares the read that is poisoned.
+  task automatic test_poison_levels();
+    logic [VPN_W-1:0]      vpn;
+    logic [SECTOR_W-1:0]   sector;
+    logic [SECTOR_W-1:0]   below;
+    logic [SECTOR_W-1:0]   root;
+    logic [PTE_ADDR_W-1:0] address;
+    logic [PTE_W-1:0]      entry;
+    int                    asid;
+    int                    reads;
+    int                    reads_below;
+    int                    atomics;
+
+    set_ready(100);
+    set_issue(100);
+
+    // Levels 4, 3 and 2 of a 4 KB walk: no deeper read, nothing cached
+    for (int level = 4; level >= 2; level--) begin
+      asid = 30 + level;
+      vpn = page_vpn(region_in(level % 4, 64'h4800 + level), 3);
+      void'(model.map(asid, vpn, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
+      board.fence_all();
+      sector = entry_sector(asid, vpn, level);
+      below = entry_sector(asid, vpn, level - 1);
+      reads = sector_reads(sector);
+      reads_below = sector_reads(below);
+      poison_reads[sector] = 1;
+      request(level % 4, vpn, asid, LOAD, 30);
+      hold_outcome(level % 4, 30, BUS_FAULT, $sformatf("poisoned level-%0d read", level));
+      wait_idle();
+      reads_added(below, reads_below, 0, $sformatf("level %0d after a poisoned level-%0d read", level - 1, level));
+      request(level % 4, vpn, asid, LOAD, 31);
+      hold_outcome(level % 4, 31, walk_outcome(asid, vpn, LOAD), $sformatf("walk after a poisoned level-%0d read", level));
+      wait_idle();
+      reads_added(sector, reads, 2, $sformatf("level-%0d entry, poisoned and read again", level));
+    end
+
+    // 2 MB and 1 GB leaves
+    for (int size = 1; size <= 2; size++) begin
+      asid = 35 + size;
+      vpn = size == 1 ? page_vpn(region_in(1, 64'h4900), 0) : {9'(asid), 9'(7), 18'h0};
+      void'(model.map(asid, vpn, PPN_W'(rng.next64()), size == 1 ? SIZE_2M : SIZE_1G, USER_RW | BIT_A));
+      vpn[8:0] = 9'd33;
+      board.fence_all();
+      poisoned_walk(1, vpn, asid, LOAD, 32, $sformatf("poisoned %0s leaf", size == 1 ? "2 MB" : "1 GB"));
+      request(1, vpn, asid, LOAD, 33);
+      hold_outcome(1, 33, walk_outcome(asid, vpn, LOAD), "walk after a poisoned large leaf");
+      wait_idle();
+    end
+
+    // Leaves with A clear, and D clear for a store: no update on poison
+    asid = 38;
+    vpn = page_vpn(region_in(2, 64'h4a00), 0);
+    for (int p = 0; p < 32; p++) begin
+      void'(model.map(asid, {vpn[35:9], 9'(p)}, PPN_W'(rng.next64()), SIZE_4K, USER_RW | (p >= 16 ? BIT_A : '0)));
+    end
+    board.fence_all();
+    request(0, {vpn[35:9], 9'd31}, asid);
+    wait_idle();
+    root = entry_sector(asid, vpn, 4);
+    for (int k = 0; k < 2; k++) begin
+      vpn[8:0] = k == 0 ? 9'd1 : 9'd17;
+      address = model.leaf_address(asid, vpn);
+      entry = model.memory.read(address);
+      atomics = atomics_of.exists(address) ? atomics_of[address] : 0;
+      poisoned_walk(0, vpn, asid, k == 0 ? LOAD : STORE, 34, k == 0 ? "poisoned leaf with A clear"
+                                                                     : "poisoned leaf with D clear");
+      if ((atomics_of.exists(address) ? atomics_of[address] : 0) != atomics || model.memory.read(address) != entry) begin
+        fail($sformatf("a poisoned leaf read was followed by a compare-and-update of %h", address));
+      end
+    end
+
+    // Poisoned compare-and-update: no reread, and the sector is read again
+    vpn[8:0] = 9'd5;
+    address = model.leaf_address(asid, vpn);
+    sector = address[PTE_ADDR_W-1:2];
+    reads = sector_reads(sector);
+    atomics = atomics_of.exists(address) ? atomics_of[address] : 0;
+    poison_atomic[address] = 1'b1;
+    request(1, vpn, asid, LOAD, 35);
+    hold_outcome(1, 35, BUS_FAULT, "poisoned compare-and-update");
+    wait_idle();
+    if (poison_atomic.exists(address)) begin
+      fail("the load to a leaf with A clear issued no compare-and-update");
+      poison_atomic.delete(address);
+    end
+    reads_added(sector, reads, 1, "leaf of a poisoned compare-and-update");
+    request(1, vpn, asid, LOAD, 36);
+    hold_outcome(1, 36, walk_outcome(asid, vpn, LOAD), "walk after a poisoned compare-and-update");
+    wait_idle();
+    reads_added(sector, reads, 2, "leaf after a poisoned compare-and-update");
+
+    // Poisoned reread after a compare that found the entry changed
+    vpn[8:0] = 9'd9;
+    address = model.leaf_address(asid, vpn);
+    sector = address[PTE_ADDR_W-1:2];
+    replace_on_atomic[address] = BIT_P | BIT_W | BIT_U | {12'h0, PPN_W'(rng.next64()), 12'h0};
+    poison_reread[sector] = 1'b1;
+    request(2, vpn, asid, STORE, 37);
+    hold_outcome(2, 37, BUS_FAULT, "poisoned reread after a failed compare");
+    wait_idle();
+    if (poison_reread.exists(sector) || replace_on_atomic.exists(address)) begin
+      fail("the store issued no compare-and-update, so the reread was never poisoned");
+      poison_reread.delete(sector);
+      replace_on_atomic.delete(address);
+    end
+
+    // Poisoned reread of a buffered entry that was not present
+    vpn[8:0] = 9'd20;
+    change_begin();
+    model.unmap(asid, vpn, SIZE_4K);
+    change_end();
+    request(3, {vpn[35:9], 9'd21}, asid);
+    wait_idle();
+    change_begin();
+    void'(model.map(asid, vpn, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
+    change_end();
+    poisoned_walk(3, vpn, asid, LOAD, 38, "poisoned reread of a buffered entry that was not present");
+
+    // Level-1 read after a PDE hit is not retried
+    reads = sector_reads(root);
+    vpn[8:0] = 9'd25;
+    poisoned_walk(2, vpn, asid, LOAD, 39, "poisoned leaf after a PDE hit");
+    reads_added(root, reads, 0, "root after a poisoned leaf that followed a PDE hit");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // POISON status bit
+  // --------------------------------------------------------------------------
+  // Time of the edge that first sees apb_psel in each setup phase
+  realtime apb_setup_at = 0;
+
+  always @(posedge pclk) begin
+    if (apb_psel && !apb_penable) begin
+      apb_setup_at <= $realtime;
+    end
+  end
+
+  // A read or clear of STATUS offered while the poisoned fill of a held
+  // leaf is released a given number of cycles after apb_psel rises. The
+  // access cycle A lies between the setup edge and the edge on which
+  // apb_pready rises, and POISON reads 1 from cycle F+2 (L2_ERROR from F+4).
+  task automatic status_race(bit write, bit with_error, int offset, logic [VPN_W-1:0] vpn, int id,
+                             output logic [31:0] data, output realtime first_at, output realtime last_at,
+                             output realtime set_at);
+    logic [SECTOR_W-1:0] sector;
+    bit                  slverr;
+    bit                  aborted;
+    int                  reads;
+    realtime             pready_at;
+
+    sector = leaf_sector(1, vpn);
+    reads = sector_reads(sector);
+    poison_reads[sector] = 1;
+    l2_hold[sector] = 1'b1;
+    request(0, vpn, 1, LOAD, id);
+    wait_reads(sector, reads + 1);
+    hold_outcome(0, id, BUS_FAULT, "poisoned leaf under a STATUS access");
+    wait_cycles(4);
+    fork
+      begin
+        apb_transfer(write, REG_STATUS, 32'h1, data, slverr, aborted);
+        pready_at = apb_completed_at;
+      end
+      begin
+        longint fills;
+        @(posedge apb_psel);
+        repeat (offset) @(negedge clk);
+        fills = poisoned_fills;
+        l2_error_percent = with_error ? 100 : 0;
+        l2_hold.delete(sector);
+        while (poisoned_fills == fills && sector_reads(sector) == reads + 1) begin
+          @(negedge clk);
+        end
+        l2_error_percent = 0;
+      end
+    join
+    wait_idle(5000);
+    if (slverr || aborted) begin
+      fail($sformatf("STATUS %0s at offset %0d: pslverr %0d aborted %0d", write ? "write" : "read", offset, slverr,
+                     aborted));
+    end
+    first_at = apb_setup_at;
+    last_at = pready_at - PCLK_PERIOD;
+    set_at = poison_fill_at + 2 * period_ns;
+  endtask
+
+  task automatic test_poison_status();
+    logic [VPN_W-1:0] base;
+    logic [VPN_W-1:0] vpn;
+    logic [31:0]      data;
+    realtime          first_at;
+    realtime          last_at;
+    realtime          set_at;
+    longint           faults;
+    longint           fills;
+    int               seen [2];
+
+    base = page_vpn(region_in(0, 64'h6a00), 0);
+    for (int p = 0; p < 64; p++) begin
+      void'(model.map(1, {base[35:9], 9'(p)}, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A | (p >= 32 ? BIT_D : '0)));
+    end
+    board.fence_all();
+    set_ready(100);
+    set_issue(100);
+    l2_latency_min = 2;
+    l2_latency_max = 3;
+    request(0, {base[35:9], 9'd63}, 1);
+    wait_idle();
+    apb_write(REG_STATUS, 32'h3);
+    apb_expect(REG_STATUS, 32'h0);
+
+    // Poison alone sets POISON and leaves L2_ERROR, each cleared by its own bit
+    vpn = {base[35:9], 9'd1};
+    poisoned_walk(1, vpn, 1, LOAD, 40, "poisoned leaf");
+    apb_expect(REG_STATUS, 32'h1);
+    apb_write(REG_STATUS, 32'h2);
+    apb_expect(REG_STATUS, 32'h1);
+    apb_write(REG_STATUS, 32'h1);
+    apb_expect(REG_STATUS, 32'h0);
+
+    // Poison with a bus error sets both, and a write of 3 clears both
+    l2_error_percent = 100;
+    poisoned_walk(1, vpn, 1, LOAD, 41, "poisoned leaf with a bus error");
+    l2_error_percent = 0;
+    apb_expect(REG_STATUS, 32'h3);
+    apb_write(REG_STATUS, 32'h3);
+    apb_expect(REG_STATUS, 32'h0);
+
+    // A second fill of one read, and a fill for an ID that no read holds,
+    // both poisoned with a bus error, end nothing and set nothing
+    vpn = {base[35:9], 9'd9};
+    repeat_fill[leaf_sector(1, vpn)] = 1'b1;
+    request(2, vpn, 1, LOAD, 42);
+    hold_outcome(2, 42, walk_outcome(1, vpn, LOAD), "walk whose fill is repeated");
+    wait_idle();
+    for (int k = 0; k < 4; k++) begin
+      stray_fills.push_back('{id: L2_ID_W'(3 * k + 1), poison: 1'b1, error: 1'b1, not_before: cycle + 2 * k});
+    end
+    wait_cycles(40);
+    if (stray_fills_sent != 5) begin
+      fail($sformatf("%0d fills for IDs not outstanding were sent, 5 were meant", stray_fills_sent));
+    end
+    apb_expect(REG_STATUS, 32'h0);
+
+    // Reads of STATUS across the cycle in which POISON is set, the fill
+    // alone and with a bus error
+    seen = '{0, 0};
+    for (int offset = 0; offset < 24; offset++) begin
+      status_race(1'b0, offset % 3 == 2, offset / 2, {base[35:9], 9'(offset % 8 + 16)}, 43, data, first_at, last_at,
+                  set_at);
+      if (first_at >= set_at && data[0] !== 1'b1 || last_at <= set_at && data[0] !== 1'b0
+          || data[1] && !data[0]) begin
+        fail($sformatf("STATUS read with its setup edge %0.3f ns and pready edge %0.3f ns from the cycle POISON is set in gave %h",
+                       first_at - set_at, last_at - set_at, data));
+      end
+      if (offset % 3 == 2 && (first_at >= set_at + 2 * period_ns && data[1] !== 1'b1
+                              || last_at <= set_at + 2 * period_ns && data[1] !== 1'b0)) begin
+        fail($sformatf("STATUS read with its setup edge %0.3f ns and pready edge %0.3f ns from the cycle POISON is set in gave L2_ERROR %0d",
+                       first_at - set_at, last_at - set_at, data[1]));
+      end
+      seen[data[0]]++;
+      apb_expect(REG_STATUS, offset % 3 == 2 ? 32'h3 : 32'h1);
+      apb_write(REG_STATUS, 32'h3);
+      apb_expect(REG_STATUS, 32'h0);
+    end
+
+    $display("STATUS reads across the set: %0d gave POISON 0, %0d gave 1", seen[0], seen[1]);
+    if (seen[0] == 0 || seen[1] == 0) begin
+      fail("the STATUS reads did not straddle the cycle in which POISON is set");
+    end
+
+    // Clears of POISON across the cycle in which a new poisoned fill sets it,
+    // with POISON set or clear before
+    seen = '{0, 0};
+    for (int offset = 0; offset < 24; offset++) begin
+      if (offset % 2 == 1) begin
+        poisoned_walk(1, {base[35:9], 9'd2}, 1, LOAD, 44, "poisoned leaf ahead of a clear");
+      end
+      status_race(1'b1, 1'b0, offset / 2, {base[35:9], 9'(offset % 8 + 16)}, 45, data, first_at, last_at, set_at);
+      apb_read(REG_STATUS, data);
+      if (first_at >= set_at && data[0] !== 1'b0 || last_at <= set_at && data[0] !== 1'b1 || data[1]) begin
+        fail($sformatf("STATUS clear with its setup edge %0.3f ns and pready edge %0.3f ns from the cycle POISON is set in left %h",
+                       first_at - set_at, last_at - set_at, data));
+      end
+      seen[data[0]]++;
+      apb_write(REG_STATUS, 32'h1);
+      apb_expect(REG_STATUS, 32'h0);
+    end
+    $display("STATUS clears across the set: %0d left POISON 0, %0d left 1", seen[0], seen[1]);
+    if (seen[0] == 0 || seen[1] == 0) begin
+      fail("the STATUS clears did not straddle the cycle in which POISON is set");
+    end
+
+    // Random poison on reads and updates: POISON is set exactly when a walk
+    // ended with fault 2, and L2_ERROR stays clear
+    faults = bus_faults;
+    fills = poisoned_fills;
+    l2_poison_percent = 20;
+    for (int pass = 0; pass < 2; pass++) begin
+      apb_write(REG_CTRL, 32'(pass));
+      for (int i = 0; i < 64; i++) begin
+        request(i % CORES, {base[35:9], 9'(rng.below(64))}, 1, rng.chance(40) ? STORE : LOAD);
+      end
+      wait_idle();
+    end
+    l2_poison_percent = 0;
+    repeat (4) @(posedge pclk);
+    apb_read(REG_STATUS, data);
+    $display("poison traffic: %0d poisoned fills, %0d responses with fault 2", poisoned_fills - fills,
+             bus_faults - faults);
+    if (poisoned_fills == fills || data != {30'b0, 1'b0, bus_faults != faults}) begin
+      fail($sformatf("STATUS reads %h after %0d poisoned fills and %0d responses with fault 2", data,
+                     poisoned_fills - fills, bus_faults - faults));
+    end
+    apb_write(REG_STATUS, 32'h1);
+    apb_expect(REG_STATUS, 32'h0);
+    l2_latency_min = 4;
+    l2_latency_max = 24;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // POISON across resets
+  // --------------------------------------------------------------------------
+  // presetn keeps POISON and rst_n clears it. A poisoned fill with a bus
+  // error for a read made before rst_n arrives after it and sets nothing.
+  task automatic test_poison_resets();
+    logic [VPN_W-1:0]    vpn;
+    logic [SECTOR_W-1:0] sector;
+    int                  reads;
+    longint              fills;
+    longint              start;
+
+    vpn = page_vpn(region_in(2, 64'h6b00), 0);
+    for (int p = 0; p < 16; p++) begin
+      void'(model.map(1, {vpn[35:9], 9'(p)}, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
+    end
+    board.fence_all();
+    set_ready(100);
+    set_issue(100);
+    wait_idle();
+    poisoned_walk(0, vpn, 1, LOAD, 46, "poisoned leaf ahead of the resets");
+    apb_expect(REG_STATUS, 32'h1, 32'h1);
+    @(negedge pclk);
+    assert_presetn();
+    repeat (PRESET_CYCLES) @(negedge pclk);
+    presetn = 1'b1;
+    apb_expect(REG_STATUS, 32'h1, 32'h1);
+    reset_clk(RESET_CYCLES);
+    apb_expect(REG_STATUS, 32'h0);
+
+    vpn[8:0] = 9'd9;
+    sector = leaf_sector(1, vpn);
+    reads = sector_reads(sector);
+    poison_reads[sector] = 1;
+    l2_hold[sector] = 1'b1;
+    wait_cycles(300);
+    request(1, vpn, 1, LOAD, 47);
+    wait_reads(sector, reads + 1);
+    assert_rst_n();
+    repeat (RESET_CYCLES - 1) @(negedge clk);
+    release_rst_n();
+    wait_cycles(4);
+    fills = poisoned_fills;
+    start = cycle;
+    l2_error_percent = 100;
+    l2_hold.delete(sector);
+    while (poisoned_fills == fills && cycle - start < 200) begin
+      @(negedge clk);
+    end
+    l2_error_percent = 0;
+    if (poisoned_fills == fills) begin
+      fail("the read made before rst_n was never filled");
+    end
+    wait_cycles(20);
+    apb_expect(REG_STATUS, 32'h0);
+    wait_idle();
+  endtask
+
   // ==========================================================================
   // Main sequence
   // ==========================================================================
diff -ruN a/tb/ptw_ref_pkg.sv b/tb/ptw_ref_pkg.sv
--- a/tb/ptw_ref_pkg.sv	2026-12-23 10:03:24.359423252 +0000
+++ b/tb/ptw_ref_pkg.sv	2026-12-23 10:03:24.361955863 +0000
@@ -476,6 +476,7 @@
     ptw_fence_t    pending [$];
     logic [SECTOR_W-1:0] error_sector [$];
     longint        error_cycle [$];
+    longint        poisoned_fills;
     int unsigned   floor;
     longint        responses;
     longint        fault_responses;
@@ -636,6 +637,13 @@
       return pending.size();
     endfunction
 
+    // A poisoned fill ends the walks that use it with fault 2, as a bus error
+    // does, and is never retried
+    function void poisoned(logic [SECTOR_W-1:0] sector, longint cycle);
+      poisoned_fills++;
+      bus_error(sector, cycle);
+    endfunction
+
     // Requests whose walk reads a sector with a fill error may end with a bus error
     function void bus_error(logic [SECTOR_W-1:0] sector, longint cycle);
       ptw_walk_t result;
