-- Lane output, group input and cluster registers, queues at one bank, the bank's
-- grant and its pipeline, one rule firing a clock

const
  LANES: 2;
  WORDS: 2;

  -- Other lanes of the bank only take turns in its round-robin. Their requests are
  -- free choices, and what they are granted enters S0 as an update of a word the
  -- model does not hold. The fill run needs all six, because with two lanes a queue
  -- pops at least every other clock and no margin fault can overflow it.
  OTHER_LANES: 0;

  -- the depth scaled down from 16 to one entry above the margin
  QUEUE_MARGIN: 6;
  QUEUE_DEPTH: 7;

  -- true takes bank_ready from the fill less the entry that leaves in the clock,
  -- which the margin also allows
  READY_AFTER_POPS: false;

  -- MERGE_LIMIT stands for the 5-bit entry weight (31) and CELL_MAX for the 12-bit
  -- cell (4,095), kept small so that merge refusal and saturation are reached
  MERGE_LIMIT: 2;
  CELL_MAX: 3;

  -- votes sent by both lanes together after reset
  VOTES: 7;

  -- A fill run keeps lane 1 silent and covers a full queue. It runs with one word
  -- and no merges, because merges only lower the fill, and with the other lanes.
  FILL_RUN: false;

  -- planted faults for the negative check
  --   1  bank_ready set while the queue holds QUEUE_DEPTH - QUEUE_MARGIN + 1 entries
  --   2  a vote merges into the newest entry while it is in flight
  --   3  a queue whose only entry is in flight keeps requesting
  --   4  no forward from S4 into the add (distance 1)
  --   5  no forward on the read edge (distance 4), the read meets the write
  --   6  S0 takes the entry at the end of the grant clock
  --   7  the ready bit passes one more register on its way to the lane
  --   8  the round-robin pointer never moves, so the lane after it always wins
  --   9  a queue with a single entry does not request
  FAULT: 0;

  -- The drain check is a liveness property whose proof takes far longer than the
  -- search, so it runs only with fewer votes.
  CHECK_DRAIN: false;

type
  lane_t: 0..LANES-1;
  ring_t: 0..LANES+OTHER_LANES-1;
  -- LANES + OTHER_LANES is no grant
  grant_t: 0..LANES+OTHER_LANES;
  wait_t: 0..LANES+OTHER_LANES-1;
  index_t: 0..QUEUE_DEPTH-1;
  fill_t: 0..QUEUE_DEPTH;
  word_t: 0..WORDS-1;
  -- WORDS is no vote
  vote_t: 0..WORDS;
  weight_t: 1..MERGE_LIMIT;
  cell_t: 0..CELL_MAX;
  count_t: 0..VOTES;
  source_t: enum { FROM_RAM, INTO_S1, INTO_S2, INTO_S3, AT_ADD };

  entry_t: record
    word: word_t;
    weight: weight_t;
  end;

  -- An empty stage is all undefined. source is chosen as the update enters S0, data
  -- is the old value caught so far and in S4 the value being written.
  stage_t: record
    word: word_t;
    weight: weight_t;
    source: source_t;
    data: cell_t;
  end;

var
  lane_out: array[lane_t] of vote_t;
  group_in: array[lane_t] of vote_t;
  cluster: array[lane_t] of vote_t;
  queue: array[lane_t] of array[index_t] of entry_t;
  fill: array[lane_t] of fill_t;
  bank_ready: array[lane_t] of boolean;
  lane_ready: array[lane_t] of boolean;
  late_ready: array[lane_t] of boolean;
  grant: grant_t;
  last: ring_t;
  waited: array[lane_t] of wait_t;
  s0: stage_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  s4: stage_t;
  mem: array[word_t] of cell_t;
  ghost: array[word_t] of count_t;
  sent: count_t;

function saturate(a: 0..CELL_MAX + MERGE_LIMIT + VOTES): cell_t;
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

function in_flight(l: lane_t): boolean;
begin
  return grant = l;
end;

function requests(l: lane_t): boolean;
begin
  if FAULT = 3 then return fill[l] >= 1; endif;
  if FAULT = 9 then return fill[l] >= 2; endif;
  return fill[l] >= 2 | (fill[l] = 1 & !in_flight(l));
end;

-- Round-robin from the lane after the last one granted. The other lanes request as
-- they like, the modelled ones by their fill.
function may_grant(g: grant_t): boolean;
var x: ring_t;
begin
  for k := 1 to LANES + OTHER_LANES do
    x := (last + k) % (LANES + OTHER_LANES);
    if x = g then
      return x >= LANES | requests(x);
    endif;
    if x < LANES then
      if requests(x) then return false; endif;
    endif;
  endfor;
  return true;
end;

function ready_for(l: lane_t): boolean;
begin
  if FAULT = 7 then return late_ready[l]; endif;
  return lane_ready[l];
end;

function votes_in(a: vote_t; b: vote_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if a < WORDS then n := n + 1; endif;
  if b < WORDS then n := n + 1; endif;
  return n;
end;

function quiescent(): boolean;
begin
  for l: lane_t do
    if lane_out[l] != WORDS | group_in[l] != WORDS | cluster[l] != WORDS
       | fill[l] != 0 then
      return false;
    endif;
  endfor;
  return grant >= LANES
       & !busy(s0) & !busy(s1) & !busy(s2) & !busy(s3) & !busy(s4);
end;

startstate "reset"
begin
  for l: lane_t do
    lane_out[l] := WORDS;
    group_in[l] := WORDS;
    cluster[l] := WORDS;
    for i: index_t do undefine queue[l][i]; endfor;
    fill[l] := 0;
    bank_ready[l] := true;
    lane_ready[l] := true;
    if FAULT = 7 then late_ready[l] := true; else undefine late_ready[l]; endif;
    waited[l] := 0;
  endfor;
  grant := LANES + OTHER_LANES;
  last := LANES + OTHER_LANES - 1;
  undefine s0; undefine s1; undefine s2; undefine s3; undefine s4;
  for w: word_t do
    mem[w] := 0;
    ghost[w] := 0;
  endfor;
  sent := 0;
end;

-- vote0 and vote1 are what the lanes move into O, next_grant is the bank's grant in
-- this clock. junk is the EBR read data when the read meets a write of the same
-- word, which the DP16KD leaves undefined.
ruleset vote0: vote_t; vote1: vote_t; next_grant: grant_t; junk: cell_t do
rule "clock"
  (junk = 0 | (busy(s0) & s0.source = FROM_RAM & same_word(s0, s4)))
  & (vote0 = WORDS | ready_for(0))
  & (vote1 = WORDS | (ready_for(1) & !FILL_RUN))
  & sent + votes_in(vote0, vote1) <= VOTES
  & may_grant(next_grant)
==>
var
  update: stage_t;
  taken: entry_t;
  flying: boolean;
  vote: vote_t;
  merge: boolean;
  kept: fill_t;
  counted: fill_t;
  next_queue: array[index_t] of entry_t;
  next_s1: stage_t;
  next_s2: stage_t;
  next_s3: stage_t;
  next_s4: stage_t;
  old: cell_t;
begin
  -- in-flight entry into S0
  undefine update;
  undefine taken;
  if grant < LANES then
    assert fill[grant] > 0 "in-flight queue holds an entry";
    if FAULT != 6 then taken := queue[grant][0]; endif;
  endif;
  if FAULT = 6 & next_grant < LANES then
    if in_flight(next_grant) then
      taken := queue[next_grant][1];
    else
      taken := queue[next_grant][0];
    endif;
  endif;
  if !isundefined(taken.word) then
    update.word := taken.word;
    update.weight := taken.weight;
  endif;

  -- forward choice, nearest older write first
  if busy(update) then
    if same_word(update, s0) then
      update.source := AT_ADD;
    elsif same_word(update, s1) then
      update.source := INTO_S3;
    elsif same_word(update, s2) then
      update.source := INTO_S2;
    elsif same_word(update, s3) & FAULT != 5 then
      update.source := INTO_S1;
    else
      update.source := FROM_RAM;
    endif;
  endif;
  cover "back-to-back updates to one word"
    busy(update) & update.source = AT_ADD & grant < LANES;
  cover "forward on the read edge"
    busy(update) & same_word(update, s3);

  -- a requesting queue waits one round at most
  for l: lane_t do
    if requests(l) & next_grant != l then
      assert waited[l] < LANES + OTHER_LANES - 1 "requesting queue granted within a round";
      waited[l] := waited[l] + 1;
    else
      waited[l] := 0;
    endif;
  endfor;
  cover "regrant in the in-flight clock"
    next_grant < LANES & in_flight(next_grant);
  cover "requesting queue waits a whole round"
    !FILL_RUN | waited[0] = OTHER_LANES;

  -- the grant names an entry that is not in flight yet
  if next_grant < LANES then
    assert fill[next_grant] > (in_flight(next_grant) ? 1 : 0) "no entry granted twice";
  endif;

  -- queues: the in-flight entry leaves, then the vote in C merges into the newest
  -- entry or is pushed
  for m: lane_t do
    vote := cluster[m];
    flying := in_flight(m);
    merge := vote < WORDS & fill[m] > 0;
    if merge then
      merge := queue[m][fill[m] - 1].word = vote
               & queue[m][fill[m] - 1].weight < MERGE_LIMIT
               & (fill[m] > 1 | !flying | FAULT = 2);
    endif;
    cover "merge refused, newest entry in flight"
      FILL_RUN | vote < WORDS & fill[m] = 1 & flying
      & queue[m][0].word = vote & queue[m][0].weight < MERGE_LIMIT;
    cover "merge into an entry granted in this clock"
      FILL_RUN | merge & next_grant = m & fill[m] = (flying ? 2 : 1);
    cover "merge behind an entry in flight"
      FILL_RUN | merge & fill[m] >= 2 & flying;

    kept := 0;
    for i: index_t do undefine next_queue[i]; endfor;
    for i: index_t do
      if i < fill[m] & !(i = 0 & flying) then
        next_queue[kept] := queue[m][i];
        kept := kept + 1;
      endif;
    endfor;

    if merge then
      -- The merged weight is written at the newest entry's address, which S0 reads
      -- on the same edge when that entry is in flight.
      assert kept > 0 "merged entry stays in the queue";
      if kept > 0 then
        next_queue[kept - 1].weight := next_queue[kept - 1].weight + 1;
      endif;
    elsif vote < WORDS then
      assert kept < QUEUE_DEPTH "queue never overflows";
      next_queue[kept].word := vote;
      next_queue[kept].weight := 1;
      kept := kept + 1;
    endif;

    -- ready from the fill at the start of the clock
    if FAULT = 7 then late_ready[m] := lane_ready[m]; endif;
    lane_ready[m] := bank_ready[m];
    counted := fill[m];
    if READY_AFTER_POPS & flying then counted := counted - 1; endif;
    if FAULT = 1 then
      bank_ready[m] := counted <= QUEUE_DEPTH - QUEUE_MARGIN + 1;
    else
      bank_ready[m] := counted <= QUEUE_DEPTH - QUEUE_MARGIN;
    endif;

    queue[m] := next_queue;
    fill[m] := kept;

    cluster[m] := group_in[m];
    group_in[m] := lane_out[m];
    if m = 0 then lane_out[m] := vote0; else lane_out[m] := vote1; endif;
    if lane_out[m] < WORDS then
      ghost[lane_out[m]] := ghost[lane_out[m]] + 1;
      sent := sent + 1;
    endif;
  endfor;

  -- S4 write and add
  undefine next_s4;
  if busy(s3) then
    old := s3.data;
    if s3.source = AT_ADD & FAULT != 4 then old := s4.data; endif;
    next_s4.word := s3.word;
    next_s4.data := saturate(old + s3.weight);
  endif;

  next_s3 := s2;
  if busy(s2) & s2.source = INTO_S3 then next_s3.data := s4.data; endif;

  next_s2 := s1;
  if busy(s1) & s1.source = INTO_S2 then next_s2.data := s4.data; endif;

  -- read edge
  next_s1 := s0;
  if busy(s0) then
    switch s0.source
    case FROM_RAM:
      if same_word(s0, s4) then next_s1.data := junk; else next_s1.data := mem[s0.word]; endif;
    case INTO_S1:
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

  grant := next_grant;
  if next_grant < LANES + OTHER_LANES & FAULT != 8 then last := next_grant; endif;
end;
endruleset;

invariant "every vote counted exactly once"
  quiescent() -> forall w: word_t do mem[w] = saturate(ghost[w]) endforall;

liveness "drains to idle" !CHECK_DRAIN | quiescent();

cover "queue full" !FILL_RUN | fill[0] = QUEUE_DEPTH;
cover "lane held back by its ready bit" !lane_ready[0];
cover "read meets write to the same word" same_word(s0, s4);
cover "cell saturated" mem[0] = CELL_MAX;
