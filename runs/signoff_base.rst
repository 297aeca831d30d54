======================
Sign-off of the base
======================

``make signoff REV=base`` builds the base revision from a clean checkout to GDS and runs the whole sign-off
command on it, then the project's own scripts in ``scripts/signoff``. Run 11 is the first such run, on the
routed layout of commit ``d398aa0`` plus the repair-count fix (50,529 cells after synthesis, 16,799
registers). The flow took 10 minutes from the clock tree on, and the command 47 minutes with four tools at
once.

Verdict
=======

::

    SIGNOFF FAIL groyne-base (not signed off): 24 passed; failed: structure, ir, slack, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Bench, coverage, mutants, gate simulation, equivalence, the RTL comparison, crossings, placement, grid, routing,
DRC, LVS, clocks, constraints and exceptions all passed. The misses, with the report's lines:

=============  ==========================================================================================
check          report
=============  ==========================================================================================
structure      ``9 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0],
               apb_paddr[1], apb_penable, apb_pprot[0], apb_pprot[1] and 4 more``
slack          ``setup/func/SS: -0.10767 ns (at least 0), u_dec.u_sched.u3_shift[37]$_DFF_P_/QN to
               u_dec.u_post.word_inverted[12]$_DFF_P_/D; 99 of 39202 endpoints miss, by 2.686 ns in all``
electrical     ``slew/func/SS: 52 pins over; worst clone_9_u_regs_u_staging_gate_u_icg/SE 0.4387 ns (at
               most 0.32)``, and 8 pins at TT, 3 at FF
ir             ``drop/VDD: 5.1717 % (at most 3), 32.6 mV at clkbuf_leaf_12_sram_clock_root_net (199.692,
               86.13)``; VSS 5.12%
record         ``runs/signoff.csv has no row for groyne-base``
=============  ==========================================================================================

The own scripts::

    FAIL clock_tree: core_clk insertion 388.9 ps (limit 350.0), skew 94.6 ps (limit 80.0), worst of 4 scenes
    FAIL utilization: 46.63% (10743 um2 of standard cells in 23042 um2 of free core), band 42.0% to 46.0%
    PASS vt_share: SLVT 9.70% of 70917 cells (6880), limit 32.0%
    PASS scan_shift: 16 chains, 16799 flops, 256 or more bits through each, none wrong
    PASS xcheck: 547 checks, none unknown, det_ready, grd_valid, apb_pready and apb_pslverr

Main figures: power 123.6 mW at SS on the workload (93.3 mW of it in the macros), wire 1.56 m, 994,316 vias,
setup slack -107.7 ps at SS, +58.0 ps at TT and +153.8 ps at FF, hold slack +3.4 ps (FF), clock slew 35.9 ps
at TT.

Diagnosis and fixes
===================

* Unread inputs. The port reads neither PENABLE nor PPROT nor address bits 1 and 0, and the base register file
  takes one byte strobe. Each is listed under ``[[allow]]`` with its reason from the interface description.
* Slew. The copies of the clock gates hang their test enables on ``scan_en``, and the enables on their gates'
  enable nets, after placement repair. Repair behind the tree ran under the functional case analysis, which
  holds ``scan_en`` constant, so its tree was not buffered again. Slew is now repaired behind the tree and on
  global routes with the scan controls freed, as at placement, and with a 20% margin, since the typical corner
  reached the limit on pins that SS left just under it.
* Static drop. The drop map from ``ir/VDD.voltage.csv`` lies between 8 and 33 mV nearly everywhere, highest
  in the main channel. The M9 pins feed the grid along their whole length, so the drop is lateral: M8 straps
  43.2 um apart carry each M9 crossing's share to the M7 straps, and M7 carries it on between M8 straps.
  By hand, at 196 mA, M8 alone gives about 12 mV and M7 about 9 mV. M8 and M9 carry no signals, so both now
  have half the pitch (21.6 um), which takes both terms down by three quarters or more.
* Setup at SS. The worst paths run from the scheduler into the posterior write registers, which the RTL is
  shortening. The same flow on the next RTL (run 12) met setup at SS by +11.5 ps.
* Clock tree. See ``clock_tree.rst``: moving each clock gate to its registers and the double-width rule on
  every level brought the insertion delay to 378.8 ps and the skew to 69.3 ps on run 12.
* Utilization. The base netlist grew by 1,496 cells after the outline was first sized (runs 6 and 7). The
  outline was then fixed at RTL freeze at 884 rows, where run 13 places the frozen netlist at 44.07%.
* Record. ``runs/signoff.csv`` is written by a whole run with ``--record`` on the layout that is handed over.

What was not checked: the ``bins`` revision, which no whole run has covered yet.
