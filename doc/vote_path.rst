Vote path
=========

Every clock each of the eight lanes can present one pair, three votes with one for
each scale group. A vote goes into the lane's FIFO for its group, crosses the group's
8-by-12 crossbar as an update and is added into its cell by a bank pipeline that does
one read-modify-write a clock. The path can change when a vote lands, but never what
a cell ends up holding. We built this path as a cycle model in ``study/`` to measure
how many pairs the lanes get rid of on real vote streams, and we checked the bank
pipeline and the frame handover in Murphi (``formal/``).

The RTL implements the second version of the path at a FIFO depth of 8. An update
carries exactly one FIFO entry, grants and requests are registered, and a granted
slot stays in its FIFO for one more clock (in flight) before it leaves.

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
field is below 31. Otherwise the vote is pushed as a new entry of weight one. A copy
of the newest entry is kept in its own register, so the merge compare does not have
to find the entry among the slots and the queue. When the newest entry leaves from
slot 1 while slot 0 stays, the copy is reloaded from slot 0.

A vote may merge into an entry in the clock in which its bank grants it. This is
safe because the bank's update register takes the entry one clock later, at the end
of the in-flight clock, when it can no longer change.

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
registered state only. The grant is registered, and the registered grant marks the
slot as in flight for the next clock. In that clock the slot can be neither granted
nor merged into, the crossbar hands its entry to the bank, and the bank's update
register (S0) takes it at the end of the clock. The slot leaves the window on the
same edge, and the window refills from the queue.

Each bank masks only its own registered grants. That is enough, because no other
bank can be requested by the slot. A slot 1 that is granted while slot 0 leaves has
moved down to slot 0 by its in-flight clock, and its grant bit moves with it.

Take lane 3's FIFO for group 0 holding A (bank 2), B (bank 5) and C (bank 2), with
both banks free:

=====  ===========  ===========  ==============================================  =======
Clock  Slot 0       Slot 1       Crossbar                                        Bank S0
=====  ===========  ===========  ==============================================  =======
1      A            B            bank 2 grants A, bank 5 grants B
2      A in flight  B in flight  A and B go to their banks and leave at the end
3      C                         bank 2 can grant C                              A and B
=====  ===========  ===========  ==============================================  =======

A FIFO can therefore hand out at most two entries every two clocks, one a clock on
average. With a single slot (head only) it hands out at most one entry every two
clocks, and tail merge has to absorb the rest.

An update carries one entry's word and its three 5-bit weights. Nothing else is added
to it, so two lanes voting for one word send two updates, and the bank pipeline adds
them one after the other.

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
forwarded. While an update sits in S0 we compare its word with the writes in S1 to
S4 and pick the nearest match, which holds the newest value of the word. The choice
travels with the update as a flag, and the value is caught from S4 in the stage
where the matching write passes through it. An update that is ``d`` clocks behind
the newest older write to the same word picks up its value as follows:

=========  ===========================================================
Distance   Where the value is caught from S4
=========  ===========================================================
1          at the adder input in S3
2          on the edge from S2 into S3
3          on the edge from S1 into S2
4          on the read edge into S1, where the DP16KD's read data is undefined
none       the EBR read data, taken into the S2 output register
=========  ===========================================================

The value cannot simply be read from the matching stage in S0, because the update
one ahead is still without its sum until S3, and the update four ahead is written
on the same edge as the read. All sources but the chosen one are zero, so S3 ORs
them before the add.

Frame handover
--------------

``acc_idle`` is a register that is high when every FIFO is empty, no bank pipeline
stage holds an update and no search is running or waiting. An entry in flight still
counts as a FIFO entry. The peak search is started with ``scan_start`` only when the
edge reader has handed out its last edge, every lane has finished its edge and
``acc_idle`` is high. ``acc_idle`` alone is not enough, because a lane whose votes
fall outside the frame for a few points leaves its FIFOs empty in the middle of an
edge. The accumulator keeps ``scan_start`` pending and starts the search in a clock
in which all three groups are idle.

The search enters its reads into S0 with weight zero, and those of the fourth pass
are also writes that put zero into S4. The crossbar is held off while the search
runs, so no update enters a bank until ``scan_done``. The search takes its data from
the S2 output register, which holds the EBR read data only. A read whose word matched
a write ahead of it would see zero there, so the search must never start while an
update is in a bank pipeline, and ``acc_idle`` includes the pipeline for that reason.
Between passes the search waits until its reads have left the banks. ``scan_done``
is given after the last zero write has left S4, and the next frame starts voting
only after ``scan_done``.

Acceptance study
----------------

The cycle model runs the vote streams of whole frames through the path. Its version 1
took a granted slot out of the window in the clock of the grant, refilled it in the
same clock and added every other window slot of the group with the same bank and
word into the update (combine). Its ``vote_ready`` was combinational and high while
each FIFO held fewer entries than the depth. A field could collect 31 from each of
16 slots there, so its update weights were 9 bits wide. One group of version 1
routed at 55.9 MHz out of context and took 17,177 LUT4 against about 4,000. Version
2 is the path described above, except that its update register takes the entry at
the end of the grant clock rather than at the end of the in-flight clock. That
delays every update by a clock but frees the slots in the same clocks, so the
acceptance figures hold for the RTL.

A frame's edges come from ``ght::canny`` on a model scene, the table is the part's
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

We checked the path with two Murphi models and rumur. In both, a ghost count of the
votes issued per word is compared with the cell once the path is idle, and every
order that the arbitration and the environment allow is explored, so a result that
depended on the order would show up as a mismatch.

``bank_pipeline.m`` follows the RTL clock by clock. It has two lane FIFOs of depth 4
(the smallest the RTL accepts) with their two window slots, tail merge and the
newest-entry register, the registered ``vote_ready``, the crossbar's grant register
and in-flight clock, and one bank with S0 to S4 and the forward choice made in S0.
Words 0 and 1 belong to that bank. A third target stands for all other banks of the
group. It grants whichever of its slots it likes in each clock, since the lanes
that compete for it are not modelled, and it counts what it is handed. Without it a
lane could never have slot 1 in flight alone or both slots in flight at once. Runs
start from reset or with a lane FIFO holding two single votes and ``vote_ready``
still high, which is the fullest state from which the two pushes after the sample
can fill it. They then push at most four more votes.

``scan_handover.m`` runs frame N's votes, the four search passes over two words with
the last one clearing, and frame N+1's votes on one bank. The lanes and FIFOs are
folded into one 3-entry queue, since only their emptiness matters here.

=============================  ================================================  =========  ======
Run                            Properties                                        States     Time
=============================  ================================================  =========  ======
``bank_pipeline``              every vote counted once, no FIFO overflow         6,329,879  99 s
``bank_pipeline_drain``        drains to idle, with at most two more votes       222,964    36 s
``scan_handover``              search reads frame N's counts, frame N+1 keeps    170,935    2 s
                               exactly its own votes, frame N+1 finishes
=============================  ================================================  =========  ======

The drain check is a rumur liveness property, which says that the idle state can be
reached from every state. Its proof took 275 s with three votes, against 18 s for
the same states without it, so it runs with two. The bank model also has covers for
a full FIFO, a merge in the clock of the grant, a merge refused because the newest
entry is in flight, both slots in flight, back-to-back updates, a read meeting a
write and a saturated cell, and every one of them is hit.

The models found no fault in the RTL's behaviour. They showed one dependency that
the description above relies on. The search sees only the EBR output register, so
a search that started with an update still in a bank pipeline would read zero for
that word. With ``acc_idle`` blind to the pipeline the handover model fails, and we
keep that as a planted fault.

``make -C formal model-negative`` must see every planted fault fail:

===========================  ==========================================================
Fault                        Result
===========================  ==========================================================
``merge_in_flight``          the merged weight is written where the newest entry will
                             be, so the vote is lost or lands on another entry
``no_add_forward``           vote lost on back-to-back updates
``no_read_forward``          undefined read data when the read meets the write
``entry_at_grant``           update register misses a vote merged in the grant clock
``ready_margin_1``           FIFO overflows (assertion)
``grant_in_flight``          slot 1 granted again in its in-flight clock, which then
                             points at another entry (assertion)
``newest_leaving``           vote for a word that has just left merges into slot 0
``early_start``              search started on ``acc_idle`` alone misses a late vote
``early_next_frame``         with updates given the bank port, the search reads them
``idle_blind``               search started with an update in the pipeline reads zero
===========================  ==========================================================

The bank model leaves out the other 11 banks as banks, six lanes, the other two
groups, and two of the three fields, which share the word compare. The other groups
can only hold ``vote_ready`` low for longer, which the FIFO side does not depend on.
It scales the 5-bit entry weight down to a merge limit of 2 and the 12-bit cell to
a maximum of 3, so that merge refusal and saturation are reached. It keeps the FIFO
as an ordered list of entries and does not model the queue RAM's pointers or the
request vectors, which the unit testbench covers. Nor does it model the update
weight width, which can no longer overflow because an update is one entry. The
newest-entry register is cleared when its FIFO empties, where the RTL keeps a stale
copy that is never used. The handover model offers five votes a frame, waits for
the search's reads to leave the bank instead of counting the RTL's nine tag stages,
and checks the values the search reads rather than its choice of peaks.

Directed vote cases
-------------------

Each hazard found by the models and the study is kept as a vote sequence in
``tests/cases/votes``, and ``make -C sim/unit/acc test`` and ``make -C study check``
replay all of them.
A line is ``lane group bank word field`` and the first comment line names the
hazard. To replay a case, every lane presents its own lines in file order, one a
clock while ``vote_ready`` is high, with all lanes starting in the same clock. A
line for another group stands for a clock in which the lane sends nothing to the
group under test. After the path is idle, every listed cell must hold its number of
lines. The handover faults depend on when the search starts rather than on the
votes, so only ``drain_before_scan.txt`` stands for them here.

================================  ====================================================  ========================
Case                              Hazard in the RTL                                     Unit fault that fails it
================================  ====================================================  ========================
combine_versus_tail_merge.txt     merge in the grant clock, then updates of two lanes   ``forward_s3``
                                  to one word back to back (distance 1)
forward_back_to_back.txt          one lane on one word, updates two clocks apart        ``merge_in_flight``,
                                                                                        ``forward_s2``
forward_distance_2_to_4.txt       one word updated 2, 3 and 4 clocks apart              ``forward_s0``
update_weight_overflow.txt        entries merged to 31, then back-to-back updates       ``merge_in_flight``,
                                                                                        ``forward_s3``
drain_before_scan.txt             last updates of a frame in flight as the FIFOs empty  ``forward_s3``
merge_into_in_flight.txt          vote for an entry in its in-flight clock              ``merge_in_flight``
slot_one_in_flight.txt            slot 1 in flight while slot 0 waits                   ``grant_in_flight``,
                                                                                        ``weight_shift``
newest_after_slot_one_leaves.txt  newest entry leaves from slot 1, then a vote for      ``newest_leaving``,
                                  its word                                              ``grant_in_flight``
fifo_full_one_bank.txt            eight lanes on one bank fill every FIFO               ``ready_margin``
================================  ====================================================  ========================

The names of the first and fourth case come from version 1, where they built a
combine and a combined weight of 344. The last four come from the bank model's
counterexamples for ``merge_in_flight``, ``grant_in_flight``, ``newest_leaving`` and
``ready_margin_1``.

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
