# Place and route 04: commit 42d4778, input registers and the head-only FIFO

`make seeds` on the RTL of commit 42d4778 (group input registers with a FIFO margin
of three, lane FIFO with only its head in registers), built in a clean worktree of
that commit's RTL. Synthesis gave 30,713 LUT4 (34,248 in pnr-02's netlist), and the
pack 46,324 of 83,640 logic cells (55%). Routing had 207,058 arcs against 257,863
in pnr-01.

| Seed | Routing | clk_sys (MHz) | clk_mem | clk_tx | phy_rxc | sen_pixclk | Crossings |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 1,695 s | 61.6 | 161.9 | 183.8 | 146.3 | 170.3 | 8 within bound |
| 2 | 971 s | 65.0 | 176.5 | 173.9 | 156.7 | 151.5 | 8 within bound |
| 3 | about 4,200 arcs left after 70 minutes, still ripping up, stopped | | | | | | |
| 4 | about 16,000 arcs left after 60 minutes, stopped | | | | | | |

The input registers did what they were for: the lane-to-FIFO endpoints are gone
from the late list (8 FIFO fill endpoints remain on seed 2). The late endpoints of
the groups moved to the crossbar's arbiters instead, 678 on seed 2 with arrivals up
to 13.92 ns:

| Endpoint | Seed 2 |
| --- | --- |
| crossbar `priority_mask` clock enable | 266 |
| crossbar `select_q` data | 195 |
| crossbar `priority_mask` data | 135 |
| bank forward flags | 65 |
| lane FIFO fill | 8 |

The in-flight flag of a lane was the OR of its `select_q` bits across all 12 banks
of the row, and it chose every request; slot 1's request was decoded from the queue
RAM's read port. So the loop from a grant through the requests back to the arbiters
crossed the bank row twice in one clock. Commit 4382373 cuts it in two (a per-lane
copy of the grant, registered, and a registered slot 1 request).

The worst clk_sys path on both routed seeds (16.23 and 15.39 ns) ran from the frame
controller's record flags through the reader's stop into the edge reader's target
register. The reader's stop is registered in the next netlist. The network unit's
command and readback paths (80 to 109 late endpoints each) are the ones fixed in
commits dfd9b82 and 44e03ca, which this netlist predates.

`placement-seed2.png` shows seed 2's placement. Not checked: hold, and why seeds 3
and 4 stalled.
