# Murphi model of the frame handover, fifth version

`formal/scan_handover.m` now follows the idle flags of the fifth version (Vote path
document, "Frame handover"). A vote passes O, G and C (`TRANSIT` 2) and is written into
the queue. `input_busy` is a register of G, `cluster_idle` a register of C, the queue
and the bank pipeline, the group flag a register of these two, and `acc_idle` and
`start_idle` registers of the group flag. `start_idle` is loaded only while
`scan_waited` is high. The queue now has its registered grant and in-flight clock, so
an entry leaves it on the edge into S0, and the cluster hold is a copy of the search's
busy flag a clock late. The earlier flags stay reachable with `LOCAL_FLAGS=false
START_WAITED=false HOLD_LATE=false`, with `TRANSIT=1` for the third version.

All runs used `check.sh` with `LIMIT` 300, rumur v2025.02.02-1 and `gcc -O2 -mcx16`,
with rumur's 15 threads held to three cores by `taskset -c 4-6` while other jobs
loaded the machine to between 12 and 18.

## Passing runs

```
scan_handover: pass, 924238 states, 1954386 rules fired
scan_handover_v4: pass, 912639 states, 1924782 rules fired
scan_handover_v3: pass, 640355 states, 1371844 rules fired
	cover "scan_start in the clock in which frame N's last vote is in G" hit 114 times
	cover "entry waiting behind one in flight" hit 87696 times
```

| Run | Flags | States before | States after | Search after |
| --- | --- | --- | --- | --- |
| scan_handover | fifth version, TRANSIT 2 | 404,547 (TRANSIT 1) | 924,238 | 22 s |
| scan_handover_v4 | fourth version, TRANSIT 2 | 632,909 | 912,639 | 21 s |
| scan_handover_v3 | third version, TRANSIT 1 | 404,547 | 640,355 | 12 s |

Before is the model of commit a3459d4, whose `scan_handover` was the third version and
`scan_handover_transit_2` the fourth, both without the grant clock. The three passing
lines took 60 s and the eight negative lines 14 s, compilation included. Every cover
of the three runs was hit. The fifth-version run with the hold taken in the first clock
of the search passed with the same 924,238 states, so the late hold never met an entry.

## Planted faults

```
scan_handover_stale_idle: caught as expected, ... no update enters the bank during the search, 58 states, 70 rules fired
scan_handover_idle_blind_queue: caught as expected, ... search reads exactly frame N's count, 98 states, 114 rules fired
scan_handover_start_unwaited: caught as expected, ... no update enters the bank during the search, 52 states, 59 rules fired
scan_handover_input_unregistered: caught as expected, ... search reads exactly frame N's count, 3967 states, 4847 rules fired
```

| Fault | Constants | First check to fail |
| --- | --- | --- |
| early_start | FAULT=1 | search reads frame N's count |
| early_next_frame | FAULT=2 | search reads frame N's count |
| stale_idle | FAULT=3 | no update during the search |
| idle_blind | IDLE_SEES_PIPELINE=false, fourth-version flags | search reads frame N's count |
| idle_blind_input | IDLE_SEES_INPUT=false | search reads frame N's count |
| idle_blind_queue | IDLE_SEES_QUEUE=false | search reads frame N's count |
| start_unwaited | START_WAITED=false | no update during the search |
| input_unregistered | INPUT_BUSY=false | search reads frame N's count |

With the hold assertion taken out of a copy, `start_unwaited` failed the search's count
after 5,199 states and `stale_idle` after 88. The new invariant that an entry in flight
is in the queue failed on a copy that kept the grant with an empty queue (101 states).
The two new covers were seen unhit, one with `scan_start` barred while a vote is in
transit and the other with the lanes held to one entry.

The group flag that takes G directly, one register fewer on the G side than on the
cluster side, is unsafe. Single-thread runs give the shortest traces, numbered here as
in the example of "Frame handover". A vote for word 0 is presented in clock 10 and
`scan_start` comes in clock 11.

| Clock | Vote | Flags with G taken directly | Correct flags |
| --- | --- | --- | --- |
| 11 | G | group flag takes G busy | `input_busy` takes G busy |
| 12 | C | group flag takes G empty and clock 11's `cluster_idle` | group flag takes `input_busy` high |
| 13 | queue, granted | `start_idle` loaded high | `start_idle` loaded low |
| 14 | in flight | search starts | |
| 15 | S0 | first search read issued | |
| 16 | S1 | read of word 0 in S0, one stage behind the update | |
| 18 | S3 | read of word 0 in S2, takes 0 instead of 1 | |

The G register of clock 11 and the C register of clock 12 are both missed, because the
flag looks at G one clock later than at C. With the correct flags the same sequence
starts the search in clock 23, four clocks after the write. `START_WAITED=false` starts
it in clock 13, and the vote granted in that clock is in flight in clock 14 while the
search runs. `IDLE_SEES_QUEUE=false` starts it in clock 16 on clock 13, where the vote
waited in the queue, and the read of word 0 in clock 18 meets the update three stages
ahead.

## Pipeline term

With the fifth version's flags the model passes with the pipeline left out of
`cluster_idle` (902,768 states). The flags show clock t - 3, and the first search read
enters S0 in clock t + 2, so an update that was in S0 in the snapshot is written on the
edge before the read reaches S1. The margin is zero by this count: a first read a clock
sooner would meet the write on the read edge, which was not run because the model
cannot issue it sooner. `idle_blind` therefore runs on the fourth version's flags, where
it still fails.

## Vote case

The three counterexamples are one sequence that the accumulator testbench replays with
`scan_start` in the first clock without votes: a last vote for the first word that the
search reads. It is `tests/cases/votes/handover_last_vote_first_word.txt`. On the
committed RTL (fourth version) with the committed testbench the case passed, and with
`--only=handover` it failed alone under `start_idle_ungated`, `idle_input_blind` and
`idle_queue_blind`. `last_vote_in_input_register.txt` alone, whose word is read near the
middle of the search, failed under the first two and passed under `idle_queue_blind`.
`make -C study check` printed `536 passed, 0 failed` with the cases then in the tree.

## Not checked

The model has one lane stream, one cluster and one bank, so the other clusters and
groups, which only add flags of the same age, are left out. It assumes the fourth
version's peak search, whose first read is in S0 two clocks after the start, and
checks the values the search reads rather than its peaks. The fifth version's RTL was
not written, so neither it nor the testbench's fifth-version build was run.
