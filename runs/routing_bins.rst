===================
Routing of the bins
===================

The ``bins`` netlist of the padded degree tables (54,759 cells, 17,227 registers) places at 46.4% in the base
outline and meets setup after the tree's repair, but its detailed route does not close. Run 19 is the flow of
run 18 on it; the router gives up after four starts with thousands of violations, almost all on M6, and the
repair on routed wires is then skipped. Run 16, the first ``bins`` layout, had routed clean on the netlist before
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
placement at 85%, router with 2,400 s                        see below
placement at 85%, router seed 7, 2,400 s                     see below
===========================================================  ======================================================

No setting of the router or the global route closes it: the overload is real, and moving it from one part of
column 5's M6 to another only shows up as global route overflow. What would close it is fewer wires over the
column (Q bank 1's traffic kept off the north strip, or its registers east of column 6) or more M6 there, which
the grid cannot give: the M6 straps over the macros carry the macros' supply from M7 to M5, and without them the
M5 straps over a column would be fed only from its ends.

Not tried in this session: placement regions for the Q store's registers, and a bins-only change of the grid.
