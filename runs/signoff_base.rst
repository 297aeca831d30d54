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
