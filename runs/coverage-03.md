# Line coverage 03

`make coverage` in a clean worktree of commit 4f52c40: the top-level testbench's ci
run built with Verilator line coverage. It took 9 min 30 s beside four place and
route runs.

| Folder | Covered | Lines | Share |
| --- | --- | --- | --- |
| rtl/acc | 283 | 284 | 99.6% |
| rtl/common | 40 | 40 | 100.0% |
| rtl/front | 454 | 472 | 96.2% |
| rtl/mem | 549 | 572 | 96.0% |
| rtl/net | 908 | 996 | 91.2% |
| rtl/readback | 109 | 118 | 92.4% |
| rtl/refine | 856 | 931 | 91.9% |
| rtl/top | 241 | 271 | 88.9% |
| rtl/vote | 322 | 328 | 98.2% |
| rtl | 3762 | 4012 | 93.8% |

`PASS line coverage: 93.8% of rtl/ against 90%` was printed. The readback unit rose
from 47.5% (coverage-02) to 92.4%, because the ci run now reads back an image and an
edge map. The largest uncovered runs are in the refinement solver (lines 36 to 120),
which are the constant functions that build its microcode tables and run only at
elaboration, the register file's rarely written registers, and the sequencer's overflow record (`ght_frame_ctrl.sv` 562 to 573,
the ring-full path, covered by its unit testbench).

## Repeated on commit 1d7b78a

`make coverage` in a clean worktree of commit 1d7b78a (the fifth vote path, the RTL of
pnr-13) took 6 min 9 s and printed `PASS line coverage: 93.8% of rtl/ against 90%`:

| Folder | Covered | Lines | Share |
| --- | --- | --- | --- |
| rtl/acc | 305 | 306 | 99.7% |
| rtl/common | 40 | 40 | 100.0% |
| rtl/front | 454 | 472 | 96.2% |
| rtl/mem | 554 | 577 | 96.0% |
| rtl/net | 908 | 996 | 91.2% |
| rtl/readback | 109 | 118 | 92.4% |
| rtl/refine | 856 | 931 | 91.9% |
| rtl/top | 247 | 277 | 89.2% |
| rtl/vote | 345 | 352 | 98.0% |
| rtl | 3818 | 4069 | 93.8% |

The largest uncovered runs are the same as above, plus six lines of the MAC receive's
odd-tail word (`ght_mac_rx.sv` 124 to 129), which the ci run does not reach. Whether
the network unit testbench reaches them was not measured.
