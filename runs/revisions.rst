==========================
The two revisions compared
==========================

``base`` and ``bins`` are built from one RTL tree (``bins`` with the define ``GROYNE_BINS``) by one flow, in one
outline, pin placement, macro placement and power grid. The flow differs in one setting: the global routes of
``bins`` keep a tenth of M6 free (``routing_bins.rst``). Runs 21 and 22 are one ``make signoff RECORD=1`` in a
clean clone of 4e1cb98, which built and signed off the base, then the bins, and then compared the layouts. The
clone stood beside the project's checkout, so the lock check ran. The final DEFs were byte for byte those of the
same flow in the working checkout, so the flow repeats at 8 threads.

Runs
====

=========================  =====================================  =====================================
                           base                                   bins
=========================  =====================================  =====================================
run                        21 (18 before the per-lane steps)      22 (20 before the per-lane steps)
commit                     4e1cb98                                4e1cb98
sign-off command           SIGNOFF PASS, 29 checks                SIGNOFF PASS, 29 checks
own scripts                clock_tree fails, the rest pass        clock_tree fails, the rest pass
release run                ``release.rst``                        ``release.rst``
=========================  =====================================  =====================================

Size
====

Cells by kind on the routed database, without taps, fillers and decaps (``make cell-report``).

=========================  ==============  ==============
kind                       base            bins
=========================  ==============  ==============
after synthesis            52,025          55,980
logic                      33,755          37,213
registers                  17,257          17,563
clock gates                247             255
clock tree                 1,586           1,741
hold cells                 10,423          8,680
repair buffers             9,884           12,151
total                      73,152          77,603
standard-cell area         10,922 um2      11,610 um2
utilization                44.38%          47.18%
SLVT share                 5.33%           10.29%
=========================  ==============  ==============

The utilization is the placed standard-cell area over the 24,607 um2 of core left free by the macros and their
keep-outs (``scripts/signoff/utilization.tcl``). The bins drop adds 2.8 points, where the specification expected
about 48%.

Timing
======

==============================  ==============================  ==============================
figure, sign-off                base, run 21                    bins, run 22
==============================  ==============================  ==============================
setup, func, SS, TT, FF         +22.9, +182.3, +222.9 ps        +20.4, +100.4, +145.6 ps
hold, func, SS, TT, FF          +16.9, +10.6, +2.5 ps           +11.9, +8.6, +0.8 ps
setup, scan_shift, SS           +5.10 ns                        +5.11 ns
insertion delay, SS and FF      366.0 ps, 256.9 ps              398.1 ps, 287.3 ps
skew over every sink, SS, FF    61.2 ps, 46.5 ps                76.9 ps, 65.5 ps
SRAMs early against registers   32.2 ps at SS, 17.6 ps at FF    34.7 ps at SS, 22.2 ps at FF
slew over the limit             none                            none
==============================  ==============================  ==============================

The worst setup path of the base at SS still runs from the scheduler's steps into the posterior write word, now
through the data of the rotator's six levels rather than a long select net (``write_rotator.rst``). That of the
bins is the ``grd_ready`` input into a copy of the sector clock gate's enable. The worst hold paths at FF run
into fakeram write data, which needs 50 ps of hold::

    setup/func/SS  0.022861 ns, u_dec.u_sched.u3_shift[276]$_DFF_P_/QN to u_dec.u_post.word_inverted[338]$_DFF_P_/D
    setup/func/SS  0.02037 ns, grd_ready to clone_1_u_regs_u_sector_gate_u_icg/ENA
    hold/func/FF   0.002457 ns, u_dec.u_post.word_inverted[279]$_DFF_P_/QN to u_dec.u_post.u_bank0_hi.u_ram/wd_in[23]
    hold/func/FF   0.000812 ns, u_dec.u_min.g_part[0].word_inverted[40]$_DFF_P_/QN to u_dec.u_min.u_min0.u_ram/wd_in[40]

The bins' hold at FF is met by 0.8 ps, and the flow aims at 5 ps. The fakeram timing views are typical only, so
the macro paths are estimates at SS and FF, as the sign-off notes.

Layout and power
================

==============================  ==============================  ==============================
figure, sign-off                base, run 21                    bins, run 22
==============================  ==============================  ==============================
static drop, VDD and VSS        2.73%, 2.81%                    2.14%, 2.17%
power on the workload, SS       124.1 mW                        125.7 mW
wire length                     1.55 m                          1.63 m
routing, DRC, LVS               clean                           clean
==============================  ==============================  ==============================

One outline and pin placement
=============================

``scripts/compare_layouts.py`` compares two DEFs: die and core area, rows, every pin's name, direction, layer,
shapes and placement, the supply pins and every macro's master, location and orientation. Its self-test
(``make compare-layouts-test``) shows it failing on a pin moved by one track, a flipped macro, a moved supply
shape, a missing row and a miscounted pin list, and it fails when either DEF is missing. ``make signoff`` runs it
after both revisions; in run 22::

    PASS compare_layouts: die 364.50 x 243.00 um, 4271 rows, 341 pins, 22 macros equal

Not checked in these runs: the clock tree script's figures at TT, and the bins' worst paths beyond the one
reported per corner.
