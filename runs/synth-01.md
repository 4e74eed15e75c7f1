# Synthesis 01 and pack: first whole design

Commit 0e01f68 (the top with every unit then built), `make synth` then
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --pack-only` on
`constraints/ght_top.lpf`. Synthesis took 10 min 40 s on one core.

```
    64373   LUT4
     5799   CCU2C
      538   TRELLIS_DPR16X4
    36581   TRELLIS_FF
      179   DP16KD
       67   MULT18X18D
       65   ODDRX1F
       41   IDDRX1F
        3   EHXPLLL
```

Counting each CCU2C as two LUTs, that is about 76,000 LUTs of the device's 83,640,
against a budget of 49,300. Synthesizing units alone showed where it went:

| Unit | LUT4 | CCU2C | Budget (LUTs) |
| --- | --- | --- | --- |
| one accumulator group (8 lane FIFOs, crossbar, 12 banks) | 17,177 | 528 | about 4,000 |
| peak search | 1,480 | 528 | 2,500 |
| SRAM controller | 678 | 90 | 1,500 |
| frame writer | 867 | 177 | 1,200 |
| template store | 639 | 53 | 1,500 |

The three accumulator groups hold two thirds of the design. The crossbar's
same-word combine compares each bank's chosen slot with all 16 window slots of its
group and adds up to 16 weights a field. The vote-stream study then showed that
tail merge alone accepts 1.000 pairs per lane per clock at FIFO depth 8 (lowest
4,096-clock window 0.998), so the combine was dropped and the accumulator is being
reworked (doc/vote_path.rst).

Packing failed:

```
ERROR: IOLOGIC 'sram_dq[9]$tr_io$IOL' has conflicting clocks 'clk_mem' and 'clk_mem_rd'
```

An ECP5 I/O cell has one clock for its input and output registers. The data pins
launched write data from ODDRX1F on clk_mem and captured read data with IDDRX1F on
the phase-shifted clk_mem_rd. The capture now takes the falling-edge sample of an
IDDRX1F on clk_mem (180 degrees instead of 162), which leaves 1.55 ns of setup and
0.75 ns of hold in the SRAM timing budget, and clk_mem_rd is gone.

Not checked in this run: placement, routing and timing.
