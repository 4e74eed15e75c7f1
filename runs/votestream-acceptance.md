# Vote-stream acceptance on the model's scenes

The cycle model in `study/` was linked against the model library built from
`model/` into `build/study/model`, and run with `make -C study run` (eight scenes of
each kind, 18 configurations, 432 runs on 15 threads). Every run compared its final
accumulator with `ght::vote` over the same edges. The run took 8.5 minutes, and a
second run after the model library had changed gave the same table.

```
part scenes: 8, edge density mean 6.97%, 4.09% to 8.73%
empty scenes: 8, edge density mean 7.03%, 5.07% to 10.60%
bars scenes: 8, edge density mean 8.96%, 7.81% to 10.67%
depth 4, merge on, combine on, specification 0.999 0.999 0.997   0.999 0.999 0.997   0.999 0.999 0.997   21
depth 4, merge off, combine off, specification 0.739 0.724 0.508   0.748 0.737 0.527   0.699 0.684 0.508   1
cell mismatches against ght::vote: 0, updates over 9 bits: 0
```

Tail merge is what keeps every window above the aim:

| Configuration, depth 4 | Part mean | Part lowest window | Bars mean | Bars lowest window |
| --- | --- | --- | --- | --- |
| no tail merge, no combine | 0.739 | 0.508 | 0.699 | 0.508 |
| combine only | 0.938 | 0.807 | 0.921 | 0.775 |
| tail merge and combine | 0.999 | 0.997 | 0.999 | 0.997 |

## Bars scene too mild

The first bars scenes had 16 bars and raised the edge density of the empty scenes
only from 7.0% to 8.5%, partly because a flat bar also hides the textured clutter
under it. We doubled the bars to 32. An edge image of bars scene 500001 then shows a
grid of bars over most of the frame, and 74% of its 27,984 edges lie within 7.5
degrees of an axis. One of the eight scenes reaches the 32,768-edge cap. Even so the
bars change the figures little. Without tail merge and combine they lower the mean
by 0.04 to 0.07 against the other scenes, and with both they make no difference.

## Update weight overflow

The scenes never put more than 29 into one field of an update, but a directed stream
does. Every lane first sends six different words to bank 0 of group 2, which keeps
the bank busy for about 48 clocks, and then 62 votes for word 3. Each lane's votes for
word 3 merge to 31 in one entry and go on in a second one, and a single combined
update then carries 344 in field 0.

```
update_weight_overflow.txt         FAIL  votes 544, clocks 74, updates 68, max weight 344, forwards d1 19 d2 18 d3 17 d4 16, wrong cells 1
```

That is with 8-bit update weights (`--weight-bits 8`). With 9 bits the same case
passes, and 9 bits is the cycle model's default. At depth 4 the same stream only reaches
164, because the FIFO cannot hold enough words ahead of word 3.

## Checks

`make -C study check` runs the first 2,000 edges of part scene 1000 in three
configurations against `ght::vote` and replays the five vote cases at depths 4, 8 and
16, and prints `18 passed, 0 failed`. It took 9 s including the build.
`make -C study check-negative` runs the same check with the add forward removed, with
tail merge blind to combine and with 8-bit weights, and each run reported mismatches
(`3 passed, 15 failed`, `7 passed, 11 failed` and `16 passed, 2 failed`). The last
two failures are `update_weight_overflow.txt` at depths 8 and 16.

## Replay on the accumulator RTL

We also built the accumulator unit testbench (`sim/unit/acc/tb_accumulator.cpp` with
`rtl/acc` as it stood) with Verilator into `build/study/acc`, at `FIFO_DEPTH` 4 and 8,
and ran it with `--seed=1 --votes=tests/cases/votes`. All five cases passed at both
depths, beside the testbench's own ten cases.

```
replay update_weight_overflow.txt passed  votes 544  stream clocks 68
seed 1: 15 cases, 0 failed, scan 24613 clocks
```

## Not checked

The edge reader is assumed to have the next edge ready whenever a lane frees up, and
a lane starts its next edge in the next clock. SRAM contention, the table load and
the voting deadline are not modelled. The search is not run in the cycle model, so
the handover is covered only by the Murphi model. Only two alternative bank mappings
were tried. We did not look inside the RTL run to confirm that its combined update for
word 3 went above 255 as it does in the cycle model.
