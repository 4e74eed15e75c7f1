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
| doc/floorplan.rst | where each unit sits on the device, the accumulator's bound EBR rows and why, free resources for a new unit |
| doc/sram_timing.rst | SRAM interface timing budget, assumed figures marked |
| doc/rgmii_timing.rst | RGMII interface timing budget, assumed figures marked |
| doc/io_timing.rst | sensor pixel port, trigger, encoder, EXPOSURE and STROBE, MDIO and sensor I2C timing budgets, assumed figures marked |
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
`--placer static`; `tools/seeds_summary.py` then judges every seed on routing, every
clock, the crossing plan and hold lines, and fails unless the committed seed and one
other meet all), `make model` and `make model-negative` (Murphi models of the vote
path queues and the scan handover, and their planted faults), `make accuracy` (1,000 part and 1,000 empty scenes), `make study` (vote
streams through the cycle model of the vote path), `make full` (one 640x480 frame
end to end in Verilator), `make scenes20` (the 20 scenes of
`tests/cases/scenes/rtl20.seeds` at full size against the model), `make rates` (six
consecutive 640x480 frames at 50 frames a second with the latency, deadline and SRAM
figures), `make rates-fast` (the same frames with PIXCLK held 2% fast, the fast end of
the specification's sensor clock tolerance), `make xcheck` (the Icarus copies proved
equal to the RTL, then the four-state reset run), `make coverage`
(line coverage of the CI testbench), `make netlist-smoke` (the testbench's smoke mode on the
synthesized netlist), `make ooc` (every unit placed and routed alone out of context, with one
table of Fmax against target), and `make release`, which rebuilds every result from
committed files: the four seeds and the out-of-context runs beside the simulation
targets, one target at a time in each group, every target even after a failure.

`build/` is where every output goes. Make it a link to a folder under /var/cache
by hand; it is never committed.

## Status

Release 1.0 is commit 3349b59. `make release` passed on it from a fresh clone with an
empty build folder in 89 min 29 s (runs/release-02, run B). A first release run on commit 3b0a3c4,
whose RTL is the same, passed every target except the out-of-context summary's own
module listing, which 3349b59 completes. Later commits change documents and run
records only. Figures below come from runs/release-02 unless their row names another
source.

| Item | Figure | Source |
| --- | --- | --- |
| Model accuracy, 1,000 part scenes | 98.1% within 1 px, 1 degree, 1% scale (target 97%) | runs/release-02 (runs/accuracy-05.md gives the method) |
| Model false reports, 1,000 empty scenes | 0.1% (target at most 1%) | runs/release-02 |
| Mean edge density of the scenes | 7.08% (7.06% in the part scenes) | runs/release-02 |
| RTL against the model, 20 scenes at full size | 20 of 20 equal: result packet bytes, edge list, image, edge map and bit maps | runs/release-02 (method in runs/fullsim-03.md) |
| Full-length rate run, six 640x480 frames at 50 frames a second | worst last pixel to end of result packet 2.364 ms (limit 4 ms) on a frame that reaches the 1.36 ms deadline; at most 282,595 SRAM words a frame (limit 933 K) and 27,487 in any 1 ms (limit 46.7 K); refinement at most 17,390 words in 1 ms; every scan ended before the next frame, 55.4 us to spare at the least; 30 of 30 checks | runs/release-02 (method in runs/rates-02.md) |
| Rate run with PIXCLK held 2% fast (21.42 MHz), the fast end of the sensor clock tolerance | latency 2.363 ms; at most 282,916 SRAM words a frame and 28,016 in any 1 ms; scans end 46.7 us before the next frame at the least; 31 of 31 checks | runs/release-02 (method in runs/rates-02.md) |
| Vote path acceptance, fifth version (queue per lane and cluster of three banks, depth 16, one-field entries, diagonal mapping) | every part (hexagon, one-slot and three-slot plates, empty and bars scenes): at least 0.951 on average and 0.784 in the lowest window (aim 0.9 on average, need 0.63 in the window); a queue per bank gave 1.000 and 0.977 | runs/release-02 (method and tables in runs/votestream-v5.md) |
| Murphi, fifth-version cluster queues (two lanes, a cluster of two banks) | pass, 4,491,299 states (main run), six votes 3,952,603, drain 721,555, fill 1,627,563 and 486,246; 13 planted faults caught | runs/release-02 (models in runs/murphi-vote-path-v5.md) |
| Murphi, scan handover with the registered idle chain | pass, 924,238 states (fourth- and third-version flags 912,639 and 640,355); 8 planted faults caught | runs/release-02 (runs/murphi-scan-handover-v5.md) |
| `make model` and `make model-negative`, all models | 15 passing runs, 39 planted faults caught | runs/release-02 |
| Accumulator unit testbench | 51 scans, 0 failed, against a 96-queue reference with the exact round-robin, ready bits and idle flags checked every clock, and the clear after every reset (6,156 clocks); 38 planted faults caught, among them four that break the clear after reset | runs/release-02; planted faults on commit 9fc3fc6 |
| Lane and edge reader unit testbenches | 0 errors on every seed, with a clock-exact pair-flow model and `lane_idle` checked every clock; 33 planted faults caught | runs/release-02; planted faults on commit b96938b |
| Refinement unit and solver testbenches | 30 cases and 3,159 systems equal to the model; 42 planted faults caught | runs/release-02; planted faults on commit 3b0a3c4 |
| Frame sequencer unit testbench | 17 runs passed: random runs (one holds the result formatter off for 300 frames), 12 directed cases of a frame start meeting a freed record or buffer pair, a writer with a busy tail and late overruns, the accumulator clear after reset, and DROP_COUNT against the dropped results taken in every clock; 38 planted faults caught | runs/release-02; planted faults on commit 3b0a3c4 |
| Network unit testbench | 19,413 checks passed, MDIO 5 of 5, a command whose frame begins while both slots are held, a burst of 12 results; 29 planted faults and 33 mutants caught | runs/release-02; planted faults and mutants on commit 9fc3fc6 |
| Top-level testbench, short frames | 200 passed, 0 failed (RGMII corners, LOCAL_MAC write during a frame, meeting points of the interface specification, short vertical blanking, a burst of results, command bursts, sys resets during voting and the peak search among them), built with assertions on | runs/release-02 |
| Whole-design synthesis and pack | 36,455 LUT4, 6,026 CCU2C, 865 DPR16X4, 48,762 registers, 185 of 208 EBR, 70 of 156 multipliers; 57,958 of 83,640 logic cells (69%) | runs/release-02 |
| Netlist smoke test | 29 passed, 0 failed on the synthesized netlist | runs/release-02 |
| Four-state reset run (Icarus) | 15 rewritten copies proved equal to the RTL, then 8 passed | runs/release-02 |
| Line coverage of the RTL by `make -C sim/tb ci` | 95.2% (target 90%) | runs/release-02 |
| Out-of-context Fmax, every unit alone (targets 120 MHz for clk_sys, 178 for clk_mem, 167 for clk_tx and clk_rx, 33.3 for clk_pix) | 33 of 33 clocks met on 25 units; closest are the accumulator group at 121.8, 122.0 and 126.6 MHz on seeds 1 to 3, the refinement at 132.3 and the frame control at 133.0; SRAM controller's clk_mem 195.5, MAC receive 221.7 | runs/release-02 |
| Clock crossings by signal | 24 rows of the clock and reset plan, every timed one within its bound, on every seed | runs/release-02 |
| Hold | nextpnr-ecp5 checks hold with the Trellis hold times; the check fired on two planted designs, and no routed seed printed a hold line, but on a design whose clocks are all global it cannot fail (see Known issues) | runs/hold-01.md, runs/release-02 |
| Template store of 32 slots, the frame's slot taken from its latched trigger code when CONTROL's table-from-trigger bit is set | built; the CI testbench commits a table to slot 2 and selects it by trigger code (trigger_slot); no CI case uses a slot above 15 | `make -C sim/tb ci` |
| Place and route, floorplanned | clk_sys 90.7 MHz on seed 1 (the committed seed), 93.5 and 90.1 on seeds 3 and 4 with every other clock met, 88.2 on seed 2; release rule met | runs/release-02 |
| Earlier closure runs of the fifth version | pnr-09 to pnr-12 (up to 89.5 MHz), pnr-13 (two seeds), pnr-14 (all four seeds before the interface work), pnr-15 to pnr-18 and release-01 (misses found and fixed), each with its causes and fixes | runs/pnr-09 to runs/pnr-18, runs/release-01 |
| CI rehearsal in a fresh clone, empty HOME | `.ci/run` passed, `make test` in 572 s (top-level testbench 200 of 200, pack at 69%, 5 planted faults caught) | commit 4da65c8 |

### Known issues

| Item | Reason |
| --- | --- |
| clk_sys misses 90 MHz on seed 2, and seed 1 meets it by 0.09 ns | seed 2 reaches 88.2 MHz; 4 late endpoints in the refinement, from its queue head through the combinational `retired` to the `in_flight` count across the device (11.34 ns), and the edge reader's offer enable (11.24 ns). A register on `retired` is the fix for the first; not made, because the release rule is met (runs/release-02) |
| A memory reset while a stored frame is in its peak search or waits for refinement loses that frame's refinement | found by reading the frame-sequencing mends, and seen in a scratch top-level case that is not in the testbench: the refinement's table counts are cleared by the memory reset, no table load follows before the frame is refined, and its result leaves without the dropped or memory-reset flag and with no pose found. Resetting the counts with the sys reset only mended it in that case. Not mended, because it was outside the faults being mended |
| No vertical blanking is given above which the frame after a short one is stored | a frame that starts while the writer still holds words of the last stored frame is dropped; the writer's tail after the last pixel is not derived, and the CI cases drop the next frame at both 8 and 90 PIXCLK of blanking |
| The top-level reset cases do not check that voting waits for the clear after reset | the frame after the reset arrives long after the 68 us clear; the wait is checked in the frame sequencer unit testbench only |
| Design is above its LUT estimate | 57,958 of 83,640 logic cells packed (69%) against a plan of about 60%. The three accumulator groups take about twice their budget row (design review S10) |
| Hold check cannot fail on this design | nextpnr-ecp5 gives every global net zero delay and the largest hold time at grade 8 is below the smallest clock-to-Q, so no path on one global clock can fail; pads and crossings are not hold-checked (runs/hold-01.md) |
| sys reset past its global buffer is not timed | measured up to the buffer only (1.86 ns of 11.11 ns on pnr-13's seed 1); neither nextpnr nor the Trellis database times the global network. A tree of register copies was timed (7.05 to 7.60 ns) but cost clk_sys 82.1 to 86.0 MHz, so it was not kept (runs/reset-tree-01) |
| Sensor clock tolerance run at its fast end only | PIXCLK 2% fast was run; the slow end and clocks beyond the tolerance were not (runs/rates-02.md) |
| Interface timing figures partly assumed | SRAM figures from a pipelined SRAM data sheet and ECP5 cell delays from the Trellis database; clock insertion, tap size, fast-silicon minima, the PHY and sensor figures are assumed and marked in doc/sram_timing.rst, doc/rgmii_timing.rst and doc/io_timing.rst. The RGMII receive margins are thin (setup 0.095 ns, hold 0.203 ns) and the SRAM read margins 0.17 and 0.19 ns |
| I2C acknowledge sample counts derived, not measured again | doc/io_timing.rst gives 453 and 505 clocks from the counts read before the phase end was registered |
| Changes after the design review partly reviewed | the frame writer, result hold, command slot and clear-after-reset mends were read by someone outside them (the memory-reset fault above and three wording faults came of it, the latter fixed); the MDIO and I2C rewrites, the lane's count copy, the edge reader, readback and refinement register changes and the interface specification's earlier RTL fixes were tested but not read so |
| Refinement near its LUT budget; time-out not reachable from the pins | 4,944 of 5,000 logic cells out of context; a lost read is covered by the unit testbench only |
| Frame writer and SRAM controller above their LUT budgets | 1,599 against 1,200 and 1,603 against 1,500 logic cells out of context (runs/release-02) |
| Readback unit has no budget row | 601 logic cells out of context beside the network units |
| Netlist smoke test leaves out the PLL-unlock resets and the sensor setup replay | the PLLs sit under flattened names, and the replay is too long at gate level |
| DEADLINE below 2 acts as 2 | the deadline compare is registered; the specification states it |
| HOST_MAC written in halves | a result packet formed between the two writes goes to a mixed address; stated in doc/interface.rst, not tested |
| Planted fault M03 is listed as equivalent | argued in tests/mutations/table.csv, not proved; M06 was drawn in its place |
