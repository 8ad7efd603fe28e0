-- Page-slot ownership between the distributor, one lane, the merge and the commit.

const
  PAGES: 3;
  SLOTS: 2;
  CURSORS: 2;
  MAX_TUPLES: 2;          -- normal line pointers within bounds in a good page
  REC_CREDITS: 4;         -- merge FIFO entries for the lane
  CFG_WORDS: 2;           -- cfg_ words of a commit, abstracted
  ORDER_DEPTH: 4;         -- packer order queue: tuples and page ends
  FILL_DEPTH: 3;          -- fill words in flight on the page bus

  -- VARIANT 0 is the design. Any other value brings back one of the faults
  -- in FINDINGS.rst, and the model must then fail.
  VARIANT: 0;
  V_RELEASE_AT_CREATE: 1; -- slot_release when the page-end record is built
  V_WALK_ALTERNATE: 2;    -- walker alternates slots instead of fill order
  V_BAD_BYPASS: 3;        -- a bad page's end skips the walker
  V_COMMIT_NO_REC_PATH: 4; -- commit ignores records still on the rec_ path
  V_COMMIT_EARLY_ADMIT: 5; -- commit admits pages before cfg_ reaches the lane

type
  page_t: 0..PAGES-1;
  page_count_t: 0..PAGES;
  slot_t: 0..SLOTS-1;
  tuple_t: 0..MAX_TUPLES-1;
  tuple_count_t: 0..MAX_TUPLES;

  word_t: enum { WORD_FIRST, WORD_MIDDLE, WORD_LAST };
  fill_msg_t: record
    slot: slot_t;
    word: word_t;
    seq: page_t;          -- with WORD_LAST only
    bad: boolean;         -- with WORD_LAST only
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_FILLING, SLOT_WAITING, SLOT_WALKED, SLOT_DRAINING };
  status_t: enum { STATUS_GOOD, STATUS_FRAMING, STATUS_HEADER };

  entry_kind_t: enum { ENTRY_TUPLE, ENTRY_END };
  order_entry_t: record
    kind: entry_kind_t;
    slot: slot_t;
    lp: tuple_t;          -- tuples only
    done: boolean;        -- tuples only
    match: boolean;       -- tuples only, once done
    status: status_t;     -- page ends only
  end;

  record_kind_t: enum { REC_MATCH, REC_PAGE_END };
  rec_t: record
    kind: record_kind_t;
    seq: page_t;
    lp: tuple_t;          -- match records only
    status: status_t;     -- page-end records only
  end;

  commit_t: enum { COMMIT_IDLE, COMMIT_PENDING, COMMIT_SENDING, COMMIT_FINISHING, COMMIT_DONE };

var
  -- INGEST AND DISTRIBUTOR
  opened: page_count_t;             -- pages opened by the ingest
  next_page: page_count_t;          -- next page the distributor sends
  credit: array [slot_t] of boolean;
  sending: boolean;
  send_slot: slot_t;
  send_page: page_t;
  send_bad: boolean;
  send_next: word_t;

  -- CHANNELS
  fill_queue: array [0..FILL_DEPTH-1] of fill_msg_t;
  fill_count: 0..FILL_DEPTH;
  release_queue: array [0..SLOTS-1] of slot_t;
  release_count: 0..SLOTS;
  rec_queue: array [0..REC_CREDITS-1] of rec_t;
  rec_count: 0..REC_CREDITS;
  credit_return: 0..REC_CREDITS;
  cfg_count: 0..CFG_WORDS;

  -- LANE
  slot_state: array [slot_t] of slot_state_t;
  slot_seq: array [slot_t] of page_t;
  slot_bad: array [slot_t] of boolean;
  fill_order: array [0..SLOTS-1] of slot_t;
  fill_order_count: 0..SLOTS;
  walk_next: slot_t;
  walking: boolean;
  walk_slot: slot_t;
  walk_tuples: tuple_count_t;       -- tuples the page holds
  walk_sent: tuple_count_t;         -- tuples dispatched so far
  order: array [0..ORDER_DEPTH-1] of order_entry_t;
  order_count: 0..ORDER_DEPTH;
  out_valid: boolean;
  out_rec: rec_t;
  out_slot: slot_t;
  out_page: page_t;                 -- page whose record this is
  rec_credits: 0..REC_CREDITS;
  cfg_taken: 0..CFG_WORDS;

  -- MERGE AND HOST
  merge_fifo: array [0..REC_CREDITS-1] of rec_t;
  merge_count: 0..REC_CREDITS;
  expect_page: page_count_t;
  expect_lp: tuple_count_t;
  pages_at_merge: page_count_t;     -- page-end records in the merge FIFO or past it

  -- COMMIT
  commit: commit_t;
  commit_sent: 0..CFG_WORDS;
  pages_before_commit: page_count_t;

  -- PAGE CONTENTS, FIXED WHEN THE PAGE IS SENT
  page_bad: array [page_t] of boolean;
  page_in_slot: array [slot_t] of page_t;

-- FUNCTIONS

function lane_uses(s: slot_t): boolean;
begin
  if slot_state[s] != SLOT_FREE then return true; end;
  for i := 0 to ORDER_DEPTH-1 do
    if i < order_count & order[i].slot = s then return true; end;
  end;
  if out_valid & out_slot = s then return true; end;
  return false;
end;

function fill_holds(s: slot_t): boolean;
begin
  if sending & send_slot = s then return true; end;
  for i := 0 to FILL_DEPTH-1 do
    if i < fill_count & fill_queue[i].slot = s then return true; end;
  end;
  return false;
end;

function releases_of(s: slot_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for i := 0 to SLOTS-1 do
    if i < release_count & release_queue[i] = s then n := n + 1; end;
  end;
  return n;
end;

function lane_empty(): boolean;
begin
  for s: slot_t do
    if slot_state[s] != SLOT_FREE then return false; end;
  end;
  return order_count = 0 & !out_valid & !walking;
end;

function busy_cursors(): 0..ORDER_DEPTH;
var n: 0..ORDER_DEPTH;
begin
  n := 0;
  for i := 0 to ORDER_DEPTH-1 do
    if i < order_count & order[i].kind = ENTRY_TUPLE & !order[i].done then n := n + 1; end;
  end;
  return n;
end;

procedure push_fill(s: slot_t; w: word_t; p: page_t; bad: boolean);
begin
  assert fill_count < FILL_DEPTH "page bus overflow";
  fill_queue[fill_count].slot := s;
  fill_queue[fill_count].word := w;
  if w = WORD_LAST then
    fill_queue[fill_count].seq := p;
    fill_queue[fill_count].bad := bad;
  else
    undefine fill_queue[fill_count].seq;
    undefine fill_queue[fill_count].bad;
  end;
  fill_count := fill_count + 1;
end;

procedure pop_fill();
begin
  for i := 0 to FILL_DEPTH-2 do
    if i + 1 < fill_count then fill_queue[i] := fill_queue[i+1]; else undefine fill_queue[i]; end;
  end;
  undefine fill_queue[FILL_DEPTH-1];
  fill_count := fill_count - 1;
end;

procedure push_order(k: entry_kind_t; s: slot_t; lp: tuple_count_t; st: status_t);
begin
  assert order_count < ORDER_DEPTH "packer order queue overflow";
  undefine order[order_count];
  order[order_count].kind := k;
  order[order_count].slot := s;
  if k = ENTRY_TUPLE then
    order[order_count].lp := lp;
    order[order_count].done := false;
  else
    order[order_count].status := st;
  end;
  order_count := order_count + 1;
end;

procedure pop_order();
begin
  for i := 0 to ORDER_DEPTH-2 do
    if i + 1 < order_count then order[i] := order[i+1]; else undefine order[i]; end;
  end;
  undefine order[ORDER_DEPTH-1];
  order_count := order_count - 1;
end;

procedure push_walk(s: slot_t);
begin
  fill_order[fill_order_count] := s;
  fill_order_count := fill_order_count + 1;
end;

procedure pop_walk();
begin
  if fill_order_count = 2 then fill_order[0] := fill_order[1]; else undefine fill_order[0]; end;
  undefine fill_order[1];
  fill_order_count := fill_order_count - 1;
end;

procedure send_release(s: slot_t);
begin
  assert release_count < SLOTS "slot_release overflow";
  release_queue[release_count] := s;
  release_count := release_count + 1;
end;

-- Marks the slot's page as finished in the walker and queues its page end.
procedure end_page(s: slot_t; st: status_t);
begin
  push_order(ENTRY_END, s, 0, st);
  slot_state[s] := SLOT_DRAINING;
end;

startstate "reset"
begin
  opened := 0;
  next_page := 0;
  for s: slot_t do
    credit[s] := true;
    slot_state[s] := SLOT_FREE;
    undefine slot_seq[s];
    undefine slot_bad[s];
    undefine page_in_slot[s];
  end;
  sending := false;
  undefine send_slot;
  undefine send_page;
  undefine send_bad;
  undefine send_next;
  undefine fill_queue;
  fill_count := 0;
  undefine release_queue;
  release_count := 0;
  undefine rec_queue;
  rec_count := 0;
  credit_return := 0;
  cfg_count := 0;
  undefine fill_order;
  fill_order_count := 0;
  walk_next := 0;
  walking := false;
  undefine walk_slot;
  undefine walk_tuples;
  undefine walk_sent;
  undefine order;
  order_count := 0;
  out_valid := false;
  undefine out_rec;
  undefine out_slot;
  undefine out_page;
  rec_credits := REC_CREDITS;
  cfg_taken := 0;
  undefine merge_fifo;
  merge_count := 0;
  expect_page := 0;
  expect_lp := 0;
  pages_at_merge := 0;
  commit := COMMIT_IDLE;
  commit_sent := 0;
  undefine pages_before_commit;
  undefine page_bad;
end;

-- INGEST

rule "ingest opens a page"
  opened < PAGES & commit != COMMIT_PENDING & commit != COMMIT_SENDING & commit != COMMIT_FINISHING
==>
begin
  opened := opened + 1;
end;

-- DISTRIBUTOR

ruleset s: slot_t; bad: boolean do
  rule "distributor starts a page"
    !sending & next_page < opened & credit[s] & fill_count < FILL_DEPTH
  ==>
  begin
    credit[s] := false;
    page_bad[next_page] := bad;
    page_in_slot[s] := next_page;
    if bad then
      push_fill(s, WORD_LAST, next_page, true);
      next_page := next_page + 1;
    else
      push_fill(s, WORD_FIRST, next_page, false);
      sending := true;
      send_slot := s;
      send_page := next_page;
      send_bad := false;
      send_next := WORD_MIDDLE;
    end;
  end;
end;

rule "distributor sends the next word"
  sending & fill_count < FILL_DEPTH
==>
begin
  if send_next = WORD_MIDDLE then
    push_fill(send_slot, WORD_MIDDLE, send_page, false);
    send_next := WORD_LAST;
  else
    push_fill(send_slot, WORD_LAST, send_page, false);
    next_page := next_page + 1;
    sending := false;
    undefine send_slot;
    undefine send_page;
    undefine send_bad;
    undefine send_next;
  end;
end;

rule "distributor takes slot_release"
  release_count > 0
==>
var s: slot_t;
begin
  s := release_queue[0];
  if credit[s] then
    error "slot_release for a slot the distributor already holds";
  end;
  credit[s] := true;
  if release_count = 2 then release_queue[0] := release_queue[1]; else undefine release_queue[0]; end;
  undefine release_queue[1];
  release_count := release_count - 1;
end;

-- LANE: FILL PORT

rule "lane takes a fill word"
  fill_count > 0
==>
var m: fill_msg_t;
begin
  m := fill_queue[0];
  pop_fill();
  switch m.word
  case WORD_FIRST:
    if slot_state[m.slot] != SLOT_FREE then
      error "first word for a slot the lane owns";
    end;
    slot_state[m.slot] := SLOT_FILLING;
  case WORD_MIDDLE:
    if slot_state[m.slot] != SLOT_FILLING then
      error "middle word for a slot not being filled";
    end;
  case WORD_LAST:
    if m.bad then
      if slot_state[m.slot] != SLOT_FREE then
        error "bad page for a slot the lane owns";
      end;
    else
      if slot_state[m.slot] != SLOT_FILLING then
        error "last word for a slot not being filled";
      end;
    end;
    slot_seq[m.slot] := m.seq;
    slot_bad[m.slot] := m.bad;
    if m.bad & VARIANT = V_BAD_BYPASS then
      end_page(m.slot, STATUS_FRAMING);
    else
      slot_state[m.slot] := SLOT_WAITING;
      push_walk(m.slot);
    end;
  end;
end;

-- LANE: WALKER

rule "walker takes the next filled slot"
  !walking & fill_order_count > 0
  & (VARIANT != V_WALK_ALTERNATE | slot_state[walk_next] = SLOT_WAITING)
==>
var s: slot_t;
begin
  if VARIANT = V_WALK_ALTERNATE then
    s := walk_next;
    if fill_order[0] = s then
      pop_walk();
    else
      undefine fill_order[1];
      fill_order_count := fill_order_count - 1;
    end;
  else
    s := fill_order[0];
    pop_walk();
  end;
  if slot_state[s] != SLOT_WAITING then
    error "walker took a slot that is not waiting";
  end;
  walk_next := 1 - s;
  slot_state[s] := SLOT_WALKED;
  if slot_bad[s] then
    end_page(s, STATUS_FRAMING);
  else
    walking := true;
    walk_slot := s;
    undefine walk_tuples;
    walk_sent := 0;
  end;
end;

rule "walker finds a bad header"
  walking & isundefined(walk_tuples)
==>
begin
  end_page(walk_slot, STATUS_HEADER);
  walking := false;
  undefine walk_slot;
  undefine walk_sent;
end;

ruleset n: tuple_count_t do
  rule "walker reads the line pointers"
    walking & isundefined(walk_tuples)
  ==>
  begin
    walk_tuples := n;
  end;
end;

rule "walker dispatches a tuple"
  walking & !isundefined(walk_tuples) & walk_sent < walk_tuples
  & busy_cursors() < CURSORS & order_count < ORDER_DEPTH
==>
begin
  push_order(ENTRY_TUPLE, walk_slot, walk_sent, STATUS_GOOD);
  walk_sent := walk_sent + 1;
end;

rule "walker ends the page"
  walking & !isundefined(walk_tuples) & walk_sent = walk_tuples & order_count < ORDER_DEPTH
==>
begin
  end_page(walk_slot, STATUS_GOOD);
  walking := false;
  undefine walk_slot;
  undefine walk_tuples;
  undefine walk_sent;
end;

-- LANE: CURSORS, ABSTRACTED TO TUPLE DONE EVENTS

ruleset i: 0..ORDER_DEPTH-1; match: boolean do
  rule "cursor finishes a tuple"
    i < order_count & order[i].kind = ENTRY_TUPLE & !order[i].done
  ==>
  begin
    order[i].done := true;
    order[i].match := match;
  end;
end;

-- LANE: PACKER

rule "packer retires the oldest entry"
  order_count > 0 & !out_valid & (order[0].kind = ENTRY_END | order[0].done)
==>
var e: order_entry_t;
begin
  e := order[0];
  pop_order();
  if e.kind = ENTRY_TUPLE then
    if e.match then
      out_valid := true;
      out_slot := e.slot;
      out_page := page_in_slot[e.slot];
      undefine out_rec;
      out_rec.kind := REC_MATCH;
      out_rec.lp := e.lp;
    end;
  else
    out_valid := true;
    out_slot := e.slot;
    out_page := page_in_slot[e.slot];
    undefine out_rec;
    out_rec.kind := REC_PAGE_END;
    out_rec.status := e.status;
    if VARIANT = V_RELEASE_AT_CREATE then
      slot_state[e.slot] := SLOT_FREE;
      send_release(e.slot);
    end;
  end;
end;

rule "packer sends a record"
  out_valid & rec_credits > 0
==>
begin
  -- the sequence number is read from the slot when the record leaves
  out_rec.seq := slot_seq[out_slot];
  if out_rec.seq != out_page then
    error "record carries another page's sequence number";
  end;
  rec_queue[rec_count] := out_rec;
  rec_count := rec_count + 1;
  rec_credits := rec_credits - 1;
  if out_rec.kind = REC_PAGE_END & VARIANT != V_RELEASE_AT_CREATE then
    slot_state[out_slot] := SLOT_FREE;
    send_release(out_slot);
  end;
  out_valid := false;
  undefine out_rec;
  undefine out_slot;
  undefine out_page;
end;

rule "lane takes rec_credit"
  credit_return > 0
==>
begin
  if rec_credits = REC_CREDITS then
    error "rec_credit with every credit at the lane";
  end;
  rec_credits := rec_credits + 1;
  credit_return := credit_return - 1;
end;

-- LANE: CONFIGURATION

rule "lane takes a cfg word"
  cfg_count > 0
==>
begin
  if !lane_empty() then
    error "cfg write while the lane holds a page";
  end;
  cfg_count := cfg_count - 1;
  cfg_taken := cfg_taken + 1;
end;

-- MERGE

rule "merge takes a record"
  rec_count > 0
==>
begin
  if merge_count = REC_CREDITS then
    error "record for a full merge FIFO";
  end;
  merge_fifo[merge_count] := rec_queue[0];
  merge_count := merge_count + 1;
  if rec_queue[0].kind = REC_PAGE_END then
    pages_at_merge := pages_at_merge + 1;
  end;
  for i := 0 to REC_CREDITS-2 do
    if i + 1 < rec_count then rec_queue[i] := rec_queue[i+1]; else undefine rec_queue[i]; end;
  end;
  undefine rec_queue[REC_CREDITS-1];
  rec_count := rec_count - 1;
end;

rule "merge moves a record to the result buffer"
  merge_count > 0
==>
var r: rec_t;
begin
  r := merge_fifo[0];
  for i := 0 to REC_CREDITS-2 do
    if i + 1 < merge_count then merge_fifo[i] := merge_fifo[i+1]; else undefine merge_fifo[i]; end;
  end;
  undefine merge_fifo[REC_CREDITS-1];
  merge_count := merge_count - 1;
  credit_return := credit_return + 1;

  -- host view: pages in fill order, matches in line-pointer order, one end each
  if expect_page = PAGES then
    error "record after the last page ended";
  end;
  if r.seq != expect_page then
    error "record of a page out of fill order";
  end;
  if r.kind = REC_MATCH then
    if r.lp < expect_lp then
      error "match record out of line-pointer order";
    end;
    if page_bad[r.seq] then
      error "match record for a page with a framing error";
    end;
    expect_lp := r.lp + 1;
  else
    if page_bad[r.seq] != (r.status = STATUS_FRAMING) then
      error "page-end status disagrees with framing";
    end;
    expect_page := expect_page + 1;
    expect_lp := 0;
  end;
end;

-- COMMIT

rule "host writes COMMIT"
  commit = COMMIT_IDLE
==>
begin
  commit := COMMIT_PENDING;
  pages_before_commit := opened;
end;

rule "commit copies the configuration"
  commit = COMMIT_PENDING & next_page = opened & !sending & fill_count = 0
  & credit[0] & credit[1] & merge_count = 0
  & (rec_count = 0 | VARIANT = V_COMMIT_NO_REC_PATH)
==>
begin
  if pages_at_merge != pages_before_commit then
    error "commit copied before every earlier page-end record reached the merge";
  end;
  commit := COMMIT_SENDING;
  commit_sent := 0;
end;

rule "commit sends a cfg word"
  commit = COMMIT_SENDING
==>
begin
  cfg_count := cfg_count + 1;
  commit_sent := commit_sent + 1;
  if commit_sent = CFG_WORDS then
    commit := COMMIT_FINISHING;
  end;
end;

rule "commit finishes"
  commit = COMMIT_FINISHING & (cfg_count = 0 | VARIANT = V_COMMIT_EARLY_ADMIT)
==>
begin
  commit := COMMIT_DONE;
  commit_sent := 0;
end;

-- PROPERTIES

invariant "each slot has exactly one owner"
  forall s: slot_t do
    (credit[s] ? 1 : 0) + ((lane_uses(s) | fill_holds(s)) ? 1 : 0) + releases_of(s) = 1
  end;

invariant "lane credits and merge FIFO agree"
  rec_credits + rec_count + merge_count + credit_return = REC_CREDITS;

invariant "no page-end before its page was filled"
  expect_page <= next_page;

liveness "every page ends"
  expect_page = PAGES & commit != COMMIT_PENDING;
