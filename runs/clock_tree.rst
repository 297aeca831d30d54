==========
Clock tree
==========

``core_clk`` enters at the south-west corner and must reach 15,376 registers, about 900 clock gates after
copying and 22 fakeram clock pins with at most 350 ps of insertion delay and 80 ps of skew at SS. The tree
(``flow/08_cts.tcl``) is built in four parts:

* a trunk of three BUFx16f buffers, one beside the pin, one in the channel halfway and one at the middle of the
  main channel (186.5, 120.4 um), on double-width and double-spaced M6 and M7 wires;
* the register tree below the last trunk buffer, built by the tree builder with the SRAM clock pins off the net,
  SLVT buffers (BUFx4f to BUFx12f), copies of the clock gates at their leaves and a sink slew of 45 ps;
* the SRAM branch, a buffer at the root fed from the trunk ahead of its last buffer, with a tree of its own for
  the 22 macro clock pins, and delay buffers in front until the macros arrive ``sram_clock_offset`` (50 ps)
  before the mean of the registers, within 6 ps;
* ``pclk``, which the tree builder balances in the APB region (85 sinks, about 140 ps).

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
