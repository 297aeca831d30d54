=========
ECO stage
=========

Until run 17 the repair on routed wires ran at the end of the detailed-route stage, and the final DEF, netlist and
SPEF came straight from it. From run 18 the layout has a stage of its own for late fixes, ``flow/12_eco.tcl``,
which starts from the saved routed database:

1. ``make eco-reports`` (also the first step of ``make eco``) times the routed database at SS and FF, in the
   ``func`` and ``scan_shift`` modes, each in a session of its own on the SPEF that the detailed-route stage wrote.
2. The ECO session loads both corners, runs the router's repair on extracted wires (setup at SS, hold at FF, slew
   and load), which routes the changed nets and extracts again in rounds, clears the router's markers, checks
   placement and supplies, extracts and writes its own SPEF.
3. ``flow/13_finish.tcl`` writes the final DEF, netlist and SPEF from the ECO's database, and ``make
   timing-reports`` times them one corner and mode a session again.

A later fix is a script sourced in the ECO stage, so that make restarts from the routed database.

Timing after extraction
=======================

The flow's own reports after extraction were wrong up to run 17. The router's ``extract_parasitics`` hands its
result to the timer only through ``write_spef`` and ``read_spef``, so the reports that followed it were timed
without wire parasitics. On a routed trial of the run 18 netlist before repair (the trial with every clock net on
M4 and above, in the clock tree record), in one SS session:

========================================  ==========
parasitics                                WNS (ps)
========================================  ==========
after ``extract_parasitics`` alone        +127.3
after ``write_spef`` and ``read_spef``    -274.2
========================================  ==========

Sign-off extracts on its own, so no sign-off result
was affected, but the final slack in the run table up to run 17 is the sign-off's, not the flow's. Every report
after extraction now reads the SPEF back.

Where the first repair runs
===========================

The detailed route leaves the base at -281 ps of setup at SS, on the long nets of the write rotator and the
scheduler's shift into the posterior store, which the global route had priced at -96 ps. The router's repair
mends this in its second round by moving those nets to faster layers. Run in a session of its own on the saved
routed database, the same repair found the global routes that it rebuilds from the wires already full
(``GRT-1276``, 5,896 tracks over), took back every round that moved the nets, and stayed at -281 ps after 24
rounds:

=====================================  =========================  ===========================
round                                  in the routing session     alone on the saved database
=====================================  =========================  ===========================
routed                                 -281.2 ps, hold -10.2 ps   -281.3 ps, hold -10.2 ps
1 (hold)                               -281.2 ps, hold +3.0 ps    -281.2 ps, hold +3.0 ps
2                                      +11.1 ps, hold +5.1 ps     -281.2 ps, hold +5.0 ps
3                                      +10.7 ps                   -113.8 ps, taken back
last kept                              +10.4 ps (round 10)        -281.4 ps (round 24)
=====================================  =========================  ===========================

Rebuilding the global route before the repair in the ECO session changed nothing. The first repair therefore
stays in the detailed-route session, on the global route that guided the wires, and the ECO stage repairs what
is left. On the base of run 18 nothing is left:

::

    [INFO RCX-0910] Routed: setup slack 10.446, total 0.000, hold slack 5.074, pins at or over limits 0.

==========================  ============  ============
run 18, base                setup, SS     hold, FF
==========================  ============  ============
before the ECO, func        +10.45 ps     +5.31 ps
after the ECO, func         +10.45 ps     +5.07 ps
==========================  ============  ============

On the bins of run 20 the first repair ends at -4.7 ps, and the ECO stage's two rounds both lose and are taken
back (-42.9 ps and -49.3 ps), so the ECO leaves the layout as routed::

    [INFO RCX-0910] Routed: setup slack -4.698, total -13.040, hold slack 5.073, pins at or over limits 8.
    [INFO RCX-0912] Round 1 undone: it brought violations, or lost a check that was met: setup slack -42.850, ...

Sign-off reads -1.3 ps on that layout. Not checked: an ECO that needs more than the repair, such as a functional patch, which would be a script of its
own in this stage.
