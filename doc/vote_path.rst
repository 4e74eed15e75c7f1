Vote path
=========

Every clock each of the eight lanes can present one pair, three votes with one for
each scale group. A vote goes into the lane's FIFO for its group, crosses the group's
8-by-12 crossbar as part of an update and is added into its cell by a bank pipeline
that does one read-modify-write a clock. The path can change when a vote lands, but
never what a cell ends up holding. We built this path as a cycle model in ``study/``
to measure how many pairs the lanes get rid of on real vote streams, and we checked
the bank pipeline and the frame handover in Murphi (``formal/``).

Lane FIFOs
----------

There is one FIFO per lane and group, 24 in all. An entry is an update of 30 bits:

=======  =====  ==========================================
Field    Bits   Meaning
=======  =====  ==========================================
bank     4      bank within the group, 0 to 11
word     11     word in the bank, 0 to 2,047
w0..w2   5 x 3  weight for fields 0 to 2, 0 to 31
=======  =====  ==========================================

A new vote is added to the FIFO's newest entry (tail merge) when that entry has the
same bank and word, is not leaving the FIFO in this clock and its weight in the
vote's field is below 31. Otherwise the vote is pushed as a new entry of weight one.
An entry leaves either because its bank chose it or because it was combined into
another lane's update, and both count as leaving.

A lane that walks an edge against consecutive table points stays on the same word
for several clocks, and those votes merge only while their entry waits for the bank.
For example five votes in a row for
bank 5, word 300, field 1 give one entry with ``w1 = 5`` when the bank is busy
elsewhere, and one update a clock when the bank takes the entry each time.

``vote_ready`` is high when each of the lane's three FIFOs held fewer entries than
the depth at the start of the clock. It does not look at the entries leaving in the
same clock. A pair whose three votes all fall outside the frame moves on without
``vote_ready``, since nothing is transferred.

Crossbar
--------

The two oldest entries of every FIFO form its window, 16 slots per group. Each bank
chooses one slot a clock by round-robin over the lanes, starting after the lane it
chose last, and takes the older slot first when both of a lane's slots target it.
Every other slot in the group with the same bank and word is taken in the same clock
(combine) and its weights are added into the update. The rest of the FIFO moves up
to refill the window.

An update holds a word and one weight per field. A field can collect 31 from each
of 16 slots, 496 in all, so the update weights must be 9 bits wide. With 8-bit
weights, as first planned, the directed case ``update_weight_overflow.txt`` builds
a weight of 344, which an 8-bit field cannot carry. The model's scenes reach at most 29,
so this only happens when a bank is held up for tens of clocks.

Bank pipeline
-------------

A bank is four 512 x 36 EBR, 2,048 words of three 12-bit cells. Its pipeline takes
one update a clock and never stalls:

=====  =============================================================
Stage  Work
=====  =============================================================
S0     update from the crossbar, registered
S1     EBR read, address taken on the edge into S1
S2     EBR output register
S3     saturating add of the three weights, 4,095 at most
S4     write of the three cells
=====  =============================================================

The read in S1 cannot see the results of the four updates ahead of it, so those are
forwarded. Every clock, S4 compares its word with the update entering S1, the ones
in S1 and S2, and the one at the adder input in S3, and replaces their read data
with its own value when the words match. An update that is ``d`` clocks behind an
older one to the same word picks up the older value as follows:

=========  ===========================================================
Distance   Where the value is forwarded
=========  ===========================================================
1          into the adder input of S3
2          from S2 into S3
3          from S1 into S2
4          on the read edge into S1, where the DP16KD's read data is undefined
=========  ===========================================================

Later writes overwrite earlier forwards, so the newest value always wins. A single
compare while the word is being read is not enough. At that moment the update one
ahead is still in S2 without its sum, and the update four ahead is written on the
same edge as the read.

Frame handover
--------------

``acc_idle`` is high when every FIFO is empty and no bank pipeline stage holds an
update. The peak search is started with ``scan_start`` only when the edge reader has
handed out its last edge, every lane has finished its edge and ``acc_idle`` is high.
``acc_idle`` alone is not enough, because a lane whose votes fall outside the frame
for a few points leaves its FIFOs empty in the middle of an edge.

The search enters its reads into S0 like updates of weight zero, so they take part
in the forwarding, and the fourth pass writes zero in S4. ``scan_done`` is given
when the last zero write has left S4. The next frame starts voting only after
``scan_done``.

Acceptance study
----------------

The cycle model runs the vote streams of whole frames through the path above. A
frame's edges come from ``ght::canny`` on a model scene, the table is the part's
384-point table from ``ght::teach`` and each pair's votes come from
``ght::pair_votes``. Edges are handed to free lanes in edge-list order, and we assume
that the edge reader always has the next edge ready. Acceptance is the number of
pairs accepted divided by the lane-clocks in which a lane held an edge. The lowest
window is the lowest acceptance over 4,096 clocks in which all eight lanes were busy.

We used the first eight seeds of each list in ``tests/cases/scenes``. The bars scenes
are the empty scenes with 32 bright bars drawn over them, half horizontal (380 to
600 px long) and half vertical (280 to 440 px), 6 to 14 px wide. They cover most of
the frame, and in scene 500001 74% of the edges lie within 7.5 degrees of an axis.

The edge density of the scenes is 7.0% on average for the part scenes (4.1% to 8.7%),
7.0% for the empty scenes (5.1% to 10.6%) and 9.0% for the bars scenes (7.8% to
10.7%, where one scene reaches the 32,768-edge cap). In the table, each scene kind has
the mean over its eight scenes, the lowest scene and the lowest window. The last
column is the largest field weight seen in an update.

=====  =====  =======  =============  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======
Depth  Merge  Combine  Hash           Part                 Empty                Bars                 Max
                                      mean   scene  win    mean   scene  win    mean   scene  win    weight
=====  =====  =======  =============  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======
4      on     on       specification  0.999  0.999  0.997  0.999  0.999  0.997  0.999  0.999  0.997  21
4      on     off      specification  0.998  0.998  0.993  0.999  0.998  0.994  0.998  0.998  0.985  8
4      off    on       specification  0.938  0.932  0.807  0.942  0.937  0.831  0.921  0.914  0.775  14
4      off    off      specification  0.739  0.724  0.508  0.748  0.737  0.527  0.699  0.684  0.508  1
8      on     on       specification  1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  25
8      on     off      specification  1.000  1.000  0.998  1.000  1.000  0.998  1.000  1.000  0.998  8
8      off    on       specification  0.987  0.981  0.836  0.990  0.988  0.876  0.968  0.960  0.826  15
8      off    off      specification  0.784  0.766  0.525  0.796  0.784  0.549  0.736  0.718  0.524  1
16     on     on       specification  1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  24
16     on     off      specification  1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  8
16     off    on       specification  0.996  0.992  0.864  0.998  0.996  0.899  0.983  0.976  0.850  16
16     off    off      specification  0.811  0.791  0.531  0.824  0.811  0.547  0.757  0.738  0.528  1
4      on     on       diagonal       0.999  0.999  0.997  0.999  0.999  0.997  0.999  0.999  0.997  20
8      on     on       diagonal       1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  24
16     on     on       diagonal       1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  27
4      on     on       rotation skew  0.999  0.999  0.998  0.999  0.999  0.998  0.999  0.999  0.997  21
8      on     on       rotation skew  1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  22
16     on     on       rotation skew  1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  27
=====  =====  =======  =============  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======

Two other bank mappings were run against the specification's
``bank = (xc mod 4) + 4 (yc mod 3)``:

* diagonal, ``bank = (xc mod 4) + 4 ((yc mod 3 + xc div 4) mod 3)``
* rotation skew, ``bank = ((xc mod 4) + 4 (yc mod 3) + 5 (rb div 3)) mod 12``

Both keep the word and field of every cell, so they only move the 36 cells of a word
between the 12 banks.

Every run also compared its final accumulator with ``ght::vote`` over the same edges,
and all 432 runs matched cell for cell. The run was ``make -C study run``, and the
table is in ``build/study/study.txt`` with every run in ``build/study/study.csv``.

We chose tail merge without combine, a FIFO depth of 8 and the specification's
bank mapping. That configuration accepts 1.000 pairs a clock on every kind of scene
and never less than 0.998 in a window, far above the aim of 0.9. Combine would add
at most 0.002 at this depth, but the first synthesis of one bank group with combine
took 17,177 LUT4, against a budget of 4,000 a group, because every bank compares its
chosen word with all 16 window slots of its group and adds up to 16 weights a field.
Without combine a bank takes one window slot a clock. The other mappings differ from
the specification's by at most 0.001, so nothing calls for a change of the
accumulator layout or of the search's 4 x 3 x 3 block.

Tail merge carries the figure. Without it the lowest windows fall to between 0.78
and 0.90 even with combine, and without both the means drop to between 0.70 and 0.82
and the lowest windows to between 0.51 and 0.55, below the need of 0.63. Few votes
merge (18% on part scene 1000 at depth 4), but they are the ones that arrive while
their bank is busy, which is where the stalls came from. Combine adds little once
tail merge is in (0.998 without it at depth 4). Back-to-back updates to one word are
common, and about a third of that scene's updates took the distance-1 forward.

Model checking
--------------

We wrote two Murphi models and checked them with rumur. In both, a ghost count of
the votes issued per word is compared with the cell once the path is idle, and every
order the arbitration and the environment allow is explored, so a result that
depended on the order would show up as a mismatch.

======================  ===========================================  =============  ========
Model                   Contents                                     States         Time
======================  ===========================================  =============  ========
``bank_pipeline.m``     two lanes with 3-entry FIFOs, tail merge,    572,395        64 s
                        one bank with combine, S0 to S4 with
                        forwarding, two words
``scan_handover.m``     frame N votes, four search passes over two   88,164         1 s
                        words with the last one clearing, frame N+1
                        votes
======================  ===========================================  =============  ========

The bank model also checks that the path always drains to idle (a rumur liveness
property), which covers a lane FIFO that stays full, and it covers a full FIFO with
a waiting vote, back-to-back updates, a read meeting a write and a saturated cell.
The handover model asserts that each search read sees exactly frame N's count, and
that the cells hold exactly frame N+1's votes at the end.

Each model keeps planted faults that ``make -C formal model-negative`` must see fail:

================================  ==========================================================
Fault                             Result
================================  ==========================================================
no forward into the add           vote lost on back-to-back updates
tail merge blind to combine       vote merged into an entry that is leaving is lost
forward only during the read      vote lost when the update ahead is still in S2
search started on acc_idle alone  a late vote of frame N is missed by the first pass
next frame at scan_start          with updates given the bank port, the search reads them
search reads the EBR directly     with ``acc_idle`` blind to the pipeline, a stale read
================================  ==========================================================

The findings that shaped the description above are the forward from S4 into every
stage, the leaving rule for tail merge, the 9-bit update weights and the
``scan_start`` condition. The model also shows that the write-back term of
``acc_idle`` is needed only by a search that reads the EBR outside the forward path,
since with the search in the pipeline a start with updates in flight still passed.

The bank model leaves out the other 11 banks and two groups, six lanes, and two of
the three fields, which share the word compare. It scales the 5-bit entry weight
down to a merge limit of 2 and the 12-bit cell to a maximum of 3, so that merge
refusal and saturation are reached, and it does not model the update weight width.
Runs start from reset or with a lane FIFO already full, and then offer at most four
more votes. The handover model folds the lanes and FIFOs into one 3-entry queue,
offers five votes a frame, and checks the values the search reads rather than its
choice of peaks.

Directed vote cases
-------------------

Each hazard found by the models and the study is kept as a vote sequence in
``tests/cases/votes``.
A line is ``lane group bank word field`` and the first comment line names the
hazard. To replay a case, every lane presents its own lines in file order, one a
clock while ``vote_ready`` is high, with all lanes starting in the same clock. After
the path is idle, every listed cell must hold its number of lines. ``make -C study
check`` replays them on the cycle model at depths 4, 8 and 16. The handover faults
depend on when the search starts rather than on the votes, so only
``drain_before_scan.txt`` stands for them here.

================================  =================================================
Case                              Hazard
================================  =================================================
forward_back_to_back.txt          one word updated in consecutive clocks
forward_distance_2_to_4.txt       one word updated 2, 3 and 4 clocks apart
combine_versus_tail_merge.txt     tail merge into an entry taken by combine
update_weight_overflow.txt        combined weight of 344 at depth 8 (164 at depth 4)
drain_before_scan.txt             last updates of a frame in flight as the FIFOs empty
================================  =================================================
