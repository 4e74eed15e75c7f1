# Release run 02: release 1.0

`make release` from a fresh clone with an empty build folder, twice. Run A, on commit
3b0a3c4, passed every target but `make ooc`, whose summary met all 33 clocks and then
failed on its own listing check, because two modules added since the last
out-of-context run (ght_cdc_word and ght_sram_clock_delay) were neither run alone nor
listed with a reason. Commit 3349b59 lists them and changes nothing else that a
target reads, so its netlist, seeds and simulations are those of run A. Run B is
the whole release again on 3349b59.

| Run | Commit | Time | Result |
| --- | --- | --- | --- |
| A | 3b0a3c4 | 95 min 8 s | every target passed except the out-of-context summary's listing check |
| B | 3349b59 | 89 min 29 s | every target passed, `== release: passed` (exit 0) |

## Figures

Run B gives every figure below, and run A gave the same ones, the seeds' router times
apart.

| Target | Result |
| --- | --- |
| `make test` | units (accumulator 51 scans with the clear after reset in 6,156 clocks, crossing cells 22, sequencer 17, front end 53 and I2C 18, network 19,413 checks, refinement 30 cases and 3,159 systems, lanes and reader 0 errors), top-level testbench 200 of 200, pack 57,958 of 83,640 logic cells (69%), 5 planted faults caught (1 listed as equivalent) |
| `make model` | 15 runs pass |
| `make model-negative` | 39 planted faults caught |
| `make accuracy` | 981 of 1,000 part scenes located (98.1%), 1 of 1,000 empty scenes reported (0.1%), mean edge density 7.08% (7.06% in the part scenes) |
| `make study` | default configurations and the fifth version's run: queues of three banks give at least 0.951 on average and 0.784 in the lowest window on every part, as in runs/votestream-v5.md |
| `make full` | 8 of 8, one 640x480 frame equal to the model, last pixel to end of result packet 0.964 ms |
| `make scenes20` | 20 of 20 scenes equal the model |
| `make rates` | 30 of 30: latency 2.364 ms, 282,595 SRAM words a frame and 27,487 in any 1 ms, refinement 17,390 words in 1 ms, scans end 55.4 us before the next frame at the least |
| `make rates-fast` | 31 of 31: PIXCLK held 2% fast, latency 2.363 ms, 282,916 words a frame and 28,016 in 1 ms, scans end 46.7 us before the next frame |
| `make xcheck` | 15 copies proved equal, four-state run 8 of 8 |
| `make coverage` | 95.2% of the RTL's lines by the CI testbench (target 90%) |
| `make netlist-smoke` | block check 5 of 5, smoke 29 of 29 on the synthesized netlist |
| `make seeds` | seeds 1, 3 and 4 meet every clock, seed 2 misses clk_sys; 24 of 24 crossings and no hold line on every seed; release rule met |
| `make ooc` | 33 of 33 clocks met on 25 units (table below) |

Synthesis gave 36,455 LUT4, 6,026 CCU2C, 865 DPR16X4 and 48,762 registers, 185 EBR
and 70 multipliers.

| Seed | Router1 (s) | clk_sys (MHz) | clk_mem | clk_tx | phy_rxc | sen_pixclk | Crossings | Hold/min lines | Result |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 671 | 90.7 | 157.6 | 179.8 | 165.9 | 151.8 | 24 of 24 | none | met |
| 2 | 718 | 88.2 | 175.9 | 165.2 | 188.4 | 224.5 | 24 of 24 | none | missed |
| 3 | 690 | 93.5 | 159.5 | 180.1 | 178.4 | 209.7 | 24 of 24 | none | met |
| 4 | 739 | 90.1 | 171.4 | 163.7 | 169.1 | 160.5 | 24 of 24 | none | met |

```
seeds_summary: 3 of 4 seeds meet every clock, hold and crossing; release rule (seed 1 and one other) met
```

Seed 1 meets clk_sys by 0.09 ns. Its two latest endpoints are in a vote lane
(11.02 ns). Seed 2 has 5 late endpoints: 4 in the refinement (11.34 ns) and the edge
reader's offer enable (11.24 ns), the path seen on seed 2 of pnr-18. The refinement
path is the same queue head as pnr-18's seed 1, now reaching the refinement's
`in_flight` count through the combinational `retired`:

```
   routing   2.89 refine.accumulate.rank_queue.memory.0.0_DO_LUT4_D_Z[3] (43,75) -> (107,75)
   routing   3.19 refine.retired (107,75) -> (40,73)
   setup    11.34 refine.in_flight_TRELLIS_FF_Q_4.DI
```

A register on `retired`, which would count a point out a clock late and so only
delay the end of a refinement, is the fix. It was not made, because the release rule
is met and any RTL change would start the release again.

Out of context, seed 1 unless given:

| Unit | Clock | Fmax (MHz) | Target | Logic cells |
| --- | --- | --- | --- | --- |
| ght_acc_group, seeds 1 to 3 | clk_sys | 121.8, 122.0, 126.6 | 120 | 8,687 |
| ght_refine | clk_sys | 132.3 | 120 | 4,944 |
| ght_frame_ctrl | clk_sys | 133.0 | 120 | 1,582 |
| ght_frame_writer | clk_sys | 135.4 | 120 | 1,599 |
| ght_table_store | clk_sys | 139.8 | 120 | 901 |
| ght_sram_ctrl | clk_mem | 195.5 | 178 | 1,603 |
| ght_mac_rx | clk_rx | 221.7 | 167 | 211 |
| ght_net_rx | clk_rx | 261.6 | 167 | 518 |

The other 17 units and clocks are further from their targets. The crossing figures of
seed 1 are those of doc/clock_reset.rst. Hold was read as in runs/hold-01.md.
`placement-seed1.png` is seed 1, drawn with `tools/placement_png.py --depth 1`.

## Not checked

The netlist smoke test leaves out the PLL-unlock resets and the sensor setup replay,
as before. The seeds' hold check cannot fail on this design (runs/hold-01.md).
