The two late changes on the routed slice
========================================

ECO 1 (the longest-waiting grant, ``eco/eco1.patch``) ran on the routed
slice-r4 as layout variant ``eco1``, and ECO 2 (round half to even,
``eco/eco2.patch``) on the result as variant ``eco2``, the ECO revision.
The steps are those of "ECO machinery on the slice, tried with a scratch
change": synthesis of the patched copy, the functional patch into the routed
database, new flip-flops onto existing clock leaves and scan chains, an
incremental route of the changed nets and repair of what changed. Each run
took about a minute and a half on 4 threads (``make eco1-slice eco2-slice``).

.. list-table:: ECO runs (eco_figures.txt of each variant, against its start)
   :header-rows: 1

   * - figure
     - ECO 1 (on slice-r4)
     - ECO 2 (on ECO 1)
     - both
   * - cells added
     - 83
     - 116
     - 199 (limit 300)
   * - cells removed
     - 31
     - 8
     - 39
   * - cells moved
     - 0
     - 0
     - 0 (limit 1,000)
   * - cells resized in place
     - 3
     - 0
     - 3
   * - nets rerouted
     - 172
     - 366
     -
   * - power grid shapes changed
     - 0 of 81,816
     - 0 of 81,816
     -
   * - setup slack, slow corner (ps)
     - +19.9 before, +4.8 after
     - +4.8 before, +3.7 after
     -
   * - hold slack, fast corner (ps)
     - +10.1 before and after
     - +10.1 before and after
     -
   * - scan chains 0 and 1
     - 4,376 and 4,383
     - 4,380 and 4,387
     -

Slack here is the ECO script's own timing on extracted wires, which read
8.7 ps below the sign-off command on the base (+19.9 against +28.6).

ECO 1
-----

The patch took 50 gates and the six ``lower_first`` flip-flops from the
patched netlist: 34 gates in the four arbiters, 10 in ``u_lane_order``, 27
inverters, and six copies of gates whose inputs changed. It removed the 24 gates of the old
arbiters, seven grant gates outside them and four repair buffers that the
base flow had put on the old grant nets. Fillers were taken out for the new
cells and put back, and no existing cell moved.

After the incremental route the grant path missed setup by 13.5 ps:

::

    Startpoint: u_crossbar.g_lane[3].u_queue.read_pointer[2]$_DFFE_PP_
    Endpoint: u_crossbar.g_lane[0].u_queue.read_pointer[0]$_DFFE_PP_
      ... u_crossbar.g_bank[2].u_arbiter._20_/Y (OA211x2_ASAP7_75t_SL) fanout 36
                             -13.5   slack (VIOLATED)

It runs from one lane's queue pointer through the head's bank compare, the
new grant of bank 2 and the pop back into lane 0's pointer, about two gate
levels longer than the base's, as the specification estimated. The repair
round after the route swapped two gates on it to SLVT and sized one repair
buffer down, which gave +4.8 ps, with no new cell.

The first ECO 1 run hung five of the six order flip-flops on
``clkbuf_leaf_115``, the nearest ungated leaf, which then clocked 27
registers. The specification caps a leaf at 25 register clock pins with the
new flip-flops and at two new flip-flops a leaf. The leaf choice in
``flow/ssb_slice/eco/new_flops.tcl`` did not apply either cap. It now takes
the nearest leaf with room, and the run reports each leaf's sinks:

.. list-table:: New flip-flops on the clock tree (runs as kept)
   :header-rows: 1

   * - flip-flops
     - clock leaf (register sinks after)
   * - ``lower_first[0]``, ``[1]``
     - ``clknet_leaf_117`` (24, 25)
   * - ``lower_first[2]``
     - ``clknet_leaf_106`` (24)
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
     - ``clknet_leaf_71`` (24), ``clknet_leaf_70`` (24)

All six order flip-flops went into chain 1, so it grew from 4,377 to 4,383.
The leaves differ from the plan's (leaves 106, 115, 116 and 123), which
counted sinks on slice-r3.

ECO 2
-----

The patch took 100 gates and the eight sticky flip-flops: 92 gates of the
lanes' sticky logic and carry paths (mostly ``OA332`` and ``AND2`` to
``AND5``), a new carry-in gate in each of the eight rounders, and eight
inverters. The old carry-in gates of seven rounders and one gate outside them
were removed. Four sticky flip-flops went into each chain (4,380 and 4,387).
Setup after the route was +3.9 ps, so no repair round ran, and the final
extraction gave +3.7 ps on the same grant path.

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

The ECO revision's own checks
-----------------------------

``make eco-checks`` runs the project's checks on the ECO slice in the
unchanged top, with the revision's RTL and bench. On the kept layouts flat
timing reads +3.7 ps setup (``func``, slow corner) and +2.7 ps hold (fast
corner), with every mode and corner met, and check-targets, the scan shift of
both levels (chains of 17,520 and 17,548 flip-flops at the top), the
four-state and the random-start runs pass.

Failed on the way: the first merge of the ECO top's GDS, whose log folder
did not exist (fixed in ``eco/top_eco.mk``).
