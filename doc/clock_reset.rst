Clock and reset plan
====================

The locator runs in five clock domains. clk_sys, clk_mem and clk_tx come from
three PLLs fed by the 25 MHz CLK25 pin, and clk_pix and clk_rx are the sensor's
PIXCLK and the PHY's RXC. A sixth clock net, clk_tx90, is the transmit PLL's second
output and drives only the cell that makes TXC. No two domains are related, so
every signal that passes from one to another goes through a synchronizer or an
asynchronous FIFO, and every such crossing is listed below with its routed delay.
No logic runs on a divided clock. MDC and the sensor's SCL are made with clock
enables in clk_sys.

Clocks
------

========  ================  ==========  ========================  =================================================================================================================================================================================================================================
Clock     Source            Frequency   Constraint                Logic
========  ================  ==========  ========================  =================================================================================================================================================================================================================================
clk_pix   PIXCLK, PCLKT0_0  21 MHz      25 MHz on ``sen_pixclk``  capture registers and framing, write side of the capture FIFO, PIXCLK divider of the activity monitor
clk_sys   pll_sys CLKOP     90 MHz      derived from ``clk25``    front end, frame writer, template store, edge reader, lanes, accumulator, refinement, sequencer, registers, network parser, commands, readback and packet builder, client side of the SRAM controller, MDIO, sensor I2C, triggers
clk_mem   pll_mem CLKOP     133.33 MHz  derived from ``clk25``    SRAM arbiter and access pipeline, SRAM I/O cells (read data taken on the falling edge), data drive enable on the falling edge
clk_tx    pll_tx CLKOP      125 MHz     derived from ``clk25``    read side of the transmit FIFO, MAC transmit, TXD and TX_CTL output cells
clk_tx90  pll_tx CLKOS      125 MHz     derived from ``clk25``    TXC output cell only, 90 degrees after clk_tx
clk_rx    RXC, PCLKT2_0     125 MHz     125 MHz on ``phy_rxc``    RGMII input cells, MAC receive, write side of the receive FIFO, RXC divider of the activity monitor
========  ================  ==========  ========================  =================================================================================================================================================================================================================================

pll_sys was computed with ecppll. pll_mem and pll_tx use even output dividers, so
clk_mem and clk_tx have a 50% duty by construction for their DDR interfaces.

=========  ====================  ========  ==============  ==========
PLL        Input divider         Feedback  Output divider  VCO
=========  ====================  ========  ==============  ==========
pll_sys    5                     18        7               630 MHz
pll_mem    3                     16        4               533.33 MHz
pll_tx     1                     5         4 (both)        500 MHz
=========  ====================  ========  ==============  ==========

clk_tx90 comes from the same PLL as clk_tx, so its phase to clk_tx is fixed, and the
two never exchange data. Its CLKOS_CPHASE is 4 against CLKOP_CPHASE 3, one VCO
period later, which puts clk_tx90 2.0 ns (90 degrees) after clk_tx. In the netlist
clk_pix and clk_rx are the nets ``sen_pixclk`` and ``phy_rxc``.

``constraints/ght_top.lpf`` constrains the three clock pins, ``clk25`` at 25 MHz,
``sen_pixclk`` at the sensor's maximum of 25 MHz and ``phy_rxc`` at 125 MHz. nextpnr
derives the four PLL outputs from the ``clk25`` constraint and the PLL parameters. There is no constraint between clocks. nextpnr treats every pair as
unrelated and checks no crossing against anything, so the crossings are checked
from its report by ``tools/cdc_report.py`` (see Crossings).

Resets
------

Every domain has its own active-high reset. It is asserted asynchronously and
released on three edges of the domain's clock by ``ght_reset_sync``, and every
register of the domain uses it as a synchronous reset. The interface specification
(section Resets) states what a reset of one domain alone does, and the design
specification (section Frame sequence) what a memory reset does to the frame in
voting or refinement. The table adds what those sections leave out.

=======  ========================================  ====================================================================
Domain   Asserted by                               Not stated in the specifications
=======  ========================================  ====================================================================
sys      reset_n low, pll_sys not locked           The same two inputs assert the mem and tx resets directly, and the sys reset asserts the pix and rx resets, so a sys reset resets every domain. STATUS bit 1 reads the inverted sys reset.
mem      reset_n low, pll_sys or pll_mem unlocked  Accesses already sent to the SRAM run to the end, so a write never completes with an undriven bus. clk_sys sees the reset through ``ght_sync``, makes a one-clock ``mem_reset_event`` from its rise, holds every port's ``req_ready`` low while it lasts and refills the port credits. ``sram_clk`` stays low until the first memory reset ends.
tx       reset_n low, pll_sys or pll_tx unlocked   TXC keeps running, because some PHYs lose their transmit PLL lock without it. The transmit FIFO empties both halves through its handshake.
rx       sys reset, RXC missing                    ``ght_rx_monitor`` divides RXC by eight in clk_rx and watches the divided bit from clk_sys. No change for 64 clk_sys cycles (0.71 us) counts as missing, and the request drops after 257 changes (about 8 us of RXC).
pix      sys reset, PIXCLK missing                 ``ght_pix_monitor`` divides PIXCLK by two and watches it from clk_sys. No change for 6,860 clk_sys cycles (76 us, two lines) counts as missing, and the request drops after 800 PIXCLK cycles (one line). The front end takes the same running flag, and STATUS bit 0 shows it.
=======  ========================================  ====================================================================

A reset of pix, mem, tx or rx reaches the other half of each of its FIFOs only
through the FIFO's own request and acknowledge handshake, never as a direct reset
of the other domain.

sys reset distribution
~~~~~~~~~~~~~~~~~~~~~~

The sys reset reaches 4,922 pins, 4,781 register LSR pins and 141 LUT inputs, and
the accumulator's three groups take 3,501 of them. The synchronizer's last register
(``rst_sys_local``) drives a global buffer (DCCA), and the global network carries
``rst_sys`` to every pin. On general routing a net of this size stalled router1,
which kept ripping up its trunk for other long nets (runs/route-stall-01).

nextpnr gives a global net no delay, and the Trellis timing database of grade 8 has
no entry for any wire of the global network, so the release is measured only up to
the buffer. In place and route 13, seed 1, the release reaches the DCCA 1.57 ns after
the clk_sys edge (clock-to-Q and 1.2 ns of fabric from X66/Y3 to the top buffer
TDCC0), and nextpnr shows every LSR pin at that same time. With the LSR setup time of
0.29 ns, 9.25 ns of the 11.11 ns period are left. They must cover the reset's delay
through the global network, less the difference between the clock's own insertion
delays at the register that takes the release and at the synchronizer. The reset and
clk_sys both run from a buffer at the device's edge through the centre, a spine
(VPTX) and a branch (HPBX) into each tile, so the two insertion delays are of one
kind, and the release fails only if the reset's global delay exceeds that clock
difference by 9.25 ns or more. This last part is an argument, not a measurement. The 141 LUT inputs leave the
global network over fabric wires, which nextpnr also counts as no delay. Each of them
feeds logic in front of a register (``rst || mem_reset_event``, for example).

A tree of register copies on general routing, one a unit and one a lane, makes the
release an ordinary clk_sys path and gives a real figure. It was built and routed
(runs/reset-tree-01) and not taken. The release reached its farthest register 7.05 to
7.60 ns after the edge, but clk_sys fell to 82.1 to 86.0 MHz on all four seeds, where
the global buffer gives 86.7 to 95.2 MHz. Seed 3 also slowed as in the stall, its
count of arcs left standing near 30,000 for 700 s before router1 finished at 1,513 s.
The accumulator's copy alone drives 3,517 pins. A tree whose nets all stay near a
hundred pins needs copies inside the accumulator's groups, down to its clusters.

``tools/reset_report.py`` takes the routed design and nextpnr's report and walks the
reset from the synchronizer's net through every register copy or global buffer that
it feeds. For a net on general routing it gives the latest arrival at a register pin
(clock-to-Q, routing and setup) against the clk_sys period. For a global buffer it
gives the arrival at its input and what is left of the period, and it checks that no
register pin is reached over fabric past the global network. It fails on a missing
net or report, an unrouted net, a register pin that the report does not time and a
figure that does not fit in the period. It exits with status 2 when everything
measured fits but a part past a global buffer could not be measured, as on the
present design::

    python3 tools/reset_report.py routed.json report.json

Crossings
---------

Each asynchronous FIFO (``ght_cdc_fifo``) keeps its data in distributed RAM,
written in the write clock and read in the read clock. The reader sees an entry only
after the Gray-coded write pointer has passed two registers in its own clock, so the
data itself needs no bound, and nextpnr has no timing arc for it. What does cross
are the two pointers and each side's reset request and acknowledge, all through
``ght_sync`` (two registers, the first marked ``keep``). The table lists them once
for each direction.

The routed delay of a crossing arc is the clock-to-Q of its source, its routing and
the setup time of the register that takes it. It must stay below one period of the
faster of the two clocks, so that a Gray-coded pointer never shows two changes to
one capture edge. Inputs from pins have no launch clock and so no bound. The figures
are the latest arc of each row on seed 1 of release run 02 (commit 3b0a3c4,
runs/release-02), read with ``tools/cdc_report.py --plan``.

=======================================================  ====  ===  ==========================================================================================================  ===========  ==========
Signal                                                   From  To   Method                                                                                                      Routed (ns)  Bound (ns)
=======================================================  ====  ===  ==========================================================================================================  ===========  ==========
capture FIFO write pointer and reset handshake           pix   sys  ``ght_cdc_fifo`` of pixels and line, frame and abort markers, 16 x 12 bits                                  0.97         11.11
capture FIFO read pointer and reset handshake            sys   pix  the same FIFO                                                                                               1.06         11.11
SRAM request FIFOs, write pointers and reset handshakes  sys   mem  ``ght_cdc_fifo`` a port, 16 x 56 bits (write flag, address, data)                                           1.46         7.50
SRAM request FIFOs, read pointers and reset handshakes   mem   sys  the same FIFOs                                                                                              2.65         7.50
SRAM return FIFOs, write pointers and reset handshakes   mem   sys  ``ght_cdc_fifo`` a port, 16 x 37 bits (read data, or a write's done token)                                  1.68         7.50
SRAM return FIFOs, read pointers and reset handshakes    sys   mem  the same FIFOs                                                                                              1.57         7.50
receive FIFO write pointer and reset handshake           rx    sys  ``ght_cdc_fifo`` of MAC words with start and end marks, 16 x 19 bits                                        1.47         8.00
receive FIFO read pointer and reset handshake            sys   rx   the same FIFO                                                                                               1.20         8.00
transmit FIFO write pointer and reset handshake          sys   tx   ``ght_cdc_fifo`` of packet words with start and end marks, 16 x 19 bits                                     1.14         8.00
transmit FIFO read pointer and reset handshake           tx    sys  the same FIFO                                                                                               1.20         8.00
memory reset                                             mem   sys  level through ``ght_sync``, its rise taken in clk_sys                                                       2.61         7.50
PIXCLK activity                                          pix   sys  PIXCLK divided by two, through ``ght_sync``                                                                 0.77         11.11
RXC activity                                             rx    sys  RXC divided by eight, through ``ght_sync``                                                                  0.92         8.00
link status                                              rx    sys  ``ght_sync``                                                                                                0.98         8.00
LOCAL_MAC                                                sys   rx   request and acknowledge handshake carrying the 48-bit value, taken by the receive side only between frames  1.58         8.00
LOCAL_MAC acknowledge                                    rx    sys  toggle back to the source side through ``ght_sync``, which frees the hold register                          2.30         8.00
pix reset request and sys reset                          sys   pix  asynchronous reset of ``ght_reset_sync``                                                                    3.22         11.11
rx reset request and sys reset                           sys   rx   asynchronous reset of ``ght_reset_sync``                                                                    2.06         8.00
reset_n and sys PLL lock                                 pin   sys  ``ght_reset_sync``                                                                                          5.51         \-
reset_n and mem PLL lock                                 pin   mem  ``ght_reset_sync``                                                                                          3.98         \-
reset_n and tx PLL lock                                  pin   tx   ``ght_reset_sync``                                                                                          6.78         \-
mem and tx PLL lock bits                                 pin   sys  ``ght_sync``                                                                                                \-           \-
EXPOSURE, ENC_A, ENC_B, TRIG                             pin   sys  ``ght_sync``                                                                                                2.58         \-
SCL and SDA                                              pin   sys  ``ght_sync``                                                                                                1.33         \-
MDIO                                                     pin   sys  ``ght_sync``                                                                                                3.73         \-
=======================================================  ====  ===  ==========================================================================================================  ===========  ==========

The mem and tx PLL lock bits go into the
STATUS register only. nextpnr does not time the PLL's outputs, so no figure exists
for them. The link status is synchronized once more in the top level, which only
delays it by two clk_sys cycles.

``tools/cdc_report.py`` reads nextpnr's report (written with
``--detailed-timing-report``) and holds every arc between two clocks, and every input
pin into clk_sys, against the rows of its own copy of this table. It fails on an arc
that no row takes, a row that no arc takes, a delay at or above its bound, a clock
it does not know and a report without net timings. With ``--plan
doc/clock_reset.rst`` it also fails when this table and its own list do not name the
same signals. Pins into the other domains meet interface registers of their own
clock (sensor data, RGMII, SRAM), which the interface timing documents budget, and
the tool lists them apart with their latest arrival.
