Own checks on the routed levels
===============================

The project's own scripts, run on the routed slice (slice-r3) and the routed
top (top-r2) after both were built from commit 0a552b9's flow.

Flat timing (``make flat-timing``), the top's netlist with all eight slice
netlists, extracted parasitics for every copy (``read_spef -path``) and the
clocks propagated through both levels' trees, in ps::

    mode   corner    setup WNS    setup TNS     hold WNS     hold TNS  run
    func   slow            1.5          0.0         16.1          0.0  clean
    func   fast          253.3          0.0          3.1          0.0  clean
    shift  slow          650.6          0.0         16.1          0.0  clean
    shift  fast          785.6          0.0          3.1          0.0  clean

Flat setup is 1.5 ps in functional mode at the slow corner, against +30.2 ps
for the slice alone and +122 ps for the top on the slice's views. The views
leave out the paths inside a slice that start or end at its ports, and flat
timing sees them with the real clock arrival of both levels, so this is the
figure that binds. Hold is 3.1 ps at the fast corner, where the slice alone
read 7.8 ps.

Targets that the sign-off command does not measure (``make check-targets``)::

    PASS SLVT share: 6.6% (20407 of 309080 cells; slice 2401 of 36798 x 8, top 1199 of 14696), target at most 28%
    PASS utilization: 46.1% of 29118 um2, target 46 +- 2
    PASS channels: 10 channels, widest 10.776 um, target above 0 and at most 12.0
    PASS outline: 1420.848 x 200.340 um, aspect 7.09:1, target 6.5 to 7.5
    PASS pin sides: 149 pins on their edges
    PASS kernel-to-bank latency: a_kernel_to_bank holds 9 cycles against the bound of 11, bench test workload passed with assertions
    PASS clock at the port registers, core_clk slow: 70 registers, insertion 619.8 ps (min 577.4, max 621.3), skew 42.4 ps from the mean, target at most 47.2 ps
    PASS clock at the port registers, core_clk fast: 70 registers, insertion 424.8 ps (min 405.5, max 428.8), skew 19.3 ps from the mean, target at most 47.2 ps

Scan shift through every chain (``make scan-shift-slice scan-shift-top``):
all six chains of the top (17,504 and 17,508 flops through each row of
slices, 2,589 and 1,082 in the top's own logic) and both chains of the slice
return a pattern of twice their length with 0 wrong bits. The shift is
simulated without delays, and it does not catch two neighbouring flops
swapped in a chain; capture is not tested.

Each script was seen to fail on a bad input built by its self-test target:
a chain cut in the middle, the top netlist with one slice removed, a slice
netlist swapped to SLVT, and the RTL with the latency bound lowered to 8.
