=========================
Reset at the stream ports
=========================

Up to release 1.5, ``det_ready`` and ``grd_valid`` came straight from their registers (``ready_q`` in the stream
input, ``valid_q`` in the grader), which cleared only on the synchronized core reset. That reset acts at the third
core edge after ``core_rst_n`` falls, so at full rate the block took up to three detector beats, and handed over a
waiting record, while the core was in reset. A reset between two sectors then lost the next sector: its first
three beats were taken and cleared, and the detector went on with beat 4, which the block took as a first beat,
so the sector ended as a framing error after 4,605 beats. APB PREADY had the same two-edge window after
``presetn`` falls.

The testbench's check of the two outputs in core reset started only at the fourth falling core edge of each reset,
so it passed. It now checks them from the second falling edge of every reset after power-up, and fails any stream
transfer at a core edge while ``core_rst_n`` has been low since the falling edge before. On the RTL of release
1.5 that fails ``test=core_reset``, ``test=both_resets`` and ``test=worst_count`` (base)::

    fail run/test=core_reset,seed=5: BENCH FAIL (20 errors in core_reset), after: ERROR 28244.172 ns,
        core cycle 31806: a stream transfer at a core edge while core_rst_n is low

Mend
====

Each reset synchronizer now also gives the reset as it stands at the pin, held inactive by ``scan_mode``, and
``det_ready``, ``grd_valid`` and ``apb_pready`` are their register ANDed with its inverse. The registers, their
synchronous reset and the release are as before, every flop stays a scan flop, and the logic behind the ports
keeps reading the registers, so the raw reset reaches no register (the crossing check still finds each reset at
its synchronizer's first stage alone). An asynchronous clear on the two registers would serve as well, but it
needs flops with a clear, and ASAP7 has no scan flop with one, so those flops would leave the chains. With the
gate, all 14 runs of the testbench pass on both revisions.

The reset's existing bound (one period of its clock, from the pin) now also covers the gate path to the outputs,
less their output budgets: 398.8 ps to ``grd_valid`` and 488.8 ps to ``det_ready``. Its input delay had been set at
the mean clock arrival, which after the tree adds about 280 ps of latency to the pin. The ECO then read the path
to ``grd_valid`` 65.5 ps (base) and 76.0 ps (bins) short, although the gates take about 150 ps, and the repairs
upsized it in vain. The input delay of both resets is now set against the ideal clock edge.

Layout
======

Both revisions were laid out again on the mended RTL.

* The first base layout ended detailed routing with one M6 spacing violation inside the clock trunk's
  ``clock_tap_root_0_net``. Its 0.16 um wire had been pushed into a jog of 0.192 um between two tracks, which left
  0.032 um between the two edges, and no clean-up opened it. The detailed-route stage now routes the nets of any
  violation left by the route again, first and on new guides, for up to three rounds. Both final layouts needed
  it, each for one trunk net (``clock_tap_root_2_net``).
* Runs 46 (base) and 47 (bins) are the layouts of the mended RTL and constraints at e8bed4e, signed off in a
  clean clone by one ``make signoff RECORD=1``. Every check and own script passed but the clock-power goals of
  release 1.5: 13.405 mW against 13.0 mW on the base and 14.031 mW against 14.0 mW on the bins. On the base the
  clock group drew 0.53 mW more than in run 44, nearly all of it the internal power of tree buffers (772
  against 657), while the clock nets' capacitance stayed at 7.0 pF. Several taps had a fourth or fifth level,
  such as tap 3 with 161 buffers and four levels for 2,977 sinks, against 94 buffers and three levels for 3,021
  in run 44.
* The tree builder aims at four fifths of its sink slew setting. At the tree stage, 50 ps in place of 45 ps cut
  the base's tree buffers from 744 to 629 and the bins' from 864 to 772 at the same estimated latest register
  (375.8 against 376.0 ps and 383.2 against 384.3 ps). 55 ps made the bins' tree later (398.7 ps) and was not
  taken. Runs 48 and 49 are both revisions with 50 ps.

Results
=======

Runs 48 and 49 were signed off by one ``make signoff RECORD=1`` in a clean clone at 11a399c, each SIGNOFF PASS
(29 checks, goals 7 of 7 and 8 of 8), with the own scripts and the layout comparison passing::

    SIGNOFF PASS groyne-base: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS clock_tree: core_clk insertion 335.2 ps (limit 350.0), skew 43.9 ps (limit 80.0), worst of 4 scenes
    SIGNOFF PASS groyne-bins: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS clock_tree: core_clk insertion 334.4 ps (limit 350.0), skew 53.0 ps (limit 80.0), worst of 4 scenes

Against release 1.5, on the sign-off's figures and the own clock script on its extraction:

==============================  ============  ============  ============  ============  ============  ============
figure                          base, 44      base, 46      base, 48      bins, 45      bins, 47      bins, 49
==============================  ============  ============  ============  ============  ============  ============
setup at SS                     +44.4 ps      +46.1 ps      +51.7 ps      +45.2 ps      +58.4 ps      +24.5 ps
hold at FF                      +4.9 ps       +5.7 ps       +5.4 ps       +4.6 ps       +5.3 ps       +4.6 ps
power on the workload           83.7 mW       84.0 mW       83.3 mW       84.7 mW       85.1 mW       84.9 mW
clock network                   12.9 mW       13.4 mW       12.7 mW       13.2 mW       14.0 mW       13.8 mW
tree buffers (cell report)      657           772           655           706           --            800
insertion delay, skew           321.4, 50.4   332.9, 45.7   335.2, 43.9   333.6, 60.7   335.0, 51.5   334.4, 53.0
cell area                       12,504 um2    12,323 um2    12,328 um2    13,068 um2    13,017 um2    13,044 um2
static drop                     2.59%         2.71%         2.70%         2.08%         2.15%         2.27%
==============================  ============  ============  ============  ============  ============  ============

The bins' tree buffers of run 47 were not counted. The bins' worst setup path of run 49 is now the detector
input ``det_llr[14]`` into its stream slot (+24.5 ps). The gate path from ``core_rst_n`` to ``grd_valid`` meets
its bound by 157.7 ps (base) and 174.1 ps (bins) at SS, and the one to ``det_ready`` by 289.8 ps on the base.

Not checked here: the testbench checks the outputs in reset on the RTL and on netlists without delays, so the time
from the reset pin to the outputs rests on the constraint alone. The hook that routes violations again has been
seen to run on these layouts only, on one trunk net of each.
