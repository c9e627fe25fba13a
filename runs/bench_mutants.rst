Mutant checks with the queue-filling case
=========================================

The slice's mutant check at commit 4e4a6ce left three survivors of its draw:
bit 2 of a lane's queue credit in the walker, and the read enable of two banks
held on. The bench then had no run in which a lane queue fills, and the read
enable shows only at the register file's pins. We added the case
``queue_fill`` to ``+test=conflicts`` (commits 70da582 and edf0f94) and ran both
levels' bench and mutant checks with that bench, RTL unchanged at 4e9e314.

The credit mutant is mutant 18 of the slice's draw::

    18,all,caught,test=conflicts,"rtl/ssb_walker.v:168: bit 2 of 'credit - {3'd0, read_lanes[k]}' inverted ..., in the logic of u_walker.g_lane[0].credit"
    BENCH FAIL at 47593.410 ns: paced train 0: FRAME 8 came 1493.1 core cycles after the one before, the model gives 1485
    BENCH FAIL at 47593.410 ns: paced train 0: 8 frames took 11923.6 core cycles, the model gives 11880

Its results stay right, and only the paced train of ``queue_fill`` shows it.
The bench of commit 2543653, built against the same mutated slice, passes
``+test=conflicts`` with it on, so the new case is what catches it.

.. list-table::
   :header-rows: 1

   * - check
     - bench of 2543653
     - bench of edf0f94
   * - slice, all modules
     - 28 of 30 (run at 4e4a6ce, not repeated)
     - 29 of 30
   * - slice, control logic
     - 19 of 20 (run at 4e4a6ce, not repeated)
     - 19 of 20
   * - top, all modules
     - 30 of 30 (run at 98b8d5d)
     - 30 of 30, 1 more proved equivalent
   * - top, control logic
     - 19 of 20 (run at 98b8d5d)
     - 19 of 20

The slice's survivors are mutants 25 and 100, ``request_update`` stuck at 1 in
``request_update | request_read`` of banks 0 and 1, which holds the register
file's read enable on. The sign-off command's design check refuses a bench that
binds into the design (``bench/inside: ... bind fakeregfile_64x64``), so the
probes that catch it run beside the sign-off bench in ``make bank-probes``. All
twelve runs pass there on the RTL, each with 998 settled cycles checked, and
the RTL with that read enable held on fails ``+test=last_frame`` with 31,936
register file reads in those cycles while the bench alone passes it. The top's
survivor is mutant 101, ``~service_valid`` stuck at 1 in bank 3 of slice 2,
which the RTL's assertion ``a_service_alone`` answers.

Each new check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - paced train of ``queue_fill``
     - walker copy with 9 credits a lane
     - every paced interval 1,522.8 cycles against 1,485, results right
   * - results under full queues
     - walker copy whose credit never reads empty
     - queue overflow, wrong results
   * - generator's frame buffer check
     - refill time raised from 144 to 1,500 cycles
     - stops with "slice 0 would wait for a frame buffer"
   * - register file reads after a run settles
     - bank copy with its read enable held on
     - 31,936 reads, probe fails
   * - update against READ or CLEAR
     - broadcaster copy that lets READOUT and CLEAR go at once
     - probe and ``a_service_alone`` fail in the simulator, and
       ``a_service_alone`` in the sign-off command's

Not run: an equivalence proof of the read enable mutant, and the bench runs on
the netlists. The slice's twelve runs took 44 s in the sign-off bench, above
its 40 s.
