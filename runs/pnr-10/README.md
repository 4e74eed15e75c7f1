# Place and route 10: commit 3c576ff, the fixes from pnr-09

`make seeds` in a clean worktree of commit 3c576ff, which adds the three fixes of
pnr-09 to the fifth vote path: a registered `lane_idle`, one ready bit a cluster at
the lane with the vote's cluster kept beside its bank, and queue fills picked from
precomputed values. Synthesis gave 36,240 LUT4 and 47,804 registers, and the pack
57,771 of 83,640 logic cells (69%).

| Seed | Router1 (s) | clk_sys (MHz) | clk_mem | clk_tx | phy_rxc | sen_pixclk | Crossings | Hold lines | Late endpoints |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 995 | 82.3 | 158.0 | 178.2 | 122.1 | 142.0 | 8 within bound | none | 8 |
| 2 | 766 | 80.3 | 165.3 | 167.9 | 133.9 | 130.3 | 8 within bound | none | 64 |
| 3 | 730 | 80.8 | 161.1 | 160.8 | 140.7 | 133.4 | 8 within bound | none | 23 |
| 4 | 717 | 83.1 | 155.8 | 164.5 | 139.5 | 136.2 | 8 within bound | none | 46 |

Against pnr-09 (77.7 to 84.4 MHz) the best seed is worse and the worst is better.
The lanes' idle AND has left the late list on every seed, and so has the reader and
frame control. phy_rxc reached only 122.1 MHz on seed 1, a miss of its 125 MHz
target, where the other seeds met it with 9 to 16 MHz to spare.

## Late endpoints

The queues of group 0 now hold most late endpoints (7 to 50 a seed), and the worst
path of seeds 2 and 3 (12.46 and 12.38 ns) starts at a cluster register of another
group or another cluster:

```
clk-to-q  0.40 accumulator.g_group[2].u_group.g_cluster[3].u_cluster.push_word_TRELLIS_FF_Q_78
routing   6.77
logic     0.18 accumulator.g_group[0].u_group.g_cluster[0].u_cluster.g_queue[0].u_queue.newest_bank_LUT4_B_Z_LUT4_Z
...
setup     0.00 accumulator.g_group[0].u_group.g_cluster[0].u_cluster.g_queue[0].u_queue.fill_TRELLIS_FF_Q_2
```

Synthesis had merged registers that hold the same bits. The word bits that do not
depend on the scale (the rotation bin group, for one) are equal in the three groups'
input registers, and every cluster of a group copies the same word into its C
register, so one register was left for up to twelve clusters on three EBR rows. The
queue's merge compare and fill then hang behind a 6.8 to 7.4 ns route. The other
late paths are the lane's new `result_cluster` register behind the bank row decode
(11.87 to 12.16 ns, all seeds), a lane multiplier placed away from its registers on
seed 4 (12.04 ns), the frame writer's queue clear (11.39 ns, seed 4) and the
refinement solver's store EBR (11.84 ns, seed 2).

## Fixes for the next run

- The C registers of every cluster and the G registers of every group are kept apart
  in synthesis (`keep` on their processes), so each cluster's queues are fed from
  beside them.
- The lane decodes a vote's cluster from its bank as the held set loads, not in the
  stage that decodes the bank row.
- The bank compares the word in S0 with S1 to S4 from registers, which takes the queue
  RAM and the entry select out of the forward compare (one group out of context went
  from 108.5 to 113.9 MHz to 114.8 to 119.3 MHz, seeds 1 to 3).

`placement-seed4.png` is seed 4, drawn from its routed netlist with
`tools/placement_png.py --depth 1`.
