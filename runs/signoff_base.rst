=======================================
Run 11: first whole sign-off of base
=======================================

Run 11 is ``make signoff REV=base`` from a clean checkout of commit 19dc8a7: the frozen RTL, the outline fixed at
884 rows, synthesis to GDS in about 10 minutes on 8 threads, then the sign-off command and the project's own
scripts. The layout reached GDS with no overflow and no router violation.

From the sign-off report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 9 unread inputs not listed under [[allow]] ...: apb_paddr[0], apb_paddr[1], apb_penable, ...
    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 31 pins over; worst load_slew23693/A 0.4057 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.8038 % (at most 3), 30.3 mV at load_slew31641 (243.999, 171.99)
            fail drop/VSS: 4.7124 % (at most 3), 29.7 mV at load_slew31641 (243.999, 172.26)

Diagnosis and what follows:

* ``structure``: the unread inputs are the APB address bits 1 and 0, PPROT, PENABLE (the slave starts a transfer
  in the setup phase) and the byte strobes 1 to 3, which no writable field of ``base`` uses. They are allowed in
  the configuration with these reasons.
* ``electrical``: 31 buffer inputs on long nets between the macro columns are over the slew limit at SS. The
  repair after routing fixes timing but not these slews. Open, in ``signoff/pending``.
* ``ir``: the grid is fed over 8 VDD and 9 VSS pin shapes on M9, and the worst drop sits in the main channel at
  x = 244 um, far from the feeds. More M9 supply pins, or denser M7 and M8 straps over the main channel, are the
  next step. Open, in ``signoff/pending``.
* ``drc`` passed, and so did goals. The run ended SIGNOFF FAIL on structure, ir, electrical and record (no
  recorded figures yet).
* The own scripts: ``clock_tree`` fails on insertion, 373.9 ps against 350 ps at SS in both modes, with the skew
  over every sink at 61.2 ps, within its 80 ps; utilization 44.07%, SLVT 7.78%, the scan shift through all 16
  chains and the four-state reset check pass. The insertion delay is open.

=======================  ================================
figure                   run 11
=======================  ================================
cells after synthesis    52,060 (16,921 registers)
utilization              44.07%
SLVT share (routed)      7.78%
setup and hold           met in both modes at every corner
router violations        0
static IR drop           4.80% VDD, 4.71% VSS
core_clk insertion       373.9 ps, skew 61.2 ps
=======================  ================================

Run 14
======

Run 14 is the second whole run, on the frozen RTL (52,038 cells after synthesis, 16,921 registers) in the
outline of 884 rows, with the fixes above. The flow took 5 minutes and the command 55.

::

    SIGNOFF FAIL groyne-base (not signed off): 24 passed; failed: structure, slack, record; open: ir, electrical

Structure, slack and record failed only on their pending rows, under which nothing failed any more::

    fail pending/setup/func/SS: nothing fails under the pending row groyne-base:slack:setup/func/SS: remove the row

Setup now meets at every corner (+15.5 ps at SS, +128.3 at TT, +186.5 at FF) and hold too (+4.6 ps at FF). Two
checks still missed, both on the pending list of that run:

* ``drop/VSS: 3.5086 % (at most 3), 22.1 mV at load_slew24708 (243.999, 172.26)`` (VDD 3.22%). Halving the
  M8 and M9 pitch had taken the drop over most of the die from 15 to 30 mV down to 8 to 13 mV, but the rows
  above the edge-sign macros, where few via stacks reach the rails, still read 20 to 22 mV.
* ``slew/func/SS: 1 pins over; worst load_slew24014/A 0.3235 ns (at most 0.32)``.

The drop was reproduced outside the sign-off command, with its own solver script and instance powers on the
layout of run 14 (3.22% and 3.51%), and then on a layout with the M5 straps at 5.4 um instead of 10.8 um:
2.03% on VDD and 1.99% on VSS. Setup at SS on that layout read +25.8 ps and hold at FF +5.2 ps, with no router
marker. M5 is now at 5.4 um.

The own scripts on run 14::

    FAIL clock_tree: core_clk insertion 367.8 ps (limit 350.0), skew 60.3 ps (limit 80.0), worst of 4 scenes
    PASS utilization: 44.07% (10844 um2 of standard cells in 24607 um2 of free core), band 42.0% to 46.0%
    PASS vt_share: SLVT 7.61% of 77052 cells (5866), limit 32.0%
    PASS scan_shift: 16 chains, 16921 flops, 256 or more bits through each, none wrong
    PASS xcheck: 547 checks, none unknown, det_ready, grd_valid, apb_pready and apb_pslverr

The ``bins`` revision went through the same flow to GDS once (run 15, 54,801 cells): setup +63.1 ps at SS,
hold +0.7 ps at FF, no router marker, 46.6% of the free core, insertion delay 383.2 ps and skew 92.5 ps. No
whole sign-off has been run on it.
