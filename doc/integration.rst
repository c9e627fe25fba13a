Integration notes
=================

Avellaneda-SSB is delivered as one hard block, a strip of 1,420.848 x 200.340 um
(7.09:1, long axis east-west) that sits between the virtual-detector block to
the north and the frame-store controller to the south. All signal pins are on
the west and east edges, none on north or south. The block routes signals on M2
to M7 and uses M8 and M9 for power only.

Pins
----

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 10 50 20

   * - edge
     - pins
     - count
   * - west
     - ``link_clk``, ``link_rst_n``, ``in_valid``, ``in_data[63:0]``, ``in_ready``,
       ``scan_en``, ``scan_in[5:0]``, ``scan_out[5]``
     - 76
   * - east
     - ``core_clk``, ``core_rst_n``, ``out_valid``, ``out_data[63:0]``,
       ``out_ready``, ``scan_out[4:0]``
     - 73

The pins of each edge form one group on M4 at a 0.384 um pitch, centred on the
edge, and the pins of a bus are placed in index order. ``link_clk`` and
``scan_en`` sit in the middle of the west group and ``core_clk`` in the middle of
the east group, at the height of the central channel between the two rows of
slices. Exact positions are in the LEF and the pin order file of each revision.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 10 22 22

   * - clock
     - edge
     - ``func``
     - ``shift``
   * - ``core_clk``
     - east
     - 1.06 GHz
     - 100 MHz
   * - ``link_clk``
     - west
     - 250 MHz
     - 100 MHz

The two clocks are asynchronous, and the block crosses between them itself. No
clock is divided or generated inside the block, and every port is timed against
its own clock at the boundary. The block's clock trees are to start at the two
pins, so the chip needs only to deliver each clock to its pin.

Both resets are active low and may be asserted and released at any time, without
regard to the clocks. ``core_rst_n`` must stay low for at least 8 ``core_clk``
cycles and ``link_rst_n`` for at least 4 ``link_clk`` cycles. At power-up both must
be low together for at least 32 ns with both clocks running. Either reset may be
used alone, and the interface specification states what each does. Either
clock may stop between its cycles and restart. A link reset completes, and
``in_ready`` rises, only while ``core_clk`` runs.

Budgets
-------

The block expects the following external delays, counted from the mean clock
arrival at its port registers. Every port is assumed to be driven by a
``BUFx4_ASAP7_75t_L`` and to drive 10 fF.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 16 16

   * - ports
     - input delay
     - output delay
   * - ``in_valid``, ``in_data``
     - 1.8 ns
     - 
   * - ``in_ready``
     - 
     - 1.8 ns
   * - ``out_ready``
     - 470 ps
     - 
   * - ``out_valid``, ``out_data``
     - 
     - 425 ps
   * - resets, ``scan_in``, ``scan_out``
     - 30% of the clock
     - 30% of the clock

``out_ready`` reaches the output stage through one mux level, and
``out_valid`` and ``out_data`` come straight from flip-flops, so the budgets above
are all that the block needs from the chip.

Power pins
----------

The block is fed from supply bumps over its M8 and M9 mesh, on a 50 um pitch
for each rail, with the VSS array half a pitch off the VDD array in x and y.
Both rails have four rows of 28 bumps (112 each), the rows starting 12.5 um
above the core's lower edge. Each bump sits on a crossing of an M8 and an M9
strap of its own net and is taken as a 16 um pad on the M9 strap. The exact
positions are in the bump list of each revision (``bumps.txt`` beside the
top's GDS).

The workload draws 236.35 mW (top-r5) at the typical corner, 338 mA on each
rail at 0.7 V, so each bump carries about 3.0 mA. The top counts each slice as
41.9 mA (29.3 mW), 10.3 mW of logic from the slice's run of the time
(slice-r3) and 19 mW for its 14 memories, and the top's own cells as about
2.9 mA. The slice's own sign-off reads 82.39 mW (slice-r5), because it takes
the memories at their Liberty power (72.21 mW); its logic and clock tree draw
10.18 mW. The static drop limit of 3% per rail is
shared as 2% in the top (bump to slice pins and top cells) and 1% inside each
slice. The chip's package and grid up to the bumps are outside this budget.

The memories' power is an assumption: 1.5 mW for each ``fakeram_256x64`` and
1.0 mW for each ``fakeregfile_64x64``, 152 mW for the 112 macros, because their
models carry no power of their own.

Scan
----

The block has six scan chains. ``scan_en`` is 1 for shift and 0 otherwise, and
it also enables every clock gate for shifting. Every chain enters and leaves on
the edge next to its flip-flops: chains 0 to 4 from ``scan_in`` on the west edge
to ``scan_out`` on the east edge, and chain 5, which holds the link side's
flip-flops in the west column, from west to west.

.. list-table:: Scan chains (traced in the routed layouts by ``make scan-shift-top``)
   :header-rows: 1
   :widths: 8 12 30 14 14

   * - chain
     - clock
     - contents
     - base
     - ECO revision
   * - 0, 2
     - ``core_clk``
     - chain 0 of slices 0 to 3, and of slices 4 to 7
     - 17,504
     - 17,520
   * - 1, 3
     - ``core_clk``
     - chain 1 of the same slices
     - 17,508
     - 17,548
   * - 4
     - ``core_clk``
     - top, core side
     - 2,589
     - 2,589
   * - 5
     - ``link_clk``
     - top, link side
     - 1,082
     - 1,082

A slice's chains hold 4,376 and 4,377 flip-flops in the base and 4,380 and
4,387 in the ECO revision, which adds 14 flip-flops a slice. Every scan
flip-flop drives its successor from its inverting output. Chain 4 comes out
inverted and the others do not, in both revisions.
Chains 0 to 4 shift on ``core_clk`` and chain 5 on ``link_clk``, both at 100 MHz.
No chain crosses between the clocks, so the chip's scan controller can drive the
two clocks independently. The SRAM macros are not in any chain, and their
contents, the list counts and the accumulators must be loaded again after a scan
test. After a scan test both resets must be applied as at power-up, before
kernel, list counts, geometry and CLEAR are sent again.

Views
-----

The block is delivered in two revisions, the base and an ECO revision that
carries both late changes (the longest-waiting bank grant and round half to
even). Both have the same outline, pins, pin order, port timing budgets,
clocks, power grid and bumps, and the same top layout. They differ inside the
slices only: 179 cells added and none moved in each slice (runs slice-eco1
and slice-eco2 on slice-r5), and 14 more
flip-flops a slice on the existing scan chains. ``make handoff`` builds the
views of both under ``build/handoff/base`` and ``build/handoff/eco``:

.. list-table:: Views of each revision and level
   :header-rows: 1
   :widths: 22 50

   * - view
     - contents
   * - ``NAME.gds``
     - the layout, the top with its slices merged
   * - ``NAME.lef``
     - abstract with outline, pins and obstructions of every layer used
   * - ``NAME.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - timing models at SS (0.63 V, 100 C), TT and FF (0.77 V, 25 C), each
       written in a session with only its own corner loaded, on extracted
       wires, from constraints without the driving cell of the clock port
   * - ``NAME.v``
     - the routed netlist, scan chains stitched
   * - ``NAME.spef``
     - parasitics of the routed level, one file for every corner, from the
       flow's extraction (see below). The kit gives one set of extraction
       rules, which serves the slow, typical and fast corners alike, so there
       is no extraction of a corner of its own.
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - stand-alone constraints of the two modes, which read in OpenSTA with
       nothing else installed (see below)
   * - ``pin_order.txt``
     - the edge and position of every pin

The constraints of the project compute each port budget against the mean
clock arrival of the level's registers when they are read. The hand-off's
constraints are written from them on the routed level as plain SDC. Each port
delay names its reference register clock pin (``-reference_pin``): for each
clock, the register nearest that mean at every corner, with each corner timed
in a session of its own (within 0.12 ps of the mean). Every revision and
grade uses this one method. The header of each file gives the reason of every
timing exception, and in the shift-mode files why the constant of
``scan_en`` sits where it does: it is put on the scan flip-flops' select
pins, and the clock gates' checks on their scan enable are turned off,
because OpenSTA passes no rising clock edge through the kit's clock gates
when their scan enable is held at 1. ``make handoff-check`` reads them in
OpenSTA alone and times every mode of every level at every corner on the
parasitics of that level's sign-off run. Register-to-register paths agree
with the sign-off command to 0.01 ps, and paths through ports within about
2 ps, because the sign-off command picks its reference register anew at each
corner; the check's bound is 3 ps (runs/handoff.rst gives every figure).

The hand-off's parasitics are the flow's extraction, not the sign-off run's.
The flow's extraction counts the standard cells' own metal under a wire,
which the sign-off run's extraction does not see, so it reads 8% more
capacitance over a slice (17% on the median net away from the macros). On the
hand-off's parasitics the slices alone read less setup slack at SS than in
their sign-off runs: the base slice +33.5 against +38.0 ps, the ECO
revision's +6.5 against +20.0 ps and the grade's +17.7 against +24.3 ps
(OpenSTA, runs/extraction.rst). Integration that times with them sees the
more cautious figure; the sign-off runs' figures are the ones signed off.

What the views assume and leave out:

* The SRAM macros (``fakeram_256x64`` and ``fakeregfile_64x64``) are abstract
  models with typical timing and no power of their own. Every figure that
  rests on them (memory paths, power, drop) is an estimate. Their GDS holds
  no layout, so the merged GDS has them as empty cells.
* The timing models are of the routed block alone. Paths inside a slice that
  start or end at its ports are seen with the real clock arrival only in flat
  timing, which the project runs across both levels (``make flat-timing``).
* The block's drop budget ends at the bumps. The package, the chip's grid and
  electromigration (the kit gives no current limits) are not analysed.
* There is no LVS deck for the kit. Sign-off traces the GDS's metal and vias
  to the cells' pins and extracts no devices.

1.15 GHz grade
--------------

A faster grade of the base runs ``core_clk`` at 1.15 GHz (869 ps), with the
same RTL, outline, pins, pin order, power grid and bumps, and a layout of its
own built from the same scripts (``make GRADE=fast``, in ``build/fast``).
``make handoff`` builds its views under ``build/fast/handoff/base``, the same
files as for the base, and those of the grade's ECO revision under
``build/fast/handoff/eco``. The grade's ECO revision carries both late
changes, as the base's does, landed on the grade's own routed slice: its
outline, pins, pin order, grid and bumps are the grade's, and its top is the
grade's routed top with the ECO slice merged in (runs/grade_eco.rst).

Its external delays are the base's in time: 470 ps on ``out_ready``, 425 ps
on ``out_valid`` and ``out_data``, 1.8 ns on the input stream, and 30% of the
clock on the resets and scan ports, which is 261 ps of ``core_clk``. The
result stream's budgets inside the block therefore shrink to 371 ps and
416 ps. The crossings keep their bound of one core period, 869 ps.

The grade's slices draw more: each slice's logic and tree 11.2 mW at 869 ps
(10.2 mW at 943 ps), so the top counts each slice as 30.2 mW (43.1 mA) and
the workload draws 243.73 mW at the typical corner (run fast-r1), 348 mA on
each rail.

The grade's slice is signed off (``SIGNOFF PASS``, run fast-r1). Its top
passes every check of its sign-off run but the static drop (4.39% VDD, 4.74%
VSS, for the same reason as the base top), and the open tools' analysis with
the slices' current spread reads 1.10% (``make GRADE=fast ir-spread``). Flat
timing across both levels passes at 869 ps with +5.3 ps of setup at SS and
+4.0 ps of hold at FF, thinner than the base's +33.2 and +5.5 ps
(runs/grade.rst).

The grade's stand-alone constraints are made as the base's. Against the
grade's sign-off runs they agree within 2.04 ps at the slice and 0.82 ps at
the top (runs/handoff.rst).

Status
------

The base slice is signed off (``SIGNOFF PASS``, run slice-r5), and so are
the ECO revision's slice (slice-eco2) and ECO 1 alone (slice-eco1). The top of
either revision is not signed off: the sign-off command reads its static drop
as 4.25% (VDD) and 4.60% (VSS) against the top's 2%, because it takes each
slice's current at one node per supply strap. Every other check of both tops
passes (top-r5, top-eco). The open tools' drop analysis with the slices'
current spread over their pins reads 1.00% from bump to slice cell against
the 3% (``make ir-spread`` on top-r5). Integration should treat the top's drop
as open until a sign-off analysis that spreads the slices' current confirms
it. All these runs were made again by the release run of 1.1.1 (commit
63f4fa9), one ``make signoff`` from a clean checkout, with the grade's
``make grade`` and ``make grade-release`` after it.

.. list-table:: Figures of the delivered layouts
   :header-rows: 1
   :widths: 30 25 25

   * - figure
     - base (slice-r5, top-r5)
     - ECO revision (slice-eco2, top-eco)
   * - setup at SS, slice / top / flat
     - +38.0 / +107.2 / +33.2 ps
     - +19.9 / +107.2 / +4.7 ps
   * - hold at FF, slice / top / flat
     - +10.0 / +9.1 / +5.5 ps
     - +10.0 / +9.1 / +5.5 ps
   * - power at TT on the workload, slice / top
     - 82.39 / 236.35 mW
     - 82.46 / 236.36 mW
   * - frame time, stalls
     - 2,949 cycles, 13.19%
     - 2,664 cycles, 3.90%

Setup, hold, power and the frame figures of the slices and tops come from
their sign-off runs, flat timing from ``make flat-timing`` and ``make
eco-checks``, all in the release run of 1.1.1. The ECO revision's top passes
every check of its run but the drop, as the base top does.
