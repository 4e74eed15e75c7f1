# Place and route 02: the floorplan routes, clk_sys at 64.8 MHz

The first record (pnr-01) placed but never finished routing, with the accumulator
spread over two thirds of the device. Two changes followed. `flow/floorplan.py`
binds each scale group's 48 bank EBR to one EBR row (rows 22, 46 and 70, bank b in
the b-th block of four), and the accumulator's third version halves the crossbar
multiplexers. Both runs below used `flow/pnr.sh` (`--placer static`, router1) with
the floorplan.

## Floorplan alone, second-version netlist

The synth-02 netlist (commit a6a31e3) with the floorplan placed with a wirelength of
541,273 after the annealer, against 654,487 without it (pnr-01, seed 1). We routed
that placement from its written JSON, and router1 finished in 3,917 s, where pnr-01
had 160,000 arcs left after 73 minutes. Reloading the JSON dropped the LPF clock
targets, so this routing was not timing driven and its 39.0 MHz for clk_sys only
showed the path: the frame controller's deadline compare from its record RAM, on
through the edge reader into a lane and back. That compare and the reader's view of
the edge count are now registered (commit 371125f).

## Third-version netlist

The netlist was commit 5e68ce6 with the crossbar, FIFO depth 16 and frame controller
of 371125f, but the bank of 5e68ce6 (forward compare still in S0). Synthesis gave
34,248 LUT4 against 42,363 in synth-02.

| Resource | Used | Available |
| --- | --- | --- |
| TRELLIS_COMB | 49,657 | 83,640 |
| TRELLIS_FF | 39,246 | 83,640 |
| TRELLIS_RAMW | 358 | 10,455 |
| DP16KD | 180 | 208 |
| MULT18X18D | 64 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_IO | 109 | 365 |
| IOLOGIC | 70 | 224 |

| Run | Result |
| --- | --- |
| seed 1, router1 | routed in 1,154 s |
| seed 2, router1 | stalled with 79,014 arcs left after 1,933 s (a batch of 1,000 arcs took 600 s), stopped |
| seed 3, router2 | overuse fell to 6,619 wires at iteration 8 and rose to 10,329 by iteration 23, stopped |

Seed 1 after routing (`tools/pnr_summary.py`):

| Clock | Achieved (MHz) | Target (MHz) | Result |
| --- | --- | --- | --- |
| clk_mem | 165.7 | 133.3 | met |
| clk_sys | 64.8 | 90.0 | missed |
| clk_tx | 186.7 | 125.0 | met |
| phy_rxc | 156.8 | 125.0 | met |
| sen_pixclk | 213.6 | 25.0 | met |

The worst clk_sys path (15.44 ns) starts at the network unit's payload buffer, an
EBR read without its output register (4.26 ns clock to output), and runs through
the command parser's decode to the clock enable of its table-point registers:

```
clk-to-q  4.26 net.net_rx.buffer.0.1
routing   2.25 net.net_rx.buffer_data_LUT4_Z_9 -> net.cmd.first_beyond_LUT4_D_Z_LUT4_Z_D_LUT4_Z
routing   2.15 ... -> table_store.ack_LUT4_B_1_D_LUT4_Z_B_LUT4_C_Z_LUT4_D_A_LUT4_D
routing   3.13 net.cmd.writing_LUT4_C -> net.cmd.stage_dy_TRELLIS_FF_Q_4
```

The slack histogram puts roughly 600 to 1,100 endpoints below zero, most within
2.2 ns. Grouping the endpoints of `--detailed-timing-report` whose arrival exceeds
11.11 ns by unit gives the causes:

| Unit | Late endpoints | Latest arrival (ns) | Cause |
| --- | --- | --- | --- |
| lane FIFOs, groups 0 and 1 | 311 | 12.67 | lane output across the device, then the merge compare and the FIFO's muxes |
| network command parser | 92 | 15.44 | EBR read without output register, deep decode |
| readback | 71 | 12.95 | wide enables with long routes |
| result queue | 18 | 11.65 | |
| lanes | 15 | 12.01 | multiplier outputs routed far |
| peak search start | about 30 | 12.98 | three group idle signals from three EBR rows |

Group 2's FIFOs (EBR row 70, next to the lanes) have no late endpoint. The fixes
that followed are a register at each group's input with a third entry of FIFO
margin (commit 6ec11de) and a lane FIFO that keeps only its head in registers (commit
42d4778). The network unit's paths were still open when this record was written.

Every clock crossing is within one period of the faster clock on seed 1
(`tools/cdc_report.py`, 8 crossings, largest clk_sys to phy_rxc at 6.23 ns against
8.00 ns). nextpnr-ecp5 prints no hold analysis. The smallest same-clock data arrival
in its report is 0.41 ns in clk_sys (a bank's S4 register to its EBR address), and
0.64 ns in the other clocks; hold was not checked against a requirement.

Placement of seed 1 (`placement-seed1.png`, one block a tile, coloured by top-level
instance): the accumulator (red) covers most of the device around its three rows,
the lanes sit between them, and the front end and network unit are pushed to the
right edge.
