==============
Power and area
==============

Release 1.4 met every target of the specification, but its layouts cost more than they need. This record takes
apart where the power and the added cells of its shipped layouts go, says which changes should win them back, and
keeps what each change gave in the runs that measured it. The targets of release 1.5 are set against runs 33 and
34, on the sign-off's own figures (``power_mw`` and its power report at SS on the workload, ``cell_area_um2``) and
on ``make cell-report``:

==========================================  ==================  ============  ==================  ============
figure                                      base, run 33        base target   bins, run 34        bins target
==========================================  ==================  ============  ==================  ============
power on the workload at SS                 132.5 mW            123.0 mW      134.3 mW            125.0 mW
of it in the clock network                  15.4 mW             13.0 mW       16.6 mW             14.0 mW
standard-cell area                          13,198 um2          12,500 um2    14,135 um2          13,400 um2
hold cells and repair buffers               23,860              12,000        25,737              13,000
insertion delay, skew (own clock script)    336.1, 69.7 ps      no worse      334.6, 60.3 ps      no worse
setup at SS                                 +37.6 ps            +10 ps        +29.0 ps            +10 ps
==========================================  ==================  ============  ==================  ============

Hold at FF, static drop, slew, the SLVT share and the other targets stay as the specification states them, and no
margin of the constraints is touched.

Where the power goes
====================

``make power-report`` reads the power folder of a sign-off run (its per-instance table and its own grouping of the
cells) with the routed database, and reconciles its sums with the run's figures to within 0.001 mW. On runs 33 and
34 (the release runs of the same layouts, kept from the clean clone of release 1.4) it gives, in mW:

=======================  =========  =========
group                    base       bins
=======================  =========  =========
macros                   93.0       92.7
clock network            15.4       16.6
registers                10.0       10.0
logic                    14.0       14.9
total                    132.5      134.3
=======================  =========  =========

The macro figure holds the specification's assumed power (1.5 mW per 256x256, 0.6 mW per other macro, 21.3 mW in
all) and 71.7 mW computed from the fakeram views, of which 66.6 mW is their clock pins. The views charge 1.345 pJ at
every clock edge, with or without ``ce``, so each macro draws 3.03 mW whatever it does. The enable duty on the
workload, from the same run's activity, is far below that:

=====================================  ======  ========================
store                                  macros  ``ce`` high, base (bins)
=====================================  ======  ========================
minimum store                          4       3.6% (3.5%)
input buffer                           3       6.9% (6.7%)
posterior banks                        6       36.5% (39.0%)
Q, sign and code stores                9       48 to 51%
=====================================  ======  ========================

By kind, base (bins), in mW:

=======================  ===============  =============
kind                     cells            power
=======================  ===============  =============
registers                17,257 (17,563)  10.0 (10.0)
clock gates              247 (255)        0.9 (0.9)
gate copies              1,028 (1,168)    3.8 (4.1)
clock tree buffers       970 (967)        10.8 (11.6)
hold cells               12,436 (12,840)  0.8 (0.9)
repair buffers           11,424 (12,897)  7.2 (7.7)
logic                    32,257 (36,847)  6.0 (6.3)
=======================  ===============  =============

The clock network is the tree's buffers, the gates and their copies at the taps. Every copy came out as the ICGx8DC
(0.70 um2), whatever its load of at most 24 registers. Repair buffers draw seven times the power of hold cells
because many of them drive long data nets, while hold cells sit on short ones.

Where the added cells go
========================

``make added-cells`` counts the cells that each layout step added, from the databases of every stage, by the
name that the router gives each kind of repair. On the base of release 1.4 (the bins alike):

=====================================================  =======  ========
step and reason                                        cells    um2
=====================================================  =======  ========
global placement, its own buffers                      6,530    541
placement repair: slew, capacitance, fanout            1,003    98
placement repair: setup, buffers and rebuilt gates     1,648    186
clock tree buffers, taps and trunk                     970      188
clock gate copies                                      1,028    719
tree-stage repair: setup and slew                      554      61
tree-stage hold repair                                 5,986    482
global-route repair: slew and setup                    1,470    132
global-route hold repair                               2,701    178
routed repair: hold (15 ps margin)                     3,508    206
ECO: hold and slew                                     38       2
=====================================================  =======  ========

Hold cells by the end that they guard, base (bins): 6,106 (5,907) at scan inputs, 5,085 (6,051) at macro inputs,
471 (212) at ports and 565 (484) at register data inputs and other logic. No step buffers against crosstalk,
because the router's crosstalk repair runs only under its sign-off aim, which the flow does not use. But the hold
repairs pad ends that already meet their margin (1,728 of the 2,086 cells of the global route's repair went to ends
with 5 to 20 ps of hold), and the routed repair keeps 15 ps, which the flow's extraction needed because it reads
the clock trunk's 0.16 um wires at their drawn width while the sign-off reads the least width (the pending list's
extraction row). Placement repair also buffers some 700 nets that meet their limits, for what routing may add.

Changes and what each should give
=================================

==========================================  ================================================================
change                                      expected
==========================================  ================================================================
SRAM clocks gated by ``ce`` (RTL)           up to 45 mW of the macros' clock-pin power, by the duties above
hold repaired once, on the sign-off's       most of the 3,508 routed and 1,700 padding cells; 15 ps of
reading of the trunk                        margin falls to what the two readings still differ by
no buffers from global placement            up to 6,500 cells and 540 um2, less what placement repair needs
gates and copies sized to their registers   about 450 um2 and part of the copies' 3.8 mW
scan chains ordered by clock gate           part of the 6,106 scan-input hold cells
==========================================  ================================================================

Runs
====

Each change was judged on the base first, at the clock tree and the global route, then routed to GDS and read by
``--only`` runs of the sign-off command with their own output folders (parasitics, slack, corners, clocks,
electrical, placement and power), the own clock script on that run's extraction, ``make cell-report`` and
``make added-cells``. The changes stack in the order of the table, each trial on top of the one above, in working
trees of the checkout at 8 threads; the trials are not commits of their own. Runs 40 and 41 are the stack as
committed in 5aa4bd3 (flow) and a898fbb (tools), and runs 42 and 43 the same with the gate cells of ad261f6, on the
RTL with the late change and the SRAM clock gates. Runs 42 and 43 are the candidates of release 1.5.

===  ============================================  ======  ======  ======  =====  =====  ======  ======  =====
run  change, base                                  power   clock   area    hold   rep.   setup   hold    ins.
                                                   mW      mW      um2     cells  bufs   ps      ps      ps
===  ============================================  ======  ======  ======  =====  =====  ======  ======  =====
33   release 1.4, shipped                          132.5   15.4    13,198  12436  11424  +37.6   +4.7    336.1
35   SRAM clock gates (RTL), branch to the gates   87.2    --      --      --     --     --      --      --
36   and hold repaired once on the trunk reading   87.2    15.1    13,126  8267   10901  +24.6   +1.9    343.2
37   and no placement buffers, SRAM gates on taps  86.2    15.1    12,905  6857   8830   +27.9   +4.2    339.1
38   and gates sized ICGx2 to ICGx4                82.0    10.8    12,362  6244   8706   +25.6   +1.0    344.2
39   and scan chains by tap region and part        81.5    10.7    12,229  4952   8331   +32.7   +3.2    345.5
40   gates on ICGx4 and ICGx5, spare mix 2.7 um2   81.1    10.3    12,126  5051   8645   +32.0   +3.9    335.0
42   gates over 8 registers on the ICGx8DC         83.7    12.9    12,504  6472   8310   +44.4   +4.9    321.4
===  ============================================  ======  ======  ======  =====  =====  ======  ======  =====

The bins, on the flow as committed (targets 125.0 mW, 14.0 mW, 13,400 um2 and 13,000 cells; 334.6 ps and 60.3 ps):

===  ============================================  ======  ======  ======  =====  =====  ======  ======  =====
run  change, bins                                  power   clock   area    hold   rep.   setup   hold    ins.
                                                   mW      mW      um2     cells  bufs   ps      ps      ps
===  ============================================  ======  ======  ======  =====  =====  ======  ======  =====
34   release 1.4, shipped                          134.3   16.6    14,135  12840  12897  +29.0   +4.3    334.6
41   as run 40                                     81.8    10.2    12,720  4217   9249   +43.8   +2.9    355.0
43   as run 42                                     84.7    13.2    13,068  4738   9300   +45.2   +4.6    333.6
===  ============================================  ======  ======  ======  =====  =====  ======  ======  =====

Setup and hold are the sign-off's at SS and FF, the insertion delay the own clock script's on the sign-off
extraction. Run 35 was read for power alone (``--only power``).

SRAM clock gates. The gated base draws 87.2 mW against 132.5 mW, 45 mW less, nearly all of it the macros' clock
pins (47.5 mW of macro power against 93.0 mW). The figure rests on the fakeram views' energy per clock edge, so it
is an estimate, as every macro figure is. The gate adds 31 to 36 ps to each SRAM clock. A branch built from the
tree's root to the gates came out 0 to 22 ps early against the registers by placement, where 25 ps is aimed at,
and the tree builder spread it over 54 ps on the sign-off extraction (its latest macro set the insertion delay of
run 36 at 343.2 ps). Branches from an earlier point of the trunk came out deeper, between 14 ps late and 15 ps early on
the placement estimate, so
the SRAM gates now hang on their nearest tap, each through a buffer beside the tap and with delay buffers of its
own until its macro comes 25 ps before the registers' mean.

Hold repaired once. The router's sign-off aim is no reading of this sign-off: on run 31's base it read setup at
-565 ps and hold at -68 ps where the sign-off read +76.3 and +5.4 ps, because it assumes a crosstalk that this
sign-off does not count, so it is not used, and no margin is kept for crosstalk either. The flow's own extraction
read hold at FF 9.7 ps better than the sign-off (15.0 against 5.4 ps), almost all of it the clock trunk, whose
0.16 um wires the sign-off reads at the least width. With the trunk's nets extracted from the routed DEF as the
sign-off does (OpenROAD from the DEF, 14 nets) and the delays of the trunk's last arcs kept through every later
extraction, the flow read 7.6 ps, and this reading now drives the ECO stage's hold repair. Repairs ahead of
routing no longer pad ends that meet hold (margin -0.5 ps), the routed repair leaves hold to the ECO stage, and
the ECO keeps 6 ps of hold and 2 ps at the ports, in place of 15 and 10 ps. At 3 and 4 ps the sign-off read hold
0.3 to 3.1 ps below the flow on runs 36 to 39, so 6 ps leaves about 3 ps. Hold cells came to 8,267 against
12,436 in run 33.

No placement buffers. Global placement added 9,767 buffers against the platform's wire values, and 6,530 of them
stayed to the end in release 1.4. Without them, placement repair buffers 4,195 nets for slew and capacitance (2,804 slew
and 982 capacitance violations on the placed estimate) and 1,518 for setup, so the saving is some 2,500 cells.

Clock gates. Left free, the tree builder gave 1,034 of the 1,237 gates the ICGx8DC (0.70 um2). Sized by their
registers and kept through the tree builder, ICGx2 to ICGx4 took 540 um2 and 4.3 mW of clock power off, but the
latest branch came 5 ps later (an ICGx3 took 31 ps for 15 registers), and upsizing the late gates after the tree
made the tree slower still, since the larger gates load the tree built for the small ones. The ICGx4 for up to 8
registers and the ICGx5 above, both single-height (0.31 and 0.32 um2), keep most of the area and the power and
the insertion delay of the strong cells.

Scan order. Chains ordered by clock gate and place at stitching, before the tree exists, guessed the tree's
regions badly (centres up to 50 um apart), since the tree's clustering then moves. So the tap regions and the
gates' parts of at most 24 registers within 40 um are now made at stitching, stored on the registers, and the
tree builds its taps and copies from them. On the base at the tree stage, chain links that change clock net fell
from 11,045 to 2,151 and scan-input hold cells from 1,577 to 159; the 16 chains keep their lengths (1,144 or 1,145
flops, 85 on pclk), their U shape to the south pins and the guard against ending on a synchronizer's first stage.

Clock gates, continued. The ICGx4 and ICGx5 of run 40 met the base's targets, but on the bins (run 41) the
latest branch, below the far tap 2 behind its repeater, came to 355.0 ps, over the 350 ps of the specification:
the ICGx5 there took 34.6 ps for 16 registers. With the ICGx8DC for gates of more than 8 registers (runs 42 and
43) the insertion delay is 321.4 ps (base) and 333.6 ps (bins), at 380 um2 and 2.6 mW of clock power more on the
base than run 40. The SRAMs then come 13.8 ps early on the base, less than aimed at, because the registers'
tree got faster while the SRAM gates' delay buffers can only delay; so the base's hold cells at the fakeram inputs
rose to 5,041. An ICGx5 up to 12 registers was tried on both; its bins layout did not route (53 shorts left after
detailed routing) and it was dropped.

Sizing for area. Run 42's base came 4 um2 over its area target with 44.4 ps of setup at sign-off, so the
router's recovery of area on paths with slack was tried on it, each time through the whole flow at 8 threads in a
working tree of f0550c3 (trials, not commits):

===================================  ==================  ==============================================
where in the flow                    setup kept          result
===================================  ==================  ==============================================
global route, after setup repair     30 ps               no cell changed; the estimate read 37.0 ps
global route, after setup repair     15 ps               no cell changed; its one sizing step taken back
first routed repair                  10 ps               no round: the flow read 18.7 ps, under the
                                                         margin plus the 1% of the period it needs
first routed repair                  0 ps                8,216 cells resized, all taken back by the
                                                         router at -2.2 ps against its own aim
===================================  ==================  ==============================================

The cells are there to take. On the saved global-route database, priced by the placement estimate, the same
recovery resized 5,956 cells (2,606 smaller, 2,537 to a higher threshold voltage, 813 larger) and took 80 um2
off (12,487 to 12,406 um2) for a worst setup of 24.8 ps on that estimate. What stops it is the flow's reading of
setup, 18.7 to 23.1 ps on the routed base against 44.4 ps at sign-off; why the two differ by some 20 ps was not
traced. In the first trial the bins were run too and their detailed route did not close (88 violations left, 25
of them shorts on M6 near (206, 219) um, over the crowded column 5), so no revision keeps the recovery. The
bins with the settings file changed in comments alone rebuilt to the same final DEF as run 43.

Against the targets
===================

Runs 44 and 45, the whole sign-off of runs 42 and 43 built again in a clean clone at 643262a (the same final
DEFs byte for byte), with ``make cell-report`` and the own scripts, all of which pass on both:

==========================================  ==============  ============  ==============  ============
figure                                      base, run 44    target        bins, run 45    target
==========================================  ==============  ============  ==============  ============
power on the workload at SS                 83.7 mW         123.0 mW      84.7 mW         125.0 mW
of it in the clock network                  12.9 mW         13.0 mW       13.2 mW         14.0 mW
standard-cell area                          12,504 um2      12,500 um2    13,068 um2      13,400 um2
hold cells and repair buffers               14,782          12,000        14,038          13,000
insertion delay, skew                       321.4, 50.4 ps  336.1, 69.7   333.6, 60.7 ps  334.6, 60.3
setup at SS                                 +44.4 ps        +10 ps        +45.2 ps        +10 ps
hold at FF                                  +4.9 ps         0             +4.6 ps         0
==========================================  ==============  ============  ==============  ============

Met and held as goals in each revision's sign-off file: power, clock power and setup on both, and the cell area
on the bins. Not met:

* The base's cell area, 12,504 um2 against 12,500 um2. Run 40 had 12,126 um2 with smaller gates, which put the
  bins over the insertion delay limit, and the gates that keep it (the ICGx8DC) cost 380 um2 on the base. The
  router's area recovery on paths with slack gave nothing that it kept, since the flow reads setup some 20 ps
  below the sign-off (Sizing for area, above).
* Hold cells and repair buffers, 14,782 and 14,038 against 12,000 and 13,000 (best on the base 13,283, run 39).
  Three changes aimed at them: hold repaired once on the sign-off's reading (12,436 hold cells in run 33, 8,267
  in run 36), no placement buffers (about 2,500 fewer) and the scan order (scan-input hold cells at the end 121
  on the base and 91 on the bins, against 6,106 and 5,907 in release 1.4). What is left is bound by two needs:
  5,041 (base) and 3,815 (bins) hold cells at the fakeram inputs, whose 50 ps of hold the SRAM clock's early
  offset only partly covers, and the placement repair's 4,188 (base) and 3,929 (bins) buffers for slew and
  capacitance, with 3,298 (base) and 4,042 (bins) setup buffers over the placement, tree and global-route
  repairs.
* The bins' skew, 60.7 ps against 60.3 ps: its earliest sink is an SRAM 18.3 ps ahead of the registers' mean.

Not tried: sizing for power on the workload's activity. The port dump of ``test=workload`` is built
(``make workload-vcd``), and the router takes it, but its own simulation of the netlist read the release 1.4 base
at 93 to 95 mW where the sign-off read 132.5 mW: it lets the fakerams' outputs move at random and prices the
macros from the kit's views, and it left most registers hardly clocked (13,830 of 18,589 over the whole run),
so sizing for it would follow the wrong nets. The repair steps that buffer for margins of their own are found but not bounded: placement repair
reports 1,110 (base) and 1,051 (bins) nets that meet their limits too narrowly for what routing may add and
buffers them, and the 20% slew margin after the tree adds a few hundred buffers. The first level below the late tap of the base of release 1.4 was not traced again,
since the scan order changed the tap regions. On the release runs of the layouts of runs 44 and 45 (their own
extraction), ``make clock-branches`` finds no sink of the base later than 330 ps, and 227 sinks of the bins in 22
branches. The latest (333.6 ps) hang below tap 2, 9 stages and 815 um of clock wire from the root, behind an
ICGx5 copy of a row-processor group's gate. ``make clock-bound`` on the same folders puts the farthest register's bound at 179.8 ps
(base) and 184.5 ps (bins), 170 and 166 ps under 350 ps, with the trunk wire fitted to within 0.4% in R and 6.1%
in C; so the floorplan and trunk do not limit, and the trunk is unchanged.

Further ``--only`` runs on runs 42 and 43, each with its own output folder, passed: design, gatesim, size,
equiv, rtl, structure, crossings, sdc, constrained, exceptions, rebuilt (against the views committed from these
layouts), macros, grid, routing, electrical, corners, ir (2.59% on the base, 2.08% on the bins) and lvs on both,
and drc on both (0 violations). Lock, bench, coverage and mutants pass on the RTL in CI. The whole runs 44 and
45 then passed every check, the goals among them (7 of 7 on the base and 8 of 8 on the bins, the die area and the
targets above that each met), and wrote the record; their release runs are in ``release.rst``.
