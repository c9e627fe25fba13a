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
       ``scan_en``, ``scan_in[5:0]``
     - 75
   * - east
     - ``core_clk``, ``core_rst_n``, ``out_valid``, ``out_data[63:0]``,
       ``out_ready``, ``scan_out[5:0]``
     - 74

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
used alone, and the interface specification states what each does.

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

The block is fed through its M8 and M9 mesh at bump positions on a 50 um pitch,
112 for VDD and 84 for VSS, with the VSS array shifted by half a pitch in x and
y. Each bump position lies on a crossing of an M8 and an M9 strap of its own
net. Its sign-off takes the supply at those points only. The static drop limit
of 3% per rail is shared as 2% in the top (bump position to slice pins and top
cells) and 1% inside each slice. The chip's package and grid up to the bump
positions are outside this budget.

The macros are assumed to draw 1.5 mW for each ``fakeram_256x64`` and 1.0 mW for
each ``fakeregfile_64x64``, 152 mW for the 112 macros. The logic's power comes
from the testbench's workload run and is not yet known.

Scan
----

The block has six scan chains, each from a ``scan_in`` pin on the west edge to the
``scan_out`` pin of the same number on the east edge. ``scan_en`` is 1 for shift
and 0 otherwise, and it also enables every clock gate for shifting.

.. list-table:: Scan chains (stitched at global placement, runs slice-p3 and top-p3)
   :header-rows: 1
   :widths: 10 14 40 16

   * - chain
     - clock
     - contents
     - flip-flops
   * - 0, 1
     - ``core_clk``
     - slices 0 to 3
     - 17,504 and 17,508
   * - 2, 3
     - ``core_clk``
     - slices 4 to 7
     - 17,504 and 17,508
   * - 4
     - ``core_clk``
     - top, core domain
     - 2,589
   * - 5
     - ``link_clk``
     - top, link domain
     - 1,082

Chains 0 to 4 shift on ``core_clk`` and chain 5 on ``link_clk``, both at 100 MHz.
No chain crosses between the clocks, so the chip's scan controller can drive the
two clocks independently. The SRAM macros are not in any chain, and their
contents, the list counts and the accumulators must be loaded again after a scan
test.

Views
-----

Two revisions are to be delivered, the base and an ECO revision that carries
both late changes (the longest-waiting bank grant and round half to even). Each
is to come with the views below, built by the project's Makefile from a clean
checkout.

.. list-table:: Views of each revision
   :header-rows: 1
   :widths: 20 50

   * - view
     - contents
   * - GDS
     - the block with its slices merged
   * - LEF
     - the block's outline, pins and obstructions
   * - Liberty
     - the block's timing at the slow (SS, 0.63 V, 100 C) and fast corners
   * - netlist
     - the routed Verilog netlist of the top and of the slice
   * - SPEF
     - parasitics of the top and of the slice
   * - SDC
     - constraints for ``func`` and ``shift``
   * - pin order
     - the position of every pin
   * - run records
     - the runs that built and checked the revision

Status
------

The slice is signed off (``SIGNOFF PASS``, run slice-r3). The top is routed to
a merged GDS, but it is not signed off: its whole run (top-r3) passes 28
checks and leaves one open, the static IR drop, which with the slices' power
counted is 5.0% (VDD) and 6.4% (VSS) against its 2% share
(``signoff/pending``). Integration must treat the top's figures as open until a
passing run of the top is recorded.

.. list-table:: What is built
   :header-rows: 1
   :widths: 30 50

   * - item
     - state
   * - RTL of the slice and the top
     - frozen at commit 4e9e314 (28,223 cells a slice and 6,789 of the top's
       own after synthesis)
   * - testbench
     - all twelve runs pass on RTL and on the netlists of both levels, with
       ``frame_cycles`` 2,949 and ``stall_pct`` 13.19 from the workload run
   * - slice layout
     - routed, GDS, views (abstract LEF and one Liberty a corner); setup
       +30.2 ps, hold +7.8 ps, IR drop 0.47% (run slice-r3)
   * - top layout
     - routed and merged with the slice GDS; setup +122 ps and hold +3.4 ps on
       the slice's views (run top-r2); IR drop open
   * - across both levels
     - flat timing +1.5 ps setup and +3.1 ps hold, every scan chain shifts, the
       targets the command does not measure are met (runs/own_checks.rst)

Not built yet:

* a top power grid that keeps the drop within 2% with the slices drawing their
  power,
* both ECOs, their cell counts and their equivalence proofs.

Every figure that rests on the abstract SRAM models (``fakeram_256x64`` and
``fakeregfile_64x64``) remains an estimate even after sign-off, because those
models are not a real memory.
