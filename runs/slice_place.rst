Slice placement
===============

The slice was taken through global placement (``make place-slice``) on the
floorplan of ``flow/ssb_slice``. Three runs decided the present settings.

slice-p1
--------

The first complete slice RTL placed at 47.1% utilization and missed the clock
by 38.7 ps. Every failing endpoint was a bank's write data::

    g_bank[0].u_bank.u_ram.u_macro/wdata_in[31]   865.00  903.69  -38.69 (VIOLATED)
    g_bank[3].u_bank.u_ram.u_macro/wdata_in[63]   865.00  902.35  -37.35 (VIOLATED)

The path starts at the register file's read data (240 ps with the 10% macro
derate), passes the forwarding select and ends in a ripple of nine full-adder
cells (about 45 ps each) before the write data pin. All of it is logic, so the
fix was in synthesis: the register-to-register paths are now built with a 5%
late margin over the constraints, which makes synthesis choose a faster
adder for the bank's sum. Another placement of the RTL of that hour had missed
by 58 ps on the same path; with the margin it met the clock with 4 ps to
spare. Those two runs kept no report beyond the worst slack.

slice-p2
--------

After the walker and queue changes the slice placed at 46.8% with a worst
slack of -7.0 ps, again on bank write data (bank 1, bit 31). The global
router's estimate showed 2 overflowing tracks and nothing above capacity.

slice-p3
--------

The RTL of commit 4e9e314 (28,223 cells) placed at 46.9% with::

    tns max -4.27
    wns max -4.27
    worst slack min 5.43
    g_bank[2].u_bank.u_ram.u_macro/wdata_in[31]   865.00  869.27   -4.27 (VIOLATED)
    g_lane[1].u_lane.sum_qy[14]$_DFF_P_/D          877.21  859.71   17.50 (MET)

Only one endpoint fails, by 4.3 ps, well inside the 5% of the period (47 ps)
that the first pass allows before the clock tree and repair. The global
router's estimate ends with 8 gcell edges over the adjusted capacity, all
with free tracks, and 0.0% of the die above 100%; the tightest spot is at
(145, 38) um in the band under the middle kernel pair. SLVT is 8.2% of the
cells. Not yet run: clock tree, repair, routing, the fast corner and hold
with real clocks.

The memory straps added after slice-r1 ("Slice from placement to GDS") leave this
placement and its timing as they were, but take M5 tracks over the memories.
The same estimate then ends with 7 edges over the adjusted capacity, 4 of
them with no free track, and the router warns of congestion (GRT-0115). The
global routing of the layout itself, with its own layer capacities, ends with
none.
