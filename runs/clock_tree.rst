==========
Clock tree
==========

``core_clk`` enters at the south-west corner and must reach about 17,200 register clock pins behind some 250
clock gates, and 22 fakeram clock pins, with at most 350 ps of insertion delay and 80 ps of skew at SS. From
release 1.2 the tree (``flow/08_cts.tcl`` with ``flow/clock_taps.tcl``) is built in five parts:

* a trunk of three BUFx16f buffers, one beside the pin, one in the channel halfway and one at the middle of the
  main channel (186.5, 120.4 um), on double-width and double-spaced M6 and M7 wires;
* ten taps: the registers are split into ten regions, and each region gets a BUFx16f tap at its centre, fed
  from a driver beside the last trunk buffer through a repeater halfway, on the trunk's rule and layers;
* a copy of each clock gate in every region that holds its registers, placed at the middle of them;
* the trees of the tree builder, with SLVT buffers (BUFx4f to BUFx12f) and a sink slew of 45 ps: first below
  the clock gates of both clocks, then below the taps, then ``pclk``;
* the SRAM branch, a buffer at the root fed from the trunk ahead of its last buffer, with a tree of its own for
  the 22 macro clock pins, and delay buffers in front until the macros arrive ``sram_clock_offset`` (25 ps)
  before the mean of the registers, within 6 ps.

Up to release 1.1 the register tree was built by the tree builder alone below the last trunk buffer, and the SRAM
offset was 35 ps. The sections below follow the tree's history; the last one covers the present tree.

Insertion delay
===============

The first trees were built on one placement of the base netlist, in the outline before the macro gap, and
measured on estimated wires at SS with derates (late arrival at every register clock pin). The figures led to
the settings above.

==============================================  =========  ==========  ==========
tree                                            clock      registers   macro pins
                                                buffers    (ps)        (ps)
==============================================  =========  ==========  ==========
LVT BUFx4f to BUFx12f, leaves of 24             1,746      406 to 432  399 to 431
SLVT BUFx4f to BUFx12f, copies of clock gates   1,226      352 to 374  352 to 370
the same, sink slew 45 ps                       ..         324 to 352  ..
the same, sink slew 25 ps                       ..         392 to 418  ..
trunk of three buffers, no rule on its wires    833        333 to 361  340 to 359
trunk on double-width M6 and M7                 ..         295 to 336  302 to 328
==============================================  =========  ==========  ==========

The deep part of the first tree lay behind the 236 clock gates, each feeding up to a few hundred registers
through three to five more levels. With copies of the gates at the leaves (``-clone_clock_gates``, 440 to 750
copies) the gated branches lost three levels. The trunk gains only with its own wire rule and layers: priced as
an ordinary clock net, its three stages took 142 ps and the tree was later than without a trunk.

Pins with a latency set on them (``-latency_as_skew``) gave the macros exactly their offset, but the tree
builder then left timing aside and the registers arrived 40 ps later, at 377 ps. Building the SRAM branch as a
separate tree behind its own root buffer keeps the register tree as it was.

SRAM offset and hold at the macros
==================================

Every fakeram input needs 50 ps of hold. With the SRAMs balanced against the registers, hold repair at FF put
13,591 buffers into the first placement, most of them in front of macro inputs. The offset was then sized at FF,
where the hold checks fail, on the tree of the same placement:

=====================  =============  =============  ==================  ============  ===========
SRAM branch tapped at  offset at SS   offset at FF   macro input pins    worst hold    median
                       (ps)           (ps)           failing hold at FF  at FF (ps)    (ps)
=====================  =============  =============  ==================  ============  ===========
root, no delay         26.1           10.7           1,752 of 4,782      -26.7         +16.8
trunk, one delay       39.4           20.4           1,555 of 4,782      -23.0         +20.6
=====================  =============  =============  ==================  ============  ===========

The offset shrinks from SS to FF by about 17 ps rather than by the ratio of cell delays, because much of the
branch is wire. Clearing the worst pin needs about 37 ps at FF, which is about 57 ps at SS. The skew over all
sinks is the offset plus the registers' spread above their mean (13 ps) plus the SRAMs' below theirs (6 ps), so
57 ps would leave no room in the 80 ps for routing. The offset is therefore set to 50 ps at SS, and hold repair
covers the rest.

Hold repair was allowed the kit's delay cells (HB1xp67 to HB4xp67), which the synthesis and setup repair leave
out for their crowded M1 pins. On the same tree that cut the hold buffers from 10,317 to 4,961, and those in
front of macro inputs from 6,532 to 2,205.

Routed
======

On the routed layout of run 10 the tree is slower than its estimate. ``scripts/signoff/clock_tree.tcl`` reads::

    FAIL clock_tree: core_clk insertion 394.5 ps (limit 350.0), skew 94.1 ps (limit 80.0), worst of 4 scenes

==============================  ================  ================  ================
figure                          SS after the      SS routed,        FF routed,
                                tree (estimate)   extracted         extracted
==============================  ================  ================  ================
last trunk buffer output (ps)   118               148               ..
register arrivals (ps)          315.5 to 345.3    up to 394.5       up to 276.4
skew among registers (ps)       29.8              50.7              43.8
SRAM arrivals (ps)              283.7 to 300.4    300.4 to 321.7    209.2 to 228.7
SRAM offset, mean to mean (ps)  42.9              59.1              35.9
skew over every sink (ps)       61.6              94.1              67.3
largest clock slew (ps)         45                104.2             94.3
==============================  ================  ================  ================

The trunk's last stage (71 ps routed) drives the top of the tree across the main channel, and the leaves, which
are routed on M2 and M3, are slower than the M5 wires that the estimate assumes.

Clock gates at their registers
==============================

The placement estimate hides the spread that the routed wires add, so the next trees were judged on a global
route of the tree alone (the stage's database, routed globally with real capacity and timed at SS), which read
414 ps where run 10 routed read 394.5. On the netlist of run 11:

====================================================  =============  ==========  ===========
tree                                                  latest         skew over   SRAM
                                                      register (ps)  every sink  offset (ps)
====================================================  =============  ==========  ===========
as in run 10                                          432.9          128.4       62.3
double-width rule on every level but the leaves       420.8          120.7       54.4
the same, sink slew 35 ps                             421.7          111.6       50.3
the same, sink slew 55 ps                             433.7          138.4       71.7
each clock gate moved to the middle of its registers  390.2          102.3       54.5
the same, the tree builder's own copies left out      499.0          200.2       46.1
the same, copies of our own per 50 um tile            397.6          107.1       51.8
moved gates, leaf clusters of at most 25 um           411.0          119.4       63.4
moved gates, gates in SLVT after the tree             397.3          108.4       54.6
moved gates, SRAM offset aimed at 35 ps               387.1          83.0        41.0
====================================================  =============  ==========  ===========

The latest registers of the first tree hung on copies of a clock gate that stood in the main channel, 77 to
120 um from their leaf buffers, because the placer had put the original gate beside its enable logic. Moved to
the middle of its registers before the tree is built, each gate's copies start among them. The last row is the
flow's setting (``flow/08_cts.tcl``, ``CTS_ARGS``). Aiming the SRAM branch at 35 ps rather than 50 takes 19 ps
off the skew, because the routed offset comes out about 15 ps larger than the estimate after the tree; the hold
buffers in front of macro inputs rose from 1,680 to about 2,800.

Routed, on one corner a session (``scripts/signoff/clock_tree.tcl``):

==========================================  ==========  =====  ==============  ===========  ==========
run                                         insertion   skew   skew among      SRAM         clock slew
                                            at SS (ps)  (ps)   registers (ps)  offset (ps)  (ps)
==========================================  ==========  =====  ==============  ===========  ==========
10, tree of run 10                          394.5       94.1   50.7            59.1         104.2
11, the same on the next RTL                388.9       94.6   ..              ..           ..
12, gates moved, offset 35 ps               378.8       69.3   52.4            35.2         112.5
13, the same in the frozen outline          367.8       60.3   47.8            33.4         95.6
13 with the double-width rule on every net  377.3       68.4   56.5            31.9         97.0
13 with BUFx24 in the trunk                 443.1       141.2  105.7           57.3         204.4
17, the signed-off layout                   368.5       76.0   52.5            40.1         97.1
==========================================  ==========  =====  ==============  ===========  ==========

At FF, run 13 reads 253.4 ps of insertion, 40.5 ps of skew and an SRAM offset of 18.2 ps, and run 17 256.1,
51.5 and 22.7 ps. The skew now meets its 80 ps. The insertion delay is still 18 ps over the 350 ps, after three
kinds of attempt (the trunk and the tree builder's settings, the gates moved to their registers, and wider wires
or stronger buffers on the clock path); it stands in ``signoff/pending`` with the figure of run 17. In run 9 the
trunk alone, from the corner to the middle of the die, took 148 ps of it.

Grade outputs
=============

The grade output registers are not clocked early. The constraints set every port budget against the mean clock
arrival at the registers (a reference pin picked at that mean once the tree is built), so the insertion delay
no longer comes out of the 490 ps, and sign-off holds the registers on port paths within 30 ps of that mean. On
run 17 at SS the worst ``grd_*`` output meets its budget by 126.6 ps and ``det_ready`` by 274.9 ps, with the
registers on the ordinary tree.

What was not tried: a tree built on global-route estimates, a fourth trunk buffer, and moving the SRAM branch's
tap after routing.

From the clock pin, and two more attempts
=========================================

Run 18 is the frozen base with the degree tables padded (one change after freeze, see the specification). Its
tree is built as in run 17, and ``scripts/signoff/clock_tree.tcl`` reads 381.0 ps of insertion at SS and a skew
of 72.4 ps (277.4 ps and 62.9 ps at FF).

What the figure holds
---------------------

The script now takes the arrival at the ``core_clk`` port off every sink and prints it with each scene. That
arrival is 0.0 ps at both corners. The constraints put a BUFx4 driving cell on the clock port (sign-off asks for a
driver on every input, clocks included), and the timer puts that driver's delay on the port's net rather than
at the port: the first trunk buffer sees its edge at 5.9 ps with an 18 ps slew, against 0.4 ps from an ideal edge
at the pin. Timed from an ideal edge, the latest register arrives at 371.3 ps instead of 381.0 ps. The script keeps
the driver in the figure, because the port's arrival is zero and sign-off times the block with it, and even the
kinder figure is 21 ps over the limit.

Where the time goes, on the latest register of run 18 at SS::

     5.9   18.3  clock_trunk_0/A (BUFx16f_ASAP7_75t_SL)
   138.4   33.4  clock_trunk_2/Y (BUFx16f_ASAP7_75t_SL) fanout 2
   181.7   71.4  clkbuf_1_0__f_clock_trunk_2_net/Y (BUFx12f_ASAP7_75t_SL) fanout 6
   238.9   32.2  clkbuf_2_3__f_clock_trunk_2_net/Y (BUFx12f_ASAP7_75t_SL) fanout 3
   277.4   31.4  clkbuf_leaf_12_clock_trunk_2_net/Y (BUFx12f_ASAP7_75t_SL) fanout 8
   310.9   47.6  clkbuf_leaf_76_clock_trunk_2_net/Y (BUFx12f_ASAP7_75t_SL) fanout 8
   340.4   97.5  clone_12_u_dec_u_q_g_bank_1__g_half_0__u_data_gate_u_icg/CLK (ICGx3_ASAP7_75t_SL)
   381.0   46.0  u_dec.u_q.g_bank[1].g_half[0].data[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

(arrival and slew in ps)

==========================================  ==========  =========
part                                        ps          share
==========================================  ==========  =========
port's net, with the outside driver         5.9         2%
trunk, three BUFx16f on M6 and M7           132.5       35%
tree, two upper levels                      100.5       26%
tree, two leaf levels                       72.0        19%
copy of the clock gate and its registers    70.1        18%
==========================================  ==========  =========

The trunk's wires run 146, 153 and 142 um, and the slew at the second and third buffer reaches 63 and 95 ps.
Most registers arrive between 340 and 370 ps (9,500 of 16,858), so the whole tree, not a few late branches,
would have to come earlier.

Attempt: every clock net on M4 and above
----------------------------------------

The router keeps only those clock nets to the clock layers (M4 to M7) that reach no register or macro clock pin,
so the leaf nets ran 15.5 of 29 mm of clock wire on M2 and M3. With every core_clk net held to M4 to M7 through
the router's per-net layer setting (only the ways into the pins leave it), the routed tree read 376.2 ps at SS
(4.8 ps earlier) and 66.5 ps of skew. With the first repair on the routed wires in a session of its own, as the
ECO stage was tried first, setup then stayed at -274 ps, and the attempt was not routed again with the repair in
the routing session. Not taken.

Attempt: five trunk buffers
---------------------------

Splitting the trunk at each turn of its path (five BUFx16f, segments of 58 to 93 um) made the estimate after the
tree later, not earlier: registers at 345.5 to 381.2 ps (mean 365.4) against 313.5 to 348.4 ps (mean 333.1) with
three buffers. Each added buffer costs about 20 ps, more than the shorter wires save. Not routed.

Attempt: taps at the register clusters
--------------------------------------

On the global route of run 18's placement, the tree of run 18 puts the latest register at 430.9 ps. The trunk
brings the edge to the root in 126 ps, the tree builder's two upper levels take it to the clock gate at 287 ps,
and the gate's own branch adds 120 ps more. Two long nets on that path arrive with slews of 173 and 143 ps
(``clknet_1_0__f_clock_trunk_2_net`` and ``clknet_0__021417_``, each 350 to 460 um of guides on M4 to M7). Of the
16,858 core_clk sinks, 15,040 sit behind the 245 clock gates, and 45 gates have registers spread over more than
150 um (dx + dy), so the gated branches, not the trunk, hold most of the insertion delay.

The trial tree ends the trunk at the root with ten tap drivers, which take the place of the third trunk buffer:

* the registers are split into ten regions by k-means over their clock pins (a gated register counts at its
  own place), seeded from the root outwards;
* each region gets a BUFx16f tap at its centre, fed by a driver at the root and one repeater halfway, on
  double-width and double-spaced M6 and M7, with the wires matched in length (the router's per-net layer
  setting);
* each clock gate gets one copy per region that holds its registers (151 copies), placed at the middle of those
  registers and clocked from that region's tap;
* the tree builder then builds below every gate first, and below every tap and ``pclk`` second, so that the
  tap trees see how late each gate's registers are;
* the SRAM branch hangs on the net into the tap drivers, as before with its delay buffers.

Measured as the earlier trees were: the stage's database routed globally against real capacity and timed at SS,
on ``07_repair.odb`` of run 18. The global route reads run 18's tree 50 ps later than its routed layout
(430.9 against 381.0 ps), so these figures compare trees with each other only.

::

      69.5   42.1  clock_trunk_1/Y (BUFx16f_ASAP7_75t_SL) fanout 11
     193.6   45.5  clock_tap_8/A (BUFx16f_ASAP7_75t_SL) fanout 1
     274.8   15.2  u_dec.u_q.g_bank[0].g_half[1].u_data_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_SL) fanout 1
     350.0   14.4  u_dec.u_q.g_bank[0].g_half[1].data[158]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L) fanout 9

=====================================  ==============  ==============
figure (global route, SS)              run 18 tree     taps
=====================================  ==============  ==============
latest register (ps)                   430.9           350.0
earliest register (ps)                 329.0           299.0
earliest sink (ps)                     317.5           283.4
skew over every sink (ps)              113.4           66.6
skew among registers (ps)              101.9           51.0
SRAM offset, mean to mean (ps)         41.5            32.0
largest clock slew (ps)                195.6           125.2
core_clk buffers                       813             1,883
clock gates with their copies          875             398
cells added by repair behind the tree  5,471           5,465
of them in front of macro inputs       2,549           2,766
worst setup after repair (ps)          +32.1           +28.7
worst hold after repair (ps)           +3.8            +4.9
=====================================  ==============  ==============

The taps reach their buffers between 178 and 194 ps. The estimate after the tree reads registers at 286.9 to
336.3 ps and the SRAMs 36.6 ps early, against 313.5 to 348.4 ps and 29.8 ps for run 18's tree.

Variants on the same placement, global route at SS. From the third row on, the drivers replace the third trunk
buffer and taps past 120 um get a repeater, unless the row says otherwise:

===================================================================  ==========  =========  ===========
tree                                                                 latest      skew over  SRAM
                                                                     register    every      offset
                                                                     (ps)        sink (ps)  (ps)
===================================================================  ==========  =========  ===========
run 18                                                               430.9       113.4      41.5
6 taps behind the third trunk buffer, no repeaters                   413.0       110.0      40.0
6 taps, drivers in place of the third buffer, repeaters past 120 um  410.1       136.7      20.1
the same, gates and taps in one call of the tree builder             457.0       218.2      26.4
8 taps                                                               364.1       89.4       25.0
10 taps                                                              351.6       83.2       20.7
10 taps, gates and taps in one call                                  413.5       200.5      23.0
12 taps                                                              368.0       91.6       12.2
10 taps, tree built with the clock layers at M2 to M7                374.2       103.3      28.9
10 taps, a repeater on every tap                                     350.0       66.6       32.0
the same, wires not matched in length                                343.1       66.4       19.8
the same, SRAM branch fed ahead of the halfway buffer                373.8       67.0       23.1
===================================================================  ==========  =========  ===========

In one call of the tree builder the gated branches are not balanced against the taps (registers 190 ps apart
by the timer). With the gates built first, each tap tree waits for its latest gate. Unmatched wires made the
latest register 7 ps earlier but left the SRAMs only 19.8 ps early, and hold repair then put 3,299 cells in front
of macro inputs instead of 2,766, so the wires stay matched.

The leaf estimate
~~~~~~~~~~~~~~~~~

The routed slew at the gate copy of run 18 (97.5 ps, against a tree built for 45 ps) comes from leaf nets that
route on M2 and M3. ``set_wire_rc -clock`` does not move the estimate of a clock net at all: on run 18's tree
the latest register reads 367.7 ps with the clock wires set to M5, to M2 and M3, or to a resistance ten times
that of M5. The estimate follows the clock routing layers instead (367.7 ps on M4 to M7, 401.6 on M2 to M7,
575.5 on M2 to M3). A tree built with the clock layers at M2 to M7, to price the leaves as they route, put the
latest register 23 ps later on the global route (374.2 against 351.6 ps), because it adds levels everywhere.
Not taken. The ``set_wire_rc -clock -layer M5`` of the tree and repair stages has no effect.

Routed
~~~~~~

The ten taps were carried into both revisions (with the write rotator's per-lane steps), routed and extracted,
and measured with ``scripts/signoff/clock_tree.tcl`` one corner a session, against the flow's tree on the same
netlists (runs 21 and 22). The gain at global route did not survive routing: the base's latest register came
22 ps later than with the flow's tree, and the skew broke its limit in both revisions.

=======================================  ============  ============  ============  ============  ============
figure, routed, SS                       base, flow's  bins, flow's  base, taps    bins, taps    run 18
                                         tree          tree                                      (base)
=======================================  ============  ============  ============  ============  ============
insertion delay (ps)                     366.0         398.1         388.4         388.8         381.0
skew over every sink (ps)                61.2          76.9          93.5          92.5          72.4
skew among registers (ps)                52.9          59.0          87.6          ..            ..
largest clock slew (ps)                  95.6          153.7         185.3         ..            ..
setup after the ECO, flow's timing (ps)  +12.2         +12.7         +17.6         +11.9         +10.4
=======================================  ============  ============  ============  ============  ============

With the taps, the base's latest register was ``u_dec.u_array.g_lane[10].u_lane.new_operand[0]`` at 388.4 ps,
and the SRAMs came 45.6 ps early. The routed clock slew reached 185 ps, against 125 ps on the global route, so the tap nets and the
leaves below them routed slower than their guides. The taps were taken out again, and the flow keeps the tree of
run 18.

The trial's tree script was not kept; it is now ``flow/clock_taps.tcl``, written again with the change that the
last section describes. Not checked in this trial: the tap wires' matched lengths after detailed
routing, and whether fewer, stronger taps route
better. ``pclk`` arrived at 158 to 166 ps (146 to 148 ps before). The tree had 1,070 more buffers, whose area and
power were not counted.

What limits it
--------------

The far corners of the die are about 300 um from the root in the main channel, so the tree needs its two upper
levels of long wires, and the trunk takes 132 ps to bring the clock there from the corner pin. Meeting 350 ps
needs 31 ps off every late register on run 18. Of the six kinds of attempt, the best layouts (run 13, 367.8 ps on
the netlist before the padded tables, and the base of run 21, 366.0 ps) are still 16 to 18 ps over, and the bins
of run 22 reads 398.1 ps with the same tree. The insertion delay stays in ``signoff/pending`` with the figures of
the signed-off layouts.

Trees on the fitted estimate
============================

Release 1.2 prices wires with values fitted to the extraction (``wire_estimate.rst``), and the trees were built
again on them. Each figure below is from ``scripts/signoff/clock_tree.tcl`` on the routed layout, SS, one corner a
session; the runs at four threads are marked, the others ran at eight like the release.

=================================================  ==========  ==========  ===========  ==========
tree                                               insertion   skew over   SRAMs early  largest
                                                   (ps)        every sink  (ps)         clock slew
                                                               (ps)                     (ps)
=================================================  ==========  ==========  ===========  ==========
base run 21, platform values (release 1.1)         366.0       61.2        ..           95.6
bins run 22, platform values (release 1.1)         398.1       76.9        ..           153.7
base, flow's tree                                  388.4       84.3        41.7         121.5
bins, flow's tree                                  410.4       94.5        46.7         108.3
base, flow's tree, BUFx8 and BUFx12f only (4)      419.0       116.1       48.9         130.3
base, flow's tree, platform values on the clock    384.6       88.1        51.0         125.4
layers (4)
base, taps with drivers in place of the third      382.1       89.5        44.5         188.0
trunk buffer
base, taps behind the third trunk buffer           364.3       83.5        37.6         83.2
bins, the same                                     376.0       84.5        37.3         105.3
base, the same, SRAM offset 25 ps                  364.2       66.7        21.7         83.7
bins, the same                                     370.1       65.0        23.8         86.6
base run 23, the same, pclk's gates with the       366.0       68.9        22.4         86.3
others (release 1.2)
bins run 24, the same (release 1.2)                374.4       70.1        21.9         87.2
=================================================  ==========  ==========  ===========  ==========

The tree with the clock layers at the tree's per-layer values (rather than its values by direction) was not
routed: its global route overflowed real capacity by one track at four threads.

The flow's tree
---------------

On the fitted estimate the tree builder made 620 copies of clock gates on the base where it had made 825, and left
the gates high in the tree with three levels below them. The latest register of the base::

     arrival  slew  pin                                               fanout  wire (um)  driver
      96.9    82.5  clock_trunk_2/A                                   2       152.8      BUFx16f
     136.0    34.2  clkbuf_1_1__f_clock_trunk_2_net/A                 2       140.1      BUFx16f
     169.8    41.2  clkbuf_leaf_3_clock_trunk_2_net/A                 3       178.7      BUFx12f
     201.6    45.1  clone_1_..._g_kind_5__g_group_0__u_gate_u_icg/CLK 5       229.6      BUFx12f
     252.0    74.9  clkbuf_1_1_0__021749_/A                           1       31.6       ICGx1 (LVT)
     304.9    80.2  clkbuf_2_3__f__021749_/A                          3       164.1      BUFx4f
     355.3    61.1  clkbuf_leaf_9__021749_/A                          3       107.5      BUFx4f
     388.4    29.5  u_dec.u_array.g_lane[5].u_lane.new_operand[3]/CLK 4       38.5       BUFx4f

Below the gate, small buffers drive 108 to 164 um at 61 to 80 ps of slew, against the 45 ps that the tree is
built for at its sinks; the builder holds only the sink slew. The estimate of the same path was 436.6 ps, and 197.1
ps at the root against 136.0 ps routed: the trunk's double-width wires are priced at the tree's resistance. Below
the root the estimate was 13 ps early. A tree of BUFx8 and BUFx12f alone was later still (419.0 ps).

The taps
--------

The tap tree of the earlier trial is now ``flow/clock_taps.tcl`` (``CLOCK_TREE=taps``, and the flow's setting
``clock_tree_style``). The registers are split into ten regions by k-means over their clock pins, seeded from the
register nearest the root outwards; each region gets a BUFx16f tap at its centre, fed by a driver at the root and
a repeater halfway on the trunk's rule; each clock gate gets a copy in each region that holds its registers (137
copies of 245 gates on the base); the tree builder builds below the gates first and the taps second. The wires are
not matched in length, as they were in the earlier trial.

With the drivers in place of the third trunk buffer, as in that trial, the halfway buffer drove eleven BUFx16f
inputs over 158 um, and the routed slew at the drivers was 188 ps (``clock_tap_driver_4/A`` at 130.9 ps). This
was the cause of the earlier trial's routed slew of 185 ps. Hung behind the third trunk buffer, the drivers see
29 ps of slew, and the base's latest register came 18 ps earlier. The first taps run left the nets behind ``pclk``'s clock gates
out of the tree builder's lists, so one gate drove its 44 registers with no tree, at 235 ps of slew in the
estimate and 189 ps routed at TT (sign-off's clocks check allows 60 ps there); they are now built with the
``core_clk`` gates, and ``pclk``'s registers see at most 34 ps in the estimate.

The SRAMs then came 37.6 ps early against the 35 ps aimed at, and the fakerams spread by 42 ps among themselves
(19 ps in the estimate), so the skew over every sink was 83.5 ps on the base and 84.5 ps on the bins. The aim is
now 25 ps, which the delay buffers reach at 17.5 ps in the estimate and which routes at about 22 ps.

The latest register of the base with the taps (offset 35 ps)::

     arrival  slew  pin                                                fanout  wire (um)  driver
      91.9    71.8  clock_trunk_2/A                                    2       153.3      BUFx16f
     127.7    29.0  clock_tap_driver_8/A                               10      7.5        BUFx16f
     160.1    32.8  clock_tap_repeater_8/A                             1       83.7       BUFx16f
     184.1    12.9  clock_tap_8/A                                      1       16.3       BUFx16f
     212.4    31.6  clkbuf_1_1__f_clock_tap_8_net/A                    3       109.8      BUFx16f
     241.3    31.4  clkbuf_3_5__f_clock_tap_8_net/A                    3       69.6       BUFx6f
     270.5    15.9  clkbuf_leaf_5_clock_tap_8_net/A                    1       14.1       BUFx8
     291.1    17.7  clock_tap_gate_35_..._u_data_gate_u_icg/CLK        3       13.5       BUFx12f
     318.6    32.8  clkbuf_0_clock_tap_gate_35_..._gclk/A              1       0.4        ICGx1 (LVT)
     345.1    23.2  clkbuf_leaf_3_clock_tap_gate_35_..._gclk/A         6       21.0       BUFx12f
     364.3    11.9  u_dec.u_q.g_bank[1].g_half[0].data[75]/CLK         10      8.0        BUFx12f

Every level is now within about 35 ps of slew; the time goes to the number of stages. The trunk brings the edge to
the root at 128 ps, the tap's three buffers take 85 ps, the tap tree 79 ps and the gate with its two levels 73 ps.
The copies keep the cell that synthesis gave their gate, here an ICGx1 in LVT.

The bins tree
-------------

With the flow's tree of release 1.1 the bins read 398.1 ps against 366.0 ps on the base. Timed at SS on both
routed layouts, the bins registers arrive 20 ps later on average. Of that, 3 ps is in the trunk; the branches below
the gates take the same time in both (54.2 and 55.9 ps on average), and the rest lies in the tree builder's upper
levels, where 273 gates of the bins hang one level deeper (104 on the base). The estimate after the tree already
showed all of it (390.6 ps on the bins against 376.7 ps with the platform's values), so the tree builder built it
so; routing only made some long nets slower.

The cause is the placement of the bins, which spreads the registers of some clock gates further: the gate
``u_dec.u_array.g_kind[2].g_group[5]`` has 48 registers over 397 um (dx + dy) on the bins and 291 um on the base,
and the eight ``u_grader.u_worst.g_entry[*]`` gates about 120 against 65 um. The tree builder answers with long
nets. The largest slew of the bins (153.7 ps, 121.5 ps in the estimate) is on ``_022074_``, the output of that gate
(ICGx8DC), which drives six leaf buffers along a band from x = 96 to 257 um on 286.6 um of M6 and M7 (57 vias,
no sign of a detour); on the base the same gate drives two leaves over 34 um at 52 ps. The latest register of the
bins hangs on the ``u_dec.u_min.g_part[3]`` data gate (256 registers, no copies), which the placement put at (179,
171) um instead of beside the root, so that its clock comes 40 ps later than on the base.

Limiting the span of the tree builder's clusters to 80 um took the bins to 381.6 ps but the base to 381.8 ps, later
than before; at 60 um the bins read 407.4 ps. The taps fix it at the cause: each gate gets a copy in every region
that holds its registers, at their middle, so no gate's branch spans more than a region, and the bins now reads
374.4 ps with the same tree as the base (366.0 ps).

What limits it now
------------------

The latest registers of both revisions are still over 350 ps: 366.0 ps on the base of run 23 and 374.4 ps on
the bins of run 24, with 68.9 and 70.1 ps of skew. Listing ``pclk``'s gates changed the placement of the repairs
behind the tree, and the base came 1.8 ps later than the run before it; the routed insertion moves by this much
and more between runs of nearly the same tree (18 ps between two runs of the flow's tree at four and eight
threads). On the base the latest register now hangs on ``u_dec.u_read_rotator.g_group[0]`` behind tap 4::

     arrival  slew  pin                                                fanout  wire (um)  driver
      92.8    74.8  clock_trunk_2/A                                    2       153.3      BUFx16f
     129.1    29.2  clock_tap_driver_4/A                               10      7.5        BUFx16f
     187.1    21.6  clock_tap_4/A                                      1       50.4       BUFx16f
     215.2    26.8  clkbuf_leaf_1_clock_tap_4_net/A                    4       131.4      BUFx16f
     295.1    15.0  u_dec.u_read_rotator.g_group[0].u_gate.u_icg/CLK   1       0.3        BUFx6f
     341.6    41.8  clkbuf_leaf_1__021882_/A                           6       138.2      BUFx12f
     366.0    16.7  u_dec.u_read_rotator.g_group[0].part[13]/CLK       3       34.0       BUFx12f

The trunk takes 129 to 135 ps to the root, the taps' three buffers about 80 ps, the tap tree 80 ps, and the gated
branch 70 ps, each at slews within 50 ps except on the trunk and the bins' gate copies (80 ps behind
``clock_tap_gate_176``). Every copy of a gate (137 on the base, 214 on the bins) is still the ICGx1 in LVT
that synthesis gave the gate, while the originals were sized up to ICGx5p33DC to ICGx8DC in SLVT by the time the
layout was finished; sizing the copies like their gates is the first thing to try next. Meeting the limit needs 16 ps off the base and 24 ps
off the bins, on every late branch rather than one. Not tried: the copies sized like their gates, fewer stages to the near taps (a repeater only past
120 um), tap wires matched in length, more or fewer taps on the fitted
estimate, and a fit per revision.
