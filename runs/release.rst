=============
Release runs
=============

``signoff run signoff/groyne.toml --release`` runs every check of the whole sign-off and holds the run to the
release bars, among them the comparison of the main figures with ``runs/signoff.csv``. ``make release`` runs it
on the layouts that ``make signoff`` built, both revisions unless ``REV`` names one. The command takes
``--release`` and ``--record`` only in runs of their own::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Release 1.6
===========

Release 1.6 ships the all-layer layouts of runs 48 (base) and 49 (bins), built and signed off in a clean clone at
11a399c by one ``make signoff RECORD=1`` (``reset_ports.rst``, 50 minutes). Its release runs were made in a clean
clone at 4be7b8b, which carries the record of both runs in ``runs/signoff.csv`` and changes no flow input against
11a399c, with ``make release SIGNOFF_JOBS=10``: the flow built both layouts there again, and their LEF and Liberty
views came out byte for byte the committed ones. The clone stood beside the project's checkout, so the lock check
ran.

Both pass, in 65 minutes for the two with the flows::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS groyne-base: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS groyne-bins: 30 passed; not applicable: frozen, antenna, levels, faults

Lock, goals and record ran on both, and nothing is open in the command's own checks. The goals hold the die area
and the release 1.5 targets that each revision met: power, clock power and setup on both, and the cell area on the
bins. The record check compares the main figures of each run with those of runs 48 and 49. The own scripts pass on
both layouts in runs 48 and 49, the clock tree script on the sign-off's extraction (335.2 and 334.4 ps of
insertion delay), and the layout comparison, so the release is a sign-off of both revisions.

The power of the base's release run at SS on the workload, by the sign-off's groups (``make power-report``), in
mW::

    group             cells   internal  switching    leakage   assumed      total   share
    sequential        17319      7.984      1.714      0.542     0.000     10.240   12.3%
    clock              2032      6.434      5.462      0.755     0.000     12.651   15.2%
    combinational    144861      3.436      8.971      0.707     0.000     13.115   15.7%
    macro                22     21.368      1.779      2.836    21.300     47.283   56.8%
    total            164234     39.222     17.925      4.841    21.300     83.288  100.0%

and of the bins::

    sequential        17642      7.948      1.642      0.565     0.000     10.156   12.0%
    clock              2225      7.271      5.741      0.805     0.000     13.817   16.3%
    combinational    149861      3.477      9.390      0.752     0.000     13.619   16.0%
    macro                22     21.444      1.689      2.836    21.300     47.269   55.7%
    total            169750     40.140     18.463      4.958    21.300     84.861  100.0%

The worst setup path of the base at SS and its worst hold path at FF, in the functional mode, from the sign-off's
timing reports (ns)::

    Startpoint: u_dec.u_reader.f2_tags[7]$_DFF_P_
    Endpoint: u_dec.u_reader.f3_entry[12]$_DFF_P_
                                            1.0895   data arrival time
                                  0.8888    0.8888   clock core_clk (rise edge)
                                 -0.0250    1.1395   clock uncertainty
                                  0.0188    1.1583   clock reconvergence pessimism
                                 -0.0171    1.1412   library setup time
                                            0.0517   slack (MET)

    Startpoint: u_dec.u_sign.g_bank[1].write_enable$_DFF_P_
    Endpoint: u_dec.u_sign.u_sign1_lo.u_ram
                                            0.2544   data arrival time
                                  0.0080    0.2209   clock uncertainty
                                 -0.0219    0.1991   clock reconvergence pessimism
                                  0.0500    0.2491   library hold time
                                            0.0054   slack (MET)

The bins' worst setup path at SS comes from a detector input, and its worst hold path at FF ends at an SRAM::

    Startpoint: det_llr[14] (input port clocked by core_clk)
    Endpoint: u_stream.g_slot[16].slot_q[14]$_DFF_P_
                                  0.3600    0.6746 ^ input external delay
                                            1.0897   data arrival time
                                  0.8888    0.8888   clock core_clk (rise edge)
                                 -0.0250    1.1357   clock uncertainty
                                 -0.0215    1.1142   library setup time
                                            0.0245   slack (MET)

    Startpoint: u_dec.u_min.g_part[1].word_inverted[17]$_DFF_P_
    Endpoint: u_dec.u_min.u_min1.u_ram
                                            0.2437   data arrival time
                                  0.0080    0.2111   clock uncertainty
                                 -0.0219    0.1891   clock reconvergence pessimism
                                  0.0500    0.2391   library hold time
                                            0.0046   slack (MET)

Release 1.5
===========

Release 1.5 shipped the all-layer layouts of runs 44 (base) and 45 (bins), built in a clean clone at 643262a with
``make views`` of each revision and signed off there by one ``make signoff RECORD=1`` (``revisions.rst``, 50
minutes). Its release runs followed in the same clone, brought up to 895138d, the commit that carries the record
of both runs in ``runs/signoff.csv`` (the rows of release 1.4's metal-only layouts left the record there), with
``make release SIGNOFF_JOBS=10``. No flow input changed between the two, so the layouts were not built again. The
clone stood beside the project's checkout, so the lock check ran.

Both pass, in 47 minutes for the two::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS groyne-base: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS groyne-bins: 30 passed; not applicable: frozen, antenna, levels, faults

Lock, goals and record ran on both, and nothing is open in the command's own checks. The goals hold the die area
and the release 1.5 targets that each revision met: power, clock power and setup on both, and the cell area on the
bins. The own scripts pass on both layouts in runs 44 and 45, the clock tree script on the sign-off's extraction
(321.4 and 333.6 ps of insertion delay) and on the flow's (303.9 and 311.3 ps), and the layout comparison, so the
release is a sign-off of both revisions.

The power of the base's release run at SS on the workload, by the sign-off's groups (``make power-report``), in
mW::

    group             cells   internal  switching    leakage   assumed      total   share
    sequential        17325      7.955      1.654      0.537     0.000     10.145   12.1%
    clock              2089      6.527      5.569      0.784     0.000     12.880   15.4%
    combinational    144942      3.416      9.273      0.665     0.000     13.354   15.9%
    macro                22     21.368      1.863      2.836    21.300     47.367   56.6%
    total            164378     39.266     18.359      4.822    21.300     83.747  100.0%

and of the bins::

    sequential        17643      7.980      1.686      0.558     0.000     10.224   12.1%
    clock              2119      6.818      5.626      0.786     0.000     13.230   15.6%
    combinational    150199      3.529      9.540      0.763     0.000     13.832   16.3%
    macro                22     21.444      1.874      2.836    21.300     47.454   56.0%
    total            169983     39.771     18.727      4.942    21.300     84.740  100.0%

The worst setup path of the base at SS and its worst hold path at FF, in the functional mode, from the sign-off's
timing reports (ns)::

    Startpoint: u_dec.u_sched.u3_shift[360]$_DFF_P_
    Endpoint: u_dec.u_post.word_inverted[496]$_DFF_P_
                                            1.0588   data arrival time
                                  0.8888    0.8888   clock core_clk (rise edge)
                                 -0.0250    1.1203   clock uncertainty
                                  0.0039    1.1242   clock reconvergence pessimism
                                 -0.0210    1.1032   library setup time
                                            0.0444   slack (MET)

    Startpoint: u_dec.u_q.g_bank[1].address[2]$_DFF_P_
    Endpoint: u_dec.u_q.u_q1_lo.u_ram
                                            0.2465   data arrival time
                                  0.0080    0.2134   clock uncertainty
                                 -0.0218    0.1916   clock reconvergence pessimism
                                  0.0500    0.2416   library hold time
                                            0.0049   slack (MET)

Release 1.4
===========

Release 1.4 ships the changed layouts of runs 33 (base) and 34 (bins), the base layers of runs 31 and 32 with
the metal-only change of ``eco_worst_count.rst``. All four were built in a clean clone at 4bb8bbd (``make gds
views`` of each, two at a time, and ``make eco-synth``) and then signed off there by one ``make signoff
RECORD=1`` (``revisions.rst``), which found them up to date and took 102 minutes at ten checks side by side. Its release runs followed in the same clone, brought up to
5d8b2ea, the commit that carries the record of the four runs in ``runs/signoff.csv``, with ``make release
SIGNOFF_JOBS=10``, which now takes the two changed layouts. No flow input changed between the two, so the
layouts were not built again. The clone stood beside the project's checkout, so the lock check ran.

Both pass, in 52 minutes for the two::

    PASS  frozen       11 of 11 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS groyne-base-eco: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       11 of 11 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS groyne-bins-eco: 31 passed; not applicable: antenna, levels, faults

Lock, frozen and record ran on both, and nothing is open in the command's own checks. The own scripts pass on
both changed layouts in runs 33 and 34, the clock tree script on the sign-off's extraction (336.1 and 334.6 ps of
insertion delay) and on the flow's (298.3 and 309.1 ps), and the routing comparison against the base layers, so
the release is a sign-off of both revisions. The base layers themselves (runs 31 and 32) were signed off but
are not released, as they do not carry the change.

Before the whole runs, two faults of a clean clone were mended: the sign-off of a changed layout did not build
the patched copy's netlist, which its equivalence check reads, and a changed layout could not be made alone
before its base layers. No sign-off run was stopped.

Release 1.3
===========

Release 1.3 takes the layouts of runs 25 and 26, built and signed off by ``make signoff RECORD=1`` in a clean
clone at 6d85062 (``revisions.rst``). Its release runs followed in the same clone, brought up to 4ff6be2, the
commit that carries the record of both runs in ``runs/signoff.csv``, with ``make release SIGNOFF_JOBS=10``. No
flow input changed between the two, so the layouts were not built again. The clone stood beside the project's
checkout, so the lock check ran.

Both pass, in 62 minutes for the two at ten checks side by side::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS groyne-base: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS groyne-bins: 30 passed; not applicable: frozen, antenna, levels, faults

Lock and record ran on both, and nothing is open in the command's own checks. The own scripts pass on both
layouts, the clock tree script on the sign-off's extraction (323.1 and 332.1 ps of insertion delay) and on the
flow's (304.4 and 307.9 ps), so the release is a sign-off of both revisions.

One earlier sign-off run in the same clone was stopped: on the layouts before the ECO kept 15 ps of hold, the
base failed ``slack`` on one scan path at FF (-2.0 ps), which the sign-off's extraction of the wide trunk reads
12 ps worse than the flow's (``clock_tree.rst``). Its other checks passed up to ``ir``. The bins passed ``slack``
on a probe of its own (``--only parasitics,slack,clocks``) on those layouts.

Release 1.2
===========

Release 1.2 takes the layouts of runs 23 and 24, built and signed off by ``make signoff RECORD=1`` in a clean
clone at ed94813 (``revisions.rst``). Its release runs followed in the same clone, brought up to 4d29c08, the
commit that carries the record of both runs in ``runs/signoff.csv``, with ``make release SIGNOFF_JOBS=10``. No
flow input changed between the two, so the layouts were not built again. The clone stood beside the project's
checkout, so the lock check ran.

Both pass, in 48 minutes for the two at ten checks side by side::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS groyne-base: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS groyne-bins: 30 passed; not applicable: frozen, antenna, levels, faults

Lock and record ran on both, and nothing is open in the command's own checks.

The project's own clock tree script is not among the command's checks. It fails both layouts on the insertion
delay (366.0 ps for the base, 374.4 ps for the bins, against 350 ps), so the release is not a sign-off of either.

Three earlier sign-off runs in the same clone failed and were stopped. The first still had the committed views of
release 1.1, so ``rebuilt`` failed. The second failed ``clocks`` on the base, on the registers of a ``pclk`` gate
that had no tree (189 ps of slew at TT against 60 ps), which the flow then fixed (``clock_tree.rst``). The third, with the clone's build folder kept, signed off a GDS streamed
before the base was built again: the GDS rule named the DEF, which the finish stage writes beside its database,
so make did not see it change, and LVS failed on 1.4 million shapes. The rule names the database too since
ed94813, and runs 23 and 24 are the run after that.

Release 1.1
===========

Release 1.1 takes the layouts of runs 21 and 22, built and signed off by ``make signoff RECORD=1`` in a clean
clone of 4e1cb98 (``revisions.rst``). Its release runs followed in the same clone, after it had been brought up to
the commit that carries the record of both runs in ``runs/signoff.csv``, with ``make release SIGNOFF_JOBS=8``,
which runs both revisions in turn. That commit changes no flow input, so the layouts were not built again. The
clone stood beside the project's checkout, so the lock check ran.

Both pass, in 64 minutes for the two at eight checks side by side::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS groyne-base: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS groyne-bins: 30 passed; not applicable: frozen, antenna, levels, faults

Lock and record ran on both, and nothing is open in the command's own checks.

The project's own clock tree script is not among the command's checks. It fails both layouts on the insertion
delay (366.0 ps for the base, 398.1 ps for the bins, against 350 ps), so the release is not a sign-off of either.

Release 1.0
===========

base
----

The base was released from the clean clone of run 18 (7f37e7b, with the record of run 18 in
``runs/signoff.csv``), 49 minutes::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS groyne-base: 29 passed; not applicable: lock, frozen, antenna, levels, faults

A first release run on the same layout failed only on ``record``, because the clone still held the record of run
17 (setup slack 46.1 ps recorded against 4.7 ps, and 52,038 cells against 50,990)::

    SIGNOFF FAIL groyne-base (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, levels, faults

The command's release bars judge its own checks and its pending list. The project's own clock tree script is not
one of them, and it still fails the base on the insertion delay (381.0 ps against 350 ps), so the release of the
base is not a sign-off of it.

bins
----

The bins revision had its whole sign-off with ``RECORD=1`` (run 20, ``revisions.rst``), which the command fails on
slack, electrical and structure. Its release run was not made: it would fail on the same checks, and one whole
run takes about 50 minutes, made one at a time.
