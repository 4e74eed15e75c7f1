# Murphi runs of the second vote path

The bank model in `formal/bank_pipeline.m` was rewritten for the accumulator as it is
now in `rtl/acc`, and `formal/scan_handover.m` was brought to the bank's S0 timing and
search data. Both were checked with rumur 2025.02.02, the C built by `gcc -O2 -mcx16`,
a limit of 300 s a run, with `make -C formal model` and `make -C formal model-negative`.

## Bank pipeline

The old model took a granted entry out of its FIFO in the clock of the grant and
combined every window slot of the chosen word. The new one has the registered grant,
the in-flight clock, S0 loaded at the end of the in-flight clock, the forward choice
made once in S0, the newest-entry register and the registered `vote_ready` with its
margin of two. A second target stands for the other banks of the group and grants
at will, because with one bank a lane never has slot 1 in flight alone or both slots
in flight. The FIFO depth is 4, the smallest the RTL takes.

The first full run, with the drain check on and four votes, timed out. The search
itself took 80 s for 6.3 M states, and the liveness proof then settled a few hundred
states a second.

```
bank_pipeline: timed out after 300 s
	 324 further liveness constraints proved in 1s, with 6296410 remaining
```

We split the run. The counting check runs with four votes and no liveness, and the
drain check runs alone with two votes. With three votes the drain check took 275 s
against 18 s without it, too close to the limit. A constant named `LIVENESS` was
refused by rumur as a keyword, so the switch is `CHECK_DRAIN`.

The first run of the in-flight merge fault stopped on a range error in the model,
because the model appended the merged weight to an entry that had already left. The
RTL writes the merged weight where the newest entry will be after the leave, so it
is lost when nothing stays and lands on slot 0 when slot 1 leaves alone. The model
now does the same, and the fault shows as a lost vote.

```
bank_pipeline: pass, 6329879 states, 32668562 rules fired      (99 s)
bank_pipeline_drain: pass, 222964 states, 720657 rules fired   (36 s)
	cover "merge into an entry granted in this clock" hit 1905678 times
	cover "lane FIFO full" hit 57926 times
	cover "both window slots in flight" hit 484004 times
```

All seven covers were hit, and the RTL's behaviour gave no counterexample.

## Scan handover

The RTL's search takes its data from S2's EBR output register, which is zero when
the word's old value comes from a forward. With the search data modelled that way,
the run with `acc_idle` blind to the pipeline, which passed before, now fails with a
search read of a word whose update was two clocks ahead. The RTL's `acc_idle` and
its start condition both include the banks, so that run became a planted fault. The
old fault of a search reading the EBR outside the forward compare needed the same
blind `acc_idle` to fail, so it was dropped in its favour. The model also holds the crossbar off for the whole
search and lets the search drain between passes.

```
scan_handover: pass, 170935 states, 366757 rules fired         (2 s)
scan_handover_idle_blind: caught as expected, Assertion failed: ... search reads exactly frame N's count, 73 states
```

We noticed that a clear zeroes only the EBR and early forward values, so a clear
one or two clocks behind a write of its word would write that value back. No run
reaches it, because the search starts only when the banks are idle and the clears
come three passes later.

## Vote cases

Four counterexamples of planted faults became vote cases, with lanes 0 to 3 keeping
bank 6 busy where the trace needed the other banks to wait. Each was seen to fail on
the RTL with the matching fault of `sim/unit/acc/faults`, built in `build/formal/rtl`
with a copy of the testbench that runs only the replays, and to pass without it.

| Case | Clean RTL | Fails with |
| --- | --- | --- |
| merge_into_in_flight.txt | passed | merge_in_flight |
| slot_one_in_flight.txt | passed | grant_in_flight, weight_shift |
| newest_after_slot_one_leaves.txt | passed | newest_leaving, grant_in_flight |
| fifo_full_one_bank.txt | passed | ready_margin |

`make -C sim/unit/acc test` passes all 19 cases (`seed 1: 19 cases, 0 failed`), and
`make -C study check` passes all 68 runs with the new cases.

## Before and after

| Run | Before | After |
| --- | --- | --- |
| bank_pipeline | version 1 with combine, 572,395 states, 64 s | RTL as built, 6,329,879 states, 99 s |
| bank_pipeline_drain | part of the run above | 222,964 states, 36 s |
| scan_handover_idle_blind | passed | caught, kept as a planted fault |
| planted faults | 6 | 10 |

## Not checked

The entry-at-grant fault has no counterpart among the unit faults, so the merge in
the grant clock of `combine_versus_tail_merge.txt` was not seen to fail on the RTL.
The models do not cover the queue RAM's pointers, the request vectors or the update
weight width. The state counts of the negative runs vary between runs because the
verifier is multithreaded.
