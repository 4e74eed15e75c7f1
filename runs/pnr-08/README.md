# Place and route 08: commit 4f52c40, the whole function

`make seeds` in a clean worktree of commit 4f52c40: the fourth version of the
accumulator input side (a queue for every lane at every bank), the diagonal bank
mapping, the refinement unit, the front end's own frame registers, the registered
group idle flags, and the sys reset on a global buffer (DCCA). Synthesis gave
45,125 LUT4, 7,180 CCU2C, 1,729 DPR16X4 and 54,485 registers, the pack 75,660 of
83,640 logic cells (90%), and routing had 333,778 arcs, against 47,420 cells and
212,093 arcs in pnr-07.

| Seed | Placer estimate of clk_sys (MHz) | Routing when stopped |
| --- | --- | --- |
| 1 | 47.66 | 101,783 of 333,778 arcs left after 3,044 s |
| 2 | 50.80 | 110,176 left after 2,972 s |
| 3 | 48.36 | 112,567 left after 3,237 s |
| 4 | 52.52 | 97,007 left after 3,424 s |

The placer's estimates of the other clocks were clk_mem 125.6 to 176.9 MHz,
clk_tx 168.6 to 183.7, phy_rxc 129.7 to 153.3 and sen_pixclk 55.8 to 105.4 against
133.33, 125, 125 and 25. None of these are routed figures.

The reset fix of runs/route-stall-01 is in: the log promotes rst_sys to a global
net, and the reset no longer dominates the router. Routing still slowed on every
seed, with a growing share of arcs routed with rip-up, so the remaining cause is the
size of the design, which the fourth version's 288 queues raised from 56% to 90% of
the logic cells (design review S7). The study measured a queue per lane and
cluster of three banks to keep every acceptance target with the diagonal mapping,
at about a third of the queues. That is the next change, with its Murphi model and
its review, before the next closure run.

`placement-seed4.png` is the placement of seed 4, written by a separate run of the
same command with `--no-route` (the static placer gives the same placement for the
same seed), drawn with `tools/placement_png.py --depth 1`.

Router1 on seed 4 (iteration, arcs routed with and without rip-up so far, the last
batch's split, arcs left, time):

```
Info:     125000 |    20030     104969 |  145   855 |    271383|       3.26     247.32|
Info:     300000 |    59621     240258 |  170   827 |    189574|       1.94     644.14|
Info:     600000 |   167017     432158 |  509   491 |    123913|       7.78    1816.66|
Info:     850000 |   273920     574120 |  448   552 |     97244|      10.43    3346.41|
```

Between iterations 850,000 and 861,000 it took only 237 arcs off the list. The
runs were stopped at landing.

Not obtained: any routed clock figure, the hold result on routed seeds and the
routed clock-crossing report, because no seed finished.
