Interface specification
=======================

This document gives everything that can be seen at the locator's pins and through
its network port: the pins, the register map, the packet formats, the R-table
format and the SRAM map, and what happens when requests meet. All multi-byte
fields in packets are big-endian. Register values are 32 bits.

Pins
----

The ball of every pin is in the pin and bank plan. The top-level port names are
the ones below.

==================  ======  ===========  ==============================================
Port                Dir     Standard     Function
==================  ======  ===========  ==============================================
clk25               in      LVCMOS33     25 MHz reference, PLL input
reset_n             in      LVCMOS33     board reset, low active
led[1:0]            out     LVCMOS33     led[0] lit while a frame is captured, voted or searched, led[1] Ethernet link up
sen_d[9:0]          in      LVCMOS18     pixel data, sampled on the rising PIXCLK edge
sen_pixclk          in      LVCMOS18     pixel clock, 21 MHz
sen_fv              in      LVCMOS18     FRAME_VALID
sen_lv              in      LVCMOS18     LINE_VALID
sen_exposure        in      LVCMOS18     EXPOSURE, high while the sensor integrates
sen_scl             inout   LVCMOS18     I2C clock, open drain, about 94 kHz
sen_sda             inout   LVCMOS18     I2C data, open drain
phy_txc             out     LVCMOS25     RGMII transmit clock, 125 MHz, 90 degrees after data
phy_tx_ctl          out     LVCMOS25     RGMII TX_EN / TX_ER, both edges
phy_txd[3:0]        out     LVCMOS25     RGMII transmit data, both edges
phy_rxc             in      LVCMOS25     RGMII receive clock, edges with the data
phy_rx_ctl          in      LVCMOS25     RGMII RX_DV / RX_ER, both edges
phy_rxd[3:0]        in      LVCMOS25     RGMII receive data, both edges
phy_mdc             out     LVCMOS25     MDIO clock, 2.37 MHz
phy_mdio            inout   LVCMOS25     MDIO data
phy_reset_n         out     LVCMOS25     PHY reset, low active, low for 10 ms after every sys reset
sram_clk            out     LVCMOS33     forwarded SRAM clock, 133.33 MHz
sram_a[18:0]        out     LVCMOS33     word address
sram_dq[35:0]       inout   LVCMOS33     data
sram_cen_n          out     LVCMOS33     clock enable, held low
sram_ce_n           out     LVCMOS33     chip enable
sram_we_n           out     LVCMOS33     write enable
sram_oe_n           out     LVCMOS33     output enable
sram_adv_ld_n       out     LVCMOS33     low loads a new address
sram_bw_n[3:0]      out     LVCMOS33     byte write enables, held low
sram_zz             out     LVCMOS33     sleep, held low
enc_a, enc_b        in      LVCMOS33     quadrature encoder, see "Exposure and triggers"
trig[4:0]           in      LVCMOS33     trigger code from the machine
strobe              out     LVCMOS33     light strobe, follows EXPOSURE within 4 clk_sys cycles
==================  ======  ===========  ==============================================

The SRAM is a 512K x 36 pipelined no-turnaround part. An access is a cycle with
``sram_ce_n`` and ``sram_adv_ld_n`` low. Read data is on ``sram_dq`` two clocks after
its address, and write data must be driven two clocks after its address. The
controller keeps ``sram_oe_n`` low except in the cycles where it drives write data.

Network
-------

The PHY runs 1000BASE-T in RGMII mode with its transmit and receive delays off, set
by the board's straps (doc/rgmii_timing.rst gives the reason). The locator answers
ARP requests for ``LOCAL_IP`` and takes IPv4 UDP packets to ``LOCAL_IP`` and
``LOCAL_PORT``. Frames to ``LOCAL_MAC`` or to the broadcast address are taken. A
received frame may have any number of preamble bytes before its SFD. Packets with
IPv4 options, fragments, a bad IPv4 header checksum, a bad frame check sequence or a
receive error (RX_ER) during the frame are dropped. The UDP checksum of received
packets is not checked, and sent packets carry a UDP checksum of zero. Other frames
are dropped, and so are a UDP payload of less than 8 bytes and a frame of more than
2,046 bytes before its frame check sequence. Replies go to the MAC, IP address and
port that the command came from. Result packets go to ``HOST_MAC``, ``HOST_IP`` and
``HOST_PORT`` and leave from ``LOCAL_PORT``. Every frame sent is padded with zeros
to 60 bytes before its frame check sequence. An ARP request that arrives while the
reply to an earlier one still waits to be sent gets no reply.

Every packet payload starts with the same eight bytes.

======  =====  ===================================================
Offset  Size   Field
======  =====  ===================================================
0       2      magic, 0x4748 ("GH")
2       1      version, 1
3       1      opcode
4       2      sequence, copied into the reply
6       2      count, meaning given by the opcode
======  =====  ===================================================

A reply has the request's opcode with bit 7 set, the request's sequence and count,
and a status byte at offset 8. The reply to a refused command ends with its status
byte. A packet whose magic is not 0x4748 is dropped without a reply and changes
nothing, and the commands after it are answered in order as usual.

======  ===========================================
Status  Meaning
======  ===========================================
0       done
1       unknown opcode or version
2       length does not match count
3       register address not mapped
4       CRC or point count mismatch on commit
5       busy, try again (commit pending, or readback busy)
6       value out of range
======  ===========================================

Commands
~~~~~~~~

==========  ============  ==========================================================
Opcode      Name          Body after the header
==========  ============  ==========================================================
0x01        REG_READ      ``count`` register addresses, 2 bytes each
0x02        REG_WRITE     ``count`` pairs of address (2 bytes) and value (4 bytes)
0x03        TABLE_DATA    first point (2 bytes), then ``count`` points of 6 bytes
0x04        TABLE_COMMIT  slot (1), reserved (1), points (2), CRC-32 (4); count is 0
0x05        READBACK      buffer (1), reserved (1), first line (2), lines (2); count is 0
==========  ============  ==========================================================

REG_READ replies with status, then ``count`` pairs of address and value. REG_WRITE
writes the registers in packet order and replies with status.

A table point in TABLE_DATA is angle (2 bytes, 0 to 479), dx (2 bytes signed) and
dy (2 bytes signed), with the offsets in 1/8 pixel from the edge point to the
reference point, in -2048 to 2047. Points go into the staging table at their index,
which is ``first + i``. TABLE_COMMIT compares ``points`` (1 to 384) and the CRC-32 of
the staged points' 6-byte records, 0 to ``points``-1, with the command, for one of
the slots 0 to 31. The CRC is the Ethernet one (reflected polynomial 0xEDB88320,
initial value and final XOR 0xFFFFFFFF). On a match the commit is pending and takes
effect as described under table commit.

READBACK sends the image or edge map of the last completed frame, one line a
packet, to the address and port that the command came from. A line packet has the
common header with opcode 0x85, the READBACK's sequence and the line number as
count, then 640 pixels of 2 bytes. Buffer 0 is the image (10-bit pixels) and
buffer 1 the edge map (the angle, or 0x01FF for no edge). Pixels beyond the frame's
width or height are the SRAM words as they stand. The READBACK's reply leaves
before its first line. The lines are read at one SRAM word every 18 clk_sys cycles
after a first burst of 200, which is about 43 us a line of the image and 32 us a
line of the edge map.

A command is checked in the order below, and the first check that fails gives the
status. A refused REG_WRITE or TABLE_DATA writes nothing.

============  ================================================================================
Command       Checks in order, with their status
============  ================================================================================
every         version 1 (1), known opcode (1), length matches count (2)
REG_READ      count at most 243, so that the reply fits one packet (2), every address mapped (3)
REG_WRITE     every address mapped (3)
TABLE_DATA    no commit pending (5), every index below 384, angle at most 479, dx and dy in -2048 to 2047 (6)
TABLE_COMMIT  another count fails the length check (2), no commit pending (5), slot at most 31 (6), points 1 to 384 (4), CRC (4)
READBACK      another count fails the length check (2), no readback running and a completed frame to bind to (5), buffer 0 or 1, lines 1 or more, last line at most 479 (6)
============  ================================================================================

Result packet
~~~~~~~~~~~~~

A frame starts when its first pixel arrives while ``CONTROL.run`` is set. Started
frames are numbered from 0 after a sys reset, and each has one result, whether it
was dropped or not, formed in frame order after its refinement. A result is formed
when the result formatter has room for it, so results that follow each other closely
wait and none is lost. The result is sent as a result packet (opcode 0x10) when
``CONTROL.results`` is set at the time it is formed. The packet's count field is 4,
the number of pose records.

======  =====  ==============================================================
Offset  Size   Field
======  =====  ==============================================================
8       4      frame number
12      4      encoder count latched at exposure, signed
16      1      trigger code latched at exposure (bits 4:0, bits 7:5 zero)
17      1      table slot used (0 to 31)
18      2      flags (bits 7 and 10 to 15 zero)
20      4      edges found (stored in the edge list)
24      4      edges voted (a prefix of the edge list)
28      24     pose 0, then poses 1 to 3 at 52, 76 and 100
======  =====  ==============================================================

The payload is 124 bytes.

====  ===============================================================
Flag  Meaning
====  ===============================================================
0     dropped: the frame failed the geometry check, PIXCLK stopped, the capture FIFO or the frame writer fell behind, the memory domain was reset or a refinement read was lost, or the frame found the buffers of its parity, all four frame records or the frame writer in use at its start
1     truncated: the voting deadline stopped the edge reader
2     edge overflow: more than 32,768 edges
3     no exposure: no EXPOSURE edge since the previous frame
4     trigger unstable: the trigger code changed around the exposure edge
5     bad table: the selected slot is empty or failed its CRC, or a memory reset cut its load, nothing voted
6     memory reset: the SRAM domain was reset while the frame used it, or a refinement read did not return within 4,096 clk_sys cycles
7     reserved, zero
8     found: at least one pose has its found bit set
9     image not stored: a readback held the image buffer when the frame started
====  ===============================================================

When a frame starts before the frame writer has written every word of the previous
stored frame, as after a very short vertical blanking, the new frame is dropped at
its start and the previous frame keeps all its words. A result without the dropped
flag therefore comes from a complete image, edge map, one-bit maps and edge list,
apart from what flags 2 and 9 report.

A frame dropped at its start because all four frame records were in use carries
encoder, trigger and slot zero. The edge counts of a dropped frame are those it had
reached when it was dropped.

A pose record:

======  =====  =============================================================
Offset  Size   Field
======  =====  =============================================================
0       1      bit 0 peak valid, bit 1 refined, bit 2 found
1       1      scale bin (0, 1, 2 for 0.9, 1.0, 1.1)
2       1      rotation bin (0 to 23)
3       1      zero
4       1      xc, position cell (0 to 63)
5       1      yc (0 to 47)
6       2      votes in the peak cell
8       4      x, signed, 1/256 pixel
12      4      y, signed, 1/256 pixel
16      2      rotation, 1/128 angle code (61,440 a turn)
18      2      scale, 1/16384
20      2      score
22      2      zero
======  =====  =============================================================

Poses are in the order that the peak search picked them. Every valid peak of a
frame that was voted is refined before the packet is sent, so its record has bits 0
and 1 set, and x, y, rotation, scale and score are the refined pose. The score is
the number of table points matched in the last refinement iteration. A pose is
found when its score reaches ``DETECT_THRESHOLD`` and its scale lies in 13,926 to
18,842 (0.85 to 1.15). An invalid peak, and every pose of a dropped frame, has an
all-zero record.

Registers
---------

Registers marked "frame" are copied into the frame's own set when the frame
starts, so a write during a frame takes effect with the next frame. Others take
effect at once, apart from ``CONTROL.run`` and ``CONTROL.results`` (see "Where requests
meet"). Unlisted addresses are not mapped, and neither is an address that is not a
multiple of 4.

=======  =================  ====  ===========  ============================================================
Address  Name               Type  Reset        Meaning
=======  =================  ====  ===========  ============================================================
0x0000   ID                 RO    0x47485431   "GHT1"
0x0004   VERSION            RO    0x00010000
0x0008   CONTROL            RW    0x00000003   bit 0 run, bit 1 results, bit 2 table from trigger (frame), bit 3 reserved
0x000C   STATUS             RO    \-           bit 0 PIXCLK running, bit 1 sys PLL lock, bit 2 mem PLL lock, bit 3 tx PLL lock, bit 4 link up, bit 5 commit pending
0x0010   FRAME_WIDTH        RW    640          frame; multiple of 4, 16 to 640
0x0014   FRAME_HEIGHT       RW    480          frame; 16 to 480
0x0018   THRESH_LOW         RW    1200         frame; Canny low threshold, ``mag`` units
0x001C   THRESH_HIGH        RW    2400         frame; Canny high threshold
0x0020   TABLE_SELECT       RW    0            frame; slot 0 to 15 in bits 3:0, bit 4 is kept and ignored
0x0024   DEADLINE           RW    122400       frame; clk_sys cycles from the last pixel, a value below 2 acts as 2
0x0028   DETECT_THRESHOLD   RW    130          frame; score for found
0x0030   LOCAL_MAC_HI       RW    0x0200       MAC bytes 0 and 1, in use from the next ``LOCAL_MAC_LO`` write
0x0034   LOCAL_MAC_LO       RW    0x47485401   MAC bytes 2 to 5, puts both halves into use
0x0038   LOCAL_IP           RW    0xC0A80132   192.168.1.50
0x003C   LOCAL_PORT         RW    18248        command port
0x0040   HOST_MAC_HI        RW    0xFFFF
0x0044   HOST_MAC_LO        RW    0xFFFFFFFF
0x0048   HOST_IP            RW    0xFFFFFFFF
0x004C   HOST_PORT          RW    18249
0x0050   FRAME_COUNT        RO    0            frames started, wraps at 2^32
0x0054   DROP_COUNT         RO    0            results with the dropped flag, wraps at 2^32
0x0058   LAST_FLAGS         RO    0            flags of the last result, sent or not
0x005C   TABLE_VALID        RO    0            bit n set when slot n holds a committed table
0x0060   ENCODER            RO    0            live encoder count, signed
0x0064   SETUP_COUNT        RW    0            sensor setup entries to replay, 0 to 64, any written value above 64 is kept as 64
0x0068   SENSOR_ADDR        RW    0x48         7-bit I2C address of the sensor
0x0070   MDIO_CMD           RW    0            bit 31 start (reads 0, ignored while busy), 30 read, 29:25 PHY, 24:20 register, 15:0 write data
0x0074   MDIO_DATA          RO    0            bit 31 busy, 15:0 data of the last read
0x0100   SETUP[0..63]       RW    0            sensor setup list, bits 31:16 register, 15:0 value
=======  =================  ====  ===========  ============================================================

A write keeps these bits and the others read back as zero: CONTROL 3:0, FRAME_WIDTH
9:0, FRAME_HEIGHT 8:0, TABLE_SELECT 4:0, SENSOR_ADDR 6:0, MDIO_CMD 30:0, bits 15:0
of the thresholds, DETECT_THRESHOLD, LOCAL_PORT, HOST_PORT and the two MAC high
halves, and all 32 bits of the other read-write registers. A value outside a
register's stated range is otherwise kept as written. The geometry check compares
the frames with it, so a frame that does not match is dropped, and a frame that
matches a geometry outside the stated range is processed with unspecified results.

A write to a read-only register is accepted with status 0 and changes nothing. No
bit is cleared by the host. STATUS, the counters, ``LAST_FLAGS``, ``TABLE_VALID`` and
``MDIO_DATA`` change only by the hardware, and a sys reset clears the counters.

R-table format
--------------

The host teaches a part with up to 384 points, sorted by angle. A point is 36 bits
in the SRAM slot and in each lane copy.

=======  ========================================
Bits     Field
=======  ========================================
8:0      angle, 0 to 479
20:9     dx, signed, 1/8 pixel
32:21    dy, signed, 1/8 pixel
35:33    zero
=======  ========================================

There are 32 slots of 512 words. Words 0 to 383 hold the points, word 510 the
point count and word 511 the CRC-32 of the commit. A slot is valid when its bit in
``TABLE_VALID`` is set, and that bit is cleared before a commit starts writing the
slot and set after the slot's last write has completed.

SRAM map
--------

Addresses are 36-bit words. Buffers that come in pairs are used by even and odd
frame numbers.

==============  =========  =========  =======================================================
Region          Base       Words      Layout
==============  =========  =========  =======================================================
Image 0, 1      0x00000    102,720    line y at ``214 y``, pixel x in word ``x div 3``, bits ``10 (x mod 3) + 9 .. 10 (x mod 3)``
                0x1A000
Edge map 0, 1   0x34000    76,800     line y at ``160 y``, pixel x in word ``x div 4``, bits ``9 (x mod 4) + 8 .. 9 (x mod 4)``, angle or 0x1FF
                0x47000
Bit maps 0, 1   0x5A000    17,600     row map: line y at ``18 y``, pixel x in word ``x div 36``, bit ``x mod 36``
                0x5E800               column map at +0x21C0: column x at ``14 x``, pixel y in word ``y div 36``, bit ``y mod 36``
Edge list 0, 1  0x68000    32,768     entry n at n: x in bits 9:0, y in 18:10, angle in 27:19
                0x70000
R-tables        0x78000    32 x 512   slot n at ``0x78000 + 512 n``
==============  =========  =========  =======================================================

Unused bits are zero. Frame strides stay those of a 640 x 480 frame when the
geometry registers select a smaller frame.

Where requests meet
-------------------

Register write and frame start
  A frame takes its frame registers as they stand when its first pixel reaches the
  front end in clk_sys, less than 1 us after the pin. A write that reaches a register
  within 1 us of a frame's first pixel goes whole either to that frame or to the next
  one, and every step of a frame's processing uses the same geometry. The writes of
  one REG_WRITE are made one after the other, 12 clk_sys cycles apart, so a frame can
  start between two of them and then takes the earlier ones only. A host that needs
  several frame registers to change together writes them while no frame starts, for
  example with ``CONTROL.run`` clear.

Register write during a frame
  Network registers and the setup list take effect at once, apart from
  ``LOCAL_MAC`` (below). A packet being sent
  keeps the addresses and ports that it started with. A received packet is checked
  against ``LOCAL_IP`` and ``LOCAL_PORT`` field by field, each field against the value
  in force when it arrives. A packet that starts between the writes of
  ``HOST_MAC_HI`` and ``HOST_MAC_LO`` goes to a MAC address made of one new and one
  old half.

Run and results
  Clearing ``CONTROL.run`` stops new frames from starting and lets the running one
  finish with its result. A frame whose first pixel arrives while run is clear is not
  numbered, counted or reported, and a frame whose first pixel arrives within 1 us of
  a write of run may start or not.
  ``CONTROL.results`` is read when a frame's result is formed. Clearing it stops the
  packets of the results formed from then on, while ``LAST_FLAGS`` and ``DROP_COUNT``
  still follow them, and a packet already queued is still sent.

Table commit and table load
  A commit that passes its check is pending until the next table load. It is then
  written to its slot before that load, so the frame uses the new table when it
  selects that slot, and the copy and the load never overlap. A frame loads its table
  when it begins voting. Frames that are not numbered, dropped at their start or
  dropped before voting load nothing, so with run clear or without frames a commit
  stays pending. A commit whose check is still running when a load is due is checked
  first, and when it passes, the load waits for its copy. A frame whose load has begun
  always uses the table as it was when its load began, so a commit into the slot of
  the frame that is voting changes the next frame's table only. While a commit is
  pending, a second commit is refused with status 5, and TABLE_DATA writes to the
  staging table are refused with status 5 too, so the staged points stay as checked
  until the copy has completed.

Table select change mid-frame
  ``TABLE_SELECT`` and the mode bit are frame registers. The running frame keeps
  its slot.

LOCAL_MAC write while frames arrive
  A write to ``LOCAL_MAC_HI`` is held and changes nothing until the next write to
  ``LOCAL_MAC_LO``, which puts both halves into use together. A new address is
  therefore written HI first, then LO, and a read of ``LOCAL_MAC_HI`` returns the
  value written even while it waits. Frames sent from then on carry the new source
  address. The receive filter takes the new address between two received frames,
  within 100 ns of the ``LOCAL_MAC_LO`` write, or at the end of the frame that is
  being received at that time. Each frame is filtered on the old address or on the
  new one as a whole, never on a mix of the two, and the change never drops a
  frame. A frame whose preamble began before the handover is filtered on the old
  address, so a frame to the old address that is arriving when the write is made is
  still accepted. A frame that the host sends after it has received the reply to
  the write is always filtered on the new address.

Readback and buffer swap
  A READBACK is bound, when it is accepted, to the buffers of the last completed
  frame, which is the last frame whose result was formed and that was stored and not
  dropped. While an image readback runs, a frame that would write that image buffer
  does not store its image and carries the image-not-stored flag. This holds as well
  for a frame that starts in the clock in which the READBACK is accepted. The edge map
  is always stored, since refinement needs it, so an edge-map readback that is still
  running when the next frame of its parity starts can return that frame's edges in
  its later lines. From the start of a newer frame that is stored in the last
  completed frame's buffers until another frame completes, a READBACK is refused
  with status 5, because those buffers no longer hold a completed frame. So is a
  READBACK received while one is running or before any frame has completed.

Readback and memory reset
  A memory reset while a readback runs makes it read the line in progress again from
  its first word. The readback goes on, and no line is lost or sent twice.

Commands in flight
  Commands are carried out one at a time in the order they arrive, and a command
  starts only after the reply of the one before has been handed to the transmitter.
  The receiver holds two commands, the one being carried out and the next. Whether a
  command takes a place is decided at the first word of its frame, so a command whose
  frame begins while both are held is dropped whole without a reply, even if a place
  frees before the frame ends.

Transmit order
  The transmitter chooses at packet boundaries, in this order: result packet,
  ARP reply, command reply, readback line. Only a tx reset cuts a packet in
  progress, so a result packet waits at most for the packet on the wire.

Memory reset and the R-tables
  A table copy cut by a memory reset restarts from its first word when the memory
  domain comes out of reset, and the slot's valid bit stays clear until the copy
  completes. A frame that selects an invalid slot or a slot whose stored CRC does not
  match votes nothing and carries the bad-table flag. A frame whose load is cut by
  the reset carries that flag besides the dropped and memory-reset flags.

Resets
------

Each domain has its own reset, and reset of one domain alone has the effects
below. Every asynchronous FIFO between two domains resets both its halves through
a request and acknowledge handshake, and neither side accepts a transfer until the
handshake completes. No port accepts a transfer while the logic behind it is in
reset, so a transfer that meets the end of a reset waits or is dropped whole, as the
table gives.

=======  ==========================================  ==============================================================
Domain   Reset by                                    Effect
=======  ==========================================  ==============================================================
pix      PIXCLK loss (no edge for 76 us), until      the frame in progress is dropped and reported, capture resumes at the next FRAME_VALID rise, so a frame that began before is ignored whole
         PIXCLK has run 800 cycles
sys      reset_n, sys PLL lock                       everything restarts with reset values, the other domains follow through their FIFOs. ``TABLE_VALID`` is clear, frames are numbered from 0 and ``phy_reset_n`` is low for 10 ms. A command that arrives while the receive side leaves reset is dropped whole, and later ones wait for the register file's 128-cycle clear. The peak search then clears the accumulator in 6,156 clk_sys cycles (68 us), and the vote side takes no frame before that. A frame that starts in that time waits for the clear
mem      mem PLL lock, sys reset                     frames with an SRAM client active (up to two) are dropped with the memory-reset flag, a table copy restarts, a readback reads its current line again, and SRAM requests wait until the controller is back
tx       tx PLL lock, sys reset                      the packet being sent is cut, or lost whole if it had not reached the wire, and the rest of it is never sent. Packets not yet begun are sent after the reset, and nothing is counted
rx       RXC loss (no edge for 64 clk_sys cycles),   a packet in progress is dropped whole, commands already queued are kept, the receive filter keeps its ``LOCAL_MAC``
         sys reset
=======  ==========================================  ==============================================================

The receive filter's copy of ``LOCAL_MAC`` has no reset. After an rx reset alone it
holds the address it had, and a ``LOCAL_MAC_LO`` write made during the reset
reaches it in the first RXC cycle after the reset. A sys reset returns
``LOCAL_MAC`` to its reset value, and since the rx domain is reset with it, the
filter takes that value as the rx domain leaves its reset. Only a ``LOCAL_MAC_LO``
write that was still crossing when the sys reset came delays this, by up to
100 ns, in which a frame is filtered on the address that was written.

Sensor setup
------------

The host writes the sensor's setup list into ``SETUP`` and sets ``SETUP_COUNT``.
The I2C master writes the list (register, then value, 16 bits each, to
``SENSOR_ADDR``) after every frame that the front end drops (failed geometry check,
PIXCLK loss or a full capture FIFO), and every 100 ms in which no frame has passed the
geometry check, whether or not PIXCLK runs. A FRAME_VALID pulse with no line in it
is ignored. Before each replay it clocks SCL nine
times with SDA released to free a stuck bus. A transfer that gets no acknowledge
stops that replay. A replay takes ``SETUP_COUNT`` when it starts and each entry and
``SENSOR_ADDR`` when it begins that entry's write, so a list changed during a replay
goes out partly old and partly new. A replay that falls due while one runs follows
it.

Exposure and triggers
---------------------

A rising edge of EXPOSURE latches the encoder count and samples the trigger lines,
and STROBE follows EXPOSURE. The encoder counts every edge of ``enc_a`` and ``enc_b``,
four counts a cycle, up when A leads B, in 32 bits from zero after a sys reset.

The trigger lines are sampled 8 clk_sys cycles before and 8 after the edge. The
latch keeps the code sampled before the edge, which can be a mix of old and new bits
when the lines change at that sample, and a mismatch sets the
trigger-unstable flag. A change from 70 ns before the edge to 85 ns after it
therefore sets the flag, and one more than 90 ns before or 100 ns after it does not.
With ``CONTROL``'s table-from-trigger bit set, a frame uses the slot that its latched
code gives (0 to 31), also when the code is flagged unstable.

A latch is complete 8 clk_sys cycles after the edge, and the last latch completed
before a frame's start belongs to that frame. An EXPOSURE edge more than 1 us before
a frame's first pixel therefore belongs to that frame, unless a later one does, an
edge more than 1 us after the first pixel belongs to the next frame, and one within
1 us of it can belong to either. A frame with no exposure edge since the previous
frame's start carries the no-exposure flag and the previous latch, with that latch's
trigger-unstable flag. Every frame that the front end sees takes the latch,
including one that arrives while ``CONTROL.run`` is clear.
