# Route stall 01: the system reset stalls router1

router1 stalls on this design because of one net. `rst_sys`, the synchronous reset
of the clk_sys domain, leaves one register (the last stage of its synchronizer) and
reaches 3,329 pins all over the device (3,213 register LSR pins, 116 LUT inputs).
nextpnr promotes only clocks to global nets, so this reset is routed in the fabric.
Late in routing, each long arc of some other net that crosses the reset's tree rips
up one of its trunk wires, and router1 then re-routes every reset arc below that
wire (200 to 1,000 of them), each a search from the one register to an LSR pin in a
crowded region. With the register resets driven through a DCCA, so that they ride a
global, both seeds that had stalled route in under 25 minutes. router2's oscillation
has a different cause, the crossbar hub of group 1, and it stays.

All runs used the netlist of commit 78ce2aa (the third-version accumulator), with the
command of `flow/pnr.sh` (static placer, EBR-row floorplan), at most three runs at a
time. Synthesis gave 31,699 LUT4 and 39,061 registers, and routing had 212,254 arcs
on seed 1.

## Before and after

| Seed | Netlist | Router | Result |
| --- | --- | --- | --- |
| 1 | as synthesized | router1 | 13,297 arcs left after 4,551 s of routing, stopped |
| 2 | as synthesized | router1 | 31,213 arcs left after 4,750 s of routing, stopped |
| 1 | as synthesized | router2 | overuse 4,285 at iteration 17, 8,997 at iteration 29, stopped |
| 1 | register resets through a DCCA | router1 | routed in 1,444 s, clk_sys 80.0 MHz |
| 2 | register resets through a DCCA | router1 | routed in 1,121 s, clk_sys 81.1 MHz |
| 1 | register resets through a DCCA | router2 | overuse 5,417 at iteration 13, 8,613 at iteration 26, stopped |

The DCCA was put into a copy of the synthesized netlist between the reset register
and the 3,213 LSR pins, standing in for an RTL change. nextpnr promoted it with the six
clocks (`promoting clock net rst_sys_global to global network`). The other clocks
of the two routed seeds were met (clk_mem 165.8 and 174.9, clk_tx 156.7 and 162.9,
phy_rxc 152.9 and 165.8 MHz), and 81.1 MHz is the best clk_sys so far (77.4 MHz in
pnr-07). The worst path of seed 2 (12.33 ns) runs from the peak search's state
through group 2's crossbar grants to a FIFO's `head_leave`, and that of seed 1
(12.50 ns) from a group 2 FIFO's fill to the enable of the search's `peak_valid`.

## How router1 stalls

The router's progress lines show the stall as batches of 1,000 arcs that take
minutes while the count of arcs left stops falling (seed 1):

```
   IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
    300000 |    60238     235230 |  451   549 |     25015|       5.64     917.80|
    320000 |    68677     246640 |  402   598 |     22570|      73.50    1405.00|
    370000 |    88711     276585 |  451   549 |     11804|       5.11    2331.66|
    375000 |    91424     278872 |  572   428 |     12946|     313.39    3229.58|
    378000 |    92873     280423 |  460   540 |     13238|     582.84    4018.22|
    380000 |    93785     281511 |  619   381 |     13297|     494.00    4551.26|
```

To see which arcs these are, we ran router1 with `--debug-router` and reduced its
output to one line per routed arc (net, source, sink, nodes visited, time). The
routing is deterministic for a seed, so the output changes only the run time, and
every router1 run in this record carried it. Seed 1:

| Iterations | Wall time (s) | Reset re-routes | Reset time (s) | Reset share of nodes visited |
| --- | --- | --- | --- | --- |
| 1 to 304,682 | 932 | 11,188 | 68 | 7.5% |
| 304,683 to 354,703 | 1,307 | 13,303 | 1,017 | 82% |
| 354,704 to 380,412 | 2,438 | 7,784 | 2,202 | 94% |
| all | 4,677 | 32,275 | 3,287 | 66% |

The reset's 2,427 distinct arcs in this log were routed 32,275 times, and its
dearest single search visited 380,293 nodes (536,275 on seed 2). The re-routes come
in bursts, each right after one long arc of another net, for example:

```
984 rst_sys arcs from iteration 317526, 94 s, 16.3 M nodes visited,
  after accumulator.g_group[0].u_group.input_valid[6] X81/Y63/Q0 -> X83/Y16/WRE0
890 rst_sys arcs from iteration 315052, 27 s, 4.1 M nodes visited,
  after bus_addr[7] X20/Y23/Q2 -> X88/Y20/B0
```

This follows from router1's own method (`common/route/router1.cc` in nextpnr).
Ripping up a wire puts every arc routed through it back into the queue, and a wire
near the root of a 3,329-pin tree carries hundreds of arcs. The search has no
bounding box, so an arc into a crowded region searches far. Seed 2 shows the same
(the reset took 88% of the nodes visited in its last 3,000 s), ending in the lanes
and group 1 at X74 to X76, Y57 to Y63. On seed 2 about half of the debug lines were
lost, so its shares come from a sample. pnr-02 recorded the same signature (a batch
of 1,000 arcs that took 600 s).

nextpnr counts only clock pins when it picks nets for the 16 global networks
(`ecp5/globals.cc`, `get_clocks`, in the versions we read), so a reset is never
promoted by itself. The output of a DCCA cell is always promoted, and up to eight
globals may drive fabric pins such as LSR. ght_top uses six globals for clocks.

## Congestion

router2 gets down to 4,285 overused wires and then climbs. At its best iteration,
57% of the congestion heat map lies in 6% of the device, x 44 to 75 and y 38 to 59,
around the middle of group 1's EBR row (y 46):

| Cells in that window | Count |
| --- | --- |
| group 1 banks (around banks 4 to 7) | 3,888 |
| lanes | 1,301 |
| group 1 lane FIFOs | 660 |
| group 1 crossbar (of 704) | 652 |

By net, group 1 holds 55% of the overuse (banks 20%, crossbar data inputs
`head_word` and `head_weight` 13%, `select_q` 11%, FIFOs 7%) and the lanes 28%. The
reset holds 0.4%, and with the reset on a global the picture is the same (group 1
47%, lanes 34%). The placer puts each group's crossbar in one block near the middle
of its row's length (x 56 to 65), but 9 to 20 rows off the row (median y 5, 55 and
90 for the rows at 22, 46 and 70). Group 1's block lands on the DSP row at y 58, where 52 of the lanes' 64
multipliers sit, and the lanes spread around it (from the 10th to the 90th
percentile, a lane's cells span 30 to 43 rows and up to 59 columns). The dearest
searches left in the routed runs with the reset on a global (up to 174,531 nodes)
are lane nets running along that row, such as lane 2's `s7_v[20]` from X18 to X95.

## Findings and fixes

Findings that carry over to the fourth version:

| Area | Finding | Proposed fix |
| --- | --- | --- |
| Global nets | `rst_sys`, 3,329 pins on the fabric, causes the router1 stall | drive the register resets through a DCCA (measured above), or give each group and lane its own reset register kept apart in synthesis |
| Global nets | 6 of 16 globals are used | a reset global is within budget |
| Reset use | of a group's 681 reset pins, 145 are in the bank pipelines | reset only control flags, not data registers |
| Bank pipeline | synthesis merges the 12 banks' identical `s2_clear` registers into one register with 432 LSR pins across the row | keep one register a bank |
| Lanes, floorplan | each lane's `advance` enables about 1,034 registers, and a lane spreads over up to 59 columns and 43 rows around the DSP row | bind each lane's multipliers as one block in the floorplan, so the lane's registers gather around them |
| Peak search | `state` fans out to 289 pins on all three rows, and it and the search start are at the ends of both worst paths | register the hold-off of the banks (the queue enable in the fourth version) near each row, and the groups' idle flags before the start |
| Network, front end | `net.buffer_data` and `frontend.feed_col` nets span 141 to 156 tiles (half perimeter) with 6 to 25 pins | none needed for routing |
| I/O | no finding | |

Findings tied to the third-version crossbar: the crossbar hub of group 1 is what
router2 cannot resolve, and 536 of each group's 681 reset pins are in the lane FIFOs
and the crossbar. The fourth version removes that hub. Its cluster registers beside
every three banks should be placed on the row, and its 288 queues will bring reset
pins of their own.

## Not done or unchecked

The DCCA was added to the netlist, not to the RTL, and nextpnr gives global nets a
routing delay of zero, so the reset's path through the global is not timed. It
should be held in review as a multicycle path, or the per-unit reset registers used
instead. Only seeds 1 and 2 were run, and router2 was run on seed 1 only. No picture
is kept, because the placement picture does not show the reset net. The per-arc
tables came from scripts that are not in the repository.
