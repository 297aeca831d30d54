===================
Routing of the bins
===================

The ``bins`` netlist of the padded degree tables (54,759 cells, 17,227 registers) places at 46.4% in the base
outline and meets setup after the tree's repair. Run 19 is the flow of run 18 on it, and its detailed route does
not close: the router gives up after four starts with thousands of violations, almost all on M6, and the repair
on routed wires is then skipped. Run 16, the first ``bins`` layout, had routed clean on the netlist before
the padding and on the grid before the M5 straps were halved to 5.4 um.

Where
=====

The global route meets the real capacity everywhere, but it warns that a fifth of the die asks for more than the
detailed router can fill, worst at the pin edge of column 5 (x = 206.3 um), with 10,594 tracks over 115% against
5,968 in the base::

    [WARNING GRT-9012] 22% of the die asks for more than detailed routing can fill, up to 143% near (206.3, 182.4) um.
    With 10594 tracks over 115% and 0 gcell edges short of free tracks

The router's markers sit in the same place, on M6 over the top of column 5 (posterior bank 2 and Q bank 0's high
half) and at the mouth of the main channel below the north strip. In the report of the attempt with 1,500 s:

=======================  ======  ====================================================
area (um)                boxes   of them
=======================  ======  ====================================================
x 200-220, y 160-200     1,085   762 on M6
x 200-220, y 200-240     1,245   468 on M6, 409 on M4, 228 on M2 (the north strip)
x 220-240, y 160-220     444     352 on M6
elsewhere                365     239 on M6
=======================  ======  ====================================================

The fakerams block M1 to M4, so M6 is the only horizontal layer over a column of macros. Of the nets on M6 over
column 5 above y = 150 um, 695 (17.9 mm) belong to the Q store, 350 to the minima store, 149 to the row
processors and 665 are logic nets between them. They run from the lanes in the main channel to Q bank 1, at the
tops of columns 7 and 9, and to the Q store's registers along the north strip. The base has the same flows with
about half the overload, and closes.

Attempts
========

Each attempt starts from the same placement unless it says otherwise.

===========================================================  ======================================================
attempt                                                      result
===========================================================  ======================================================
as the base (run 19)                                         3,227 markers after four starts, router stops
more time for the router (``-droute_time_limit`` 1,500 s)    2,502 markers, router stops
wires between tracks (``-spread_off_track``), more time      3,146 markers
global route at 85% of capacity on every layer               global route over the real capacity by 10,581 tracks
M6 at 70% of capacity over columns 5 and 6, north half       global route over the real capacity by 2,275 tracks
placement aiming at 85% of routing capacity                  1,479 M6 shorts after the first start (7,780 before),
                                                             3,056 markers after three starts
M5 straps at 10.8 um again                                   no gain in the first starts; stopped
placement at 85%, router with 2,400 s                        2,484 markers after three starts, router stops
placement at 85%, router seed 7, 2,400 s                     7,322 markers after two starts; stopped
M6 at 90% of capacity over the whole die, in the global       0 markers, setup -4.7 ps and hold +5.1 ps after the
routes of stages 10 and 11                                   repair on routed wires
the same in stage 11 alone                                   29 markers left in the router's clean-up; stopped
===========================================================  ======================================================

A reserve over the hot area alone, or on every layer, only moves the overload and shows up as global route
overflow. A tenth of M6 kept free over the whole die spreads the crossing traffic over the height of the column,
where the detailed router finds room for it, at the price of longer wires. The flow takes this for ``bins`` only
(``flow/10_global_route.tcl`` and ``flow/11_detailed_route.tcl``). The reserve takes one track off a horizontal
gcell edge (a tenth of its 8 M6 tracks, rounded), so the overflow check of stage 10 counts only what lies beyond
that track: 37 edges are one track over the reduced capacity, none over the real one. A second global route with
the reserve set back to zero does not reset the router's capacity, so it cannot serve as the check. The base routes clean without it, and its signed-off layout is unchanged.

The first repair on the routed wires then needs 40 of its rounds, from -403 ps after the route to -4.7 ps::

    [INFO RCX-0910] Routed: setup slack -402.953, total -100471.927, hold slack -2.356, pins at or over limits 247.
    [INFO RCX-0911] Round 2 kept: setup slack -157.194, total -34429.194, hold slack 5.655, pins at or over limits 206.
    [INFO RCX-0911] Round 40 kept: setup slack -4.695, total -13.025, hold slack 5.073, pins at or over limits 8.

The whole sign-off of this layout is run 20 (``revisions.rst``).
