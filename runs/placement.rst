===========================================
First placements, timing repair and outline
===========================================

Run 1 placed the first full RTL (55,683 cells after synthesis) in the provisional outline of 866 rows
(350.7 x 233.8 um of core) with placement repair as first written: port buffers and ``repair_design`` after a
timing-driven global placement. It missed the clock by 323 ps, with 81 ns of total negative slack, and the rows
beside the macros were 54% full, against the 44% that the outline is to be sized for.

Timing repair
=============

The failing paths were long logic between registers rather than long wires (the worst one, below, passes some
twenty cells, seven full adders in a row among them), so ``repair_timing -setup`` was added to placement
repair. In run 2 it closed every path at placement, at +35 ps, for about 3% more cell area, and SLVT rose to
15.8% of the cells against the 32% allowed::

    u_dec.u_array.g_lane[32].u_lane.min_edge -> ... 7 FAx1 ... -> u_dec.u_write_rotator.g_group[4].part_inverted[58]
                             1142.3   data arrival time
                              819.2   data required time
                             -323.1   slack (VIOLATED)

The repair rebuilds logic cones, so the equivalence check of the placed netlist matters more since. It proves
the placed netlist equal to the RTL in under a minute.

Outline
=======

With repair the cells needed 11,500 um2. The free rows grow by about 200 um2 a row, as the core keeps its 3:2
shape, so 890 rows (360.5 x 240.3 um) gave 44.2% in run 3. The RTL then lost about 1,200 um2 of cells, and 876
rows (354.8 x 236.5 um) hold the present base netlist at 43.9% and the bins drop at 46.8%. The tallest stack (a
256x256 macro, two 64x256 and the 256x64) with its keep-out needs 223 um, so the outline can shrink by at most
50 more rows. The outline is frozen when the RTL is.

RTL paths that miss the clock
=============================

These are the paths that fail after placement and ``repair_design``, before timing repair, grouped by the
registers at both ends (``reports/design_ends.txt`` of ``make place``). Timing repair closes all of them at
placement today, but each costs area and SLVT cells, and they grow again with the clock tree and real wires.
On the present base netlist (run 6)::

     worst ps   ends  from -> to
       -203.9     69  u_dec.u_q.g_bank[*].g_half[*].data[*] -> u_dec.u_write_rotator.g_group[*].part_inverted[*]
       -150.8    135  u_seq.scale_q[*] -> u_dec.u_post.word_inverted[*]
       -142.0    235  u_dec.u_sched.u2_slot[*] -> u_dec.u_write_rotator.g_group[*].part_inverted[*]
        -90.4      4  u_dec.u_sched.u2_slot[*] -> u_dec.u_array.g_lane[*].u_lane.parity
        -76.6     32  u_dec.u_sched.t3_fine[*] -> u_dec.u_array.g_lane[*].u_lane.q_word_inverted[*]
        -68.6      3  u_readout.g_kind[*].g_group[*].sum_q[*] -> u_readout.g_kind[*].column_q[*]
        -61.4     20  u_dec.u_sched.t2_edge[*] -> u_dec.u_array.g_lane[*].u_lane.message[*]
        -60.8     29  u_dec.u_array.g_lane[*].u_lane.min_edge -> u_dec.u_write_rotator.g_group[*].part_inverted[*]
        -49.5     13  u_inbuf.valid_q -> u_dec.u_post.word_inverted[*]

Three groups stand out:

* Pass 2 into the write rotator. The Q word from its output registers (``u_q ... data``), the old message's
  minimum edge (``min_edge``) and the schedule slot (``u2_slot``) all meet the L adder and the first rotator
  stage in one cycle (``part_inverted``). The adder and the first rotator stage want a register between them.
* Scheduler control that fans out to all 64 lanes in the cycle it is used (``t3_fine``, ``t2_edge``,
  ``u2_slot``). These want copies per lane group, one stage earlier.
* Settings and selects that reach all 1,536 posterior write bits (``u_seq.scale_q``, ``u_inbuf.valid_q``): the
  sector copy's scale and select. They want a register beside each bank. At global route the same paths reach
  -526 ps (``floorplan_candidates.rst``).

On the bins drop the readout's threshold sums (``u_readout ... sum_q`` to ``column_q``) miss by 430 ps.

What was not checked: hold, clock tree latency and skew, and timing on extracted wires.
