=====================================================
Metal-only change: WORST_COUNT and the change level
=====================================================

Release 1.4 ships each revision with one late change to the register block, made in metal on its routed base
layers: STATUS[8:5] reads WORST_COUNT, the number of valid entries in the eight-worst table, and ID[7:4] reads
the change level 1 (specification, "Late change"). The frozen RTL, bench and scripts stay as they are. The RTL and
bench change is ``eco/worst_count.patch``, which ``make eco-source`` applies to a copy of the sources, and the
layout change is ``eco/worst_count.tcl``, a script on the routed database of the base layers
(``make metal-eco ECO=worst_count``). This record gives the logic of the change, the spares that it took, how
its nets were routed, what the frozen check and the timing say against the start, and what it cost.

The logic
=========

Synthesis keeps every register in its own polarity, so a flop's QN carries the complement of the register and
its D the next value. The valid flags therefore come as ``~valid``, the captured address as the address itself
(the register holds its complement) and ``write_inverted``'s QN as ``write_q``. The patched RTL states exactly the
logic below, because the equivalence and RTL checks compare register by register from any matching state, codes
that the table never holds included.

==========================  ==================================================================================
new net                     function (v = valid flags, a = address_q, w = write_q, D = old next value)
==========================  ==================================================================================
eco_valid_1, 3, 5, 7        INV of QN(valid[1]), (3), (5), (7): v1, v3, v5, v7
eco_count_2                 NOR2(~v3, v7) = v3 & ~v7
eco_count_1                 OAI22(~v1, v3, ~v5, v7) = (v1 & ~v3) | (v5 & ~v7)
eco_count_0_low, _high      OAI22 of the pairs (0,1), (2,3) and (4,5), (6,7)
eco_count_0                 OR2 of the two: (v0 & ~v1) | (v2 & ~v3) | (v4 & ~v5) | (v6 & ~v7)
eco_count_N_far             BUFx4f of count bit N (bit 3 is v7), at the table
eco_count_N_half            BUFx4f half way to the read data flops, where they lie over 100 um away
eco_address_low, _middle,   NOR3 of a0, a2, a3 / a4, a5, a6 / a7, a8, a9
_high
eco_address_not_low         NAND3 of the three: not (a[9:2] = 0 and a0 = 0)
eco_low_read                NOR2(not_low, w)
eco_status_read             AND2(low_read, a1): a read of STATUS (address 2)
eco_id_read                 NOR3(not_low, w, a1): a read of ID (address 0)
eco_rdata_5 to _8           AO21(status_read, count bit, D): the flop's D pin moves here
eco_rdata_4                 OR2(D, id_read): the flop's D pin moves here
==========================  ==================================================================================

That is 29 spares on the base (4 INV, 2 NOR2, 3 OAI22, 2 OR2, 8 BUF, 4 NOR3, 1 NAND3, 1 AND2 and 4 AO21) and 25
on the bins, whose table lies 40 um from the read data flops and needs no buffer half way; the D pins of
``u_regs.rdata_q[4]`` to ``[8]`` move to the new gates' outputs. The valid flags are a thermometer code
from entry 0, so the count is that code's length; on any other code it is what the gates give, and the RTL says
the same. The count crosses about 180 um from the table to the read data flops on the base. The first base
change without buffers missed setup by 31.5 ps (a NOR2x1 driving 190 um, 305 ps). With one buffer at the table it met setup by
21.5 ps in the flow, but the sign-off read 628 ps of slew at the far AO21 input (limit 320 ps), so the base
takes a second buffer half way.

Spares taken, from the change log that the stage writes (``netlist_change.txt``), with the distance of each gate
from its anchor: the middle of the registers that its group reads, or the flop that it feeds.

=======================  ==================================  ==================================
group                    base                                bins
=======================  ==================================  ==================================
count                    c47 (10 gates), c53 (3), 10-21 um;  c26 (6 gates), c02 (7), 20-24 um
                         c26 and c11 (4 buffers half way)
decode                   c26 (5 gates), c11 (2), 11-26 um    c02 (5 gates), c26 (2), 21-27 um
read data                c29 (3 gates), c05 (2), 1-27 um     c02 (3 gates), c28 (2), 15-32 um
=======================  ==================================  ==================================

Routing
=======

Every net that gains or loses a pin loses its wiring and is routed again (67 nets on the base, 58 on the bins;
the tie nets that lose a spare's input are among them). ``flow/eco_route.tcl`` routes them in a session read
from the DEF, in which every other net is held as special wiring with its exact shapes, so the router can move
nothing else. On the base the first detailed route left 9 violations at the decode cluster c26, in the crowded
rows of the register block. The session then freed the 48 held nets with wiring at the violations (two clock nets
there stayed held; clock nets are never freed) and routed again, clean; those nets count as rerouted. The bins
routed clean at once.
``scripts/def_splice.py`` puts the routed nets' wiring into the DEF of the start, every other line unchanged,
and ``scripts/compare_routing.py`` (``make eco-compare``) checks the result against the start.

==========================================  ===============  ===============
figure (compare_routing)                    base             bins
==========================================  ===============  ===============
cells added, removed, resized, moved        0, 0, 0, 0       0, 0, 0, 0
nets connected otherwise                    67               58
nets rerouted                               114              58
masks touched                               M1-M7, V1-V6     M1-M7, V1-V6
masks unchanged                             V7, M8, V8, M9   V7, M8, V8, M9
==========================================  ===============  ===============

The change needs every signal mask. Its new wiring alone could stay low, but the nets that gain a pin, the valid
flags', the address bits' and the old D nets, had wiring on M6 and M7, and the router routes a net whole, so
their old upper wiring goes with them. A change that kept M6 and M7 would need the router to add a branch to a
net's existing wiring, which it does not do. The frozen table's ``layers`` therefore names V7, M8, V8 and M9, the
supply masks above the signal layers.

Timing against the start
========================

The flow's timing of each corner and mode on its own extraction (``make timing-reports``, with the changed
register pins reported apart), on the layouts of the whole runs: run 31 (base layers of the base) against
run 33 (its change), and run 32 against run 34 for the bins.

=========================================  ============  ============  ============  ============
figure (ps)                                base, run 31  base, run 33  bins, run 32  bins, run 34
=========================================  ============  ============  ============  ============
worst setup, func, SS                      +65.6         +21.1         +22.2         +22.2
worst setup, scan_shift, SS                +5119.9       +5113.8       +5110.0       +5107.1
worst hold, func and scan_shift, SS        +31.0         +31.0         +31.9         +31.9
worst hold, func and scan_shift, FF        +15.0         +13.7         +15.0         +14.6
changed ends: setup, SS                    +112.1        +21.1         +202.8        +107.6
changed ends: hold, FF                     +73.0         +67.7         +56.4         +84.0
=========================================  ============  ============  ============  ============

On the base the register block's own read path into ``u_regs.rdata_q[7]`` becomes the worst setup path
(+21.1 ps, +37.6 ps at sign-off; it had +176.9 ps before). It runs from the address register
``address_inverted[8]`` through the old read multiplexer, whose last gate now drives the spare AO21 that merges
the count (``spare_c05_ao21_1``) at 208 ps of slew, 145 ps through that spare (one ``report_checks`` session on run
33's final database and the flow's SPEF, not a committed script). On the bins the table and the read data flops lie
40 um apart, and the worst setup path stays the table's own (``valid[5]`` to ``snapshot_q[6]``,
+22.2 ps). The worst hold at FF fell by 1.3 ps on the base (a row lane into the minima store) and by 0.4 ps on
the bins (the code reader's queue), on ends that the change does not touch; this was not traced further. In
runs 29 and 30, before the ECO stage kept its port hold margin, the
base's changed path read +29.0 ps and its hold at FF fell by 0.9 ps on the APB inputs, where the rerouted nets
run beside the pclk tree's gated branch, whose leaf then arrived 7.8 ps later by coupling (one buffer per count
bit, an earlier try, had lost 1.9 ps there). No clock net is rerouted.

Sign-off of the changed layouts
===============================

Runs 29 (base) and 30 (bins) were ``--only`` runs of the sign-off command on the changed layouts under
``signoff/groyne-eco.toml``, with the same checks as runs 27 and 28 of their start and the frozen check against
it; ``equiv`` takes the patched RTL resynthesised (``make eco-synth``) and ``rtl`` the patched RTL. Runs 33 and
34 are the whole sign-off runs of the changed layouts of release 1.4, made by ``make signoff RECORD=1`` in a clean
clone after runs 31 and 32 of their start (``revisions.rst``).

=========================================  ==========  ==========  ==========  ==========
sign-off figure                            run 31      run 33      run 32      run 34
=========================================  ==========  ==========  ==========  ==========
verdict                                    PASS, 29    PASS, 30    PASS, 29    PASS, 30
frozen: cells added, removed, resized,     --          0, 0, 0, 0  --          0, 0, 0, 0
moved
frozen: nets rerouted                      --          114         --          58
setup at SS, func (ps)                     +76.3       +37.6       +29.0       +29.0
hold at FF, func (ps)                      +5.4        +4.7        +4.3        +4.3
insertion delay, sign-off extraction (ps)  334.7       336.1       334.1       334.6
skew, all sinks (ps)                       68.3        69.7        59.9        60.3
IR drop                                    2.90%       2.90%       2.41%       2.41%
power at SS (mW)                           132.5       132.5       134.2       134.3
=========================================  ==========  ==========  ==========  ==========

The frozen check holds ports, pins and their order, outline, placement, base layers and clock tree unchanged,
and the masks V7, M8, V8 and M9; its goals of 0 cells added, removed, resized and moved pass. From the report of
run 33 (``report.json``, check ``frozen``)::

    PASS  frozen       11 of 11 items passed, 278 s
      ports, pins, pin_order, outline, placement, base_layers, clock_tree    0 changes
      layer/V7, layer/M8, layer/V8, layer/M9                                 0 changes
      cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 114

The insertion delay of the changed base reads 1.4 ps later than its start on the sign-off's extraction, and
that of the bins 0.5 ps, with no clock net rerouted: the rerouted nets add coupling to clock wires beside
them. Both revisions' own scripts pass on the changed layouts, the routing comparison among them (``make
signoff-scripts ECO=worst_count``)::

    PASS compare_routing: 114 nets rerouted, 67 connected otherwise, all allowed; no cell added, removed, resized or moved; masks touched: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

Cost
====

The ECO stage took 147 s on the base and 62 s on the bins at eight threads, from the change to the GDS
(runs 29 and 30), against 6 and 10 minutes for the base layers from synthesis to the
finish stage and about a minute more for their GDS.
