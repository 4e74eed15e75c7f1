# paracas-ght

FPGA image of a robot-guidance part locator on the LFE5U-85F (CABGA756, speed
grade 8). A camera over a conveyor delivers 640x480 10-bit frames at 50 frames a
second. The locator finds a taught part's position, rotation and scale in every
frame with a generalized Hough transform and sends the pose to the robot over
gigabit Ethernet within 4 ms of the frame's last pixel. All RTL is SystemVerilog.

## Documents

| Document | Contents |
| --- | --- |
| doc/specification.rst | units, clocks, arithmetic shared by RTL and model, frame sequence, internal interfaces, sizes and margins |
| doc/interface.rst | pins, registers, packets, R-table and SRAM formats, ordering and reset rules |
| doc/clock_reset.rst | clocks, resets and every clock crossing |
| doc/pins.rst | pin and bank plan, with the ball table generated from the Trellis database |
| doc/sram_timing.rst | SRAM interface timing budget, assumed figures marked |
| doc/rgmii_timing.rst | RGMII interface timing budget, assumed figures marked |
| doc/vote_path.rst | lane FIFOs, crossbar and bank pipeline, acceptance study, model checking |
| doc/model.rst | the bit-exact model, its file formats, renderer, teach tool and refinement |
| doc/testbench.rst | the top-level testbench |
| doc/design_review.rst | review findings, their fixes and covering tests |

## Test command

```
make test
```

CI (`.ci/run`) installs its packages and runs exactly this. It parses the
documents, checks the pin plan against the Trellis database, lints the RTL with
Verilator, runs the model's unit tests, every unit testbench under `sim/unit/`, the
top-level testbench on short frames (`make -C sim/tb ci`), synthesizes the whole
design with `synth_ecp5`, packs it with `nextpnr-ecp5 --pack-only` on the real
constraint file and fails if it does not fit, and plants the faults of
`tests/mutations/table.csv` in copies of the tree, each of which its check must
catch.

Other targets: `make pnr SEED=n` and `make seeds` (place and route with
`--placer static`), `make model` (Murphi models of the bank pipeline and the scan
handover), `make accuracy` (1,000 part and 1,000 empty scenes), `make study` (vote
streams through the cycle model of the vote path), `make full` (one 640x480 frame
end to end in Verilator), `make scenes20` (the 20 scenes of
`tests/cases/scenes/rtl20.seeds` at full size against the model), `make rates` (six
consecutive 640x480 frames at 50 frames a second with the latency, deadline and SRAM
figures), `make xcheck` (the Icarus copies proved equal to the RTL, then the
four-state reset run), `make coverage`
(line coverage of the CI testbench), `make netlist-smoke` (the testbench's smoke mode on the
synthesized netlist), and `make release`, which rebuilds every result from
committed files.

`build/` is where every output goes. Make it a link to a folder under /var/cache
by hand; it is never committed.

## Status

Figures below name the commit or run record they come from.

| Item | Figure | Source |
| --- | --- | --- |
| Model accuracy, 1,000 part scenes | 98.1% within 1 px, 1 degree, 1% scale (target 97%) | runs/accuracy-05.md |
| Model false reports, 1,000 empty scenes | 0.1% (target at most 1%) | runs/accuracy-05.md |
| Mean edge density of the scenes | 7.06% | runs/accuracy-05.md |
| Refinement SRAM words, four peaks (model) | at most 18,380 (budget 28,000) | runs/accuracy-05.md |
| Vote path acceptance, third version, FIFO depth 16, hexagon part | 1.000 pairs per lane per clock on average, lowest window 0.990 or above (aim 0.9) | runs/votestream-v3.md |
| Vote path acceptance, plates with one and three slots, depth 16 | 0.855 to 0.893 and 0.734 to 0.833 on average, lowest windows 0.431 to 0.653 (aim 0.9, need 0.63) | runs/votestream-v3.md |
| Murphi, bank pipeline and scan handover, third version | pass, 6,471,467 (6,287,199 without the mask, the RTL rule) and 392,211 states; 13 planted faults caught | runs/murphi-vote-path-v3.md |
| Accumulator unit testbench, third version | 23 cases at depth 16 (22 at depths 4 and 8 on 4382373); 25 planted faults caught | commits f2da348, 4382373 |
| Edge reader and lane unit testbenches | reader-lane rule checked on both sides; 20 planted faults caught | commit b83dacb |
| Top-level testbench, short frames | 107 passed, 0 failed | commit b83dacb |
| Full 640x480 scene in Verilator | result packet, edge list and maps equal to the model's, 0.321 ms from last pixel to packet | runs/fullsim-02.md (commits 42d4778 and b83dacb) |
| Whole-design synthesis | 31,603 LUT4, 180 of 208 EBR, 64 of 156 multipliers; about 47,600 of 83,640 logic cells packed (56%) | commit b83dacb; pack of 2176bfb in runs/pnr-06 |
| Netlist smoke test | 29 passed, 0 failed on the synthesized netlist | runs/netlist-smoke-01.md (commit b83dacb) |
| Place and route, floorplanned | best clk_sys 77.4 MHz against 90 (seed 3); clk_mem, clk_tx, phy_rxc and sen_pixclk met on every routed seed | runs/pnr-07 (commit b83dacb); history in runs/pnr-02 to pnr-06 |
| Clock crossings, routed | 8 of 8 below one period of the faster clock on every routed seed | runs/pnr-03 to pnr-07 |
| Out-of-context Fmax (120 MHz target for clk_sys units) | accumulator group 112.7 to 115.1, peak search 142.9; front end 159.4, lane 170.0 (runs/ooc-01); ght_net clk_sys side 168.5 to 179.1 at a 150 MHz target | runs/pnr-07 (b83dacb), commit 44e03ca |
| Four-state reset run (Icarus) | no unknown control output after reset, 8 passed | commits 42d4778 and b83dacb |
| Line coverage of the RTL by `make -C sim/tb ci` | 91.9% (target 90%); readback 47.5%, network 89.4% | runs/coverage-02.md (RTL of b83dacb) |
| CI rehearsal in a fresh clone, empty HOME | `.ci/run` passed in 443 s on a loaded machine | commit b83dacb |

### Known issues

| Item | Reason |
| --- | --- |
| clk_sys misses 90 MHz on the device | best 77.4 MHz (runs/pnr-07, 261 late endpoints). Left: the front end's geometry, threshold and pixel-position registers, placed far from the sensor (170), the crossbar arbiters (46), and the peak search start, which waits for idle flags from three EBR rows (37) |
| Accumulator group misses its out-of-context target | 112.7 to 115.1 MHz against 120 (runs/pnr-07); the arbitration loop needs every bank's grant in one clock |
| Most seeds do not finish routing | router1 finishes one or two seeds of four and stalls on the rest with 4,000 to 145,000 arcs left; router2 oscillated and was stopped. The release rule (the committed seed and one other meet every clock) is not met |
| Hold not analysed | nextpnr-ecp5 prints no hold analysis; the smallest same-clock data arrival on the routed seeds is 0.41 ns (runs/pnr-02), not compared with a requirement |
| Vote path below its aim on parts with parallel features | on plates with slots the table interleaves features that face the same way, tail merge finds 1.2 to 1.4 votes an entry, and acceptance falls to 0.73 to 0.89 on average with lowest windows of 0.43 to 0.65. Dense bands of such edges are voted slower than they arrive and rely on the sparser rest of the frame before the deadline |
| Design is above the LUT estimate | about 50,000 logic cells packed against 49,300, with the refinement (5,000) not built |
| Frame writer and SRAM controller above their LUT budgets | about 1,630 against 1,200 and 1,640 against 1,500 logic cells out of context |
| MAC receive misses its out-of-context target | clk_rx reaches 143 to 150 MHz out of context against 167 (it is met on the device); a lost-word term in ght_mac_rx's output enables is the path |
| Refinement RTL not built | the result packet carries coarse peaks and says so (flag 7) |
| Readback unit has no budget row | 566 LUT4 beside the network units |
| SRAM and RGMII timing figures are assumed | no datasheet figures were at hand; doc/sram_timing.rst and doc/rgmii_timing.rst mark each one |
| RGMII receive margins rest on paired corners | with the PHY's receive delay off, setup 0.5 ns and hold 0.3 ns at 45% duty when clock insertion and pad delay share a corner; -0.1 ns hold if they do not. A DELAYF trim on the data inputs is not built |
| Netlist smoke test leaves out the PLL-unlock resets and the sensor setup replay | the PLLs sit under flattened names, and the 100 ms replay is too long at gate level |
| A lane FIFO margin of two is invisible to the RTL testbench | the queue RAM has one spare entry at depths 8 and 16, so no vote is lost; the Murphi and cycle models catch it, and no simulation check of the fill exists |
| Readback unit covered at 47.5% | the ci run reads back no image, so its line and header paths only run in the network unit testbench |
| Icarus needs rewritten copies of 13 RTL files | Icarus 13 rejects several SystemVerilog constructs; sim/xcheck/icarus_compat.py rewrites them by exact text, and the copies are not proved equal to the RTL |
| 32-table mode | not built |
| Planted fault M03 is listed as equivalent | argued in tests/mutations/table.csv, not proved; M06 was drawn in its place |
