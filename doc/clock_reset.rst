Clock and reset plan
====================

Five clocks run in the design. Three come from PLLs fed by CLK25 and two from
pins. No two of them are related, so every signal that goes from one to another
passes a synchronizer or an asynchronous FIFO. No logic runs on a divided clock:
MDC and the sensor's SCL are made with clock enables in clk_sys.

Clocks
------

==========  ==============================  =========  ===============================================
Clock       Source                          Frequency  Notes
==========  ==============================  =========  ===============================================
clk_pix     sen_pixclk on PCLKT0_0          21 MHz     constrained at 25 MHz
clk_sys     pll_sys CLKOP                   90 MHz     25 / 5 x 18, VCO 630 MHz, CLKOP divider 7
clk_mem     pll_mem CLKOP                   133.33     25 / 3 x 16, VCO 666.67 MHz, CLKOP divider 5
clk_tx      pll_tx CLKOP                    125 MHz    25 x 5, VCO 625 MHz, CLKOP divider 5
clk_tx90    pll_tx CLKOS                    125 MHz    90 degrees after clk_tx, drives TXC only
clk_rx      phy_rxc on PCLKT2_0             125 MHz    edges with the data (PHY receive delay off)
==========  ==============================  =========  ===============================================

The PLL settings were computed with ecppll. clk_tx90 comes from the same PLL as
clk_tx, so its phase to it is fixed, and it drives only the ODDRX1F that makes TXC.
SRAM read data is captured on the falling edge of clk_mem, as the SRAM timing
budget explains.

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously by ``ght_reset_sync``. The interface specification says what a reset
of one domain alone does.

=========  ==================================================================
Domain     Reset source
=========  ==================================================================
sys        reset_n low, or pll_sys not locked
mem        sys reset, or pll_mem not locked
tx         sys reset, or pll_tx not locked
rx         sys reset, or RXC missing (a clk_sys counter sees no RXC toggle)
pix        sys reset, or PIXCLK missing (``ght_pix_monitor``), held until PIXCLK has run a full line
=========  ==================================================================

A reset of pix, mem, tx or rx reaches its FIFOs' other halves only through the
FIFOs' own handshakes, never as a direct reset of the other domain.

The sys reset drives about 3,300 register pins all over the device. On general
routing the router kept ripping up its trunk for other long nets and did not finish
(runs/route-stall-01), so the synchronizer's output goes through a global buffer
(DCCA) to every user. nextpnr gives a global net no delay, so the path from the
buffer to the registers is not timed. Its real delay is that of the clock spine,
which the capture clock also passes, so the release arrives about one clock-to-Q
and one timed hop to the buffer after the edge, well inside the 11.1 ns period. The
other domains' resets reach a few hundred pins at most and stay on general routing.

Crossings
---------

================================  ==========  ==========  ===================================================
Signal                            From        To          Method
================================  ==========  ==========  ===================================================
pixels and frame markers          pix         sys         ``ght_cdc_fifo``, capture FIFO
pix reset request                 sys         pix         ``ght_reset_sync`` (asynchronous assert)
PIXCLK activity                   pix         sys         toggle through ``ght_sync``
SRAM requests, five ports         sys         mem         ``ght_cdc_fifo`` a port
SRAM read data, five ports        mem         sys         ``ght_cdc_fifo`` a port
SRAM write completions            mem         sys         ``ght_cdc_fifo`` or ``ght_pulse_sync``, see the SRAM controller
memory reset event                mem         sys         ``ght_pulse_sync``
received frames                   rx          sys         ``ght_cdc_fifo`` with an end-of-frame marker
transmit frames                   sys         tx          ``ght_cdc_fifo`` with an end-of-frame marker
RXC activity, link status         rx          sys         ``ght_sync``
PLL lock bits                     async       sys         ``ght_sync``
EXPOSURE, ENC_A, ENC_B, TRIG      pins        sys         ``ght_sync``
reset_n                           pin         sys         ``ght_reset_sync``
================================  ==========  ==========  ===================================================

Every multi-bit value that crosses does so inside a FIFO entry or as a Gray-coded
pointer, never as loose bits. Quasi-static register values that other domains use
(the local MAC address in the receive filter) are carried across in a FIFO entry
or sampled through ``ght_sync`` and only used between packets, which the net unit
documents where it does this.

The routed delay of every crossing must stay below one period of the faster clock,
so a Gray-coded pointer never shows two changes at once. nextpnr does not analyse
paths between unrelated clocks against a constraint, so the bound is read from the
routed design with ``tools/cdc_report.py`` and recorded with each place-and-route
run. That tool does not exist yet.
