# Line coverage 02

`make coverage` on commit dc49fd2 (the RTL of b83dacb): the top-level testbench's ci
run built with Verilator line coverage.

| Folder | Covered | Lines | Share |
| --- | --- | --- | --- |
| rtl/acc | 304 | 305 | 99.7% |
| rtl/common | 40 | 40 | 100.0% |
| rtl/front | 445 | 463 | 96.1% |
| rtl/mem | 548 | 572 | 95.8% |
| rtl/net | 890 | 996 | 89.4% |
| rtl/readback | 56 | 118 | 47.5% |
| rtl/top | 198 | 228 | 86.8% |
| rtl/vote | 304 | 310 | 98.1% |
| rtl | 2785 | 3032 | 91.9% |

The target is 90%, and `PASS line coverage: 91.9% of rtl/ against 90%` was printed.
The largest uncovered runs are the register file's rarely written registers
(`ght_regs.sv` 108 to 126), the readback unit's line and header paths (the ci run
reads back no image), the command parser's readback reply and the MDIO master's
read. coverage-01 measured 91.8% on commit a6f813d.
