==========================
The two revisions compared
==========================

``base`` and ``bins`` are built from one RTL tree (``bins`` with the define ``GROYNE_BINS``) by one flow, in one
outline, pin placement, macro placement and power grid. The base was signed off by the command in run 18; the
bins layout of run 19 places and meets setup on global routes, but its detailed route does not close
(``routing_bins.rst``), so most of its sign-off figures do not exist. Where a column says "not routed", nothing was
measured.

Runs
====

=========================  =====================================  =====================================
                           base                                   bins
=========================  =====================================  =====================================
run                        18 (whole sign-off)                    19 (to detailed route)
commit                     7f37e7b, clean clone                   7f37e7b, in the working checkout
release run                ``release.rst``                        not run
=========================  =====================================  =====================================

Size
====

Cells by kind, without taps, fillers and decaps (``make cell-report``). The base is counted on the routed
database, the bins on its global route, where the detailed route and the repair on routed wires would still add a
few hundred cells.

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
standard-cell area         10,908 um2      11,425 um2
utilization                44.33%          46.43%
SLVT share                 7.49%           1.98% (placed)
=========================  ==============  ==============

The utilization is the placed standard-cell area over the 24,607 um2 of core left free by the macros and their
keep-outs (``scripts/signoff/utilization.tcl``). On global routes the bins drop adds about 5,000 cells to the base's
73,692 there, and 2.1 points of utilization, where the specification expected about 48%.

Timing
======

==============================  ==============================  ==============================
figure                          base (sign-off, run 18)         bins (run 19)
==============================  ==============================  ==============================
setup, func, SS                 +4.7 ps                         -62.1 ps on global routes after
                                                                repair; not routed
setup, func, TT and FF          +147.6 ps, +182.7 ps            not routed
hold, func, SS, TT and FF       +12.7, +7.8, +2.4 ps            not routed
setup, scan_shift, SS           +5.14 ns                        not routed
insertion delay, SS and FF      381.0 ps, 277.4 ps              not routed; 361.0 ps latest
                                                                register after the tree (base
                                                                348.4 ps there)
skew over every sink, SS, FF    72.4 ps, 62.9 ps                not routed; 51.1 ps after the
                                                                tree (base 53.8 ps there)
SRAMs early against registers   36.6 ps at SS, 24.0 ps at FF    24.9 ps after the tree (base
                                                                29.8 ps there)
==============================  ==============================  ==============================

Layout and power
================

==============================  ==============================  ==============================
figure                          base (sign-off, run 18)         bins (run 19)
==============================  ==============================  ==============================
static drop, VDD and VSS        2.59%, 2.54%                    not routed
power on the workload, SS       123.3 mW, 93.2 mW of it in      not run
                                the macros (typical views)
wire length and vias            1.55 m, 961,785 vias            not routed
routing, DRC, LVS               clean                           2,502 to 3,227 router markers
                                                                in the attempts
==============================  ==============================  ==============================

One outline and pin placement
=============================

``scripts/compare_layouts.py`` compares two DEFs: die and core area, rows, every pin's name, direction, layer,
shapes and placement, the supply pins and every macro's master, location and orientation. Its self-test
(``make compare-layouts-test``) shows it failing on a pin moved by one track, a flipped macro, a moved supply
shape, a missing row and a miscounted pin list. On the layouts of these runs::

    $ python3 scripts/compare_layouts.py --reference build/flow-base/07_repair.def --other build/flow-bins/07_repair.def
    PASS compare_layouts: die 364.50 x 243.00 um, 4271 rows, 341 pins, 22 macros equal

    $ python3 scripts/compare_layouts.py --reference build/flow-base/final/groyne.def --other build/flow-bins/07_repair.def
    PASS compare_layouts: die 364.50 x 243.00 um, 4271 rows, 341 pins, 22 macros equal

The final DEF of the bins does not exist, so ``make compare-layouts`` (final against final) was not run; the
second line compares the base's final DEF with the bins placement, which already fixes the outline, rows, pins
and macros.
