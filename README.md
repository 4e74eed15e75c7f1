# paracas-ght

FPGA image of a robot-guidance part locator on the LFE5U-85F (CABGA756, speed
grade 8). A camera over a conveyor delivers 640x480 10-bit frames at 50 frames a
second. The locator finds a taught part's position, rotation and scale in every
frame with a generalized Hough transform and sends the pose to the robot over
gigabit Ethernet within 4 ms of the frame's last pixel. All RTL is SystemVerilog.

## Documents

| Document | Contents |
| --- | --- |
| doc/specification.rst | units, clocks, arithmetic shared by RTL and model, internal interfaces, sizes and margins |
| doc/interface.rst | pins, registers, packets, R-table and SRAM formats, ordering and reset rules |
| doc/clock_reset.rst | clocks, resets and every clock crossing |
| doc/pins.rst | pin and bank plan, generated ball table |
| doc/design_review.rst | review findings, their fixes and covering tests |

## Test command

```
make test
```

CI (`.ci/run`) installs its packages and runs exactly this. It checks the pin
plan against the Trellis database, lints the RTL with Verilator, runs the model's
unit tests, the unit testbenches and the top-level testbench on short frames,
synthesizes the whole design with `synth_ecp5` and packs it with
`nextpnr-ecp5 --pack-only` on the real constraint file.

Other targets: `make pnr SEED=n` and `make seeds` (place and route, `--placer
static`), `make model` (Murphi models of the bank pipeline), `make accuracy`,
`make study`, `make full` (one full-size frame in Verilator), and `make release`,
which rebuilds every result from committed files.

`build/` is where every output goes. Make it a link to a folder under /var/cache
by hand; it is never committed.

## Status

Work in progress. The figures and the known-issues list below name the commit
and run they come from.

### Known issues

| Item | Reason |
| --- | --- |
| Units not yet integrated into `ght_top` | the top currently holds the port list, clocks and frame sequencer only |
| Refinement RTL not built | written only after the model meets the accuracy targets |
| Image readback not built | READBACK answers status 1 |
| Crossing delay report (`tools/cdc_report.py`) not written | routed CDC delays are not yet bounded |
