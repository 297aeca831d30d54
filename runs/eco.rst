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


ECO from the saved database
===========================

We looked again at why the ECO stage could not mend the bins of run 20 (-4.7 ps at SS on
``u_dec.u_sched.u3_shift[24]`` to ``u_dec.u_post.word_inverted[428]``, 8 pins over the slew limit). The
suspicion was that a session of its own lacks the global routes that the detailed-route stage had in memory.
It does not. The routed database keeps the guides of every routed net, and ``write_guides`` on the saved
``11_detailed_route.odb`` gives the global route of the detailed-route stage for 84,343 nets and the new
routes of the 1,028 nets that the first repair changed or added. A fresh session reads these back, and its
first incremental route reports the same overflow as the last rounds of the detailed-route session::

    [WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 3260 tracks. ...

To check this, we made the guides of the run again with ``global_route -allow_congestion`` on
``10_global_route.odb`` with the settings of the detailed-route stage (M6 adjustment 0.1). Two runs at 4
threads wrote identical files, and the summary matched that of the run at 8 threads (34 gcell edges over by
34 tracks, 11,756 tracks over 115%). Reading them into the ECO session with ``read_guides`` put back the
routes from before the first repair (2,733 tracks over, and GRT-1282 for 20,745 places), and made the first
round worse (-47.0 ps against -42.9 ps). The ECO stage therefore reads no guide file.

The rounds lose for another reason. Each adds about 30 buffers on the shifter nets, and once the changed nets
are routed the path is slower than before (-42.9 and -49.3 ps), so both rounds are taken back. The
detailed-route stage ended the same way, with rounds 41 and 42 undone at -5.2 and -48.0 ps. The ECO stage now runs the repair
with ``-all_gains``, which also routes rounds that gain a little and at the end tries shorter ways for the late
nets that go round. It sets the layer adjustments of the detailed-route stage again, and a new check counts
the router's violations on the whole layout (``detailed_route -check_only``) and stops the flow on any.

On the run 20 bins database, at 4 threads, the second round is kept::

    [INFO RCX-0912] Round 1 undone: it brought violations, or lost a check that was met: setup slack -42.850, ...
    [INFO RCX-0911] Round 2 kept: setup slack -4.142, total -4.199, hold slack 5.072, pins at or over limits 10.
    [INFO RCX-0973] New ways for late nets that went round (18) were undone, since they brought violations
        or pins over limits: setup slack 10.603, total 0.000, hold slack 4.514, pins at or over limits 8.
    [WARNING RCX-0952] 8 pin(s) are past their library's limit of slew or load (8 when the repair began), ...
    router violations after the ECO: 0

=====================================  ===============  ===============
run 20, bins, func                     before the ECO   after the ECO
=====================================  ===============  ===============
setup WNS at SS                        -4.67 ps         -4.05 ps
setup TNS at SS                        -12.88 ps        -4.07 ps
hold WNS at FF                         +5.07 ps         +5.08 ps
pins over the slew limit, SS / FF      8 / 1            8 / 1
router violations                      0                0
=====================================  ===============  ===============

Both ends left are on the same path group (``u3_shift[*]`` to ``word_inverted[*]``). The ECO added 156 cells,
removed 58 and resized 97, and routed 797 nets again (35 of them new), in 5 minutes at 4 threads. The
``scan_shift`` mode and hold at SS keep their slack. ``check_wiring`` and ``finish_route`` left nothing, and
placement and supplies pass.

Not done: the violation is smaller but not closed, and the 8 pins over the slew limit at SS are those of the
routed database. The shorter ways for the 18 late nets would close setup (+10.6 ps) but leave violations on
M6, so they are taken back. The check that stops the flow on router violations was not run on a layout that
has some. Sign-off was not run on the ECO's database.

Scan enable tree
================

Both modes hold ``scan_en`` and ``scan_mode`` constant by case analysis, so the timer gives the nets of the scan
enable tree no slew, and no repair under the modes' constraints ever sees it. Sign-off checks slew on every pin in
every mode, and the routed scan enable tree of the base with the per-lane rotator steps (run 21) broke the 320 ps
limit at SS on three pins. The ECO stage now lifts the case analysis for its repair, as the placement and
global-route stages already did for their slew repair, and sets it again for its reports. This is the real case
for the stage on its own: on the saved routed database it finds the violations, repairs them, routes the changed
nets incrementally and ends clean::

    u_dec.u_array.g_lane[40].u_lane.q_word_inverted[1]$_DFF_P_/SE  320.00  353.00  -33.00 (VIOLATED)
    rebuffer695/A                         320.00  352.96  -32.96 (VIOLATED)
    u_dec.u_sched.u3_shift[343]$_DFF_P_/SE  320.00  352.85  -32.85 (VIOLATED)
    [INFO RCX-0910] Routed: setup slack 11.921, total 0.000, hold slack 5.292, pins at or over limits 3.
    [INFO RCX-0911] Round 1 kept: setup slack 12.137, total 0.000, hold slack 5.324, pins at or over limits 0.
    router violations after the ECO: 0

==============================================  ============  ============  ============  ============
flow's timing, func                             base, before  base, after   bins, before  bins, after
==============================================  ============  ============  ============  ============
setup WNS at SS (ps)                            +11.9         +12.2         +10.5         +12.7
hold WNS at FF (ps)                             +5.3          +5.3          +5.1          +5.1
pins over the slew limit, case analysis lifted  3 (353 ps)    0             1 (397 ps)    0
router violations                               0             0             0             0
==============================================  ============  ============  ============  ============

The bins pin was ``load_slew23944/A`` at 396.7 ps. The 8 pins over the limit that the ECO left on run 20 (above)
were read with the case analysis in place, so they lie off the scan enable tree, on the long nets that the per-lane
steps of the write rotator removed (``write_rotator.rst``). Whether the other two of the ten that sign-off found
in run 20 were on the scan enable tree was not checked.
