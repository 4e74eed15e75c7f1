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
end to end in Verilator), `make xcheck` (four-state reset run in Icarus), `make coverage`
(line coverage of the CI testbench), and `make release`, which rebuilds every result from
committed files.

`build/` is where every output goes. Make it a link to a folder under /var/cache
by hand; it is never committed.

## Status

Figures below name the commit or run record they come from. The RTL figures are
from commit a6a31e3 unless a row says otherwise.

| Item | Figure | Source |
| --- | --- | --- |
| Model accuracy, 1,000 part scenes | 98.1% within 1 px, 1 degree, 1% scale (target 97%) | runs/accuracy-05.md |
| Model false reports, 1,000 empty scenes | 0.1% (target at most 1%) | runs/accuracy-05.md |
| Mean edge density of the scenes | 7.06% | runs/accuracy-05.md |
| Refinement SRAM words, four peaks (model) | at most 18,380 (budget 28,000) | runs/accuracy-05.md |
| Vote path acceptance, FIFO depth 8, model scenes | 0.999 to 1.000 pairs per lane per clock, lowest window 0.977 (aim 0.9) | runs/votestream-v2.md |
| Murphi, bank pipeline and scan handover | pass, 6,329,879 and 170,935 states, ten planted faults caught | runs/murphi-vote-path-v2.md |
| Top-level testbench, short frames | 107 passed, 0 failed | commit 59e9559 |
| Full 640x480 scene in Verilator | result packet equal to the model's, 18.278 ms of pixels, 0.321 ms from last pixel to packet | runs/fullsim-01.md |
| Whole-design synthesis and pack | 58,922 of 83,640 logic cells, 180 of 208 EBR, 64 of 156 multipliers | runs/synth-02.md |
| Place and route | all four seeds place; routing did not converge | runs/pnr-01 |
| Out-of-context Fmax (120 MHz target for clk_sys units) | front end 159.4, lane 170.0, accumulator group 111.6, peak search 142.9, SRAM controller 203.4 (clk_mem), network units 129.5 and up | runs/ooc-01.md |
| CI rehearsal in a fresh clone, empty HOME | `.ci/run` passed in 376 s | commit a6f813d |
| Four-state reset run (Icarus) | no unknown control output after reset, 8 passed, after the MAC fix | runs/xcheck-01.md |
| Line coverage of the RTL by `make -C sim/tb ci` | 91.8% (target 90%); readback 42.6%, network 88.2% | runs/coverage-01.md |

### Known issues

| Item | Reason |
| --- | --- |
| Routing does not converge, so no clock is met on the device | the three accumulator crossbars congest the device; clk_sys is estimated at 48 to 57 MHz after placement (runs/pnr-01) |
| Routed clock-crossing delays not bounded | `tools/cdc_report.py` needs a routed report |
| Accumulator group misses its out-of-context target | 111.6 MHz against the 120 MHz that leaves a third for the full device |
| Design is above the LUT estimate | about 58,900 logic cells against 49,300; the accumulator groups take 30,600 LUT4 against 12,000 |
| Frame writer and SRAM controller above their LUT budgets | about 1,630 against 1,200 and 1,640 against 1,500 logic cells out of context |
| Refinement RTL not built | the result packet carries coarse peaks and says so (flag 7) |
| Readback unit has no budget row | 566 LUT4 beside the network units |
| SRAM and RGMII timing figures are assumed | no datasheet figures were at hand; doc/sram_timing.rst and doc/rgmii_timing.rst mark each one |
| RGMII receive hold fails in its budget | RXC reaches the input cells through the clock network 1.2 to 2.6 ns later than the data (assumed); a matching data delay (DELAYG) or the PHY's receive delay off is needed, and neither is built |
| Release checks not run | hold on every seed, netlist smoke test |
| Icarus needs rewritten copies of 14 RTL files | Icarus 13 rejects several SystemVerilog constructs; sim/xcheck/icarus_compat.py rewrites them by exact text, and the copies are not proved equal to the RTL |
| 32-table mode | not built |
| Planted fault M03 is listed as equivalent | argued in tests/mutations/table.csv, not proved |
