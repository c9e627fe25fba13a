Slice map against kernel memory
===============================

The first plan gave slice ``s = f[10:8]``, four neighbouring rows of ``qy`` a
slice. The lunes of SSB are largest for small ``|q|``, so the low rows carry
most entries. ``python3 model/slice_map.py`` counts the kernel words each slice
needs for the workload's geometry under both maps::

    disc radius 5.8 px at (5.5, 5.5), 112 pixels inside, shift 0.34 px per frequency step, ...
    kernel words per slice (capacity 2560)
    slice = f[10:8]                           3422  3668  3774  3520  2748  1780   946   316  largest 3774, 5 over
    slice = qy[2:0], inverted when qy[3]      2492  2552  2544  2508  2560  2544  2530  2560  largest 2560, 0 over

Under the first map five slices need more than their 2,560 words, and slice 2
would need 3,774 issue cycles a frame against the limit of 3,200. Under the
present map, which interleaves the rows and folds every second group of
eight, every slice fits and the busiest and lightest differ by 68 words. The
workload of the bench is built from this geometry (``tests/cases/workload``).
