Slice synthesis and the lane count
==================================

The slice was synthesized at the slow corner for 943 ps with registers kept by
name and polarity, the clock gates kept, and no flop without a scan twin
(``make synth-slice``). We ran it at four and at five lanes to set ``LANES``.

.. list-table::
   :header-rows: 1

   * - lanes
     - RTL
     - cells
     - registers
     - SLVT
     - estimate of the synthesis
   * - 4
     - commit 4e9e314
     - 28,223
     - 8,753
     - 8.3%
     - met with 6 ps to spare
   * - 5
     - walker and queues before commit 4e9e314
     - 33,111
     - 9,294
     - 5.5%
     - met with 1 ps to spare

The planned size is 24,000 cells a slice, so four lanes come nearest and
``LANES`` stays at 4. Both counts are above the plan because the frame store,
list counts and lane queues are flip-flops (8,753 registers against the 7,200
of the plan) and each register is its own cell. Nothing was added or cut to
move the count.

A fifth lane does not pay for itself in this design either. A scratch run of
the slice RTL with five lanes took 4,087 cycles for a full, packed frame
against 2,560 with four, because the fifth lane rotates the slots across
lanes and breaks the packer's slot-to-bank order. That run was made on a
scratch bench outside the repository and is not repeated by ``make``.

The top's own logic, with the slices as black boxes, is 6,789 cells with
3,671 registers and 53 clock gates (``make synth-top``, commit 4e9e314).
