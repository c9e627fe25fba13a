The two late changes on the routed slice
========================================

ECO 1 (the longest-waiting grant, ``eco/eco1.patch``) ran on the routed
base slice as layout variant ``eco1`` (run slice-eco1), and ECO 2 (round half
to even, ``eco/eco2.patch``) on the result as variant ``eco2`` (slice-eco2),
the ECO revision. The kept runs start from slice-r5. The first runs started
from slice-r4 and are described at the end.
The steps are those of "ECO machinery on the slice, tried with a scratch
change": synthesis of the patched copy, the functional patch into the routed
database, new flip-flops onto existing clock leaves and scan chains, an
incremental route of the changed nets and repair of what changed. Each run
took about a minute and a half on 4 threads (``make eco1-slice eco2-slice``).

.. list-table:: ECO runs on slice-r5 (eco_figures.txt of each variant, against its start)
   :header-rows: 1

   * - figure
     - ECO 1 (on slice-r5)
     - ECO 2 (on ECO 1)
     - both
   * - cells added
     - 83
     - 96
     - 179 (limit 300)
   * - cells removed
     - 31
     - 6
     - 37
   * - cells moved
     - 0
     - 0
     - 0 (limit 1,000)
   * - cells resized in place
     - 2
     - 0
     - 2
   * - nets rerouted
     - 163
     - 248
     -
   * - power grid shapes changed
     - 0 of 81,816
     - 0 of 81,816
     -
   * - setup slack, slow corner (ps)
     - +33.2 before, +4.0 after
     - +4.0 before, +4.7 after
     -
   * - hold slack, fast corner (ps)
     - +10.1 before and after
     - +10.1 before and after
     -
   * - scan chains 0 and 1
     - 4,376 and 4,383
     - 4,380 and 4,387
     -

Slack here is the ECO script's own timing on extracted wires. On the base it
reads +33.2 ps, against +38.0 ps in the sign-off command's timing of
slice-r5.

ECO 1
-----

The patch took 50 gates and the six ``lower_first`` flip-flops from the
patched netlist: 34 gates in the four arbiters, 10 in ``u_lane_order``, 27
inverters, and six copies of gates whose inputs changed. It removed the 24 gates of the old
arbiters, seven grant gates outside them and four repair buffers that the
base flow had put on the old grant nets. Fillers were taken out for the new
cells and put back, and no existing cell moved.

After the incremental route the grant path missed setup by 7.8 ps. The
first run, on slice-r4, shows it in full (13.5 ps there):

::

    Startpoint: u_crossbar.g_lane[3].u_queue.read_pointer[2]$_DFFE_PP_
    Endpoint: u_crossbar.g_lane[0].u_queue.read_pointer[0]$_DFFE_PP_
      ... u_crossbar.g_bank[2].u_arbiter._20_/Y (OA211x2_ASAP7_75t_SL) fanout 36
                             -13.5   slack (VIOLATED)

It runs from one lane's queue pointer through the head's bank compare, the
new grant of bank 2 and the pop back into lane 0's pointer, where the specification
had estimated two more gate levels. The repair
round after the route swapped two gates on it to SLVT, which gave +4.2 ps with
no new cell, and +4.0 ps after the final extraction.

The first ECO 1 run on slice-r4 hung five of the six order flip-flops on
``clkbuf_leaf_115``, the nearest ungated leaf, which then clocked 27
registers. The specification caps a leaf at 25 register clock pins with the
new flip-flops and at two new flip-flops a leaf. The leaf choice in
``flow/ssb_slice/eco/new_flops.tcl`` did not apply either cap. It now takes
the nearest leaf with room, and the run reports each leaf's sinks:

.. list-table:: New flip-flops on the clock tree (slice-eco1 and slice-eco2)
   :header-rows: 1

   * - flip-flops
     - clock leaf (register sinks after)
   * - ``lower_first[0]``
     - ``clknet_leaf_106`` (24)
   * - ``lower_first[1]``, ``[2]``
     - ``clknet_leaf_117`` (24, 25)
   * - ``lower_first[3]``, ``[4]``
     - ``clknet_leaf_115`` (24, 25)
   * - ``lower_first[5]``
     - ``clknet_leaf_116`` (25)
   * - ``g_lane[0]`` cosine and sine sticky
     - ``clknet_leaf_179`` (25), ``clknet_leaf_175`` (23)
   * - ``g_lane[1]``
     - ``clknet_leaf_99`` (24), ``clknet_leaf_168`` (23)
   * - ``g_lane[2]``
     - ``clknet_leaf_92`` (23), ``clknet_leaf_93`` (23)
   * - ``g_lane[3]``
     - ``clknet_leaf_71`` (23), ``clknet_leaf_70`` (24)

All six order flip-flops went into chain 1, so it grew from 4,377 to 4,383.
The leaves differ from the plan's (leaves 106, 115, 116 and 123), which
counted sinks on slice-r3.

ECO 2
-----

The patch took 80 gates and the eight sticky flip-flops: 72 gates of the
lanes' sticky logic (mostly ``OA332`` and ``AND2`` to ``AND5``), a new carry-in
gate in each of the eight rounders, and eight inverters. The old carry-in
gates of six rounders were removed. Four sticky flip-flops went into each
chain (4,380 and 4,387). Setup after the route was +4.8 ps, so no repair round
ran, and the final extraction gave +4.7 ps on the grant path.

Equivalence
-----------

Each routed variant was compared with the netlist that synthesis writes from
its patched RTL, with ``scan_en`` held at 0 and the stage files as hints
(``make equiv-slice-eco1``, ``make equiv-slice-eco``). Both ended
``EQUIVALENT (exit 0)``, with every compare point proven.
``make equiv-slice-eco-selftest`` compares the routed ECO 1 with the
unchanged RTL, and it must fail.

The sign-off command's frozen check passed on both variants with the
exceptions of their configurations (``--only frozen``), once these named the
real runs' new flip-flops and removed cells. The trial configurations had
named the scratch change's cells, and ``rebuffer317[2-5]`` was refused because
the check matches names by ``*`` alone.

Sign-off of each variant
------------------------

The release run of 1.0.1 (runs/release.rst) signed off both variants in
full, each with its own configuration:

.. list-table::
   :header-rows: 1

   * - variant
     - verdict
     - setup at SS
     - hold at FF
     - power at TT
     - frame time, stalls
   * - slice-eco1 (ECO 1 alone)
     - ``SIGNOFF PASS``, 30 checks
     - +19.4 ps
     - +10.0 ps
     - 82.44 mW
     - 2,664 cycles, 3.9%
   * - slice-eco2 (the ECO revision)
     - ``SIGNOFF PASS``, 30 checks
     - +19.9 ps
     - +10.0 ps
     - 82.46 mW
     - 2,664 cycles, 3.9%

ECO 1's worst setup path is the new grant path from lane 3's queue pointer
to lane 0's. Its mutant check passed with two survivors, the bank read
enable stuck at 1 in banks 0 and 1, which the bank probes answer
(runs/bench_mutants.rst). The excerpts are runs/ssb_slice_eco1_signoff.txt
and runs/ssb_slice_eco_signoff.txt, and each run's figures equal those in
runs/signoff.csv, which its record check compared.

The ECO revision's own checks
-----------------------------

``make eco-checks`` runs the project's checks on the ECO slice in the
unchanged top, with the revision's RTL and bench. On slice-eco2 in top-r5 flat
timing reads +4.7 ps setup (``func``, slow corner) and +5.5 ps hold (fast
corner), with every mode and corner met, and check-targets, the scan shift of
both levels (chains of 17,520 and 17,548 flip-flops at the top), the
four-state and the random-start runs pass.

The first runs, on slice-r4
---------------------------

The ECOs first ran on slice-r4: 83 and 116 cells added (199), 31 and 8
removed, none moved, setup +19.9 to +4.8 to +3.7 ps, both equivalent to their
RTL. slice-r4 was then replaced by slice-r5, whose output buffers are stronger
(runs/hold_repair.rst), and both ECOs ran again on it unchanged. On slice-r5
the patch of ECO 2 took 80 gates from the new netlist against 100 on slice-r4.
We did not look into why.

Failed on the way: the first merge of the ECO top's GDS, whose log folder
did not exist (fixed in ``eco/top_eco.mk``).
