# Place and route 03: four seeds of commit 371125f

`make seeds` on the netlist of commit 371125f (third-version accumulator with the
bank's forward flags registered, registered deadline compare, EBR-row floorplan):
`flow/pnr.sh` with `--placer static` and router1, seeds 1 to 4 side by side. Pack:
50,032 of 83,640 logic cells (59%), 180 EBR, 64 multipliers.

| Seed | Routing | clk_sys (MHz) | clk_mem | clk_tx | phy_rxc | sen_pixclk | Crossings |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 2,618 s | 61.8 | 177.3 | 183.3 | 192.7 | 185.0 | 8 within bound |
| 2 | 2,261 s | 71.2 | 174.9 | 169.7 | 186.2 | 133.0 | 8 within bound |
| 3 | stalled, 74,479 arcs left after 3,400 s, stopped | | | | | | |
| 4 | 2,081 s | 62.4 | 186.8 | 174.9 | 173.4 | 163.7 | 8 within bound |

Targets are 90, 133.3, 125, 125 and 25 MHz, so every clock but clk_sys is met on the
three routed seeds, and every clock crossing is below one period of the faster
clock (`tools/cdc_report.py`). clk_sys misses on all of them.

On every seed the worst path is the one pnr-02 found, from the network unit's
payload buffer (an EBR read without its output register) through the command
parser's decode to its table-point registers: 16.18, 14.05 and 16.02 ns. Late
endpoints (arrival above 11.11 ns in `--detailed-timing-report`) by unit:

| Unit | Seed 1 | Seed 2 | Seed 4 |
| --- | --- | --- | --- |
| lane FIFOs and crossbars | 567 | 458 | 418 |
| network command parser | 96 | 89 | 84 |
| readback | 46 | 45 | 170 |
| peak search start | 37 | 22 | 35 |
| edge reader | 32 | 48 | 45 |
| all units | 841 | 675 | 849 |

The lane FIFOs still take two thirds of the late endpoints, because this netlist
predates the group input registers (commit 6ec11de). The network unit and readback
paths are not fixed in it either. `placement-seed2.png` shows the best seed's
placement, coloured by top-level instance.

Not checked: hold (nextpnr-ecp5 prints no hold analysis), and why seed 3's router
stalled.
