# Full-size simulation 01: one 640x480 frame end to end

Commit a6a31e342c75a1c1eedff223af92cdfa59879801 (`git rev-parse HEAD`), with the RTL
unchanged from it and the testbench of the directed ci cases not yet committed. The
full mode of the testbench is the same as before those cases. We ran
`make -C sim/tb full`, which took 1 min 30 s, 89 s of it in the simulator.

```
PASS frame 640x480 packet: 124 bytes match, frame 0 voted 22324 flags 0x0180 peak0 050101002b2007e6
PASS frame 640x480 edge list: 22324 entries at 0x68000 match
PASS frame 640x480 maps: image, edge map and bit maps of 640x480 match
full: pixels 18.278 ms, last pixel to result packet 0.321 ms
full: edges found 22324 (7.27% density), voted 22324, flags 0x0180, pairs 8572416
full: pairs per lane per clock at least 0.650 over first pixel to voting end
PASS sram_protocol: 22710 reads, 219830 writes, no violation
PASS rgmii_integrity: 11 frames, 0 cut inside reset windows
8 passed, 0 failed
simulated 18.747 ms in 89 s
```

The result packet equals the model's (`ght_locate --voted 22324`) bit for bit, and
so do the edge list and the four maps in SRAM. Flags 0x0180 are coarse and found.
Every edge was voted, so the frame was not truncated.

| Figure | Measured | Plan |
| --- | --- | --- |
| First to last pixel | 18.278 ms | 18.29 ms of active video |
| Last pixel to result packet | 0.321 ms | 4 ms target, 2.686 ms worst case |
| Edges found, voted | 22,324, 22,324 | 21,504 at 7% |
| Pairs | 8,572,416 | 8,257,536 at 7% |
| Pairs per lane per clock | at least 0.650 | 0.63 needed at 7%, 0.9 aimed |

The pixel time is the sensor model's (479 lines of 800 clocks and one of 640 at
21 MHz, drift off), not a property of the design. The peak search of 24,576 clocks
(0.273 ms) comes after voting and before the packet, so voting ended no later than
48 us after the last pixel.

The pins do not show when voting ends, so the testbench divides the pairs by eight
lanes times the clk_sys cycles from the first pixel to the result packet, less one
peak search. The real voting window is shorter, so 0.650 is a lower bound on the
lanes' average rate over it. Because the edges arrive at the sensor's pace, the
lanes wait for edges for much of the frame, and the figure mostly reflects the
scene's 7.27% density. It shows that the lanes kept up with that frame. It does not
measure their peak rate, so the 0.9 target is not checked by this run.

Not checked: refinement (off, so the poses are coarse and the 1 ms refinement share
of the latency is not exercised), PIXCLK drift, more than one frame and any other
scene.
