Estimator
=========

The estimator (u_rls_est, clk_est) runs one exponentially weighted recursive
least-squares update for every record of the update stream from the reference
generator. Each of the 16 sub-streams has its own state, held in two 128x64
register files behind rls_state wrappers: u_cov holds the covariance and u_par
the parameters and statistics. The estimator is built from EST_MACS / 2
identical lanes. A lane contains two multiply-accumulators (MACs) and the
registers of one update, and runs one update at a time through a fixed
program of 38 cycles. One reciprocal unit and one pair of write-back channels
serve all lanes, because the lanes start at fixed slots that keep their uses
of these units apart.

Recursion
---------

An update of sub-stream s takes the sample y, the reference r_I, r_Q, its
derivative d_I, d_Q and the position residual e_res of the sample (Reference
Generator, Symbol Position). The regressor is x = [r_I, r_Q, 1, r'] with
r' = a d_I + b d_Q, formed from the sub-stream's current a and b. The estimate
is theta = [a, b, c, d]. With k = FORGET_SHIFT the forgetting factor is
lambda = 1/(1 + 2^-k), so dividing by lambda is a shift and an add.

The stored covariance is Pn = 2^k P / lambda, where P is the covariance of the
textbook recursion. This scaling keeps Pn near the inverse of the regressor's
correlation matrix for every k, and the reciprocal sees 2^k + x'Pn x, which is
never below 1. Over a short memory the weighted correlation of a weak
regressor can fall far below its mean, and Pn then rises far above it. The
growth hold below keeps Pn inside its format in that case, so one fixed-point
format serves the whole range of FORGET_SHIFT. The update is

.. code-block:: text

   pi    = Pn x
   w     = 2^k + x' Pn x
   inv   = 2^k / w
   g     = pi * inv
   e     = y - theta' x - e_res r'
   theta = theta + g e 2^-k
   Pn    = (Pn - g pi' 2^-k) (1 + 2^-k)

An update whose Pn, as read, has a diagonal term at or above the hold level
holds the growth and writes Pn - g pi' 2^-k. The hold level is 512 - 2^(9-k)
for k from 1 up and 192 for k = 0. An update that holds the growth runs with
lambda = 1, so Pn stays the inverse of a weighted correlation, with a longer
memory in the direction that lacks excitation, and it can only shrink. The
growth of a diagonal term below the level stays below 512, so no term of a
positive definite Pn leaves its format. At k = 0 a term near 512 could
saturate the 24-bit sums of the next update (v in particular), and the
downdate would then leave Pn indefinite, so the level is lower there.

Pn is symmetric and its 10 upper terms are stored. Because r' is known only
after the first two multiplies, Pn x is split into partial sums without the
delay term and a delay term added later.

.. code-block:: text

   q_i = Pn_i2 + Pn_i0 r_I + Pn_i1 r_Q            i = 0..3
   v   = 2 q_3 + Pn_33 r'
   s   = q_2 + q_0 r_I + q_1 r_Q + v r'            (s = x' Pn x)
   pi_i = q_i + Pn_i3 r'

An update takes 39 multiplies on the MACs: 2 for r', 8 for q, 1 for v, 3 for
s, 4 for pi, 3 for e, 4 for g, 10 for the covariance and 4 for theta. The
reciprocal unit adds two short multiplies of its own.

A change of FORGET_SHIFT takes effect at the next update. Because Pn is stored
scaled by 2^k, the change also rescales the effective covariance by the same
power of two, which suits the new memory length.

Number Formats
--------------

Every MAC multiplies two 24-bit signed operands into a 48-bit accumulator. A
value taken from an accumulator for use as an operand is shifted right
arithmetically (rounding toward minus infinity) and saturated to 24 bits. No
other rounding is applied. The formats are given below (F is the number of
fraction bits).

===================  =======  ========  =====================================
Quantity             Width    Format    Note
===================  =======  ========  =====================================
y                    12       F11       sample as a fraction of full scale
r_I, r_Q, d_I, d_Q   16       Q3.12     from the reference generator
theta (stored)       32       Q4.28     operand is theta >>> 8 (F20)
Pn (stored)          32       Q10.22    operand is Pn >>> 8 (F14)
r'                   24       F12       accumulator >>> 20
e_res                18       F16       position residual in samples
d_op                 24       F20       d + e_res, operand of d in e
q, v, pi, g          24       F13       accumulator >>> 13, >>> 13, >>> 22
e                    24       F21       accumulator >>> 11
s                    48       F25       accumulator, to the reciprocal
inv                  24       F22       0 < inv <= 1
===================  =======  ========  =====================================

The parameters are in units of full scale, so a and b are the converter level
(full scale) per reference unit and c is the offset in full scale. The offset
in ADC LSB is 2048 c. The derivative tables must hold the derivative with
respect to sample time, so d comes out in samples.

The write-back forms each new term from its 48-bit product without an
intermediate rounding. For the covariance, t = Pn - (g_i pi_j >>> (4 + k)) and
the new term is sat32(t + (t >>> k)), or sat32(t) when the update holds the
growth. For the parameters, the new term is
sat32(theta + (g_i e >>> (6 + k))).

Fixed-Point Study
-----------------

The formats were chosen with the model (tical_model.rls) on a synthetic case
with known parameters. Sixteen sub-streams see a raised-cosine QPSK reference
(roll-off 0.35, four samples per symbol) at an amplitude of 0.45 full scale
per reference unit (plus or minus 3% per sub-stream), a carrier phase of 0.3
rad, offsets up to 0.004 full scale, delays up to 0.1 sample and white noise
of 1 ADC LSB rms. The fixed-point model and a double-precision run of the
same recursion were fed the same records, with Pn starting at 16 I. The
largest differences over the 16 sub-streams are listed below.

=================================  ========  ========  ==========  =========
Run                                a         b         c (FS)      d (smp)
=================================  ========  ========  ==========  =========
k = 6, 4000 samples, to float      9.2e-7    1.0e-6    1.1e-5      2.0e-6
k = 6, 4000 samples, to truth      1.9e-4    4.0e-4    1.1e-4      1.0e-3
k = 10, 12000 samples, to float    9.6e-7    9.3e-7    1.0e-5      2.1e-6
=================================  ========  ========  ==========  =========

The fixed-point error is two orders of magnitude below the error that the
noise leaves in the float result, so the formats do not limit the estimate.
The offset carries the largest fixed-point error (0.02 ADC LSB), from the
floor of e. In the same runs the operands used at most 33% of their range
(e) and Pn stayed below 48.

The study script (``model/study/fixed_point.py``) repeats the comparison at
every FORGET_SHIFT from 0 to 15, at SYM_STEP 0x1000, 0x2A00, 0x4000, 0x8000
and 0xFF00 (the range of Reference Generator, Symbol Position), and at levels
from 0.13 to 0.45 full scale per reference unit, with the growth hold in the
fixed-point and the float run alike. Its recursion part (``fixed_point.py rls
--seeds 3 --levels 0.13,0.45``, 4,000 samples up to k = 6 and 12,000 above)
gives the largest differences below, over the 16 sub-streams and the ten
points of each k. Pn max is the largest term written, Saturated counts the
terms written at the limit of Q10.22, and Held is the share of updates that
held the growth.

==  ==========  =======  =======  ==========  =======  =======  ======  =========  ======
k   Float a, b  Float c  Float d  Truth a, b  Truth c  Truth d  Pn max  Saturated  Held %
==  ==========  =======  =======  ==========  =======  =======  ======  =========  ======
0   4.8e-05     3.9e-05  4.6e-04  6.3e-03     3.5e-03  1.2e-02  383.7   0          38.0
1   1.9e-05     2.1e-05  1.5e-03  6.4e-03     1.4e-03  8.7e-03  383.8   0          29.4
2   1.2e-05     1.4e-05  3.3e-04  6.5e-03     8.4e-04  8.0e-03  480.0   0          21.6
3   5.4e-06     1.4e-05  1.2e-04  6.1e-03     7.7e-04  5.8e-03  504.0   0          17.5
4   2.6e-06     1.3e-05  5.3e-05  5.5e-03     6.7e-04  6.8e-03  510.0   0          14.2
5   2.0e-06     1.2e-05  2.5e-05  5.2e-03     5.7e-04  2.7e-02  511.5   0          11.0
6   1.6e-06     1.1e-05  2.0e-05  5.0e-03     7.5e-04  5.5e-02  511.9   0          6.9
7   1.2e-06     1.1e-05  1.7e-05  5.0e-03     2.7e-04  4.1e-02  512.0   0          9.0
8   7.4e-07     1.0e-05  5.7e-06  4.9e-03     2.0e-04  6.6e-02  512.0   0          4.3
9   7.5e-07     1.0e-05  8.0e-06  4.0e-03     2.9e-04  8.3e-02  280.5   0          0.0
10  1.2e-06     1.1e-05  6.1e-06  2.0e-02     1.5e-03  8.6e-02  67.5    0          0.0
11  1.3e-06     1.0e-05  7.4e-06  5.9e-02     4.4e-03  9.2e-02  32.7    0          0.0
12  1.3e-06     8.8e-06  4.2e-06  1.3e-01     9.3e-03  9.9e-02  22.8    0          0.0
13  1.6e-06     6.9e-06  3.4e-06  2.4e-01     1.5e-02  1.0e-01  19.0    0          0.0
14  3.2e-06     5.2e-06  3.7e-06  3.9e-01     2.0e-02  1.1e-01  17.4    0          0.0
15  4.8e-06     3.8e-06  3.0e-06  5.5e-01     2.1e-02  1.0e-01  16.7    0          0.0
==  ==========  =======  =======  ==========  =======  =======  ======  =========  ======

No term saturates at any k (512.0 is a term just below the limit, rounded).
From k = 9 up the runs last only a few memories of 2^k + 1 updates, and from
k = 10 up a and b still carry part of their start values, so the error
against the truth grows there.

The calibration case runs the whole chain (tical_model.system). Both symbol
stores hold raised-cosine QPSK, the converters are at the level under test
(plus or minus 3% per sub-stream) with a carrier phase of 0.3 rad, offsets up
to 0.004 full scale and 0.5 ADC LSB of noise, and the sub-stream delays are
0.34 sample plus skews of up to 0.03 sample. SF_LEN is 59999 and EST_MACS 2.
Entry 0 takes four 64-word occurrences at SPACING 12672 from position 0 and
entry 1 a 32-word LAST field at position 50816, so an estimate has 72 updates
of each sub-stream. ``fixed_point.py case`` runs it at every k, the five
rates, levels of 0.13, 0.2, 0.3 and 0.45 full scale and seeds 0 to 7, with
ten estimates a run (2,560 runs, 47 minutes on four processes). A run in
which the hold acted is repeated with the recursion in double precision,
without the hold and without saturation (the exact chain). The table below
gives, for each k, the largest timing-phase error against the mean delay
over the ten estimates (Worst T) and over the sixth to tenth (Settled T),
Settled T of the exact chain (Exact T), the largest lane skew and gain
errors at the tenth estimate, and the runs whose Settled T is above 0.005
sample (Runs off).

==  ====  =======  =========  =======  ======  ======  ======  =========  =========  ========  ======
k   Runs  Worst T  Settled T  Exact T  Skew    Gain    Pn max  Saturated  Runs sat.  Runs off  Held %
==  ====  =======  =========  =======  ======  ======  ======  =========  =========  ========  ======
0   160   0.0710   0.0014     0.0051   0.0093  0.0080  383.9   0          0          0         37.8
1   160   0.0854   0.0012     0.0038   0.0078  0.0046  384.0   0          0          0         28.7
2   160   0.1447   0.0014     0.0026   0.0077  0.0028  480.0   0          0          0         20.4
3   160   0.2325   0.0135     0.0014   0.0080  0.0024  504.0   0          0          3         16.6
4   160   0.2966   0.0617     0.0009   0.0171  0.0024  510.0   0          0          10        14.1
5   160   0.3326   0.1535     0.0011   0.0351  0.0022  511.5   0          0          17        11.9
6   160   0.3379   0.2478     0.1229   0.0371  0.0020  511.9   0          0          76        9.0
7   160   0.3396   0.3180     0.3180   0.0373  0.0087  512.0   0          0          160       4.1
8   160   0.3402   0.3355     -        0.0510  0.0581  253.7   0          0          160       0.0
9   160   0.3404   0.3385     -        0.0526  0.0946  64.0    0          0          160       0.0
10  160   0.3402   0.3395     -        0.0600  0.1131  31.9    0          0          160       0.0
11  160   0.3436   0.3399     -        0.0662  0.1489  22.5    0          0          160       0.0
12  160   0.3460   0.3400     -        0.0670  0.1587  18.9    0          0          160       0.0
13  160   0.3473   0.3431     -        0.0655  0.1426  17.4    0          0          160       0.0
14  160   0.3477   0.3475     -        0.0633  0.1122  16.7    0          0          160       0.0
15  160   0.3483   0.3483     -        0.0577  0.0840  16.3    0          0          160       0.0
==  ====  =======  =========  =======  ======  ======  ======  =========  =========  ========  ======

No term saturated in any run. Where the hold acts, the estimate follows the
exact chain within 0.005 sample, except at SYM_STEP 0x1000 and levels up to
0.3 full scale from k = 3 to 6, and at 0x2A00 and 0.13 full scale at k = 6.
There r' is small, and the exact chain takes Pn to between 1,500 and 37,000,
beyond Q10.22. The hold keeps Pn below 512, so the delay estimate converges
more slowly, and Settled T is up to 0.0135, 0.0617, 0.1535 and 0.2478 sample
at k = 3 to 6 against 0.0005 to 0.1229 in the exact chain. From k = 7 up no
run has settled by the sixth estimate in either chain, because the start
value Pn = 16 I still outweighs 72 updates an estimate, so those rows describe
the start-up and not the formats. An earlier version of the script, whose
printed rows the present one reproduces, ran the model without the hold
(k = 0 to 4, seeds 0 to 3, 80 runs of each k) and found saturated terms in
76, 63, 47, 37 and 28 of the runs and a Settled T above 0.005 sample in 76,
57, 28, 6 and 4 of them.

The grid leaves out other seeds, SYM_STEP below 0x1000, EST_MACS 4 and 6,
other carrier phases, delays and noise levels, a change of FORGET_SHIFT
between estimates and more than ten estimates. It runs the model only, and
the testbench's vectors hold the RTL to the model.

Lane Program
------------

A lane runs the program below for every update. Cycle 0 is the cycle after the
update is accepted. A MAC operation issued in cycle t has its result in the
accumulator at the end of cycle t + 2, and the value taken from it can be used
by an operation issued in cycle t + 4. A memory read issued in cycle t can be
used from cycle t + 2. An operation listed with a preload starts a new
accumulation from that value, and a negated product is subtracted. A stored
term is preloaded whole, as its 32-bit word aligned to the product (Pn << 4,
c << 4).

=====  ==================================  ==================================  ===========================
Cycle  MAC 0                               MAC 1                               Memories
=====  ==================================  ==================================  ===========================
0                                                                              read cov 4, par 0
1                                                                              read cov 1, par 1
2      a d_I                                                                   read cov 3, par 2
3      + b d_Q (r')                        Pn_23 + Pn_03 r_I                   read cov 2
4      Pn_22 + Pn_02 r_I                   + Pn_13 r_Q (q_3)                   read cov 0
5      + Pn_12 r_Q (q_2)                   Pn_12 + Pn_11 r_Q
6      Pn_02 + Pn_00 r_I                   + Pn_01 r_I (q_1)
7      + Pn_01 r_Q (q_0)
8                                          2 q_3 + Pn_33 r' (v)
9                                          y - c - a r_I
10     q_2 + q_1 r_Q                       - b r_Q
11     + q_0 r_I                           - (d + e_res) r' (e)
12     + v r' (s)                          q_0 + Pn_03 r' (pi_0)
13                                         q_1 + Pn_13 r' (pi_1)
14                                         q_2 + Pn_23 r' (pi_2)
15     reciprocal stage 1                  q_3 + Pn_33 r' (pi_3)
16-20  reciprocal stages 2 to 6
21     pi_0 inv (g_0)                      pi_1 inv (g_1)
22     pi_2 inv (g_2)                      pi_3 inv (g_3)
25     g_0 pi_0                            g_0 pi_1
26     g_0 pi_2                            g_0 pi_3
27     g_1 pi_1                            g_1 pi_2
28     g_1 pi_3                            g_2 pi_2
29     g_2 pi_3                            g_3 pi_3
30     g_0 e                               g_1 e
31     g_2 e                               g_3 e                               write cov 0
32                                                                             write cov 1
33                                                                             write cov 2
34                                                                             write cov 3
35                                                                             write cov 4, par 2
36                                                                             write par 0
37                                                                             write par 1
=====  ==================================  ==================================  ===========================

The operand of d in cycle 11 is d_op = sat24((theta_d >>> 8) + (e_res <<< 4)),
where theta_d is the stored Q4.28 word of d, so the residual is aligned to the
F20 operand. The sum is registered in cycle 6 and saturated in place in cycle
7. Every other use of d (its write-back, the phase adjustment and the
parameter reads) takes the stored word.

The product of MAC 0 and of MAC 1 in each of cycles 25 to 31 goes to one of
the two write-back channels, which take three cycles (shift, add and growth
with saturation). The two terms of one memory word are therefore written six
cycles after their multiplies. A lane uses the channels in cycles 28 to 34
only. The lane compares bits 31 to 16 of the diagonal terms that it read with
the hold level of its FORGET_SHIFT, and a channel applies the hold in its
second stage, in cycles 29 to 33 for the covariance terms, while the lane's
window still selects it.

The reciprocal unit takes s from the accumulator of MAC 0 of the lane in
cycle 15 and holds that lane selected until another lane reaches cycle 15, so
its output is valid in cycles 21 and 22. It has six registered stages. Stage 1 adds 2^(25+k) to s (a negative s counts as 0).
Stage 2 finds the leading one of the 42-bit sum and normalises it to a 16-bit
mantissa m in [1, 2). Stage 3 looks up a 10-bit seed y0 = 1024 / (1 + (i +
0.5) / 64), rounded, in a 64-entry table indexed by the six bits after the
leading one. Stage 4 forms t = m y0. Stage 5 forms the two partial products of
y1 = y0 (2 - t) for the upper and lower five bits of y0, using the ones'
complement of t for 2 - t, and stage 6 adds them (one Newton step) and shifts
y1 right by the exponent of the sum less 25 + k. The seed is good to 7.5 bits and
the step to better than 2^-13 relative, which the model checks against exact
division.

Lanes and Throughput
--------------------

The lanes share the memory ports, so each lane starts its updates at its own
fixed slot of a 38-cycle frame. Lane j of L = EST_MACS / 2 lanes accepts an
update only in frame cycle floor(38 j / L), and its program never overlaps its
next start. With these offsets no two lanes use the same memory port, the
reciprocal input or the write-back channels in the same cycle. An update therefore completes 38 cycles after it is accepted at
every EST_MACS, and the issue interval is 38 / L cycles on average. The figures
for each accepted value are given below.

========  =====  ==========  ===================  =======  ==========  =========
EST_MACS  Lanes  Lane slots  Mean issue interval  Latency  MAC cycles  In flight
========  =====  ==========  ===================  =======  ==========  =========
2         1      0           38 cycles            38       76          1
4         2      0, 19       19 cycles            38       76          2
6         3      0, 12, 25   12.7 cycles          38       76          3
========  =====  ==========  ===================  =======  ==========  =========

MAC cycles is the mean issue interval times EST_MACS, which must not exceed 80.
The odd values 3 and 5 are not accepted. A lane of two MACs needs 38 cycles,
so an odd MAC would have to form a lane on its own, whose 39 multiplies take
more than 40 cycles. A lane of three MACs would need an issue interval below
26.7 cycles at EST_MACS = 3, less than its own latency. The package parameter
EST_MACS must therefore be 2, 4 or 6, and elaboration stops on any other
value.

Update latency is the number of cycles from the first covariance read of an
update to its last write, inclusive. It is 38 by construction for every
update. At the ports it is the distance from the cycle in which an update is
accepted (upd_valid and upd_ready high) to the cycle in which upd_done is
high for it. Updates complete in the order in which they are accepted, so a
queue of four accept times pairs every completion with its start. The worst
latency since reset, CLEAR or a clk_smp reset is held in the register
EST_LATENCY, which the testbench reads at the end of each run, and the
interval between completions follows from the UPDATES register.

Issue Rules
-----------

upd_ready is high in a cycle when a lane slot is due, HOLD is low, no clear
sweep, parameter hold or phase adjustment is in progress, and upd_sub differs
from the sub-stream of every update in flight. The last rule is the interlock.
Because of it upd_ready depends on upd_sub in the same cycle, so upd_sub must
come from a register and stay stable while upd_valid is high.
An update whose sub-stream is still in flight waits for the next slot after
that update has been written back. The reference generator presents the four
samples of a beat in the order I 2n, Q 2n, I 2n+1, Q 2n+1 and successive
captured beats have different beat phases, so the interlock stalls only at
field edges and capture gaps.

When HOLD is set, updates in flight finish and no new update is accepted. The
estimator is idle when no update is in flight and no clear sweep, parameter
read or phase adjustment is in progress.

State Memories
--------------

Each sub-stream owns eight words of each memory, at addresses 8s to 8s + 7.
The covariance words are listed below. Terms are 32-bit Q10.22, and Pn_ij is
the term in row i and column j.

==========  ============  =============
Word        Bits [31:0]   Bits [63:32]
==========  ============  =============
8s          Pn_00         Pn_01
8s + 1      Pn_02         Pn_03
8s + 2      Pn_11         Pn_12
8s + 3      Pn_13         Pn_22
8s + 4      Pn_23         Pn_33
8s + 5..7   0             0
==========  ============  =============

The parameter words are listed below. The parameters are 32-bit Q4.28. The
update count of a sub-stream wraps, and the last error is e of the latest
update in F21, sign-extended to 32 bits.

==========  ==================  ===================
Word        Bits [31:0]         Bits [63:32]
==========  ==================  ===================
8s          a                   b
8s + 1      c                   d
8s + 2      update count        last error e
8s + 3..7   0                   0
==========  ==================  ===================

A cleared sub-stream has Pn = P0 I with P0 = 16.0 (EST_P0 in tical_pkg),
theta = [1, 0, 0, 0] for sub-streams 0 to 7 and [0, 1, 0, 0] for sub-streams
8 to 15, a count of 0 and an error of 0.

Clear and Reset
---------------

A clear sweep writes the cleared values into all 128 words of both memories,
one word a cycle, and takes 128 cycles. It is started by rst_est_n, by a CLEAR
pulse and by smp_in_reset (the clk_smp reset seen through a synchroniser). A
CLEAR pulse or smp_in_reset also abandons every update in flight and drops a
parameter read or phase adjustment in progress, and the sweep writes word 0 in
the next cycle. Nothing from before the pulse is therefore written after the
sweep starts. The post-processing unit abandons its sequence in the same cycle
(Coefficient Post-processing section). While smp_in_reset is high the sweep
restarts from word 0 in every cycle, so the states are cleared in full after
it falls. No update, state read, parameter read or phase adjustment is
accepted during a sweep.

State Reads
-----------

The bridge reads one word of state at a time. rd_addr 0 to 127 selects u_par
word rd_addr and 128 to 255 selects u_cov word rd_addr - 128. A read is taken
in a cycle in which rd_req is high and no read is outstanding, up to and
including the cycle of its rd_ack. rd_req and rd_addr must be held until
rd_ack, which is high for one cycle with rd_data, and rd_req must be low in
the next cycle unless a further read is wanted. The read is made in the first
cycle in which the lanes leave the read port free and no sweep is running, and
rd_ack follows two cycles later. The word returned is the memory content
in that cycle. It includes every write of an earlier cycle and excludes a
write in the same cycle, so a read that meets the write-back of its own word
returns the word from before that update. The words of one sub-stream are
written over several cycles, so successive reads of one sub-stream can see
different updates.

Parameter Reads and Phase Adjustment
------------------------------------

The post-processing unit reads parameters under par_hold. While par_hold is
high no update is accepted, and parameter reads and the phase adjustment wait
until no update is in flight. A parameter read follows the rules of a state
read, with par_req, par_sub, and par_ack, and returns a, b, c and d of
sub-stream par_sub.

Each read takes four cycles from the cycle in which it is taken to par_ack.
A phase adjustment starts when adj_valid is high under the same conditions.
It subtracts adj_value (19-bit signed Q3.16) shifted left by 12 from d of all
16 sub-streams, with saturation to 32 bits, by reading and rewriting word 8s+1
of each sub-stream (only bits [63:32] are written). adj_done is high for one
cycle, 19 cycles after the cycle in which the adjustment is taken and one
cycle after the last word has been written. adj_valid and par_req are held
until their acknowledge and must be low in the cycle after it.

Ports
-----

The ports of rls_est are listed below. All are synchronous to clk_est. The
memory ports connect to the two rls_state instances at the top level.

==========================  =====  =====  ==================================================
Port                        Dir    Width  Function
==========================  =====  =====  ==================================================
clk                         in     1      clk_est
rst_n                       in     1      clk_est reset, synchronous, active low
hold                        in     1      EST_CTRL.HOLD
clear                       in     1      EST_CTRL.CLEAR write, one-cycle pulse
forget_shift                in     4      EST_CTRL.FORGET_SHIFT
smp_in_reset                in     1      clk_smp reset seen in clk_est
upd_valid                   in     1      update offered
upd_ready                   out    1      update accepted when both are high
upd_sub                     in     4      sub-stream
upd_y                       in     12     sample, signed
upd_ri, upd_rq              in     16     reference, signed Q3.12
upd_di, upd_dq              in     16     reference derivative, signed Q3.12
upd_residual                in     18     position residual e_res, signed Q1.16 (samples)
upd_last                    in     1      last update of the estimate
rd_req                      in     1      state read request
rd_addr                     in     8      state word
rd_ack                      out    1      state read done
rd_data                     out    64     state word read
par_hold                    in     1      hold updates for parameter reads
par_req                     in     1      parameter read request
par_sub                     in     4      sub-stream
par_ack                     out    1      parameter read done
par_a, par_b, par_c, par_d  out    32     parameters, signed Q4.28
adj_valid                   in     1      phase adjustment request
adj_value                   in     19     amount subtracted from d, signed Q3.16
adj_done                    out    1      phase adjustment done
idle                        out    1      no update in flight and no access in progress
update_count                out    32     updates written back, wrapping
upd_done                    out    1      an update has been written back
last_done                   out    1      the update carrying upd_last has been written back
cov_wen, par_wen            out    1      write enable
cov_waddr, par_waddr        out    7      write address
cov_wdata, par_wdata        out    64     write data
cov_wmask, par_wmask        out    64     write mask
cov_ren, par_ren            out    1      read enable
cov_raddr, par_raddr        out    7      read address
cov_rdata, par_rdata        in     64     read data
==========================  =====  =====  ==================================================

The cov ports connect to u_cov and the par ports to u_par.

update_count, upd_done and last_done change in the cycle of the last write of
an update. The update count is cleared by rst_est_n only.
