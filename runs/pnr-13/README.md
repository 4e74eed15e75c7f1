# Place and route 13: commit 1d7b78a, every clock met on two seeds

`make seeds` in a clean worktree of commit 1d7b78a, which adds the fixes of pnr-11
and pnr-12: the bank applies the distance-4 forward flag in S2, the lane registers the
multiplier products once more (stage 6b), the edge reader picks among precomputed
FIFO counts, and the sensor I2C pads are driven from registers of their own.
Synthesis gave 36,433 LUT4, 6,036 CCU2C, 865 DPR16X4 and 48,583 registers, and the
pack 57,972 of 83,640 logic cells (69%). No option allows failure or unconstrained
ports.

| Seed | Router1 (s) | clk_sys (MHz) | clk_mem | clk_tx | phy_rxc | sen_pixclk | Crossings | Hold/min lines | Late endpoints |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 589 | 95.2 | 183.9 | 174.2 | 164.7 | 183.0 | 8 within bound | none | 0 |
| 2 | 586 | 91.7 | 169.7 | 174.7 | 163.6 | 163.7 | 8 within bound | none | 0 |
| 3 | 556 | 86.7 | 175.4 | 175.8 | 165.0 | 115.7 | 8 within bound | none | 4 |
| 4 | 517 | 87.9 | 179.7 | 175.7 | 178.4 | 157.2 | 8 within bound | none | 2 |

Seeds 1 and 2 meet every clock (targets 90, 133.33, 125, 125 and 25 MHz), and nextpnr
ended both runs without an error. Seed 1 is the committed seed (`SEED ?= 1` in the
Makefile), so the release rule of the committed seed and one other is met on clk_sys
and the other clocks. Seeds 3 and 4 miss clk_sys by 3.3 and 2.1 MHz. Hold is reported
as the log shows it, with the limits of runs/hold-01.md: on this design the check
cannot fail.

## Worst paths

| Seed | Path | ns |
| --- | --- | --- |
| 1 | lane 6's ready copy through `send` into the spare's enables | 10.50 |
| 2 | frame control's `overflow_count` into the frame writer's queue pointers | 10.91 |
| 3 | frame control's `overflow_count` into its own record totals | 11.54 |
| 4 | frame control's `overflow_count` into the frame writer's queue pointers | 11.38 |

The frame control's edge overflow count now leads on three seeds. It was not in the
late list of any earlier run, so it is new in the sense that the paths ahead of it
are gone. It is not fixed here.

`placement-seed1.png` is seed 1, drawn from its routed netlist with
`tools/placement_png.py --depth 1`.

## Out of context

One accumulator group of the same RTL, `synth_ecp5 -nowidelut` and
`nextpnr-ecp5 --out-of-context --freq 120`, reaches 122.7, 123.4 and 126.7 MHz on
seeds 1 to 3 (8,696 logic cells). Its worst path on each seed is the arbitration loop
inside a cluster: a queue pointer through the bank-field RAM, the request and the
round-robin grant into the bank's priority mask (7.89 to 8.15 ns). Before the S2 flag
(commit e80add7) the same run gave 111.9, 115.6 and 120.9 MHz.
