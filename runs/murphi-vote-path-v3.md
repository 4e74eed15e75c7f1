# Murphi models of the vote path, third version

`make -C formal model` and `make -C formal model-negative` on commit f2da348 with
rumur (15 threads, machine load 13 to 38 from other jobs). The models follow the
third version clock by clock: two lane FIFOs of depth 4 whose slot 1 requests only
while the head is in flight, the group input register with a `vote_ready` margin of
three, one bank with S0 to S4 and its forward choice, and a third target for the
other banks. doc/vote_path.rst, "Model checking", says what they leave out.

| Run | Properties | States | Search |
| --- | --- | --- | --- |
| bank_pipeline | every vote counted once, no FIFO overflow | 6,471,467 | 102 s |
| bank_pipeline_drain | drains to idle, two more votes | 164,271 | 26 s |
| bank_pipeline_no_mask | as bank_pipeline, without the bank's mask (the RTL's rule) | 6,287,199 | 101 s |
| scan_handover | search reads frame N's counts, frame N+1 keeps its own votes | 392,211 | 5 s |

`make -C formal model` took 248 s. Every cover is hit. To stay under five minutes
the bank model starts with one lane full (two entries in its FIFO, one in the input
register, `vote_ready` still high); with both lanes full it passed 55 million states
in 15 minutes and was stopped, so states with both FIFOs full at once are left out.
The drain check runs with two votes (three took 230 s for 1,178,502 states).

`make -C formal model-negative` caught all 13 planted faults in 193 s, among them
the third version's own (`slot_one_waiting`: slot 1 requests behind a waiting head,
caught by the one-grant-per-head assertion), a margin of two (`ready_margin_2`: the
FIFO overflows, 47,893 states) and idle blind to the input register
(`scan_handover_idle_blind_input`: the search misses the last vote, 9,540 states).
Each counterexample is a case in tests/cases/votes, replayed by the cycle model and
the accumulator unit testbench.

Not covered here: the RTL testbench cannot see a margin of two at depths 8 and 16,
because the queue RAM has one spare entry (16 behind the head); the model and the
cycle model catch it.
