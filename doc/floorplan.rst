Floorplan
=========

The locator fills 69% of the logic cells and 185 of the 208 EBR of the LFE5U-85F.
Only the accumulator is placed by hand. ``flow/floorplan.py`` binds its 144 bank
EBR, the 48 of each scale group to one EBR row, and nextpnr-ecp5's static placer
(``--placer static``) places everything else around them and around the pins of
the LPF.

Positions are tile coordinates as nextpnr names its sites (``X58/Y22/EBR0``). X
counts columns from the left edge (0 to 126) and Y counts rows from the top edge (0
to 95), so the sensor's bank 0 is at Y0, the SRAM's banks at X0 and the PHY's bank
at X126.

Device
------

The hard blocks of the device lie in rows across its whole width:

=====================  ===================================  ========  ====================
Resource               Where                                Sites     Used in pnr-13
=====================  ===================================  ========  ====================
EBR (DP16KD)           rows Y22, Y46, Y70 and Y82           52 a row  185 of 208
Multipliers            rows Y10, Y34 and Y58                52 a row  70 of 156
Logic cells            every logic tile                               57,972 of 83,640
Registers              every logic tile                               48,583 of 83,640
PLLs                   the four corners                     4         3
Global networks                                             16        7
I/O                    around the edge                      365       109
=====================  ===================================  ========  ====================

On each EBR row the 52 EBR come in 13 blocks of four, one EBR on every second
column of a block: X4 to X10, X13 to X19, X22 to X28, X31 to X37, X40 to X46, X49 to
X55, X58 to X64, X69 to X75, X78 to X84, X87 to X93, X96 to X102, X105 to X111 and
X114 to X120. The centre columns X65 to X68 have none. The figures of the last
column are those of pnr-13 (commit 1d7b78a). Of its EBR the accumulator takes 144,
the lanes 16, the front end 8, the refinement 5, the frame writer and the network 4
each, the register file 2, and the result queue and the template store one each.
The lanes use 64 multipliers and the refinement 6. The specification's device
budget has 192 EBR and 72 multipliers.

The bound rows
--------------

``flow/pnr.sh`` runs ``flow/floorplan.py`` as nextpnr's ``--pre-place`` script,
after packing and before placement. For group ``g`` it takes row
``EBR_ROWS[g]`` and puts the four EBR of bank ``b`` (``memory.0.0`` to
``memory.0.3``) into block ``b`` of that row, EBR ``p`` at column
``BLOCK_COLUMNS[b] + 2p``:

=====  =====  =====  ===========  ===========  ===========  ===========  ==============
Group  Scale  Row    Cluster 0    Cluster 1    Cluster 2    Cluster 3    Last block
=====  =====  =====  ===========  ===========  ===========  ===========  ==============
0      0.9    Y22    X4 to X28    X31 to X55   X58 to X84   X87 to X111  X114 to X120
1      1.0    Y46    X4 to X28    X31 to X55   X58 to X84   X87 to X111  X114 to X120
2      1.1    Y70    X4 to X28    X31 to X55   X58 to X84   X87 to X111  X114 to X120
=====  =====  =====  ===========  ===========  ===========  ===========  ==============

Bank ``b`` belongs to cluster ``b div 3``, so the 12 EBR of a cluster sit side by
side and the cluster's queues, C register and three arbiters can gather over them.
Every one-clock loop of the vote path stays inside one cluster (vote path, "Fifth
version: queues at bank clusters"), and this keeps it short. Cluster 2 spans the
centre columns. The last block of each row is not bound.

The script binds with ``STRENGTH_USER``, and the static placer treats every bound
cell as fixed. It binds those 144 EBR and nothing else. The other 41 EBR, all 70
multipliers, the logic and registers, the PLLs and the global buffers are left to
the placer, and the pins are fixed by the LPF. The script finds the EBR by their
netlist names
(``accumulator.g_group[g].u_group.g_cluster[c].u_cluster.g_bank[k].u_bank.memory.0.p``),
so a change to the accumulator's hierarchy must change the name in the script with
it, as commit 63279c6 did when the banks moved into clusters. A name that does not
match stops nextpnr before placement with a Python ``KeyError`` (exit code 125),
so a stale floorplan cannot pass unnoticed. We checked this with a misspelt name on
the netlist of pnr-13.

Where the placer put the units
------------------------------

.. figure:: ../runs/pnr-13/placement-seed1.png
   :alt: Placement of seed 1 of pnr-13, one block a tile, coloured by top-level instance

   Seed 1 of pnr-13 (commit 1d7b78a), drawn by ``tools/placement_png.py --depth 1``
   from the routed netlist. Y0 is the top edge.

The picture has one block a tile, coloured by the top-level instance that owns most
of the tile's cells. ``tools/placement_png.py`` gives the 15 instances with the most
cells a colour each, in order of cell count, draws the rest grey, and prints the
legend on its standard output, one line a colour. The lanes differ by a few tens of
cells, so their colours change from one netlist to the next, and a picture can only be
read with the legend of the run that drew it. pnr-13 did not keep its legend. We
placed the netlist of pnr-13 again with the command of ``flow/pnr.sh``, seed 1 and
``--no-route``, and the picture drawn from that placement equals the committed one
byte for byte. The legend and the positions below come from that placement, so they
are those of pnr-13's seed 1. The ranges are the 10th and 90th percentiles of the
unit's cell positions.

============  ========================  ======  =========  ========
Unit          Colour (RGB)              Cells   X          Y
============  ========================  ======  =========  ========
accumulator   red (230, 25, 75)         52,257  13 to 101  8 to 85
refine        green (60, 180, 75)       9,218   14 to 115  59 to 91
frontend      yellow (255, 225, 25)     5,033   26 to 123  35 to 85
net           blue (0, 130, 200)        4,784   38 to 121  12 to 56
frame_ctrl    orange (245, 130, 48)     2,676   13 to 52   13 to 40
lanes[1]      purple (145, 30, 180)     2,517   58 to 79   9 to 77
lanes[0]      cyan (70, 240, 240)       2,513   39 to 69   11 to 79
lanes[4]      magenta (240, 50, 230)    2,506   51 to 70   16 to 89
lanes[2]      lime (210, 245, 60)       2,498   91 to 116  6 to 81
lanes[3]      pink (250, 190, 212)      2,496   48 to 86   18 to 74
lanes[5]      teal (0, 128, 128)        2,495   70 to 114  19 to 71
lanes[6]      lavender (220, 190, 255)  2,494   91 to 123  19 to 84
lanes[7]      brown (170, 110, 40)      2,478   79 to 103  21 to 79
sram_ctrl     maroon (128, 0, 0)        2,384   5 to 35    50 to 79
frame_writer  mint (170, 255, 195)      2,251   3 to 21    54 to 83
table_store   grey (128, 128, 128)      1,238   22 to 36   19 to 66
result        grey                      1,205   29 to 53   19 to 40
regs          grey                      828     43 to 122  12 to 26
edge_reader   grey                      307     12 to 49   26 to 57
sensor_i2c    grey                      302     9 to 117   2 to 21
trigger       grey                      300     3 to 39    13 to 28
capture       grey                      157     28 to 33   53 to 60
============  ========================  ======  =========  ========

Accumulator
~~~~~~~~~~~

Each group's logic lies in a band along its own row: group 0 from Y4 to Y25 around
Y22, group 1 from Y30 to Y47 just above Y46, and group 2 from Y68 to Y91 along and
below Y70. Each cluster sits over its own EBR (in group 1, cluster 0 at X3 to X21
and cluster 3 at X90 to X110), which is what the binding is for. The peak search
reads all three rows and sits between them near the middle (X28 to X83, Y31 to
Y52). The groups take about 16,200 cells each, and they are most of the red.

Lanes and the multiplier rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes' 64 multipliers and the refinement's six are placed by nextpnr on the
multiplier rows. In seed 1 row Y58 is full (46 lane multipliers and the
refinement's six), row Y34 has the other 18 and row Y10 is empty. The placer does
not keep a lane's eight multipliers together. Lane 2's lie between X4 and X115 on
Y58 while its logic is at X91 to X116, so some of its products cross most of the
device. The lane therefore registers each product once more after the multipliers
(stage 6b, commit 1d7b78a), which pnr-12 called for when a product of lane 7 took
5.33 ns out to its multiplier and 3.95 ns back. Every lane feeds all three groups,
and each lane's logic spans 50 to 75 rows across the group rows. The lanes' table
copies and cosine ROMs are on row Y82, apart from lane 5's, which are in the last
blocks of rows Y22 and Y46.

Front end
~~~~~~~~~

The front end does not sit beside the sensor bank. The placer put the Canny's
eight EBR in spare sites at the right-hand ends of the EBR rows (X96 to X120 on
Y22, Y46, Y70 and Y82) and its 4,430 cells beside them at the right edge (X114 to
X123, Y35 to Y85). Most of its other 600 cells, the geometry checks and pixel
counters, sit on the left with the capture FIFO (X26 to X32, Y53 to Y61) and the
frame writer. Pixels therefore go from the pads at the top (X42 to X65, Y0) down to the
capture FIFO in clk_pix, across the device to the Canny in clk_sys, and back across
as edges to the frame writer. Only the sensor I2C master and the PIXCLK monitor
stay near the top. pnr-07 found the Canny at the right edge too. No front-end path
is among the worst paths of pnr-13, and sen_pixclk has at least 115.7 MHz on every
seed against its 25 MHz constraint, so it has been left there.

SRAM controller and frame writer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM controller's ports are on the left beside bank 6 (X5 to X35, Y50 to Y79),
where the data and control pins are (Y50 to Y86). The address pins are in bank 7,
Y11 to Y26, 25 to 50 rows above the controller, and clk_mem still has 169.7 MHz or
more on every seed of pnr-13 against 133.33 MHz. The frame writer is at the left
edge below the controller (X3 to X21, Y54 to Y83), with its four EBR at the left
end of row Y82.

Network
~~~~~~~

The MACs, the RGMII receive and the packet units are at the upper right (X87 to
X124, Y8 to Y32), beside bank 2, whose PHY pins are at Y29 to Y44. The command
parser and the readback reach towards their clients in the middle (X17 to X95).
Most of the register file is at the top right with them (Y12 to Y26).

Refinement and the rest
~~~~~~~~~~~~~~~~~~~~~~~

The refinement takes the bottom third (Y59 to Y91), with its solver on the right and
its search and SRAM port at the lower left below the SRAM controller. Four of its
five EBR are on row Y82. The frame control is at the upper left (X13 to X52, Y13 to
Y40), with the result unit and the edge reader near it, and the trigger unit sits beside
the trigger pins of bank 7 (X3 to X39, Y13 to Y28). nextpnr put pll_tx at the
upper-left corner (X1/Y4), whose PLL has CLK25's ball as its dedicated input,
pll_mem at the upper right (X125/Y4) and pll_sys at the lower left (X2/Y94).

Why the rows are bound
----------------------

Without a floorplan (pnr-01, the accumulator's second version) the placer spread
the three groups over two thirds of the device. Each group's crossbar moved 26-bit
entries from 16 window slots to 12 banks every clock, and neither router finished
(router1 had 162,736 of 257,863 arcs left after 4,340 s). With each group's EBR
bound to one row (pnr-02), the placed wirelength of the same netlist fell from
654,487 to 541,273 and router1 finished in 3,917 s. Three of the device's four EBR
rows take one group each, which leaves 52 sites for a group's 48 EBR, and row Y82
is left to the other units.

The binding did not settle the rest by itself. route-stall-01 traced the router1
stalls of the third version to ``rst_sys``, a 3,329-pin reset routed in the fabric,
which now rides a global buffer. The router2 congestion it found sat around the
middle of group 1's row, where the placer had put the group's crossbar 9 to 20 rows
off the row on the multiplier row Y58 among the lanes. The fourth version replaced
the crossbar with queues and a cluster register beside every three banks, which the
block order keeps side by side. It also filled 90% of the logic cells, and no seed
routed (pnr-08) with the same floorplan, so the floorplan cannot make up for size.
The fifth version came back to 57,637 cells and routed on every seed (pnr-09).
Later runs fixed single paths that the placement made long: cluster registers that
synthesis had merged across three rows (pnr-10, kept apart since commit e80add7)
and a lane product placed far from its registers (pnr-12).

==============  ================================  ============  ======================================================================
Run             Netlist                           Logic cells   Result
==============  ================================  ============  ======================================================================
pnr-01          second version, no floorplan      58,922        placed wirelength 654,487, routing never finished
pnr-02          second version, rows bound        58,922        placed wirelength 541,273, router1 done in 3,917 s (not timing driven)
pnr-02          third version, rows bound         49,657        seed 1 routed in 1,154 s, clk_sys 64.8 MHz
route-stall-01  third version, reset on a global  not recorded  seeds 1 and 2 routed in 1,444 and 1,121 s, clk_sys 80.0 and 81.1 MHz
pnr-08          fourth version                    75,660        no seed routed, stopped after 50 to 57 minutes of routing
pnr-09          fifth version                     57,637        every seed routed in 665 to 746 s, clk_sys 77.7 to 84.4 MHz
pnr-13          commit 1d7b78a                    57,972        every seed routed in 517 to 589 s, clk_sys 86.7 to 95.2 MHz
==============  ================================  ============  ======================================================================

Adding a unit
-------------

In seed 1 of pnr-13 these resources are free:

===========  ======  ===============================================================================
Resource     Free    Where
===========  ======  ===============================================================================
EBR          23      all on row Y82 (X4 to X93). Rows Y22, Y46 and Y70 are full.
Multipliers  86      52 on row Y10 and 34 on row Y34. Row Y58 is full.
Logic cells  25,668  anywhere, but see the placer's room below
Registers    35,057  anywhere
PLL          1       the lower-right corner
Globals      9       of 16
Plain I/O    75      33 in bank 0 (1.8 V), 25 in bank 2 (2.5 V), 8 in bank 6 and 9 in bank 7 (3.3 V)
===========  ======  ===============================================================================

Banks 1, 3 and 4 carry no pin (pin and bank plan).

The last blocks of the three group rows are not bound, but the placer fills them
with EBR of the front end, the network, the register file, the refinement and lane
5. The free EBR are then all on row Y82 at the bottom, and a new unit's EBR will
mostly land there, whatever its logic is near. To give it a site on a group row, bind it in ``flow/floorplan.py`` to the
last block of that row (the script's spare 13th entry of ``BLOCK_COLUMNS``), and the
EBR now there move to Y82.

The placer's room is smaller than the free cells suggest. The static placer pads
each kind of cell with spacers up to 70% of its sites, so that the design spreads
evenly. In this placement the logic cells stand at 69.31% before padding and needed
575 spacers, the registers at 58.09% and the multipliers at 44.87%. A unit of more
than about 600 logic cells takes the logic past the target, and from there no
spacers are added. At 90% (pnr-08) no seed routed, and nothing between 69% and
90% has been tried, so where routing starts to fail is not known. A larger unit
needs a closure run of its own.

The 32 table slots take no EBR, because they stay in SRAM, where the map holds 32
slots of 512 words. ``TABLE_SELECT`` reaches slots 0 to 15 and the trigger code, with
CONTROL's table-from-trigger bit, all 32. The template store keeps one table in its
single staging EBR (512 x 36), and each lane one copy of the active table, whatever
the number of slots. Holding 32 tables on the device would take 32 EBR, nine more
than are free.

The floorplan script itself needs a change only for these reasons:

- the accumulator's hierarchy or EBR names change (the script stops on a name it
  cannot find),
- a group row gains or loses banks, in which case ``BLOCK_COLUMNS`` and the bank
  loop must follow the new count (a fourth group does not fit: it would need 48 more
  EBR against 23 free),
- a unit must sit on a particular row or keep its hard blocks together. route-stall-01
  proposed binding each lane's eight multipliers as one block, so that the lane
  gathers around them. That has not been tried, and row Y58 has exactly the 52
  sites the lanes and the refinement now use there.

Not checked here
----------------

Only seed 1 of pnr-13 was placed again, so the positions of the other seeds are not
known. The free-resource table and the use of the last blocks are seed 1's, and
another seed or netlist can put the free EBR elsewhere on the rows. No routed run was
made for this document.
