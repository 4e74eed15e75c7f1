# Place and route 06: commit 2176bfb, registered network paths and reader stop

`make seeds` on the RTL of commit 2176bfb, built in a clean worktree of that
commit's RTL. Beside pnr-05's netlist it has the network transmitter with
registered read data (44e03ca) and the frame controller's registered reader stop
(2176bfb). Synthesis gave 31,766 LUT4, the pack 47,585 of 83,640 logic cells
(56%); routing had 212,529 arcs.

| Seed | Routing | clk_sys (MHz) | clk_mem | clk_tx | phy_rxc | sen_pixclk | Crossings |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 923 s | 76.1 | 172.5 | 171.1 | 145.2 | 178.6 | 8 within bound |
| 4 | 1,447 s | 68.4 | 176.9 | 193.4 | 149.7 | 199.7 | 8 within bound |
| 2, 3 | 30,000 and 15,000 arcs left after about 50 minutes of routing, stopped | | | | | | |

Seed 1 is the best clk_sys of any run so far (69.9 MHz in pnr-05). It has 229 late
endpoints (seed 4 has 249, with the same worst path at 14.62 ns):

| Unit | Late endpoints | Latest arrival (ns) |
| --- | --- | --- |
| lane FIFOs, crossbars and banks | 82 | 12.47 |
| front end (thresholds, frame size, pixel position) | 52 | 11.89 |
| peak search start | 37 | 13.06 |
| edge reader | 29 | 13.14 |
| lanes | 27 | 11.75 |

The worst path (13.14 ns) now starts at the registered reader stop and runs through
the edge reader's offer, a lane's ready and the reader's transfer into its target
register. Its routing steps (2.78, 1.18, 0.85, 2.07 and 2.11 ns) go out to a lane
and back. Commit b83dacb takes the lanes' ready off the transfer. The front end's
late endpoints are the frame geometry and threshold registers, which come from the
register file across the device and are only sampled at frame starts; they are
not false paths, and nothing has been done about them yet.

`placement-seed1.png` shows seed 1's placement. Not checked: hold.
