Runs
====

One row a run that reached a stage worth judging. Slack and hold are at the
slow corner (SS, 0.63 V, 100 C) with the constraints' derates and
uncertainty, with ideal clocks and placement parasitics unless the stage says
otherwise. Overflow is the global router's estimate over the placed design.
Area is the placer's design area (cells, taps and macros). DRC is not run
before detailed routing, so that column stays empty until then.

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
     - :doc:`slice_place`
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
     - :doc:`slice_place`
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
     - :doc:`slice_place`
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
     - :doc:`top_place`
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
     - :doc:`top_place`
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
     - :doc:`top_place`

Synthesis counts, which set ``LANES``, are in :doc:`slice_synthesis`.
