Top from placement to GDS
=========================

The top was taken from its netlist to GDS (``make gds-top``) on the routed
slice's views (abstract LEF, and one Liberty a corner written on the
extracted wires of the slice's final database) and merged with the slice's
GDS. The flow runs in ``build/ssb_top/flow``, apart from ``place-top``, and
``make report-top`` times each stage at the slow and the fast corner, one
corner a session.

top-r1: the misses at placement
-------------------------------

At placement (top-p3) three long wires missed setup, none of them buffered
yet::

    u_collector.word[23].value[6]$_DFF_P_/SI       737.27 2010.53 -1273.25 (VIOLATED)
    u_core_reset.west_reset_pipe[1]$_DFF_P_/D      887.69  992.72  -105.04 (VIOLATED)
    scan_out[5] (output)                          2772.00 5197.73 -2425.73 (VIOLATED)

The first is chain 4 hopping from the west column to the east one, and the
last is chain 5 running from the link side flops in the west column to its
pin on the east edge. Both are now buffered by the repair after placement.
We kept ``scan_out[5]`` on the east edge, where the interface and the
floorplan check put every chain output, because the buffered wire leaves
1.48 ns of its 2.8 ns budget. The core reset relay had its first stage
fenced into the middle of the central channel, and both 700 um wires beside
it stayed bare. The first stage of each reset pipe is now fenced into a
small region of the east column beside the synchronizer, and the second
stage into the west column beside its loads, so the one hop between them
crosses the strip and is buffered. A fence is closed to every other cell,
so each is only 4 um tall. After the repair and the tree the hop still
missed by 108 ps on placement estimates, and the repair after global
routing closed it (+107 ps at global route). No extra relay stage was
needed in the RTL.

With these changes the placed top (``make place-top``, trial views, no
repair yet) reads worse than before, because both hops now run their full
1.4 mm unbuffered at that stage::

    u_collector.word[22].value[23]$_DFF_P_/SI     39.31 5353.31 -5314.00 (VIOLATED)
    u_core_reset.slice_reset_pipe[1]$_DFF_P_/D   886.00 1119.06  -233.06 (VIOLATED)

Clock tree
----------

``flow/ssb_top/cts.tcl`` builds the core_clk trunk by query before the tree
step. A chain of five BUFx12f cells runs from the east pin along the central
channel to the middle of the strip, and an H-tree of three equal stages of
about 175 um reaches one tap buffer at each slice column (x = 186.5, 535.2,
883.8 and 1232.4 um). Each tap drives the clock pins of the north and the
south slice, a few microns away, so all eight slices are clocked together.
From the second stage a branch of two buffers goes on to each logic column.
The tree builder then gets the nets behind the 53 clock gates first and the
two column nets and link_clk after, so that it balances each gate against
the tree behind it. Given all in one call, the gated registers came about
100 ps after the others and hold repair padded most scan hops.

On the extracted wires the trunk reaches the slices' pins at 400 ps (slow)
and 278 ps (fast), and the column registers at 652 to 678 ps and 442 to
471 ps. The slice's own tree adds 234 to 266 ps (slow) and 137 to 175 ps
(fast) behind its pin, as its views state, so the column registers and the
slices' registers are clocked within about 20 ps of each other at the slow
corner and 30 ps at the fast one. scan_en gets its own spine of BUFx8 cells
along the channel, one at each slice column's pins and one half way between,
and two column branches that the repair fans out.

Stages
------

Figures in ps, from ``make report-top`` on the database of top-r2, which
top-r3 signed off again. The final database is top-r5 (run record "Hold
repair at its causes"). Setup is at the slow corner, hold at the fast one,
and placement is timed with ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - WNS
     - TNS
     - hold
     - notes
   * - placement, after the repair
     - placement
     - -799.5
     - -1,213.6
     - +2.8
     - chain 4 hop and reset hop still slow
   * - clock tree and repair
     - placement
     - -102.2
     - -291.6
     - +0.8
     - the reset hop; 2,355 hold buffers
   * - global route and repair
     - global route
     - +107.5
     - 0
     - +10.4
     - overflow 0, 2,828 more hold buffers
   * - detailed route
     - extracted
     - +122.2
     - 0
     - +3.4
     - 0 router violations

Of the 5,183 hold buffers, most sit on scan hops: the SI pin of the scan
flop needs more hold than the clock-to-output of the flop before it at the
fast corner. At top-r2 and top-r3 the top has 14,696 logic cells after
routing (9,495 of its own and repair, 5,183 hold buffers, 18 trunk buffers)
against the estimate of 10,000. The final layout, top-r5, has 10,470, with
798 hold buffers.

top-r1: the first sign-off
--------------------------

The first whole run (``signoff run signoff/ssb_top.toml``) was stopped in
drc, which takes over an hour at this size, once the rest had shown three
faults::

    FAIL  structure    4 of 6 items passed
          fail undriven: 2 undriven nets and pins ...: scan_in_buffer_4.A, scan_in_buffer_5.A
          fail drivers: 2 nets with drivers that can fight ...: scan_in[4], scan_in[5]
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 69 pins over; worst u_input_fifo.word[10].value[36]$_DFF_P_/SE 0.3226 ns (at most 0.32)
    ERROR ir           0 of 2 items passed
          error drop/VDD: power.sources: ['M9', 25.0, 17.0] lies on no wire of VDD

The buffers on the top's own chain inputs had moved each port onto a new
net, and the netlist reader took the old net of the port's name for the
port itself, with two drivers. The port now keeps its net and the loads move
to the buffer's output. The scan_en column branches came out 3 ps over the
slew limit on extracted wires, because no later repair looks at nets under
case analysis; they are now repaired with a 20% slew margin. The M8 and M9
straps ended at their outermost crossings, so the feed points of the outer
bumps' pads lay beyond them; the mesh now runs to the die's edges. Setup,
hold, clocks, port skew, LVS and the bench passed in that run.

top-r2: the whole run
---------------------

The whole run on the database of the stages above ended ``SIGNOFF FAIL``
with 28 checks passed. Its excerpt is no longer kept, because
``runs/ssb_top_signoff.txt`` now holds the release run of top-r5. Setup
slack is +125 ps (slow), hold +4.2 ps (fast), port skew 30 ps, and drc
found no marker outside the rules that stock blocks break (601 of 3,003
windows, 49 minutes). Two checks failed::

    FAIL  levels   fail ssb_slice: no run of its own has judged this GDS
    ERROR record   error run: runs/signoff.csv has no row for ssb_top

The slice was routed again after its own whole run had passed, so its
present GDS has no run of its own. The record check wants a kept run.

That run's drop analysis read 1.94% on VDD, but the slices counted as
drawing nothing. The configuration now gives each slice 29.3 mW (10.3 mW
for its logic, taken from the slice's run of that time, slice-r3, whose
record keeps only the total of 82.5 mW, and the specification's figures for
its memories), and a run of power and ir alone then read::

    fail drop/VDD: 4.995 % (at most 2), 35 mV at u_slice4 (186.516, 52.299)
    fail drop/VSS: 6.3744 % (at most 2), 44.6 mV at u_slice3 (1232.39, 147.645)

A trial layout with twice the M8 and M9 straps (pairs of 2 um straps, the
widest the layers take) read 3.5% and 4.6%, so the mesh above M7 is not the
whole cause; the path down to the slices' M6 pins through the M7 straps is
next to look at. The trial was not adopted. Not run: flat timing across
the hierarchy, and drc on the windows that the sample left out.

top-r3: the second whole run
----------------------------

After the slice's second whole run on the GDS that the top merges, a whole run
of the top on the same layout (``signoff run signoff/ssb_top.toml -j 8
--record``) ended in ``SIGNOFF OPEN ssb_top: 28 passed; open: ir``. The
``levels`` check passed, the figures went to ``runs/signoff.csv``, and the
only open check is the drop::

    OPEN  ir           0 of 2 items passed, 409 s
            fail drop/VDD: 4.995 % (at most 2), 35 mV at u_slice4 (186.516, 52.299)
            fail drop/VSS: 6.3744 % (at most 2), 44.6 mV at u_slice3 (1232.39, 147.645)

The power of the whole top in that run is 236.4 mW, almost all of it the
slices' 29.3 mW each. Nothing was changed for the drop in this session; the
pending rows say what the voltage map shows.
