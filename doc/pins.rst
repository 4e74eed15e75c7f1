Pin and bank plan
=================

The sensor takes the top side, the PHY the right side and the SRAM the left side,
each at the voltage its part needs. The plan is fixed from here on, and closure is
done on it unchanged.

=====  ======  ========  ============================================================
Bank   Side    VCCIO     Use
=====  ======  ========  ============================================================
0      top     1.8 V     sensor (16 pins), PIXCLK on PCLKT0_0 (C17)
1      top     1.8 V     unused, kept at the voltage of its side
2      right   2.5 V     RGMII PHY, MDIO and PHY reset (15 pins), RXC on PCLKT2_0 (P27)
3      right   2.5 V     unused, kept at the voltage of its side
6      left    3.3 V     SRAM clock, data, byte enables and control (47 pins)
7      left    3.3 V     CLK25 on ULC_GPLL0T_IN (C5), SRAM address (19), encoder, triggers, strobe, reset and LEDs
8      bottom  3.3 V     configuration
4      bottom  \-        unused
=====  ======  ========  ============================================================

``tools/pinplan.py`` holds the plan as a table of ports, banks and required clock
functions. It reads the package's balls from the Trellis database
(``ECP5/LFE5U-85F/iodb.json``), places each bus on the plain I/O nearest its bank's
clock ball, and writes ``constraints/ght_top.lpf`` and the table below. Run without
``--write``, it checks the LPF: every ball is in the CABGA756 package and in its
planned bank, no ball is used twice, each I/O standard matches its bank's VCCIO,
the clock inputs sit on their clock balls, and every port of ``ght_top`` has a ball
and a standard. CI runs that check.

Balls
-----

.. include:: pin_table.rst
