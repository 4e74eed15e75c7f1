# Accuracy run 02: rectangular plate on the full lists

Every empty scene that scored high had fitted the plate onto an axis-aligned bar or
a rectangular patch. The fitted rotation sat 7.5 degrees from its bin centre, so on
0, 90, 180 or 270 degrees. Straight sides carry about three quarters of the
plate's table points, and a rectangle of clutter matches most of them.

We added a sweep to `ght_accuracy`, which runs every scene once and then reports the
located and false rates for each threshold. We also stopped a pose from being found
when its refined scale leaves 0.85 to 1.15, since one empty scene had slid to 0.75.

    ght_accuracy --threads 15 --sweep --list

```
threshold located% false%
180 95.4 2.1
190 94.1 0.9
200 92.4 0.4
part scenes 1000: located 924 (92.4%), not reported 71, true peak among four 990
empty scenes 1000: reported 4 (0.4%), best score median 107, 99th 190, max 220
```

At the lowest threshold with at most 1% false reports, 94.1% of the part scenes were
located against 97% required. The ceiling with no threshold was 97.7%. Narrow last
windows with a wider angle tolerance helped (95.7% on the first 300 seeds with
windows 24, 8, 4, 1 and tolerances 16, 10, 10, 12) but did not close the gap.

Next we changed the part, not the clutter.
