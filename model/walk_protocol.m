-- ============================================================================
-- walk_protocol.m  Walk, merge and shootdown message protocol
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  CORES     : 2;
  IDS       : 2;
  ENTRIES   : 2;
  VERSIONS  : 2;
  CHANGES   : 1;
  IN_FLIGHT : 2;

-- ============================================================================
-- Types
-- ============================================================================

type
  core_t    : scalarset(CORES);
  id_t      : scalarset(IDS);
  entry_t   : scalarset(ENTRIES);
  version_t : scalarset(VERSIONS);

  access_t : enum { READ, WRITE };
  level_t  : enum { UPPER, LEAF };

  pde_t : record
    p : boolean;
    w : boolean;
  end;

  pte_t : record
    p   : boolean;
    w   : boolean;
    a   : boolean;
    d   : boolean;
    ppn : version_t;
  end;

  -- core side
  request_t : record
    pending      : boolean;
    access       : access_t;
    fault_seen   : boolean;
    in_shootdown : boolean;
  end;

  response_t : record
    valid : boolean;
    fault : boolean;
    ppn   : version_t;
    w     : boolean;
  end;

  -- miss-status table
  entry_state_t : enum { FREE, WAITING, WALKING };

  entry_rec_t : record
    state      : entry_state_t;
    access     : access_t;
    requester  : array [core_t] of boolean;
    id         : array [core_t] of id_t;
    current    : boolean;
    closed     : boolean;
    dispatched : boolean;
    late_merge : boolean;
    nocache    : boolean;
  end;

  -- walk messages, at most one in flight per entry
  message_kind_t : enum { NONE, DISPATCH, PTE_REQ, PTE_RSP, L2_READ, L2_ATOMIC,
                          FILL, ATOMIC_FILL, DONE, CMP };

  message_t : record
    kind    : message_kind_t;
    level   : level_t;
    nocache : boolean;
    cached  : boolean;
    perm_w  : boolean;
    pde     : pde_t;
    pte     : pte_t;
    set_d   : boolean;
    fault   : boolean;
    retry   : boolean;
  end;

  -- back end context per entry
  memq_state_t : enum { MEMQ_IDLE, MEMQ_UPPER, MEMQ_LEAF, MEMQ_ATOMIC };

  memq_t : record
    state   : memq_state_t;
    cached  : boolean;
    nocache : boolean;
    perm_w  : boolean;
    cmp     : pte_t;
    set_d   : boolean;
  end;

  sector_t : record
    valid : boolean;
    pte   : pte_t;
  end;

  upper_cache_t : record
    valid : boolean;
    w     : boolean;
  end;

  software_t : enum { QUIET, MUST_INVALIDATE, INVALIDATING };
  sequencer_t : enum { SEQ_IDLE, SEQ_DRAIN, SEQ_SLICES };

-- ============================================================================
-- State
-- ============================================================================

var
  request   : array [core_t] of array [id_t] of request_t;
  rsp_queue : array [core_t] of array [id_t] of response_t;

  entry : array [entry_t] of entry_rec_t;

  link   : array [entry_t] of message_t;
  walker : array [entry_t] of boolean;
  memq   : array [entry_t] of memq_t;
  llb    : sector_t;
  upper  : upper_cache_t;

  pde : pde_t;
  pte : pte_t;

  software   : software_t;
  changes    : 0..CHANGES;
  sequencer  : sequencer_t;
  slice_inv  : boolean;
  slice_ack  : boolean;

  -- Entries memory held since the last completed shootdown was requested, per
  -- level, because a walk reads its levels at different times. Index w is true
  -- for an entry that was also writable.
  allowed_pde : array [boolean] of boolean;
  allowed_pte : array [version_t] of array [boolean] of boolean;
  fresh_pde   : array [boolean] of boolean;
  fresh_pte   : array [version_t] of array [boolean] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function faults(access : access_t) : boolean;
begin
  return !pde.p | !pte.p | (access = WRITE & !(pde.w & pte.w));
end;

function leaf_faults(access : access_t; perm_w : boolean; data : pte_t) : boolean;
begin
  return !data.p | (access = WRITE & !(perm_w & data.w));
end;

function mergeable(e : entry_t; c : core_t; access : access_t) : boolean;
begin
  return entry[e].state != FREE
       & entry[e].access = access
       & !entry[e].requester[c]
       & entry[e].current
       & !entry[e].closed;
end;

function drained() : boolean;
begin
  for e : entry_t do
    if entry[e].state != FREE & entry[e].dispatched then
      return false;
    endif;
  endfor;
  for c : core_t do
    for i : id_t do
      if rsp_queue[c][i].valid then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

function pending_count() : 0..CORES*IDS;
var count : 0..CORES*IDS;
begin
  count := 0;
  for c : core_t do
    for i : id_t do
      if request[c][i].pending then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

function owners(c : core_t; i : id_t) : 0..ENTRIES+2;
var count : 0..ENTRIES+2;
begin
  count := 0;
  if rsp_queue[c][i].valid then
    count := count + 1;
  endif;
  for e : entry_t do
    if entry[e].state != FREE & entry[e].requester[c] & entry[e].id[c] = i then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Record what memory now holds. Every memory write calls this.
procedure memory_changed();
begin
  if pde.p then
    allowed_pde[false] := true;
    allowed_pde[true]  := allowed_pde[true] | pde.w;
  endif;
  if pte.p then
    allowed_pte[pte.ppn][false] := true;
    allowed_pte[pte.ppn][true]  := allowed_pte[pte.ppn][true] | pte.w;
  endif;

  if sequencer != SEQ_IDLE then
    if pde.p then
      fresh_pde[false] := true;
      fresh_pde[true]  := fresh_pde[true] | pde.w;
    endif;
    if pte.p then
      fresh_pte[pte.ppn][false] := true;
      fresh_pte[pte.ppn][true]  := fresh_pte[pte.ppn][true] | pte.w;
    endif;
  endif;

  for c : core_t do
    for i : id_t do
      if request[c][i].pending & faults(request[c][i].access) then
        request[c][i].fault_seen := true;
      endif;
    endfor;
  endfor;
end;

procedure install_pte(version : version_t; writable : boolean);
begin
  pte.p   := true;
  pte.w   := writable;
  pte.a   := false;
  pte.d   := false;
  pte.ppn := version;
  memory_changed();
end;

procedure send(e : entry_t; kind : message_kind_t);
begin
  assert link[e].kind = NONE "second message in flight for one entry";
  undefine link[e];
  link[e].kind := kind;
end;

procedure consume(e : entry_t);
begin
  undefine link[e];
  link[e].kind := NONE;
end;

procedure free_memq(e : entry_t);
begin
  undefine memq[e];
  memq[e].state := MEMQ_IDLE;
end;

-- ============================================================================
-- Back end steps
-- ============================================================================

procedure complete(e : entry_t; fault : boolean; retry : boolean; data : pte_t);
begin
  free_memq(e);
  send(e, CMP);
  link[e].fault := fault;
  link[e].retry := retry;
  if !fault then
    link[e].pte := data;
  endif;
end;

procedure read_leaf(e : entry_t);
begin
  memq[e].state := MEMQ_LEAF;
  send(e, L2_READ);
  link[e].level := LEAF;
end;

procedure check_leaf(e : entry_t; data : pte_t);
var access  : access_t;
var granted : pte_t;
begin
  access := entry[e].access;
  if leaf_faults(access, memq[e].perm_w, data) then
    complete(e, true, memq[e].cached, data);
  elsif !data.a | (access = WRITE & !data.d) then
    memq[e].state := MEMQ_ATOMIC;
    memq[e].cmp   := data;
    memq[e].set_d := access = WRITE;
    send(e, L2_ATOMIC);
    link[e].pte   := data;
    link[e].set_d := access = WRITE;
  else
    granted   := data;
    granted.w := data.w & memq[e].perm_w;
    complete(e, false, false, granted);
  endif;
end;

-- ============================================================================
-- Start state
-- ============================================================================

ruleset v : version_t; present : boolean; writable : boolean; upper_writable : boolean do
  startstate "reset"
  for c : core_t do
    for i : id_t do
      undefine request[c][i];
      request[c][i].pending := false;
      undefine rsp_queue[c][i];
      rsp_queue[c][i].valid := false;
    endfor;
  endfor;

  for e : entry_t do
    undefine entry[e];
    entry[e].state := FREE;
    undefine link[e];
    link[e].kind := NONE;
    walker[e] := false;
    undefine memq[e];
    memq[e].state := MEMQ_IDLE;
  endfor;

  undefine llb;
  llb.valid := false;
  undefine upper;
  upper.valid := false;

  pde.p := true;
  pde.w := upper_writable;
  for w : boolean do
    allowed_pde[w] := false;
    for k : version_t do
      allowed_pte[k][w] := false;
    endfor;
  endfor;
  undefine fresh_pde;
  undefine fresh_pte;
  software  := QUIET;
  sequencer := SEQ_IDLE;
  install_pte(v, writable);
  pte.p := present;

  slice_inv := false;
  slice_ack := false;
  changes   := 0;
endstartstate;
endruleset;

-- ============================================================================
-- Cores
-- ============================================================================

ruleset c : core_t; i : id_t do
  rule "core accepts response"
    rsp_queue[c][i].valid
  ==>
    assert request[c][i].pending "response for an idle ID";
    if !rsp_queue[c][i].fault then
      assert allowed_pde[rsp_queue[c][i].w]
           & allowed_pte[rsp_queue[c][i].ppn][rsp_queue[c][i].w]
        "translation removed by a completed shootdown";
      if request[c][i].in_shootdown then
        assert fresh_pde[rsp_queue[c][i].w]
             & fresh_pte[rsp_queue[c][i].ppn][rsp_queue[c][i].w]
          "translation older than a shootdown before the request";
      endif;
    endif;
    undefine request[c][i];
    request[c][i].pending := false;
    undefine rsp_queue[c][i];
    rsp_queue[c][i].valid := false;
  endrule;
endruleset;

-- ============================================================================
-- Miss-status table
-- ============================================================================

-- Entries never dispatched wait while a shootdown runs. The retry of a
-- dispatched walk still goes out, because the drain waits for it.

-- The port register is left out, and a request merges or allocates as it is issued.
ruleset c : core_t; i : id_t; access : access_t; e : entry_t do
  rule "MST merges request"
    !request[c][i].pending & pending_count() < IN_FLIGHT & mergeable(e, c, access)
  ==>
    request[c][i].pending      := true;
    request[c][i].access       := access;
    request[c][i].fault_seen   := faults(access);
    request[c][i].in_shootdown := sequencer != SEQ_IDLE;
    entry[e].requester[c] := true;
    entry[e].id[c]        := i;
    if entry[e].dispatched then
      entry[e].late_merge := true;
    endif;
  endrule;

  rule "MST allocates entry"
    !request[c][i].pending & pending_count() < IN_FLIGHT & entry[e].state = FREE
    & forall f : entry_t do !mergeable(f, c, access) endforall
  ==>
    request[c][i].pending      := true;
    request[c][i].access       := access;
    request[c][i].fault_seen   := faults(access);
    request[c][i].in_shootdown := sequencer != SEQ_IDLE;
    undefine entry[e];
    entry[e].state  := WAITING;
    entry[e].access := access;
    for k : core_t do
      entry[e].requester[k] := false;
    endfor;
    entry[e].requester[c] := true;
    entry[e].id[c]        := i;
    entry[e].current      := true;
    entry[e].closed       := false;
    entry[e].dispatched   := false;
    entry[e].late_merge   := false;
    entry[e].nocache      := false;
  endrule;
endruleset;

ruleset e : entry_t do
  rule "MST dispatches entry"
    entry[e].state = WAITING & link[e].kind = NONE
    & (sequencer = SEQ_IDLE | entry[e].dispatched)
  ==>
    entry[e].state      := WALKING;
    entry[e].dispatched := true;
    send(e, DISPATCH);
    link[e].nocache := entry[e].nocache;
  endrule;

  rule "MST takes completion"
    link[e].kind = CMP | link[e].kind = DONE
  ==>
    var fault : boolean;
    var retry : boolean;
    var data  : pte_t;
  begin
    assert entry[e].state = WALKING "completion for an entry that is not walking";
    fault := link[e].kind = DONE | link[e].fault;
    retry := link[e].kind = CMP & link[e].retry;
    if !fault then
      data := link[e].pte;
    endif;
    consume(e);

    if fault & !entry[e].closed & (retry | entry[e].late_merge) then
      entry[e].closed  := true;
      entry[e].nocache := true;
      entry[e].state   := WAITING;
    else
      for k : core_t do
        if entry[e].requester[k] then
          alias q : rsp_queue[k][entry[e].id[k]];
                r : request[k][entry[e].id[k]] do
            assert !q.valid "second response for one ID";
            assert r.pending "response for an idle ID";
            if fault then
              assert r.fault_seen "fault without a read after the request";
            else
              assert data.a "translation given with A clear";
              assert r.access = READ | (data.w & data.d)
                "write translation given with D clear";
            endif;
            q.valid := true;
            q.fault := fault;
            if !fault then
              q.ppn := data.ppn;
              q.w   := data.w;
            endif;
          endalias;
        endif;
      endfor;
      undefine entry[e];
      entry[e].state := FREE;
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Slice
-- ============================================================================

ruleset e : entry_t do
  rule "slice takes dispatch"
    link[e].kind = DISPATCH & !slice_inv
  ==>
    var nocache : boolean;
  begin
    assert !walker[e] & memq[e].state = MEMQ_IDLE "dispatch to a busy walk";
    nocache := link[e].nocache;
    consume(e);
    if !nocache & upper.valid then
      send(e, PTE_REQ);
      link[e].level   := LEAF;
      link[e].nocache := false;
      link[e].cached  := true;
      link[e].perm_w  := upper.w;
    else
      walker[e] := true;
      send(e, PTE_REQ);
      link[e].level   := UPPER;
      link[e].nocache := nocache;
    endif;
  endrule;

  rule "slice takes upper entry"
    link[e].kind = PTE_RSP
  ==>
    var data    : pde_t;
    var nocache : boolean;
  begin
    assert walker[e] "entry for an idle walker";
    data    := link[e].pde;
    nocache := link[e].nocache;
    consume(e);
    walker[e] := false;
    if !data.p then
      send(e, DONE);
    else
      if nocache | !upper.valid then
        upper.valid := true;
        upper.w     := data.w;
      endif;
      send(e, PTE_REQ);
      link[e].level   := LEAF;
      link[e].nocache := nocache;
      link[e].cached  := false;
      link[e].perm_w  := data.w;
    endif;
  endrule;
endruleset;

-- replacement by other pages
rule "slice evicts upper entry"
  upper.valid
==>
  undefine upper;
  upper.valid := false;
endrule;

rule "LLB evicts sector"
  llb.valid
==>
  undefine llb;
  llb.valid := false;
endrule;

rule "slice invalidates"
  slice_inv
==>
  assert forall e : entry_t do !walker[e] endforall "invalidation during a walk";
  undefine upper;
  upper.valid := false;
  slice_inv := false;
  slice_ack := true;
endrule;

-- ============================================================================
-- Back end
-- ============================================================================

ruleset e : entry_t do
  rule "back end takes PTE read"
    link[e].kind = PTE_REQ
  ==>
    var level   : level_t;
    var data    : pte_t;
  begin
    assert memq[e].state = MEMQ_IDLE "PTE read for a busy entry";
    level := link[e].level;
    memq[e].nocache := link[e].nocache;
    if level = LEAF then
      memq[e].cached := link[e].cached;
      memq[e].perm_w := link[e].perm_w;
    endif;
    consume(e);

    if level = UPPER then
      memq[e].state := MEMQ_UPPER;
      send(e, L2_READ);
      link[e].level := UPPER;
    elsif memq[e].nocache | !llb.valid then
      read_leaf(e);
    else
      data := llb.pte;
      if leaf_faults(entry[e].access, memq[e].perm_w, data) then
        -- Never fault from a buffered sector, because software may have made
        -- the entry present or writable without a shootdown.
        undefine llb;
        llb.valid := false;
        read_leaf(e);
      else
        check_leaf(e, data);
      endif;
    endif;
  endrule;

  rule "back end takes fill"
    link[e].kind = FILL
  ==>
    var level : level_t;
    var data  : pte_t;
    var pdata : pde_t;
  begin
    level := link[e].level;
    data  := link[e].pte;
    pdata := link[e].pde;
    consume(e);

    if level = UPPER then
      assert memq[e].state = MEMQ_UPPER "upper fill without a read";
      send(e, PTE_RSP);
      link[e].pde     := pdata;
      link[e].nocache := memq[e].nocache;
      free_memq(e);
    else
      assert memq[e].state = MEMQ_LEAF "leaf fill without a read";
      if !memq[e].nocache then
        llb.valid := true;
        llb.pte   := data;
      endif;
      check_leaf(e, data);
    endif;
  endrule;

  rule "back end takes atomic result"
    link[e].kind = ATOMIC_FILL
  ==>
    var data   : pte_t;
    var expect : pte_t;
  begin
    assert memq[e].state = MEMQ_ATOMIC "atomic result without an update";
    data := link[e].pte;
    consume(e);

    undefine llb;
    llb.valid := false;

    expect   := memq[e].cmp;
    expect.a := true;
    if memq[e].set_d then
      expect.d := true;
    endif;
    if data = expect then
      data.w := data.w & memq[e].perm_w;
      complete(e, false, false, data);
    else
      read_leaf(e);
    endif;
  endrule;
endruleset;

-- ============================================================================
-- L2 and memory
-- ============================================================================

ruleset e : entry_t do
  rule "L2 serves read"
    link[e].kind = L2_READ
  ==>
    link[e].kind := FILL;
    if link[e].level = UPPER then
      link[e].pde := pde;
    else
      link[e].pte := pte;
    endif;
  endrule;

  rule "L2 serves atomic"
    link[e].kind = L2_ATOMIC
  ==>
    if pte = link[e].pte then
      assert pte.ppn = link[e].pte.ppn "A/D set in a replaced entry";
      pte.a := true;
      if link[e].set_d then
        pte.d := true;
      endif;
      memory_changed();
    endif;
    link[e].kind := ATOMIC_FILL;
    link[e].pte  := pte;
    link[e].set_d := false;
  endrule;
endruleset;

-- ============================================================================
-- Software
-- ============================================================================

-- Software makes at most CHANGES writes to the tables, to bound the run. The
-- start states cover every mix of present and writable entries instead.

-- widening needs no shootdown
rule "software makes upper entry present"
  changes < CHANGES & !pde.p
==>
  changes := changes + 1;
  pde.p := true;
  memory_changed();
endrule;

rule "software makes upper entry writable"
  changes < CHANGES & pde.p & !pde.w
==>
  changes := changes + 1;
  pde.w := true;
  memory_changed();
endrule;

ruleset v : version_t do
  rule "software makes PTE present"
    changes < CHANGES & !pte.p
  ==>
    changes := changes + 1;
    install_pte(v, pte.w);
  endrule;
endruleset;

rule "software makes PTE writable"
  changes < CHANGES & pte.p & !pte.w
==>
  changes := changes + 1;
  pte.w := true;
  memory_changed();
endrule;

-- narrowing needs a shootdown afterwards
rule "software removes upper entry"
  changes < CHANGES & software = QUIET & pde.p
==>
  changes := changes + 1;
  pde.p := false;
  software := MUST_INVALIDATE;
  memory_changed();
endrule;

rule "software write-protects upper entry"
  changes < CHANGES & software = QUIET & pde.p & pde.w
==>
  changes := changes + 1;
  pde.w := false;
  software := MUST_INVALIDATE;
  memory_changed();
endrule;

rule "software removes PTE"
  changes < CHANGES & software = QUIET & pte.p
==>
  changes := changes + 1;
  pte.p := false;
  software := MUST_INVALIDATE;
  memory_changed();
endrule;

rule "software write-protects PTE"
  changes < CHANGES & software = QUIET & pte.p & pte.w
==>
  changes := changes + 1;
  pte.w := false;
  software := MUST_INVALIDATE;
  memory_changed();
endrule;

ruleset v : version_t do
  rule "software replaces PTE"
    changes < CHANGES & software = QUIET & pte.p & pte.ppn != v
  ==>
    changes := changes + 1;
    install_pte(v, pte.w);
    software := MUST_INVALIDATE;
  endrule;
endruleset;

-- ============================================================================
-- Invalidation sequencer
-- ============================================================================

rule "shootdown accepted"
  software != INVALIDATING & sequencer = SEQ_IDLE
==>
  software  := INVALIDATING;
  sequencer := SEQ_DRAIN;
  for e : entry_t do
    if entry[e].state != FREE then
      entry[e].current := false;
    endif;
  endfor;
  for w : boolean do
    fresh_pde[w] := false;
    for v : version_t do
      fresh_pte[v][w] := false;
    endfor;
  endfor;
  memory_changed();
endrule;

rule "shootdown drained"
  sequencer = SEQ_DRAIN & drained()
==>
  undefine llb;
  llb.valid := false;
  slice_inv := true;
  sequencer := SEQ_SLICES;
endrule;

rule "shootdown done"
  sequencer = SEQ_SLICES & slice_ack
==>
  slice_ack := false;
  sequencer := SEQ_IDLE;
  software  := QUIET;
  for c : core_t do
    for i : id_t do
      if request[c][i].pending then
        request[c][i].in_shootdown := false;
      endif;
    endfor;
  endfor;
  allowed_pde := fresh_pde;
  allowed_pte := fresh_pte;
  undefine fresh_pde;
  undefine fresh_pte;
endrule;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every pending ID is owned once"
  forall c : core_t do
    forall i : id_t do
      request[c][i].pending -> owners(c, i) = 1
    endforall
  endforall;

cover "merge after dispatch"
  exists e : entry_t do entry[e].state != FREE & entry[e].late_merge endexists;

cover "nocache retry"
  exists e : entry_t do entry[e].state = WALKING & entry[e].closed endexists;

cover "shootdown with a walk in flight"
  sequencer = SEQ_DRAIN & exists e : entry_t do entry[e].state = WALKING endexists;

cover "failed compare-and-update"
  exists e : entry_t do
    link[e].kind = ATOMIC_FILL & memq[e].state = MEMQ_ATOMIC & link[e].pte.ppn != memq[e].cmp.ppn
  endexists;

cover "entry held by a shootdown"
  sequencer != SEQ_IDLE
  & exists e : entry_t do entry[e].state = WAITING & !entry[e].dispatched endexists;

cover "retry during a drain"
  sequencer = SEQ_DRAIN
  & exists e : entry_t do entry[e].state = WALKING & entry[e].closed endexists;
