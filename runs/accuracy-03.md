# Accuracy run 03: lever-shaped part

We tried a lever, a solid circle of 50 px radius joined to a tapered tab with a
notch, and a hole of 20 px radius off the circle's centre:

```
solid circle -45 0 50
solid polygon -45 -42  70 -30  95 -5  95 22  75 34  40 35  40 16  20 16  20 37  -45 42
hole circle -50 -5 20
```

    ght_accuracy --threads 15 --sweep --part lever.txt

```
threshold located% false%
140 95.6 1.5
145 95.4 0.4
part scenes 1000: located 900 (90.0%), not reported 98, true peak among four 968
empty scenes 1000: reported 0 (0.0%), best score median 72, 99th 145, max 175
```

Empty scenes scored much lower, but the part itself lost out in two ways. No peak
near the truth was among the four in 3.2% of the scenes (1.0% for the plate), and
in some others refinement stopped at a wrong pose near the truth (seed 1103 ended
7.8 px and 7.2 degrees off with a score of 123). The ceiling fell to
96.2%, so this part was dropped.
