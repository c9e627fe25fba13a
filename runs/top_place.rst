Top placement
=============

The top was placed (``make place-top``) with the slice as a macro, using trial
views written from the placed slice (abstract LEF and one Liberty a corner,
each corner in its own session, placement parasitics). The outline is
1,420.8 x 200.3 um (7.09:1), with 4.1 um channels between the slices of a row
and 10.8 um between the rows.

top-p1
------

Timing-driven placement put buffers on the slice-to-slice bus hops. The
channels between slices have no rows, so those buffers went to the end
columns, hundreds of microns from their nets, and the top missed by
3,250 ps with a TNS of -183,182 ps. The 870 hop nets are now marked so that
placement leaves them unbuffered; each hop is a direct pin-to-pin connection
across a 4.1 um channel.

top-p2 and top-p3
-----------------

With the hop nets left alone, the misses are a handful of long wires that
nothing has buffered yet, which is the work of the clock tree and repair
stages (top-p3, slice-p3 views)::

    u_collector.word[23].value[6]$_DFF_P_/SI       737.27 2010.53 -1273.25 (VIOLATED)
    u_core_reset.west_reset_pipe[1]$_DFF_P_/D      887.69  992.72  -105.04 (VIOLATED)
    u_parser.remaining[15]$_DFFE_PP_/D             884.80  923.81   -39.00 (VIOLATED)
    u_input_fifo.read_gray[3]$_DFF_P_/D            882.61  913.54   -30.93 (VIOLATED)

The first is a scan hop of over a millimetre between the two end columns,
timed in functional mode through the scan input pin. The second is the
relay register of the core reset on its way west, which the placer left in
the central channel. The parser and FIFO paths are logic of the west column.
Not yet run: repair of long wires, the clock trunk, the scan_en tree, routing.
