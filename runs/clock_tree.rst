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

==============================================================  =========  ==========  =============
tree                                                            clock      registers   macro pins
                                                                buffers    (ps)        (ps)
==============================================================  =========  ==========  =============
LVT BUFx4f to BUFx12f, leaves of 24                              1,746      406 to 432  399 to 431
SLVT BUFx4f to BUFx12f, copies of clock gates                    1,226      352 to 374  352 to 370
the same, sink slew 45 ps                                          ..       324 to 352  ..
the same, sink slew 25 ps                                          ..       392 to 418  ..
trunk of three buffers, no rule on its wires                       833      333 to 361  340 to 359
trunk on double-width M6 and M7                                    ..       295 to 336  302 to 328
==============================================================  =========  ==========  =============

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
are routed on M2 and M3, are slower than the M5 wires that the estimate assumes. Both limits stay missed on this
layout and stand in ``signoff/pending``.

What was not tried: a tree built on global-route estimates, a fourth trunk buffer, and a smaller sink slew on the
routed wires.
