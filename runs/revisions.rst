==========================
The two revisions compared
==========================

``base`` and ``bins`` are built from one RTL tree (``bins`` with the define ``GROYNE_BINS``) by one flow, in one
outline, pin placement, macro placement and power grid. The flow differs in one setting: the global routes of
``bins`` keep a tenth of M6 free (``routing_bins.rst``). Both had a whole sign-off from a clean clone.

Runs
====

=========================  =====================================  =====================================
                           base                                   bins
=========================  =====================================  =====================================
run                        18                                     20 (19: the same without the M6
                                                                  reserve, not routed)
commit                     7f37e7b                                d8992cc
sign-off command           SIGNOFF PASS                           SIGNOFF FAIL: slack, electrical,
                                                                  structure
own scripts                clock_tree fails, the rest pass        clock_tree fails, the rest pass
release run                SIGNOFF PASS (``release.rst``)         not run
=========================  =====================================  =====================================

The structure fault of run 20 was in the configuration: the base's unread byte strobes 1 and 2 were allowed for
both revisions, and ``bins`` reads them. They are allowed per revision since, and ``--only structure`` then passes
on the layout of run 20.

Size
====

Cells by kind, without taps, fillers and decaps (``make cell-report``); the base on its routed database, the bins
on its global route, before the last repairs.

=========================  ==============  ==============
kind                       base            bins
=========================  ==============  ==============
after synthesis            51,012          54,759
logic                      32,869          35,465
registers                  16,921          17,227
clock gates                247             255
clock tree                 1,462           1,775
hold cells                 11,523          11,852
repair buffers             10,784          12,132
total                      73,806          78,706
placed, as vt_share counts 73,806          78,345
standard-cell area         10,908 um2      11,425 um2
utilization                44.33%          46.43%
SLVT share                 7.49%           7.85%
=========================  ==============  ==============

The utilization is the placed standard-cell area over the 24,607 um2 of core left free by the macros and their
keep-outs (``scripts/signoff/utilization.tcl``). The bins drop adds 2.1 points, where the specification expected
about 48%.

Timing
======

==============================  ==============================  ==============================
figure, sign-off                base, run 18                    bins, run 20
==============================  ==============================  ==============================
setup, func, SS, TT, FF         +4.7, +147.6, +182.7 ps         -1.3, +163.2, +207.4 ps
hold, func, SS, TT, FF          +12.7, +7.8, +2.4 ps            +17.9, +8.1, +1.6 ps
setup, scan_shift, SS           +5.14 ns                        +5.14 ns
insertion delay, SS and FF      381.0 ps, 277.4 ps              381.8 ps, 274.8 ps
skew over every sink, SS, FF    72.4 ps, 62.9 ps                65.7 ps, 62.2 ps
SRAMs early against registers   36.6 ps at SS, 24.0 ps at FF    28.1 ps at SS, 14.7 ps at FF
slew over the limit             none                            10 pins at SS, 2 at TT, 1 at FF
==============================  ==============================  ==============================

The worst setup path of the bins is the same kind as the base's: the scheduler's shift register into the
posterior store's write word, over the write rotator's long wires, which the M6 reserve makes longer still. The
pins over the slew limit are repeaters on those nets. The worst hold path at FF runs from the input buffer's word
register into the posterior store's write word, met by 1.6 ps::

    Startpoint: u_dec.u_sched.u3_shift[24]$_DFF_P_
    Endpoint: u_dec.u_post.word_inverted[428]$_DFF_P_
                                            1.2112   data arrival time
                                            1.2099   data required time
                                           -0.0013   slack (VIOLATED)

    hold/func/FF 0.001591 ns (at least 0), u_inbuf.word_q[108]$_DFF_P_/QN to u_dec.u_post.word_inverted[108]$_DFF_P_/D

Layout and power
================

==============================  ==============================  ==============================
figure, sign-off                base, run 18                    bins, run 20
==============================  ==============================  ==============================
static drop, VDD and VSS        2.59%, 2.54%                    1.87%, 2.04%
power on the workload, SS       123.3 mW, 93.2 mW of it in      124.7 mW, 93.4 mW of it in
                                the macros (typical views)      the macros (typical views)
wire length and vias            1.55 m, 961,785 vias            1.65 m, 1,100,006 vias
routing, DRC, LVS               clean                           clean
==============================  ==============================  ==============================

One outline and pin placement
=============================

``scripts/compare_layouts.py`` compares two DEFs: die and core area, rows, every pin's name, direction, layer,
shapes and placement, the supply pins and every macro's master, location and orientation. Its self-test
(``make compare-layouts-test``) shows it failing on a pin moved by one track, a flipped macro, a moved supply
shape, a missing row and a miscounted pin list. ``make signoff REV=bins`` runs it on the final DEFs of both
revisions; in run 20::

    PASS compare_layouts: die 364.50 x 243.00 um, 4271 rows, 341 pins, 22 macros equal
