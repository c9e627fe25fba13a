ECO machinery on the slice, tried with a scratch change
=======================================================

Each late change lands on the routed slice as a layout variant of its own.
ECO 1 starts from the routed base (variant ``eco1``), and ECO 2 from the
routed ECO 1 (variant ``eco2``, the ECO revision). The RTL, constraints and
base flow stay frozen. ``make`` copies the project to ``build/eco/eco1`` or
``build/eco/eco``, applies the patches from ``eco/`` there, writes the
revision's design description, and synthesizes the copy with the base
synthesis script and options, the arbiter and rounders kept as hierarchy.

This record is of a trial with a **scratch change**, kept outside the
repository and given with ``ECO_PATCH_DIR``. The scratch change is not
ECO 1 and not ECO 2. It only exercises the scripts: a new register per lane
and bank, changed grant logic and a changed rounder. The real patches had
not arrived, and nothing in this record was run on them.

How a change lands
------------------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``eco-rtl-eco1``, ``eco-rtl-eco``
     - patched copy of the project and its design description
   * - ``synth-slice-eco1``, ``synth-slice-eco``
     - synthesis of the patched copy, as for the base
   * - ``eco1-slice``, ``eco2-slice``
     - ECO script, final report, GDS merge, figures and scan chains
   * - ``equiv-slice-eco1``, ``equiv-slice-eco``
     - routed variant against its patched RTL
   * - ``signoff-slice-eco1``, ``signoff-slice-eco``
     - whole sign-off of each revision (not run in this trial)
   * - ``equiv-slice-eco-selftest``, ``eco-figures-selftest``
     - the equivalence and grid checks on bad inputs

The ECO script (``flow/ssb_slice/eco/eco.tcl``) reads the routed source and
its parasitics and writes its start state: every cell with its master and
place, every net with its pins and wire, and every shape of the power grid.
The functional patch then takes the new netlist in. The tool keeps every
net that it can prove equal to a signal of the new netlist and brings in
gates only for what differs, so register names must match and gate and net
names need not. New flops become scan flops, hang on the nearest leaf of
their own clock tree (the free register tree, or the tree below their
module's clock gate) and go into the chain right behind the nearest scan
flop. Dead gates go with the patch. Only added and resized cells are placed,
with every other cell locked, in room cleared of fillers a few microns
around them. The nets whose pins changed lose their wires and are routed by
an incremental global route and a detailed route. Setup and hold are then
repaired on extracted wires. Setup repair may size and buffer any gate on a
failing path but registers, macros and the clock tree, and hold repair
works on the changed nets alone. Fill, supplies and the flow's final report
and GDS merge end the run.

The scratch change
------------------

Scratch ECO 1 gives each bank arbiter a register per lane that holds
"requested and refused last cycle", and grants such lanes before the
others, lowest-numbered first (16 new flops a slice). Scratch ECO 2 rounds
half to even::

    wire halfway = product[8] & ~|product[7:0];
    wire up = product[8] & (~halfway | product[9]);
    assign rounded = product[22:9] + {13'd0, up};

Results
-------

The figures below are of the last runs, on the base as routed again with
the flow of commit 5f169ba (chains in clock-leaf order, the kit's
hold-delay cells free for repair). The variants of the earlier base had gone with it, because
a new base flow empties the slice's flow folder, and they were made again
from the new base with the same commands. Both variants routed with no
violation left by the router and passed the equivalence check (exit code 0 of the equivalence checker,
``make equiv-slice-eco1`` and ``make equiv-slice-eco``). Our own figures
compare each variant with its start (the place-and-route tool's timer on
extracted wires, setup at SS, hold at FF). The sign-off figures come from ``signoff run
signoff/ssb_slice_eco1.toml --only frozen,equiv,slack -j 4`` and the same
for ``ssb_slice_eco.toml``, both against the routed base.

.. list-table:: Scratch trial
   :header-rows: 1

   * - figure
     - scratch ECO 1 on the base
     - scratch ECO 2 on ECO 1
     - both on the base, sign-off
   * - cells added
     - 99 (16 flops; sign-off 99)
     - 233 (40 flops)
     - 332
   * - cells removed
     - 15 (sign-off 15)
     - 5
     - 20
   * - cells resized
     - 35 (sign-off 35)
     - 4
     - 39
   * - cells moved
     - 1 (sign-off 1)
     - 3
     - 4
   * - nets rerouted
     - 230 (sign-off 244)
     - 514
     - 760
   * - setup slack, before and after (ps)
     - +19.9 (slice-r4 base), +4.6 (sign-off after +20.0)
     - +4.6, +2.6
     - +8.0 after
   * - hold slack, before and after (ps)
     - +10.1, +10.1 (sign-off after +9.7)
     - +10.1, +10.1
     - +9.7 after
   * - power grid shapes changed
     - 0 of 81,816
     - 0 of 81,816
     - not judged by sign-off
   * - scan chains 0 and 1 (flops)
     - 4,376 and 4,393
     - 4,406 and 4,403
     - base: 4,376 and 4,377

The sign-off runs ended in ``PASS`` on frozen, equiv and slack for both
configurations. The frozen exceptions were matched to these runs: on the
earlier base, ``frozen`` had failed once on a rounder gate that the setup
repair resized and the placer shifted by 0.65 um, and once on two names
that matched no change. Sign-off's slack of the rebuilt base itself was not
measured here. The scan shift run takes the new chain lengths above from
``chains.txt`` in each variant's results, which also gives their polarity
(chain 1 inverts). All 16 new flops of scratch ECO 1 went into chain 1,
and the 40 of scratch ECO 2 into both.

In scratch ECO 1, 36 of 36,767 inputs of registers, macros and ports got
another signal, 15 cells went and 98 came with the patch. The script's own
log::

    new flops: 16 on clock leaves and scan chains
    patch: 98 cells added or changed, 425 fillers taken out for them
    patch repaired: 99 cells added or changed
    patch routed: 166 nets with changed pins, setup -75.1 ps, hold 10.1 ps
    repair round 1: 134 cells added or changed in all, setup 4.7 ps, hold 10.1 ps

What we changed on the way
--------------------------

The first patch, with the synthesized netlist as it is, turned all 8,753 scan
flops back into plain flops and removed the scan enable tree and the chains'
hold buffers (4,265 cells gone, the wires of 17,514 nets cut), because the
netlist has no scan. The script now writes a scan-ready copy in which every
flop of the base is its scan master with ``scan_en`` and its old chain
neighbour, and the patch then touched only the changed cones (18 cells
gone and 101 come on the earlier base).

On the earlier base, scratch ECO 1 missed setup by 330.6 ps after the
patch. The new grant nets fan out to every data select (36 and 38 loads)
and the patch drove them with ``INVx1`` polarity inverters, where the
base's repair had buffered them. Repair on extracted wires then added 191
buffers, and with cell moves allowed it also moved 159 cells of the base.
The script now runs a design repair and a sizing pass on the patch's own
cells and nets before routing (the miss fell to 44.3 ps), sizes first in
the setup repair, and passes the place-and-route tool's option that keeps
its repair from moving cells (see the tools' README). That took cells
added from 297 to 105 on the earlier base. On the rebuilt base two flops of
a lane queue still moved, though they were locked at every legalization
(which step shifted them was not traced). Every unchanged cell now goes
back to its start place before the changed cells are legalized, and no
register of the base moves.

What failed or is open
----------------------

* The scratch change breaks the budget: both together add 332 cells
  against 300. Most of scratch ECO 2 comes from the product's low bits. The
  base synthesis dropped ``product_cos_low[4:0]`` and ``product_sin_low[4:0]``
  of every lane (40 flops), because the rounder did not read
  ``product[7:0]``. Any rounding that looks at those bits brings them back
  with their adders and flops. The real ECO 2 will meet the same unless its
  RTL forms the sticky bit before the product registers.
* The patch adds inverters where it takes a base net of the other polarity:
  35 in scratch ECO 1 and 91 in scratch ECO 2. No step merges them yet.
* Setup after scratch ECO 1 is +4.6 ps by our figure and +20.0 ps by
  sign-off, whose timer reads the changed paths differently. Our repair
  stops once the changed paths meet, so by our figure most of the base's
  margin (+19.9 ps on slice-r4 by our timer) is spent. On the earlier
  base, hold ended at +7.0 ps in sign-off, inside the 10 ps margin that
  the base flow keeps, and hold repair reported ends left within the
  margin.
* The frozen exceptions of both sign-off configurations follow this trial.
  Sign-off fails a name that matches no change, so they must be matched
  again to the runs of the real patches.
* Sign-off's frozen check compares layers wire by wire, and the grid shares
  M1, M2, M5 and M6 with signal wires, so the grid is held by our own
  figures alone. ``make eco-figures-selftest`` shows them failing on a
  start state with one grid shape more than the layout.
* Not run: the whole sign-off of either revision, the bench and gate-level
  simulation of the ECO revisions (the cases expect the base's rounding
  unless a patch brings new ones), the scan shift run on the variants, and
  the goals check (``cells_added`` 332 is over its bound of 300 as
  measured above).
