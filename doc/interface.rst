Avellaneda-SSB interface
========================

Avellaneda-SSB has one 64-bit input stream on ``link_clk`` and one 64-bit result
stream on ``core_clk``. Kernel lists, scan geometry, frames and the clear and
readout commands all arrive as packets on the input stream, and the only output
is the readout of 2,048 result words. This document defines what is seen at the
ports of ``ssb_top`` and ``ssb_slice``, the packet and bus formats, the
configuration state, the arithmetic of one update, and the outcome wherever two
requests meet. The testbench and the reference model are written from it.

Two revisions are delivered, the base and the ECO revision, which carries both
late changes of the specification. At the ports they differ only in the
rounding of results and in how long a frame takes. Inside a slice they also
differ in the order in which a bank serves the lanes. Where the revisions
differ, both are given.

Top ports
---------

Every clocked port is launched and captured on the rising edge of its clock.
Budgets are in the ``func`` mode and count from the mean clock arrival at the
port registers. In the ``shift`` mode every port has 30% of the 10 ns period
(3.0 ns) as its external delay.

.. list-table:: Ports of ``ssb_top``
   :header-rows: 1
   :widths: 18 6 18 8 40

   * - port
     - dir
     - clock
     - edge
     - timing budget
   * - ``link_clk``
     - in
     - (clock)
     - west
     - 250 MHz in ``func``, 100 MHz in ``shift``
   * - ``link_rst_n``
     - in
     - asynchronous, synchronized on ``link_clk``
     - west
     - active low, at least 4 ``link_clk`` cycles
   * - ``in_valid``
     - in
     - ``link_clk``
     - west
     - input delay 1.8 ns, 2.17 ns inside
   * - ``in_data[63:0]``
     - in
     - ``link_clk``
     - west
     - input delay 1.8 ns, 2.17 ns inside
   * - ``in_ready``
     - out
     - ``link_clk``
     - west
     - output delay 1.8 ns, 2.17 ns inside
   * - ``core_clk``
     - in
     - (clock)
     - east
     - 1.06 GHz (943 ps) in ``func``, 100 MHz in ``shift``
   * - ``core_rst_n``
     - in
     - asynchronous, synchronized on ``core_clk``
     - east
     - active low, at least 8 ``core_clk`` cycles
   * - ``out_valid``
     - out
     - ``core_clk``
     - east
     - output delay 425 ps, 490 ps inside
   * - ``out_data[63:0]``
     - out
     - ``core_clk``
     - east
     - output delay 425 ps, 490 ps inside
   * - ``out_ready``
     - in
     - ``core_clk``
     - east
     - input delay 470 ps, 445 ps inside
   * - ``scan_en``
     - in
     - none (constant in each mode)
     - west
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in[5:0]``
     - in
     - ``core_clk`` (chains 0 to 4), ``link_clk`` (chain 5)
     - west
     - used in ``shift`` only
   * - ``scan_out[4:0]``
     - out
     - ``core_clk``
     - east
     - 30% of the chain's clock in ``func``
   * - ``scan_out[5]``
     - out
     - ``link_clk``
     - west, beside the link-side flip-flops of its chain
     - 30% of the chain's clock in ``func``

The reset pins carry the 30% input delay of their clock (283 ps for
``core_rst_n``, 1.2 ns for ``link_rst_n``) like the other ports and are timed into
their synchronizers without an exception. In the RTL ``scan_out`` is tied low and
``scan_in`` is not read. The chains exist only in the netlist.

Streams
-------

A word moves on the input stream in every ``link_clk`` cycle in which ``in_valid``
and ``in_ready`` are both high, and on the result stream in every ``core_clk``
cycle in which ``out_valid`` and ``out_ready`` are both high. The design does not
require the sender to keep ``in_valid`` high until the word is taken. ``in_ready``
may fall in any cycle.

Once ``out_valid`` is high it stays high, and ``out_data`` holds its value, until
the word is taken. The only exception is a core reset, which drops ``out_valid``
as soon as it is synchronized. ``out_ready`` may change in any cycle, and the output stage acts on it in
the same cycle.

Packets
-------

Every packet is a header word followed by ``length`` payload words. Packets follow
each other without gaps in the word sequence, and the first word after a link
reset must be a header.

.. list-table:: Header word
   :header-rows: 1
   :widths: 14 20 50

   * - bits
     - field
     - meaning
   * - [63:60]
     - type
     - 1 KERNEL, 2 LISTS, 3 GEOMETRY, 4 CLEAR, 5 FRAME, 6 READOUT, any other
       value unknown
   * - [50:48]
     - slice
     - target slice of KERNEL and LISTS
   * - [43:32]
     - start
     - first kernel word address of KERNEL
   * - [15:0]
     - length
     - number of payload words that follow, 0 to 65,535
   * - all others
     - 
     - ignored

.. list-table:: Packet types
   :header-rows: 1
   :widths: 12 12 60

   * - type
     - length
     - effect
   * - KERNEL
     - any
     - writes ``length`` kernel words into slice ``slice`` at word addresses
       ``start``, ``start + 1`` and so on
   * - LISTS
     - 24
     - writes the 144 entry counts of slice ``slice``
   * - GEOMETRY
     - 1
     - sets the scan size and phase steps, and sets the scan position to (0, 0)
   * - CLEAR
     - 0
     - sets all 2,048 accumulators to 0, sets the scan position to (0, 0) and
       arms the engine (frames are accepted from now on)
   * - FRAME
     - 29
     - accumulates one frame at the current scan position, then advances the
       position, if the engine is armed. Otherwise the frame is dropped and the
       position does not change
   * - READOUT
     - 0
     - sends the 2,048 result words. The accumulators are not cleared

A packet of a known type with any other length, and a packet of an unknown type,
is skipped by its length and has no effect. KERNEL accepts every length,
including 0.

KERNEL
~~~~~~

A kernel word holds four 16-bit entries, entry ``k`` at bits ``[16k+15:16k]``.
Lane ``k`` takes entry ``k``. The frame time in the specification's Throughput
section holds for lists ordered as the model's entry packer orders them, with
the four entries of a word in four different banks wherever the list allows.
Lists in any other order give the same results but can take much longer.

.. list-table:: Kernel entry
   :header-rows: 1
   :widths: 12 14 60

   * - bits
     - field
     - meaning
   * - [15:8]
     - ``l[7:0]``
     - local frequency index in the slice (see Arithmetic)
   * - [7:0]
     - ``w[7:0]``
     - weight phase in 1/256 turn, aberration and lune sign folded in

A word whose address (``start`` plus its place in the payload) is 2,560 or more is
dropped. Addresses are counted without wrapping, so once a packet passes word
2,559 the rest of its payload is dropped, even where ``start`` plus the offset
would wrap a 12-bit counter.

Each slice holds one list per detector pixel ``p`` (0 to 143) in its 2,560-word
kernel space. Pixel ``p`` has ``c_p`` entries (0 to 1,023) from its LISTS count.
The lists are packed in pixel order, each starting on a word boundary.

* The list of pixel 0 starts at word 0, and pixel ``p + 1`` starts
  ``ceil(c_p / 4)`` words after pixel ``p``.
* Entry ``j`` of pixel ``p`` is in word ``start_p + j / 4``, slot ``j % 4``.
* Slots past ``c_p`` in the last word of a list are empty and cause no update.
* A pixel with ``c_p = 0`` takes no word and no cycle.
* An entry in word 2,560 or above is never issued, so a frame always ends even
  with wrong counts.

For example, with ``c_0 = 5``, ``c_1 = 0`` and ``c_2 = 4``, pixel 0 takes words 0
and 1 (word 1 holds entry 4 in slot 0 and three empty slots), pixel 1 takes
nothing, and pixel 2 takes word 2.

LISTS
~~~~~

The count of pixel ``p`` is in payload word ``p / 6``, at bits
``[10*(p%6)+9 : 10*(p%6)]``. Bits [63:60] of every word are ignored.

.. list-table:: LISTS payload word ``n`` (0 to 23)
   :header-rows: 1
   :widths: 14 40

   * - bits
     - count of pixel
   * - [9:0]
     - 6n
   * - [19:10]
     - 6n + 1
   * - [29:20]
     - 6n + 2
   * - [39:30]
     - 6n + 3
   * - [49:40]
     - 6n + 4
   * - [59:50]
     - 6n + 5

GEOMETRY
~~~~~~~~

.. list-table:: GEOMETRY payload
   :header-rows: 1
   :widths: 14 16 50

   * - bits
     - field
     - meaning
   * - [5:0]
     - ``nx - 1``
     - scan width minus one (width 1 to 64)
   * - [13:8]
     - ``ny - 1``
     - scan height minus one (height 1 to 64)
   * - [31:16]
     - ``step_x``
     - phase step per position in x, in 1/65,536 turn
   * - [47:32]
     - ``step_y``
     - phase step per position in y, in 1/65,536 turn
   * - all others
     - 
     - ignored

FRAME
~~~~~

Pixel ``i`` (0 to 143, row-major over the 12x12 frame) is in payload word ``i / 5``
at bits ``[12*(i%5)+11 : 12*(i%5)]``, as a 12-bit unsigned count. Bits [63:60] of
every word and slot 4 of word 28 (bits [59:48]) are ignored.

The frame's position ``(x, y)`` is implied. Frames are taken in raster order with
``x`` fastest, and after ``(nx - 1, ny - 1)`` the position wraps to (0, 0) and
accumulation goes on. The phase bases of the frame are ``X = (x * step_x) mod 2^16``
and ``Y = (y * step_y) mod 2^16``.

Results
-------

READOUT sends one word per frequency, for ``f = 0, 1, ..., 2047`` in this order
(the raw 11-bit index), as ``{imag[31:0], real[31:0]}``. With ``out_ready`` held high
the words leave at one per cycle. A READOUT does not change the accumulators, so
two READOUTs with nothing between them send the same words.

Configuration state
-------------------

.. list-table:: Configuration state
   :header-rows: 1
   :widths: 24 10 18 26 18

   * - state
     - level
     - size
     - written by
     - at core reset
   * - ``nx - 1``, ``ny - 1``
     - top
     - 6 + 6 bits
     - GEOMETRY
     - not reset
   * - ``step_x``, ``step_y``
     - top
     - 16 + 16 bits
     - GEOMETRY
     - not reset
   * - scan position ``(x, y)``
     - top
     - 6 + 6 bits
     - each accepted FRAME advances it, GEOMETRY and CLEAR set (0, 0)
     - (0, 0)
   * - phase bases ``X``, ``Y``
     - top
     - 16 + 16 bits
     - follow the position
     - 0, 0
   * - armed
     - top
     - 1 bit
     - CLEAR sets it
     - 0
   * - kernel memory
     - slice
     - 2,560 x 64 bits
     - KERNEL
     - not reset
   * - list counts
     - slice
     - 144 x 10 bits
     - LISTS
     - not reset
   * - accumulators
     - slice
     - 256 x 64 bits
     - FRAME updates, CLEAR
     - not reset
   * - frame buffer contents (pixels, ``X``, ``Y``)
     - slice
     - 2 x (144 x 12 + 32) bits
     - FRAME
     - not reset

Nothing sets the geometry, the lists or the kernel except their packets. After
power-up they hold arbitrary values, so the host must send KERNEL and LISTS for
every slice, then GEOMETRY and CLEAR, before the first frame. With arbitrary
counts a frame still ends at word 2,559, but its results have no meaning.

.. list-table:: Control state at core reset
   :header-rows: 1
   :widths: 40 40

   * - state
     - value after a core reset
   * - parser
     - discarding words up to the next marked header
   * - frame credits
     - 2 for each slice
   * - collector credits
     - 32
   * - collector FIFO, output stage
     - empty
   * - frame buffers of every slice
     - both empty
   * - walker, lanes, queues, bank pipelines
     - idle and empty, no update pending
   * - bank grant order (ECO revision only)
     - lane order, lowest lane first, set on the second reset edge because
       every queue is empty
   * - kernel and list write selection of every slice
     - none (a WRITE before the next SELECT is dropped)
   * - macro enables (``ce_in``, ``we_in``, ``ren_in``, ``wen_in``)
     - low
   * - valid bits of ``bc``, ``rs`` and ``cr``
     - 0
   * - FIFO pointers and contents
     - not touched

Arithmetic
----------

Frequencies and slices
~~~~~~~~~~~~~~~~~~~~~~

A frequency is ``f = {qy[4:0], qx[5:0]}``, with ``qx`` two's complement (-32 to 31)
and ``qy`` unsigned (0 to 31). It is owned by one slice and one bank entry.

.. list-table:: Frequency map
   :header-rows: 1
   :widths: 30 40

   * - quantity
     - definition
   * - slice ``s``
     - ``qy[3] ? ~qy[2:0] : qy[2:0]``
   * - local index ``l[7:0]``
     - ``{qy[4:3], qx[5:0]}``
   * - bank
     - ``l[1:0]`` (= ``qx[1:0]``)
   * - bank address
     - ``l[7:2]`` (= ``{qy[4:3], qx[5:2]}``)
   * - back to ``qy``
     - ``{l[7:6], s ^ {3{l[6]}}}``
   * - back to ``qx``
     - ``l[5:0]``

Each bank word holds the sums of its frequency as ``{imag[31:0], real[31:0]}``,
the same layout as the result word.

One update
~~~~~~~~~~

An update takes a pixel value ``v`` (12 bits, unsigned), an entry ``(l, w)`` of
slice ``s`` and the ``X`` and ``Y`` of the entry's own frame. All phases are 16-bit
fractions of a turn.

#. Phase. ``p = (w * 256 + qx * X + qy * Y) mod 2^16``, with ``qx`` signed and
   ``qy`` unsigned, both recovered from ``(s, l)``.
#. Quadrant and index. ``q = p[15:14]`` and ``i = p[13:6]``. Bits ``p[5:0]`` are
   dropped.
#. Table. ``T[i] = round(1023 * sin(pi/2 * (i + 0.5) / 256))`` for ``i = 0`` to 255,
   rounded half away from zero. The values run from 3 to 1,023 and fit in 10 bits
   unsigned. The RTL holds them as constants, made by a generator.
#. Fold, with ``ci = 255 - i`` (that is ``~i``), as in the table below.
#. Products. ``Pc = v * c`` and ``Ps = v * s``, signed, with
   ``|P| <= 4,095 * 1,023 = 4,189,185``.
#. Rounding to 14 bits, by revision as in the table below, in the range -8,182
   to 8,182 in both.
#. Accumulation. ``real[f] += sext(Rc)`` and ``imag[f] += sext(Rs)``, both modulo
   2^32.

.. list-table:: Quadrant fold
   :header-rows: 1
   :widths: 10 20 20

   * - ``q``
     - ``c`` (cosine)
     - ``s`` (sine)
   * - 0
     - ``+T[ci]``
     - ``+T[i]``
   * - 1
     - ``-T[i]``
     - ``+T[ci]``
   * - 2
     - ``-T[ci]``
     - ``-T[i]``
   * - 3
     - ``+T[i]``
     - ``-T[ci]``

.. list-table:: Rounding by revision
   :header-rows: 1
   :widths: 14 14 60

   * - revision
     - rounding
     - ``R``
   * - base
     - half up
     - ``floor((P + 256) / 512)``, an arithmetic shift
   * - ECO revision
     - half to even
     - with ``b = floor(P / 512)`` and ``r = P mod 512`` (0 to 511), ``b + 1``
       where ``r > 256``, or where ``r = 256`` and ``b`` is odd, and ``b``
       otherwise

Only products that end exactly on a half (``r = 256``) round differently.

.. list-table:: Rounding at and near a half
   :header-rows: 1
   :widths: 16 20 20

   * - ``P``
     - base
     - ECO revision
   * - 256
     - 1
     - 0
   * - 257
     - 1
     - 1
   * - 768
     - 2
     - 2
   * - 1,280
     - 3
     - 2
   * - -256
     - 0
     - 0
   * - -768
     - -1
     - -2
   * - -1,280
     - -2
     - -2

The results depend neither on ``LANES`` nor on the order of the updates, because
each is a sum modulo 2^32 of terms rounded one by one.

Worked example
~~~~~~~~~~~~~~

Take frequency ``qx = -3``, ``qy = 10``, so ``f = 10 * 64 + 61 = 701``. Since
``qy[3] = 1``, the slice is ``s = ~3'b010 = 5`` and ``l = {2'b01, 6'b111101} = 125``,
which is bank 1 at address 31. An entry ``(l, w) = (125, 0x2B)`` is the 16-bit word
``0x7D2B``. With ``v = 2,000``, ``X = 0x1234`` and ``Y = 0x0F00``:

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - step
     - value
   * - phase
     - ``p = (11,008 - 13,980 + 38,400) mod 65,536 = 35,428 = 0x8A64``
   * - quadrant, index
     - ``q = 2``, ``i = 41``, ``ci = 214``
   * - table
     - ``T[41] = 258``, ``T[214] = 990``
   * - fold
     - ``c = -990``, ``s = -258``
   * - products
     - ``Pc = -1,980,000``, ``Ps = -516,000``
   * - rounded
     - ``Rc = -3,867``, ``Rs = -1,008``
   * - added
     - ``real[701] += 0xFFFFF0E5``, ``imag[701] += 0xFFFFFC10``

Where requests meet
-------------------

The broadcaster sends a FRAME to the slices only while every slice holds a frame
credit and the engine is armed. It starts a configuration packet (KERNEL, LISTS,
GEOMETRY, CLEAR or READOUT) only when every slice holds both its credits, that is
when every earlier frame has been fully accumulated in every slice. Frames follow
each other without a drain. These two rules decide most of the cases below.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 40 50

   * - case
     - outcome
   * - configuration packet behind frames
     - takes effect after every earlier FRAME is fully accumulated in every slice,
       and before any later FRAME
   * - READOUT right after the last frame
     - the results include every update of that frame
   * - CLEAR right after the last frame
     - every update of that frame is cleared, none survives the CLEAR
   * - READOUT, then CLEAR
     - the READOUT sends the sums from before the CLEAR
   * - READOUT, then FRAME
     - the READOUT sends the sums without that frame. The frame waits until every
       read request has been issued, not until the last word has left
   * - CLEAR, then FRAME
     - the frame is accepted and accumulated onto zeros
   * - FRAME while not armed
     - dropped, with no accumulation and no change of position
   * - GEOMETRY between frames
     - waits for the earlier frames, then sets the scan position to (0, 0). Later
       frames use the new geometry
   * - two lanes on one bank (one address or two) in one cycle
     - the bank grants one queue head per cycle, chosen by revision as in the
       table below. Every update is applied exactly once, and the order is free
   * - consecutive updates on one accumulator address, of one frame or of two
     - the later update takes the earlier sum from the forwarding register. Every
       update is applied exactly once, and the order is free because addition
       modulo 2^32 commutes
   * - kernel or list write to a slice that is walking
     - cannot happen, because the packet waits until every slice has drained
   * - two KERNEL or LISTS writes to one address
     - the later one in the stream wins
   * - read request or CLEAR beat on a bank address that a frame updates
     - cannot happen. Configuration waits for the drain, and a later frame's
       first update comes at least 30 beats after the last read or clear beat,
       more than a slice needs to finish them
   * - result stream held by ``out_ready``
     - the collector's credits run out and read requests pause. No word is lost or
       repeated, and packets behind the READOUT wait

Every outcome above is the same in both revisions, except which queue head a
bank serves first. A head waits from the first cycle in which it stands at the
head of its lane queue, which is also the first cycle of its request, and a
head that is alone on its bank is granted in that cycle in both revisions.

.. list-table:: Bank grant by revision
   :header-rows: 1
   :widths: 30 30 34

   * - case
     - base
     - ECO revision
   * - heads of two or more lanes request one bank
     - the lowest-numbered lane
     - the head that reached the head of its queue earliest, and of heads that
       arrived in the same cycle the lowest-numbered lane
   * - a head that has waited, against a newly arrived head of a lower lane
     - the lower lane
     - the head that has waited
   * - the next head of a lane that was just granted
     - ranks by its lane number
     - goes behind every head that is already waiting
   * - longest wait of a head
     - no bound from the arbiter. A head waits for as long as lower lanes
       bring entries for its bank
     - 3 cycles (``LANES - 1``)
   * - one accumulator address in consecutive cycles
     - the later update takes the earlier sum from the forwarding register
     - the same, in the grant order of this revision
   * - results at the ports
     - independent of the grant order
     - independent of the grant order

Reset behaviour
---------------

A reset counts from the moment its synchronized copy is active. It takes effect
two or three edges of its clock after the pin falls, and a transfer in that
window completes normally. Each port's ``ready`` or ``valid`` is gated by that
synchronized copy.

* ``in_ready`` is the FIFO's not-full register, gated low while the synchronized
  link reset, the flush request or the synchronized flush acknowledge is high.
  All four are flip-flops.
* ``out_valid`` is the output stage's valid register, low while the top's
  synchronized core reset is high.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 26 44

   * - reset
     - minimum
     - why
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - the synchronizer takes up to three edges and every register behind it
       needs at least one cycle of reset. The row of slices delays the reset
       but does not shorten it
   * - ``link_rst_n``
     - 4 ``link_clk`` cycles
     - the same for the synchronizer and registers of the link side
   * - both, at power-up
     - both low together for at least 32 ns, with both clocks running
     - covers 4 link cycles and more than 8 core cycles, and lets the flush
       acknowledge reach the link side while the link reset is still active, so
       the write pointer returns to zero and both FIFO pointers are known

Core reset alone
~~~~~~~~~~~~~~~~

The parser, broadcaster, slices, collector and output stage are reset, with the
values in the control state table. ``out_valid`` falls as soon as the reset is
synchronized, and the words in the collector and the output stage are lost.
Kernel memory, list counts, geometry, accumulators and frame buffer contents keep
their values. The FIFO is
not touched, keeps what it holds, and goes on accepting words until it is full
(16 words in the FIFO and one in its head register, 17 in all), so ``in_ready``
falls only when it fills. Every packet whose header is accepted 3 or more
``core_clk`` cycles after ``core_rst_n`` falls is processed after the reset.

A frame that was being accumulated is cut off, so the accumulators may hold part
of it. For that reason a core reset disarms the engine and sets the position to
(0, 0). Frames are dropped until the next CLEAR. A READOUT is accepted at once and
sends the accumulators as they are.

When the top leaves reset, the parser reads the FIFO from its first cycle and
discards words up to the next marked header, wherever that header entered the
FIFO. That packet and every one after it are processed normally. The packet
whose header the parser holds while the broadcaster finishes the one before is
lost as well. The first result word after the reset appears with an ordinary
handshake once a READOUT has been read.

Link reset alone
~~~~~~~~~~~~~~~~

The framer is reset and ``in_ready`` stays low. The core side discards the FIFO up
to the write pointer that it sees through the flush handshake, which covers
every word accepted before the synchronized reset, and the parser drops the
packet that it was reading. While the link reset is still active and the flush
is acknowledged, the write pointer returns to zero, and the core side copies
that zero into its read pointer instead of reading. The result port is not
touched, and a READOUT in progress goes on.

A packet whose header and whole payload the parser has read takes effect. A
packet cut short has these outcomes:

.. list-table:: Packet cut by a link reset
   :header-rows: 1
   :widths: 16 60

   * - packet
     - outcome
   * - FRAME
     - abandoned. The slices drop the partly filled buffer, the broadcaster takes
       the frame's credits back, and the position does not advance
   * - KERNEL
     - the words already read are written, the rest are not
   * - LISTS
     - the counts in the words already read are written, the others keep their
       values
   * - GEOMETRY
     - no change
   * - any other
     - no change (CLEAR and READOUT have no payload, so they are never cut)

The sender cannot see which whole packets were still in the FIFO when it was
flushed. ``in_ready`` rises within 7 ``link_clk`` cycles after ``link_rst_n``
rises, while ``core_clk`` runs at its rated frequency. The figure depends on
the phase of the two clocks, so the sender must wait for ``in_ready`` instead of
counting cycles. The first word accepted then is taken as a header and
processed normally.

Both resets
~~~~~~~~~~~

Both effects combine. The flush runs whether or not the core is in reset and
completes after the link reset ends. Afterwards
the FIFO is empty, the engine is disarmed, the position is (0, 0), ``out_valid``
is low, and the first word accepted is taken as a header. Every word accepted
before ``in_ready`` fell is discarded when ``core_rst_n`` rises at least 2
``link_clk`` cycles after ``link_rst_n`` falls. With less overlap, or none, the
core may process some of those packets first. A short overlap of the
two resets, or none, leaves the FIFO just as consistent. The only reset of a
pointer is the write pointer's return to zero during the flush, while the core
side copies the pointer rather than reading through it, and a core reset never
touches the FIFO.

Slice ports
-----------

Every slice port is on ``core_clk``, rising edge, except the scan ports in
``shift``. The budgets follow from the hops between slices, split evenly, so every
input has an input delay of 472 ps (443 ps inside) and every output an output
delay of 471 ps (444 ps inside). ``slice_id`` is tied at the top and has an input
delay of 94 ps. ``scan_en`` is constant in each mode.

.. list-table:: Ports of ``ssb_slice``
   :header-rows: 1
   :widths: 30 6 8 50

   * - port
     - dir
     - edge
     - function
   * - ``core_clk``
     - in
     - south
     - clock
   * - ``rst_in_n``
     - in
     - west
     - synchronous, active low, from the west neighbour or the top
   * - ``rst_out_n``
     - out
     - east
     - ``rst_in_n`` registered once
   * - ``slice_id[2:0]``
     - in
     - south
     - slice number, tied at the top
   * - ``scan_en``
     - in
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in[1:0]``
     - in
     - west
     - the slice's two scan chains, used in ``shift``
   * - ``scan_out[1:0]``
     - out
     - east
     - ends of the two chains
   * - ``bc_in_valid``, ``bc_in_type[2:0]``, ``bc_in_data[63:0]``
     - in
     - west
     - broadcast bus from the west neighbour or the broadcaster
   * - ``bc_out_valid``, ``bc_out_type[2:0]``, ``bc_out_data[63:0]``
     - out
     - east
     - the ``bc_in`` bus registered once, unchanged
   * - ``rs_in_valid``, ``rs_in_data[63:0]``
     - in
     - west
     - result bus from the west neighbour (tied low at the head)
   * - ``rs_out_valid``, ``rs_out_data[63:0]``
     - out
     - east
     - ``rs_in`` registered once, or the slice's own response
   * - ``cr_in[8:0]``
     - in
     - east
     - credit bus from the east neighbour or the collector
   * - ``cr_out[8:0]``
     - out
     - west
     - ``cr_in`` registered once, with the slice's own credit pulse ORed into bit ``slice_id``

At the top the slices are connected as follows.

.. list-table:: Row ends
   :header-rows: 1
   :widths: 34 50

   * - port
     - connected to
   * - ``bc_in_*`` of slices 0 and 4
     - the broadcaster (one bus drives both)
   * - ``rs_in_*`` of slices 0 and 4
     - tied low
   * - ``rs_out_*`` of slices 3 and 7
     - ORed into the collector (at most one is valid in a cycle)
   * - ``cr_in`` of slices 3 and 7
     - bits 7 to 0 tied low, bit 8 the collector's credit pulse
   * - ``cr_out`` of slices 0 and 4
     - ORed into the broadcaster
   * - ``rst_in_n`` of slices 0 and 4
     - the top's synchronized core reset
   * - ``bc_out_*``, ``rst_out_n`` of slices 3 and 7
     - unconnected
   * - ``slice_id`` of slice ``k``
     - the constant ``k``

A slice's credit bit reaches the broadcaster through one row only, and the
collector's pulse travels both rows in step, so the OR gives exactly one pulse
for each.

Broadcast bus
~~~~~~~~~~~~~

Every beat passes every slice of a row. Bits that a type does not use are driven
low by the broadcaster and ignored by the slices.

.. list-table:: ``bc`` beat types
   :header-rows: 1
   :widths: 6 16 30 44

   * - type
     - name
     - data
     - action in a slice
   * - 0
     - FRAME_HEAD
     - [15:0] ``X``, [31:16] ``Y``
     - starts filling the free frame buffer with this ``X`` and ``Y``
   * - 1
     - PIXELS
     - five pixels as in a FRAME payload word
     - fills the next five pixels. The 29th PIXELS beat completes the frame. A
       FRAME_HEAD before it restarts the same buffer (an abandoned frame)
   * - 2
     - SELECT
     - [2:0] slice, [8] target (0 kernel, 1 list counts), [27:16] start address
     - the named slice selects the target and loads its address counter, every
       other slice deselects
   * - 3
     - WRITE
     - [63:0] word
     - the selected slice writes the word at its address and counts up. Kernel
       addresses of 2,560 or more and list-count word addresses of 24 or more are
       dropped. The broadcaster sends no WRITE past word 2,559, so the address
       never wraps
   * - 4
     - CLEAR
     - [5:0] bank address
     - every slice writes 0 at that address in all four banks
   * - 5
     - READ
     - [10:0] frequency ``f``
     - the owning slice reads the sums of ``f`` and sends them on ``rs``
   * - 6, 7
     - 
     - 
     - ignored

A KERNEL packet becomes a SELECT (target 0, its slice and start) and one WRITE
per payload word. A LISTS packet becomes a SELECT (target 1, start 0) and 24
WRITEs, where list-count word ``n`` holds the counts of pixels ``6n`` to ``6n + 5``
as in the LISTS payload. A CLEAR packet becomes 64 CLEAR beats for addresses 0 to
63. A READOUT becomes 2,048 READ beats for ``f = 0`` to 2047, one per cycle while
the broadcaster holds a collector credit.

Result bus
~~~~~~~~~~

A READ that is in a slice's ``bc`` register in cycle ``t`` leaves the owning slice's
``rs_out`` in cycle ``t + 3``, and this latency is the same in every slice. A slice
that does not own the frequency passes ``rs_in`` to ``rs_out`` through exactly one
register. Every response therefore leaves the tail of its row 6 cycles after the
request entered the ``bc`` register of slice 0 or 4, and the two rows never carry
a response in the same cycle. When CLEAR follows READOUT, the CLEAR beat of a
bank address comes at least 64 cycles after the last READ of that
address (address 63, read last by ``f = 2047``), far more than any difference
between the slice's read and clear latencies. A CLEAR therefore never changes
what the READOUT before it returns.

Credit bus
~~~~~~~~~~

Bit ``k`` of ``cr`` (0 to 7) carries a one-cycle pulse for each frame credit of
slice ``k``. A slice pulses its bit once its walker has ended the frame and,
one cycle later, nothing of the frame is left in its kernel memory, lanes,
queues or bank pipelines, so the last update has been written to the banks. A
frame with no entry in the slice is ended by the walker at once. Bit 8 carries
a one-cycle pulse for each word that the collector moves into the output
stage. The broadcaster counts a slice's frame credits down on
each FRAME_HEAD and up on each pulse or abandoned frame, and its collector
credits down on each READ and up on each bit-8 pulse.
