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

The controllers as routed are simulated by scripts/occ_netlist_sim.sh, which
takes a routed database and its SS and FF parasitics (without them it extracts
the database itself). It cuts from the database every cell in the fan-in of the
two controller outputs back to the clk_smp, clk_est, scan_clk, scan_en and
test_mode ports. The cut holds the controllers, the port buffers and trunks,
the delay buffers of the control flops and the scan_en and test_mode buffer
trees, 117 cells on the route6 database. OpenSTA writes the delays of the whole
block as SDF at SS and FF, with the libraries of the flow's two corners, the
capture constraints and the parasitics, so each cut cell keeps the delay of its
real load. Icarus simulates the cut with the kit's cell models, cell and wire
delays annotated, at a resolution of 1 ps. SS uses the latest delay of each arc
and FF the earliest.

The testbench (tests/occ/occ_netlist_tb.sv) runs 40 trials from a fixed seed.
Each trial runs in functional mode, enters test mode (scan_en, then
test_mode), makes three capture rounds with three scan_clk pulses before and
after each, and leaves test mode. clk_smp and clk_est run at 1.0 and 1.25 ns
from random phases, and every tester event falls at a random time to 1 ps, so
that each mode change meets the functional clocks at a random phase. scan_en
and test_mode change 1 to 4 ns into the low phase of scan_clk, and scan_en stays
low for 15 to 20 ns in capture. A pulse belongs to the mode in which it rises.
A window into shift or capture opens 0.5 ns after its change at the ports, so
that a pulse still in the trunk counts for the mode before.

A runt is any high or low phase shorter than 40% of the functional period
(400 ps at clk_smp, 500 ps at clk_est), which is the half period less 20% for
duty distortion. The kit's min_pulse_width for the scan flop of the domains
(SDFHx1, LVT) is 33 to 43 ps at SS for clock slews up to 40 ps, far below this
limit. The checks at each controller output are given below.

==================================  ==============================================
Check                               Pass condition
==================================  ==============================================
pulses per capture window           exactly two
capture pulse spacing               95% to 105% of the functional period
capture high phase                  40% to 60% of the functional period
pulses per shift window             exactly the scan_clk pulses given
shift high phase                    at least 45% of the scan_clk period
functional pulse spacing            95% to 105% of the functional period
first pulse after test exit         within one period and 0.5 ns of the change
any high or low phase               at least 40% of the functional period
output value                        never unknown
insertion in each mode              above 0 and below 0.5 ns
SDF annotation                      no message from Icarus
==================================  ==============================================

On route6 after its ECO (variant eco2), the capture pulses and the insertion
delays from the source port to each controller output were as below. That
sign-off run kept no SS parasitics, so both corners read its FF parasitics. An
extraction by the script gave the same delays, because ASAP7 has one
extraction rule set.

=======  ======  ==========  =======  ==========  ============  =====  ======  =======
Output   Corner  Two pulses  Spacing  High phase  First pulse   func   shift   capture
=======  ======  ==========  =======  ==========  ============  =====  ======  =======
clk_smp  SS      120 of 120  1000 ps  508 ps      3.96 to 4.96  85 ps  127 ps  128 ps
clk_smp  FF      120 of 120  1000 ps  504 ps      3.52 to 4.49  49 ps  84 ps   73 ps
clk_est  SS      120 of 120  1250 ps  635 ps      3.76 to 4.73  87 ps  127 ps  124 ps
clk_est  FF      120 of 120  1250 ps  631 ps      3.39 to 4.39  55 ps  84 ps   75 ps
=======  ======  ==========  =======  ==========  ============  =====  ======  =======

The first pulse is given in functional periods after scan_en falls at its port.
About one period of it is the scan_en buffer tree, which reaches the shift
multiplexers 0.97 to 1.15 ns after the port at SS. The mode changes gave the
runts below, each as the changes with a runt out of all changes of that kind,
with the shortest high or low phase that overlaps the two periods after such a
change.

=======  ======  ===============  ================  ================  ===============
Output   Corner  func to shift    shift to capture  capture to shift  shift to func
=======  ======  ===============  ================  ================  ===============
clk_smp  SS      14 of 40, 40 ps  0 of 120          0 of 120          15 of 40, 29 ps
clk_smp  FF      13 of 40, 46 ps  0 of 120          0 of 120          15 of 40, 36 ps
clk_est  SS      13 of 40, 45 ps  0 of 120          0 of 120          17 of 40, 86 ps
clk_est  FF      12 of 40, 43 ps  0 of 120          0 of 120          18 of 40, 35 ps
=======  ======  ===============  ================  ================  ===============

The script therefore fails at both corners, and every runt is at a test_mode
change. The mode multiplexer (u_mode_mux) takes its select from the port, so a
change of test_mode while clk is high cuts the high phase short (func to shift)
or starts a pulse inside it (shift to func), as section 12.2 allows. The
shortest, 29 ps at clk_smp, is below the flops' min_pulse_width. Both changes of
scan_en are free of runts at every phase, and every capture gives exactly two
pulses one period apart. The shortest shift high phase at clk_est, 4978 ps,
comes from the scan_en buffer tree, because with 1 ns from the rise of scan_en to
the next scan_clk pulse scan_en arrives 24 ps after that pulse. With
--stuck-count u_occ_smp, which holds bit 0 of the clk_smp controller's pulse
counter at 1 in the simulation, clk_smp passes one pulse in each of its 120
capture windows and the run fails. The script takes about 90 s for both
corners with given parasitics, and 130 s with its own extraction. The figures
for the signed-off run will follow that run.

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
