SRAM interface timing
=====================

The SRAM runs from clk_mem at 133.33 MHz (T = 7.5 ns). We forward the clock
through an ODDRX1F with D0 = 1 and D1 = 0, so ``sram_clk`` leaves the pad like any
other output of the bank. Every other output (address, control, write data and
``sram_oe_n``) also leaves from an ODDRX1F, but with D0 holding the value already on
the pin and D1 the new one. The pins therefore change on the falling edge of
clk_mem, and each SRAM clock edge lands in the middle of a half-period-wide window
on either side. Because clock and data take the same path out of the device, only
the pin-to-pin skew of the bank enters the write budget.

Read data is captured by IDDRX1F cells on clk_mem, which take the falling-edge
sample, half a period (3.75 ns) after the rising edge. An ECP5 I/O cell has a
single clock for its input and output registers, and the data pins already launch
write data from ODDRX1F cells on clk_mem, so a separate phase-shifted capture clock
cannot be used on the same pins (nextpnr refuses the packing with "conflicting
clocks"). The next rising edge of clk_mem takes the word into the fabric, so a
read returns six clk_mem clocks after it is issued.

The data pads are split in the controller into ``dq_out``, ``dq_oe`` and ``dq_in``,
and the top level holds the BB cells. ``dq_oe`` comes from a fabric flop on the
falling edge, since only the data path has an I/O register here. The top must place
that flop next to the data pads.

Assumed figures
---------------

None of these figures comes from a datasheet at hand. The SRAM figures are typical
of 133 MHz pipelined ZBT parts, and the ECP5 figures are our estimates for speed
grade 8 with LVCMOS33 outputs. All of them must be checked against the chosen part
and the ECP5 data sheet before the board is released.

=================================================  ==========  ==========
Parameter (assumed)                                Min (ns)    Max (ns)
=================================================  ==========  ==========
SRAM clock to output valid (tKQ)                               4.2
SRAM output hold after clock (tKQX)                1.5
SRAM clock to output on (tKQLZ)                    1.0
SRAM clock to output off (tKQHZ)                               3.0
SRAM setup of address, control and data (tS)       1.5
SRAM hold of address, control and data (tH)        0.5
ECP5 ODDRX1F clock to pad (tCO)                    2.5         4.0
ECP5 skew between two ODDRX1F pads of a bank                   0.3
ECP5 ``dq_oe`` flop to pad enable, against tCO                 0.5
ECP5 IDDRX1F setup at the pad                      0.5
ECP5 IDDRX1F hold at the pad                       0.5
Board trace, each way                              0.5         0.5
=================================================  ==========  ==========

Write direction
---------------

Address, control and write data change half a period after the forwarded clock
edge that they follow, and the SRAM samples them half a period later. With the bank
skew against us in both directions:

==============================  ===========================  ==========
Check                           Sum                          Margin
==============================  ===========================  ==========
Setup at the SRAM               3.75 - 0.3 - 1.5             1.95 ns
Hold at the SRAM                3.75 - 0.3 - 0.5             2.95 ns
Setup, first write after idle   3.75 - 0.5 - 1.5             1.75 ns
==============================  ===========================  ==========

The last row covers a write whose data pins have to be switched on by ``dq_oe``,
so the enable flop is in the path instead of the data cell.

Read direction
--------------

Take the clk_mem edge E that makes the SRAM edge after the read's address edge.
The SRAM drives the word from that edge on, and the word is seen at the FPGA pads
from E + 4.0 + 0.5 + 4.2 + 0.5 = E + 9.2 ns (slow clock out, slow data) until
E + 7.5 + 2.5 + 0.5 + 1.5 + 0.5 = E + 12.5 ns (fast clock out, next edge's output
hold). The window is 3.3 ns wide. The falling edge of clk_mem captures at
E + 7.5 + 3.75 = E + 11.25 ns.

==============================  ===========================  ==========
Check                           Sum                          Margin
==============================  ===========================  ==========
IDDRX1F setup                   11.25 - 9.2 - 0.5            1.55 ns
IDDRX1F hold                    12.5 - 11.25 - 0.5           0.75 ns
IDDRX1F output to fabric        one clk_mem period           timed by nextpnr
==============================  ===========================  ==========

The hold margin is the smaller one. A capture point that is not a clock edge would
need a delay cell (DELAYF) on every data input, which we have not tried.

Bus turnaround
--------------

The part needs no idle cycle between reads and writes, but our falling-edge launch
puts the write data on the bus until 3.75 ns after the SRAM edge that takes it. The
SRAM's read data turns on 1.0 ns after an edge, so a read issued on the clock after
a write would meet our drivers for up to 2.75 ns. The arbiter holds such a read
back by one clock, which leaves 4.25 ns between our drivers turning off and the
SRAM turning on.

The other order needs a gap too. Our write data turns on at a falling edge of
clk_mem, which is also the edge that captures a read, so a write issued right after
a read would drive the bus while the read is being taken. The top-level testbench
showed it: about one read in twenty came back as an undriven bus. The arbiter holds
a write back by one clock after a read as well, which moves our drivers a full
period past the capture. ``sram_oe_n`` is high only while we drive write data, as
an extra guard.

The gap costs one clock at each change between reads and writes. At the worst mix
of alternating single writes and reads that is half the raw rate, 66.7 M words a
second, still above the 93.3 M / 2 = 46.7 M words a second that the specification
allows itself.

Reset and start-up
------------------

The output cells come out of configuration at zero, so ``sram_ce_n`` and
``sram_we_n`` would look like a write. We keep the forwarded clock low until the
first memory reset has ended, by which time both pins are high. A later memory
reset stops the issue stage only, and accesses already on their way to the SRAM
run to the end, so a write never completes with an undriven bus.

Verification
------------

The testbench drives the controller against a ZBT model with the figures of the
table above. It checks setup and hold of every sampled input, that write data is
driven across exactly the second edge after its address and at no other edge, and
that the controller and the SRAM never drive the bus at once. The read return
delay outside the SRAM (clock out, both traces and the input pad) is simulated at
3.5 ns and 5.0 ns, the two ends of the budget above.
