# Accuracy run 04: hexagonal plate

The part in `tests/cases/part.txt` is now a hexagonal plate of the same size, with
slanted sides, a hole of 20 px radius and a notch in the lower side. It keeps
straight sides, which give sharp peaks, but no right-angled corner, so a rectangle
of clutter lines up with one or two sides at most.

    ght_accuracy --threads 15 --sweep --windows 24,8,4,1 --tolerance 16,10,10,12 --list

```
threshold located% false%
110 98.3 0.9
120 98.2 0.1
130 98.1 0.1
140 97.8 0.0
200 94.6 0.0
part scenes 1000: located 946 (94.6%), not reported 53, true peak among four 988
empty scenes 1000: reported 0 (0.0%), best score median 75, 99th 110, max 130
```

| Part | Threshold | Located | Empty reported |
| --- | --- | --- | --- |
| rectangular plate (run 02) | 190 | 94.1% | 0.9% |
| lever (run 03) | 145 | 95.4% | 0.4% |
| hexagonal plate | 130 | 98.1% | 0.1% |

We took DETECT_THRESHOLD 130, which leaves room on both sides, and made these
windows and tolerances the defaults. Note that the register resets to 200, where
only 94.6% are located, so the host must write 130 for this part.
