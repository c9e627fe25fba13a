Hold repair at its causes
=========================

At slice-r3 and top-r3 the flow met hold by padding. Of the slice's 36,798
routed cells 5,317 were hold buffers, and of the top's 14,696 cells 5,183.
``make hold-report`` sorts every hold buffer of a routed level by the pin that
its chain pads (``scripts/hold_buffers.tcl``). The figures before come from the
layouts of commit 94a74e6 rebuilt in an empty build folder, which give the
same layouts as slice-r3 and top-r3 (5,317 and 5,183 buffers). The figures
after come from the final layouts, slice-r5 and top-r5, which add stronger
output buffers to the repair of slice-r4 and top-r4 (see the end of this
record).

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - class
     - slice before
     - slice after
     - top before
     - top after
   * - memory inputs
     - 1,200
     - 293
     - 0
     - 0
   * - scan hops
     - 3,920
     - 303
     - 4,572
     - 265
   * - functional paths
     - 197
     - 169
     - 611
     - 533
   * - all
     - 5,317 (438.5 um2)
     - 765 (54.2 um2)
     - 5,183 (444.2 um2)
     - 798 (60.4 um2)

Memory inputs
-------------

The kernel SRAMs and the bank register files ask for 50 ps of hold on every
input. Their clock pins were hung one tree level deep beside their nearest
register leaf, and the insertion of that level put them 22 ps after the median
flip-flop at the slow corner and 17 ps after it at the fast one (slice-r3), so
every path into a macro needed its 50 ps plus that lag. The paths from
registers into the macros have over 140 ps of setup slack, so each memory's
clock buffer is now fed two levels further up the tree
(``SSB_MEMORY_CLOCK_LEAD = 2`` in the slice's settings, ``post_cts.tcl``). The
memories are then clocked 16 ps before the median flip-flop at the slow corner
and 7 ps before it at the fast one (slice-r4). Memory-input buffers fell from
1,200 to 293. What is left is mostly on the register files' data and write
address, whose paths start at flip-flops on the same leaf as the macro's
buffer.

Scan hops
---------

The chains were stitched by location after global placement, before the
tree existed. In the slice 3,306 of the 8,751 hops were padded, because
neighbouring flip-flops sit on different leaf nets whose arrivals differ by
more than a scan hop's short path. In the top most padded hops ran between
flip-flops of one column that hang on the far ends of two clock branches.
``flow/scan_by_leaf.tcl`` now orders each chain by leaf net once the tree
stands, keeping the chain's ends and its flip-flops, so that consecutive
flip-flops share a leaf where they can. Hops between leaf nets fell from 5,674
to 536 in the slice and from 3,110 to 421 in the top (slice-r4 and top-r4),
and the padded hops from 3,306 to 232 (slice) and 2,928 to 211 (top).

Delay cells
-----------

Where a delay is still needed, hold repair may now use the kit's hold-delay
cells ``HB1xp67`` to ``HB4xp67``, which the platform's list of unused cells
bars with the other fractional-drive cells. They are freed for the repair
after the tree only, so synthesis and setup repair still do without them. Of
the slice's 765 hold cells 418 are hold-delay cells, and of the top's 798, 273.

Functional paths, not fixed at their cause
------------------------------------------

Of the top's 533 functional hold buffers, the report follows 132 back to
input ports, 62 to slice output pins and 314 to the top's own logic. Among
them are the one-register hops between the broadcaster, the slices and the
collector, which are short by construction and whose two ends hang on
different branches of the top's tree. At the fast corner, in flat timing on
top-r4, ``u_slice3``'s result register ``rs_out_data[33]`` is clocked at 388 ps
and the collector register that takes it at 457 ps, and the broadcaster
register ``bc_data[29]`` at 384 ps against 444 ps for the slice 0 register
that takes it. A capture that late needs delay on a path of two or three
gates. The top's tree holds its skew to its bound over sinks 1.4 mm apart, the
slices' clock pins among them, and we did not try to balance the slices' inner
leaves against the top's own. The slice's remaining 169 functional buffers sit
on paths from its input ports (108) and on short register-to-register paths
inside the lanes. Both classes stay as they are, with 702 buffers between them
against 808 before.

Before and after
----------------

.. list-table:: Figures before the repair (r3), after it (r4), and with the stronger output buffers (r5)
   :header-rows: 1

   * - figure
     - slice r3
     - slice r4
     - slice r5
     - top r3
     - top r4
     - top r5
     - flat r3
     - flat r4
     - flat r5
   * - hold buffers
     - 5,317
     - 758
     - 765
     - 5,183
     - 814
     - 798
     -
     -
     -
   * - routed cells (no fill, decap or tap)
     - 36,798
     - 32,243
     - 32,310
     - 14,696
     - 10,625
     - 10,470
     -
     -
     -
   * - cell area (um2, sign-off)
     - 6,100.6
     - 5,715.2
     - 5,714.6
     - 2,508.1
     - 2,155.1
     - 2,137.3
     -
     -
     -
   * - power (mW, sign-off, workload)
     - 82.50
     - 82.42
     - 82.39
     - 236.38
     - 236.51
     - 236.35
     -
     -
     -
   * - setup slack, slow corner (ps)
     - +30.2
     - +28.6
     - +38.0
     - +125.0
     - +72.8
     - +107.2
     - +1.5
     - +19.9
     - +33.2
   * - hold slack, fast corner (ps)
     - +7.8
     - +9.7
     - +10.0
     - +4.2
     - +6.2
     - +9.1
     - +3.1
     - +2.7
     - +5.5

Slice and top slack are the sign-off command's, worst over both modes and
corners (setup binds at the slow corner and hold at the fast one, in
``func``). Flat slack is ``make flat-timing`` across both levels with the
extracted wires of each, in the ``func`` mode, rerun on every layout from an
empty build folder. The worst flat path of r3 and r4 is a bank's read, add and
write through its register file in a slice. At r3 three hold buffers (93 ps)
padded its write data, and at r4 one hold-delay cell (58 ps) does, which is
most of the 18 ps gained. The top's setup at r4 and r5 is lower than at r3,
but far above the slice's.

The power of the slice fell by 0.1%. Hold buffers switch with the data they
delay, and most sat on scan paths, which the workload does not toggle, so the
saving shows in area and cells more than in power.

The hops between slices (top-r4 to slice-r5)
--------------------------------------------

The whole sign-off of top-r4 failed one check that top-r3 had passed::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 6 pins over; worst u_slice1/rs_in_data[32] 0.2272 ns (at most 0.2269)

The six pins are ``rs_in_data[32]`` of every slice that another slice drives.
In the slice-r4 view that pin has 29.4 fF and a transition limit of 226.9 ps,
because the slice's repair had dropped its input buffer and its first gate
sits far from the pin. The slice before it drives the pin from an output
buffer of x2 across the 4 um channel. The slice alone passed, because its
sign-off assumes a BUFx4 driver at every input.

Two attempts at the top did not help. A 5% slew margin for the top's repair
added buffers elsewhere (1,299 at global routing) and left the same six pins
at 0.2272 ns, because each net is one hop between two blocks, whose driver the
top cannot size. Buffers
beside those pins cannot be placed either: the channels between slices have
no rows, and the floorplan holds every hop as it is. The cause lies in the
slice, whose outputs were weaker than the driver that its own inputs assume.
In slice-r5 the flow sizes every output port buffer below x4 up to
``BUFx4_ASAP7_75t_L`` after the tree and holds it there (139 buffers). Its
sign-off timing reads +38.0 ps setup and +10.0 ps hold, and the top on it
(top-r5) passes the electrical and slack checks (its whole run with the release bars passes every check but the drop items:
setup +107.2 ps, hold +9.1 ps).

Not done: the hold figures of the shift mode were not separated from those of
``func`` in the hold report, which counts buffers regardless of the mode that
needed them.
