Runs
====

One row a run that reached a stage worth judging. Slack and hold are at the
slow corner (SS, 0.63 V, 100 C) with the constraints' derates and
uncertainty, with ideal clocks and placement parasitics unless the stage says
otherwise. Overflow is the global router's estimate over the placed design.
Area is the placer's design area (cells, taps and macros). DRC is not run
before detailed routing, so that column stays empty until then.

A routed slice is judged differently. Its slack and hold are sign-off's,
with extracted wires, setup at the slow corner and hold at the fast one (FF,
0.77 V, 25 C), and a layout that was not signed off shows the flow's figures
at global routing instead. Its overflow is that of its own global routing,
and its DRC column counts the markers that sign-off judges, or the router's
own count where there was no sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - slice-p1
     - slice
     - first complete slice
     - global placement
     - -38.7
     - -318.7
     - +1.8
     - not run
     -
     - 13,709
     - "Slice placement"
   * - slice-p2
     - slice
     - queue and walker changes
     - global placement
     - -7.0
     - -11.3
     - +1.2
     - 2 tracks
     -
     - not kept
     - "Slice placement"
   * - slice-p3
     - slice
     - commit 4e9e314
     - global placement
     - -4.3
     - -4.3
     - +5.4
     - 8 tracks, none above capacity
     -
     - 13,642
     - "Slice placement"
   * - slice-r1
     - slice
     - commit 4e9e314
     - GDS, sign-off (electrical and drop failed)
     - +35.9
     - 0
     - +5.0
     - 0
     - 0
     - 14,178
     - "Slice from placement to GDS"
   * - slice-r2
     - slice
     - commit 4e9e314
     - GDS, flow reports only
     - +12.0
     - 0
     - +10.0
     - 1 track on M2
     - 0
     - not kept
     - "Slice from placement to GDS"
   * - slice-r3
     - slice
     - commit 4e9e314
     - GDS, SIGNOFF PASS
     - +30.2
     - 0
     - +7.8
     - 0
     - 0
     - 14,230
     - "Slice from placement to GDS"
   * - top-p1
     - top
     - commit 4e9e314, slice-p2 views
     - global placement
     - -3,250
     - -183,182
     - not kept
     - not kept
     -
     - not kept
     - "Top placement"
   * - top-p2
     - top
     - commit 4e9e314, slice-p2 views
     - global placement
     - -3,140
     - -4,276
     - +10.2
     - 0.099 (placer)
     -
     - not kept
     - "Top placement"
   * - top-p3
     - top
     - commit 4e9e314, slice-p3 views
     - global placement
     - -2,426
     - -3,998
     - +14.9
     - not run
     -
     - 242,322
     - "Top placement"
   * - top-p4
     - top
     - commit 4e9e314, slice-p3 views
     - global placement
     - -5,314
     - -8,786
     - +11.7
     - not run
     -
     - 242,328
     - "Top from placement to GDS"
   * - top-r1
     - top
     - commit 4e9e314, routed slice views
     - GDS, sign-off stopped in drc
     - +49.2 (extracted)
     - 0
     - +6.2 (fast)
     - 0
     - 0 (router)
     - not kept
     - "Top from placement to GDS"
   * - top-r2
     - top
     - commit 4e9e314, routed slice views
     - GDS and sign-off
     - +122.2 (extracted)
     - 0
     - +3.4 (fast)
     - 0
     - 0 (router)
     - 242,973
     - "Top from placement to GDS"
   * - top-r3
     - top
     - the top-r2 layout, slice signed off again on its GDS
     - sign-off, SIGNOFF OPEN (ir)
     - +125.0 (sign-off)
     - 0
     - +4.2 (sign-off, fast)
     - 0
     - 0 (router), drc clean
     - 242,973
     - "Top from placement to GDS"
   * - slice-r4
     - slice
     - commit 4e9e314, hold at its causes
     - GDS, SIGNOFF PASS
     - +28.6
     - 0
     - +9.7
     - 2 tracks (global), 0 after routing
     - 0
     - 13,845
     - "Hold repair at its causes"
   * - top-r4
     - top
     - commit 4e9e314, slice-r4 views
     - sign-off, SIGNOFF FAIL (electrical), OPEN (ir)
     - +72.8 (sign-off)
     - 0
     - +6.2 (sign-off, fast)
     - 1 track (global), 0 after routing
     - 0
     - 242,620
     - "Hold repair at its causes"
   * - slice-r5
     - slice
     - commit 4e9e314, output port buffers x4
     - GDS, SIGNOFF PASS (release bars)
     - +38.0
     - 0
     - +10.0
     - 13 tracks (global), 0 after routing
     - 0
     - 13,844
     - "Hold repair at its causes"
   * - top-r5
     - top
     - commit 4e9e314, slice-r5 views
     - GDS, release run: all but ir pass (ir pending)
     - +107.2 (sign-off)
     - 0
     - +9.1 (sign-off, fast)
     - 1 track (global), 0 after routing
     - 0
     - 242,602
     - "Hold repair at its causes"
   * - slice-eco1
     - slice
     - ECO 1 on slice-r5
     - ECO layout, equivalence, SIGNOFF PASS (release run of 1.0.1)
     - +19.4 (sign-off)
     - 0
     - +10.0 (sign-off, fast)
     - 0 after routing
     - 0
     - not measured
     - "The two late changes on the routed slice", runs/ssb_slice_eco1_signoff.txt
   * - slice-eco2
     - slice
     - ECO 2 on slice-eco1
     - ECO layout, equivalence, SIGNOFF PASS (release bars, and again in the
       release run of 1.0.1)
     - +19.9 (sign-off)
     - 0
     - +10.0 (sign-off, fast)
     - 0 after routing
     - 0
     - not measured
     - "The two late changes on the routed slice", runs/ssb_slice_eco_signoff.txt
   * - top-eco
     - top
     - top-r5 with slice-eco2 (views and GDS)
     - GDS merged again, SIGNOFF OPEN (the drop, pending); with the release
       bars it fails on the drop alone
     - +107.2 (sign-off)
     - 0
     - +9.1 (sign-off, fast)
     - as top-r5
     - 0
     - as top-r5
     - runs/ssb_top_eco_signoff.txt

   * - grade-0
     - slice
     - slice-r5 timed at 869 ps (1.15 GHz grade)
     - timing only, sign-off's slack, electrical and clock checks
     - -36.0 (sign-off)
     - -808.1
     - +10.0 (sign-off, fast)
     - as slice-r5
     - as slice-r5
     - as slice-r5
     - "Speed grade 1.15 GHz"
   * - grade-0
     - top
     - top-r5 timed at 869 ps on slice-r5's views
     - timing only; fails on the slice view's minimum period
     - +33.2 (sign-off)
     - 0
     - +9.1 (sign-off, fast)
     - as top-r5
     - as top-r5
     - as top-r5
     - "Speed grade 1.15 GHz"
   * - fast-r1
     - slice
     - commit 4e9e314 at 869 ps, synthesized for 869 ps
     - GDS, SIGNOFF PASS
     - +24.3 (sign-off)
     - 0
     - +9.3 (sign-off, fast)
     - 0 after routing
     - 0
     - 13,846
     - "Speed grade 1.15 GHz"
   * - fast-r1
     - top
     - commit 4e9e314 at 869 ps, fast-r1 slice views
     - GDS merged, 28 checks pass, the drop fails (pending, 'tool:')
     - +41.7 (sign-off)
     - 0
     - +6.5 (sign-off, fast)
     - 0 after routing
     - 0
     - 242,602
     - "Speed grade 1.15 GHz"
   * - fast-eco1
     - slice
     - ECO 1 on fast-r1 (1.15 GHz grade)
     - ECO layout, equivalence; first sign-off run: 29 checks pass, record
       without its row; SIGNOFF PASS in the release run of 1.2
     - +24.3 (sign-off)
     - 0
     - +9.3 (sign-off, fast)
     - 0 after routing
     - 0
     - as fast-r1
     - runs/grade_eco.rst, runs/ssb_slice_fast_eco1_signoff.txt
   * - fast-eco2
     - slice
     - ECO 2 on fast-eco1 (the grade's ECO revision)
     - ECO layout, equivalence; first sign-off run: 29 checks pass, record
       without its row; SIGNOFF PASS in the release run of 1.2
     - +15.9 (sign-off)
     - 0
     - +9.3 (sign-off, fast)
     - 0 after routing
     - 0
     - as fast-r1
     - runs/grade_eco.rst, runs/ssb_slice_fast_eco_signoff.txt
   * - fast-eco2
     - top
     - fast-r1's top with the fast-eco2 slice (views and GDS)
     - GDS merged again; first sign-off run: 27 checks pass, the drop and
       levels fail; release run of 1.2: all but the drop (pending) pass
     - +41.7 (sign-off)
     - 0
     - +6.5 (sign-off, fast)
     - as fast-r1
     - 0
     - as fast-r1
     - runs/grade_eco.rst, runs/ssb_top_fast_eco_signoff.txt
   * - spare-t1
     - top
     - 4e9e314, stepping with spare cells (17 clusters, a flip-flop in each)
     - stopped in the tree stage: a chain hop's delay buffer cut the chain
       reordering short (runs/spare.rst)
     -
     -
     -
     -
     -
     -
     - runs/spare.rst
   * - spare-t2
     - top
     - as spare-t1, the chain reordering passing delay buffers
     - GDS; record run: setup +0.1 ps with 2,271 hold buffers (top-r5: 798),
       not adopted
     - +0.1 (sign-off)
     - 0
     - +10.3 (sign-off, fast)
     -
     - 
     -
     - runs/spare.rst
   * - spare-r1
     - slice
     - 4e9e314, stepping with spare cells (40 clusters)
     - GDS; sign-off run: 28 checks pass, record without its row (then
       written); SIGNOFF PASS in the clean run of make spare at 15a82a5
       and in the release run of 1.3 (94ff54e), also with the release bars
     - +24.8 (sign-off)
     - 0
     - +5.1 (sign-off, fast)
     - 0 after routing
     - 0
     - 5,865.9 (cells)
     - runs/spare.rst, runs/ssb_slice_spare_signoff.txt
   * - spare-r1
     - top
     - as spare-t2, no flip-flop in the channel's clusters
     - GDS; sign-off run: 27 checks pass, drc among them; ir failed (before
       the pending rows) and levels (the slice's run without its row);
       clean runs of make spare at 15a82a5 and 94ff54e: all but the drop
       (pending) pass; release bars in the release run of 1.3: FAIL on the
       drop alone
     - +78.3 (sign-off)
     - 0
     - +11.1 (sign-off, fast)
     - 0 after routing
     - 0
     - 2,174.2 (cells)
     - runs/spare.rst, runs/ssb_top_spare_signoff.txt
   * - spare-eco2
     - slice
     - ECO 2 alone on spare-r1, in metal and via layers
     - 0 cells added, removed, resized or moved, equivalence; sign-off run:
       28 checks pass, equiv failed on five unpaired sticky registers, then
       passed with the resynthesized netlist named after the spares;
       SIGNOFF PASS in the clean run of make spare at 15a82a5
     - +18.7 (sign-off)
     - 0
     - +5.3 (sign-off, fast)
     - 0 after routing
     - 0
     - as spare-r1
     - runs/spare.rst
   * - spare-eco2
     - top
     - spare-r1's top with the spare-eco2 slice (views and GDS)
     - GDS merged again; the figures' checks pass (8), the whole run stopped
       in drc; clean run of make spare at 15a82a5: all but the drop (pending) pass
     - +78.3 (sign-off)
     - 0
     - +11.1 (sign-off, fast)
     - as spare-r1
     - 0
     - as spare-r1
     - runs/spare.rst
   * - held-1
     - slice
     - ECO 2 on spare-r1, every changed net routed anew on M2 and M3 with the other wires held
     - routed, no router violation; ten layers still differ (old wires on M4 to M6 gone)
     - +13.3 (script)
     - 0
     - +2.3 (script, fast)
     - 0 after routing
     - 0 (router)
     - as spare-r1
     - runs/spare.rst
   * - held-2
     - slice
     - as held-1, nets that only gained pins keep their wires, joined at their nearest old pin
     - stopped in detailed routing: no access point on 11 pins shut in by their own held wire
     -
     -
     -
     -
     -
     - as spare-r1
     - runs/spare.rst
   * - held-3
     - slice
     - as held-2, joined at a port on the old wire's nearest M2 or M3 segment
     - four layers differ (M2, M3, V1, V2); sign-off's parasitics failed on 10
       nets whose branch was not joined; run stopped in drc
     - +12.9 (script)
     - 0
     - +2.3 (script, fast)
     - 0 after routing
     -
     - as spare-r1
     - runs/spare.rst
   * - held-4
     - slice
     - as held-3, the branch's stretches along the old wire left out
     - sign-off: 29 checks pass, routing failed on one V2 cut short (a via on an old via)
     - +17.5 (sign-off)
     - 0
     - +5.2 (sign-off, fast)
     - 0 after routing
     - 1
     - as spare-r1
     - runs/spare.rst
   * - spare-eco2h
     - slice
     - ECO 2 alone on spare-r1 in four masks: as held-4, vias on old vias left out
     - 0 cells added, removed, resized or moved, 292 nets rerouted, M2, M3,
       V1 and V2 changed, equivalence; SIGNOFF PASS in the working build and
       in the release run of 1.3 (94ff54e), also with the release bars
     - +17.5 (sign-off)
     - 0
     - +5.2 (sign-off, fast)
     - 0 after routing
     - 0
     - as spare-r1
     - runs/spare.rst, runs/ssb_slice_spare_eco2_signoff.txt
   * - spare-eco2h
     - top
     - spare-r1's top with the spare-eco2h slice (views and GDS)
     - GDS merged again; release run of 1.3: all but the drop (pending)
       pass, and with the release bars FAIL on the drop alone
     - +78.3 (sign-off)
     - 0
     - +11.1 (sign-off, fast)
     - as spare-r1
     - 0
     - as spare-r1
     - runs/spare.rst, runs/ssb_top_spare_eco2_signoff.txt
   * - top-ir-retry
     - top
     - base (4e9e314)
     - top-r5 rebuilt from 94f3dae, pictures byte for byte as committed;
       sign-off ``--only power,ir`` (1.6d): 236.35 mW, drop 4.2543% /
       4.5997%, pending ('tool:'), as before
     - not run
     - not run
     - not run
     - as top-r5
     - not run
     - as top-r5
     - runs/top_ir.rst

The release run of 1.0.1 (runs/release.rst) built slice-r5, top-r5,
slice-eco1, slice-eco2 and top-eco again from a clean checkout of commit
ca1b0a2, and every sign-off figure came out as recorded. The excerpts in
runs/ are that run's.

Synthesis counts, which set ``LANES``, are in "Slice synthesis and the lane count".
