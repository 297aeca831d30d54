==========================
The two revisions compared
==========================

``base`` and ``bins`` are built from one RTL tree (``bins`` with the define ``GROYNE_BINS``) by one flow, in one
outline, pin placement, macro placement and power grid. The flow differs in one setting: the global routes of
``bins`` keep a tenth of M6 free (``routing_bins.rst``). Both hold spare cells (``spare_cells.rst``). Release
1.6 builds both from the RTL of release 1.5 with the handshake outputs gated by their reset pins
(``reset_ports.rst``), with the power and area changes of ``power_area.rst`` and a tree built to a sink slew of
50 ps.

Runs 48 and 49 are one ``make signoff RECORD=1`` in a clean clone at 11a399c, which signed off the base (48) and
the bins (49) and then compared the layouts. The layouts had been built in the same clone just before, with
``make views`` of each revision, two at a time at 8 threads. The clone stood beside the project's checkout, so
the lock check ran. Its final DEFs were byte for byte those of the working checkout. Release 1.5 had runs 44 and
45, release 1.4 runs 31 to 34 (the base layers and their metal-only change), release 1.3 runs 25 and 26, release
1.2 runs 23 and 24, release 1.1 runs 21 and 22.

Runs
====

=========================  =====================================  =====================================
                           base                                   bins
=========================  =====================================  =====================================
run                        48                                     49
commit                     11a399c                                11a399c
sign-off command           SIGNOFF PASS, 29 checks                SIGNOFF PASS, 29 checks
goals                      7 of 7 (die area, power, clock         8 of 8 (as the base, and the cell
                           power, setup)                          area)
own scripts                all pass                               all pass
release run                ``release.rst``                        ``release.rst``
=========================  =====================================  =====================================

The sign-off took 50 minutes for both at ten checks side by side.

Size
====

Cells by kind on the finished databases of runs 48 and 49, without taps, fillers, decaps and spares
(``flow/cell_report.tcl``, ``make cell-report``), beside runs 44 and 45 of release 1.5.

=========================  ==============  ==============  ==============  ==============
kind                       base, run 48    bins, run 49    base, run 44    bins, run 45
=========================  ==============  ==============  ==============  ==============
after synthesis            53,058          55,836          51,923          55,793
logic                      35,038          36,796          33,760          37,428
registers                  17,257          17,563          17,257          17,563
clock gates                1,377           1,425           1,432           1,413
clock tree                 655             800             657             706
hold cells                 4,598           4,683           6,472           4,738
repair buffers             7,746           9,249           8,310           9,300
total                      66,671          70,516          67,888          71,148
spare cells                1,612           2,054           1,768           2,080
area at placement          11,043 um2      11,630 um2      10,986 um2      11,664 um2
of it, spares              169 um2         215 um2         185 um2         218 um2
utilization                44.88%          47.26%          44.64%          47.40%
cell area at sign-off      12,328 um2      13,044 um2      12,504 um2      13,068 um2
SLVT share                 11.70%          11.87%          10.50%          12.10%
=========================  ==============  ==============  ==============  ==============

The utilization is the placed standard-cell area over the 24,607 um2 of core left free by the macros and their
keep-outs (``scripts/signoff/utilization.tcl``), at placement; without the spares it is 44.19% and 46.39%. The
cell area at sign-off is the command's ``cell_area_um2`` of the routed layout, with every repair in it. The clock
gates count their copies, one for each part of up to 24 registers within 40 um (``clock_tree.rst``). The clock
tree row counts the buffers of the trunk, taps and tree builder; the SRAM clock feed and delay buffers are among
them.

Timing
======

==============================  ==============================  ==============================
figure, sign-off                base, run 48                    bins, run 49
==============================  ==============================  ==============================
setup, func, SS, TT, FF         +51.7, +142.6, +188.4 ps        +24.5, +143.3, +182.3 ps
hold, func, SS, TT, FF          +20.5, +11.0, +5.4 ps           +20.3, +10.8, +4.6 ps
setup, scan_shift, SS           +5.12 ns                        +5.17 ns
insertion delay, SS and FF      335.2 ps, 247.0 ps              334.4 ps, 243.9 ps
the same on the drawn widths    305.9 ps, 202.7 ps              304.9 ps, 201.0 ps
skew over every sink, SS, FF    43.9 ps, 42.8 ps                53.0 ps, 40.9 ps
SRAMs early against registers   16.1 ps at SS, 14.2 ps at FF    18.9 ps at SS, 15.9 ps at FF
slew over the limit             none                            none
==============================  ==============================  ==============================

The insertion delay and skew are those of ``scripts/signoff/clock_tree.tcl``, on the sign-off's extraction and,
in the row below them, on the flow's, which reads the trunk's wires at their drawn width (``clock_tree.rst``).
The sign-off's extraction times the trunk as a least-width wire, and setup and hold above are read on it. The
worst paths::

    setup/func/SS  0.051723 ns, u_dec.u_reader.f2_tags[7]$_DFF_P_/QN to u_dec.u_reader.f3_entry[12]$_DFF_P_/D
    hold/func/FF   0.005384 ns, u_dec.u_sign.g_bank[1].write_enable$_DFF_P_/QN to u_dec.u_sign.u_sign1_lo.u_ram/we_in
    setup/func/SS  0.024535 ns, det_llr[14] to u_stream.g_slot[16].slot_q[14]$_DFF_P_/D
    hold/func/FF   0.004592 ns, u_dec.u_min.g_part[1].word_inverted[17]$_DFF_P_/QN to u_dec.u_min.u_min1.u_ram/wd_in[17]

Against release 1.5 (runs 44 and 45) the base's insertion delay is 13.8 ps later and its skew 6.5 ps smaller,
and the bins' insertion delay 0.8 ps later and its skew 7.7 ps smaller. The bins' worst setup end is now a
detector input, ``det_llr[14]`` into its stream slot, within the 360 ps budget of the specification. The gate from the reset pin to each handshake output is not on any of these paths. The fakeram timing
views are typical only, so the macro paths are estimates at SS and FF, as the sign-off notes.

Layout and power
================

==============================  ==============================  ==============================
figure, sign-off                base, run 48                    bins, run 49
==============================  ==============================  ==============================
static drop, worst rail         2.70%                           2.27%
power on the workload, SS       83.3 mW                         84.9 mW
of it in the clock network      12.7 mW                         13.8 mW
of it in the macros             47.3 mW                         47.3 mW
wire length                     1.45 m                          1.50 m
routing, DRC, LVS               clean                           clean
==============================  ==============================  ==============================

Release 1.5 read 2.59% and 2.08%, 83.7 and 84.7 mW, and 12.9 and 13.2 mW in the clock network (runs 44 and 45).
The drop's worst spot was not taken apart.

Hold at the detector inputs and the hold cells of release 1.2
=============================================================

The detector inputs
-------------------

The detector inputs count their budget from the mean clock arrival at the block's registers (integration notes,
Port timing). The constraints name the register clock pin that lies nearest that mean as the reference of the
input delay. Hold then takes the early arrival at that pin against the late arrival at the capturing stream
slot, with 8 ps of uncertainty and no common-path credit (the reports show 0.0 for reconvergence pessimism). The
worst input of the base of run 23 is ``det_llr[17]`` into ``u_stream.g_slot[1].slot_q[17]``, behind the BUFx4
driver of the SDC, the port buffer ``input12762`` (BUFx3) and the inverter ``rebuffer12542`` (INVx1, SLVT).

The flow's own FF report of run 23 before the ECO (``flow/corner_report.tcl``, ``make eco-reports``) reads 9.7 ps
on this path, and the sign-off's timing table of run 23 at FF reads 8.9 ps::

       0.0  202.7 ^ input external delay
       0.6  203.3 ^ det_llr[17] (in)
              9.7   slack (MET)

    reference  core_clk  u_inbuf.data_q[90]$_DFF_P_/CLK  0.222214
    slack  min  hold  0  0.008874  u_stream.g_slot[1].slot_q[17]$_DFF_P_/D  det_llr[17]

We timed the same path of run 23 one corner a session in the flow's tool, with the FF libraries, the functional
constraints and each SPEF in turn (``scripts/hold_cells/port_hold.tcl``, ``make hold-ports``). Times are in ps at
FF.

=========================================  ======================  =========  =====  =======  =======  ======
session                                    reference pin           reference  mean   capture  port to  slack
                                                                   (early)           (late)   D pin
=========================================  ======================  =========  =====  =======  =======  ======
stage 11 database and SPEF                 g_slot[1].slot_q[30]    202.67     219.6  237.24   54.57    +9.66
finished database, flow's SPEF             g_slot[1].slot_q[30]    202.67     219.6  237.24   54.57    +9.66
finished database, sign-off SPEF           g_slot[23].slot_q[11]   205.85     222.2  240.86   53.91    +8.62
sign-off SPEF, hand-off SDC                word_inverted[225]      204.73     222.2  240.86   53.91    +7.50
sign-off SPEF, SDC before SPEF             u_inbuf.word_q[134]     189.65     222.2  240.86   53.90    -7.58
flow's SPEF, SDC before SPEF               u_inbuf.word_q[134]     189.57     219.6  237.24   54.58    -3.43
=========================================  ======================  =========  =====  =======  =======  ======

Where the constraints pick their pin after the parasitics are read, the pin's midpoint of early and late sits
within 0.1 ps of the session's mean. The flow reads 1.0 ps more hold than sign-off, and most of it lies in the
extraction. On the same layout the flow's SPEF holds 317.5 pF of wire capacitance and the sign-off's 300.7 pF,
and the sign-off's nets sum to 1.4% more resistance (``scripts/hold_cells/spef_totals.py``,
``make hold-ports``). Its tree is slower, so the mean moves 2.6 ps later and the capturing clock 3.6 ps later,
while the data path gets 0.7 ps faster. The pins give 0.6 ps of it back, because the flow's pin sits 16.9 ps below its
midpoint and the sign-off's 16.4 ps. Earlier sessions put the extra resistance down to the via resistances that
sign-off sets before it extracts (17.2 ohm on V1 to V3 down to 6.3 ohm on V8 and V9), and no committed script
reproduces those values.

Sessions of OpenROAD itself on the final DEF picked ``u_inbuf.data_q[90]`` on the sign-off SPEF and read a
slack of +8.87 ps, the sign-off's own figure to the hundredth of a ps, also with the sign-off's libraries (which
add the RVT views and a copy of the sequential ones). With the SDC read before the SPEF they picked a lane
register 7.8 ps early and read +1.03 ps. The project's layout scripts run in the flow's tool, which picks other pins on
the same files, so no committed script reproduces these OpenROAD figures.

We take the sign-off figure (+8.9 ps) as the right one. The chip team balances its own registers to the block's
mean register arrival as sign-off gives it (314.2 ps at SS in run 23, integration notes), and that mean is
measured on the extraction with via resistance, at the corner being timed, after the parasitics are read. The
reference pin moves the result far more than the extraction does. The hand-off SDC names a pin picked at SS,
which is 1.1 ps early at FF and leaves 7.5 ps. An SDC read before the parasitics picks its pin on the tree
without wires. In the flow's tool that pin is 16.2 ps early on the extracted tree, and hold fails by 7.6 ps
(3.4 ps on the flow's SPEF). The flow does not read the constraints that way, since its stages read them after
the wire estimate and its corner reports after the SPEF, and the sign-off's reference pin of run 23 is the one
that OpenROAD picks after the SPEF.

The hold cells
--------------

The base of run 23 has 12,622 hold cells on its finish database, against 10,427 in run 21, so 2,195 more
(``flow/cell_report.tcl``). A hold cell is an HB delay cell or a cell that hold repair named.
``scripts/hold_cells/hold_cells.tcl`` lists them on every stage database with the end that each one guards, and
``scripts/hold_cells/hold_summary.py`` counts them (``make hold-cells``):

=====================  ========  ========  ========  ========
stage database         run 21    run 23    run 22    run 24
                       base      base      bins      bins
=====================  ========  ========  ========  ========
07_repair, 08_cts      0         0         0         0
09_cts_repair          5,890     6,429     5,402     5,492
10_global_route        10,365    12,376    8,624     11,797
11_detailed_route      10,423    12,618    8,676     12,061
12_eco, 13_finish      10,427    12,622    8,680     12,066
=====================  ========  ========  ========  ========

By the end that each cell guards, the fakeram inputs account for the growth. Cells of the finish database by
the stage that added them (``hold_summary.py``):

==================  ===================  ========  ========
stage               end                  run 21    run 23
==================  ===================  ========  ========
09_cts_repair       fakeram inputs       2,775     2,832
                    scan inputs (SI)     2,504     3,037
                    register D pins      483       381
                    ports and other      126       142
10_global_route     fakeram inputs       167       2,496
                    scan inputs (SI)     3,030     2,833
                    register D pins      893       212
                    ports and other      386       443
11_detailed_route   all, SI among them   59 (6)    242 (176)
12_eco              all                  4         4
==================  ===================  ========  ========

**Global route, fakeram inputs (+2,329).** The repair after global route runs with the 5 ps margin, as in release
1.1. In run 23 its first hold rounds, inside the setup repair, end at the fakerams (the stage's log)::

    [INFO RSZ-0046] Found 417 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -33.819 | -4887.116 | u_dec.u_code.u_ram/wd_in[41]
    [INFO RSZ-0032] Inserted 1021 hold buffers.

Of the 5,900 hold buffers that this stage inserted in run 23, 2,495 sit in front of fakeram inputs, against 165
of 4,400 in run 21. ``scripts/hold_cells/hold_batches.py`` (``make hold-batches``) cuts a stage's new hold
buffers into the repair calls that its log reports. The global route estimate of the tap tree puts the fakeram
clock only 3 ps ahead of the registers at FF, where the extraction of the same tree after routing puts it 15 ps
ahead. We opened the database behind the tree of each run, priced it both ways, routed it globally and counted
the hold ends under 5 ps at FF (``scripts/hold_cells/hold_estimate.tcl``, ``make hold-estimate``):

=======================  =================  =============  ==============  ==========  ========
tree                     wire values        fakerams       fakeram ends    deficit     worst
                                            ahead, FF      under 5 ps      (ns)        (ps)
=======================  =================  =============  ==============  ==========  ========
run 21 (trunk)           platform (as run)  17.1 ps        46              0.23        -21.6
run 21 (trunk)           fitted             14.1 ps        38              0.17        -18.9
run 23 (taps)            platform           4.9 ps         729             9.34        -34.2
run 23 (taps)            fitted (as run)    3.2 ps         670             7.79        -33.8
run 21, extracted        after routing      14.6 ps
run 23, extracted        after routing      14.8 ps
=======================  =================  =============  ==============  ==========  ========

The wire values make no difference, but the tree does. On both trees the global route estimate prices the SRAM
branch below ``sram_clock_root`` about 16 ps slower than the extraction (109.9 against 93.8 ps on run 23, 104.7
against 88.7 ps on run 21). On the trunk tree of run 21 the register leaves were priced 7 ps slow as well, which
hid it. The taps' registers come out within 2 ps of the extraction, so on run 23 the error shows in full. The
bins show the same (5.0 ps ahead at global route and 16.1 ps extracted in run 24, 23.1 and 19.2 ps in run 22).
Routed, the fakeram inputs of run 23 keep far more hold than they need. In the sign-off's timing table at FF the
worst of the 4,760 is 11.8 ps and 28 are under 20 ps, where run 21 had 2.5 ps and 425
(``scripts/hold_cells/fakeram_hold.py``, ``make hold-cost``).

**Repair behind the tree, scan inputs (+533).** This repair runs on the placement estimate with 5 ps of margin.
The hold ends at the scan inputs of the tree's database at FF, before the repair (``hold_estimate.tcl``):

=======================  =================  ================  ===========
tree                     wire values        SI ends under     deficit
                                            5 ps              (ns)
=======================  =================  ================  ===========
run 21                   platform (as run)  1,716             11.7
run 21                   fitted             1,999             24.6
run 23                   platform           1,483             7.0
run 23                   fitted (as run)    1,734             14.8
=======================  =================  ================  ===========

Here the fitted values double the deficit on either tree and the tap tree takes two fifths off it, so the new
wire estimate drives the 533 extra cells at the scan inputs.

**Routed repair (+164 hold buffers).** The 10 ps of ``routed_hold_margin`` added 181 hold buffers in the
detailed-route stage of run 23, 176 of them at scan inputs, where run 21 added 17 at 5 ps (``hold_batches.py``).
The same stage added 61 slew and setup buffers as HB1xp67, since the hold cells are allowed during that repair,
and they count as hold cells too (42 in run 21). The ECO added no hold buffers in either run, only 4 slew buffers
on HB cells (``hold_summary.py``).

In both runs the last hold call of the global-route stage inserts far more cells than there are failing ends
(3,913 for 114 ends in run 23, and 3,596 in run 21 after no end failed), and the log of run 21 says why
(``hold_batches.py`` reads these lines)::

    [INFO RSZ-9495] 3338 endpoints meet hold too narrowly for coupling and variation. They are padded for up to
    0.6 % of the area (3 % under skew on purpose); ...

This padding, about 70% of it at scan inputs (2,776 cells in run 23, 2,511 in run 21), is the largest block of
hold cells in either run, and it is much the same in both.

What the hold cells cost, from the cells' LEF area and the sign-off power report at SS on the workload
(``scripts/hold_cells/hold_cost.py``, ``make hold-cost``):

==============================  ===========  ===========  ==========================
figure                          run 21       run 23       of it, global-route cells
                                                          at fakerams, run 23
==============================  ===========  ===========  ==========================
hold cells                      10,427       12,622       2,496
area                            726.7 um2    900.1 um2    196.9 um2
leakage at SS                   31.9 uW      55.7 uW      18.0 uW
power on the workload at SS     0.47 mW      0.91 mW
==============================  ===========  ===========  ==========================

The 173 um2 more is 1.4% of the 12,637 um2 of placed cells that sign-off reads in run 23, and the 24 uW more is
0.5% of the block's 5.04 mW of leakage. Run 23 uses far more BUFx2 and BUFx4 cells as hold buffers (2,681
against 675), and by the Liberty these leak three to six times as much as the HB cell of the same area. The
routed margin's 164 HB1xp67 cells take 9.6 um2 and about 0.4 uW.

Not checked. No flow run was made for this, so it is open whether the fakeram cells of the global-route stage can go
without losing hold at sign-off, and why the global route estimate prices the SRAM branch slow was not taken
apart. The padding is read from the router's messages only, and run 23's log prints no reason for its 3,913
cells. The port hold was timed at FF in the functional mode only, on the base only. The sign-off's leakage per
cell is the mean of all the Liberty's leakage groups, VSS rows of 0 included. Counting the VDD rows alone, the
hold cells leak twice as much (98.3 uW in run 23 and 54.8 uW in run 21 by the Liberty, ``hold_cost.py``).

The scripts read the build folders that the releases left behind. ``make hold-cells``, ``hold-batches``,
``hold-cost`` and ``hold-estimate`` run with ``HOLD_BUILD`` set to the folder of release 1.2 and ``HOLD_OLD`` to
that of release 1.1 (``HOLD_REVS=base`` for the batches), ``make hold-ports`` with ``HOLD_BUILD`` alone, and the
figures of runs 25 and 26 come from ``make hold-batches HOLD_STAGES=12_eco`` on the folder of release 1.3.
``make hold-cells`` also runs ``flow/cell_report.tcl`` on each finish database and fails unless both count the
same hold cells, and ``make hold-cells-test`` shows every script failing on its bad inputs. The size table of
release 1.2 gave 12,909 hold cells and 76,636 cells for the base, and 149 hold buffers from the routed repair.
Those came from an earlier build, and no committed script reproduces them. The finish database
of run 23 holds 12,622 hold cells and 76,006 cells (``flow/cell_report.tcl``), and the routed repair's log
reports 181 hold buffers (``hold_batches.py``).

Earlier records named a hold miss of 2.3 ps on ``det_llr`` in the router's one-corner FF sessions. No report or
log of runs 23 and 24 shows it, and none of the sessions above reproduces it. The nearest is the flow's SPEF
with the SDC read before it, which misses by 3.4 ps. Where the 2.3 ps came from is not known.

One outline and pin placement
=============================

``scripts/compare_layouts.py`` compares two DEFs: die and core area, rows, every pin's name, direction, layer,
shapes and placement, the supply pins and every macro's master, location and orientation. Its self-test
(``make compare-layouts-test``) shows it failing on a pin moved by one track, a flipped macro, a moved supply
shape, a missing row and a miscounted pin list, and it fails when either DEF is missing. ``make signoff`` runs it
on the base layers of both revisions after the four layouts, here those of runs 31 and 32; the changed layouts
keep the pins and outline of their start by the frozen check::

    PASS compare_layouts: die 364.50 x 243.00 um, 4271 rows, 341 pins, 22 macros equal

Not checked in these runs: the clock tree script's figures at TT, and the worst paths beyond the one reported
per corner.
