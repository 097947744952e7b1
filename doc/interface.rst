#######################
Astilbe-TICAL Interface
#######################

.. sectnum::
   :suffix: .

Design
======

Astilbe-TICAL takes the four-sample beats of two interleaved converters in
clk_smp, corrects and delays every sample, and drives the result out in the
same packing two valid beats later. Software configures it over an AXI4-Lite
slave in clk_cfg. Registers of the sample path and capture unit are served in
clk_cfg directly, because clk_cfg is edge-aligned with clk_smp. Registers,
tables and state of the estimator are in clk_est and are reached through a
bridge. A 264-bit bus of the neighbouring block passes through in clk_fec.

The sample packing, the coefficient formats and the arithmetic of the sample
path are specified in the Astilbe-TICAL Specification, sections 1 and 6.
This document gives what is seen at the ports and registers, and the outcome
wherever two requests meet on one address or resource.

Ports
=====

The block has the ports below. Every input is sampled on the rising edge of its
clock, and every output is driven from a flop of its clock.

=============  ===  =====  ========  =======================================================
Port           Dir  Width  Clock     Description
=============  ===  =====  ========  =======================================================
clk_smp        in   1                sample clock, 1.0 GHz
clk_cfg        in   1                configuration clock, 500 MHz, edge-aligned with clk_smp
clk_est        in   1                estimator clock, 800 MHz, asynchronous
clk_fec        in   1                pass-through clock, 900 MHz, asynchronous
scan_clk       in   1                scan clock, 100 MHz
rst_smp_n      in   1      async     clk_smp domain reset, active low
rst_cfg_n      in   1      async     clk_cfg domain reset, active low
rst_est_n      in   1      async     clk_est domain reset, active low
smp_in_data    in   48     clk_smp   four 12-bit samples of one beat
smp_in_valid   in   1      clk_smp   smp_in_data holds a beat
smp_out_data   out  48     clk_smp   four corrected and delayed samples
smp_out_valid  out  1      clk_smp   smp_out_data holds a beat
frame_strobe   in   1      clk_smp   superframe strobe from the frame sync, one cycle
s_axi_awaddr   in   16     clk_cfg   write address (byte)
s_axi_awvalid  in   1      clk_cfg   write address valid
s_axi_awready  out  1      clk_cfg   write address accepted
s_axi_wdata    in   32     clk_cfg   write data
s_axi_wstrb    in   4      clk_cfg   write byte strobes
s_axi_wvalid   in   1      clk_cfg   write data valid
s_axi_wready   out  1      clk_cfg   write data accepted
s_axi_bresp    out  2      clk_cfg   write response, OKAY (0) or SLVERR (2)
s_axi_bvalid   out  1      clk_cfg   write response valid
s_axi_bready   in   1      clk_cfg   write response accepted
s_axi_araddr   in   16     clk_cfg   read address (byte)
s_axi_arvalid  in   1      clk_cfg   read address valid
s_axi_arready  out  1      clk_cfg   read address accepted
s_axi_rdata    out  32     clk_cfg   read data
s_axi_rresp    out  2      clk_cfg   read response, OKAY (0) or SLVERR (2)
s_axi_rvalid   out  1      clk_cfg   read data valid
s_axi_rready   in   1      clk_cfg   read data accepted
fec_in_data    in   264    clk_fec   soft-bit bus from the neighbouring block
fec_out_data   out  264    clk_fec   the same bus, two cycles later
scan_en        in   1      scan_clk  scan shift enable
test_mode      in   1      scan_clk  selects the test clocks and resets
scan_in        in   8      scan_clk  scan chain inputs
scan_out       out  8      scan_clk  scan chain outputs, 0 while test_mode is low
=============  ===  =====  ========  =======================================================

The AXI4-Lite port has no protection signals. The scan chains are inserted by
the flow, so scan_in is not read and scan_out is tied low in the RTL.

Sample Interface
================

Input
-----

A beat is taken in every clk_smp cycle in which smp_in_valid is high, and
smp_in_data is ignored in the other cycles. Beats are numbered from the first
valid beat after the clk_smp domain leaves reset, and the beat number sets the
sub-stream of each sample. The converters may leave gaps in smp_in_valid at
any time.

Output
------

smp_out_valid repeats smp_in_valid exactly 20 clk_smp cycles later, so the
output keeps the valid pattern of the input. smp_out_data is zero while
smp_out_valid is low. Output beat j carries the corrected and delayed samples
of input beat j - 2, counted over valid beats, because the interpolation window
of a beat reaches two beats ahead. The first two output beats after a clk_smp
reset are computed with zeros in place of the samples before beat 0. At the
reset coefficients every output sample equals its input sample. The arithmetic
and the cycles in which the lanes read the active set are specified in the
Astilbe-TICAL Specification, section 6 (Sample Path).

Frame Strobe and Boundary
-------------------------

frame_strobe is a one-cycle pulse from the demodulator's frame sync. It gives
the beat that enters smp_in_data in the same cycle the superframe position
SF_OFFSET, or the next valid beat when that cycle has none. SF_OFFSET therefore
takes up the latency from the block's input to the demodulator's strobe. The
position counts valid beats from there, and the beat after the one at position
SF_LEN has position 0, so a superframe holds SF_LEN + 1 beats. A strobe that
agrees with the count changes nothing. Any other strobe realigns the count,
and no field is captured until the superframe that it starts has ended. The
superframe boundary is the beat at position 0.

A coefficient set offered by the estimator is applied at the first boundary
after the offer has crossed into clk_smp, provided CTRL.SWAP_EN is set. The
whole set of 16 sub-streams is copied in one clk_smp cycle, so no beat is
corrected with a mix of two sets.

AXI4-Lite Slave
===============

Transactions
------------

The slave handles one transaction at a time. It accepts a write when
s_axi_awvalid and s_axi_wvalid are both high, raising s_axi_awready and
s_axi_wready together for one cycle. It accepts a read when s_axi_arvalid is
high and no write is pending. When a write and a read are both pending in one
cycle, the write is taken first. No new transaction is accepted until the
response of the current one has been taken (s_axi_bvalid with s_axi_bready, or
s_axi_rvalid with s_axi_rready). Transactions therefore complete in the order
in which they were accepted, and a read that follows a write to the same
address returns the written value.

Every register is a 32-bit word, and address bits 1 and 0 are not decoded,
so an address is taken as the word that contains it. A register is written
byte by byte as s_axi_wstrb says. Bits that a register
does not define read 0 and ignore writes. A write to a read-only register is
ignored and answered OKAY. An address that is not in the map is answered OKAY,
and a read of it returns 0.

Bridge
------

Addresses from 0x1000 up are served in clk_est through the bridge. The bridge
passes one request at a time to clk_est and waits for its acknowledge. It
answers SLVERR at once, without passing the request on, while the clk_est
domain is in reset as seen in clk_cfg (STATUS.EST_RESET) and while a timed-out
access is outstanding (STATUS.BRIDGE_STALE).

A bridge access normally takes about ten clk_cfg cycles. One that is not
acknowledged within 256 clk_cfg cycles is answered SLVERR, and
STATUS.BRIDGE_STALE is set. The late acknowledge of that access is discarded,
and BRIDGE_STALE clears once that handshake has returned to idle, or when
either domain is reset. A write that timed out may still take effect in clk_est. Local
registers are served normally while BRIDGE_STALE is set, so a stopped clk_est
never holds the bus.

Registers
=========

Local Registers
---------------

The registers below are in clk_cfg. A local access is answered three clk_cfg
cycles after its valid inputs are first sampled, and a write to a coefficient
register four cycles after, whether it is carried out or refused.

============  ================  ================  ==========  =======================================================
Address       Name              Access            Reset       Fields
============  ================  ================  ==========  =======================================================
0x0000        ID                RO                0x54494341  [31:0] block identifier
0x0004        CTRL              RW                0x00000002  [0] CAP_EN, [1] SWAP_EN
0x0008        STATUS            RO                            [0] EST_RESET, [1] SWAP_PENDING, [2] BRIDGE_STALE
0x000C        SF_LEN            RW                0x00FFFFFF  [23:0] superframe length in beats, minus one
0x0010        SF_OFFSET         RW                0x00000000  [23:0] position loaded on frame_strobe
0x0014        OVERRUN           RO, write clears  0x00000000  [15:0] fields skipped with all buffers full, saturating
0x0018        SWAPS             RO                0x00000000  [15:0] coefficient sets applied at a boundary, wrapping
0x0100 + 16i  FIELD_START(i)    RW                0x00000000  [23:0] START, [30] LAST, [31] ENABLE
0x0104 + 16i  FIELD_SHAPE(i)    RW                0x00000100  [6:0] WORDS, [15:8] STRIDE, [27:16] REPEAT
0x0108 + 16i  FIELD_SPACING(i)  RW                0x00000000  [23:0] beats between occurrences
0x010C + 16i  FIELD_REF(i)      RW                0x00000000  [11:0] SYM_BASE, [12] STORE, [27:16] SYM_INCR
0x0200 + 16s  COEF_GAIN(s)      RW                0x00004000  [15:0] active gain, Q2.14
0x0204 + 16s  COEF_OFFSET(s)    RW                0x00000000  [15:0] active offset, Q12.4
0x0208 + 16s  COEF_DELAY(s)     RW                0x00000000  [17:0] active delay, Q2.16
============  ================  ================  ==========  =======================================================

The field table has eight entries (i = 0 to 7), and the coefficient registers
cover the 16 sub-streams (s = 0 to 15). The coefficient registers, and the
unused word at 0x020C + 16s, which reads 0 and ignores writes, answer SLVERR
while the coefficient bank is in reset, and every other local register answers
OKAY. The bank enters reset at the second clk_smp edge after rst_smp_n falls
and leaves it at the fourth clk_smp edge after rst_smp_n rises, two edges after
the clk_smp domain. Each count is one edge later when the change at the port
comes too close before the first edge to be taken there. An access is refused
when the bank is in reset in its access cycle. That is the clk_smp cycle that
begins at the address handshake for a read or an access to an unused word, and
the clk_smp cycle that begins one clk_cfg cycle after the handshake for a write
to a coefficient register. A refused access writes nothing and a refused read
returns 0. Every other access is carried out and answered OKAY, so a write
answered OKAY has been made. A later clk_smp reset returns it to the reset
value with the rest of the active set. The fields are described below.

============  =====================================================================================
Field         Meaning
============  =====================================================================================
CAP_EN        capture enable. While clear, no new field is captured.
SWAP_EN       accept estimator sets at the boundary. While clear, an offered set stays pending.
EST_RESET     the clk_est domain is in reset, as seen in clk_cfg
SWAP_PENDING  a set has been offered and not yet applied
BRIDGE_STALE  a timed-out bridge access is still outstanding in clk_est
START         superframe position of the field's first captured beat in its first occurrence
LAST          the field ends the superframe's estimate, and its last update triggers a new set
ENABLE        the entry takes part in capture
WORDS         captured beats per occurrence, minus one (1 to 128 beats)
STRIDE        beats from one captured beat to the next. Bit 8 always reads 1, so the stride is odd.
REPEAT        occurrences per superframe, minus one
SYM_BASE      symbol index, in the store, of the first occurrence's first sample
STORE         symbol store of the field's reference (0 or 1)
SYM_INCR      symbols added to the previous occurrence's symbol index for each further occurrence
============  =====================================================================================

An odd stride steps the beat phase through all four values, so every
sub-stream of the field is captured. The coefficient registers read and write
the active set in clk_smp directly.

Estimator Registers
-------------------

The registers below are served in clk_est through the bridge and answer as
described in section 4.2.

===========  ============  ========  ==========  =============================================================
Address      Name          Access    Reset       Fields
===========  ============  ========  ==========  =============================================================
0x1000       EST_CTRL      RW        0x00000601  [0] HOLD, [1] CLEAR, [11:8] FORGET_SHIFT
0x1004       EST_STATUS    RO                    [0] IDLE, [1] SET_PENDING
0x1008       SYM_STEP      RW        0x00004000  [15:0] symbols per sample, unsigned Q0.16
0x100C       TIMING_PHASE  RO        0x00000000  [31:0] held timing phase T, signed Q2.16, sign-extended
0x1010       UPDATES       RO        0x00000000  [31:0] completed updates, wrapping, cleared only by rst_est_n
0x1014       SETS          RO        0x00000000  [15:0] coefficient sets offered, wrapping
0x1018       EST_LATENCY   RO        0x00000000  [7:0] worst update latency in clk_est cycles since reset, CLEAR or a clk_smp reset
0x2000 + 8w  STATE_LO(w)   RO                    [31:0] of state word w
0x2004 + 8w  STATE_HI(w)   RO                    [63:32] of state word w
0x4000 + 4w  SYM0(w)       RW, held              [31:0] symbol store 0 word w
0x4400 + 4w  SYM1(w)       RW, held              [31:0] symbol store 1 word w
0x8000 + 4j  ROW_STAGE(j)  RW        undefined   [31:0] bits [32j+31:32j] of the staged row
0x8020       ROW_WRITE     WO, held              [5:0] ROW, [8] TABLE
0x8024       ROW_READ      WO, held              [5:0] ROW, [8] TABLE
===========  ============  ========  ==========  =============================================================

State words w = 0 to 127 are the parameter memory (u_par) and w = 128 to 255
the covariance memory (u_cov). The symbol stores have 256 words each, and a
row is staged in eight words (j = 0 to 7). Registers marked held answer
SLVERR, and the memory is not accessed, unless HOLD is set and IDLE is high. A
read of ROW_WRITE or ROW_READ returns 0, and a write to either with WSTRB[0]
clear does nothing. Both are answered OKAY whatever HOLD and IDLE are. The
fields are described below.

============  ============================================================================================================================
Field         Meaning
============  ============================================================================================================================
HOLD          while set, the reference generator starts no new word and the estimator accepts no new update
CLEAR         writing 1 reinitialises the states of all 16 sub-streams to the cleared values of the specification, section 10. It reads 0.
FORGET_SHIFT  lambda = 1 / (1 + 2^-k) for k = FORGET_SHIFT (0 to 15), and 1 in an update that holds the growth (specification, section 10)
IDLE          no update in flight, no clear sweep or parameter access, and no word in progress in the reference generator
SET_PENDING   a shadow set has been offered and not yet acknowledged
ROW           row of the table (64 phases)
TABLE         0 for the pulse table, 1 for the derivative table
============  ============================================================================================================================

A symbol word holds 16 symbols of 2 bits. Symbol i of a word is in bits
[2i+1:2i], with bit 0 the sign of I and bit 1 the sign of Q (0 for +1 and 1 for
-1). A table row holds 16 signed 16-bit taps, tap j in row bits [16j+15:16j].
ROW_WRITE writes the staged row into the addressed row, and ROW_READ loads the
addressed row into the stage.

Requests that Meet
==================

Two requests can meet on one address or resource in the cases below, and the
outcome of each is fixed. The cases particular to the bridge, such as a reset
during a bridge access, are listed in the Astilbe-TICAL Specification,
section 13.5.

.. list-table::
   :header-rows: 1
   :widths: 37 12 146

   * - Requests
     - Resource
     - Outcome
   * - AXI write and read pending in one cycle
     - AXI slave
     - The write is taken first. The read is accepted after the write response has been taken.
   * - Write followed by a read of the same register
     - register
     - The read returns the written value, because transactions complete in order.
   * - COEF write and boundary swap in one clk_smp cycle
     - active set
     - The write wins for its own field, and every other field takes the estimator's value. A later swap overwrites hand-written values, so software clears SWAP_EN before writing coefficients by hand.
   * - COEF read across a boundary swap
     - active set
     - Each register read returns one field whole, from before or after the swap. Reads of several fields can straddle a swap unless SWAP_EN is clear.
   * - Table or symbol write while the estimator runs
     - symbol stores and tables
     - Refused with SLVERR, nothing written. Accepted only with HOLD set and IDLE high.
   * - HOLD set while the estimator runs
     - estimator and reference generator
     - Updates in flight complete and are written back, and a word in progress completes. No new update or word starts. IDLE rises when both have stopped.
   * - HOLD cleared after a table reload
     - buffer in progress
     - The buffer continues from its next word, with the new tables and the timing phase latched at its start.
   * - State read and write-back of the same word
     - u_cov or u_par
     - The read returns the word as written by every earlier cycle and not by a write in its own cycle, so it returns the word from before that update. The two halves of a word, and the words of one sub-stream, are separate reads and can come from different updates unless HOLD is set and IDLE is high.
   * - State read during a clear sweep
     - u_cov or u_par
     - The read waits until the sweep has ended, 128 clk_est cycles after its start or after the clk_smp reset that holds it has ended. A wait past the bridge time-out is answered SLVERR.
   * - CLEAR while updates are in flight
     - estimator
     - The updates in flight are abandoned, and a sweep writes the cleared state into all 128 words of both memories in 128 clk_est cycles. No update is accepted during the sweep, so nothing from before the clear is written after it.
   * - CLEAR while a set is being formed or offered
     - shadow set
     - A set being formed is abandoned and not offered, and SETS does not change. A set already offered is applied whole at a boundary. TIMING_PHASE keeps the value that it holds at the clear.
   * - Capture and a buffer still owned by the estimator
     - capture buffers
     - Capture writes only a buffer that the estimator has released. An occurrence whose buffer is not free, or which would take the last free buffer without LAST set, is skipped and counted in OVERRUN.
   * - Estimate completed while a set is offered or being formed
     - shadow set
     - The new estimate is marked pending and is processed once the offered set has been acknowledged and the handshake is idle. Several pending estimates count as one. The shadow set does not change while it is offered.
   * - OVERRUN write and a skipped field in one cycle
     - OVERRUN
     - The write wins. The count is cleared, and the skip in that cycle is not counted.
   * - CAP_EN cleared during a field
     - capture
     - The field in progress completes, and no further field starts.
   * - Field table write during capture
     - field entry
     - ENABLE, START and SYM_BASE take effect from the next superframe, because an entry is armed at the last beat of each superframe. The other fields take effect from the entry's next occurrence, which starts SPACING beats after the previous one started, with a sym_addr SYM_INCR above the previous one's. An occurrence in progress keeps the word count and stride that it started with. The cycle from which a write applies, and the outcome of a SPACING that the position count has already passed, are given in the Astilbe-TICAL Specification, section 8.2.

Resets
======

Each domain's reset returns that domain to its reset state, and no port
accepts a transfer while the logic behind it is in reset. A domain that
exchanges data with another sees that domain's reset through a two-flop
synchroniser, which asserts and releases two to three of its own cycles after
the port. clk_cfg sees the clk_smp reset only through the coefficient bank,
whose reset follows a two-flop synchroniser in clk_smp (section 5.1). The
effect of each reset is given below, and the minimum lengths are derived in the
Astilbe-TICAL Specification, section 12.6.

.. list-table::
   :header-rows: 1
   :widths: 8 6 111 129

   * - Reset
     - Minimum
     - Own domain
     - Seen in other domains
   * - rst_smp_n
     - 10 ns
     - The beat count restarts, smp_out_valid is low, the active set returns to the reset values, and capture stops and returns its buffers to the ring.
     - clk_est clears all 16 sub-stream states and drops a set being formed or offered. clk_cfg answers coefficient accesses with SLVERR while the coefficient bank is in reset (section 5.1) and keeps its registers.
   * - rst_est_n
     - 16 ns
     - The estimator, reference generator, post-processing and bridge registers stop and return to their reset values, HOLD is set and the timing phase is 0. A clear sweep follows the release.
     - clk_smp drops a pending set and keeps its active set, and capture stops an occurrence and drains its buffers. clk_cfg sets EST_RESET, answers bridge accesses with SLVERR and drops an outstanding bridge request.
   * - rst_cfg_n
     - 16 ns
     - The AXI slave holds every ready and valid output low, and the local registers return to their reset values.
     - clk_est returns its side of the bridge to idle and abandons an access in progress. HOLD, FORGET_SHIFT and SYM_STEP keep their values.

A reset that ends leaves no handshake level that reads as a new request. The
own domain leaves reset two clk edges after its port reset rises. A beat
offered in the first cycle after that is taken as beat 0, and an AXI
transaction offered while the slave is still in reset waits and is then
accepted normally. A bridge access in the first cycles after rst_est_n is
released is answered SLVERR until EST_RESET has cleared in clk_cfg, two to
three clk_cfg cycles later. The pass-through has no reset and keeps passing
data while any domain is in reset.

Integration Requirements
========================

The block relies on the conditions below, which the chip must meet.

* The converters restart their interleave at sub-stream 0 with their first
  valid beat after the clk_smp domain has left reset, two clk_smp edges after
  rst_smp_n rises. Beats offered before then are dropped.
* clk_cfg comes from the same source as clk_smp, at half its frequency, with
  rising edges aligned.
* frame_strobe comes from the demodulator's frame sync of the same
  polarization and is a single-cycle pulse in clk_smp.
* test_mode and scan_en are low in functional operation, and the tester meets
  the conditions of the Astilbe-TICAL Integration Notes, section 4.
