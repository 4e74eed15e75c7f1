# Line coverage 01: top-level testbench, ci run

The RTL is that of commit 4fcf136 (unchanged at a3bda3b). We built the top-level
testbench with `--coverage-line` added to the flags of `sim/tb/Makefile` and ran its
`ci` mode with `make -C sim/coverage run`. The build took 1 min 54 s and the run
2 min 45 s, 164 s of it in the simulator. The ci cases all passed, so the coverage
is that of a good run.

```
107 passed, 0 failed
simulated 22.667 ms in 164 s
```

`sim/tb/tb_main.cpp` writes the coverage file after `final()` when Verilator builds
with coverage (it first ran from a copy of that file; the figures did not change when
the copy was folded back, 91.8% again). The rest of the build command is copied from `sim/tb/Makefile`, and the model tools,
scenes and table are built under `build/coverage`. `summarize.py` reads the output of
`verilator_coverage --write-info` and counts the lines of every file under `rtl/`.

| Directory | Covered | Lines | Percent |
| --- | --- | --- | --- |
| rtl/acc | 313 | 314 | 99.7% |
| rtl/common | 40 | 40 | 100.0% |
| rtl/front | 445 | 463 | 96.1% |
| rtl/mem | 548 | 572 | 95.8% |
| rtl/net | 781 | 885 | 88.2% |
| rtl/readback | 46 | 108 | 42.6% |
| rtl/top | 191 | 221 | 86.4% |
| rtl/vote | 309 | 310 | 99.7% |
| rtl, all | 2673 | 2913 | 91.8% |

The target of 90% is met for the RTL as a whole. The readback unit, the network
units and the top directory are below it. A line here is a line that Verilator
marks with a line coverage point, so declarations and continuous assignments are
not counted. Seven files have no such line and are not in the table:
`ght_acc_group.sv`, `ght_pulse_sync.sv`, `ght_front_pkg.sv`, `ght_net.sv`,
`ght_rgmii_tx.sv`, `ght_clocks.sv` and `ght_vote_deadline.sv`.

The largest uncovered blocks (two covered lines may sit inside a block):

| Lines missed | Place | Contents |
| --- | --- | --- |
| 19 | rtl/net/ght_regs.sv:108-126 | arms of `reset_value`, see below |
| 18 | rtl/readback/ght_readback.sv:217-234 | binding a readback request to the last frame |
| 12 | rtl/top/ght_frame_ctrl.sv:425-436 | record reuse after a ring overflow |
| 11 | rtl/readback/ght_readback.sv:259-269 | line stepping of a readback |
| 10 | rtl/readback/ght_readback.sv:239-248 | readback fetch |
| 8 | rtl/mem/ght_table_store.sv:220-227 | |
| 8 | rtl/net/ght_cmd.sv:517-525 | |
| 8 | rtl/net/ght_mdio.sv:42-50 | start of an MDIO frame |
| 7 | rtl/readback/ght_readback.sv:278-284 | |
| 7 | rtl/top/ght_frame_ctrl.sv:278-284 | |

The readback unit is the largest gap. `tb_top.sv` has no image readback request, no
MDIO command and no case that overflows the frame ring, so these blocks are idle in
the ci run. A directed case for each would lift net, readback and top.

The `reset_value` arms are a counting fault of Verilator and not a gap. The
annotated file shows the function entered 432 times (the register clear after each
reset) and every arm, `default` included, at zero, although each call must take one
arm. Counted as covered, they would put rtl/net at 800 of 885 (90.4%) and the whole
RTL at 2692 of 2913 (92.4%). The table above keeps Verilator's figures.

The summary fails when the figure is below the target. With `--target 95` it
printed `FAIL line coverage: 91.8% of rtl/ against 95%` and `0 passed, 1 failed`.

Not checked: toggle, branch and expression coverage, the `full` mode, and whether
other `return` arms in functions are undercounted in the same way.
