# Full-size simulation 02: third-version accumulator

The RTL of commit 42d4778 (lane FIFO with its head in registers, group input
registers, registered deadline compare), run with `make full` in a clean worktree
of that commit's RTL. The simulation took 289 s on a loaded machine (89 s in
fullsim-01).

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
```

The result packet, the edge list and the four maps equal the model's bit for bit,
as they did with the second version. The last pixel to result packet time is the
same 0.321 ms, because on this scene the lanes keep pace with the edges either way
(the pairs figure is a lower bound taken over the whole frame, which includes the
time the lanes wait for edges).

## Repeated on commit b83dacb

`make full` and `make xcheck` in a clean worktree of commit b83dacb's RTL, after the
network unit, frame controller and edge reader changes: the same result.

```
PASS frame 640x480 packet: 124 bytes match, frame 0 voted 22324 flags 0x0180 peak0 050101002b2007e6
PASS frame 640x480 edge list: 22324 entries at 0x68000 match
PASS frame 640x480 maps: image, edge map and bit maps of 640x480 match
full: pixels 18.278 ms, last pixel to result packet 0.321 ms
8 passed, 0 failed
simulated 18.803 ms in 77 s
```

The four-state reset run in Icarus passed 8 of 8 on the same RTL.
