Coefficient Bank
================

The coefficient bank (u_coef_bank, clk_smp) holds the active set of 16 gains,
offsets and delays that the lanes apply. A new set from coef_post in clk_est
replaces the whole active set in one cycle at a superframe boundary. The
configuration unit reads and writes single fields of the active set. The
active set is reset to a gain of 0x4000, an offset of 0 and a delay of 0 for
every sub-stream.

Lane View
---------

The bank presents the active set to the lanes as lane_gain, lane_offset and
lane_delay, each indexed by lane k and beat phase p. Entry [k][p] holds the
field of sub-stream s(k, p), with s = 8 (k / 2) + 2 p + (k mod 2). The lanes
select their entry by phase and register it, so the select costs no cycle in
the bank. The cycles in which the lanes read the active set are given in the
sample path section.

Set Swap
--------

coef_post offers a set by writing the shadow set and raising set_req, and it
holds the shadow set stable while set_req is high. The shadow set is one flat
vector, with sub-stream s at bits [50s+49:50s] holding the gain in [15:0], the
offset in [31:16] and the delay in [49:32]. set_req passes through a sync_2ff
instance (u_sync_req). The bank copies the whole shadow set into the active
set in a cycle in which all of the following hold:

* the synchronised request is high and armed,
* set_ack is low,
* boundary is high,
* swap_en is high,
* est_in_reset is low.

set_ack rises in the cycle after the copy and falls in the cycle after the
synchronised request is seen low. swap_count counts copies and wraps at 2^16.
swap_pending is high while the synchronised request is high and armed and
set_ack is low. A request that waits while swap_en is low is copied at the
first boundary after swap_en returns high.

A request is armed once the synchronised request has been seen low after the
last reset of either domain. A request that was already high when rst_n or
est_in_reset was last asserted is therefore never copied, and coef_post must
drop it. It does so for est_in_reset through its own reset and for rst_n
through its synchronised copy of the clk_smp reset.

Resets
------

rst_n is the clk_smp domain reset, which is asserted asynchronously. The bank
takes it through a sync_2ff (u_sync_rst) and acts only on the synchronised
level, so its reset begins on the second or third edge after rst_n falls and
ends two edges after rst_n rises. While that level is low, the bank clears
set_ack, the arm flag and swap_count, loads the reset values into the active
set and makes no manual write. est_in_reset is the clk_est reset synchronised
into clk_smp by a plain two-flop synchroniser, and it is used as synchronous
logic. While it is high, no copy takes place, set_ack is low and the request is
not armed, so a pending request is dropped without a copy and the handshake
returns to idle. The active set keeps its values through an est_in_reset. The
shadow set in coef_post has no reset, and it is never copied while
est_in_reset is high.

Manual Access
-------------

A manual write (coef_wr high for one cycle) writes coef_wr_data into field
coef_wr_field of sub-stream coef_wr_sub of the active set, with 0 for the
gain, 1 for the offset and 2 for the delay. The gain and offset take bits
[15:0]. A write to field 3 is ignored. When a write and a copy fall in the same
cycle, the write wins for its own field and the copy sets every other field.
The write is not seen by the lanes before the following cycle.

The read port returns coef_rd_data one cycle after coef_rd_sub and
coef_rd_field are presented. It shows the field as held in the cycle of the
request, before a write or copy at the end of that cycle. The gain and offset
are returned in bits [15:0] with bits [17:16] zero, and field 3 reads as zero.

coef_taken is a flop that takes the synchronised reset level at every edge. In
the cycle after an edge it is high exactly when the bank was out of reset at
that edge, so it tells whether a write presented there was made and whether the
read data registered there came from a bank out of reset. The configuration
unit answers every manual access from it.

Ports
-----

The ports of the coefficient bank are listed below. All are synchronous to
clk_smp except set_req and shadow_set, which come from clk_est.

=============  ===  ========  ===============================================
Port           Dir  Width     Function
=============  ===  ========  ===============================================
clk            in   1         clk_smp
rst_n          in   1         clk_smp domain reset, active low, synchronised inside
set_req        in   1         set offered, level, from clk_est
shadow_set     in   800       shadow set, stable while set_req is high
set_ack        out  1         set taken, level, to clk_est
boundary       in   1         superframe boundary pulse from capture
swap_en        in   1         CTRL[1]
est_in_reset   in   1         clk_est reset seen in clk_smp
coef_wr        in   1         manual write
coef_wr_sub    in   4         sub-stream of the write
coef_wr_field  in   2         field of the write
coef_wr_data   in   18        write data
coef_rd_sub    in   4         sub-stream of the read
coef_rd_field  in   2         field of the read
coef_rd_data   out  18        read data, one cycle later
coef_taken     out  1         bank out of reset at the last edge
swap_pending   out  1         synchronised request waiting for a boundary
swap_count     out  16        sets copied, wrapping
lane_gain      out  4x4x16    gain of s(k, p), [k][p]
lane_offset    out  4x4x16    offset of s(k, p), [k][p]
lane_delay     out  4x4x18    delay of s(k, p), [k][p]
=============  ===  ========  ===============================================

The active set is held in ordinary flops with a hold path rather than behind
clock gates, because 48 gated branches would add a level to the clk_smp tree
against its skew and insertion budget.
