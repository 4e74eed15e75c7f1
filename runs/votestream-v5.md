# Vote-stream study, fifth version

The fifth version of the vote path gives each lane one queue per cluster of three
banks ("Vote path", "Fifth version: queues at bank clusters"). The cycle model has
had that grouping since the fourth study (`--clusters 3`): a queue requests the bank
of its next entry, each bank grants round-robin among the queues that request it,
and a merge needs the same bank, word and field. The fourth study ran it with
three-weight entries only. This run adds the entry format that the RTL uses (one
field and a weight, plus the bank within the cluster) beside queues per bank and per
two banks, all with the diagonal mapping, depth 16 and per-queue ready.

The tool was built from commit 053d57d (the study sources are unchanged since), and
the three parts were run one after the other, 8 scenes of each kind as before:

```
votestream run --scenes 8 --configs fourth --depths 16 --formats one --ready bank \
    --clusters 1,2,3 --hashes diagonal --threads 4 --part ../tests/cases/<part>.txt
```

Each run printed `cell mismatches against ght::vote: 0, updates over 9 bits: 0, FIFO
overflows: 0` and `queue margin violations: 0`.

## Results

Mean / lowest scene / lowest 4,096-clock window for each scene kind, as printed.

| Part | Queue serves | Part scenes | Empty | Bars | Votes an entry | Fill mean / max |
| --- | --- | --- | --- | --- | --- | --- |
| hexagon | 1 bank | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.70 | 1.06 / 6 |
| hexagon | 2 banks | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.71 | 1.15 / 9 |
| hexagon | 3 banks | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 1.71 | 1.21 / 12 |
| one-slot plate | 1 bank | 1.000 / 1.000 / 0.999 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 0.999 | 1.48 | 1.18 / 15 |
| one-slot plate | 2 banks | 1.000 / 1.000 / 0.990 | 1.000 / 1.000 / 0.993 | 1.000 / 1.000 / 0.990 | 1.37 | 1.17 / 16 |
| one-slot plate | 3 banks | 0.999 / 0.998 / 0.953 | 0.999 / 0.999 / 0.968 | 0.995 / 0.992 / 0.904 | 1.37 | 1.24 / 16 |
| three-slot plate | 1 bank | 1.000 / 1.000 / 0.982 | 1.000 / 1.000 / 0.978 | 1.000 / 1.000 / 0.977 | 1.14 | 1.29 / 16 |
| three-slot plate | 2 banks | 0.985 / 0.979 / 0.885 | 0.988 / 0.986 / 0.880 | 0.975 / 0.970 / 0.867 | 1.13 | 1.45 / 16 |
| three-slot plate | 3 banks | 0.970 / 0.961 / 0.784 | 0.975 / 0.971 / 0.807 | 0.951 / 0.943 / 0.800 | 1.13 | 1.63 / 16 |

With three-bank clusters every scene kind on every part keeps the targets (0.9 on
average, 0.63 in the lowest window). The worst mean is 0.951 (bars on the three-slot
plate) and the worst window 0.784 (part scenes on the three-slot plate). One-field
entries give the same figures as the three-weight entries of the fourth study to
within 0.001 in every mean and lowest scene and 0.017 in every window (0.951 / 0.783 there).

The wait behind a head costs 0.03 to 0.05 in the three-slot plate's means and takes
its lowest window from 0.977 to 0.784. The hexagon does not notice it. The queues
fill more (mean 1.63 entries against 1.29 on the three-slot plate), and queues reach
their depth of 16 on both plates, where the margin then holds the lanes back.

Not run: depths other than 16 with clusters, and lane-wide ready with clusters.
