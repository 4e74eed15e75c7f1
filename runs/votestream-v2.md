# Vote-stream acceptance of the second accumulator version

The cycle model in `study/` now has the second version of the vote path beside the
first: registered requests, a granted slot in flight for one clock, no combine, and a
registered `vote_ready` that keeps two entries of room in every FIFO. We ran it with
`make -C study run` on the same 24 scenes as before (part, empty and bars, eight
each) at FIFO depths 4, 8 and 16, with two window slots and with the head only. The
run also repeated every version 1 configuration, 576 runs in all, and took 4 min 40 s
on 15 threads. Every run compared its accumulator with `ght::vote`.

```
part scenes: 8, edge density mean 6.94%, 4.06% to 8.69%
depth 8, merge on, combine off, specification 1.000 1.000 0.986   1.000 1.000 0.992   1.000 0.999 0.983   9
second, depth 4, window 2, specification     0.945 0.942 0.902   0.946 0.942 0.897   0.945 0.942 0.886   10
second, depth 8, window 2, specification     1.000 0.999 0.981   1.000 1.000 0.990   0.999 0.999 0.977   9
second, depth 8, window 1, specification     0.959 0.956 0.918   0.959 0.956 0.926   0.958 0.955 0.898   10
cell mismatches against ght::vote: 0, updates over 9 bits: 0, FIFO overflows: 0
```

## Results

Each entry is the mean over the eight scenes and, after the slash, the lowest
4,096-clock window.

| Version, slots | Depth | Part | Empty | Bars |
| --- | --- | --- | --- | --- |
| 1 without combine, 2 | 8 | 1.000 / 0.986 | 1.000 / 0.992 | 1.000 / 0.983 |
| 2, 2 | 4 | 0.945 / 0.902 | 0.946 / 0.897 | 0.945 / 0.886 |
| 2, 2 | 8 | 1.000 / 0.981 | 1.000 / 0.990 | 0.999 / 0.977 |
| 2, 2 | 16 | 1.000 / 0.997 | 1.000 / 0.998 | 1.000 / 0.998 |
| 2, 1 | 4 | 0.843 / 0.795 | 0.845 / 0.788 | 0.845 / 0.780 |
| 2, 1 | 8 | 0.959 / 0.918 | 0.959 / 0.926 | 0.958 / 0.898 |
| 2, 1 | 16 | 0.999 / 0.987 | 0.999 / 0.988 | 0.999 / 0.985 |

Version 2 at depth 8, the configuration the RTL is moving to, stays above the aim of
0.9 in every window, with 0.977 in the worst bars window. The in-flight clock costs
little at depth 8 but a lot at depth 4, where the lowest windows of the empty and bars
scenes fall below 0.9. Depth 4 must not be used with version 2.

The second slot carries depth 8. With the head only, a FIFO hands out at most one
entry every other clock, and the bars scenes fall to 0.898 in their lowest window.
Depth 16 brings the head-only path back to 0.985.

More votes merge in version 2, because an entry waits at least two clocks in its
window. On part scene 1000 at depth 8, 40% of the votes merge against 20% in version 1
without combine, and the updates that take the distance-1 forward fall from a third
to 5%.

## Figures of version 1 moved

The version 1 rows differ from the first record (`votestream-acceptance.md`). The
part file (`tests/cases/part.txt`) and the model library changed after that run, so
the taught table and every vote stream changed. The part density is now 6.94% (was
6.97%). The means of version 1 moved by up to 0.05 and the lowest windows by up to
0.14 (0.547 to 0.686 for the empty scenes at depth 16 without merge and combine), and
the version 1 rows in `doc/vote_path.rst` are now those of this run. To rule out our
own change to the cycle model, we built the committed `study/` sources against the
same model library and ran both binaries with `--scenes 2`. Their version 1 tables
were identical.

## Checks

`make -C study check` now runs version 2 at depth 8 with two slots and with one on
the first 2,000 edges of part scene 1000, and replays the five vote cases on
version 2 at depths 4, 8 and 16 and head-only at depth 8. It prints `40 passed,
0 failed`. `make -C study check-negative` gained three planted faults of version 2,
and each made the check fail as required:

| Fault | Check result | Example |
| --- | --- | --- |
| update register takes the entry before a same-clock merge | 22 passed, 18 failed | depth 8: 44,868 wrong cells |
| merge into an in-flight entry | 30 passed, 10 failed | depth 8: 40,746 wrong cells |
| `vote_ready` margin of one entry | 37 passed, 3 failed | depth 8: 75 votes dropped, 63 wrong cells |

The three faults of version 1 still fail as before (`11 passed, 29 failed`, `29
passed, 11 failed` and `38 passed, 2 failed`, out of the larger set).

## Not checked

The RTL of version 2 was not replayed against the model. The Murphi bank model still
describes version 1, so the in-flight clock and the registered `vote_ready` are
covered only by the cycle model. The vote cases were written for version 1, and in
version 2 `forward_back_to_back.txt` no longer gives a distance-1 forward, which only
`update_weight_overflow.txt` and the scenes reach. Version 2 was run only with the
specification's bank mapping and with tail merge on. The edge reader is still
assumed to have the next edge ready.
