Design specification
====================

The locator finds one taught part in every 640x480 frame of a 10-bit monochrome
sensor running at 50 frames per second, with a generalized Hough transform that
votes position, rotation and scale directly. It reports the best four candidates
of each frame in one UDP packet within 4 ms of the frame's last pixel. The device
is the LFE5U-85F, CABGA756, speed grade 8.

Pixels cross from the sensor clock into the 90 MHz system clock, pass a Canny front
end and are written to external SRAM as an image, an edge map, two one-bit edge
maps and a list of edge pixels. An edge reader hands edges from the list to eight
vote lanes. Each lane pairs its edge with every point of the active R-table and
emits one vote per scale a clock. The votes are merged and routed into 36
accumulator banks. When the frame's voting is done, a peak search picks the best
four cells with pose-space suppression and clears the accumulator behind its last
pass. While the next frame votes, a refinement unit fits the four peaks to
sub-cell poses against the frame's edge maps, and the result formatter then sends
the poses to the host.

External behaviour (pins, registers, packets, SRAM map) is in the interface
specification. This document fixes the arithmetic that the RTL and the model share,
the units and their internal interfaces, and derives the main sizes and margins.

Conventions
-----------

Image coordinates have x to the right (0 to 639) and y downward (0 to 479). A pixel
index is ``y * 640 + x``. Angles are coded in 480 steps a turn, so one code is
0.75 degrees, and they increase from +x towards +y (clockwise on a screen). All
arithmetic is two's complement integer. ``>>>`` is an arithmetic right shift, which
rounds towards minus infinity, and ``div`` and ``mod`` are floor division and its
non-negative remainder.

Clocks
------

============  ================================  ==========================================
Clock         Source                            Logic
============  ================================  ==========================================
clk_pix       PIXCLK pin, 21 MHz (25 MHz max)   capture registers, write side of capture FIFO
clk_sys       PLL from CLK25, 90 MHz            front end, writer, voting, scan, registers
clk_mem       PLL from CLK25, 133.33 MHz        SRAM controller; its falling edge captures read data
clk_tx        PLL from CLK25, 125 MHz           MAC transmit; a 90-degree output drives TXC
clk_rx        RXC pin, 125 MHz                  MAC receive
============  ================================  ==========================================

The clock and reset plan lists every crossing. PIXCLK comes from the sensor and may be
up to 2% off 21 MHz for any length of time ("Sensor clock tolerance" below), while
clk_pix is constrained at 25 MHz. The PLL clocks follow CLK25 and not the sensor.

Canny front end
---------------

The front end takes one pixel a clock at most and produces one result for every
pixel of the frame, in raster order. Each stage only uses pixels inside the frame,
so the valid area shrinks by one pixel a stage and no border rule is needed.
Results outside the edge area are never edges.

Smoothing (valid for 1 <= x <= W-2, 1 <= y <= H-2)::

    s(x,y) = (sum over i,j in {-1,0,1} of w(i) w(j) p(x+i, y+j) + 2) >> 2
    w(-1) = 1, w(0) = 2, w(1) = 1

``s`` is 12 bits unsigned (at most 4092).

Gradient (valid for 2 <= x <= W-3, 2 <= y <= H-3)::

    gx = s(x+1,y-1) + 2 s(x+1,y) + s(x+1,y+1) - s(x-1,y-1) - 2 s(x-1,y) - s(x-1,y+1)
    gy = s(x-1,y+1) + 2 s(x,y+1) + s(x+1,y+1) - s(x-1,y-1) - 2 s(x,y-1) - s(x+1,y-1)

Both fit in 16 bits signed (at most 16,368 in magnitude).

Magnitude and angle come from 12 iterations of CORDIC vectoring. We first fold the
vector into the right half-plane, then add two guard bits::

    if gx < 0:  x0 = -gx, y0 = -gy, base = 61440   (240 codes * 256)
    else:       x0 =  gx, y0 =  gy, base = 0
    x = x0 << 2,  y = y0 << 2,  z = 0
    for i in 0..11:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    mag   = x >> 2                                   (16 bits unsigned)
    angle = ((base + z + 128) >>> 8) mod 480

The right-hand sides use the values from before the iteration. ``A[i]`` is
``round(atan(2^-i) * 122880 / (2 pi))``, in units of 1/256 code:

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
i      0      1      2      3      4      5      6      7      8      9      10     11
A[i]   15360  9068   4791   2432   1221   611    306    153    76     38     19     10
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

``x`` and ``y`` need 20 bits signed and ``z`` 17 bits signed. ``mag`` is the
gradient magnitude scaled by the CORDIC gain of about 1.647. A zero gradient gives
``mag = 0`` and an angle that is never used, since zero is never an edge.

Non-maximum suppression (valid for 3 <= x <= W-4, 3 <= y <= H-4) compares the
magnitude with its two neighbours across the edge. The direction is
``d = ((angle + 30) div 60) mod 4``:

===  ===================  ===================
d    forward neighbour    backward neighbour
===  ===================  ===================
0    (x+1, y)             (x-1, y)
1    (x+1, y+1)           (x-1, y-1)
2    (x, y+1)             (x, y-1)
3    (x-1, y+1)           (x+1, y-1)
===  ===================  ===================

A pixel is kept when ``mag > mag(forward)`` and ``mag >= mag(backward)``. The
asymmetry breaks plateaus so that a flat ridge gives one line of edges. A kept
pixel is strong when ``mag >= THRESH_HIGH`` and weak when
``THRESH_LOW <= mag < THRESH_HIGH``.

Hysteresis is a single local pass (valid for 4 <= x <= W-5, 4 <= y <= H-5). A pixel
is an edge when it is strong, or weak with at least one strong pixel among its
eight neighbours. Weak chains that reach a strong pixel only through other weak
pixels are not followed, so the front end needs no frame store. The model does the
same.

The defaults are ``THRESH_LOW = 1200`` and ``THRESH_HIGH = 2400``. The register
values are in ``mag`` units.

Edge list
---------

Every edge pixel is appended to the frame's edge list in raster order, up to 32,768
entries. An edge beyond that is not stored and the frame is flagged with edge
overflow. The entry index in this list is the edge number that the result's voted
count refers to.

Voting
------

An R-table point holds a gradient angle ``a_p`` (0 to 479) and the offset
``(dx, dy)`` from the edge point to the reference point in the taught pose, in 1/8
pixel, each 12 bits signed. For edge ``e = (ex, ey, a_e)`` and point ``p``::

    phi = (a_e - a_p) mod 480
    rb  = phi div 20                                    (rotation bin, 0..23)
    C   = COS[phi],  S = COS[(phi + 360) mod 480]       (S = sin)
    u   = C * dx - S * dy                               (units 2^-17 px)
    v   = S * dx + C * dy
    u1  = (u + 1024) >>> 11                             (units 2^-6 px, 18 bits signed)
    v1  = (v + 1024) >>> 11
    for scale k in 0, 1, 2 with K = 14746, 16384, 18022:
        X = ((ex << 20) + u1 * K + (1 << 19)) >>> 20
        Y = ((ey << 20) + v1 * K + (1 << 19)) >>> 20
        vote for (xc, yc, rb, k) = (X div 10, Y div 10, rb, k) if 0 <= X < 640 and 0 <= Y < 480

``COS[n] = round(16384 * cos(2 pi n / 480))`` for n = 0 to 479, 16 bits signed.
``K`` is the scale in units of 2^-14 (0.9, 1.0 and 1.1, rounded). Rounding ties of
``round`` go away from zero. A vote outside the frame is dropped and counted
nowhere. Each vote adds one to its cell, and a cell saturates at 4,095.

Each lane holds a 512 x 36 copy of the active table and a dual-port cosine ROM, so
that ``C`` and ``S`` are read in one clock. The lane uses eight multipliers: four
for the rotation and four for the 0.9 and 1.1 scales (scale 1.0 is a shift).

Accumulator layout
------------------

The accumulator has 64 x 48 position cells, 24 rotation bins and 3 scales, 221,184
cells of 12 bits. Scale ``k`` is held by bank group ``k`` (banks ``12k`` to
``12k+11``)::

    bank  = 12 k + (xc mod 4) + 4 ((yc mod 3 + xc div 4) mod 3)
    word  = (xc div 4) + 16 (yc div 3) + 256 (rb div 3)       (0..2047)
    field = rb mod 3                                           (bits 12 field + 11 .. 12 field)

A bank holds 2,048 words of 36 bits in four EBR. Cells at word addresses that no
vote can reach (``yc div 3 = 15`` with ``yc >= 48``) stay zero.

The twelve banks of a group hold a 4 x 3 block of ``xc`` and ``yc`` at each word,
but the bank row of a given ``yc mod 3`` is turned by ``(xc div 4) mod 3``, that is
by ``(word mod 16) mod 3``. For example, cell ``xc = 10, yc = 20, rb = 0`` of
scale 0 has ``yc mod 3 = 2`` and ``xc div 4 = 2``, so it is placed in bank 6 (row 1,
column 2) of word 98.

The rows are turned because the lanes take edges in raster order. At any time the
eight lanes vote for nearby image lines with the same table point, so most of their
votes share ``yc``. Without the turn, the cells of one ``yc`` lie in four of the
twelve banks, so such votes reach only a third of the banks. With the turn, any
twelve neighbouring cells of one ``yc`` cover all twelve banks. In the cycle model
of the fourth vote path with a 16-entry queue per bank, the three-slot plate's
lowest 4,096-clock window rises from 0.606 to 0.977 and every scene kind's mean
acceptance is 1.000 on all three parts (vote-stream study, fourth version).

A vote travels as an update ``(bank, word, w0, w1, w2)``, where ``wf`` is the weight
for field ``f``. A single vote has weight one in its own field. Updates to the same
word combine by adding their weights, and the bank adds the weights to the three
fields with saturation at 4,095. Saturating addition of non-negative weights gives
the same result in any order and grouping, so the final accumulator is a function of
the voted edges alone. The RTL's merge points, FIFO depths and arbitration change
when a vote lands, never what the cells hold.

Peak search
-----------

The search runs four passes over the accumulator after voting. Each pass reads one
word from each of the 12 banks of a group in a clock (36 cells, a 4 x 3 x 3 block
of ``xc``, ``yc`` and ``rb``), group by group and word by word, 6,144 clocks a pass.
Pass ``n`` picks the cell with the largest count among the cells that are not
suppressed by peaks 0 to n-1. The fourth pass writes zero to every word behind its
read, so the search also clears the accumulator. After every sys reset the search
runs the fourth pass alone, because the reset can cut a frame's votes or its clear
and leave counts behind. Because the bank rows of a word are
turned (see "Accumulator layout"), the bank order within a word is not the cell
order. The search recovers ``yc`` of each bank row from the word address for the
suppression and for the tie rule below.

A cell ``(xc, yc, rb, k)`` is suppressed by peak ``(xp, yp, rp, kp)`` when::

    |xc - xp| <= 2  and  |yc - yp| <= 2  and  min(|rb - rp|, 24 - |rb - rp|) <= 2

for any scale. Bins 23 and 0 are neighbours. A cell with count zero is never
picked, and a pass that finds no candidate leaves its peak invalid. Ties go to the
smaller cell index ``((k * 24 + rb) * 48 + yc) * 64 + xc``. Since every pass looks
at every cell, the result does not depend on the scan order.

A single streaming list with replacement, as first planned, can lose a true peak:
when the shoulder cells of a strong peak are scanned before the peak itself, each
shoulder evicts an unrelated entry and the peak then replaces only one of them. The
four-pass search costs 24,576 clocks instead of 18,432 and picks the greedy
non-maximum-suppressed top four exactly.

Frame sequence
--------------

A frame goes through these steps in clk_sys.

1. The first pixel of a frame arrives. The frame's processing registers are
   latched, the frame number is assigned and its exposure latch (encoder count and
   trigger code) is attached to its descriptor.
2. The table loader copies the selected slot into the eight lane copies (at most
   384 SRAM reads) and checks its stored CRC. A pending table commit is written to
   SRAM before the load.
3. Voting starts when the table is loaded and the accumulator is clear. The edge
   reader hands out edges from the list as the writer completes them.
4. Voting ends when every edge of the frame has been handed out, or when the
   voting deadline expires (``DEADLINE`` clk_sys cycles after the frame's last
   pixel, 122,400 by default, 1.36 ms, and a value below 2 acts as 2 because the
   compare is registered). At the deadline the reader stops handing out
   edges and the lanes finish the edges that they hold, so the voted edges are
   always the first ``voted`` entries of the list.
5. The lanes, FIFOs and bank pipelines drain, and the peak search runs.
6. While the next frame votes, the refinement unit fits the peaks to poses, and
   the result formatter then sends the result packet. A frame that was dropped, not
   stored, not scanned or had a bad table skips refinement but keeps its place in
   the order.

A dropped frame still runs step 5, so its partial votes are cleared, but its peaks
are discarded and its result carries the dropped flag.

Frames overlap: frame N votes and scans while frame N+1 is captured and written. The
sequencer keeps a record for each frame in a ring of four, takes them for voting and
then for refinement in frame order and sends their results in the same order. A
frame is stored only when no stored frame whose result has not been sent uses the
SRAM buffers of its parity (even or odd frame number), and when the frame writer has
written every word of the previous stored frame. Otherwise it is dropped at its
start and reported, so a sensor running faster than the specification can never
overwrite a frame that is still in use or cut short the writes of the frame before.
With the sensor's timing the buffers are never in use, because each frame's result
leaves within 2.7 ms of its last pixel, long before the next frame of its parity
starts. After a frame's last pixel the writer is still busy with the column-map
flush of the last band and the words it has queued, so a vertical blanking shorter
than that (for example 8 PIXCLK) drops the next frame. A frame that finds all four
records busy, or that starts while such a frame still waits, is numbered and dropped
at its start. It takes the record of its number in the clock after that frees, so
its result (dropped flag, encoder and trigger zero) still leaves in frame order. Any
number of frames can wait for a record this way.

A result waits in the sequencer until the result formatter has room for it, and the
next refinement starts only after the formatter has taken it, because the formatter
takes the poses from the refinement unit's outputs. Results that come faster than
their packets leave therefore hold back the refinement and then the ring, so later
frames are dropped at their start, but no result is lost.

The sequencer decides at a frame start from the RUN bit, the ring, the buffers and
the writer as they stood one clock earlier, so the decision is a register and not a
path through the ring's state into every record and the frame writer. Between frame
starts the ring, the buffers and the writer can only free, so the one-clock-old
state differs from the current one only when one of them freed in the clock before
the frame start, or in the two clocks before it for the writer, whose busy flag is
itself a register. That frame is then dropped at its start like any frame that finds
the ring full or its buffers in use. A write of RUN takes effect for a frame start
at least two clocks after the write reaches the register.

The template store reports the end of a load with levels that still describe the
previous load for two clocks after a new load starts, so the sequencer ignores them
in those clocks. The edge reader sees the writer's count of completed edge writes
until every edge write of its frame has completed, never the frame's total before
that. The truncated flag is decided against the frame's final edge count, so a
deadline that passes before the front end has finished does not flag a frame whose
edges were all voted. A stored frame goes to refinement only after the writer has
written its last word, so refinement never reads a map word that is still queued.

A memory reset during voting also resets the edge reader, since its outstanding
reads would never return. The lanes finish the edges they hold, the accumulator is
drained and cleared by a discarded scan, and the frame is reported with the dropped
and memory-reset flags. A memory reset during refinement resets the refinement unit
in the same way, and the refining frame is reported with the same two flags without
waiting for the unit. A refinement that ends with ``timed_out`` is reported the same
way. A memory reset while the writer still holds words of its frame, during the
capture or after it, loses those words, and the frame is reported with the same two
flags unless its result has already been formed as dropped.

Units and internal interfaces
-----------------------------

Every unit runs in clk_sys unless its table says otherwise, with an active-high
synchronous reset ``rst``. Streams use ``valid``/``ready``. A transfer happens on
a clock edge where both are high, ``valid`` never waits for ``ready`` and data holds
while ``valid`` is high and ``ready`` low.

Capture and front end
~~~~~~~~~~~~~~~~~~~~~

``ght_frontend`` reads the capture FIFO, checks the geometry, runs Canny and
produces two streams without backpressure (the writer must keep up with the pixel
rate, and an overrun drops the frame).

=================  =====  ==========================================================
Signal             Dir    Meaning
=================  =====  ==========================================================
pix_valid          out    one raw pixel
pix_x, pix_y       out    10 and 9 bits
pix_value          out    10 bits
res_valid          out    one front-end result, every pixel of the frame in raster order
res_x, res_y       out    10 and 9 bits
res_edge           out    the pixel is an edge
res_angle          out    9 bits, 0..479
frame_start        out    pulse before the first pixel of a frame
frame_last_pixel   out    pulse when the frame's last pixel has arrived (deadline timer start)
frame_done         out    pulse after the last result of a good frame
frame_drop         out    pulse when the frame in progress is dropped, with ``drop_reason``
=================  =====  ==========================================================

``frame_done`` and ``frame_drop`` are exclusive, and exactly one of them follows
every ``frame_start``.

SRAM client port
~~~~~~~~~~~~~~~~

Each client of ``ght_sram_ctrl`` has a port in clk_sys. The controller is in
clk_mem and crosses each port through its own asynchronous FIFOs.

==============  =====  ==========================================================
Signal          Dir    Meaning
==============  =====  ==========================================================
req_valid       in     request
req_ready       out    low while the FIFO is full, the return FIFO lacks room or the controller is in reset
req_write       in     write when high
req_addr        in     19-bit word address
req_wdata       in     36 bits
rsp_valid       out    read data, in request order
rsp_data        out    36 bits
wr_done         out    pulse for each write that the SRAM has taken
==============  =====  ==========================================================

Reads are returned in order within a port. Requests of different ports are served
by fixed priority: frame writer, refinement, edge reader, table store, readback. A
client that needs its own write to be visible to another client waits for its
``wr_done``.

Vote path
~~~~~~~~~

The table loader broadcasts ``tbl_we``, ``tbl_addr`` (9 bits) and ``tbl_data``
(36 bits) to all lane copies, then holds ``tbl_count`` (0 to 384) for the frame.
The edge reader gives each lane ``edge_valid``, ``edge_x``, ``edge_y``,
``edge_angle`` and takes ``edge_ready``. A lane takes an edge in a clock in which
both are high. Its ``edge_ready`` may rise in any clock, but it falls only in the
clock after the lane has taken an edge. The reader relies on this. It offers an
edge only to a lane whose ``edge_ready`` was high in the clock before and that has
not taken an edge since, and it counts the edge as handed out in the clock of the
offer, without looking at ``edge_ready`` in that clock, because the lanes are
spread over the device.

A lane sends up to three votes a clock, one per scale group, from its output
register. There is no ready in the same clock. Instead the accumulator tells every
lane whether its queue for each cluster of three banks has room (banks ``3c`` to
``3c + 2`` of a group form cluster ``c``):

==================  =====  ======================================================
Signal              Dir    Meaning
==================  =====  ======================================================
vote_valid[k]       out    a vote for group k is sent this clock
vote_bank[k]        out    4 bits, bank within the group (0..11)
vote_word[k]        out    11 bits
vote_field[k]       out    2 bits
queue_ready[k][c]   in     the lane's queue at cluster c of group k holds at most
                           ``QUEUE_DEPTH - QUEUE_MARGIN`` entries, registered
lane_idle           out    registered, high when the lane holds no edge, no pair
                           and no vote, and has not taken an edge in the clock
                           before
==================  =====  ======================================================

``queue_ready`` depends on queue fill only and resets high. Each bit is a register
of its cluster, and the accumulator's port carries the same 12 bits a lane. The lane
keeps a registered copy of its 12 bits and moves a pair into its output register only in a
clock in which the copy is high for the cluster of each of the pair's valid votes.
The vote path document derives ``QUEUE_MARGIN``. A lane is busy from the clock
after it takes an edge, and a high ``lane_idle`` means that it is idle in that very
clock, so the edge reader can take all lanes' flags from registers. The accumulator
reports ``acc_idle`` when its input registers and every queue are empty and every
bank pipeline has written back, three clocks after the fact. It takes ``scan_start``
to run the peak search, in any clock from the first one in which no lane presents a
vote, and starts the search once its own idle flags have caught up. It returns
``scan_done`` with
four peaks ``peak_valid``, ``peak_count`` (12 bits), ``peak_scale`` (2),
``peak_rb`` (5), ``peak_yc`` (6) and ``peak_xc`` (6).

Local refinement
~~~~~~~~~~~~~~~~

``ght_refine`` fits the four peaks of a frame to sub-cell poses exactly as the
model's refinement does (see the model description, section Refinement), while
the next frame is captured and voted. It keeps its own copy of the table for each
buffer parity, written from the loader's broadcast, so the load of frame N+1 can
run while frame N refines.

===================  =====  ============================================================
Signal               Dir    Meaning
===================  =====  ============================================================
tbl_we, tbl_addr     in     the loader's broadcast (see Vote path), written into copy ``tbl_parity``
tbl_data             in     36 bits, the R-table word
tbl_parity           in     parity of the frame being loaded, held during the load
tbl_done             in     pulse after the last write of a good load, ``tbl_count`` valid
tbl_count            in     points in the loaded table, 0 to 384
start                in     pulse, refine the frame of ``parity`` with the peaks below
parity               in     buffer parity of the frame (maps and table copy)
frame_width          in     10 bits, the frame's width, taken at ``start``
frame_height         in     9 bits, the frame's height, taken at ``start``
detect_threshold     in     16 bits, the frame's threshold, taken at ``start``
peak_valid[n]        in     peaks 0 to 3 as the search returned them, taken at ``start``
peak_scale[n]        in     2 bits
peak_rb[n]           in     5 bits
peak_yc[n]           in     6 bits
peak_xc[n]           in     6 bits
busy                 out    high from ``start`` until ``done``
done                 out    pulse, the poses below are valid until the next ``start``
timed_out            out    with ``done``, a read did not return in 4,096 clocks
pose_found[n]        out    the pose reached the threshold and the scale range
pose_x[n]            out    32 bits signed, 1/256 px
pose_y[n]            out    32 bits signed, 1/256 px
pose_rotation[n]     out    16 bits, 1/128 code (61,440 a turn)
pose_scale[n]        out    16 bits, 1/16384
pose_score[n]        out    16 bits, matched points in the last iteration
req_*, rsp_*         both   read-only SRAM client port (``req_write`` low)
===================  =====  ============================================================

An invalid peak gives an all-zero pose and no reads. Peaks are started in order,
and two are worked on at once, one searching while the other solves, so their reads
interleave. The poses do not depend on that order. A ``start`` while ``busy`` is
never given.

Reads are rate-limited to at most two requests in any seven consecutive clocks,
25.7 M words a second, so the unit takes at most 25.7 K words in any 1 ms window.
The unit may read words the model does not count (for example both candidates'
edge-map words before it knows whether the first one matches), as long as the
poses are those of the model. A read that has not returned 4,096 clocks after its
request ends the refinement with ``timed_out``, so a frame never waits for lost
reads. A memory reset also resets the unit, as it does the edge reader, and the
sequencer reports the frame as dropped by the memory reset.

Network unit
~~~~~~~~~~~~

``ght_net`` spans three clocks. The RGMII receiver and the MAC receiver run in
clk_rx, the MAC transmitter and the RGMII transmitter in clk_tx, and the parser,
the command unit, the readback and the packet builder in clk_sys. Received frames
cross to clk_sys as 19-bit words in a ``ght_cdc_fifo`` that ends every frame with a
marker word, and transmit words cross to clk_tx in another. The link bit of the
in-band status crosses to clk_sys through ``ght_sync``.

The MAC receiver's destination filter is the only receive logic that uses a
register. It compares the first six bytes of a frame with ``LOCAL_MAC`` byte by
byte, so the address must not change while it does. ``LOCAL_MAC`` crosses in a
``ght_cdc_word``, a 48-bit hold register with a request and acknowledge toggle, and
the MAC receiver allows the load only between frames.

==============  =====  ============================================================
Signal          Dir    Meaning
==============  =====  ============================================================
src_data        in     ``LOCAL_MAC`` in clk_sys, every change is carried across
src_rst         in     sys reset, no change is sent while it is high
dst_enable      in     ``between_frames`` of the MAC receiver, high in its IDLE and
                       WAIT_IDLE states, where the filter does not compare
dst_rst         in     rx reset, the copy is never loaded while it is high
dst_data        out    the filter's copy in clk_rx
==============  =====  ============================================================

The source side loads a changed value into the hold register and toggles the
request only when the previous transfer has been acknowledged. The destination
side loads the hold register in a clock where ``dst_enable`` is high and toggles
the acknowledge. The hold register is then stable from two clk_rx edges before the
load until the acknowledge has come back, so its routed delay to the copy falls
under the same bound as a Gray-coded pointer. A frame whose preamble starts in the
clock of the load already compares against the new address. Nothing in
``ght_cdc_word`` is reset, and the hold register equals the copy whenever no
transfer is in flight, so a reset of either side alone never parts them. The sys
reset value of ``LOCAL_MAC`` goes across like any other change.

The handover takes at most one clk_sys cycle to start, three clk_rx cycles through
the synchronizer and one more to load, about 45 ns. We give 100 ns in the interface
specification, which leaves room for the clk_rx cycles of the RGMII input registers
between the wire and the MAC. A change made while a transfer is in flight follows
it once the acknowledge is back, so the last value written is the one that stays.

``LOCAL_MAC_HI`` is held in the register file until the next ``LOCAL_MAC_LO`` write,
so clk_sys logic (the packet builder's source address) never sees half of a new
address either.

Main sizes and margins
----------------------

Sensor clock tolerance
~~~~~~~~~~~~~~~~~~~~~~

The design is built for a PIXCLK within 2% of 21 MHz (20.58 to 21.42 MHz), held
anywhere in that range for any length of time, whole frames and blankings included. A
sensor clock taken from a crystal is within about 100 ppm (assumed, not from a
datasheet). We allow far more, so that a sensor whose own PLL cannot be set to 21 MHz
exactly, or one with spread-spectrum clocking (assumed at most 1% either side, and
averaging out over a line), is inside the tolerance without further analysis.

Only the fast end sets a margin. A fast sensor shortens the vertical blanking, while
the deadline, the drain and the peak search run on clk_sys, which does not follow it.
At the slow end every interval that the sensor sets gets longer, and the frame rate
falls to 49 frames a second.

Beyond the fast end every frame's result stays right, but the margin of the clear is
used up. The clear of a frame that reaches the deadline ends 1.642 ms after its last
pixel (run record "Rates 02"), which is inside the 45 blank lines up to about 4.4% fast.
Further out, the next frame's voting waits for the clear with its edges held in SRAM,
so its lanes lose that time and a dense frame truncates sooner. Frames are dropped at
their start only when the buffers of their parity are still in use, which takes a
sensor many times faster than that.

Frame timeline
~~~~~~~~~~~~~~

Times are from the frame's last pixel, at 21 MHz and at the fast end of the tolerance
(21.42 MHz).

=====================================================  ===========  ===========
Event                                                  21 MHz       21.42 MHz
=====================================================  ===========  ===========
Frame period, 800 x 525 clocks                         20.00 ms     19.61 ms
Line time, 800 clocks                                  38.10 us     37.35 us
Active video, 480 lines                                18.29 ms     17.93 ms
Vertical blanking, 45 lines                            1.714 ms     1.681 ms
Voting deadline                                        1.360 ms     1.360 ms
Drain of lanes, queues and banks, allowed              0.013 ms     0.013 ms
Peak search and clear, 24,576 clocks at 90 MHz         0.273 ms     0.273 ms
Refinement, four peaks                                 1.000 ms     1.000 ms
Result packet behind one 1,518-byte frame              0.013 ms     0.013 ms
Worst pose latency, sum of the five rows above         2.659 ms     2.659 ms
=====================================================  ===========  ===========

The clear must end inside the vertical blanking at the fast end, so that the next frame
never waits for the accumulator. After the deadline the lanes finish the two edges
that each of them holds (768 pairs), which takes 10.9 us at 0.784 pairs a clock, the
lowest window of the vote-stream study, and the banks then work off at most 152
updates (1.7 us). We allow 13 us for this drain and keep 30 us spare, so the deadline
may be at most 1.681 - 0.030 - 0.273 - 0.013 = 1.365 ms. The default is 1.360 ms
(122,400 clocks). The clear then ends 1.646 ms after the last pixel, 35 us before the
end of the blanking at the fast end and 68 us before it at 21 MHz. Put the other way,
the clear ends inside the blanking at the fast end unless the lanes' tail runs below
0.19 pairs a clock. The latency target of 4 ms holds with 1.3 ms to spare.

A larger ``DEADLINE`` lets a dense frame vote more edges, but its clear ends 0.28 ms
after the deadline, so above about 1.43 ms at 21 MHz, or 1.40 ms at the fast end, it
ends after the 45 blank lines.

The rate runs at full length (run record "Rates 02") measured the worst case on a 7%
frame with every edge in its lower half, which reaches the deadline. Its scan ended
1.641 ms after the last pixel with PIXCLK held 2% fast, 39 us before the end of the
45 blank lines and 47 us before the next frame's first pixel, and 1.642 ms after it
with the drifting clock of the testbench, at least 55 us before the next first pixel.
The drain took 8 to 9 us of the 13 us allowed. With the deadline of 1.4 ms used before,
the scan ended 1.681 ms after the last pixel at the fast end, 0.7 us after the 45
blank lines and only 7 us before the next first pixel. The result packet ended at most 2.364 ms after the last pixel. Refinement
of four peaks took 0.6 to 0.8 ms, and frames that were not truncated sent their packet
0.90 to 1.04 ms after the last pixel.

Vote rate
~~~~~~~~~

At 7% edge density a frame has 0.07 x 307,200 = 21,504 edges. With 384 table
points that is 8,257,536 pairs and 24.8 M votes a frame, or 1.24 G votes a second.
The edges arrive over the 18.29 ms of active video, and the eight lanes have
8 x 90 MHz x 18.29 ms = 13.17 M pair slots in that time, so the lanes must accept
0.63 pairs a clock on average. At the fast end of the sensor clock tolerance the
active video lasts 17.93 ms and the need rises to 0.64. The design aims at 0.9. The
vote-stream study gives the figures that the crossbar reaches on the model's streams.

Edges that are never truncated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``a`` be the pairs that one lane accepts a clock, ``L`` the line time and ``N(y)``
the number of edges in lines ``y`` to 479. The edges of lines ``y`` onward arrive no
earlier than line ``y``, and the deadline comes 1.36 ms after line 479, so voting never
truncates when, for every ``y``::

    384 N(y) <= 8 a 90 MHz ((480 - y) L + 1.36 ms)

The fast end of the sensor clock tolerance is the worst case, since its lines are
shortest. There, with ``L = 37.35 us`` and ``a = 0.9``, the right-hand side is 24,203
pairs a line plus 881,280 pairs, which is 63.0 edges a line (9.8% of a line) plus 2,295
edges. A frame is therefore never truncated when every band of trailing lines has at
most 9.8% density, with up to 2,295 extra edges in the last band. At 21 MHz the figures
are 64.3 edges a line (10.0%) and the same 2,295 edges. Against the deadline of 1.4 ms
used before, which allowed 2,362 extra edges, the last band loses 67 edges, and the fast
end takes 2% off the density of every band. A uniform 7% frame needs 44.8 edges a line
and finishes with a tail of a few edges' work. The frame that the design review
describes, 21,504 edges in the lower half, needs 8.26 M pairs but gets at most
24,203 x 240 + 881,280 = 6.69 M at the fast end (6.81 M at 21 MHz), so it is
truncated, and the result says so. At ``a = 0.63`` the sustainable density falls
to 6.9% at the fast end and 7.0% at 21 MHz.

At the edge cap of 32,768 edges, 12.6 M pairs need 19.42 ms of all eight lanes at
``a = 0.9``. From the first line to the deadline there are 18.29 + 1.36 = 19.65 ms at
21 MHz and 17.93 + 1.36 = 19.29 ms at the fast end. A frame at the cap is therefore
voted whole at 21 MHz only when its edges are spread evenly or sit high in the frame,
and at the fast end only when they sit high. An even spread at the fast end is about
220 edges short.

Accumulator cell width
~~~~~~~~~~~~~~~~~~~~~~

A fully visible part of about 600 edges, each pairing with about five table points
whose votes land in the peak cell, puts about 3,000 votes into that cell. A 12-bit
cell saturates at 4,095 and keeps the peaks ranked, where a 9-bit cell would
saturate at 511. This costs four EBR a bank instead of three, 144 in all.

SRAM traffic
~~~~~~~~~~~~

The SRAM runs at 133.33 MHz, and 70% of it is 93.3 M words a second. The limit is
half of that, 46.7 K words in any 1 ms window and 933 K words a frame.

=====================================  ===========  ===============
Traffic                                Per frame    Peak per 1 ms
=====================================  ===========  ===============
Image, 214 words a line                102,720 W    5.6 K
Edge map, 160 words a line             76,800 W     4.2 K
One-bit maps                           17,600 W     1.0 K
Edge list at 7% (cap 10.7%)            21,504 W     1.2 K (1.8 K)
Edge reads by the lanes                21,504 R     1.9 K
Table load                             384 R        0.4 K
Refinement, rate-limited               28,000 R     26.0 K
Image readback, rate-limited           102,720 R    5.2 K
Total                                  371,232      45.5 K
=====================================  ===========  ===============

The frame total is 40% of the limit. The rate runs measured at most 282,916 words in
a frame period and 28,016 in any 1 ms window (run record "Rates 02", with PIXCLK held
2% fast), the latter while one frame refined and the next was written. The 1 ms figure assumes that refinement
overlaps active video, which it does for the first lines of the next frame, and
stays under the 46.7 K limit only because refinement and readback are
rate-limited. The lanes' edge reads are bounded by their speed: eight lanes that
each take a 384-point edge every 384 clocks read 1.9 M edges a second.

Device budget
~~~~~~~~~~~~~

===================================  =======  =====  =====
Unit                                 LUTs     EBR    Mults
===================================  =======  =====  =====
Sensor ingest and Canny              4,500    8      0
Edge list and frame writer           1,200    4      0
Template store and R-table           1,500    2      0
Vote lane x8                         17,600   16     64
Crossbar, merge, bank x36            12,000   144    0
Peak search, clear, top four         2,500    0      0
Local refinement                     5,000    10     8
SRAM controller and arbiter          1,500    2      0
Gigabit MAC, UDP, trigger timing     3,500    6      0
Total                                49,300   192    72
Device                               83,640   208    156
===================================  =======  =====  =====

Each lane takes two EBR, its table copy and its cosine ROM. The peak search reads
through the bank ports and needs no RAM of its own. The CORDIC needs no
multipliers.
