-- Staging unit messages

const
  -- Sizes
  ROB_SIZE: 2;
  TAG_COUNT: 4;
  PAGES: 2;
  SLOTS: 1;
  FB_ENTRIES: 1;
  TRACKERS: 2;
  CHUNKS: 2;
  BC_DEPTH: 2;

  -- Work the environment may start from reset
  LOADS: 3;
  SWITCHES: 1;
  INVALIDATIONS: 1;
  WITH_INVALIDATION: true;
  WITH_WALK_CACHE: true;

  -- The ROB may start with an instruction that is not a load at this tag,
  -- so that the first load is not the head and three loads cross the wrap
  FIRST_TAG: TAG_COUNT - 2;
  OTHER_AT_HEAD: true;
  -- When false the unit knows no head until the first commit broadcast
  HEAD_KNOWN: true;

  -- Revision; in A0 the erratum may be excused in staging and in the L2 TLB
  -- to show that it is the only escape
  REVISION_B0: true;
  EXCUSE_ERRATUM_STAGED: false;
  EXCUSE_ERRATUM_PROMOTED: false;

  -- Each rule below is true in the design; a checking run turns one off
  FIX_ALLOC_SQUASH: true;
  FIX_ROW_LINK: true;
  FIX_COMMITTED_BIT: true;
  FIX_COMMIT_FIRST: true;
  FIX_HANDOFF_MATCH: true;
  FIX_HELD_WITHDRAW: true;
  FIX_DRAIN_MATCH: true;
  FIX_REREAD: true;
  FIX_OWN_LINK: true;
  FIX_ACK_WAITS_AD: true;
  FIX_OLDER_PENDING_MISS: true;
  FIX_HEAD_RESERVE: true;
  FIX_SWITCH_WITHDRAW: true;
  FIX_INV_SEES_COMMIT: true;

type
  tag_t: 0..TAG_COUNT-1;
  rob_index: 0..ROB_SIZE-1;
  rob_count_t: 0..ROB_SIZE;
  page_t: 0..PAGES-1;
  target_t: 0..PAGES;
  slot_t: 0..SLOTS-1;
  fb_t: 0..FB_ENTRIES-1;
  trk_t: 0..TRACKERS-1;
  trk_find_t: 0..TRACKERS;
  chunk_t: 0..CHUNKS-1;
  chunk_find_t: 0..CHUNKS;
  bc_stage: 0..BC_DEPTH-1;

  -- Ghost state: what the ROB knows of the load behind a tag, and whether an
  -- invalidation has matched a copy of a translation
  ghost_t: enum { G_LIVE, G_COMMITTED, G_DEAD };
  mark_t: enum { M_CLEAN, M_STALE, M_ACKED };

  rob_state_t: enum { ST_WAIT, ST_ISSUED, ST_DONE };
  slot_state_t: enum { S_FREE, S_WALK, S_DONE, S_SQUASHED };
  link_t: enum { L_WAITING, L_LINKED, L_UNLINKED };
  promo_t: enum { P_NONE, P_HELD, P_DONE };
  word_t: enum { W_NONE, W_LOGGED, W_SENT };
  status_t: enum { RSP_HIT, RSP_RETRY };

  broadcast_t: record
    commit_valid: boolean;
    commit_tag: tag_t;
    squash_valid: boolean;
    squash_tag: tag_t;
    switch_valid: boolean;
  end;

  rob_entry_t: record
    state: rob_state_t;
    page: page_t;
    relies: boolean;
  end;

  lookup_t: record
    valid: boolean;
    tag: tag_t;
    g: ghost_t;
    page: page_t;
    before_inv: boolean;
    read: boolean;
    hit: boolean;
    pending: boolean;
    cleared: boolean;
  end;

  slot_rec_t: record
    state: slot_state_t;
    tag: tag_t;
    g: ghost_t;
    fresh: boolean;
    page: page_t;
    inv_hit: boolean;
    gen_ok: boolean;
    mark: mark_t;
    need_a: boolean;
    need_wc: boolean;
  end;

  fb_rec_t: record
    valid: boolean;
    tag: tag_t;
    g: ghost_t;
    fresh: boolean;
    page: page_t;
    trk: trk_t;
    chunk_valid: boolean;
    chunk: chunk_t;
    pending: boolean;
    responded: boolean;
    written: boolean;
    flag: boolean;
    gen_ok: boolean;
    mark: mark_t;
    erratum: boolean;
  end;

  trk_rec_t: record
    valid: boolean;
    owner: tag_t;
    g: ghost_t;
    fresh: boolean;
    committed: boolean;
    owner_page: page_t;
    link: link_t;
    chunk_valid: boolean;
    chunk: chunk_t;
    promo: promo_t;
  end;

  chunk_rec_t: record
    valid: boolean;
    committed: boolean;
    page: page_t;
    a: word_t;
    a_mark: mark_t;
    wc: boolean;
    wc_mark: mark_t;
  end;

var
  -- Environment: ROB, page tables and the invalidation source
  rob_head: tag_t;
  rob_count: rob_count_t;
  rob: array[rob_index] of rob_entry_t;
  mem_a: array[page_t] of boolean;
  need_a: array[page_t] of boolean;
  quiesce: boolean;
  loads_left: 0..LOADS;
  switches_left: 0..SWITCHES;
  invs_left: 0..INVALIDATIONS;

  -- Broadcast pipeline: stage 0 at the pins, stage 1 in the clusters
  bc: array[bc_stage] of broadcast_t;
  design_head: tag_t;

  -- Lookup, walk slots, fill buffer
  lk: lookup_t;
  slot: array[slot_t] of slot_rec_t;
  fb: array[fb_t] of fb_rec_t;

  -- One staging row that both pages alias
  row_valid: boolean;
  row_page: page_t;
  row_pending: boolean;
  row_mark: mark_t;
  row_erratum: boolean;

  -- Tracker, log, drain and L2 TLB port
  trk: array[trk_t] of trk_rec_t;
  chunk: array[chunk_t] of chunk_rec_t;
  held_valid: boolean;
  held_trk: trk_t;
  held_page: page_t;
  held_mark: mark_t;
  held_gen_ok: boolean;
  held_erratum: boolean;
  l2w_valid: boolean;
  l2w_chunk: chunk_t;
  l2w_page: page_t;
  l2w_mark: mark_t;
  drain_valid: boolean;
  drain_page: page_t;
  drain_mark: mark_t;
  wc_valid: array[page_t] of boolean;
  wc_mark: array[page_t] of mark_t;

  -- Invalidation
  inv_active: boolean;
  inv_first: boolean;
  inv_target: target_t;
  inv_swept: boolean;

-- Tags and matching

function older(a: tag_t; b: tag_t): boolean;
begin
  return ((a % ROB_SIZE) < (b % ROB_SIZE)) != ((a / ROB_SIZE) != (b / ROB_SIZE));
end;

function squashes(s: tag_t; t: tag_t): boolean;
begin
  return t = s | older(s, t);
end;

function squash_pending(t: tag_t): boolean;
begin
  for st: bc_stage do
    if bc[st].squash_valid then
      if squashes(bc[st].squash_tag, t) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A new tag must not alias a commit still in the broadcast pipeline. In the
-- unit a tag reaches allocation long after dispatch, so this always holds there.
function dispatch_safe(t: tag_t): boolean;
begin
  for st: bc_stage do
    if bc[st].commit_valid then
      if (t + TAG_COUNT - bc[st].commit_tag) % TAG_COUNT >= ROB_SIZE then
        return false;
      end;
    end;
  end;
  return true;
end;

function inv_matches(p: page_t): boolean;
begin
  return inv_active & (inv_target = PAGES | inv_target = p);
end;

function rob_live(t: tag_t): boolean;
begin
  for k: rob_index do
    if k < rob_count & (rob_head + k) % TAG_COUNT = t then
      return true;
    end;
  end;
  return false;
end;

-- Structure queries

function free_trackers(): 0..TRACKERS;
var n: 0..TRACKERS;
begin
  n := 0;
  for t: trk_t do
    if !trk[t].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_chunks(): 0..CHUNKS;
var n: 0..CHUNKS;
begin
  n := 0;
  for c: chunk_t do
    if !chunk[c].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_free_tracker(): trk_find_t;
begin
  for t: trk_t do
    if !trk[t].valid then
      return t;
    end;
  end;
  return TRACKERS;
end;

function first_free_chunk(): chunk_find_t;
begin
  for c: chunk_t do
    if !chunk[c].valid then
      return c;
    end;
  end;
  return CHUNKS;
end;

function linked_tracker(): trk_find_t;
begin
  for t: trk_t do
    if trk[t].valid & trk[t].link = L_LINKED then
      return t;
    end;
  end;
  return TRACKERS;
end;

function chunk_owner(c: chunk_t): trk_find_t;
begin
  for t: trk_t do
    if trk[t].valid & trk[t].chunk_valid & trk[t].chunk = c then
      return t;
    end;
  end;
  return TRACKERS;
end;

function chunk_a_live(t: trk_find_t): boolean;
begin
  if t = TRACKERS then
    return false;
  end;
  if !trk[t].valid then
    return false;
  end;
  if !trk[t].chunk_valid then
    return false;
  end;
  return chunk[trk[t].chunk].a = W_LOGGED;
end;

function chunk_drained(c: chunk_t): boolean;
begin
  return chunk[c].a = W_NONE & !chunk[c].wc & !(l2w_valid & l2w_chunk = c);
end;

function free_slot(): 0..SLOTS;
begin
  for s: slot_t do
    if slot[s].state = S_FREE then
      return s;
    end;
  end;
  return SLOTS;
end;

function free_fb(): 0..FB_ENTRIES;
begin
  for f: fb_t do
    if !fb[f].valid then
      return f;
    end;
  end;
  return FB_ENTRIES;
end;

-- Clearing records

procedure clear_lookup();
begin
  undefine lk;
  lk.valid := false;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slot[s];
  slot[s].state := S_FREE;
end;

procedure clear_fb(f: fb_t);
begin
  undefine fb[f];
  fb[f].valid := false;
end;

procedure clear_trk(t: trk_t);
begin
  undefine trk[t];
  trk[t].valid := false;
end;

procedure clear_chunk(c: chunk_t);
begin
  undefine chunk[c];
  chunk[c].valid := false;
end;

procedure clear_held();
begin
  held_valid := false;
  undefine held_trk;
  undefine held_page;
  undefine held_mark;
  undefine held_gen_ok;
  undefine held_erratum;
end;

-- Clear the row's valid bit; reads in flight see it
procedure clear_row();
begin
  if row_valid then
    row_valid := false;
    undefine row_page;
    undefine row_pending;
    undefine row_mark;
    undefine row_erratum;
    if lk.valid then
      if lk.read then
        lk.cleared := true;
      end;
    end;
  end;
end;

-- Messages to the ROB

procedure respond(t: tag_t; g: ghost_t; p: page_t; status: status_t; relies: boolean);
var i: rob_index;
begin
  if g = G_DEAD then
    -- The L1 drops it: the squash is still on its way to the unit
    assert squash_pending(t) "response to a squashed load";
  else
    assert g = G_LIVE "response to a committed load";
    i := t % ROB_SIZE;
    assert rob_live(t) & rob[i].state = ST_ISSUED "response the ROB does not expect";
    if status = RSP_HIT then
      rob[i].state := ST_DONE;
      -- An invalidation may drop the update of a load that has not retired
      rob[i].relies := relies & !inv_matches(p);
    else
      rob[i].state := ST_WAIT;
      rob[i].relies := false;
    end;
  end;
end;

-- Ghost updates at the ROB

procedure ghost_commit(t: tag_t);
begin
  if lk.valid then
    if lk.tag = t & lk.g = G_LIVE then
      lk.g := G_COMMITTED;
    end;
  end;
  for s: slot_t do
    if slot[s].state != S_FREE then
      if slot[s].tag = t & slot[s].g = G_LIVE then
        slot[s].g := G_COMMITTED;
      end;
    end;
  end;
  for f: fb_t do
    if fb[f].valid then
      if fb[f].tag = t & fb[f].g = G_LIVE then
        fb[f].g := G_COMMITTED;
      end;
    end;
  end;
  for x: trk_t do
    if trk[x].valid then
      if trk[x].owner = t & trk[x].g = G_LIVE then
        trk[x].g := G_COMMITTED;
      end;
    end;
  end;
end;

procedure ghost_squash(t: tag_t);
begin
  if lk.valid then
    if lk.tag = t & lk.g = G_LIVE then
      lk.g := G_DEAD;
    end;
  end;
  for s: slot_t do
    if slot[s].state != S_FREE then
      if slot[s].tag = t & slot[s].g = G_LIVE then
        slot[s].g := G_DEAD;
      end;
    end;
  end;
  for f: fb_t do
    if fb[f].valid then
      if fb[f].tag = t & fb[f].g = G_LIVE then
        fb[f].g := G_DEAD;
      end;
    end;
  end;
  for x: trk_t do
    if trk[x].valid then
      if trk[x].owner = t & trk[x].g = G_LIVE then
        trk[x].g := G_DEAD;
      end;
    end;
  end;
end;

-- Broadcasts applied at the compare stage

procedure commit_tracker(t: trk_t);
begin
  trk[t].committed := true;
  if trk[t].chunk_valid then
    chunk[trk[t].chunk].committed := true;
  end;
  if trk[t].link = L_LINKED & row_valid then
    row_pending := false;
  end;
end;

procedure apply_commit(h: tag_t);
begin
  design_head := h;
  for t: trk_t do
    if trk[t].valid then
      if !trk[t].committed & older(trk[t].owner, h) then
        commit_tracker(t);
      end;
    end;
  end;
end;

procedure drop_tracker(t: trk_t);
begin
  if trk[t].chunk_valid then
    if chunk[trk[t].chunk].a != W_SENT then
      clear_chunk(trk[t].chunk);
    end;
  end;
  if trk[t].link = L_LINKED & row_valid then
    if row_pending then
      clear_row();
    end;
  end;
  if held_valid then
    if held_trk = t then
      clear_held();
    end;
  end;
  clear_trk(t);
end;

procedure apply_squash(sq: tag_t);
begin
  if lk.valid then
    if squashes(sq, lk.tag) then
      clear_lookup();
    end;
  end;
  for s: slot_t do
    if slot[s].state = S_WALK | slot[s].state = S_DONE then
      if !slot[s].fresh & squashes(sq, slot[s].tag) then
        if slot[s].state = S_WALK then
          slot[s].state := S_SQUASHED;
        else
          clear_slot(s);
        end;
      end;
    end;
  end;
  for f: fb_t do
    if fb[f].valid then
      if !fb[f].fresh & squashes(sq, fb[f].tag) then
        if trk[fb[f].trk].valid & trk[fb[f].trk].link = L_WAITING then
          trk[fb[f].trk].link := L_UNLINKED;
        end;
        clear_fb(f);
      end;
    end;
  end;
  for t: trk_t do
    if trk[t].valid then
      if !trk[t].fresh & (!trk[t].committed | !FIX_COMMITTED_BIT) & squashes(sq, trk[t].owner) then
        drop_tracker(t);
      end;
    end;
  end;
end;

procedure withdraw_held();
begin
  if held_valid then
    trk[held_trk].promo := P_DONE;
    clear_held();
  end;
end;

procedure clear_staging();
begin
  clear_row();
  for s: slot_t do
    if slot[s].state != S_FREE then
      slot[s].gen_ok := false;
    end;
  end;
  for f: fb_t do
    if fb[f].valid then
      fb[f].gen_ok := false;
    end;
  end;
  if held_valid then
    held_gen_ok := false;
    if FIX_SWITCH_WITHDRAW then
      withdraw_held();
    end;
  end;
end;

-- Matches that the invalidation registers after its first active cycle
procedure apply_inv_matches();
begin
  -- Commit what a commit still in the broadcast pipeline covers, so that the
  -- log match below does not void a retired load's update
  for st: bc_stage do
    if FIX_INV_SEES_COMMIT & bc[st].commit_valid then
      for t: trk_t do
        if trk[t].valid then
          if !trk[t].committed & older(trk[t].owner, bc[st].commit_tag) then
            commit_tracker(t);
          end;
        end;
      end;
    end;
  end;
  for s: slot_t do
    if slot[s].state != S_FREE then
      if inv_matches(slot[s].page) then
        slot[s].inv_hit := true;
      end;
    end;
  end;
  for c: chunk_t do
    if chunk[c].valid then
      if inv_matches(chunk[c].page) then
        if !chunk[c].committed & chunk[c].a = W_LOGGED then
          chunk[c].a := W_NONE;
          undefine chunk[c].a_mark;
        end;
        if chunk[c].wc then
          chunk[c].wc := false;
          undefine chunk[c].wc_mark;
        end;
      end;
    end;
  end;
  -- Drop a matching held L2 TLB fill and drain word, which could otherwise wait past inv_ack
  if FIX_HELD_WITHDRAW & held_valid then
    if inv_matches(held_page) then
      withdraw_held();
    end;
  end;
  if FIX_DRAIN_MATCH & drain_valid then
    if inv_matches(drain_page) then
      drain_valid := false;
      undefine drain_page;
      undefine drain_mark;
    end;
  end;
end;

procedure mark_stale(var m: mark_t);
begin
  if m = M_CLEAN then
    m := M_STALE;
  end;
end;

procedure mark_acked(var m: mark_t);
begin
  if m = M_STALE then
    m := M_ACKED;
  end;
end;

-- Retire what needs no decision: finished tracker entries and idle promotions
procedure settle();
begin
  for t: trk_t do
    if trk[t].valid then
      if trk[t].committed & trk[t].promo = P_NONE & trk[t].link = L_UNLINKED then
        trk[t].promo := P_DONE;
      end;
      if trk[t].promo = P_DONE then
        if !trk[t].chunk_valid then
          clear_trk(t);
        elsif chunk[trk[t].chunk].committed & chunk_drained(trk[t].chunk) then
          clear_chunk(trk[t].chunk);
          clear_trk(t);
        end;
      end;
    end;
  end;
  if quiesce & rob_count = 0 then
    quiesce := false;
  end;
end;

startstate
begin
  rob_head := FIRST_TAG;
  rob_count := 0;
  for i: rob_index do
    undefine rob[i];
  end;
  if OTHER_AT_HEAD then
    rob_count := 1;
    rob[FIRST_TAG % ROB_SIZE].state := ST_DONE;
    rob[FIRST_TAG % ROB_SIZE].page := 0;
    rob[FIRST_TAG % ROB_SIZE].relies := false;
  end;
  for p: page_t do
    mem_a[p] := false;
    need_a[p] := false;
    wc_valid[p] := false;
    undefine wc_mark[p];
  end;
  quiesce := false;
  loads_left := LOADS;
  switches_left := SWITCHES;
  invs_left := INVALIDATIONS;
  for st: bc_stage do
    undefine bc[st];
    bc[st].commit_valid := false;
    bc[st].squash_valid := false;
    bc[st].switch_valid := false;
  end;
  if HEAD_KNOWN then
    design_head := FIRST_TAG;
  else
    design_head := FIRST_TAG - 1;
  end;
  clear_lookup();
  for s: slot_t do
    clear_slot(s);
  end;
  for f: fb_t do
    clear_fb(f);
  end;
  row_valid := false;
  undefine row_page;
  undefine row_pending;
  undefine row_mark;
  undefine row_erratum;
  for t: trk_t do
    clear_trk(t);
  end;
  for c: chunk_t do
    clear_chunk(c);
  end;
  clear_held();
  l2w_valid := false;
  undefine l2w_chunk;
  undefine l2w_page;
  undefine l2w_mark;
  drain_valid := false;
  undefine drain_page;
  undefine drain_mark;
  inv_active := false;
  inv_first := false;
  undefine inv_target;
  undefine inv_swept;
end;

-- Clock: the compare stage applies the last stage, the others move on
rule "clock"
  true
==>
var last: bc_stage;
begin
  last := BC_DEPTH - 1;
  if bc[last].commit_valid & bc[last].squash_valid & !FIX_COMMIT_FIRST then
    apply_squash(bc[last].squash_tag);
    apply_commit(bc[last].commit_tag);
  else
    if bc[last].commit_valid then
      apply_commit(bc[last].commit_tag);
    end;
    if bc[last].squash_valid then
      apply_squash(bc[last].squash_tag);
    end;
  end;
  if bc[last].switch_valid then
    clear_staging();
  end;
  for st: bc_stage do
    if st = last then
      undefine bc[st];
      bc[st].commit_valid := false;
      bc[st].squash_valid := false;
      bc[st].switch_valid := false;
    end;
  end;
  if inv_active & inv_first then
    apply_inv_matches();
    inv_first := false;
  end;
  for st: bc_stage do
    if st > 0 then
      bc[BC_DEPTH - st] := bc[BC_DEPTH - st - 1];
    end;
  end;
  undefine bc[0];
  bc[0].commit_valid := false;
  bc[0].squash_valid := false;
  bc[0].switch_valid := false;
  for s: slot_t do
    if slot[s].state != S_FREE then
      slot[s].fresh := false;
    end;
  end;
  for f: fb_t do
    if fb[f].valid then
      fb[f].fresh := false;
    end;
  end;
  for t: trk_t do
    if trk[t].valid then
      trk[t].fresh := false;
    end;
  end;
  settle();
end;

-- ROB: dispatch, issue, commit, squash, switch

ruleset p: page_t do
rule "dispatch a load"
  !quiesce & loads_left > 0 & rob_count < ROB_SIZE
  & dispatch_safe((rob_head + rob_count) % TAG_COUNT)
==>
var t: tag_t;
begin
  loads_left := loads_left - 1;
  t := (rob_head + rob_count) % TAG_COUNT;
  rob[t % ROB_SIZE].state := ST_WAIT;
  rob[t % ROB_SIZE].page := p;
  rob[t % ROB_SIZE].relies := false;
  rob_count := rob_count + 1;
  settle();
end;
end;

ruleset k: rob_index do
rule "issue a lookup"
  k < rob_count & !lk.valid
  & rob[(rob_head + k) % ROB_SIZE].state = ST_WAIT
  & !squash_pending((rob_head + k) % TAG_COUNT)
==>
var t: tag_t;
begin
  t := (rob_head + k) % TAG_COUNT;
  rob[t % ROB_SIZE].state := ST_ISSUED;
  lk.valid := true;
  lk.tag := t;
  lk.g := G_LIVE;
  lk.page := rob[t % ROB_SIZE].page;
  lk.before_inv := false;
  lk.read := false;
  settle();
end;
end;

rule "commit the head"
  rob_count > 0 & rob[rob_head % ROB_SIZE].state = ST_DONE & !bc[0].commit_valid
==>
var i: rob_index;
begin
  i := rob_head % ROB_SIZE;
  if rob[i].relies & !mem_a[rob[i].page] then
    need_a[rob[i].page] := true;
  end;
  ghost_commit(rob_head);
  undefine rob[i];
  rob_head := (rob_head + 1) % TAG_COUNT;
  rob_count := rob_count - 1;
  bc[0].commit_valid := true;
  bc[0].commit_tag := rob_head;
  settle();
end;

ruleset k: rob_index do
rule "squash"
  !quiesce & k < rob_count & !bc[0].squash_valid
==>
var t: tag_t;
begin
  for j: rob_index do
    if j >= k & j < rob_count then
      t := (rob_head + j) % TAG_COUNT;
      ghost_squash(t);
      undefine rob[t % ROB_SIZE];
    end;
  end;
  bc[0].squash_valid := true;
  bc[0].squash_tag := (rob_head + k) % TAG_COUNT;
  rob_count := k;
  settle();
end;
end;

rule "domain switch"
  !quiesce & switches_left > 0 & !bc[0].switch_valid
==>
begin
  switches_left := switches_left - 1;
  bc[0].switch_valid := true;
  settle();
end;

rule "stop new work"
  !quiesce
==>
begin
  quiesce := true;
  settle();
end;

-- Lookup

rule "read the staging row"
  lk.valid & !lk.read
==>
begin
  lk.read := true;
  lk.cleared := false;
  lk.hit := false;
  lk.pending := false;
  if row_valid then
    if row_page = lk.page then
      lk.hit := true;
      lk.pending := row_pending;
    end;
  end;
  settle();
end;

rule "finish the lookup"
  lk.valid & lk.read
==>
var
  t: trk_find_t;
  s: 0..SLOTS;
  take: boolean;
  walk: boolean;
begin
  t := linked_tracker();
  take := false;
  walk := !lk.hit;
  if FIX_REREAD & lk.cleared then
    respond(lk.tag, lk.g, lk.page, RSP_RETRY, false);
    clear_lookup();
    settle();
    return;
  end;
  if lk.hit & t != TRACKERS then
    if !trk[t].committed & older(lk.tag, trk[t].owner) then
      if !lk.pending then
        take := true;
      elsif FIX_OLDER_PENDING_MISS then
        walk := true;
      end;
    end;
  end;

  -- Drop an allocation whose squash is still in the broadcast pipeline
  if (take | walk) & FIX_ALLOC_SQUASH & squash_pending(lk.tag) then
    clear_lookup();
    settle();
    return;
  end;

  if walk then
    s := free_slot();
    if s = SLOTS then
      respond(lk.tag, lk.g, lk.page, RSP_RETRY, false);
    else
      slot[s].state := S_WALK;
      slot[s].tag := lk.tag;
      slot[s].g := lk.g;
      slot[s].fresh := true;
      slot[s].page := lk.page;
      slot[s].inv_hit := inv_matches(lk.page);
      slot[s].gen_ok := true;
      slot[s].mark := M_CLEAN;
    end;
  else
    if take then
      trk[t].owner := lk.tag;
      trk[t].g := lk.g;
      trk[t].fresh := true;
      trk[t].owner_page := lk.page;
    end;
    respond(lk.tag, lk.g, lk.page, RSP_HIT, lk.pending & chunk_a_live(t));
  end;
  clear_lookup();
  settle();
end;

-- Walk slots

ruleset s: slot_t do
rule "walk reads the page tables"
  slot[s].state = S_WALK
==>
begin
  slot[s].state := S_DONE;
  slot[s].need_a := !mem_a[slot[s].page];
  slot[s].need_wc := WITH_WALK_CACHE & !wc_valid[slot[s].page];
  settle();
end;

rule "squashed walk gets its L2 response"
  slot[s].state = S_SQUASHED
==>
begin
  clear_slot(s);
  settle();
end;

rule "hand off to the fill buffer"
  slot[s].state = S_DONE & free_fb() != FB_ENTRIES
==>
var
  f: fb_t;
  t: trk_find_t;
  c: chunk_find_t;
  is_head: boolean;
  reserve: 0..1;
  needs_chunk: boolean;
begin
  if FIX_ALLOC_SQUASH & squash_pending(slot[s].tag) then
    clear_slot(s);
    settle();
    return;
  end;
  if slot[s].inv_hit | (FIX_HANDOFF_MATCH & inv_matches(slot[s].page)) | !slot[s].gen_ok then
    respond(slot[s].tag, slot[s].g, slot[s].page, RSP_RETRY, false);
    clear_slot(s);
    settle();
    return;
  end;

  -- Keep the last tracker entry and chunk for the ROB head
  is_head := slot[s].tag = design_head;
  reserve := 0;
  if FIX_HEAD_RESERVE & !is_head then
    reserve := 1;
  end;
  needs_chunk := slot[s].need_a | slot[s].need_wc;
  if free_trackers() <= reserve | (needs_chunk & free_chunks() <= reserve) then
    respond(slot[s].tag, slot[s].g, slot[s].page, RSP_RETRY, false);
    clear_slot(s);
    settle();
    return;
  end;
  if is_head then
    assert slot[s].g = G_LIVE & rob_count > 0 & rob_head = slot[s].tag
      "head reservation given to a load that is not the head";
  end;

  t := first_free_tracker();
  trk[t].valid := true;
  trk[t].owner := slot[s].tag;
  trk[t].g := slot[s].g;
  if is_head then
    trk[t].g := G_COMMITTED;
  end;
  trk[t].fresh := true;
  trk[t].committed := is_head;
  trk[t].owner_page := slot[s].page;
  if FIX_OWN_LINK then
    trk[t].link := L_WAITING;
  else
    trk[t].link := L_LINKED;
  end;
  trk[t].chunk_valid := needs_chunk;
  trk[t].promo := P_NONE;
  if needs_chunk then
    c := first_free_chunk();
    trk[t].chunk := c;
    chunk[c].valid := true;
    chunk[c].committed := is_head;
    chunk[c].page := slot[s].page;
    chunk[c].a := W_NONE;
    if slot[s].need_a then
      chunk[c].a := W_LOGGED;
      chunk[c].a_mark := slot[s].mark;
    end;
    chunk[c].wc := slot[s].need_wc;
    if slot[s].need_wc then
      chunk[c].wc_mark := slot[s].mark;
    end;
  end;

  f := free_fb();
  fb[f].valid := true;
  fb[f].tag := slot[s].tag;
  fb[f].g := slot[s].g;
  fb[f].fresh := true;
  fb[f].page := slot[s].page;
  fb[f].trk := t;
  fb[f].chunk_valid := needs_chunk;
  if needs_chunk then
    fb[f].chunk := c;
  end;
  fb[f].pending := slot[s].need_a & !is_head;
  fb[f].responded := false;
  fb[f].written := false;
  fb[f].flag := false;
  fb[f].gen_ok := slot[s].gen_ok;
  fb[f].mark := slot[s].mark;
  fb[f].erratum := false;
  clear_slot(s);
  settle();
end;
end;

-- Fill buffer

ruleset f: fb_t do
rule "fill-buffer entry responds"
  fb[f].valid & !fb[f].responded
==>
begin
  if REVISION_B0 & fb[f].flag then
    respond(fb[f].tag, fb[f].g, fb[f].page, RSP_RETRY, false);
  else
    respond(fb[f].tag, fb[f].g, fb[f].page, RSP_HIT, fb[f].pending & chunk_a_live(fb[f].trk));
  end;
  fb[f].responded := true;
  if fb[f].written then
    clear_fb(f);
  end;
  settle();
end;

rule "fill-buffer entry writes its bank"
  fb[f].valid & !fb[f].written
==>
var
  we: boolean;
  t: trk_t;
begin
  t := fb[f].trk;
  -- An entry waiting when the invalidation arrived is never compared with it in A0
  we := fb[f].gen_ok & !(REVISION_B0 & fb[f].flag);
  if we then
    clear_row();
    row_valid := true;
    row_page := fb[f].page;
    row_pending := fb[f].pending & chunk_a_live(t);
    row_mark := fb[f].mark;
    row_erratum := fb[f].erratum;
    if FIX_ROW_LINK then
      for x: trk_t do
        if trk[x].valid & trk[x].link = L_LINKED then
          trk[x].link := L_UNLINKED;
        end;
      end;
    end;
    if trk[t].valid then
      trk[t].link := L_LINKED;
    end;
  else
    if trk[t].valid & trk[t].link = L_WAITING then
      trk[t].link := L_UNLINKED;
    end;
  end;
  fb[f].written := true;
  if fb[f].responded then
    clear_fb(f);
  end;
  settle();
end;
end;

-- Promotion

ruleset t: trk_t do
rule "read the row for promotion"
  trk[t].valid & trk[t].committed & trk[t].link = L_LINKED & trk[t].promo = P_NONE
  & !held_valid
==>
begin
  if trk[t].link = L_LINKED & row_valid & !(FIX_HELD_WITHDRAW & inv_matches(row_page)) then
    held_valid := true;
    held_trk := t;
    held_page := row_page;
    held_mark := row_mark;
    held_gen_ok := true;
    held_erratum := row_erratum;
    trk[t].promo := P_HELD;
  else
    trk[t].promo := P_DONE;
  end;
  settle();
end;

end;

rule "L2 TLB takes the held fill"
  held_valid & !(FIX_HELD_WITHDRAW & inv_matches(held_page))
==>
var t: trk_t;
begin
  t := held_trk;
  assert trk[t].g != G_DEAD "L2 TLB fill of a squashed load";
  assert trk[t].g = G_COMMITTED "L2 TLB fill of an uncommitted load";
  assert held_page = trk[t].owner_page "L2 TLB fill of a translation its owner did not use";
  assert held_gen_ok "L2 TLB fill of an old generation";
  assert held_mark = M_CLEAN | (EXCUSE_ERRATUM_PROMOTED & held_erratum)
    "L2 TLB fill of an invalidated translation";
  trk[t].promo := P_DONE;
  clear_held();
  settle();
end;

-- Log drain

ruleset c: chunk_t do
rule "send an accessed/dirty write"
  chunk[c].valid & chunk[c].committed & chunk[c].a = W_LOGGED & !l2w_valid
==>
var t: trk_find_t;
begin
  t := chunk_owner(c);
  if t != TRACKERS then
    assert trk[t].g != G_DEAD "accessed/dirty write of a squashed owner";
  end;
  l2w_valid := true;
  l2w_chunk := c;
  l2w_page := chunk[c].page;
  l2w_mark := chunk[c].a_mark;
  chunk[c].a := W_SENT;
  undefine chunk[c].a_mark;
  settle();
end;

rule "read a walk-cache fill into the drain register"
  chunk[c].valid & chunk[c].committed & chunk[c].wc & !drain_valid
==>
begin
  drain_valid := true;
  drain_page := chunk[c].page;
  drain_mark := chunk[c].wc_mark;
  chunk[c].wc := false;
  undefine chunk[c].wc_mark;
  settle();
end;
end;

rule "L2 answers the accessed/dirty write"
  l2w_valid
==>
begin
  assert l2w_mark != M_ACKED "accessed/dirty write lands after inv_ack";
  mem_a[l2w_page] := true;
  need_a[l2w_page] := false;
  if chunk[l2w_chunk].valid then
    if chunk[l2w_chunk].a = W_SENT then
      chunk[l2w_chunk].a := W_NONE;
    end;
  end;
  l2w_valid := false;
  undefine l2w_chunk;
  undefine l2w_page;
  undefine l2w_mark;
  settle();
end;

rule "write the walk cache"
  drain_valid
==>
begin
  if !(FIX_DRAIN_MATCH & inv_matches(drain_page)) then
    wc_valid[drain_page] := true;
    wc_mark[drain_page] := drain_mark;
  end;
  drain_valid := false;
  undefine drain_page;
  undefine drain_mark;
  settle();
end;

-- Invalidation

ruleset target: target_t do
rule "invalidation arrives"
  WITH_INVALIDATION & !quiesce & invs_left > 0 & !inv_active
==>
begin
  invs_left := invs_left - 1;
  inv_active := true;
  inv_first := true;
  inv_target := target;
  inv_swept := false;

  -- A lookup still in the lookup pipeline must answer before inv_ack
  if lk.valid then
    lk.before_inv := true;
  end;

  -- Uncommitted loads of a matching page no longer need their updates
  for i: rob_index do
    if i < rob_count then
      if inv_matches(rob[(rob_head + i) % ROB_SIZE].page) then
        rob[(rob_head + i) % ROB_SIZE].relies := false;
      end;
    end;
  end;

  -- Mark every walk-cache entry of a matching page
  for p: page_t do
    if inv_matches(p) then
      if wc_valid[p] then
        mark_stale(wc_mark[p]);
      end;
    end;
  end;

  -- Mark every copy of a matching translation
  for s: slot_t do
    if slot[s].state != S_FREE then
      if inv_matches(slot[s].page) then
        mark_stale(slot[s].mark);
      end;
    end;
  end;
  for f: fb_t do
    if fb[f].valid then
      if inv_matches(fb[f].page) then
        mark_stale(fb[f].mark);
        fb[f].erratum := !REVISION_B0;
      end;
    end;
  end;

  -- Flag the entries waiting now (B0); every page here shares the VMID
  if REVISION_B0 then
    for f: fb_t do
      if fb[f].valid then
        fb[f].flag := true;
      end;
    end;
  end;
  if row_valid then
    if inv_matches(row_page) then
      mark_stale(row_mark);
    end;
  end;
  if held_valid then
    if inv_matches(held_page) then
      mark_stale(held_mark);
    end;
  end;
  for c: chunk_t do
    if chunk[c].valid then
      if inv_matches(chunk[c].page) then
        if chunk[c].a = W_LOGGED then
          mark_stale(chunk[c].a_mark);
        end;
        if chunk[c].wc then
          mark_stale(chunk[c].wc_mark);
        end;
      end;
    end;
  end;
  if l2w_valid then
    if inv_matches(l2w_page) then
      mark_stale(l2w_mark);
    end;
  end;
  if drain_valid then
    if inv_matches(drain_page) then
      mark_stale(drain_mark);
    end;
  end;
  settle();
end;
end;

rule "sweep staging and the walk cache"
  inv_active & !inv_swept
==>
begin
  if row_valid then
    if inv_matches(row_page) then
      clear_row();
    end;
  end;
  for p: page_t do
    if inv_matches(p) then
      wc_valid[p] := false;
      undefine wc_mark[p];
    end;
  end;
  inv_swept := true;
  settle();
end;

function ack_blocked(): boolean;
begin
  if inv_first | !inv_swept then
    return true;
  end;
  -- Walks are not waited for, since the slot and hand-off compares cover them
  if lk.valid then
    if lk.before_inv then
      return true;
    end;
  end;
  if FIX_ACK_WAITS_AD then
    for c: chunk_t do
      if chunk[c].valid then
        if chunk[c].committed & chunk[c].a = W_LOGGED & inv_matches(chunk[c].page) then
          return true;
        end;
      end;
    end;
    if l2w_valid then
      if inv_matches(l2w_page) then
        return true;
      end;
    end;
  end;
  return false;
end;

rule "inv_ack"
  inv_active & !ack_blocked()
==>
begin
  for s: slot_t do
    if slot[s].state != S_FREE then
      mark_acked(slot[s].mark);
    end;
  end;
  for f: fb_t do
    if fb[f].valid then
      mark_acked(fb[f].mark);
    end;
  end;
  if row_valid then
    mark_acked(row_mark);
  end;
  if held_valid then
    mark_acked(held_mark);
  end;
  for c: chunk_t do
    if chunk[c].valid then
      if chunk[c].a = W_LOGGED then
        mark_acked(chunk[c].a_mark);
      end;
      if chunk[c].wc then
        mark_acked(chunk[c].wc_mark);
      end;
    end;
  end;
  if l2w_valid then
    mark_acked(l2w_mark);
  end;
  if drain_valid then
    mark_acked(drain_mark);
  end;
  for p: page_t do
    if wc_valid[p] then
      mark_acked(wc_mark[p]);
    end;
  end;
  inv_active := false;
  inv_first := false;
  undefine inv_target;
  undefine inv_swept;
  settle();
end;

-- Ownership: a committed load's accessed/dirty write is never lost
invariant "committed accessed/dirty write kept"
  forall p: page_t do
    need_a[p] -> (mem_a[p]
      | (l2w_valid & l2w_page = p)
      | exists c: chunk_t do
          chunk[c].valid & chunk[c].page = p & chunk[c].a = W_LOGGED
          & chunk_owner(c) != TRACKERS & trk[chunk_owner(c)].g != G_DEAD
        end)
  end;

-- Data: nothing that an acknowledged invalidation matched stays staged
invariant "no stale translation after inv_ack"
  (row_valid -> (row_mark != M_ACKED | (EXCUSE_ERRATUM_STAGED & row_erratum)))
  & (forall p: page_t do wc_valid[p] -> wc_mark[p] != M_ACKED end);

-- Data: committed accessed/dirty writes of an invalidated page land before inv_ack
invariant "no accessed/dirty write after inv_ack"
  forall c: chunk_t do
    (chunk[c].valid & chunk[c].committed & chunk[c].a = W_LOGGED) -> chunk[c].a_mark != M_ACKED
  end;

-- Deadlock: with no new work, every load in the ROB retires
liveness "ROB head progresses"
  !quiesce | rob_count = 0;
