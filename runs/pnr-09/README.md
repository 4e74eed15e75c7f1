# Place and route 09: commit 63279c6, the fifth vote path

`make seeds` in a clean worktree of commit 63279c6, the first RTL with a queue per
lane and cluster of three banks. Synthesis gave 36,122 LUT4, 6,030 CCU2C, 865
DPR16X4 and 47,652 registers, and the pack 57,637 of 83,640 logic cells (68%),
against 75,660 (90%) for the fourth version in pnr-08. Routing had 260,468 arcs
against 333,778.

Every seed routed, in 11 to 12 minutes of router1, where no seed of pnr-08 finished
in 57. The size was the cause of the stalls (design review S7), and the fifth version
removed it.

| Seed | Router1 (s) | clk_sys (MHz) | clk_mem | clk_tx | phy_rxc | sen_pixclk | Crossings | Hold lines |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 746 | 80.1 | 168.1 | 173.0 | 146.4 | 142.8 | 8 within bound | none |
| 2 | 728 | 77.7 | 166.9 | 174.3 | 159.3 | 144.1 | 8 within bound | none |
| 3 | 665 | 84.4 | 173.2 | 192.0 | 164.9 | 116.6 | 8 within bound | none |
| 4 | 741 | 79.5 | 186.1 | 182.9 | 153.9 | 136.5 | 8 within bound | none |

clk_sys misses 90 MHz on every seed, and every other clock is met. The placer's
estimates of clk_sys were 56.1 to 58.3 MHz. "Hold lines" counts lines of the log
that mention hold, and runs/hold-01.md says why none can appear on this design. The
crossings are from `tools/cdc_report.py` on each seed's report.

## Late endpoints

`tools/late_endpoints.py --depth 2` lists only 5 to 23 clk_sys endpoints that arrive
after 11.11 ns on each seed, out of 109,598:

| Endpoints | Seeds | Latest arrival (ns) | Path |
| --- | --- | --- | --- |
| `frame_ctrl.vote_state`, `edge_reader.vote_done` and `running` | all four | 12.87 | every lane's pipeline flags through the lane's combinational `lane_idle` and the AND over the eight lanes into the reader and the frame control |
| lane `spare` and `spare_valid` enables, `sent` reset | all four | 11.80 | the held pair's bank through a 12-to-1 select of the ready copy into `send` and the held-set enables |
| queue `fill` in group 0 | 1 and 4 | 11.57 | the banks' grant registers through the in-flight OR and the fill's carry chain |
| edge reader `fifo_count` | 3 | 11.17 | the offer into the FIFO count |
| lane multiplier output to `s6_cos_dy` | 4 | 11.24 | one multiplier placed far from its register |

The worst path of every seed is the first row. On seed 3 (11.85 ns, 10.01 ns of it
routing) it starts at lane 2's `spare_valid`, runs through lanes 1 and 6, where the
OR of the lanes' flags was packed, and crosses the device twice (4.56 ns and 2.21 ns)
to the reader and the frame control.

## Fixes for the next run

- `lane_idle` is a register in each lane, low in the clock after the lane takes an
  edge, so a high flag still means that the lane is idle in that clock and the
  reader's AND starts from registers.
- The lane takes one ready bit a cluster (12 bits) and keeps each vote's cluster
  beside its bank, so `send` is a 4-to-1 select.
- The queue's fill picks one of three values computed from the fill register alone.

`placement-seed3.png` is seed 3, drawn from its routed netlist with
`tools/placement_png.py --depth 1`. The accumulator (red, 52,234 cells) covers most
of the device between the EBR rows.

Not done: the edge reader's FIFO count and the lane multiplier were left, since each
was late on one seed by less than 0.15 ns.
