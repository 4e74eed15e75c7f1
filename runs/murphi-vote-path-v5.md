# Murphi model of the vote path, fifth version

`formal/cluster_queues.m` models the fifth version (queues at bank clusters) before
its RTL. It is `formal/bank_queues.m` with the queue moved from one bank to a
cluster of two banks. Two lanes send through O, G and C into their queues at the
cluster, an entry carries its bank, word and weight, and each bank has its own
registered round-robin grant, its own S0 to S4 with the third version's forwards
and its own memory. A queue requests the bank of its next entry (the oldest, or the
one behind it while the oldest is in flight), its in-flight flag is the OR of the
two grant registers, and the entry behind can be granted in the in-flight clock by
either bank. `QUEUE_MARGIN` is 6, the depth is scaled to 7, the merge limit to 2 and
the cell to 3, as in the fourth version's model.

Two banks are the smallest cluster in which a waiting head holds back an entry for
another bank. We use bank 0 with words 0 and 1 and bank 1 with word 0, so that a
vote can have the word number of the newest entry and still belong to the other
bank. Some runs drop bank 0's second word to reach more votes.

The five `cluster_queues` lines of `make -C formal model` and the thirteen of
`model-negative` were run through `check.sh` as the Makefile expands them
(`make -n`), with `BUILD` outside the tree, rumur v2025.02.02-1 and `gcc -O2 -mcx16`.
The checker ran under `taskset -c 0-3` (15 threads, as rumur chose) with a machine
load of 5 to 12 from other jobs. The other models' lines were not run here.

## Passing runs

```
cluster_queues: pass, 4491299 states, 7544528 rules fired
cluster_queues_six_votes: pass, 3952603 states, 7205151 rules fired
cluster_queues_drain: pass, 721555 states, 1184963 rules fired
cluster_queues_fill: pass, 1627563 states, 12070254 rules fired
cluster_queues_fill_drain: pass, 486246 states, 3585153 rules fired
	cover "next entry waits for a busy bank, the one behind it is for the other bank" hit 24 times   (cluster_queues)
	cover "oldest entry waits for a busy bank, the next is for the other bank" hit 301710 times       (cluster_queues_fill)
	cover "regrant by the other bank in the in-flight clock" hit 216224 times                         (cluster_queues)
	cover "merge refused, newest entry for the other bank" hit 143351 times                           (cluster_queues)
	cover "queue full" hit 150 times                                                                  (cluster_queues_fill)
```

| Run | Constants | States | Search |
| --- | --- | --- | --- |
| cluster_queues | two lanes, three cells, 5 votes | 4,491,299 | 60 s |
| cluster_queues_six_votes | one word a bank, 6 votes | 3,952,603 | 45 s |
| cluster_queues_drain | one word a bank, 5 votes, liveness | 721,555 | 68 s |
| cluster_queues_fill | lane 0 alone, 6 other lanes at bank 0, one word a bank, no merges, 16 votes of which at most one for bank 1 | 1,627,563 | 80 s |
| cluster_queues_fill_drain | as the fill run with 8 votes, liveness | 486,246 | 132 s |

Search is rumur's own figure. The eighteen lines of both targets took 466 s with
generation and compilation, and an earlier run of the five passing lines took 366 s.
Every cover was hit in each run, where the merge covers count as hit in the fill
runs and the full queue and the waiting oldest entry in the others.

## Cutting down

The first version of the model chose both banks' grants as ruleset parameters and
the guard checked them against the round-robin. With three cells and 5 votes it
needed 300 s for the same 4,491,299 states. The grants of the modelled lanes are now
computed in the rule, and only the other lanes' turns at bank 0 remain a choice,
which made the run five times faster.

| Run | Votes | States | Search |
| --- | --- | --- | --- |
| three cells | 3 | 36,216 | 0 s |
| three cells | 4 | 462,641 | 6 s |
| three cells | 5 | 4,491,299 | 57 s |
| one word a bank | 6 | 3,952,603 | 45 s |
| three cells, liveness | 5 | stopped at 300 s, search done in 57 s | |
| one word a bank, liveness | 5 | 721,555 | 62 s |
| three cells, one other lane at bank 0 | 4 | 899,158 | 20 s |
| three cells, two other lanes at bank 0 | 4 | 1,489,516 | 50 s |

Four votes do not reach a next entry that waits for a busy bank with an entry for
the other bank behind it. That needs the waiting lane to have been granted the bank
before, so that the other lane wins the round, and two more entries behind. With
five and six votes the two-lane runs reach it only while the oldest entry is in
flight. An oldest entry that waits with an entry for the other bank behind it is
reached in the fill runs (301,710 hits in `cluster_queues_fill`), where the other
lanes hold bank 0, and that cover counts as hit in the other runs. The runs with
other lanes in the main configuration were not kept, since the fill runs have them.

The fill run of `bank_queues.m` carried over with every vote for bank 0 gave
271,487 states, the figure of `bank_queues_fill`. With lane 0 free to vote for
either bank it was stopped at 300 s after 7.7 million states. No other lane wants
bank 1, so an entry for it is granted at its first request and leaves no later than
an entry for bank 0 in its place would. The fill runs therefore allow one vote for
bank 1 (`FILL_BANK1_VOTES`). With the drain check that was still stopped at
300 s for 16 votes, and took 181 s for 771,519 states with 10 votes and 117 s with
8. The liveness proof takes most of that time. So the 16-vote fill run has no drain
check, and the drain is checked with 8 votes, which still fill the queue.

The six other lanes are needed for the margin, as in the fourth version. With
`FAULT=1` and five other lanes the fill run did not overflow the queue (2,277,562
states, 96 s).

## Planted faults

```
cluster_queues_margin_short: caught as expected, ... queue never overflows, 227720 states, 806043 rules fired
cluster_queues_bank_blind: caught as expected, invariant "every vote counted exactly once" failed, 85847 states, 87197 rules fired
cluster_queues_oldest_bank: caught as expected, ... in-flight entry is for the granting bank, 3033 states, 3038 rules fired
cluster_queues_one_grant_flag: caught as expected, ... no entry granted twice, 612 states, 615 rules fired
cluster_queues_entry_at_grant: caught as expected, invariant "every vote counted exactly once" failed, 446019 states, 478830 rules fired
cluster_queues_merge_in_flight: caught as expected, ... merged entry stays in the queue, 3827 states, 3828 rules fired
cluster_queues_grant_in_flight: caught as expected, ... no entry granted twice, 16518 states, 16518 rules fired
cluster_queues_no_add_forward: caught as expected, invariant "every vote counted exactly once" failed, 155164 states, 159067 rules fired
cluster_queues_no_read_forward: caught as expected, invariant "every vote counted exactly once" failed, 254239 states, 272731 rules fired
cluster_queues_late_ready: caught as expected, ... queue never overflows, 205636 states, 911134 rules fired
cluster_queues_fixed_pointer: caught as expected, ... requesting queue granted within its bank's round, 31759 states, 32029 rules fired
cluster_queues_lone_entry: caught as expected, liveness property "drains to idle" violated:, 42809 states, 76369 rules fired
cluster_queues_behind_waiting: caught as expected, ... no queue granted by both banks, 13026 states, 13026 rules fired
```

The thirteen lines took 49 s on their own in an earlier run. The threads race to
the first error, so the state counts change from run to run, and in that earlier
run `one_grant_flag` stopped on "merged entry stays in the queue" instead.

| Fault | Run | Planted change |
| --- | --- | --- |
| margin_short | fill | `queue_ready` high at one entry more |
| bank_blind | main | the merge compares word and weight but not the bank |
| oldest_bank | main | a queue in flight requests the bank of its oldest entry |
| one_grant_flag | main | the in-flight flag is bank 0's grant only |
| entry_at_grant | main | S0 takes the entry at the end of the grant clock |
| merge_in_flight | main | a vote merges into the only entry while it is in flight |
| grant_in_flight | main | a queue whose only entry is in flight keeps requesting |
| no_add_forward | main | no forward from S4 into the add |
| no_read_forward | main | no forward on the read edge |
| late_ready | fill | the ready bit passes one more register |
| fixed_pointer | main | the round-robin pointers never move |
| lone_entry | drain | a queue with one entry does not request |
| behind_waiting | main | the entry behind the oldest also requests while the oldest waits |

Four checks are not the first to fire on any fault, or not always, so each was
seen failing on a copy of the model with another assertion removed:

| Copy without | Fault | Result |
| --- | --- | --- |
| "merged entry stays in the queue" | merge_in_flight | vote count failed, 7,710 states |
| "no entry granted twice" | grant_in_flight | "in-flight queue holds an entry", 22,902 states |
| "no queue granted by both banks" | behind_waiting | "in-flight entry is for the granting bank", 1,558 states |
| "in-flight entry is for the granting bank" | oldest_bank | vote count failed, 6,387 states |

`one_grant_flag` does not fail the vote count. With both "no entry granted twice"
and "merged entry stays in the queue" taken out the run passed all 4,657,546
states, because an entry granted by bank 1 never leaves its queue, the path never
becomes idle and the count is never compared. The drain check catches it
(`liveness property "drains to idle" violated`, 722,384 states with the drain
constants). `lone_entry` passed without the drain check, as in the fourth version.

## Vote cases

Each counterexample became a case in tests/cases/votes named `cluster_*.txt`, from
a single-thread rerun of the faulty model, which gives a shortest trace. Lanes 0
and 1 follow the trace, with a line for group 1 where a lane sent nothing. Model bank
0 is bank 0 of group 0 with words 300 and 301, and model bank 1 is bank 1 with word
300, so both lie in cluster 0. `grant_in_flight` and `one_grant_flag` have the same
shortest trace (a lone entry in flight at bank 1 granted again), so they share one
case. The two fill cases follow the fourth version's: lanes 2 to 7 send 30 votes
each to bank 0, and lane 0 alternates two words of bank 0, with one vote for bank 1
early on, so that every vote is pushed.

| Case | Model fault | Study faults that fail it (fifth version, depth 16) |
| --- | --- | --- |
| cluster_full_six_lanes_busy.txt | margin_short | queue-margin-5, grant-in-flight, regrant-not-in-flight |
| cluster_full_after_gap.txt | late_ready | queue-margin-5, grant-in-flight, regrant-not-in-flight, merge-in-flight, grant-before-merge |
| cluster_merge_other_bank.txt | bank_blind | grant-before-merge, no-add-forward |
| cluster_request_next_bank.txt | oldest_bank | grant-before-merge, merge-in-flight, no-add-forward |
| cluster_lone_entry_granted_again.txt | grant_in_flight, one_grant_flag | grant-before-merge, merge-in-flight |
| cluster_merge_at_grant.txt | entry_at_grant | grant-before-merge |
| cluster_merge_in_flight.txt | merge_in_flight | grant-before-merge, merge-in-flight, no-add-forward |
| cluster_back_to_back.txt | no_add_forward | grant-before-merge, no-add-forward |
| cluster_read_meets_write.txt | no_read_forward | grant-before-merge, no-read-forward |
| cluster_round_robin.txt | fixed_pointer | no-add-forward |
| cluster_lone_entry_request.txt | lone_entry | grant-before-merge, merge-in-flight, no-add-forward |
| cluster_behind_waiting_head.txt | behind_waiting | grant-before-merge, merge-in-flight, no-add-forward |

The study has no fault for the bank compare, the request bank, the one-bank flag,
the pointer or the lone entry, so those cases are kept for the RTL testbench. Its
`grant-in-flight` does not fail `cluster_lone_entry_granted_again.txt` in the
fourth-version configurations (nor the fourth version's own
`queue_lone_entry_granted_again.txt`), because its second grant reads a queue slot
that was never written and adds weight zero.

`make -C study check` with the new cases printed `752 passed, 0 failed`. The
accumulator unit testbench was not run.

## Not checked

The model found no fault in the fifth version's rules. It leaves out the cluster's
third bank, the other clusters and groups, two of the three fields, the newest-entry
copy, the queue RAM's pointers and its second RAM of bank fields, the hold of the
arbiters during the search, and updates of lanes 2 to 7 to the modelled words or to
bank 1. The main run stops at five votes with three cells and six with one word a
bank, the drain runs at five and eight, and the fill runs allow one vote for bank 1.
Both banks share one value for the undefined read data.
