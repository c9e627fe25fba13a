The flow's parasitics and timer against the sign-off run's
==========================================================

Flat timing, the hand-off's parasitics and the ECO's repair read the
parasitics that the flow extracts in its final report, and flat timing and
the ECO read them with the flow's timer. On the same routed slice these read
less setup slack than the sign-off run: the base slice (slice-r5) +33.5 ps
against +38.0 ps in OpenSTA, the ECO slice (slice-eco2) +6.5 against
+20.0 ps, and on the grade's slice (fast-r1) the bank's read-add-write loop
+5.3 ps flat against +46.2 ps in the slice's sign-off run. This record finds
the causes. It changes no layout: every figure below is of the released
databases slice-r5, slice-eco2 and fast-r1 with their tops.

The inputs of each table were made in this session's build with the
commands named beside them. For the base and ECO revisions the sign-off
run's parasitics and slack came from ``signoff run CONFIG --only
parasitics,slack`` (slices) and ``--only slack`` and ``--only parasitics``
(tops), each in a folder of its own; they give the released figures
(base slice setup +38.04 ps, hold +10.01 ps; ECO slice +19.95 ps; both tops
+107.2 ps). The grade's are from its release run's folders (fast-r1).

Two extractions of one layout
-----------------------------

Both extractions read the same routed database with the kit's extraction
rules and one process corner. The flow's is the router's own extraction in
the flow's final report, after the platform's RC script, which also gives the
cut layers their resistance. The sign-off run's parasitics script (in the
run's folder, ``parasitics/SS.tcl``) sets the same cut resistances on the
technology and calls OpenROAD's extraction. Its one file serves every corner.

``make extraction-compare`` (``scripts/spef_compare.py``) sets the two files
side by side, net by net. Ratios are the sign-off run's figure over the
flow's; C is each net's total capacitance, coupling included.

.. list-table:: Routed slices, the sign-off run's parasitics over the flow's
   :header-rows: 1

   * - slice
     - nets
     - median C ratio, nets with a macro pin
     - median C ratio, other nets
     - total C, flow / sign-off (pF)
     - median R ratio
   * - base (slice-r5)
     - 34,456
     - 0.953
     - 0.852
     - 55.76 / 51.66
     - 1.020
   * - ECO revision (slice-eco2)
     - 34,598
     - 0.953
     - 0.852
     - 55.97 / 51.85
     - 1.020
   * - grade (fast-r1)
     - 34,076
     - 0.953
     - 0.851
     - 55.70 / 51.65
     - 1.019
   * - stepping with spare cells (spare-r1), sign-off command 1.6d
     - 35,008
     - 0.950
     - 0.853
     - 57.49 / 53.27
     - 1.019

The last row tried the 'tool:' finding again (``make STEPPING=spare
extraction-compare`` on the working build's stepping and its sign-off run of
1.6d): the sign-off run's extraction still reads 15% less on the median net
away from the macros.

The flow reads 8% more capacitance in all and 17% more on the median net
away from the macros. Resistance agrees within 2%, cuts included; that
difference was not traced further. Coupling that each file keeps as coupling
differs too (17.4 pF in the flow's file, 25.7 pF in the sign-off run's, on
the grade slice): the flow grounds more of it, which changes no total.

Where the capacitance differs
-----------------------------

``make extraction-probe`` extracts five small layouts of a 40 um wire
(``scripts/extraction_probe.py``) with both extractions, each as the flow's
final report and the sign-off run call it. The rules' figure is that of a
lone wire: twice the fringe term of the layer's table over substrate at its
farthest distance, times 40 um.

.. list-table:: One wire, total capacitance (fF), ``make extraction-probe``
   :header-rows: 1

   * - case
     - rules, lone wire
     - flow's extraction
     - OpenROAD's extraction
   * - M4, alone
     - 2.675
     - 2.690
     - 2.677
   * - M4, beside a second M4 wire on the next track (each)
     - 2.675
     - 6.279
     - 6.250
   * - M2, alone
     - 2.505
     - 2.519
     - 2.506
   * - M2 over a row of 36 DFFHQNx1 flip-flops
     - 2.505
     - 3.348
     - 2.506
   * - M5 across a fakeregfile_64x64 (obstructions on M1 to M4)
     - 2.670
     - 2.685
     - 2.672

On wires alone and side by side the two extractions agree within 0.6%, and
both read the rules' table as written. Over standard cells they part: the
flow's extraction counts the cells' own M1 (their pins and obstructions)
below an M2 wire, 34% more here, while OpenROAD's extraction reads the wire
as if nothing lay below it, the same 2.506 fF as with no cells at all. The
rules' table for M2 over a full M1 plane gives 3.94 fF for this wire, so the
flow's figure, with M1 under part of the wire, lies where the metal puts it.
Neither extraction counts a macro's obstructions.

In the slice almost every signal wire on M2 and M3 runs over cells, which is
why the nets away from the macros differ most (median 17%), and nets with a
pin on a macro, whose long wires cross the macros and the channels, least
(5%). The difference is the sign-off command's: its extraction does not see
the metal inside the cells. It is listed as a finding with a 'tool:' reason
(README, open items); it makes no check fail, so it has no pending row. The
flow's extraction is kept: it counts the metal that is there. Flat timing on
it is the stand-in, and must pass.

On the nets of one path the pattern shows by layer. The ECO revision's worst
path (the lane queue's read pointer through the ECO's grant logic, 17 nets)
reads 57.9 fF of wire in the flow's extraction and 53.7 fF in the sign-off
run's (+7.9%). Nets that run mostly on M2 and M3, over the cells, differ
most, and nets that run mostly on M4 to M6 least; resistance is 0.8 to 3.0%
higher in the sign-off run's file on every net, cuts included. Each net's
capacitance is from ``scripts/spef_compare.py`` (``make extraction-compare
EXTRACTION_NETS=...``), its routed length by layer and its vias by cut from
``scripts/net_layers.py`` on the slice's routed DEF.

.. list-table:: Nets of the ECO revision's worst path (slice-eco2), wire only
   :header-rows: 1

   * - net
     - flow / sign-off C (fF)
     - difference
     - routed length (um) and vias
   * - ``_12580_``
     - 0.044 / 0.030
     - +46.7%
     - M2 0.04, M3 0.13; 2 V1, 2 V2
   * - ``_12822_``
     - 0.569 / 0.447
     - +27.3%
     - M2 0.72, M3 0.84, M4 0.94; 3 V1, 3 V2, 2 V3
   * - ``_14463_``
     - 0.303 / 0.245
     - +23.7%
     - M2 0.77, M3 0.85; 5 V1, 4 V2
   * - ``_12584_``
     - 3.698 / 3.044
     - +21.5%
     - M2 8.35, M3 2.32, M4 13.03; 4 V1, 7 V2, 4 V3
   * - ``eco_net5214``
     - 0.871 / 0.745
     - +16.9%
     - M2 3.06, M3 2.12; 7 V1, 8 V2
   * - ``_12557_``
     - 0.833 / 0.737
     - +13.0%
     - M2 2.70, M3 1.66; 9 V1, 9 V2
   * - ``eco_net5212``
     - 9.196 / 8.227
     - +11.8%
     - M2 3.47, M3 12.69, M4 13.31, M5 16.60, M6 8.88; 139 vias
   * - ``net1975``
     - 9.887 / 8.996
     - +9.9%
     - M2 3.93, M3 15.63, M4 28.62, M5 12.38; 86 vias
   * - ``_12563_``
     - 4.107 / 3.759
     - +9.3%
     - M2 2.99, M3 0.72, M4 19.48; 4 V1, 8 V2, 6 V3
   * - ``net1976``
     - 9.263 / 9.001
     - +2.9%
     - M2 4.14, M3 11.38, M4 16.62, M5 7.86, M6 14.88; 89 vias
   * - ``_14462_``
     - 15.317 / 15.010
     - +2.0%
     - M2 9.50, M3 1.28, M4 32.29, M5 6.91, M6 40.61; 27 vias

The six nets not shown lie between +7.2% and +17.9%.

Where the slack differs
-----------------------

``make slice-readings`` times each routed slice alone at SS in the
functional mode in three readings and on both files: the flow's timer as the
flow's repair reads gates, the same timer with each arc alone from its
Liberty table ("plain", ``PLAIN_ARCS_SCRIPT``), and OpenSTA as the hand-off
check runs it. Each line gives the worst setup slack and the worst path of
the bank loop (ps).

.. list-table:: Slices alone at SS, worst slack / worst bank-loop slack (ps)
   :header-rows: 1

   * - reading, parasitics
     - base (slice-r5)
     - ECO revision (slice-eco2)
     - grade (fast-r1)
   * - flow's timer, flow's extraction
     - +33.18 / +34.93
     - +4.74 / +34.93
     - +16.72 / +16.72
   * - plain, flow's extraction
     - +33.44 / +53.22
     - +6.59 / +53.22
     - +17.67 / +43.86
   * - OpenSTA, flow's extraction
     - +33.49 / +53.26
     - +6.49 / +53.26
     - +17.71 / +43.88
   * - flow's timer, sign-off run's extraction
     - +37.73 / +37.90
     - +18.15 / +37.90
     - +19.95 / +19.95
   * - plain, sign-off run's extraction
     - +38.00 / +56.39
     - +20.06 / +56.39
     - +24.21 / +46.22
   * - OpenSTA, sign-off run's extraction (the sign-off run's figure)
     - +38.04 / +56.41
     - +19.95 / +56.41
     - +24.25 / +46.24

Two causes, and no third:

* The timer. By default the flow's timer times the inputs of a gate that
  carry one signal as switching together, and adds delay for it. The bank
  loop's adder chains are made of full adders and majority gates whose inputs
  all come from one register file read, so each such stage gains about 8 ps
  (the first full adder of the grade's worst loop path: the table's 23.26 ps,
  plus 7.96 ps and 13.0 ps of slew for its inputs switching together; the
  timer's report is in the tools' notes). OpenSTA, which the sign-off command
  runs, times each arc alone. On the grade slice this is 26.3 ps of the
  loop's gap (+19.95 against +46.22 ps on the same file), and 18.5 ps on the
  base's loop. In the plain reading the flow's timer equals OpenSTA within
  0.12 ps on either file.
* The extraction, as above. It costs every path a little: 2.4 ps on the
  grade's loop and 6.5 ps on its worst path, 4.5 ps on the base's worst path,
  and 13.5 ps on the ECO revision's worst path, the lane queue's read pointer
  through the ECO's new grant logic, whose stages drive 16 to 25 fF each.
* The flat context adds nothing of its own: flat, in the plain reading on the
  sign-off runs' parasitics of both levels, each class reads as in the
  level's own sign-off run (table below).

Neither the flow's extraction nor its timer is at fault in its own terms, so
neither changes, and no released database is rebuilt; the ECO's repair keeps
reading the flow's extraction with the flow's timer, the more cautious of the
readings. Flat timing now runs both readings and needs both to pass.

Flat timing by class, before and after
--------------------------------------

Setup at SS in the functional mode, flat across both levels, worst slack of
each class within 100 ps of failing (``make endpoint-classes-flat``, and
``make eco-endpoint-classes-flat`` for the ECO revision; ``ENDPOINT_READING``
flow or plain). "Before" is flat timing as released, the flow's timer on the
flow's extraction; "after" adds the plain reading, which flat timing now
also runs; the last column takes both levels' parasitics from their
sign-off runs (``CHECK_SLICE_SPEF``, ``CHECK_TOP_SPEF``), for comparison only.

.. list-table:: Base (slice-r5 in top-r5), ps
   :header-rows: 1

   * - class
     - flow's timer, flow's extraction (before)
     - plain, flow's extraction (after)
     - plain, sign-off runs' extraction
   * - lane multipliers
     - +33.2
     - +33.4
     - +38.0
   * - walker and lane queues
     - +44.7
     - +45.1
     - +55.6
   * - bank add and forward loop
     - +34.9
     - +53.2
     - +56.4
   * - lanes, other
     - +74.3
     - +74.3
     - +82.2
   * - top ports
     - +96.5
     - +97.1
     - (over 100)
   * - all
     - +33.2
     - +33.4
     - +38.0

.. list-table:: ECO revision (slice-eco2 in top-eco), ps
   :header-rows: 1

   * - class
     - flow's timer, flow's extraction (before)
     - plain, flow's extraction (after)
     - plain, sign-off runs' extraction
   * - walker and lane queues
     - +4.7
     - +6.6
     - +20.1
   * - lane multipliers
     - +26.0
     - +26.0
     - +30.2
   * - bank add and forward loop
     - +34.9
     - +53.2
     - +56.4
   * - crossbar arbitration
     - +42.2
     - +42.5
     - +55.8
   * - lanes, other
     - +74.3
     - +74.3
     - +82.2
   * - top ports
     - +96.5
     - +97.1
     - (over 100)
   * - all
     - +4.7
     - +6.6
     - +20.1

.. list-table:: Grade (fast-r1), ps
   :header-rows: 1

   * - class
     - flow's timer, flow's extraction (before)
     - plain, flow's extraction (after)
     - plain, sign-off runs' extraction
   * - bank add and forward loop
     - +5.3
     - +43.9
     - +46.2
   * - lane multipliers
     - +17.7
     - +17.7
     - +24.2
   * - top ports
     - +32.7
     - +32.7
     - +30.2
   * - lanes, other
     - +34.2
     - +34.4
     - +40.9
   * - slice to top hops
     - +61.9
     - +61.9
     - +74.0
   * - walker and lane queues
     - +67.8
     - +72.7
     - +82.1
   * - top's own paths
     - +99.0
     - +99.0
     - +82.2
   * - kernel memory control
     - +85.2
     - +85.8
     - +91.2
   * - all
     - +5.3
     - +17.7
     - +24.2

In the last column the grade's slice classes lie within 0.1 ps of the same
classes of its slice's sign-off run (runs/grade.rst: multipliers +24.3, bank
loop +46.2, other lanes +40.8, walker and queues +82.2, kernel memory control
+91.2 ps), and each revision's worst slice path within 0.2 ps of its slice's
sign-off slack (base +38.0, ECO +20.1 against +19.95 ps). Top ports and the
top's own paths differ, because the top's sign-off run times the slices by
their views.

Flat timing's own results (``make flat-timing``, both modes and corners,
both readings) are in runs/own_checks.rst; every hold slack is the same in
both readings within 0.2 ps.
