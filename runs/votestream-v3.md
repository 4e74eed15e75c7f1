# Vote-stream study, third version

`make -C study run` (672 runs, 9 min 38 s) and `make -C study run-plates` (288 runs,
3 min 40 s) on commit f2da348, with the cycle model's version 3: the lane FIFO's
head is the only entry the crossbar reads, slot 1 requests only while the head is
in flight, votes cross a group input register, and `vote_ready` keeps a margin of
three entries. Every run matched `ght::vote` cell for cell with no FIFO overflow.
The full tables are in doc/vote_path.rst, "Acceptance study".

The RTL has no bank mask (a slot 1 may be granted by the bank that takes its head),
and these are its rows, mean / lowest scene / lowest 4,096-clock window:

| Depth | Part | Part scenes | Empty scenes | Bars scenes |
| --- | --- | --- | --- | --- |
| 8 | hexagon | 0.996 / 0.995 / 0.966 | 0.997 / 0.996 / 0.966 | 0.993 / 0.992 / 0.936 |
| 16 | hexagon | 1.000 / 1.000 / 0.990 | 1.000 / 1.000 / 0.994 | 1.000 / 1.000 / 0.993 |
| 8 | plate, one slot | 0.845 / 0.837 / 0.605 | 0.849 / 0.842 / 0.651 | 0.814 / 0.797 / 0.542 |
| 16 | plate, one slot | 0.889 / 0.882 / 0.623 | 0.893 / 0.885 / 0.653 | 0.855 / 0.837 / 0.563 |
| 8 | plate, three slots | 0.778 / 0.753 / 0.458 | 0.794 / 0.783 / 0.460 | 0.706 / 0.687 / 0.443 |
| 16 | plate, three slots | 0.814 / 0.787 / 0.440 | 0.833 / 0.821 / 0.487 | 0.734 / 0.714 / 0.431 |

Against the second version (two slots either of which could be granted, depth 8):

| Part | Version 2, depth 8 | Head only, depth 16 | Version 3, depth 16 |
| --- | --- | --- | --- |
| hexagon, bars scenes | 0.999 / 0.977 | 0.999 / 0.985 | 1.000 / 0.993 |
| plate, one slot, bars scenes | 0.853 / 0.583 | 0.706 / 0.534 | 0.855 / 0.563 |
| plate, three slots, bars scenes | 0.749 / 0.477 | 0.566 / 0.409 | 0.734 / 0.431 |

(mean / lowest window; the version 2 and head-only rows are from the same runs.)

On the hexagon part the third version holds the aim of 0.9 everywhere at depth 16.
On the plates no version holds it: their tables interleave features that face the
same way, tail merge finds 1.2 to 1.4 votes an entry, and the lowest windows fall
below the need of 0.63 for every version. The means and the lowest scenes stay
above 0.63, so a frame of such edges is voted in time only while the sparser rest
of the frame lets the lanes catch up. The head-only window was dropped for that
reason (design review S6). The input register and its extra entry of margin cost
0.003 to 0.006 on the plates at depth 16, almost all of it from the margin.
