Building and testing
====================

Every result of the project is rebuilt from committed files by ``make``. The
layouts and reports go to ``build/``, which is never committed. The tools
that the targets call are listed in the README; the team's own tools are
named, with their versions and the steps that each runs, only in
``tools/README.rst``.

The test command
----------------

``make ci`` is the test command that CI runs on a clean checkout. It runs the
sign-off command's lock, design, bench, coverage and mutant checks on the
top, and its lock, design, bench and coverage checks on the slice, on both
levels of the ECO revision, on both levels of the 1.15 GHz grade at 869 ps,
on the slice of the grade's ECO revision at 869 ps and on ECO 2 alone on the
base's RTL (the revision of the stepping with spare cells), so a landing
fails where a bench leaves part of a revision's RTL unreached. It
synthesizes the slice and proves the netlist equal to the RTL, places the
slice and the top through global placement, and proves the netlist of each
level after global placement (scan flops swapped in, chains stitched,
``scan_out`` driven by the chains) equal to the RTL with ``scan_en`` held
low and ``scan_out`` taken off both sides (``make equiv-placed-slice``,
``make equiv-placed-top``, where each slice is compared at its pins). Each
of the two proofs is seen to reject a copy of its netlist with the data and
scan inputs of one scan flop swapped (``make equiv-placed-selftest``, ``make
equiv-placed-top-selftest``). It holds both levels to the floorplan and scan
targets, runs the bench's reset runs in four-state simulation and from
random starts, runs every bench run with the probes on the accumulator
banks, runs the early sign-off on each level, and runs the ECO revision's
rounding checks. Its 30 steps run in four lanes side by side
(``scripts/ci_checks.sh``).

Sign-off of the base and ECO revisions
--------------------------------------

``make signoff`` builds every level of both revisions from a clean checkout
and signs them off. It first builds the layouts, one flow after another
(``make signoff-layouts``). Then the sign-off runs of the base slice and top,
of ECO 1 alone, and of the ECO revision's slice and top run side by side with
the project's own checks of both revisions, their self-tests on the final
layouts, and the hand-off check of both revisions with its self-test on each,
each with a fixed thread count, and each top once its slice's run has ended.

``make synth-slice``, ``make place-slice``, ``make gds-slice``, ``make
views-slice-final`` and ``make gds-top`` build the base's stages one by one,
and ``make eco1-slice``, ``make eco2-slice`` and ``make gds-top-eco`` those
of the ECO revision, whose patches are in ``eco/``. Each sign-off target
(``make signoff-slice``, ``signoff-top``, ``signoff-slice-eco1``,
``signoff-slice-eco``, ``signoff-top-eco``) builds what its configuration
reads. ``python3 model/gen_cases.py`` regenerates the test cases in
``tests/cases`` (with ``--revision eco``, those of the ECO revision).

The 1.15 GHz grade
------------------

``make grade`` builds the 1.15 GHz grade from a clean checkout in
``build/fast`` and signs it off: both levels to GDS, then side by side the
slice's and the top's sign-off runs (``signoff/ssb_slice_fast.toml``,
``signoff/ssb_top_fast.toml``), the grade's own checks with their self-tests,
and its hand-off with the hand-off check. ``make grade-release`` then runs
both levels again with the release bars. Any target with ``GRADE=fast`` on
its command line builds the grade's stage instead of the base's (``make
GRADE=fast gds-slice``, for example). ``make signoff`` leaves the grade out.

The grade's ECO revision
------------------------

``make grade-eco`` builds the ECO revision of the 1.15 GHz grade from a clean
checkout: the grade's layouts as ``make grade`` builds them, then ECO 1 on
the grade's routed slice and ECO 2 on the result with their equivalence, the
ECO slice's views and the top's GDS merged with it, then side by side the
sign-off runs of ECO 1 alone, of the revision's slice and of its top
(``signoff/ssb_slice_fast_eco1.toml``, ``signoff/ssb_slice_fast_eco.toml``,
``signoff/ssb_top_fast_eco.toml``), the revision's own checks and their
self-tests, its function checks (``make eco-function-checks``), the hold
report and the drop stand-in on the revision with their self-tests (``make
eco-hold-drop``), and its hand-off with the hand-off check and its
self-test. ``make grade-eco-release`` then runs both levels again with the
release bars. It needs neither ``make grade``'s sign-off runs nor ``make
signoff``. ``make GRADE=fast eco-grant-cone`` times the bank grant cones of
the routed slice and of both synthesized netlists before ECO 1 lands, and
``make GRADE=fast eco-grant-cone-eco1`` after (runs/grade_eco.rst); the same
targets without ``GRADE`` read the base's layouts.

The stepping with spare cells
-----------------------------

``make spare`` builds the stepping of the base with spare cells and its
revision, ECO 2 in metal and via layers alone, from a clean checkout in
``build/spare``: both levels of the stepping to GDS, ECO 2 on its routed
slice (``make STEPPING=spare eco2-slice``: the spares connected, the changed
nets routed on M2 and M3 with every other wire held and spliced into the
layout, and the GDS compared layer by layer with the stepping's, which fails
if a layer other than M2, M3, V1 and V2 differs) with its equivalence, the revision's slice
views and the top's GDS merged with them. Then side by side come the sign-off
runs of both slices and both tops (``signoff/ssb_slice_spare.toml``,
``ssb_top_spare.toml``, ``ssb_slice_spare_eco2.toml``,
``ssb_top_spare_eco2.toml``), the own checks of both with their self-tests,
the revision's function checks, the hold reports and drop stand-ins of both,
and the hand-off of both with the hand-off check, its self-test and the list
of spare cells (``make STEPPING=spare spare-list``). ``make spare-release``
then runs the four configurations again with the release bars. Any target
with ``STEPPING=spare`` on its command line builds the stepping's stage
instead of the base's.

Own checks
----------

The own checks of a revision are flat timing across both levels in both
modes (in the flow timer's reading and in the plain reading that times each
arc alone, as the sign-off run does; runs/extraction.rst), the targets that
the sign-off command does not measure (``make check-targets``), the scan shift
of every chain, the four-state and random-start runs, the bank probes, the
drop with the slices' current spread (``make ir-spread``) and the hold report.
Each has a self-test that must fail on a bad input; ``make selftests``,
``make eco-selftests`` and the grade's ``make grade`` run them on every
revision and grade that runs the check, and the hand-off check's self-test
runs on the hand-off of each revision and of the grade. The grade's ECO
revision runs the drop stand-in and the hold report with their self-tests
(``make GRADE=fast eco-hold-drop``). The base's ECO revision does not run
them in ``make signoff``: its top is the base's routed top, unchanged, with
the ECO slice merged in. ``make eco-hold-drop`` runs both on it
(runs/spare.rst, section On the way).
runs/own_checks.rst and runs/grade_eco.rst give their figures.

``make extraction-probe``, ``make extraction-compare`` and ``make
slice-readings`` measure what the flow's extraction and timer read against
the sign-off run's (runs/extraction.rst). ``make endpoint-classes-flat``
sorts flat setup slack by endpoint class, and ``make
eco-endpoint-classes-flat`` does so for the ECO revision. ``make
endpoint-hold-classes-flat`` and ``make eco-endpoint-hold-classes-flat`` sort
flat hold slack at the fast corner in both modes; each rejects a dump of the
other check's lines.

Hand-off
--------

``make handoff`` writes the views of both revisions, of the grade, of
the grade's ECO revision, and of the stepping with spare cells and its
revision, under ``build/handoff``, ``build/fast/handoff`` and
``build/spare/handoff`` (integration notes, section Views), the last with the
list of spare cells, and ``make handoff-check`` times their stand-alone constraints in
OpenSTA against the sign-off runs (runs/handoff.rst).
