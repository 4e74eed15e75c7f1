-- Lane FIFOs with tail merge, one crossbar bank with same-word combine and the
-- five-stage bank pipeline with forwarding. One rule firing is one clock of the path.

const
  LANES: 2;
  DEPTH: 3;
  WORDS: 2;
  WINDOW: 2;

  -- MERGE_LIMIT stands for the 5-bit FIFO field (31) and CELL_MAX for the 12-bit cell
  -- (4,095). They are kept small so that merge refusal and saturation are reached.
  MERGE_LIMIT: 2;
  CELL_MAX: 3;

  -- Runs start from reset or with either lane FIFO already full of single votes, so
  -- that backpressure is reached with few votes. VOTES bounds the votes offered after.
  VOTES: 4;
  PATTERNS: 8;

  -- planted faults for the negative check
  --   1  no forward from the write stage into the add
  --   2  tail merge sees only the chosen slot as taken, not the combined ones
  --   3  forward only while the word is being read
  FAULT: 0;

type
  lane_t: 0..LANES-1;
  slot_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;
  word_t: 0..WORDS-1;
  cell_t: 0..CELL_MAX;
  entry_weight_t: 1..MERGE_LIMIT;
  update_weight_t: 1..LANES*WINDOW*MERGE_LIMIT;
  count_t: 0..VOTES;
  ghost_t: 0..LANES*DEPTH + VOTES;
  pattern_t: 0..PATTERNS;
  choice_t: 0..WORDS;

  entry_t: record
    word: word_t;
    weight: entry_weight_t;
  end;

  offer_t: record
    valid: boolean;
    word: word_t;
  end;

  -- An empty stage is all undefined. In S1 to S3 data is the read value, in S4 the
  -- value being written.
  stage_t: record
    word: word_t;
    weight: update_weight_t;
    data: cell_t;
  end;

var
  fifo: array[lane_t] of array[slot_t] of entry_t;
  fill: array[lane_t] of fill_t;
  offer: array[lane_t] of offer_t;
  pointer: lane_t;
  s0: stage_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  s4: stage_t;
  mem: array[word_t] of cell_t;
  ghost: array[word_t] of ghost_t;
  offered: count_t;

function saturate(a: 0..CELL_MAX + LANES*WINDOW*MERGE_LIMIT + LANES*DEPTH + VOTES): cell_t;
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

function quiescent(): boolean;
begin
  for l: lane_t do
    if fill[l] != 0 | offer[l].valid then return false; endif;
  endfor;
  return !busy(s0) & !busy(s1) & !busy(s2) & !busy(s3) & !busy(s4);
end;

function new_offers(a: choice_t; b: choice_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if a != WORDS then n := n + 1; endif;
  if b != WORDS then n := n + 1; endif;
  return n;
end;

-- pattern 0 is an empty FIFO, pattern p > 0 a full one whose slot i holds word bit i
-- of p - 1
ruleset pattern0: pattern_t; pattern1: pattern_t do
startstate "reset"
var pattern: pattern_t;
begin
  for w: word_t do mem[w] := 0; ghost[w] := 0; endfor;
  for l: lane_t do
    if l = 0 then pattern := pattern0; else pattern := pattern1; endif;
    for i: slot_t do undefine fifo[l][i]; endfor;
    fill[l] := 0;
    if pattern > 0 then
      for i: slot_t do
        fifo[l][i].word := ((pattern - 1) >> i) & 1;
        fifo[l][i].weight := 1;
        ghost[fifo[l][i].word] := ghost[fifo[l][i].word] + 1;
      endfor;
      fill[l] := DEPTH;
    endif;
    offer[l].valid := false;
    undefine offer[l].word;
  endfor;
  pointer := 0;
  undefine s0; undefine s1; undefine s2; undefine s3; undefine s4;
  offered := 0;
end;
endruleset;

-- next0 and next1 are the votes the lanes offer from the next clock (WORDS for none).
-- junk is the EBR read data when the read meets a write to the same word, which the
-- DP16KD leaves undefined.
ruleset next0: choice_t; next1: choice_t; junk: cell_t do
rule "clock"
  (junk = 0 | same_word(s0, s4))
  & (next0 = WORDS | !offer[0].valid | fill[0] < DEPTH)
  & (next1 = WORDS | !offer[1].valid | fill[1] < DEPTH)
  & offered + new_offers(next0, next1) <= VOTES
==>
var
  taken: array[lane_t] of array[slot_t] of boolean;
  seen_taken: array[lane_t] of array[slot_t] of boolean;
  found: boolean;
  chosen_lane: lane_t;
  chosen_word: word_t;
  weight: 0..LANES*WINDOW*MERGE_LIMIT;
  update: stage_t;
  next_s1: stage_t;
  next_s2: stage_t;
  next_s3: stage_t;
  next_s4: stage_t;
  base: cell_t;
  accepted: boolean;
  merged: boolean;
  newest: slot_t;
  kept: fill_t;
  queue: array[slot_t] of entry_t;
  l: lane_t;
  choice: choice_t;
begin
  -- arbitration and combine
  for m: lane_t do
    for i: slot_t do taken[m][i] := false; seen_taken[m][i] := false; endfor;
  endfor;
  found := false;
  for k := 0 to LANES - 1 do
    l := (pointer + k) % LANES;
    if !found & fill[l] > 0 then
      found := true;
      chosen_lane := l;
      chosen_word := fifo[l][0].word;
    endif;
  endfor;
  undefine update;
  if found then
    weight := 0;
    for m: lane_t do
      for i := 0 to WINDOW - 1 do
        if i < fill[m] then
          if fifo[m][i].word = chosen_word then
            taken[m][i] := true;
            weight := weight + fifo[m][i].weight;
          endif;
        endif;
      endfor;
    endfor;
    for m: lane_t do
      for i: slot_t do
        if FAULT = 2 then
          seen_taken[m][i] := m = chosen_lane & i = 0;
        else
          seen_taken[m][i] := taken[m][i];
        endif;
      endfor;
    endfor;
    update.word := chosen_word;
    update.weight := weight;
    pointer := (chosen_lane + 1) % LANES;
  endif;

  -- bank pipeline
  undefine next_s4;
  if busy(s3) then
    base := s3.data;
    if FAULT != 1 & FAULT != 3 & same_word(s4, s3) then base := s4.data; endif;
    next_s4.word := s3.word;
    next_s4.data := saturate(base + s3.weight);
  endif;

  next_s3 := s2;
  if FAULT != 3 & same_word(s4, s2) then next_s3.data := s4.data; endif;

  next_s2 := s1;
  if FAULT != 3 & same_word(s4, s1) then next_s2.data := s4.data; endif;

  -- In fault 3 the stages behind the read are compared once, while the word is read,
  -- and the add result of S3 is taken over the value in S4.
  if FAULT = 3 & busy(s1) then
    if same_word(s4, s1) then next_s2.data := s4.data; endif;
    if same_word(s3, s1) then
      base := s3.data;
      next_s2.data := saturate(base + s3.weight);
    endif;
  endif;

  next_s1 := s0;
  if busy(s0) then
    if same_word(s4, s0) then
      if FAULT = 3 then next_s1.data := junk; else next_s1.data := s4.data; endif;
    else
      next_s1.data := mem[s0.word];
    endif;
  endif;

  if busy(s4) then mem[s4.word] := s4.data; endif;
  s4 := next_s4;
  s3 := next_s3;
  s2 := next_s2;
  s1 := next_s1;
  s0 := update;

  -- lane FIFOs: take from the window, then merge or push the offered vote
  for m: lane_t do
    accepted := offer[m].valid & fill[m] < DEPTH;
    merged := false;
    if accepted then
      ghost[offer[m].word] := ghost[offer[m].word] + 1;
      if fill[m] > 0 then
        newest := fill[m] - 1;
        if fifo[m][newest].word = offer[m].word & !seen_taken[m][newest]
           & fifo[m][newest].weight < MERGE_LIMIT then
          merged := true;
          if !taken[m][newest] then
            fifo[m][newest].weight := fifo[m][newest].weight + 1;
          endif;
        endif;
      endif;
    endif;

    kept := 0;
    for i: slot_t do undefine queue[i]; endfor;
    for i: slot_t do
      if i < fill[m] & !taken[m][i] then
        queue[kept] := fifo[m][i];
        kept := kept + 1;
      endif;
    endfor;
    if accepted & !merged then
      queue[kept].word := offer[m].word;
      queue[kept].weight := 1;
      kept := kept + 1;
    endif;
    fifo[m] := queue;
    fill[m] := kept;

    if m = 0 then choice := next0; else choice := next1; endif;
    if accepted | !offer[m].valid then
      if choice = WORDS then
        offer[m].valid := false;
        undefine offer[m].word;
      else
        offer[m].valid := true;
        offer[m].word := choice;
        offered := offered + 1;
      endif;
    endif;
  endfor;
end;
endruleset;

invariant "every vote counted exactly once"
  quiescent() -> forall w: word_t do mem[w] = saturate(ghost[w]) endforall;

liveness "drains to idle" quiescent();

cover "lane FIFO full with a vote waiting" fill[0] = DEPTH & offer[0].valid;
cover "back-to-back updates to one word" same_word(s3, s4);
cover "read meets write to the same word" same_word(s0, s4);
cover "cell saturated" mem[0] = CELL_MAX;
