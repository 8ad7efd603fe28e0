-- One lane cycle by cycle: walker, bank arbiter, cursors, predicate evaluator and packer.

const
  CURSORS: 2;
  READERS: 3;             -- walker and the cursors
  LATENCY: 3;             -- grant to read data
  ROB_DEPTH: 4;           -- entries, allocated at dispatch
  REC_CREDITS: 4;
  CREDIT_DELAY: 2;        -- merge pop to rec_credit at the lane
  MERGE_STALL: 2;         -- cycles the merge may hold a non-empty FIFO
  FILL_WORDS: 3;          -- fill cycles of the second page, abstracted
  WATCHDOG: 24;           -- busy cycles without a retire, 23 fails
  CHECK_WAITS: true;      -- grant and evaluator wait bounds
  PAGES: 2;
  MAX_LPS: 5;
  LP_WINDOW: 4;           -- line pointers in the walker's first window
  REPLAY_READS: 2;

  -- VARIANT 0 is the design. Any other value brings back one of the faults
  -- in FINDINGS.rst, and the model must then fail.
  VARIANT: 0;
  V_NO_DROP: 1;           -- replay keeps the stale predicted reads
  V_FREE_WITH_READS: 2;   -- cursor takes a tuple with reads in flight
  V_LIVE_COUNTS: 3;       -- page-end counts from live counters
  V_FIXED_PRIORITY: 4;    -- arbiter and evaluator by fixed priority
  V_NO_ROB_WINDOW: 5;     -- walker dispatches without a free reorder entry

type
  reader_t: 0..READERS-1;   -- 0 walker, 1 to CURSORS cursors
  cursor_t: 1..CURSORS;
  rob_t: 0..ROB_DEPTH-1;
  rob_count_t: 0..ROB_DEPTH;
  page_t: 0..PAGES-1;
  page_count_t: 0..PAGES;
  lp_t: 0..MAX_LPS-1;
  lp_count_t: 0..MAX_LPS;
  read_t: 0..3;             -- predicted 0 and 1, replay 2 and 3, or a walker window
  pending_t: 0..LATENCY;

  kind_t: enum { K_UNUSED, K_SIMPLE, K_WIDE, K_MISPREDICT };

  tag_t: record
    valid: boolean;
    reader: reader_t;
    page: page_t;
    lp: lp_t;               -- cursors only
    read: read_t;
  end;

  cursor_phase_t: enum { C_IDLE, C_PREDICT, C_REPLAY, C_EVAL, C_DRAIN };
  cursor_s: record
    phase: cursor_phase_t;
    rob: rob_t;
    page: page_t;
    lp: lp_t;
    issued: 0..2;           -- reads granted in this phase
    arrived: 0..2;          -- reads used in this phase
    inflight: pending_t;
    drop: pending_t;        -- stale reads still to arrive
    replayed: boolean;
    malformed: boolean;
    wait: 0..READERS;       -- grant wait, checked
  end;

  entry_state_t: enum { E_EMPTY, E_WAIT, E_DONE, E_END };
  entry_s: record
    state: entry_state_t;
    page: page_t;
    lp: lp_t;
    match: boolean;
    replayed: boolean;
    malformed: boolean;
    tuples: lp_count_t;     -- page ends only
    skipped: lp_count_t;    -- page ends only
  end;

  walker_phase_t: enum { W_WAIT, W_READ, W_END, W_DONE };

  counts_s: record
    tuples: lp_count_t;
    matches: lp_count_t;
    replays: lp_count_t;
    malformed: lp_count_t;
    skipped: lp_count_t;
  end;

  out_kind_t: enum { OUT_NONE, OUT_MATCH, OUT_PAGE_END };
  out_s: record
    kind: out_kind_t;
    page: page_t;
    lp: lp_t;
    counts: counts_s;
  end;

  lane_s: record
    -- WALKER
    walker: walker_phase_t;
    walk_page: page_t;
    walk_lp: lp_count_t;
    walk_issued: 0..2;
    walk_arrived: 0..2;
    walk_tuples: lp_count_t;
    walk_skipped: lp_count_t;
    walk_wait: 0..READERS;

    -- ARBITER AND READ PIPE
    arb_last: reader_t;
    pipe: array [0..LATENCY-1] of tag_t;

    -- CURSORS AND EVALUATOR
    cursor: array [cursor_t] of cursor_s;
    eval_last: cursor_t;
    eval_valid: boolean;
    eval_rob: rob_t;
    eval_match: boolean;
    eval_replayed: boolean;
    eval_malformed: boolean;
    eval_wait: array [cursor_t] of 0..CURSORS;

    -- REORDER BUFFER AND PACKER
    rob: array [rob_t] of entry_s;
    rob_head: rob_t;
    rob_count: rob_count_t;
    counts: counts_s;       -- of the page at the head
    live: counts_s;         -- live counters, faulty variant only
    out: out_s;
    credits: 0..REC_CREDITS;
    release: boolean;       -- slot_release this cycle
    release_page: page_t;

    -- MERGE
    merge_count: 0..REC_CREDITS;
    merge_stall: 0..MERGE_STALL;
    credit_pipe: array [0..CREDIT_DELAY-1] of boolean;

    -- FILL OF THE SECOND PAGE
    fill_done: 0..FILL_WORDS;
  end;

var
  L: lane_s;

  -- PAGE CONTENTS
  lp_kind: array [page_t] of array [lp_t] of kind_t;
  lp_match: array [page_t] of array [lp_t] of boolean;
  lps: array [page_t] of lp_count_t;
  mispredict_malformed: boolean;

  -- CHECKERS
  sent_page: page_count_t;          -- page-end records transferred
  sent_lp: lp_count_t;              -- next line pointer a match may carry
  released: array [page_t] of boolean;
  retired: array [page_t] of lp_count_t;
  quiet: 0..WATCHDOG;

-- PAGE FUNCTIONS

function windows_of(k: kind_t): 0..2;
begin
  switch k
  case K_SIMPLE: return 1;
  else return 2;
  end;
end;

function walker_windows(p: page_t): 0..2;
begin
  if lps[p] > LP_WINDOW then return 2; else return 1; end;
end;

function expected(p: page_t): counts_s;
var c: counts_s;
begin
  c.tuples := 0; c.matches := 0; c.replays := 0; c.malformed := 0; c.skipped := 0;
  for i: lp_t do
    if i < lps[p] then
      if lp_kind[p][i] = K_UNUSED then
        c.skipped := c.skipped + 1;
      else
        c.tuples := c.tuples + 1;
        if lp_kind[p][i] = K_MISPREDICT then
          c.replays := c.replays + 1;
          if mispredict_malformed then c.malformed := c.malformed + 1; end;
        end;
        if lp_match[p][i] & !(lp_kind[p][i] = K_MISPREDICT & mispredict_malformed) then
          c.matches := c.matches + 1;
        end;
      end;
    end;
  end;
  return c;
end;

procedure zero_counts(var c: counts_s);
begin
  c.tuples := 0; c.matches := 0; c.replays := 0; c.malformed := 0; c.skipped := 0;
end;

procedure clear_cursor(var c: cursor_s);
begin
  undefine c;
  c.phase := C_IDLE;
  c.inflight := 0;
  c.drop := 0;
  c.wait := 0;
end;

procedure clear_entry(var e: entry_s);
begin
  undefine e;
  e.state := E_EMPTY;
end;

function cursor_requests(c: cursor_s): boolean;
begin
  switch c.phase
  case C_PREDICT: return c.issued < windows_of(lp_kind[c.page][c.lp]);
  case C_REPLAY: return c.issued = c.arrived;
  else return false;
  end;
end;

function walker_requests(): boolean;
begin
  return L.walker = W_READ & L.walk_issued < walker_windows(L.walk_page);
end;

function requests(r: reader_t): boolean;
begin
  if r = 0 then return walker_requests(); end;
  return cursor_requests(L.cursor[r]);
end;

-- READ DATA FOR A CURSOR

procedure cursor_data(var c: cursor_s; t: tag_t);
var k: kind_t;
begin
  c.inflight := c.inflight - 1;
  if c.drop > 0 then
    c.drop := c.drop - 1;
    return;
  end;

  -- the window must be the one this cursor asked for
  if c.phase = C_IDLE then
    error "read data for an idle cursor";
  end;
  if c.phase = C_EVAL | c.phase = C_DRAIN then
    error "cursor took a window after its tuple finished";
  end;
  if t.page != c.page | t.lp != c.lp then
    error "cursor took a window read for another tuple";
  end;
  if c.phase = C_PREDICT & t.read != c.arrived then
    error "cursor took the wrong predicted window";
  end;
  if c.phase = C_REPLAY & t.read != 2 + c.arrived then
    error "cursor took a predicted window as replay data";
  end;

  k := lp_kind[c.page][c.lp];
  if c.phase = C_PREDICT then
    c.arrived := c.arrived + 1;
    if k = K_MISPREDICT & c.arrived = 1 then
      -- header 0 disagrees with the schema, so the rest of the prediction is void
      c.replayed := true;
      if mispredict_malformed then
        c.malformed := true;
        c.drop := c.inflight;
        c.phase := C_EVAL;
        undefine c.issued;
        undefine c.arrived;
      else
        if VARIANT != V_NO_DROP then
          c.drop := c.inflight;
        end;
        c.phase := C_REPLAY;
        c.issued := 0;
        c.arrived := 0;
      end;
    elsif c.arrived = windows_of(k) then
      c.phase := C_EVAL;
      undefine c.issued;
      undefine c.arrived;
    end;
  else
    c.arrived := c.arrived + 1;
    if c.arrived = REPLAY_READS then
      c.phase := C_EVAL;
      undefine c.issued;
      undefine c.arrived;
    end;
  end;
end;

-- ONE CLOCK CYCLE

procedure cycle(fill: boolean; pop: boolean);
var
  N: lane_s;
  grant: reader_t;
  granted: boolean;
  r: reader_t;
  t: tag_t;
  accept: cursor_t;
  accepted: boolean;
  free: cursor_t;
  found: boolean;
  slot: rob_t;
  head: entry_s;
  retire: boolean;
  allocated: boolean;
  e: counts_s;
  k: kind_t;
  credit_back: boolean;
  ready: boolean;
begin
  N := L;
  grant := 0;
  accept := 1;
  free := 1;
  slot := 0;
  retire := false;
  allocated := false;

  -- MERGE: record from the previous cycle, pop, credit return
  if L.out.kind != OUT_NONE then
    if L.merge_count = REC_CREDITS then
      error "record sent without a merge FIFO entry";
    end;
    N.merge_count := N.merge_count + 1;
  end;
  if pop then
    N.merge_count := N.merge_count - 1;
    N.merge_stall := 0;
  elsif L.merge_count > 0 then
    N.merge_stall := L.merge_stall + 1;
  else
    N.merge_stall := 0;
  end;
  for i := 0 to CREDIT_DELAY-2 do
    N.credit_pipe[i+1] := L.credit_pipe[i];
  end;
  N.credit_pipe[0] := pop;
  credit_back := L.credit_pipe[CREDIT_DELAY-1];

  -- RECORD TRANSFER AND SLOT RELEASE
  N.release := false;
  undefine N.release_page;
  if L.release then
    if released[L.release_page] then
      error "slot released twice";
    end;
    if sent_page <= L.release_page then
      error "slot released before its page-end record left";
    end;
    released[L.release_page] := true;
  end;
  switch L.out.kind
  case OUT_MATCH:
    if L.out.page != sent_page then
      error "match record of a page out of fill order";
    end;
    if L.out.lp < sent_lp then
      error "match record out of line-pointer order";
    end;
    if !lp_match[L.out.page][L.out.lp] | lp_kind[L.out.page][L.out.lp] = K_UNUSED then
      error "match record for a tuple that does not match";
    end;
    sent_lp := L.out.lp + 1;
  case OUT_PAGE_END:
    if L.out.page != sent_page then
      error "page-end record out of fill order";
    end;
    e := expected(L.out.page);
    if retired[L.out.page] != e.tuples then
      error "page-end record before every tuple retired";
    end;
    if L.out.counts.tuples != e.tuples | L.out.counts.matches != e.matches
       | L.out.counts.replays != e.replays | L.out.counts.malformed != e.malformed
       | L.out.counts.skipped != e.skipped then
      error "page-end record counts disagree with the page";
    end;
    sent_page := sent_page + 1;
    sent_lp := 0;
    N.release := true;
    N.release_page := L.out.page;
  end;
  undefine N.out;
  N.out.kind := OUT_NONE;

  -- PACKER: retire the head entry
  if L.rob_count > 0 then
    head := L.rob[L.rob_head];
    if head.state = E_DONE then
      if head.match then
        if L.credits > 0 then
          retire := true;
          N.out.kind := OUT_MATCH;
          N.out.page := head.page;
          N.out.lp := head.lp;
        end;
      else
        retire := true;
      end;
      if retire then
        retired[head.page] := retired[head.page] + 1;
        N.counts.tuples := N.counts.tuples + 1;
        if head.match then N.counts.matches := N.counts.matches + 1; end;
        if head.replayed then N.counts.replays := N.counts.replays + 1; end;
        if head.malformed then N.counts.malformed := N.counts.malformed + 1; end;
      end;
    elsif head.state = E_END & L.credits > 0 then
      retire := true;
      N.out.kind := OUT_PAGE_END;
      N.out.page := head.page;
      if VARIANT = V_LIVE_COUNTS then
        N.out.counts := L.live;
        zero_counts(N.live);
      else
        N.out.counts := L.counts;
        N.out.counts.tuples := head.tuples;
        N.out.counts.skipped := head.skipped;
      end;
      zero_counts(N.counts);
    end;
    if retire then
      clear_entry(N.rob[L.rob_head]);
      N.rob_head := (L.rob_head + 1) % ROB_DEPTH;
      N.rob_count := N.rob_count - 1;
    end;
  end;
  N.credits := L.credits - (N.out.kind != OUT_NONE ? 1 : 0) + (credit_back ? 1 : 0);
  if credit_back & L.credits = REC_CREDITS then
    error "rec_credit with every credit at the lane";
  end;

  -- EVALUATOR RESULT INTO THE REORDER BUFFER
  N.eval_valid := false;
  undefine N.eval_rob;
  undefine N.eval_match;
  undefine N.eval_replayed;
  undefine N.eval_malformed;
  if L.eval_valid then
    if L.rob[L.eval_rob].state != E_WAIT then
      error "evaluator result for an entry not waiting";
    end;
    N.rob[L.eval_rob].state := E_DONE;
    N.rob[L.eval_rob].match := L.eval_match;
    N.rob[L.eval_rob].replayed := L.eval_replayed;
    N.rob[L.eval_rob].malformed := L.eval_malformed;
  end;

  -- READ DATA
  t := L.pipe[LATENCY-1];
  for i := LATENCY-1 to 1 by -1 do
    N.pipe[i] := L.pipe[i-1];
  end;
  undefine N.pipe[0];
  N.pipe[0].valid := false;
  if t.valid then
    if t.reader = 0 then
      if L.walker != W_READ | t.page != L.walk_page | t.read != L.walk_arrived then
        error "walker took a window it did not ask for";
      end;
      N.walk_arrived := L.walk_arrived + 1;
    else
      cursor_data(N.cursor[t.reader], t);
    end;
  end;

  -- BANK ARBITER: fill first, then rotating priority
  granted := false;
  if !fill then
    for step := 1 to READERS do
      r := (L.arb_last + step) % READERS;
      if VARIANT = V_FIXED_PRIORITY then r := step - 1; end;
      if !granted & requests(r) then
        grant := r;
        granted := true;
      end;
    end;
  else
    N.fill_done := L.fill_done + 1;
  end;
  for step := 0 to READERS-1 do
    r := step;
    if requests(r) & !(granted & grant = r) then
      if !fill then
        if r = 0 then
          N.walk_wait := (L.walk_wait = READERS ? READERS : L.walk_wait + 1);
        else
          N.cursor[r].wait := (L.cursor[r].wait = READERS ? READERS : L.cursor[r].wait + 1);
        end;
      end;
    elsif r = 0 then
      N.walk_wait := 0;
    else
      N.cursor[r].wait := 0;
    end;
  end;
  if granted then
    N.arb_last := grant;
    N.pipe[0].valid := true;
    N.pipe[0].reader := grant;
    if grant = 0 then
      N.pipe[0].page := L.walk_page;
      N.pipe[0].read := L.walk_issued;
      N.walk_issued := L.walk_issued + 1;
    else
      N.pipe[0].page := L.cursor[grant].page;
      N.pipe[0].lp := L.cursor[grant].lp;
      if L.cursor[grant].phase = C_PREDICT then
        N.pipe[0].read := L.cursor[grant].issued;
      else
        N.pipe[0].read := 2 + L.cursor[grant].issued;
      end;
      N.cursor[grant].issued := L.cursor[grant].issued + 1;
      N.cursor[grant].inflight := N.cursor[grant].inflight + 1;
    end;
  end;

  -- a predicted read granted in the cycle its mismatch shows up is stale too
  for c: cursor_t do
    if N.cursor[c].phase = C_REPLAY & L.cursor[c].phase = C_PREDICT & granted & grant = c then
      N.cursor[c].issued := 0;
      N.cursor[c].drop := N.cursor[c].drop + (VARIANT = V_NO_DROP ? 0 : 1);
    end;
    if N.cursor[c].phase = C_EVAL & L.cursor[c].phase = C_PREDICT & granted & grant = c then
      N.cursor[c].drop := N.cursor[c].drop + 1;
      undefine N.cursor[c].issued;
    end;
  end;

  -- PREDICATE EVALUATOR: one tuple a cycle, rotating priority
  accepted := false;
  for step := 1 to CURSORS do
    accept := ((L.eval_last - 1 + step) % CURSORS) + 1;
    if VARIANT = V_FIXED_PRIORITY then accept := step; end;
    if !accepted & L.cursor[accept].phase = C_EVAL then
      accepted := true;
      N.eval_last := accept;
      N.eval_valid := true;
      N.eval_rob := L.cursor[accept].rob;
      N.eval_replayed := L.cursor[accept].replayed;
      N.eval_malformed := L.cursor[accept].malformed;
      N.eval_match := lp_match[L.cursor[accept].page][L.cursor[accept].lp] & !L.cursor[accept].malformed;
      if VARIANT = V_LIVE_COUNTS then
        if N.eval_match then N.live.matches := N.live.matches + 1; end;
        if L.cursor[accept].replayed then N.live.replays := N.live.replays + 1; end;
        if L.cursor[accept].malformed then N.live.malformed := N.live.malformed + 1; end;
      end;
      if N.cursor[accept].inflight > 0 & VARIANT != V_FREE_WITH_READS then
        N.cursor[accept].phase := C_DRAIN;
        undefine N.cursor[accept].rob;
        undefine N.cursor[accept].replayed;
        undefine N.cursor[accept].malformed;
        undefine N.cursor[accept].issued;
        undefine N.cursor[accept].arrived;
      else
        clear_cursor(N.cursor[accept]);
        if VARIANT = V_FREE_WITH_READS then
          N.cursor[accept].inflight := L.cursor[accept].inflight;
        end;
      end;
    end;
  end;
  for c: cursor_t do
    if L.cursor[c].phase = C_EVAL & !(accepted & N.eval_last = c) then
      N.eval_wait[c] := (L.eval_wait[c] = CURSORS ? CURSORS : L.eval_wait[c] + 1);
    else
      N.eval_wait[c] := 0;
    end;
    if N.cursor[c].phase = C_DRAIN & N.cursor[c].inflight = 0 then
      clear_cursor(N.cursor[c]);
    end;
  end;

  -- WALKER: line pointers, one a cycle
  switch L.walker
  case W_WAIT:
    ready := L.walk_page = 0 | L.fill_done = FILL_WORDS;
    if ready then
      N.walker := W_READ;
      N.walk_lp := 0;
      N.walk_issued := 0;
      N.walk_arrived := 0;
      N.walk_tuples := 0;
      N.walk_skipped := 0;
    end;
  case W_READ:
    if L.walk_lp = lps[L.walk_page] then
      N.walker := W_END;
      undefine N.walk_lp;
      undefine N.walk_issued;
      undefine N.walk_arrived;
    elsif L.walk_arrived > (L.walk_lp >= LP_WINDOW ? 1 : 0) then
      k := lp_kind[L.walk_page][L.walk_lp];
      if k = K_UNUSED then
        N.walk_skipped := L.walk_skipped + 1;
        N.walk_lp := L.walk_lp + 1;
        if VARIANT = V_LIVE_COUNTS then N.live.skipped := N.live.skipped + 1; end;
      else
        found := false;
        for c: cursor_t do
          if !found & L.cursor[c].phase = C_IDLE then
            free := c;
            found := true;
          end;
        end;
        if found & (L.rob_count < ROB_DEPTH | VARIANT = V_NO_ROB_WINDOW) then
          slot := (L.rob_head + L.rob_count) % ROB_DEPTH;
          if L.rob[slot].state != E_EMPTY & !(retire & slot = L.rob_head) then
            error "reorder entry overwritten";
          end;
          N.rob[slot].state := E_WAIT;
          N.rob[slot].page := L.walk_page;
          N.rob[slot].lp := L.walk_lp;
          allocated := true;
          N.cursor[free].phase := C_PREDICT;
          N.cursor[free].rob := slot;
          N.cursor[free].page := L.walk_page;
          N.cursor[free].lp := L.walk_lp;
          N.cursor[free].issued := 0;
          N.cursor[free].arrived := 0;
          N.cursor[free].replayed := false;
          N.cursor[free].malformed := false;
          if VARIANT != V_FREE_WITH_READS then
            N.cursor[free].inflight := 0;
          end;
          N.cursor[free].drop := 0;
          N.walk_tuples := L.walk_tuples + 1;
          N.walk_lp := L.walk_lp + 1;
          if VARIANT = V_LIVE_COUNTS then N.live.tuples := N.live.tuples + 1; end;
        end;
      end;
    end;
  case W_END:
    if L.rob_count < ROB_DEPTH | VARIANT = V_NO_ROB_WINDOW then
      slot := (L.rob_head + L.rob_count) % ROB_DEPTH;
      if L.rob[slot].state != E_EMPTY & !(retire & slot = L.rob_head) then
        error "reorder entry overwritten";
      end;
      N.rob[slot].state := E_END;
      N.rob[slot].page := L.walk_page;
      N.rob[slot].tuples := L.walk_tuples;
      N.rob[slot].skipped := L.walk_skipped;
      allocated := true;
      undefine N.walk_tuples;
      undefine N.walk_skipped;
      if L.walk_page = PAGES-1 then
        N.walker := W_DONE;
        undefine N.walk_page;
      else
        N.walker := W_WAIT;
        N.walk_page := L.walk_page + 1;
      end;
    end;
  end;
  if allocated then
    N.rob_count := N.rob_count + 1;
  end;

  -- GRANT AND EVALUATOR WAIT BOUNDS
  if CHECK_WAITS & N.walk_wait > READERS - 1 then
    error "walker waited past one turn of the arbiter";
  end;
  for c: cursor_t do
    if CHECK_WAITS & N.cursor[c].wait > READERS - 1 then
      error "cursor waited past one turn of the arbiter";
    end;
    if CHECK_WAITS & N.eval_wait[c] > CURSORS - 1 then
      error "cursor waited past one turn of the evaluator";
    end;
  end;

  -- PROGRESS
  if retire | (L.walker = W_WAIT & L.rob_count = 0 & L.walk_page != 0)
     | (L.walker = W_DONE & L.rob_count = 0) then
    quiet := 0;
  elsif quiet = WATCHDOG then
    error "no tuple retired for WATCHDOG busy cycles";
  else
    quiet := quiet + 1;
  end;

  L := N;
end;

-- RESET AND PAGE CONTENTS

ruleset mispredicted: 0..3; wide_after: 1..3; matches: 0..15; malformed: boolean; second_mispredicted: boolean do
  startstate "reset"
  var lp: lp_t;
  begin
    undefine L;
    L.walker := W_WAIT;
    L.walk_page := 0;
    L.walk_wait := 0;
    L.arb_last := READERS - 1;
    for i := 0 to LATENCY-1 do
      L.pipe[i].valid := false;
    end;
    for c: cursor_t do
      clear_cursor(L.cursor[c]);
      L.eval_wait[c] := 0;
    end;
    L.eval_last := CURSORS;
    L.eval_valid := false;
    for i: rob_t do
      clear_entry(L.rob[i]);
    end;
    L.rob_head := 0;
    L.rob_count := 0;
    zero_counts(L.counts);
    zero_counts(L.live);
    L.out.kind := OUT_NONE;
    L.credits := REC_CREDITS;
    L.release := false;
    L.merge_count := 0;
    L.merge_stall := 0;
    for i := 0 to CREDIT_DELAY-1 do
      L.credit_pipe[i] := false;
    end;
    L.fill_done := 0;

    -- page 0: four tuples in any order of one mispredicted, one of two
    -- windows and two simple ones, with an unused pointer as line pointer 2
    undefine lp_kind;
    undefine lp_match;
    lps[0] := 5;
    lps[1] := 1;
    for i := 0 to 3 do
      lp := (i < 2 ? i : i + 1);
      if i = mispredicted then
        lp_kind[0][lp] := K_MISPREDICT;
      elsif i = (mispredicted + wide_after) % 4 then
        lp_kind[0][lp] := K_WIDE;
      else
        lp_kind[0][lp] := K_SIMPLE;
      end;
      lp_match[0][lp] := (matches / (1 << i)) % 2 = 1;
    end;
    lp_kind[0][2] := K_UNUSED;
    lp_match[0][2] := false;
    -- page 1: one matching tuple, simple or mispredicted
    lp_kind[1][0] := (second_mispredicted ? K_MISPREDICT : K_SIMPLE);
    lp_match[1][0] := true;
    mispredict_malformed := malformed;

    sent_page := 0;
    sent_lp := 0;
    for p: page_t do
      released[p] := false;
      retired[p] := 0;
    end;
    quiet := 0;
  end;
end;

-- CLOCK

ruleset fill: boolean; pop: boolean do
  rule "clock"
    !(released[PAGES-1])
    & (!fill | L.fill_done < FILL_WORDS)
    & (!pop | L.merge_count > 0)
    & (pop | L.merge_count = 0 | L.merge_stall < MERGE_STALL)
  ==>
  begin
    cycle(fill, pop);
  end;
end;

-- PROPERTIES

invariant "reorder entries match the count"
  forall i: rob_t do
    (L.rob[i].state = E_EMPTY) = (((i - L.rob_head + ROB_DEPTH) % ROB_DEPTH) >= L.rob_count)
  end;

invariant "credits conserved"
  L.credits + L.merge_count + (L.out.kind != OUT_NONE ? 1 : 0)
  + (L.credit_pipe[0] ? 1 : 0) + (L.credit_pipe[1] ? 1 : 0) = REC_CREDITS;

liveness "both pages finish"
  released[PAGES-1];
