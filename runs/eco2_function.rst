ECO 2 function checks
=====================

ECO 2 makes the lanes round half to even. Its patch (``eco/eco2.patch``, on
top of ``eco/eco1.patch``) adds one sticky register per product to
``ssb_lane``, loaded from the fold registers on the edge of the partial
products, gives ``ssb_rounder`` the input ``sticky``, adds
``+rounding=even`` to every run of both design descriptions and brings two
testbenches of its own, one for the rounder and one for a lane. This record
covers the runs on the RTL of commit 049defe and on its synthesized slice. No
layout, equivalence, scan shift or netlist sign-off of the revision was run
for it.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-bench-sim-eco`` (simulator, twelve runs)
     - all twelve pass
   * - sign-off bench, ``signoff/ssb_slice_eco.toml`` and ``signoff/ssb_top_eco.toml``
     - 15 of 15 and 16 of 16 items pass, the runs 54 s in all at each level
   * - ``make eco-rounder-check``
     - 8,650,765 checks pass (every 23-bit product, 16,384 of them halves)
   * - ``make eco-lane-check``
     - 65,536 byte pairs and 4,194,304 entries pass, 41,472 cosine halves
   * - ``make eco-even-cases``
     - every case and run takes the half-even results
   * - mutants, slice configuration
     - 29 of 30 over all modules, 19 of 20 in control logic
   * - mutants, top configuration
     - 30 of 30 (one more proved equivalent), 19 of 20 in control logic
   * - workload figures, both configurations
     - 2,664 cycles a frame, 3.9% stalls

The self-tests fail as they must. The rounder check on the half-up formula
stops at ``BENCH FAIL sweep: P = -4194048 (low byte driven 0, sticky 0) rounds
to -8191, expected -8192``. The lane check with the cosine sticky register
held at one stops at ``BENCH FAIL at 4.6 ns: cosine sticky 1 for pixel byte 0
and table byte 0, product 0``. The revision's workload run against the half-up
results stops at ``BENCH FAIL at 102299.669 ns: result 2050 (f = 2): expected
00007d7fffffb6d4, got 00007d7effffb6d4``. ``make eco-even-cases`` failed once
with one run's ``+rounding=even`` taken out of the copy's ``design.json`` and
once with ``pace/expect_even.hex`` moved away, both by hand in a scratch copy.

A half-even case that was wrong
-------------------------------

The first run of the revision's bench failed ``+test=link_reset`` against the
half-even results, ten sums each one below the expectation::

    BENCH FAIL at 23960.887 ns: result 14358 (f = 22): expected ffffae1c000050d7, got ffffae1c000050d6

The RTL was right. The link_reset run accumulates ``link_cut`` on the sums
that ``small`` and ``reset_tail`` leave, and the case generator replayed that
prefix with half-up rounding for both result files of ``link_cut``. Its
half-even results therefore mixed the two roundings. Commit 52cf01d runs the
prefix with the rounding of the file being written. Only
``link_cut/expect_even.hex`` changed, and the base's run passes unchanged.

.. list-table::
   :header-rows: 1

   * - ``link_cut``
     - before 52cf01d
     - after
   * - results that differ between the roundings
     - 178 of 2,048
     - 303 of 2,048
   * - revision's ``+test=link_reset +rounding=even``
     - fails (10 failures)
     - passes

Mutants in the change
---------------------

Three of the drawn mutants fall in the logic of ECO 2, and each is caught by
``+test=last_frame`` or ``+test=core_reset``:

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - caught by
   * - slice, 10
     - ``product[9] | sticky`` stuck at 0 in lane 2's sine rounder
     - ``+test=last_frame +rounding=even``
   * - slice, 28
     - ``&sin_pairs`` inverted, lane 3's sine sticky register
     - ``+test=last_frame +rounding=even``
   * - top, 18
     - ``product[9] | sticky`` stuck at 1 (half up) in slice 2, lane 0
     - ``+test=core_reset +rounding=even``

The draw holds no mutant of the single sticky terms, which are the hardest to
see at the ports. A term held at one makes a true half with that split of
trailing zeros round as if it were above the half. As a probe we held each of
the nine terms ``cos_pairs[k]`` at one in turn, in every lane at once, and ran
the twelve runs in the simulator on each copy. Every copy failed 11 or 12 of
the runs. ``+test=workload`` passed with ``k`` = 0 and 2, and
``+test=last_frame`` with ``k`` = 5, 7 and 8. The probe was a scratch copy of
the RTL and is not a make target.

The survivors are those of the base. In the slice's draw they hold the read
enable of banks 0 and 1 on, and in the top's the update request of bank 3 of
slice 2 while a READ or CLEAR is served. The specification gives the answers
for both (the bank probes and the assertion ``a_service_alone``). Neither
patch touches the bank, and the bank probes were not run on the revision at
commit 049defe. They have since run on it and pass (runs/own_checks.rst).

The synthesized revision
------------------------

``make synth-slice-eco`` (in a build folder of its own, commit 049defe) gives
28,166 cells and 8,767 registers, the base's 8,753 with the six order bits of
ECO 1 and the eight sticky registers (``g_lane[k].u_lane.product_cos_sticky$_DFF_P_``
and ``product_sin_sticky$_DFF_P_``). ``product_cos_low[4:0]`` and
``product_sin_low[4:0]`` are still dropped, so the netlist forms no bit of
``P[4:0]``, and the rounding comes from the sticky registers alone. We ran the
twelve runs of the revision's bench in the simulator with this netlist in
every slice, with the cell models that ``scripts/checks.mk`` writes from the
kit's Liberty, outside make. All twelve pass, with 100,352 result words
compared bit for bit against the half-even results. These are not the sign-off
command's netlist runs, which belong to the sign-off of the ECO database.
