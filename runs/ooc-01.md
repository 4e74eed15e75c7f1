# Out-of-context timing of the units

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed
with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context` at a target a
third above its real clock (120 MHz for clk_sys units, 178 MHz for clk_mem, 167 MHz
for clk_tx and clk_rx), seed 1 unless noted. The scripts are the `timing` targets of
each `sim/unit/*/Makefile` (and `sim/unit/mem/timing.sh`, `sim/unit/net/timing.sh`).
nextpnr's out-of-context mode cannot place I/O cells, so the SRAM controller was
timed with fabric stand-ins for ODDRX1F and IDDRX1F, and the MACs without their
RGMII cells.

| Unit | Fmax after routing (MHz) | Target | Logic cells | EBR | Mults |
| --- | --- | --- | --- | --- | --- |
| ght_frontend | 159.4 | 120 | 3,242 | 8 | 0 |
| ght_vote_lane, one | 170.0 | 120 | 1,268 | 2 | 8 |
| ght_edge_reader with deadline | 150.0 | 120 | 404 | 0 | 0 |
| accumulator, one group | 111.6 (fails) | 120 | 11,177 | 48 | 0 |
| ght_peak_search | 142.9 | 120 | 2,144 | 0 | 0 |
| ght_sram_ctrl | 203.4 clk_mem, 176.1 clk_sys | 178, 120 | 1,640 | 0 | 0 |
| ght_frame_writer | 123.8 | 120 | 1,633 | 4 | 0 |
| ght_table_store | 135.6 | 120 | 857 | 1 | 0 |
| ght_cmd | 129.5 | 120 | 595 LUT4 | 1 | 0 |
| ght_net_tx | 133.6 clk_sys, 306 clk_tx | 120, 167 | 872 LUT4 | 0 | 0 |
| ght_net_rx | 139 clk_sys, 226 clk_rx | 120, 167 | 533 LUT4 | 2 | 0 |
| ght_regs | 204 | 120 | 474 LUT4 | 2 | 0 |
| ght_result | 196 to 208 (four seeds) | 120 | 503 LUT4 | 1 | 0 |
| ght_readback | 180.6 | 120 | 566 LUT4 | 1 | 0 |
| ght_trigger | 278 | 120 | 90 LUT4 | 0 | 0 |
| ght_mdio | 199 | 120 | 68 LUT4 | 0 | 0 |
| ght_mac_tx, ght_mac_rx | 279, 225 | 167 | 133, 200 LUT4 | 0 | 0 |

The accumulator group's worst path (8.96 ns, 6.84 ns of it routing) runs from a
bank's S0 word through the four forwarding compares to the S1 forward register. The
first version of the group, with the crossbar's same-word combine, reached 55.9 MHz
in 19,419 cells; the rework without combine is the row above.

Not run: the sensor capture, the pixel monitor and the I2C master were synthesized
but not timed alone.
