# Accuracy run 01: clutter density

The first renderer gave far too few edges, so we raised the clutter until the mean
edge density at the default thresholds (1200/2400) came to about 7%. The part was a
rectangular plate 190 x 120 px with a chamfered corner, a hole and a notch, and
refinement used windows 24, 8, 4, 3 px with tolerances 16, 10, 8, 8 codes and
DETECT_THRESHOLD 200.

    ght_accuracy --scenes 100 --threads 14 --list

| Clutter objects | Textured share | Patch size | Density mean | SD | Located | Empty reported |
| --- | --- | --- | --- | --- | --- | --- |
| 22-34 | 35% | 25-90 px | 3.10% | 1.03% | 100% | 0% |
| 44-60 | 45% | 25-90 px | 5.04% | 1.22% | 100% | 0% |
| 58-74 | 45% | 25-90 px | 5.89% | 1.24% | 100% | 0% |
| 62-78 | 45% | 30-110 px | 6.91% | 1.55% | 100% | 0% |

With 62 to 78 objects the 100 part scenes scored 222 at least and the empty ones
184 at most. That separation came from the part always being the brightest object
in the frame. We then let one clutter object in five be as bright as the part
(600 to 950), and located scenes fell to 81.5% on 200 scenes. One in ten gave 94.0%
with 0.5% empty reports, and we kept that as the renderer from here on.

```
part scenes 200: located 188 (94.0%), not reported 11, true peak among four 198
empty scenes 200: reported 1 (0.5%), best score median 109, 99th 190, max 202
edge density: mean 7.04%, sd 1.38%, min 3.46%, max 10.67%
```

Next we looked at why part scenes failed to reach the threshold and why empty ones
came close to it.
