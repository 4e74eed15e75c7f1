# Place and route 07: commit b83dacb, the reader counts its own offers

`make seeds` on the RTL of commit b83dacb, built in a clean worktree of that
commit's RTL. Beside pnr-06's netlist it has the edge reader that counts a transfer
from its own offer. Synthesis gave 31,603 LUT4, the pack 47,420 of 83,640 logic
cells (56%); routing had 212,093 arcs.

| Seed | Routing | clk_sys (MHz) | clk_mem | clk_tx | phy_rxc | sen_pixclk | Crossings |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 3 | 726 s | 77.4 | 178.2 | 184.1 | 176.7 | 173.6 | 8 within bound |
| 1, 2, 4 | 79,000, 69,000 and 21,000 arcs left after about 35 minutes of routing, stopped at landing | | | | | | |

The edge reader has left the late list. Seed 3 has 261 late endpoints:

| Unit | Late endpoints | Latest arrival (ns) |
| --- | --- | --- |
| front end (frame size, thresholds, pixel position, line edges) | 170 | 12.48 |
| lane FIFOs, crossbars and banks | 46 | 12.14 |
| peak search start | 37 | 12.92 |
| frame controller | 7 | |

The worst path (12.92 ns) runs from a lane FIFO's fill in group 2 through the
groups' idle flags to the peak search's registers: the search starts in a clock in
which all three groups, on three EBR rows, are idle. Changing that handover needs
the scan handover model first. The front end's endpoints are its frame geometry
and threshold inputs from the register file, and its own pixel counters, which the
placer put at the far right beside the network unit (`placement-seed3.png`, green),
away from the sensor pins at the top.

Out of context, one accumulator group of this RTL reaches 113.9, 115.1 and
112.7 MHz on seeds 1 to 3 against 120 (5,930 LUT4). Its worst path is the
arbitration loop: a lane's in-flight copy, the requests, the round-robin grant of a
bank and the OR of that lane's grants back into the copy (8.78 ns, 6.76 ns of it
routing). Cutting the loop in commit 4382373 did not shorten this path, because
the copy still needs every bank's grant in the same clock. A grant taken with an
add (carry chain) instead of the LUT chain was tried and made it worse (94.7 MHz
on seed 1), so it was not kept. The peak search alone reaches 142.9 MHz.

Not checked: hold.
