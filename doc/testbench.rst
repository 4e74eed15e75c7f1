Top-level testbench
===================

The testbench runs ``ght_top`` in Verilator and talks to it only through its pins.
Models of the sensor, the SRAM, the PHY, the encoder and the trigger lines sit on
those pins, and every expected value comes from the interface specification or from
the bit-exact model's tools. The PLLs are the behavioural EHXPLLL models of
``sim/ecp5``, so the testbench drives only ``clk25``, ``sen_pixclk`` and ``phy_rxc``,
and the design makes its own clk_sys, clk_mem and clk_tx.

Structure
---------

The top module ``tb_top`` is SystemVerilog and is built with ``--timing``. We chose
an SV top with delays over a C++ clock loop because the PLL models already make
their clocks with delays, and because the inout pins (``sram_dq``, ``sen_sda``,
``sen_scl``, ``phy_mdio``) resolve naturally with tristate drivers and pull-ups in SV.
The scenario is a sequence of SV tasks. Packet building, packet decoding, golden
files and the check list live in C++ (``tb_support.cpp``) behind DPI-C, and the SRAM
array is read from C++ through one exported function.

===================  ======================================================================
File                 Contents
===================  ======================================================================
tb_top.sv            clocks, ``ght_top``, models, scenario of the ``ci``, ``full`` and ``rates`` runs
tb_sensor.sv         PIXCLK, FRAME_VALID, LINE_VALID, pixel data, EXPOSURE
tb_zbt_sram.sv       512K x 36 pipelined no-turnaround SRAM and its protocol checker
tb_rgmii_source.sv   PHY receive side (``phy_rxc``, ``phy_rx_ctl``, ``phy_rxd``)
tb_rgmii_sink.sv     PHY transmit side (``phy_txc``, ``phy_tx_ctl``, ``phy_txd``)
tb_i2c_slave.sv      sensor I2C slave that records setup writes
tb_pkg.sv            DPI-C imports of the support library
tb_support.cpp       checks, CRC and checksums, packets, golden files, SRAM comparison
tb_main.cpp          simulation loop with the wall-clock limit
tb_loopback.sv       self-test of the models: PHY source into PHY sink, scripted SRAM and I2C masters
clocks_instance.pl   finds the ``ght_clocks`` instance in ``ght_top`` for the PLL lock checks
summarize_scenes.py  one line a scene of the ``scenes20`` run, and its verdict
===================  ======================================================================

Models
------

Sensor
~~~~~~

PIXCLK runs at 21 MHz and wanders as a random walk of its period, clamped to
3% either side, so the capture FIFO sees a clock that is never quite the
nominal one. Data, FV and LV change on the falling edge. A frame raises FV four
clocks before the first line, and lines are separated by 16 clocks of horizontal
blanking (160 in the full run). Pixels come from a 16-bit PGM rendered by
``ght_render`` at the frame size. EXPOSURE is a 3 us pulse about 2 us before FV
rises, and the trigger lines are set 2 us before EXPOSURE and inverted 2 us after
it, so the latch must take the code at the edge.

In the ``ci`` run the sensor starts in standby (``+sensor_standby=2``). PIXCLK stays
off from power-up until the I2C slave has taken two setup writes, and then runs for
the rest of the run.

Faults are made by the same task: a line 4 pixels short, FV falling 8 lines early,
3 lines too many, and PIXCLK held low for 200 us, either in blanking or in the
middle of a frame. After a stop in blanking the clock runs 1,000 cycles before the
next frame. After a stop in a frame the sensor ends that frame, and the next FV
rises after 800 cycles, one nominal line.

A second task sends a frame with its own porches, the clocks from FV rising to the
first pixel and from the last pixel to FV falling, and its own horizontal blanking.
The short-blanking and result-burst cases use it to place frames closer together
than the sensor ever does.

SRAM
~~~~

An access is a rising ``sram_clk`` with ``sram_ce_n`` and ``sram_adv_ld_n`` low.
The model takes every input as it was 1 ns before the edge, because the design's
output cells switch in the same time step as the forwarded clock and show a
zero-width glitch there that a real part never sees. Write data is taken at the
second rising edge after the address. Read data of an address taken at edge ``t``
is valid from 4.2 ns after edge ``t+1`` until 1.5 ns after edge ``t+2`` at the SRAM
(the tKQ and tKQX of the SRAM timing budget). The design's delay cell on
``sram_clk`` is simulated, with its tap size from ``+delay_tap_ps`` (25 ps by
default). The pads and the clock network have no delay, so the model adds the rest
of the read return to its output, 4.24 ns by default. That is the middle of the
budget's two ends, 2.10 ns with 20 ps taps and 6.37 ns with 30 ps taps, which fold
in the capture clock's insertion and the capture cell's setup or hold. Between hold
and valid the pins carry the inverted
word, so a capture outside the valid window reads garbage instead of a plausible
stale value. ``+sram_tco_ns=``, ``+sram_toh_ns=`` and ``+sram_board_ns=`` change the
figures, and ``+sram_trace=N`` prints the first N accesses. A read sees a write
that completes at the same edge. The array powers up with a pattern of
the address, so stale words never look like a zero the design meant to write.

The model counts the reads of the one-bit maps (0x5A000 to 0x67FFF), which only the
refinement unit makes, so the scenario can place a fault inside a refinement from
the pins. It also counts the reads of the edge lists (0x68000 to 0x77FFF) and keeps
the time of the last one. Only the edge reader reads them, one entry for each edge
it hands out, so they show from the pins whether a frame is still voting. It keeps
the time of the last write to every word as well, so the scenario can tell whether a
frame's words were written before its result packet.

The checker flags these, and ``sram_protocol`` fails on the first:

* ``sram_cen_n``, ``sram_bw_n`` or ``sram_zz`` not held low,
* ``sram_adv_ld_n`` high right after an access (a burst continue),
* ``sram_oe_n`` low at the data edge of a write, or high at the data edge of a read,
* ``sram_oe_n`` high at an edge that carries no write data,
* ``sram_dq`` different from the model's read data in the middle of its valid window
  (the controller driving into a read). The turnaround at the ends of the window is
  left to the timing budget, because the design's pads have no delay here.

PHY
~~~

The source sends frames at 125 MHz, low nibble on the rising edge of its internal
clock, which stands for RXC at the PHY's pin. The PHY's receive delay is off, so the
data change with that clock. The cell models have no pad or clock network delay, so
the source applies the receive budget's delays on the way to the pins, as transport
delays: RXC leaves ``clock_delay`` after the internal edge (the RXC ball to the
IDDRX1F clocks), and RXD and RX_CTL leave ``skew`` plus ``data_delay`` after it (PHY
and board skew, then a data ball to the delay line). The DELAYG model inside
``ght_top`` adds the taps. By default the clock is 2 ns behind the data at 50% duty,
which puts every capture edge 2 ns into its nibble. Between frames it sends the
in-band status for link up, 1000 Mb/s, full duplex, and keeps a 12-byte gap. The sink decodes both edges of ``phy_txc`` and checks, for every frame,
the 7-byte preamble and SFD, TX_ER, the 12-byte gap, the length, the FCS, then for
IPv4 the header (version 4, no options, no fragment, non-zero TTL, UDP), its checksum,
the UDP length and a zero UDP checksum, and the addresses. Replies must go to the
host's MAC, IP and command port and results to ``HOST_MAC``, ``HOST_IP`` and
``HOST_PORT``, both from ``LOCAL_MAC``, ``LOCAL_IP`` and ``LOCAL_PORT``. A frame that
fails any of these fails ``rgmii_integrity``, except during the tx reset, where
the cut frame is expected.

The host is 02:00:00:00:00:10 at 192.168.1.10, sends commands from port 50000 and
takes results on port 18300.

The ``rgmii_corner`` case of the ``ci`` run sets the source to the corners of the
receive budget in the RGMII interface timing document, each figure at its own end,
and sends two 12-register reads at each corner, whose every value must come back.
The IDDRX1F model samples at an instant, so the cell's setup time (0.305 ns) is added
to the data path at the setup corner and its hold time (0.197 ns) to the clock path
at the hold corners. The capture edge then lies the budget's margin away from a data
change, 0.095 ns before it at the setup corner and 0.203 ns after it at the hold
corners.

===================  =======  ===========  ==========  =========
Corner               Skew     Clock delay  Data delay  RXC high
===================  =======  ===========  ==========  =========
setup                0.6      2.0          1.305       4.0
hold rising          -0.6     3.197        0.4         3.6
hold falling         -0.6     3.197        0.4         4.4
===================  =======  ===========  ==========  =========

Times are in ns. The delay lines are at zero taps, so the tap's size does not enter.

Encoder, triggers and I2C
~~~~~~~~~~~~~~~~~~~~~~~~~

The encoder moves by -4 to +8 counts before each exposure, one count every 500 ns.
The testbench counts up when A leads B and counts every edge. The I2C slave ACKs
address 0x48 and every byte after it, records 5-byte writes as register and value,
and counts the SCL pulses with SDA released before each START. With
``+sensor_standby=N`` it holds the sensor in standby until the STOP of its Nth
recorded write, and ``tb_top`` starts PIXCLK when standby falls.

The 100 ms setup retry of ``ght_top`` would make the standby case far too long, so
the make file builds ``tb_sim`` with ``-GSETUP_RETRY_CYCLES=450000`` (5 ms). ``tb_top``
passes the parameter on to ``ght_top``, and ``make SETUP_RETRY_CYCLES=N`` changes it.
The ``full`` run uses the same binary, where the setup list is empty.

Golden values
-------------

``ght_teach`` makes the table, which is downloaded in two TABLE_DATA packets and
committed with its CRC. For a good frame, the testbench waits for the result packet,
reads the voted count from it and runs::

    ght_locate --image scene.pgm --table part.rtab --voted N --frame F \
               --encoder E --trigger T --slot S --flags X --detect D \
               --thresh-low 1200 --thresh-high 2400 --refine --out build/tb/golden/NAME

``F``, ``E``, ``T`` and ``S`` are what the testbench drove: the frame number, the
encoder count at the last EXPOSURE edge, the trigger code at that edge and the
selected slot, and ``D`` is the programmed ``DETECT_THRESHOLD``. The thresholds and
the table are the ones that the frame started with. ``X`` holds the flags that the
testbench caused (no exposure, dropped, memory reset). The model adds truncated,
overflow, bad table and found itself, and the poses are the model's refined ones. Then the whole 124-byte payload must equal ``NAME.pkt``, the edge list in
SRAM must equal ``NAME.edges``, and the image, edge map and both bit maps of the
frame's buffer must equal the scene and the edges. The SRAM comparisons start once
the design has written nothing for 20 us (at most 2 ms after the packet), since the
last map words of a frame may follow its result packet. A missing tool, scene or
golden file fails the check that needs it.

A dropped frame has no golden. Its packet must carry the dropped flag (and the
memory-reset flag where the memory domain was reset), the frame number, the latched
encoder count and trigger code, the slot, no found flag and four all-zero poses.

Two directed cases need inputs of their own. Slot 2 gets the first 192 points of
the staged table, committed with their own CRC, and the testbench writes that half
table to ``build/tb/part_half.rtab`` for the model. The truncated frame must outrun
the lanes, which take about 10 edges a line at 96x64, while the rendered scenes have
about 5% edges (5 a line). The testbench therefore writes a scene of uniform 10-bit
noise (``build/tb/scenes/ci_noise_96x64.pgm``, 1,993 edges or 31%) for it. The
scenes of 64x48 and 96x64 hold only pieces of the part, so no pose of theirs is
found. For a found pose the testbench renders a 192x160 scene with seed 3
(``build/tb/scenes/ci_part_192x160.pgm``), in which the whole part lies at
(99.3, 78.2) px, 155.1 degrees and scale 0.952. The model finds it there with a
score of 287.

Running
-------

================================  ===================================================================================
Command                           Does
================================  ===================================================================================
make -C sim/tb ci                 short frames (64x48, 96x64) with drift, stalls, errors, resets and mid-frame writes
make -C sim/tb ci SRAM_END=early  the same at the early end of the SRAM read return (``late`` for the late end)
make -C sim/tb full               one 640x480 scene end to end, with frame time and latency
make scenes20                     the 20 scenes of ``rtl20.seeds`` as full frames against the model
make rates                        six frames back to back at 50 frames a second, with rates and SRAM traffic
make rates-fast                   the same frames with PIXCLK held 2% fast, the fast end of the sensor clock tolerance
make -C sim/tb selftest           the models against each other, no design needed
make -C sim/tb                    builds ``build/tb/tb_sim`` only
================================  ===================================================================================

``make -C sim/tb selftest-negative`` flips one bit of golden byte 17 and passes only
when the packet check fails on exactly that byte. ``make -C sim/tb readback-planted``
builds the testbench with a copy of the readback unit whose image lines lie 213
words apart instead of 214, runs the readback cases alone (``+mode=readback``) and
passes only when ``readback image lines`` fails. ``make -C sim/tb rgmii-planted``
builds the testbench with a copy of the RGMII receive pins whose delay lines have 4
taps, runs the ``ci`` scenario with ``+delay_tap_ps=30`` (0.12 ns, past the setup
margin) and passes only when ``rgmii_corner setup`` fails and both hold corners pass.
``make -C sim/tb sram-window-planted``
runs the smoke case with the SRAM read return 0.3 ns outside each end of the budget
and passes only when ``frame 64x48 a packet`` fails at both. ``make -C sim/tb ci-planted`` runs
the ``ci`` scenario with ``+plant=all``, which gives every directed case below a wrong
expectation, and passes only when each of their checks fails. Every target first
runs ``make -C model lib tools``, renders the scenes listed in
``tests/cases/tb/*.scenes`` into ``build/tb/scenes`` and teaches the table into ``build/tb/part.rtab``. All outputs,
logs and golden files go to ``build/tb``.

The simulators take these plusargs, which the make targets set where needed.

=====================  ===================================================================
Plusarg                Effect
=====================  ===================================================================
+mode=ci, +mode=full   scenario to run
+mode=smoke            the subset that ``sim/netlist`` runs on the synthesized netlist
+mode=readback         one frame and the readback cases, for ``readback-planted``
+mode=rates            the frames of ``make rates``, ``+rate_frames=N`` for the first N only
+pixclk_fast_ppm=N     rates run only: PIXCLK held N ppm above 21 MHz from the first frame, no drift
+scene=PATH            scene of the ``full`` run (``full_640x480`` by default)
+table=PATH            taught table (``part.rtab`` in the output folder by default)
+plate_table=PATH      table of the rates run's plate, ``+plate_part=PATH`` its part file
+sram_monitor          records every SRAM access for the traffic figures
+corrupt=N             flips bit 0 of golden packet byte N before comparing
+corrupt=edgeN         flips bit 0 of the angle of golden edge N before comparing
+sim_limit_ms=T        simulated-time limit
+wall_limit_s=T        wall-clock limit
+sram_tco_ns=T         SRAM clock-to-output (4.2)
+sram_toh_ns=T         SRAM output hold (1.5)
+sram_board_ns=T       read return outside the SRAM and the delay cell (4.24)
+delay_tap_ps=N        tap size of the DELAYG model (25)
+sram_trace=N          prints the first N SRAM accesses
+trace                 prints every frame sent and received
+sensor_standby=N      sensor starts in standby and wakes after N setup writes
+delay_tap_ps=N        tap of the DELAYG model (25)
+plant=NAME            wrong expectation for a directed case (``standby``, ``truncated``,
                       ``recovery``, ``thresh``, ``select``, ``readback``, ``refine``,
                       ``early``, ``inflight``, ``ranges``, ``run``, ``midframe``, ``newer``,
                       ``trigger``, ``exposure``, ``rbreset``, ``txqueue``, ``blanking``,
                       ``burst``) or ``all``, or
                       ``rates`` for the rates checks. ``rgmii`` moves the hold corners'
                       clock 0.25 ns past the budget
=====================  ===================================================================

Each check prints one line, ``PASS name: detail`` or ``FAIL name: detail``, and the
run ends with ``N passed, N failed`` and a non-zero exit on any failure. Every check is
planned at the start, so a check that is never reached fails with the reason (the
simulated-time limit, the wall-clock limit or an early end). The ``ci`` run stops at
80 ms of simulated time or 420 s of wall-clock time. It takes about 51 ms of
simulated time and 3 to 5 minutes here, depending on the machine's load, plus
1.5 to 2 minutes to build. In this tree the 200 checks took 245 s of simulation.

Checks of the ci run
--------------------

===================================  ===============================================================
Check                                Passes when
===================================  ===============================================================
startup                              a REG_READ of ID is answered within 1 ms of ``reset_n`` rising
sensor_standby                       with PIXCLK off since power-up, ``STATUS`` bit 0 is clear, and once the host has written the list and ``SETUP_COUNT`` the slave records exactly the two entries within two retry periods plus 2 ms, after nine free clocks. Frame 64x48 a is the first frame after it
arp_reply                            the ARP reply to a request for ``LOCAL_IP`` is right byte for byte, padding zero
arp_other_ip_ignored                 a request for another address gets no reply, the next one for ``LOCAL_IP`` does
reg_read_reset_values                one REG_READ of 17 registers returns their reset values
reg_write_reply, reg_write_readback  a four-register REG_WRITE returns status 0 and reads back
register_access                      every routine register access of the run returns status 0
bad_opcode, bad_version              status 1
bad_length                           status 2 for a count of 3 with two addresses
unmapped_write_refused               status 3 for a packet with 0x002C in it
unmapped_write_writes_nothing        the valid write in that packet did not happen
drop_bad_fcs and four more           a bad FCS, bad IPv4 checksum, IPv4 options, a fragment or another UDP port get no reply, while the next good command does
commit_pending_without_frames        before the first frame the commit made in standby is still pending: ``STATUS`` bit 5 set, ``TABLE_VALID`` 0
readback_before_first_frame          status 5 for a READBACK before any frame has completed
read_only_write_ignored              a REG_WRITE of ``ID``, ``DROP_COUNT`` and ``STATUS`` returns status 0 and changes none of them
register_write_bits                  ``TABLE_SELECT`` written with 0xFFFFFFF0 reads 0x10, ``FRAME_WIDTH`` written with 0x12340040 reads 0x40
reg_read_too_long                    status 2 and a 9-byte reply for a REG_READ of 244 registers
unmapped_read_refused                status 3 and a 9-byte reply for a REG_READ of ``ID`` and then address 0x0002
commands_in_flight                   of three REG_READs sent back to back, the first of 243 registers, the first two are answered in order and right, the third gets no reply, and the next command does
table_download                       TABLE_DATA and TABLE_COMMIT return status 0
table_point_out_of_range             status 6 for point 384
table_commit_bad_crc, _bad_count     status 4
table_commit_busy, table_data_busy   status 5 while a commit is pending
table_data_range                     status 6 for a point with angle 480 and one with dx 2048
table_commit_slot_range              status 6 for a commit to slot 32
readback_range                       status 6 for buffer 2, lines 470 to 480 and zero lines
commit_pending_status                ``STATUS`` bit 5 is set while a commit is pending
table_valid, table_slot_contents     ``TABLE_VALID`` bit 0 and the 386 words of slot 0 after the first frame
frame ... packet                     the result payload equals the model's, byte for byte
frame ... edge list                  the edge-list buffer of the frame's parity equals the model's edges
frame ... maps                       image, edge map, row map and column map of the frame's buffers
readback image reply, readback_busy  a READBACK of the last frame's image, lines 0 to 47, returns status 0, and a second one sent right after it status 5
readback overlap frame ...           a 64x48 frame that runs while the image lines are sent is good in all three checks
readback image lines                 48 line packets arrive in line order, each with opcode 0x85, the command's sequence and its line number as count, and every pixel equals the scene inside the frame and the SRAM word outside it
readback transmit order              the READBACK reply arrives before the first line, and the overlap frame's result and a REG_READ reply sent during the readback arrive between its first and last line
readback edge map reply, ... lines   the same for the overlap frame's edge map from line 1 to 47, against the model's edges
drop short line (and two more)       the error frame's packet as described for dropped frames
recovery after ...                   the next full frame is good in all three checks
last_flags_register                  ``LAST_FLAGS`` bit 0 after a dropped frame
drop_count_register                  ``DROP_COUNT`` equals the dropped frames made
sensor_setup_replay                  the first writes after the short-line drop are the two setup entries
no_exposure_flag                     a frame without EXPOSURE has flag 3 and the previous latch
trigger_unstable                     a code change 20 ns after the EXPOSURE edge sets flag 4, and the latched code is the old or the new one
truncated_frame counts               the noise frame with ``DEADLINE`` 2000 has edges voted below edges found and flag 1
truncated_frame packet ...           its payload equals ``ght_locate --voted N`` with N from the packet, and its edge list and maps are complete
deadline_recovery counts             the next noise frame, with ``DEADLINE`` 122400, has every edge voted and no flag 1
deadline_recovery packet ...         the same three checks for it
thresh_high_mid_frame ...            ``THRESH_HIGH`` set to 3000 in line 16 of a 96x64 frame, after which that frame equals the model at 2400, the next one at 3000 (273 edges instead of 287)
table_select_mid_frame ...           ``TABLE_SELECT`` set from 1 to 2 in line 20, after which that frame equals the model with slot 1 and the whole table, the next one with slot 2 and the half table
refined_part ...                     the 192x160 frame that holds the whole part equals the model in all three checks
refined_part pose found              its packet has flag 8 and pose 0 has bits 0x07 (valid, refined, found)
refine_mem_reset in refinement       the mem PLL is unlocked for 2 us at the first one-bit map read after the last line of a 64x48 frame
refine_mem_reset dropped frame       that frame's packet carries flags 0 and 6 as described for dropped frames
refine_mem_reset next frame ...      the next frame is good in all three checks
local_mac_change ...                 ``LOCAL_MAC_HI`` alone leaves the old address in use. Then a ``LOCAL_MAC_LO`` write followed back to back by a 100-address REG_READ to the old address, a REG_READ to the new one and one to the old one: the write is answered from the new address before the long frame has ended, the long frame and the next one are answered, the last one is not, both halves read back, and one packet with both halves restores the old address
encoder_register                     ``ENCODER`` equals the testbench's count
frame_count_register                 ``FRAME_COUNT`` equals the frames started
result_sequence                      one result per frame, numbered from 0 in order
pix_reset ...                        PIXCLK stops 200 us in line 20: dropped, then the frame 800 clocks later is good
rx_reset ...                         RXC stops 400 ns into a packet for 20 us: the command queued before is answered, the cut one is not, the one sent as RXC returns is answered or dropped whole, and the next is answered
tx_reset ...                         tx PLL unlocked 300 ns into a reply for 2 us: the reply is cut on the wire, the next command and the next result are right
tx_reset queued reply                the same with a REG_READ received behind the long reply: the long reply is cut and the short one arrives whole after the reset
mem_reset ...                        mem PLL unlocked for 2 us during the commit copy at frame start: the frame is dropped with flag 6, slot 1 is then complete and valid, the next frame uses it and is good
sys_reset ...                        ``reset_n`` low for 1 us in line 24: reset values, then after setup the next frame is good
command_burst reads                  seven REG_READs of ``ENCODER`` and ``VERSION``, in alternating order, sent back to back with the encoder moving: every reply answers one of them, none twice, in order and the first two always, and names its own registers with ``VERSION`` right and ``ENCODER`` rising within the count's range
command_burst writes                 seven REG_WRITEs of two ``SETUP`` entries each, sent the same way: the replies as for the reads, and the entries of an answered command hold its values while those of a dropped one are unchanged
reset_in_voting ...                  ``reset_n`` low for 5 us from 10 us after the last pixel of a 64x32 noise frame that votes with 384 points from slot 2 (``placed``: fewer of its edges read from the list than it has). After setup, the first frame, another noise scene with the table in slot 3, is good in all three checks
reset_in_peak_search ...             the same with 128 points and the reset 80 us after the frame's last list read (``placed``: every edge read and no one-bit map read yet), the first frame after it using slot 0
run_cleared running frame ...        ``CONTROL.run`` cleared in line 20: that frame is good in all three checks
run_cleared frame not started        a frame sent while run is clear leaves ``FRAME_COUNT`` unchanged
results_cleared no packet            with ``CONTROL`` at 1, a frame without exposure forms its result (``LAST_FLAGS`` bit 3) and sends no packet
run_restored ...                     the next frame, with ``CONTROL`` at 3, is good and numbered after the frame that sent no packet
registers_mid_frame running frame    ``FRAME_WIDTH`` 96, ``FRAME_HEIGHT`` 64 and ``DEADLINE`` 2000 written in line 20 of a 64x48 frame, then the first half of the table committed into slot 0, which that frame votes with: the frame votes every edge (``counts``) and equals the model at 64x48 with the whole table
registers_mid_frame next frame       the next frame, the 96x64 noise scene, is truncated (``counts``) and equals the model with the half table
readback_newer_frame refused         a READBACK in line 10 of a frame that starts right behind a 64x48 noise frame, before the noise frame's result, gets status 5, because that frame rewrites the last completed frame's buffers
readback_newer_frame noise frame     after the noise frame's result, its packet equals the model, and a READBACK of its image lines 0 to 3 (``accepted``, ``lines``) returns them
readback_newer_frame next frame ...  the frame behind the noise frame is good in all three checks
trigger_slot ...                     with ``CONTROL`` at 7 and the trigger code changed from 2 to 1 60 ns before the EXPOSURE edge, the frame has flag 4, code 2 and slot 2, where the half table was committed, and equals the model (slot 1 holds no table)
exposure_in_frame flag               an EXPOSURE edge 5 us into a frame leaves that frame with flag 3 and the previous latch
exposure_in_frame next frame ...     the next frame, with no edge before it, has that edge's encoder count and code and is good in all three checks
readback_memory_reset reply, lines   the mem PLL unlocked for 2 us while an image readback fetches its second line: all six lines arrive once and right
short_blanking first frame ...       two 92x31 frames with a 60-point table in slot 3 and FV low for 8 PIXCLK between them: the first one's result either has the dropped flag and all-zero poses, or equals the model (``result``) and every word of its image, maps and edge list was written after its first pixel and before its result packet, with the values of the model (``stored whole``)
short_blanking second frame          the frame behind it, with a long blanking after it, meets the same rule
short_blanking_90 ...                the same three checks with FV low for 90 PIXCLK
result_burst sequence                24 frames of 16x16 with a 40-point table, one every 32 us, and one frame after them: every frame has exactly one result packet, in frame order, and every dropped one has all-zero poses
result_burst next frame ...          the frame after the burst is good in all three checks
strobe_follows_exposure              STROBE rises and falls within 1 us of EXPOSURE, once per pulse
sram_protocol                        no protocol violation in the whole run, with reads and writes seen
rgmii_integrity                      every frame received was well formed, outside the tx reset
rgmii_corner setup, hold ...         at each receive-budget corner both 12-register reads return every value, with RXC at 45% duty for hold rising and 55% for hold falling
===================================  ===============================================================

The full run checks one 640x480 frame the same way and prints the time from the
first to the last pixel, the time from the last pixel to the result packet, the
edges found and voted and the voted pairs. The pins do not show when voting ends,
so the pairs per lane and clock that it prints is a lower bound, taken over the time
from the first pixel to the result packet less one peak search.

Full-size runs
--------------

Two targets run whole 640x480 frames. They take 15 to 20 minutes each on a loaded
machine, so they stay out of CI.

``make scenes20`` runs every scene of ``tests/cases/scenes/rtl20.seeds`` as one frame
of the ``full`` scenario, each in its own simulator, ``SCENE_JOBS`` at a time (6 unless
the environment sets it). Seeds from 500000 on are rendered as empty scenes, as in the
accuracy run. ``summarize_scenes.py`` then writes one line a scene to
``scenes20/summary.txt`` in the build folder, with the packet, edge list and maps
comparisons, the other checks, the edges found and voted, the flags, the poses found
and the time from the last pixel to the start and to the end of the result packet.
The target fails when any scene misses, and a log that lacks a check, a figure or the
simulator's exit status counts as a miss. ``SCENES20_SEEDS`` picks a subset and
``SCENE_PLUSARGS`` adds plusargs to every scene, for example ``+corrupt=17`` to see a
miss.

``make rates`` (``+mode=rates``) sends six frames back to back at 800 x 525 PIXCLK
cycles each, which is 50 frames a second at 21 MHz, with 160 cycles of horizontal
blanking and the drifting clock of the ``ci`` run. Each frame's refinement and result
therefore run while the next frame is captured and voted.

=====  ==========  ====================================================================
Frame  Scene       Why
=====  ==========  ====================================================================
0      part 12     an ordinary part scene, the one of the ``full`` run
1      low 1219    reaches the voting deadline
2      plate 2     the plate of ``part_slot.txt`` with its own table in slot 1
3      part 1000   ordinary, after the plate
4      low 1219    the deadline again
5      part 1050   ordinary, while the truncated frame refines
=====  ==========  ====================================================================

The low scene is part scene 1219 with lines 0 to 239 replaced by a flat field at the
mean level of line 240 plus noise of sigma 6. All of its 21,626 edges (7.0%) then lie
in the lower half, which is the frame of the specification's section "Edges that are
never truncated". Eight lanes at one pair a clock cannot vote them between line 240
and the deadline, so the frame must end truncated. The plate table is taught with
``ght_teach --part tests/cases/part_slot.txt`` and committed while frame 0 runs,
because a second commit is refused until the first has been copied at a frame start.
``TABLE_SELECT`` is written in the blanking before each frame whose slot changes.

Every result is compared with the model as in the ``full`` run, using the frame's own
scene, table, slot, exposure latch and voted count, while the next frames run. The
figures come from two sources. The SRAM model records every access
(``+sram_monitor``), and the testbench probes nets of ``ght_top``: ``reader_start``,
``edge_valid`` and ``edge_ready``, ``vote_valid``, ``reader_deadline_hit``,
``scan_start``, ``scan_done``, ``frame_last_pixel``, ``refine_start``, ``refine_done``
and the refinement unit's SRAM request port. The probes are built only with the define
``TB_PROBES``, which this make file sets and the netlist and coverage builds leave out.
The run prints one table row a frame.

================================  ==========================================================
Column                            Meaning
================================  ==========================================================
Period, Blanking                  first pixel to the next frame's first pixel, and last pixel to it
Packet end                        last pixel to the last byte of the result packet on TXD
Votes a clock                     votes sent by the lanes per clock, from ``reader_start`` to
                                  the last vote, and from the frame's last pixel on
Pairs a lane a clock              edges taken by the lanes times the table points, over eight
                                  times the same clocks
Deadline                          ``reader_deadline_hit`` rising, after the last pixel
Scan end                          ``scan_done``, after the last pixel
Scan end to next first pixel      positive when the accumulator was clear inside the blanking
SRAM words, Peak 1 ms             accesses from the first pixel to the next first pixel, and the
                                  most in any 1 ms window that ends in that time
Refinement words                  requests taken by the refinement port (the model's count)
Refinement peak 1 ms              most edge map and bit map reads in 1 ms during the refinement
================================  ==========================================================

The figures after the last pixel are left out when no vote was sent after it. The pairs
figure counts the edges taken after the last pixel, so it reads zero when the lanes
already held their last edges and only finished them.

==============================  ===========================================================
Check                           Passes when
==============================  ===========================================================
rates frame N ...               packet, edge list and maps of frame N equal the model's
rates latency                   every result packet ends within 4 ms of its last pixel
rates deadline reached          both low frames have voted below found and flag 1, and the
                                others voted every edge without flag 1
rates sram per frame            fewer than 933,000 words in every frame period
rates sram 1 ms window          fewer than 46,700 words in any 1 ms window of the run
rates refinement rate           at most 25,700 refinement words in any 1 ms window
rates scan before next frame    every ``scan_done`` comes before the next frame's first pixel
rates sensor clock              with ``+pixclk_fast_ppm``: every frame period is within 100 ppm
                                of 800 x 525 clocks at the held frequency
rates probes                    the edges taken equal the voted count, the map reads during a
                                refinement equal its port's requests, the edge list writes of a
                                period equal the edges found, and every frame was voted,
                                scanned and refined once
==============================  ===========================================================

``make rates-fast`` runs the same frames with ``+pixclk_fast_ppm=20000``
(``RATES_FAST_PPM`` in the make file), so PIXCLK stays at 21.42 MHz through every
frame and blanking, the fast end of the specification's sensor clock tolerance. The
drift is off in this run, because on top of the offset it would take some blankings
beyond the tolerance and make the scan margin depend on the seed. The ``rates sensor
clock`` check confirms the held frequency from the frame periods, and with
``+plant=rates`` it expects a clock 1% faster still and fails. Its output goes to
``build/tb/rates-fast``.

``make -C sim/tb rates-planted`` runs the same frames with ``+plant=rates`` and
``+corrupt=edge5``, which set limits of 0.2 ms, 100,000, 10,000 and 1,000 words, a
``DEADLINE`` of 1,260,000 so that the low frames are not truncated, a probe count one
off and a scan margin 2 ms short, and flip one golden edge angle. It passes only when
every rates check except the packets fails.

Decisions
---------

The specification leaves a few things open, and the testbench takes them as follows.

* A PIXCLK stop of 200 us is well beyond the 76 us after which PIXCLK counts as
  lost. The testbench does not try stops near that time.
* A packet that starts in the first RXC cycle after the rx reset may be dropped,
  because no port accepts a transfer while its logic is in reset, but it must never
  be answered wrongly.
* The ARP reply is padded with zeros to 60 bytes.
* The SRAM figures and the 4.24 ns read return are taken from the SRAM timing budget.
* ``STATUS`` bit 0 (PIXCLK running) must be clear while the sensor has never run
  PIXCLK.
* The truncated flag and the voted count are not separate golden inputs. The model
  sets flag 1 from ``--voted``, so the counts checks also require voted below found
  for the short deadline and equal to found for the default one, because a packet
  check alone would pass a frame truncated by mistake.
* A mid-frame register write counts only when its reply has arrived while the frame
  is still being sent. Otherwise the running frame's checks fail.
* The pins do not show when a frame's result is formed. A stored frame's words count
  as written before its result when their last write comes before the first byte of
  its result packet on TXD.
* The pins do not show when a register write lands. The ``LOCAL_MAC_LO`` write of
  ``local_mac_change`` lands about 0.8 us after the end of its packet, as the
  network unit testbench measures, which is about 0.7 us into the 2.1 us frame
  behind it. The testbench checks only that the write's reply starts before that
  frame has ended, which bounds the write from above.
* A READBACK line always carries 640 pixels. Those outside the frame's width are
  the SRAM's words as they stand, so they are compared with the SRAM model's array
  rather than with the model.
