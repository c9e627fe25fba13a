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
identical hardened slices of 256 frequencies each under a top level, about
202,000 cells and 112 SRAM macros as placed. Input and output are 64-bit
valid/ready streams. Configuration (kernel lists, scan geometry, clear and
readout) arrives in band on the input stream, and there is no register port.

Everything seen at the ports, every packet format and the exact arithmetic are
in the interface specification. This document is the plan behind them. Figures
marked as estimates rest on the abstract SRAM models or on planning numbers and
are replaced by the first synthesis and the first floorplan.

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
   :widths: 10 40 14 20

   * - level
     - contents
     - cells (estimate)
     - macros
   * - ``ssb_top``
     - input FIFO, framer, packet parser, pixel broadcaster, readout collector,
       output stage, reset synchronizers, eight ``ssb_slice``
     - 10,000 own
     - none of its own
   * - ``ssb_slice``
     - frame buffers, list counts, kernel walker, lanes, crossbar, accumulator
       banks, chain registers
     - 24,000
     - 10 ``fakeram_256x64``, 4 ``fakeregfile_64x64``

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
The FIFO is 16 words of 65 bits with Gray-coded pointers, and it is the only
place where data crosses between the clocks. The parser reads one word per
``core_clk`` cycle, decodes packets and hands them to the broadcaster. The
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
is a two-flop data synchronizer. ``ssb_clock_gate`` holds an ``ICGx*`` cell whose
test enable is ``scan_en``. ``ssb_kernel_ram`` and ``ssb_bank_ram`` hold the two
SRAM macros.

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

A read request and its response travel in the same direction, and the owning
slice answers a fixed number of cycles after the request reaches it. Every
response therefore reaches the tail of its row a fixed number of cycles after
the request left the head, whichever slice answered. The collector receives the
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
head, the lowest-numbered lane first. The walker issues a word only while every
lane queue can hold all that is in flight towards it, so lanes never stall.
Stall cycles are taken, and counted, at the walker.

Each bank is one ``fakeregfile_64x64`` updated read-modify-write. The read port
samples the address, the read data is registered, and in the next cycle the
forwarding select and two 32-bit adds finish and the sum is written. An update
whose read meets the write of an earlier update to the same address takes that
sum from a forwarding register instead of the macro.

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

Without conflicts a kernel read reaches the accumulator write in 8 cycles, or 9
with a two-cycle phase sum. The host's entry packer assumes at most 11, so the
testbench asserts that bound on every update that met no conflict. The spare
cycles are for the phase multiply or a register behind the macro outputs, should
timing need them.

Frames follow each other without a drain. Each entry carries its frame's parity
to select the ``X`` and ``Y`` of its own frame buffer. A slice returns a frame's
credit once the last update of that frame has been written to its banks, that is
once the walker has passed pixel 143 (or word 2,559) and nothing of that frame
is left in a lane, queue or bank pipeline. A frame without any entry in the
slice returns its credit as soon as the walker passes it.

Lanes
~~~~~

The lane count is the parameter ``LANES``. Four are planned and five are
accepted. It is set after the first synthesis to bring the slice nearest its
24,000-cell estimate, and the function is never cut or padded to reach it. With
five lanes the walker reads two consecutive words a cycle, which always lie in
two different macros, and a realignment buffer deals five entries a cycle to
the lanes.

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

At the limit of 3,200 cycles the stalls take at most 640 cycles, 20% of the
frame, and the engine still runs 10% above the detector's peak of 300,000
frames/s. The input link is far from the limit. A FRAME packet is 30 words, or
120 ns at 250 MHz, so the detector's peak takes 3.6% of the link.

The testbench's workload run fills every slice's kernel memory with lists from
the model's entry packer and reports ``frame_cycles`` (the longest frame period
of the slowest slice, from a frame's first issued word to the next frame's first
issued word) and ``stall_pct`` (conflict stall cycles as a share of those cycles,
in percent). The targets hold them to at most 3,200 and under 20.

Readout sends 2,048 words at one per cycle while ``out_ready`` stays high, that is
2,048 x 0.943 ns = 1.93 us, plus the latency from the broadcaster through a row
to the output stage (about 20 cycles, an estimate). The collector's 32 credits
cover the round trip of a request and its credit (also about 20 cycles, an
estimate), so a stream that is never held back runs at full rate.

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
drive macro pins are placed next to the macros, and room is left there for hold
buffers, because every macro input needs about 50 ps of hold at every corner.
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
utilization, counted as cells and macros over the core area.

.. list-table:: Slice area (cell figures are estimates until the first synthesis)
   :header-rows: 1
   :widths: 40 30 14

   * - item
     - arithmetic
     - um2
   * - kernel macros
     - 10 x 16.72 x 42
     - 7,022.4
   * - bank macros
     - 4 x 8.36 x 28
     - 936.3
   * - standard cells (estimate)
     - 24,000 x 0.15
     - 3,600
   * - core at 46%
     - (7,022.4 + 936.3 + 3,600) / 0.46
     - 25,128

The macros are never turned by 90 degrees, because this FinFET process allows
only R0, R180, MX and MY. The ten kernel macros therefore stand upright in one
row along the slice's north edge, 42 um tall, and set the slice height. With a
1.08 um margin to the north edge, a 1 um halo below the macros and a logic band
of about 41 um, the slice is 85.05 um (315 rows of 0.27 um) tall. The area then
sets the length at 25,128 / 85.05 = 295.5 um, which the floorplan script rounds
up to whole sites.

Note that registers dominate the cell area, and 0.15 um2 per cell is on the
small side. The 7,200 flip-flops of the slice (estimate) take 2,624 um2 as
``SDFHx1`` scan flip-flops, 73% of the 3,600 um2, which leaves 0.058 um2 for each
of the other 16,800 cells. If the first synthesis gives 0.09 um2 for those
(0.172 um2 per cell overall), the core grows to 26,294 um2. A slice of 322 rows
(86.94 um) by 302.4 um then holds 46% and keeps the strip at 7:1, so the outline
moves by a few microns and the floorplan does not change in kind.

Inside the slice
~~~~~~~~~~~~~~~~

The kernel macros form five face-to-face pairs (MY on the left, R0 on the
right), so the pins of both macros of a pair face a shared pin channel that
opens south into the logic band. Read data pins lie on the lower half of the
macro edge, next to the band. A pair carries up to 278 pin wires (2 x 139). The
vertical tracks of M3 and M5 give 48.6 tracks per um, and with half of them left
for local wiring and straps a pin channel needs 278 / 24.3 = 11.4 um. We take
12 um.

.. list-table:: Slice floorplan figures (estimates until the first floorplan)
   :header-rows: 1
   :widths: 40 30 16

   * - item
     - arithmetic
     - um
   * - kernel pair width
     - 2 x 16.72 + 12
     - 45.44
   * - kernel row
     - 5 x 45.44 + 4 x 2 (back-to-back halos)
     - 235.2
   * - east end, full height
     - 295.5 - 1 - 235.2 - 1
     - 58.3
   * - bank pair width
     - 2 x 8.36 + 12
     - 28.72
   * - logic band height
     - 85.05 - 1.08 - 42 - 1
     - 40.97

The logic band runs east-west under the kernel row. The frame buffers and the
configuration decode sit at its west end, where the broadcast bus enters. The
walker's read mux sits under the middle of the kernel row and the lanes run east
along the band. The east end, free of kernel macros, holds the four banks as two
face-to-face pairs, one pair in the band and one level with the kernel row, with
the crossbar between them and the result and credit registers along the east
edge. Macro halos and soft blockages keep the mouths of the pin channels open.
Placement density is held lower around the bank arbiters and the rounders (see
Late changes).

The chain buses enter and leave within the band's height. Every bus has its
input pins on one edge at exactly the height of its output pins on the other, so
the wires between neighbouring slices run straight across the channel.
``core_clk``, ``scan_en`` and ``slice_id`` have their pins on the slice's south edge.
Slices route on M1 to M6.

Strip
~~~~~

The north row is placed as drawn and the south row is mirrored about the x axis
(MX), so the logic band and the south-edge pins of every slice face the central
channel. The mirrored kernel macros become MX and R180, which are still legal.

.. list-table:: Strip (from the estimated slice outline)
   :header-rows: 1
   :widths: 40 34 14

   * - item
     - arithmetic
     - um
   * - height
     - 2 x 85.05 + 10 (central channel)
     - 180.1
   * - slices of one row
     - 4 x 295.5 + 3 x 10 (channels)
     - 1,212
   * - end columns
     - 2 x 24
     - 48
   * - length
     - 1,212 + 48
     - 1,260
   * - aspect
     - 1,260 / 180.1
     - 7.0

Every channel between slices is 10 um, which leaves 2 um against the limit of
12 um. Each end column gives 24 x 180.1 = 4,322 um2 to about 5,000 cells of the
top (estimate, 750 um2 at 0.15 um2), so the columns are set by the aspect and not
by their logic. When the first synthesis changes the slice, we change the slice
length and keep the strip near 7:1 through the end columns.

.. list-table:: Margins
   :header-rows: 1
   :widths: 40 16 16 16

   * - quantity
     - plan
     - limit
     - margin
   * - slice utilization
     - 46.0%
     - 46% start
     - none (it is the start)
   * - channel between slices
     - 10 um
     - 12 um
     - 2 um
   * - strip aspect
     - 7.0
     - about 7:1
     - within 0.1%
   * - kernel pin channel
     - 12 um
     - 11.4 um needed
     - 0.6 um (estimate)
   * - east end width
     - 58.3 um
     - 28.72 um pair
     - 29.6 um for crossbar and registers

The floorplan check that runs with every landing holds the placed design to
these targets: utilization, keep-outs, pin sides, macro orientation, scan chains
and routing layers.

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
     - east edge
     - 1.06 GHz (943 ps)
     - 100 MHz
     - both end columns and all slices, along the central channel
   * - ``link_clk``
     - west edge
     - 250 MHz (4 ns)
     - 100 MHz
     - the link side of the west column

The clocks are asynchronous to each other. Setup uncertainty is 28 ps and hold
uncertainty 8 ps in both modes. Timing is closed at SS, 0.63 V, 100 C, and hold
is checked at FF as well. No clock is divided or generated inside the block.

``core_clk`` enters on the east edge because the tightest ports, the result
stream, are there. The output stage sits at the east end next to its pins, and
the clock trunk runs west from the pin along the central channel to the clock pin
of every slice and to the west column. Port budgets count from the mean arrival
of the clock at the port registers, so the insertion delay of the trunk is not
charged to them, but the skew among the port registers is.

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
register and enters the register of the next slice in the same cycle, and about
300 um of wire (the length of a slice) lies on one side of the hop or the other,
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
   * - 10 um channel between the pins
     - 915 - 444 - 443
     - 28

Every slice input therefore carries an input delay of 472 ps and every slice
output an output delay of 471 ps, whichever edge it is on. The side that holds
the 300 um of wire needs about 320 ps at SS for the register's clock-to-output,
the repeated wire and setup (estimate), which leaves about 120 ps of its 443 ps.
The skew between the clock pins of neighbouring slices is not in these budgets.
The flat timing of the whole block, which our own script runs across both
levels, checks every hop with the real clock arrivals. Minimum external delays
are zero.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception carries its reason in the constraints. There are three kinds and
no multicycle path.

* Paths between ``core_clk`` and ``link_clk`` exist only inside the FIFO and its
  flush handshake. They get ``set_max_delay -ignore_clock_latency`` of 0.943 ns
  and no hold check. The Gray-coded pointer bits must arrive within one
  receiving cycle of each other, and a FIFO word is read at least two core
  cycles after the synchronized pointer shows it, so the bound covers both.
* The reset pins are asynchronous. Besides the input delay that every port
  carries, their paths into the first synchronizer flop get the same 0.943 ns
  bound and no hold check, because the synchronizer resolves their timing.
* ``scan_en`` is a constant in each mode (case analysis, 0 in ``func`` and 1 in
  ``shift``).

Resets
------

Both resets are asynchronous inputs, synchronized in the domain they reset, and
a reset counts from the moment its synchronized copy is active. No ASAP7 scan
flip-flop has an asynchronous reset, so every flip-flop resets synchronously,
and only control state is reset. Each port's ``ready`` or ``valid`` is gated by the
synchronized reset of the logic behind it, so no port accepts or offers a
transfer while that logic is held. The effect of each reset at the ports, and
the minimum lengths, are in the interface specification.

The core reset is synchronized in the east column. It travels to the heads of
both rows and then down each row, one register per slice, so slice 3 leaves
reset three cycles after slice 0. The top's own core logic is held for 8 more
cycles than the row needs, so every slice is out of reset before the top sends
its first beat.

FIFO pointers
~~~~~~~~~~~~~

No FIFO pointer is ever cleared, because clearing a pointer while the other side
runs makes the FIFO replay stale words. The write pointer is never reset and
starts at any value. A link reset empties the FIFO by a request and acknowledge
between the sides instead.

#. While its synchronized reset is active, the link side raises ``flush_req``. It
   holds the request until it has seen the core side's acknowledge high after
   its reset has ended. ``in_ready`` is low while the link reset, ``flush_req`` or
   the synchronized acknowledge is high.
#. The core side acknowledges with its synchronized copy of the request. While it
   sees the request it copies the synchronized write pointer into the read
   pointer, which discards everything in the FIFO, and it tells the parser to
   drop a partial packet.
#. The request falls, then the acknowledge, and ``in_ready`` rises once the link
   side sees the acknowledge low.

The write pointer last moves at least one link cycle before the request rises,
so the pointer that the core side copies has settled. The acknowledge is the
core side's synchronized copy of the request itself, with no other state, so the
flush runs whether the core is in reset or not. A core reset alone never touches
either pointer, and the FIFO keeps what it holds and goes on accepting words
until it is full.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop (``SDFH*``). The chains are kept apart by
clock domain and run west to east, so every scan input is on the west edge and
every scan output on the east edge. The flow replaces and stitches the
flip-flops. In the RTL ``scan_out`` is tied low and ``scan_in`` is unread.

.. list-table:: Scan chains (lengths are estimates)
   :header-rows: 1
   :widths: 10 14 46 16

   * - chain
     - clock
     - runs through
     - flip-flops
   * - 0, 1
     - ``core_clk``
     - slices 0 to 3 (north row), half of each slice
     - 14,400 each
   * - 2, 3
     - ``core_clk``
     - slices 4 to 7 (south row), half of each slice
     - 14,400 each
   * - 4
     - ``core_clk``
     - the top's core flip-flops, west column then east column
     - 2,500
   * - 5
     - ``link_clk``
     - the top's link flip-flops in the west column
     - 1,100

A full load of the longest chains takes about 14,400 shift cycles, 144 us at
100 MHz. The stitching orders each slice's flip-flops by location, from the west
edge to the east edge, and ends every chain at a flip-flop near its output pin.
Macros are not in the chains, so kernel memory, list counts and accumulators
must be loaded again after a scan test.

Clock gates are ``ICGx*`` cells behind ``ssb_clock_gate``. Their test enable is
``scan_en``, so every gated register shifts in ``shift`` mode. The frame buffers,
list counts, per-buffer ``X`` and ``Y`` and the geometry registers are gated, and
the RTL may gate other wide registers that are written rarely.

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
pins are the M6 straps. The kernel macros' supply pins run on M4 across the
macro, and the M5 straps cross them. The top adds M7 straps over the slices and
an M8 and M9 mesh. The top's sign-off feeds the supply at bump positions on a
50 um pitch, not over whole straps. M8 and M9 carry power only.

At most 28% of the cells may be SLVT, and LVT is open. We hold each level to the
cap on its own, which holds the whole block to it as well. At the estimated
sizes that allows 6,720 SLVT cells per slice and 2,800 in the top. The share is
counted over placed standard cells other than fill and tap cells.

Late changes
------------

Two changes are expected after the netlist is frozen. Each lands once on the
slice's routed database as a script, and the ECO revision carries both.

ECO 1
   On a bank conflict the bank grants the queue head that has waited longest
   instead of the lowest-numbered lane. Equal waits go to the lowest-numbered
   lane. It waits for the software team's approval of the matching entry packer.

ECO 2
   The lanes round half to even instead of half up. It belongs to the next
   stepping.

The floorplan, macros, clock tree and power grid are frozen. Per slice, the two
changes together may add at most 300 cells and move at most 1,000. New
flip-flops join existing clock leaves and scan chains. Each change is proven
equivalent to its changed RTL and signed off again. Neither change alters a
result at the ports except the rounding of ECO 2. ECO 1 changes only which
update waits.

We prepare the base design for both without placing spare cells, because every
cell must serve the function.

* The per-bank arbiter and the per-lane rounders are small modules of their own,
  kept as hierarchy through synthesis. The rounder receives the full product and
  adds a one-bit increment, so ECO 2 only replaces the logic of that increment
  (roughly five cells per rounder, eight rounders at four lanes).
* ECO 1 needs a small wait state per lane (a few flip-flops) and a new grant
  function per bank. It is expected to stay near 150 cells (estimate).
* Placement density next to the arbiters and the rounders is held lower from the
  first floorplan, so that new cells legalize close by and few cells move.
* The clock tree keeps spare fanout at the leaves near those modules, and the
  scan stitching script can put new flip-flops into the existing chains.
