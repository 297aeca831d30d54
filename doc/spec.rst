=====================================
Groyne-LDPC decoder: specification
=====================================

Groyne-LDPC decodes the sectors that background media scrub reads back from the disk, and grades how much
margin each one had. A sector of 36,864 channel LLRs arrives from the read channel's soft detector, is decoded by
offset min-sum layered decoding of a quasi-cyclic LDPC code, is read out once to count the bits that decoding
corrected, and leaves as one 128-bit grade record. The block keeps the eight worst records for software. It is one
flat level, ``groyne``, clocked by ``core_clk`` at 1.125 GHz, with an APB4 port on ``pclk`` for set-up.

The block is built in two revisions from one RTL tree. The base revision (``base``) ships first. The second
(``bins``) adds margin bins to the readout: each bit's posterior magnitude is compared with three thresholds and
the three low-bin counts fill the record's reserved field. Both have the same ports, outline, pins and memories.

Ports, registers and the record are tabled in the interface description (Groyne-LDPC interface). This document
gives the function, the timing rules that the reference model and the testbench depend on, and the physical plan.

Code
====

The parity-check matrix has 21 layers of 192 rows and 192 block columns of 192 bits each, so a sector is
192 x 192 = 36,864 bits (a 4 KB sector, metadata and parity). Every nonzero block is a circulant: the 192 x 192
identity shifted by ``s``. Row ``r`` of a layer meets bit ``(r + s) mod 192`` of each block column that the layer
holds. The code in service has column weight 3, so there are 576 circulants, and 576 = 21 x 27 + 9 gives nine
layers of degree 28 and twelve of degree 27.

The supported family, which the decoder checks when it is enabled (see `Code description`_):

* 21 layers, each of degree (number of circulants) 2 to 32;
* every column and every shift below 192;
* no column twice in one layer.

Any code of the family decodes correctly. The column weight is not checked; the iteration then simply has
``3 x sum(degree)`` edge groups instead of 1,728.

Bits are numbered ``192 c + j`` for block column ``c`` and bit ``j`` within it. The channel decision of a bit is 1
when its LLR is negative.

Arithmetic
==========

All quantities are two's complement unless stated. ``sat7(x)`` clamps to [-64, 63]. ``sign(x)`` is 1 when x < 0, so
zero counts as positive everywhere.

==================  =======================================================================================
quantity            definition
==================  =======================================================================================
channel LLR         4 bits, [-8, 7]
scaled posterior    ``L0 = sat7(floor(llr x k / 2))`` with ``k`` = LLR_SCALE (0 to 15); the result always fits
posterior L         7 bits, saturated
old message R'      from the previous iteration's check state of the row, below; 0 in the first iteration
Q                   ``Q = sat7(L - R')``
magnitude for min   ``m = min(|Q|, 31)`` (so -64 gives 31)
new message R       ``sign(R) = P xor sign(Q)``; ``|R| = max(M - offset, 0)`` with ``M = min2`` if the edge is
                    the row's minimum edge, else ``min1``
new posterior       ``L' = sat7(Q + R)``
==================  =======================================================================================

Offset is the OFFSET register (0 to 31). A row's check state holds min1 and min2 (5 bits each), the index of the
min1 edge within the layer (5 bits) and the sign product P (1 bit), 16 bits in all. Over the edges of a row in
layer order, starting from min1 = min2 = 31, index = 0, P = 0:

* if ``m < min1``: min2 = min1, min1 = m, index = edge;
* else if ``m < min2``: min2 = m;
* P = P xor sign(Q).

So among equal magnitudes the first edge keeps the index, and min2 equals min1 when two edges share the minimum.

The old message R' of an edge uses the row's state and the sign of the edge's Q from the previous iteration:
``sign(R') = P_old xor sign(Q_old)`` and ``|R'| = max(M_old - offset, 0)``. Offset is latched per sector, so R' and R
of one edge always use the same offset.

Decoding
========

Rows per cycle
--------------

The decoder processes 64 rows a cycle (``ROWS_PER_CYCLE`` = 64, readable in the ID register). A layer splits into
three row groups: row group ``g`` (0, 1, 2) holds rows ``3i + g`` for lanes ``i`` = 0 to 63. An iteration visits the
layers in order 0 to 20 and, within a layer, row groups 0, 1, 2; so row groups are numbered ``n`` = 0 to 62 in an
iteration, and run on without a break into the next iteration. One row group handles one circulant (an *edge
group* of 64 edges) each cycle, so an iteration issues ``3 x 576 = 1,728`` edge groups. The value 48, the other
divisor of 192 in the accepted range, needs four posterior banks and a different memory split; it is not built.

A row group meeting column ``c`` with shift ``s`` reads posterior bank ``b = (g + s) mod 3`` at address ``c``, and
its lane ``i`` takes memory lane ``(i + k) mod 64`` with rotation ``k = floor((g + s) / 3)``. Within a layer the
three row groups therefore touch disjoint banks of each column.

Two passes
----------

Each row group makes two passes over its edge groups.

Pass 1, in layer order ``e`` = 0 to d-1: read the posterior word, rotate it into lane order, form Q from L and the
old message, store Q with the lane's channel decision in the Q store, store sign(Q) in the edge-sign store, and run
the two-minimum recurrence. Pass 1 also notes whether any lane's sign(Q) differs from sign(L).

Pass 2, in rotated order ``e = (8 + j) mod d`` for ``j`` = 0 to d-1: read Q back, rebuild the new message from the
row's final state, form L', rotate it back into memory order and write the whole posterior word
{channel decision, L'} to the bank and address that pass 1 read. Pass 2 accumulates each row's parity (the XOR of
sign(L') over the row's edges) and notes whether any lane's sign(L') differs from sign(Q). In a layer of degree above 8, the rotated order
makes the write of edges 8 and up land on the column that the next row group, one bank higher, is reading in that
cycle, and the writes of edges 0 to 7 on the column that the row group after it, two banks higher, is reading.

A row group *passes* when all 64 parities are even and no sign changed in either pass. An iteration passes when
all its row groups pass. If no hard decision changed during the whole iteration and every row's parity was even
when its layer was processed, the final decisions satisfy every check, so a passing iteration has found a codeword.
(Testing parity alone is not enough: a bit can change in a later layer after an earlier layer's rows were found
even.)

Pipeline
--------

Cycle numbers count from the cycle ``t`` in which pass 1 reads the posterior macro (the *issue* cycle), and from
``u`` in which pass 2 reads the Q macro. These latencies fix the stall count and are part of the specification.

=========  ===========================================================================================
cycle      pass 1
=========  ===========================================================================================
t          posterior read (bank, column); edge-sign read (bank ``p mod 2``, address ``floor(p / 2)``);
           on a row group's first edge also the minima store read of its own old state
t+1        macro output registers
t+2        bank select and the first four rotation steps (1, 2, 4, 8 lanes); old message R'
t+3        the last two rotation steps (16, 32 lanes); Q = sat7(L - R'); sign-change flag
t+4        Q store write (bank ``N mod 2``, address ``e``); two-minimum recurrence update
t+5        edge-sign store write of sign(Q) at the same bank and address as read at ``t``
=========  ===========================================================================================

The final state of a row group whose last edge issued at ``t_last`` is ready from ``t_last + 5``.

=========  ===========================================================================================
cycle      pass 2
=========  ===========================================================================================
u          Q store read (bank ``N mod 2``, address ``e``)
u+1        macro output registers; each lane picks its ``|R|`` from the row's final state
u+2        L' = sat7(Q + R); parity and sign-change accumulation
u+3        write rotation, all six steps
u+4        posterior write
=========  ===========================================================================================

Here ``p`` is the edge group's *schedule position*: its place in the iteration's order of pass 1 issues, counting
edge groups layer by layer and row group by row group, so ``p = 3 B + g d + e`` where ``B`` is the number of
circulants in the layers before and ``d`` the layer's degree. ``N`` counts row groups from the start of the sector,
across iterations. Because 63 row groups and 21 layers are both odd, alternating by ``N`` rather than by ``n``
keeps consecutive row groups apart at the iteration boundary.

Scheduling rules
----------------

Pass 2 of row group ``n`` issues its d edge groups in consecutive cycles from

  ``u_first(n) = max(t_last(n) + 5, u_last(n-1) + 1)``

(for the first row group of a sector only the first term). It never stalls. The gap from a row group's last
posterior read to its first write-back, ``u_first + 4 - t_last``, is therefore 9 cycles, and more only when pass 2
waits for the previous row group's pass 2. That happens after a layer of lower degree than the one before, and
lasts one cycle for the layer order that the code compiler produces (degree falling once per iteration, by one), so
the gap is at most 10 cycles for a compiled code. An assertion in the RTL checks that the gap is 9 whenever pass 2
starts on its own condition, in every bench run.

Pass 1 issues at most one edge group a cycle, in order, and *stalls* (issues nothing) in a cycle ``t`` when any of
these holds for its next edge group (column ``c``, bank ``b``, position ``p``, row group ``n``):

1. *Pending write.* Bit (c, b) of the pending table is set. A pass 1 read sets the bit of its (column, bank) from
   the next cycle on; the pass 2 write of that pair clears it from the cycle after the write.
2. *Posterior port.* Pass 2 writes bank ``b`` in cycle ``t`` (the pass 2 edge issued at ``t - 4``).
3. *Edge-sign port.* An edge-sign write falls in cycle ``t`` (from the issue at ``t - 5``) on bank ``p mod 2``. The
   read and write are 5 cycles apart and 5 is odd, so this only happens after a stall.
4. *Q store.* The edge group is the first of row group ``n >= 2`` of the sector, and pass 2 of row group ``n - 2``
   (which reads the Q bank that ``n`` will write) has not issued its first edge group before cycle ``t``, or has
   more than 4 edge groups left to issue from cycle ``t`` on.

Rules 1 and 2 make every posterior access correct for any code of the family; the code compiler orders each
layer's columns so that they rarely fire. Rule 4 also guarantees that the minimum-state and column buffers that
pass 2 uses (two of each, alternating by row group and by layer counted from the start of the sector) are free
before pass 1 refills them. The rules hold
across iteration boundaries, and row groups of the next iteration issue before the current one has been judged.

The stall counter counts the cycles from a sector's first pass 1 issue up to and including the cycle of the stop
decision in which pass 1 issues nothing. Every other cycle of that span issues one edge group, so a decode of ``N``
iterations without stalls spans ``1,728 N`` plus a constant.

Stop decision
-------------

The iteration result is complete when pass 2 of row group 62 has formed its last L' (cycle ``u_last + 2``). In the
next cycle the decoder decides: stop with *converged* if the iteration passed, stop with *limit* if this was
iteration ``limit``, else go on. The decision is registered in one copy beside each macro group, and from the cycle
after it pass 1 issues nothing, every posterior write of the following iteration is suppressed, and the pending
table and all in-flight edge groups are cleared. Writes of the deciding iteration itself (the last one lands at
``u_last + 4``) complete. Clearing the pending table matters: the next sector's first reads are the same (column,
bank) pairs as this one's, and their writes were suppressed.

The iteration limit is ITER_LIMIT (1 to 255; 0 acts as 1). The record's iteration count is the number of
iterations run.

Memories
========

Every macro is single-port, with no bit mask, so every write is a whole word.

========================  ========================  =======  =================================  ==================
store                     macros                    banks    word                               address
========================  ========================  =======  =================================  ==================
posterior                 6 x fakeram7_256x256      3 of 2   64 lanes x {decision, L}           block column
input buffer              3 x fakeram7_256x256      1 of 3   192 LLRs of one block column       block column
minima                    4 x fakeram7_64x256       1 of 4   64 rows x 16-bit state             ``3 l + g``
edge signs                4 x fakeram7_2048x39      2 of 2   64 signs (bits 64 to 77 zero)      ``floor(p / 2)``
Q                         4 x fakeram7_64x256       2 of 2   64 lanes x {decision, Q}           edge ``e``
code description          1 x fakeram_256x64        1        three circulant entries            entry / 3
========================  ========================  =======  =================================  ==================

Word layouts (bit ``i`` meaning lane ``i``; the lower macro of a pair holds the lower half):

* Posterior bank ``b``, address ``c``: memory lane ``m`` at bits ``[8m+7 : 8m]`` is {channel decision, L} of bit
  ``3m + b`` of column ``c``.
* Input buffer, address ``c``: LLR of bit ``j`` at bits ``[4j+3 : 4j]``, j = 0 to 191; macro ``k`` holds bits
  ``64k`` to ``64k + 63``.
* Minima, address ``3l + g``: row ``3i + g`` at bits ``[16i+15 : 16i]`` = {P, index, min2, min1}.
* Q bank ``N mod 2``, address ``e``: lane ``i`` at ``[8i+7 : 8i]`` = {channel decision, Q}, in array lane order.
* Edge signs bank ``p mod 2``, address ``floor(p / 2)``: bit ``i`` = sign(Q) of lane ``i``.
* Code description word ``w``: entries ``3w``, ``3w + 1``, ``3w + 2`` at bits [15:0], [31:16], [47:32], each
  {shift[15:8], column[7:0]}; bits [63:48] zero. Layer ``l``'s entries follow those of layers 0 to l-1, in the
  order that pass 1 visits them.

The minima store is read once per row group (at its first pass 1 issue, for its old state, which the output
registers then hold through pass 1) and written once per row group (its new state, in a free cycle after the state is final), so the two never
need the same cycle twice in a row. In the first iteration its contents, and the edge signs, are ignored.

Sector flow
===========

Stream input
------------

The detector stream carries eight LLRs a beat on ``det_llr`` (LLR ``k`` of the beat at bits ``[4k+3 : 4k]``).
Beat ``q`` (0-based) of a sector carries bits ``8q`` to ``8q + 7``, so 24 beats fill one block column and a sector
is 4,608 beats. ``det_lba`` is sampled with a sector's first beat. A transfer happens in a cycle where ``det_valid``
and ``det_ready`` are both 1. The assembly register collects a column and writes it to the input buffer in the
cycle after its 24th beat.

A sector ends at the beat that carries ``det_last``. If that is beat 4,608 the sector is good. Otherwise (an early
``det_last``, or one that comes late) the sector is a framing error: beats after the 4,608th are accepted and
dropped, and the sector is not decoded but gets a record with the framing-error status, in its turn. The next beat
after ``det_last`` is always a first beat. After a core reset in mid-sector the rest of the interrupted sector
therefore arrives as a short sector, ends as a framing error, and the stream is aligned again.

``det_ready`` comes from a register and is gated by ``core_rst_n``, so it is 0 from the moment ``core_rst_n``
falls. After the reset it is 1 at a free buffer from the third core edge after ``core_rst_n`` rises. Otherwise it
is 1 inside a sector, and 1 at a first beat only while the input buffer is free, that is, holds no sector whose
copy (or framing-error record) has not yet started. Sector N+1 can therefore stream in while sector N decodes, and
a sector streams in 4,608 cycles when the detector does not pause.

Sector copy
-----------

The sector is taken in the first core cycle in which the decoder is enabled and idle, the record output is free and
the buffer holds a complete sector: OFFSET, ITER_LIMIT, LLR_SCALE and the bin thresholds are latched for it, and
the copy reads the buffer column by column and writes the three posterior banks of each column in three consecutive
cycles, bank 0 first, {decision, L0} for each of the bank's 64 bits. Scaling one bank a cycle needs 64 scalers
rather than 192. The stream's column writes have priority on the buffer's port; since the next sector writes a
column only 24 beats after its first beat, and the copy is far ahead by then, the stream keeps loading behind the
copy. The copy takes 576 cycles plus one for each stream write it meets. Decoding starts after the copy's last
write. A framing-error sector is taken the same way but goes straight to its record.

Readout
-------

After the stop decision the readout reads all six posterior macros at each column, 192 bits a cycle, and counts
the bits whose decision sign(L) differs from the channel decision (the *flips*). In ``bins`` it makes three passes
over the columns, one for each threshold ``T0``, ``T1``, ``T2``, and counts in each the bits with ``|L| < T``
(``|-64| = 64``); the flips are counted in the first pass. One comparator per bit keeps the bins to a few percent of
the logic.

Grader
------

The record is

=========  ==========  ====================================================================================
bits       field       content
=========  ==========  ====================================================================================
127:80     lba         the sector's ``det_lba``
79:72      iterations  iterations run (0 for a framing error)
71:56      flips       flip count (0 for a framing error)
55:48      status      bit 0 converged, bit 1 limit reached without convergence, bit 2 framing error
47:0       reserved    ``base``: zero. ``bins``: counts below T0 [47:32], T1 [31:16], T2 [15:0]; zero on a framing error
=========  ==========  ====================================================================================

The record goes to one output register that drives ``grd_data`` and ``grd_valid``; the grade stream takes it when
``grd_ready`` is 1. A sector is taken only while that register is empty, so a finished record never waits in the
core. A stalled grade stream therefore stops the decoder and, one sector later, the detector stream.

Eight-worst table
-----------------

Each decoded record (not a framing error) is offered to the eight-worst table when it enters the output register.
A record's key is {status bit 1, iterations, flips}, a 25-bit unsigned number, and a larger key is worse. The table
is kept in order, entry 0 worst. A record enters when fewer than eight entries are valid, or when its key is greater
than the smallest key in a full table. It then displaces the last entry, which among several entries with the
smallest key is the youngest. It is placed after every entry whose key is equal or greater, so among equals the
older record ranks first. The table holds lba, iterations, flips and status.

Software reads an entry as three words. Reading word 0 of entry ``k`` copies the whole entry into a snapshot and
returns its first word; words 1 and 2 return the snapshot. An update of the table between the reads does not tear
the entry. An update in the same cycle as the snapshot is seen after it. WORST_CLEAR leaves the snapshot as it is.

STATUS.WORST_COUNT gives the number of valid entries, 0 to 8, so that software reads only those
(`Late change`_). It follows the valid flags. It counts up as records enter a table that is not full, stays at 8
while records displace the last entry, and is 0 after a core reset and after WORST_CLEAR. A clear in the cycle in
which a record enters wins, so the table is then empty and the count 0. A read whose data is taken in the cycle in
which a record enters sees the count before the record.

Code description
----------------

The code description is the 21 layer degrees (LAYER_DEGREE registers) and the entries in the code description macro
(CODE window). Both can be written only while the decoder is disabled and idle; other writes end with PSLVERR and change
nothing. Setting CTRL.ENABLE starts validation, which reads every entry that the degrees cover and checks the supported
family (`Code`_). When every degree is 2 to 32 this takes 8 core cycles more than the sum of the degrees, at most 680
core cycles, counted from the cycle in which the CTRL write acts to the last cycle with STATUS.BUSY set, both included.
Otherwise no entry is read and validation fails in 3 core cycles, counted the same way. The decoder is enabled when
validation passes; otherwise STATUS.CODE_ERROR is set and the decoder stays disabled. So a code cannot change under a
running decoder, and a code that would make pass 1 wait on its own write (a column twice in one layer) never runs.
Clearing CTRL.ENABLE lets a sector in progress finish; no further sector is taken.

Clocks, resets and modes
========================

==========  =====================  ================  =========================================
clock       port                   func              scan_shift
==========  =====================  ================  =========================================
core_clk    south-west corner      888.8 ps          10 ns
pclk        north edge             10 ns             10 ns
==========  =====================  ================  =========================================

The clocks are asynchronous. Uncertainty is 25 ps for setup and 8 ps for hold in both modes. Timing is closed at
SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

Each clock has its own active-low reset, ``core_rst_n`` and ``presetn``, asserted asynchronously from outside. The
registers of the domain take it through a two-stage synchronizer and are reset synchronously, at every clock edge
from the third after the pin falls to the second after it rises. The handshake outputs through which a port
completes a transfer, ``det_ready`` and ``grd_valid`` on the core side and ``apb_pready`` on the pclk side, are
also gated by the pin itself, with no register, so they are 0 from the moment their reset falls. No transfer
therefore completes at a rising clock edge if the reset was already low at the falling edge before it. In
``scan_mode`` both the synchronized resets and this gating are held inactive.

APB requests cross to the core by a four-phase level handshake: the pclk side holds address, write data and
direction in registers and raises ``req``; the core sees ``req`` through a synchronizer, performs the access, holds
the read data and error in registers and raises ``ack``; the pclk side sees ``ack``, ends the APB transfer and
drops ``req``; the core drops ``ack``. The core's reset state (``core_active``) reaches the pclk side through a
synchronizer as well. The pclk side sees the core in reset at the pclk edges from the third after the core's third
edge after ``core_rst_n`` falls up to the second after the core's third edge after ``core_rst_n`` rises. From the
pclk edge that samples an access's setup phase on, at every edge at which the pclk side is out of reset (from the
third pclk edge after ``presetn`` rises), it answers the access with PSLVERR if it sees the core in reset, raises
``req`` if it sees ``ack`` low, and otherwise waits. While ``req`` is up it answers with the core's read data and
error once it sees ``ack`` high, or withdraws ``req`` and answers with PSLVERR if it sees the core in reset. PREADY
is 1 in the cycle after the edge at which the pclk side answers.

Core reset alone
  Clears every core register but the CODE staging register: settings to their defaults, decoder disabled, input
  buffer and record output empty, eight-worst table and counters cleared. SRAM contents are kept, but the degrees
  are cleared, so software must program the degrees and enable again. ``det_ready`` and ``grd_valid`` are 0 from
  the moment ``core_rst_n`` falls, and beats or a record hand-over that the core registers still see at the first
  two core edges are cleared with everything else. An APB access in flight when ``core_rst_n`` falls ends normally
  if the core answers it before its registers are reset, and otherwise with PSLVERR, and it may have been performed
  either way. An access whose setup phase is sampled while ``core_rst_n`` is low ends with PSLVERR, and while the
  pclk side sees the core in reset it does so at once, in its first access cycle (two pclk cycles from its setup
  phase). After reset the core accepts a request only once it has seen ``req`` low, so a request raised before the
  reset is never performed afterwards. An access whose setup phase is sampled up to the second pclk edge after the
  core's third edge after ``core_rst_n`` rises still ends with PSLVERR, and every later one is served normally.
  When ``presetn`` rises at the same time or later, the edge that counts for an access begun in its reset is the
  third pclk edge after ``presetn`` rises. A sector that was streaming continues as a framing error
  (`Stream input`_).

APB reset alone
  Clears the pclk side. ``apb_pready`` is 0 from the moment ``presetn`` falls, so no transfer completes during it.
  A transfer in flight is abandoned, and so is an access whose setup phase is sampled at the first two pclk edges
  after ``presetn`` falls, which can still raise ``req`` until the synchronized reset withdraws it. Any abandoned
  access may or may not take effect. The core finishes the access it has started and drops ``ack`` when it sees
  ``req`` low. After its reset the pclk side raises a new request only once it has seen ``ack`` low, so an access
  in the first pclk cycle after ``presetn`` rises waits with PREADY low and then completes normally. The core does
  not notice.

Minimum lengths
  ``presetn`` low for 3 pclk cycles or, where 3 pclk cycles are shorter than 10 core cycles, for the first whole
  number of pclk cycles that reaches 10 core cycles. The pclk side needs its synchronizer and one cycle in reset. A
  request raised at the second pclk edge in reset must be answered and dropped by the core before the second pclk
  edge after ``presetn`` rises, where the pclk side samples ``ack`` for its next access, and that takes up to 9
  core cycles (the synchronizer and a CODE access up to ``ack``, and one cycle to drop it), with one more as
  margin. So 3 pclk cycles suffice while ``core_clk`` runs at least 10/3 times as fast as ``pclk`` (333 MHz against
  100 MHz), which the rated clocks meet. ``core_rst_n`` low for 5 pclk cycles and at least 3 core cycles, which is
  50 ns (56 core cycles) at the rated clocks: the core synchronizer and the capture of the core's reset state by
  the pclk synchronizer, which needs the state low across a whole pclk period, with margin. Both together need both
  lengths.

The modes are ``func`` and ``scan_shift``. In ``scan_shift``, ``scan_en`` and ``scan_mode`` are 1 and both clocks
shift at 100 MHz. Full scan uses SDFH scan flops, which have only an inverted output, so the chains invert. There
are 16 chains, stitched after placement by the clock tree's register regions and the parts of each clock gate's
registers that one gate copy drives, so that consecutive flops mostly share a clock leaf and the shift paths need
few hold cells. Core and pclk flops never share a chain, and no chain ends on
a synchronizer's first stage. Clock gates are ICG cells behind a wrapper, with their test enable on ``scan_en``.
In the RTL ``scan_out`` is tied low; the layout flow rewires it.

Floorplan and clocking
======================

The outline is a 3:2 rectangle, wider than tall, fixed at RTL freeze so that the base netlist's placed
standard-cell area is 44% of the core less the macros and their keep-outs (4 um beside each macro, 1.5 um above
and below). The RTL was frozen at the commit that carries this paragraph. Its base netlist had 52,060 cells after
synthesis (16,921 registers) and placed as 10,844 um2 of standard cells. A row is 0.27 um and every row is 7.5
sites (0.405 um) wider than its height share, so ``R`` rows give a core of 0.405 R x 0.27 R um, exactly 3:2. With
the macros and keep-outs taking about 60,850 um2, 44% needs about 24,650 um2 left free, which 884 rows give:

==========================  =====================================
quantity                    value
==========================  =====================================
rows                        884
core                        358.02 x 238.68 um (85,452 um2)
die                         364.50 x 243.00 um (88,573.5 um2)
free core                   24,607 um2
base utilization            44.07% (10,844 um2 of cells)
==========================  =====================================

The ``bins`` revision places in the same outline, pins and macros.

One change was made after the freeze. The code reader and the scheduler looked up a layer's degree with an index
that can reach 31, past the 21 entries of ``layer_degree``, which left an unknown value in the reference of the
equivalence check at those two places. Both now read a table padded with zeros to 32 entries. The function is
unchanged, because the index never passes 20 while the value is used, but the base netlist shrank to 51,012 cells
(16,921 registers) and places at 44.33% (10,908 um2) in the same outline.

A second change followed the sign-off of both revisions at the frozen RTL, whose worst setup path at SS ran in
both from the scheduler's copies of the write rotator's steps into the posterior write word. Each of the 48 copies
(one per step and group of eight lanes) drove up to 193 multiplexer pins spread over as much as 148 um, because a
lane's multiplexers at the six levels lie along the data they move. The steps are now held once per lane at u+3
(384 registers, each fed by its group's copy at u+2), so each copy sits beside its lane's multiplexers. The
function and the latency are unchanged. The base netlist has 52,025 cells after synthesis (17,257 registers) and
places at 44.38% (10,922 um2) in the same outline. The run record of the write rotator gives the paths before and
after.

A third change folds the late change (`Late change`_) into the RTL from release 1.5, on both revisions. It is
exactly the logic that release 1.4 made in metal: the count encoder, the STATUS and ID read decode and the merge
into the read data register, with the table's valid flags brought out of the grader. It adds no register.

A fourth change, for power in release 1.5, puts a clock gate in each SRAM wrapper, enabled by the macro's ``ce``
and held open by ``scan_en``. The fakeram views charge 1.345 pJ at every clock edge, with or without ``ce``, so in
release 1.4 the 22 macros' clock pins took 66.6 mW of the base's 132.5 mW on the workload at SS (sign-off power
report, taken apart in the power and area record), while the minimum stores are enabled in 3.6% of cycles, the
input buffer in 6.9%, the posterior banks in 36.5% and the Q, sign and code stores in about half. A macro without
``ce`` now keeps its read data where its model gives unknown values. No reader takes them in such a cycle, and
the testbench, coverage and mutants pass unchanged. The saving rests on the abstract SRAM model and is an
estimate.

A fifth change, in release 1.6, gates ``det_ready``, ``grd_valid`` and ``apb_pready`` with their reset pins
(`Clocks, resets and modes`_), so that no transfer completes while a reset is low. It adds no register. The base
netlist has 53,058 cells after synthesis (17,257 registers) and places at 44.88% (11,043 um2, spares included) in
the same outline.

The macros total 51,800 um2, about two thirds of the core. The fakerams have their pins on one vertical edge on
M4 and block M1 to M4 only, so they stand in columns, R0 or MY, mirrored in pairs so that two pin edges share a
channel, and M5 to M7 above them carry the long buses. A column of about 234 um holds two 256x256 macros but not
three, and one 2048x39 but not two, so the stores are stacked mixed in nine columns, west to east:

======  ======  ==============================================================
column  turned  macros, bottom to top
======  ======  ==============================================================
1       R0      input buffer 2, minima 0 and 1, code description
2       MY      input buffer 0 and 1, minima 2
3       R0      posterior bank 0 (both halves), minima 3
4       MY      posterior bank 1, Q bank 0 low half
5       R0      posterior bank 2, Q bank 0 high half
6       MY      edge signs bank 0 low half
7       R0      edge signs bank 0 high half, Q bank 1 low half
8       MY      edge signs bank 1 low half
9       R0      edge signs bank 1 high half, Q bank 1 high half
======  ======  ==============================================================

Columns 4 and 5 face the main channel, where the rotators and the row processor array sit with the scheduler in the
middle, so posterior banks 1 and 2 and Q bank 0 open onto it directly, and bank 0 and the minima reach it over one
column on M5 to M7. The stream input sits in the west edge channel beside the input buffer. The APB port, register
file and grader sit along the north edge under their pins. The flow places the macros by query from this table;
the run records compare it (candidate A) with an assignment that puts all posterior and Q banks east of the centre
(candidate B), which overflowed two to three times as much at global route.

Pins: detector stream on the west edge near the clock; grade stream on the west half of the north edge, APB and
``pclk`` on its east half; ``core_clk`` and ``core_rst_n`` at the south-west corner; scan on the south edge. The
grade stream is on the west half because its outputs have 490 ps, and the east half is 410 to 580 um of route
from the clock pin: 888.8 - 490 - 25 = 373.8 ps from clock pin to port leaves no room for a 300 to 345 ps
insertion delay plus OCV. The constraints count every port budget from the mean clock arrival at the registers
once the tree is built (a reference pin at that mean), so the insertion delay no longer comes out of the 490 ps.
The grade output registers are therefore on the ordinary tree and are not clocked early.

Signals use M1 to M7. The grid has M1 and M2 rails, straps on M5 to M7, and the SoC's M8 and M9 mesh, whose M9
straps are the block's supply pins. Static drop is at most 3% per rail at SS, with 1.5 mW per 256x256 macro and
0.6 mW per other macro.

``core_clk`` enters at the south-west corner and runs on a planned trunk of 0.16 um M6 and M7 wires to the
middle of the main channel. There four root buffers feed a tap in each of ten register regions, each clock gate
has a copy for every group of up to 24 of its registers within 40 um, and the tree builder builds below the
gates and the taps. Insertion delay is at most 350 ps and skew at most 80 ps over every core_clk sink, macros
included. A sink's latency is the late arrival of the rising edge at its clock pin at SS with the 5% derates,
on the sign-off extraction, less the arrival at the ``core_clk`` port, so that it counts from the block's clock
pin. The port's own arrival is 0 ps, because the driving cell of the constraints sets only the slew at the
pin, and that slew stays in the figure. Insertion delay is the largest latency, and skew the largest less the
smallest.

The SRAM clocks come early against their registers, because every fakeram input needs 50 ps of hold. Each SRAM
clock gate stands beside its macro's clock pin and is fed from its nearest tap through a buffer, with delay
buffers of its own that set its macro's offset. The early offset trades hold at the macro inputs against the skew limit: 57 ps at SS would clear
the worst input at FF but leave no room in the 80 ps for the spread of the registers and of the routing. Each
SRAM is therefore aimed 25 ps before the registers' mean at SS, and hold repair at FF covers the rest with the
kit's delay cells (HB1 to HB4) and buffers in front of the macro inputs. The aim was 35 ps up to release 1.1; the
routed offset comes out a few ps larger than the aim and the fakerams spread by about 40 ps among themselves, so
25 ps keeps the skew over every sink within 80 ps. Slower flops are not an option, because
the kit has one speed of scan flop.

Sizes and margins
=================

==============================  ========================================================================
quantity                        derivation
==============================  ========================================================================
iteration                       576 circulants x 3 row groups = 1,728 edge groups, one a cycle
sector load                     36,864 bits / 8 per beat = 4,608 beats
copy                            3 banks x 192 columns = 576 cycles, plus one per stream write met (at most 25)
readout                         192 cycles; 576 in ``bins`` (three passes)
sector time                     copy + 1,728 per iteration + readout, plus stalls and pipeline latency: about 4,300
                                cycles at two iterations in ``base`` and about 4,690 in ``bins``. The ``bins`` figure
                                is more than the 4,608-cycle load, so a detector at full rate waits about 85 cycles at
                                each first beat (one cycle in ``base``, while the full buffer is taken).
read-to-write gap               9 cycles (pipeline tables above), 10 after a degree drop of one
edge-sign positions             at most 3 x 21 x 32 = 2,016, in 2 x 2,048 words
code entries                    at most 21 x 32 = 672, in 224 of 256 words
record wait                     one record register; a stalled grade stream stops the next sector's copy
==============================  ========================================================================

Cell count
----------

The plan expected about 46,000 placed cells. The base netlist has 52,025 cells after synthesis, and the routed
base of run 21 has 73,152 standard cells before its ECO, without taps, fillers and decaps. The register count sets most of the
difference in synthesis: the 64 row processors keep their check state, two messages and a pipeline of Q and sign
per lane, and the posterior and Q paths are registered on both sides of the rotators, 17,257 flops in all. Layout
then adds the clock tree, hold cells at FF (most of them in front of fakeram inputs, which need 50 ps of hold)
and buffers for setup, slew and load. Synthesis cells of logic count for the unit whose nearest register they feed
(``flow/cell_report.tcl`` on the detailed-route database of run 21; on its finished database, which
``make cell-report`` reads, the ECO's slew buffers make 10,427 hold cells and 73,161 cells):

======================  ======  =========  ======  =====  ======  ======  ======
unit                    logic   registers  clock   clock  hold    repair  total
                                           gates   tree   cells   cells
======================  ======  =========  ======  =====  ======  ======  ======
row processor array     13,580  4,720      64      539    1,976   3,120   23,999
scheduler               3,775   2,596      64      261    1,039   392     8,127
posterior store         3,763   2,093      7       147    1,321   1,038   8,369
minima store            40      2,058      8       157    1,906   941     5,110
read rotator            3,130   512        8       67     114     407     4,238
write rotator           2,314   512        8       25     81      669     3,609
Q store                 137     1,043      4       70     395     1,310   2,959
code reader and store   1,160   338        1       38     159     158     1,854
edge-sign store         176     221        5       22     206     41      671
input buffer            2,590   839        2       54     1,923   720     6,128
stream input            137     853        26      60     222     358     1,656
grader and readout      2,187   955        14      81     703     391     4,331
APB, registers, resets  764     517        36      65     267     202     1,851
ports                   2       0          0       0      111     137     250
total                   33,755  17,257     247     1,586  10,423  9,884   73,152
======================  ======  =========  ======  =====  ======  ======  ======

Rows per cycle stay at 64. The memory set of 22 fakerams fixes three posterior banks, which means three row
groups of 64 lanes for a 192-row layer, and 48 rows would need four banks. The iteration then takes 1,728 cycles.
The size over the plan's estimate is what these functions and the layout's repairs take, and nothing is padded
or cut to reach a figure.

Spare cells
===========

From release 1.4 on, both revisions carry spare cells for fixes made in metal after the base layers are fixed.
They stand in clusters named ``spare_cNN``, each a block of three rows with 21 gates from release 1.5 on (33 in
release 1.4) of the kinds INV, NAND2 and NAND3, NOR2 and NOR3, AOI21, OAI21, AOI22, OAI22, AND2, OR2, AO21, OA21,
XOR2, XNOR2 and BUFx4f, one plain flop and tie cells. Every register of the core must lie within 30 um of a cluster's centre, and the spares take 1% to 2% of the
placed standard-cell area. A spare's inputs are tied, its outputs are open, and it stays out of the scan chains
and the clock tree. The clusters keep away from the registers of the clock tree's latest branches.

Late change
===========

Two read-only fields were added to the register block after the RTL freeze:

==============  ====================================================================================
field           content
==============  ====================================================================================
STATUS[8:5]     WORST_COUNT, the number of valid entries of the eight-worst table, 0 to 8
ID[7:4]         change level, 1 with this change and 0 without it
==============  ====================================================================================

Reading the whole table takes 24 APB reads. With the count, software reads only the valid entries, and the change
level tells it whether a block has the count, since STATUS[8:5] reads 0 on a block without the change. Both
revisions carry the change in their RTL from release 1.5 on, so ID[7:0] reads 0x10 on ``base`` and 0x11 on ``bins``.

The count is decoded from the table's valid flags as they are stored, with no register of its own. The flags
always fill from entry 0 up, and the count is an encoder of where they end, not a population count. The two agree
for every state that the table can reach. The encoder is the logic that release 1.4 built from spare cells, and it
is kept exactly, because the equivalence and RTL checks compare register by register from any matching state, where
the two could differ. The count and the change level are ORed into the register block's read data register at its
input, for STATUS and ID reads only, so writes to those addresses still return 0.

Release 1.4 made the change in metal on spare cells of its fixed base layers, with the RTL and testbench change
kept as a patch on a copy of the sources. Its base layers read change level 0 and its changed layouts read 1. From
release 1.5 the change is in the RTL of both revisions, and every layout is built on all layers.

Verification
============

A Python reference model in ``model/`` implements this document bit-exactly: arithmetic, scheduling rules and
stall count, stop decision, readout, record, and eight-worst table with its count. It also compiles a code
description from a parity-check matrix (ordering the layers and each layer's columns) and writes test codes,
codewords, noisy sectors and expected records to ``tests/cases/``. The self-checking testbench in ``tb/`` is written
from this document and the interface description; the workload run prints ``FIGURE sector_load_cycles``,
``FIGURE rows_per_cycle`` and ``FIGURE iteration_cycles``, the last measured from two decodes of one sector at two
iteration limits, less the stall counter's difference, divided by the difference of the limits.

The testbench has a run ``worst_count`` on both revisions. It reads the count as the table fills from 0 to 8, as
records displace an entry and as one is kept out of a full table, after WORST_CLEAR and after a core reset, and it
reads ID. The cycle of a clear is not visible at the ports, so for a clear in the cycle in which a record enters,
the run holds a sector's last beat, releases it at a different core cycle in each trial, always from the same phase
of the two clocks, and finds the earliest release at which the record enters after the clear. Released one cycle
earlier, the record enters in the clear's cycle, and the count must read 0. Every run also reads ID[7:4] = 1 after
power-up and checks WORST_COUNT against the testbench's own table at its end.
