Releases
========

Each release is a commit from which the named make targets, run once in a
fresh clone with ``build/`` a new link to an empty folder and the
specification's lock beside the clone, gave the recorded verdicts and
figures. Later commits change records and documents only, unless a later
release says otherwise; after 1.3 they also add a picture target (``make
STEPPING=spare spare-change-image``) that no release target runs.

.. list-table:: Releases
   :header-rows: 1

   * - release
     - commit
     - what it adds
     - release run
   * - 1.3
     - 94ff54e
     - the stepping of the base with spare cells at both levels, and its
       revision with ECO 2 in metal and via layers (0 cells added, removed,
       resized or moved; four masks), signed off at both levels, with own
       checks, hold reports, drop stand-ins, hand-off and list of spares
     - ``make spare`` and ``make spare-release`` in one clone (below)
   * - 1.2
     - 24610f4
     - the ECO revision of the 1.15 GHz grade: both late changes on the
       grade's routed slice at 869 ps, its sign-off at both levels, own
       checks, hold report, drop stand-in and hand-off
     - ``make grade-eco`` and ``make grade-eco-release`` in one clone
       (below)
   * - 1.1.1
     - 63f4fa9
     - one hand-off method for every revision and grade (bound 3 ps); flat
       timing in two readings; the causes of the flow's lower slack recorded
       (runs/extraction.rst); the self-tests of the targets, the bank probes
       and the hand-off check on the ECO revision, and the hand-off check's
       in make signoff
     - ``make signoff``, ``make grade`` and ``make grade-release`` in one
       clone (below)
   * - 1.1
     - 5c5c3df
     - the 1.15 GHz grade, the base's RTL at 869 ps in a layout of its own
     - ``make grade`` (and its release-bar runs) in a clone of a2c5acf, then
       5c5c3df; ``make signoff`` of ffb58e9 for the base
   * - 1.0.1
     - ca1b0a2
     - the base and ECO revisions from one clean ``make signoff``
     - ``make signoff``
   * - 1.0
     - 0b8c870
     - the base and ECO revisions, signed off level by level; history only
     - ``signoff run --release`` on each level by hand

Release 1.3 from a clean checkout
=================================

Release 1.3 adds the stepping of the base with spare cells and its revision
with ECO 2 in metal and via layers, which remakes four masks (M2, M3, V1,
V2). Commit 94ff54e was cloned into a new folder, ``build/`` linked to a new
empty folder, the lock of the specification put beside the clone before
anything ran, and ``make spare`` and then ``make spare-release`` run on the
15 cores of one machine. The clone's ``git status`` was clean after both.
Every sign-off run compared the lock (``PASS lock``).

.. list-table:: Runs of the release of 1.3
   :header-rows: 1

   * - target
     - wall time, exit
     - result
   * - ``make spare``
     - 5,531 s, exit 0
     - the stepping's layouts and ECO 2 on its routed slice (0 cells added,
       removed, resized or moved, 292 nets rerouted, 112 of them keeping
       their wires with a branch, ``EQUIVALENT``, four layers changed: M2,
       M3, V1, V2, and no base layer); ``ssb_slice_spare`` ``SIGNOFF PASS``
       (29 checks), ``ssb_slice_spare_eco2`` ``SIGNOFF PASS`` (30 checks,
       frozen with 0 changes, base_layers included), ``ssb_top_spare`` and
       ``ssb_top_spare_eco2`` ``SIGNOFF OPEN`` with the static drop alone
       open as pending (29 checks each); the own checks of both, their
       self-tests (the layer comparison's against a changed active layer and
       a changed M4, the splice's against a kept net's branch in place of its
       wire among them), the revision's function checks, both hold reports
       and drop stand-ins passed; the hand-off check passed on both (48 items
       within 1.23 ps) and its self-test rejected the period of 900 ps on
       each; the list of spare cells was written
   * - ``make spare-release``
     - 4,130 s, exit 2
     - the four configurations again with the release bars, side by side:
       both slices ``SIGNOFF PASS`` (29 and 30 checks), both tops ``SIGNOFF
       FAIL`` on the static drop alone (29 checks pass), since the release
       bars allow no pending item; the target's exit status is that of the
       tops, as for the grade's tops in 1.1.1 and 1.2

The figures: setup at SS +24.8 ps (the stepping's slice), +17.5 ps (the
revision's slice), +78.3 ps (both tops); hold at FF +5.1, +5.2 and +11.1 ps;
power at TT 82.60, 82.61 and 237.29 mW; the bench's workload 2,949 cycles a
frame with 13.19% stalls on both; flat timing +18.1 / +20.5 ps setup and
+5.4 / +10.1 ps hold (stepping), +12.9 / +12.9 ps and +5.4 / +10.1 ps
(revision); hold buffers 823 in the slice and 764 in the top on both; drop
spread 1.07%; the largest distance from a rounder to a free spare 17.9 um,
from a parser register 62.0 um. The stepping's layouts are those of the
clean run of 15a82a5 and of the working build, and the revision's DEF is the
working build's spare-eco2h, byte for byte (runs/spare.rst).

The drop rows were tried on this run's own current maps: each again takes
each slice's current on 64 M6 segments that end at x 186.516 and x 1232.388
(84.0 mA each), so they stay pending with their 'tool:' reason.

The earlier releases' figures: of the files that their targets read, this
release changes make files (a variable ``STEPPING`` that is empty for them,
and targets of its own), the chain reordering hook (which now passes delay
buffers in a hop, as the other chain scripts do; no released layout had one
before its tree), and adds rows for its own configurations to
``signoff/pending`` and runs/signoff.csv. ``make -n`` of ``signoff``,
``grade``, ``grade-release``, ``grade-eco``, ``grade-eco-release``,
``own-checks``, ``eco-checks`` and ``ci``, each in a bare clone, printed the
same lines at 6b89c20 and at 94ff54e, sorted and with make's own messages set
aside; ``handoff`` gained the stepping's hand-off. So their runs would
repeat the recorded commands, and they were not run again.

Last lines of the sign-off logs of ``make spare``::

    SIGNOFF PASS ssb_slice_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_slice_spare_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN ssb_top_spare (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN ssb_top_spare_eco2 (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

and of ``make spare-release``::

    SIGNOFF PASS ssb_slice_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_slice_spare_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL ssb_top_spare (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL ssb_top_spare_eco2 (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The excerpts runs/ssb_slice_spare_signoff.txt,
runs/ssb_slice_spare_eco2_signoff.txt, runs/ssb_top_spare_signoff.txt and
runs/ssb_top_spare_eco2_signoff.txt are those of this run's ``make
spare-release``.

What this run did not do: it built neither the base, its ECO revision nor
the grade, whose commands are unchanged (above).

Earlier attempts at 1.3
-----------------------

The first clean run, of commit 15a82a5 (ECO 2 with the router free on every
layer, ten masks), passed ``make spare`` in 6,098 s with the figures of
spare-r1 and spare-eco2 (runs/spare.rst); its ``make spare-release`` stopped
after 1,066 s when the machine's disk filled up, with earlier builds of other
releases still on it (``No space left on device`` in the revision slice's
constrained, gatesim and mutants; the other three runs stopped in their
drc). A second clean run of 15a82a5 was started once the disk was cleared;
its slices passed again (``SIGNOFF PASS``, 29 and 30 checks), and it was
stopped while its tops were in sign-off, when ECO 2 in four masks had passed
in the working build, so that the release would carry it.

Release 1.2 from a clean checkout
=================================

Commit 24610f4 was cloned into a new folder, ``build/`` linked to a new
empty folder, the lock of the specification put beside the clone before
anything ran, and ``make grade-eco`` and ``make grade-eco-release`` run once
each, one after the other, on the 15 cores of one machine. Nothing else was
run in that clone, and ``git status`` was clean after the two. Every sign-off
run compared the lock (``PASS lock``: its 79 locked files and the pending
rows; the ECO configurations have no locked limits file of their own name and
include the grade's).

.. list-table:: Runs of the release of 1.2
   :header-rows: 1

   * - target
     - wall time, exit
     - result
   * - ``make grade-eco``
     - 5,421 s, exit 0
     - the grade's layouts (byte for byte those of release 1.1.1's ``make
       grade``); ECO 1 and ECO 2 on the grade's routed slice, 196 cells
       added and 4 moved, both ``EQUIVALENT``; ``ssb_slice_fast_eco1`` and
       ``ssb_slice_fast_eco`` ``SIGNOFF PASS`` (30 checks each),
       ``ssb_top_fast_eco`` ``SIGNOFF OPEN`` with the static drop alone open
       as pending (29 checks); the revision's own checks, function checks,
       hold report and drop stand-in and all their self-tests passed; the
       hand-off check passed (24 items within 1.72 ps) and its self-test
       rejected the period of 830 ps
   * - ``make grade-eco-release``
     - 3,144 s, exit 2
     - ``ssb_slice_fast_eco`` ``SIGNOFF PASS`` with the release bars (30
       checks); ``ssb_top_fast_eco`` ``SIGNOFF FAIL`` with the release bars on
       the drop alone (29 checks pass), which the release bars allow no
       pending row for. The exit status is that of the top's run, as expected
       while the drop is open; the two ran side by side.

The figures: setup at SS +24.3 ps (ECO 1 alone), +15.9 ps (the revision's
slice), +41.7 ps (its top); hold at FF +9.3, +9.3 and +6.5 ps; power at TT
87.82, 87.84 and 244.54 mW; the bench's workload at 869 ps 2,666 cycles a
frame with 3.98% stalls; flat timing +5.3 ps (flow timer) and +9.0 ps (plain
arcs) setup, +4.1 and +4.2 ps hold; SLVT share 10.8%; ``make GRADE=fast
eco-hold-drop`` 699 hold buffers in the slice, 729 in the top, drop 1.10%.
Each sign-off figure equals the revision's rows in runs/signoff.csv (the
record check passed). runs/grade_eco.rst has the rest.

The drop rows were tried on this run's own current map: it takes each
slice's current at its strap centres (64 M6 segments at x 186.516 and at
x 1232.388, each set 86.6 mA), so they stay pending with their 'tool:'
reason.

The earlier releases' figures: of the files that the targets of releases
1.0.1, 1.1 and 1.1.1 read, this release changes make files, and adds rows
for its own configurations to ``signoff/pending`` and runs/signoff.csv, where
each run reads only the rows of its own name. In one clone, ``make -n -B signoff``, ``make -n -B grade`` and
``make -n -B grade-release`` were run at fe070d3 (the record of 1.1.1) and
at 8d202a9: ``grade-release`` printed the same 46 lines byte for byte, and
``signoff`` (1,142 lines) and ``grade`` (650 lines) the same lines in
another order, that of the sub-makes that ``-j`` runs side by side. So
their runs would repeat the recorded commands, and they were not run again.

Last lines of the logs, one for each sign-off run and hand-off
comparison::

    SIGNOFF PASS ssb_slice_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_slice_fast_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN ssb_top_fast_eco (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    compare_slack: PASS build/fast/eco/eco/signoff//report.json, 12 items compared, 0 failed, tolerance 3 ps
    compare_slack: PASS build/fast/ssb_top/signoff_eco//report.json, 12 items compared, 0 failed, tolerance 3 ps
    SIGNOFF PASS ssb_slice_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL ssb_top_fast_eco (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The excerpts runs/ssb_slice_fast_eco1_signoff.txt (``make grade-eco``),
runs/ssb_slice_fast_eco_signoff.txt and runs/ssb_top_fast_eco_signoff.txt
(``make grade-eco-release``) are this run's.

What this run did not do: it built neither the base nor the base's ECO
revision (``make signoff``, ``make grade``), whose commands are unchanged
(above), and ``make handoff`` was not run alone in it (``make grade-eco``
builds the revision's hand-off).

Release 1.1.1 from a clean checkout
===================================

Commit 63f4fa9 was cloned into a new folder, ``build/`` linked to a new
empty folder, the lock of the specification put beside the clone before
anything ran, and ``make signoff``, ``make grade`` and ``make
grade-release`` run once each, one after the other, on the 15 cores of one
machine. Nothing else was run in that clone, and ``git status`` was clean
after the three. Every sign-off run of the three compared the lock
(``PASS lock 3 of 3 items passed``), the grade's slice run of ``make grade``
included. An earlier attempt at commit 2f02fed was stopped by hand in its
first minutes, before any sign-off run, when the hand-off check's self-test
was found missing from ``make signoff``; 63f4fa9 adds it.

.. list-table:: Runs of the release of 1.1.1
   :header-rows: 1

   * - target
     - wall time, exit
     - result
   * - ``make signoff``
     - 5,618 s, exit 0
     - ``ssb_slice`` ``SIGNOFF PASS`` (29 checks), ``ssb_slice_eco1`` and
       ``ssb_slice_eco`` ``SIGNOFF PASS`` (30 each), ``ssb_top`` and
       ``ssb_top_eco`` ``SIGNOFF OPEN`` with the static drop alone open as
       pending (29 checks); own checks of both revisions and all their
       self-tests passed; the hand-off check of both revisions passed (48
       items within 3 ps) and its self-test rejected the cut period on each
   * - ``make grade``
     - 4,943 s, exit 0
     - ``ssb_slice_fast`` ``SIGNOFF PASS`` (29 checks), ``ssb_top_fast``
       ``SIGNOFF OPEN`` with the drop alone open (29 checks); the grade's own
       checks and self-tests passed; hand-off check passed (24 items) and its
       self-test rejected the period of 830 ps
   * - ``make grade-release``
     - 3,893 s, exit 2
     - ``ssb_slice_fast`` ``SIGNOFF PASS`` with the release bars;
       ``ssb_top_fast`` ``SIGNOFF FAIL`` with the release bars on the drop
       alone, which the release bars allow no pending row for. The exit
       status is that of the top's run, as expected while the drop is open.

Every sign-off figure equals that of the release runs of 1.0.1 and 1.1
(runs/signoff.csv unchanged; the excerpts runs/\*_signoff.txt are this
run's and differ from the earlier ones only in the order in which checks
ended and in the build folder's name). Flat timing: base +33.2 ps (flow
timer) and +33.4 ps (plain arcs) setup at SS, +5.5 ps hold at FF; ECO
revision +4.7 and +6.6 ps, hold +5.5 ps; grade +5.3 and +17.7 ps, hold
+4.0 and +4.2 ps. ``make ir-spread`` 1.00% (base) and 1.10% (grade). The
hand-off checks' largest differences: 1.56 ps (base slice), 0.93 ps (base
top), 1.53 ps (ECO slice), 0.93 ps (ECO top), 2.04 ps (grade slice),
0.82 ps (grade top); runs/handoff.rst has the blocks.

The 'tool:' rows were tried again on this run, with sign-off command 1.6d.
The base top's current map (``ir/VDD.current.csv``) still has 64 M6
segments ending at x = 186.516 um carrying 83.7 mA for slices 0 and 4, so
each slice's current is still taken at its strap centres and the drop rows
stay pending. The sign-off run's extraction of the base slice again gives
51.66 pF against the flow's 55.76 pF (``scripts/spef_compare.py`` on this
run's two files), so the extraction finding stands (runs/extraction.rst).

Last lines of the three logs, one for each sign-off run and hand-off
comparison::

    SIGNOFF PASS ssb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN ssb_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    compare_slack: PASS build/ssb_slice/signoff//report.json, 12 items compared, 0 failed, tolerance 3 ps
    compare_slack: PASS build/ssb_top/signoff//report.json, 12 items compared, 0 failed, tolerance 3 ps
    SIGNOFF OPEN ssb_top_eco (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    compare_slack: PASS build/eco/eco/signoff//report.json, 12 items compared, 0 failed, tolerance 3 ps
    compare_slack: PASS build/ssb_top/signoff_eco//report.json, 12 items compared, 0 failed, tolerance 3 ps
    SIGNOFF PASS ssb_slice_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN ssb_top_fast (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    compare_slack: PASS build/fast/ssb_slice/signoff//report.json, 12 items compared, 0 failed, tolerance 3 ps
    compare_slack: PASS build/fast/ssb_top/signoff//report.json, 12 items compared, 0 failed, tolerance 3 ps
    SIGNOFF PASS ssb_slice_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ssb_top_fast (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

What this run did not do: ``make handoff`` and ``make eco-checks`` were not
run alone in a fresh clone (release 1.0.1 did so at 43cbc10), and the hold
report and the drop stand-in were not run on the ECO revision (doc section
Building and testing).

Release 1.1 from a clean checkout
=================================

Release 1.1 adds the 1.15 GHz grade. Commit a2c5acf was cloned into a new
folder, ``build/`` linked to a new empty folder, and ``make grade`` run once on
the 15 cores of one machine. The lock of the specification was not beside
the clone when the run began, so the slice's sign-off run of ``make grade``
reports its lock check as not applicable; it was put there before the top's
run started, and every later run compared the lock (``LOCK PASS``).

``make grade`` built the grade's layouts, one flow after another (synthesis
of both levels at 869 ps, the slice, its views, the early and the routed
top), in about 5 minutes, and every DEF came out byte for byte as in
fast-r1. The machine also ran the release-bar runs below and, near the end,
a CI run beside it. Then side by side: the slice's sign-off run
(6 threads, 1,312 s), the top's after it (7 threads), the grade's own checks
and their self-tests, and the hand-off with its check and the check's
self-test. It ended after 4,387 s with exit 2, because the hand-off check of
the slice failed: its stand-alone constraints timed the slice's scan-mode
setup at SS 13.42 ps from the sign-off run (bound 6 ps). Every sign-off run
and own check of that run had passed, and the top's hand-off check passed
(0.70 ps at most).

The cause: the hand-off names one reference register for all corners, chosen
in a session with the three corners loaded, where the corners' latencies mix.
The register so chosen, ``u_kernel_memory.divide_address[0]``, sits 13.5 ps
from the slow corner's mean when each corner is timed alone, while another
register lies within 0.05 ps of the mean at each corner. Commit 5c5c3df
chooses the grade's reference registers from one session a corner
(``scripts/clock_arrivals.tcl``, ``scripts/reference_pins.py``); the base's
hand-off keeps the pick of release 1.0.1. In the same clone, updated to
5c5c3df, ``make grade`` ran again: make found the layouts and both sign-off
runs up to date (no input of theirs had changed), ran the own checks, their
self-tests, the hand-off and its check again, and ended with exit 0 after
409 s.

.. list-table:: Runs of the release of 1.1
   :header-rows: 1

   * - run
     - result
   * - sign-off of the grade's slice (make grade)
     - ``SIGNOFF PASS``, 28 checks passed, lock not applicable (see above)
   * - sign-off of the grade's top (make grade)
     - ``SIGNOFF OPEN``, 29 checks passed, the static drop open as pending
   * - the grade's slice with the release bars (``signoff run
       signoff/ssb_slice_fast.toml --release -j 6``)
     - ``SIGNOFF PASS``, 29 checks passed (runs/ssb_slice_fast_signoff.txt)
   * - the grade's top with the release bars (``signoff run
       signoff/ssb_top_fast.toml --release -j 7``)
     - ``SIGNOFF FAIL``: 29 checks passed, only the drop fails (4.39% VDD,
       4.74% VSS against 2%), which the release bars allow no pending row for
       (runs/ssb_top_fast_signoff.txt)
   * - own checks of the grade (make grade at 5c5c3df)
     - all pass: flat timing func +5.3 ps setup at SS and +4.0 ps hold at FF,
       shift +634.1 and +4.0 ps; targets; scan shift of every chain at both
       levels; four-state and random-start runs; bank probes; drop with the
       slices' current spread 1.10%; hold report (slice 697, top 729 buffers)
   * - self-tests of the own checks on the grade's layouts
     - each rejects its bad input
   * - hand-off of the grade and its check (make grade at 5c5c3df)
     - all 12 items of each level within the bound; slice within 2.04 ps of
       the sign-off run, top within 0.82 ps; the check's self-test rejects
       the slice's constraints with the period cut to 830 ps (setup at SS
       -14.75 ps against +24.25 ps)

The two runs with the release bars are the commands of ``make
grade-release``, started by hand in the same clone so that the slice's ran
beside the top's run of ``make grade`` and the top's beside the hand-off
and own checks; each reads the layouts and the slice's run of ``make
grade``. The top's run with the release bars took 2,834 s. Its current map
again takes each slice's current at its strap centres (64 M6 segments end
at x 186.516 for VDD and at x 1232.388 for VSS, 86.3 mA each set), so the
pending rows of ``ssb_top_fast`` keep their 'tool:' reason.

Every sign-off figure equals the fast-r1 row of runs/signoff.csv (the record
check of each run passed). The figures of runs/grade.rst are fast-r1's and
were made again by this run.

Release 1.0.1's figures after the grade
---------------------------------------

To check that the grade moved nothing of the base, ``make signoff`` ran once
more in a fresh clone of commit ffb58e9 (the grade's scripts in place) with
an empty build folder, beside nothing else. It ended with exit 0 after
5,533 s. The routed DEF files of the base slice, the base top and the ECO
slice are byte for byte those of the release run of 1.0.1, and every verdict
and figure is as there: ``ssb_slice``, ``ssb_slice_eco1`` and
``ssb_slice_eco`` ``SIGNOFF PASS`` (29, 30 and 30 checks), ``ssb_top`` and
``ssb_top_eco`` ``SIGNOFF OPEN`` with the drop alone open (29 checks); slice
setup +38.0 ps and hold +10.0 ps, top +107.2 ps and +9.1 ps, 82.39 and
236.35 mW; flat timing +33.2 ps setup and +5.5 ps hold; ``make ir-spread``
1.00%; all four hand-off checks within the bound. Each run's record check
passed against runs/signoff.csv.

Release 1.0.1 from a clean checkout
===================================

Commit ca1b0a2 was cloned into a new folder, ``build/`` linked to a new empty
folder, the lock of the specification put beside the clone as the sign-off
command expects it, and ``make signoff`` run once, on the 15 cores of one
machine. It ended with exit 0 after 5,492 s (1 h 32 min). Nothing was run by
hand in that clone before or during the run.

The run built the layouts first, one flow after another (synthesis, slice,
slice views, early and routed top, ECO 1 and ECO 2 on the routed slice, ECO
views, the ECO revision's merged top and the equivalence proofs of both ECO
variants), in about 6 minutes. Then seven jobs ran side by side, each with
its own thread count:

.. list-table:: Jobs of the release run
   :header-rows: 1

   * - job
     - threads
     - ended after the layouts (min)
     - result
   * - sign-off of the base slice (slice-r5)
     - 6
     - 25
     - ``SIGNOFF PASS``, 29 checks passed (runs/ssb_slice_signoff.txt)
   * - sign-off of ECO 1 alone (slice-eco1)
     - 3
     - 52
     - ``SIGNOFF PASS``, 30 checks passed (runs/ssb_slice_eco1_signoff.txt)
   * - sign-off of the ECO revision's slice (slice-eco2)
     - 5
     - 30
     - ``SIGNOFF PASS``, 30 checks passed (runs/ssb_slice_eco_signoff.txt)
   * - sign-off of the base top (top-r5), after the base slice's
     - 7
     - 82
     - ``SIGNOFF OPEN``, 29 checks passed, the static drop open as pending
       (runs/ssb_top_signoff.txt)
   * - sign-off of the ECO revision's top (top-eco), after the ECO slice's
     - 7
     - 86
     - ``SIGNOFF OPEN``, 29 checks passed, the static drop open as pending
       (runs/ssb_top_eco_signoff.txt)
   * - own checks and their self-tests, base
     - 1 to 3
     - about 35
     - all passed (runs/own_checks.rst)
   * - own checks and their self-tests, ECO revision
     - 1 to 3
     - about 20
     - all passed (runs/own_checks.rst)
   * - hand-off of both revisions and its check
     - 1 to 12
     - 86
     - all 48 items within the bound (runs/handoff.rst)

DRC is most of each top's run (3,354 s of 3,354 at the base top, 3,295 s at
the ECO revision's), so the two tops set the wall time. Each run's figures
equal those recorded in runs/signoff.csv (the record check of each passed,
18 or 19 items), so the verdicts and figures of the README are this run's.
The drop of both tops reads 4.25% (VDD) and 4.60% (VSS) at u_slice0 and
u_slice7. The base top's current map of this run (``ir/VDD.current.csv``)
again has 64 M6 segments ending at x = 186.516 um, the centre column of
slices 0 and 4, carrying 83.7 mA between them, so the slices' current is
still taken at their strap centres and the 'tool:' rows stay.

Last lines of the run's log, one for each sign-off run and each hand-off
comparison::

    SIGNOFF PASS ssb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN ssb_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    compare_slack: PASS build/ssb_slice/signoff//report.json, 12 items compared, 0 failed, tolerance 6 ps
    compare_slack: PASS build/ssb_top/signoff//report.json, 12 items compared, 0 failed, tolerance 6 ps
    SIGNOFF OPEN ssb_top_eco (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    compare_slack: PASS build/eco/eco/signoff//report.json, 12 items compared, 0 failed, tolerance 6 ps
    compare_slack: PASS build/ssb_top/signoff_eco//report.json, 12 items compared, 0 failed, tolerance 6 ps

Two targets that a new user may run alone were also run alone, each in a
fresh clone of commit 43cbc10 (same scripts as ca1b0a2) with an empty build
folder: ``make handoff`` ended with exit 0 after 276 s, and ``make
eco-checks`` after 414 s. The sign-off targets alone were only dry-run
(``make -n``) in an empty folder, which listed every layout and sign-off run
that each reads before its own.

What this run did not do:

* It applied no release bars. With ``--release`` the pending drop items of
  both tops fail, as the release runs of top-r5 and of the ECO revision's top
  showed for release 1.0.
* The self-test of the hand-off check (``make handoff-check-selftest``) is
  not part of ``make signoff``. It ran in the same clone right after, and
  rejected the slice's functional constraints with the period cut to 900 ps
  (setup at SS read -4.96 ps against the sign-off run's +38.03 ps).
* ``check-targets-selftest`` runs on the base only, because its bad RTL is
  made from the base's file path.


Release 1.0
===========

Release 1.0 named commit 0b8c870, whose slices and tops gave the figures of
release 1.0.1 in runs of ``signoff run --release`` made one by one. It is
kept as history only. A clean ``make signoff`` of it stops at the top, whose
sign-off reads the slice's typical view that nothing in the target built, and
the ECO revision's top read the design description of the patched copy before
the rule that rewrites it had run. The ECO slice's frozen exceptions and the
ECO check rules also changed after it, so it could not give the ECO
revision's verdict. Its hand-off constraints sourced the sign-off command's
SDC library, and its parasitics came as three files of one extraction.
Release 1.0.1 mends each of these without changing the design.
