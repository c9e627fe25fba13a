Hand-off constraints in OpenSTA
===============================

The hand-off's constraints of each mode and level are plain SDC, written by
``make handoff`` from the project's constraints on the routed database with
the three corners loaded (integration notes, section Views). ``make
handoff-check`` reads each of them in OpenSTA with nothing else installed,
one session for each mode and corner, with the level's hand-off netlist, the
corner's Liberty (for a top, with the slice's views) and the parasitics of
that level's sign-off run, and compares the worst setup and hold slack with
the sign-off run. The same sessions on the hand-off's own parasitics are
logged beside them.

The figures below are from the release run of 1.0.1 (runs/release.rst). Every
hold slack and every setup slack between registers agrees with the sign-off
command to 0.01 ps. Setup paths through ports differ by up to 5.58 ps (the
base top at SS, ``out_ready`` to the output stage), because the sign-off
command picks the register that the port budgets count from anew at each
corner with its own timer, while the hand-off names one register for all
corners, picked by the flow's timer. The check's bound is 6 ps. Its self-test
(``make handoff-check-selftest``) cut the slice's functional period to 900 ps
and was rejected (setup at SS -4.96 ps against +38.03 ps).

On the hand-off's own parasitics the slices read lower setup slack at SS than
on the sign-off run's: +33.5 ps against +38.0 ps for the base slice and
+6.5 ps against +20.0 ps for the ECO revision's. The two extractions differ,
and the sign-off run's is the one that signs the block off. Integration
that times with the hand-off's parasitics therefore sees the more cautious
figure.

Shift mode holds ``scan_en`` at 1. With that constant on the port, OpenSTA
passes no rising clock edge through the kit's clock gates, and every gated
register went untimed (setup at SS read 9.1 ns where the sign-off run reads
4.6 ns). The hand-off's shift constraints therefore put the constant on the
scan flip-flops' select pins and turn off the clock gates' checks on their
scan enable, which gives the sign-off run's figures.

The blocks below are the check's output as the release run logged it.

Base revision, slice (slice-r5)
-------------------------------

::

    On the hand-off's own parasitics (for the record, not compared):
      slack setup/func/FF 0.250818
      slack hold/func/FF 0.010055
      slack setup/func/SS 0.033494
      slack hold/func/SS 0.027361
      slack setup/func/TT 0.198796
      slack hold/func/TT 0.015772
      slack setup/shift/FF 4.778818
      slack hold/shift/FF 0.010055
      slack setup/shift/SS 4.628786
      slack hold/shift/SS 0.027361
      slack setup/shift/TT 4.727796
      slack hold/shift/TT 0.015772
    On the sign-off run's parasitics, against the sign-off run:
    PASS setup/func/FF: hand-off constraints 246.91 ps, sign-off 245.73 ps, difference +1.18 ps
    PASS hold/func/FF: hand-off constraints 10.01 ps, sign-off 10.01 ps, difference +0.00 ps
    PASS setup/func/SS: hand-off constraints 38.03 ps, sign-off 38.03 ps, difference +0.00 ps
    PASS hold/func/SS: hand-off constraints 27.21 ps, sign-off 27.21 ps, difference +0.00 ps
    PASS setup/func/TT: hand-off constraints 190.73 ps, sign-off 188.71 ps, difference +2.02 ps
    PASS hold/func/TT: hand-off constraints 15.61 ps, sign-off 15.61 ps, difference +0.00 ps
    PASS setup/shift/FF: hand-off constraints 4774.91 ps, sign-off 4774.70 ps, difference +0.21 ps
    PASS hold/shift/FF: hand-off constraints 10.01 ps, sign-off 10.01 ps, difference +0.00 ps
    PASS setup/shift/SS: hand-off constraints 4619.54 ps, sign-off 4618.10 ps, difference +1.44 ps
    PASS hold/shift/SS: hand-off constraints 27.21 ps, sign-off 27.21 ps, difference +0.00 ps
    PASS setup/shift/TT: hand-off constraints 4719.73 ps, sign-off 4717.70 ps, difference +2.03 ps
    PASS hold/shift/TT: hand-off constraints 15.61 ps, sign-off 15.61 ps, difference +0.00 ps
    compare_slack: PASS build/ssb_slice/signoff//report.json, 12 items compared, 0 failed, tolerance 6 ps

Base revision, top (top-r5)
---------------------------

::

    On the hand-off's own parasitics (for the record, not compared):
      slack setup/func/FF 0.256839
      slack hold/func/FF 0.009706
      slack setup/func/SS 0.103081
      slack hold/func/SS 0.023818
      slack setup/func/TT 0.207950
      slack hold/func/TT 0.016045
      slack setup/shift/FF 0.791025
      slack hold/shift/FF 0.009706
      slack setup/shift/SS 0.677192
      slack hold/shift/SS 0.023818
      slack setup/shift/TT 0.749039
      slack hold/shift/TT 0.016045
    On the sign-off run's parasitics, against the sign-off run:
    PASS setup/func/FF: hand-off constraints 255.14 ps, sign-off 250.65 ps, difference +4.49 ps
    PASS hold/func/FF: hand-off constraints 9.12 ps, sign-off 9.12 ps, difference +0.00 ps
    PASS setup/func/SS: hand-off constraints 112.77 ps, sign-off 107.19 ps, difference +5.58 ps
    PASS hold/func/SS: hand-off constraints 24.86 ps, sign-off 24.86 ps, difference +0.00 ps
    PASS setup/func/TT: hand-off constraints 206.59 ps, sign-off 202.57 ps, difference +4.02 ps
    PASS hold/func/TT: hand-off constraints 15.95 ps, sign-off 15.95 ps, difference +0.00 ps
    PASS setup/shift/FF: hand-off constraints 791.88 ps, sign-off 791.88 ps, difference -0.00 ps
    PASS hold/shift/FF: hand-off constraints 9.12 ps, sign-off 9.12 ps, difference +0.00 ps
    PASS setup/shift/SS: hand-off constraints 679.72 ps, sign-off 679.72 ps, difference +0.00 ps
    PASS hold/shift/SS: hand-off constraints 24.86 ps, sign-off 24.86 ps, difference +0.00 ps
    PASS setup/shift/TT: hand-off constraints 750.25 ps, sign-off 750.25 ps, difference -0.00 ps
    PASS hold/shift/TT: hand-off constraints 15.95 ps, sign-off 15.95 ps, difference +0.00 ps
    compare_slack: PASS build/ssb_top/signoff//report.json, 12 items compared, 0 failed, tolerance 6 ps

ECO revision, slice (slice-eco2)
--------------------------------

::

    On the hand-off's own parasitics (for the record, not compared):
      slack setup/func/FF 0.250800
      slack hold/func/FF 0.010055
      slack setup/func/SS 0.006489
      slack hold/func/SS 0.027361
      slack setup/func/TT 0.197461
      slack hold/func/TT 0.015772
      slack setup/shift/FF 4.778801
      slack hold/shift/FF 0.010055
      slack setup/shift/SS 4.627014
      slack hold/shift/SS 0.027361
      slack setup/shift/TT 4.726461
      slack hold/shift/TT 0.015772
    On the sign-off run's parasitics, against the sign-off run:
    PASS setup/func/FF: hand-off constraints 245.49 ps, sign-off 243.39 ps, difference +2.10 ps
    PASS hold/func/FF: hand-off constraints 10.01 ps, sign-off 10.01 ps, difference +0.00 ps
    PASS setup/func/SS: hand-off constraints 19.95 ps, sign-off 19.95 ps, difference +0.00 ps
    PASS hold/func/SS: hand-off constraints 27.21 ps, sign-off 27.21 ps, difference +0.00 ps
    PASS setup/func/TT: hand-off constraints 188.92 ps, sign-off 186.99 ps, difference +1.93 ps
    PASS hold/func/TT: hand-off constraints 15.61 ps, sign-off 15.61 ps, difference +0.00 ps
    PASS setup/shift/FF: hand-off constraints 4774.49 ps, sign-off 4772.40 ps, difference +2.09 ps
    PASS hold/shift/FF: hand-off constraints 10.01 ps, sign-off 10.01 ps, difference +0.00 ps
    PASS setup/shift/SS: hand-off constraints 4617.19 ps, sign-off 4616.10 ps, difference +1.09 ps
    PASS hold/shift/SS: hand-off constraints 27.21 ps, sign-off 27.21 ps, difference +0.00 ps
    PASS setup/shift/TT: hand-off constraints 4717.92 ps, sign-off 4716.00 ps, difference +1.92 ps
    PASS hold/shift/TT: hand-off constraints 15.61 ps, sign-off 15.61 ps, difference +0.00 ps
    compare_slack: PASS build/eco/eco/signoff//report.json, 12 items compared, 0 failed, tolerance 6 ps

ECO revision, top (top-eco)
---------------------------

::

    On the hand-off's own parasitics (for the record, not compared):
      slack setup/func/FF 0.256839
      slack hold/func/FF 0.009706
      slack setup/func/SS 0.103052
      slack hold/func/SS 0.023818
      slack setup/func/TT 0.207950
      slack hold/func/TT 0.016045
      slack setup/shift/FF 0.791025
      slack hold/shift/FF 0.009706
      slack setup/shift/SS 0.677192
      slack hold/shift/SS 0.023818
      slack setup/shift/TT 0.749039
      slack hold/shift/TT 0.016045
    On the sign-off run's parasitics, against the sign-off run:
    PASS setup/func/FF: hand-off constraints 255.14 ps, sign-off 250.65 ps, difference +4.49 ps
    PASS hold/func/FF: hand-off constraints 9.12 ps, sign-off 9.12 ps, difference +0.00 ps
    PASS setup/func/SS: hand-off constraints 112.77 ps, sign-off 107.19 ps, difference +5.58 ps
    PASS hold/func/SS: hand-off constraints 24.86 ps, sign-off 24.86 ps, difference +0.00 ps
    PASS setup/func/TT: hand-off constraints 206.59 ps, sign-off 202.57 ps, difference +4.02 ps
    PASS hold/func/TT: hand-off constraints 15.95 ps, sign-off 15.95 ps, difference +0.00 ps
    PASS setup/shift/FF: hand-off constraints 791.88 ps, sign-off 791.88 ps, difference -0.00 ps
    PASS hold/shift/FF: hand-off constraints 9.12 ps, sign-off 9.12 ps, difference +0.00 ps
    PASS setup/shift/SS: hand-off constraints 679.72 ps, sign-off 679.72 ps, difference +0.00 ps
    PASS hold/shift/SS: hand-off constraints 24.86 ps, sign-off 24.86 ps, difference +0.00 ps
    PASS setup/shift/TT: hand-off constraints 750.25 ps, sign-off 750.25 ps, difference -0.00 ps
    PASS hold/shift/TT: hand-off constraints 15.95 ps, sign-off 15.95 ps, difference +0.00 ps
    compare_slack: PASS build/ssb_top/signoff_eco//report.json, 12 items compared, 0 failed, tolerance 6 ps

The 1.15 GHz grade
------------------

``make grade`` (and ``make handoff``) writes the grade's hand-off under
``build/fast/handoff/base``, the same files as for the base, and checks it in
the same way against the grade's sign-off runs. In the release run of 1.1 at
commit a2c5acf the slice's check failed: scan-mode setup at SS read 13.42 ps
from the sign-off run, over the 6 ps bound, because the one reference
register chosen with the three corners loaded sat 13.5 ps from the slow
corner's mean. From commit 5c5c3df the grade's hand-off chooses each clock's
reference register from the arrivals of one session a corner, the register
nearest the mean at its worst corner (0.05 ps for the slice's ``core_clk``,
0.46 ps and 0.12 ps for the top's ``core_clk`` and ``link_clk``, on the
flow's parasitics). The check then passed at both levels (make grade at
5c5c3df, release run of 1.1):

::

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
    compare_slack: PASS build/fast/ssb_slice/signoff//report.json, 12 items compared, 0 failed, tolerance 6 ps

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
    compare_slack: PASS build/fast/ssb_top/signoff//report.json, 12 items compared, 0 failed, tolerance 6 ps

The check's self-test, with the slice's functional period cut from 869 to
830 ps, fails as it must (setup at SS -14.75 ps against the run's +24.25 ps).
The base's hand-off keeps the pick of release 1.0.1 and its figures above.
