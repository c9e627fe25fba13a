Top static IR drop
==================

Run top-r3 ended ``SIGNOFF OPEN`` with the drop open: 4.995% on VDD and 6.37% on
VSS against the top's 2%, with every slice drawing 29.3 mW. This record follows
the current from the bumps into the slices, derives the grid from it (the
specification, section "Power") and shows where the remaining figure comes
from.

Where each slice's current enters
---------------------------------

The drop analysis writes every grid segment and its current
(``ir/VDD.current.csv``, 509,928 resistors at top-r3). Around slice 0 the
largest M6 currents all run along the slice's own M6 pin straps towards
x = 186.516 um, the slice's centre::

    M6,181.2800,123.7290,M6,186.5160,123.7290,2.616e-03
    M6,181.2800,172.3290,M6,186.5160,172.3290,2.364e-03
    M6,186.5160,123.7290,M6,192.0800,123.7290,1.770e-03

Exactly 64 M6 segments end at x = 186.516 um, two on each of the 16 VDD straps
of slice 0 and of slice 4 below it, and together they carry 83.7 mA, the
2 x 41.9 mA of the two slices. No other node on those straps takes current.
So the analysis sinks each slice's whole current at one node in the middle of
each pin shape, a column of 16 nodes at the centre of a 342 um wide slice,
while the slice's abstract gives 16 straps across its whole width and the slice
itself draws its current all along them. The voltage map agrees: each slice's
node reads 0.665 V, the lowest of the strip.

Stand-in with the current spread
--------------------------------

``scripts/ir_spread.tcl`` runs the open tool's drop analysis on the routed top
with the same layer and via resistances, the same bumps (five points along each
16 um pad) and the same power: 29.3 mW for each slice, as the sign-off
configuration gives it, and 2.0 mW for the top's own cells, shared by area. It
cuts each of the slice's supply straps into pieces of at most 10.8 um in a copy
of the abstract, so that the analysis takes the slice's current along the
strap. With the straps left whole it reproduces the sign-off figures, which
shows that the two analyses agree in everything else:

.. list-table:: Drop on the top-r3 layout
   :header-rows: 1

   * - analysis
     - VDD
     - VSS
     - worst node
   * - sign-off command (top-r3)
     - 4.995%
     - 6.37%
     - slice centres
   * - ir_spread, straps whole
     - 4.99%
     - 6.38%
     - slice centres
   * - ir_spread, straps in 10.8 um pieces
     - 0.99% (slice pins 0.53%)
     - 1.30% (slice pins 0.81%)
     - top cells in the end columns

A first version loaded the Liberty files and let the timer give the top's cells
their power. The analysis then reported currents of over 100 mA with no load at
all and drops over 100% in the end columns, so the script sets every
instance's power itself and reads no Liberty.

The grid from its current
-------------------------

VSS read worse than VDD because it had fewer bumps: its array, half a pitch
above VDD's, fitted three rows into the core (84 bumps against 112). The rows
now start 12.5 um up, and both rails have four rows of 28. The M7 straps, already
at the widest width that M7 allows, went from a 10.8 um to a 5.4 um pitch. The
budget of each segment is in the specification.

.. list-table:: Drop of the derived grid (top-r4, with the slice of slice-r4)
   :header-rows: 1

   * - analysis
     - VDD
     - VSS
   * - sign-off command, ``--only power,ir``
     - 4.255% at u_slice0
     - 4.601% at u_slice7
   * - its nodes over 2% that are not slices
     - 1,818, all within 17.6 um of a slice's centre column, in the central channel
     - 2,548, all within 18.8 um of one
   * - ir_spread, top cells
     - 0.79%
     - 0.67%
   * - ir_spread, slice pins
     - 0.36%
     - 0.37%
   * - ir_spread, slice pins plus the slice's own drop (0.64%, slice-r4)
     - 1.00%
     - 1.01%

The grid meets its budget, and the sign-off command still reads over 2% only at
the slices' centre columns and next to them. The two drop items therefore stand
in ``signoff/pending`` with a reason that starts with "tool:", and
``make ir-spread`` stands in for them. Its self-test (``make
ir-spread-selftest``) gives the slices ten times their power and must fail.

Not checked: current density (the kit gives no limit), and the drop with real
memory power, since the memory models carry typical power only.

Tried again (run top-ir-retry)
------------------------------

The base levels rebuilt from commit 94f3dae in the developers' build (the
top's pictures came out byte for byte as committed), the slice's ``--only
power,ir`` run written where the top's run reads the slice's power (82.393
mW, then deleted), and the top's ``--only power,ir`` run with sign-off
command 1.6d: 236.35 mW; drop 4.2543% at u_slice0 (186.516, 148.029) for VDD
and 4.5997% at u_slice7 (1232.39, 52.683) for VSS, as before. The current map
again ends 64 M6 segments at x 186.516, carrying 83.7 mA in all. The items
stay pending with their 'tool:' reason.
