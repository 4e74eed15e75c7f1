-- Handover between frame N's voting, the four-pass peak search with its clearing pass,
-- and frame N+1's voting, on one bank with two words. Search reads and clears travel
-- the bank pipeline like updates and take part in the forwarding.

const
  WORDS: 2;
  QUEUE: 3;
  PASSES: 4;
  CELL_MAX: 3;
  VOTES: 5;

  -- false lets the search start with updates still in the bank pipeline
  IDLE_SEES_PIPELINE: true;

  -- planted faults for the negative check
  --   1  scan_start on acc_idle alone, while a lane may still hold votes of frame N
  --   2  frame N+1 starts voting at scan_start, and updates win the bank port over
  --      the search
  --   3  the search reads the EBR directly, outside the forward compare (fails only
  --      with IDLE_SEES_PIPELINE false)
  FAULT: 0;

type
  word_t: 0..WORDS-1;
  cell_t: 0..CELL_MAX;
  count_t: 0..VOTES;
  frame_t: 0..1;
  pass_t: 0..PASSES-1;
  index_t: 0..WORDS;
  kind_t: enum { UPDATE, SEARCH, SEARCH_ZERO };
  choice_t: 0..WORDS+1;

  -- an empty stage is all undefined, and data holds the written value in S4
  stage_t: record
    kind: kind_t;
    word: word_t;
    data: cell_t;
  end;

var
  frame: frame_t;
  lanes_done: boolean;
  scanning: boolean;
  scan_done: boolean;
  pass: pass_t;
  index: index_t;
  queue: array[0..QUEUE-1] of word_t;
  fill: 0..QUEUE;
  s0: stage_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  s4: stage_t;
  mem: array[word_t] of cell_t;
  ghost: array[frame_t] of array[word_t] of count_t;
  voted: array[frame_t] of count_t;
  late_votes: boolean;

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

function pipeline_empty(): boolean;
begin
  return !busy(s0) & !busy(s1) & !busy(s2) & !busy(s3) & !busy(s4);
end;

function acc_idle(): boolean;
begin
  if !IDLE_SEES_PIPELINE then return fill = 0; endif;
  return fill = 0 & pipeline_empty();
end;

function search_active(): boolean;
begin
  return busy(s0) & s0.kind != UPDATE | busy(s1) & s1.kind != UPDATE
       | busy(s2) & s2.kind != UPDATE | busy(s3) & s3.kind != UPDATE
       | busy(s4) & s4.kind != UPDATE;
end;

function finished(): boolean;
begin
  return frame = 1 & lanes_done & acc_idle() & pipeline_empty();
end;

startstate "frame N votes"
begin
  frame := 0;
  lanes_done := false;
  scanning := false;
  scan_done := false;
  pass := 0;
  index := 0;
  for i: 0..QUEUE-1 do undefine queue[i]; endfor;
  fill := 0;
  undefine s0; undefine s1; undefine s2; undefine s3; undefine s4;
  for w: word_t do mem[w] := 0; ghost[0][w] := 0; ghost[1][w] := 0; endfor;
  voted[0] := 0;
  voted[1] := 0;
  late_votes := false;
end;

-- choice: a vote for word choice, WORDS for no vote this clock, WORDS + 1 for the lanes
-- of the current frame finishing their edges
ruleset choice: choice_t; junk: cell_t do
rule "clock"
  (junk = 0 | (FAULT = 3 & same_word(s0, s4) & s0.kind != UPDATE))
  & (choice = WORDS | !lanes_done | (FAULT = 1 & frame = 0 & scanning & !late_votes))
  & (choice >= WORDS | (fill < QUEUE & voted[frame] < VOTES))
==>
var
  next_s1: stage_t;
  next_s2: stage_t;
  next_s3: stage_t;
  next_s4: stage_t;
  base: cell_t;
  source_frame: frame_t;
  op: stage_t;
begin
  -- bank pipeline
  undefine next_s4;
  if busy(s3) then
    base := s3.data;
    if same_word(s4, s3) then base := s4.data; endif;
    next_s4.kind := s3.kind;
    next_s4.word := s3.word;
    switch s3.kind
    case UPDATE:
      next_s4.data := saturate(base + 1);
    case SEARCH:
      assert base = saturate(ghost[0][s3.word]) "search reads exactly frame N's count";
      next_s4.data := base;
    case SEARCH_ZERO:
      assert base = saturate(ghost[0][s3.word]) "search reads exactly frame N's count";
      next_s4.data := 0;
    endswitch;
  endif;

  next_s3 := s2;
  if same_word(s4, s2) then next_s3.data := s4.data; endif;

  next_s2 := s1;
  if same_word(s4, s1) & !(FAULT = 3 & s1.kind != UPDATE) then
    next_s2.data := s4.data;
  endif;

  next_s1 := s0;
  if busy(s0) then
    if same_word(s4, s0) then
      if FAULT = 3 & s0.kind != UPDATE then
        next_s1.data := junk;
      else
        next_s1.data := s4.data;
      endif;
    else
      next_s1.data := mem[s0.word];
    endif;
  endif;

  -- A search read does not write, so S4 writes only updates and clears.
  if busy(s4) & s4.kind != SEARCH then mem[s4.word] := s4.data; endif;
  s4 := next_s4;
  s3 := next_s3;
  s2 := next_s2;
  s1 := next_s1;

  -- bank port: the search has it while scanning, otherwise the oldest queued update
  undefine op;
  if scanning & index < WORDS & !(FAULT = 2 & fill > 0) then
    op.word := index;
    if pass = PASSES - 1 then op.kind := SEARCH_ZERO; else op.kind := SEARCH; endif;
    if index = WORDS - 1 & pass < PASSES - 1 then
      pass := pass + 1;
      index := 0;
    else
      index := index + 1;
    endif;
  elsif fill > 0 then
    op.kind := UPDATE;
    op.word := queue[0];
    for i := 0 to QUEUE - 2 do
      if i + 1 < fill then queue[i] := queue[i + 1]; else undefine queue[i]; endif;
    endfor;
    undefine queue[QUEUE - 1];
    fill := fill - 1;
  endif;
  s0 := op;

  -- frame sequence
  if scanning & index = WORDS & !search_active() then
    scanning := false;
    scan_done := true;
  endif;

  -- votes; in fault 1 a lane that was still busy votes into frame N during the search
  if choice < WORDS then
    source_frame := frame;
    if FAULT = 1 & scanning & frame = 0 then late_votes := true; endif;
    queue[fill] := choice;
    fill := fill + 1;
    ghost[source_frame][choice] := ghost[source_frame][choice] + 1;
    voted[source_frame] := voted[source_frame] + 1;
  elsif choice = WORDS + 1 then
    lanes_done := true;
  endif;

  if frame = 0 & !scanning & !scan_done
     & (lanes_done | (FAULT = 1 & voted[0] > 0)) & acc_idle() then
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

liveness "frame N+1 finishes" finished() & scan_done;

cover "frame N update in flight after the lanes finish"
  frame = 0 & lanes_done & fill = 0 & busy(s3) & s3.kind = UPDATE;
cover "frame N+1 update to a word that held frame N votes"
  frame = 1 & busy(s3) & s3.kind = UPDATE & ghost[0][s3.word] > 0;
