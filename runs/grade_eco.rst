The ECO revision of the 1.15 GHz grade
======================================

Both late changes, ECO 1 (on a bank conflict the longest-waiting lane is
granted, ``eco/eco1.patch``) and ECO 2 (lane rounding half to even,
``eco/eco2.patch``), on the grade's routed slice at 869 ps, by the same
scripts and rules as on the base (runs/slice_eco.rst). ``make grade-eco``
builds the grade's layouts from a clean checkout, lands ECO 1 on the grade's
routed slice (fast-r1, as ``make grade`` builds it: its DEF files are byte
for byte those of the release run of 1.1.1) and ECO 2 on the result, proves
each equivalent to its patched RTL, signs off both slices and the top, and
runs the revision's own checks, their self-tests and its hand-off.

Runs: fast-eco1 is ECO 1 alone on fast-r1, fast-eco2 both changes (the
revision's slice, and the grade's top fast-r1 with its views and GDS). The
first runs below were made in the working build on 24 December; the release
run of 1.2 (runs/release.rst) made them again from a clean clone.

Timing first: the grant cones before ECO 1
------------------------------------------

``make GRADE=fast eco-grant-cone`` (``flow/ssb_slice/eco/grant_cone.tcl``)
times, at the slow corner, the worst setup path through each bank arbiter's
cells: on the routed slice with its extracted wires, and on the synthesized
netlists of the slice and of ECO 1 with ideal clocks and no wire load (the
synthesis reading). The same report on the base's layouts gives the scale of
the change there.

.. list-table:: Worst path through each arbiter (slack in ps, slow corner)
   :header-rows: 1

   * - layout or netlist
     - bank 0
     - bank 1
     - bank 2
     - bank 3
     - lane order register
   * - base slice-r5, routed, 943 ps
     - +112.3
     - +126.9
     - +119.0
     - +121.7
     -
   * - base slice-eco1, routed, 943 ps
     - +4.0
     - +4.4
     - +7.3
     - +6.3
     - +42.3
   * - grade fast-r1, routed, 869 ps
     - +134.8
     - +135.0
     - +116.3
     - +142.1
     -
   * - grade fast-r1, synthesized, 869 ps
     - +241.3
     - +248.8
     - +249.5
     - +247.3
     -
   * - grade ECO 1, synthesized, 869 ps
     - +187.1
     - +185.9
     - +179.5
     - +187.3
     - +197.4

What the figures say:

* The old grant cones of fast-r1 have as much slack at 869 ps as those of
  slice-r5 at 943 ps (116.3 against 112.3 ps at the worst bank): the grade's
  synthesis and repair made the same logic about 70 ps faster.
* On the base, ECO 1 took 108 ps off the worst cone (112.3 to 4.0 ps), about
  120 ps before its repair (the routed patch missed by 7.8 ps). In synthesis
  the grade's ECO 1 cone is 62 ps slower than fast-r1's (249.5 to 179.5 ps at
  bank 2); the rest of the 120 ps is wire: the new grant gates drive 36 to 38
  data selects each (25 to 31 fF), and the head compare that feeds them is
  buffered across 50 to 90 um of the crossbar (longest net on the worst
  path: 88.0 um at bank 2 of fast-r1).
* So the estimate was that the routed patch would land near zero (116 less
  about 120 ps) and close with the same means as on the base.

The plan, within the frozen floorplan, tree and grid:

* the patch's gates are placed where the patch puts them, next to the pins
  they connect (their fan-in registers in the lane queues and the arbiters
  between the queues and the banks), into room made by taking out the fillers
  within 3 um in their row and the rows beside it; no existing cell moves;
* right after the patch its own gates are sized and turned to SLVT on the
  estimated wires; after the routing of the changed nets, up to two rounds of
  setup repair on extracted wires, sizing and threshold on any cell of a
  failing path but registers, macros and the clock tree, then buffering with
  cell moves skipped;
* the SLVT share stays at most 28% with the added cells counted
  (check-targets counts it on the routed revision: fast-r1 had 10.8%);
* each new flip-flop joins the nearest leaf of its own tree with at most 25
  register sinks after it and at most two new flip-flops, and the scan chain
  right behind the nearest scan flip-flop on that leaf.

The run
-------

ECO 1 (fast-eco1, ``make GRADE=fast eco1-slice``, 35 s on 4 threads): the
patch took 101 cells (the arbiters' new grant gates, the six
``lower_first`` flip-flops and ten gates of ``u_lane_order``, and copies of
the gates whose inputs changed) and removed 20 cells in the arbiters, 22
gates of the old request and grant cones outside them and one repair buffer
(``rebuffer4266``); 761 fillers made room. On estimated wires the order
register's input missed by 23.7 ps; sizing the patch's own gates (14 to
SLVT, 2 down) gave +13.9 ps. After the routing of the 255 changed nets the
extraction read -7.5 ps:

::

    Startpoint: u_crossbar.g_lane[1].u_queue.read_pointer[1]$_DFFE_PP_
    Endpoint: u_crossbar.u_lane_order.lower_first[0]$_SDFF_PP1_
      ... _32541_/Y (OR3x4_ASAP7_75t_L) fanout 32, rebuffer2179/Y fanout 38
      ... u_crossbar.g_bank[2].u_arbiter._22_/Y (AND4x2_ASAP7_75t_SL) fanout 37, 101.0
      ... u_crossbar.u_lane_order._33_/Y (OA211x2_ASAP7_75t_L)
                              -7.5   slack (VIOLATED)

The first repair round turned one gate on it to SLVT in place (``_34661_``,
``OR3x1``) and put two hold buffers on changed nets (the 10 ps margin of the
base flow; the worst hold path, into a register file's write data, is
unchanged at +4.2 ps). After the second routing and extraction: +16.4 ps,
and +16.2 ps in the final report. One repair round, as planned; no second
attempt was needed, so no finding of the kind the rules ask for when the
change cannot close.

ECO 2 (fast-eco2, ``make GRADE=fast eco2-slice``, 27 s): the patch took 97
cells (the eight sticky flip-flops and the lanes' sticky logic, new carry-in
gates in the rounders), removed three old carry-in gates and resized and
moved four others in the rounders. After the routing of 228 nets setup read
+9.0 ps on a lane multiplier path (lane 1's ``fold_cos`` to
``product_cos_low[16]``, whose product bits now also feed the sticky logic),
so no repair round ran.

.. list-table:: ECO runs on fast-r1 (eco_figures.txt of each variant, against its start)
   :header-rows: 1

   * - figure
     - ECO 1 (on fast-r1)
     - ECO 2 (on ECO 1)
     - both
   * - cells added
     - 103
     - 93
     - 196 (limit 300)
   * - cells removed
     - 43
     - 3
     - 46
   * - cells moved
     - 0
     - 4
     - 4 (limit 1,000)
   * - cells resized in place
     - 1
     - 4
     - 5
   * - hold buffers added
     - 2
     - 0
     - 2
   * - nets rerouted
     - 284
     - 
     -
   * - power grid shapes changed
     - 0 of 81,816
     - 0 of 81,816
     -
   * - setup slack, slow corner (ps)
     - +16.7 before, +16.2 after
     - +16.2 before, +9.0 after
     -
   * - hold slack, fast corner (ps)
     - +4.2 before and after
     - +4.2 before and after
     -
   * - scan chains 0 and 1
     - 4,376 and 4,383
     - 4,382 and 4,385
     -

Slack here is the ECO script's own timing on its extraction. ``make
GRADE=fast eco-grant-cone-eco1`` on fast-eco1 reads the four cones at +22.4,
+30.0, +16.2 and +33.3 ps and the order register's input at +17.8 ps.

.. list-table:: New flip-flops on the clock tree (register sinks of each leaf in the routed fast-eco2)
   :header-rows: 1

   * - flip-flops
     - clock leaf (register sinks)
   * - ``lower_first[0]``
     - ``clknet_leaf_156`` (25)
   * - ``lower_first[1]``, ``[2]``
     - ``clknet_leaf_158`` (25)
   * - ``lower_first[3]``, ``[4]``
     - ``clknet_leaf_164`` (23)
   * - ``lower_first[5]``
     - ``clknet_leaf_160`` (25)
   * - ``g_lane[0]`` cosine and sine sticky
     - ``clknet_leaf_146`` (23)
   * - ``g_lane[1]``
     - ``clknet_leaf_124`` (23), ``clknet_leaf_123`` (21)
   * - ``g_lane[2]``
     - ``clknet_leaf_96`` (24), ``clknet_leaf_85`` (24)
   * - ``g_lane[3]``
     - ``clknet_leaf_139`` (24), ``clknet_leaf_141`` (22)

The ECO script's log gives ``lower_first[3]`` 23 sinks on leaf 164 where the
routed DEF has 23 with both ``[3]`` and ``[4]``. The count is one high because
the patch step had already put the still plain flip-flop of ``lower_first[4]``
on that leaf, and the script's sink count (``register_sinks`` in
``flow/ssb_slice/eco/new_flops.tcl``) takes plain flip-flops as well as scan
flip-flops. A replay of the patch and the new-flop step on fast-r1's
database, with prints added to a copy of the script, repeated all six
new-flop lines of the log: leaf 164 counted 21 sinks of the base, the new
``[3]`` and the plain ``[4]``, then 23 again once ``[4]`` had joined. The patch
had left ``[0]``, ``[1]``, ``[2]`` and ``[5]`` on ``clknet_leaf_157`` the same
way, which counted 28 against its 24 real sinks.

No cap is broken, since every count was at or above the true one, and the
routed layouts hold the caps (table above). The same count chooses the leaf,
though, so five of the 14 new flip-flops took a farther leaf than the nearest
with room (``lower_first[0]``, ``[1]`` and ``[5]`` by 0.5 to 2.8 um, two
sticky flip-flops by 1.4 and 2.2 um). Counting scan flip-flops alone would
mend it. It is not mended here, because the released ECO revisions of the
base and of the grade would no longer rebuild as recorded, and the
stepping's ECO 2 takes spare flip-flops that are already on the tree.

Equivalence: ``make GRADE=fast equiv-slice-eco1 equiv-slice-eco`` ended
``EQUIVALENT (exit 0)`` for both variants, with ``scan_en`` held at 0.

Frozen check: each slice configuration names the changes of this run (its
``[frozen]`` table); the first trial named ``_34661_`` too, which the check
refused, since a cell resized in place is no change of placement. With it
taken out, ``signoff run --only frozen`` passed both (7 of 7 items).

Sign-off
--------

Each configuration includes the grade's locked limits
(``signoff/ssb_slice_fast.limits.toml``, ``signoff/ssb_top_fast.limits.toml``),
and each slice configuration has its goals of at most 300 cells added and
1,000 moved. The top is the grade's routed top fast-r1, not laid out again,
with the revision slice's views (written from the ECO database, one corner a
session) and its GDS merged in; its slices draw 30.3 mW each in the drop
analysis (the revision slice's 11.3 mW of logic and tree at 869 ps, plus the
memories' 19 mW).

.. list-table:: First sign-off runs in the working build (setup at SS, hold at FF)
   :header-rows: 1

   * - run
     - verdict
     - setup
     - hold
     - power at TT
     - frame time, stalls
   * - ``ssb_slice_fast_eco1`` (fast-eco1)
     - 29 checks pass; record fails: runs/signoff.csv had no row for it
     - +24.3 ps
     - +9.3 ps
     - 87.82 mW
     - 2,666 cycles, 3.98%
   * - ``ssb_slice_fast_eco`` (fast-eco2)
     - 29 checks pass; record fails: runs/signoff.csv had no row for it
     - +15.9 ps
     - +9.3 ps
     - 87.84 mW
     - 2,666 cycles, 3.98%
   * - ``ssb_top_fast_eco`` (fast-eco2)
     - 27 checks pass; the drop fails (4.40% VDD, 4.76% VSS, not yet
       pending), and levels fails because the slice's run said FAIL
     - +41.7 ps
     - +6.5 ps
     - 244.54 mW
     - 

The record check compares a run's main figures with its row in
runs/signoff.csv. The slices' rows were then written by runs of the checks
that give those figures (``--only
bench,size,placement,routing,power,slack,constrained,exceptions,record
--record``, 12 minutes each) on the same layouts, and the top's by its first
run, which ran with ``--record``. The release run of 1.2 compares against
them.

ECO 1 alone keeps the grade's worst slice path (+24.3 ps, as fast-r1); with
ECO 2 the worst is the lane multiplier path that ECO 2 loads (+15.9 ps, lane
1's ``fold_cos[1]`` to ``product_cos_low[16]``). Frame time and stalls come
from the sign-off bench's workload run at 869 ps: 2,666 cycles and 3.98%
stalls against 2,946 cycles and 13.10% on fast-r1, as ECO 1 cut the stalls on
the base (2,949 to 2,664 cycles).

The revision's own checks at 869 ps
-----------------------------------

``make GRADE=fast signoff-checks-eco eco-function-checks eco-hold-drop`` on
fast-eco2 in the grade's top, in the working build:

* Flat timing, both modes, both corners, both readings, every slack met:

  .. list-table::
     :header-rows: 1

     * - reading
       - func setup SS
       - func hold FF
       - shift setup SS
       - shift hold FF
     * - flow timer
       - +5.3
       - +4.1
       - +634.1
       - +4.1
     * - plain arcs
       - +9.0
       - +4.2
       - +634.1
       - +4.2

  By endpoint class in the flow timer's reading (``make GRADE=fast
  eco-endpoint-classes-flat``): the banks' add and forward loop +5.3 ps (the
  same worst figure as fast-r1's flat run), the lane multipliers that ECO 2
  loads +9.0 ps, the walker and lane queues, where ECO 1's grant paths end,
  +16.2 ps, and the crossbar's arbitration (the lane order register)
  +17.8 ps. The plain reading's worst, +9.0 ps against fast-r1's +17.7 ps,
  was not sorted by class.
* check-targets: every target passes; SLVT share 10.8% with the added cells
  counted (slice 3,456 of 32,115 cells, eight times, and the top's 1,128 of
  10,506), the kernel-to-bank latency bound holds in the bench run with
  assertions at 869 ps, the port registers' clock at the top spreads 38.4 of
  43.5 ps.
* Scan shift of every chain at both levels: ``SCAN SHIFT PASS``.
* Four-state runs (core, link and both resets) and three random starts,
  with half-even rounding at 869 ps: ``BENCH PASS``.
* Bank probes on every bench run at 869 ps: no update met a READ or CLEAR,
  and no register file was read once a run had settled.
* Function checks of the revision (``make eco-function-checks``): every
  23-bit product through the rounder (8,650,765 checks), the lanes' sticky
  bits and rounding, and every case's half-even results: pass. The grant
  order checks (``tb/ssb_grant_checks.sv``) are bound into every bench run of
  the revision.
* Hold report: 699 hold buffers in the slice (697 on fast-r1, plus the two
  that ECO 1's repair added), 729 in the top (unchanged).
* Drop with each slice's current spread (``make GRADE=fast eco-hold-drop``,
  30.3 mW a slice): 0.82% VDD and 0.72% VSS in the top's cells, and 1.10% on
  both rails at the slices' pins with the slice's own 0.72%; pass against 2%
  and 3%.

Each self-test rejected its bad input: the scan shift of both levels a cut
chain, flat timing a top without slice 5, check-targets both bad inputs, the
bank probes both bad RTL copies, the equivalence check ECO 1 against the
unchanged RTL, the ECO figures a changed grid, the grant checks the base
arbiter (``bank 3 granted lanes 0001, the longest-waiting head is 0010``),
the case generator a varying train, the rounder and lane checks the half-up
formula and a sticky bit stuck at one, the revision's workload run the
half-up results, the hold report all three bad inputs, and the drop stand-in
slices at ten times their power (4.34% and 4.39%). The bench self-tests ran
with the grade's clock (``+period_ns=0.869``).

Failed on the way
-----------------

* The first run of the own checks failed in flat timing, every run with
  ``missing build/fast/ssb_top/flow/results/asap7/ssb_top/base/6_final.spef``:
  a change to ``flow/ssb_top/backend.mk`` (the list of configurations that
  take the bump list) made ``make GRADE=fast signoff-top-sources`` lay out the
  grade's top again while the checks read it. The top came out byte for byte
  as in the release run of 1.1.1 (routed DEF sha256 6a69604e...), and the
  checks ran again on it, as above.
* The first frozen trial, with ``_34661_`` among the exceptions (above).
* The first full sign-off runs of both slices, without their rows in
  runs/signoff.csv (above).

Before and after
----------------

.. list-table:: The grade before (fast-r1) and with both late changes (fast-eco2)
   :header-rows: 1

   * - figure
     - fast-r1
     - fast-eco2
   * - sign-off setup at SS, slice / top
     - +24.3 / +41.7 ps
     - +15.9 / +41.7 ps
   * - sign-off hold at FF, slice / top
     - +9.3 / +6.5 ps
     - +9.3 / +6.5 ps
   * - flat setup at SS, flow timer / plain arcs
     - +5.3 / +17.7 ps
     - +5.3 / +9.0 ps
   * - flat setup by class (flow timer): banks' add and forward loop
     - +5.3 ps
     - +5.3 ps
   * - lane multipliers
     - +17.7 ps
     - +9.0 ps
   * - walker and lane queues
     - +67.8 ps
     - +16.2 ps
   * - crossbar arbitration
     - not within 100 ps of failing
     - +17.8 ps
   * - flat hold at FF
     - +4.0 / +4.2 ps
     - +4.1 / +4.2 ps
   * - cells added, moved
     -
     - 196, 4 (limits 300 and 1,000)
   * - routed slice cells; SLVT share
     - 31,965; 10.8%
     - 32,115; 10.8%
   * - hold buffers, slice / top
     - 697 / 729
     - 699 / 729
   * - power at TT, slice / top
     - 87.77 / 243.73 mW
     - 87.84 / 244.54 mW
   * - drop: slice; top in sign-off; spread
     - 0.72%; 4.39% / 4.74%; 1.10%
     - 0.72%; 4.40% / 4.76%; 1.10%
   * - frame time, stalls (workload at 869 ps)
     - 2,946 cycles, 13.10%
     - 2,666 cycles, 3.98%

The classes come from ``make GRADE=fast endpoint-classes-flat`` on fast-r1
and ``make GRADE=fast eco-endpoint-classes-flat`` on fast-eco2, in the
working build, which list the endpoints within 100 ps of failing.

Hand-off
--------

``make handoff`` writes the revision's views under ``build/fast/handoff/eco``
(GDS, abstract LEF, Liberty of each corner, netlist, parasitics,
stand-alone SDC of each mode and the pin order, for each level), with the
method of release 1.1.1: one reference register per clock, from one session
a corner. ``make GRADE=fast handoff-check-eco`` timed them in OpenSTA
against the revision's sign-off runs: all 24 items pass, within 1.72 ps at
the slice (hold at SS through the ports) and 0.82 ps at the top, against the
bound of 3 ps; its self-test rejected the slice's period cut to 830 ps
(runs/handoff.rst has the blocks).

Release run of 1.2
------------------

``make grade-eco`` in a fresh clone of commit 24610f4 (runs/release.rst)
rebuilt all of the above. The grade's layouts came out byte for byte as in
the release run of 1.1.1 (slice DEF sha256 e782459a...), and both ECO
variants' DEF files byte for byte as in the working build. Every figure
above was the same: 103 and 93 cells added (196), 4 moved, +16.2 and
+9.0 ps in the ECO script, both ``EQUIVALENT``; ``ssb_slice_fast_eco1`` and
``ssb_slice_fast_eco`` ``SIGNOFF PASS`` (30 checks each, their record rows
matched), ``ssb_top_fast_eco`` ``SIGNOFF OPEN`` with 29 checks passed and
the drop alone open as pending. That run's current map again takes each
slice's current at its strap centres (64 M6 segments at x 186.516, and at
x 1232.388 for VSS, each set carrying 86.6 mA), so the 'tool:' rows stand,
with ``make GRADE=fast eco-hold-drop`` reading 1.10%. Flat timing, the
targets, the scan shift, the four-state, random-start and bank-probe runs,
the function checks, the hold report and the drop stand-in gave the figures
above, and every self-test rejected its bad input (5,421 s, exit 0). ``make
grade-eco-release`` then ran both levels with the release bars: the slice
``SIGNOFF PASS``, the top ``SIGNOFF FAIL`` on the drop alone, which the
release bars allow no pending row for (3,144 s). The excerpts
runs/ssb_slice_fast_eco1_signoff.txt, runs/ssb_slice_fast_eco_signoff.txt and
runs/ssb_top_fast_eco_signoff.txt are that run's.
