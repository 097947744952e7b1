Reference Generator
===================

The reference generator (u_ref_gen, clk_est) turns every captured sample into
one update for the estimator. For each sample it finds the symbol position of
the sample, reads a window of 16 known symbols and one row of the pulse and
derivative tables, and forms the reference r_I, r_Q and the derivatives r_I',
r_Q' by four 16-term signed sums, accumulated four taps a pass. The table row
is the nearest one to the sample's position. The generator takes the capture
buffers in ring order and releases each one when its last update has been
accepted.

Buffer Sequence
---------------

The generator waits for the synchronised full flag of the buffer at its ring
pointer, with that buffer's release low and HOLD low. It then latches the
buffer's descriptor, the timing phase T and SYM_STEP, which stay fixed for the
whole buffer. The start position T x SYM_STEP and the word step
2 x STRIDE x SYM_STEP are formed by a shift-and-add multiplier in 16 cycles.
In the same 16 cycles a restoring division forms the reciprocal rec of
SYM_STEP (Symbol Position), one quotient bit a cycle. The words are then
processed in address order, each in two sample times, and the ring pointer
moves on after the last word has been processed. The next buffer can start
while the updates of the previous one are still waiting in the queue.

Each word takes one start cycle and 24 step cycles. The steps of one sample
time are listed below. The buffer word is read in step 0 of the first sample
time and latched in step 1. The four sums add four taps a pass, so each table
row is read four times, once for each pass, and taken into a register at the
macro output.

====  ==============================================================
Step  Action
====  ==============================================================
0     symbol position of the sample, window base, row and delta
1     read the store word holding the first symbol of the window
2     read the next store word
3     select the 16 symbols, read the row for taps 0 to 3
4     read the row for taps 4 to 7, register taps 0 to 3
5     read the row for taps 8 to 11, pair sums of taps 0 to 3
6     read the row for taps 12 to 15, group sum of taps 0 to 3
7     add taps 0 to 3 to the four sums
8     add taps 4 to 7
9     add taps 8 to 11
10    add taps 12 to 15, round the product delta x rec into e
11    round and saturate the sums, write them and e into the update queue
====  ==============================================================

Steps 4 to 10 overlap the passes, each pass moving one stage per step. The
product delta x rec is formed in steps 1 to 9 from the radix-4 digits of rec,
one digit a step. The queue holds four pairs of updates. A word starts only
when at least two pairs are free, so a started word never waits for the
estimator. The first update of a buffer is offered 30 cycles after the
generator sees the synchronised full flag, and at most 33 cycles after the
full flag rises. The generator produces four updates in 25 cycles, which is
less than half the estimator's time for them at EST_MACS = 6, so at every
accepted EST_MACS the estimator sets the rate.

Symbol Position
---------------

Sample u of a buffer counts samples from its first captured beat. Word n holds
samples 2 n STRIDE and 2 n STRIDE + 1, so u = 2 n STRIDE + j with j = 0 or 1.
The symbol position of the sample is t = (u + T) x SYM_STEP, in symbols from
the descriptor's sym_addr. It is computed exactly in Q.32 and kept modulo
2^44, which leaves 12 integer bits, the size of a store. The position is then
rounded to the nearest 1/64 symbol, which gives the integer symbol i and the
table row. delta is the position minus the row's position, in 2^-32 symbol.

.. code-block:: text

   t_fix = ((u << 16) + T) * SYM_STEP              mod 2^44   (T signed Q2.16, SYM_STEP Q0.16)
   t_rnd = t_fix + 2^25                            mod 2^44
   i     = t_rnd[43:32]                            integer symbol, mod 4096
   row   = t_rnd[31:26]                            0 to 63
   base  = (i - 7 + sym_addr) mod 4096
   delta = t_rnd[25:0] - 2^25                      signed, -2^25 to 2^25 - 1

Row r of a table must therefore hold the pulse (or its derivative) for a
fractional offset of r/64 symbol. A negative position wraps to the end of the
store.

The residual e is delta converted to sample times, which is about
delta / SYM_STEP. It uses h, m and rec, formed once a buffer from the latched
SYM_STEP, and e is shared by the I and Q updates of a sample time. The
reference stays that of the row, and each update carries e as the position
residual (upd_residual). The estimator adds it to the delay in its prediction
error (Estimator, Lane Program), which moves the reference to the sample's
exact position.

.. code-block:: text

   h     = index of the highest set bit of SYM_STEP              0 to 15
   m     = SYM_STEP << (15 - h)                                  2^15 to 2^16 - 1
   rec   = floor((2^32 - 1) / m)                                 unsigned, 17 bits
   e     = sat18((delta * rec + 2^(16 + h)) >>> (17 + h))        signed Q1.16, in samples

e is 0 when SYM_STEP is 0. It saturates to -2^17 or 2^17 - 1 (2 samples)
only when SYM_STEP is below 0x0100 (more than 256 samples a symbol), where
half a row is more than 2 samples.

In the model, with both converters at 0.4 of full scale, 0.5 LSB of noise,
FORGET_SHIFT 6, 72 updates of each sub-stream per estimate and sub-stream
delays of 0.30 sample on average with skews of up to 0.06 sample, the timing
phase settles within 0.0005 sample of the mean delay and every lane delay
within 0.0015 sample of its sub-stream's delay (0.0017 sample at SYM_STEP
0x8000). These figures hold from the ninth to the twelfth estimate at each
SYM_STEP tried from 0x2A00 to 0xFF00 (0x2A00, 0x3300, 0x4000, 0x5500, 0x8000
and 0xFF00), over 64 sets of symbols and noise (``model/study/settling.py``,
seeds 0 to 63). At SYM_STEP 0x1000 the derivative per sample time is a
quarter of its size at 0x4000, the delay term's covariance reaches the hold
level (Estimator, Recursion) in every set, and the estimate settles later. T
is within 0.007 sample of the mean delay at the ninth estimate and within
0.002 at the twelfth, and every lane delay within 0.016 sample at the ninth
and 0.0045 at the twelfth.

Window and Sums
---------------

The window holds the 16 symbols base + k, for k from 0 to 15, modulo 4096, from
the store named by the descriptor. Symbol s of the store is bits [2m+1:2m] of
word s >> 4, with m = s mod 16, so a window spans two store words unless base
is a multiple of 16. Bit 0 of a symbol is the sign of I and bit 1 the sign of
Q (0 is +1, 1 is -1). Tap k of a row is bits [16k+15:16k], a signed Q1.14
value. The four outputs are formed as below, with h the pulse row and g the
derivative row.

.. code-block:: text

   S_RI = sum over k of  sI(k) h(k)        S_DI = sum over k of  sI(k) g(k)
   S_RQ = sum over k of  sQ(k) h(k)        S_DQ = sum over k of  sQ(k) g(k)
   r    = sat16((S + 2) >>> 2)             Q3.12, range [-8, 8)

The sums are exact (21 bits). The result rounds half up and saturates to
-32768 and 32767.

Updates
-------

Each sample time gives two updates, one for the I sample and one for the Q
sample taken at that time, with the same reference values and residual. The
updates of a word are issued in the order below, where p is the beat phase
from the word's tag.

=====  ========  ===============  ==========  =================
Order  Position  Sample           upd_sub     upd_y (word bits)
=====  ========  ===============  ==========  =================
1      0         I sample 2n      2p          [11:0]
2      2         Q sample 2n      8 + 2p      [35:24]
3      1         I sample 2n + 1  2p + 1      [23:12]
4      3         Q sample 2n + 1  9 + 2p      [47:36]
=====  ========  ===============  ==========  =================

The update stream is a valid and ready handshake. An update is transferred in
a cycle with upd_valid and upd_ready both high, and upd_valid stays high with
the same update until then. upd_last marks the last update of a buffer whose
descriptor has LAST. The buffer is released in the cycle after its last update
is transferred, and release falls once the synchronised full flag is low.

HOLD and Resets
---------------

While HOLD is high no buffer and no word starts. A word already started
completes both of its sample times, which takes at most 24 cycles, and busy
is low from then on. busy is high exactly while a word is in progress, and only
then does the generator drive the read ports of the buffers, stores and
tables. Updates already in the queue stay offered while HOLD is high. When
HOLD falls the generator continues with the next word of the same buffer, with
the T and SYM_STEP latched at the buffer's start.

The stores and tables are shared with the configuration bridge. Their
wrappers (sym_store, pulse_table) pass the bridge's port when host_sel is high
and the generator's port when it is low. host_sel must be high only while HOLD
is high and busy is low, which is when the bridge is allowed to access them.

A clk_smp reset, seen through smp_in_reset, and the generator's own reset
abandon the buffer in progress, empty the queue, set every release low and
return the ring pointer to 0. Nothing is released, because the capture unit
frees its buffers itself in either case. upd_valid is low from the first cycle
of the reset.

Ports
-----

The reference generator has the ports below, all synchronous to clk_est
except cap_full and cap_desc, which come from clk_smp. cap_full is synchronised
inside, and cap_desc and the buffer contents are stable while it is high.

=============  ===  ======  ==================================================
Port           Dir  Width   Function
=============  ===  ======  ==================================================
clk            in   1       clk_est
rst_n          in   1       synchronous reset, active low
smp_in_reset   in   1       clk_smp reset, synchronised into clk_est
hold           in   1       EST_CTRL HOLD
timing_phase   in   18      timing phase T, signed Q2.16
sym_step       in   16      SYM_STEP, unsigned Q0.16
busy           out  1       a word is in progress
cap_desc       in   4 x 56  descriptors from the capture unit
cap_rdata      in   4 x 64  read data of the four capture buffers
cap_full       in   4       full flags from the capture unit
cap_release    out  4       release, one per buffer
cap_ren        out  4       read enable, one per buffer
cap_raddr      out  7       read address, shared by the four buffers
sym0_ce        out  1       read enable of symbol store 0
sym1_ce        out  1       read enable of symbol store 1
sym_addr       out  8       read address, shared by both stores
sym0_rdata     in   32      read data of symbol store 0
sym1_rdata     in   32      read data of symbol store 1
table_ce       out  1       read enable of both tables
table_addr     out  6       row, shared by both tables
pulse_rdata    in   256     pulse row
deriv_rdata    in   256     derivative row
upd_valid      out  1       update offered
upd_ready      in   1       update accepted
upd_sub        out  4       sub-stream
upd_y          out  12      captured sample, two's complement
upd_ri         out  16      r_I, signed Q3.12
upd_rq         out  16      r_Q, signed Q3.12
upd_di         out  16      r_I', signed Q3.12
upd_dq         out  16      r_Q', signed Q3.12
upd_residual   out  18      position residual e, signed Q1.16 (samples)
upd_last       out  1       last update of a LAST field
=============  ===  ======  ==================================================

The sym_store and pulse_table wrappers have the ports below. Every access
takes one cycle and read data follows one cycle after ce. A write is made only
from the bridge side, when host_sel, host_ce and host_we are all high.

===========  ===  =============  ==========================================
Port         Dir  Width          Function
===========  ===  =============  ==========================================
clk          in   1              clk_est
host_sel     in   1              1 gives the port to the bridge
ref_ce       in   1              generator read enable
ref_addr     in   8 (table: 6)   generator address
host_ce      in   1              bridge access enable
host_we      in   1              bridge write
host_addr    in   8 (table: 6)   bridge address
host_wdata   in   32 (256)       bridge write data
rdata        out  32 (256)       read data, to both sides
===========  ===  =============  ==========================================
