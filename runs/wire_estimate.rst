=============
Wire estimate
=============

Up to release 1.1 every stage that estimates wires (placement repair, the clock tree, the repair after it, the
global route and its repair) used the platform's values. The routed trees then came out slower than the trees
that the builder thought it had built, and the worst paths moved between global and detailed routing. From
release 1.2 on, these stages use values fitted to the extraction of a routed layout, which
``scripts/compare_layer_rc.py`` writes into ``flow/fitted_rc.tcl`` (``make fit-rc``; the file says that it is
generated and must not be edited by hand).

The fit
=======

The script splits every routed net of at least 20 um by layer from the DEF, counts its vias by cut layer, and reads
its total capacitance and resistance from the sign-off extraction at SS. The vias' resistance is known (it is the
extraction's own), so we take it off each net before a least-squares fit of ohm and fF per um for each layer.
Nets fall into signal nets, nets behind clock gates, the clock tree's nets, and the trunk. The values in the flow
are fitted to the routed base of run 21 (commit 4e1cb98).

Signal nets and nets behind clock gates (17,923 nets, 1,275.7 mm):

======  =====  ===========  ===========  ==========  ==========
layer   share  capacitance  capacitance  resistance  resistance
               platform     fitted       platform    fitted
               (fF/um)      (fF/um)      (ohm/um)    (ohm/um)
======  =====  ===========  ===========  ==========  ==========
M2      4.6%   0.185        0.196        46.2        30.2
M3      9.8%   0.154        0.197        36.3        31.9
M4      12.2%  0.189        0.221        20.3        18.4
M5      20.8%  0.172        0.186        19.3        19.1
M6      37.2%  0.176        0.198        11.9        11.9
M7      15.4%  0.147        0.221        12.5        12.7
======  =====  ===========  ===========  ==========  ==========

The clock tree's own nets (402 nets, 22.8 mm), which keep double spacing above the leaves:

======  =====  ===========  ==========
layer   share  capacitance  resistance
               fitted       fitted
               (fF/um)      (ohm/um)
======  =====  ===========  ==========
M2      6.1%   0.172        31.1
M3      13.9%  0.133        32.1
M4      10.7%  0.187        19.0
M5      10.8%  0.145        19.4
M6      32.0%  0.129        12.0
M7      26.6%  0.146        12.6
======  =====  ===========  ==========

With the vias counted apart, the wire resistance is the platform's within 10% on M3 to M7, and the earlier record
of 31 to 38% more resistance (``write_rotator.rst``) was the vias. The capacitance is 6 to 50% above the
platform's on signal nets, most on M7 and M3. The tree's nets have 1 to 27% less capacitance than the platform
gives, because of their spacing.

How the estimate prices a net
-----------------------------

A probe on the tree stage's database of run 21 showed what each value moves. An estimate from the placement prices
signal nets, and the nets from a clock gate to its registers, by ``set_wire_rc -signal``; it prices the trunk and
the tree's nets by the per-layer values of the clock routing layers (mostly M4 and M5), and ``set_wire_rc -clock``
moves nothing. An estimate from global routes prices every net by the per-layer values of its guides. The flow
therefore sets (``price_wires`` in ``flow/common.tcl``):

* the fitted signal values on every layer, for estimates from global routes;
* for estimates from the placement, the signal values by direction with the vias spread over the length (21.1
  ohm/um and 0.203 fF/um horizontal, 25.8 ohm/um and 0.200 fF/um vertical), and the tree's values the same way
  on the clock layers M4 to M7 (29.5 ohm/um and 0.147 fF/um horizontal, 33.0 ohm/um and 0.142 fF/um vertical),
  because the tree's nets route partly on M2 and M3.

Global placement keeps the platform's values, so that the placement stays that of run 21. Placed with the fitted
values, the base was more crowded (10,321 against 5,398 tracks over 115% of capacity) and its global route read
-545 ps against -393 ps before repair; that run was stopped.

Check on the bins
-----------------

The values were checked on the routed bins of run 22 (18,191 signal nets), which played no part in the fit. The
ratio is the estimate over the extraction, summed over the nets; the spread is the standard deviation of the
ratio per net:

=============  =====================  ===========  ==========  ========
nets           values                 capacitance  resistance  spread of
                                      ratio        ratio       C ratio
=============  =====================  ===========  ==========  ========
signal         platform               0.836        1.061       20.5%
signal         fitted, per layer      0.989        0.999       23.2%
tree (457)     platform               1.139        1.050       16.8%
tree           fitted tree, by        0.986        0.953       14.0%
               direction
behind gates   fitted signal, by      1.314        0.628       23.2%
(320)          direction
trunk (4)      fitted tree, by        0.924        2.133       18.7%
               direction
=============  =====================  ===========  ==========  ========

On the base the same figures are 0.998 and 0.999 for signal nets, so the fit holds on the other revision to
about 1%. Two kinds of net stay priced wrong, because the estimate gives them no values of their own. The nets
behind clock gates are priced as signal nets, with 31% too much capacitance and 37% too little resistance. The
trunk, on double-width M6 and M7, is priced with the tree's values at twice its resistance: on the tree of the
first fitted run, the estimate put the edge at the last trunk buffer at 152 ps with a slew of 148 ps, and the
routed layout at 97 ps and 83 ps.

Before and after
================

Setup at SS by the flow's own timing. The global route figure is after its repair, the detailed route figure
before any repair on the routed wires (the repair's first row in release 1.1; a report of its own from release
1.2 on, ``detailed_route_unrepaired_worst_slack.txt``):

====================================  ===========  ===========  ===========  ===========
figure (ps)                           base,        bins,        base,        bins,
                                      run 21       run 22       run 23       run 24
====================================  ===========  ===========  ===========  ===========
global route, after its repair        -98.3        -44.0        -19.6        -28.9
detailed route, before repair         -85.7        -125.6       +58.9        +32.0
gap                                   13           82           79           61
after the ECO                         +12.2        +12.7        +31.1        +15.0
====================================  ===========  ===========  ===========  ===========

The aim of a detailed route within 30 ps of the global route is not met on either revision, although the gap of
the bins fell from 82 to 61 ps; the global route is now the pessimistic side. The fitted values took the routed
setup of the base up by 19 ps and of the bins by 2 ps. Both then spend part of their routed margin on the 10 ps of
hold that the routed repair keeps from release 1.2 on (the base ends at +31.1 ps from +58.9 ps before it).

The gap is largest on the write rotator's ``part_inverted`` into the posterior word. On a run of the base with the
taps a step before run 23 (the same placement) the global route read -141.1 ps there after its repair: the
global router takes these nets round the crowded region near (206, 198) um, where demand reaches 141% of capacity,
and one of them read 41 fF on its guides against 9 fF estimated from the placement. The detailed router routes
them shorter, so the repair at global route works on detours that are not built.

The tree's own estimate against the routed tree, latest register at SS:

===========================================  ==========  ==========  ==========  ==========
tree                                         estimate    routed      largest     skew
                                             (ps)        (ps)        routed      routed
                                                                     slew (ps)   (ps)
===========================================  ==========  ==========  ==========  ==========
base run 21, platform values                 348.6       366.0       95.6        61.2
bins run 22, platform values                 362.9       398.1       153.7       76.9
base, fitted values, flow's tree             400.9       388.4       121.5       84.3
bins, fitted values, flow's tree             407.6       410.4       108.3       94.5
base run 23, fitted values, taps             404.4       366.0       86.3        68.9
bins run 24, fitted values, taps             412.2       374.4       87.2        70.1
===========================================  ==========  ==========  ==========  ==========

With the platform's values the estimate was 18 to 35 ps early; with the fitted values it is within 13 ps on the
flow's tree and up to 38 ps late on the taps, whose trunk-rule wires are priced at the tree's resistance. The
trees themselves are in ``clock_tree.rst``.

Not checked: a fit per revision (the bins is priced with the base's values), and values for the nets behind
clock gates and the trunk, which the estimate cannot take apart from the others.
