# Place and route 11: commit e80add7, cluster registers kept apart

`make seeds` in a clean worktree of commit e80add7: the fixes of pnr-10 (C and G
registers kept one a cluster and one a group, the lane's cluster decoded at the held
load, the bank's forward compare from the S0 registers). Synthesis gave 36,343
LUT4, 6,033 CCU2C, 865 DPR16X4 and 48,744 registers (940 more than pnr-10, the kept
copies), and the pack 57,872 of 83,640 logic cells (69%).

The build folder ran out of disk space during the run. Seeds 1 and 2 had finished
routing, but seed 2 wrote an empty report, and seeds 3 and 4 stopped in routing. After
space was freed, seeds 2, 3 and 4 were run again with the same command on the same
netlist; seed 2 gave the same 81.72 MHz as in its first log.

| Seed | Router1 (s) | clk_sys (MHz) | clk_mem | clk_tx | phy_rxc | sen_pixclk | Crossings | Hold/min lines | Late endpoints |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 575 | 89.5 | 160.5 | 178.2 | 123.5 | 136.6 | 8 within bound | none | 1 |
| 2 | 548 | 81.7 | 169.3 | 152.6 | 137.8 | 153.7 | 8 within bound | none | 5 |
| 3 | 803 | 82.3 | 172.6 | 159.1 | 131.3 | 175.0 | 8 within bound | none | 8 |
| 4 | 625 | 89.1 | 162.7 | 163.5 | 137.9 | 121.7 | 8 within bound | none | 0 |

Two seeds come within 1% of 90 MHz. Seed 1 misses phy_rxc (123.5 against 125 MHz),
so no seed meets every clock. The placer's estimates of clk_sys were 58.3 to 64.1
MHz, against 58.3 to 64.9 in pnr-10, so the gain came in routing. The kept cluster
registers took the accumulator off the late list on three seeds.

## Worst paths

| Seed | Path | ns |
| --- | --- | --- |
| 1 | frame writer's tag counters through the tag-space subtraction (carry chain) into `load` and the request address | 11.18 |
| 1, phy_rxc | receive FIFO's synchronized read pointer through its ready into the MAC's `data_lost` and the output word's enables | 8.10 |
| 2 | bank's S0 compare into the 36 enables of `s1_forward` (group 2, cluster 3) | 12.24 |
| 3 | sensor I2C master: a LUT of the shifter's logic placed at the SDA pad beside `sda_oe`, 4.26 ns out and 4.48 ns back | 12.15 |
| 4 | lane 5's held set into `send` and the output register | 11.22 |

The fixes went into commit d8eb8d7 (frame writer, MAC receive) and, with those of
pnr-12, commit 1d7b78a.

`placement-seed1.png` is seed 1, drawn from its routed netlist with
`tools/placement_png.py --depth 1`.
