Speed grade 1.15 GHz
====================

The grade runs the base's RTL (commit 4e9e314) with ``core_clk`` at 869 ps
instead of 943 ps, all else as the specification's section "Speed grade
1.15 GHz" has it. This record follows the grade from the timing of the
released layouts at 869 ps to its sign-off. Slack is setup slack at the slow
corner (SS, 0.63 V, 100 C) in the functional mode, in ps, with the
constraints' derates and uncertainty.

Where the 74 ps come from (run grade-0)
---------------------------------------

Before any change, the released layouts of release 1.0.1, slice-r5 and top-r5
(rebuilt by ``make signoff-layouts``; their DEF files are byte for byte those
of the release run), were timed with the grade's constraints:

* the slice by the sign-off command, ``signoff run signoff/ssb_slice_fast.toml
  --only slack,electrical,clocks -D build=build``, and the top likewise with
  ``signoff/ssb_top_fast.toml`` on the slice's released views;
* the whole block flat across both levels by our own timer (``make
  endpoint-classes-flat`` with the grade's top constraints, on the flow's
  extracted parasitics), every endpoint within 100 ps of failing.

``scripts/endpoint_classes.py`` sorts each setup endpoint into a class by its
name and its startpoint: the lanes' product registers (the multipliers), the
rest of the lanes, a bank's read-add-write path from its register file back
into it and its forward registers, the walker and the lane queues, the
crossbar's arbitration, the kernel memories' control registers, memory pins
other than a bank's own loop, the frame store and list counts, and the slice
ports (the hops). At the top the slice is a hardened block, so every path to
or from a slice pin is a hop; the top's own paths include the crossings there.

.. list-table:: Slice-r5 at 869 ps, sign-off timing (grade-0)
   :header-rows: 1

   * - class
     - endpoints
     - failing
     - worst slack
     - TNS
   * - lane multipliers
     - 576
     - 28
     - -36.0
     - -441.7
   * - slice hops (ports, budgets 435/434 ps)
     - 359
     - 7
     - -23.2
     - -112.6
   * - walker and lane queues
     - 3,544
     - 16
     - -18.3
     - -201.3
   * - bank add and forward loop
     - 1,435
     - 7
     - -17.6
     - -52.6
   * - lanes, other
     - 1,072
     - 0
     - +8.2
     - 0
   * - kernel memory control
     - 854
     - 0
     - +39.1
     - 0
   * - frame store and list counts
     - 10,020
     - 0
     - +55.6
     - 0
   * - crossbar arbitration
     - 8
     - 0
     - +108.8
     - 0
   * - slice, other
     - 167
     - 0
     - +155.7
     - 0
   * - memory inputs (kernel memories)
     - 740
     - 0
     - +385.2
     - 0
   * - all
     - 18,775
     - 58
     - -36.0
     - -808.1

Hold (+10.0 ps at FF), the electrical limits and the clock checks pass as at
943 ps. The worst path is the one release 1.0.1 named: from ``fold_cos`` to
``product_cos_high`` through twelve LVT full adders of the product's final
carry chain, which synthesis at 943 ps had left as a ripple.

.. list-table:: Top-r5 at 869 ps on the slice's released views, sign-off timing (grade-0)
   :header-rows: 1

   * - class
     - endpoints
     - failing
     - worst slack
   * - top ports
     - 1,142
     - 0
     - +33.2
   * - slice hops (paths to and from slice pins)
     - 3,128
     - 0
     - +44.5
   * - top's own paths, crossings included
     - 4,211
     - 0
     - +56.4

The top's own paths all meet 869 ps. Its one failing item is the slice view's
minimum period, -40.9 ps: the view carries the slice's worst internal path,
that is the lane multiplier above.

.. list-table:: Slice-r5 in top-r5, flat at 869 ps, flow parasitics (grade-0)
   :header-rows: 1

   * - class
     - endpoints within 100 ps
     - failing
     - worst slack
     - TNS
   * - lane multipliers
     - 568
     - 264
     - -40.8
     - -4,842.5
   * - bank add and forward loop
     - 1,749
     - 284
     - -39.1
     - -4,046.4
   * - walker and lane queues
     - 4,528
     - 248
     - -29.3
     - -3,880.7
   * - lanes, other
     - 412
     - 0
     - +0.3
     - 0
   * - top ports
     - 3
     - 0
     - +22.5
     - 0
   * - slice hops (slice to top)
     - 182
     - 0
     - +29.6
     - 0
   * - kernel memory control
     - 48
     - 0
     - +32.8
     - 0
   * - frame store and list counts
     - 16
     - 0
     - +44.5
     - 0
   * - top's own paths
     - 38
     - 0
     - +44.8
     - 0
   * - crossbar arbitration
     - 8
     - 0
     - +99.8
     - 0
   * - all
     - 7,552
     - 796
     - -40.8
     - -12,769.6

Flat, each failing slice endpoint counts in all eight copies. No hop from one
slice to the next and no crossing lies within 100 ps of failing: the slices'
port budgets (443 ps a side at 943 ps) are far wider than the wire of a real
hop, so the -23.2 ps of the slice's own ports at the grade's budgets is a
budget figure, not a path of the block. Flat, on the flow's extraction and
with the top's tree, the classes read worse than in the slice's sign-off run:
the multipliers by 4.8 ps, the walker and queues by 11.0 ps and the bank's
loop by 21.5 ps.

The cause behind every failing class is the same: the slice was synthesized
for 943 ps, and synthesis builds each path only as fast as its clock asks,
with a 5% allowance for the layout. The lanes' multipliers end in a ripple
adder, and the bank's read-add-write path and the walker and queue paths were
built and sized to their 943 ps slack. Timing repair after placement sizes
and buffers cells, but it does not turn a ripple into a faster adder.

Plan, class by class
--------------------

* Lane multipliers and the bank's add: synthesize the slice for 869 ps, with
  the 5% layout allowance of the base, so that synthesis chooses the final
  adders' structure and the SLVT cells for these cones itself. No RTL change
  (the RTL is frozen) and no floorplan or clock change.
* Walker and lane queues: their paths are a few gates deeper than the period
  allows; synthesis at 869 ps and the flow's repair against the grade's
  constraints size them.
* Slice hops: the grade's budgets (435/434 ps) leave 406 ps a side; the port
  registers' output buffers of slice-r5 stay. Flat timing checks the real
  hops.
* Top: no change to the top's layout scripts; the top takes the grade's slice
  views. Its own paths meet 869 ps already (+33.2 ps).
* Held in reserve, were the first grade run to miss: SLVT on the critical
  cones only, placement of the lanes against the kernel memories that feed
  them, and useful skew on the product registers, whose next stage (the
  rounder) has slack.

First grade run (fast-r1)
-------------------------

One change from the base: the grade's constraints (869 ps, port budgets
435/434 ps) drive synthesis, every layout step and the repairs, in
``build/fast`` (``make GRADE=fast``). The flow's settings, the floorplan, the
clock tree's settings and the RTL are the base's. Synthesis at 869 ps gave
27,881 cells (28,209 at 943 ps), with 9.4% SLVT against 8.3%. The products'
carry chain is still a chain of full adders, but synthesis broke the run of
LVT full adders with SLVT majority cells where the base had twelve LVT full
adders in a row; the worst path is still a product (``fold_cos`` to
``product_cos_low``, +24.3 ps at sign-off). The slice then met 869 ps
after the tree (the flow's own slack +4.7 ps before routing) and after
routing, with no further change.

.. list-table:: Grade slice at 869 ps, sign-off timing by class
   :header-rows: 1

   * - class
     - slice-r5 (grade-0)
     - fast-r1
   * - lane multipliers
     - -36.0
     - +24.3
   * - slice hops (ports)
     - -23.2
     - +40.4
   * - lanes, other
     - +8.2
     - +40.8
   * - bank add and forward loop
     - -17.6
     - +46.2
   * - walker and lane queues
     - -18.3
     - +82.2
   * - kernel memory control
     - +39.1
     - +91.2
   * - frame store and list counts
     - +55.6
     - +136.5
   * - crossbar arbitration
     - +108.8
     - +151.5
   * - failing endpoints, TNS
     - 58, -808.1
     - 0, 0

Flat across both levels on the flow's parasitics (``make GRADE=fast
flat-timing``, fast-r1 slice in the fast-r1 top), the classes within 100 ps
of failing are the bank's loop (+5.3 ps, the worst), the multipliers
(+17.7 ps), the top's ports (+32.7 ps), the rest of the lanes (+34.2 ps),
slice-to-top hops (+61.9 ps), the walker and queues (+67.8 ps), the kernel
memories' control (+85.2 ps) and one of the top's own paths (+99.0 ps). As at
943 ps, the flow reads the bank's read-add-write path much worse than the
sign-off run (here by 41 ps). The causes are recorded in
runs/extraction.rst: 38.6 ps of it is the flow's timer, which adds delay
where a full adder's inputs come from one signal, and 2.3 ps the flow's
extraction, which counts the cells' own metal under the wires; the flat
context adds nothing. In the plain reading, which flat timing now also runs,
the loop reads +43.9 ps flat and the grade's worst flat path is the
multipliers' at +17.7 ps.

The grade's top (fast-r1) takes the grade slice's routed views and GDS and is
built by the base's top scripts with the grade's constraints. Its sign-off
timing at 869 ps: top ports +41.7 ps, paths to and from slice pins +59.8 ps,
the top's own paths, crossings included, +82.1 ps (top-r5 at 869 ps: +33.2,
+44.5 and +56.4). The slice views' minimum period now passes.

Before and after
----------------

Base figures are those of slice-r5 and top-r5 (release 1.0.1); the slack
columns time them at 869 ps (grade-0). Grade figures are fast-r1's.

.. list-table:: Released layouts at 869 ps against the grade
   :header-rows: 1

   * - figure
     - slice-r5, top-r5 (base)
     - fast-r1 (grade)
     - run
   * - slice setup at 869 ps, worst class
     - -36.0 (lane multipliers), 58 endpoints failing
     - +24.3 (lane multipliers), none failing
     - sign-off timing (grade-0, fast-r1)
   * - slice setup, other failing classes
     - hops -23.2, walker and queues -18.3, bank loop -17.6
     - hops +40.4, walker and queues +82.2, bank loop +46.2
     - as above
   * - top setup at 869 ps
     - +33.2 (slice view's minimum period -40.9)
     - +41.7
     - as above
   * - flat setup at 869 ps, flow parasitics
     - -40.8, 796 endpoints failing
     - +5.3 (bank loop), none failing
     - ``make endpoint-classes-flat``, ``make GRADE=fast flat-timing``
   * - hold at FF, slice / top / flat
     - +10.0 / +9.1 / +5.5 (at 943 ps; hold does not depend on the period)
     - +9.3 / +6.5 / +4.0
     - sign-off runs, ``make flat-timing``
   * - SLVT share, slice / top / all levels
     - 8.4% / 8.8% / 8.4%
     - 10.8% / 10.7% / 10.8%
     - ``make check-targets``
   * - cells, slice synthesized / routed
     - 28,209 / 32,310
     - 27,881 / 31,965
     - sign-off runs
   * - cells, top synthesized / routed
     - 6,781 / 10,470
     - 6,792 / 10,506
     - sign-off runs
   * - cell area, slice / top (um2)
     - 5,714.6 / 2,137.3
     - 5,716.9 / 2,137.7
     - sign-off runs
   * - power at TT on the workload, slice / top
     - 82.39 / 236.35 mW at 943 ps
     - 87.77 / 243.73 mW at 869 ps
     - sign-off runs
   * - slice logic and tree power (without the memories)
     - 10.18 mW
     - 11.19 mW
     - sign-off power of each slice run, by instance
   * - hold buffers, slice (memory, scan, functional)
     - 765 (293, 303, 169)
     - 697 (303, 274, 120)
     - ``make hold-report``
   * - hold buffers, top (scan, functional)
     - 798 (265, 533)
     - 729 (329, 400)
     - ``make hold-report``
   * - drop, slice / top in sign-off / top spread
     - 0.64% / 4.25% and 4.60% / 1.00%
     - 0.72% / 4.39% and 4.74% / 1.10%
     - sign-off runs, ``make ir-spread``
   * - port registers' clock skew at SS
     - 16.5 ps of 47.2
     - 38.4 ps of 43.5
     - ``make check-targets``

Hold repair stayed at its causes: the memory inputs take the early memory
clock as in the base, and the scan hops are ordered by clock leaf. No padding
margin was added; the flow's hold margin is the base's 10 ps.

The port registers' skew at the top rose from 16.5 to 38.4 ps at SS (target
5% of the period, 43.5 ps): the top's tree, rebuilt for the grade's slice
views, clocks one port register 38 ps ahead of the mean (570.0 ps against
608.4). It passes with 5.1 ps to spare. The sign-off command's own figure is
33.2 ps (port_skew_ns of the top's run, within its bound).

Own checks on fast-r1 (``make GRADE=fast``): flat timing passes in both modes
at both corners (func: setup +5.3 ps at SS, hold +4.0 ps at FF; shift: +634.1
and +4.0 ps); the targets pass (SLVT, utilization, channels, outline, pin
sides, the kernel-to-bank bound with the bench at 869 ps, and the port
registers' clock); the scan shift of every chain passes at both levels; the
four-state and random-start runs and every bank probe run pass at 869 ps;
the self-test of every own check rejects its bad input on the grade's
layouts.

Sign-off (fast-r1)
------------------

* ``ssb_slice_fast``: ``SIGNOFF PASS``, 28 checks, setup +24.3 ps, hold
  +9.3 ps, 87.77 mW, drop 0.72%, frame time 2,946 cycles and 13.10% stalls
  with the bench at 869 ps. It was run with ``--record`` to write its row in
  runs/signoff.csv; an earlier run of the same layout without the row passed
  every other check.
* ``ssb_top_fast``: 28 checks pass and only the static drop fails (4.39% VDD,
  4.74% VSS against 2%), setup +41.7 ps, hold +6.5 ps, 243.73 mW. Its current
  map takes each slice's current at its strap centres, as at the base top
  (64 M6 segments end at x 186.516 for VDD and at x 1232.388 for VSS, each set
  carrying 86.3 mA), so the item is pending with a 'tool:' reason and ``make
  GRADE=fast ir-spread`` stands in at 1.10%.

Misses: none of the grade's own. The top's drop stays open in sign-off for
the tool's reason above, as in release 1.0.1.

Hand-off and release
--------------------

The grade's hand-off (``make handoff``, ``make grade``) has the base's files
under ``build/fast/handoff/base``. Its check against the sign-off runs first
failed on the slice: with the three corners loaded together, the reference
register that the stand-alone constraints name sat 13.5 ps from the slow
corner's mean, and the slice's scan-mode setup at SS read 13.42 ps from the
sign-off run (bound 6 ps). Choosing the register from one session a corner
(commit 5c5c3df) brought every item within 2.04 ps at the slice and 0.82 ps
at the top (runs/handoff.rst).

The release run of 1.1 (runs/release.rst) built fast-r1 again from a clean
checkout with the same DEF files and sign-off figures; with the release bars
the slice passes and the top fails on the pending drop alone.
