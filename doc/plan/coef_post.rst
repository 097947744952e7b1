Coefficient Post-processing
===========================

The post-processing unit (u_coef_post, clk_est) turns the 16 parameter sets of
the estimator into a coefficient set for the lanes, holds the timing phase T
and offers the set to the coefficient bank. It runs once for each estimate,
after the update carrying upd_last has been written back (last_done). Its
arithmetic is sequential (bit-serial multiply, divide and square root),
because it runs once a superframe.

Arithmetic
----------

The parameters a, b, c and d of sub-stream s are read in Q4.28 (Estimator
section). The coefficient set is formed as follows, where >>> is an
arithmetic right shift and sat(n) saturates to n bits signed.

.. code-block:: text

   D_s      = T + (d >>> 12)                        total delay, Q2.16
   T'       = sat18((D_0 + ... + D_15) >>> 4)       new timing phase
   delay_s  = sat18(D_s)                            lane delay, Q2.16
   offset_s = sat16((c + 2^12) >>> 13)              16 c in ADC LSB, Q12.4
   G_s      = (a >>> 12)^2 + (b >>> 12)^2           level squared, F32
   S        = sum of G over the converter of s      sub-streams 0-7 or 8-15
   N_s      = floor(S 2^25 / G_s)                   mean level ratio, F28
   gain_s   = floor(sqrt(N_s))                      Q2.14

The gain is 0x7FFF when G_s is 0 or N_s is 2^30 or more (a ratio of 4 or
more). The lane delay is the total delay itself, which equals the new timing
phase plus the skew D_s - T'. The common gain of a converter is left to the
demodulator, so the gains of one converter equalise its sub-streams to their
mean power.

Timing Phase
------------

The held timing phase T is an 18-bit signed Q2.16 register, read by the
reference generator and by the bridge (TIMING_PHASE). Its reset value is 0.
When T' is formed, every stored d is reduced by T' - T through the phase
adjustment of the estimator, and T takes the value T'. The total delay T + d
of each sub-stream is therefore unchanged by the adjustment, and the next
estimate measures only the residual against the new reference. Because the
mean is taken over the total delays and not over the residuals, the timing
phase does not halve or oscillate. With every sub-stream sampling 0.40 sample
late (SYM_STEP 0x4000, converters at 0.4 of full scale with 0.5 LSB of
noise, FORGET_SHIFT 6, 72 updates of each sub-stream per estimate), the model
gives T = 0.173, 0.292, 0.358, 0.385, 0.395, 0.398, 0.399 and 0.400 after the
first eight estimates and stays within 0.0003 sample of 0.40 up to the
twelfth. A mean over the residuals alone alternates between about 0.15 and
0.25.

Sequence
--------

A last_done pulse marks an estimate as pending. A pending estimate starts when
set_req is low and the synchronised set_ack is low, so the shadow set is only
written while no transfer is in progress. The unit then raises par_hold,
which stops new updates, and takes the steps below.

1. For each sub-stream in order 0 to 15, read the parameters, write delay_s
   and offset_s into the shadow set, and add D_s and G_s to the sums.
2. Form T', request the phase adjustment of T' - T and wait for adj_done.
   T takes the value T'.
3. For each sub-stream in order 0 to 15, read the parameters again, form G_s,
   N_s and gain_s, and write gain_s into the shadow set.
4. Drop par_hold, raise set_req and increment the set count.

Both passes read the same parameters, because no update runs under par_hold
and the adjustment changes only d. The squares of a and b and their sum take
22 cycles, the division 30 and the square root 17. With the parameter read
and adjustment timing of the Estimator section, the whole sequence takes
about 1,670 clk_est cycles (2.1 µs) from last_done to set_req when no update
is in flight. The unit testbench, whose estimator model answers each request
one cycle sooner, measures 1,639 cycles. This is the post-processing time P of the last-field
budget in the Capture section. A
last_done during the sequence marks the next estimate as pending.

The shadow registers have no reset and change only in steps 1 and 3. The
coefficient bank copies the set while set_req is high and then raises
set_ack. set_req falls when the synchronised set_ack is high, and the next
estimate waits until it is low again. set_pending is high while set_req is
high.

The clk_smp reset seen in clk_est (smp_in_reset) abandons the sequence and
drops set_req, par_hold, par_req and adj_valid and the pending flag. A CLEAR
pulse (clear) abandons the sequence in the same way but leaves set_req alone,
so a set already offered is taken whole by the coefficient bank and no set is
offered from an abandoned sequence. In both cases the timing phase keeps the
value that it holds, because the estimator then clears every d to 0 and
D_s = T describes the same total delay.

Shadow Set
----------

The shadow set is one flat vector of 16 x 50 bits. Sub-stream s occupies bits
[50s+49:50s], laid out as below.

=========  ======  =========
Bits       Field   Format
=========  ======  =========
[15:0]     gain    Q2.14
[31:16]    offset  Q12.4
[49:32]    delay   Q2.16
=========  ======  =========

Ports
-----

The ports of coef_post are listed below. All are synchronous to clk_est
except set_ack, which comes from clk_smp and is synchronised inside by a
sync_2ff instance.

===============  =====  =====  ==============================================
Port             Dir    Width  Function
===============  =====  =====  ==============================================
clk              in     1      clk_est
rst_n            in     1      clk_est reset, synchronous, active low
smp_in_reset     in     1      clk_smp reset seen in clk_est
clear            in     1      EST_CTRL.CLEAR write, one-cycle pulse
last_done        in     1      estimate complete, from rls_est
par_hold         out    1      hold updates for parameter reads
par_req          out    1      parameter read request
par_sub          out    4      sub-stream
par_ack          in     1      parameter read done
par_a .. par_d   in     32     parameters, signed Q4.28
adj_valid        out    1      phase adjustment request
adj_value        out    19     T' - T, signed Q3.16
adj_done         in     1      phase adjustment done
timing_phase     out    18     held timing phase T, signed Q2.16
shadow_set       out    800    shadow coefficient set
set_req          out    1      set offered, level
set_ack          in     1      set taken, level, from clk_smp
set_count        out    16     sets offered, wrapping
set_pending      out    1      set offered and not yet acknowledged
===============  =====  =====  ==============================================
