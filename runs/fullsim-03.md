# Full-size simulation 03: twenty scenes against the model

Every scene of `tests/cases/scenes/rtl20.seeds` went through `ght_top` as one
640x480 frame on the pins, with the `full` scenario of the top-level testbench, and
was compared with `ght_locate --refine` run with the frame's voted count. The list
was fixed by rule before any of these scenes ran through the RTL: part seeds
1000 + 50 k for k = 0 to 17, and the empty seeds 500000 and 500500. A scene that
differs stays in the list as a miss.

The RTL was commit 8d0aab3 (`git log -1 --format=%h` at the time of the run) with
these uncommitted changes in the tree, among them the queue-per-lane accumulator
input side, which was still being finished:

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

The model tools were built from the same tree, whose `model/src/vote.cpp` carried an
uncommitted change of the bank numbering, which moves no vote between cells. The
front end change was committed unchanged as 2ce2d35 afterwards. The peak search
has been edited since, so a later tree is not the one measured here. `make -C sim/tb
ci` passed 125 of 125 on the same build.

## Run

`make -C sim/tb scenes20 SCENE_JOBS=3` with the build folder outside the tree took
17 min 28 s while the rates runs used the same machine. Each scene simulated
19.4 ms (20.7 ms for the truncated one) in 119 to 172 s.

```
   seed packet   list  maps others  found  voted  flags poses to packet ms to end ms
   1000   PASS   PASS  PASS   PASS  19417  19417 0x0100     1        0.947     0.949
   1050   PASS   PASS  PASS   PASS  12078  12078 0x0100     1        0.914     0.916
   1100   PASS   PASS  PASS   PASS  23742  23742 0x0100     1        0.942     0.944
   1150   PASS   PASS  PASS   PASS  24536  24536 0x0100     1        0.950     0.951
   1200   PASS   PASS  PASS   PASS  18943  18943 0x0100     1        0.900     0.901
   1250   PASS   PASS  PASS   PASS  22177  22177 0x0100     1        0.897     0.898
   1300   PASS   PASS  PASS   PASS  22730  22730 0x0100     1        0.915     0.917
   1350   PASS   PASS  PASS   PASS  19394  19394 0x0100     1        0.918     0.919
   1400   PASS   PASS  PASS   PASS  22116  22116 0x0100     1        0.901     0.902
   1450   PASS   PASS  PASS   PASS  23103  23103 0x0100     1        0.918     0.919
   1500   PASS   PASS  PASS   PASS  21074  21074 0x0100     1        0.909     0.911
   1550   PASS   PASS  PASS   PASS  21943  21943 0x0100     1        0.934     0.936
   1600   PASS   PASS  PASS   PASS  25463  25463 0x0100     1        0.962     0.963
   1650   PASS   PASS  PASS   PASS  21762  21762 0x0100     1        0.987     0.989
   1700   PASS   PASS  PASS   PASS  19611  19611 0x0100     1        0.976     0.978
   1750   PASS   PASS  PASS   PASS  25562  25562 0x0100     1        0.942     0.943
   1800   PASS   PASS  PASS   PASS  21499  21499 0x0100     1        0.929     0.930
   1850   PASS   PASS  PASS   PASS  24909  24909 0x0100     1        1.036     1.038
 500000   PASS   PASS  PASS   PASS  32578  32508 0x0002     0        2.241     2.242
 500500   PASS   PASS  PASS   PASS  18080  18080 0x0000     0        0.986     0.987
20 of 20 scenes equal the model
```

"list" is the edge list in SRAM, "maps" the image, edge map and both bit maps,
"others" the remaining checks of the run (startup, table download, register access,
SRAM protocol and RGMII integrity). "poses" counts the pose records with the found
bit, and the last two columns are the time from the last pixel to the first and to
the last byte of the result packet.

## Outcome

All 20 scenes equal the model in the packet, the edge list and the maps, so there is
no miss to explain. Each of the 18 part scenes has one found pose (flag 8) and its
result left 0.90 to 1.04 ms after the last pixel, most of it refinement. Empty scene
500000 is the densest of the list at 10.6% edges (32,578) and the only truncated
one: the deadline stopped the reader at 32,508 edges and the packet, with flag 1,
equals `ght_locate --voted 32508`. Empty scene 500500 has nothing found, as it
should.

To see that the summary can fail, scene 1000 was run alone with `+corrupt=17`
(one golden packet bit flipped) and scene 1050 alone with `+corrupt=edge5` (one golden
edge angle flipped). Both made the target exit with an error:

```
   1000   FAIL   PASS  PASS   PASS  19417  19417 0x0100     1        0.947     0.949
        miss: frame 640x480 packet: 1 bytes differ (got/expected): [17] 00/01
   1050   PASS   FAIL  FAIL   PASS  12078  12078 0x0100     1        0.914     0.916
        miss: frame 640x480 edge list: 1 of 12078 entries wrong, first entry 5: 0x00d8014de, expected x 222 y 5 angle 433
```

A log without its exit status line, a log with one check line turned to FAIL and a
missing log were each reported as a miss too.

## Not covered

Each scene runs alone with a steady 21 MHz PIXCLK and 160 clocks of horizontal
blanking, so frames never overlap here. Overlap, clock drift and SRAM traffic are
the subject of "Rates 01". No scene reaches the edge cap of 32,768.

## Repeated on commit 4f52c40

`make scenes20 SCENE_JOBS=5` in a clean worktree of commit 4f52c40, which holds the
finished input side, the diagonal bank mapping in the lanes, the peak search and
the model, and the sys reset on its global buffer. It took 9 min 13 s and printed the
same table, line for line:

```
20 of 20 scenes equal the model
```

The diagonal mapping changes which bank holds a cell, never what a cell holds, so
the packets, edge lists and maps are those of the first run.

## Repeated on commits e80add7 and 1d7b78a

`make scenes20 SCENE_JOBS=3` in clean worktrees of commit e80add7 (the fifth vote
path with the kept cluster registers) and of commit 1d7b78a (the RTL of pnr-13, with
stage 6b in the lanes and the bank's distance-4 flag in S2) took 11 min 12 s and
11 min 23 s. Both printed the same table, which is that of the first run apart from
two times a microsecond later (scene 1600 to end 0.964 ms, scene 1850 to packet 1.037
ms), and ended with

```
20 of 20 scenes equal the model
```

The cluster queues change when votes land, never what a cell holds, so the packets,
edge lists and maps are the same as with the fourth version.

