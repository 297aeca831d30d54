========================
Groyne-LDPC: integration
========================

Groyne-LDPC is delivered as one hardened block, ``groyne``, in two revisions (``base`` and ``bins``) that share
the outline, the pins, the macro placement and the power grid. The top instantiates either one in the same slot.
Release 1.6 ships the all-layer layouts of both revisions, built from the RTL that carries the late change and
gates the handshake outputs with their reset pins, with their LEF and Liberty views in ``views/base`` and
``views/bins``. This note gives what the chip team needs to place,
connect, time and test the block. The function and the registers are in the specification (Groyne-LDPC decoder:
specification) and the interface description (Groyne-LDPC interface). The measured figures below are those of
release 1.6's sign-off runs 48 (base) and 49 (bins) in the run record *The two revisions compared*.

Outline
=======

The die is 364.50 x 243.00 um (88,573.5 um2), a 3:2 rectangle, wider than tall, with the origin at the south-west
corner. The core is 358.02 x 238.68 um inside it. The block uses M1 to M7 for signals and M8 and M9 for its
supply mesh. The LEF abstract (``views/REV/groyne.lef``) blocks M1 to M8 over the whole outline, so the top may
route only on M9 over the block, and there only to join the supply pins.

Pins
====

Every signal pin is a shape of 0.024 x 0.096 um at the die edge, on M4 on the west edge and on M5 on the north and
south edges. Buses run in index order, bit 0 nearest the south-west corner. Locations are the pin centres of
the routed layouts, equal in both revisions (``make compare-layouts``) and unchanged since release 1.4.

==============  =====  ======  =====  ==========================  ======================
pin             width  edge    layer  location (um)               pitch (um)
==============  =====  ======  =====  ==========================  ======================
core_clk        1      west    M4     y = 3.036
core_rst_n      1      west    M4     y = 4.956
det_valid       1      west    M4     y = 8.028
det_last        1      west    M4     y = 9.276
det_ready       1      west    M4     y = 10.572
det_llr         32     west    M4     y = 11.820 to 50.940        1.262
det_lba         48     west    M4     y = 52.188 to 111.468       1.261
grd_valid       1      north   M5     x = 8.028
grd_ready       1      north   M5     x = 9.324
grd_data        128    north   M5     x = 10.620 to 174.204       1.288
apb_psel        1      north   M5     x = 190.284
apb_penable     1      north   M5     x = 192.156
apb_pwrite      1      north   M5     x = 194.028
apb_paddr       12     north   M5     x = 195.900 to 216.444      1.868
apb_pstrb       4      north   M5     x = 218.268 to 223.884      1.872
apb_pprot       3      north   M5     x = 225.756 to 229.500      1.872
apb_pwdata      32     north   M5     x = 231.372 to 289.260      1.867
pclk            1      north   M5     x = 291.132
presetn         1      north   M5     x = 292.956
apb_prdata      32     north   M5     x = 294.828 to 352.716      1.867
apb_pready      1      north   M5     x = 354.588
apb_pslverr     1      north   M5     x = 356.460
scan_en         1      south   M5     x = 20.028
scan_mode       1      south   M5     x = 29.868
scan_in         16     south   M5     x = 39.708 to 334.620       19.661
scan_out        16     south   M5     x = 49.500 to 344.460       19.664
==============  =====  ======  =====  ==========================  ======================

Supply
======

``VDD`` and ``VSS`` are pins on M9: 16 VDD and 17 VSS straps, 1.6 um wide and 238.7 um long (y = 2.151 to
240.849), on a 21.6 um pitch, VDD centred at x = 16.64 + 21.6 k and VSS at x = 14.04 + 21.6 k. The block's M8
straps run under them on the same pitch. The top must join every M9 strap of the block to its own mesh.

In release 1.6 static drop was signed off at 2.70% (base) and 2.27% (bins) on the worst rail with the supply fed at the M9 straps and the macros
at 1.5 mW for each 256x256 and 0.6 mW for each other fakeram, as the specification sets. The top's own drop up to
the block's M9 pins comes on top of that, so the chip's budget must share the 3% between the levels.

Clock
=====

``core_clk`` enters at the south-west corner (y = 3.036 um on the west edge) and should be driven from the read
channel's clock generator beside it. The constraints assume a BUFx4 driver at the pin. The tree inside the block
(a trunk of 0.16 um M6 and M7 wires to the middle of the main channel, ten taps at the register clusters, and a
gated branch from the nearest tap to each fakeram) gives, on the sign-off extraction:

=====================  ==============  ==============  ==============  ==============
figure                 base, SS        base, FF        bins, SS        bins, FF
=====================  ==============  ==============  ==============  ==============
insertion delay (ps)   335.2           247.0           334.4           243.9
skew, every sink (ps)  43.9            42.8            53.0            40.9
SRAMs early (ps)       16.1            14.2            18.9            15.9
pin load (fF)          3.38            3.87            3.45            3.95
=====================  ==============  ==============  ==============  ==============

The figures are from run 48 (base) and run 49 (bins), and the pin loads those of their Liberty models. The
sign-off extraction prices the trunk's wide wires at the least width, so these insertion delays are pessimistic.
On the drawn widths they are 305.9 ps (base) and 304.9 ps (bins) at SS.
``pclk`` is a separate, asynchronous clock of 100 MHz with its own small tree in the APB region.

Port timing
===========

The port budgets of the specification are counted from the mean clock arrival at the block's registers, not from the
clock pin, so the insertion delay is inside the block's own budget. The Liberty models (``views/REV``) carry the
resulting checks and arcs against ``core_clk`` and ``pclk`` at the pins. To use the budgets as written, the top must
balance its own registers on the detector and grade streams to the block's mean register arrival. In release 1.6
that is 319.5 ps at SS in run 48, 15.7 ps before the latest register, and 313.9 ps in run 49, from the ``SCENE``
line of ``scripts/signoff/clock_tree.tcl`` at SS in the functional mode on the sign-off extraction. Every port was
signed off with a BUFx4 driver and a 5 fF load.

=====================  =================  ========================================
ports                  budget             at the top
=====================  =================  ========================================
det_* inputs           360 ps             from the top's register to the pin
det_ready              400 ps             from the pin to the top's register
grd_data, grd_valid    490 ps             from the pin to the top's register
grd_ready              490 ps             from the top's register to the pin
apb_*                  4.5 ns of 10 ns    both ways, on pclk
=====================  =================  ========================================

Resets
======

``core_rst_n`` and ``presetn`` are active low, asserted asynchronously and released into two-stage synchronizers,
which reset the registers from the third edge of their clock after the pin falls. Each pin also gates the
handshake outputs of its ports through one gate, with no register: ``det_ready`` and ``grd_valid`` fall with
``core_rst_n``, and ``apb_pready`` with ``presetn``. So no transfer completes while a reset is low, and the top sees
a path from each reset pin to those outputs. Either reset may be used alone, and no order is needed between them.
``presetn`` must be low for at least 3 pclk cycles and ``core_rst_n`` for at least 50 ns (5 pclk cycles). An APB
access that comes during a core reset, or shortly after it ends, ends with PSLVERR (the interface description gives
the exact edges). ``scan_mode`` holds both resets inactive.

Clock crossing
==============

The only crossing between ``pclk`` and ``core_clk`` is the APB request and acknowledge handshake, with the words
held in registers while the levels pass two-flop synchronizers. The top needs no phase relation between the clocks.
Their ratio matters for ``presetn``'s minimum length only: 3 pclk cycles are enough while ``core_clk`` runs at least
10/3 times as fast as ``pclk`` (333 MHz against 100 MHz), and a slower core clock needs ``presetn`` low for the
whole number of pclk cycles that covers 10 core cycles (specification, Clocks, resets and modes).

Scan
====

The block has full scan with 16 chains, all shifted at 100 MHz with ``scan_en`` and ``scan_mode`` at 1. Chains 0 to
14 hold the core_clk flops (1,144 or 1,145 each on the base, 1,165 or 1,166 on the bins) and chain 15 the 85 pclk
flops. The scan flops have
only an inverted output, so the data inverts at every flop of a chain, which the test patterns must allow for. In
functional mode ``scan_en`` and ``scan_mode`` must be held at 0.

Change level and WORST_COUNT
============================

Both revisions of release 1.6 carry one late change in their RTL. STATUS[8:5] reads WORST_COUNT, the number of
valid entries in the eight-worst table, and ID[7:4] reads the change level 1, so ID[7:0] reads 0x10 on ``base`` and
0x11 on ``bins``. Software should read ID first. With ID[7:4] = 1 it can read WORST_COUNT and then only that many
table entries. With 0 (release 1.3 and earlier, and the base layers of release 1.4) STATUS[8:5] reads 0 and all
eight entries must be read. The interface description gives both fields and what a read sees when a record enters
or the table is cleared in the same cycle.

Release 1.4 shipped the same change made in metal on the signed-off base layers of each revision (runs 33 and 34),
so its layouts read the same at the registers as those of releases 1.5 and 1.6.

Metal fixes
===========

Both revisions hold spare cells for later fixes: 62 (base) and 79 (bins) clusters named ``spare_cNN`` of 21
gates (INV, NAND2/3, NOR2/3, AOI21, OAI21, AOI22, OAI22, AND2, OR2, AO21, OA21, XOR2, XNOR2 and BUFx4f), one plain
flop and tie cells, with every register of the core within 30 um of a cluster (run record *Spare cells (release
1.4)*, sections Release 1.5 and Release 1.6). A spare's inputs
are tied low and its outputs open. The flop's clock is tied too, so a fix that uses it must bring the clock in
metal.

A fix named NAME on the release 1.6 layout of a revision (``base`` here) is made in these steps:

1. Write ``eco/NAME.tcl`` with the procedures of ``flow/eco_spares.tcl``. It reads the routed layout, takes the
   free spare of a kind nearest a point, moves its inputs from the tie net to the logic's nets, moves register
   pins to the new gates' outputs, and lists every net that gained or lost a pin.
2. ``make metal-eco REV=base ECO=NAME`` builds the changed layout in ``build/flow-base-NAME``. It starts from the
   routed all-layer layout of the revision (built first if it is missing), routes only the listed nets in a
   session in which every other net is held as it is (``flow/eco_route.tcl``), and splices their wiring into the
   start's DEF (``scripts/def_splice.py``).
3. ``make eco-compare REV=base ECO=NAME`` shows that no cell moved and which nets and masks changed
   (``scripts/compare_routing.py``).
4. ``make views REV=base ECO=NAME`` builds the hand-off views, and ``make update-views REV=base ECO=NAME`` copies
   LEF and Liberty to ``views/base-NAME``, which is committed because sign-off compares it with the rebuilt views.
5. ``make signoff REV=base ECO=NAME`` signs the changed layout off under ``signoff/groyne-eco.toml`` (given
   ``-D eco=NAME``). Its frozen table holds the layout to the start (ports, pins and their order, outline,
   placement, base layers, clock tree and the masks V7 to M9), with goals of no cell added, removed, resized or
   moved. ``make release REV=base ECO=NAME`` then runs the release bars on it.

That configuration checks the layout against the RTL and testbench of the main tree. A fix that needs an RTL or
testbench change as well brings back a patch that make applies to a copy of the sources, with the copy's own
synthesis and design files, as release 1.4 did (``eco/eco.mk`` at commit 5d8b2ea).

Release 1.4 layouts
===================

Release 1.4's four layouts are rebuilt from a checkout of commit 4bb8bbd with these targets, each followed by
``make views`` with the same arguments:

* ``make gds REV=base`` and ``make gds REV=bins``, the base layers;
* ``make metal-eco REV=base ECO=worst_count`` and ``make metal-eco REV=bins ECO=worst_count``, the changed
  layouts that shipped.

Its sign-off and release runs were made at commit 5d8b2ea with ``make signoff RECORD=1`` and ``make release``.

Power
=====

The power of the workload bench run (``test=workload``, sectors back to back) at SS is 83.3 mW on the base and
84.9 mW on the bins in release 1.6, 12.7 and 13.8 mW of it in the clock network (runs 48 and 49). The macro share
rests on the fakeram views and the specification's assumed figures, so it is an estimate. The run record
*Power and area* takes it apart.

Views
=====

``make views REV=base`` (or ``bins``) builds the hand-off views of a routed revision into
``build/flow-REV/views``: GDS, LEF, Liberty at SS and FF, the netlist, SPEF for SS and FF and the SDC of each mode.
``make views REV=base ECO=NAME`` builds those of a metal fix into ``build/flow-REV-NAME/views``.
``make update-views`` with the same arguments copies the LEF and Liberty files to ``views/REV`` (or
``views/REV-NAME``), where they are committed and compared with the rebuilt ones at sign-off. Each Liberty model
was written with one corner loaded, from the functional constraints without port drivers. The ASAP7 kit has one set
of extraction rules, so the SS and FF SPEF files hold the same extraction. Netlists, GDS and SPEF are only built.

Open items
==========

Every target of the specification was met in the sign-off runs of release 1.6 (run record *The two revisions
compared*). One item stands in ``signoff/pending``: the sign-off extraction prices wires of a non-default rule at the
layer's least width, so its timing of the clock trunk is pessimistic. The chip team's own extraction should read the
trunk's 0.16 um wires as drawn, and will then see the block's clock arrive earlier than the figures above.
