Hand-off constraints in OpenSTA
===============================

The hand-off's constraints of each mode and level are plain SDC, written by
``make handoff`` from the project's constraints on the routed database
(integration notes, section Views). Every revision and the grade use one
method: for each clock, the reference register that the port budgets count
from is the register nearest the mean clock arrival at its worst corner,
the arrivals taken in one session a corner. ``make handoff-check`` reads
each file in OpenSTA with nothing else installed, one session for each mode
and corner, with the level's hand-off netlist, the corner's Liberty (for a
top, with the slice's views) and the parasitics of that level's sign-off
run, and compares the worst setup and hold slack with the sign-off run. The
bound is 3 ps. The same sessions on the hand-off's own parasitics (the
flow's extraction, about 8% more capacitance than the sign-off run's,
runs/extraction.rst) are logged beside them.

The figures below are from the release run of 1.1.1 at commit 63f4fa9
(runs/release.rst). Every hold slack and every setup slack between
registers agrees with the sign-off command to 0.01 ps. Paths through ports
differ by up to 1.56 ps at the base slice, 0.93 ps at the base top, 1.53 ps
at the ECO slice, 0.93 ps at the ECO top, 2.04 ps at the grade's slice (hold and
scan-mode setup at SS) and 0.82 ps at the grade's top, because the sign-off
command picks the reference register anew at each corner with its own
timer. The residual of up to 2.04 ps has not been traced further. One part
of it was measured on the stepping's revision in four masks (spare-eco2h,
whose layout the release run of 1.3 gave again): at SS in the shift mode,
on the sign-off run's own parasitics (``scripts/clock_arrivals.tcl`` with
``parasitics/SS.spef``), the registers' mean clock arrival is 216.63 ps and
the hand-off's reference register's 217.41 ps, 0.78 ps apart (0.81 ps on the
flow's parasitics, where it was chosen). The choice of the reference
register so explains at most 0.8 ps of a port path's difference; the release
run of 1.3 found at most 1.23 ps on the stepping and its revision. In release
1.0.1 the base's hand-off picked one register with three corners loaded, and
its port paths lay up to 5.58 ps from sign-off.

The check's self-test (``make handoff-check-selftest``, and
``handoff-check-selftest-eco`` for the ECO revision; both in ``make
signoff``) cuts the slice's functional period by about 5% and must be
rejected. In this run: base 943 to 900 ps, setup at SS -4.96 ps against
+38.03 ps; ECO revision, -23.05 ps against +19.95 ps; grade, 869 to 830 ps,
-14.75 ps against +24.25 ps. Each was rejected.

On the hand-off's own parasitics the slices read lower setup slack at SS than
on the sign-off run's: +33.5 ps against +38.0 ps for the base slice and
+6.5 ps against +20.0 ps for the ECO revision's. runs/extraction.rst records
why; the sign-off run's figures sign the block off, and integration that
times with the hand-off's parasitics sees the more cautious figure.

Shift mode holds ``scan_en`` at 1. With that constant on the port, OpenSTA
passes no rising clock edge through the kit's clock gates, and every gated
register went untimed (setup at SS read 9.1 ns where the sign-off run reads
4.6 ns). The hand-off's shift constraints therefore put the constant on the
scan flip-flops' select pins and turn off the clock gates' checks on their
scan enable, which gives the sign-off run's figures; the header of each
shift file says so.

The blocks below are the check's output as the release run logged it.

Base revision, slice (slice-r5)
-------------------------------

::

    On the hand-off's own parasitics (for the record, not compared):
      slack setup/func/FF 0.252406
      slack hold/func/FF 0.010055
      slack setup/func/SS 0.033494
      slack hold/func/SS 0.027361
      slack setup/func/TT 0.197083
      slack hold/func/TT 0.015772
      slack setup/shift/FF 4.780405
      slack hold/shift/FF 0.010055
      slack setup/shift/SS 4.627345
      slack hold/shift/SS 0.027361
      slack setup/shift/TT 4.726084
      slack hold/shift/TT 0.015772
    On the sign-off run's parasitics, against the sign-off run:
    PASS setup/func/FF: hand-off constraints 246.37 ps, sign-off 245.73 ps, difference +0.64 ps
    PASS hold/func/FF: hand-off constraints 10.01 ps, sign-off 10.01 ps, difference +0.00 ps
    PASS setup/func/SS: hand-off constraints 38.03 ps, sign-off 38.03 ps, difference +0.00 ps
    PASS hold/func/SS: hand-off constraints 27.21 ps, sign-off 27.21 ps, difference +0.00 ps
    PASS setup/func/TT: hand-off constraints 190.26 ps, sign-off 188.71 ps, difference +1.55 ps
    PASS hold/func/TT: hand-off constraints 15.61 ps, sign-off 15.61 ps, difference +0.00 ps
    PASS setup/shift/FF: hand-off constraints 4775.37 ps, sign-off 4774.70 ps, difference +0.67 ps
    PASS hold/shift/FF: hand-off constraints 10.01 ps, sign-off 10.01 ps, difference +0.00 ps
    PASS setup/shift/SS: hand-off constraints 4619.36 ps, sign-off 4618.10 ps, difference +1.26 ps
    PASS hold/shift/SS: hand-off constraints 27.21 ps, sign-off 27.21 ps, difference +0.00 ps
    PASS setup/shift/TT: hand-off constraints 4719.26 ps, sign-off 4717.70 ps, difference +1.56 ps
    PASS hold/shift/TT: hand-off constraints 15.61 ps, sign-off 15.61 ps, difference +0.00 ps
    compare_slack: PASS build/ssb_slice/signoff//report.json, 12 items compared, 0 failed, tolerance 3 ps

Base revision, top (top-r5)
---------------------------

::

    On the hand-off's own parasitics (for the record, not compared):
      slack setup/func/FF 0.251525
      slack hold/func/FF 0.009316
      slack setup/func/SS 0.103081
      slack hold/func/SS 0.023818
      slack setup/func/TT 0.202946
      slack hold/func/TT 0.016045
      slack setup/shift/FF 0.791025
      slack hold/shift/FF 0.009316
      slack setup/shift/SS 0.677192
      slack hold/shift/SS 0.023818
      slack setup/shift/TT 0.749039
      slack hold/shift/TT 0.016045
    On the sign-off run's parasitics, against the sign-off run:
    PASS setup/func/FF: hand-off constraints 249.91 ps, sign-off 250.65 ps, difference -0.74 ps
    PASS hold/func/FF: hand-off constraints 9.12 ps, sign-off 9.12 ps, difference +0.00 ps
    PASS setup/func/SS: hand-off constraints 108.02 ps, sign-off 107.19 ps, difference +0.83 ps
    PASS hold/func/SS: hand-off constraints 24.86 ps, sign-off 24.86 ps, difference +0.00 ps
    PASS setup/func/TT: hand-off constraints 201.64 ps, sign-off 202.57 ps, difference -0.93 ps
    PASS hold/func/TT: hand-off constraints 15.95 ps, sign-off 15.95 ps, difference +0.00 ps
    PASS setup/shift/FF: hand-off constraints 791.88 ps, sign-off 791.88 ps, difference -0.00 ps
    PASS hold/shift/FF: hand-off constraints 9.12 ps, sign-off 9.12 ps, difference +0.00 ps
    PASS setup/shift/SS: hand-off constraints 679.72 ps, sign-off 679.72 ps, difference +0.00 ps
    PASS hold/shift/SS: hand-off constraints 24.86 ps, sign-off 24.86 ps, difference +0.00 ps
    PASS setup/shift/TT: hand-off constraints 750.25 ps, sign-off 750.25 ps, difference -0.00 ps
    PASS hold/shift/TT: hand-off constraints 15.95 ps, sign-off 15.95 ps, difference +0.00 ps
    compare_slack: PASS build/ssb_top/signoff//report.json, 12 items compared, 0 failed, tolerance 3 ps

ECO revision, slice (slice-eco2)
--------------------------------

::

    On the hand-off's own parasitics (for the record, not compared):
      slack setup/func/FF 0.251829
      slack hold/func/FF 0.010055
      slack setup/func/SS 0.006489
      slack hold/func/SS 0.027361
      slack setup/func/TT 0.195738
      slack hold/func/TT 0.015772
      slack setup/shift/FF 4.780404
      slack hold/shift/FF 0.010055
      slack setup/shift/SS 4.625524
      slack hold/shift/SS 0.027361
      slack setup/shift/TT 4.724739
      slack hold/shift/TT 0.015772
    On the sign-off run's parasitics, against the sign-off run:
    PASS setup/func/FF: hand-off constraints 244.92 ps, sign-off 243.39 ps, difference +1.53 ps
    PASS hold/func/FF: hand-off constraints 10.01 ps, sign-off 10.01 ps, difference +0.00 ps
    PASS setup/func/SS: hand-off constraints 19.95 ps, sign-off 19.95 ps, difference +0.00 ps
    PASS hold/func/SS: hand-off constraints 27.21 ps, sign-off 27.21 ps, difference +0.00 ps
    PASS setup/func/TT: hand-off constraints 188.43 ps, sign-off 186.99 ps, difference +1.44 ps
    PASS hold/func/TT: hand-off constraints 15.61 ps, sign-off 15.61 ps, difference +0.00 ps
    PASS setup/shift/FF: hand-off constraints 4773.92 ps, sign-off 4772.40 ps, difference +1.52 ps
    PASS hold/shift/FF: hand-off constraints 10.01 ps, sign-off 10.01 ps, difference +0.00 ps
    PASS setup/shift/SS: hand-off constraints 4616.99 ps, sign-off 4616.10 ps, difference +0.89 ps
    PASS hold/shift/SS: hand-off constraints 27.21 ps, sign-off 27.21 ps, difference +0.00 ps
    PASS setup/shift/TT: hand-off constraints 4717.43 ps, sign-off 4716.00 ps, difference +1.43 ps
    PASS hold/shift/TT: hand-off constraints 15.61 ps, sign-off 15.61 ps, difference +0.00 ps
    compare_slack: PASS build/eco/eco/signoff//report.json, 12 items compared, 0 failed, tolerance 3 ps

ECO revision, top (top-eco)
---------------------------

::

    On the hand-off's own parasitics (for the record, not compared):
      slack setup/func/FF 0.251525
      slack hold/func/FF 0.009316
      slack setup/func/SS 0.103052
      slack hold/func/SS 0.023818
      slack setup/func/TT 0.202946
      slack hold/func/TT 0.016045
      slack setup/shift/FF 0.791025
      slack hold/shift/FF 0.009316
      slack setup/shift/SS 0.677192
      slack hold/shift/SS 0.023818
      slack setup/shift/TT 0.749039
      slack hold/shift/TT 0.016045
    On the sign-off run's parasitics, against the sign-off run:
    PASS setup/func/FF: hand-off constraints 249.91 ps, sign-off 250.65 ps, difference -0.74 ps
    PASS hold/func/FF: hand-off constraints 9.12 ps, sign-off 9.12 ps, difference +0.00 ps
    PASS setup/func/SS: hand-off constraints 108.02 ps, sign-off 107.19 ps, difference +0.83 ps
    PASS hold/func/SS: hand-off constraints 24.86 ps, sign-off 24.86 ps, difference +0.00 ps
    PASS setup/func/TT: hand-off constraints 201.64 ps, sign-off 202.57 ps, difference -0.93 ps
    PASS hold/func/TT: hand-off constraints 15.95 ps, sign-off 15.95 ps, difference +0.00 ps
    PASS setup/shift/FF: hand-off constraints 791.88 ps, sign-off 791.88 ps, difference -0.00 ps
    PASS hold/shift/FF: hand-off constraints 9.12 ps, sign-off 9.12 ps, difference +0.00 ps
    PASS setup/shift/SS: hand-off constraints 679.72 ps, sign-off 679.72 ps, difference +0.00 ps
    PASS hold/shift/SS: hand-off constraints 24.86 ps, sign-off 24.86 ps, difference +0.00 ps
    PASS setup/shift/TT: hand-off constraints 750.25 ps, sign-off 750.25 ps, difference -0.00 ps
    PASS hold/shift/TT: hand-off constraints 15.95 ps, sign-off 15.95 ps, difference +0.00 ps
    compare_slack: PASS build/ssb_top/signoff_eco//report.json, 12 items compared, 0 failed, tolerance 3 ps

1.15 GHz grade, slice (fast-r1)
-------------------------------

::

    On the hand-off's own parasitics (for the record, not compared):
      slack setup/func/FF 0.237277
      slack hold/func/FF 0.009133
      slack setup/func/SS 0.017708
      slack hold/func/SS 0.024296
      slack setup/func/TT 0.183395
      slack hold/func/TT 0.015665
      slack setup/shift/FF 4.803276
      slack hold/shift/FF 0.009133
      slack setup/shift/SS 4.677461
      slack hold/shift/SS 0.024296
      slack setup/shift/TT 4.759849
      slack hold/shift/TT 0.015665
    On the sign-off run's parasitics, against the sign-off run:
    PASS setup/func/FF: hand-off constraints 226.73 ps, sign-off 226.82 ps, difference -0.09 ps
    PASS hold/func/FF: hand-off constraints 9.34 ps, sign-off 9.34 ps, difference +0.00 ps
    PASS setup/func/SS: hand-off constraints 24.25 ps, sign-off 24.25 ps, difference +0.00 ps
    PASS hold/func/SS: hand-off constraints 22.81 ps, sign-off 24.84 ps, difference -2.04 ps
    PASS setup/func/TT: hand-off constraints 182.67 ps, sign-off 182.60 ps, difference +0.07 ps
    PASS hold/func/TT: hand-off constraints 15.86 ps, sign-off 15.92 ps, difference -0.06 ps
    PASS setup/shift/FF: hand-off constraints 4792.73 ps, sign-off 4792.80 ps, difference -0.07 ps
    PASS hold/shift/FF: hand-off constraints 9.34 ps, sign-off 9.34 ps, difference +0.00 ps
    PASS setup/shift/SS: hand-off constraints 4666.08 ps, sign-off 4668.10 ps, difference -2.02 ps
    PASS hold/shift/SS: hand-off constraints 22.81 ps, sign-off 24.84 ps, difference -2.04 ps
    PASS setup/shift/TT: hand-off constraints 4748.67 ps, sign-off 4748.60 ps, difference +0.07 ps
    PASS hold/shift/TT: hand-off constraints 15.86 ps, sign-off 15.92 ps, difference -0.06 ps
    compare_slack: PASS build/fast/ssb_slice/signoff//report.json, 12 items compared, 0 failed, tolerance 3 ps

1.15 GHz grade, top (fast-r1)
-----------------------------

::

    On the hand-off's own parasitics (for the record, not compared):
      slack setup/func/FF 0.182222
      slack hold/func/FF 0.005807
      slack setup/func/SS 0.041832
      slack hold/func/SS 0.024811
      slack setup/func/TT 0.133809
      slack hold/func/TT 0.015451
      slack setup/shift/FF 0.743893
      slack hold/shift/FF 0.005807
      slack setup/shift/SS 0.634099
      slack hold/shift/SS 0.024811
      slack setup/shift/TT 0.704848
      slack hold/shift/TT 0.015451
    On the sign-off run's parasitics, against the sign-off run:
    PASS setup/func/FF: hand-off constraints 181.56 ps, sign-off 181.14 ps, difference +0.42 ps
    PASS hold/func/FF: hand-off constraints 6.28 ps, sign-off 6.49 ps, difference -0.21 ps
    PASS setup/func/SS: hand-off constraints 42.54 ps, sign-off 41.72 ps, difference +0.82 ps
    PASS hold/func/SS: hand-off constraints 25.48 ps, sign-off 25.48 ps, difference +0.00 ps
    PASS setup/func/TT: hand-off constraints 133.68 ps, sign-off 132.86 ps, difference +0.82 ps
    PASS hold/func/TT: hand-off constraints 15.45 ps, sign-off 15.45 ps, difference +0.00 ps
    PASS setup/shift/FF: hand-off constraints 745.69 ps, sign-off 745.69 ps, difference -0.00 ps
    PASS hold/shift/FF: hand-off constraints 6.28 ps, sign-off 6.49 ps, difference -0.21 ps
    PASS setup/shift/SS: hand-off constraints 638.81 ps, sign-off 638.81 ps, difference -0.00 ps
    PASS hold/shift/SS: hand-off constraints 25.48 ps, sign-off 25.48 ps, difference +0.00 ps
    PASS setup/shift/TT: hand-off constraints 707.89 ps, sign-off 707.89 ps, difference +0.00 ps
    PASS hold/shift/TT: hand-off constraints 15.45 ps, sign-off 15.45 ps, difference +0.00 ps
    compare_slack: PASS build/fast/ssb_top/signoff//report.json, 12 items compared, 0 failed, tolerance 3 ps

The 1.15 GHz grade's ECO revision, in the release run of 1.2 at commit 24610f4
(``make grade-eco``; runs/release.rst). Paths through ports differ by up
to 1.72 ps at the slice and 0.82 ps at the top; the self-test cut the
slice's period from 869 to 830 ps and was rejected (setup at SS -23.14 ps
against +15.86 ps).

1.15 GHz ECO revision, slice (fast-eco2)
----------------------------------------

::

    On the hand-off's own parasitics (for the record, not compared):
      slack setup/func/FF 0.236287
      slack hold/func/FF 0.009145
      slack setup/func/SS 0.009011
      slack hold/func/SS 0.024352
      slack setup/func/TT 0.183397
      slack hold/func/TT 0.015721
      slack setup/shift/FF 4.802288
      slack hold/shift/FF 0.009145
      slack setup/shift/SS 4.677457
      slack hold/shift/SS 0.024352
      slack setup/shift/TT 4.758656
      slack hold/shift/TT 0.015721
    On the sign-off run's parasitics, against the sign-off run:
    PASS setup/func/FF: hand-off constraints 225.74 ps, sign-off 225.90 ps, difference -0.16 ps
    PASS hold/func/FF: hand-off constraints 9.34 ps, sign-off 9.34 ps, difference +0.00 ps
    PASS setup/func/SS: hand-off constraints 15.86 ps, sign-off 15.86 ps, difference +0.00 ps
    PASS hold/func/SS: hand-off constraints 22.86 ps, sign-off 24.59 ps, difference -1.72 ps
    PASS setup/func/TT: hand-off constraints 181.62 ps, sign-off 182.18 ps, difference -0.56 ps
    PASS hold/func/TT: hand-off constraints 15.92 ps, sign-off 16.03 ps, difference -0.11 ps
    PASS setup/shift/FF: hand-off constraints 4791.74 ps, sign-off 4791.90 ps, difference -0.16 ps
    PASS hold/shift/FF: hand-off constraints 9.34 ps, sign-off 9.34 ps, difference +0.00 ps
    PASS setup/shift/SS: hand-off constraints 4666.23 ps, sign-off 4667.80 ps, difference -1.57 ps
    PASS hold/shift/SS: hand-off constraints 22.86 ps, sign-off 24.59 ps, difference -1.72 ps
    PASS setup/shift/TT: hand-off constraints 4747.62 ps, sign-off 4748.20 ps, difference -0.58 ps
    PASS hold/shift/TT: hand-off constraints 15.92 ps, sign-off 16.03 ps, difference -0.11 ps
    compare_slack: PASS build/fast/eco/eco/signoff//report.json, 12 items compared, 0 failed, tolerance 3 ps

1.15 GHz ECO revision, top (fast-eco2)
--------------------------------------

::

    On the hand-off's own parasitics (for the record, not compared):
      slack setup/func/FF 0.182222
      slack hold/func/FF 0.005807
      slack setup/func/SS 0.041832
      slack hold/func/SS 0.024811
      slack setup/func/TT 0.133809
      slack hold/func/TT 0.015451
      slack setup/shift/FF 0.743893
      slack hold/shift/FF 0.005807
      slack setup/shift/SS 0.634099
      slack hold/shift/SS 0.024811
      slack setup/shift/TT 0.704848
      slack hold/shift/TT 0.015451
    On the sign-off run's parasitics, against the sign-off run:
    PASS setup/func/FF: hand-off constraints 181.56 ps, sign-off 181.14 ps, difference +0.42 ps
    PASS hold/func/FF: hand-off constraints 6.28 ps, sign-off 6.49 ps, difference -0.21 ps
    PASS setup/func/SS: hand-off constraints 42.54 ps, sign-off 41.72 ps, difference +0.82 ps
    PASS hold/func/SS: hand-off constraints 25.48 ps, sign-off 25.48 ps, difference +0.00 ps
    PASS setup/func/TT: hand-off constraints 133.68 ps, sign-off 132.86 ps, difference +0.82 ps
    PASS hold/func/TT: hand-off constraints 15.45 ps, sign-off 15.45 ps, difference +0.00 ps
    PASS setup/shift/FF: hand-off constraints 745.69 ps, sign-off 745.69 ps, difference -0.00 ps
    PASS hold/shift/FF: hand-off constraints 6.28 ps, sign-off 6.49 ps, difference -0.21 ps
    PASS setup/shift/SS: hand-off constraints 638.81 ps, sign-off 638.81 ps, difference -0.00 ps
    PASS hold/shift/SS: hand-off constraints 25.48 ps, sign-off 25.48 ps, difference +0.00 ps
    PASS setup/shift/TT: hand-off constraints 707.89 ps, sign-off 707.89 ps, difference +0.00 ps
    PASS hold/shift/TT: hand-off constraints 15.45 ps, sign-off 15.45 ps, difference +0.00 ps
    compare_slack: PASS build/fast/ssb_top/signoff_eco//report.json, 12 items compared, 0 failed, tolerance 3 ps

