-- Lane output, group input and cluster registers, queues at a cluster of two banks,
-- the banks' grants and pipelines, one rule firing a clock

const
  LANES: 2;

  -- Two banks are the smallest cluster in which a waiting head holds back an entry
  -- for another bank. The rules below are written for two.
  BANKS: 2;

  -- Bank 0 holds words 0 to BANK0_WORDS - 1 and bank 1 words 0 to BANK1_WORDS - 1,
  -- with BANK1_WORDS at most BANK0_WORDS. A cell is numbered through bank 0 first.
  BANK0_WORDS: 2;
  BANK1_WORDS: 1;
  CELLS: BANK0_WORDS + BANK1_WORDS;

  -- Other lanes take turns in bank 0's round-robin only. Their requests are free
  -- choices, and what they are granted enters bank 0's S0 as an update of a word the
  -- model does not hold. The fill run needs all six.
  OTHER_LANES: 0;
  RING: LANES + OTHER_LANES;

  -- the depth scaled down from 16 to one entry above the margin
  QUEUE_MARGIN: 6;
  QUEUE_DEPTH: 7;

  -- MERGE_LIMIT stands for the 5-bit entry weight (31) and CELL_MAX for the 12-bit
  -- cell (4,095), kept small so that merge refusal and saturation are reached
  MERGE_LIMIT: 2;
  CELL_MAX: 3;

  -- votes sent by both lanes together after reset
  VOTES: 5;

  -- A fill run keeps lane 1 silent and covers a full queue. It runs with no merges,
  -- because merges only lower the fill, and with the other lanes. It cuts the votes
  -- for bank 1 to FILL_BANK1_VOTES. An entry for that free bank leaves no later
  -- than one for bank 0 would, and with no limit the run took far too long.
  FILL_RUN: false;
  FILL_BANK1_VOTES: 1;

  -- planted faults for the negative check
  --   1  queue_ready set while the queue holds QUEUE_DEPTH - QUEUE_MARGIN + 1 entries
  --   2  the merge compares word and weight but not the bank
  --   3  a queue in flight requests the bank of its oldest entry, not the next one
  --   4  the in-flight flag is bank 0's grant only
  --   5  S0 takes the entry at the end of the grant clock
  --   6  a vote merges into the newest entry while it is in flight
  --   7  a queue whose only entry is in flight keeps requesting
  --   8  no forward from S4 into the add (distance 1)
  --   9  no forward on the read edge (distance 4), the read meets the write
  --  10  the ready bit passes one more register on its way to the lane
  --  11  the round-robin pointers never move, so the lane after them always wins
  --  12  a queue with a single entry does not request
  --  13  the entry behind the oldest also requests while the oldest waits
  FAULT: 0;

  -- The drain check is a liveness property whose proof takes far longer than the
  -- search, so it runs only with fewer votes.
  CHECK_DRAIN: false;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  -- BANKS is no request
  request_t: 0..BANKS;
  ring_t: 0..RING-1;
  -- RING is no grant
  grant_t: 0..RING;
  wait_t: 0..RING-1;
  index_t: 0..QUEUE_DEPTH-1;
  fill_t: 0..QUEUE_DEPTH;
  word_t: 0..BANK0_WORDS-1;
  cell_index_t: 0..CELLS-1;
  -- CELLS is no vote
  vote_t: 0..CELLS;
  weight_t: 1..MERGE_LIMIT;
  cell_t: 0..CELL_MAX;
  count_t: 0..VOTES;
  source_t: enum { FROM_RAM, INTO_S1, INTO_S2, INTO_S3, AT_ADD };

  entry_t: record
    bank: bank_t;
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

  pipe_t: array[bank_t] of stage_t;

var
  lane_out: array[lane_t] of vote_t;
  group_in: array[lane_t] of vote_t;
  cluster: array[lane_t] of vote_t;
  queue: array[lane_t] of array[index_t] of entry_t;
  fill: array[lane_t] of fill_t;
  queue_ready: array[lane_t] of boolean;
  lane_ready: array[lane_t] of boolean;
  late_ready: array[lane_t] of boolean;
  grant: array[bank_t] of grant_t;
  last: array[bank_t] of ring_t;
  waited: array[lane_t] of wait_t;
  s0: pipe_t;
  s1: pipe_t;
  s2: pipe_t;
  s3: pipe_t;
  s4: pipe_t;
  mem: array[bank_t] of array[word_t] of cell_t;
  ghost: array[cell_index_t] of count_t;
  sent: count_t;
  sent1: count_t;

function bank_of(c: cell_index_t): bank_t;
begin
  if c < BANK0_WORDS then return 0; else return 1; endif;
end;

function word_of(c: cell_index_t): word_t;
begin
  if c < BANK0_WORDS then return c; else return c - BANK0_WORDS; endif;
end;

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

-- what the queue sees
function in_flight(l: lane_t): boolean;
begin
  if FAULT = 4 then return grant[0] = l; endif;
  return grant[0] = l | grant[1] = l;
end;

-- what the banks did, for the assertions
function granted_before(l: lane_t): boolean;
begin
  return grant[0] = l | grant[1] = l;
end;

function request(l: lane_t): request_t;
var next: 0..1;
begin
  if in_flight(l) then next := 1; else next := 0; endif;
  if FAULT = 7 & fill[l] = 1 then next := 0; endif;
  if FAULT = 12 & fill[l] = 1 then return BANKS; endif;
  if fill[l] <= next then return BANKS; endif;
  if FAULT = 3 then return queue[l][0].bank; endif;
  return queue[l][next].bank;
end;

function requests(l: lane_t; b: bank_t): boolean;
begin
  if FAULT = 13 & !in_flight(l) & fill[l] >= 2 then
    if queue[l][1].bank = b then return true; endif;
  endif;
  return request(l) = b;
end;

-- Round-robin from the lane after the last one granted
function winner(b: bank_t): grant_t;
var x: ring_t;
begin
  for k := 1 to RING do
    x := (last[b] + k) % RING;
    if x < LANES then
      if requests(x, b) then return x; endif;
    endif;
  endfor;
  return RING;
end;

-- The other lanes request bank 0 as they like. Other lane o wins when it comes
-- before every modelled lane that requests.
function other_wins(o: 0..OTHER_LANES): boolean;
var x: ring_t;
begin
  if o = 0 then return false; endif;
  for k := 1 to RING do
    x := (last[0] + k) % RING;
    if x = LANES + o - 1 then return true; endif;
    if x < LANES then
      if requests(x, 0) then return false; endif;
    endif;
  endfor;
  return false;
end;

-- A bank's round is its lanes less the waiting one.
function round(b: bank_t): wait_t;
begin
  if b = 0 then return RING - 1; else return LANES - 1; endif;
end;

function waits_behind(l: lane_t; grant0: grant_t; grant1: grant_t): boolean;
var next: 0..1; b: bank_t;
begin
  if granted_before(l) then next := 1; else next := 0; endif;
  if fill[l] < next + 2 then return false; endif;
  b := queue[l][next].bank;
  return queue[l][next + 1].bank != b
         & (b = 0 ? grant0 : grant1) < RING & (b = 0 ? grant0 : grant1) != l;
end;

function ready_for(l: lane_t): boolean;
begin
  if FAULT = 10 then return late_ready[l]; endif;
  return lane_ready[l];
end;

function votes_in(a: vote_t; b: vote_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if a < CELLS then n := n + 1; endif;
  if b < CELLS then n := n + 1; endif;
  return n;
end;

function bank1_votes(a: vote_t; b: vote_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if a < CELLS then if bank_of(a) = 1 then n := n + 1; endif; endif;
  if b < CELLS then if bank_of(b) = 1 then n := n + 1; endif; endif;
  return n;
end;

function read_meets_write(): boolean;
begin
  return exists b: bank_t do
    busy(s0[b]) & s0[b].source = FROM_RAM & same_word(s0[b], s4[b])
  endexists;
end;

function quiescent(): boolean;
begin
  for l: lane_t do
    if lane_out[l] != CELLS | group_in[l] != CELLS | cluster[l] != CELLS
       | fill[l] != 0 then
      return false;
    endif;
  endfor;
  for b: bank_t do
    if grant[b] < LANES | busy(s0[b]) | busy(s1[b]) | busy(s2[b]) | busy(s3[b])
       | busy(s4[b]) then
      return false;
    endif;
  endfor;
  return true;
end;

startstate "reset"
begin
  for l: lane_t do
    lane_out[l] := CELLS;
    group_in[l] := CELLS;
    cluster[l] := CELLS;
    for i: index_t do undefine queue[l][i]; endfor;
    fill[l] := 0;
    queue_ready[l] := true;
    lane_ready[l] := true;
    if FAULT = 10 then late_ready[l] := true; else undefine late_ready[l]; endif;
    waited[l] := 0;
  endfor;
  for b: bank_t do
    grant[b] := RING;
    last[b] := RING - 1;
    for w: word_t do mem[b][w] := 0; endfor;
  endfor;
  undefine s0; undefine s1; undefine s2; undefine s3; undefine s4;
  for c: cell_index_t do ghost[c] := 0; endfor;
  sent := 0;
  sent1 := 0;
end;

-- vote0 and vote1 are what the lanes move into O, and other is the other lane that
-- bank 0 grants in this clock (0 for none). junk is the EBR read data when the read
-- meets a write of the same word, which the DP16KD leaves undefined. Both banks
-- share it, which can only matter when a forward is missing.
ruleset vote0: vote_t; vote1: vote_t; other: 0..OTHER_LANES; junk: cell_t do
rule "clock"
  (junk = 0 | read_meets_write())
  & (vote0 = CELLS | ready_for(0))
  & (vote1 = CELLS | (ready_for(1) & !FILL_RUN))
  & sent + votes_in(vote0, vote1) <= VOTES
  & (!FILL_RUN | sent1 + bank1_votes(vote0, vote1) <= FILL_BANK1_VOTES)
  & (other = 0 | other_wins(other))
==>
var
  next_grant: array[bank_t] of grant_t;
  update: pipe_t;
  taken: entry_t;
  g: grant_t;
  wanted: request_t;
  newest: entry_t;
  vote: vote_t;
  merge: boolean;
  kept: fill_t;
  next_queue: array[index_t] of entry_t;
  next_s1: pipe_t;
  next_s2: pipe_t;
  next_s3: pipe_t;
  next_s4: pipe_t;
  old: cell_t;
begin
  for b: bank_t do next_grant[b] := winner(b); endfor;
  if other > 0 then next_grant[0] := LANES + other - 1; endif;

  -- in-flight entries into S0
  undefine update;
  for b: bank_t do
    undefine taken;
    g := grant[b];
    if g < LANES then
      assert fill[g] > 0 "in-flight queue holds an entry";
      assert queue[g][0].bank = b "in-flight entry is for the granting bank";
      if FAULT != 5 then taken := queue[g][0]; endif;
    endif;
    g := next_grant[b];
    if FAULT = 5 & g < LANES then
      if in_flight(g) then taken := queue[g][1]; else taken := queue[g][0]; endif;
    endif;
    if !isundefined(taken.word) then
      update[b].word := taken.word;
      update[b].weight := taken.weight;
    endif;

    -- forward choice, nearest older write first
    if busy(update[b]) then
      if same_word(update[b], s0[b]) then
        update[b].source := AT_ADD;
      elsif same_word(update[b], s1[b]) then
        update[b].source := INTO_S3;
      elsif same_word(update[b], s2[b]) then
        update[b].source := INTO_S2;
      elsif same_word(update[b], s3[b]) & FAULT != 9 then
        update[b].source := INTO_S1;
      else
        update[b].source := FROM_RAM;
      endif;
    endif;
    cover "back-to-back updates to one word"
      busy(update[b]) & update[b].source = AT_ADD & grant[b] < LANES;
    cover "forward on the read edge"
      busy(update[b]) & same_word(update[b], s3[b]);
  endfor;

  -- grants
  assert next_grant[0] >= LANES | next_grant[0] != next_grant[1]
    "no queue granted by both banks";
  for b: bank_t do
    g := next_grant[b];
    if g < LANES then
      assert fill[g] > (granted_before(g) ? 1 : 0) "no entry granted twice";
    endif;
  endfor;
  cover "both banks grant in one clock"
    next_grant[0] < RING & next_grant[1] < RING;

  -- A queue's request is for one entry until it is granted, so it waits for that
  -- bank's round only.
  for l: lane_t do
    wanted := request(l);
    if wanted < BANKS & next_grant[wanted] != l then
      assert waited[l] < round(wanted) "requesting queue granted within its bank's round";
      waited[l] := waited[l] + 1;
    else
      waited[l] := 0;
    endif;
  endfor;
  -- Lane 1 is silent in the fill run, so there a round is the other lanes.
  cover "requesting queue waits a whole round"
    exists l: lane_t do
      waited[l] > 0 & waited[l] = (FILL_RUN ? OTHER_LANES : LANES - 1)
    endexists;
  cover "next entry waits for a busy bank, the one behind it is for the other bank"
    exists l: lane_t do
      waits_behind(l, next_grant[0], next_grant[1])
    endexists;
  -- The two-lane runs reach the cover above only with the oldest entry in flight,
  -- so the oldest entry itself waits only behind the other lanes of the fill runs.
  cover "oldest entry waits for a busy bank, the next is for the other bank"
    !FILL_RUN | exists l: lane_t do
      !granted_before(l) & waits_behind(l, next_grant[0], next_grant[1])
    endexists;
  cover "regrant by the same bank in the in-flight clock"
    exists b: bank_t do grant[b] < LANES & next_grant[b] = grant[b] endexists;
  cover "regrant by the other bank in the in-flight clock"
    exists b: bank_t do grant[b] < LANES & next_grant[1 - b] = grant[b] endexists;

  -- queues: the in-flight entry leaves, then the vote in C merges into the newest
  -- entry or is pushed
  for m: lane_t do
    vote := cluster[m];
    undefine newest;
    if fill[m] > 0 then newest := queue[m][fill[m] - 1]; endif;
    merge := vote < CELLS & fill[m] > 0;
    if merge then
      merge := newest.word = word_of(vote)
               & (newest.bank = bank_of(vote) | FAULT = 2)
               & newest.weight < MERGE_LIMIT
               & (fill[m] > 1 | !in_flight(m) | FAULT = 6);
    endif;
    cover "merge refused, newest entry for the other bank"
      FILL_RUN | vote < CELLS & fill[m] > 0 & newest.word = word_of(vote)
      & newest.bank != bank_of(vote) & newest.weight < MERGE_LIMIT
      & (fill[m] > 1 | !in_flight(m));
    cover "merge refused, newest entry in flight"
      FILL_RUN | vote < CELLS & fill[m] = 1 & in_flight(m)
      & newest.bank = bank_of(vote) & newest.word = word_of(vote)
      & newest.weight < MERGE_LIMIT;
    cover "merge into an entry granted in this clock"
      FILL_RUN | merge & (next_grant[0] = m | next_grant[1] = m)
      & fill[m] = (in_flight(m) ? 2 : 1);
    cover "merge behind an entry in flight"
      FILL_RUN | merge & fill[m] >= 2 & in_flight(m);

    -- The merged weight is written at the newest entry's address, which S0 reads on
    -- the same edge when that entry is in flight.
    if merge then
      assert fill[m] > 1 | !granted_before(m) "merged entry stays in the queue";
    endif;

    kept := 0;
    for i: index_t do undefine next_queue[i]; endfor;
    for i: index_t do
      if i < fill[m] & !(i = 0 & in_flight(m)) then
        next_queue[kept] := queue[m][i];
        kept := kept + 1;
      endif;
    endfor;

    if merge then
      if kept > 0 then
        next_queue[kept - 1].weight := next_queue[kept - 1].weight + 1;
      endif;
    elsif vote < CELLS then
      assert kept < QUEUE_DEPTH "queue never overflows";
      next_queue[kept].bank := bank_of(vote);
      next_queue[kept].word := word_of(vote);
      next_queue[kept].weight := 1;
      kept := kept + 1;
    endif;

    -- ready from the fill at the start of the clock
    if FAULT = 10 then late_ready[m] := lane_ready[m]; endif;
    lane_ready[m] := queue_ready[m];
    if FAULT = 1 then
      queue_ready[m] := fill[m] <= QUEUE_DEPTH - QUEUE_MARGIN + 1;
    else
      queue_ready[m] := fill[m] <= QUEUE_DEPTH - QUEUE_MARGIN;
    endif;

    queue[m] := next_queue;
    fill[m] := kept;

    cluster[m] := group_in[m];
    group_in[m] := lane_out[m];
    if m = 0 then lane_out[m] := vote0; else lane_out[m] := vote1; endif;
    if lane_out[m] < CELLS then
      ghost[lane_out[m]] := ghost[lane_out[m]] + 1;
      sent := sent + 1;
      if FILL_RUN & bank_of(lane_out[m]) = 1 then sent1 := sent1 + 1; endif;
    endif;
  endfor;

  -- bank pipelines
  undefine next_s4;
  for b: bank_t do
    -- S4 write and add
    if busy(s3[b]) then
      old := s3[b].data;
      if s3[b].source = AT_ADD & FAULT != 8 then old := s4[b].data; endif;
      next_s4[b].word := s3[b].word;
      next_s4[b].data := saturate(old + s3[b].weight);
    endif;

    next_s3[b] := s2[b];
    if busy(s2[b]) & s2[b].source = INTO_S3 then next_s3[b].data := s4[b].data; endif;

    next_s2[b] := s1[b];
    if busy(s1[b]) & s1[b].source = INTO_S2 then next_s2[b].data := s4[b].data; endif;

    -- read edge
    next_s1[b] := s0[b];
    if busy(s0[b]) then
      switch s0[b].source
      case FROM_RAM:
        if same_word(s0[b], s4[b]) then
          next_s1[b].data := junk;
        else
          next_s1[b].data := mem[b][s0[b].word];
        endif;
      case INTO_S1:
        next_s1[b].data := s4[b].data;
      else
        next_s1[b].data := 0;
      endswitch;
    endif;

    if busy(s4[b]) then mem[b][s4[b].word] := s4[b].data; endif;
  endfor;
  s4 := next_s4;
  s3 := next_s3;
  s2 := next_s2;
  s1 := next_s1;
  s0 := update;

  grant := next_grant;
  if FAULT != 11 then
    for b: bank_t do
      if next_grant[b] < RING then last[b] := next_grant[b]; endif;
    endfor;
  endif;
end;
endruleset;

invariant "every vote counted exactly once"
  quiescent() -> forall c: cell_index_t do
    mem[bank_of(c)][word_of(c)] = saturate(ghost[c])
  endforall;

liveness "drains to idle" !CHECK_DRAIN | quiescent();

cover "queue full" !FILL_RUN | fill[0] = QUEUE_DEPTH;
cover "lane held back by its ready bit" !lane_ready[0];
cover "read meets write to the same word"
  exists b: bank_t do same_word(s0[b], s4[b]) endexists;
cover "cell saturated" mem[0][0] = CELL_MAX;
