Slice from placement to GDS
===========================

The placed slice of slice-p3 (RTL of commit 4e9e314, 28,223 cells from
synthesis) was taken to GDS with ``make gds-slice`` and signed off with
``make signoff-slice``. Global placement is unchanged by these runs: its
timing report reads exactly as in slice-p3 (-4.3 ps). Three layouts decided
the present settings. Each took about a minute from placement to GDS on 8
threads, and a whole sign-off about 12 minutes.

The clock tree is built by the flow's step between two hooks of ours. The 18
clock pins of the kernel memories and banks leave ``core_clk`` before the
tree is built and each memory then gets a buffer of its own, of the same
cell as the nearest leaf buffer and fed from the same net, so it is clocked
one level deep like the registers beside it. The tree's wires are estimated
as M5, and the tree builder's skew is held to 30 ps. After the tree the
constraints are read again, so the port delays count from the registers'
mean clock arrival, and setup (slow corner) and hold (fast corner, 10 ps
margin) are repaired. Most hold buffers sit in front of the memories, whose
views ask for 50 ps of hold on every input::

    [INFO RSZ-0046] Found 3156 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -43.193 | -5260.579 | u_kernel_memory.g_macro\[1\].u_ram.u_macro/wd_in[13]
    [INFO RSZ-0032] Inserted 4156 hold buffers.

slice-r1
--------

The first layout routed with no overflow at global routing and no violation
left by the detailed router, and met setup and hold at every corner in
sign-off. Two checks failed::

    FAIL  electrical   12 of 13 items passed, 156 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]
    FAIL  ir           0 of 2 items passed, 710 s
            fail drop/VDD: 1.5317 % (at most 1), 10.7 mV at g_bank[2].u_bank.u_ram.u_macro (321.268, 72.048)
            fail drop/VSS: 1.5806 % (at most 1), 11.1 mV at g_bank[2].u_bank.u_ram.u_macro (321.268, 72.048)

The scan chains are stitched after the flow has buffered the ports, so
``scan_out[1]`` hung on the output net of its chain's last flop, beside the
logic that the flop feeds. ``scan_ports.tcl`` now gives each scan output a
buffer of its own before the resizing step.

The drop was worst at the four banks, about 10.7 mV each, against 1.8 mV at
the kernel memories and 3.4 mV in the cells. Sign-off takes each bank at
5.8 mW from its view plus the 1.0 mW of the limits. A bank is 8.36 um wide,
so the core's M5 straps at a pitch of 5.4 um crossed each one once, and all
of its current came through that one strap. The memory grid now has M5
straps of its own at a pitch of 1.08 um over every memory, joined to the M4
supply bars below and the M6 straps above.

slice-r2
--------

With the memory straps and the scan buffers, global routing left one edge on
M2 a track over capacity, in the band under the middle kernel pair, and no
round of the router cleared it::

    violation type: Horizontal congestion
            comment: capacity:21 usage:22 congestion:1
            bbox = (141.3600, 39.9000) - (141.9300, 40.4700) on Layer -

M2 carried 13% of its tracks over the die, and M4 and M6 about a third. The
hook ``global_route.tcl`` therefore holds back a fifth of M2 instead of the
platform's quarter, and leaves M3 to M6 at the quarter. The detailed router
had cleared this layout too (0 violations), and its drop by the flow's own
analysis had fallen from 2.3% and 3.0% to 0.6% on both rails. It was not
signed off.

slice-r3
--------

Global routing now ends with no overflow, after the first route and after
each repair. The detailed router leaves no violation, and sign-off passed
every layout, timing and deck check (``--only
gatesim,logic,timing,layout,decks``), then the whole run with ``--record``,
which ends in ``SIGNOFF PASS ssb_slice: 27 passed`` and wrote
``runs/signoff.csv``. The worst paths::

    setup/func/SS: 0.030203 ns (at least 0), g_lane[0].u_lane.fold_cos[6]$_DFF_P_/QN to g_lane[0].u_lane.product_cos_high[17]$_DFF_P_/D
    hold/func/FF: 0.007842 ns (at least 0), u_kernel_memory.pin_data[56]$_DFF_P_/QN to u_kernel_memory.g_macro[7].u_ram.u_macro/wd_in[56]
    drop/VSS: 0.47143 % (at most 1), 3.3 mV at memory_clock_buffer_9 (139.104, 84.78)

Before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - slice-r1
     - slice-r3
   * - setup slack, slow corner (ps)
     - +35.9
     - +30.2
   * - hold slack, fast corner (ps)
     - +5.0
     - +7.8
   * - clock skew, clock latency (ps)
     - 34.9, 191
     - 25.9, 205
   * - global routing overflow
     - 0
     - 0
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - static drop, VDD and VSS (%)
     - 1.53, 1.58
     - 0.44, 0.47
   * - port buffers
     - scan_out[1] bare
     - all buffered
   * - design area (um2), utilization
     - 14,178, 48.7%
     - 14,230, 48.9%
   * - power, workload (mW)
     - 82.5
     - 82.5

The flow's own figures at each stage of slice-r3 (slow corner for setup,
fast for hold, placement parasitics after the tree, global routes after
global routing):

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack (ps)
     - hold slack (ps)
     - hold buffers
     - other
   * - clock tree and repair
     - +2.8
     - +10.0
     - 4,319
     - latency 215 to 232 ps, skew 16.2 ps, 544 tree buffers
   * - global routing and repair
     - +13.4
     - +10.0
     - 998 more
     - overflow 0
   * - detailed routing
     -
     -
     -
     - 0 violations, 344,000 um of wire, 377,000 vias

Not judged here: power and drop rest on the memories' typical-only views
and the limits' macro powers, so both are estimates, and so are the timing
figures of paths through the memories. The memories have no layout, so DRC
and LVS took them as black boxes from their LEF pins, and the DRC deck ran
on 63 of the die's 315 windows. ASAP7 has no antenna rules, so the router's
antenna repair found nothing to do. The equivalence of the final netlist
with the RTL rests on random cycles for 85 of 27,728 compare points (lane
products), and five mutants survived within the bars. The excerpt of slice-r3
that listed both is no longer kept. ``runs/ssb_slice_signoff.txt`` now holds
the release run of slice-r5, in which 423 of the 27,728 points rest on random
cycles and two mutants survive.

Second whole run
----------------

The slice was routed once more from the same flow while the top's back end
was being built, which gave a new GDS file that no run had judged, and the
top's ``levels`` check failed on it. A second whole run of the slice on that
GDS (``signoff run signoff/ssb_slice.toml -j 8 --record``) ended again in
``SIGNOFF PASS ssb_slice: 27 passed``, with the same figures in
``runs/signoff.csv``; the top's ``levels`` check then passed in a run of its
own, and its pending row was removed.
