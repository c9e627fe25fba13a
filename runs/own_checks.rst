Own checks on the routed levels
===============================

The project's own scripts, run on the routed layouts of both revisions: the
base (slice-r5 in top-r5) and the ECO revision (variant ``eco2`` of the slice,
in the unchanged top-r5). Every figure here is from the release run of 1.1.1 at commit 63f4fa9
(runs/release.rst), one ``make signoff`` in a fresh clone with an empty build
folder, which runs the base's checks once the base slice's sign-off run has
ended (the drop stand-in takes the slice's own drop from it) and the
revision's (``make eco-checks``) beside the sign-off runs, each followed by
the self-tests of its checks. The own checks of the 1.15 GHz grade's ECO
revision, with the hold report and the drop stand-in on it, are in
runs/grade_eco.rst (release run of 1.2).

Flat timing
-----------

``make flat-timing`` times the top's netlist with the slice netlist in all
eight copies, extracted parasitics for every copy (``read_spef -path``) and
the clocks propagated through both levels' trees, in ps:

::

    base (slice-r5, top-r5)
    reading mode   corner    setup WNS    setup TNS     hold WNS     hold TNS  run
    flow    func   slow           33.2          0.0         20.5          0.0  clean
    flow    func   fast          260.6          0.0          5.5          0.0  clean
    flow    shift  slow          677.2          0.0         20.5          0.0  clean
    flow    shift  fast          791.0          0.0          5.5          0.0  clean
    plain   func   slow           33.4          0.0         20.5          0.0  clean
    plain   func   fast          260.9          0.0          5.5          0.0  clean
    plain   shift  slow          677.2          0.0         20.5          0.0  clean
    plain   shift  fast          791.0          0.0          5.5          0.0  clean

    ECO revision (eco2 in top-r5)
    reading mode   corner    setup WNS    setup TNS     hold WNS     hold TNS  run
    flow    func   slow            4.7          0.0         20.5          0.0  clean
    flow    func   fast          260.6          0.0          5.5          0.0  clean
    flow    shift  slow          677.2          0.0         20.5          0.0  clean
    flow    shift  fast          791.0          0.0          5.5          0.0  clean
    plain   func   slow            6.6          0.0         20.5          0.0  clean
    plain   func   fast          260.9          0.0          5.5          0.0  clean
    plain   shift  slow          677.2          0.0         20.5          0.0  clean
    plain   shift  fast          791.0          0.0          5.5          0.0  clean

"flow" times gates whose inputs carry one signal as switching together, as
the flow's repair does; "plain" times each arc alone from its table, as the
sign-off run does (runs/extraction.rst). Both must pass.

The ECO revision's worst setup path is the new grant path
from one lane's queue pointer to another's (runs/slice_eco.rst). Hold is
5.5 ps at the fast corner in both, against 10.0 ps for the slice alone.

Targets that the sign-off command does not measure
--------------------------------------------------

``make check-targets`` (base)::

    PASS SLVT share: 8.4% (22673 of 268950 cells; slice 2719 of 32310 x 8, top 921 of 10470), target at most 28%
    PASS utilization: 46.1% of 29118 um2, target 46 +- 2
    PASS channels: 10 channels, widest 10.776 um, target above 0 and at most 12.0
    PASS outline: 1420.848 x 200.340 um, aspect 7.09:1, target 6.5 to 7.5
    PASS pin sides: 149 pins on their edges
    PASS kernel-to-bank latency: a_kernel_to_bank holds 9 cycles against the bound of 11, bench test workload passed with assertions
    PASS clock at the port registers, core_clk slow: 70 registers, insertion 608.5 ps (min 592.0, max 620.5), skew 16.5 ps from the mean, target at most 47.2 ps
    PASS clock at the port registers, link_clk slow: 1055 registers, insertion 160.9 ps (min 154.7, max 170.8), skew 9.9 ps from the mean, target at most 200.0 ps
    PASS clock at the port registers, core_clk fast: 70 registers, insertion 418.8 ps (min 410.6, max 430.8), skew 12.0 ps from the mean, target at most 47.2 ps
    PASS clock at the port registers, link_clk fast: 1055 registers, insertion 102.6 ps (min 92.6, max 112.5), skew 10.0 ps from the mean, target at most 200.0 ps

The ECO revision gives the same lines but for the SLVT share, 8.5% (22,873 of
270,086 cells, 2,744 of 32,452 in a slice), and its latency run is the
revision's workload with half-even rounding.

Scan shift, four-state and random-start runs
--------------------------------------------

``make scan-shift-slice scan-shift-top`` traces every chain in the layout and
shifts a pattern of twice its length through it, with 0 wrong bits in every
chain of both revisions:

.. list-table::
   :header-rows: 1

   * - chain
     - base
     - ECO revision
   * - slice 0, 1
     - 4,376 and 4,377
     - 4,380 and 4,387
   * - top 0 and 2, 1 and 3
     - 17,504 and 17,508
     - 17,520 and 17,548
   * - top 4, 5
     - 2,589 and 1,082
     - 2,589 and 1,082

The shift is simulated without delays, and it does not catch two
neighbouring flip-flops swapped in a chain. Capture is not tested.

``make four-state`` (the reset runs from power-up in four states) and ``make
random-start`` (the overlapping-reset run from three random start states)
pass on the base RTL and on the ECO revision's RTL with ``+rounding=even``.
``make bank-probes`` runs the bench's twelve runs with the probes on the
accumulator banks, and every run ends with no register-file read in the 998
core cycles after it settles, in both revisions.

Drop with the slices' current spread
------------------------------------

``make ir-spread`` (top-r5, slice-r5), the stand-in for the sign-off command's
drop items of the top (runs/top_ir.rst)::

    drop VDD: slice pins 0.36 % at u_slice0 (186.5160, 148.0290), top cells 0.78 % at FILLER_470_26032 (1406.8620, 134.7300)
    drop VSS: slice pins 0.37 % at u_slice1 (535.1400, 147.6450), top cells 0.67 % at FILLER_207_197 (11.8260, 63.7200)
    ir_spread VDD pass: top 0.78 % of 2.0, slice pins plus the slice's own 0.64 % = 1.00 % of 3.0
    ir_spread VSS pass: top 0.67 % of 2.0, slice pins plus the slice's own 0.64 % = 1.00 % of 3.0

Hold buffers by class
---------------------

``make hold-report`` counts the hold buffers of both routed levels by the pin
they pad: 765 in the slice (293 at memory pins, 303 on scan hops, 169
functional) and 798 at the top (265 scan, 533 functional). Its figures before
and after the repair at the causes are in "Hold repair at its causes". Its
script, run by hand on the ECO revision's slice DEF (the same layout, rebuilt
in the developers' build folder), also counts 765, by the same classes, so
the two late changes added no hold buffer.

Self-tests
----------

Each script was seen to fail on a bad input built by its self-test target, on
the final layouts of both revisions, in the release run:

.. list-table::
   :header-rows: 1

   * - self-test
     - bad input
     - base
     - ECO revision
   * - ``check-placed-selftest``
     - a turned macro, a constraint that matches nothing
     - rejected
     - (placement is the base's)
   * - ``check-floorplan-selftest``, ``check-floorplan-top-selftest``
     - a turned macro, an upright south row of slices
     - rejected
     - (floorplan is the base's)
   * - ``scan-shift-slice-selftest``, ``scan-shift-top-selftest``
     - chain 0 of the slice cut in its middle (4,421 wrong bits of 8,760 in
       the ECO slice), chain 4 of the top cut (2,670 of 5,178)
     - rejected
     - rejected
   * - ``flat-timing-selftest``
     - the top netlist without slice 5
     - rejected
     - rejected
   * - ``check-targets-selftest``
     - a slice netlist of SLVT cells alone (96.4% SLVT; ECO 96.5%), the
       latency bound lowered to 8 in the revision's own slice RTL
     - rejected
     - rejected
   * - ``hold-report-selftest``
     - a slice without hold buffers, a missing DEF, a hold buffer on no net
     - rejected
     - not run: the hold report is not run on the ECO slice
   * - ``ir-spread-selftest``
     - the slices at ten times their power (4.25% and 4.30% of 3%)
     - rejected
     - not run: the ECO top is the base's routed top with the ECO slice
       merged in, and quotes the base's stand-in figure
   * - ``bank-probes-selftest``
     - a read enable held on, a READOUT that does not wait for the credits,
       each made from the revision's own file
     - rejected
     - rejected
   * - ``equiv-slice-eco-selftest``, ``eco-figures-selftest``
     - routed ECO 1 against the unchanged RTL, a start state with one grid
       shape more
     - 
     - rejected
   * - ``eco-grant-checks-selftest``, ``eco-pace-selftest``,
       ``eco-rounder-check-selftest``, ``eco-lane-check-selftest``,
       ``eco-even-selftest``
     - the base arbiter, a varying pace, the half-up rounder, a sticky bit
       stuck at one, the half-up results
     - 
     - rejected
   * - ``handoff-check-selftest``
     - the slice's functional period cut to 900 ps (setup at SS -4.96 ps
       against +38.03 ps; ECO -23.05 ps against +19.95 ps)
     - rejected
     - rejected

Proofs after global placement and coverage in CI
------------------------------------------------

These run in ``make ci`` on every landing, not on the routed levels. Figures
from ``.ci/run`` on a clean clone of commit 57da9d6 with an empty HOME: 30
passed, 0 failed, 780 s.

``make equiv-placed-slice`` and ``make equiv-placed-top`` prove the netlist
of each level after global placement equal to its RTL, with ``scan_en`` held
low and ``scan_out`` taken off both sides; the top's proof compares each
slice at its pins. Both ended equivalent (slice 15 s, top 3 s, 8 slices
compared at their pins). Each self-test swaps the data and scan inputs of one
scan flop and passes only on a verdict of non-equivalence:

.. list-table::
   :header-rows: 1

   * - self-test
     - bad input
     - result
   * - ``equiv-placed-selftest``
     - the slice's register of ``bc_out_data[0]`` captures its scan input
     - rejected, difference at ``bc_out_data[0]`` (112 s)
   * - ``equiv-placed-top-selftest``
     - the output stage's register of ``out_data[0]`` captures its scan input
     - rejected, difference at ``out_data[0]`` (14 s)

A first self-test of the top, in the developers' build before that commit,
swapped the pins of ``u_broadcaster.all_available``, a register that no
output shows directly: the proof ended undecided after 6 minutes (no relation
between the registers found). That run fails the proof as well, since only
a verdict of equivalence passes, but it shows that a wrong connection deep
inside the logic can end as undecided rather than as a named difference.

Every function step also runs the sign-off command's coverage check beside
the bench. Lines and branches reached in that CI run:

.. list-table::
   :header-rows: 1

   * - configuration
     - lines
     - branches
   * - top, base (and the 1.15 GHz grade)
     - 593 of 593
     - 249 of 250 (not ``ssb_broadcaster.v`` line 161, then-arm)
   * - top, ECO revision
     - 614 of 614
     - 255 of 256 (the same arm)
   * - slice, base (and the 1.15 GHz grade)
     - 351 of 351
     - 143 of 143
   * - slice, ECO revision (and the grade's ECO revision)
     - 372 of 372
     - 149 of 149
   * - slice, ECO 2 alone on the stepping's RTL
     - 353 of 353
     - 143 of 143

The one branch that no run reaches at the top is the broadcaster's guard for a
KERNEL packet whose start address exceeds 2,560, the kernel memory's size
in words (``write_room`` then loads 0): no bench run sends such a packet. Coverage
stays above the bar of 90%, so nothing fails, but the guard is untested.
