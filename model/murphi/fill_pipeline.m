-- Fill buffer and bank write enable

const
  REVISION_B0: false;
  FB_ENTRIES: 2;
  ROWS: 2;
  AGE_LIMIT: 2;
  RSP_DELAY: 4;
  -- Forced cycles come at least every AGE_LIMIT + 2 cycles and are shared
  -- round robin by three requesters.
  WAIT_LIMIT: 3 * (AGE_LIMIT + 2);

type
  row_t: 0..ROWS-1;
  fb_index: 0..FB_ENTRIES-1;
  fb_count_t: 0..FB_ENTRIES;
  page_t: 0..1;
  vmid_t: 0..1;
  kind_t: enum { INV_ALL, INV_VMID, INV_PAGE };
  op_t: enum { OP_NONE, OP_LOOKUP, OP_FILL, OP_SWEEP, OP_PROMOTION };
  requester_t: 0..2;

  -- Page 0 and VMID 0 are those of the invalidation
  translation_t: record
    page: page_t;
    vmid: vmid_t;
    stale: boolean;
    acked: boolean;
  end;

  fb_entry_t: record
    t: translation_t;
    before_inv: boolean;
    rsp_wait: 0..RSP_DELAY+1;
    written: boolean;
    flag: boolean;
  end;

var
  row_valid: array[row_t] of boolean;
  row_data: array[row_t] of translation_t;
  fb: array[fb_index] of fb_entry_t;
  fb_count: fb_count_t;
  bank_op: op_t;
  bank_fill: translation_t;
  bank_flag: boolean;
  bank_row: row_t;
  compare_valid: boolean;
  compare_row: row_t;
  compare_hit: boolean;
  inv_active: boolean;
  inv_start: boolean;
  inv_kind: kind_t;
  sweep_next: 0..ROWS;
  inv_ack: boolean;
  promotion_req: boolean;
  rr: requester_t;
  age: 0..AGE_LIMIT;
  ready: boolean;
  fill_wait: 0..WAIT_LIMIT;

-- Matching

function page_row(page: page_t): row_t;
begin
  return page;
end;

function inv_matches(t: translation_t): boolean;
begin
  switch inv_kind
  case INV_ALL:
    return true;
  case INV_VMID:
    return t.vmid = 0;
  else
    return t.vmid = 0 & t.page = 0;
  endswitch;
end;

function inv_matches_vmid(t: translation_t): boolean;
begin
  return inv_kind = INV_ALL | t.vmid = 0;
end;

-- Fill buffer queries

function oldest_unwritten(): fb_count_t;
begin
  for i: fb_index do
    if i < fb_count & !fb[i].written then
      return i;
    end;
  end;
  return FB_ENTRIES;
end;

function fill_requests(): boolean;
var i: fb_count_t;
begin
  i := oldest_unwritten();
  if i = FB_ENTRIES then
    return false;
  end;
  return !(REVISION_B0 & fb[i].flag);
end;

function sweep_requests(): boolean;
begin
  return inv_active & !inv_ack & sweep_next < ROWS;
end;

function requests(r: requester_t): boolean;
begin
  switch r
  case 0:
    return fill_requests();
  case 1:
    return sweep_requests();
  else
    return promotion_req;
  endswitch;
end;

function sweep_done(): boolean;
begin
  return sweep_next = ROWS & !compare_valid & bank_op != OP_SWEEP;
end;

function responses_done(): boolean;
begin
  for i: fb_index do
    if i < fb_count & fb[i].before_inv & fb[i].rsp_wait != 0 then
      return false;
    end;
  end;
  return true;
end;

procedure clear_fb(i: fb_index);
begin
  undefine fb[i];
end;

procedure remove_finished();
var j: fb_count_t;
begin
  j := 0;
  for i: fb_index do
    if i < fb_count then
      if !(fb[i].written & fb[i].rsp_wait = 0) then
        if j != i then
          fb[j] := fb[i];
        end;
        j := j + 1;
      end;
    end;
  end;
  for i: fb_index do
    if i >= j then
      clear_fb(i);
    end;
  end;
  fb_count := j;
end;

startstate
begin
  for r: row_t do
    row_valid[r] := false;
    undefine row_data[r];
  end;
  for i: fb_index do
    clear_fb(i);
  end;
  fb_count := 0;
  bank_op := OP_NONE;
  undefine bank_fill;
  undefine bank_flag;
  undefine bank_row;
  compare_valid := false;
  undefine compare_row;
  undefine compare_hit;
  inv_active := false;
  inv_start := false;
  undefine inv_kind;
  undefine sweep_next;
  inv_ack := false;
  promotion_req := false;
  rr := 0;
  age := 0;
  ready := true;
  fill_wait := 0;
end;

-- One clock cycle. Inputs: a lookup offered to this bank, a finished walk
-- (0 none, else page and VMID), an invalidation request, a promotion request.
ruleset accept: boolean; handoff: 0..4; inv_in: 0..3; promotion_in: boolean do
rule "cycle"
  (handoff = 0 | fb_count < FB_ENTRIES) & (inv_in = 0 | !inv_active)
==>
var
  written_row: boolean;
  write_row: row_t;
  we: boolean;
  hand: translation_t;
  pick: requester_t;
  found: boolean;
  granted: boolean;
  accepted: boolean;
  oldest: fb_count_t;
  ack_next: boolean;
  end_inv: boolean;
begin
  -- Mark what the invalidation makes stale in its first active cycle
  if inv_start then
    for r: row_t do
      if row_valid[r] then
        if inv_matches(row_data[r]) then
          row_data[r].stale := true;
        end;
      end;
    end;
    for i: fb_index do
      if i < fb_count then
        fb[i].before_inv := true;
        if inv_matches(fb[i].t) then
          fb[i].t.stale := true;
        end;
      end;
    end;
    if bank_op = OP_FILL then
      if inv_matches(bank_fill) then
        bank_fill.stale := true;
      end;
    end;
  end;

  -- Access the bank granted last cycle
  written_row := false;
  undefine write_row;
  if bank_op = OP_FILL then
    we := true;
    if inv_active then
      if inv_matches(bank_fill) then
        we := false;
      end;
    end;
    if REVISION_B0 & bank_flag then
      we := false;
    end;
    if we then
      write_row := page_row(bank_fill.page);
      row_valid[write_row] := true;
      row_data[write_row] := bank_fill;
      written_row := true;
    end;
  end;

  -- Clear the row that the sweep read last cycle, unless a fill just wrote it
  if compare_valid then
    if compare_hit & !(written_row & write_row = compare_row) then
      row_valid[compare_row] := false;
      undefine row_data[compare_row];
    end;
    compare_valid := false;
    undefine compare_row;
    undefine compare_hit;
  end;
  if bank_op = OP_SWEEP then
    compare_valid := true;
    compare_row := bank_row;
    compare_hit := false;
    if row_valid[bank_row] then
      compare_hit := inv_matches(row_data[bank_row]);
    end;
  end;

  -- Count down to each entry's response cycle
  for i: fb_index do
    if i < fb_count then
      if fb[i].rsp_wait != 0 then
        fb[i].rsp_wait := fb[i].rsp_wait - 1;
      end;
    end;
  end;

  -- Arbitrate the bank for the next cycle
  accepted := accept & ready;
  oldest := oldest_unwritten();
  granted := false;
  bank_op := OP_NONE;
  undefine bank_fill;
  undefine bank_flag;
  undefine bank_row;
  if accepted then
    bank_op := OP_LOOKUP;
  else
    found := false;
    pick := rr;
    for step: 0..2 do
      if !found then
        if requests((rr + step) % 3) then
          found := true;
          pick := (rr + step) % 3;
        end;
      end;
    end;
    if found then
      granted := true;
      rr := (pick + 1) % 3;
      switch pick
      case 0:
        bank_op := OP_FILL;
        bank_fill := fb[oldest].t;
        bank_flag := fb[oldest].flag;
        fb[oldest].written := true;
      case 1:
        bank_op := OP_SWEEP;
        bank_row := sweep_next;
        sweep_next := sweep_next + 1;
      else
        bank_op := OP_PROMOTION;
        promotion_req := false;
      endswitch;
    end;
  end;

  -- Drop flagged entries instead of writing them
  if REVISION_B0 then
    for i: fb_index do
      if i < fb_count then
        if fb[i].flag then
          fb[i].written := true;
        end;
      end;
    end;
  end;

  -- Set the B0 flags in every active cycle, seen from the next cycle on
  if REVISION_B0 & inv_active then
    for i: fb_index do
      if i < fb_count then
        if inv_matches_vmid(fb[i].t) then
          fb[i].flag := true;
        end;
      end;
    end;
  end;

  -- Track how long the oldest fill has waited
  if oldest != FB_ENTRIES & !(granted & bank_op = OP_FILL) & fill_requests() then
    if fill_wait < WAIT_LIMIT then
      fill_wait := fill_wait + 1;
    end;
  else
    fill_wait := 0;
  end;

  -- Lower both readies once a forced requester has waited too long
  if granted then
    age := 0;
  elsif requests(0) | requests(1) | requests(2) then
    if age < AGE_LIMIT then
      age := age + 1;
    end;
  end;
  ready := age < AGE_LIMIT;

  -- Take a finished walk unless the invalidation matches it in the slot
  if handoff != 0 then
    hand.page := (handoff - 1) % 2;
    hand.vmid := (handoff - 1) / 2;
    hand.stale := false;
    hand.acked := false;
    if !(inv_active & inv_matches(hand)) then
      fb[fb_count].t := hand;
      fb[fb_count].before_inv := false;
      fb[fb_count].rsp_wait := RSP_DELAY + 1;
      fb[fb_count].written := false;
      fb[fb_count].flag := false;
      fb_count := fb_count + 1;
    end;
  end;
  if promotion_in then
    promotion_req := true;
  end;

  -- End the invalidation after its acknowledge cycle
  end_inv := inv_ack;
  ack_next := inv_active & !inv_ack & sweep_done() & responses_done();
  if end_inv then
    for r: row_t do
      if row_valid[r] then
        if row_data[r].stale then
          row_data[r].acked := true;
        end;
      end;
    end;
    for i: fb_index do
      if i < fb_count then
        if fb[i].t.stale then
          fb[i].t.acked := true;
        end;
        fb[i].before_inv := false;
      end;
    end;
    if bank_op = OP_FILL then
      if bank_fill.stale then
        bank_fill.acked := true;
      end;
    end;
    inv_active := false;
    undefine inv_kind;
    undefine sweep_next;
  end;
  inv_ack := ack_next;
  inv_start := false;

  -- Register a new invalidation at the pins
  if inv_in != 0 then
    inv_active := true;
    inv_start := true;
    inv_ack := false;
    sweep_next := 0;
    switch inv_in
    case 1:
      inv_kind := INV_ALL;
    case 2:
      inv_kind := INV_VMID;
    else
      inv_kind := INV_PAGE;
    endswitch;
  end;

  remove_finished();
end;
end;

-- A translation that an invalidation matched must be gone once it is acknowledged
invariant "no stale translation after inv_ack"
  forall r: row_t do
    row_valid[r] -> !row_data[r].acked
  end;

-- A waiting fill gets a forced bank cycle in bounded time
invariant "fill waits for a bounded time"
  fill_wait < WAIT_LIMIT;

liveness "invalidation completes"
  !inv_active;

liveness "fill buffer empties"
  fb_count = 0;
