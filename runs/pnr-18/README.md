# Place and route 18: commit cb94c6a, two seeds met, the committed seed missed

`make seeds` in a worktree of commit cb94c6a, which adds to 1117edc the four mends
seen at the pins: the frame writer's busy flag and the refused frame start, the
result held until the formatter takes it, the command slot decided at a frame's
first word, and the accumulator clear after a sys reset. Synthesis gave 36,531
LUT4, 6,026 CCU2C, 865 DPR16X4 and 48,761 registers, and the pack 58,034 of 83,640
logic cells (69%). The four seeds took 29 min 55 s side by side.

| Seed | Router1 (s) | clk_sys (MHz) | clk_mem | clk_tx | phy_rxc | sen_pixclk | Crossings | Hold/min lines | Result |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 491 | 86.2 | 169.1 | 166.5 | 158.5 | 187.4 | 24 of 24 | none | missed |
| 2 | 823 | 86.8 | 164.7 | 169.2 | 141.4 | 160.3 | 24 of 24 | none | missed |
| 3 | 854 | 93.8 | 184.8 | 169.0 | 160.4 | 172.8 | 24 of 24 | none | met |
| 4 | 674 | 92.4 | 175.8 | 156.8 | 149.6 | 154.2 | 24 of 24 | none | met |

```
seeds_summary: 2 of 4 seeds meet every clock, hold and crossing; release rule (seed 1 and one other) not met
```

Seed 1 has 9 late clk_sys endpoints, all of them `refine.accumulate.match_count`.
The path starts at the rank queue's read pointer, reads the verdict queue's head
in distributed RAM, decides `leave`, pops the queue and enables the count, whose
register the placer put beside its reader 3.45 ns away:

```
   routing   2.49 refine.accumulate.verdict_queue.memory.0.1_DO_LUT4_Z_D[0] (67,92) -> (101,77)
   routing   1.27 refine.accumulate.verdict_queue.pop (101,77) -> (85,71)
   routing   3.45 refine.accumulate.verdict_queue.memory.0.1_DO_LUT4_C_Z[1] (85,71) -> (49,35)
   setup     11.61 refine.accumulate.match_count_TRELLIS_FF_Q_8.CE
```

The refinement did not change between 1117edc and this commit; the other mends
moved the placement. Commit 3b0a3c4 counts the match from a register of
`leave && start`, a clock later, which the eight-clock row that follows a match
covers. Seed 2 misses by 0.41 ns on one endpoint, the edge reader's `hand_valid`
enable, through the frame control's deadline register and the reader's offer
logic, which the placer spread from (33,26) over (66,54) and (20,33) to (46,62).
Neither unit's RTL changed in these mends, and this path was left.

Hold was read as in runs/hold-01.md. `placement-seed1.png` is seed 1, drawn with
`tools/placement_png.py --depth 1`.
