==========================
The two revisions compared
==========================

``base`` and ``bins`` are built from one RTL tree (``bins`` with the define ``GROYNE_BINS``) by one flow, in one
outline, pin placement, macro placement and power grid. The flow differs in one setting: the global routes of
``bins`` keep a tenth of M6 free (``routing_bins.rst``). Runs 23 and 24 are one ``make signoff RECORD=1`` in a
clean clone at ed94813, which built and signed off the base, then the bins, and then compared the layouts. The
clone stood beside the project's checkout, so the lock check ran. The final DEFs were byte for byte those of the
same flow in the working checkout, so the flow repeats at 8 threads. Release 1.1 had runs 21 and 22.

Runs
====

=========================  =====================================  =====================================
                           base                                   bins
=========================  =====================================  =====================================
run                        23 (21 in release 1.1)                 24 (22 in release 1.1)
commit                     ed94813                                ed94813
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
logic                      33,159          36,865
registers                  17,257          17,563
clock gates                384             469
clock tree                 2,057           2,146
hold cells                 12,909          12,201
repair buffers             10,870          12,147
total                      76,636          81,391
standard-cell area         10,973 um2      11,596 um2
utilization                44.59%          47.13%
SLVT share                 10.15%          11.95%
=========================  ==============  ==============

The utilization is the placed standard-cell area over the 24,607 um2 of core left free by the macros and their
keep-outs (``scripts/signoff/utilization.tcl``). Against release 1.1 the clock gates count their copies at the
taps, and the hold cells grew by about 2,500 on the base, of which the routed repair added 149; which of the
earlier repairs added the rest was not taken apart. The SLVT share rose from 5.3% and 10.3%.

Timing
======

==============================  ==============================  ==============================
figure, sign-off                base, run 23                    bins, run 24
==============================  ==============================  ==============================
setup, func, SS, TT, FF         +48.3, +186.9, +217.7 ps        +27.0, +125.9, +165.3 ps
hold, func, SS, TT, FF          +23.5, +14.5, +8.6 ps           +24.5, +14.9, +8.3 ps
setup, scan_shift, SS           +5.10 ns                        +5.12 ns
insertion delay, SS and FF      366.0 ps, 255.2 ps              374.4 ps, 266.0 ps
skew over every sink, SS, FF    68.9 ps, 49.8 ps                70.1 ps, 55.2 ps
SRAMs early against registers   22.4 ps at SS, 18.1 ps at FF    21.9 ps at SS, 19.2 ps at FF
slew over the limit             none                            none
==============================  ==============================  ==============================

The insertion delay and skew are those of ``scripts/signoff/clock_tree.tcl``. The worst setup path of the base at
SS is now inside a row lane, from the Q word into the second minimum; that of the bins still runs from the
scheduler's steps into the posterior write word, through the data of the rotator's six levels
(``write_rotator.rst``). Hold at FF now holds 8 ps in both, where release 1.1 had 2.5 and 0.8 ps, because the
routed repairs keep 10 ps; the worst hold ends are a scan input on the base and an APB input on the bins::

    setup/func/SS  0.048314 ns, u_dec.u_array.g_lane[37].u_lane.q_word_inverted[1]$_DFF_P_/QN to u_dec.u_array.g_lane[37].u_lane.min2[4]$_DFF_P_/D
    hold/func/FF   0.008627 ns, u_dec.u_sched.u_columns.g_slot[35].entry[6]$_DFF_P_/QN to u_dec.u_sched.u_columns.g_slot[3].entry[4]$_DFF_P_/SI
    setup/func/SS  0.026971 ns, u_dec.u_sched.u3_shift[276]$_DFF_P_/QN to u_dec.u_post.word_inverted[96]$_DFF_P_/D
    hold/func/FF   0.00833 ns, apb_pwdata[25] to u_apb.wdata_q[25]$_DFF_P_/D

In release 1.1 every stage after the first hold repair reported at least +5.0 ps at FF on the bins (5.03 to 5.09
ps from the repair behind the tree to the finish), and only the sign-off read 0.8 ps. The margin was not lost in a
stage but between two extractions of the same DEF: at the worst input, ``u_dec.u_min.u_min0.u_ram/wd_in[40]``,
the flow's SPEF gave +6.2 ps and the sign-off's +0.9 ps, with the fakeram's clock arriving 10.8 ps later there
against 7.0 ps at the launching register. The base lost 2.8 ps the same way. The flow now keeps 10 ps of hold in
its routed repairs (``routed_hold_margin``), which cost 149 hold buffers on the base.

The fakeram timing views are typical only, so the macro paths are estimates at SS and FF, as the sign-off notes.

Layout and power
================

==============================  ==============================  ==============================
figure, sign-off                base, run 23                    bins, run 24
==============================  ==============================  ==============================
static drop, VDD and VSS        2.32%, 2.58%                    2.30%, 2.52%
power on the workload, SS       127.4 mW                        128.6 mW
of it in the clock network      10.3 mW                         11.1 mW
wire length                     1.55 m                          1.62 m
routing, DRC, LVS               clean                           clean
==============================  ==============================  ==============================

On the base of run 21 the drop was 2.73% and 2.81% and the clock network took 7.7 mW of 124.1 mW. The tap tree
and its gate copies add 2.7 mW to the clock, and the static drop of the base fell to 2.58%, below the 2.59%
of run 18; the drop's worst spot moved with the cells around it, which this record does not take apart. The clock
power of run 22 was not kept.

One outline and pin placement
=============================

``scripts/compare_layouts.py`` compares two DEFs: die and core area, rows, every pin's name, direction, layer,
shapes and placement, the supply pins and every macro's master, location and orientation. Its self-test
(``make compare-layouts-test``) shows it failing on a pin moved by one track, a flipped macro, a moved supply
shape, a missing row and a miscounted pin list, and it fails when either DEF is missing. ``make signoff`` runs it
after both revisions; in run 24::

    PASS compare_layouts: die 364.50 x 243.00 um, 4271 rows, 341 pins, 22 macros equal

Not checked in these runs: the clock tree script's figures at TT, and the worst paths beyond the one reported
per corner.
