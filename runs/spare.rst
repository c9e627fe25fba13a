Spare cells and ECO 2 in metal and via layers
=============================================

The stepping of the base with spare cells (runs spare-r1, slice and top) is
the base's RTL and flow with one stage more after the first global
placement. ECO 2 then lands on its routed slice in metal and via layers alone
(run spare-eco2, slice and top, which remade ten masks; then run
spare-eco2h, which remakes four). The specification's section Spare cells
gives the mix, the count and the method. Everything here ran in the working
build with ``make STEPPING=spare`` on 15 cores, with the thread counts of the
make files. Each sign-off configuration ran once in this build, and its
rows in runs/signoff.csv come from those runs. A clean run of commit
15a82a5 then built all of it again with ``make spare`` and gave the same
figures and layouts; its ``make spare-release`` stopped when the disk filled
up. ECO 2 in four masks followed, and release 1.3 is the clean run of its
commit (runs/release.rst).

Spare insertion
---------------

The stage placed 40 clusters in the slice (1,040 cells) and 17 in the top
(434 cells, no flip-flop in the channel's eight)::

    spare cluster 0 (lane0, 197 cells) at 286.88 12.95: 26 cells
    ...
    spares: 40 clusters, 1040 cells
    scan chain 0: 4396 flops
    scan chain 1: 4397 flops

The slice's 40 spare flip-flops joined its two chains (8,793 flip-flops, 40
more than slice-r5). The slice reached GDS with no router violation. Repair
left 160 constant outputs as they were (RSZ-9918), the spare clusters' tie
cells, which stand ``dont_touch`` with 16 inputs each.

The top's first layout (spare-t1) stopped in the tree stage::

    Error: cts.tcl, 90 scan_by_leaf: chain 4 forks or ends after 394 flops

The chain's hop from the broadcaster's ``bc_data[59]`` to the spare flip-flop
of a channel cluster 150 um away had been buffered for slew and hold with a
BUFx2 and an HB1. The reordering of the chains by clock leaf passed through
BUF cells only, so it saw the chain end there, while the other chain
scripts pass through HB cells too. It now follows both. The change does not
touch the base, whose chains had no delay buffer in a hop before the tree
(the reordering would have stopped the same way), and the top's second
layout (spare-t2) reached GDS.

Its sign-off timing showed +0.1 ps of setup, against +107.2 ps at top-r5.
The worst path ran from ``u_slice3/rs_out_data[56]`` to the collector
through 19 hold buffers, and the top held 2,271 of them (798 at top-r5). The
channel's spare flip-flops had joined the tree of an end column, and the
whole tree had grown to reach them: the collector's registers were clocked
at 738 ps at SS, 147 ps later than at top-r5, so every path from a slice
into the collector needed hold buffers. The channel's clusters now hold gates
only, the column clusters keep their flip-flops, and the third layout
(spare-r1) has 764 hold buffers. Eight of spare-t2's channel flip-flops had
been sized up to SDFHx4 by repair, which also points at their long hops.

Cost against slice-r5 and top-r5
--------------------------------

.. list-table:: Stepping (spare-r1) against the base (slice-r5, top-r5), from their sign-off runs
   :header-rows: 1

   * - figure
     - slice-r5
     - spare-r1 slice
     - top-r5
     - spare-r1 top
   * - synthesized cells
     - 28,209
     - 28,209
     - 6,781
     - 6,781
   * - spare cells
     - 0
     - 1,040
     - 0
     - 442
   * - standard-cell area (um2)
     - 5,714.6
     - 5,865.9
     - 2,137.3
     - 2,174.2
   * - utilization after detailed placement
     - 47.0%
     - 47.4%
     - 92.5%
     - 92.5%
   * - hold buffers (hold report)
     - 765
     - 823
     - 798
     - 764
   * - setup slack, SS (ps)
     - +38.0
     - +24.8
     - +107.2
     - +78.3
   * - hold slack, FF (ps)
     - +10.0
     - +5.1
     - +9.1
     - +11.1
   * - power at TT (mW)
     - 82.39
     - 82.60
     - 236.35
     - 237.29
   * - of it leakage / clock (mW)
     - 1.893 / 3.342
     - 1.892 / 3.500
     -
     -
   * - static drop (sign-off, VDD / VSS)
     - 0.64%
     - 0.70%
     - 4.25% / 4.60%
     - 4.27% / 4.61%

The spare cells cost 151 um2 in the slice (2.6%) and 0.4 points of
utilization. The slice took 58 more hold buffers, most of them on scan hops
to and from the spare flip-flops, and the top 34 fewer (its own 9 spare
flip-flops stand beside the control logic). Their leakage is too small to show at TT (1.892 against 1.893
mW, tie-low inputs), and the 40 flip-flops on the tree add 0.16 mW of clock
power. The slice's setup slack is 13 ps lower. The worst path is the lane
multipliers', as at slice-r5, and the spare clusters around the lanes took
room beside them. Sign-off's hold slack of +5.1 ps is at a slice input
(``bc_in_data[35]`` to ``bc_out_data[35]``), a port path that the top times
between two slices' registers instead.

Flat setup slack by class, at SS in the functional mode, against the base
(``make STEPPING=spare endpoint-classes-flat``, with ``ENDPOINT_READING``
flow or plain, and ``eco-endpoint-classes-flat`` for the revision; the
base's figures are those of runs/extraction.rst; spare-eco2h's were read in
the working build, whose layouts the release run of 1.3 gave again):

.. list-table:: Flat setup by class (ps), flow's timer / plain arcs
   :header-rows: 1

   * - class
     - base (slice-r5 in top-r5)
     - stepping (spare-r1)
     - revision (spare-eco2), flow's timer
     - revision (spare-eco2h)
   * - lane multipliers
     - +33.2 / +33.4
     - +20.5 / +20.5
     - +14.3
     - +12.9 / +12.9
   * - bank add and forward loop
     - +34.9 / +53.2
     - +18.1 / +32.7
     - +18.1
     - +18.1 / +32.7
   * - lanes, other
     - +74.3 / +74.3
     - +36.8 / +42.7
     - +36.8
     - +36.8 / +42.7
   * - walker and lane queues
     - +44.7 / +45.1
     - +53.0 / +57.4
     - +53.0
     - +53.0 / +57.4
   * - top's own paths (base: top ports)
     - +96.5 / +97.1
     - +61.0 / +61.4
     - +61.0
     - +61.0 / +61.4
   * - all
     - +33.2 / +33.4
     - +18.1 / +20.5
     - +14.3
     - +12.9 / +12.9

The spare clusters around the lanes stand where the multipliers' and the
banks' cells would have gone, so those classes lost 13 to 17 ps, and the
other lane paths 38 ps. ECO 2 then loads the fold registers' QN nets with the
spare gates, and the multipliers lose another 6 ps, 7.6 ps in four masks,
whose branches on M2 and M3 are longer. Every class keeps more than 12 ps.

Flat hold slack by class, at FF, against the base (``make
endpoint-hold-classes-flat`` on the base's layouts, ``make STEPPING=spare
endpoint-hold-classes-flat`` and ``eco-endpoint-hold-classes-flat``, each in
both readings; every endpoint within 40 ps; spare-eco2 is the first
revision, spare-eco2h the one in four masks). The layouts were those of the
working builds: the stepping's and spare-eco2's equal the clean run of
15a82a5 (their DEFs are byte-identical), spare-eco2h's that of the release
run of 1.3, and the base's were built again from
4b51458's flow for this reading (its flat hold, +5.5 ps, is the recorded
one). The shift mode gave the same table as the functional mode at every
level, since the kit's scan flip-flop times its D and SI pins in either
mode; the table gives the functional mode.

.. list-table:: Flat hold by class (ps), flow's timer / plain arcs, FF
   :header-rows: 1

   * - class
     - base (slice-r5 in top-r5)
     - stepping (spare-r1)
     - revision (spare-eco2)
     - revision (spare-eco2h)
   * - top ports
     - +5.5 / +5.5
     - +20.3 / +20.3
     - +20.3 / +20.3
     - +20.3 / +20.3
   * - slice hops (top to slice)
     - +7.5 / +7.5
     - +20.9 / +20.9
     - +20.9 / +20.9
     - +20.9 / +20.9
   * - top's own paths
     - +9.7 / +9.7
     - +11.1 / +11.1
     - +11.1 / +11.1
     - +11.1 / +11.1
   * - walker and lane queues
     - +10.1 / +10.1
     - +10.1 / +10.1
     - +10.0 / +10.0
     - +10.1 / +10.1
   * - frame store and list counts
     - +10.7 / +10.7
     - +10.2 / +10.2
     - +10.2 / +10.2
     - +10.2 / +10.2
   * - lane multipliers
     - +11.0 / +11.0
     - +11.9 / +11.9
     - +11.8 / +11.8
     - +11.9 / +11.9
   * - kernel memory control
     - +11.7 / +11.7
     - +12.4 / +12.4
     - +12.4 / +12.4
     - +12.4 / +12.4
   * - lanes, other
     - +11.9 / +11.9
     - +12.3 / +12.3
     - +12.3 / +12.3
     - +12.3 / +12.3
   * - slice, other
     - +12.1 / +12.1
     - +11.9 / +11.9
     - +11.9 / +11.9
     - +11.9 / +11.9
   * - bank add and forward loop
     - +12.7 / +12.7
     - +5.4 / +10.9
     - +5.4 / +10.9
     - +5.4 / +10.9
   * - crossbar arbitration
     - +17.3 / +17.3
     - +17.5 / +17.5
     - +17.5 / +17.5
     - +17.5 / +17.5
   * - memory inputs
     - +18.0 / +18.0
     - +16.8 / +16.8
     - +16.8 / +16.8
     - +16.8 / +16.8
   * - all
     - +5.5 / +5.5
     - +5.4 / +10.1
     - +5.4 / +10.0
     - +5.4 / +10.1

At the base the thinnest class is the top's input ports (+5.5 ps, into the
input FIFO). In the stepping the top's ports and the hops into the slices
gained 13 to 15 ps (the stepping's top is a layout of its own, with 764 hold
buffers against 798; the gain was not traced further), and the thinnest is a bank's write into its register file
(``g_bank[1].u_bank.add_real[13]`` to ``wdata_in[23]``, +5.4 ps in the flow's
reading, +10.9 ps for the class in plain arcs), 7 ps below the base's bank
class. ECO 2 moves no class by more than 0.1 ps, routed either way.

ECO 2, timing first
-------------------

Synthesis mapped one lane's logic onto the spare masters alone in 30 gates
(6 INVx2, 6 NAND2x1, 2 NOR2x1, 5 AOI21x1, 7 OAI21x1, 2 OAI22x1, 2 AO22x1).
The script took two spare flip-flops and 30 gates a lane, nearest the lane
and then nearest the mean of each gate's pins, and timed the cones on
placement wires before routing them:

.. list-table:: ECO 2's cones at 943 ps, script timing at SS (ps)
   :header-rows: 1

   * - path
     - before routing (placement wires)
     - after routing (extracted)
   * - fold registers to sticky registers, worst of 8
     - +446.5
     - +447.1
   * - sticky register through the carry to the lane queue, worst of 8
     - +102.4
     - +123.7
   * - hold into the sticky registers, FF, worst of 8
     -
     - +35.5
   * - the slice's worst setup / hold
     - +2.4 / +10.1 (placement wires, all nets)
     - +14.4 / +2.3 (+20.5 / +2.3 before the change)

The change closed on its first run, so no second spare or layer rule was
tried. Its worst setup path is not on the changed cones. The fold registers'
QN nets now drive the spare gates too, and the lane multipliers that they
feed lost 6.1 ps in the script's timing.

ECO 2, layout
-------------

::

    cells added 0
    cells removed 0
    cells resized 0
    cells moved 0
    nets rerouted 295
    power grid shapes 81816, changed 0
    nets with changed pins: 292
    wire of the nets with changed pins: 1015.9 um before, 2077.8 um after
    wire of all signal nets: 347766.0 um before, 348828.1 um after

The router rerouted three nets beyond the 292 whose pins changed and added
1,062 um of wire in all. The comparison of the two GDS files, layer by layer
(``masks.txt`` of the variant)::

    gds_layers: 37 layers compared, 10 differ: M2 drawing, V1 drawing, V2 drawing, M3 drawing,
    V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing

So the change remakes ten masks, V1 to V5 and M2 to M6. M1 has 115 more shapes
but the same drawn area, and every base layer (well, fin, gate, active,
implants, local interconnect, V0, threshold layers) is unchanged. The
self-test adds one box on the active layer and is rejected. No attempt was
made to keep the router off M5 and M6, which would save four masks.

The first equivalence run ended without an answer::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

It pairs registers by name, and the sticky registers of ECO 2's RTL had no
partner, since the spare flip-flops keep their own names in the layout. The
check's copy of the netlist now names the eight taken spares after the
registers that they hold, and the check ends in ``EQUIVALENT (exit 0)``.

ECO 2 in four masks (spare-eco2h)
---------------------------------

The first revision (spare-eco2, above) let the router reroute the changed
nets on every layer and move its neighbours, so it remade ten masks. Of the
292 nets whose pins changed, 112 only gained pins (a fold register's QN net,
a spare flip-flop's scan output, now also driving spare gates), and 62 of
those had wires on M4 to M6; the other 180 (new nets between spares, tie nets
that lost inputs, rounder nets whose pins moved) had no wire above M3. The
revision is now made so (``eco/spare_eco.mk``): the ECO script connects the
spares and writes the patched layout with the changed nets unrouted; a
scratch session (``flow/ssb_slice/eco/held_route.tcl``) holds every other wire
as special wiring of the same shapes, keeps each net that only gained pins
with its whole wire and lets the router draw a branch from the wire's nearest
M2 or M3 segment to the new pins, and routes the other changed nets anew, on
M2 and M3 alone; ``scripts/def_splice.py`` puts that wiring into the patched
layout; ``flow/ssb_slice/eco/held_finish.tcl`` times it and writes the
variant's database.

Four runs of the working build failed or fell short on the way:

.. list-table:: ECO 2 with held wires, the working build's runs
   :header-rows: 1

   * - run
     - what
     - result
   * - held-1
     - every changed net routed anew on M2 and M3, every other wire held
     - routed with no violation in 3 s, but ten layers still differed: the
       old wires of the 62 nets that reached M4 to M6 were gone
   * - held-2
     - nets that only gained pins keep their wires; the router joins the new
       pins to the old pin nearest them
     - stopped: no access point on 11 such pins, shut in by their own net's
       held wire
   * - held-3
     - the branch joins a port drawn on the old wire's nearest M2 or M3
       segment; four layers differ (M2, M3, V1, V2)
     - sign-off's parasitics failed (the run was then stopped in drc): 10
       nets had partial parasitics (a
       branch not joined to its old wire). The router draws the branch's last
       stretch along the old segment, over the old vias, and the reader that
       orders a net's wire does not join two wires that lie on one another
       with vias in their middle. The splice now leaves out every stretch of
       added wire that runs along the old wire (130 stretches); an extraction
       of the spliced layout in OpenROAD, read by a scratch script that is
       not kept, then left no net open
   * - held-4
     - as held-3, with those stretches left out
     - sign-off failed routing alone: one V2 cut short on ``_08349_``, where
       the branch's via stood on the old via. The splice now also leaves out
       an added via on an old via of the same kind (1)
   * - spare-eco2h
     - as held-4, with that via left out
     - ``SIGNOFF PASS ssb_slice_spare_eco2`` (30 checks) in the working
       build: setup +17.5 ps, hold +5.2 ps, 82.61 mW

The scratch session's own closing report lists 1,563 violations, each on a
net that kept its wire: the held wires still cover the old pins, which leave
their nets in that session, and read as shorts there. The patched layout's
rules are judged by the sign-off run, whose drc and routing checks pass.

Figures of spare-eco2h (the change's script and ``eco_figures.txt``)::

    cells added 0
    cells removed 0
    cells resized 0
    cells moved 0
    nets rerouted 292
    power grid shapes 81816, changed 0
    def_splice: 112 nets only gained pins, 180 others
    held: 34836 nets, 729382 shapes; to route: 292 nets on M2-M3, 112 of them from their old wires
    def_splice: 180 nets replaced and 112 added to ...; 131 stretches and vias of added wiring on old wiring taken out
    wire of the nets with changed pins before the change: 1015.9 um
    wire of the nets with changed pins: 2171.5 um
    routed: setup 12.9 ps (slow), hold 2.3 ps (fast)
    gds_layers: 37 layers compared, 4 differ: M2 drawing, V1 drawing, V2 drawing, M3 drawing

.. image:: ssb_slice_spare_eco2_change.png
   :width: 100%
   :alt: the four lanes' window of the slice, with ECO 2's added metal in red and removed metal in blue over grey wiring

The picture (``make STEPPING=spare spare-change-image``,
``scripts/change_image.py``, which fails when the window holds no
difference, as it did on the stepping's GDS against itself) shows the four
lanes' window (x 205 to 300 um, y 0 to 45 um): red is metal that the change
added on M2, M3, V1 and V2, blue metal that it took away (9.93 and 1.08 um2 on
M2, 13.11 and 0.51 um2 on M3 in the window). Each lane's change gathers
around the spares that it took, with a few longer wires to pins farther
away.

No net beyond the 292 changed, and the layers that differ are M2, M3, V1 and
V2 (XOR areas 11.0, 13.6, 0.25 and 0.58 um2; M1 has 115 more shapes and the
same drawn area, as before). The layer comparison now fails when any layer
outside those four differs; its self-test adds a box on M4 and is rejected,
as is the box on the active layer. The splice's self-test (``make
STEPPING=spare spare-splice-selftest``) puts a kept net's branch in place of
its whole wire and is rejected.

.. list-table:: ECO 2's cones at 943 ps, script timing at SS (ps), routed
   :header-rows: 1

   * - path
     - spare-eco2 (router free)
     - spare-eco2h (M2 and M3, wires held)
   * - fold registers to sticky registers, worst of 8
     - +447.1
     - +430.3
   * - sticky register through the carry to the lane queue, worst of 8
     - +123.7
     - +116.8
   * - hold into the sticky registers, FF, worst of 8
     - +35.5
     - +36.7
   * - the slice's worst setup / hold (script)
     - +14.4 / +2.3
     - +12.9 / +2.3

The branches are longer than the free router's wires (2,172 against 2,078
um for the changed nets), since they stay on M2 and M3, and the cones lose 7
to 17 ps, all with more than 100 ps to spare. The equivalence check of the
routed revision ends in ``EQUIVALENT (exit 0)``, as before.

Sign-off
--------

Each level ran its sign-off configuration once in the working build with
``--record``, which wrote its rows in runs/signoff.csv; the revision in four
masks wrote its slice's rows again.

.. list-table:: Sign-off runs in the working build
   :header-rows: 1

   * - configuration
     - result
     - setup / hold (ps)
     - power (mW)
   * - ``ssb_slice_spare`` (spare-r1)
     - 28 checks pass; the record failed for want of its row, which a second
       run of the figures' checks wrote
     - +24.8 / +5.1
     - 82.60
   * - ``ssb_top_spare`` (spare-r1)
     - 27 checks pass, drc among them; ir failed (the run began before the pending rows were written) and levels (the slice's run had failed its record)
     - +78.3 / +11.1
     - 237.29
   * - ``ssb_slice_spare_eco2`` (spare-eco2)
     - 28 checks pass, among them frozen (0 changes to every kept item,
       base_layers included), rtl and the goals; equiv failed (below)
     - +18.7 / +5.3
     - 82.61
   * - ``ssb_top_spare_eco2`` (spare-eco2)
     - the figures' checks alone pass (8 checks); its whole run was stopped in drc to free the cores
     - +78.3 / +11.1
     - 237.29
   * - ``ssb_slice_spare_eco2`` (spare-eco2h)
     - ``SIGNOFF PASS`` (30 checks), frozen with 0 changes, base_layers
       included; its figures' checks then ran with ``--record`` and wrote the
       configuration's rows anew (wire 348,555 um, 1,155 um more than the
       stepping)
     - +17.5 / +5.2
     - 82.61

The hand-off of the stepping (``make STEPPING=spare handoff-base``, the
list of spare cells with ``spare-list``) passed its check against the
stepping's two sign-off runs: 24 items within 1.23 ps of sign-off, and the
self-test rejected the period of 900 ps on the hand-off of both the stepping
and the revision. The clean run's hand-off check passed on both the
stepping and the revision (48 items, the largest difference 2.92 ps on the
revision slice's shift-mode port path at SS, within the bound of 3 ps). In
the release run of 1.3, with the revision in four masks, it passed on both
with 48 items within 1.23 ps.

The revision's equiv check compared 8,788 registers with the resynthesized
netlist and found 50 whose next state differed. They were the lane queues'
slots behind five sticky registers that it could not pair with their spare
flip-flops (it paired three). The configuration now names the resynthesized
netlist's sticky registers after the spares that hold them, and a run of
equiv alone then passed (6 of 6). In the clean run of ``make spare`` at
15a82a5 both slices end in ``SIGNOFF PASS`` (29 and 30 checks) and both tops
in ``SIGNOFF OPEN`` with the drop alone open (29 checks each). The release
run of 1.3 (94ff54e, with the revision in four masks) gave the same
verdicts, and with the release bars both slices pass and both tops fail on
the drop alone (runs/release.rst).

Both tops read 4.27% (VDD) and 4.61% (VSS) of static drop, at the same nodes
as every earlier top, and that run's current map again puts each slice's
whole current on 64 M6 segments that end at x 186.516 and x 1232.388 (84.0
mA each). The two drop items stay pending with the 'tool:' reason. ``make
STEPPING=spare ir-spread`` and ``make STEPPING=spare eco-hold-drop`` stand in
at 1.07% with the slice's own 0.70%.

Own checks
----------

From the release run of 1.3 (``make spare`` at 94ff54e; runs/release.rst),
on the stepping (``make STEPPING=spare own-checks``) and its revision
(``eco-checks``, ``eco-function-checks``, ``eco-hold-drop``), with every
self-test (``selftests``, ``eco-selftests``, which for the revision include
the equivalence check against the unchanged RTL, the figures against a
changed grid, the layer comparison against a changed active layer and a
changed M4, and the splice against a kept net's branch in place of its wire):

.. list-table::
   :header-rows: 1

   * - check
     - stepping (spare-r1)
     - revision (spare-eco2h)
   * - flat timing, setup (flow / plain), SS
     - +18.1 / +20.5 ps
     - +12.9 / +12.9 ps
   * - flat timing, hold (flow / plain), FF
     - +5.4 / +10.1 ps
     - +5.4 / +10.1 ps
   * - targets
     - every target met (SLVT 6.8%, 46.1% at the floorplan, port
       registers' clock within 25.9 of 47.2 ps)
     - every target met
   * - scan shift, every chain of both levels
     - pass
     - pass
   * - four-state and random-start runs, bank probes
     - pass
     - pass
   * - hold report, slice / top
     - 823 / 764
     - 823 / 764
   * - drop with the current spread
     - 1.07%
     - 1.07%
   * - rounder, lane and half-even case checks
     -
     - pass

What was not done
-----------------

* ECO 2 in four masks routes its changed nets on M2 and M3; routing on M2
  alone (two masks, M2 and V1) was not tried. The first revision (spare-eco2), with
  the router free, remade ten.
* The top's spares are counted from the size of its logic, not from a late
  change, since none has touched the top.
* Capture through the spare flip-flops is not tested, as for every other
  flip-flop; the shift test covers them.
* Thin margins: the stepping's slice has +5.1 ps of hold at a port path and
  flat timing +5.4 ps of hold; the revision's flat setup is +12.9 ps.

On the way
----------

The hold report and the drop stand-in on the base's ECO revision (``make
eco-hold-drop``, open since release 1.1.1) ran in a fresh clone of 6b89c20,
exit 0 in 2,797 s. The ECO slice's sign-off run in it passed (30 checks,
setup +19.9 ps, hold +10.0 ps, 82.46 mW, the recorded figures). The hold
report reads 765 buffers in the slice (293 on memory inputs, 303 on scan
hops, 169 functional) and 798 in the top, as at the base, so the late
changes added none. The drop with each slice's current spread reads 0.78%
(VDD) and 0.67% (VSS) at the top's cells and 0.36% and 0.37% at the slice
pins, 1.00% with the slice's own 0.64%. Both self-tests rejected their bad
inputs (no hold buffers, a missing layout, a buffer on no net; slices at ten
times their power, 4.25% and 4.30%).

The grade ECO script's sink count on leaf 164 is traced in
runs/grade_eco.rst.
