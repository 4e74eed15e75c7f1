Bit-exact model
===============

The model is a C++ library (``libghtmodel.a``) that computes every frame the way
the RTL does: Canny, the edge list, voting into the bank-layout accumulator, the
four-pass peak search, refinement and the result payload. Integer arithmetic is
used throughout, so the RTL testbenches compare against its outputs bit for bit. A
scene renderer and a teach tool sit beside it and are not bit-exact. They only
produce inputs, and the accuracy run uses them to measure how well the arithmetic
finds the part.

Canny, voting, the accumulator and the peak search follow the design specification
exactly and are not repeated here. Refinement is defined below, since the RTL for
it will be written from this model.

Building and running
--------------------

The library and tools build with plain GNU make and g++ 12. ``BUILD`` defaults to
``../build/model``, and the part and seed paths of ``tests/cases`` are compiled into
the tools, so they run from any directory.

==================  =================================================================
Target              Result
==================  =================================================================
lib                 ``$(BUILD)/libghtmodel.a``, headers in ``model/include/ght``
tools               ``ght_render``, ``ght_teach``, ``ght_locate``, ``ght_accuracy``
test                unit tests, closing line ``N passed, N failed``, exit 1 on a failure
accuracy            1,000 part and 1,000 empty scenes, one thread a core
accuracy-ci         the first 100 seeds of each list on 4 threads
==================  =================================================================

A typical golden run for one frame::

    make -C model lib tools
    B=build/model
    $B/ght_teach --out part.rtab
    $B/ght_render --seed 1000 --out s.pgm --truth s.truth
    $B/ght_locate --image s.pgm --table part.rtab --frame 7 --refine --out s

The last command writes ``s.edges``, ``s.peaks``, ``s.poses`` and ``s.pkt``. Every
tool that needs the part also takes ``--part FILE``.

==================  =================================================================
ght_locate option   Meaning
==================  =================================================================
--voted N           edges voted, a prefix of the list (default all), emulates the deadline
--frame F           frame number, also the packet sequence field
--encoder E         latched encoder count
--trigger T         latched trigger code
--slot S            table slot
--flags X           flags ORed into the computed ones (dropped, no exposure and so on)
--refine            refine the poses as the RTL does, otherwise they are the coarse peaks
--thresh-low/high   Canny thresholds, ``mag`` units
--detect D          DETECT_THRESHOLD, default 200 (the register reset value)
==================  =================================================================

The tool sets flag 1 when ``--voted`` is below the edges found, flag 2 on edge
overflow, flag 5 for an empty table (nothing is voted then), flag 7 without
``--refine`` and flag 8 when a pose is found. The coarse output is for analysis
only. The RTL always refines, and flag 7 is reserved in its packets.

Decisions the specification leaves open
---------------------------------------

These choices are binding for the RTL.

* The sequence field of a result packet is the low 16 bits of the frame number.
* A coarse pose is found when its votes reach DETECT_THRESHOLD, since its score is
  its votes. With refinement on, the score is the matched point count.
* The edge map and the one-bit maps hold every edge of the frame, also those beyond
  the 32,768 entries of the edge list. Only the list is capped.
* A zero gradient gives ``mag = 0``. Its angle comes out of the CORDIC as usual
  (133 for ``(0, 0)``) and is never used.
* A refined pose whose scale falls outside 0.85 to 1.15 (13,926 to 18,842) is never
  found, whatever its score, because the accumulator only covers 0.9 to 1.1 and such
  a fit has slid onto clutter.
* Refinement works in table order. The pose records keep the peak search order.

Vote stream
-----------

``pair_votes(edge, point, ...)`` returns the three votes of one pair in scale order,
with a valid bit each. A lane emits them for edge ``e`` (list order), then point 0 to
``count - 1``, so looping over the edge list and the table in that order gives the
lane's stream exactly. ``pair_trace`` returns ``phi``, ``C``, ``S``, ``u``, ``v``,
``u1``, ``v1`` and ``X``, ``Y`` per scale for debugging a lane, and
``canny_stages`` returns ``s``, ``gx``, ``gy``, ``mag``, the angle and the NMS level
of every pixel.

Refinement
----------

Refinement starts from each valid peak and fits a similarity transform (position,
rotation and scale) to the frame's edges. In every iteration we predict where each
table point should be, look for an edge of the right angle along one image axis
through that place, and solve a least-squares fit of all matches at once. Searching
along an axis means that at most three 36-bit words of a one-bit map cover the
whole window. The fit is point-to-line, so a match may sit anywhere along the
contour without pulling the pose.

The pose is held as ``tx``, ``ty`` (1/256 px) and ``a = s cos(theta)``,
``b = s sin(theta)`` (Q14), so the fit is linear in all four unknowns. All shifts
are arithmetic (``>>>``) and all products are exact.

Start
~~~~~

For a peak ``(xc, yc, rb, k)`` with ``r = 20 rb + 10`` and ``K = K[k]``::

    tx = (10 xc + 5) * 256          ty = (10 yc + 5) * 256
    a  = (K * COS[r] + 8192) >>> 14
    b  = (K * COS[(r + 360) mod 480] + 8192) >>> 14

Iteration
~~~~~~~~~

Iteration ``i`` uses the window ``W``, angle tolerance ``T`` and candidate count
``C`` of the table below. First the rotation code is taken from the Canny CORDIC run
on ``(gx, gy) = (a, b)``, with ``z`` including the base::

    theta = ((z + 128) >>> 8) mod 480

Then, for every table point ``(angle, dx, dy)`` in table order::

    px = tx - ((a dx - b dy + 256) >>> 9)          (1/256 px)
    py = ty - ((b dx + a dy + 256) >>> 9)
    ap = (angle + theta) mod 480
    nx = COS[ap],  ny = COS[(ap + 360) mod 480]
    ix = (px + 128) >>> 8,  iy = (py + 128) >>> 8

A point with ``ix`` or ``iy`` outside the frame is skipped without reads. The search
is horizontal when ``|nx| >= |ny|``, along row ``iy`` around ``ix`` in the row map,
and otherwise vertical, along column ``ix`` around ``iy`` in the column map. The
window runs from ``centre - W`` to ``centre + W``, clipped to the frame, and every
map word that it touches is read once (words ``low div 36`` to ``high div 36``).

The set bits of the window are ranked by ``|256 pos - p|``, where ``p`` is ``px``
for a horizontal search and ``py`` for a vertical one, and ties go to the smaller
``pos``. The first ``C`` candidates are checked in that order. A check reads the
candidate's edge-map word and accepts when the circular difference between its
angle and ``ap`` is at most ``T``. The first accepted candidate ``(qx, qy)`` is the
match, and a point with no accepted candidate is unmatched.

A match adds one row to the normal equations::

    r  = (nx (256 qx - px) + ny (256 qy - py) + 8192) >>> 14       (1/256 px)
    hx = (nx + 32) >>> 6,  hy = (ny + 32) >>> 6                    (Q8)
    h  = [hx, hy, -((hx dx + hy dy + 512) >>> 10), -((hy dx - hx dy + 512) >>> 10)]
    M += h h^T,  g += h r

``r`` is the distance from the prediction to the match along the normal, and ``h``
holds the normal and the two lever arms in units of 2 px, so the unknowns come out
as ``dtx``, ``dty`` in px and ``128 da``, ``128 db``.

Solve
~~~~~

The iteration's score is its match count. With fewer than 8 matches the pose is
left as it is. Otherwise every entry of ``M`` and ``g`` is shifted right by the same
amount ``S``, the smallest one that leaves the largest magnitude below 2^24, and we
solve by Cramer's rule on exact integers. ``D = det(M)`` and ``D_c`` is the
determinant with column ``c`` replaced by ``g``. With ``D <= 0`` the pose is left as
it is, and otherwise::

    delta_c = round(D_c * f_c / D),  f = 256, 256, 128, 128
    tx = clamp(tx + delta_0, 0, 256 W_frame - 1)
    ty = clamp(ty + delta_1, 0, 256 H_frame - 1)
    a  = clamp(a + delta_2, -24576, 24576)
    b  = clamp(b + delta_3, -24576, 24576)

``round`` takes ties away from zero. Before the shift ``M`` fits in 29 bits signed
and ``g`` in 32 bits for the windows below. After it every entry fits in 25 bits,
a determinant stays below 2^101 in magnitude and ``D_c f_c`` below 2^109. Any
exact method gives the same determinants, so the RTL may use Laplace expansion or
fraction-free elimination. The quotient is kept as a 64-bit two's complement number and
added to the pose in 64 bits, both wrapping, before the clamp. Only a nearly
singular system with a small ``D`` gives a quotient beyond 2^63.

Result
~~~~~~

After the last iteration the CORDIC runs once more on ``(a, b)``::

    x        = tx,  y = ty
    rotation = ((z + 1) >>> 1) mod 61440                          (1/128 code)
    scale    = min(65535, (x_cordic * 159188 + 2^19) >>> 20)     (1/16384)
    score    = matches of the last iteration

``x_cordic`` is the CORDIC's ``x`` before the guard bits are dropped, and 159,188
is ``round(2^20 / (4 x 1.64676))``, which removes the guard bits and the gain. The pose is refined, and it is found when ``score >= DETECT_THRESHOLD``
and the scale is in range.

Settings
~~~~~~~~

=========  ======  ==============  ==========
Iteration  Window  Tolerance       Candidates
=========  ======  ==============  ==========
0          24 px   16 codes        2
1          8 px    10 codes        2
2          4 px    10 codes        2
3          1 px    12 codes        2
=========  ======  ==============  ==========

The first window covers the starting error at the rim. A peak can be off by half a
cell (5 px), half a rotation bin (7.5 degrees, 12.4 px at 95 px) and half a scale
step (4.8 px at 95 px), so up to 22 px. The last iteration is narrow and tolerant in
angle, because by then a true edge lies within a pixel and only its angle is noisy.

Example
~~~~~~~

Scene seed 1000 holds the part at (435.37, 177.09) px, 278.13 degrees and scale
0.9515. Its first peak is ``xc = 43``, ``yc = 17``, ``rb = 18``, ``k = 1`` with 1,900
votes. Refinement starts at ``tx = 111360``, ``ty = 44800`` and, from
``COS[370] = 2139`` and ``COS[250] = -16244``, at ``a = 2139``, ``b = -16244``. After
the four iterations the pose record holds ``x = 111461``, ``y = 45328``,
``rotation = 47451`` and ``scale = 15583`` with a score of 262, which is
(435.39, 177.06) px, 278.03 degrees and 0.9511. The four peaks read 14,570 words.

SRAM reads
~~~~~~~~~~

Every map word and every edge-map word that the rules above read is counted, with
no caching between points. Over the 2,000 scenes of the accuracy run the four peaks
read 14,234 words on average and 18,380 at most, against the budget of 28,000.

Scenes
------

``ght_render`` draws a 10-bit scene from a 64-bit seed (xoshiro256** seeded through
splitmix64), in any frame of 16 to 640 by 16 to 480 pixels with the width a multiple
of 4. The renderer uses double arithmetic and is not bit-exact. It reproduces on
this machine type, which is all the seed lists need.

The background is a level of 160 to 380 with a slope of up to 0.15 a pixel. About
70 clutter objects (scaled by frame area) are drawn over it: axis-aligned bars,
thin lines (half of them axis-aligned), disks, rotated rectangles, triangles and
textured patches. Clutter levels are 60 to 560, and one object in ten is bright
(600 to 950). Almost half the objects carry a value-noise texture of 90 to 260
amplitude, which is the main source of edge density. The part is drawn over the
clutter at 720 to 900 with a slight tilt and grain, anti-aliased with 8 x 8 samples
a pixel (clutter uses 4 x 4). Clutter objects are then drawn over points of the
part's contour until at least 20% of the contour is covered (21.5% on average and
28.5% at most in the accuracy run). Gaussian sensor noise of 4 to 10 codes is added
last.

The pose is uniform in rotation over the full circle and in scale over 0.9 to 1.1,
with the rotated outline at least 6 px inside the frame. A frame too small for the
part gets the reference point at its centre and a clipped part. Empty scenes draw
the same background and clutter with no part.

At the default thresholds the accuracy run measured these edge densities. Single
scenes range from 3.44% to 10.67%, and the first 100 part scenes alone give 6.73%
with a standard deviation of 1.40%.

============  ======  ======
Scenes        Mean    SD
============  ======  ======
1,000 part    7.06%   1.42%
1,000 empty   7.09%   1.48%
all 2,000     7.08%   1.45%
============  ======  ======

Part and teaching
-----------------

The part is a flat hexagonal plate, 190 px across at scale 1.0, with a round hole of
20 px radius off centre and a notch in one long side, defined in
``tests/cases/part.txt``. Each line there is ``solid`` or ``hole``, then ``polygon``
with its vertices or ``circle`` with centre and radius, in px with y down and the
reference point at the origin. A point is in the part when it is inside some solid
shape and inside no hole.

``ght_teach`` draws the part alone (level 800 on a background of 300, no noise)
at rotation 0 and scale 1.0 with the reference point on pixel (320, 240), and runs
the model's Canny. It then walks the visible contour in 384 steps of equal length
and takes, for every step, the nearest unused edge pixel within 2.25 px. The table
is sorted by angle, then ``dx``, then ``dy``. Offsets are ``8 (320 - x)`` and
``8 (240 - y)``, so they are whole pixels.

We first used a rectangular plate. Against the axis-aligned bars and patches of the
clutter it scored up to 220 in empty scenes, and only 94.1% of the part scenes were
located at a threshold with at most 1% false reports. The hexagonal outline keeps
about the same contour length but no right-angled outer corner, so a bar or a rectangular
patch of clutter lines up with one or two of its sides at most (see
``runs/accuracy-02.md``).

Accuracy
--------

A part scene counts as located when the best found pose is within 1 px (Euclidean),
1 degree and 0.01 scale of the truth. An empty scene counts as a false report when
any pose is found. The seeds are in ``tests/cases/scenes/part.seeds`` (1000 to
1999) and ``empty.seeds`` (500000 to 500999). ``ght_accuracy`` teaches the table,
runs every scene through ``locate`` with refinement and prints the summary. Its exit
status is 2 when a target is missed.

=========================  ==========  =========
Figure                     Result      Target
=========================  ==========  =========
Part scenes located        98.1%       97% min
Empty scenes reported      0.1%        1% max
Refinement words, max      18,380      28,000
=========================  ==========  =========

The figures hold for ``DETECT_THRESHOLD = 130``. The register resets to 200, and at
200 only 94.6% of the part scenes are located, so the host must write 130 for this
part. The threshold depends on the table and the clutter. Empty scenes score 75 in
the median and 130 at most, and part scenes 239 in the median.

Of the 19 part scenes that miss, 12 have no peak near the truth among the four,
5 have a near peak that does not converge to a found pose, and 2 converge
just outside the tolerance (1.03 px and 1.38 px). The run records are in
``runs/accuracy-NN.md``.

File formats
------------

All text files are ASCII with one record a line and single spaces between fields.

========  ========================================================================
File      Content
========  ========================================================================
.pgm      ``P5``, width, height, ``1023``, then 16-bit big-endian pixels in raster order
.rtab     ``rtable <count> <crc32>``, CRC as 8 lower-case hex digits, then ``<angle> <dx> <dy>`` a point
.edges    ``edges <found> <overflow 0|1>``, then ``<x> <y> <angle>`` an entry in list order
.peaks    four lines ``<valid> <count> <scale> <rb> <yc> <xc>`` in search order
.poses    four lines ``<valid> <refined> <found> <x> <y> <rotation> <scale> <score>``
.pkt      the 124-byte UDP payload as two-digit lower-case hex bytes on one line
.truth    ``<present> <x> <y> <rotation_deg> <scale>``
.seeds    one seed a line, ``#`` starts a comment line
========  ========================================================================

In ``.poses`` the units are those of the pose record (1/256 px, 1/128 code,
1/16384), and an invalid peak gives a line of zeros. The CRC of ``.rtab`` is the
Ethernet CRC-32 of the 6-byte TABLE_DATA records, and the reader refuses a file
whose CRC does not match. In ``.truth`` the position is in px with pixel centres on
integers, and the rotation runs from +x towards +y like the angle codes.
