# Murphi model of the vote path, fourth version

`formal/bank_queues.m` models the fourth version (queues at the banks) before its
RTL. Two lanes send through O, G and C into their queues at one bank with two
words, and the bank has the per-lane ready register, the lane's copy a clock later,
the registered round-robin grant, the in-flight clock with its regrant, and S0 to S4
with the third version's forwards. `QUEUE_MARGIN` is 6, the depth is scaled to 7,
the merge limit to 2 and the cell to 3. doc/vote_path.rst, "Model checking", says
what the model leaves out.

The thirteen `bank_queues` lines of `make -C formal model` and `model-negative` were
run through `check.sh` with `BUILD` set to a folder outside the tree, rumur
v2025.02.02-1 and `gcc -O2 -mcx16`. The checker was held to three cores with
`taskset -c 12-14` (15 threads, as rumur chose), with a machine load of 13 to 19
from other jobs. The other models' lines were not run here.

## Passing runs

```
bank_queues: pass, 10414097 states, 21646101 rules fired
bank_queues_drain: pass, 477587 states, 815699 rules fired
bank_queues_fill: pass, 271487 states, 1856296 rules fired
bank_queues_fill_after_pops: pass, 403199 states, 2888892 rules fired
	cover "queue full" hit 19 times                      (bank_queues_fill)
	cover "requesting queue waits a whole round" hit 1678 times
```

| Run | Constants | States | Search | Wall |
| --- | --- | --- | --- | --- |
| bank_queues | two lanes send, 7 votes | 10,414,097 | 204 s | 207 s |
| bank_queues_drain | as above, 5 votes, liveness | 477,587 | 56 s | 59 s |
| bank_queues_fill | lane 0 alone, 6 other lanes, 1 word, no merges, 16 votes, liveness | 271,487 | 34 s | 37 s |
| bank_queues_fill_after_pops | as fill, ready from the fill less the leaving entry | 403,199 | 52 s | 55 s |

Search is rumur's own figure, wall includes generation and compilation. All
thirteen lines took 398 s. Every cover was hit.

## Cutting down

The first version of the model had the six other lanes in every run. With two
words and both lanes sending it grew about sevenfold a vote:

| Votes | States | Search |
| --- | --- | --- |
| 3 | 87,378 | 4 s |
| 4 | 753,126 | 39 s |
| 5 | 5,073,490 | 262 s |
| 6 | stopped at 300 s, 7,670,000 explored | |

The runs of 3 to 5 votes ended only on the unhit full-queue cover, which needs more
votes. A fill run with two words and lane 0 alone was stopped at 300 s too. So the main
run has no other lanes (two lanes, 7 votes, 188 s at first), and the fill run keeps
them but has one word and a merge limit of 1, where every vote is pushed. Merges
only lower the fill, so that is the hardest input for the margin.

The other lanes are needed for the margin. With `FAULT=1` (ready at one entry more)
and lane 1 silent, the fill configuration at 16 votes did not overflow with 0, 3, 4
or 5 other lanes (24,448 to 333,769 states), nor did both lanes with no other lanes
at 12 votes (685,498 states). With six it overflowed. A queue goes six clocks
without a pop only when six other lanes take the bank in turn. At 8 votes the fill
run did not overflow under the two margin faults either. The reset pointer gives
lane 0 the first grant, so all six other lanes can come before it only after it has
been granted once, which takes more votes. With 10 votes and more it did.

## Planted faults

```
bank_queues_margin_short: caught as expected, ... queue never overflows, 27633 states, 76790 rules fired
bank_queues_merge_in_flight: caught as expected, ... merged entry stays in the queue, 6378 states, 6453 rules fired
bank_queues_grant_in_flight: caught as expected, ... no entry granted twice, 2804 states, 2812 rules fired
bank_queues_no_add_forward: caught as expected, invariant "every vote counted exactly once" failed, 70126 states, 74449 rules fired
bank_queues_no_read_forward: caught as expected, invariant "every vote counted exactly once" failed, 5792 states, 5837 rules fired
bank_queues_entry_at_grant: caught as expected, invariant "every vote counted exactly once" failed, 7972 states, 8048 rules fired
bank_queues_late_ready: caught as expected, ... queue never overflows, 14494 states, 49552 rules fired
bank_queues_fixed_pointer: caught as expected, ... requesting queue granted within a round, 6973 states, 6973 rules fired
bank_queues_lone_entry: caught as expected, liveness property "drains to idle" violated:, 42149 states, 75589 rules fired
```

The threads race to the first error, so the state counts change from run to run.
Two checks are not the first to fire on any fault, so each was seen failing on a
copy of the model with the other assertion removed. Without "merged entry stays in
the queue", `merge_in_flight` failed the vote count after 4,939,025 states (56 s).
Without "no entry granted twice", `grant_in_flight` failed "in-flight queue holds an
entry" after 39,937 states. `lone_entry` is caught by the liveness check alone,
and the same fault passed without `CHECK_DRAIN` (42,149 states).

The ready fault asked for first, a bank ready bit taken from the fill after the
pops, is not a fault. The margin counts the pops in its window as lowering the
fill, and `bank_queues_fill_after_pops` passes and still fills the queue. A ready
bit taken from the fill after the whole edge (pops and pushes) was tried on a copy
with `kept` in place of `fill[m]`. It never filled the queue at a margin of 6 and
passed at a margin of 5 (337,424 states). A ready bit that is a clock late does
matter, and that is the planted `late_ready`.

## Vote cases

Each counterexample became a case in tests/cases/votes, named `queue_*.txt`. Lanes
0 and 1 follow the trace, with a line for group 1 where a lane sent nothing, and
model words 0 and 1 are words 300 and 301 of bank 6 in group 0. In the two fill
cases lane 0 alternates between the two words, so that its votes are pushed as in
the fill run, and lanes 2 to 7 send 30 or 36 votes each to the same bank.

| Case | Fault |
| --- | --- |
| queue_full_six_lanes_busy.txt | margin_short |
| queue_full_after_gap.txt | late_ready |
| queue_merge_in_flight.txt | merge_in_flight |
| queue_lone_entry_granted_again.txt | grant_in_flight |
| queue_back_to_back_two_lanes.txt | no_add_forward |
| queue_read_meets_write.txt | no_read_forward |
| queue_merge_at_grant.txt | entry_at_grant |
| queue_round_robin_two_lanes.txt | fixed_pointer |
| queue_lone_entry_request.txt | lone_entry |

`make -C study check` with the new cases printed `428 passed, 0 failed`. Its
fourth version replays them too. There `queue-margin-5` fails both fill cases in
all six of its configurations, and `merge-in-flight`, `grant-in-flight`,
`no-add-forward`, `no-read-forward` and `grant-before-merge` each fail their own
case. The accumulator unit testbench was not run, since it builds the model library
under build/.

## Not checked

The model found no fault in the fourth version's rules. It does not check the
RTL's newest-entry copy, the queue RAM's pointers, the three fields, the other
banks and groups, states with both queues full, or updates of lanes 2 to 7 to the
modelled words. The main run stops at seven votes and the drain run at five.
