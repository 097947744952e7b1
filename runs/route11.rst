Mode Switch Arrivals in the Tree Hook (route11)
-----------------------------------------------

route11 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 8c1aeef, the first layout of the glitch-free mode switch, with an
empty build folder at 8 threads. Synthesis, floorplan and placement ran
through. It was stopped during the clock tree stage, because the balancing
steps of ``flow/cts_post.tcl`` reported figures far from those of route10.

::

   [INFO FLW-0912] cts_cfg_delay: 0 buffers, -466.0 ps short
   [INFO FLW-0912] cts_occ_smp_delay_0: 41 buffers, 136.9 ps short
   [INFO FLW-0912] cts_occ_smp_delay_1: 41 buffers, 87.8 ps short
   [INFO FLW-0912] cts_occ_est_delay_0: 41 buffers, 291.4 ps short
   [INFO FLW-0912] cts_occ_est_delay_1: 41 buffers, 255.9 ps short

The balancing reads the latest arrival at the sinks. In func the
functional latch of each mode switch (u_func_latch) was left free, so its
data arrival, launched when the latch opens in the low phase, passed
u_mode_mux/B1 and the whole tree and reached every sink half a period after
the clock edge. The clock sinks of clk_cfg then read 1,046 ps later than
their clock arrival on the placed database, and the sinks of clk_smp and
clk_est about 540 and 670 ps later. The control flops were therefore
delayed by 41 buffers each, the cap of the loop, and clk_cfg by none. The
clock report would have read the same arrivals.

Commit b556398 holds u_func_latch/Q at 1 in the func constraints, its
settled value, which the controller testbench now asserts, and the tree
hook sets the same case before it balances. On the placed database of
route11 the sink arrivals then equal the clock arrivals. The layout is
continued as route12.
