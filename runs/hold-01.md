# Hold 01: what nextpnr's hold check covers on the LFE5U-85F

nextpnr-ecp5 0.11.1 does check hold, and it uses real hold times from the Trellis
timing database of the speed grade (0.23 ns on a slice register's M and DI inputs at
grade 8). A clean log therefore means that the check ran and found nothing. On this
design that result holds by construction, though, and says little about the real
margin. Every clock of ght_top is promoted to a global net, the analysis gives global
nets a clock delay of zero, and the largest hold time in the grade 8 database
(0.323 ns, EBR WEB) is below the slice clock-to-Q that the analysis takes (0.329 ns
at least), so no register-to-register path on one global clock can fail it. The pad interfaces are
not hold-checked at all. We did not write a separate hold report, because the
architecture does give the analysis its hold times.

## Where the hold times come from

We read the nextpnr source (YosysHQ/nextpnr). The functions below behave as the
installed 0.11.1 does in the runs further down:

| Step | File and function | What it does |
| --- | --- | --- |
| Database import | `ecp5/trellis_import.py`, `process_timing_data` | takes every `SetupHold` entry of the Trellis `cells.json` per grade, minimum and maximum hold into the chip database |
| Lookup | `ecp5/arch.cc`, `Arch::get_setuphold_from_tmg_db` | finds setup and hold for a timing cell type, clock port and pin |
| Per port | `ecp5/arch.cc`, `Arch::getPortClockingInfo` | `TRELLIS_FF` DI, M, CE and LSR from `SLOGICB`, distributed RAM writes from `SDPRAME`, `DP16KD` from its register-mode type, `MULT18X18D` by port group. `IOLOGIC` gets fixed values (setup 0.1 ns, hold 0), `DQSBUFM` hold -0.4 ns |
| Arcs | `common/kernel/timing.cc`, `TimingAnalyser::get_cell_delays` | one SETUP and one HOLD arc per clocked input |
| Slack | `common/kernel/timing.cc`, `walk_backward`, `compute_slack`, `get_min_delay_violations` | hold slack is the earliest arrival less hold and capture clock delay, plus the clock-to-clock delay, for one clock or related clocks only. A slack of zero or less is a violation |
| Clock delay | `common/kernel/context.cc`, `Context::getNetinfoRouteDelay` | returns 0 for an ECP5 global net. Routing delays are summed with the maximum pip delay, so the earliest arrival uses the slowest routing |
| Report | `common/kernel/timing_log.cc`, log of critical paths | prints `N Hold/min time violations` and one `ERROR` per path (a warning with `--timing-allow-fail`), only when N is above zero |
| Exit | `common/kernel/command.cc` | exits 1 when a non-fatal error was logged |

`timing_analysis` runs with hold and clock skew enabled, and router1 calls it once
when routing is complete (`common/route/router1.cc`).

Two limits follow from the source. Clocks from different PLL outputs are unrelated
for the analysis (`EHXPLLL` ports are ignored for timing), so clk_tx to clk_tx90 and
every other crossing get no hold check. And for related clocks, those derived from
one source through logic, the clock-to-clock delay is added with the wrong sign, so
a late launch clock is reported and a late capture clock is not. The change "timing:
Fix sign of related clock-to-clock delay" (nextpnr pull request 1801) corrects
this, and the installed 0.11.1 does not have it, as the first run below shows.

## Planted cases

Both designs were written for this record and are kept out of the repository. Each
was synthesized with `synth_ecp5` and run with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json ... --lpf ... --report ... --detailed-timing-report`.

Late launch through logic. `clk_late` is `clk` through eight LUT4 buffers. One
register pair goes from `clk` to `clk_late` (the real hold risk), one from `clk_late`
back to `clk` (ample margin). nextpnr exits 1 and flags the safe pair only:

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge chain[8]' -> 'posedge clk$TRELLIS_IO_IN':
Info: clk-to-clk -1.44 -1.44 Net  (57,2) -> (58,2)
Info:   clk-skew -0.61 -2.05 Net  (57,2) -> (58,2)
Info:   clk-to-q  0.33 -1.72 Source back_q_TRELLIS_FF_Q.Q
Info:    routing  0.46 -1.26 Net back_q (57,2) -> (58,2)
Info:       hold -0.23 -1.50 Source home_q_TRELLIS_FF_Q.M
```

Late capture through routing. `clk_far` is `clk` through one LUT4 that a
`--pre-place` script binds at X100/Y80, far from both registers near the pins, so the
capture clock of `late_q` runs a long fabric route. nextpnr exits 1 and flags the
right path:

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge clk$TRELLIS_IO_IN' -> 'posedge clk_far':
Info: clk-to-clk  0.18  0.18 Net  (66,2) -> (67,2)
Info:   clk-skew -4.28 -4.10 Net  (66,2) -> (67,2)
Info:   clk-to-q  0.33 -3.78 Source early_q_TRELLIS_FF_Q.Q
Info:    routing  0.38 -3.39 Net early_q (66,2) -> (67,2)
Info:       hold -0.23 -3.63 Source late_q_TRELLIS_FF_Q.M
```

The hold line is the database's maximum hold of M0 (232 ps), and the clock-to-Q is
its minimum (329 ps against 395 ps in the setup reports), so the hold times do reach
the check. The fabric clock route counts with the right sign, and the one LUT delay
(+0.18 ns) with the wrong one.

## What this means for ght_top

| Path kind | Checked by nextpnr | Note |
| --- | --- | --- |
| register to register, one global clock | yes, cannot fail | zero clock delay, hold at most 0.323 ns, clock-to-Q at least 0.329 ns |
| between PLL outputs (clk_tx, clk_tx90, clk_sys, clk_mem) | no | unrelated clocks |
| pad to IOLOGIC or register, register to pad | no | pads are unclocked start and end points |
| fabric clocks | yes, with the sign error above for related clocks | ght_top has none (six clocks promoted) |

The two seeds routed for the record Route stall 01 print no hold line, as this
predicts. The hold margins that matter are the pad interfaces (RGMII, SRAM, sensor)
and the real skew of the global network, and both need their own analysis. Not done
here: a hold slack for every endpoint of the routed design, and any check of the
global network's skew.
