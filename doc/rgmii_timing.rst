RGMII interface timing
======================

The PHY link runs at 125 MHz with data on both clock edges, so each half period
(4.0 ns) carries one nibble. Transmit data and TX_CTL leave ODDRX1F cells on
clk_tx, and TXC leaves an ODDRX1F on clk_tx90, a copy of clk_tx from the same PLL
that is 90 degrees (2.0 ns) late. Every TXC edge therefore sits in the middle of a
data nibble when it leaves the device, the delayed-clock form that the PHY expects
when its own transmit delay is off. Receive data comes from the PHY with its
internal receive delay on, so RXC is already centred in each nibble at our pins,
and IDDRX1F cells on RXC take both halves.

Assumed figures
---------------

None of these comes from a datasheet at hand. The PHY figures are the usual RGMII
limits for the delayed-clock form, and the ECP5 figures are our estimates for
speed grade 8 with LVCMOS25. All must be checked against the chosen PHY and the
ECP5 data sheet before the board is released.

===========================================================  ==========  ==========
Parameter (assumed)                                          Min (ns)    Max (ns)
===========================================================  ==========  ==========
PHY setup of TXD and TX_CTL to TXC                           1.0
PHY hold of TXD and TX_CTL after TXC                         0.8
PHY RXD and RX_CTL valid before RXC (internal delay on)      1.2
PHY RXD and RX_CTL valid after RXC                           1.2
ECP5 skew between two ODDRX1F pads of bank 2                             0.3
ECP5 RXC pad to IDDRX1F clock, through the primary clock     2.0         3.0
ECP5 data pad to IDDRX1F input                               0.4         0.8
ECP5 IDDRX1F setup and hold                                  0.5 each
Board skew between clock and data traces                                 0.1
===========================================================  ==========  ==========

Transmit
--------

The data changes at the clk_tx edges and TXC 2.0 ns later, the same path out for
both.

==============================  ===========================  ==========
Check                           Sum                          Margin
==============================  ===========================  ==========
Setup at the PHY                2.0 - 0.3 - 0.1 - 1.0        0.6 ns
Hold at the PHY                 4.0 - 2.0 - 0.3 - 0.1 - 0.8  0.8 ns
==============================  ===========================  ==========

Receive
-------

At our pins each nibble is stable from 1.2 ns before to 1.2 ns after its RXC edge.
RXC reaches the IDDRX1F cells through the primary clock network, which delays it
by more than the data path, so the capture point moves late by 1.2 to 2.6 ns.

==============================  ===============================  ===========
Check                           Sum                              Margin
==============================  ===============================  ===========
IDDRX1F setup, worst case       1.2 + (2.0 - 0.8) - 0.5          1.9 ns
IDDRX1F hold, worst case        1.2 - (3.0 - 0.4) - 0.5          -1.9 ns
==============================  ===============================  ===========

The receive hold fails with these figures. The input cells need a delay on the
data inputs that matches the clock network (a DELAYG in the centred mode that the
ECP5 provides for this case), or the PHY's receive delay must be turned off so
that the clock network's own delay centres RXC in the data. Neither is built, and
the simulation cannot show it because the models have no pad or network delay.
This is listed as a known issue.
