-- Fill buffer and bank write enable

const
  REVISION_B0: false;

  -- Sizes
  -- The sweep reads all 128 rows of the bank, but only the first and the
  -- last row can hold a translation. The others are read and found empty.
  SWEEP_ROWS: 128;
  FB_ENTRIES: 2;
  AGE_LIMIT: 2;
  DRAIN_CYCLES: 4;

  -- Work the environment may start from reset
  WALKS: 2;
  INVALIDATIONS: 1;

  -- Forced cycles come at least every AGE_LIMIT + 2 cycles and are shared
  -- round robin by three requesters. Counting the wait doubles the states,
  -- so only the run that checks the bound counts it.
  WAIT_LIMIT: 3 * (AGE_LIMIT + 2);
  CHECK_FILL_WAIT: false;

  -- In A0 the erratum may be excused to show that it is the only escape
  EXCUSE_ERRATUM: false;

  -- Each rule below is true in the design; a checking run turns one off
  FIX_HANDOFF_MATCH: true;
  FIX_FLAG_FIRST_CYCLE: true;
  FIX_FLAG_AT_WRITE_ENABLE: true;
  FIX_SWEEP_CANCEL: true;
  FIX_AGING: true;

type
  -- Page 0 sits in the first row the sweep reads, page 1 in the last.
  -- Page 0 and VMID 0 are those of the invalidation.
  page_t: 0..1;
  vmid_t: 0..1;
  fb_index: 0..FB_ENTRIES-1;
  fb_count_t: 0..FB_ENTRIES;
  row_count_t: 0..SWEEP_ROWS;
  mark_t: enum { M_CLEAN, M_STALE, M_ACKED };
  kind_t: enum { INV_ALL, INV_VMID, INV_PAGE };
  inv_state_t: enum { IDLE, ACTIVE, RELEASE };
  grant_t: enum { G_NONE, G_FILL, G_SWEEP, G_PROMOTION };
  requester_t: 0..2;

  row_t: record
    valid: boolean;
    vmid: vmid_t;
    mark: mark_t;
    erratum: boolean;
  end;

  -- An entry with staged false holds a walk that answers retry and writes nothing
  fb_entry_t: record
    page: page_t;
    vmid: vmid_t;
    staged: boolean;
    write_pending: boolean;
    armed: boolean;
    rsp_pending: boolean;
    flag: boolean;
    passed: boolean;
    mark: mark_t;
    erratum: boolean;
  end;

var
  -- Staging rows of the bank that can hold a translation
  row: array[page_t] of row_t;

  -- Fill buffer, oldest entry first
  fb: array[fb_index] of fb_entry_t;
  fb_count: fb_count_t;
  fill_wait: 0..WAIT_LIMIT;

  -- Bank arbitration
  lookup_busy: boolean;
  age: 0..AGE_LIMIT;
  turn: requester_t;
  promotion_req: boolean;

  -- Sweep read pipeline of the row that holds a translation
  pipe_stage: 0..3;
  pipe_page: page_t;
  pipe_read_match: boolean;

  -- Invalidation pins, pin register and engine
  inv_pins: boolean;
  pin_valid: boolean;
  inv_kind: kind_t;
  inv_state: inv_state_t;
  next_row: row_count_t;
  drain: 0..DRAIN_CYCLES;
  inv_ack: boolean;

  -- Environment budget
  walks_left: 0..WALKS;
  invs_left: 0..INVALIDATIONS;

-- Matching

function inv_matches(page: page_t; vmid: vmid_t): boolean;
begin
  switch inv_kind
  case INV_ALL:
    return true;
  case INV_VMID:
    return vmid = 0;
  else
    return vmid = 0 & page = 0;
  endswitch;
end;

function inv_matches_vmid(vmid: vmid_t): boolean;
begin
  return inv_kind = INV_ALL | vmid = 0;
end;

-- Page held in a sweep row, 2 for the rows that stay empty

function page_in_row(r: row_count_t): 0..2;
begin
  if r = 0 then
    return 0;
  elsif r = SWEEP_ROWS - 1 then
    return 1;
  end;
  return 2;
end;

-- Fill buffer helpers

function armed_entry(): fb_count_t;
begin
  for i: fb_index do
    if i < fb_count then
      if fb[i].armed then
        return i;
      end;
    end;
  end;
  return FB_ENTRIES;
end;

function entry_void(i: fb_index): boolean;
begin
  return REVISION_B0 & fb[i].flag;
end;

procedure clear_entry(i: fb_index);
begin
  undefine fb[i];
end;

procedure remove_finished();
var j: fb_count_t;
begin
  j := 0;
  for i: fb_index do
    if i < fb_count then
      if fb[i].rsp_pending | fb[i].write_pending then
        if j != i then
          fb[j] := fb[i];
        end;
        j := j + 1;
      end;
    end;
  end;
  for i: fb_index do
    if i >= j then
      clear_entry(i);
    end;
  end;
  fb_count := j;
end;

procedure clear_row(p: page_t);
begin
  undefine row[p];
  row[p].valid := false;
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

-- Each row starts empty or with a translation of either VMID
ruleset first_row: 0..2; last_row: 0..2 do
startstate
begin
  for p: page_t do
    clear_row(p);
  end;
  if first_row != 0 then
    row[0].valid := true;
    row[0].vmid := first_row - 1;
    row[0].mark := M_CLEAN;
    row[0].erratum := false;
  end;
  if last_row != 0 then
    row[1].valid := true;
    row[1].vmid := last_row - 1;
    row[1].mark := M_CLEAN;
    row[1].erratum := false;
  end;
  for i: fb_index do
    clear_entry(i);
  end;
  fb_count := 0;
  fill_wait := 0;
  lookup_busy := false;
  age := 0;
  turn := 0;
  promotion_req := false;
  pipe_stage := 0;
  undefine pipe_page;
  undefine pipe_read_match;
  inv_pins := false;
  pin_valid := false;
  undefine inv_kind;
  inv_state := IDLE;
  undefine next_row;
  drain := 0;
  inv_ack := false;
  walks_left := WALKS;
  invs_left := INVALIDATIONS;
end;
end;

-- One clock cycle. Inputs: a lookup accepted for this bank, a finished walk
-- (0 none, else page and VMID), a new invalidation at the pins (0 none, else
-- its kind), a promotion request and a response cycle for the fill buffer.
ruleset accept: boolean; handoff: 0..4; inv_in: 0..3; promotion_in: boolean;
        respond_in: boolean do
rule "cycle"
  (!accept | age < AGE_LIMIT | !FIX_AGING)
  & (handoff = 0 | (walks_left > 0 & fb_count < FB_ENTRIES))
  & (inv_in = 0 | (invs_left > 0 & !inv_pins & !pin_valid & !inv_ack & inv_state = IDLE))
  & (!promotion_in | !promotion_req)
  & (!respond_in | exists i: fb_index do i < fb_count & fb[i].rsp_pending end)
==>
var
  active: boolean;
  inv_start: boolean;
  ack_seen: boolean;
  swept: boolean;
  finish: boolean;
  start_count: fb_count_t;
  armed: fb_count_t;
  fill_req: boolean;
  sweep_req: boolean;
  any_req: boolean;
  grant: grant_t;
  pick: requester_t;
  found: boolean;
  fill_set: boolean;
  fill_page: page_t;
  read_page: 0..2;
  responded: boolean;
  loaded: boolean;
  hand_page: page_t;
  hand_vmid: vmid_t;
  hand_match: boolean;
  n: fb_index;
begin
  active := pin_valid & inv_state != RELEASE;
  inv_start := active & inv_state = IDLE;
  swept := false;
  if active then
    swept := next_row = SWEEP_ROWS & pipe_stage = 0;
  end;
  finish := active & drain = DRAIN_CYCLES;
  ack_seen := inv_ack;
  start_count := fb_count;

  -- Mark what the invalidation makes stale in its first active cycle
  if inv_start then
    for p: page_t do
      if row[p].valid then
        if inv_matches(p, row[p].vmid) then
          mark_stale(row[p].mark);
        end;
      end;
    end;
    for i: fb_index do
      if i < fb_count then
        if fb[i].write_pending & inv_matches(fb[i].page, fb[i].vmid) then
          mark_stale(fb[i].mark);
          fb[i].erratum := !REVISION_B0;
        end;
      end;
    end;
  end;

  -- Mark every copy still stale in each cycle in which inv_ack is high
  if inv_ack then
    for p: page_t do
      if row[p].valid then
        mark_acked(row[p].mark);
      end;
    end;
    for i: fb_index do
      if i < fb_count then
        if fb[i].staged then
          mark_acked(fb[i].mark);
        end;
      end;
    end;
  end;

  -- Arbitrate the bank among the lookup and the forced requesters
  armed := armed_entry();
  fill_req := armed != FB_ENTRIES;
  sweep_req := active & next_row < SWEEP_ROWS;
  any_req := fill_req | sweep_req | promotion_req;
  grant := G_NONE;
  if !lookup_busy then
    found := false;
    pick := turn;
    for step: 0..2 do
      if !found then
        switch (turn + step) % 3
        case 0:
          found := fill_req;
        case 1:
          found := sweep_req;
        else
          found := promotion_req;
        endswitch;
        if found then
          pick := (turn + step) % 3;
        end;
      end;
    end;
    if found then
      switch pick
      case 0:
        grant := G_FILL;
        turn := 1;
      case 1:
        grant := G_SWEEP;
        turn := 2;
      else
        grant := G_PROMOTION;
        turn := 0;
      endswitch;
    end;
  end;

  -- Write the granted fill unless its entry is void
  fill_set := false;
  undefine fill_page;
  if grant = G_FILL then
    if !(FIX_FLAG_AT_WRITE_ENABLE & entry_void(armed)) then
      fill_set := true;
      fill_page := fb[armed].page;
      row[fill_page].valid := true;
      row[fill_page].vmid := fb[armed].vmid;
      row[fill_page].mark := fb[armed].mark;
      row[fill_page].erratum := fb[armed].erratum;
    end;
    fb[armed].write_pending := false;
    fb[armed].armed := false;
  end;

  -- Clear the row compared last cycle; a fill in this cycle wins
  if pipe_stage = 3 then
    if !(fill_set & fill_page = pipe_page) then
      if row[pipe_page].valid then
        assert inv_matches(pipe_page, row[pipe_page].vmid)
          "sweep clears a translation that the invalidation does not match";
      end;
      clear_row(pipe_page);
    end;
    pipe_stage := 0;
    undefine pipe_page;
    undefine pipe_read_match;
  end;

  -- Compare the row read two cycles ago, unless a fill has written it since
  if pipe_stage = 2 then
    if pipe_read_match & row[pipe_page].valid
       & !(FIX_SWEEP_CANCEL & fill_set & fill_page = pipe_page) then
      pipe_stage := 3;
    else
      pipe_stage := 0;
      undefine pipe_page;
    end;
    undefine pipe_read_match;
  end;

  -- Pass the read data on, unless a fill has written the row since the read
  if pipe_stage = 1 then
    if FIX_SWEEP_CANCEL & fill_set & fill_page = pipe_page then
      pipe_stage := 0;
      undefine pipe_page;
      undefine pipe_read_match;
    else
      pipe_stage := 2;
    end;
  end;

  -- Read the next sweep row
  if grant = G_SWEEP then
    read_page := page_in_row(next_row);
    if read_page != 2 then
      assert pipe_stage = 0 "two sweep reads of translation rows in flight";
      pipe_stage := 1;
      pipe_page := read_page;
      pipe_read_match := false;
      if row[pipe_page].valid then
        pipe_read_match := inv_matches(pipe_page, row[pipe_page].vmid);
      end;
    end;
    next_row := next_row + 1;
  end;
  if grant = G_PROMOTION then
    promotion_req := false;
  end;

  -- Drop the pending writes of void entries
  for i: fb_index do
    if i < start_count then
      if fb[i].write_pending & entry_void(i) & (FIX_FLAG_AT_WRITE_ENABLE | !fb[i].armed) then
        fb[i].write_pending := false;
        fb[i].armed := false;
      end;
    end;
  end;

  -- Give the response cycle to the oldest entry that waits for one
  responded := false;
  if respond_in then
    for i: fb_index do
      if i < start_count & !responded then
        if fb[i].rsp_pending then
          fb[i].rsp_pending := false;
          responded := true;
        end;
      end;
    end;
  end;

  -- Load the oldest waiting write beside the bank when none is armed
  if armed = FB_ENTRIES then
    loaded := false;
    for i: fb_index do
      if i < start_count & !loaded then
        if fb[i].write_pending & !entry_void(i) then
          fb[i].armed := true;
          loaded := true;
        end;
      end;
    end;
  end;

  -- Set the B0 flag of each entry waiting in the first active cycle
  if REVISION_B0 then
    if (FIX_FLAG_FIRST_CYCLE & inv_start) | (!FIX_FLAG_FIRST_CYCLE & active) then
      for i: fb_index do
        if i < start_count then
          if fb[i].staged & inv_matches_vmid(fb[i].vmid) then
            fb[i].flag := true;
          end;
        end;
      end;
    end;
  end;

  -- Track how long the armed write has waited for its bank
  if CHECK_FILL_WAIT & armed != FB_ENTRIES & grant != G_FILL then
    if fill_wait < WAIT_LIMIT then
      fill_wait := fill_wait + 1;
    end;
  else
    fill_wait := 0;
  end;

  remove_finished();

  -- Take a finished walk; the hand-off compare turns a matching one into a retry
  if handoff != 0 then
    walks_left := walks_left - 1;
    hand_page := (handoff - 1) % 2;
    hand_vmid := (handoff - 1) / 2;
    hand_match := active & inv_matches(hand_page, hand_vmid);
    n := fb_count;
    fb[n].page := hand_page;
    fb[n].vmid := hand_vmid;
    fb[n].staged := !(FIX_HANDOFF_MATCH & hand_match);
    fb[n].write_pending := fb[n].staged;
    fb[n].armed := false;
    fb[n].rsp_pending := true;
    fb[n].flag := REVISION_B0 & !FIX_FLAG_FIRST_CYCLE & active & inv_matches_vmid(hand_vmid);
    fb[n].passed := active & fb[n].staged;
    fb[n].mark := M_CLEAN;
    if hand_match then
      fb[n].mark := M_STALE;
    end;
    fb[n].erratum := false;
    if !fb[n].staged then
      undefine fb[n].page;
      undefine fb[n].vmid;
      undefine fb[n].flag;
      undefine fb[n].passed;
      undefine fb[n].mark;
      undefine fb[n].erratum;
    end;
    fb_count := fb_count + 1;
  end;

  -- Age the forced requesters and lower the readies at the limit
  if grant != G_NONE | !any_req then
    age := 0;
  elsif age < AGE_LIMIT then
    age := age + 1;
  end;
  lookup_busy := accept;
  if promotion_in then
    promotion_req := true;
  end;

  -- Step the invalidation engine
  if active & swept then
    if drain < DRAIN_CYCLES then
      drain := drain + 1;
    end;
  else
    drain := 0;
  end;
  switch inv_state
  case IDLE:
    if active then
      inv_state := ACTIVE;
    end;
  case ACTIVE:
    if finish then
      inv_state := RELEASE;
      inv_ack := true;
    end;
  case RELEASE:
    if !pin_valid then
      inv_state := IDLE;
      inv_ack := false;
    end;
  endswitch;

  -- Register the pins; the requester lowers inv_valid after seeing inv_ack
  pin_valid := inv_pins;
  inv_pins := inv_pins & !ack_seen;
  if inv_in != 0 then
    invs_left := invs_left - 1;
    inv_pins := true;
    switch inv_in
    case 1:
      inv_kind := INV_ALL;
    case 2:
      inv_kind := INV_VMID;
    else
      inv_kind := INV_PAGE;
    endswitch;
  end;

  -- Start the sweep at row 0 and forget the idle fields
  if inv_state = RELEASE | (inv_state = IDLE & !pin_valid) then
    undefine next_row;
  elsif inv_state = IDLE then
    next_row := 0;
  end;
  if inv_state = IDLE & !pin_valid & !inv_pins then
    undefine inv_kind;
  end;
end;
end;

-- A translation that an invalidation matched must be gone once it is acknowledged
invariant "no stale translation after inv_ack"
  forall p: page_t do
    row[p].valid -> (row[p].mark != M_ACKED | (EXCUSE_ERRATUM & row[p].erratum))
  end;

-- A walk that passed the exact hand-off compare is staged
invariant "no walk that passed the hand-off compare is flagged"
  forall i: fb_index do
    (i < fb_count) -> (fb[i].staged -> !(fb[i].passed & fb[i].flag))
  end;

-- A waiting fill gets a forced bank cycle in bounded time
invariant "fill waits for a bounded time"
  fill_wait < WAIT_LIMIT;
