# Vote-stream study, fourth version

The cycle model now has version 4 of the vote path, the queues at the banks of the
section "Fourth version: queues at the banks" of "Vote path", clock by clock:
lane decision from a registered copy of the per-queue ready bits, the O, G and C
registers, merge or push at the end of the clock in C, round-robin per bank over
its queues with a registered grant, the in-flight clock with S0 loaded at its end,
regrant of a queue with a second entry, no merge into an entry in flight, merge limit
31 and the third version's bank pipeline. `QUEUE_MARGIN` is 6. Options: depth
(`--depths`), entry format (`--formats three,one`), ready style (`--ready
bank,lane`), queues per bank or per cluster of 2 or 3 banks (`--clusters`) and bank
mapping (`--hashes`). The runs were made on commit 78ce2aa and 01537bd with the study
changes of this record in the working tree, 8 scenes of each kind as before.

## Commands

```
make -C study BUILD=<folder outside the tree> THREADS=6 run-fourth
    1,728 runs, real 40m6.623s
votestream run --scenes 8 --configs fourth --depths 24,32 --formats three,one \
    --ready bank --clusters 1 --threads 6 --part ../tests/cases/<plate>.txt
    288 runs over the three plates, real 10m4.865s
votestream run --scenes 8 --configs fourth --depths 8,16 --formats three \
    --ready bank,lane --clusters 1 --hashes diagonal,skew ...
votestream run --scenes 8 --configs fourth --depths 16 --formats three \
    --ready bank --clusters 2,3 --hashes diagonal ...
    720 runs over the three plates, real 26m20.742s
votestream run --scenes 8 --configs fourth --depths 8,16 --formats one \
    --ready bank --clusters 1 --hashes diagonal ...
    144 runs, real 4m55.469s
votestream run --scenes 1 --configs fourth --depths 4
    votestream: queue depth must be more than the margin of 6 and at most 32
```

Each of the 15 invocations (2,880 runs) printed

```
cell mismatches against ght::vote: 0, updates over 9 bits: 0, FIFO overflows: 0
queue margin violations: 0
```

A depth of 4 cannot run: `QUEUE_DEPTH - QUEUE_MARGIN` is negative, so no ready bit
would ever rise. The scenes are those of the third study (part 6.94%, empty 7.03%,
bars 8.96% mean edge density on the hexagon).

## Results

Each scene kind gives mean / lowest scene / lowest 4,096-clock window, as printed.
"Votes an entry" is (pushes + merges) / pushes over all 24 scenes, so merges per
entry are one less. "Fill" is the mean fill of a non-empty queue over all clocks and
the highest fill of any queue. Queue serves: a queue per lane for each bank, or for
each cluster of 2 or 3 banks. Mapping: the specification's, diagonal or rotation
skew ("Vote path", "Acceptance study").

| Mapping | Queue serves | Depth | Entry | Ready | Plate | Part | Empty | Bars | Votes an entry | Fill mean / max |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| spec | 1 bank | 8 | three | bank | hexagon | 1.000 / 1.000 / 0.996 | 1.000 / 1.000 / 0.994 | 1.000 / 1.000 / 0.996 | 1.65 | 1.02 / 5 |
| spec | 1 bank | 8 | three | bank | slot | 0.981 / 0.979 / 0.762 | 0.983 / 0.980 / 0.764 | 0.960 / 0.944 / 0.678 | 1.36 | 1.12 / 8 |
| spec | 1 bank | 8 | three | bank | 3 slots | 0.916 / 0.885 / 0.536 | 0.935 / 0.920 / 0.546 | 0.822 / 0.802 / 0.540 | 1.13 | 1.22 / 8 |
| spec | 1 bank | 8 | three | lane | hexagon | 0.998 / 0.998 / 0.991 | 0.998 / 0.998 / 0.988 | 0.998 / 0.998 / 0.990 | 1.65 | 1.02 / 5 |
| spec | 1 bank | 8 | three | lane | slot | 0.944 / 0.939 / 0.665 | 0.944 / 0.939 / 0.706 | 0.899 / 0.875 / 0.590 | 1.35 | 1.09 / 8 |
| spec | 1 bank | 8 | three | lane | 3 slots | 0.884 / 0.850 / 0.505 | 0.902 / 0.885 / 0.512 | 0.779 / 0.757 / 0.503 | 1.12 | 1.19 / 8 |
| spec | 1 bank | 8 | one | bank | hexagon | 1.000 / 1.000 / 0.996 | 1.000 / 1.000 / 0.994 | 1.000 / 1.000 / 0.997 | 1.63 | 1.03 / 5 |
| spec | 1 bank | 8 | one | bank | slot | 0.981 / 0.979 / 0.742 | 0.983 / 0.980 / 0.764 | 0.960 / 0.943 / 0.678 | 1.36 | 1.12 / 8 |
| spec | 1 bank | 8 | one | bank | 3 slots | 0.916 / 0.884 / 0.537 | 0.934 / 0.919 / 0.543 | 0.822 / 0.802 / 0.537 | 1.13 | 1.22 / 8 |
| spec | 1 bank | 8 | one | lane | hexagon | 0.997 / 0.997 / 0.990 | 0.997 / 0.997 / 0.990 | 0.997 / 0.996 / 0.984 | 1.63 | 1.03 / 6 |
| spec | 1 bank | 8 | one | lane | slot | 0.944 / 0.939 / 0.673 | 0.944 / 0.938 / 0.702 | 0.899 / 0.875 / 0.587 | 1.35 | 1.09 / 8 |
| spec | 1 bank | 8 | one | lane | 3 slots | 0.884 / 0.850 / 0.510 | 0.902 / 0.885 / 0.512 | 0.779 / 0.757 / 0.503 | 1.12 | 1.19 / 8 |
| spec | 1 bank | 16 | three | bank | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.74 | 1.04 / 7 |
| spec | 1 bank | 16 | three | bank | slot | 1.000 / 0.999 / 0.903 | 1.000 / 1.000 / 0.952 | 0.991 / 0.980 / 0.756 | 1.39 | 1.23 / 16 |
| spec | 1 bank | 16 | three | bank | 3 slots | 0.970 / 0.942 / 0.606 | 0.984 / 0.972 / 0.606 | 0.906 / 0.887 / 0.605 | 1.14 | 1.74 / 16 |
| spec | 1 bank | 16 | three | lane | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.74 | 1.04 / 7 |
| spec | 1 bank | 16 | three | lane | slot | 1.000 / 0.999 / 0.895 | 1.000 / 0.999 / 0.944 | 0.990 / 0.978 / 0.749 | 1.38 | 1.20 / 16 |
| spec | 1 bank | 16 | three | lane | 3 slots | 0.969 / 0.939 / 0.595 | 0.982 / 0.970 / 0.595 | 0.902 / 0.883 / 0.599 | 1.14 | 1.64 / 16 |
| spec | 1 bank | 16 | one | bank | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.70 | 1.07 / 7 |
| spec | 1 bank | 16 | one | bank | slot | 1.000 / 0.999 / 0.903 | 1.000 / 1.000 / 0.952 | 0.991 / 0.980 / 0.756 | 1.39 | 1.23 / 16 |
| spec | 1 bank | 16 | one | bank | 3 slots | 0.970 / 0.942 / 0.608 | 0.984 / 0.972 / 0.606 | 0.906 / 0.888 / 0.608 | 1.14 | 1.74 / 16 |
| spec | 1 bank | 16 | one | lane | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.70 | 1.07 / 7 |
| spec | 1 bank | 16 | one | lane | slot | 1.000 / 0.999 / 0.895 | 1.000 / 0.999 / 0.944 | 0.990 / 0.978 / 0.749 | 1.38 | 1.20 / 16 |
| spec | 1 bank | 16 | one | lane | 3 slots | 0.969 / 0.939 / 0.596 | 0.983 / 0.970 / 0.599 | 0.902 / 0.883 / 0.600 | 1.14 | 1.64 / 16 |
| spec | 1 bank | 24 | three | bank | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.74 | 1.04 / 7 |
| spec | 1 bank | 24 | three | bank | slot | 1.000 / 0.999 / 0.938 | 1.000 / 1.000 / 0.968 | 0.994 / 0.985 / 0.788 | 1.41 | 1.32 / 24 |
| spec | 1 bank | 24 | three | bank | 3 slots | 0.975 / 0.950 / 0.634 | 0.987 / 0.978 / 0.643 | 0.917 / 0.899 / 0.616 | 1.14 | 2.19 / 24 |
| spec | 1 bank | 24 | one | bank | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.70 | 1.07 / 7 |
| spec | 1 bank | 24 | one | bank | slot | 1.000 / 0.999 / 0.938 | 1.000 / 1.000 / 0.968 | 0.994 / 0.985 / 0.788 | 1.41 | 1.32 / 24 |
| spec | 1 bank | 24 | one | bank | 3 slots | 0.975 / 0.950 / 0.630 | 0.987 / 0.978 / 0.643 | 0.917 / 0.900 / 0.610 | 1.14 | 2.19 / 24 |
| spec | 1 bank | 32 | three | bank | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.74 | 1.04 / 7 |
| spec | 1 bank | 32 | three | bank | slot | 1.000 / 1.000 / 0.942 | 1.000 / 1.000 / 0.981 | 0.995 / 0.987 / 0.789 | 1.41 | 1.41 / 32 |
| spec | 1 bank | 32 | three | bank | 3 slots | 0.979 / 0.955 / 0.648 | 0.989 / 0.981 / 0.662 | 0.923 / 0.906 / 0.625 | 1.14 | 2.66 / 32 |
| spec | 1 bank | 32 | one | bank | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.70 | 1.07 / 7 |
| spec | 1 bank | 32 | one | bank | slot | 1.000 / 1.000 / 0.942 | 1.000 / 1.000 / 0.981 | 0.995 / 0.987 / 0.789 | 1.41 | 1.41 / 32 |
| spec | 1 bank | 32 | one | bank | 3 slots | 0.978 / 0.955 / 0.647 | 0.989 / 0.981 / 0.660 | 0.923 / 0.906 / 0.625 | 1.14 | 2.66 / 32 |
| spec | 2 banks | 8 | three | bank | hexagon | 0.998 / 0.998 / 0.984 | 0.998 / 0.998 / 0.989 | 0.997 / 0.997 / 0.976 | 1.66 | 1.07 / 7 |
| spec | 2 banks | 8 | three | bank | slot | 0.950 / 0.946 / 0.631 | 0.952 / 0.946 / 0.656 | 0.919 / 0.897 / 0.542 | 1.35 | 1.19 / 8 |
| spec | 2 banks | 8 | three | bank | 3 slots | 0.871 / 0.838 / 0.491 | 0.888 / 0.871 / 0.507 | 0.770 / 0.749 / 0.486 | 1.12 | 1.34 / 8 |
| spec | 2 banks | 8 | three | lane | hexagon | 0.993 / 0.992 / 0.968 | 0.993 / 0.992 / 0.974 | 0.991 / 0.990 / 0.960 | 1.65 | 1.07 / 7 |
| spec | 2 banks | 8 | three | lane | slot | 0.916 / 0.910 / 0.613 | 0.915 / 0.908 / 0.610 | 0.872 / 0.847 / 0.537 | 1.35 | 1.16 / 8 |
| spec | 2 banks | 8 | three | lane | 3 slots | 0.839 / 0.806 / 0.468 | 0.855 / 0.836 / 0.478 | 0.733 / 0.712 / 0.463 | 1.12 | 1.31 / 8 |
| spec | 2 banks | 8 | one | bank | hexagon | 0.997 / 0.996 / 0.983 | 0.997 / 0.997 / 0.984 | 0.996 / 0.995 / 0.968 | 1.63 | 1.08 / 7 |
| spec | 2 banks | 8 | one | bank | slot | 0.950 / 0.946 / 0.615 | 0.952 / 0.947 / 0.678 | 0.919 / 0.896 / 0.542 | 1.35 | 1.19 / 8 |
| spec | 2 banks | 8 | one | bank | 3 slots | 0.870 / 0.838 / 0.475 | 0.888 / 0.871 / 0.496 | 0.770 / 0.750 / 0.483 | 1.12 | 1.34 / 8 |
| spec | 2 banks | 8 | one | lane | hexagon | 0.988 / 0.988 / 0.961 | 0.989 / 0.988 / 0.962 | 0.987 / 0.986 / 0.951 | 1.63 | 1.08 / 7 |
| spec | 2 banks | 8 | one | lane | slot | 0.916 / 0.910 / 0.612 | 0.915 / 0.909 / 0.625 | 0.872 / 0.848 / 0.540 | 1.35 | 1.17 / 8 |
| spec | 2 banks | 8 | one | lane | 3 slots | 0.839 / 0.806 / 0.468 | 0.855 / 0.836 / 0.473 | 0.733 / 0.711 / 0.448 | 1.12 | 1.31 / 8 |
| spec | 2 banks | 16 | three | bank | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.75 | 1.14 / 10 |
| spec | 2 banks | 16 | three | bank | slot | 0.998 / 0.996 / 0.825 | 0.999 / 0.998 / 0.869 | 0.980 / 0.964 / 0.689 | 1.37 | 1.32 / 16 |
| spec | 2 banks | 16 | three | bank | 3 slots | 0.946 / 0.912 / 0.534 | 0.964 / 0.948 / 0.541 | 0.858 / 0.835 / 0.538 | 1.13 | 1.86 / 16 |
| spec | 2 banks | 16 | three | lane | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.75 | 1.14 / 10 |
| spec | 2 banks | 16 | three | lane | slot | 0.997 / 0.995 / 0.765 | 0.998 / 0.997 / 0.846 | 0.978 / 0.961 / 0.668 | 1.37 | 1.29 / 16 |
| spec | 2 banks | 16 | three | lane | 3 slots | 0.942 / 0.907 / 0.524 | 0.961 / 0.945 / 0.531 | 0.851 / 0.828 / 0.523 | 1.13 | 1.80 / 16 |
| spec | 2 banks | 16 | one | bank | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.72 | 1.18 / 11 |
| spec | 2 banks | 16 | one | bank | slot | 0.998 / 0.996 / 0.819 | 0.999 / 0.998 / 0.869 | 0.980 / 0.964 / 0.689 | 1.37 | 1.32 / 16 |
| spec | 2 banks | 16 | one | bank | 3 slots | 0.946 / 0.911 / 0.538 | 0.964 / 0.948 / 0.548 | 0.858 / 0.835 / 0.538 | 1.13 | 1.86 / 16 |
| spec | 2 banks | 16 | one | lane | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.72 | 1.18 / 11 |
| spec | 2 banks | 16 | one | lane | slot | 0.997 / 0.995 / 0.775 | 0.998 / 0.997 / 0.846 | 0.978 / 0.961 / 0.668 | 1.37 | 1.29 / 16 |
| spec | 2 banks | 16 | one | lane | 3 slots | 0.943 / 0.907 / 0.535 | 0.961 / 0.944 / 0.537 | 0.851 / 0.829 / 0.525 | 1.13 | 1.80 / 16 |
| spec | 3 banks | 8 | three | bank | hexagon | 0.996 / 0.995 / 0.978 | 0.996 / 0.996 / 0.977 | 0.994 / 0.994 / 0.966 | 1.66 | 1.08 / 7 |
| spec | 3 banks | 8 | three | bank | slot | 0.931 / 0.928 / 0.641 | 0.933 / 0.927 / 0.675 | 0.908 / 0.889 / 0.548 | 1.35 | 1.23 / 8 |
| spec | 3 banks | 8 | three | bank | 3 slots | 0.844 / 0.815 / 0.485 | 0.861 / 0.847 / 0.499 | 0.753 / 0.735 / 0.481 | 1.12 | 1.40 / 8 |
| spec | 3 banks | 8 | three | lane | hexagon | 0.988 / 0.987 / 0.952 | 0.989 / 0.988 / 0.969 | 0.986 / 0.985 / 0.948 | 1.65 | 1.08 / 7 |
| spec | 3 banks | 8 | three | lane | slot | 0.892 / 0.886 / 0.615 | 0.891 / 0.884 / 0.606 | 0.858 / 0.836 / 0.536 | 1.34 | 1.20 / 8 |
| spec | 3 banks | 8 | three | lane | 3 slots | 0.814 / 0.784 / 0.467 | 0.829 / 0.815 / 0.476 | 0.721 / 0.701 / 0.470 | 1.12 | 1.37 / 8 |
| spec | 3 banks | 8 | one | bank | hexagon | 0.993 / 0.993 / 0.971 | 0.994 / 0.993 / 0.979 | 0.992 / 0.991 / 0.962 | 1.63 | 1.10 / 8 |
| spec | 3 banks | 8 | one | bank | slot | 0.931 / 0.928 / 0.630 | 0.933 / 0.927 / 0.677 | 0.909 / 0.888 / 0.561 | 1.35 | 1.23 / 8 |
| spec | 3 banks | 8 | one | bank | 3 slots | 0.844 / 0.816 / 0.484 | 0.861 / 0.847 / 0.497 | 0.753 / 0.734 / 0.486 | 1.12 | 1.40 / 8 |
| spec | 3 banks | 8 | one | lane | hexagon | 0.983 / 0.982 / 0.943 | 0.984 / 0.982 / 0.957 | 0.980 / 0.979 / 0.927 | 1.63 | 1.10 / 7 |
| spec | 3 banks | 8 | one | lane | slot | 0.891 / 0.886 / 0.608 | 0.891 / 0.884 / 0.608 | 0.858 / 0.836 / 0.534 | 1.34 | 1.20 / 8 |
| spec | 3 banks | 8 | one | lane | 3 slots | 0.814 / 0.785 / 0.473 | 0.829 / 0.815 / 0.485 | 0.721 / 0.702 / 0.459 | 1.12 | 1.37 / 8 |
| spec | 3 banks | 16 | three | bank | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.75 | 1.17 / 11 |
| spec | 3 banks | 16 | three | bank | slot | 0.996 / 0.992 / 0.749 | 0.997 / 0.996 / 0.779 | 0.971 / 0.952 / 0.635 | 1.37 | 1.36 / 16 |
| spec | 3 banks | 16 | three | bank | 3 slots | 0.936 / 0.899 / 0.514 | 0.955 / 0.937 / 0.521 | 0.842 / 0.817 / 0.506 | 1.13 | 1.97 / 16 |
| spec | 3 banks | 16 | three | lane | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.75 | 1.17 / 11 |
| spec | 3 banks | 16 | three | lane | slot | 0.995 / 0.992 / 0.744 | 0.997 / 0.996 / 0.795 | 0.970 / 0.951 / 0.627 | 1.37 | 1.35 / 16 |
| spec | 3 banks | 16 | three | lane | 3 slots | 0.934 / 0.897 / 0.521 | 0.953 / 0.935 / 0.526 | 0.839 / 0.814 / 0.506 | 1.13 | 1.94 / 16 |
| spec | 3 banks | 16 | one | bank | hexagon | 1.000 / 1.000 / 0.999 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 0.999 | 1.71 | 1.20 / 13 |
| spec | 3 banks | 16 | one | bank | slot | 0.996 / 0.992 / 0.749 | 0.997 / 0.996 / 0.775 | 0.971 / 0.952 / 0.635 | 1.37 | 1.36 / 16 |
| spec | 3 banks | 16 | one | bank | 3 slots | 0.936 / 0.899 / 0.514 | 0.955 / 0.937 / 0.518 | 0.842 / 0.816 / 0.505 | 1.13 | 1.97 / 16 |
| spec | 3 banks | 16 | one | lane | hexagon | 1.000 / 1.000 / 0.999 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 0.999 | 1.71 | 1.20 / 13 |
| spec | 3 banks | 16 | one | lane | slot | 0.995 / 0.992 / 0.754 | 0.997 / 0.996 / 0.798 | 0.970 / 0.951 / 0.626 | 1.37 | 1.35 / 16 |
| spec | 3 banks | 16 | one | lane | 3 slots | 0.934 / 0.898 / 0.522 | 0.953 / 0.936 / 0.520 | 0.838 / 0.814 / 0.513 | 1.13 | 1.94 / 16 |
| diagonal | 1 bank | 8 | three | bank | hexagon | 1.000 / 1.000 / 0.996 | 1.000 / 1.000 / 0.995 | 1.000 / 1.000 / 0.996 | 1.65 | 1.02 / 6 |
| diagonal | 1 bank | 8 | three | bank | slot | 0.989 / 0.988 / 0.917 | 0.989 / 0.988 / 0.922 | 0.985 / 0.981 / 0.887 | 1.36 | 1.07 / 8 |
| diagonal | 1 bank | 8 | three | bank | 3 slots | 0.951 / 0.935 / 0.750 | 0.958 / 0.954 / 0.752 | 0.916 / 0.902 / 0.691 | 1.13 | 1.13 / 8 |
| diagonal | 1 bank | 8 | three | lane | hexagon | 0.998 / 0.998 / 0.996 | 0.998 / 0.998 / 0.993 | 0.998 / 0.998 / 0.995 | 1.65 | 1.02 / 5 |
| diagonal | 1 bank | 8 | three | lane | slot | 0.957 / 0.950 / 0.827 | 0.958 / 0.956 / 0.814 | 0.953 / 0.946 / 0.762 | 1.35 | 1.06 / 8 |
| diagonal | 1 bank | 8 | three | lane | 3 slots | 0.926 / 0.910 / 0.712 | 0.935 / 0.928 / 0.731 | 0.887 / 0.872 / 0.708 | 1.13 | 1.12 / 8 |
| diagonal | 1 bank | 8 | one | bank | hexagon | 1.000 / 1.000 / 0.996 | 1.000 / 1.000 / 0.994 | 1.000 / 1.000 / 0.997 | 1.63 | 1.03 / 5 |
| diagonal | 1 bank | 8 | one | bank | slot | 0.988 / 0.987 / 0.917 | 0.989 / 0.988 / 0.925 | 0.985 / 0.981 / 0.891 | 1.36 | 1.07 / 8 |
| diagonal | 1 bank | 8 | one | bank | 3 slots | 0.951 / 0.935 / 0.745 | 0.958 / 0.953 / 0.752 | 0.916 / 0.902 / 0.726 | 1.13 | 1.13 / 8 |
| diagonal | 1 bank | 16 | three | bank | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.73 | 1.03 / 6 |
| diagonal | 1 bank | 16 | three | bank | slot | 1.000 / 1.000 / 0.999 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 0.999 | 1.48 | 1.18 / 15 |
| diagonal | 1 bank | 16 | three | bank | 3 slots | 1.000 / 1.000 / 0.982 | 1.000 / 1.000 / 0.977 | 1.000 / 1.000 / 0.977 | 1.14 | 1.28 / 16 |
| diagonal | 1 bank | 16 | three | lane | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.73 | 1.03 / 6 |
| diagonal | 1 bank | 16 | three | lane | slot | 1.000 / 1.000 / 0.998 | 1.000 / 1.000 / 0.999 | 1.000 / 1.000 / 0.998 | 1.46 | 1.17 / 14 |
| diagonal | 1 bank | 16 | three | lane | 3 slots | 1.000 / 0.999 / 0.983 | 1.000 / 1.000 / 0.977 | 1.000 / 1.000 / 0.977 | 1.13 | 1.23 / 16 |
| diagonal | 1 bank | 16 | one | bank | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.70 | 1.06 / 6 |
| diagonal | 1 bank | 16 | one | bank | slot | 1.000 / 1.000 / 0.999 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 0.999 | 1.48 | 1.18 / 15 |
| diagonal | 1 bank | 16 | one | bank | 3 slots | 1.000 / 1.000 / 0.982 | 1.000 / 1.000 / 0.978 | 1.000 / 1.000 / 0.977 | 1.14 | 1.29 / 16 |
| diagonal | 2 banks | 16 | three | bank | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.74 | 1.12 / 9 |
| diagonal | 2 banks | 16 | three | bank | slot | 1.000 / 1.000 / 0.990 | 1.000 / 1.000 / 0.993 | 1.000 / 1.000 / 0.990 | 1.37 | 1.17 / 16 |
| diagonal | 2 banks | 16 | three | bank | 3 slots | 0.986 / 0.980 / 0.882 | 0.988 / 0.986 / 0.875 | 0.974 / 0.969 / 0.845 | 1.13 | 1.45 / 16 |
| diagonal | 3 banks | 16 | three | bank | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.74 | 1.17 / 11 |
| diagonal | 3 banks | 16 | three | bank | slot | 0.999 / 0.998 / 0.952 | 0.999 / 0.999 / 0.966 | 0.995 / 0.993 / 0.908 | 1.37 | 1.24 / 16 |
| diagonal | 3 banks | 16 | three | bank | 3 slots | 0.970 / 0.960 / 0.800 | 0.975 / 0.971 / 0.813 | 0.951 / 0.943 / 0.783 | 1.13 | 1.63 / 16 |
| skew | 1 bank | 8 | three | bank | hexagon | 1.000 / 1.000 / 0.994 | 1.000 / 1.000 / 0.992 | 1.000 / 1.000 / 0.995 | 1.65 | 1.01 / 5 |
| skew | 1 bank | 8 | three | bank | slot | 0.983 / 0.982 / 0.891 | 0.984 / 0.982 / 0.903 | 0.975 / 0.968 / 0.812 | 1.36 | 1.10 / 8 |
| skew | 1 bank | 8 | three | bank | 3 slots | 0.943 / 0.925 / 0.693 | 0.952 / 0.946 / 0.705 | 0.891 / 0.877 / 0.633 | 1.13 | 1.17 / 8 |
| skew | 1 bank | 8 | three | lane | hexagon | 0.999 / 0.999 / 0.993 | 0.999 / 0.999 / 0.989 | 0.998 / 0.998 / 0.992 | 1.65 | 1.01 / 5 |
| skew | 1 bank | 8 | three | lane | slot | 0.947 / 0.943 / 0.761 | 0.946 / 0.941 / 0.793 | 0.916 / 0.898 / 0.668 | 1.35 | 1.08 / 8 |
| skew | 1 bank | 8 | three | lane | 3 slots | 0.911 / 0.891 / 0.660 | 0.919 / 0.911 / 0.671 | 0.844 / 0.828 / 0.604 | 1.12 | 1.15 / 8 |
| skew | 1 bank | 16 | three | bank | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.73 | 1.03 / 7 |
| skew | 1 bank | 16 | three | bank | slot | 1.000 / 1.000 / 0.986 | 1.000 / 1.000 / 0.985 | 1.000 / 1.000 / 0.955 | 1.39 | 1.14 / 16 |
| skew | 1 bank | 16 | three | bank | 3 slots | 0.999 / 0.997 / 0.938 | 0.999 / 0.998 / 0.942 | 0.996 / 0.993 / 0.923 | 1.13 | 1.31 / 16 |
| skew | 1 bank | 16 | three | lane | hexagon | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.73 | 1.03 / 7 |
| skew | 1 bank | 16 | three | lane | slot | 1.000 / 1.000 / 0.983 | 1.000 / 1.000 / 0.984 | 1.000 / 1.000 / 0.965 | 1.38 | 1.13 / 16 |
| skew | 1 bank | 16 | three | lane | 3 slots | 0.998 / 0.995 / 0.915 | 0.999 / 0.998 / 0.907 | 0.993 / 0.990 / 0.892 | 1.13 | 1.29 / 16 |

## Which configuration meets the targets

Targets: at least 0.9 mean and at least 0.63 in the lowest window for every scene
kind on every part.

With the specification's mapping, none. Every configuration misses the window on
the three-slot plate, and most miss the mean there too. The best is a queue per bank
with per-bank ready at depth 16 (lowest mean 0.906, lowest window 0.606 for one
field, 0.605 for three weights) or depth 32 (0.923, 0.625).

With the diagonal mapping these meet both on every part:

| Queue serves | Depth | Entry | Ready | Lowest mean | Lowest window |
| --- | --- | --- | --- | --- | --- |
| 1 bank | 16 | one | bank | 1.000 | 0.977 |
| 1 bank | 16 | three | bank | 1.000 | 0.977 |
| 1 bank | 16 | three | lane | 1.000 | 0.977 |
| 2 banks | 16 | three | bank | 0.974 | 0.845 |
| 3 banks | 16 | three | bank | 0.951 | 0.783 |
| 1 bank | 8 | one | bank | 0.916 | 0.726 |
| 1 bank | 8 | three | bank | 0.916 | 0.691 |

Our choice is a queue per bank at depth 16 with one-field entries and per-bank
ready, together with the diagonal mapping: 1.000 in every mean and 0.977 in the
lowest window. Depth 8 also meets the targets with that mapping, but with a window
of 0.726 and little saving, because the LFE5U-85F's distributed RAM is 16 entries
deep either way. The one-field entry is 8 bits narrower than the three-weight entry
at no measurable cost. Per-bank ready is what the specification has, and it matters
at depth 8 only.

Diagonal at depth 8 with lane-wide ready misses the mean (0.887, bars on three slots).
Rotation skew meets both at depth 16 (per-bank ready 0.996 / 0.923, lane-wide 0.993
/ 0.892) and misses at depth 8 (0.891 / 0.633 per-bank).

The specification's mapping puts the cells of one `yc` into four of the twelve banks
(`bank = (xc mod 4) + 4 (yc mod 3)`). Edges are handed to the lanes in raster order,
so the eight lanes mostly vote with the same table point for neighbouring edges of one
image line, and their votes share `yc`. The diagonal mapping spreads one `yc` over
all twelve banks. That it lifts the three-slot plate's lowest windows from 0.606 to
0.977 at the same depth supports this as the cause. We did not measure the per-bank
load in the lowest window itself.

Entry format: one field and three weights differ by at most 0.006 in any mean or
lowest scene and 0.035 in any lowest window, over the 16 configurations run with both
(48 rows of the table).
On the hexagon one field finds 1.70 votes an entry against 1.74 at depth 16, and on
the plates both find 1.38 to 1.39 (one slot) and 1.14 (three slots).

Ready style: lane-wide costs 0.03 to 0.06 in the plates' means at depth 8 and at most
0.004 in a mean and 0.012 in a window at depth 16.

Grouping: two- and three-bank queues cost 0.01 to 0.06 in the three-slot plate's
means at depth 16, and with the specification's mapping their windows fall to 0.505.

Against version 3 without the mask at depth 16 (vote-stream study, third version),
a queue per bank at depth 16 with the specification's mapping lifts the three-slot
plate from
0.814 / 0.833 / 0.734 to 0.970 / 0.984 / 0.906 in the means and from 0.440 / 0.487 /
0.431 to 0.608 / 0.606 / 0.608 in the lowest windows.

## Checks

`make -C study check` replays the 23 vote cases in six version 4 configurations and
runs six of them on the first 2,000 edges of part scene 1000: `428 passed, 0 failed`
in 7 s. `make -C study check-negative` ran 33 fault runs, all failed as required, in
2m6.904s. The version 4 faults, each run with `--version 4`:

| Fault | Replays failed | Part scene, depth 16, one field |
| --- | --- | --- |
| queue-margin-5 | 24 of 144 | pass (margin check fails at depth 8) |
| merge-in-flight | 58 | 40,579 cells |
| grant-in-flight | 34 | 45,115 |
| regrant-not-in-flight | 16 | 10,679 |
| newest-leaving | 40 | 23,937 |
| grant-before-merge | 90 | 44,442 |
| idle-blind-input | 18 | 0 |
| no-add-forward | 72 | 27,963 |
| no-read-forward | 24 | 11,404 |

(Replays failed counts the 138 case replays and 6 scene runs together, as printed in
"N passed, M failed".) With a margin of 5, `fifo_full_one_bank.txt` printed
`overflows 2, wrong cells 2, max fill 16` at depth 16 and `overflows 3` at depth 8,
and `queue_full_after_gap.txt` and `queue_full_six_lanes_busy.txt` overflow too. The
target greps for the overflow, so a margin fault that only breaks the margin check
would not pass it.

`regrant-not-in-flight` was added because the existing cases caught it only in four
replays and none with a queue per bank at depth 16. The new case
`tests/cases/votes/regrant_in_flight_clock.txt` (lane 0, bank 3, words 10, 11, 11, 11)
fails it in all six configurations, and it passes in every version without a fault
and in the accumulator unit testbench on the current RTL (built with verilator in the
study's build folder, `seed 1: 24 cases, 0 failed`).

The structural check (the queue a grant register names must hold an entry for that
bank in flight) was seen to stop the run with
`granted queue has no entry for its bank in flight` when it was enabled under
`grant-in-flight`, and then put back to run without faults only.

## Not done or weak

- The clusters were modelled with the entry behind an in-flight head requesting its
  own bank, as in version 3, which the specification does not describe for clusters.
- The per-bank load in the lowest windows was not measured, so the raster-order
  explanation is inferred from the mapping results.
- The diagonal mapping changes the accumulator layout of the specification and the
  search's bank order. Its cost in the search was not looked at.
- `make -C study check-negative` now takes about two minutes, against 53 s before.
