# Place and route 01: placed, routing not converged

Netlist of commit a6a31e3 (synthesis hash 9c667dca06f170ca, runs/synth-02.md),
`flow/pnr.sh` with `--placer static` on `constraints/ght_top.lpf`, seeds 1 to 4 with
the default router (router1) side by side, then seeds 1 and 2 again with
`--router router2`, and seed 1 with `--no-route` to keep the placement. No
allow-fail option was given.

## Placement

Static placement and legalisation, then the annealer's refinement, took about 440 s
of annealing on each seed. The placement picture (seed 1, one block a tile,
coloured by top-level instance) is `placement-seed1.png`: the accumulator
(red) takes most of the right two thirds of the device, the lanes and the front end
sit in the left third next to the sensor and SRAM banks.

| Resource | Used | Available |
| --- | --- | --- |
| TRELLIS_COMB | 58,922 | 83,640 |
| TRELLIS_FF | 39,260 | 83,640 |
| DP16KD | 180 | 208 |
| MULT18X18D | 64 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_IO | 109 | 365 |
| IOLOGIC | 70 | 224 |

Against the budget: 144 accumulator EBR, 16 lane EBR and 20 others (192 planned);
64 multipliers (72 planned, refinement not built); about 58,900 logic cells against
the requirements' estimate of 49,300.

The placer's estimate after placement (before routing):

```
Info: Max frequency for clock '$glbnet$clk_mem': 168.04 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock  '$glbnet$clk_tx': 137.99 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$phy_rxc$TRELLIS_IO_IN': 96.97 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$sen_pixclk$TRELLIS_IO_IN': 200.08 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock '$glbnet$clk_sys': 53.78 MHz (FAIL at 90.00 MHz)
```

Seeds 2, 3 and 4 estimated clk_sys at 56.53, 48.10 and 53.71 MHz, and phy_rxc at
114.94 MHz (seed 2).

## Routing

Neither router had finished when this record was written, and the runs were stopped there.

| Run | Arcs | Progress when recorded |
| --- | --- | --- |
| router1, seed 1 | 257,863 | 162,736 arcs left after 4,340 s |
| router1, seed 2 | 257,863 | 159,674 left after 4,405 s |
| router2, seed 1 | | iteration 8, 64,015 wires overused (120,452 at iteration 1, 52,624 at iteration 4) |
| router2, seed 2 | | iteration 9, 63,618 wires overused |

router2's overuse fell for four iterations and then grew again, so it was not
converging; router1 was routing about 1,000 arcs a minute with 160,000 left.

## Cause and next step

The design is congested rather than full: 70% of the logic cells, but the three
accumulator groups (about 30,600 LUT4, 2.5 times their budget) spread over most of
the device, and each group's crossbar moves 26-bit entries from 16 window slots to
12 banks every clock. router2's overuse stopped falling near 53,000 wires. The
clk_sys estimate of 48 to 57 MHz against 90 MHz comes from the same spread: one
group alone routed at 111.6 MHz out of context. The rx estimate (97 MHz against
125 MHz) is in the receive path out of the RGMII input cells and was 226 MHz out of
context, so it is a placement effect too; it was not examined further.

What we expect to cut the crossbar's area and wire: narrower window entries, the
bank decoded once per slot instead of per bank, and a floorplan that keeps each
group's 12 banks and its crossbar in one EBR row. None of it has been tried.

Not checked in this run: routed timing of any clock, hold, and the routed delays of
the clock crossings (tools/cdc_report.py needs a routed report).
