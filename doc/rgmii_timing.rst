RGMII interface timing
======================

The PHY link runs at 125 MHz with data on both clock edges, so each half period
(4.0 ns) carries one nibble. Transmit data and TX_CTL leave ODDRX1F cells on
clk_tx, and TXC leaves an ODDRX1F on clk_tx90, a copy of clk_tx from the same PLL
that is 90 degrees (2.0 ns) late. Every TXC edge therefore sits in the middle of a
data nibble when it leaves the device, the delayed-clock form that the PHY expects
when its own transmit delay is off. Receive data comes from the PHY with its internal receive delay off, so RXC changes
with the data at our pins. RXC reaches the IDDRX1F cells through the primary clock
network, and that network's insertion delay places each capture edge inside the
nibble. The board must strap the PHY for this mode.

Assumed figures
---------------

None of these comes from a datasheet at hand. The PHY figures are the usual RGMII
limits, with the transmit side in the delayed-clock form and the receive side with
the PHY's delay off, and the ECP5 figures are our estimates for
speed grade 8 with LVCMOS25. All must be checked against the chosen PHY and the
ECP5 data sheet before the board is released.

===========================================================  ==========  ==========
Parameter (assumed)                                          Min (ns)    Max (ns)
===========================================================  ==========  ==========
PHY setup of TXD and TX_CTL to TXC                           1.0
PHY hold of TXD and TX_CTL after TXC                         0.8
PHY skew of RXD and RX_CTL to RXC (receive delay off)        -0.5        0.5
PHY RXC high or low time (45 to 55% duty)                    3.6         4.4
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

RXC may run at 45 to 55% duty, so the shorter nibble lasts 3.6 ns. With the board
skew the data at our pins changes up to 0.6 ns either side of an RXC edge, so that
nibble is stable from 0.6 ns to 3.0 ns after its edge. The clock network and the
data pads sit on one die and are slow or fast together, so we take both at the
same corner: 3.0 ns of insertion delay with 0.8 ns of pad delay (slow), and 2.0 ns
with 0.4 ns (fast).

==============================  ===============================  ===========
Check                           Sum                              Margin
==============================  ===============================  ===========
IDDRX1F setup, slow corner      3.0 - 0.5 - (0.6 + 0.8)          1.1 ns
IDDRX1F hold, slow corner       (3.0 + 0.8) - 3.0 - 0.5          0.3 ns
IDDRX1F setup, fast corner      2.0 - 0.5 - (0.6 + 0.4)          0.5 ns
IDDRX1F hold, fast corner       (3.0 + 0.4) - 2.0 - 0.5          0.9 ns
==============================  ===============================  ===========

The same sums hold on both edges of the DDR capture. The margins rest on the
pairing of corners. If the clock insertion and the pad delay could sit at opposite
ends of their ranges, the hold margin on the short nibble would be -0.1 ns
(3.0 + 0.4 - 3.0 - 0.5), with no capture point that passes. A DELAYF on the data
inputs, set from a register, would let the capture be trimmed on the board, and
it is not built. With the PHY's receive delay on, the same figures give a hold
margin of -1.9 ns at 4.0 ns nibbles (1.2 - (3.0 - 0.4) - 0.5), because the clock
network then adds its delay to a clock that is already centred. That was the first
form of this interface, and it is why the delay is off. The simulation models have
no pad or network delay, so none of these margins can be seen in the testbench.
