Vote path
=========

Every clock each of the eight lanes can present one pair, three votes with one for
each scale group. A vote goes into the lane's FIFO for its group, crosses the group's
8-by-12 crossbar as an update and is added into its cell by a bank pipeline that does
one read-modify-write a clock. The path can change when a vote lands, but never what
a cell ends up holding. We built this path as a cycle model in ``study/`` to measure
how many pairs the lanes get rid of on real vote streams, and we checked the bank
pipeline and the frame handover in Murphi (``formal/``).

This page describes the second version of the path, which the RTL implements at a
FIFO depth of 8. The first version had same-word combine and took a granted entry out
of its FIFO in the same clock. The cycle model keeps both, and the first version is
described at the end of the crossbar section.

Lane FIFOs
----------

There is one FIFO per lane and group, 24 in all, each holding ``FIFO_DEPTH`` entries.
An entry is an update of 30 bits:

=======  =====  ==========================================
Field    Bits   Meaning
=======  =====  ==========================================
bank     4      bank within the group, 0 to 11
word     11     word in the bank, 0 to 2,047
w0..w2   5 x 3  weight for fields 0 to 2, 0 to 31
=======  =====  ==========================================

The two oldest entries sit in two registered window slots, slot 0 the older and
slot 1 the newer, and the rest queue behind them. The depth counts the two slots.

A new vote is added to the FIFO's newest entry (tail merge) when that entry has the
same bank and word, is not in flight (see the crossbar) and its weight in the vote's
field is below 31. Otherwise the vote is pushed as a new entry of weight one. A vote
may merge into an entry that its bank grants in the same clock, and the bank's update
register must then take the entry with that vote added, or the vote is lost.

A lane that walks an edge against consecutive table points often stays on one word
for several clocks. For example five votes in a row for bank 5, word 300, field 1
give one entry with ``w1 = 5`` while the entry waits for its bank. Once the bank has
granted it, the entry is in flight for a clock and the next vote for that word starts
a new entry. At depth 8, 40% of the votes in the study's scenes merge.

``vote_ready`` is a register and looks at FIFO fill only. At the end of each clock it
is set when each of the lane's three FIFOs held at most ``FIFO_DEPTH - 2`` entries at
the start of that clock. The lane sees the result one clock later, so a FIFO can
receive two more entries after the count was taken: one in the clock of the sample
and one in the clock in which ``vote_ready`` shows it. At depth 8 a FIFO with six
entries keeps ``vote_ready`` high, and the two pushes that can follow fill it to
eight. A margin of one entry overflows on real streams. While ``vote_ready`` is low
the lane keeps its set in its two-entry output buffer. A pair whose three votes all
fall outside the frame moves on without ``vote_ready``, since nothing is transferred.

Crossbar
--------

The 16 window slots of a group request the group's 12 banks. In each clock each bank
grants at most one slot that targets it and is not in flight, by round-robin over the
lanes starting after the lane it granted last, and takes the older slot first when
both of a lane's slots target it. Requests and round-robin pointers come from
registered state only. The granted entry is loaded into the bank's update register
at the end of the clock. The slot is then in flight for one clock, in which it can be
neither granted nor merged into, and it leaves the window at the end of that clock.
The window refills from the queue on the same edge.

Take lane 3's FIFO for group 0 holding A (bank 2), B (bank 5) and C (bank 2), with
both banks free:

=====  ===========  ===========  ==============================================
Clock  Slot 0       Slot 1       Crossbar
=====  ===========  ===========  ==============================================
1      A            B            bank 2 grants A, bank 5 grants B
2      A in flight  B in flight  nothing from this FIFO, A and B leave at the end
3      C                         bank 2 can grant C
=====  ===========  ===========  ==============================================

A FIFO can therefore hand out at most two entries every two clocks, one a clock on
average. With a single slot (head only) it hands out at most one entry every two
clocks, and tail merge has to absorb the rest.

An update carries one entry's word and its three 5-bit weights. Nothing else is added
to it, so two lanes voting for one word send two updates, and the bank pipeline adds
them one after the other.

The first version took a granted slot out of the window in the clock of the grant,
refilled it in the same clock and added every other window slot of the group with
the same bank and word into the update (combine). Its ``vote_ready`` was
combinational and high while each FIFO held fewer entries than the depth. A field
could then collect 31 from each of 16 slots, so the update weights had to be 9 bits
wide, and the directed case ``update_weight_overflow.txt`` builds a weight of 344.
One group of that version routed at 55.9 MHz out of context and took 17,177 LUT4
against about 4,000, because of the combine logic and the one-clock take and refill
loop. The in-flight clock breaks that loop.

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
update. An entry in flight still counts as a FIFO entry. The peak search is started
with ``scan_start`` only when the edge reader has handed out its last edge, every
lane has finished its edge and ``acc_idle`` is high. ``acc_idle`` alone is not
enough, because a lane whose votes fall outside the frame for a few points leaves
its FIFOs empty in the middle of an edge.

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

The edge density of the scenes is 6.9% on average for the part scenes (4.1% to 8.7%),
7.0% for the empty scenes (5.1% to 10.6%) and 9.0% for the bars scenes (7.8% to
10.7%, where one scene reaches the 32,768-edge cap). In the table, each scene kind has
the mean over its eight scenes, the lowest scene and the lowest window. The last
column is the largest field weight seen in an update. Version 1 always has two window
slots.

=======  =====  ======  =====  =======  =============  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======
Version  Depth  Window  Merge  Combine  Hash           Part                 Empty                Bars                 Max
                                                       mean   scene  win    mean   scene  win    mean   scene  win    weight
=======  =====  ======  =====  =======  =============  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======
1        4      2       on     on       specification  0.998  0.998  0.994  0.998  0.998  0.995  0.998  0.997  0.992  24
1        4      2       on     off      specification  0.996  0.996  0.971  0.997  0.996  0.968  0.995  0.994  0.950  8
1        4      2       off    on       specification  0.939  0.935  0.879  0.940  0.936  0.902  0.937  0.932  0.878  15
1        4      2       off    off      specification  0.743  0.735  0.622  0.747  0.738  0.637  0.734  0.724  0.614  1
1        8      2       on     on       specification  1.000  1.000  1.000  1.000  1.000  0.999  1.000  1.000  0.999  25
1        8      2       on     off      specification  1.000  1.000  0.986  1.000  1.000  0.992  1.000  0.999  0.983  9
1        8      2       off    on       specification  0.990  0.989  0.962  0.990  0.989  0.965  0.986  0.984  0.952  15
1        8      2       off    off      specification  0.790  0.781  0.646  0.794  0.785  0.663  0.776  0.765  0.648  1
1        16     2       on     on       specification  1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  25
1        16     2       on     off      specification  1.000  1.000  0.997  1.000  1.000  0.999  1.000  1.000  0.998  9
1        16     2       off    on       specification  1.000  0.999  0.990  1.000  0.999  0.994  0.998  0.998  0.983  16
1        16     2       off    off      specification  0.818  0.809  0.662  0.823  0.813  0.686  0.804  0.794  0.651  1
1        4      2       on     on       diagonal       0.998  0.998  0.996  0.998  0.998  0.996  0.998  0.998  0.995  21
1        8      2       on     on       diagonal       1.000  1.000  1.000  1.000  1.000  0.999  1.000  1.000  1.000  25
1        16     2       on     on       diagonal       1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  24
1        4      2       on     on       rotation skew  0.999  0.998  0.996  0.999  0.998  0.995  0.998  0.998  0.996  22
1        8      2       on     on       rotation skew  1.000  1.000  1.000  1.000  1.000  0.999  1.000  1.000  0.999  24
1        16     2       on     on       rotation skew  1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  1.000  24
2        4      2       on     off      specification  0.945  0.942  0.902  0.946  0.942  0.897  0.945  0.942  0.886  10
2        8      2       on     off      specification  1.000  0.999  0.981  1.000  1.000  0.990  0.999  0.999  0.977  9
2        16     2       on     off      specification  1.000  1.000  0.997  1.000  1.000  0.998  1.000  1.000  0.998  9
2        4      1       on     off      specification  0.843  0.837  0.795  0.845  0.838  0.788  0.845  0.838  0.780  8
2        8      1       on     off      specification  0.959  0.956  0.918  0.959  0.956  0.926  0.958  0.955  0.898  10
2        16     1       on     off      specification  0.999  0.999  0.987  0.999  0.999  0.988  0.999  0.999  0.985  10
=======  =====  ======  =====  =======  =============  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======

Two other bank mappings were run against the specification's
``bank = (xc mod 4) + 4 (yc mod 3)``:

* diagonal, ``bank = (xc mod 4) + 4 ((yc mod 3 + xc div 4) mod 3)``
* rotation skew, ``bank = ((xc mod 4) + 4 (yc mod 3) + 5 (rb div 3)) mod 12``

Both keep the word and field of every cell, so they only move the 36 cells of a word
between the 12 banks.

Every run also compared its final accumulator with ``ght::vote`` over the same edges.
All 576 runs matched cell for cell, and no lane FIFO overflowed. The run was
``make -C study run``, and the table is in ``build/study/study.txt`` with every run in
``build/study/study.csv``.

The RTL uses version 2 at a FIFO depth of 8. It accepts 0.999 to 1.000 pairs a clock
on average for every scene kind, and its lowest windows are 0.981 (part), 0.990
(empty) and 0.977 (bars), so it stays above the aim of 0.9 on every scene. The
in-flight clock costs a little against version 1 without combine at the same depth
(0.983 in the lowest bars window), and it shows at depth 4, where version 2 falls to
0.886 in the bars scenes and 0.897 in the empty scenes, below the aim. A depth of 8
is therefore the smallest that holds the aim, and depth 16 raises the lowest window
to 0.997.

The second window slot is what lets depth 8 hold. With the head only, version 2 at
depth 8 accepts 0.958 on average in the bars scenes and falls to 0.898 in their
lowest window, below the aim, and it takes depth 16 to bring it back to 0.985. The
second slot lets a FIFO hand out a new entry every clock rather than every other
clock.

The other mappings differ from the specification's by at most 0.001 in the mean and
0.004 in the lowest window, so nothing calls for a change of the accumulator layout
or of the search's 4 x 3 x 3 block.

In version 1, tail merge carried the figure. Without it the lowest windows fall to
between 0.88 and 0.90 at depth 4 even with combine, and without both the means drop
to between 0.73 and 0.82 and the lowest windows to between 0.61 and 0.69, close to
the need of 0.63. Votes merge more often in version 2, because an entry waits at
least two clocks in the window. On part scene 1000 at depth 8, 40% of the votes merge
in version 2 against 20% in version 1 without combine, and the share of updates that
take the distance-1 forward falls from a third to 5%.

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

The bank model was written for version 1, with combine and the take in the clock of
the grant. Its bank pipeline and forwarding hold unchanged for version 2, but the
in-flight clock and the registered ``vote_ready`` are covered only by the cycle model
(see below).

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
stage, the leaving rule for tail merge, the 9-bit update weights of version 1 and the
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
the path is idle, every listed cell must hold its number of lines. The handover
faults depend on when the search starts rather than on the votes, so only
``drain_before_scan.txt`` stands for them here.

================================  =================================================
Case                              Hazard
================================  =================================================
forward_back_to_back.txt          one word updated in consecutive clocks
forward_distance_2_to_4.txt       one word updated 2, 3 and 4 clocks apart
combine_versus_tail_merge.txt     tail merge into an entry taken by combine
update_weight_overflow.txt        combined weight of 344 in version 1 at depth 8
drain_before_scan.txt             last updates of a frame in flight as the FIFOs empty
================================  =================================================

The cases were written against version 1. In version 2 a lane that votes one word
back to back merges into its entry instead, so ``forward_back_to_back.txt`` gives no
distance-1 forward there. ``update_weight_overflow.txt`` still reaches every
distance (25 distance-1 forwards at depth 8), and its largest update weight is 31.

Cycle model checks
------------------

``make -C study check`` runs the first 2,000 edges of part scene 1000 against
``ght::vote`` in five configurations (version 1 at depth 4 with merge and combine, at
depth 16 without either and at depth 4 with the diagonal mapping, and version 2 at
depth 8 with two slots and with one), then replays the vote cases at depths 4, 8 and 16 in both versions
and at depth 8 with one slot. A run passes when every cell matches, no update weight
is wider than its field and no FIFO overflows. ``make -C study check-negative`` must
see every planted fault fail:

=========================  =======  ========================================================
Fault                      Version  Result
=========================  =======  ========================================================
``no-add-forward``         both     vote lost on back-to-back updates
``merge-blind``            1        vote merged into an entry taken by combine is lost
``grant-before-merge``     2        update register takes the entry without the vote that
                                    merged in the clock of the grant
``merge-in-flight``        2        vote merged into an in-flight entry is lost, since the
                                    entry has already gone to the bank
``ready-margin-1``         2        FIFO overflows and votes are dropped
``--weight-bits 8``        1        ``update_weight_overflow.txt`` needs 9 bits
=========================  =======  ========================================================
