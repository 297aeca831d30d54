====================
Sign-off of the base
====================

``make signoff REV=base`` builds the base revision from a clean checkout to GDS, runs the whole sign-off command
on it (four tools at once) and then the project's own scripts in ``scripts/signoff``. With ``RECORD=1`` the
command also writes its main figures to ``runs/signoff.csv``. Five whole runs were made, each in a fresh clone
of the commit named.

=====  =========  =======================================================  ==============================
run    commit     layout                                                   verdict of the command
=====  =========  =======================================================  ==============================
11     a46d32a    RTL before freeze (50,529 cells), 876 rows               FAIL: structure, ir, slack,
                                                                           electrical, record
14     19dc8a7    frozen RTL (52,060 cells), 884 rows                      FAIL: structure, ir,
                                                                           electrical, record
15     93dce29    frozen RTL, M8 and M9 at 21.6 um, slew repair fixed      OPEN: ir, electrical (and
                                                                           stale pending rows)
17     573bf2b    the same, M5 at 5.4 um                                   PASS
18     7f37e7b    degree tables padded (51,012 cells), ECO stage, views    PASS
=====  =========  =======================================================  ==============================

Run 18
======

Run 18 is the base after the one RTL change since freeze (the degree tables padded to 32 entries), with the ECO
stage of its own and the hand-off views compared under ``[[rebuilt]]``. It was built from a clean clone of
7f37e7b with ``make signoff REV=base RECORD=1`` (64 minutes in all)::

    SIGNOFF PASS groyne-base: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

    FAIL clock_tree: core_clk insertion 381.0 ps (limit 350.0), skew 72.4 ps (limit 80.0), worst of 4 scenes; ss func insertion 381.0 ps past 0.0 ps at the port; ss scan_shift insertion 381.0 ps past 0.0 ps at the port
    PASS utilization: 44.33% (10908 um2 of standard cells in 24607 um2 of free core), band 42.0% to 46.0%
    PASS vt_share: SLVT 7.49% of 73806 cells (5526), limit 32.0%
    PASS scan_shift: 16 chains, 16921 flops, 256 or more bits through each, none wrong
    PASS xcheck: 547 checks, none unknown, det_ready, grd_valid, apb_pready and apb_pslverr

The lock is not applicable in a clone outside the project's own checkout, where the locked limits are not at
hand; the lock check passes in CI. The base is not signed off, because the insertion delay misses its limit by
31 ps (``clock_tree.rst``).

==================================  ===================================================================
figure                              run 18
==================================  ===================================================================
setup slack, func                   +4.7 ps at SS, +147.6 ps at TT, +182.7 ps at FF
hold slack, func                    +12.7 ps at SS, +7.8 ps at TT, +2.4 ps at FF
setup slack, scan_shift             +5.14 ns at SS
clock tree at SS                    insertion 381.0 ps, skew 72.4 ps (54.2 among registers), SRAMs 36.6 ps
                                    early; at FF 277.4, 62.9 and 24.0 ps
static drop                         2.59% on VDD (16.3 mV), 2.54% on VSS
power on the workload at SS         123.3 mW, of which 93.2 mW in the macros (estimate: typical views)
cells                               51,012 after synthesis (50,990 as sign-off counts them), 73,806 placed,
                                    12,120 um2
wire and vias                       1.55 m, 961,785 vias; no router or DRC marker
==================================  ===================================================================

The worst setup path at SS runs from the scheduler's shift register into the posterior store's write word, over
the long wires of the write rotator's fan-out (two 143 and 160 ps stages behind BUFx16f and BUFx5 repeaters). It
is a wire path across the main channel, so its slack follows the routed layers that repair gives those nets::

    Startpoint: u_dec.u_sched.u3_shift[25]$_DFF_P_
    Endpoint: u_dec.u_post.word_inverted[186]$_DFF_P_
         1   57.9755    0.0214    0.0362    0.5414 ^ load_slew23479/Y (BUFx16f_ASAP7_75t_L)
         7    5.2884    0.0339    0.1429    0.6843 ^ load_slew23480/Y (BUFx3_ASAP7_75t_SL)
         2    1.7678    0.0305    0.1603    0.9411 v _065769_/Y (AO32x1_ASAP7_75t_L)
                                            1.1873   data arrival time
                                            1.1920   data required time
                                            0.0047   slack (MET)

The worst hold path at FF is a detector input into its stream slot. Port budgets count from the mean register
arrival, and this slot's register hangs on a clock-gate copy 32 ps later than that mean, which the input's
minimum delay of 0 ps does not cover by much::

    Startpoint: det_llr[25] (input port clocked by core_clk)
    Endpoint: u_stream.g_slot[21].slot_q[25]$_DFF_P_
                                            0.2732   data arrival time
                                            0.2708   data required time
                                            0.0024   slack (MET)

Run 17
======

::

    SIGNOFF PASS groyne-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the command passed: bench, coverage, mutants, gate simulation, equivalence, the RTL comparison,
structure, crossings, placement, macros, grid, routing, power, static drop, DRC, LVS, corners, parasitics,
slack, clocks, electrical, constraints, exceptions and goals. The own scripts::

    FAIL clock_tree: core_clk insertion 368.5 ps (limit 350.0), skew 76.0 ps (limit 80.0), worst of 4 scenes
    PASS utilization: 43.88% (10797 um2 of standard cells in 24607 um2 of free core), band 42.0% to 46.0%
    PASS vt_share: SLVT 4.89% of 73094 cells (3577), limit 32.0%
    PASS scan_shift: 16 chains, 16921 flops, 256 or more bits through each, none wrong
    PASS xcheck: 547 checks, none unknown, det_ready, grd_valid, apb_pready and apb_pslverr

So the base is not signed off: the insertion delay of ``core_clk`` stays 18.5 ps over its limit, and stands in
``signoff/pending`` with the attempts of ``clock_tree.rst``.

==================================  ===================================================================
figure                              run 17
==================================  ===================================================================
setup slack, func                   +46.1 ps at SS, +200.5 ps at TT, +238.7 ps at FF
hold slack, func                    +15.6 ps at SS, +8.6 ps at TT, +1.7 ps at FF
setup slack, scan_shift             +5.07 ns at SS
clock tree at SS                    insertion 368.5 ps, skew 76.0 ps (52.5 among registers), SRAMs 40.1 ps
                                    early; at FF 256.1, 51.5 and 22.7 ps
static drop                         2.38% (15.0 mV), fed over 16 and 17 M9 pin shapes
power on the workload at SS         123.2 mW, of which 93.1 mW in the macros (estimate: typical views)
cells                               52,038 after synthesis, 73,094 placed (taps, fill and decaps aside),
                                    12,149 um2
wire and vias                       1.53 m, 997,977 vias; no router or DRC marker
hold cells behind the tree          5,104, of which 2,267 in front of macro inputs (no committed
                                    script reproduces these two)
==================================  ===================================================================

The flow took about five minutes from synthesis to GDS on 8 threads (detailed route 101 s, the repair on
extracted wires about 30 s), the command 54 minutes and the own scripts 3.

How the misses were closed
==========================

* Unread inputs (runs 11 and 14). The port reads neither PENABLE nor PPROT nor address bits 1 and 0, and the
  base register file takes one byte strobe. Each is listed under ``[[allow]]`` with its reason.
* Setup at SS (run 11, -107.7 ps on 99 endpoints from the scheduler into the posterior write registers). The
  RTL was shortened before freeze; runs 14 to 17 meet setup at every corner.
* Slew (run 11: 52 pins at SS, worst 439 ps at the scan enable of clock gate copies; run 14: 31 pins). Repair
  behind the tree ran under the functional case analysis, which holds ``scan_en`` constant, so its tree was not
  buffered again for the copies. Slew is now repaired behind the tree and on global routes with the scan
  controls freed, as at placement, with a 20% margin. Run 15 had one pin left at 323.5 ps, run 17 none.
* Static drop (run 11: 5.17%; run 14: 4.80%). The M9 pins feed the grid along their whole length, so the drop
  is lateral. At 196 mA, M8 straps 43.2 um apart gave about 12 mV by hand and M7 between them about 9 mV. M8
  and M9 carry no signals, so both went to 21.6 um (run 15: 3.22% on VDD, 3.51% on VSS, worst over the rows
  above the edge-sign macros). The solver script of run 15, rerun outside the command with the same instance
  powers, reproduced 3.22% and 3.51%, and read 2.03% and 1.99% with the M5 straps at 5.4 um instead of 10.8.
  Run 17 reads 2.38%.
* Record. Run 17 wrote ``runs/signoff.csv``.

Run 11 in detail
================

The first run, before RTL freeze, failed five checks::

    fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], ...
    fail setup/func/SS: -0.10767 ns (at least 0), u_dec.u_sched.u3_shift[37]$_DFF_P_/QN to
        u_dec.u_post.word_inverted[12]$_DFF_P_/D; 99 of 39202 endpoints miss, by 2.686 ns in all
    fail slew/func/SS: 52 pins over; worst clone_9_u_regs_u_staging_gate_u_icg/SE 0.4387 ns (at most 0.32)
    fail drop/VDD: 5.1717 % (at most 3), 32.6 mV at clkbuf_leaf_12_sram_clock_root_net (199.692, 86.13)
    error run: runs/signoff.csv has no row for groyne-base

and its own scripts read an insertion delay of 388.9 ps, a skew of 94.6 ps and 46.63% utilization in the old
outline of 876 rows. Run 14, on the frozen RTL in 884 rows, passed slack at every corner and read 373.9 ps of
insertion and 61.2 ps of skew. Run 15 failed only the drop and one slew pin, and its pending rows for setup,
structure and record, under which nothing failed any more.

What was not run: a whole sign-off of the ``bins`` revision. Its layout reached GDS once (run 16, 54,801 cells):
setup +63.1 ps at SS, hold +0.7 ps at FF, no router marker, insertion 383.2 ps and skew 92.5 ps, on the grid
before M5 was doubled.
