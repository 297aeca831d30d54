=======================
Routing and its repairs
=======================

Behind the clock tree the flow repairs setup at SS and hold at FF on estimated wires
(``flow/09_cts_repair.tcl``), routes globally against the real capacity of M2 to M7 and repairs again on the
routed wires (``flow/10_global_route.tcl``), places decaps and fillers, routes in detail and repairs once more on
extracted parasitics (``flow/11_detailed_route.tcl``). Timing below is read one corner a session on the extracted
parasitics of the final layout (``make timing-reports``), since a session with both corners loaded reported a
setup slack of +11 ps where SS alone reads -116 ps.

Macro corners
=============

The first detailed route, on the old floorplan, ended with 30 markers, all at the corners where two macros of a
stack met. Stacked macros stood flush (0 to 8 nm apart), so the wire into a pin at the lower corner of a macro
touched the obstruction and the M4 supply pins of the one below::

    violation type: Short
        srcs: net:_016468_ net:VSS
        bbox = (102.1920, 86.2080) - (102.2170, 86.2320) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_dec.u_q.u_q1_lo.u_ram inst:u_dec.u_sign.u_sign0_hi.u_ram
        bbox = (274.1280, 168.7600) - (294.4580, 168.7680) on Layer M1

The shorts also stopped extraction (three nets touching another net's metal). Stacked macros now keep a 1 um gap
(``macro_gap``); the tallest stack grows by 3 um and still fits. The next route (run 9) had no marker after the
router's clean-up, and extraction found no fault.

Global route
============

Global routing with no capacity adjustment leaves no gcell edge over its capacity, both before and after the
repair and fill on routed wires, though the router warns that 19% of the die asks for more than detailed routing
can fill (up to 136% near the top of the main channel). Detailed routing on M2 to M7 started from 20,530
violations and closed in 75 s; the clean-up then removed the last 10 loops.

Repairs
=======

Runs 9 and 10 are the same netlist (49,033 cells) and placement; run 10 adds the repair on extracted
parasitics.

===========================================  ===============  ===============
figure                                        run 9            run 10
===========================================  ===============  ===============
SS setup after the tree, before repair (ps)   -128             -128
hold buffers after the tree                   4,556            4,556
SS setup on the first global route (ps)       -293             -293
hold buffers on the global route              4,495            4,495
SS setup, extracted (ps)                      -116.2           -31.1
SS TNS, extracted (ns)                        -2.42            -0.43
FF hold, extracted (ps)                       +1.2             +4.6
router markers after clean-up                 0                0
===========================================  ===============  ===============

The figures before extraction come from sessions with both corners loaded and estimated wires; the last three
from one corner a session. Hold repair on the global route added as many buffers again as after the tree, because
the routed clock wires moved the registers' arrivals apart (the worst hold there was -38 ps). No committed script
reproduces the hold buffer counts of runs 9 and 10.

The first SS path of run 9 ran from a row processor's ``min_edge`` through six full adders to the write rotator's
``part_inverted`` register, with two AO32x1 cells of 190 and 144 ps driving long routed wires. The repair on
extracted parasitics rebuffered those in two rounds and took back a third that gained too little::

    [INFO RCX-0910] Routed: setup slack -116.220, total -2497.794, hold slack 1.194, pins at or over limits 57.
    [INFO RCX-0911] Round 1 kept: setup slack -39.041, total -471.345, hold slack 5.041, pins at or over limits 0.
    [INFO RCX-0911] Round 2 kept: setup slack -31.078, total -426.025, hold slack 5.041, pins at or over limits 0.

The remaining misses are the write rotator's and the scheduler's paths that the RTL is shortening, and they are
listed in ``signoff/pending``. Antennas are not checked here, because the kit's LEF has no antenna rules
(``check_antennas`` finds nothing).

What was not checked: more than one placement seed, and routing with a capacity adjustment above zero.
