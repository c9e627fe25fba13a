Design review
=============

The plan was reviewed against the requirements before any design work, and the
changed plan was reviewed again. Each review worked concrete cases through the
plan and kept only faults that it could show with a failing case. Rows R1 to R8
come from the first review and C1 to C5 from the second. S1 follows R8 with the
decision for the stepping with spare cells. B1 is a change to the
architecture made while the RTL was built. E1 to E6 come from the review of the
plan of the two late changes, in the same way. Every fix is part of the
specification and the interface specification. The last column names the test
(a testbench run, ``+test=NAME``), the check (a ``make`` target) or the run record
that covers the fix, and for a layout figure the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Slice 0 issues the last word of the last frame, on frequencies 0 to 3, and
       returns its credit at issue. The READ of ``f = 0`` reaches its bank about
       three cycles before that update is written, so the readout misses it and
       a CLEAR in its place is overwritten.
     - serious
     - A slice returns a frame's credit only after the frame's last bank write.
     - ``+test=last_frame``
   * - R2
     - With a registered ``out_ready``, a one-cycle drop pops a word that was not
       taken, and the rising edge hands one word out twice.
     - serious
     - A two-entry output stage advanced by ``out_ready`` itself (445 ps), with
       only registered signals behind it.
     - ``+test=flow``
   * - R3
     - A slice whose 144 list counts are all 0 never issues a word, so its credits
       never return and every later packet waits for ever.
     - serious
     - The credit returns when the walker passes the frame, whether it issued
       words or not.
     - ``+test=empty_slice``
   * - R4
     - A core reset after a FRAME header and nine pixel words. The parser then
       reads pixel data as a header, which can decode as KERNEL and overwrite
       kernel memory that survives resets.
     - serious
     - The framer marks headers with a 65th FIFO bit, and after a core reset
       the parser discards words up to the next marked header.
     - ``+test=core_reset``
   * - R5
     - The link side sees a core reset two or three link edges late and accepts
       words that are then lost. A link reset drops ``out_valid`` mid-handshake.
       A pointer cleared while the other side runs makes the FIFO read stale
       words.
     - serious
     - Each port is gated by the synchronized reset of the logic behind it. A core
       reset leaves the FIFO alone, the result port sees only the core reset, and
       a link reset empties the FIFO by a flush (see C2).
     - ``+test=link_reset``, ``+test=core_reset``, ``+test=both_resets``
       (seeds 1 to 3)
   * - R6
     - With word ``w`` in macro ``w / 256``, consecutive words share one
       single-port macro, so a fifth lane still gets one word a cycle. Four banks
       also cap a full frame at 2,560 update cycles for any lane count.
     - minor
     - Words are interleaved over the macros (``w % 10``), and the specification
       states the 2,560-cycle bound.
     - run record "Slice synthesis and the lane count" (sets ``LANES``), then
       ``+test=workload``
   * - R7
     - A 300 x 85 um slice at 46% leaves 3,772 um2 for 24,000 cells, while its
       7,200 scan flip-flops alone take 2,624 um2.
     - minor
     - The slice outline is derived from the macro and cell areas and derived
       again from the first synthesis (342.36 x 85.05 um core, 46.1% at the
       floorplan), keeping the strip near 7:1.
     - run record "Slice placement" (run slice-p3), ``make check-floorplan``
   * - R8
     - Spare gates beside the arbiters and rounders serve no function in the base
       revision and show as constant outputs.
     - minor
     - No spare cells. Placement density near those modules is held lower so that
       ECO cells legalize close by.
     - the ECO runs slice-eco1 and slice-eco2 on slice-r5, which added 179
       cells and moved none, within the limits of 300 and 1,000 (run record
       "The two late changes on the routed slice")
   * - S1
     - Once the masks are made, every change that adds a cell needs new base
       layers. ECO 2, which belongs to the next stepping, added 96 cells to
       slice-r5.
     - minor
     - The stepping of the base carries spare clusters at both levels (40 in the
       slice, 17 in the top), and ECO 2 lands on it in metal and via layers
       alone: its changed nets are routed on M2 and M3 with every other wire
       held, so it remakes four masks (M2, M3, V1, V2). The base and its ECO
       revision keep the placement room of R8.
     - runs spare-r1 and spare-eco2h (run record "Spare cells and ECO 2 in metal
       and via layers"), ``make spare``, ``make spare-release``,
       ``make STEPPING=spare spare-masks-selftest``
   * - C1
     - With the slice taken from the top bits of ``qy``, each slice owns four
       neighbouring rows, and the middle slices need more than their 2,560
       kernel words.
     - serious
     - The rows are folded across the slices (``s = qy[3] ? ~qy[2:0] : qy[2:0]``).
     - run record "Slice map against kernel memory" (five slices over 2,560
       words under the old map, none under the new one), ``+test=workload``
   * - C2
     - A short overlap of the two resets clears only one FIFO pointer, and the FIFO
       replays old packets.
     - serious
     - No reset clears a pointer while the other side reads through it. A link
       reset empties the FIFO by a flush request and acknowledge (see B1).
     - ``+test=both_resets`` (seeds 1 to 3)
   * - C3
     - Kernel SRAMs turned by 90 degrees, an orientation that this FinFET process
       does not allow.
     - serious
     - Upright macros in face-to-face pairs. The floorplan check tests the
       orientation of every macro.
     - ``make check-floorplan`` (orientation, keep-outs, utilization) and
       ``make check-placed-slice`` (macros placed, upright and apart). The
       placed-design check was seen to reject a turned macro
   * - C4
     - Nothing defines when the scan position returns to (0, 0), so frames after a
       core reset take arbitrary phases.
     - serious
     - CLEAR and GEOMETRY set the position to (0, 0), and frames are dropped after
       a core reset until the next CLEAR.
     - ``+test=core_reset``, ``+test=packets``
   * - C5
     - ``core_clk`` enters on the west edge, but the tightest ports (the result
       stream) are on the east edge, so the long clock path eats their budgets.
     - serious
     - ``core_clk`` and ``core_rst_n`` are on the east edge, the output stage sits at
       the east end, and port budgets count from the mean clock arrival at the
       port registers.
     - ``make check-floorplan-top`` (pin sides), the clocks and slack checks
       of the top-r5 release run, and ``make check-targets`` on top-r5
       (``core_clk`` port registers 16.5 ps from the mean at the slow corner
       and 12.0 ps at the fast one, against 47.2). The sign-off run of top-r2
       had read 30 ps
   * - B1
     - A four-state simulation of the power-up reset leaves ``in_ready`` unknown
       for ever, because no reset gives the FIFO pointers a value.
     - minor
     - While the link reset is active and the link side sees the flush
       acknowledge, the write pointer returns to zero. The core side copies the
       pointer then rather than reading, so both pointers are known after the
       power-up reset. No other reset touches a pointer.
     - ``make four-state`` (the reset runs in four-state simulation; without
       the change ``+test=core_reset`` fails with ``in_ready`` unknown after
       reset), ``make random-start``, ``+test=both_resets`` (seeds 1 to 3)
   * - E1
     - An 8-word frame with slot banks (0,0,3,1) (0,2,3,3) (1,0,3,2) (0,3,0,1)
       (2,1,3,1) (2,2,0,2) (2,2,2,0) (0,3,0,1), sent as a train, takes 16 cycles
       every frame under the base order and 10, 13 and 16 cycles in turn under
       ECO 1 (the model's crossbar with the RTL's timing). The state at a frame
       start can repeat over several frames, so a pace check that wants equal
       intervals can fail a correct ECO revision.
     - medium
     - The argument that identical frames repeat is dropped. Every paced train
       of the ECO revision's cases goes through the model's crossbar with the
       ECO 1 order, the generator stops unless the pacing slice repeats every
       frame, and the bench checks every interval against that period.
     - ``+test=pace`` and ``+test=conflicts`` of the ECO revision,
       ``python3 model/gen_cases.py --revision eco``, ``make eco-pace-selftest``
   * - E2
     - All four lanes on one bank fill the queues after about 13 words, but the
       next frame's buffer is full only about 171 cycles after a frame starts
       (drain of the frame before, credit path, 30 words on the link). A pace
       variant sized to fill the queues makes the walker wait for a buffer in
       every frame, which lets the link clock's phase into the slice.
     - low
     - The plan states the condition: the walk of frame n outlasts the drain of
       frame n-1, the credit path and the transfer. The ECO revision's pace case
       puts 55 words of slice 2 on bank 0, and the generator checks the
       condition for every paced train.
     - ``+test=pace`` of the ECO revision (case ``pace_eco``)
   * - E3
     - Nothing proves the netlist synthesized from the patched RTL against that
       RTL, 85 lane product points rest on random cycles, and an ECO 1 netlist
       that kept the lowest-lane arbiter passes every run, because results at
       the ports do not show the grant order.
     - medium
     - Each routed ECO netlist is proven directly against the patched RTL as
       synthesis reads it, every compare point, lane products included. The two
       grant assertions run on RTL only. The ECO revision's paced trains make
       the grant order show at the ports, with slice 0 setting the pace, so its
       netlist runs can see the arbiter.
     - ``make equiv-slice-eco1``, ``make equiv-slice-eco`` and
       ``make equiv-slice-eco-selftest``; ``+test=conflicts`` of the ECO
       revision (cases ``grant_order`` and ``queue_fill_eco``) and
       ``make eco-grant-checks-selftest``
   * - E4
     - ``clkbuf_leaf_116`` has 24 sinks and was given two ``lower_first``
       flip-flops, so it ends at 26, above the cap of 25.
     - low
     - The cap counts the sinks after insertion. The plan on slice-r3 gave
       leaf 116 one ``lower_first`` flip-flop and ``clkbuf_leaf_123``, the next
       nearest ungated leaf (23 sinks), the other. The script's first version
       applied no cap and put five flip-flops on one leaf (27 sinks, on
       slice-r4). It now takes the nearest leaf with room, at most 25 sinks and
       two new flip-flops a leaf.
     - the leaves and sinks that the ECO layout runs report (``make
       eco1-slice``, ``make eco2-slice``). In slice-eco1, on slice-r5, the
       order flip-flops went to leaves 106 (one), 117 (two), 115 (two) and 116
       (one), and leaf 123 was not used. No leaf has more than 25 sinks in slice-eco1 and
       slice-eco2 (run record "The two late changes on the routed slice")
   * - E5
     - Late changes takes leaves, positions and slack from the routed slice
       while other sections still said that routing, the clock trees, the drop
       analysis and the flat timing did not exist.
     - low
     - Those sections describe the routed levels.
     - the run records of the routed slice and top
   * - E6
     - A stall share of 1.5% under the ECO 1 order, a pace period of 196 cycles
       and a change of 4 cycles from repacking came from a model trial that the
       repository does not keep, with an order that the model did not have.
     - low
     - The model has the ECO 1 order (policy ``arrival``) and the RTL's
       crossbar timing, and the figures come from its report.
     - ``python3 model/gen_cases.py --revision eco``
