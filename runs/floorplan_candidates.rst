=======================================
Macro stacks: candidates A and B
=======================================

The 22 fakerams stand in nine columns, mirrored in pairs, with five channels between them. Which store goes into
which column is the floorplan's main decision, so two assignments were taken through the whole flow to global
route on one base netlist (49,033 cells after synthesis) and compared.

Candidate A (``flow/stacks_a.tcl``) follows the data flow. The input buffer and code description stand at the
west edge beside the stream input, posterior banks 0 and 1 face each other across a channel and bank 1 and bank
2 face the main channel from both sides. Q bank 0 tops the two stacks beside the main channel, Q bank 1 tops the
edge-sign stacks to the east, and the minima top the west stacks.

Candidate B (``flow/stacks_b.tcl``) moves all three posterior banks and both Q banks east of the centre, around
a main channel that is the fourth from the west, and puts one pair of edge-sign stacks between them and the
input buffer.

Both were run twice, at the first sized outline (890 rows, 360.5 x 240.3 um of core) and at the present one (876
rows, 354.8 x 236.5 um), with ``make candidates``.

Results
=======

Overflow is counted against the router's capacity less the 25% adjustment on M2 to M7. No gcell edge of either
candidate exceeds its real capacity. WNS before timing repair is the placement after ``repair_design`` alone,
and the global route figures are timed on the routed wires without any further repair.

=============================================  ============  ============  ============  ============
figure                                          A, 890 rows   B, 890 rows   A, 876 rows   B, 876 rows
=============================================  ============  ============  ============  ============
gcell edges over adjusted capacity             12,299        33,678        16,443        45,702
overflow (tracks)                              12,512        37,009        18,953        52,412
worst 4 um tile (tracks)                       109           205           258           307
global route wire length (mm)                  1.35          1.45          1.56          1.43
placement WNS before timing repair (ps)        -309.9        -287.5        -203.9        -258.6
placement WNS after repair (ps)                +61.9         +58.0         +67.0         +51.6
global route WNS (ps)                          -69.0         -244.3        -526.1        -142.7
global route TNS (ns)                          -4.5          -8.3          -61.8         -7.2
=============================================  ============  ============  ============  ============

The congestion maps below are drawn by ``flow/congestion_map.tcl`` from the router's congestion report, whose
entries stop after about 10,000 edges (82% of A's and 22% of B's at 876 rows). Grey is a macro with its pin
edge in yellow, green is standard cells, and orange to red is overflow summed over 4 um tiles.

.. image:: images/candidate_a_congestion.png
.. image:: images/candidate_b_congestion.png

The placed layouts, drawn from the DEF of each run:

.. image:: images/candidate_a_placed.png
.. image:: images/candidate_b_placed.png

The pictures are made by ``make candidates`` and copied here.

Diagnosis
=========

A has a third to a half of B's overflow at both outlines. In both the crowding lies over posterior banks 0 and 1
on M5 to M7, where the minima words (1,024 bits each way) and the sector copy cross from the west to the main
channel. In B these buses cross two more columns, as the main channel lies further east.

Timing at global route is mixed. At 890 rows A was better on every figure. At 876 rows its channels are 0.9 um
narrower, the detours round the crowded tiles lengthen its wires by 15%, and its worst path runs from the
input buffer's ``u_inbuf.valid_q`` and the scheduler's ``u3_coarse`` to the write registers
``u_dec.u_post.word_inverted`` of all three banks (-526 ps). One register drives the write select of 1,536
bits over three columns there, which the RTL has to copy beside each bank. B's worst paths are the write
rotator's (-143 ps).

Decision
========

Candidate A is kept (``FLOORPLAN=a``, the default). It has the least overflow at both sizes, and the shorter
wires and better timing at 890 rows. Its timing loss at 876 rows comes from one fan-out that the RTL must split
in either floorplan, and its main channel lies nearer the clock pin at the south-west corner.

What was not checked: detailed routing and its DRC, timing after the clock tree, hold, and more than one
placement per candidate.
