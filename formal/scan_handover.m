-- Frame N votes, the four-pass peak search and frame N+1 votes on one bank, one rule
-- firing a clock

const
  WORDS: 2;
  QUEUE: 3;
  PASSES: 4;
  CELL_MAX: 3;
  VOTES: 5;

  -- Registers a vote passes between the lane's O register and its queue. The third
  -- version has the group's input register G (1), the fourth and fifth add the
  -- cluster register C (2). The lanes' queues at the bank stand in one queue here.
  TRANSIT: 2;

  -- Idle registers of the fifth version: input_busy near the lanes and cluster_idle
  -- beside the banks, with the group flag a register of these. false gives the
  -- earlier versions' group flag, one register of G, C, the queue and the pipeline.
  LOCAL_FLAGS: true;

  -- start_idle is loaded while scan_waited is high (fifth version). false loads it
  -- while scan_pending is, as the earlier versions did.
  START_WAITED: true;

  -- The cluster takes the search's hold from a register of its own (fifth version).
  -- false holds the arbiter in the first clock of the search.
  HOLD_LATE: true;

  -- false takes G into the group flag directly in the clock in which the cluster
  -- registers take C, the queue and the pipeline, one register fewer on the G side
  INPUT_BUSY: true;

  -- false lets the search start with updates still in the bank pipeline, which is
  -- kept as a planted fault
  IDLE_SEES_PIPELINE: true;

  -- false leaves G out of the idle flags, a planted fault too
  IDLE_SEES_INPUT: true;

  -- false leaves the queue out of cluster_idle, a planted fault too
  IDLE_SEES_QUEUE: true;

  -- planted faults for the negative check
  --   1  scan_start on acc_idle alone, while a lane may still hold votes of frame N
  --   2  frame N+1 starts voting at the search start, and updates win the bank port
  --      over the search
  --   3  start_idle is taken whether or not a start is pending, so the search can
  --      start on a flag of a clock before scan_start
  FAULT: 0;

type
  word_t: 0..WORDS-1;
  cell_t: 0..CELL_MAX;
  count_t: 0..VOTES;
  frame_t: 0..1;
  pass_t: 0..PASSES-1;
  index_t: 0..WORDS;
  -- WORDS is an empty register
  held_t: 0..WORDS;
  transit_t: 0..TRANSIT-1;
  kind_t: enum { UPDATE, SEARCH, SEARCH_ZERO };
  source_t: enum { FROM_RAM, AT_S0, AT_S1, AT_S2, AT_S3 };
  choice_t: 0..WORDS;

  -- An empty stage is all undefined. data is the old value caught so far, and in S4
  -- the value being written.
  stage_t: record
    kind: kind_t;
    word: word_t;
    source: source_t;
    data: cell_t;
  end;

var
  frame: frame_t;
  lanes_done: boolean;
  scanning: boolean;
  scan_done: boolean;
  pass: pass_t;
  index: index_t;
  transit: array[transit_t] of held_t;
  queue: array[0..QUEUE-1] of word_t;
  fill: 0..QUEUE;
  -- grant register, so the oldest entry is in flight
  in_flight: boolean;
  hold: boolean;
  s0: stage_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  s4: stage_t;
  mem: array[word_t] of cell_t;
  ghost: array[frame_t] of array[word_t] of count_t;
  voted: array[frame_t] of count_t;
  late_votes: boolean;
  -- idle flags and the start handshake
  input_busy: boolean;
  cluster_idle: boolean;
  group_idle: boolean;
  acc_idle: boolean;
  start_idle: boolean;
  scan_pending: boolean;
  scan_waited: boolean;

function saturate(a: 0..CELL_MAX + VOTES): cell_t;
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

-- updates and clears write in S4, plain search reads do not
function writes(s: stage_t): boolean;
begin
  return busy(s) & s.kind != SEARCH;
end;

function same_written_word(s: stage_t; t: stage_t): boolean;
begin
  return writes(t) & same_word(s, t);
end;

function pipeline_empty(): boolean;
begin
  return !busy(s0) & !busy(s1) & !busy(s2) & !busy(s3) & !busy(s4);
end;

function transit_empty(): boolean;
begin
  return forall t: transit_t do transit[t] = WORDS endforall;
end;

function in_transit(): 0..TRANSIT;
var
  count: 0..TRANSIT;
begin
  count := 0;
  for t: transit_t do
    if transit[t] != WORDS then count := count + 1; endif;
  endfor;
  return count;
end;

-- what the group's input register holds
function input_held(): boolean;
begin
  return IDLE_SEES_INPUT & transit[0] != WORDS;
end;

-- C, the queue (an entry in flight included) and the bank pipeline, as a cluster
-- register sees them
function cluster_empty(): boolean;
begin
  return (TRANSIT = 1 | transit[TRANSIT - 1] = WORDS)
       & (fill = 0 | !IDLE_SEES_QUEUE)
       & (pipeline_empty() | !IDLE_SEES_PIPELINE);
end;

function search_active(): boolean;
begin
  return busy(s0) & s0.kind != UPDATE | busy(s1) & s1.kind != UPDATE
       | busy(s2) & s2.kind != UPDATE | busy(s3) & s3.kind != UPDATE
       | busy(s4) & s4.kind != UPDATE;
end;

function finished(): boolean;
begin
  return frame = 1 & lanes_done & fill = 0 & transit_empty() & pipeline_empty();
end;

startstate "frame N votes"
begin
  frame := 0;
  lanes_done := false;
  scanning := false;
  scan_done := false;
  pass := 0;
  index := 0;
  for t: transit_t do transit[t] := WORDS; endfor;
  for i: 0..QUEUE-1 do undefine queue[i]; endfor;
  fill := 0;
  in_flight := false;
  hold := false;
  undefine s0; undefine s1; undefine s2; undefine s3; undefine s4;
  for w: word_t do mem[w] := 0; ghost[0][w] := 0; ghost[1][w] := 0; endfor;
  voted[0] := 0;
  voted[1] := 0;
  late_votes := false;
  input_busy := false;
  cluster_idle := true;
  group_idle := true;
  acc_idle := true;
  start_idle := false;
  scan_pending := false;
  scan_waited := false;
end;

-- choice is the vote a lane presents in O, a vote for word choice or WORDS for none,
-- and finish has the lanes of the current frame finish their edges, which they may
-- do in the clock of their last vote. A vote passes TRANSIT registers, a clock each,
-- and is written into the queue at the end of its clock in the last. The lanes send
-- one only while the queue has room for it.
--
-- start is scan_start. It may come in any clock from the first one in which no lane
-- presents a vote, which is the earliest that the lanes can report. The frame control
-- also waits for acc_idle, which only delays it and is left out.
ruleset choice: choice_t; finish: boolean; start: boolean do
rule "clock"
  (choice = WORDS & !finish | !lanes_done | (FAULT = 1 & frame = 0 & scanning & !late_votes))
  & (choice = WORDS
     | (fill + in_transit() < QUEUE & voted[frame] < VOTES))
  & (!start
     | (frame = 0 & !scan_pending & !scanning & !scan_done
        & (lanes_done | (FAULT = 1 & voted[0] > 0 & acc_idle))))
==>
var
  search_start: boolean;
  held_off: boolean;
  next_in_flight: boolean;
  next_input_busy: boolean;
  next_cluster_idle: boolean;
  next_group_idle: boolean;
  next_acc_idle: boolean;
  next_start_idle: boolean;
  moving: array[transit_t] of held_t;
  next_s1: stage_t;
  next_s2: stage_t;
  next_s3: stage_t;
  next_s4: stage_t;
  old: cell_t;
  source_frame: frame_t;
  op: stage_t;
begin
  search_start := scan_pending & !scanning & start_idle;

  -- Idle flags, all from the registers at the start of the clock. A start in clock t
  -- sees the group of clock t - 3, so start_idle is loaded only while scan_waited
  -- shows that scan_start came no later than that clock.
  next_input_busy := input_held();
  next_cluster_idle := cluster_empty();
  if !LOCAL_FLAGS then
    next_group_idle := !input_held() & cluster_empty();
  elsif INPUT_BUSY then
    next_group_idle := !input_busy & cluster_idle;
  else
    next_group_idle := !input_held() & cluster_idle;
  endif;
  next_acc_idle := group_idle & !scanning & !scan_pending;
  if FAULT = 3 then
    next_start_idle := group_idle;
  elsif START_WAITED then
    next_start_idle := group_idle & scan_waited;
  else
    next_start_idle := group_idle & scan_pending;
  endif;

  -- The search takes the EBR output register, which is zero when the old value
  -- comes from a forward.
  if busy(s2) & s2.kind != UPDATE then
    if s2.source = FROM_RAM then old := s2.data; else old := 0; endif;
    assert old = saturate(ghost[0][s2.word]) "search reads exactly frame N's count";
  endif;

  -- bank pipeline. A clear zeroes the EBR and early forward values in S2, while the
  -- forwards caught in S2 and S3 still reach the add.
  undefine next_s4;
  if busy(s3) then
    old := s3.data;
    if s3.source = AT_S3 then old := s4.data; endif;
    next_s4.kind := s3.kind;
    next_s4.word := s3.word;
    switch s3.kind
    case UPDATE:
      next_s4.data := saturate(old + 1);
    case SEARCH:
      next_s4.data := old;
    case SEARCH_ZERO:
      next_s4.data := old;
    endswitch;
  endif;

  next_s3 := s2;
  if busy(s2) then
    if s2.kind = SEARCH_ZERO then next_s3.data := 0; endif;
    if s2.source = AT_S2 then next_s3.data := s4.data; endif;
  endif;

  next_s2 := s1;
  if busy(s1) & s1.source = AT_S1 then next_s2.data := s4.data; endif;

  next_s1 := s0;
  if busy(s0) then
    if same_written_word(s0, s1) then
      next_s1.source := AT_S3;
    elsif same_written_word(s0, s2) then
      next_s1.source := AT_S2;
    elsif same_written_word(s0, s3) then
      next_s1.source := AT_S1;
    elsif same_written_word(s0, s4) then
      next_s1.source := AT_S0;
    else
      next_s1.source := FROM_RAM;
    endif;
    switch next_s1.source
    case FROM_RAM:
      next_s1.data := mem[s0.word];
    case AT_S0:
      next_s1.data := s4.data;
    else
      next_s1.data := 0;
    endswitch;
  endif;

  if writes(s4) then mem[s4.word] := s4.data; endif;
  s4 := next_s4;
  s3 := next_s3;
  s2 := next_s2;
  s1 := next_s1;

  -- Bank port. S0 takes the entry in flight at the end of its clock, and the entry
  -- leaves the queue on the same edge. The search waits for its reads to leave the
  -- pipeline before the next pass.
  undefine op;
  if in_flight then
    assert !scanning | FAULT = 2 "no update enters the bank during the search";
    op.kind := UPDATE;
    op.word := queue[0];
    for i := 0 to QUEUE - 2 do
      if i + 1 < fill then queue[i] := queue[i + 1]; else undefine queue[i]; endif;
    endfor;
    undefine queue[QUEUE - 1];
    fill := fill - 1;
  elsif scanning & index < WORDS then
    op.word := index;
    if pass = PASSES - 1 then op.kind := SEARCH_ZERO; else op.kind := SEARCH; endif;
    index := index + 1;
  elsif scanning & index = WORDS & pass < PASSES - 1 & !search_active() then
    pass := pass + 1;
    index := 0;
  endif;
  s0 := op;

  -- Registered grant of the queue's next entry, which is the one behind the oldest
  -- while that is in flight. The hold keeps the arbiter off during the search.
  if HOLD_LATE then held_off := hold; else held_off := scanning; endif;
  next_in_flight := fill > 0 & (!held_off | FAULT = 2);
  hold := scanning;

  -- frame sequence
  if scanning & index = WORDS & pass = PASSES - 1 & !search_active() then
    scanning := false;
    scan_done := true;
  endif;

  -- C into the queue, then G into C
  if transit[TRANSIT - 1] != WORDS then
    queue[fill] := transit[TRANSIT - 1];
    fill := fill + 1;
  endif;
  moving := transit;
  for t: transit_t do
    if t > 0 then transit[t] := moving[t - 1]; endif;
  endfor;

  -- votes; in fault 1 a lane that was still busy votes into frame N during the search
  transit[0] := choice;
  if choice < WORDS then
    source_frame := frame;
    if FAULT = 1 & scanning & frame = 0 then late_votes := true; endif;
    ghost[source_frame][choice] := ghost[source_frame][choice] + 1;
    voted[source_frame] := voted[source_frame] + 1;
  endif;
  if finish then lanes_done := true; endif;

  -- flag registers and the start handshake
  in_flight := next_in_flight;
  input_busy := next_input_busy;
  cluster_idle := next_cluster_idle;
  group_idle := next_group_idle;
  acc_idle := next_acc_idle;
  start_idle := next_start_idle;
  scan_waited := scan_pending;
  scan_pending := start | (scan_pending & !search_start);

  if search_start then
    scanning := true;
    pass := 0;
    index := 0;
    if FAULT = 2 then
      frame := 1;
      lanes_done := false;
    endif;
  endif;

  if frame = 0 & scan_done then
    frame := 1;
    lanes_done := false;
  endif;
end;
endruleset;

invariant "frame N+1 ends with exactly its own votes"
  finished() & scan_done -> forall w: word_t do mem[w] = saturate(ghost[1][w]) endforall;

invariant "an entry in flight is in the queue"
  in_flight -> fill > 0;

liveness "frame N+1 finishes" finished() & scan_done;

cover "frame N update in flight after the lanes finish"
  frame = 0 & lanes_done & fill = 0 & busy(s3) & s3.kind = UPDATE;
cover "frame N+1 update to a word that held frame N votes"
  frame = 1 & busy(s3) & s3.kind = UPDATE & ghost[0][s3.word] > 0;
cover "lanes finished with frame N's last vote in transit and the rest idle"
  frame = 0 & lanes_done & !scanning & !transit_empty() & fill = 0 & pipeline_empty();
cover "scan_start pending while frame N's last vote waits in the queue and the bank is idle"
  frame = 0 & scan_pending & fill > 0 & pipeline_empty();
cover "scan_start in the clock in which frame N's last vote is in G"
  frame = 0 & scan_pending & !scan_waited & !scanning & transit[0] = WORDS
  & (TRANSIT = 1 & fill = 1 | TRANSIT = 2 & transit[TRANSIT - 1] != WORDS & fill = 0)
  & pipeline_empty();
cover "entry waiting behind one in flight"
  in_flight & fill > 1;
