====
Runs
====

Each flow run that decided something has a row here, and a record where the row alone does not tell the
story. Timing is at SS (0.63 V, 100 C) with the scan flops, the clock gates, 5% derates (10% on the fakerams)
and 25 ps of setup uncertainty in, on ideal clocks up to run 8. From run 9 on, the clocks are propagated through
the built tree, setup is read at SS and hold at FF, each corner in a session of its own on the extracted
parasitics of the routed layout. Overflow counts tracks over the router's capacity less its 25% adjustment up to
run 8, and over the real capacity from run 9 on; no run has exceeded the real capacity. DRC is the count of the
router's markers after its clean-up. Cell area and utilization are those of the standard cells (taps, fill and
decaps left out) in the rows beside the macros, at placement.

====  ========  ======  ====  ======  ============  ========  ========  =========  ========  =====  ========  =====
run   revision  stacks  rows  cells   stage         WNS (ps)  TNS (ns)  hold (ps)  overflow  DRC    area um2  util
====  ========  ======  ====  ======  ============  ========  ========  =========  ========  =====  ========  =====
1     base      A       866   55,683  placement     -323.1    -80.85    --         --        --     --        --
2     base      A       866   --      placement     +35.0     0         --         --        --     --        54.1%
3     base      A       890   --      placement     +53.2     0         --         --        --     11,533    44.2%
4     base      A       890   49,033  global route  -69.0     -4.51     --         12,512    --     --        --
5     base      B       890   49,033  global route  -244.3    -8.27     --         37,009    --     --        --
6     base      A       876   49,033  global route  -526.1    -61.80    --         18,953    --     10,280    43.9%
7     base      B       876   49,033  global route  -142.7    -7.17     --         52,412    --     10,347    43.8%
8     bins      A       876   51,372  global route  -211.9    -48.80    --         16,037    --     10,953    46.8%
9     base      A       876   49,033  GDS           -116.2    -2.42     +1.2       0         0      10,262    44.5%
10    base      A       876   49,033  GDS           -31.1     -0.43     +4.6       0         0      10,262    44.5%
11    base      A       876   50,529  sign-off      -107.7    -2.69     +3.4       0         0      10,743    46.6%
12    base      A       876   --      GDS           +11.5     0         +4.8       0         0      10,810    46.9%
13    base      A       884   52,060  GDS           +11.6     0         +5.6       0         0      10,844    44.1%
14    base      A       884   52,060  sign-off      met       0         met        0         0      10,844    44.1%
15    base      A       884   52,038  sign-off      +15.5     0         +4.6       0         0      10,844    44.1%
16    bins      A       884   54,801  GDS           +63.1     0         +0.7       0         0      11,463    46.6%
17    base      A       884   52,038  sign-off      +46.1     0         +1.7       0         0      10,797    43.9%
18    base      A       884   51,012  sign-off      +4.7      0         +2.4       0         0      10,908    44.3%
19    bins      A       884   54,759  route         -62.1     --        --         0         3,227  11,425    46.4%
20    bins      A       884   54,759  sign-off      -1.3      -0.00     met        0         0      11,425    46.4%
21    base      A       884   52,025  sign-off      +22.9     0         +2.5       0         0      10,922    44.4%
22    bins      A       884   55,980  sign-off      +20.4     0         +0.8       0         0      11,610    47.2%
23    base      A       884   52,025  sign-off      +48.3     0         +8.6       0         0      10,973    44.6%
24    bins      A       884   55,980  sign-off      +27.0     0         +8.3       0         0      11,596    47.1%
25    base      A       884   52,003  sign-off      +25.2     0         +3.1       0         0      10,973    44.6%
26    bins      A       884   55,958  sign-off      +10.3     0         +4.4       0         0      11,596    47.1%
27    base      A       884   52,003  --only        +76.3     0         +0.9       0         0      11,183    45.5%
28    bins      A       884   55,958  --only        +29.0     0         +4.3       0         0      11,887    48.3%
29    base      A       884   52,003  --only, ECO   +44.9     0         +1.2       0         0      11,183    45.5%
30    bins      A       884   55,958  --only, ECO   +29.0     0         +4.3       0         0      11,887    48.3%
31    base      A       884   52,003  sign-off      +76.3     0         +5.4       0         0      11,183    45.5%
32    bins      A       884   55,958  sign-off      +29.0     0         +4.3       0         0      11,887    48.3%
33    base      A       884   52,003  ECO sign-off  +37.6     0         +4.7       0         0      11,183    45.5%
34    bins      A       884   55,958  ECO sign-off  +29.0     0         +4.3       0         0      11,887    48.3%
35    base      A       884   51,945  power only    --        --        --         0         0      --        --
36    base      A       884   51,945  --only        +24.6     0         +1.9       0         0      --        --
37    base      A       884   51,945  --only        +27.9     0         +4.2       0         0      --        --
38    base      A       884   51,945  --only        +25.6     0         +1.0       0         0      --        --
39    base      A       884   51,945  --only        +32.7     0         +3.2       0         0      --        --
40    base      A       884   51,945  --only        +32.0     0         +3.9       0         0      10,986    44.6%
41    bins      A       884   55,815  --only        +43.8     0         +2.9       0         0      11,664    47.4%
42    base      A       884   51,945  --only        +44.4     0         +4.9       0         0      10,986    44.6%
43    bins      A       884   55,815  --only        +45.2     0         +4.6       0         0      11,664    47.4%
44    base      A       884   51,923  sign-off      +44.4     0         +4.9       0         0      10,986    44.6%
45    bins      A       884   55,793  sign-off      +45.2     0         +4.6       0         0      11,664    47.4%
46    base      A       884   53,058  sign-off      +46.1     0         +5.7       0         0      11,043    44.9%
47    bins      A       884   55,836  sign-off      +58.4     0         +5.3       0         0      11,630    47.3%
48    base      A       884   53,058  sign-off      +51.7     0         +5.4       0         0      11,043    44.9%
49    bins      A       884   55,836  sign-off      +24.5     0         +4.6       0         0      11,630    47.3%
====  ========  ======  ====  ======  ============  ========  ========  =========  ========  =====  ========  =====

The cell count is that of synthesis where it was kept; the RTL moved on between runs. Placement figures are after
placement repair, global route figures on the routed wires without further repair.

Records
=======

* ``reset_ports.rst``: the stream ports' handshake outputs held low from the moment their reset falls, the
  constraint of the reset path, the trunk violation that the detailed-route stage now routes again, and the tree's
  sink slew that brought the clock power back under its goals (runs 46 to 49).
* ``power_area.rst``: where the power and the added cells of release 1.4 go (runs 33 and 34), the changes of
  release 1.5 that win them back, and what each gave (runs 35 to 43).
* ``spare_cells.rst``: the spare-cell plan of release 1.4, the trials that set it, its cost against runs 25
  and 26, and the sign-off of the base layers (runs 27, 28, 31 and 32).
* ``eco_worst_count.rst``: the metal-only change of release 1.4, its logic, spares, routing, masks, frozen
  check, timing against the start and cost (runs 29, 30, 33 and 34).
* ``placement.rst``: runs 1 to 3, the first placements, timing repair at placement, the outline for 44%, and the
  RTL paths that miss the clock before repair.
* ``floorplan_candidates.rst``: runs 4 to 7, the two assignments of stores to macro stacks, and why A is kept.
* ``clock_tree.rst``: the trunk, the register tree and the early SRAM branch, sized by the hold at the macro
  inputs at FF; the clock gates moved to their registers; the insertion delay and skew of runs 9 to 17; the
  attempts since, the last of them ten taps at the register clusters, routed beside runs 21 and 22; the trees
  on the fitted estimate, the taps of runs 23 and 24, and why the bins tree of run 22 was later; the bound that
  the floorplan allows, the late sinks of runs 23 and 24, the tree built to a stage budget in runs 25 and 26,
  and the sign-off extraction's reading of the wide trunk.
* ``routing.rst``: runs 9 and 10, the gap between stacked macros that cleared the router's shorts, global route
  against real capacity, and the repairs on routed wires.
* ``signoff_base.rst``: the whole sign-off runs 11, 14, 15, 17 and 18, their misses and how they were closed; runs
  17 and 18 pass the command and miss only the insertion delay among the own scripts. Run 18 gives the worst
  setup and hold paths.
* ``eco.rst``: the ECO stage on the routed database from run 18 on, the flow's reports that had been timed without
  wire parasitics, and why the first repair stays in the routing session; the ECO from the saved database, and
  the scan enable tree that it repairs in runs 21 and 22.
* ``routing_bins.rst``: run 19, the ``bins`` layout whose detailed route does not close, the attempts, and the M6
  reserve of run 20, with which it routes clean.
* ``revisions.rst``: the two revisions side by side, and the outline and pin comparison.
* ``release.rst``: the release runs of both revisions.
* ``write_rotator.rst``: the worst path of runs 18 and 20, the write rotator's steps held once per lane, and the
  detailed route that now follows the global route; the wire estimate against the extraction.
* ``wire_estimate.rst``: the estimate's wire values fitted to the extraction of run 21, their check on run 22,
  and global against detailed route and the tree's estimate against its routed figures before and after, up to
  runs 23 and 24.

Run 12 is the next RTL with the clock gates moved to their registers, run 13 the frozen RTL in the outline of
884 rows, and run 16 the first layout of the bins drop in that outline. Run 18 is the frozen RTL with the degree
tables padded, and run 19 the bins drop of the same RTL; its WNS is that of the global route after repair, and
its DRC count the router's markers when it stopped. Run 20 is the bins drop with a tenth of M6 kept free in its
global routes, signed off from a clean clone of d8992cc. From run 18 on, the flow's final timing reads the SPEF
back (``eco.rst``). Runs 21 and 22 are both revisions with the write rotator's steps held once per lane and the
scan enable tree repaired in the ECO stage, signed off one after the other by ``make signoff`` from one clean
clone (``revisions.rst``). Runs 23 and 24 are both revisions with the fitted wire estimate, the tap tree and 10 ps
of hold kept in the routed repairs, signed off the same way from a clean clone at ed94813. Runs 25 and 26 are both
revisions with the clock tree built to a stage budget (a wide trunk, root buffers, a gate copy per part of 24
registers and delay buffers ahead of early taps) and 15 ps of hold kept in the ECO, signed off the same way from a
clean clone at 6d85062; their setup and hold are read on the sign-off's extraction, which prices the trunk's wide
wires at the least width.
Runs 27 and 28 are the base layers of both revisions with spare cells, and runs 29 and 30 the same layouts with
the metal-only change of release 1.4 (STATUS WORST_COUNT and the ID change level), judged by ``--only`` runs of
the sign-off command with their own output folders (timing, structure, equiv, rtl, gatesim, placement, macros,
grid, routing, antenna, power, ir, drc and lvs; frozen too on runs 29 and 30) and the own scripts, in the working
checkout at c1eadc5. They are not whole runs. Their area and utilization count the spares (``spare_cells.rst``,
``eco_worst_count.rst``). Runs 31 to 34 are the whole sign-off runs of release 1.4, from one ``make signoff
RECORD=1`` in a clean clone at 4bb8bbd: the base layers of both revisions (31 and 32) and their metal-only change
(33 and 34, frozen against 31 and 32), each SIGNOFF PASS, with the own scripts and the layout comparison passing.
They differ from runs 27 to 30 in the hold cells of the ECO stage, which since keeps a port hold margin.
Runs 35 to 43 are the layouts of release 1.5, on the RTL with the late change and the SRAM clock gates, judged by
``--only`` runs (parasitics, slack, corners, clocks, electrical, placement and power) with their own output
folders and the own scripts. Runs 35 to 39 are trials of the power and area changes stacked one on another on the
base, runs 40 and 41 both revisions of the flow at 5aa4bd3, and runs 42 and 43 both revisions of the flow at
ad261f6, the candidates of release 1.5 (``power_area.rst``). They are not whole runs; their area and
utilization count the spares. Runs 44 and 45 are the same two layouts built again in a clean clone at 643262a
(the final DEFs and views byte for byte those of runs 42 and 43) and signed off there by one ``make signoff
RECORD=1``, each SIGNOFF PASS with the own scripts and the layout comparison passing; they are the layouts of
release 1.5 (``revisions.rst``, ``release.rst``). Their cell count is the sign-off's count of the synthesized
netlist, which leaves out the 22 macros that the count of runs 40 to 43 holds.
Runs 46 to 49 are both revisions on the RTL whose ``det_ready``, ``grd_valid`` and ``apb_pready`` are held low from
the moment their reset falls (``reset_ports.rst``). Runs 46 and 47 were signed off by one ``make signoff RECORD=1``
in a clean clone at e8bed4e and failed only the clock-power goals. Runs 48 and 49 add the tree's sink slew of
50 ps and were signed off the same way at 11a399c, each SIGNOFF PASS with the own scripts and the layout comparison
passing; they are the layouts of release 1.6. Their final DEFs are byte for byte those of the same flow in this
checkout.

Run 8 is the ``bins`` drop in the base outline: it places at 46.8%, its placement meets the clock after repair
(+43.2 ps), and its worst RTL path before repair is the bins readout's ``sum_q`` to ``column_q`` (-1,023 ps on an
earlier netlist, -430 ps on this one).
