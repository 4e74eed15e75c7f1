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
end to end in Verilator), and `make release`, which rebuilds every result from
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
| Refinement SRAM words, four peaks | at most 18,380 (budget 28,000) | runs/accuracy-05.md |
| Vote path acceptance, FIFO depth 8, model scenes | 0.999 to 1.000 pairs per lane per clock, lowest window 0.977 | runs/votestream-v2.md |
| Murphi, bank pipeline and scan handover | pass, every planted fault caught | runs/murphi-vote-path.md |
| Top-level testbench, short frames | 86 passed, 0 failed | commit a261e3b |

### Known issues

| Item | Reason |
| --- | --- |
| Whole design does not fit yet | with the first accumulator, packing needs 83,909 of 83,640 logic cells; the accumulator is being reworked without the crossbar's same-word combine |
| Not placed and routed yet | waits for the design to fit |
| Refinement RTL not built | the result packet carries coarse peaks and says so (flag 7) |
| Routed clock-crossing delays not yet bounded | `tools/cdc_report.py` runs on a routed design, which does not exist yet |
| SRAM and RGMII timing figures are assumed | no datasheet figures were at hand; doc/sram_timing.rst marks each one |
| 32-table mode | not built |
