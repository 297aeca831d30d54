=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and
the plan. They worked concrete cases through it and reported the faults they could show. A second reading of the
plan against the requirements added cases 13 to 17. The table keeps each failing case, its severity, the fix (or
why there is none) and the bench run, assertion or flow run that covers it. Bench runs are named by their
plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Edge-sign banks alternating by iteration put the last row group's sign writes and the first row group's sign
       reads on one single-port bank at every iteration boundary, so decodes of two or more iterations lost signs.
     - high
     - Banks by parity of the schedule position; signs rewritten in place 5 cycles (odd) after their read; a stall
       rule for the case where a stall breaks the parity.
     - ``test=workload``: sectors of 3 and more iterations, records bit-exact against the model.
   * - 2
     - After a layer of lower degree, pass 1 of row group n+2 overwrote the Q bank that pass 2 of row group n was
       still reading, and two pass 2 runs overlapped, with no stall rule firing.
     - high
     - Pass 2 of n starts no earlier than the cycle after pass 2 of n-1 ends; pass 1 of n+2 waits for pass 2 of n
       (stall rule 4); the compiler lets the degree fall once per iteration, by one.
     - ``test=steps``: a code with degree steps of 1 and of 4 or more, bit-exact, with the model's stall count.
   * - 3
     - Pass 2 writes whole posterior words, but the channel decision had no store between the passes, so the first
       write-back destroyed the decisions and the flip counts.
     - high
     - Q saturated to 7 bits and stored beside the channel decision in the Q word.
     - ``test=workload`` and ``test=early_stop``: flip counts bit-exact, one sector with a known number of flips.
   * - 4
     - A core reset of the planned length while an APB request was up left the old request to be performed after
       reset; a toggle handshake cannot be cleared by one side's reset.
     - high
     - Four-phase level handshake; the pclk side withdraws on seeing the core in reset; the core accepts only after
       seeing the request low since its reset; minimum core reset 50 ns.
     - ``test=core_reset``: minimum-length core reset in each pclk cycle of an APB write and read, access in the
       first cycle after the reset.
   * - 5
     - One store per macro column needs 11 columns and leaves 26 um for all the logic.
     - high
     - Mixed stacks in mirrored pairs; two candidate assignments compared at global route.
     - Floorplan runs in runs/; the floorplan check in CI.
   * - 6
     - Every fakeram input needs 50 ps of hold, which scan flops at FF miss by about 28 ps on 4,788 inputs.
     - high
     - SRAM clock pins on their own branch, early against their registers (see case 17).
     - Clock tree runs (run record "Clock tree"): the branch aimed 35 ps early at SS; on the routed base of run 18,
       36.6 ps at SS and 24.0 ps at FF, skew over every sink 72.4 ps at SS and 62.9 ps at FF (within 80 ps), hold
       met at FF in sign-off; on the bins of run 20, 28.1 and 14.7 ps early, skew 65.7 and 62.2 ps. Hold repair with the kit's delay cells puts 11,523 hold cells into the base (2,549 of
       them in front of macro inputs after the tree's repair). No committed script reproduces these counts, and
       the specification's cell count tables those of run 21.
   * - 7
     - An APB write to the offset, limit or scaling in mid-sector changed the decode at a point set by the crossing's
       latency; code writes while "disabled" could meet the scheduler's reads.
     - medium
     - Settings latched when a sector is taken; code writes only while disabled and idle, else PSLVERR.
     - ``test=apb``: settings and code written during a decode.
   * - 8
     - A layer of degree 33, or a column twice in one layer, was accepted and decoded wrongly.
     - medium
     - Validation on enable with an error status.
     - ``test=apb``: each kind of bad code description refused.
   * - 9
     - The copy held the input buffer's port for 192 cycles, so ``det_ready`` dropped and a sector took 4,616
       cycles or more.
     - medium
     - Stream writes have priority; the copy takes up to 601 cycles; a first beat waits only for a full buffer.
     - ``test=workload``: ``sector_load_cycles`` with copies overlapping loads.
   * - 10
     - After an early stop the pending bits of the next iteration's first reads stayed set and the next sector
       waited forever.
     - medium
     - Pending table and in-flight edge groups cleared at the stop.
     - ``test=early_stop``: sectors converging in iteration 1, back to back.
   * - 11
     - The plan's own register rules give about 15,500 flops, not 12,000.
     - medium
     - Recounted; rows per cycle chosen on the first synthesis count.
     - First synthesis, cell and flop count per unit in runs/.
   * - 12
     - The 10-cycle read-to-write limit came to 10 or 11 cycles by stage count.
     - medium
     - Stages counted in the specification: 9 cycles, 10 after a degree drop of one.
     - RTL assertion on the gap, live in every bench run.
   * - 13
     - Testing only the parity of updated posteriors stops on a word that is not a codeword, when a bit flips in one
       layer after another layer's rows were found even.
     - high
     - A row group passes only if its parities are even and no sign changed between L and Q in pass 1 or between Q
       and L' in pass 2.
     - ``test=early_stop``: the ``parity_trap`` case, decoded correctly.
   * - 14
     - Grade outputs on the east half of the north edge cannot meet 490 ps behind a 300 to 345 ps insertion delay.
     - high
     - Grade pins moved to the west half of the north edge, APB to the east half; grade output registers at their
       pins, clocked early.
     - Port timing at placement (floorplan run record); routed, the sign-off run's slack on ``grd_*``.
   * - 15
     - A code changed after validation (written while idle but enabled) could hold a column twice in a layer and
       hang pass 1 on its own pending write.
     - high
     - Code and degree writes accepted only while the decoder is disabled and idle; validation before every
       enable.
     - ``test=apb``: code writes while enabled and idle refused.
   * - 16
     - A core reset in mid-sector misaligned every later sector, which then took wrong LBAs.
     - high
     - A sector ends at ``det_last``; any other length is a framing error, and the next beat is a first beat.
     - ``test=framing`` and ``test=core_reset``: reset after part of a sector, later sectors aligned.
   * - 17
     - The 35 ps early SRAM clock, a share of the skew limit at SS, shrinks at FF, where the hold miss is.
     - medium
     - Offset sized at FF with OCV and macro spread, converted to SS for the skew budget; hold repair with the
       kit's delay cells for the remainder, since the kit has one speed of scan flop.
     - Clock tree runs at SS and FF (run record "Clock tree"): the offset shrinks by about 17 ps from SS to FF;
       ``scripts/signoff/clock_tree.tcl`` reports it at each corner and mode.

The plan of release 1.4 (spare cells and a metal-only change) had a review of its own before the work, by a
reviewer who read the requirements, the plan, the sign-off command's notes on the frozen, equivalence and ECO
checks, and the flow's scan stages. Its findings are numbered on from the table above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - Spares made before global placement pass through scan stitching, whose sweep deletes every buffer and tie
       cell that drives nothing, and the scan swap turns a plain spare flop into a scan flop in no chain, which
       the floorplan check fails. A ``dont_touch`` spare flop stops the tree builder.
     - high
     - Spares made after scan stitching, placed and fixed before repair, tree and routing; sweep, scan swap and
       floorplan check pass over ``spare_*``; gates ``dont_touch``, flop free.
     - ``make cell-report`` on the routed base layers lists every planned spare by kind and cluster, all as
       planned (runs 27 and 28, and the whole runs 31 and 32, ``runs/spare_cells.rst``);
       ``make check-floorplan-spares-test``.
   * - 19
     - The frozen table's ``layers`` names the masks that the check holds unchanged; listing the masks that may
       change fails every rerouted net.
     - high
     - ``layers`` lists the masks that the fix leaves alone; placement, base layers and goals of 0 cells added,
       removed, resized and moved carry the metal-only rule.
     - ``--only frozen`` on each changed revision (runs 29 and 30) and the whole runs 33 and 34, figures in
       ``runs/eco_worst_count.rst``.
   * - 20
     - Rerouting on a routed database moves neighbouring nets and the clock trunk, and a metal-only change allows
       no repair, so hold at FF or insertion delay can be lost with nothing to mend it.
     - high
     - Every other net held as special wiring in a session of its own, the changed nets routed and spliced
       back; worst paths compared with the start.
     - Worst setup and hold at SS and FF in both modes before and after the change, with the nets rerouted
       (runs 31 to 34, ``runs/eco_worst_count.rst``).
   * - 21
     - Whole sign-offs for each item would come to about ten runs, far over one session.
     - medium
     - The base layers and the change are judged on ``--only`` runs with their own output folders; the
       clean-clone runs of the release are the only whole runs, each record committed as it lands.
     - Release record naming each whole run and its commit (runs 31 to 34 and the release runs of 33 and 34,
       ``runs/release.rst``).
   * - 22
     - An allowance of 5 ps for the spares' cost exceeds the bins' insertion margin over the run-to-run spread
       and the base's hold margin.
     - medium
     - No allowance: any loss of insertion delay, skew or hold at FF against runs 25 and 26 is traced and fixed
       before a whole run; clusters kept off the late tap branches; spares judged at global route and after the
       tree.
     - Insertion delay, skew and hold at FF of the base layers beside runs 25 and 26 (``runs/spare_cells.rst``,
       runs 27, 28, 31 and 32). Hold at FF was mended before the whole runs. The base's insertion delay stays
       11.6 ps later than in run 25 and its skew 13.0 ps larger, within the limits, and is not mended.

The plan of release 1.5 (power and area recovery, an all-layer build with the late change in the RTL) had a
review of its own before the work, by a reviewer who read the requirements, the plan, the locked testbench, the
sign-off command's notes on the lock, goals and release, the router's notes, and the flow's scan, tree, repair
and ECO stages. The SRAM clock gates, which the power report of release 1.4 called for during the work, were
checked against the same plan afterwards (case 28).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - The power and area targets of release 1.5 written as bounded sign-off goals: a miss goes on the pending list, the
       run is not signed off, and the release, which allows nothing open, refuses release 1.5 although every
       target of the specification is met.
     - high
     - These targets are judged in the power and area record and the README from the sign-off's figures; a
       bound goes into a revision's sign-off file only once a run meets it; a missed target is listed with its
       best figure, never as a pending row.
     - Release runs of both revisions with the figures of these targets from their report: runs 44 and 45 and
       their release runs pass, with goals for the targets that each met (``runs/release.rst``,
       ``runs/power_area.rst``).
   * - 24
     - At 64 clusters the spares of the bins (265 um2) pass 2% of a cell area below 13,250 um2, so the spare
       check fails once the area comes down.
     - high
     - Spare mix re-sized to the new area, for a share of 1 to 2% with every register within 30 um, read at
       each area change.
     - Spare distance and share of both final DEFs (``runs/power_area.rst``).
   * - 25
     - Chains are stitched after global placement, but the gate copies are made only in the tree stage, so
       there is nothing to order the chains by; a restitch after the tree moves the chains away from what CI's
       floorplan, mode and equivalence checks read.
     - high
     - The tap regions and the copy parts are made at stitching and stored on the registers; the tree stage
       builds its taps and copies from them; the first-stage guard stays.
     - Hold cells at scan inputs by stage before and after, ``make check-floorplan``, ``make check-modes``,
       ``make equivalence`` and the scan-shift script (``runs/power_area.rst``).
   * - 26
     - The ``--only`` runs leave out placement (where ``cell_area_um2`` comes from), goals and the checks that
       VT swaps, reordered chains and RTL changes touch, and the own clock script reads the default output
       folder, so it can read another layout's extraction.
     - medium
     - The ``--only`` runs take placement and the checks named; ``SIGNOFF_OUT`` points the own scripts and
       ``make clock-branches`` at the run's own folder.
     - The ``--only`` runs of the record, each with its own output folder; goals in the whole runs 44 and 45.
       ``make clock-bound`` and ``make clock-branches`` read the release runs' folders of the same layouts.
   * - 27
     - ``make signoff`` and ``make release`` without a revision still took the metal-only layouts, whose
       patch no longer applies once the change is in the RTL.
     - medium
     - Both take the all-layer layouts of both revisions; a metal-only layout only when one is named; the
       README names the commits that rebuild release 1.4.
     - ``make signoff RECORD=1`` in a clean clone at 643262a took both all-layer layouts (runs 44 and 45), and
       ``make release`` both (``runs/release.rst``).
   * - 28
     - A clock gate in front of each SRAM adds its delay to the SRAM clock, which must come about 25 ps before
       the registers for the 50 ps of hold at every fakeram input; a branch built from the root to the gates
       came out 0 to 22 ps early by placement and spread the macros over 50 ps on the sign-off extraction.
     - high
     - Each SRAM gate is fed from its nearest tap through a buffer and takes delay buffers of its own until its
       macro comes 25 ps before the registers' mean.
     - Clock tree of the gated layouts on the sign-off extraction (own clock script, ``runs/power_area.rst``);
       bench, coverage and mutants on the gated RTL.
