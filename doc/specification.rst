Avellaneda-SSB specification
============================

Avellaneda-SSB builds the single-sideband ptychography transform of a 4D-STEM
scan while the frames arrive. Every frame is a binned 12x12 bright-field image
of 12-bit counts, taken at one probe position of a scan of up to 64x64
positions. For each of 2,048 half-plane spatial frequencies the engine adds the
lune-weighted sum of the frame's pixels, rotated by that frequency's scan
phase. After the last frame a READOUT packet streams the 2,048 complex sums
out. The scan itself is never stored.

The engine is one ASAP7 block that runs at 1.06 GHz. It is built as eight
identical hardened slices of 256 frequencies each under a top level, with 112
SRAM macros. The plan put it at about 202,000 cells. Synthesis in the final
runs (slice-r5 and top-r5) gives 232,453, that is 8 x 28,209 in the slices and
6,781 in the top. Input and output are 64-bit valid/ready streams.
Configuration (kernel lists, scan geometry, clear and readout) arrives in band
on the input stream, and there is no register port.

Everything seen at the ports, every packet format and the exact arithmetic are
in the interface specification. This document is the plan behind them, brought
up to the design as built. A figure from synthesis, placement or the testbench
names the run or commit that made it. Figures marked as estimates rest on the
abstract SRAM models or on planning numbers.

What the engine computes
------------------------

A frequency is the 11-bit index ``f = {qy[4:0], qx[5:0]}``, where ``qx`` is two's
complement (-32 to 31) and ``qy`` is unsigned (0 to 31), so the 2,048
frequencies cover one half plane. The host precomputes, for every detector
pixel, the list of frequencies whose lune contains that pixel. Each list entry
carries a local frequency index and a weight phase into which the aberration
correction and the lune sign are already folded.

For every entry of every pixel the engine forms the phase of that frequency at
the frame's probe position, looks up cosine and sine in a quarter-wave table,
multiplies both by the pixel value, rounds each product to 14 bits and adds the
two results to the frequency's 32-bit real and imaginary accumulators. The sums
wrap modulo 2^32. Because every product is rounded on its own before it is
added, the result does not depend on the order of the updates or on the number
of lanes, and the reference model can match the RTL bit for bit.

The scan phase of a frame is carried as two 16-bit fractions of a turn,
``X = x * step_x`` and ``Y = y * step_y`` (both modulo 2^16), where ``(x, y)`` is
the probe position. The position is implied by the frame's place in the scan
(raster order, x fastest), so frames carry no coordinates.

Slice map
~~~~~~~~~

The number of lune entries varies strongly from row to row of ``qy``. Giving
each slice four neighbouring rows would overload the kernel memory of the slices
that hold the busiest rows, so the rows are folded across the slices instead.
Slice ``s`` owns the rows ``qy = s, 15 - s, 16 + s`` and ``31 - s``, that is
``s = qy[3] ? ~qy[2:0] : qy[2:0]``. Inside the slice
the local index ``l = {qy[4:3], qx[5:0]}`` picks bank ``l[1:0]`` and bank address
``l[7:2]``.

.. list-table:: Rows per slice
   :header-rows: 1
   :widths: 10 30

   * - slice
     - rows ``qy``
   * - 0
     - 0, 15, 16, 31
   * - 1
     - 1, 14, 17, 30
   * - 2
     - 2, 13, 18, 29
   * - 3
     - 3, 12, 19, 28
   * - 4
     - 4, 11, 20, 27
   * - 5
     - 5, 10, 21, 26
   * - 6
     - 6, 9, 22, 25
   * - 7
     - 7, 8, 23, 24

Neighbouring ``qx`` values fall into different banks, which spreads the entries
of a pixel's list over the four banks.

Levels and units
----------------

.. list-table:: Levels
   :header-rows: 1
   :widths: 10 36 10 14 18

   * - level
     - contents
     - cells, plan
     - cells, synthesis (slice-r5, top-r5)
     - macros
   * - ``ssb_top``
     - input FIFO, framer, packet parser, pixel broadcaster, readout collector,
       output stage, reset synchronizers, eight ``ssb_slice``
     - 10,000 own
     - 6,781 own
     - none of its own
   * - ``ssb_slice``
     - frame buffers, list counts, kernel walker, lanes, crossbar, accumulator
       banks, chain registers
     - 24,000
     - 28,209
     - 10 ``fakeram_256x64``, 4 ``fakeregfile_64x64``

The slice came out 18% above its plan because its frame buffers, list counts
and lane queues are flip-flops, and every register is a cell of its own. Of the
28,209 cells, 8,753 are registers, where the plan had assumed 7,200. The top's
own logic has 3,671 registers and 53 clock gates. Nothing was added or cut to
move either count. The first synthesis of the same RTL (commit 4e9e314) gave
28,223 cells for the slice, from which its outline was derived, and 6,789 for
the top.

The slice is hardened once and placed eight times, so the 112 macros are
8 x 14. The two clocks are ``core_clk`` and ``link_clk``, named as their ports.
The slice sees ``core_clk`` only.

Top level
~~~~~~~~~

The top has two columns of its own logic, one at each end of the strip of
slices.

The west column holds the link-side framer, the asynchronous FIFO, the parser
and the broadcaster. The framer follows each packet's length field and writes
every word into the FIFO together with a 65th bit that marks packet headers.
The FIFO is 16 words of 65 bits with Gray-coded pointers and a head register on
the core side, and it is the only place where data crosses between the clocks.
The parser reads one word per ``core_clk`` cycle, decodes packets and hands them
to the broadcaster. The
broadcaster keeps two frame credits per slice, the scan position and the
running phase bases ``X`` and ``Y``, and it drives the broadcast bus into the
heads of both slice rows (slices 0 and 4).

The east column holds the readout collector, the output stage and the core
reset synchronizer. The collector takes the result bus from the tails of both
rows (slices 3 and 7), buffers up to 32 words and returns one credit per word
that it passes on. The output stage has two entries. ``out_valid`` and
``out_data`` come straight from its flip-flops, and ``out_ready`` itself advances
it, so a change of ``out_ready`` is acted on in the same cycle. Everything behind
the output stage sees only registered signals.

Wrappers keep the technology cells out of the RTL. ``ssb_reset_sync`` is a
two-flop reset synchronizer with a synchronous, active-high output. ``ssb_sync``
is a two-flop data synchronizer. ``ssb_clock_gate`` holds one
``ICGx1_ASAP7_75t_L`` cell behind the ports ``clock``, ``enable``, ``scan_enable``
and ``gated_clock``, and ``scan_enable`` is driven by ``scan_en``.
``ssb_kernel_ram`` and ``ssb_bank_ram`` hold the two SRAM macros.

Slice chains
~~~~~~~~~~~~

The slices form two rows of four, and each row is a chain. Three buses run
through every slice and are registered once inside it, so a bus crosses
exactly one slice per cycle.

.. list-table:: Chain buses
   :header-rows: 1
   :widths: 12 14 10 40

   * - bus
     - direction
     - width
     - carries
   * - ``bc``
     - west to east
     - 1 + 3 + 64
     - frame headers, pixel words, kernel and list writes, clear and read
       requests
   * - ``rs``
     - west to east
     - 1 + 64
     - read responses, put on by the slice that owns the frequency
   * - ``cr``
     - east to west
     - 9
     - frame credit pulses of each slice, credit pulses of the collector

A read request and its response travel in the same direction. A READ that
reaches the ``bc`` register of its owning slice leaves that slice's ``rs_out`` 3
cycles later, in every slice alike. Every response therefore reaches the tail of
its row a fixed number of cycles after the request left the head, whichever
slice answered. The collector receives the
responses in order and never sees two in one cycle.

The core reset travels along each row as well, one register per slice. Each
slice learns its number from ``slice_id[2:0]``, tied at the top.

Slice pipeline
--------------

The kernel walker reads the ten ``fakeram_256x64`` macros as one space of 2,560
words. Word ``w`` lies in macro ``w % 10`` at row ``w / 10``, so consecutive words
always lie in different macros. A word holds four 16-bit entries. Each pixel's
list starts on a word boundary, and the per-pixel entry counts (144 x 10 bits,
in registers) mark where each list ends. Slots past the end of a list are issued
as empty. Pixels with an empty list are skipped without a bubble, and the walker
stops after word 2,559 whatever the counts say, so a frame always ends. The
pixel value of the current list comes from the active frame buffer (2 x 144 x 12
bits, in registers).

Lane ``k`` takes slot ``k`` of the word. It adds the scan phase, folds the phase
into a quadrant, reads cosine and sine from the quarter-wave table, multiplies
both by the pixel and rounds each product to 14 bits. The result enters the
lane's queue at the crossbar. In every cycle each bank grants at most one queue
head, the lowest-numbered lane first (in the ECO revision the head that has
waited longest, see Late changes). Each lane queue holds 10 entries, and the
walker keeps one credit for every entry. It issues a word only while every lane
that the word feeds holds a credit, so lanes never stall. A pop is registered
once before its credit returns to the walker. Stall cycles are taken at the
walker.

Each bank is one ``fakeregfile_64x64`` updated read-modify-write. The read port
samples the address, the read data is registered, and in the next cycle the
forwarding select and two 32-bit adds finish and the sum is written. An update
whose read meets the write of an earlier update to the same address takes that
sum from a forwarding register instead of the macro. The read port is enabled
only in a cycle in which an update or a READ samples its address. A CLEAR only
writes, and an idle bank leaves the read port off, because a read costs macro
power even when nothing uses its data.

.. list-table:: Pipeline stages (latest edge the RTL may use for each)
   :header-rows: 1
   :widths: 8 60

   * - edge
     - stage
   * - E1
     - kernel macro samples the word address
   * - E2
     - entry word, pixel value, valid bits and frame parity registered
   * - E3
     - phase sum registered (may take two cycles)
   * - E4
     - quadrant fold and table read registered
   * - E5
     - partial products registered
   * - E6
     - rounded products enter the lane queue
   * - E7
     - crossbar grant, bank address and data registered
   * - E8
     - bank read port samples the address
   * - E9
     - add and forwarding select done, bank write

In the RTL the phase sum takes two cycles. An entry enters its lane queue 6
cycles after the kernel macro sampled its word, is granted in the next cycle if
its bank is free, and is written 2 cycles after the grant. Without conflicts a
kernel read therefore reaches the accumulator write in 9 cycles. The host's
entry packer assumes at most 11, and the assertion ``a_kernel_to_bank`` in
``ssb_slice`` checks the 9 cycles, and the bound, on every update that was
granted in its first cycle at the queue head.

Frames follow each other without a drain. Each entry carries its frame's parity
to select the ``X`` and ``Y`` of its own frame buffer. The walker ends a frame
after its last non-empty pixel or at word 2,559, whichever comes first, and at
once for a frame with no entry in the slice. The slice returns the frame's
credit when the walker has ended it and the busy flags of that parity, taken one
cycle later, show nothing of the frame left in the kernel memory, a lane, a
queue or a bank pipeline. The pulse leaves on ``cr_out`` at the next edge. At
that point the last update of the frame has been written to the banks.

Lanes
~~~~~

The lane count is the parameter ``LANES``. Four are planned and five are
accepted, and the one nearer the 24,000-cell plan is taken. The first
synthesis gave 28,223 cells at four lanes (commit 4e9e314) and 33,111 at five
(the walker and queues before that commit), so ``LANES`` stays at 4. The same
four-lane RTL synthesizes to 28,209 cells in slice-r5. With five lanes the
walker reads two consecutive words a cycle, which always lie in two different
macros, and a realignment buffer deals five entries a cycle to the lanes.

Throughput
----------

A full kernel space holds 2,560 words of 4 entries, 10,240 entries per slice
and frame. The walker issues one word a cycle, so a frame with full memory takes
2,560 issue cycles plus the conflict stalls. Frames with fewer words take
proportionally fewer cycles. The slowest slice sets the pace, because the
broadcaster sends a frame only while every slice holds a credit.

The four banks bound the frame time from below for any lane count. Every entry
is one read-modify-write in exactly one bank, and a bank completes one update
per cycle, so a full frame needs at least 10,240 / 4 = 2,560 cycles. A fifth
lane would issue the entries in 2,048 cycles but cannot update them faster than
the banks allow. It only keeps more queue heads waiting for other banks, which
lowers the conflict stalls. It cannot scale the frame time down by 4/5.

.. list-table:: Frame rate
   :header-rows: 1
   :widths: 40 16 16

   * - case
     - cycles per frame
     - frames/s at 1.06 GHz
   * - full memory, no stalls
     - 2,560
     - 414,063
   * - limit (stalls under a fifth of the frame)
     - 3,200
     - 331,250
   * - detector peak
     - 3,533
     - 300,000
   * - workload run (``+test=workload``, slice-r5 and top-r5)
     - 2,949
     - 359,000

At the limit of 3,200 cycles the stalls take at most 640 cycles, 20% of the
frame, and the engine still runs 10% above the detector's peak of 300,000
frames/s. The workload run gives 2,949 cycles, 1.06 GHz / 2,949 = 359,000
frames/s, which is 20% above the peak. The input link is far from the limit. A
FRAME packet is 30 words, or 120 ns at 250 MHz, so the detector's peak takes
3.6% of the link.

The testbench's workload run fills every slice's kernel memory (2,560 words in
the fullest slice) with lists from the model's entry packer and sends frames
faster than the engine takes them. It reports ``frame_cycles``, the longest
interval between two accepted FRAME headers while ``in_ready`` held the link back,
in core cycles, so the slowest slice sets it. ``stall_pct`` is the share of those
cycles in which the fullest slice issued no word, ``(frame_cycles - 2,560) /
frame_cycles`` in percent. Every cycle without an issue counts as a stall, not
only a bank conflict. The targets hold them to at most 3,200 and under 20. The
sign-off bench runs of slice-r5 and top-r5 give ``frame_cycles`` 2,949 and
``stall_pct`` 13.19, as the first run at commit 6afaa80 did.

In the RTL of commit 4e9e314 an input word reaches the ``bc`` bus 4 to 5 core
cycles after the link edge that accepted it, depending on the phase of the two
clocks. The first beat of a READOUT or CLEAR leaves one cycle later, so
``out_valid`` rises 14 to 15 core cycles after the link edge that accepted a
READOUT. A READ reaches ``out_valid`` 9 cycles after it leaves the broadcaster.

Readout sends 2,048 words at one per cycle while ``out_ready`` stays high, that is
2,048 x 0.943 ns = 1.93 us, plus those 9 cycles. A READ and the collector credit
that it earns come back to the broadcaster 14 cycles after the READ left,
counted from the registers on the way. That is well inside the 32 credits, so a
stream that is never held back runs at full rate.

Memories
--------

.. list-table:: Memories per slice
   :header-rows: 1
   :widths: 18 10 22 40

   * - memory
     - count
     - macro or cells
     - use
   * - kernel
     - 10
     - ``fakeram_256x64``, 16.72 x 42 um
     - 2,560 words of four entries, single port (``clk``, ``ce_in``, ``we_in``,
       ``addr_in[7:0]``, ``wd_in[63:0]``, ``rd_out[63:0]``), pins on one long edge
       on M4
   * - accumulator banks
     - 4
     - ``fakeregfile_64x64``, 8.36 x 28 um
     - 64 frequencies of ``{imag, real}`` each, one read and one write port,
       ``wmask_in`` tied to all ones
   * - frame buffers
     - 2
     - registers
     - 144 pixels of 12 bits, plus the frame's ``X`` and ``Y``
   * - list counts
     - 1
     - registers
     - 144 counts of 10 bits

The kernel macro's model gives 218 ps from clock to output and 50 ps of setup
and hold on its inputs (estimates, from the abstract model). The registers that
drive macro pins must sit next to the macros, with room for hold buffers,
because every macro input needs about 50 ps of hold at every corner.
The frame buffers, list counts, per-buffer ``X`` and ``Y`` and the geometry
registers are written through clock gates.

The project keeps its own behavioural models of both macros for simulation. A
write stores exactly the data. A read in a write cycle (single port), or a read
of the address written on the same edge (register file), returns X, and read
data is valid only in the cycle after the read.

Floorplan
---------

The outline is a strip of about 7:1 with its long axis east-west, and its height
is set by the neighbouring blocks to the north and south. The slices sit in two
rows of four, and the top's own logic takes a narrow column at each end. Pins
lie only on the west and east edges.

::

    +----+-------------+-------------+-------------+-------------+----+
    |    | slice 0     | slice 1     | slice 2     | slice 3     |    |
    | W  | macro row   |             |             |             | E  |
    |    | logic band  |             |             |             |    |
    |    |---- central channel: core_clk trunk, scan_en tree ----|    |
    |    | logic band  |             |             |             |    |
    |    | macro row   |             |             |             |    |
    |    | slice 4     | slice 5     | slice 6     | slice 7     |    |
    +----+-------------+-------------+-------------+-------------+----+
     in_*, link_clk                                 out_*, core_clk

Slice outline
~~~~~~~~~~~~~

The slice is sized from its macros and its cell area at 46% starting
utilization, counted as cells, taps and macros over the core area. The plan
estimated 24,000 cells at 0.15 um2 and a core of 295.5 x 85.05 um. The first
synthesis (commit 4e9e314) gave 28,223 cells, 8,753 of them registers, and the
outline was derived again from it.

.. list-table:: Slice area (make place-slice, run slice-p3)
   :header-rows: 1
   :widths: 40 34 14

   * - item
     - arithmetic
     - um2
   * - kernel macros
     - 10 x 16.72 x 42
     - 7,022.4
   * - bank macros
     - 4 x 8.36 x 28
     - 936.3
   * - cells and taps after the scan swap, at the floorplan
     - 13,428 - 7,958.7
     - 5,469
   * - cells and taps at global placement
     - 13,642 - 7,958.7
     - 5,683
   * - core
     - 342.36 x 85.05
     - 29,118
   * - utilization at the floorplan
     - (7,958.7 + 5,469) / 29,118
     - 46.1%
   * - utilization after global placement
     - (7,958.7 + 5,683) / 29,118
     - 46.9%

The height comes first. The macros are never turned by 90 degrees, because this
FinFET process allows only R0, R180, MX and MY. The ten kernel macros therefore
stand upright in one row against the slice's north core edge, and with their
42 um, a 2 um halo and a logic band of 41 um the core is 85.05 um (315 rows of
0.27 um) tall. A 1.08 um margin on every side makes the die 344.52 x 87.21 um.
At 46% the cells and taps of the floorplan need (7,958.7 + 5,469) / 0.46 / 85.05
= 343.2 um of core width. The floorplan takes 342.36 um (6,340 sites), which
puts it at 46.1%, and the buffers that global placement adds bring it to 46.9%.

Note that registers dominate the cell area. The 8,753 registers become ``SDFHx``
scan flip-flops at the end of the floorplan step, and cells and taps come to
about 0.2 um2 a cell instead of the 0.15 um2 of the plan. That, with 18% more
cells, is why the slice grew by 47 um over the plan's estimate.

Inside the slice
~~~~~~~~~~~~~~~~

The floorplan script finds the macros by their masters and places them on a
0.432 um grid in x and a 0.048 um grid in y, so the M4 pins of every orientation
land on tracks. Every macro has a 2 um halo and is fixed before placement.

The kernel macros form five face-to-face pairs (MY on the west, R0 on the east),
so the pins of both macros of a pair face a shared pin channel that opens south
into the logic band. Read data pins lie on the lower half of the macro edge,
next to the band. The pairs are spread evenly between the west end and the
banks, and the pin channel takes what the pair pitch allows, at most 10 um.
Soft blockages keep the placer out of each pin channel, so the pin wires and
the registers at the channel mouths have room.

The four ``fakeregfile_64x64`` banks stand in one row at the east end, level with
the kernel row and against the north core edge, as two face-to-face pairs
(MY, R0). Under them the logic band is 55 um tall, which leaves room for the
crossbar and the bank pipelines. There are no fences, and the placer arranges
the logic in the band, pulled by the edge pins and the macro pins.

.. list-table:: Slice floorplan as built (x from the die's west edge)
   :header-rows: 1
   :widths: 40 34 16

   * - item
     - arithmetic
     - um
   * - kernel pair pitch
     - (289.44 - 4.43 - 1.08 - 3.02) / 5
     - 56.18
   * - kernel pin channel
     - 10 before snapping to the grid
     - 9.63
   * - kernel pairs back to back
     - 56.16 - 2 x 16.72 - 9.63
     - 13.09
   * - kernel row
     - first pair at 3.89, last macro ends at 271.60
     - 267.71
   * - kernel row to banks
     - 289.44 - 271.60
     - 17.84
   * - bank pin channel
     - 6.05 before snapping to the grid
     - 6.33
   * - bank pairs back to back
     - 317.09 - 312.49
     - 4.60
   * - east end of the banks to the core edge
     - 343.44 - 340.14
     - 3.30
   * - logic band height under the kernel row
     - 44.11 - 2 - 1.08
     - 41.03

A pair of kernel macros carries up to 278 pin wires (2 x 139). The vertical
tracks of M3 and M5 give 48.6 tracks per um, so the 9.63 um channel holds 468
tracks and the pin wires take 59% of them. The plan asked for 11.4 um, with half
of the tracks left for local wiring. The global router's estimate at slice-p3
ends with 8 gcell edges over the adjusted capacity and none above 100%, the
tightest spot lying in the band under the middle kernel pair. The routed slice
(slice-r3 and every run since) has no router violation, which proves the
channel width.

The chain buses enter and leave in the lower half of the slice, beside the logic
band. Every bus bit has its input pin on one edge at exactly the height of its
output pin on the other (M4, 0.192 um pitch), so the wires between neighbouring
slices run straight across the channel. ``core_clk``, ``scan_en`` and ``slice_id``
have their pins in the middle of the slice's south edge on M5. Slices route on
M2 to M6.

Strip
~~~~~

The north row is placed as drawn and the south row is mirrored about the x axis
(MX), so the logic band and the south-edge pins of every slice face the central
channel. The mirrored kernel macros become MX and R180, which are still legal.

.. list-table:: Strip (make place-top, run top-p3)
   :header-rows: 1
   :widths: 36 44 14

   * - item
     - arithmetic
     - um
   * - margin, west column and gap
     - 1.08 + 10.8 + 2.16, snapped up to the 0.432 um grid
     - 14.256
   * - slices of one row
     - 4 x 344.52 + 3 x 4.104 (channels)
     - 1,390.392
   * - gap, east column and margin
     - 2.16 + 12.96 + 1.08
     - 16.2
   * - length
     - 14.256 + 1,390.392 + 16.2
     - 1,420.848
   * - height
     - 7.56 + 2 x 87.21 + 10.776 (central channel), and 0.024 of grid snapping
     - 200.340
   * - aspect
     - 1,420.848 / 200.340
     - 7.09

The channels between the slices of a row are 4.104 um, the 4 um minimum snapped
to the grid. The rows stand against the north and south core edges, and the
central channel between them is 10.776 um. It is kept for the ``core_clk`` trunk
and the ``scan_en`` tree, and it holds the two relay
registers of the core reset, fenced into a 40 um region in the middle of the
strip. Soft blockages close the rest of the central channel to the placer, so
the top's own logic settles in the end columns, 11.18 um wide in the west and
13.12 um in the east (from the core edge to the slices' halos). The top's cells
and taps take about 1,960 um2 at top-p3 against 4,500 um2 of end columns, so the
columns are set by the aspect and not by their logic.

The 870 nets that hop between slices run straight from pin to pin across a
4.1 um channel that has no rows, and placement leaves them unbuffered (run
top-p1 shows why).

.. list-table:: Margins
   :header-rows: 1
   :widths: 34 18 18 24

   * - quantity
     - as built
     - target
     - margin
   * - slice utilization at the floorplan
     - 46.1%
     - 46% start
     - 0.1 point over
   * - channel between slices of a row
     - 4.104 um
     - 12 um
     - 7.9 um
   * - central channel
     - 10.776 um
     - 12 um
     - 1.2 um
   * - strip aspect
     - 7.09
     - about 7:1
     - 1.3%
   * - kernel pin channel
     - 9.63 um
     - 11.4 um (plan estimate)
     - 1.8 um short, routed with no overflow and no DRC marker (slice-r5)

The floorplan check that runs with every landing (``make check-floorplan`` and
``make check-floorplan-top``) holds the floorplan and the placed design to these
targets: utilization, keep-outs, pin sides, macro and slice orientation,
channels, scan chains and routing layers.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 12 18 16 36

   * - clock
     - pin
     - func
     - shift
     - reaches
   * - ``core_clk``
     - east edge, middle
     - 1.06 GHz (943 ps)
     - 100 MHz
     - both end columns and all slices, along the central channel
   * - ``link_clk``
     - west edge, middle
     - 250 MHz (4 ns)
     - 100 MHz
     - the link side of the west column

The clocks are asynchronous to each other. Setup uncertainty is 28 ps and hold
uncertainty 8 ps in both modes. Timing is closed at SS, 0.63 V, 100 C, and hold
is checked at FF as well. No clock is divided or generated inside the block.

``core_clk`` enters on the east edge because the tightest ports, the result
stream, are there. Its pin, like ``link_clk`` and ``scan_en`` on the west edge,
sits in the middle of the edge at the height of the central channel. The output
stage sits at the east end next to its pins, and the clock trunk is to run west
from the pin along the central channel to the clock pin of every slice and to
the west column. Port budgets count from the
mean arrival of the clock at the port registers, so the insertion delay of the
trunk is not charged to them, but the skew among the port registers is.

The memories of a slice are clocked ahead of its registers. The tree builder
sees only the registers, and each memory then gets a buffer of its own, fed two
tree levels above the leaf buffer nearest to it. The macros want 50 ps of hold
on every input, and the register-to-memory paths have over 140 ps of setup
slack at SS (slice-r3), so the early clock replaces hold buffers there. The
median clock arrival at the memories moved from 22 ps after the registers
(slice-r3) to 16 ps before them (slice-r4) at SS, and from 17 ps after to 7 ps
before at FF. Paths out of the memories gain as much, and the read-modify-write
path of a bank starts and ends on the same memory clock.

Port budgets
~~~~~~~~~~~~

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 18 34 16 32

   * - ports
     - arithmetic
     - inside
     - path
   * - ``out_ready``
     - 943 - 470 - 28
     - 445 ps
     - one mux level into the output stage
   * - ``out_valid``, ``out_data``
     - 943 - 425 - 28
     - 490 ps
     - output stage flip-flop to pin
   * - ``in_valid``, ``in_data``, ``in_ready``
     - 4,000 - 1,800 - 28
     - 2,172 ps
     - pin to framer and FIFO, ready register to pin

The budget of 445 ps is why ``out_ready`` drives the output stage directly and
why that stage has two entries. The pin fans out to about 130 flip-flops through
a short buffer tree and one mux level, and nothing else may lie on that path.

Every bus between slices crosses one slice per cycle. It leaves one slice from a
register and enters the register of the next slice in the same cycle, and up to
344 um of wire (the length of a slice) lies on one side of the hop or the other,
depending on whether the register is placed near the input edge or the output
edge. We therefore split the hop evenly rather than tie the placer to one edge.

.. list-table:: Slice port budgets
   :header-rows: 1
   :widths: 30 30 16

   * - part of the hop
     - arithmetic
     - ps
   * - usable cycle
     - 943 - 28
     - 915
   * - register to output pin, in the sending slice
     - 943 - 28 - 471 (output delay)
     - 444
   * - input pin to register, in the receiving slice
     - 943 - 28 - 472 (input delay)
     - 443
   * - 4.104 um channel between the pins
     - 915 - 444 - 443
     - 28

Every slice input therefore carries an input delay of 472 ps and every slice
output an output delay of 471 ps, whichever edge it is on. The one exception is
``slice_id``, which is tied at the top and never switches, so it gets 94 ps, a
tenth of the period. The side that holds the wire needs about 320 ps at SS for
the register's clock-to-output, the repeated wire and setup (estimate), which
leaves about 120 ps of its 443 ps. The skew between the clock pins of
neighbouring slices is not in these budgets. The flat timing of the whole block
across both levels, one of our own scripts, is to check every hop with the real
clock arrivals (``make flat-timing``). Minimum external delays are zero.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception carries its reason in the constraints. There are two kinds and
no multicycle path.

* Paths between ``core_clk`` and ``link_clk`` exist only inside the FIFO and its
  flush handshake. In both directions and both modes they get
  ``set_max_delay -ignore_clock_latency`` of 0.943 ns and no hold check. The
  Gray-coded pointer bits must arrive within one receiving cycle of each other,
  and a FIFO word is read at least two core cycles after it was written, so the
  bound covers both.
* ``scan_en`` is a constant in each mode (case analysis, 0 in ``func`` and 1 in
  ``shift``).

The reset pins carry the input delay of their clock like any other port and are
timed into the first flop of their synchronizer without an exception.

Resets
------

Both resets are asynchronous inputs, synchronized in the domain they reset, and
a reset counts from the moment its synchronized copy is active. No ASAP7 scan
flip-flop has an asynchronous reset, so every flip-flop resets synchronously,
and only control state is reset. Each port's ``ready`` or ``valid`` is gated by the
synchronized reset of the logic behind it, so no port accepts or offers a
transfer while that logic is held. The effect of each reset at the ports, and
the minimum lengths, are in the interface specification.

The core reset is synchronized in the east column. It crosses the strip to the
heads of both rows through two relay registers and then runs down each row, one
register per slice. Slices 0 and 4 leave reset 3 cycles after the synchronizer
lets go, and slices 3 and 7 leave it 6 cycles after. The west column, which
sends to the rows, leaves reset 8 cycles after the last slice, and the east
column, which only receives, 2 cycles before the west column. Every slice is
therefore out of reset before the top sends its first beat.

FIFO pointers
~~~~~~~~~~~~~

Clearing a FIFO pointer while the other side reads it makes the FIFO replay
stale words, so no reset clears a pointer outright. A link reset empties the
FIFO by a request and acknowledge between the sides instead, and the write
pointer returns to zero only at a point in that handshake where no read can see
the jump.

#. While its synchronized reset is active, the link side raises
   ``flush_request``. It holds the request until it has seen the core side's
   acknowledge high after its reset has ended. ``in_ready`` is low while the link
   reset, ``flush_request`` or the synchronized acknowledge is high.
#. The core side acknowledges with its synchronized copy of the request. While it
   sees the request it copies the synchronized write pointer into the read
   pointer, which discards everything in the FIFO, and it tells the parser to
   drop a partial packet.
#. While the link reset is still active and the link side sees the acknowledge
   high, the write pointer returns to zero. The core side is copying the pointer
   then, not reading, so the zero reaches the read pointer by the copy and no
   read sees the jump.
#. The request falls, then the acknowledge, and ``in_ready`` rises once the link
   side sees the acknowledge low.

Apart from that return to zero, the write pointer last moves at least one link
cycle before the request rises, so the pointer that the core side copies has
settled. The acknowledge is the
core side's synchronized copy of the request itself, with no other state, so the
flush runs whether the core is in reset or not. Because the power-up reset runs
the flush with the link reset held, both pointers are known after it, even in a
four-state simulation. No other reset touches a pointer. A core reset alone
never touches the FIFO, which keeps what it holds and goes on accepting words
until it is full.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop (``SDFH*``). The chains are kept apart by
clock domain. Every scan input is on the west edge. Chains 0 to 4 end on the
east edge, and chain 5, which holds only the link-side flip-flops of the west
column, ends on the west edge beside them, so no chain crosses the strip more
than once. The flow replaces and stitches the
flip-flops. In the RTL ``scan_out`` is tied low and ``scan_in`` is unread.

.. list-table:: Scan chains (stitched at global placement, runs slice-p3 and top-p3)
   :header-rows: 1
   :widths: 10 14 46 16

   * - chain
     - clock
     - runs through
     - flip-flops
   * - 0, 1
     - ``core_clk``
     - slices 0 to 3 (north row), half of each slice
     - 17,504 and 17,508
   * - 2, 3
     - ``core_clk``
     - slices 4 to 7 (south row), half of each slice
     - 17,504 and 17,508
   * - 4
     - ``core_clk``
     - the top's core flip-flops
     - 2,589
   * - 5
     - ``link_clk``
     - the top's link flip-flops
     - 1,082

Each slice holds 4,376 flip-flops of its first chain and 4,377 of its second.
A full load of the longest chains takes 17,508 shift cycles, 175 us at 100 MHz.
In a slice the stitching splits the flip-flops at their median height, the
south half to the first chain and the north half to the second, and runs each
chain through 10 um columns in a serpentine from the west edge to the east
edge. The top's chains run the same way through its own flip-flops, and each
synchronizer's first stage is followed directly by its second.

Once the clock tree stands, each chain is put in clock-leaf order: it keeps its
flip-flops and its ends, and the flip-flops of one leaf net follow each other,
leaves in the order in which the serpentine first reached them. A hop between
two flip-flops of one leaf has almost no skew, so the flip-flop's own
clock-to-output covers the scan input's hold. This took the hops that run
between leaf nets from 5,674 to 536 in a slice and from 3,110 to 421 in the
top, and most scan hold buffers with them (runs/hold_repair.rst). Macros are not
in the chains, so kernel memory, list counts and accumulators must be loaded
again after a scan test.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``ssb_clock_gate``. Their test
enable is ``scan_en``, so every gated register shifts in ``shift`` mode. The frame
buffers, list counts, per-buffer ``X`` and ``Y``, the geometry registers and the
words of the input FIFO and the collector are gated.

Power
-----

The static IR-drop limit is 3% of the supply per rail, with 1.5 mW for each
``fakeram_256x64`` and 1.0 mW for each ``fakeregfile_64x64`` (19 mW of macros per
slice, 152 mW in all). The drops of the two levels add, so we share the limit
out as 1% within a slice, from its supply pins to its cells and macros, and 2% in
the top, from the supply feed points to the slice pins and the top's cells. The
top takes the larger share because it carries the current of the whole strip
over the longer distance.

The slice grid has M1 and M2 followpin rails and M5 and M6 straps, and its supply
pins are the M6 straps, 16 a rail across the whole width. The kernel macros'
supply pins run on M4 across the macro, and the M5 straps cross them. The top
adds M7 straps over everything, an M8 and M9 mesh under the supply bumps, and
M5 and M6 straps where it has cells of its own. M8 and M9 carry power only.

We size the top grid from its current. The workload drew 236.4 mW in top-r3,
the run that the grid was sized from (236.35 mW in top-r5). That is 338 mA on
each rail at the 0.7 V of the typical corner: 41.9 mA for each slice and
2.9 mA for the top's own cells. The top's sign-off configuration counts a
slice as 29.3 mW, the 19 mW of its memories and 10.3 mW of logic. The logic
figure was taken from the slice's run at the time (slice-r3), whose record
keeps only the total. The slice's own sign-off power (82.39 mW in slice-r5) is
higher because it counts the memories at the power of their Liberty views,
72.21 mW of the total, against 10.18 mW of clock tree, flip-flops and logic
(the power figures of the slice-r5 run of release 1.0.1). The top's figure is
therefore not the sum of the slices' sign-off figures.

The bumps stand on a 50 um pitch for each rail, VSS half a pitch off VDD in
both directions. Rows start 12.5 um from the core's bottom edge, which gives
both rails four rows of 28 bumps (112 each, 3.0 mA a bump). The first grid
started its rows at 25 um, so VSS, half a pitch further up, got only three rows
(84 bumps) and read worse than VDD. Each segment from a bump into a slice gets
a share of the top's 14 mV (2%):

.. list-table:: Top grid, per rail (sheet resistance 0.40 ohm on M7 to M9)
   :header-rows: 1
   :widths: 24 36 22 9 9

   * - segment
     - what it carries
     - drop (estimate)
     - share
     - mV
   * - bump into M9
     - 3.0 mA over a 16 um pad on a 1.6 um strap
     - under 0.5 mV
     - 0.25%
     - 1.75
   * - M9 and M8 mesh, 1.6 um at 50 um
     - a 50 x 50 um cell's 3.2 mA along a strap to its bumps
     - I R / 8 = 5.0 mV on M8 alone, about half with M9
     - 0.75%
     - 5.25
   * - M7, 0.544 um at 5.4 um
     - 0.35 mA along 50 um between M8 straps of its net
     - 1.6 mV (3.2 at the first grid's 10.8 um)
     - 0.5%
     - 3.5
   * - M7 to the slice's M6 pins
     - 41.9 mA over 1,024 via arrays a slice, 41 uA each
     - 0.2 mV
     - 0.25%
     - 1.75
   * - margin
     -
     -
     - 0.25%
     - 1.75

The M7 straps are as wide as the layer allows (0.544 um), so their pitch was
halved instead, which also doubles the connections onto the slices' pins. The
mesh stays at 1.6 um, under the width from which the rules ask for two cuts in
every via. The estimates add to about 7 mV, 1% of the supply, and the open
tool's drop analysis with each slice's current spread along its pin straps
(``make ir-spread`` on top-r5) reads 0.78% on VDD and 0.67% on VSS at the top's
cells and 0.36% and 0.37% at the slices' pins. With the slice's own 0.64%
(slice-r5) the worst path from a bump to a cell in a slice drops 1.00% of the
3% on both rails (runs/own_checks.rst).

The sign-off command's drop analysis reads more, 4.25% and 4.60% in the
release run of top-r5. It takes each slice's current at one node in the middle
of each of its pin straps, so 41.9 mA enters at 16 nodes in one column at the
slice's centre instead of along the 342 um straps, and the M6 and M7 wires next
to that column carry the whole slice. On top-r4 every node over 2% in that
analysis lay within 19 um of such a column. The item stands open with this
reason in the pending list, and ``make ir-spread`` stands in for it
(runs/top_ir.rst).

At most 28% of the cells may be SLVT, and LVT is open. We hold each level to the
cap on its own, which holds the whole block to it as well. At the sizes of
the first synthesis that allows 7,902 SLVT cells per slice and 1,900 in the
top. The share is counted over placed standard cells other than fill and tap
cells. The slice stands at 8.2% after global placement (slice-p3).

Late changes
------------

Two changes come after the netlist is frozen. ECO 1 makes each bank grant the
queue head that has waited longest instead of the lowest-numbered lane. It
waits for the software team's approval of the matching entry packer. ECO 2
makes the lanes round half to even instead of half up, and belongs to the next
stepping. Each change is a script that runs on the slice's routed database and
lands once on the master. ECO 2 runs on the database that ECO 1 leaves, and the
ECO revision carries both. The RTL of commit 4e9e314 stays as it is, so make
still rebuilds the base, and the changed RTL of each ECO is a patch in ``eco/``
that make applies to a copy.

The floorplan, the macros, the clock tree and the power grid are frozen. Per
slice the two changes together may add at most 300 cells and move at most
1,000. New flip-flops join existing clock leaves and the existing scan chains.
Each change is proven equivalent to its changed RTL and signed off again, with
a sign-off configuration of its own that keeps the slice's limits, lists the
frozen items and adds the two cell limits. At the ports the revisions differ
only in the rounding of results and in the frame time that the new grant order
gives. The top's own layout does not change. It takes the new slice views and
is signed off again with them.

Layout figures in this section (cell counts, positions, clock leaves, chains
and slack) were read from the routed database of run slice-r3. The slack
figures come from a timing query of ours on that database at the slow corner,
with its extracted parasitics. Cell counts for the changes are the plan's
estimates, and As run at the end of this section gives the runs' figures.

Longest-waiting grant (ECO 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A queue head starts to wait in the cycle in which it first stands at the head
of its queue. That is also the first cycle in which it requests its bank,
because a valid head always requests. Its wait is the number of cycles in which
it requests and is refused, so a head that is granted in its first cycle has
waited 0 cycles. Time spent in the queue behind older entries of the same lane
does not count, and neither does time in the lane pipeline. Each bank grants,
among the heads that request it, the one that arrived at the head earliest. Of
heads that arrived in the same cycle, the lowest-numbered lane goes first. The
grant stays in the cycle of the request, and a head that is alone on its bank
is granted at once, as in the base.

We do not order by the cycle in which an entry entered its queue, which is what
the model's crossbar policy ``oldest`` does. The RTL would then need an entry
time in every queue slot (40 slots in a slice), while the order of the four
heads fits in 6 bits.

Order register
^^^^^^^^^^^^^^

The heads only ever have to be ranked against each other, so the four
arbiters share one register with a bit for each pair of lanes. It sits in a
new module ``ssb_lane_order`` (instance ``u_crossbar.u_lane_order``), and the
arbiters take it as a new input.

.. list-table:: ``lower_first[5:0]`` (1 when the lower lane of the pair goes first)
   :header-rows: 1
   :widths: 8 8 8 8 8 8 8

   * - bit
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - pair
     - 0, 1
     - 0, 2
     - 0, 3
     - 1, 2
     - 1, 3
     - 2, 3

Lane ``k`` restarts in a cycle in which its head is popped or it has no valid
head, ``restart[k] = pop[k] | ~head_valid[k]``. Its head in the next cycle, if
there is one, is then new and goes behind every head that stays. For a pair
``(i, j)`` with ``i < j`` the bit is loaded every cycle with
``restart[j] | (lower_first & ~restart[i])``. Two lanes that restart together
therefore tie, and the lower one goes first. All ones is plain lane order.

The register has no reset term. During a core reset every queue is empty, so
every lane restarts in every cycle and the register holds all ones from the
second reset edge on, long before a head can be valid. It is control state in
the sense of the Resets section all the same, and the interface specification
lists it with the control state at core reset.

Bank ``b`` grants lane ``k`` when lane ``k`` requests ``b`` and no other lane
``j`` that requests ``b`` goes first:
``grant[b][k] = request[b][k] & ~|{request[b][j] & first(j, k)}`` over
``j != k``, where ``first(j, k)`` is the pair's bit for ``j < k`` and its
inverse for ``j > k``.

Per-lane wait counters give the same order. Because no head waits more than 3
cycles (shown below), a counter needs 2 bits and no saturation, but the four
counters take 8 flip-flops, their increment and clear logic, and six 2-bit
comparators to rank the pairs, about 28 gates (estimate). The order register
takes 6 flip-flops and about 18 gates (estimate), and its bits drive the grant
without a comparator, which keeps a gate level off the grant path. We take the
order register. With five lanes it would hold 10 bits.

Examples
^^^^^^^^

In the tables a head is written as ``bank/since``, where ``since`` is the cycle
in which it arrived at the head. The order runs from first to last, and a lane
without a head is left out.

In Example A the queues of lanes 0 to 3 hold entries for the banks b1, b1, b0
(lane 0), b2, b1 (lane 1), b1, b2 (lane 2) and b3, b0 (lane 3), and their first
entries arrive together in cycle 0. Lane 2 waits on bank 1 while lanes 1 and 3
are granted on other banks, and lane 0's second entry goes behind it.

.. list-table:: Example A: a tie, a wait while other lanes are granted, and the next entry
   :header-rows: 1
   :widths: 6 30 12 24 28

   * - cycle
     - heads of lanes 0, 1, 2, 3
     - order
     - grants
     - note
   * - 0
     - b1/0, b2/0, b1/0, b3/0
     - 0 1 2 3
     - b1: 0, b2: 1, b3: 3
     - lanes 0 and 2 tie on bank 1, lane 0 is lower
   * - 1
     - b1/1, b1/1, b1/0, b0/1
     - 2 0 1 3
     - b1: 2, b0: 3
     - lane 2 waited 1 cycle. Lanes 0 and 1 are new and go behind it
   * - 2
     - b1/1, b1/1, b2/2, none
     - 0 1 2
     - b1: 0, b2: 2
     - lanes 0 and 1 tie, lane 0 is lower
   * - 3
     - b0/3, b1/1, none, none
     - 1 0
     - b1: 1, b0: 0
     - lane 1 waited 2 cycles

The base grants bank 1 to lane 0 in cycles 0 and 1 and to lane 1 in cycle 2,
so lane 2 waits 3 cycles instead of 1.

In Example B lanes 0 to 2 hold only entries for bank 0 and lane 3 only entries
for bank 1. In Example C all four lanes hold only entries for bank 0.

.. list-table:: Example B: three lanes on bank 0, lane 3 on bank 1
   :header-rows: 1
   :widths: 6 30 12 24 28

   * - cycle
     - heads of lanes 0, 1, 2, 3
     - order
     - grants
     - note
   * - 0
     - b0/0, b0/0, b0/0, b1/0
     - 0 1 2 3
     - b0: 0, b1: 3
     -
   * - 1
     - b0/1, b0/0, b0/0, b1/1
     - 1 2 0 3
     - b0: 1, b1: 3
     - lanes 0 and 3 tie behind lanes 1 and 2
   * - 2
     - b0/1, b0/2, b0/0, b1/2
     - 2 0 1 3
     - b0: 2, b1: 3
     - lane 2 waited 2 cycles
   * - 3
     - b0/1, b0/2, b0/3, b1/3
     - 0 1 2 3
     - b0: 0, b1: 3
     - from here on every bank-0 head waits 2 cycles

In the base lane 0 takes bank 0 in every cycle until its queue runs dry, and
only then lanes 1 and 2.

.. list-table:: Example C: four lanes on bank 0, with the order register
   :header-rows: 1
   :widths: 6 30 14 12 10 28

   * - cycle
     - heads of lanes 0, 1, 2, 3
     - ``lower_first`` bits 5 to 0
     - order
     - grant
     - note
   * - 0
     - b0/0, b0/0, b0/0, b0/0
     - 111111
     - 0 1 2 3
     - 0
     -
   * - 1
     - b0/1, b0/0, b0/0, b0/0
     - 111000
     - 1 2 3 0
     - 1
     -
   * - 2
     - b0/1, b0/2, b0/0, b0/0
     - 100001
     - 2 3 0 1
     - 2
     -
   * - 3
     - b0/1, b0/2, b0/3, b0/0
     - 001011
     - 3 0 1 2
     - 3
     - lane 3 waited 3 cycles, the longest wait there is
   * - 4
     - b0/1, b0/2, b0/3, b0/4
     - 111111
     - 0 1 2 3
     - 0
     - lane 0's second head waited 3 cycles

In Example D lane 0 is idle, and the queues of lanes 1 to 3 hold entries for
the banks b0, b2 (lane 1), b2, b3 (lane 2) and b2, b1 (lane 3).

.. list-table:: Example D: the longest-waiting lane against a lower-numbered newcomer
   :header-rows: 1
   :widths: 6 30 12 24 28

   * - cycle
     - heads of lanes 0, 1, 2, 3
     - order
     - grants
     - note
   * - 0
     - none, b0/0, b2/0, b2/0
     - 1 2 3
     - b0: 1, b2: 2
     - lanes 2 and 3 tie on bank 2
   * - 1
     - none, b2/1, b3/1, b2/0
     - 3 1 2
     - b2: 3, b3: 2
     - lane 3 goes before the newcomer of lane 1. The base grants lane 1
   * - 2
     - none, b2/1, none, b1/2
     - 1 3
     - b2: 1, b1: 3
     - lane 1 waited 1 cycle

Two updates of one accumulator address can be granted in consecutive cycles, in
either lane order. Lanes 0 and 2 hold updates ``a`` and ``c`` of local
frequency 21 (bank 1, address 5), whose sum is ``s`` before, and both arrive in
cycle 0.

.. list-table:: Example E: one address in consecutive cycles
   :header-rows: 1
   :widths: 6 14 16 24 22 18

   * - cycle
     - grant on bank 1
     - bank request stage
     - read port samples
     - add, then write
     - previous sum from
   * - 0
     - lane 0 (``a``)
     -
     -
     -
     -
   * - 1
     - lane 2 (``c``)
     - ``a``
     - address 5 for ``a``
     -
     -
   * - 2
     -
     - ``c``
     - address 5 for ``c``, on the edge that writes ``s + a``
     - ``s + a``
     - macro (``s``)
   * - 3
     -
     -
     -
     - ``s + a + c``
     - forwarding register (``s + a``)

The bank takes one update a cycle, so two updates of one address are at least a
cycle apart in its pipeline. One cycle apart, the later read meets the earlier
write on the same edge, the address compare sets the forward flag, and the add
takes the sum from the forwarding register. Two or more cycles apart, the read
comes after the write and the macro returns the new sum. Either way every
update is added exactly once, and the order of the two does not change the sum
because addition modulo 2^32 commutes. The compare looks only at the addresses
in two consecutive stages of the bank, not at the lane that sent them, so the
new grant order cannot break it.

No starvation
^^^^^^^^^^^^^

Take a head ``H`` that arrives in cycle ``a`` and requests bank ``b``. In every
cycle in which ``H`` is refused, bank ``b`` grants a head ``G`` of another lane
that goes before ``H``, so ``G`` arrived in cycle ``a`` or earlier. ``G``
leaves, and every later head of its lane arrives after cycle ``a`` and goes
behind ``H``. Each of the other three lanes can therefore refuse ``H`` at most
once, and ``H`` is granted by cycle ``a + 3``. No head waits more than
``LANES - 1`` = 3 cycles, which Example C reaches.

An entry has at most 9 entries ahead of it in its queue (10 credits per lane),
and each of them holds the head for at most 4 cycles. An entry is therefore
granted at most 40 cycles after its push and written to its bank at most 48
cycles after its kernel read. An entry that meets a conflict as the head of an
empty queue is written at most 12 cycles after its kernel read. The base
arbiter gives no such bound, because a higher lane waits for as long as lower
lanes bring entries for its bank.

Rounding half to even (ECO 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``b = floor(P / 512)`` and ``r = P mod 512`` (0 to 511), the ECO revision
rounds a product to ``b + 1`` where ``r > 256`` or where ``r = 256`` and ``b`` is
odd, and to ``b`` otherwise. In the bits of the 23-bit product that is
``R = P[22:9] + (P[8] & (P[9] | s))`` with the sticky bit ``s = |P[7:0]``.
Only products that end exactly on a half (``r = 256``) round differently from
the base.

The present rounder computes ``P[22:9] + P[8]`` in 14 bits, so it wraps and does
not saturate. It wraps only for ``P[22:9]`` = 8,191 with ``P[8]`` set, which
needs ``P`` of 4,194,048 or more. The new rounder wraps for exactly the same
products, because 8,191 is odd and a half there rounds up in both revisions. At
the bottom of the range neither revision can wrap, because rounding never goes
below ``b``. A lane never comes near either end: ``|P|`` is at most 4,095 x
1,023 = 4,189,185, so ``R`` stays within -8,182 to 8,182 in both revisions.

.. list-table:: Rounding at the halves and at the ends of the range
   :header-rows: 1
   :widths: 8 12 14 9 6 10 10 10

   * - pixel
     - table (index)
     - ``P``
     - ``b``
     - ``r``
     - ``P[8]``, ``P[9]``, ``s``
     - base
     - ECO revision
   * - 2
     - 128 (20)
     - 256
     - 0
     - 256
     - 1, 0, 0
     - 1
     - 0
   * - 1
     - 768 (138)
     - 768
     - 1
     - 256
     - 1, 1, 0
     - 2
     - 2
   * - 3
     - 768 (138)
     - 2,304
     - 4
     - 256
     - 1, 0, 0
     - 5
     - 4
   * - 2
     - -128 (20)
     - -256
     - -1
     - 256
     - 1, 1, 0
     - 0
     - 0
   * - 1
     - -768 (138)
     - -768
     - -2
     - 256
     - 1, 0, 0
     - -1
     - -2
   * - 3
     - -768 (138)
     - -2,304
     - -5
     - 256
     - 1, 1, 0
     - -4
     - -4
   * - 4,064
     - 1,016 (236)
     - 4,129,024
     - 8,064
     - 256
     - 1, 0, 0
     - 8,065
     - 8,064
   * - 4,064
     - -1,016 (236)
     - -4,129,024
     - -8,065
     - 256
     - 1, 1, 0
     - -8,064
     - -8,064
   * - 4,095
     - 1,023 (255)
     - 4,189,185
     - 8,182
     - 1
     - 0, 0, 1
     - 8,182
     - 8,182
   * - 4,095
     - -1,023 (255)
     - -4,189,185
     - -8,183
     - 511
     - 1, 1, 1
     - -8,182
     - -8,182
   * - 
     - 
     - 4,194,048
     - 8,191
     - 256
     - 1, 1, 0
     - -8,192 (wraps)
     - -8,192 (wraps)
   * - 
     - 
     - -4,194,048
     - -8,192
     - 256
     - 1, 0, 0
     - -8,191
     - -8,192
   * - 
     - 
     - -4,194,304
     - -8,192
     - 0
     - 0, 0, 0
     - -8,192
     - -8,192

The first ten rows are products that a lane forms (the signed table value is
the folded cosine or sine). 4,129,024 is the largest half that a lane can
produce, and 4,189,185 the largest product. The last three rows can only be
driven at the rounder's port. Of all 1,048,576 pairs of pixel value and table
index, 10,368 give a half.

The sticky bit
^^^^^^^^^^^^^^

The routed netlist does not hold ``P[7:0]``. The half-up rounder reads
``P[8]`` and above only, so synthesis dropped ``product_cos_low[4:0]`` and
``product_sin_low[4:0]`` of every lane, 40 registers in a slice, together with
the partial products and sums behind them. Bringing them back would take those
40 flip-flops and about 300 further cells (estimate), more than the budget of
both changes.

We register the sticky bit itself instead, one flip-flop per product. It is
formed in the stage that forms the partial products, from the fold registers.
``P mod 256`` is the low byte of the pixel's low byte times the table value's
low byte, and it is zero exactly when the trailing zeros of those two bytes add
up to 8 or more. With ``o[k]`` the OR of the pixel's bits below ``k`` and
``q[m]`` the OR of the table value's bits below ``m`` (``o[0] = q[0] = 0``), the
sticky bit is the AND of ``o[k] | q[8 - k]`` over ``k = 0`` to 8. A sign changes
no trailing zero, so both products of a lane take ``o`` from
``fold_cos_pixel``. The rounder then takes ``s`` as a new input. The new
registers load on the same edge (E5) as the partial products, so the lane keeps
its latency of four cycles.

The changed RTL states the same thing: ``ssb_lane`` gets the registers
``product_cos_sticky`` and ``product_sin_sticky``, loaded with whether the low
byte of ``fold_cos_pixel[7:0]`` times ``fold_cos[7:0]`` (or ``fold_sin[7:0]``)
is non-zero, and ``ssb_rounder`` gets the input ``sticky``.

New flip-flops
~~~~~~~~~~~~~~

The script places each new flip-flop at the centre of the pins it connects to,
as read from the database when it runs. The positions below are those that
slice-r3 gives.

.. list-table:: New flip-flops per slice
   :header-rows: 1
   :widths: 7 22 16 22 18 15

   * - change
     - registers
     - position (um)
     - near
     - clock leaf (sinks before)
     - scan chain, after
   * - ECO 1
     - ``u_crossbar.u_lane_order.lower_first[5:0]``
     - 288.0, 33.5
     - the four arbiters (x 286 to 290, y 32 to 35) and the queue read
       pointers
     - ``clkbuf_leaf_106`` (23) and ``_115`` (22), two flip-flops on each,
       ``_116`` (24) and ``_123`` (23), one on each
     - 1, ``u_crossbar.g_lane[0].u_queue.read_pointer[2]``, all six in a row
   * - ECO 2
     - ``g_lane[0].u_lane.product_cos_sticky``
     - 290.7, 15.6
     - ``fold_cos``, ``product_cos_low``, cosine rounder
     - ``clkbuf_leaf_178`` (24)
     - 0, ``product_cos_high[2]``
   * - ECO 2
     - ``g_lane[0].u_lane.product_sin_sticky``
     - 292.2, 7.6
     - ``fold_sin``, ``product_sin_low``, sine rounder
     - ``clkbuf_leaf_175`` (22)
     - 0, ``product_sin_low[12]``
   * - ECO 2
     - ``g_lane[1].u_lane.product_cos_sticky``
     - 262.7, 27.0
     - as above, lane 1
     - ``clkbuf_leaf_99`` (23)
     - 1, ``product_cos_low[16]``
   * - ECO 2
     - ``g_lane[1].u_lane.product_sin_sticky``
     - 261.0, 37.4
     - as above, lane 1
     - ``clkbuf_leaf_167`` (23)
     - 1, ``u_crossbar.g_lane[3].u_queue.slot[9][8]``
   * - ECO 2
     - ``g_lane[2].u_lane.product_cos_sticky``
     - 243.7, 6.6
     - as above, lane 2
     - ``clkbuf_leaf_92`` (22)
     - 0, ``product_cos_high[7]``
   * - ECO 2
     - ``g_lane[2].u_lane.product_sin_sticky``
     - 246.5, 14.2
     - as above, lane 2
     - ``clkbuf_leaf_93`` (22)
     - 0, ``product_sin_low[12]``
   * - ECO 2
     - ``g_lane[3].u_lane.product_cos_sticky``
     - 227.7, 25.0
     - as above, lane 3
     - ``clkbuf_leaf_82`` (23)
     - 0, ``product_cos_high[3]``
   * - ECO 2
     - ``g_lane[3].u_lane.product_sin_sticky``
     - 217.4, 32.2
     - as above, lane 3
     - ``clkbuf_leaf_68`` (20)
     - 1, ``product_sin_high[2]``

Register names come from the changed RTL as synthesis writes them, with its
usual suffix. Leaf buffers are named ``clkbuf_leaf_N_core_clk`` in full.
Flip-flops named without a path in the last column belong to the same lane as
the new one.

Clock leaves
^^^^^^^^^^^^

The tree is frozen, so a new flip-flop hangs on a leaf net that already clocks
registers near it, and no clock buffer is added or resized. Gated clocks count.
Of the slice's 450 register leaves, 285 lie behind a clock gate (4,960
flip-flops of the frame buffers, list counts and phase bases) and 165 do not.
The crossbar, the queues and the lanes are ungated, so their new flip-flops must
go on an ungated leaf. Had a module been gated, its new flip-flops would go on
that module's own gated leaf. The script walks the driver chain of each
candidate leaf up to ``core_clk`` and rejects the leaf if a clock gate lies on
the way. Of the leaves that remain, it takes the one whose buffer is nearest to
the new flip-flop, provided the buffer drives at most 25 register clock pins
with the new flip-flops counted, and puts at most two new flip-flops on one
leaf. ``clkbuf_leaf_116`` has room for one ``lower_first`` flip-flop only, so
the sixth goes to ``clkbuf_leaf_123``, the next nearest ungated leaf, 6.6 um
from their position. It lies in the north half too, so the chain lengths below
stay as they are. The memory clock buffers are not leaves in this sense. The
leaves near the new flip-flops are ``BUFx6f`` buffers with 20 to 24 sinks, and
one more sink adds about a picosecond of latency to a leaf (estimate), which
the tree's skew bound of 30 ps (25.9 ps at slice-r3) can take.

Scan chains
^^^^^^^^^^^

The chains are stitched by location. Chain 0 holds the scan flip-flops of the
slice's south half and chain 1 those of the north half, split at the median
height (25.38 um at slice-r3), and each runs in a serpentine through 10 um
columns from west to east. A new flip-flop goes into the chain of the existing
scan flip-flop nearest to it and directly after that flip-flop. The net that
fed the next flip-flop's scan input now feeds the new flip-flop's scan input,
and the next flip-flop's scan input is moved to the new flip-flop's output. The
hold buffers already on the old hop stay where they are, and the new, short hop
gets one if hold needs it. Every flip-flop has an inverting output, so each new
flip-flop also flips the polarity of its chain.

.. list-table:: Chain lengths per slice (planned)
   :header-rows: 1
   :widths: 12 16 16 16 18

   * - chain
     - base (slice-r3)
     - after ECO 1
     - after ECO 2
     - in the top (chains 0 and 2, 1 and 3)
   * - 0
     - 4,376
     - 4,376
     - 4,381
     - 17,524
   * - 1
     - 4,377
     - 4,383
     - 4,386
     - 17,544

A full load of the longest chain then takes 17,544 shift cycles, 175.4 us at
100 MHz. The scan shift runs (``make scan-shift-slice`` and
``make scan-shift-top``) trace every chain in the layout and take its length and
polarity from there, so they follow the new chains without an edit. The
floorplan check requires every scan flip-flop to be on a chain, which catches a
new flip-flop left out. The final split between the chains is what the ECO run
reports, because lane 3's cosine flip-flop lies at 25.0 um, next to the median.

Cells added and moved
~~~~~~~~~~~~~~~~~~~~~

A cell counts as added when it is in the ECO's database but not in the database
the ECO started from, and as moved when it is in both with another origin or
orientation. Fillers, decaps and tap cells are left out of both counts. The
script takes out the fillers and decaps where new cells go and puts them back
afterwards. A cell that is resized in place is neither, and the script reports
those on their own. The arbiter cells that ECO 1 removes do not offset what it
adds.

.. list-table:: Cells per slice (estimates)
   :header-rows: 1
   :widths: 40 12 12

   * - item
     - ECO 1
     - ECO 2
   * - new flip-flops
     - 6
     - 8
   * - restart and next-order logic, with inverters for the second polarity
     - 18
     -
   * - grant logic, about 2.5 gates for each lane and bank (16)
     - 40
     -
   * - sticky logic, 8 gates for the pixel and 2 x 13 for the table values,
       for each of 4 lanes
     -
     - 136
   * - carry-in gate of the 8 rounders
     -
     - 8
   * - hold buffers on the new scan hops
     - 6
     - 8
   * - setup and hold repair on the changed paths
     - 10
     - 10
   * - added
     - 80
     - 170
   * - removed (the 6 cells of each of the 4 arbiters)
     - 24
     -
   * - moved
     - up to 100
     - up to 200

Together the changes add about 250 cells against the limit of 300, which leaves
50 (17%). ECO 2 takes the larger part, because the low product bits that it
needs were never built. The new cells take about 14 um2 (ECO 1) and 28 um2
(ECO 2) at 0.45 um2 for a flip-flop and 0.15 um2 for a gate, 0.14 points of
utilization. Within 8 um of each target position, fillers and decaps fill 100
to 135 um2 at slice-r3. New cells should therefore find room without pushing
others aside, and the figure for moved cells allows for one neighbour moved for
each new cell where the nearest gap is too narrow.
The script counts both figures against the database it started from, adds
those of ECO 1 when it runs ECO 2, and fails above either limit.

What stays as it is
~~~~~~~~~~~~~~~~~~~

Neither change touches a port register, a port or a pin, so the port budgets of
the slice and the top, the pin order and the outline stay as they are. The
floorplan is frozen with the pins.

A kernel read still reaches its bank write in 9 cycles without a conflict, and
the assertion ``a_kernel_to_bank`` keeps its bound of 11. ECO 1 grants a lone
request in the cycle of the request, as the base does, and ECO 2 loads its new
registers in the stage that already exists. The credits are unchanged. The
walker still counts one credit per entry between its issue and the registered
pop, and ECO 1 changes only in which cycle a pop happens.

The frame time is held to 3,200 cycles and the stalls to under a fifth of the
frame. Both grant orders keep a bank busy whenever any head requests it, so the
banks do the same work and only the draining of the queues differs. The model's
crossbar with the RTL's timing (a word can be granted 8 cycles after its issue
at the earliest, a lane holds 10 credits, and a pop credits the walker for an
issue 2 cycles later) gives the workload 2,946 cycles a frame under the base
order, against 2,949 in the testbench's workload run (slice-r5 and top-r5), and
2,662 under the order of ECO 1 (``python3 model/gen_cases.py --revision eco``).
The ECO revision's workload run gives the figure of record (see Verification of
the changes), and the sign-off goal holds it to 3,200. On the patched RTL of
ECO 1 (commit 4e98457) that run gives ``frame_cycles`` 2,664 and ``stall_pct``
3.90, in the sign-off command's bench of ``signoff/ssb_slice_eco1.toml`` and in
``make eco-bench-sim-eco1`` alike.

The pacing run (``+test=pace``) sends trains of identical frames and checks their
intervals. A frame inherits the content of the lane pipelines and queues from
the frame before, because frames follow without a drain, and under ECO 1 the
order register as well. The state at the start of a frame can then repeat over
two or more frames instead of one, under either order. In the model's crossbar
with the RTL's timing, a train of eight words with slot banks (0,0,3,1)
(0,2,3,3) (1,0,3,2) (0,3,0,1) (2,1,3,1) (2,2,0,2) (2,2,2,0) (0,3,0,1) takes 16
cycles every frame under the base order, but 10, 13 and 16 cycles in turn under
ECO 1. So we do not take a steady period for granted. The case generator runs
every train of the ECO revision's cases through the model's crossbar with the
order of ECO 1, and it stops unless the slice that sets the pace repeats every
frame and never waits for a frame buffer, and every other slice either repeats
every frame too or is faster by more than a link cycle. It writes that period
into the case (a ``paced`` line of ``meta.txt``), and the bench checks every
interval of the train, and the train's whole span, against it within a link
cycle and a core cycle.

The walker must not wait for a frame buffer in the middle of a train, because
such a wait lets the link's clock phase into the slice. Buffer n + 1 is free
only once frame n - 1 has drained, which happens while frame n is walked, and is
then filled over the credit path and the link. The walk of frame n must
therefore outlast the last grant of frame n - 1 by the write (2 cycles), the
busy flags and ``cr_out`` (2), up to 4 credit hops to the broadcaster, the 30
words of the FRAME at 250 MHz (127), the link-to-bus latency (5) and up to 4
broadcast hops, 144 cycles in all (estimate). The generator checks this for the
slice that sets the pace.

The first two trains of the base's pace case hold five entries of lane 2 behind
lanes 0 and 1 while the frame before is credited, which ECO 1 no longer does.
The ECO revision's pace case (``pace_eco``) puts all four lanes of slice 2 on
bank 0 for 55 words instead, so the queues are full at every frame boundary and
hold entries of the next frame while the frame before is credited. Slice 2 then
takes 220 cycles a frame and has 42 cycles to spare before it needs the next
buffer. With 55 entries a lane, frames of one parity keep to one half of the
ten queue slots, as in the base case. Under the base order the same train
alternates between 235 and 205 cycles, so the case also tells the two orders
apart at the ports. The third train has no bank conflict (slot ``k`` always on
bank ``k``) and stays as it is.

Entry packer
~~~~~~~~~~~~

The packer of the model decides only the order of each pixel's entries in its
kernel words. The results do not depend on that order, because every product
is rounded on its own and the sums commute, so no packing can make a result
wrong. It uses no latency bound. It ranks candidate orders by running them
through the model's crossbar, which assumes a fixed 5 cycles from issue to the
queue head and 8 entries in flight per lane, both approximations of the RTL (8
cycles and 10 credits). The 11-cycle bound that the host's packer relies on is
the one above, and ECO 1 does not change it.

The packer does assume the base grant order in one place. It puts an entry that
overflows its bank's own column into a lower lane where it can, because under
lowest-lane-first such an entry costs its bank one cycle, while in a higher
lane it waits until the bank's own lane runs dry. Under ECO 1 an entry in any
lane waits at most 3 cycles at the head, and entries that arrive together still
go in lane order, so the preference does no harm and is kept. The matching
packer variant therefore changes only the model it ranks candidates with. The
model's crossbar has the policy ``arrival``, which orders heads by the cycle
they reached the head as ECO 1 does, and ``pack_slice`` takes it as its
``policy``. The older policy ``oldest`` orders by queue entry and does not match
the RTL. The ECO revision's workload case (``workload_eco``) is packed against
``arrival``. Under the order of ECO 1 that gains 4 cycles a frame in the
packer's own model (2,593 to 2,589) and none with the RTL's timing (2,662 with
either packing), in the report of ``python3 model/gen_cases.py --revision
eco``. A repacked kernel changes the input stream of the workload case but not
its results.

Equivalence and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

Each change is proven against its own changed RTL. The copy of the project with
the patches applied (ECO 1 alone, then ECO 1 and ECO 2) is synthesized with the
base's script and settings, which also write the reference (the patched RTL as
synthesis reads it) and the stage files. Registers keep their names, and the
arbiter, the rounder and the new ``ssb_lane_order`` keep their module borders.
The routed, patched netlist of the ECO's database is compared directly with
that reference (``make equiv-slice-eco1`` and ``make equiv-slice-eco``), with
``scan_en`` held at 0 and the stage files as hints, as CI does for the base's
synthesized netlist. The ECO script renames no register, so the 8,753 registers
of the base pair by their names, and every new register carries the name that
synthesis gives the RTL register. Synthesis of the patched RTL of ECO 1
(``make synth-slice-eco1``, commit 4e98457) gives 8,759 registers, the base's
8,753 and ``u_crossbar.u_lane_order.lower_first[0]`` to ``[5]``. With ECO 2 as
well (``make synth-slice-eco``, commit 049defe) it gives 8,767, the eight more
being ``g_lane[0].u_lane.product_cos_sticky$_DFF_P_`` and its sine twin in each
lane. ``product_cos_low[4:0]`` and ``product_sin_low[4:0]`` stay dropped, as in
the base. Only a full proof passes, with every compare point proven, the 85
lane product points included. The sign-off command's own comparison of the
final netlist with the RTL leaves those points on random
cycles, for the base too, and that note is not taken as their proof.
``make equiv-slice-eco-selftest`` requires the routed ECO 1 to fail against the
unchanged RTL.

The assertions ``a_head_wait`` and ``a_longest_first`` run in RTL simulation
only. They sit in a checker module of the bench (``tb/ssb_grant_checks.sv``),
bound into every ``ssb_crossbar`` and listed with the RTL files of both design
descriptions. Synthesis never reads it, and a netlist run takes the netlist in
place of those files, so the checks and their wait counters are not part of
any netlist. The netlist runs of the ECO revision's bench see the grant order
at the ports instead. In the paced trains of its ``+test=conflicts`` slice 0
sets the pace, at 324 cycles a frame (``grant_order``) and 1,439
(``queue_fill_eco``) under ECO 1, against 348 and 1,485 under the base order.
That is far more than the bench's tolerance of a link cycle and a core cycle.
The same run on the unchanged RTL (``make eco-grant-checks-selftest``) fails
both trains, with intervals of about 348 and 1,485 core cycles, so a slice 0
that kept the lowest-lane arbiter fails it as well.

Each ECO database is then to be signed off with its own configuration, as
described at the start of this section, and the top again on the views of the
ECO revision. As run says which of these runs have been made.

Verification of the changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The results at the ports do not show the grant order, so ECO 1 is checked
inside the slice. Its patch adds two assertions. ``a_head_wait`` fails when a
head is refused ``LANES`` cycles in a row. ``a_longest_first`` keeps a
simulation-only wait counter per lane, written from the definition above rather
than from the order register, and fails unless each bank grants exactly the
requesting head with the highest count, lowest lane among equals, and nothing
when no head requests it. ``make eco-grant-checks-selftest`` runs the
revision's ``+test=conflicts`` on the unchanged RTL with the checks bound in and
requires both to fail. They do from the first frames of the conflicts case,
where every slot of a word goes to one bank and lowest-lane-first makes lanes 1
to 3 wait 4 cycles and more. The first failure is in slice 0 at 10.77 us, bank
3 granting lane 0 while lane 1 had waited longer.

The revision's bench differs from the base's in three runs. ``+test=workload``
takes ``workload_eco``. ``+test=conflicts`` sends ``grant_order`` and
``queue_fill_eco`` after ``conflicts`` and checks both paced trains.
``+test=pace`` takes ``pace_eco`` and checks its paced lines besides the steady
intervals of the base run. ``grant_order`` walks, in slice 0, the word shapes of
Examples A to D: a tie and a wait while other lanes are granted, three and four
lanes on one bank, and a lane that has waited longest against a lower-numbered
newcomer. The other slices walk half as many.

The ECO revision's cases are case folders of their own in ``tests/cases``,
written by ``python3 model/gen_cases.py --revision eco`` and committed beside
the base cases, which the generator still writes byte for byte unchanged. The
bench opens its cases from the project's root, so cases inside the patch would
not be seen by the sign-off bench of the patched design. This way every run of
either revision reads only committed files, and the base bench never opens the
ECO cases. The generator also stops on a train whose period does not repeat,
which ``make eco-pace-selftest`` requires for the eight-word train above.

The twelve runs of the revision's bench pass on the patched RTL of ECO 1
(commit 4e98457), in the simulator (``make eco-bench-sim-eco1``) and in the
sign-off command's bench of ``signoff/ssb_slice_eco1.toml``. Their netlist runs
belong to the sign-off of the ECO 1 database, which passed in the release run
of 1.0.1 (slice-eco1, gatesim 24 of 24).

For ECO 2 every test case carries the model's half-even results
(``expect_even.hex``) beside the base ones, and the testbench takes them with
``+rounding=even``. The patch adds that argument to every run of both design
descriptions, so the sign-off bench of the ECO revision compares every result
with the half-even one. ``make eco-even-cases`` fails when a case in
``tests/cases`` lacks a half-even result for one of its base results, or when a
run of the revision lacks the argument. In the workload case 1,404 of the 2,048
results differ between the two roundings, and the same 1,404 in
``workload_eco``, counted over the two result files of each case. The
revision's workload run passes against the half-even results, and
``make eco-even-selftest`` requires the same run against the half-up results
to fail, which shows that the comparison sees the change. It stops at the
bench's limit of ten failures, the first at frequency 2.

A half is rare at the ports, so the rounding is also checked on its own. ``make
eco-rounder-check`` drives every 23-bit product through the revision's
``ssb_rounder``, with ``sticky`` set to the OR of the low byte, and compares the
result with half to even computed from ``b`` and ``r``. It then drives every
value of ``P[22:8]`` again under false low bytes, so the rounder must take the
low byte from ``sticky`` alone, and ends with the rows of the table of halves.
``make eco-lane-check`` runs one ``ssb_lane``. With its fold registers forced,
all 65,536 pairs of low bytes of pixel and table value pass the product stage,
with the upper bits and the signs varied, and both sticky registers must equal
the OR of the low byte of the product. Then every pixel value meets every one of
the 1,024 table phases (4,194,304 entries), and every pushed pair must be the
half-even rounding of its product, with the table computed from its definition
in the interface specification. 41,472 of those cosine products lie on a half,
four for each of the 10,368 pairs of pixel value and table index that give a
half (see Rounding half to even). The self-tests require
the rounder check to reject the half-up formula
(``make eco-rounder-check-selftest``) and the lane check to reject a sticky bit
stuck at one, which rounds every half up (``make eco-lane-check-selftest``).

The twelve runs of the revision's bench pass on the RTL with both patches
(commit 049defe), in the simulator (``make eco-bench-sim-eco``) and in the
sign-off command's bench of ``signoff/ssb_slice_eco.toml`` and
``signoff/ssb_top_eco.toml``. The mutant check of the revision's top at that
commit caught 30 of 30 mutants over all modules (one more was proven to change
nothing) and 19 of 20 in control logic, and that of its slice 29 of 30 and 19
of 20. Three of the drawn mutants lie in the logic of ECO 2, and the bench
catches all three: the AND of a sine sticky bit inverted and
``product[9] | sticky`` stuck at 0 in the slice's draw, and the same OR stuck at
1, which is half-up rounding, in the top's. The survivors are those of the
base, a bank's read enable (slice) or update request (top) held on, with the
answers given in Verification. Neither patch touches ``ssb_accumulator_bank``
or the broadcaster. The bank probes (``make bank-probes``, run by ``make
eco-checks``) pass all twelve runs on the revision as well. The
run record "ECO 2 function checks" adds a probe of each sticky term and the
bench on the synthesized netlist. The mutant check, the scan shift runs and the
four-state run are repeated on each revision.

As run
~~~~~~

Both changes ran as scripts on the routed base slice-r5, ECO 1 as run
slice-eco1 and ECO 2 on its result as slice-eco2 (the run record "The two late
changes on the routed slice"). The figures replace the estimates above.

.. list-table:: Cells per slice (runs slice-eco1 and slice-eco2)
   :header-rows: 1
   :widths: 40 12 12 12

   * - item
     - ECO 1
     - ECO 2
     - limit
   * - added
     - 83
     - 96
     - 300 together (179)
   * - removed
     - 31
     - 6
     -
   * - moved
     - 0
     - 0
     - 1,000 together
   * - resized in place
     - 2
     - 0
     -

The new flip-flops went on the leaves that the script chose by the cap of
Clock leaves (a table in the run record), not on the planned ones, which
counted sinks on slice-r3. Chain 1 took the six order flip-flops (4,383), and
ECO 2 put four sticky flip-flops in each chain, which ends at 4,380 and 4,387
flip-flops a slice and 17,520 and 17,548 in the top. The grant path became the
slice's worst: the ECO script's timing reads +33.2 ps on slice-r5, -7.8 ps
after the route of ECO 1, +4.0 ps after its repair (two gates swapped to SLVT)
and +4.7 ps after ECO 2. Both layouts are proven equivalent to their patched
RTL (``make equiv-slice-eco1``, ``make equiv-slice-eco``). The workload of the
ECO revision gives 2,664 cycles a frame and 3.90% stalls in the sign-off bench
of slice-eco2.

The release run of slice-eco2 ends in SIGNOFF PASS, with +19.9 ps of setup
slack and +10.0 ps of hold slack (runs/ssb_slice_eco_signoff.txt). The top on
its views (top-r5 with slice-eco2) passes every check but the two drop items,
which stay pending as at the base (runs/ssb_top_eco_signoff.txt). ECO 1 alone
(slice-eco1) ends in SIGNOFF PASS with +19.4 ps of setup slack and +10.0 ps of
hold slack (runs/ssb_slice_eco1_signoff.txt). The figures of all three are
from the release run of 1.0.1, one ``make signoff`` from a clean checkout.

Spare cells
-----------

Once the masks are made, a change that adds cells needs new base layers. ECO 2
belongs to the next stepping, so that stepping carries spare cells, and ECO 2
lands on it as a change of metal and via layers only. The stepping has the RTL
of commit 4e9e314, the base's outline, pins, channels, constraints and limits,
and the base's flow with one stage more. ``make STEPPING=spare`` builds it in
``build/spare``. The base and its ECO revision stay as they are, with the
placement room of design review row R8.

Mix and count
~~~~~~~~~~~~~

We sized the spares from what the late changes took. ECO 1 and ECO 2 added 77
and 88 gates and 6 and 8 flip-flops to slice-r5, and 97 and 85 gates and 6 and
8 flip-flops to the grade's slice (fast-r1). Most of those gates are complex
cells (AO221, OA211, OA332), which a spare set cannot hold in every variety.
The spares are therefore a small general set, and a change is mapped onto it
again. ECO 2 of one lane maps onto 30 gates of the set (6 inverters, 6 NAND2, 2
NOR2, 5 AOI21, 7 OAI21, 2 OAI22, 2 AO22), 120 for the slice against the 88 of
the free mapping, so the general set costs about 1.4 gates for each complex
one. ECO 1 and ECO 2 together then need about 230 gates and 14 flip-flops in a
slice, and ECO 2 alone needs 30 gates and 2 flip-flops within reach of each
lane.

The kit has no multiplexer cell, so AO22 stands in for one. A cluster holds:

.. list-table:: Spare cluster
   :header-rows: 1
   :widths: 40 10

   * - cell
     - count
   * - INVx2
     - 3
   * - BUFx4
     - 1
   * - NAND2x1, NOR2x1
     - 3 each
   * - NAND3x1, NOR3x1
     - 1 each
   * - AOI21x1, OAI21x1
     - 2 each
   * - AOI22x1, OAI22x1, XOR2x1, XNOR2x1, AO22x1
     - 1 each
   * - SDFHx1 (scan flip-flop)
     - 1
   * - TIELOx1, one for every 16 gate inputs
     - 4

That is 21 gates and 26 cells, about 5 by 1 um. The slice has 40 clusters. Four
stand around each lane's fold and product registers and rounders, two around
each bank's arbiter and two around the crossbar, on steps of 6 um by 3 um from
each group's centre. The other 14 stand on a 40 um by 20 um grid over the rest
of the standard-cell area, at least 10 um from any other cluster and 3 um from
the macros. Each lane thus has 84 gates within about 18 um, against the 30
that ECO 2 takes, and the slice has 840 gates and 40 flip-flops, 3.6 times
the gates and 2.9 times the flip-flops of both changes. The margin buys
nearness and the right types, because a spare far from the logic costs wire
and slack.

The top has 17 clusters. Nine stand in the end columns around its control
logic (3 at the parser, 2 each at the broadcaster, the collector and the
output stage) and 8 in the channel between the slice rows, 150 um apart. No
late change has touched the top yet, so its count follows the size of its
logic rather than a change: 357 gates and 9 flip-flops, against the 6,781
cells that synthesis gives the top. The channel's clusters hold gates only.
A flip-flop there joins the tree of a column, whose every sink then waits
for the far one: in the first layout of the stepping's top the collector's
registers were clocked 147 ps later than at top-r5, and hold repair put 2,271
buffers into the top against 798, which left +0.1 ps of setup.

.. list-table:: Spare cells by level (run spare-r1)
   :header-rows: 1
   :widths: 30 14 14

   * - figure
     - slice
     - top (own logic)
   * - clusters
     - 40
     - 17
   * - gates, flip-flops, tie cells
     - 840, 40, 160
     - 357, 9, 68
   * - share of the level's synthesized cells
     - 3.7% of 28,209
     - 6.4% of 6,781
   * - standard-cell area added
     - 151 um2 (+2.6%)
     - see the run record
   * - utilization after detailed placement
     - 47.4% (47.0% at slice-r5)
     - 92.5%, slices included, as at top-r5

Stage and connections
~~~~~~~~~~~~~~~~~~~~~

A scripted stage runs after the first global placement, before the scan
chains are stitched. It places each cluster's cells in rows from the
cluster's corner, and the detailed placer legalizes them with their
neighbours. Every gate input is tied low through a tie cell of its cluster,
every gate output stays open, and the gates and tie cells are ``dont_touch``,
so that repair leaves them alone. A tied-low input holds each spare in a fixed
state (a NAND output high, a NOR output low), so it draws leakage alone.

The spare flip-flops are left free of ``dont_touch``. The tree builder stops on
a ``dont_touch`` flip-flop, and a free one is clocked by the tree like any
other sink, on ``core_clk`` at both levels, and repair may size it. Its D
input is tied low, its scan enable is ``scan_en``, and the location stitching
puts it on a scan chain, so the shift test covers it. The reordering of each
chain by clock leaf passes through the delay buffers that hold repair may put
into a hop.

The list of spare cells (instance, master, place, free or used) is part of the
hand-off, and ``make spare-list`` writes it with the distance from each rounder,
each arbiter and each parser register to the nearest free spare of every
kind. In spare-r1 each rounder has a free spare of every kind within 18 um,
each arbiter within 5 um, and each parser register within 62 um. After ECO 2
(spare-eco2h) the rounders still have one within 18 um.

ECO 2 in metal and via layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 is written for the spares as one lane's logic on the nets that the
routed stepping has (``eco/eco2_spares.v``). The inputs are the fold
registers' QN outputs and product bits 8 and 9 at the rounder, and the outputs
are the sticky registers' D inputs and the rounder's new carry. Synthesis maps
that module onto the spare gates' masters alone. The ECO script then works
lane by lane on the routed stepping. It takes the two free spare flip-flops
nearest the lane as the sticky registers and places each mapped gate on a free
spare of its master, first nearest the lane and then, in four rounds, nearest
the mean of its connected pins. The sticky registers' QN feeds the carry.

The rounder's increment takes product bits 8 and 9 alike at its lowest stage.
The script tells them apart by their fan-in (bit 9 has ``product_*_high[4]`` in
it, bit 8 does not) and moves every rounder pin of bit 8 to the new carry. No
cell of the stepping loses its function, so no gate is left to be held, and
the tie cells whose loads all moved stay placed with nothing on their
outputs. Only the nets whose pins changed lose their wires.

Those nets are routed in a session of their own on M2 and M3 alone, in which
every other wire of the slice is held as it stands (as special wiring of the
same shapes, which the router does not move). A net that only gained pins,
such as a fold register's QN net that now also drives spare gates, keeps its
whole wire and gains a branch from the wire's nearest M2 or M3 segment to its
new pins; every other changed net (a new net between spares, a tie net that
lost inputs, a net whose rounder pins moved) is routed anew; none of their
old wires reached above M3. The branches and new wires are then put into the
patched layout. So the change remakes four masks, M2, M3, V1 and V2, and the
layer comparison of the revision's GDS with the stepping's fails if any other
layer differs.

The revision keeps every cell of the stepping where it stands, with its
master (0 added, removed, resized or moved). Its sign-off configuration freezes
``base_layers``, the outline, pins, pin order, ports, placement and clock
tree against the routed stepping, with goals of 0 cells added and 0 moved.
The equivalence check pairs registers by name, and a spare keeps its own name
in the layout, so the check's copy of the netlist names the eight taken spare
flip-flops after the sticky registers that they hold.

Speed grade 1.15 GHz
--------------------

The faster grade runs ``core_clk`` at 1.15 GHz (869 ps) at the same slow
corner (SS, 0.63 V, 100 C), with the RTL of commit 4e9e314 unchanged. All else
stays as above: the uncertainties (28 ps setup, 8 ps hold), the derates, hold
at FF, ``link_clk`` at 250 MHz, scan shift at 100 MHz, the outline, pins,
channels and layers, the drop limits (1% a slice, 2% at the top), the SLVT
cap of 28%, and the frame time in cycles (at most 3,200, stalls under a
fifth). The model, the bench and their results are the base's, so the grade
is reached in implementation alone. The ECO revision stays at 1.06 GHz.

The grade has constraints of its own for each mode and level
(``constraints/*_fast.*.sdc``), design descriptions that give the bench its
period (``designs/*_fast.json``) and sign-off configurations that include
its limits (``signoff/*_fast.toml``). ``make GRADE=fast`` builds it in
``build/fast`` with the base's flow, and ``make grade`` builds and signs it
off from a clean checkout.

Port budgets at 869 ps
~~~~~~~~~~~~~~~~~~~~~~

The result stream keeps its external delays (425 ps out, 470 ps in), so its
inside budgets shrink by the 74 ps that the period loses.

.. list-table:: Top port budgets, 1.15 GHz grade
   :header-rows: 1
   :widths: 18 34 16 32

   * - ports
     - arithmetic
     - inside
     - path
   * - ``out_ready``
     - 869 - 470 - 28
     - 371 ps
     - one mux level into the output stage
   * - ``out_valid``, ``out_data``
     - 869 - 425 - 28
     - 416 ps
     - output stage flip-flop to pin
   * - ``in_valid``, ``in_data``, ``in_ready``
     - 4,000 - 1,800 - 28
     - 2,172 ps
     - pin to framer and FIFO, ready register to pin
   * - ``core_rst_n``, ``scan_en``, core scan pins
     - 30% of 869
     - 261 ps outside
     - reset synchronizer, scan chains

The slice hops are split evenly as at 943 ps, for the same reason: the wire of
a hop may lie on either side.

.. list-table:: Slice port budgets, 1.15 GHz grade
   :header-rows: 1
   :widths: 30 30 16

   * - part of the hop
     - arithmetic
     - ps
   * - usable cycle
     - 869 - 28
     - 841
   * - register to output pin, in the sending slice
     - 869 - 28 - 434 (output delay)
     - 407
   * - input pin to register, in the receiving slice
     - 869 - 28 - 435 (input delay)
     - 406
   * - 4.104 um channel between the pins
     - 841 - 407 - 406
     - 28

Every slice input of the grade carries an input delay of 435 ps and every
output an output delay of 434 ps; ``slice_id`` gets 87 ps, a tenth of the
period. At about 320 ps for the side that holds the wire (the estimate at
943 ps), some 86 ps of the 406 ps are left. The paths between the two clocks
keep their bound of one core period, now 0.869 ns, in both modes.

As run
~~~~~~

The released slice, timed at 869 ps, missed by 36.0 ps on the lanes'
products, and by 23.2, 18.3 and 17.6 ps on its ports, the walker and queues
and the bank's read-add-write path (run grade-0). Synthesis for 869 ps, with
every other setting of the base, closed the grade at the first run (fast-r1):
the slice signs off with +24.3 ps of setup at SS and +9.3 ps of hold at FF,
27,881 cells after synthesis, 10.8% SLVT and 87.77 mW, and the top's own paths
keep +41.7 ps. Flat timing across both levels reads +5.3 ps of setup (the
bank loop, in the flow timer's reading, which adds delay where a full
adder's inputs come from one signal) and +17.7 ps in the plain reading that
times each arc alone as sign-off does (the multipliers), and +4.0 ps of
hold. The top's static drop stays open in sign-off for the tool's
reason given under Power, and the spread-current analysis reads 1.10%.
runs/grade.rst has every figure by class, before and after.

Verification
------------

The self-checking testbench drives only the top's ports and compares every
result word with the reference model's, bit for bit. Its twelve runs cover the
sustained workload (which gives the frame figures and the activity for power),
random gaps on both streams, READOUT and CLEAR right after the last frame, an
empty and an unloaded slice, each reset alone in mid-traffic and in short
packets, both resets overlapping at many clock phases, bank conflicts and full
lane queues, unknown and wrong-length packets, and frame pacing. The pacing run
(``+test=pace``) sends trains of identical frames and requires steady intervals
between accepted FRAME headers, so a frame credit that comes back late, or a
walker that loses a cycle per pixel, fails even where the results stay right.

The conflicts run (``+test=conflicts``) sends the case ``queue_fill`` after the
conflicts case. Its frames pile entries onto one bank, so lane queues 1 to 3 of
every slice fill to all ten entries and the walker waits for their credits. The
case carries the frame period that the model's crossbar with the RTL's timing
gives the slice that sets the pace (1,485 cycles, slice 0), and the bench holds
every paced FRAME interval, and the span of the train, to it within a link cycle
and a core cycle. A walker that issues into a full queue therefore fails on the
results, and one that loses or gains credits fails on the pace. The generator
also checks that the pacing slice never waits for a frame buffer (1,325 cycles
to spare).

The sign-off command's mutant check of the slice, with the twelve runs of commit
edf0f94, catches 29 of 30 mutants over all modules and 19 of 20 in control
logic. Bit 2 of lane 0's queue credit in the walker, inverted, passed the
conflicts run before ``queue_fill`` was added and fails it now, because slice 0
then takes 1,493 cycles a frame instead of 1,485 while the results stay right.
Both survivors hold the read enable of a bank on (banks 0 and 1). Such a read is
never used, so nothing at the ports shows it. We ran no equivalence proof of it,
because the checker compares the register file at its pins, where the read
enable differs. The sign-off command does not let its bench look inside the
design, so the test for it stands beside that bench. ``make bank-probes`` runs
the twelve runs in the simulator with probes bound into the banks and their
register files. Once every word is sent and every result is in, no register file
may be read from 1,000 core cycles on. A copy of the RTL with the read enable
held on reads 31,936 times in the 998 checked cycles of ``+test=last_frame`` and
fails, although the bench alone passes it (``make bank-probes-selftest``).

The top's mutant check at commit edf0f94 catches 30 of 30 over all modules and
19 of 20 in control logic. The one survivor, as at commit 98b8d5d, holds a
bank's update request on while a READ or CLEAR is served (bank 3 of slice 2).
That can only matter if an update and a READ or CLEAR reach a bank in the same
cycle, which the frame credits rule out, because configuration waits for every
frame credit. No port-level test can catch it. The RTL's assertion
``a_service_alone`` shows in every RTL run of the sign-off bench, at both
levels, that the two never meet, and the bank probes check the same from the
bench's side. A copy of the broadcaster that lets READOUT and CLEAR go before
the credits are home fails both, the assertion in the sign-off command's
simulator as well.

Some weaknesses are known. The probes see only the settled end of each run, so a
bank that read its register file only in idle cycles between updates would pass
them, and they run neither in the sign-off command's mutant runs nor on the
netlists, so the two read enable mutants stay survivors in its report. In the
release runs the twelve runs took 43 s together in the bench of slice-r5, 41 s
in top-r5, 58 s in slice-eco2 and 43 s in top-r5 with slice-eco2. That is
above the 40 s that the command asks for, which slows its netlist and mutant
checks. The bench run of commit edf0f94 had taken 44 s for the slice and 64 s
for the top, on a busy machine. The base's pacing run assumes that identical
frames take identical time, which need not hold when frames follow without a
drain (Late changes gives a train where it fails), so the ECO revision's paced
trains carry the model's period instead, as ``queue_fill`` does. The bench
reports the frame period but does not itself fail the workload run above 3,200
cycles. That limit is held by the sign-off command's goal on the figure.

The reset runs also run in four-state simulation from power-up, and the
overlapping-reset run from three random start states (``make four-state``,
``make random-start``).

RTL freeze
----------

The RTL is frozen at commit 4e9e314. Later RTL changes need a reason from a
report, a review or a failing test, and the two late changes go through the
ECO scripts, not through this RTL.

The outline that 46% slice utilization gives for the strip, from the first
synthesis at four lanes (28,223 cells a slice), is the one placed and routed
since then:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - aspect
     - area (um2)
   * - slice die
     - 344.520
     - 87.210
     - 3.95
     - 30,046
   * - slice core
     - 342.360
     - 85.050
     - 4.03
     - 29,118
   * - strip die
     - 1,420.848
     - 200.340
     - 7.09
     - 284,653
   * - strip core
     - 1,418.688
     - 185.220
     - 7.66
     - 262,769

The strip's width is four slices (1,378.08 um), three channels of 4.104 um and
the two end columns; its height is two slices, the 10.776 um central channel
and 7.56 um of clearance at the north and south edges, which keeps the die
near 7:1.
