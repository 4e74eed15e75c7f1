# Netlist smoke test 02

`make netlist-smoke` on commit 4f52c40 in a clean worktree, using the netlist of
place and route 08 (the same RTL hash, 45,125 LUT4, 7,180 CCU2C, 1,729 DPR16X4,
54,485 registers). It is the first netlist with the queue-per-lane accumulator, the
diagonal bank mapping, the refinement unit and the sys reset on its global buffer,
whose simulation model is a plain buffer.

```
5 passed, 0 failed        (block models against the cells)
29 passed, 0 failed
simulated 2.288 ms in 248 s
```

The frames of the smoke set now go through refinement, so their packets carry
refined poses compared with `ght_locate --refine`. The planted netlist
(`make -C sim/netlist smoke-planted`) was not rerun on this commit, and the set
still leaves out the PLL-unlock resets and the sensor setup replay, as in
netlist-smoke-01.

## Repeated on commit 1d7b78a

`make netlist-smoke` in a clean worktree of commit 1d7b78a, the netlist of place and
route 13 (the same RTL hash, 36,433 LUT4, 6,036 CCU2C, 865 DPR16X4, 48,583
registers), with the fifth vote path. It took 17 min 27 s, most of it synthesis and
the netlist's Verilator build:

```
5 passed, 0 failed        (block models against the cells)
29 passed, 0 failed
simulated 2.288 ms in 187 s
```

The planted netlist was not rerun here either.
