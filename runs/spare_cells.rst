===========================
Spare cells (release 1.4)
===========================

Both revisions carry spare cells from release 1.4 on, so that a late fix can be made in metal once the base
layers are fixed. This record gives the plan, how the spares are placed, what they cost the clock tree and hold,
and the trials that set the flow. The metal-only change that uses them is in ``eco_worst_count.rst``.

The plan
========

A cluster is a block of three rows with the cells below. The mix follows the cells that the netlist uses most
(INV, AO/OA gates, AND2, OR2, XOR2, NAND and NOR) and the gates that a change to a read multiplexer or an address
decoder needs, so AO21 and OAI22 come twice. All cells are LVT.

=========  ======================  =========
kind       cell                    per block
=========  ======================  =========
inv        INVx2                   4
nand2      NAND2x1                 3
nor2       NOR2x1                  3
nand3      NAND3x1                 2
nor3       NOR3x1                  2
aoi21      AOI21x1                 2
oai21      OAI21x1                 2
aoi22      AOI22x1                 2
oai22      OAI22x1                 2
and2       AND2x2                  2
or2        OR2x2                   2
ao21       AO21x1                  2
oa21       OA21x2                  1
xor2       XOR2x2                  1
xnor2      XNOR2x2                 1
buf        BUFx4f                  2
dff        DFFHQNx1                1
tiehi      TIEHIx1                 1
tielo      TIELOx1                 4
=========  ======================  =========

That is 33 gates, a flop and 5 tie cells, 4.14 um2 in a block about 5.1 um wide. The gates and the ties are
``dont_touch``. Every gate input sits on one of the block's four low tie nets (24 loads each, ``dont_touch``
too), and every output is open. The flop is left free, since the tree builder stops on a ``dont_touch`` flop;
its clock and data pins are tied, so it is in no scan chain and on no clock net. Names are
``spare_cNN_<kind>_<n>`` and the tie nets ``spare_cNN_tie_<n>``.

The blocks are made in ``flow/spare_cells.tcl`` at the start of the placement repair, that is after scan
stitching (whose sweep removes buffers and ties that drive nothing) and before any repair, the tree or routing,
which all work round them. They are ``LOCKED``. ``flow/spare_plan.py`` picks the centres greedily from a 2.7 um
grid over the rows, each time the one that reaches the most registers not yet within 26 um, until every register
is. That leaves 4 um of the 30 um that the spare distance check allows for the block's own spread and for
legalization. Registers that global placement left over a macro count at their nearest row site. Sites within
4 um of the registers of the clock gates whose branches came latest in runs 25 and 26 (``spare_keep_off`` in
``flow/settings.tcl``, from ``make clock-branches``) are used only for registers that no other site reaches.

Final DEF of each revision in runs 31 and 32, ``scripts/signoff/spare_distance.py`` (``make spare-distance``):

======================================  ==================  ==================
figure                                  base                bins
======================================  ==================  ==================
clusters                                57                  64
spare cells                             2,223               2,496
spare area                              236.0 um2           265.0 um2
share of the standard-cell area         1.79%               1.87%
largest register-to-cluster distance    25.89 um            25.76 um
clusters on kept-off sites              11                  9
======================================  ==================  ==================

The standard-cell area counts every placed cell but taps, fill and decaps (13,196.5 and 14,132.2 um2 in the
builds of runs 27 and 28, where the bins' share read 1.88%; the ECO stage's hold cells have changed it since). The
distance runs from a register's centre to the centroid of the nearest cluster. The utilization script counts the
spares with the logic and prints the logic alone beside them.

Trials
======

Each revision was built through the whole flow from the frozen RTL with the spares, and judged after the tree and
at global route before routing it. Four trials set the flow.

**Planned on a legal placement.** The first version legalized the global placement before planning, so that the
plan saw the registers where they end up. The base then routed 6.2 ps later than run 25 on the flow's extraction
(310.6 against 304.4 ps). A control run of the same code without spares routed at 309.9 ps, so the extra
legalization ahead of the repair cost 5.5 ps and the spares 0.7 ps. The plan now reads the global placement.

**SRAM delay buffers.** The tree stage adds delay buffers ahead of the SRAM branch while it comes more than 31 ps
early. On the first base with spares the branch came a little over that, one buffer took it to 15.3 ps early
against the 25 ps aimed at, and global-route hold repair then added about 1,100 more hold buffers at the fakeram
inputs. A buffer now stays only if it brings the branch nearer its offset.

**A wider reach.** At 28 um the base needed 50 clusters instead of 57, but its tap tree for the input buffer came
out with a chain of BUFx4f stages; the tap balance then added 20 delay buffers and the routed insertion delay was
333.8 ps. The reach went back to 26 um.

**Hold at FF.** With 10 ps of hold kept by the detailed-route repair, the ECO stage's repair (15 ps) had to pad
the ends between 10 and 15 ps. On the base every such round moved a neighbouring end from 10.1 to 8.3 ps and was
taken back whole, with the slew repairs of the same round; 14 scan-enable pins were left over their slew limit and
the sign-off read hold at FF as -3.4 ps on ``scan_in[10]`` to a posterior register. The detailed-route repair now
keeps 15 ps, as the ECO does, and the ECO repairs slew, load and setup in rounds of their own before hold.

Against runs 25 and 26
======================

Both revisions of this release were built at eight threads (``make finish``), as runs 25 and 26 were. After the
tree the figures are the tree stage's estimate (``reports/clock_tree.txt``), and routed they come from
``scripts/signoff/clock_tree.tcl`` on the flow's extraction of the final layout.

=========================================  ==========  ===========  ==========  ===========
figure                                     run 25      base, 1.4    run 26      bins, 1.4
=========================================  ==========  ===========  ==========  ===========
after the tree: latest register (ps)       371.7       367.1        376.5       378.0
after the tree: mean register (ps)         353.2       351.2        359.0       360.8
after the tree: SRAMs early (ps)           28.8        26.8         19.9        23.4
global route: hold buffers added           2,963       2,701        3,743       3,127
routed: insertion delay (ps)               304.4       298.3        307.9       308.6
routed: skew, all sinks (ps)               59.8        55.4         44.2        57.8
routed: skew, registers (ps)               41.5        40.5         40.7        37.6
routed: setup at SS, flow (ps)             +25.95      +65.63       +11.92      +22.21
routed: hold at FF, flow (ps)              +15.02      +15.04       +15.01      +15.04
=========================================  ==========  ===========  ==========  ===========

The bins' skew over all sinks rose because its SRAMs now come 25.6 ps early, as aimed, against 16.1 ps in run 26
on the same extraction; over the registers alone it fell from 40.7 to 37.6 ps. Its insertion delay is 0.7 ps later than run 26's, which lies within the
run-to-run spread of the tree. The sign-off's own figures of both are in the section below.

Sign-off of the base layers
===========================

Run 27 (base) and run 28 (bins) are ``--only`` runs of the sign-off command on the base layers with spares,
each with its own output folder: timing (slack, clocks, electrical, corners, parasitics, sdc, constrained,
exceptions), structure, equiv, rtl, gatesim, placement, macros, grid, routing, antenna, power, ir, drc and lvs.
Every one of these passes on both, the netlist checks included, so no spare kind had to leave the mix; the
antenna check has nothing to judge on this kit. ``make signoff-scripts`` passes on both, with the clock tree
script on both extractions.

=========================================  ==========  ===========  ==========  ===========
sign-off figure                            run 25      run 27       run 26      run 28
=========================================  ==========  ===========  ==========  ===========
setup at SS (ps)                           +25.2       +76.3        +10.3       +29.0
hold at FF (ps)                            +3.1        +0.9         +4.4        +4.3
insertion delay, sign-off extraction (ps)  323.1       334.7        332.1       334.1
skew, all sinks (ps)                       55.3        68.3         48.0        59.9
skew, registers (ps)                       35.0        45.8         39.5        37.8
SRAMs early (ps)                           32.1        33.2         18.3        26.8
IR drop                                    2.81%       2.90%        2.28%       2.41%
power at SS (mW)                           132.0       132.5        134.1       134.2
=========================================  ==========  ===========  ==========  ===========

The bins stay within the run-to-run spread of run 26 (insertion 2.0 ps later, register skew 1.7 ps smaller, hold
at FF 0.1 ps less).
The base does not, on the sign-off's extraction, although on the flow's it routed 6.1 ps earlier than run 25:

* Insertion delay. Tap 9 of the base (the eight-worst table and the input buffer) is the latest tap on the
  sign-off's extraction and not on the flow's. ``make clock-branches`` on run 31's base layers (the same tree as
  run 27's) and on run 25's, with each extraction, gives these arrivals at tap 9:

  ==========================================  ========  ========  ========  ========
  tap 9 (ps)                                  run 25    run 31    run 25    run 31
                                              sign-off  sign-off  flow      flow
  ==========================================  ========  ========  ========  ========
  arrival at the tap's input                  186.0     192.8     155.9     156.1
  latest register below the tap               322.4     334.7     291.5     296.7
  latest register of all taps                 323.1     334.7     304.4     298.3
  ==========================================  ========  ========  ========  ========

  Of the 12.3 ps, 6.8 ps lie in the trunk ahead of the tap, whose wires are the same as in run 25 to within
  1 um. The sign-off extraction prices their 0.16 um wires at the least width (the ``extraction`` row of
  ``signoff/pending``), so a tap's input arrives later on that extraction than on the flow's by 22.8 ps at
  tap 0 beside the root and by 27 to 37 ps at the others, 36.7 ps at tap 9 (30.1 ps in run 25). On the flow's
  extraction tap 9's input arrives as in run 25. The other 5.5 ps lie below the tap: the tree builder now drives six
  first-level buffers over 171 um from the tap (four over 97 um in run 25), so the tap's own stage and the first
  level take longer on both extractions. The tree builder made the longer net; the spares shifted the
  registers' places enough to change its clustering, not by standing in its way.
* Hold at FF. The worst end is the scan input ``scan_in[10]`` into ``u_dec.u_post.g_bank[0].g_half[1].data[87]``.
  Its budget counts from a register near the mean clock arrival, and its capture register is on tap 4. On the
  flow's extraction that reference register clocks 17.5 ps before the capture register and the end keeps 11.5 ps
  of hold; on the sign-off's the reference (a register on tap 3) clocks 26.6 ps before it, which leaves 0.9 ps.

Both were open against runs 25 and 26 at the end of these runs. The hold is mended since: the ECO stage now lets
the input ports' data come 10 ps earlier than the budget for its own repair (``port_hold_margin`` in
``flow/12_eco.tcl``). Tried on the base layers of run 27 from its detailed-route database, the sign-off's slack
check (``--only slack``) then read hold at FF as +5.4 ps and setup unchanged at +76.3 ps; the bins have not been
tried, and runs 27 to 30 were made before the change. In the whole runs of release 1.4 (run 31, base, and run
32, bins, ``revisions.rst``), with the margin, hold at FF reads +5.4 ps on the base and +4.3 ps on the bins;
insertion delay, skew, setup, IR drop and power read as in runs 27 and 28, since the tree did not change.

The insertion delay of the base is not mended. One fix was tried and withdrawn before the whole runs: a twin
tap for every tap whose first-level buffers spread over more than 120 um (dx + dy), on the same input, each
driving the half of them on its side (a trial of ``flow/08_cts.tcl``, not kept). After the tree the base's
latest register came at 389.3 ps against 367.1 ps (the tree stage's report): tap 3, whose repeater shares a
root buffer with tap 8 and its twin, came 24.5 ps later. The bins' latest register came at 379.3 against
378.0 ps. The whole runs were made on the tree of run 27, which meets the limit on both extractions (334.7 ps
on the sign-off's, 298.3 ps on the flow's).

Release 1.5
===========

The release 1.5 netlists are smaller (12,504 and 13,068 um2 of cells against 13,198 and 14,135 um2), and the
release 1.4 block of 4.14 um2 would have taken over 2% of the bins' area. The mix was cut to 21 gates, a flop and
4 tie cells a block (2.7 um2: INV 3, NAND2 and NOR2 2 each, AO21 2, one of each other gate, TIELO 3), with the
same kinds, so that no kind of fix is lost. Final DEFs of runs 44 and 45 (``make spare-distance``):

======================================  ==================  ==================
figure                                  base                bins
======================================  ==================  ==================
clusters                                68                  80
spare cells                             1,768               2,080
spare area                              185.4 um2           218.1 um2
share of the standard-cell area         1.48%               1.67%
largest register distance               26.15 um            25.87 um
======================================  ==================  ==================

Release 1.6
===========

The same plan on the layouts of release 1.6 (runs 48 and 49), whose placement follows from the RTL with the reset
gating of the handshake outputs (``make spare-distance`` on the final DEFs):

======================================  ==================  ==================
figure                                  base                bins
======================================  ==================  ==================
clusters                                62                  79
spare cells                             1,612               2,054
spare area                              169.0 um2           215.4 um2
share of the standard-cell area         1.37%               1.65%
largest register distance               26.06 um            26.83 um
======================================  ==================  ==================
