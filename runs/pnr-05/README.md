# Place and route 05: commit 4382373, arbitration loop cut in two

`make seeds` on the RTL of commit 4382373, built in a clean worktree of that
commit's RTL: the third-version accumulator with the per-lane grant copy and the
registered slot 1 request, group input registers, and the network unit's
registered payload reads (dfd9b82). Synthesis gave 31,470 LUT4, the pack 47,289 of
83,640 logic cells (56%); routing had 211,377 arcs.

| Seed | Routing | clk_sys (MHz) | clk_mem | clk_tx | phy_rxc | sen_pixclk | Crossings |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 3 | 978 s | 69.9 | 140.0 | 187.7 | 139.1 | 176.9 | 8 within bound |
| 1, 2 | stalled near 145,000 arcs left (router1 making no headway), stopped to free cores for the next netlist | | | | | | |
| 4 | about 15,900 arcs left after 40 minutes of routing, stopped | | | | | | |

Seed 3 has 173 late clk_sys endpoints, against 1,067 on the best seed of pnr-04.
The crossbar arbiters, which held 678 of those, are down to 49, and the network
unit no longer appears:

| Unit | Late endpoints | Latest arrival (ns) |
| --- | --- | --- |
| edge reader (target, counts, edge fields, FIFO pointers) | 70 | 14.30 |
| lane FIFOs, crossbars and banks | 49 | 12.16 |
| peak search start | 37 | 13.64 |
| front end thresholds and line count | 13 | 11.22 |
| accumulator idle and frame controller | 4 | |

The worst path (14.30 ns) is the one pnr-04 named: the frame controller's record
flags through the reader's stop, the handshake with a lane, and the edge reader's
hand-out logic. Its largest routing steps are 4.13 ns (reader stop to hand-out) and
1.92 and 1.99 ns inside the reader, because the reader's logic is spread towards
its eight lanes. Commit 2176bfb registers the stop. What remains there is the
reader-to-lane handshake itself (a lane's ready, then the reader's transfer,
target and counters in one clock) and the peak search's start, which waits for the
idle flags of three groups on three EBR rows.

`placement-seed3.png` shows seed 3's placement. Not checked: hold, and why seeds 1
and 2 stalled.
