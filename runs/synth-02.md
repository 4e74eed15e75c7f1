# Synthesis 02 and pack: the design fits

Commit a6a31e3 (accumulator second version, no combine), `make synth pack`.
Synthesis took 428 s.

```
    42363   LUT4
     4985   CCU2C
      550   TRELLIS_DPR16X4
    39260   TRELLIS_FF
      180   DP16KD
       64   MULT18X18D
```

nextpnr's pack:

```
Info:          TRELLIS_IO:     109/    365    29%
Info:                DCCA:       6/     56    10%
Info:              DP16KD:     180/    208    86%
Info:          MULT18X18D:      64/    156    41%
Info:             EHXPLLL:       3/      4    75%
Info:             IOLOGIC:      70/    224    31%
Info:          TRELLIS_FF:   39260/  83640    46%
Info:        TRELLIS_COMB:   58922/  83640    70%
```

| Run | Logic cells | Fits |
| --- | --- | --- |
| synth-01, first accumulator | 83,909 | no (100.3%) |
| synth-02, second accumulator | 58,922 | yes (70%) |

The accumulator's three groups still take about 30,600 LUT4 against their budget
of 12,000, most of it in the 16-to-12 slot multiplexers of the crossbars, so the
design is about 20% above the requirements' estimate of 49,300 LUTs. The lane
count, cell width and bank count were not changed to win it back.
