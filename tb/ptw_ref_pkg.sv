// ============================================================================
// ptw_ref_pkg.sv  Transaction-level reference model of the walker
// ============================================================================

package ptw_ref_pkg;

  import ptw_pkg::*;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef struct packed {
    logic [1:0]       fault;
    logic [PPN_W-1:0] ppn;
    logic [1:0]       size;
    logic [2:0]       perm;
  } ptw_outcome_t;

  // Per-level arrays are indexed by the level minus one, as on the wires.
  typedef struct {
    ptw_outcome_t                      outcome;
    int                                final_level;
    bit                                slice_fault;
    bit                                leaf;
    logic [3:0][PTE_ADDR_W-1:0]        address;
    logic [3:0][PTE_W-1:0]             entry;
    logic [3:0][2:0]                   perm_above;
    logic [PTE_W-1:0]                  update;
  } ptw_walk_t;

  localparam logic [PTE_W-1:0] BIT_P  = 64'h1 << PTE_P;
  localparam logic [PTE_W-1:0] BIT_W  = 64'h1 << PTE_W_BIT;
  localparam logic [PTE_W-1:0] BIT_U  = 64'h1 << PTE_U;
  localparam logic [PTE_W-1:0] BIT_A  = 64'h1 << PTE_A;
  localparam logic [PTE_W-1:0] BIT_D  = 64'h1 << PTE_D;
  localparam logic [PTE_W-1:0] BIT_PS = 64'h1 << PTE_PS;
  localparam logic [PTE_W-1:0] BIT_SH = 64'h1 << PTE_SH;
  localparam logic [PTE_W-1:0] BIT_XD = 64'h1 << PTE_XD;

  localparam logic [PTE_W-1:0] ADDRESS_MASK = {12'h0, {PPN_W{1'b1}}, 12'h0};

  function automatic string outcome_text(ptw_outcome_t outcome);
    return $sformatf("fault %0d ppn %h size %0d perm %b", outcome.fault, outcome.ppn, outcome.size, outcome.perm);
  endfunction

  function automatic logic [PTE_ADDR_W-1:0] entry_address(logic [PPN_W-1:0] table_ppn, logic [VPN_W-1:0] vpn, int level);
    logic [8:0] index;
    index = vpn[9*(level-1) +: 9];
    return {table_ppn, index};
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // Own generator, so that a seed gives the same run in every simulator.
  class ptw_random;

    local longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    endfunction

    function longint unsigned next64();
      longint unsigned z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return int'(next64() % longint'(limit));
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

  endclass

  // ==========================================================================
  // Memory image
  // ==========================================================================
  // Words by PA[51:3], and a word never written reads as zero. Software writes
  // are kept in a journal, so that earlier states can be walked again.
  class ptw_memory;

    logic [PTE_W-1:0] words [logic [PTE_ADDR_W-1:0]];
    int unsigned      change_generation [logic [PTE_ADDR_W-1:0]][$];
    logic [PTE_W-1:0] change_old_value  [logic [PTE_ADDR_W-1:0]][$];
    int unsigned      generation;

    function new();
      generation = 0;
    endfunction

    function logic [PTE_W-1:0] read(logic [PTE_ADDR_W-1:0] address);
      if (words.exists(address)) begin
        return words[address];
      end
      return '0;
    endfunction

    // Value of a word in the state after the given number of software writes
    function logic [PTE_W-1:0] read_at(logic [PTE_ADDR_W-1:0] address, int unsigned state);
      if (change_generation.exists(address)) begin
        foreach (change_generation[address][i]) begin
          if (change_generation[address][i] > state) begin
            return change_old_value[address][i];
          end
        end
      end
      return read(address);
    endfunction

    function void write(logic [PTE_ADDR_W-1:0] address, logic [PTE_W-1:0] value);
      generation++;
      change_generation[address].push_back(generation);
      change_old_value[address].push_back(read(address));
      words[address] = value;
    endfunction

    // Changes of one word after a given state
    function void changes_after(logic [PTE_ADDR_W-1:0] address, int unsigned state, ref int unsigned found[$]);
      if (change_generation.exists(address)) begin
        foreach (change_generation[address][i]) begin
          if (change_generation[address][i] > state) begin
            found.push_back(change_generation[address][i]);
          end
        end
      end
    endfunction

    function logic [SECTOR_BITS-1:0] read_sector(logic [SECTOR_W-1:0] sector);
      logic [SECTOR_BITS-1:0] data;
      for (int word = 0; word < 4; word++) begin
        data[64*word +: 64] = read({sector, word[1:0]});
      end
      return data;
    endfunction

    // The L2 changes the word only if it equals the expected value
    function bit compare_update(logic [PTE_ADDR_W-1:0] address, logic [PTE_W-1:0] expected, logic [PTE_W-1:0] bits);
      if (read(address) != expected) begin
        return 1'b0;
      end
      words[address] = expected | bits;
      return 1'b1;
    endfunction

  endclass

  // ==========================================================================
  // Walks and page tables
  // ==========================================================================
  class ptw_ref_model;

    ptw_memory        memory;
    ptw_random        rng;
    logic [PPN_W-1:0] root_of [int];
    bit               frame_used [logic [PPN_W-1:0]];

    function new(ptw_random rng);
      memory   = new();
      this.rng = rng;
    endfunction

    // ------------------------------------------------------------------------
    // Table frames
    // ------------------------------------------------------------------------
    function logic [PPN_W-1:0] new_frame();
      logic [PPN_W-1:0] frame;
      do begin
        frame = PPN_W'(rng.next64());
      end while (frame == '0 || frame_used.exists(frame));
      frame_used[frame] = 1'b1;
      return frame;
    endfunction

    function logic [PPN_W-1:0] new_root(int asid);
      root_of[asid] = new_frame();
      return root_of[asid];
    endfunction

    function logic [PPN_W-1:0] root(int asid);
      if (!root_of.exists(asid)) begin
        void'(new_root(asid));
      end
      return root_of[asid];
    endfunction

    // ------------------------------------------------------------------------
    // Walk
    // ------------------------------------------------------------------------
    function ptw_walk_t walk_at(logic [PPN_W-1:0] root, logic [VPN_W-1:0] vpn, logic [2:0] access, int unsigned state);
      ptw_walk_t        result;
      logic [PPN_W-1:0] table_ppn;
      logic [2:0]       perm;
      logic [PTE_W-1:0] entry;
      logic [PPN_W-1:0] leaf_ppn;
      bit               denied;

      result = '{default: '0};
      table_ppn = root;
      perm = 3'b011;
      for (int level = 4; level >= 1; level--) begin
        result.address[level-1]    = entry_address(table_ppn, vpn, level);
        result.perm_above[level-1] = perm;
        entry = memory.read_at(result.address[level-1], state);
        result.entry[level-1] = entry;
        result.final_level = level;

        // Non-present entry
        if (!entry[PTE_P]) begin
          result.outcome.fault = FAULT_PAGE;
          result.slice_fault = level > 1;
          return result;
        end

        perm[PERM_WRITE] = perm[PERM_WRITE] & entry[PTE_W_BIT];
        perm[PERM_USER]  = perm[PERM_USER] & entry[PTE_U];
        perm[PERM_XD]    = perm[PERM_XD] | entry[PTE_XD];

        // Leaf
        if (level == 1 || (level <= 3 && entry[PTE_PS])) begin
          result.leaf = 1'b1;
          leaf_ppn = entry[51:12];
          denied = (access[ACC_WRITE] && !perm[PERM_WRITE])
                || (access[ACC_USER] && !perm[PERM_USER])
                || (access[ACC_FETCH] && perm[PERM_XD]);
          if (denied) begin
            result.outcome.fault = FAULT_PAGE;
            return result;
          end
          result.outcome.perm = perm;
          case (level)
            1: begin
              result.outcome.ppn  = leaf_ppn;
              result.outcome.size = SIZE_4K;
            end
            2: begin
              result.outcome.ppn  = {leaf_ppn[39:9], vpn[8:0]};
              result.outcome.size = SIZE_2M;
            end
            default: begin
              result.outcome.ppn  = {leaf_ppn[39:18], vpn[17:0]};
              result.outcome.size = SIZE_1G;
            end
          endcase
          result.update = (BIT_A | (access[ACC_WRITE] ? BIT_D : '0)) & ~entry;
          return result;
        end

        table_ppn = entry[51:12];
      end
      return result;
    endfunction

    function ptw_walk_t walk(logic [PPN_W-1:0] root, logic [VPN_W-1:0] vpn, logic [2:0] access);
      return walk_at(root, vpn, access, memory.generation);
    endfunction

    // Every state since a floor that can give a different walk
    function void walk_states(logic [PPN_W-1:0] root, logic [VPN_W-1:0] vpn, int unsigned floor,
                              ref int unsigned states[$]);
      int unsigned pending[$];
      int unsigned changes[$];
      int unsigned state;
      ptw_walk_t   result;
      bit          seen;

      states = {};
      pending.push_back(memory.generation);
      while (pending.size() > 0) begin
        state = pending.pop_front();
        seen = 1'b0;
        foreach (states[i]) begin
          if (states[i] == state) begin
            seen = 1'b1;
          end
        end
        if (seen) begin
          continue;
        end
        states.push_back(state);
        result = walk_at(root, vpn, 3'b000, state);
        for (int level = 4; level >= result.final_level; level--) begin
          changes = {};
          memory.changes_after(result.address[level-1], floor, changes);
          foreach (changes[i]) begin
            pending.push_back(changes[i]);
            pending.push_back(changes[i] - 1 > floor ? changes[i] - 1 : floor);
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Building page tables
    // ------------------------------------------------------------------------
    // Next-table entries get P, W and U, so that the leaf alone sets the
    // permissions unless a test changes an upper entry.
    function logic [PTE_ADDR_W-1:0] table_entry(logic [PPN_W-1:0] root, logic [VPN_W-1:0] vpn, int level, bit create);
      logic [PPN_W-1:0]      table_ppn;
      logic [PTE_ADDR_W-1:0] address;
      logic [PTE_W-1:0]      entry;

      table_ppn = root;
      for (int upper = 4; upper > level; upper--) begin
        address = entry_address(table_ppn, vpn, upper);
        entry = memory.read(address);
        if (!entry[PTE_P] || (upper <= 3 && entry[PTE_PS])) begin
          if (!create) begin
            return '0;
          end
          entry = BIT_P | BIT_W | BIT_U | BIT_A | {12'h0, new_frame(), 12'h0};
          memory.write(address, entry);
        end
        table_ppn = entry[51:12];
      end
      return entry_address(table_ppn, vpn, level);
    endfunction

    function int size_level(logic [1:0] size);
      return size == SIZE_1G ? 3 : (size == SIZE_2M ? 2 : 1);
    endfunction

    // Map one page, with flags for the leaf's bits besides P, PS and the address
    function logic [PTE_ADDR_W-1:0] map(int asid, logic [VPN_W-1:0] vpn, logic [PPN_W-1:0] ppn, logic [1:0] size,
                                        logic [PTE_W-1:0] flags);
      logic [PTE_ADDR_W-1:0] address;
      logic [PTE_W-1:0]      entry;
      int                    level;

      level = size_level(size);
      address = table_entry(root(asid), vpn, level, 1'b1);
      entry = (flags & ~ADDRESS_MASK) | BIT_P | {12'h0, ppn, 12'h0};
      if (level > 1) begin
        entry = entry | BIT_PS;
      end
      memory.write(address, entry);
      return address;
    endfunction

    function void unmap(int asid, logic [VPN_W-1:0] vpn, logic [1:0] size);
      logic [PTE_ADDR_W-1:0] address;
      address = table_entry(root(asid), vpn, size_level(size), 1'b0);
      if (address != '0) begin
        memory.write(address, '0);
      end
    endfunction

    // Set and clear bits of the entry at one level on the path of a page
    function void change_entry(int asid, logic [VPN_W-1:0] vpn, int level, logic [PTE_W-1:0] set_bits,
                               logic [PTE_W-1:0] clear_bits);
      logic [PTE_ADDR_W-1:0] address;
      address = table_entry(root(asid), vpn, level, 1'b0);
      if (address != '0) begin
        memory.write(address, (memory.read(address) & ~clear_bits) | set_bits);
      end
    endfunction

    // Point an upper entry at a fresh copy of the table below it
    function void copy_table(int asid, logic [VPN_W-1:0] vpn, int level);
      logic [PTE_ADDR_W-1:0] address;
      logic [PTE_W-1:0]      entry;
      logic [PPN_W-1:0]      frame;

      address = table_entry(root(asid), vpn, level, 1'b0);
      entry = memory.read(address);
      if (address == '0 || !entry[PTE_P]) begin
        return;
      end
      frame = new_frame();
      for (int index = 0; index < 512; index++) begin
        logic [PTE_ADDR_W-1:0] source;
        source = {entry[51:12], index[8:0]};
        if (memory.words.exists(source)) begin
          memory.write({frame, index[8:0]}, memory.words[source]);
        end
      end
      memory.write(address, (entry & ~ADDRESS_MASK) | {12'h0, frame, 12'h0});
    endfunction

    function logic [PTE_ADDR_W-1:0] leaf_address(int asid, logic [VPN_W-1:0] vpn);
      ptw_walk_t result;
      result = walk(root(asid), vpn, 3'b000);
      return result.address[result.final_level-1];
    endfunction

    // ------------------------------------------------------------------------
    // Shootdown scope
    // ------------------------------------------------------------------------
    // A shootdown by VA removes the page that holds that VA, whatever its size.
    function bit covers(logic [1:0] kind, logic [ASID_W-1:0] inv_asid, logic [VPN_W-1:0] inv_vpn,
                        logic [ASID_W-1:0] asid, logic [VPN_W-1:0] vpn, logic [1:0] size);
      int shift;
      bit same_page;

      shift = size == SIZE_1G ? 18 : (size == SIZE_2M ? 9 : 0);
      same_page = (inv_vpn >> shift) == (vpn >> shift);
      case (kind)
        INV_ALL:     return 1'b1;
        INV_ASID:    return asid == inv_asid;
        INV_ASID_VA: return asid == inv_asid && same_page;
        default:     return same_page;
      endcase
    endfunction

  endclass

  // ==========================================================================
  // Scoreboard of core requests
  // ==========================================================================
  class ptw_request;

    int                 core;
    int                 id;
    logic [VPN_W-1:0]   vpn;
    logic [ASID_W-1:0]  asid;
    logic [PPN_W-1:0]   root;
    logic [2:0]         access;
    longint             accept_cycle;
    int unsigned        accept_state;
    int unsigned        floor;
    ptw_outcome_t       allowed [$];
    int unsigned        allowed_state [$];
    bit                 bus_error_allowed;
    bit                 exact;
    ptw_outcome_t       exact_outcome;
    longint             waited;

    function void allow(ptw_outcome_t outcome, int unsigned state);
      foreach (allowed[i]) begin
        if (allowed[i] == outcome && allowed_state[i] == state) begin
          return;
        end
      end
      allowed.push_back(outcome);
      allowed_state.push_back(state);
    endfunction

    function string text();
      string line;
      line = $sformatf("core %0d id %0d vpn %h asid %h access %b", core, id, vpn, asid, access);
      return line;
    endfunction

  endclass

  typedef struct {
    logic [1:0]        kind;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0]  vpn;
    int unsigned       state;
    longint            accept_cycle;
  } ptw_fence_t;

  // A success may come from any state of the tables since the last fence that
  // covers the request, but a fault must hold in some state from the request's
  // acceptance on. States before a covering shootdown are gone once it completes.
  class ptw_scoreboard;

    ptw_ref_model  model;
    ptw_request    outstanding [int];
    ptw_fence_t    fences [$];
    ptw_fence_t    pending [$];
    logic [SECTOR_W-1:0] error_sector [$];
    longint        error_cycle [$];
    int unsigned   floor;
    longint        responses;
    longint        fault_responses;
    longint        stale_responses;

    function new(ptw_ref_model model);
      this.model = model;
      floor = 0;
    endfunction

    function int key(int core, int id);
      return core * 64 + id;
    endfunction

    function bit busy(int core, int id);
      return outstanding.exists(key(core, id));
    endfunction

    function int count();
      return outstanding.num();
    endfunction

    // States before this point are no longer reachable, because the block was
    // reset or nothing was in flight and no entry changed without a shootdown.
    function void fence_all();
      floor = model.memory.generation;
      fences = {};
    endfunction

    function int unsigned floor_of(ptw_request request, ptw_outcome_t current);
      int unsigned result;
      result = floor;
      foreach (fences[i]) begin
        if (fences[i].state > result
            && model.covers(fences[i].kind, fences[i].asid, fences[i].vpn, request.asid, request.vpn, current.size)) begin
          result = fences[i].state;
        end
      end
      foreach (pending[i]) begin
        if (pending[i].state > result
            && model.covers(pending[i].kind, pending[i].asid, pending[i].vpn, request.asid, request.vpn, current.size)) begin
          result = pending[i].state;
        end
      end
      return result;
    endfunction

    function ptw_request accept(int core, int id, logic [VPN_W-1:0] vpn, logic [ASID_W-1:0] asid,
                                logic [PPN_W-1:0] root, logic [2:0] access, longint cycle);
      ptw_request  request;
      ptw_walk_t   result;
      int unsigned states [$];
      int unsigned lowest;

      request = new();
      request.core = core;
      request.id = id;
      request.vpn = vpn;
      request.asid = asid;
      request.root = root;
      request.access = access;
      request.accept_cycle = cycle;
      request.accept_state = model.memory.generation;
      request.waited = 0;

      result = model.walk(root, vpn, access);
      request.allow(result.outcome, model.memory.generation);
      lowest = floor_of(request, result.outcome);
      request.floor = lowest;
      model.walk_states(root, vpn, lowest, states);
      foreach (states[i]) begin
        if (states[i] < request.accept_state && states[i] >= lowest) begin
          result = model.walk_at(root, vpn, access, states[i]);
          if (result.outcome.fault == FAULT_NONE) begin
            request.allow(result.outcome, states[i]);
          end
        end
      end
      // A request that merges into a walk just after its fill error may see it
      result = model.walk(root, vpn, access);
      foreach (error_sector[i]) begin
        if (cycle - error_cycle[i] <= 64) begin
          for (int level = 4; level >= result.final_level; level--) begin
            if (result.address[level-1][PTE_ADDR_W-1:2] == error_sector[i]) begin
              request.bus_error_allowed = 1'b1;
            end
          end
        end
      end

      outstanding[key(core, id)] = request;
      return request;
    endfunction

    // Software write to the tables while requests are in flight
    function void write(logic [PTE_ADDR_W-1:0] address, logic [PTE_W-1:0] value);
      model.memory.write(address, value);
      refresh();
    endfunction

    function void refresh();
      ptw_walk_t result;
      foreach (outstanding[k]) begin
        result = model.walk(outstanding[k].root, outstanding[k].vpn, outstanding[k].access);
        outstanding[k].allow(result.outcome, model.memory.generation);
      end
    endfunction

    function void shootdown_accepted(logic [1:0] kind, logic [ASID_W-1:0] asid, logic [VPN_W-1:0] vpn, longint cycle);
      ptw_fence_t fence;
      fence.kind = kind;
      fence.asid = asid;
      fence.vpn = vpn;
      fence.state = model.memory.generation;
      fence.accept_cycle = cycle;
      pending.push_back(fence);
    endfunction

    // Returns 0 when no shootdown was pending
    function bit shootdown_done();
      ptw_fence_t  fence;
      ptw_walk_t   result;
      ptw_outcome_t kept [$];
      int unsigned kept_state [$];

      if (pending.size() == 0) begin
        return 1'b0;
      end
      fence = pending.pop_front();
      if (fence.kind == INV_ALL) begin
        if (fence.state > floor) begin
          floor = fence.state;
        end
      end else begin
        fences.push_back(fence);
      end

      // Drop older states of every covered request still in flight
      foreach (outstanding[k]) begin
        result = model.walk(outstanding[k].root, outstanding[k].vpn, outstanding[k].access);
        if (model.covers(fence.kind, fence.asid, fence.vpn, outstanding[k].asid, outstanding[k].vpn, result.outcome.size)) begin
          kept = {};
          kept_state = {};
          foreach (outstanding[k].allowed[i]) begin
            if (outstanding[k].allowed_state[i] >= fence.state) begin
              kept.push_back(outstanding[k].allowed[i]);
              kept_state.push_back(outstanding[k].allowed_state[i]);
            end
          end
          outstanding[k].allowed = kept;
          outstanding[k].allowed_state = kept_state;
        end
      end
      return 1'b1;
    endfunction

    function int shootdowns_pending();
      return pending.size();
    endfunction

    // Requests whose walk reads a sector with a fill error may end with a bus error
    function void bus_error(logic [SECTOR_W-1:0] sector, longint cycle);
      ptw_walk_t result;
      error_sector.push_back(sector);
      error_cycle.push_back(cycle);
      if (error_sector.size() > 16) begin
        void'(error_sector.pop_front());
        void'(error_cycle.pop_front());
      end
      foreach (outstanding[k]) begin
        result = model.walk(outstanding[k].root, outstanding[k].vpn, outstanding[k].access);
        for (int level = 4; level >= result.final_level; level--) begin
          if (result.address[level-1][PTE_ADDR_W-1:2] == sector) begin
            outstanding[k].bus_error_allowed = 1'b1;
          end
        end
      end
    endfunction

    function void expect_exact(int core, int id, ptw_outcome_t outcome);
      if (outstanding.exists(key(core, id))) begin
        outstanding[key(core, id)].exact = 1'b1;
        outstanding[key(core, id)].exact_outcome = outcome;
      end
    endfunction

    // Check one response, giving an empty string when it is allowed
    function string respond(int core, int id, ptw_outcome_t outcome);
      ptw_request  request;
      ptw_walk_t   result;
      ptw_walk_t   candidate;
      logic [PTE_W-1:0] leaf;
      int unsigned states [$];
      bit          found;
      string       message;

      if (!outstanding.exists(key(core, id))) begin
        return $sformatf("response on core %0d for id %0d, which is not outstanding", core, id);
      end
      request = outstanding[key(core, id)];
      outstanding.delete(key(core, id));
      responses++;
      if (outcome.fault != FAULT_NONE) begin
        fault_responses++;
      end

      found = 1'b0;
      foreach (request.allowed[i]) begin
        if (request.allowed[i] == outcome) begin
          found = 1'b1;
        end
      end
      if (outcome.fault == FAULT_BUS && request.bus_error_allowed) begin
        found = 1'b1;
      end
      if (request.exact && outcome != request.exact_outcome) begin
        found = 1'b0;
      end
      if (!found) begin
        message = $sformatf("%s got %s, expected", request.text(), outcome_text(outcome));
        if (request.exact) begin
          message = {message, " ", outcome_text(request.exact_outcome)};
        end else begin
          foreach (request.allowed[i]) begin
            message = {message, $sformatf(" (%s)", outcome_text(request.allowed[i]))};
          end
        end
        return message;
      end

      // Accessed and dirty bits must be in memory before the response, in the
      // leaf of some state that gives this outcome. A walk through a moved table
      // may have used the old copy of the leaf.
      result = model.walk(request.root, request.vpn, request.access);
      if (result.outcome != outcome && outcome.fault != FAULT_BUS) begin
        stale_responses++;
      end
      if (outcome.fault == FAULT_NONE) begin
        model.walk_states(request.root, request.vpn, request.floor, states);
        found = 1'b0;
        foreach (states[i]) begin
          candidate = model.walk_at(request.root, request.vpn, request.access, states[i]);
          leaf = model.memory.read(candidate.address[candidate.final_level-1]);
          if (candidate.outcome == outcome
              && ((BIT_A | (request.access[ACC_WRITE] ? BIT_D : '0)) & ~leaf) == '0) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          return $sformatf("%s answered before the leaf at %h had its A/D bits (entry %h)",
                           request.text(), result.address[result.final_level-1],
                           model.memory.read(result.address[result.final_level-1]));
        end
      end
      return "";
    endfunction

    function void drop_all();
      outstanding.delete();
      pending = {};
    endfunction

  endclass

endpackage
