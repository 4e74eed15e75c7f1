# Rates 01: six frames at 50 frames a second

Six 640x480 frames went through `ght_top` back to back at 800 x 525 PIXCLK cycles a
frame, 50 frames a second at 21 MHz, with 160 cycles of horizontal blanking and the
drifting PIXCLK of the ci run (a random walk of the period within 3%). Each frame's
peak search, refinement and result therefore overlap the next frame's capture and
voting. The testbench records every SRAM access at the SRAM model and probes a few
nets of `ght_top` (edge handshakes, votes, deadline, scan and refinement events, the
refinement unit's request port). Every frame's result, edge list and maps were
compared with `ght_locate --refine` run with the frame's own voted count.

| Frame | Scene | How it is made |
| --- | --- | --- |
| 0 | part 12 | `ght_render --seed 12`, the scene of the single full run |
| 1 | low 1219 | part scene 1219 with lines 0 to 239 replaced by a flat field (mean of line 240, noise sigma 6) |
| 2 | plate 2 | `ght_render --seed 2 --part tests/cases/part_slot.txt`, its own table in slot 1 |
| 3 | part 1000 | `ght_render --seed 1000` |
| 4 | low 1219 | as frame 1 |
| 5 | part 1050 | `ght_render --seed 1050` |

Scene 1219 is one of the densest of part seeds 1000 to 1399 (its whole frame reaches
the edge cap), and its lower half alone holds 21,626 edges, 7.0% of a frame, all in
lines 240 to 479. That is the frame of the Design specification, section "Edges that
are never truncated". Eight lanes at one pair a clock have 7.59 M pair slots between
line 240 and the deadline and the frame needs 8.30 M, so it must be truncated. By the
bound of that section, no unmodified scene of those 400 near 7% would be truncated
with lanes near one pair a clock. Only scenes of 9% or more come close. The plate
table was taught with `ght_teach --part tests/cases/part_slot.txt` (384 points) and
committed while frame 0 ran.

The RTL and the model tools were those of "Full-size simulation 03", built once for
both runs: commit 8d0aab3 with these uncommitted changes (the queue-per-lane
accumulator input side among them) and the model's bank numbering change:

```
 M rtl/acc/ght_acc_group.sv
 M rtl/acc/ght_accumulator.sv
 M rtl/acc/ght_bank.sv
 D rtl/acc/ght_crossbar.sv
 D rtl/acc/ght_lane_fifo.sv
 M rtl/acc/ght_peak_search.sv
 M rtl/front/ght_frontend.sv
 M rtl/net/ght_result.sv
 M rtl/top/ght_frame_ctrl.sv
 M rtl/top/ght_top.sv
 M rtl/vote/ght_vote_lane.sv
?? rtl/acc/ght_bank_queue.sv
```

## Run

`make -C sim/tb rates` took 16 min 7 s, and all 30 checks passed.

```
PASS rates frame 1 packet: 124 bytes match, frame 1 voted 19526 flags 0x0002 peak0 03000b00102003ad
PASS rates frame 4 packet: 124 bytes match, frame 4 voted 19438 flags 0x0002 peak0 03000b00102003ad
rates: highest 1 ms window 27979 words, ending at 41.317 ms; highest frame period 283620 words
rates: that window holds image 5491 W 0 R, edge map 3463 W 8114 R, bit maps 389 W 9276 R, edge list 430 W 430 R, tables 0 W 386 R, other 0 W 0 R
PASS rates latency: worst last pixel to end of result packet 2.403 ms, limit 4.0 ms
PASS rates deadline reached: 0 frames where the low scenes are not truncated or others are
PASS rates sram per frame: highest 283620 words in a frame period, limit 933000
PASS rates sram 1 ms window: highest 27979 words in 1 ms, limit 46700
PASS rates probes: edges taken equal voted, map reads equal refinement requests, edge list writes equal found
PASS rates refinement rate: highest 17390 refinement words in 1 ms, limit 25700
PASS rates scan before next frame: 0 scans ended after the next first pixel, least margin 17.0 us
PASS sram_protocol: 217573 reads, 1307294 writes, no violation
PASS rgmii_integrity: 21 frames, 0 cut inside reset windows
30 passed, 0 failed
simulated 120.428 ms in 964 s
```

The frame table as printed. Times are from the frame's last pixel, votes and pairs
are given over the whole voting and after the last pixel, and a dash means no vote
after it.

| Frame | Scene | Found | Voted | Flags | Period ms | Blanking ms | Packet end ms | Votes a clock | Pairs a lane a clock | Deadline ms | Scan end ms | Scan end to next first pixel us | SRAM words | Peak 1 ms | Refinement words (model) | Refinement peak 1 ms |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 0 | part 12 | 22324 | 22324 | 0x0100 | 20.089 | 1.717 | 0.963 | 13.66 / 18.57 | 0.647 / 0.832 | - | 0.320 | 1397.2 | 257903 | 17651 | 15363 (14839) | 15363 |
| 1 | low 1219 | 21626 | 19526 | 0x0002 | 20.006 | 1.701 | 2.403 | 12.00 / 21.39 | 0.529 / 0.994 | 1.400 | 1.682 | 19.4 | 239475 | 16841 | 17390 (17609) | 17390 |
| 2 | plate 2 | 26731 | 26731 | 0x0100 | 20.091 | 1.699 | 0.961 | 16.26 / 5.81 | 0.776 / 0.000 | - | 0.303 | 1396.2 | 283620 | 27979 | 15676 (15057) | 15676 |
| 3 | part 1000 | 19417 | 19417 | 0x0100 | 20.019 | 1.730 | 0.949 | 11.91 / 2.73 | 0.567 / 0.000 | - | 0.303 | 1427.2 | 251708 | 17624 | 15368 (14570) | 15368 |
| 4 | low 1219 | 21626 | 19438 | 0x0002 | 19.900 | 1.697 | 2.402 | 12.01 / 21.51 | 0.529 / 0.995 | 1.400 | 1.680 | 17.0 | 238941 | 16753 | 17390 (17609) | 17390 |
| 5 | part 1050 | 12078 | 12078 | 0x0100 | 20.085 | 1.748 | 0.916 | 7.50 / - | 0.352 / - | - | 0.303 | - | 253220 | 27799 | 14522 (14155) | 14522 |

## Against the limits

| Figure | Worst measured | Limit or plan |
| --- | --- | --- |
| Last pixel to end of result packet | 2.403 ms (low frames) | 4 ms, 2.686 ms planned worst |
| Deadline after the last pixel | 1.400 ms | 1.400 ms (`DEADLINE` 126,000) |
| Scan end after the last pixel | 1.682 ms | 1.673 ms planned |
| Scan end to the next first pixel | 17.0 us | 41 us planned |
| SRAM words in a frame period | 283,620 | 933 K |
| SRAM words in any 1 ms | 27,979 | 46.7 K (45.5 K planned with readback) |
| Refinement words in any 1 ms | 17,390 | 25.7 K |
| Pairs a lane a clock while the lanes have edges | 0.995 | 0.9 aimed, 0.63 needed at 7% |

Both low frames reached the deadline 1.400 ms after their last pixel and voted 90%
of their edges (19,526 and 19,438 of 21,626, so 7.50 M of 8.30 M pairs). The lanes
took 0.994 and 0.995 pairs a lane a clock after the last pixel, 21.4 and 21.5 votes a
clock of the 24 possible. The two counts differ because the drift gave the two frames
slightly different line times. Every other frame voted all its edges. Over the whole
voting time the figures are lower because the lanes wait for edges as the lines
arrive, and frames 2 and 3 took their last edges before the last pixel (pairs 0.000
after it, with votes still leaving from the edges they held).

The worst 1 ms window ends about 1 ms after the plate frame's first pixel. It holds
the whole refinement of the low frame before it (8,114 edge map and 9,276 bit map
reads), the plate frame's image, edge map, bit map and edge list traffic of its first
26 lines (5,491 image words are 25.7 lines), and its table load (386 reads). That is 60% of the 46.7 K limit. The plate period is
the largest per frame for the same reason, and because the plate scene has 26,731
edges (8.7%).

The refinement read 2.6 to 5.5% more words than the model counts on the part and
plate frames, which the specification allows, and 1.2% fewer on the low frames (17,390
against 17,609). The poses equal the model's in every frame, and we have not looked
further into the difference.

## Scan end against the blanking

The low frames' peak search ended 1.680 and 1.682 ms after their last pixel, 7 to
9 us later than the specification's 1.400 + 0.273 = 1.673 ms, since the lanes,
queues and banks drain after the deadline before the search starts. With a steady
21 MHz PIXCLK the next first pixel comes 1.722 ms after the last one (the 160 clocks
left of the last line, then 45 blank lines), so 40 us would remain, close to the
planned 41 us. In this run the drift shortened those two blankings to 1.701 and
1.697 ms, and 19.4 and 17.0 us were left. A PIXCLK 2.4% fast through a whole
blanking, inside the 3% that the testbench allows, would make the next frame wait
for the accumulator. The planted run below shows
that the next frame is still right when it waits: with the long deadline frame 2's
first pixel came 1.10 ms before frame 1's search ended, and its packet equalled the
model's.

## Planted faults

`make -C sim/tb rates-planted` (16 min 4 s) runs the same frames with `+plant=rates`
and `+corrupt=edge5`: limits of 0.2 ms, 100,000, 10,000 and 1,000 words, `DEADLINE`
1,260,000, the probes' edge count one off, the scan margin 2 ms short and one golden
edge angle flipped. Each of the 19 checks it expects failed, among them:

```
FAIL rates latency: worst last pixel to end of result packet 3.570 ms, limit 0.2 ms
FAIL rates deadline reached: 2 frames where the low scenes are not truncated or others are
FAIL rates sram per frame: highest 285552 words in a frame period, limit 100000
FAIL rates sram 1 ms window: highest 32125 words in 1 ms, limit 10000
FAIL rates probes: frame 5: 12078 edges taken by the lanes, voted 12078
FAIL rates refinement rate: highest 17390 refinement words in 1 ms, limit 1000
FAIL rates scan before next frame: 5 scans ended after the next first pixel, least margin -3150.9 us
FAIL rates frame 1 edge list: 1 of 21626 entries wrong, first entry 5: 0x003abbd63, expected x 355 y 239 angle 116
FAIL rates frame 1 maps: 1 words wrong, first edge map word 0x505b8: 0x3afffffff, expected 0x3a7ffffff
11 passed, 19 failed
```

All six packets passed in that run. With every edge voted the low frames' results
ended 3.52 and 3.57 ms after the last pixel, still inside 4 ms.

## Not covered

The drift of the ci run averages out within a frame (periods 19.900 to 20.091 ms),
so a sensor that runs fast for a whole blanking, or at the 25 MHz maximum, was not
tried. No READBACK ran, so the 5.2 K words a millisecond that it may add to the
worst window were not measured, and no frame reached the edge cap.

## Repeated on commit 4f52c40

`make -C sim/tb rates` in a clean worktree of commit 4f52c40 simulated 120.428 ms in
582 s and passed 30 of 30 with the figures of the table above, among them:

```
PASS rates latency: worst last pixel to end of result packet 2.403 ms, limit 4.0 ms
PASS rates sram per frame: highest 283620 words in a frame period, limit 933000
PASS rates sram 1 ms window: highest 27979 words in 1 ms, limit 46700
PASS rates refinement rate: highest 17390 refinement words in 1 ms, limit 25700
PASS rates scan before next frame: 0 scans ended after the next first pixel, least margin 17.0 us
30 passed, 0 failed
```

## Repeated on commit 1d7b78a

`make -C sim/tb rates` in a clean worktree of commit 1d7b78a, the RTL of pnr-13 with
the fifth vote path, took 9 min 25 s, and all 30 checks passed. The checks' figures
are unchanged: worst latency 2.403 ms, at most 283,620 SRAM words a frame and 27,979
in any 1 ms, refinement at most 17,390 words in 1 ms, and 17.0 us least margin before
the next frame. The deadline frames voted the same 19,526 and 19,438 edges, with
0.994 and 0.995 pairs a lane a clock after the last pixel. The frame table differs
from the first run only in rounding-sized figures (frame 1's margin to the next frame
19.3 against 19.4 us, frame 3's votes a clock after the last pixel 2.74 against 2.73,
frame 2's 5.82 against 5.81, and one SRAM word in frames 4 and 5). The same run on
commit e80add7 also passed 30 of 30.
