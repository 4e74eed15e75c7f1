# Accuracy run 05: final settings

Refinement uses windows 24, 8, 4, 1 px, angle tolerances 16, 10, 10, 12 codes and
two candidates a search, with DETECT_THRESHOLD 130. This is `make -C model accuracy`
with the defaults.

    ght_accuracy --threads 15 --list

```
part scenes 1000: located 981 (98.1%), not reported 17, true peak among four 988
error of reported poses (median, 95th, 99th): position 0.059 0.165 0.396 px, rotation 0.049 0.180 0.325 deg, scale 0.0003 0.0014 0.0036
empty scenes 1000: reported 1 (0.1%), best score median 75, 99th 110, max 130
part scene best score median 239, min 62
edge density: mean 7.08%, sd 1.45%, min 3.44%, max 10.67%
contour occluded in part scenes: mean 21.5%, min 20.0%, max 28.5%
refinement words for four peaks: mean 14234, max 18380 (budget 28000)
accuracy: PASS
```

Both targets hold, 98.1% located against 97% and 0.1% reported against 1%. The run
took 3 min 39 s on 15 threads, and a second run gave the same figures.

Of the 19 part scenes that miss, 12 have no peak near the truth among the four (the
part is too damaged by occlusion and by bright clutter under its rim), 5 have a
near peak whose refinement stays below the threshold, and 2 are found just outside
the tolerance (seed 1458 at 1.03 px, seed 1952 at 1.38 px and 1.12 degrees). The
one empty scene reported (seed 500496) scores exactly 130.

`make -C model accuracy-ci` runs the first 100 seeds of each list on 4 threads in
40 s and gave 99.0% located, no empty scene reported, and edge densities of 6.73%
(SD 1.40%) for the 100 part scenes and 6.98% (SD 1.48%) for the 100 empty ones.

The RTL equivalence on these scenes is not checked here, and the rectangular plate
and lever results were not repeated with the final refinement settings.
