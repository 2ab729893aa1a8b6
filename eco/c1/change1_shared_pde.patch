diff -ruN a/rtl/c0/ptw_pde_cache.sv b/rtl/c0/ptw_pde_cache.sv
--- a/rtl/c0/ptw_pde_cache.sv	2026-12-25 03:56:01.079776550 +0000
+++ b/rtl/c0/ptw_pde_cache.sv	2026-12-25 03:56:06.430018784 +0000
@@ -172,8 +172,8 @@
   // ==========================================================================
   // Tag compare, S2
   // ==========================================================================
-  // Each way's ASID match is kept as its own net so that a metal change can
-  // OR the stored shared bit into it. Nothing else may sit between the
+  // A way whose stored shared bit (tag bit 30) is set matches any ASID. The
+  // ASID match stays its own net, and nothing else may sit between the
   // compare and the hit-vector register, which must keep its ECO slack.
   (* keep *) logic [PDE_WAYS-1:0] way_asid_match;
 
@@ -182,7 +182,7 @@
     assign way_valid[w]      = way_tag[w][31];
     assign way_asid_match[w] = (way_tag[w][29:18] == s2_asid);
     assign way_key_match[w]  = (way_tag[w][17:0] == s2_key);
-    assign way_hit[w]        = way_valid[w] & way_asid_match[w] & way_key_match[w];
+    assign way_hit[w]        = way_valid[w] & (way_asid_match[w] | way_tag[w][30]) & way_key_match[w];
   end
 
   // A fill carries the tag words to S3 in place of the pointer words
@@ -213,7 +213,7 @@
   // Fill, S3
   // ==========================================================================
   // A present tag drops the fill, except for a nocache walk, which rewrites
-  // the matching way with what it read.
+  // the lowest matching way with what it read.
   for (genvar w = 0; w < PDE_WAYS; w++) begin : g_free
     assign way_free[w] = ~word[w*WORD_W+31];
   end
diff -ruN a/designs/ptw_slice_c0.json b/designs/ptw_slice_c0.json
--- a/designs/ptw_slice_c0.json	2026-12-25 03:56:01.091992456 +0000
+++ b/designs/ptw_slice_c0.json	2026-12-25 03:56:06.430421509 +0000
@@ -46,7 +46,9 @@
       "+test=reset",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=inval_busy"
+      "+test=inval_busy",
+      "+test=shared",
+      "+test=random +seed=3 +shared"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/tb/korat_ptw_tb.sv b/tb/korat_ptw_tb.sv
--- a/tb/korat_ptw_tb.sv	2026-12-25 03:56:01.097481933 +0000
+++ b/tb/korat_ptw_tb.sv	2026-12-25 03:56:01.116709582 +0000
@@ -1933,6 +1933,63 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Shootdowns against a shared PDE entry
+  // --------------------------------------------------------------------------
+  // The owner fills the shared entry, and each command names ASID 59, which
+  // maps nothing in the region. ASID 59 then hits the entry if it stayed and
+  // faults if it was removed. A VA outside the region lies in another
+  // gigabyte under the same level-4 entry, in another slice, with the same
+  // VPN[17:11]. The owner's walk afterwards shows its kept ULC entries.
+  task automatic test_shared_shootdown();
+    localparam int SLICE = 1;
+    localparam int SET   = 30;
+    logic [VPN_W-1:0]    vpn;
+    logic [VPN_W-1:0]    command;
+    logic [1:0]          kind;
+    logic [SECTOR_W-1:0] upper [2:4];
+    int                  earlier [2:4];
+    bit                  removed;
+    int                  first_read;
+
+    vpn = pde_vpn(18'h2d00, SET, SLICE, 0);
+    map_shared(vpn, 16);
+    board.fence_all();
+    set_ready(100);
+    set_issue(100);
+    for (int k = 0; k < 8; k++) begin
+      command = {vpn[35:9], 9'd7};
+      case (k)
+        3, 5: begin
+          command[35:18] = 18'h2d05;
+          command[10:9] = 2'(SLICE + 2);
+        end
+        6, 7: command[17:11] = 7'(SET + 1);
+        default: ;
+      endcase
+      kind = k == 0 ? INV_ALL : (k == 1 ? INV_ASID : (k == 2 || k == 3 || k == 6 ? INV_ASID_VA : INV_VA));
+      removed = k < 6;
+      first_read = k == 0 || k == 4 ? 4 : (removed ? 2 : 0);
+
+      load_expect(0, {vpn[35:9], 9'(k)}, OWNER, 40, own_outcome(OWNER, {vpn[35:9], 9'(k)}, LOAD),
+                  $sformatf("owner ahead of command %0d", k));
+      shootdown(kind, OUTSIDER, command);
+      wait_idle(5000);
+      load_expect(1, {vpn[35:9], 9'd9}, OUTSIDER, 41, removed ? PAGE_FAULT : through_owner({vpn[35:9], 9'd9}, LOAD),
+                  $sformatf("ASID 59 after kind %0d command %0d", kind, k));
+      for (int level = 2; level <= 4; level++) begin
+        upper[level] = entry_sector(OWNER, vpn, level);
+        earlier[level] = sector_reads(upper[level]);
+      end
+      load_expect(2, {vpn[35:9], 9'd10}, OWNER, 42, own_outcome(OWNER, {vpn[35:9], 9'd10}, LOAD),
+                  $sformatf("owner after command %0d", k));
+      for (int level = 2; level <= 4; level++) begin
+        expect_reads(upper[level], earlier[level], first_read >= level ? 1 : 0,
+                     $sformatf("owner's level-%0d entry after kind %0d command %0d", level, kind, k));
+      end
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
   // Shootdowns
   // --------------------------------------------------------------------------
   task automatic test_shootdown();
@@ -2003,6 +2060,7 @@
     // A request held in the MST across two shootdowns, and a retry met by one
     test_drain_epoch();
     test_retry_shootdown();
+    test_shared_shootdown();
 
     // Shootdowns under random traffic
     test_random(3000, 1'b1);
@@ -2359,6 +2417,138 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Shared PDE entries
+  // --------------------------------------------------------------------------
+  // ASID 50 maps each region with SH set in its PDE, and ASID 51 uses the
+  // same PDE. ASID 52 maps the region through a table of its own, and ASID
+  // 59 does not map it at all.
+  localparam int OWNER    = 50;
+  localparam int PEER     = 51;
+  localparam int PRIVATE  = 52;
+  localparam int OUTSIDER = 59;
+
+  localparam ptw_outcome_t PAGE_FAULT = '{fault: FAULT_PAGE, default: '0};
+
+  function automatic void map_shared(logic [VPN_W-1:0] vpn, int pages);
+    for (int p = 0; p < pages; p++) begin
+      void'(model.map(OWNER, {vpn[35:9], 9'(p)}, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
+    end
+    model.change_entry(OWNER, vpn, 2, BIT_SH, '0);
+  endfunction
+
+  // Outcome of a walk that takes its level-1 table from the owner's PDE
+  function automatic ptw_outcome_t through_owner(logic [VPN_W-1:0] vpn, logic [2:0] access);
+    ptw_walk_t pde_walk;
+    ptw_walk_t result;
+    pde_walk = model.walk(model.root(OWNER), vpn, access);
+    result = model.walk_from(pde_walk.entry[1][51:12], pde_walk.perm_above[0], 1, vpn, access,
+                             model.memory.generation);
+    return result.outcome;
+  endfunction
+
+  function automatic ptw_outcome_t own_outcome(int asid, logic [VPN_W-1:0] vpn, logic [2:0] access);
+    ptw_walk_t result;
+    result = model.walk(model.root(asid), vpn, access);
+    return result.outcome;
+  endfunction
+
+  // One load whose response must carry exactly the given outcome
+  task automatic load_expect(int core, logic [VPN_W-1:0] vpn, int asid, int id, ptw_outcome_t outcome, string what);
+    request(core, vpn, asid, LOAD, id);
+    wait_issued_core(core);
+    if (board.busy(core, id)) begin
+      board.expect_exact(core, id, outcome);
+    end else begin
+      fail($sformatf("%s: answered before its outcome could be held", what));
+    end
+    wait_idle(5000);
+  endtask
+
+  task automatic expect_reads(logic [SECTOR_W-1:0] sector, int earlier, int added, string what);
+    if (sector_reads(sector) - earlier != added) begin
+      fail($sformatf("%s: %0d L2 reads of sector %h, expected %0d", what, sector_reads(sector) - earlier, sector,
+                     added));
+    end
+  endtask
+
+  // Lookups of every kind of ASID in a region with a shared PDE, and the
+  // ULC, which keeps its exact ASID compare
+  task automatic test_shared_lookup();
+    localparam int SLICE = 2;
+    logic [VPN_W-1:0]    vpn;
+    logic [VPN_W-1:0]    next;
+    logic [SECTOR_W-1:0] upper [2:4];
+    logic [SECTOR_W-1:0] outsider_root;
+    int                  earlier [2:4];
+    int                  root_before;
+    logic [SECTOR_W-1:0] outsider_pde;
+    int                  pde_before;
+
+    vpn = pde_vpn(18'h2c40, 12, SLICE, 0);
+    next = pde_vpn(18'h2c40, 13, SLICE, 0);
+    map_shared(vpn, 8);
+    model.unmap(OWNER, {vpn[35:9], 9'd6}, SIZE_4K);
+    model.share_pde(OWNER, PEER, vpn);
+    void'(model.map(PRIVATE, {vpn[35:9], 9'd4}, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
+    void'(model.map(PRIVATE, {vpn[35:9], 9'd6}, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
+    void'(model.map(OWNER, next, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
+    void'(model.map(OUTSIDER, next, PPN_W'(rng.next64()), SIZE_4K, USER_RW | BIT_A));
+    board.fence_all();
+    set_ready(100);
+    set_issue(100);
+
+    // The owner fills the shared PDE and its ULC entries
+    load_expect(0, {vpn[35:9], 9'd1}, OWNER, 20, own_outcome(OWNER, {vpn[35:9], 9'd1}, LOAD), "owner's first walk");
+    load_expect(0, next, OWNER, 20, own_outcome(OWNER, next, LOAD), "owner's walk of the next region");
+
+    // ASID 59 and the peer hit the shared entry and read no upper level
+    for (int level = 2; level <= 4; level++) begin
+      upper[level] = entry_sector(OWNER, vpn, level);
+      earlier[level] = sector_reads(upper[level]);
+    end
+    outsider_root = entry_sector(OUTSIDER, vpn, 4);
+    root_before = sector_reads(outsider_root);
+    load_expect(1, {vpn[35:9], 9'd2}, OUTSIDER, 21, through_owner({vpn[35:9], 9'd2}, LOAD),
+                "ASID 59 with no entry of the region");
+    load_expect(2, {vpn[35:9], 9'd3}, PEER, 22, own_outcome(PEER, {vpn[35:9], 9'd3}, LOAD), "peer on the shared PDE");
+    for (int level = 2; level <= 4; level++) begin
+      expect_reads(upper[level], earlier[level], 0, $sformatf("lookups on the shared PDE, owner's level %0d", level));
+    end
+    expect_reads(outsider_root, root_before, 0, "ASID 59 on the shared PDE, its own root");
+
+    // The ULC holds the owner's level-3 entry of this gigabyte, and ASID 59
+    // must still walk the next region from its own root
+    load_expect(1, next, OUTSIDER, 23, own_outcome(OUTSIDER, next, LOAD), "ASID 59 in the owner's gigabyte");
+    expect_reads(outsider_root, root_before, 1, "ASID 59 in the owner's gigabyte, its own root");
+
+    // A page fault through the shared entry is retried from the root of
+    // ASID 59, which maps nothing there. The shared entry stays.
+    root_before = sector_reads(outsider_root);
+    load_expect(1, {vpn[35:9], 9'd6}, OUTSIDER, 24, PAGE_FAULT, "ASID 59 on a page the owner does not map");
+    expect_reads(outsider_root, root_before, 1, "retry of ASID 59 from its own root");
+    root_before = sector_reads(outsider_root);
+    load_expect(1, {vpn[35:9], 9'd2}, OUTSIDER, 25, through_owner({vpn[35:9], 9'd2}, LOAD),
+                "ASID 59 after its retry");
+    expect_reads(outsider_root, root_before, 0, "ASID 59 after its retry, its own root");
+
+    // A private mapping of the region is translated through the shared entry
+    // until a fault retries it. The nocache walk then rewrites the shared way
+    // with ASID 52 and SH clear, so ASID 59 misses again.
+    load_expect(3, {vpn[35:9], 9'd4}, PRIVATE, 26, through_owner({vpn[35:9], 9'd4}, LOAD),
+                "ASID 52 while only the shared entry is held");
+    load_expect(3, {vpn[35:9], 9'd6}, PRIVATE, 27, own_outcome(PRIVATE, {vpn[35:9], 9'd6}, LOAD),
+                "ASID 52 on a page that only its own table maps");
+    load_expect(3, {vpn[35:9], 9'd4}, PRIVATE, 28, own_outcome(PRIVATE, {vpn[35:9], 9'd4}, LOAD),
+                "ASID 52 after its nocache walk");
+    outsider_pde = entry_sector(OUTSIDER, vpn, 2);
+    pde_before = sector_reads(outsider_pde);
+    load_expect(1, {vpn[35:9], 9'd2}, OUTSIDER, 29, PAGE_FAULT, "ASID 59 after the shared way was rewritten");
+    if (sector_reads(outsider_pde) == pde_before) begin
+      fail("ASID 59 after the shared way was rewritten did not read the PDE of its own tables");
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
   // Directed corner cases, then random traffic
   // --------------------------------------------------------------------------
   task automatic test_corner(int count);
@@ -2369,6 +2559,7 @@
     test_read_starvation();
     test_merge_storm();
     test_join_ids();
+    test_shared_lookup();
     test_random(count, 1'b1);
   endtask
 
diff -ruN a/tb/ptw_ref_pkg.sv b/tb/ptw_ref_pkg.sv
--- a/tb/ptw_ref_pkg.sv	2026-12-25 03:56:01.103820704 +0000
+++ b/tb/ptw_ref_pkg.sv	2026-12-25 03:56:01.117394807 +0000
@@ -202,6 +202,12 @@
     // Walk
     // ------------------------------------------------------------------------
     function ptw_walk_t walk_at(logic [PPN_W-1:0] root, logic [VPN_W-1:0] vpn, logic [2:0] access, int unsigned state);
+      return walk_from(root, 3'b011, 4, vpn, access, state);
+    endfunction
+
+    // Walk from a table that a cached entry gives, with the permissions above it
+    function ptw_walk_t walk_from(logic [PPN_W-1:0] start_table, logic [2:0] start_perm, int start_level,
+                                  logic [VPN_W-1:0] vpn, logic [2:0] access, int unsigned state);
       ptw_walk_t        result;
       logic [PPN_W-1:0] table_ppn;
       logic [2:0]       perm;
@@ -210,9 +216,9 @@
       bit               denied;
 
       result = '{default: '0};
-      table_ppn = root;
-      perm = 3'b011;
-      for (int level = 4; level >= 1; level--) begin
+      table_ppn = start_table;
+      perm = start_perm;
+      for (int level = start_level; level >= 1; level--) begin
         result.address[level-1]    = entry_address(table_ppn, vpn, level);
         result.perm_above[level-1] = perm;
         entry = memory.read_at(result.address[level-1], state);
@@ -397,6 +403,13 @@
       return result.address[result.final_level-1];
     endfunction
 
+    // Give an address space the PDE of a region as another one holds it
+    function void share_pde(int owner, int asid, logic [VPN_W-1:0] vpn);
+      logic [PTE_ADDR_W-1:0] address;
+      address = table_entry(root(asid), vpn, 2, 1'b1);
+      memory.write(address, memory.read(table_entry(root(owner), vpn, 2, 1'b0)));
+    endfunction
+
     // ------------------------------------------------------------------------
     // Shootdown scope
     // ------------------------------------------------------------------------
@@ -465,6 +478,13 @@
     longint            accept_cycle;
   } ptw_fence_t;
 
+  // A PDE with SH set that a walk reads, and so may fill into its slice
+  typedef struct {
+    logic [26:0]      region;
+    logic [PPN_W-1:0] table_ppn;
+    logic [2:0]       perm;
+  } ptw_shared_pde_t;
+
   // A success may come from any state of the tables since the last fence that
   // covers the request, but a fault must hold in some state from the request's
   // acceptance on. States before a covering shootdown are gone once it completes.
@@ -480,6 +500,7 @@
     longint        responses;
     longint        fault_responses;
     longint        stale_responses;
+    ptw_shared_pde_t shared_pdes [$];
 
     function new(ptw_ref_model model);
       this.model = model;
@@ -565,6 +586,8 @@
           end
         end
       end
+      note_shared(request);
+      allow_shared(request);
 
       outstanding[key(core, id)] = request;
       return request;
@@ -605,6 +628,7 @@
         return 1'b0;
       end
       fence = pending.pop_front();
+      remove_shared(fence.kind, fence.vpn);
       if (fence.kind == INV_ALL) begin
         if (fence.state > floor) begin
           floor = fence.state;
@@ -677,6 +701,7 @@
       end
       request = outstanding[key(core, id)];
       outstanding.delete(key(core, id));
+      allow_shared(request);
       responses++;
       if (outcome.fault != FAULT_NONE) begin
         fault_responses++;
@@ -724,6 +749,17 @@
             found = 1'b1;
           end
         end
+        foreach (shared_pdes[i]) begin
+          if (shared_pdes[i].region == request.vpn[35:9]) begin
+            candidate = model.walk_from(shared_pdes[i].table_ppn, shared_pdes[i].perm, 1, request.vpn, request.access,
+                                        model.memory.generation);
+            leaf = model.memory.read(candidate.address[0]);
+            if (candidate.outcome == outcome
+                && ((BIT_A | (request.access[ACC_WRITE] ? BIT_D : '0)) & ~leaf) == '0) begin
+              found = 1'b1;
+            end
+          end
+        end
         if (!found) begin
           return $sformatf("%s answered before the leaf at %h had its A/D bits (entry %h)",
                            request.text(), result.address[result.final_level-1],
@@ -736,6 +772,177 @@
     function void drop_all();
       outstanding.delete();
       pending = {};
+      shared_pdes = {};
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Shared PDEs
+    // ------------------------------------------------------------------------
+    // A shared PDE matches a lookup of any ASID, so every request in its
+    // region may be translated through it. A walk that faults there is
+    // retried from its own root, so only successes are added.
+    function void note_shared(ptw_request request);
+      ptw_walk_t       result;
+      ptw_shared_pde_t pde;
+
+      result = model.walk(request.root, request.vpn, request.access);
+      if (result.final_level != 1 || !result.entry[1][PTE_SH]) begin
+        return;
+      end
+      pde.region = request.vpn[35:9];
+      pde.table_ppn = result.entry[1][51:12];
+      pde.perm = result.perm_above[0];
+      foreach (shared_pdes[i]) begin
+        if (shared_pdes[i].region == pde.region && shared_pdes[i].table_ppn == pde.table_ppn
+            && shared_pdes[i].perm == pde.perm) begin
+          return;
+        end
+      end
+      shared_pdes.push_back(pde);
+    endfunction
+
+    function void allow_shared(ptw_request request);
+      ptw_walk_t             result;
+      logic [PTE_ADDR_W-1:0] address;
+      int unsigned           changes [$];
+      int unsigned           states [$];
+
+      foreach (shared_pdes[i]) begin
+        if (shared_pdes[i].region != request.vpn[35:9]) begin
+          continue;
+        end
+        address = entry_address(shared_pdes[i].table_ppn, request.vpn, 1);
+        changes = {};
+        model.memory.changes_after(address, request.floor, changes);
+        states = {request.accept_state, model.memory.generation};
+        foreach (changes[k]) begin
+          states.push_back(changes[k]);
+          states.push_back(changes[k] - 1 > request.floor ? changes[k] - 1 : request.floor);
+        end
+        foreach (states[k]) begin
+          result = model.walk_from(shared_pdes[i].table_ppn, shared_pdes[i].perm, 1, request.vpn, request.access,
+                                   states[k]);
+          if (result.outcome.fault == FAULT_NONE) begin
+            request.allow(result.outcome, states[k]);
+          end
+        end
+      end
+    endfunction
+
+    // Kinds 0 and 1 clear every PDE row, kinds 2 and 3 row VPN[17:11] in
+    // every slice, whatever ASID they name
+    function void remove_shared(logic [1:0] kind, logic [VPN_W-1:0] vpn);
+      ptw_shared_pde_t kept [$];
+      foreach (shared_pdes[i]) begin
+        if ((kind == INV_ASID_VA || kind == INV_VA) && shared_pdes[i].region[8:2] != vpn[17:11]) begin
+          kept.push_back(shared_pdes[i]);
+        end
+      end
+      shared_pdes = kept;
+    endfunction
+
+  endclass
+
+  // ==========================================================================
+  // PDE cache of one slice
+  // ==========================================================================
+  // Ways, lowest-way select and tree pseudo-LRU of the A1 PDE cache, for
+  // directed tests that run one walk at a time. Pseudo-LRU bit 0 selects the
+  // half of the next victim, bit 1 the way in ways 0 and 1, bit 2 in 2 and 3.
+  class ptw_pde_model;
+
+    bit                valid     [PDE_SETS][PDE_WAYS];
+    bit                shared    [PDE_SETS][PDE_WAYS];
+    logic [ASID_W-1:0] asid      [PDE_SETS][PDE_WAYS];
+    logic [17:0]       key       [PDE_SETS][PDE_WAYS];
+    logic [PPN_W-1:0]  table_ppn [PDE_SETS][PDE_WAYS];
+    logic [2:0]        perm      [PDE_SETS][PDE_WAYS];
+    logic [2:0]        plru      [PDE_SETS];
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      foreach (valid[set, way]) begin
+        valid[set][way] = 1'b0;
+      end
+      foreach (plru[set]) begin
+        plru[set] = '0;
+      end
+    endfunction
+
+    // Lowest way that matches, or -1
+    function int lowest_match(logic [VPN_W-1:0] vpn, logic [ASID_W-1:0] lookup_asid);
+      int set;
+      set = int'(vpn[17:11]);
+      for (int way = 0; way < PDE_WAYS; way++) begin
+        if (valid[set][way] && (asid[set][way] == lookup_asid || shared[set][way]) && key[set][way] == vpn[35:18]) begin
+          return way;
+        end
+      end
+      return -1;
+    endfunction
+
+    function void touch(int set, int way);
+      if (way >= 2) begin
+        plru[set][0] = 1'b0;
+        plru[set][2] = way == 2;
+      end else begin
+        plru[set][0] = 1'b1;
+        plru[set][1] = way == 0;
+      end
+    endfunction
+
+    function int victim(int set);
+      for (int way = 0; way < PDE_WAYS; way++) begin
+        if (!valid[set][way]) begin
+          return way;
+        end
+      end
+      return plru[set][0] ? 2 + int'(plru[set][2]) : int'(plru[set][1]);
+    endfunction
+
+    // Lookup of a walk without nocache, giving the way it uses or -1
+    function int lookup(logic [VPN_W-1:0] vpn, logic [ASID_W-1:0] lookup_asid);
+      int way;
+      way = lowest_match(vpn, lookup_asid);
+      if (way >= 0) begin
+        touch(int'(vpn[17:11]), way);
+      end
+      return way;
+    endfunction
+
+    // Fill from a present non-leaf level-2 entry, giving the way written or
+    // -1 when an ordinary fill finds its tag present
+    function int fill(logic [VPN_W-1:0] vpn, logic [ASID_W-1:0] fill_asid, logic [PTE_W-1:0] entry,
+                      logic [2:0] fill_perm, bit nocache);
+      int set;
+      int way;
+      set = int'(vpn[17:11]);
+      way = lowest_match(vpn, fill_asid);
+      if (way >= 0 && !nocache) begin
+        return -1;
+      end
+      if (way < 0) begin
+        way = victim(set);
+      end
+      valid[set][way] = 1'b1;
+      shared[set][way] = entry[PTE_SH];
+      asid[set][way] = fill_asid;
+      key[set][way] = vpn[35:18];
+      table_ppn[set][way] = entry[51:12];
+      perm[set][way] = fill_perm;
+      touch(set, way);
+      return way;
+    endfunction
+
+    function void invalidate(logic [1:0] kind, logic [VPN_W-1:0] vpn);
+      foreach (valid[set, way]) begin
+        if (kind == INV_ALL || kind == INV_ASID || set == int'(vpn[17:11])) begin
+          valid[set][way] = 1'b0;
+        end
+      end
     endfunction
 
   endclass
diff -ruN a/tb/ptw_slice_tb.sv b/tb/ptw_slice_tb.sv
--- a/tb/ptw_slice_tb.sv	2026-12-25 03:56:01.109948909 +0000
+++ b/tb/ptw_slice_tb.sv	2026-12-25 03:56:01.117854930 +0000
@@ -170,6 +170,11 @@
   logic [VPN_W-1:0]  fence_vpn   [$];
   int unsigned       fence_state [$];
 
+  // PDEs with SH set returned to walkers, which a lookup of any ASID may use
+  logic [26:0]       shared_region [$];
+  logic [PPN_W-1:0]  shared_table  [$];
+  logic [2:0]        shared_perm   [$];
+
   // Knobs
   int     pte_ready_percent  = 100;
   int     done_ready_percent = 100;
@@ -190,6 +195,7 @@
   int     last_first_level = 0;
   int     last_latency = -1;
   logic [2:0] last_perm;
+  logic [PTE_ADDR_W-1:0] last_leaf_address;
   longint inv_acks = 0;
   longint inv_sent = 0;
   bit     inv_busy = 1'b0;
@@ -243,9 +249,28 @@
         end
       end
     end
+    if (level == 1 && !walk_nocache[tag]) begin
+      foreach (shared_region[i]) begin
+        if (shared_region[i] == walk_vpn[tag][35:9] && address == entry_address(shared_table[i], walk_vpn[tag], 1)
+            && perm == shared_perm[i]) begin
+          allowed = 1'b1;
+        end
+      end
+    end
     return allowed;
   endfunction
 
+  // Kinds 0 and 1 clear every PDE row, kinds 2 and 3 row VPN[17:11]
+  function automatic void drop_shared(logic [1:0] kind, logic [VPN_W-1:0] vpn);
+    for (int i = shared_region.size() - 1; i >= 0; i--) begin
+      if (kind == INV_ALL || kind == INV_ASID || shared_region[i][8:2] == vpn[17:11]) begin
+        shared_region.delete(i);
+        shared_table.delete(i);
+        shared_perm.delete(i);
+      end
+    end
+  endfunction
+
   function automatic void end_walk(int tag, int level, bit slice_fault, bit check);
     ptw_walk_t expected;
     last_first_level = walk_first[tag];
@@ -346,6 +371,7 @@
           walk_level[tag] = level;
 
           if (level == 1) begin
+            last_leaf_address = pte_req_addr;
             walk_latency[tag] = int'(cycle - walk_start[tag]);
             end_walk(tag, 1, 1'b0, 1'b1);
           end else begin
@@ -412,6 +438,11 @@
             walk_perm[tag][PERM_WRITE] = walk_perm[tag][PERM_WRITE] & response.data[PTE_W_BIT];
             walk_perm[tag][PERM_USER]  = walk_perm[tag][PERM_USER] & response.data[PTE_U];
             walk_perm[tag][PERM_XD]    = walk_perm[tag][PERM_XD] | response.data[PTE_XD];
+            if (response.level == 2 && response.data[PTE_SH]) begin
+              shared_region.push_back(walk_vpn[tag][35:9]);
+              shared_table.push_back(response.data[51:12]);
+              shared_perm.push_back(walk_perm[tag]);
+            end
           end
         end
       end
@@ -581,6 +612,7 @@
     fence_asid = {};
     fence_vpn = {};
     fence_state = {};
+    drop_shared(INV_ALL, '0);
     rst_n = 1'b1;
     in_reset = 1'b0;
   endtask
@@ -602,15 +634,16 @@
     longint start;
     int unsigned state;
 
+    // Claimed before the first wait, so that two callers never drive one command
     while (inv_busy) begin
       @(posedge clk);
     end
+    inv_busy  = 1'b1;
     @(negedge clk);
     inv_valid = 1'b1;
     inv_kind  = kind;
     inv_asid  = ASID_W'(asid);
     inv_vpn   = vpn;
-    inv_busy  = 1'b1;
     start = cycle;
     do begin
       @(posedge clk);
@@ -637,6 +670,7 @@
     end while (inv_ack !== 1'b1);
     inv_acks++;
     inv_busy = 1'b0;
+    drop_shared(kind, vpn);
     if (kind == INV_ALL) begin
       floor_state = state;
     end else begin
@@ -1259,6 +1293,15 @@
       model.change_entry(a, region_vpn(501, 41, 0), 2, '0, BIT_P);
     end
 
+    // Half of the regions shared by all three address spaces through one PDE
+    if ($test$plusargs("shared")) begin
+      for (int r = 0; r < 6; r += 2) begin
+        model.change_entry(8, region_vpn(500 + r % 3, 40 + r, 0), 2, BIT_SH, '0);
+        model.share_pde(8, 9, region_vpn(500 + r % 3, 40 + r, 0));
+        model.share_pde(8, 10, region_vpn(500 + r % 3, 40 + r, 0));
+      end
+    end
+
     for (int i = 0; i < walks; i++) begin
       asid = 8 + rng.below(3);
       case (rng.below(6))
@@ -1295,6 +1338,258 @@
   endtask
 
   // ==========================================================================
+  // Shared PDE entries
+  // ==========================================================================
+  localparam int OWNER    = 5;
+  localparam int PEER     = 6;
+  localparam int PRIVATE  = 7;
+  localparam int OUTSIDER = 9;
+  localparam int FILLER   = 14;
+
+  ptw_pde_model pde;
+
+  // The owner maps a region with SH set in its PDE and the peer uses the
+  // same PDE. ASID 7 maps the region through a table of its own, with U
+  // clear in its PDE, so the level-1 read shows which entry a hit used.
+  function automatic logic [VPN_W-1:0] setup_shared(int gigabyte, int set);
+    logic [VPN_W-1:0] vpn;
+    vpn = region_vpn(gigabyte, set, 0);
+    map_region(OWNER, gigabyte, set, 4, USER_RW);
+    model.change_entry(OWNER, vpn, 2, BIT_SH, '0);
+    model.share_pde(OWNER, PEER, vpn);
+    map_region(PRIVATE, gigabyte, set, 4, USER_RW);
+    model.change_entry(PRIVATE, vpn, 2, '0, BIT_U);
+    return vpn;
+  endfunction
+
+  function automatic logic [VPN_W-1:0] setup_filler(int gigabyte, int set);
+    map_region(FILLER, gigabyte, set, 1, USER_RW);
+    return region_vpn(gigabyte, set, 0);
+  endfunction
+
+  // One walk, or a probe when fill is clear, against the PDE model. A hit
+  // must read its level-1 entry through the table and permissions of the
+  // way that the model selects.
+  task automatic pde_step(logic [VPN_W-1:0] vpn, int asid, bit fill, bit nocache = 1'b0);
+    int        set;
+    int        way;
+    bit        hit;
+    ptw_walk_t own;
+
+    set = int'(vpn[17:11]);
+    way = nocache ? -1 : pde.lookup(vpn, ASID_W'(asid));
+    if (fill) begin
+      dispatch(vpn, asid, 3'b000, nocache);
+      drain();
+      hit = last_first_level == 1;
+    end else begin
+      probe(vpn, asid, hit);
+    end
+    if (hit != (way >= 0)) begin
+      fail($sformatf("set %0d tag %h asid %0d %0s the PDE cache, expected a %0s (way %0d)", set, vpn[35:18], asid,
+                     hit ? "hit" : "missed", way >= 0 ? "hit" : "miss", way));
+    end else if (hit && (last_leaf_address != entry_address(pde.table_ppn[set][way], vpn, 1)
+                         || last_perm != pde.perm[set][way])) begin
+      fail($sformatf("set %0d tag %h asid %0d read its level-1 entry at %h perm %b, way %0d holds %h perm %b", set,
+                     vpn[35:18], asid, last_leaf_address, last_perm, way,
+                     entry_address(pde.table_ppn[set][way], vpn, 1), pde.perm[set][way]));
+    end
+    if (fill && way < 0) begin
+      own = model.walk(model.root(asid), vpn, 3'b000);
+      if (own.final_level == 1) begin
+        void'(pde.fill(vpn, ASID_W'(asid), own.entry[1], own.perm_above[0], nocache));
+      end
+    end
+  endtask
+
+  task automatic expect_start(int level, string what);
+    if (last_first_level != level) begin
+      fail($sformatf("%s started at level %0d, expected level %0d", what, last_first_level, level));
+    end
+  endtask
+
+  // Layouts of the private entry and the shared entry in one set. Layout 3
+  // fills the shared entry into the pseudo-LRU victim, way 0, below the
+  // private entry in way 1.
+  task automatic fill_layout(int layout, logic [VPN_W-1:0] vpn, logic [VPN_W-1:0] filler [5]);
+    case (layout)
+      0: begin
+        pde_step(vpn, PRIVATE, 1'b1);
+        pde_step(vpn, OWNER, 1'b1);
+        pde_step(filler[0], FILLER, 1'b1);
+        pde_step(filler[1], FILLER, 1'b1);
+      end
+      1: begin
+        pde_step(filler[0], FILLER, 1'b1);
+        pde_step(vpn, PRIVATE, 1'b1);
+        pde_step(vpn, OWNER, 1'b1);
+        pde_step(filler[1], FILLER, 1'b1);
+      end
+      2: begin
+        pde_step(vpn, PRIVATE, 1'b1);
+        pde_step(filler[0], FILLER, 1'b1);
+        pde_step(filler[1], FILLER, 1'b1);
+        pde_step(vpn, OWNER, 1'b1);
+      end
+      default: begin
+        pde_step(filler[0], FILLER, 1'b1);
+        pde_step(vpn, PRIVATE, 1'b1);
+        pde_step(filler[1], FILLER, 1'b1);
+        pde_step(filler[2], FILLER, 1'b1);
+        pde_step(vpn, OWNER, 1'b1);
+      end
+    endcase
+  endtask
+
+  task automatic test_shared();
+    logic [VPN_W-1:0] vpn;
+    logic [VPN_W-1:0] filler [5];
+    logic [VPN_W-1:0] other;
+    logic [VPN_W-1:0] command;
+    int               base;
+    int               set;
+    int               scenario;
+    int               second;
+    int               start;
+
+    // Hits in ways 0 and 1, 1 and 2, 0 and 3, and 0 and 1 with the shared
+    // entry lower. Action 0 is a lookup of ASID 7, action 1 a nocache walk of
+    // ASID 7 through a new table, action 2 the same with SH set, which adds
+    // a second shared entry. Then either every region is probed, or two new
+    // fills first show the pseudo-LRU that the action left.
+    scenario = 0;
+    for (int layout = 0; layout < 4; layout++) begin
+      for (int action = 0; action < 3; action++) begin
+        for (int follow = 0; follow < 2; follow++) begin
+          base = 'h1000 + 8 * scenario;
+          set = 10 + scenario;
+          vpn = setup_shared(base, set);
+          for (int k = 0; k < 5; k++) begin
+            filler[k] = setup_filler(base + 1 + k, set);
+          end
+          fill_layout(layout, vpn, filler);
+          pde_step(vpn, OUTSIDER, 1'b1);
+          pde_step(vpn, OWNER, 1'b1);
+          pde_step(vpn, PEER, 1'b1);
+
+          @(negedge clk);
+          if (action > 0) begin
+            model.copy_table(PRIVATE, vpn, 2);
+            if (action == 2) begin
+              model.change_entry(PRIVATE, vpn, 2, BIT_SH, '0);
+            end
+          end
+          pde_step(vpn, PRIVATE, 1'b1, action > 0);
+          if (follow == 1) begin
+            pde_step(filler[3], FILLER, 1'b1);
+            pde_step(filler[4], FILLER, 1'b1);
+          end
+          pde_step(vpn, PRIVATE, 1'b0);
+          pde_step(vpn, OUTSIDER, 1'b0);
+          for (int k = 0; k < 5; k++) begin
+            pde_step(filler[k], FILLER, 1'b0);
+          end
+          scenario++;
+        end
+      end
+    end
+
+    // Ordinary fills that meet the shared entry filled just before them are
+    // dropped: one of ASID 7, one of a peer on the same shared PDE
+    for (int variant = 0; variant < 2; variant++) begin
+      base = 'h1400 + 8 * variant;
+      set = 40 + variant;
+      vpn = setup_shared(base, set);
+      for (int k = 0; k < 5; k++) begin
+        filler[k] = setup_filler(base + 1 + k, set);
+      end
+      second = variant == 0 ? PRIVATE : PEER;
+      void'(pde.lookup(vpn, OWNER));
+      void'(pde.lookup(vpn, ASID_W'(second)));
+      hold_level = 2;
+      dispatch(vpn, OWNER);
+      dispatch(vpn, second);
+      wait_cycles(80);
+      if (response_queue.size() != 2) begin
+        fail($sformatf("%0d level-2 results held, the two walks of one region were expected to miss",
+                       response_queue.size()));
+      end
+      foreach (response_queue[i]) begin
+        response_queue[i].due = walk_asid[response_queue[i].tag] == OWNER ? cycle : cycle + 40;
+      end
+      hold_level = 0;
+      drain();
+      begin
+        ptw_walk_t own;
+        own = model.walk(model.root(OWNER), vpn, 3'b000);
+        void'(pde.fill(vpn, OWNER, own.entry[1], own.perm_above[0], 1'b0));
+        own = model.walk(model.root(second), vpn, 3'b000);
+        void'(pde.fill(vpn, ASID_W'(second), own.entry[1], own.perm_above[0], 1'b0));
+      end
+      for (int k = 0; k < 3; k++) begin
+        pde_step(filler[k], FILLER, 1'b1);
+      end
+      pde_step(vpn, PRIVATE, 1'b0);
+      pde_step(vpn, OUTSIDER, 1'b0);
+      for (int k = 0; k < 3; k++) begin
+        pde_step(filler[k], FILLER, 1'b0);
+      end
+    end
+
+    // Every command kind against a shared entry filled under ASID 5. Commands
+    // that name an ASID name ASID 9, and a VA outside the region lies in
+    // another gigabyte with the same VPN[17:11]. The owner's walk afterwards
+    // shows which of its ULC entries were kept.
+    apply_reset(RESET_CYCLES);
+    wait_ready();
+    pde.reset();
+    base = 'h1800;
+    set = 50;
+    vpn = setup_shared(base, set);
+    map_region(OWNER, base, set + 2, 2, USER_RW);
+    map_region(OUTSIDER, base, set + 2, 2, USER_RW);
+    map_region(OUTSIDER, base, set + 3, 2, USER_RW);
+    for (int k = 0; k < 8; k++) begin
+      command = vpn;
+      command[8:0] = 9'd7;
+      case (k)
+        3, 5: begin
+          command[35:18] = 18'(base + 3);
+          command[10:9] = 2'd2;
+        end
+        6, 7: command[17:11] = 7'(set + 1);
+        default: ;
+      endcase
+      pde_step(vpn, OWNER, 1'b1);
+      invalidate(k == 0 ? INV_ALL : (k == 1 ? INV_ASID : (k == 2 || k == 3 || k == 6 ? INV_ASID_VA : INV_VA)),
+                 OUTSIDER, command);
+      pde.invalidate(inv_kind, command);
+      pde_step(vpn, OUTSIDER, 1'b0);
+      if (last_first_level != 1) begin
+        expect_start(4, $sformatf("ASID 9 after command %0d, with no ULC entry of its own,", k));
+      end
+      pde_step(vpn, OWNER, 1'b1);
+      case (k)
+        0, 4:    start = 4;
+        6, 7:    start = 1;
+        default: start = 2;
+      endcase
+      expect_start(start, $sformatf("the owner's walk after command %0d (kind %0d)", k, inv_kind));
+    end
+
+    // A hit on the shared entry leaves the ULC as it was. ASID 9 then walks
+    // a region of the same gigabyte from its own root, although the owner's
+    // level-3 entry of that gigabyte is cached.
+    pde_step(region_vpn(base, set + 2, 0), OWNER, 1'b1);
+    pde_step(vpn, OUTSIDER, 1'b1);
+    other = region_vpn(base, set + 2, 0);
+    pde_step(other, OUTSIDER, 1'b1);
+    expect_start(4, "ASID 9 in a gigabyte that only the owner had walked");
+    pde_step(region_vpn(base, set + 3, 0), OUTSIDER, 1'b1);
+    expect_start(2, "ASID 9 under its own level-3 entry");
+  endtask
+
+  // ==========================================================================
   // Main sequence
   // ==========================================================================
   initial begin
@@ -1309,6 +1604,7 @@
     end
     rng = new(seed);
     model = new(rng);
+    pde = new();
     for (int k = 1; k <= 4; k++) begin
       first_level_count[k] = 0;
     end
@@ -1332,6 +1628,7 @@
       "inval_busy": test_inval_busy();
       "reset":  test_reset();
       "random": test_random();
+      "shared": test_shared();
       default:  fail($sformatf("unknown test %s", test_name));
     endcase
 
