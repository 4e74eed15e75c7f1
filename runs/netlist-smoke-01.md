# Netlist smoke test 01

`make netlist-smoke` on the RTL of commit b83dacb, in a clean worktree of that
commit's RTL: synthesis (31,603 LUT4), the netlist written as Verilog, built in
Verilator with Yosys's cell models, the project's PLL and I/O models and
sim/netlist's DP16KD and MULT18X18D models, then `tb_top +mode=smoke`.

```
29 passed, 0 failed
simulated 1.593 ms in 138 s
```

The 29 checks are reset and the first reply, ARP, register reads of 17 reset values,
register writes and read-back, refused and dropped commands, a table download, two
64x48 frames (one in each buffer) with their packet, edge list and maps against
`ght_locate`, the table slot contents, the frame count register, the SRAM protocol
and the RGMII frames. The same mode on the RTL passes 29 of 29 (`make -C
sim/netlist smoke-rtl`). When the flow was written, a netlist with one LUT4 of the
result formatter inverted failed 7 of its checks, starting with the first frame's
packet (`make -C sim/netlist smoke-planted`); that run was not repeated on this
commit.

Left out of the smoke set: the PLL-unlock resets (the PLLs sit under flattened
names that the testbench does not reach) and the sensor setup replay, whose 100 ms
retry is too long at gate level. The block models cover only the DP16KD and
MULT18X18D modes that synth_ecp5 produces, and a read meeting a write on the other
RAM port is not really tested.
