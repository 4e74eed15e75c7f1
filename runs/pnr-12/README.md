# Place and route 12: commit d8eb8d7, frame writer and MAC receive

`make seeds` in a clean worktree of commit d8eb8d7, which adds to pnr-11 a registered
tag space in the frame writer and a MAC receive whose output enables no longer wait
for the FIFO's ready. Synthesis gave 36,451 LUT4 and 48,745 registers, and the pack
57,980 of 83,640 logic cells (69%).

| Seed | Router1 (s) | clk_sys (MHz) | clk_mem | clk_tx | phy_rxc | sen_pixclk | Crossings | Hold/min lines | Late endpoints |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 638 | 85.6 | 151.5 | 161.5 | 161.4 | 151.2 | 8 within bound | none | 5 |
| 2 | 620 | 78.5 | 169.4 | 147.9 | 161.3 | 124.2 | 8 within bound | none | 12 |
| 3 | 612 | 85.0 | 152.3 | 154.2 | 151.4 | 129.6 | 8 within bound | none | 7 |
| 4 | 641 | 80.6 | 148.2 | 158.6 | 154.2 | 141.1 | 8 within bound | none | 15 |

phy_rxc now has 26 to 36 MHz to spare on every seed, against 123.5 to 137.9 MHz in
pnr-11. The frame writer left the late list. clk_sys moved the other way on the two
seeds that were near 90 MHz, because the remaining late paths are single paths whose
length depends on placement, and each seed has a different one:

| Seed | Path | ns |
| --- | --- | --- |
| 1, 3, 4 | frame control's `reader_deadline_hit` into the edge reader's `halt`, the offer, `pop` and the FIFO count's carry chain | 11.68, 11.76, 12.41 |
| 2 | lane 7's `s5_cos` to a multiplier 5.33 ns away and its product 3.95 ns back to `s6_cos_dy` (the multiplier alone is 3.07 ns) | 12.75 |
| 2 | bank's S0 compare into the enables of `s1_forward` (group 2) | 12.12 |

The lane multiplier path was also the worst of pnr-10 seed 4. The fixes in commit
1d7b78a: the FIFO count picks among precomputed values, the lane registers the
products once more after the DSP rows (stage 6b), the bank takes the S4 value into S1
in every clock and applies the distance-4 flag in S2, and the sensor I2C pads are
driven from registers of their own.

`placement-seed1.png` is seed 1, drawn from its routed netlist with
`tools/placement_png.py --depth 1`.
