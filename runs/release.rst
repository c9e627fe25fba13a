Release 1.0.1 from a clean checkout
===================================

We cloned commit ca1b0a2 into a new folder, linked ``build/`` to a new empty
folder, put the lock of the specification beside the clone as the sign-off
command expects it, and ran ``make signoff`` once, on the 15 cores of one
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
