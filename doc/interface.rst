=============================
Groyne-LDPC interface
=============================

This is what the block shows at its ports and registers. The function behind it is in the specification
(Groyne-LDPC decoder: specification). Every output is driven from a register, and ``det_ready``, ``grd_valid`` and
``apb_pready`` are also gated by their reset pin, so they are 0 from the moment it falls.

Ports
=====

=================  =====  =====  ==========  ===========================================================
port               dir    width  clock       meaning
=================  =====  =====  ==========  ===========================================================
core_clk           in     1                  core clock, 1.125 GHz
core_rst_n         in     1      async       core reset, active low, at least 50 ns
pclk               in     1                  APB clock, 100 MHz, asynchronous to core_clk
presetn            in     1      async       APB reset, active low, at least 3 pclk cycles (more if core_clk
                                             is below 10/3 of pclk)
det_valid          in     1      core_clk    detector beat valid
det_ready          out    1      core_clk    block takes the beat; 0 while core_rst_n is low
det_llr            in     32     core_clk    eight 4-bit LLRs, LLR k at [4k+3:4k]
det_lba            in     48     core_clk    sector LBA, sampled with the first beat
det_last           in     1      core_clk    last beat of a sector (beat 4,608 when well formed)
grd_valid          out    1      core_clk    grade record valid; 0 while core_rst_n is low
grd_ready          in     1      core_clk    receiver takes the record
grd_data           out    128    core_clk    grade record
apb_paddr          in     12     pclk        byte address; bits [1:0] ignored
apb_psel           in     1      pclk        APB select
apb_penable        in     1      pclk        APB access phase
apb_pwrite         in     1      pclk        1 write, 0 read
apb_pwdata         in     32     pclk        write data
apb_pstrb          in     4      pclk        byte strobes for registers; the CODE window ignores them
apb_pprot          in     3      pclk        not used
apb_prdata         out    32     pclk        read data, 0 on an error
apb_pready         out    1      pclk        transfer done; 0 while presetn is low
apb_pslverr        out    1      pclk        transfer failed (see below)
scan_en            in     1      both        scan shift enable; 0 in functional use
scan_mode          in     1      static      scan mode: holds both resets inactive
scan_in            in     16     both        scan chain inputs
scan_out           out    16     both        scan chain outputs (tied low in the RTL)
=================  =====  =====  ==========  ===========================================================

Streams
=======

Both streams transfer in a cycle where valid and ready are 1. A source holds its data while valid is 1 and ready is
0. The block drops ``grd_valid`` without a transfer only when ``core_rst_n`` falls, and ``det_ready`` may rise and
fall at any time.

Registers
=========

Every register lives in the core clock domain, so every access crosses the handshake. At the rated clocks an access
takes five pclk cycles, its setup phase included, or six when its setup phase directly follows the previous
access's completion, because the pclk side must first see ``ack`` low. Outside an APB reset, PSLVERR is 1 only
together with PREADY, and PRDATA changes only in the cycle in which a transfer completes, to the read data, or to 0
for a write or an error, and holds that value until the next transfer completes. After an APB reset PRDATA is 0.
Reads of an address with no register, and writes to one, end with PSLVERR. Writes to read-only fields are ignored
without an error, and unused bits read 0. A WORST entry that is not valid reads as zero. A write to CTRL, OFFSET,
ITER_LIMIT, LLR_SCALE or LAYER_DEGREE acts only with PSTRB[0] set, and a write to BIN_THRESH sets each field whose
byte strobe is set. A write to STALL_COUNT or WORST_CLEAR acts whatever its strobes. Reset values are those after a
core reset. Writing CTRL.ENABLE = 1 while enabled changes nothing.

=========  ===============  ======  =========  ============================================================
address    name             access  reset      fields
=========  ===============  ======  =========  ============================================================
0x000      ID               RO      see field  [31:16] 0x6C64, [15:8] ROWS_PER_CYCLE (64), [7:4] change
                                               level (1, see below), [3:0] revision (0 base, 1 bins)
0x004      CTRL             RW      0          [0] ENABLE: 1 starts validation; 0 stops taking sectors;
                                               reads as written, and 0 after a failed validation
0x008      STATUS           RO      0          [0] ENABLED, [1] CODE_ERROR, [2] BUSY (validation, copy,
                                               decode or readout; falls when the record enters the
                                               output register), [3] BUFFER_FULL (from a sector's
                                               last beat, good or framing error, until the sector is
                                               taken), [4] RECORD_PENDING (grd_valid), [8:5]
                                               WORST_COUNT (valid entries of the eight-worst table, 0 to
                                               8)
0x00C      OFFSET           RW      1          [4:0] min-sum offset
0x010      ITER_LIMIT       RW      16         [7:0] iteration limit, 0 acts as 1
0x014      LLR_SCALE        RW      2          [3:0] k, posterior = floor(llr x k / 2)
0x018      STALL_COUNT      RO/W    0          [31:0] pass 1 stall cycles, all sectors; any write clears it
0x01C      SECTOR_COUNT     RO      0          [31:0] records sent on the grade stream
0x020      BIN_THRESH       RW      see field  ``bins``: [6:0] T0 (8), [14:8] T1 (16), [22:16] T2 (24).
                                               ``base``: reads 0, writes ignored
0x024      WORST_CLEAR      WO      -          any write empties the eight-worst table; reads return 0 without
                                               an error
0x040+4l   LAYER_DEGREE[l]  RW*     0          [5:0] degree of layer l, l = 0 to 20
0x100+16k  WORST[k] word 0  RO      0          lba[31:0] of entry k (0 worst); takes the snapshot
0x104+16k  WORST word 1     RO      0          [31:16] flips, [15:0] lba[47:32], from the snapshot
0x108+16k  WORST word 2     RO      0          [31] entry valid, [15:8] status, [7:0] iterations, from the
                                               snapshot
0x800+8w   CODE[w] low      RW*     -          entries 3w (bits [15:0]) and 3w+1 ([31:16]), w = 0 to 223
0x804+8w   CODE[w] high     RW*     -          entry 3w+2 ([15:0]); [31:16] read 0
=========  ===============  ======  =========  ============================================================

RW* fields can be written only while the decoder is disabled and not busy; other writes end with PSLVERR and change
nothing. A write to CODE low only loads a staging register, which a core reset does not clear, and the write to
CODE high writes the whole 64-bit word (staging, high) to the macro. Software therefore writes CODE low before each
CODE high. Reads of the CODE window read the macro, under the same condition.

CTRL: writing ENABLE = 1 while disabled and not busy starts validation (STATUS.BUSY during it). It ends with
ENABLED = 1, or with CODE_ERROR = 1 and ENABLED = 0. A CTRL write while busy and disabled (validating or finishing
a sector) ends with PSLVERR. Writing ENABLE = 0 clears ENABLED at once; a sector in progress completes. CODE_ERROR
clears when the next validation starts, and at a core reset.

STATUS.WORST_COUNT is the number of valid entries in the eight-worst table, so software can read WORST_COUNT and
then only those entries, rather than all 24 words. It follows the table's valid flags. It rises by one when a record
enters a table that is not full, stays at 8 when a record displaces the last entry, and is 0 after a core reset and
after WORST_CLEAR.

The change level in ID[7:4] tells software whether the block has WORST_COUNT. It reads 1 on both revisions, so
ID[7:0] reads 0x10 on ``base`` and 0x11 on ``bins``. Blocks of release 1.3 and earlier, and the base layers of
release 1.4, read 0 there and have no WORST_COUNT (STATUS[8:5] reads 0). The changed layouts of release 1.4, which
made the change in metal, read 1 and behave as described here.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - APB write to OFFSET, ITER_LIMIT, LLR_SCALE or BIN_THRESH during a decode
     - takes effect from the next sector taken; the sector being decoded keeps the values latched when it was taken
   * - APB write to CODE or LAYER_DEGREE while enabled or busy
     - PSLVERR, nothing changes
   * - CTRL.ENABLE = 0 during a decode
     - the sector completes with its record; no further sector is taken; STATUS.BUSY falls when the record enters
       the output register
   * - A sector arrives while another decodes
     - it streams into the input buffer; its first beat waits only while the buffer holds a sector not yet taken
   * - Grade stream stalled
     - the record waits in its register; the next sector is not taken; the stream stops one sector later
   * - Eight-worst table updated while software reads an entry
     - words 1 and 2 come from the snapshot taken by word 0; an update in the snapshot's cycle is seen after it
   * - STATUS read whose data is taken in the cycle a record enters the table
     - WORST_COUNT reads the count before the record; a later read includes it
   * - WORST_CLEAR in the cycle a record enters
     - the clear wins; the table is empty and WORST_COUNT reads 0 (the record still leaves on the grade stream)
   * - STATUS read and a clear
     - accesses are served one at a time, so no read shares the clear's cycle; the WORST_CLEAR write returns PRDATA
       0, and a later read counts only the records that entered after the clear's cycle
   * - STALL_COUNT write in a stall cycle
     - the write wins; the counter reads 0
   * - APB access in flight when ``core_rst_n`` falls
     - ends normally if the core answered it before its registers were reset, else with PSLVERR; it may have been
       performed either way
   * - APB access whose setup phase is sampled while ``core_rst_n`` is low
     - PSLVERR, PRDATA 0
   * - APB access after ``core_rst_n`` rises
     - PSLVERR if its setup phase is sampled up to the second pclk edge after the core's third edge after
       ``core_rst_n`` rises, normal from the next edge on
   * - APB access in flight when ``presetn`` falls, or with its setup phase sampled at the first two pclk edges
       after it falls
     - abandoned, with PREADY 0 from the fall; it may or may not take effect
   * - APB access in the first pclk cycle after ``presetn`` rises
     - PREADY stays low until the pclk side is out of reset (the third pclk edge after ``presetn`` rises) and has
       seen ``ack`` low, then it completes normally
   * - Both resets end together, or ``presetn`` after ``core_rst_n``, and an access comes in the first pclk cycle
       after ``presetn`` rises
     - PREADY stays low until the third pclk edge after ``presetn`` rises. The access then ends with PSLVERR if
       that edge is at or before the second pclk edge after the core's third edge after ``core_rst_n`` rises, and
       normally otherwise
   * - Detector beat while ``core_rst_n`` is low
     - not taken (``det_ready`` is 0 from the moment it falls)
   * - Record waiting in the output register when ``core_rst_n`` falls
     - not handed over (``grd_valid`` is 0 from the moment it falls); the reset clears it
