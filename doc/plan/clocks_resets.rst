Clock Control and Resets
========================

Each clock enters at one root cell, and every flop and SRAM clock pin of the
domain hangs below that cell. clk_smp and clk_est have an on-chip clock
controller (occ, instances u_occ_smp and u_occ_est). clk_cfg and clk_fec have a
test multiplexer (clk_test_mux, instances u_tmux_cfg and u_tmux_fec). Each of
clk_smp, clk_cfg and clk_est has its own reset synchroniser, and every domain
that exchanges data with another sees that domain's reset through a two-flop
synchroniser.

Clock Controller
----------------

The controller is built from kit cells placed by name in its RTL, so synthesis
cannot restructure the clock path. It contains one clock gate and a two-level
multiplexer made of two AO22x2 cells with their select inverters. The RTL
names the RVT cells, and the layout uses the SLVT cells of the same function.

=============  ==================  ==============================================
Instance       Cell                Function
=============  ==================  ==============================================
u_icg.u_icg    ICGx1_ASAP7_75t_R   gates clk to the capture clock
u_shift_mux    AO22x2_ASAP7_75t_R  scan_en high: scan_clk, low: capture clock
u_shift_inv    INVx1_ASAP7_75t_R   inverted scan_en
u_mode_mux     AO22x2_ASAP7_75t_R  test_mode high: shift mux, low: clk
u_mode_inv     INVx1_ASAP7_75t_R   inverted test_mode
=============  ==================  ==============================================

Both selects are ports (scan_en and test_mode), so case analysis in each mode
leaves exactly one clock at the root. The clock gate's enable comes from a
flop and is never constant, because OpenSTA passes no edge through a gate
whose enable is held at 1 by case analysis.

The capture control runs on the raw functional clock. The level
armed = scan_en | ~test_mode passes a sync_2ff (u_sync_arm). While it is high,
the pulse counter is held at 0 and the gate enable is low. When it falls, the
enable is high for exactly two cycles and the counter then stops at 3 until
scan_en rises again. The enable reaches the gate's latch in the low phase, so
the gate passes two whole periods of clk, the first one three to four clk
cycles after scan_en falls. The control flops have no reset, because the armed
state is reached within three clk cycles whenever scan_en is high or test_mode
is low. They are not scanned. The scan stitching excludes every flop below
u_occ_smp and u_occ_est.

The modes of a controller are given below.

=========  =========  =======  ======================================================
Mode       test_mode  scan_en  Root clock
=========  =========  =======  ======================================================
func       0          x        clk through u_mode_mux
shift      1          1        scan_clk through u_shift_mux and u_mode_mux
capture    1          0        two clk pulses through u_icg, u_shift_mux and u_mode_mux
=========  =========  =======  ======================================================

The test multiplexer is the second level alone (u_mode_inv and u_mode_mux),
with scan_clk on the test input. In capture the clk_cfg and clk_fec flops
therefore capture on scan_clk.

Mode Changes
------------

The shift select changes only while both of its inputs are low, so neither mode
change cuts or adds a pulse. The capture clock is low at both changes, because
the gate enable rises only after the synchronised scan_en has fallen and has
fallen again long before scan_en rises. scan_clk must be low whenever scan_en
changes, which the tester ensures by changing scan_en in the low phase of
scan_clk. The tester must also hold scan_en low for at least eight functional
cycles (10 ns at clk_est) after its fall, so that both pulses have passed
before shift resumes.

test_mode changes only at test entry and exit. A change while clk runs can
shorten one clock phase, and the scan load that follows sets every flop, so no
state depends on that phase.

Root Cell Delay
---------------

The delays below were read with OpenSTA from the synthesised controller at the
SS corner (RVT, ideal input slew). They exclude the trunk and tree.

=======  ===============================  ===============  ===============
Mode     Path                             2 fF root load   10 fF root load
=======  ===============================  ===============  ===============
func     clk to root                      39 ps            63 ps
shift    scan_clk to root                 78 ps            101 ps
capture  clk through clock gate to root   96 ps            119 ps
=======  ===============================  ===============  ===============

The capture path meets the 100 ps root budget only when the root drives a
single clock buffer, so clock tree synthesis must place a buffer directly at
each controller output.

Controller Simulation
---------------------

scripts/occ_sim.sh synthesises occ with yosys onto the SS RVT libraries,
writes the cell delays with OpenSTA as SDF and simulates the netlist with
Icarus and the kit's cell models at the clk_smp and clk_est periods. The
testbench (tests/occ/occ_tb.sv) runs functional mode, enters test mode and then
makes 16 shift and capture rounds, moving the fall of scan_en by one sixteenth
of a period each round. It records every high pulse at the root and checks the
numbers below.

==================================  ==============================================
Check                               Pass condition
==================================  ==============================================
pulses per capture window           exactly two (flag --expect sets the number)
capture high phase                  40% to 60% of the functional period
capture pulse spacing               95% to 105% of the functional period
pulses per shift window             exactly the four scan_clk pulses given
shift high phase                    at least 45% of the scan_clk period
any low phase in test mode          at least 40% of the functional period
==================================  ==============================================

The last run gave the results below. A run with --expect 3 fails, and so does a
netlist in which the clock gate is replaced by an AND2 cell, which passes a
120 ps runt.

=========  ==============  ==============  ================  ================
Period     Capture pulses  High phase      Shortest shift    Shortest low
=========  ==============  ==============  ================  ================
1000 ps    2 in 16 of 16   520 ps          5010 ps           480 ps
1250 ps    2 in 16 of 16   645 ps          5010 ps           605 ps
=========  ==============  ==============  ================  ================

The kit's cell models use a 10 ps time precision, so widths are resolved to
10 ps. Icarus cannot annotate conditional delay arcs and timing checks, so the
simulation uses the worst unconditional arc of each cell and checks no setup or
hold time.

Resets
------

Each port reset is asserted asynchronously and released through a reset_sync of
its own domain, whose two flops clear at once and release after two clock
edges. In test mode the reset_sync output follows the port, so the tester
controls reset during shift and capture. Every flop behind a reset uses a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
reset synchronisers are not scanned.

A domain sees a foreign reset through a plain sync_2ff fed from the port, so
the foreign reset both asserts and releases two to three of its own cycles
after the port. The synchronisers are given below.

==================  ===========  ========  ====================================================
Instance            Port reset   Clock     Used by
==================  ===========  ========  ====================================================
u_rst_smp           rst_smp_n    clk_smp   every clk_smp flop, and the coefficient access check in clk_cfg
u_rst_cfg           rst_cfg_n    clk_cfg   every clk_cfg flop
u_rst_est           rst_est_n    clk_est   every clk_est flop
u_sync_est_to_smp   rst_est_n    clk_smp   coef_bank (drops a pending set), capture
u_sync_est_to_cfg   rst_est_n    clk_cfg   STATUS.EST_RESET, bridge SLVERR
u_sync_smp_to_est   rst_smp_n    clk_est   rls_est (clear sweep), ref_gen, coef_post
u_sync_cfg_to_est   rst_cfg_n    clk_est   clk_est side of the bridge
==================  ===========  ========  ====================================================

The coefficient access check uses the clk_smp domain reset directly, because
clk_cfg and clk_smp are related and the path is timed.

Reset Lengths
-------------

A reset must be long enough for every clock that must see it to sample it
through its synchroniser and for every handshake that it ends to return to
idle before the domain leaves reset. The minimum is eight cycles of the
slowest such clock, derived below. The own domain always sees a reset of any
length, because its synchroniser clears asynchronously and holds reset for two
more edges.

==========  ==========================  ==================================================  ========
Reset       Clocks that must see it     Longest handshake to clear                          Minimum
==========  ==========================  ==================================================  ========
rst_smp_n   clk_smp, clk_est            set request: 3 clk_est to see it, 1 to drop         10 ns
rst_est_n   clk_est, clk_smp, clk_cfg   bridge request: 3 clk_cfg + 1, then 3 clk_est       16 ns
rst_cfg_n   clk_cfg, clk_est            bridge acknowledge: 3 clk_est to see it, 1 to drop  16 ns
==========  ==========================  ==================================================  ========

The rst_est_n case sets the longest chain. clk_cfg sees the reset within three
cycles (6 ns) and drops an outstanding bridge request at the next edge (8 ns).
clk_est sees the request fall within three of its cycles (11.75 ns). The
clk_est domain itself leaves reset two to three cycles after the port is
released, so at 16 ns it never finds the old request still high. The clear
sweep of the estimator (128 clk_est cycles) runs after the release and needs no
longer reset.

A reset of one domain alone does the following to the others.

=========  ============================================================================================
Reset      Effect on the other domains
=========  ============================================================================================
rst_smp_n  clk_est clears all 16 sub-stream states and drops a pending set. clk_cfg answers coefficient
           accesses SLVERR and keeps its registers.
rst_est_n  clk_smp drops a pending set, and capture stops an occurrence and drains its buffers. clk_cfg sets EST_RESET, answers
           bridge accesses SLVERR and drops an outstanding bridge request.
rst_cfg_n  clk_est returns its side of the bridge to idle and abandons an access in progress. HOLD,
           FORGET_SHIFT and SYM_STEP keep their values.
=========  ============================================================================================

The pass-through has no reset and keeps passing data while any domain is in
reset.

Reset Simulation
----------------

scripts/reset_x_sim.sh simulates the full top level in Icarus with four-state
logic, the project's SRAM models and the kit's models of the clock cells. All
inputs are held at 0, the three resets are asserted together for 16 ns, and
after 200 ns of settling the control outputs (smp_out_valid, s_axi_awready,
s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid and scan_out) are
sampled 1000 times. Any unknown bit fails the run. With --no-reset the resets
are never asserted, and the run fails.
