# Murphi runs of the bank pipeline and the scan handover

Both models in `formal/` were checked with rumur 2025.02.02, with the C built by
`gcc -O2 -mcx16` and a limit of 300 s a model. The commands were `make -C formal model`
and `make -C formal model-negative`.

## Bank pipeline

The first version started from reset only. With two words the crossbar's combine
takes every window slot of the chosen word, so two lanes hardly build a backlog, and
up to eight votes from reset the cover "lane FIFO full with a vote waiting" was never
hit (1,008,483 states at eight votes). Three words reach it, but eight votes then ran past five minutes. We
added start states in which either lane FIFO is already full of single votes, with
those votes counted in the ghost, and cut the budget to four further votes. The
cover is now hit and the run takes about a minute.

```
bank_pipeline: pass, 572395 states, 1970807 rules fired
	572395 states, 1970807 rules fired in 64s.
	cover "lane FIFO full with a vote waiting" hit 36 times
	cover "back-to-back updates to one word" hit 83072 times
	cover "read meets write to the same word" hit 100612 times
	cover "cell saturated" hit 132405 times
```

Each planted fault broke the invariant "every vote counted exactly once". The
shortest trace for the missing add forward is a full lane FIFO of three votes for
word 0, taken as one combined update of weight 2 and then one of weight 1 in the
next clock. The second update adds to the stale read value, so the cell ends at 1
instead of 3.

```
bank_pipeline_no_add_forward: caught as expected, invariant "every vote counted exactly once" failed, 346879 states
bank_pipeline_merge_blind: caught as expected, invariant "every vote counted exactly once" failed, 444286 states
bank_pipeline_read_forward_only: caught as expected, invariant "every vote counted exactly once" failed, 403595 states
```

## Scan handover

The first version required at least one vote of frame N before the search could
start, so a frame with no votes never reached `scan_done` and the liveness check
failed. The search now starts on `acc_idle` once the lanes are done, whatever they
voted. A planted fault that let frame N+1 vote at `scan_start` also passed at first,
because the search owns the bank port and the early votes only wait in the queue.
That fault now also gives updates the port ahead of the search, which is what an
ungated crossbar would do, and then fails.

Once it passed with three votes a frame and a 2-entry queue, we raised the model to
five votes and a 3-entry queue. That stopped on a range error in the model's own
`saturate` function, whose argument was declared one wider than the cell instead of
as wide as the vote count. With that fixed the larger model passes in about a second.

```
scan_handover: pass, 88164 states, 200430 rules fired
scan_handover_idle_blind: pass, 89152 states, 201418 rules fired
scan_handover_early_start: caught as expected, Assertion failed: ... search reads exactly frame N's count
scan_handover_early_next_frame: caught as expected, Assertion failed: ... search reads exactly frame N's count
scan_handover_direct_read: caught as expected, Assertion failed: ... search reads exactly frame N's count
```

| Model | Before | After |
| --- | --- | --- |
| bank_pipeline | cover not hit, 1,008,483 states (8 votes from reset) | pass, 572,395 states, 64 s |
| scan_handover | liveness violated (frame without votes) | pass, 88,164 states (5 votes a frame) |
| scan_handover_early_next_frame | passed (votes held off the port) | caught |

## Not checked

A missing `rumur` and a time-out were both seen to fail `make model` (with `PATH`
cut down and with `LIMIT=2`). The state counts of the negative runs vary a little
between runs because the verifier is multithreaded. The models have two lanes, one
bank and two words, and the widths are scaled down. What that leaves out is listed
in `doc/vote_path.rst`.
