-- Group input registers, lane FIFOs, crossbar grant register and bank pipeline, one
-- rule firing a clock

const
  LANES: 2;
  DEPTH: 4;
  WORDS: 2;

  -- MERGE_LIMIT stands for the 5-bit entry weight (31) and CELL_MAX for the 12-bit
  -- cell (4,095). They are kept small so that merge refusal and saturation are reached.
  MERGE_LIMIT: 2;
  CELL_MAX: 3;

  -- Runs start from reset or with one lane holding DEPTH - 2 single votes in its FIFO,
  -- one more in its input register and vote_ready still high. That is the fullest
  -- state from which the three entries after a sample can fill the FIFO. VOTES bounds
  -- the votes sent after the start. With both lanes that full the run did not finish
  -- in 15 minutes, so the other lane starts empty.
  VOTES: 4;

  -- planted faults for the negative check
  --   1  newest-entry copy marked unusable when its entry leaves, not when it goes
  --      in flight, so a vote merges into the in-flight head
  --   2  no forward from S4 into the add (distance 1)
  --   3  no forward on the read edge (distance 4), the read meets the write
  --   4  update register loaded with the entry as it was at the grant
  --   5  vote_ready set while a FIFO holds DEPTH - 1 entries
  --   6  the in-flight head keeps requesting and its bank grants it again
  --   7  newest-entry copy usable again once its entry has left
  --   8  slot 1 also requests while the head waits, as in the second version, but
  --      the crossbar still reads the head
  --   9  vote_ready set while a FIFO holds DEPTH - 2 entries, the margin from before
  --      the input register
  FAULT: 0;

  -- The bank masks the lane it granted in the last clock. Slot 1 of that lane then
  -- waits a clock when it wants the same bank.
  MASK_OWN_GRANT: true;

  -- The drain check is a liveness property, whose proof takes far longer than the
  -- search, so it is switched on only for a run with fewer votes.
  CHECK_DRAIN: false;

type
  lane_t: 0..LANES-1;
  index_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;
  word_t: 0..WORDS-1;
  -- Target WORDS stands for every other bank of the group. Those banks grant when
  -- they like, because the lanes that compete for them are not modelled, and they
  -- only count what they are handed.
  target_t: 0..WORDS;
  weight_t: 1..MERGE_LIMIT;
  cell_t: 0..CELL_MAX;
  count_t: 0..VOTES;
  ghost_t: 0..DEPTH - 1 + VOTES;
  pattern_t: 0..(WORDS+1)*(WORDS+1)*(WORDS+1) - 1;
  -- WORDS + 1 is no vote
  choice_t: 0..WORDS+1;
  -- LANES is no grant by the other banks
  other_t: 0..LANES;
  -- a lane's requesting slot, 2 for none
  slot_t: 0..2;
  source_t: enum { FROM_RAM, AT_S0, AT_S1, AT_S2, AT_S3 };

  entry_t: record
    target: target_t;
    weight: weight_t;
  end;

  -- One bank's row of the crossbar grant register. The granted entry is the lane's
  -- head in its in-flight clock, whichever slot it was granted in.
  grant_t: record
    valid: boolean;
    lane: lane_t;
    entry: entry_t;
  end;

  -- An empty stage is all undefined. data is the old value caught so far, and in
  -- S4 the value being written.
  stage_t: record
    word: word_t;
    weight: weight_t;
    source: source_t;
    data: cell_t;
  end;

var
  input: array[lane_t] of choice_t;
  fifo: array[lane_t] of array[index_t] of entry_t;
  fill: array[lane_t] of fill_t;
  newest: array[lane_t] of entry_t;
  usable: array[lane_t] of boolean;
  ready: array[lane_t] of boolean;
  grant_bank: grant_t;
  grant_other: grant_t;
  last_lane: lane_t;
  s0: stage_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  s4: stage_t;
  mem: array[word_t] of cell_t;
  other_count: ghost_t;
  ghost: array[target_t] of ghost_t;
  pushed: count_t;

function saturate(a: 0..CELL_MAX + MERGE_LIMIT + DEPTH - 1 + VOTES): cell_t;
begin
  if a > CELL_MAX then return CELL_MAX; else return a; endif;
end;

function busy(s: stage_t): boolean;
begin
  return !isundefined(s.word);
end;

function same_word(s: stage_t; t: stage_t): boolean;
begin
  return busy(s) & busy(t) & s.word = t.word;
end;

function holds(g: grant_t; l: lane_t): boolean;
begin
  return g.valid & g.lane = l;
end;

function quiescent(): boolean;
begin
  for l: lane_t do
    if fill[l] != 0 | input[l] != WORDS + 1 then return false; endif;
  endfor;
  return !grant_bank.valid & !grant_other.valid
       & !busy(s0) & !busy(s1) & !busy(s2) & !busy(s3) & !busy(s4);
end;

function votes_in(a: choice_t; b: choice_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if a <= WORDS then n := n + 1; endif;
  if b <= WORDS then n := n + 1; endif;
  return n;
end;

function flying(l: lane_t): boolean;
begin
  return holds(grant_bank, l) | holds(grant_other, l);
end;

function on_side(e: entry_t; other_side: boolean): boolean;
begin
  if other_side then
    return e.target = WORDS;
  else
    return e.target < WORDS;
  endif;
end;

-- Slot with which lane l requests the modelled bank or the others: the head while it
-- is not in flight, slot 1 while it is
function requested(l: lane_t; other_side: boolean): slot_t;
var s: slot_t;
begin
  s := 2;
  if fill[l] = 0 then return s; endif;
  if !flying(l) | FAULT = 6 then
    if on_side(fifo[l][0], other_side) then
      s := 0;
    elsif FAULT = 8 & fill[l] >= 2 then
      if on_side(fifo[l][1], other_side) then s := 1; endif;
    endif;
  elsif fill[l] >= 2 then
    if on_side(fifo[l][1], other_side) then s := 1; endif;
  endif;
  return s;
end;

function clear_grant(): grant_t;
var g: grant_t;
begin
  undefine g;
  g.valid := false;
  return g;
end;

-- Lane full_lane starts with two single votes in its FIFO and one in its input
-- register, whose targets are the digits of pattern in base WORDS + 1. full_lane =
-- LANES is reset.
ruleset full_lane: 0..LANES; pattern: pattern_t do
startstate "reset"
var code: pattern_t;
begin
  for t: target_t do ghost[t] := 0; endfor;
  for w: word_t do mem[w] := 0; endfor;
  for l: lane_t do
    for i: index_t do undefine fifo[l][i]; endfor;
    undefine newest[l];
    usable[l] := false;
    fill[l] := 0;
    input[l] := WORDS + 1;
    if l = full_lane then
      code := pattern;
      for i := 0 to DEPTH - 3 do
        fifo[l][i].target := code % (WORDS + 1);
        fifo[l][i].weight := 1;
        ghost[fifo[l][i].target] := ghost[fifo[l][i].target] + 1;
        code := code / (WORDS + 1);
      endfor;
      fill[l] := DEPTH - 2;
      newest[l] := fifo[l][DEPTH - 3];
      usable[l] := true;
      input[l] := code;
      ghost[code] := ghost[code] + 1;
    endif;
    ready[l] := true;
  endfor;
  grant_bank := clear_grant();
  grant_other := clear_grant();
  last_lane := LANES - 1;
  undefine s0; undefine s1; undefine s2; undefine s3; undefine s4;
  other_count := 0;
  pushed := 0;
end;
endruleset;

-- vote0 and vote1 are the votes sent by the lanes in this clock, which reach the FIFOs
-- from the input registers in the next. other is the lane that the other banks
-- grant. They stand for several banks, so they do not mask the lane they granted last.
-- junk is the EBR read data when the read meets a write of the same word, which the
-- DP16KD leaves undefined.
ruleset vote0: choice_t; vote1: choice_t; other: other_t; junk: cell_t do
rule "clock"
  (junk = 0 | same_word(s0, s4))
  & (vote0 = WORDS + 1 | ready[0])
  & (vote1 = WORDS + 1 | ready[1])
  & pushed + votes_in(vote0, vote1) <= VOTES
  & (other = LANES | requested(other, true) != 2)
==>
var
  in_flight: array[lane_t] of boolean;
  update: stage_t;
  entry: entry_t;
  wants: array[lane_t] of slot_t;
  found: boolean;
  chosen: lane_t;
  next_bank: grant_t;
  next_other: grant_t;
  granted_bank: array[lane_t] of slot_t;
  granted_other: array[lane_t] of slot_t;
  granted_newest: boolean;
  vote: choice_t;
  merge: boolean;
  kept: fill_t;
  queue: array[index_t] of entry_t;
  next_s1: stage_t;
  next_s2: stage_t;
  next_s3: stage_t;
  next_s4: stage_t;
  old: cell_t;
  l: lane_t;
begin
  -- heads in flight
  for m: lane_t do
    assert !(holds(grant_bank, m) & holds(grant_other, m)) "one grant per head";
    in_flight[m] := holds(grant_bank, m) | holds(grant_other, m);
    if in_flight[m] then
      assert fill[m] > 0 "head in flight holds an entry";
    endif;
  endfor;

  -- In flight the entry can no longer change, so the update register takes it here.
  undefine update;
  if grant_bank.valid then
    if FAULT = 4 then
      entry := grant_bank.entry;
    else
      entry := fifo[grant_bank.lane][0];
    endif;
    assert entry.target < WORDS "granted entry belongs to the bank";
    update.word := entry.target;
    update.weight := entry.weight;
  endif;
  if grant_other.valid then
    entry := fifo[grant_other.lane][0];
    assert entry.target = WORDS "granted entry belongs to the other banks";
    other_count := other_count + entry.weight;
  endif;

  -- bank grant, round-robin from the lane after the last one granted, which is masked
  for m: lane_t do
    wants[m] := requested(m, false);
    if holds(grant_bank, m) & MASK_OWN_GRANT & FAULT != 6 then wants[m] := 2; endif;
    granted_bank[m] := 2;
    granted_other[m] := 2;
  endfor;
  cover "slot 1 wants the bank of its head in flight"
    grant_bank.valid & requested(grant_bank.lane, false) = 1;
  found := false;
  for k := 1 to LANES do
    l := (last_lane + k) % LANES;
    if !found & wants[l] != 2 then
      found := true;
      chosen := l;
    endif;
  endfor;

  next_bank := clear_grant();
  if found then
    granted_bank[chosen] := wants[chosen];
    next_bank.valid := true;
    next_bank.lane := chosen;
    if FAULT = 4 then next_bank.entry := fifo[chosen][wants[chosen]]; endif;
    last_lane := chosen;
  endif;
  cover "slot 1 granted while the head is in flight"
    found & wants[chosen] = 1 & in_flight[chosen];

  next_other := clear_grant();
  if other != LANES then
    granted_other[other] := requested(other, true);
    next_other.valid := true;
    next_other.lane := other;
  endif;

  -- lane FIFOs: an in-flight head leaves, then the vote from the input register merges
  -- into the newest entry or is appended
  for m: lane_t do
    vote := input[m];
    if m = 0 then input[m] := vote0; else input[m] := vote1; endif;

    merge := vote <= WORDS & usable[m]
             & newest[m].target = vote & newest[m].weight < MERGE_LIMIT;
    cover "merge refused, newest entry in flight"
      vote <= WORDS & fill[m] = 1 & in_flight[m]
      & fifo[m][0].target = vote & fifo[m][0].weight < MERGE_LIMIT;
    granted_newest := fill[m] > 0
                      & (granted_bank[m] = fill[m] - 1 | granted_other[m] = fill[m] - 1);
    cover "merge into an entry granted in this clock"
      merge & granted_newest;
    cover "merge into a slot 1 granted behind the head in flight"
      merge & granted_newest & fill[m] = 2 & in_flight[m];
    cover "merge behind a head in flight"
      merge & fill[m] >= 2 & in_flight[m];

    kept := 0;
    for i: index_t do undefine queue[i]; endfor;
    for i: index_t do
      if i < fill[m] then
        if !(i = 0 & in_flight[m]) then
          queue[kept] := fifo[m][i];
          kept := kept + 1;
        endif;
      endif;
    endfor;

    if input[m] <= WORDS then
      ghost[input[m]] := ghost[input[m]] + 1;
      pushed := pushed + 1;
    endif;
    -- The merged weight is written where the newest entry will be, so with fault 1
    -- or 7 it is lost with the entry that has gone.
    if merge & FAULT != 1 & FAULT != 7 then
      assert kept > 0 & queue[kept - 1].target = newest[m].target
             & queue[kept - 1].weight = newest[m].weight "copy matches the newest entry";
    endif;
    if merge then
      if kept > 0 then queue[kept - 1].weight := newest[m].weight + 1; endif;
      newest[m].weight := newest[m].weight + 1;
    elsif vote <= WORDS then
      assert kept < DEPTH "lane FIFO never overflows";
      queue[kept].target := vote;
      queue[kept].weight := 1;
      kept := kept + 1;
      newest[m] := queue[kept - 1];
      usable[m] := true;
    endif;

    -- The copy is marked when the newest entry is granted, since that entry is in
    -- flight in the next clock. With a push in this clock the newest entry is the
    -- new one.
    if merge | vote > WORDS then
      if FAULT = 1 then
        if fill[m] = 1 & in_flight[m] then usable[m] := false; endif;
      elsif granted_newest then
        usable[m] := false;
      elsif FAULT = 7 & fill[m] = 1 & in_flight[m] then
        usable[m] := true;
      endif;
    endif;
    -- The RTL keeps the stale copy. Only fault 7 reads it, so it is cleared otherwise
    -- to save states.
    if !usable[m] & FAULT != 7 then undefine newest[m]; endif;

    -- vote_ready is registered from the fill at the start of the clock
    if FAULT = 5 then
      ready[m] := fill[m] <= DEPTH - 1;
    elsif FAULT = 9 then
      ready[m] := fill[m] <= DEPTH - 2;
    else
      ready[m] := fill[m] <= DEPTH - 3;
    endif;

    fifo[m] := queue;
    fill[m] := kept;
  endfor;

  -- bank pipeline, S4 write and add
  undefine next_s4;
  if busy(s3) then
    old := s3.data;
    if s3.source = AT_S3 & FAULT != 2 then old := s4.data; endif;
    next_s4.word := s3.word;
    next_s4.data := saturate(old + s3.weight);
  endif;

  next_s3 := s2;
  if busy(s2) & s2.source = AT_S2 then next_s3.data := s4.data; endif;

  next_s2 := s1;
  if busy(s1) & s1.source = AT_S1 then next_s2.data := s4.data; endif;

  -- S0 decides the source once, newest matching write first
  next_s1 := s0;
  if busy(s0) then
    if same_word(s0, s1) then
      next_s1.source := AT_S3;
    elsif same_word(s0, s2) then
      next_s1.source := AT_S2;
    elsif same_word(s0, s3) then
      next_s1.source := AT_S1;
    elsif same_word(s0, s4) & FAULT != 3 then
      next_s1.source := AT_S0;
    else
      next_s1.source := FROM_RAM;
    endif;
    switch next_s1.source
    case FROM_RAM:
      if same_word(s0, s4) then next_s1.data := junk; else next_s1.data := mem[s0.word]; endif;
    case AT_S0:
      next_s1.data := s4.data;
    else
      next_s1.data := 0;
    endswitch;
  endif;

  if busy(s4) then mem[s4.word] := s4.data; endif;
  s4 := next_s4;
  s3 := next_s3;
  s2 := next_s2;
  s1 := next_s1;
  s0 := update;
  grant_bank := next_bank;
  grant_other := next_other;
end;
endruleset;

invariant "every vote counted exactly once"
  quiescent() ->
    (forall w: word_t do mem[w] = saturate(ghost[w]) endforall
     & other_count = ghost[WORDS]);

liveness "drains to idle" !CHECK_DRAIN | quiescent();

cover "lane FIFO full" fill[0] = DEPTH;
cover "back-to-back updates to one word" same_word(s3, s4);
cover "read meets write to the same word" same_word(s0, s4);
cover "cell saturated" mem[0] = CELL_MAX;
