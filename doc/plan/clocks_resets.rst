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
cannot restructure the clock path. It contains a capture clock gate, a shift
multiplexer and a glitch-free mode switch. The RTL names the RVT cells, and the
layout uses the SLVT cells of the same function for the gate, the two AO22x2
cells and the inverters.

=============  ==================  ==================================================
Instance       Cell                Function
=============  ==================  ==================================================
u_icg.u_icg    ICGx1_ASAP7_75t_R   gates clk to the capture clock
u_shift_mux    AO22x2_ASAP7_75t_R  scan_en high: scan_clk, low: capture clock
u_shift_inv    INVx1_ASAP7_75t_R   inverted scan_en
u_mode_mux     AO22x2_ASAP7_75t_R  test arm (A) and functional arm (B) of the root
u_mode_inv     INVx1_ASAP7_75t_R   inverted test_mode, into u_sync_mode
u_func_latch   DLLx1_ASAP7_75t_R   functional arm enable, open while clk is low
u_test_latch   DLLx1_ASAP7_75t_R   test arm enable, open while the test clock is low
u_func_inv     INVx1_ASAP7_75t_R   inverted functional enable
u_test_and     AND3x1_ASAP7_75t_R  test arm request
=============  ==================  ==================================================

The shift select is the scan_en port, so case analysis leaves one clock at the
shift multiplexer in each mode. The capture gate's enable comes from a flop and
is never constant, because OpenSTA passes no edge through a gate whose enable
is held at 1 by case analysis.

The capture control runs on the raw functional clock. The level
armed = scan_en | ~test_mode passes a sync_2ff (u_sync_arm). While it is high,
the pulse counter is held at 0 and the gate enable is low. When it falls, the
enable is high for exactly two cycles and the counter then stops at 3 until
scan_en rises again. The enable reaches the gate's latch in the low phase, so
the gate passes two whole periods of clk, the first one three to four clk
cycles after scan_en falls.

The modes of a controller are given below.

=========  =========  =======  ======================================================
Mode       test_mode  scan_en  Root clock
=========  =========  =======  ======================================================
func       0          x        clk through the functional arm of u_mode_mux
shift      1          1        scan_clk through u_shift_mux and the test arm
capture    1          0        two clk pulses through u_icg, u_shift_mux and the test arm
=========  =========  =======  ======================================================

The test multiplexer (clk_test_mux) is the mode switch alone, with scan_clk as
its test clock. In capture the clk_cfg and clk_fec flops therefore capture on
scan_clk.

Each arm of u_mode_mux is an AND of a clock and an enable, and the enable of
each arm is held by a latch that is open only while that arm's clock is low.
An arm and its latch form a clock gate, so an arm opens or closes only between
two whole pulses of its clock. The switch adds no cell to the clock path, and
the functional path from clk to the root is the same AO22x2 arc as before.

The functional enable is test_mode inverted and synchronised on clk
(u_sync_mode, two flops). A flop on clk (func_off_q) sets one cycle after the
functional enable has fallen. The test arm is requested by
test_mode & func_off_q & ~func_enable (u_test_and), so it is requested only
while the functional arm is closed, and the request drops at once when
test_mode falls or the functional enable rises. The controller's flops have no
reset, because they reach their mode's values within three clk cycles of any
start while scan_clk is low.

The sequence at each change is given below, counting rising edges of clk at the
controller after the change.

=============  ===========================================================  ==========================================
Change         Functional arm                                               Test arm
=============  ===========================================================  ==========================================
test entry     passes edges 1 and 2 whole, closes in the low phase after 2  request rises at edge 3, opens while the test clock is low
test exit      stays closed through edges 1 and 2, opens in the low phase   request falls with test_mode, closes while the test clock is low
               after 2, first pulse at edge 3
=============  ===========================================================  ==========================================

At no time are both arms open, because the test request needs the functional
enable low for a whole cycle and falls as soon as that enable rises, while the
functional enable rises two edges after test_mode has fallen. The test latch
then has that long to close in a low phase of the test clock.

Mode Changes
------------

The shift select changes only while both of its inputs are low, so neither
scan_en change cuts or adds a pulse. The capture clock is low at both changes,
because the gate enable rises only after the synchronised scan_en has fallen and
has fallen again long before scan_en rises.

The mode switch is glitch-free at any phase of the functional clocks, which
run freely and need not be related to the tester. It needs the clocks to run
and the test clock to be still around each test_mode change. The tester must
meet the conditions below.

* scan_clk is low for at least 1 ns after power-up, before functional use.
* scan_en is high whenever test_mode changes.
* scan_clk is low from 1 ns before until 10 ns after every test_mode change.
* clk_smp, clk_est, clk_cfg and clk_fec run for at least 10 ns after every
  test_mode change.
* test_mode holds each value for at least 10 ns.
* A port reset is asserted no earlier than 10 ns after test exit.
* scan_en changes only while scan_clk is low.
* scan_en stays low for at least 10 ns after it falls, so that both capture
  pulses of each controller have passed before shift resumes.
* scan_clk does not rise from the fall of scan_en until 10 ns after it, so
  that the clk_cfg and clk_fec domains capture on scan_clk only after both
  capture pulses of each controller have passed.

The 10 ns after a test_mode change cover three clk_cfg edges (6 ns), the
slowest switch, with the raw clock's insertion delay and margin. A test latch
holds its state while its test clock is high, so scan_clk must be low once for
the test multiplexers' switches to settle at power-up. A reset straight after
test exit would lose two of the edges that its clk_cfg handshake counts on. Each
functional domain sees two pulses after test entry and misses two after test
exit. The two pulses after test entry come while scan_en is high, so in the
netlist with scan chains they shift every chain by two places at the
functional clock: no flop keeps its functional state through test entry, and
the macros may be written by the shifted controls. Every domain is therefore
reset before functional use after test mode, as the scan load would set it in
production. At power-up the switch's synchroniser may hold back the first two
edges of each root in the same way, so a domain's synchronous reset acts from
the third edge of its clock at the latest (6 ns for clk_cfg), inside the
minimum lengths of Reset Lengths when the resets are asserted from power-up.

In shift and capture the sign-off constraints hold u_func_latch/Q at 0,
u_test_and/Y at 1 and u_test_latch/Q at 1, and in func u_test_latch/Q at 0 and
u_func_latch/Q at 1, so that each root carries exactly one clock in each mode
and no data arrival of a latch reaches the clock sinks. These are the values
that the switch holds once test_mode has been steady for 10 ns with the clocks
running, which the controller testbench asserts.

Root Cell Delay
---------------

The delays below were read with OpenSTA from the controller as synthesised by
scripts/occ_sim.sh at the SS corner (RVT, ideal input slew), with the enable
paths of the mode switch disabled so that only the clock path is reported.
They exclude the trunk and tree. The mode switch adds no cell to any clock
path. Against the AO22 multiplexer on test_mode, read the same way, the
functional path is 0.3 ps slower and the shift and capture paths 2.8 ps,
because the test latch's clock pin loads the shift multiplexer.

=======  ===============================  ===============  ===============
Mode     Path                             2 fF root load   10 fF root load
=======  ===============================  ===============  ===============
func     clk to root                      32 ps            60 ps
shift    scan_clk to root                 66 ps            94 ps
capture  clk through clock gate to root   85 ps            113 ps
=======  ===============================  ===============  ===============

The capture path meets the 100 ps root budget only when the root drives a
single clock buffer, so clock tree synthesis must place a buffer directly at
each controller output.

Controller Simulation
---------------------

scripts/occ_sim.sh synthesises occ and clk_test_mux with yosys onto the SS RVT
libraries, writes the cell delays with OpenSTA as SDF and simulates each
netlist with Icarus and the kit's cell models. The testbench
(tests/occ/occ_tb.sv) runs occ at the clk_smp and clk_est periods (1000 and
1250 ps). Built with CLK_TEST_MUX, it runs clk_test_mux at the clk_cfg and
clk_fec periods (2000 and 1111 ps).

Each run starts with a fixed sequence. It runs functional mode, enters test
mode and then makes 16 shift and capture rounds, moving the fall of scan_en by
one sixteenth of a period each round. The test multiplexer gets one scan_clk
pulse in each capture window, because its domains capture on scan_clk.

The run then makes 40 test exits and 40 test entries, each at a random time to
1 ps from a seed that defaults to 1 (option --seed). The tester keeps to the
conditions in Mode Changes. scan_en is high at every test_mode change,
scan_clk is low from at least 1 ns before until at least 10 ns after it, and
test_mode holds each value for at least 10 ns. Each functional stretch carries
two scan_clk pulses, which must not reach the root. Each test stretch shifts
one to four scan_clk pulses, makes a capture of 16 to 21 ns with one scan_clk
pulse inside it, and shifts one to four more.

Edges of clk are counted from the change at the synchroniser input, the output
of u_mode_inv. A change that comes less than the inverter delay before an edge
reaches the synchroniser after that edge, so it is counted from the next one.
A change that reaches the synchroniser on an edge may be taken at that edge or
the next, and either count passes. A root pulse belongs to a clk edge when it
rises within 200 ps after it. The checks are given below.

===============================  ====================================================
Check                            Pass condition
===============================  ====================================================
pulses per capture window        occ exactly two (--expect sets the number),
                                 clk_test_mux the scan_clk pulses given
capture high phase (occ)         40% to 60% of the functional period
capture pulse spacing (occ)      95% to 105% of the functional period
pulses per shift window          exactly the scan_clk pulses given
shift high phase                 at least 45% of the scan_clk period
pulses after test entry          two, from edges 1 and 2, then none until scan_clk
first pulse after test exit      within 200 ps after edge 3
functional pulse spacing         95% to 105% of the functional period
any high or low phase            at least 40% of the functional period
root value                       never unknown after the first eight periods
case analysis, test_mode 1       u_func_latch/Q 0, u_test_and/Y 1, u_test_latch/Q 1
case analysis, test_mode 0       u_test_latch/Q 0, u_func_latch/Q 1
SDF annotation                   no message from Icarus
===============================  ====================================================

The case analysis values are those that the sign-off constraints assume. They
are read from the three instances by name and sampled at every change of
their pins and at every edge of clk and scan_clk, from 10 ns after each
test_mode change until the next. A netlist without these instances fails.

The last run, with seed 1, gave the results below for the fixed sequence. The
test multiplexer's capture pulse is the scan_clk pulse, so its high phase is
that of scan_clk.

============  =======  ==============  ==========  ==============  ============
Design        Period   Capture pulses  High phase  Shortest shift  Shortest low
============  =======  ==============  ==========  ==============  ============
occ           1000 ps  2 in 16 of 16   520 ps      5020 ps         480 ps
occ           1250 ps  2 in 16 of 16   645 ps      5020 ps         605 ps
clk_test_mux  2000 ps  1 in 16 of 16   5010 ps     5010 ps         4990 ps
clk_test_mux  1111 ps  1 in 16 of 16   5010 ps     5010 ps         4990 ps
============  =======  ==============  ==========  ==============  ============

The random mode changes gave the results below. Every functional pulse came
exactly one period after the one before, no run had a runt, and the case
analysis values were right in every sample. The shortest phases are taken
over the whole run after the first eight periods.

============  =======  ========  ========  ==========  ========  ========  =============  ============  ============
Design        Period   Entries   Exits     Functional  Shift     Captures  Shortest high  Shortest low  Case samples
============  =======  ========  ========  ==========  ========  ========  =============  ============  ============
occ           1000 ps  40 of 40  40 of 40  1321        81 of 81  40 of 40  510 ps         480 ps        11205
occ           1250 ps  40 of 40  40 of 40  1062        81 of 81  40 of 40  635 ps         605 ps        9456
clk_test_mux  2000 ps  40 of 40  40 of 40  678         81 of 81  40 of 40  1010 ps        990 ps        6791
clk_test_mux  1111 ps  40 of 40  40 of 40  1184        81 of 81  40 of 40  566 ps         545 ps        10356
============  =======  ========  ========  ==========  ========  ========  =============  ============  ============

tests/checks/occ_sim.sh runs the bad inputs below, and each fails the script.

=========================  ============================================  ==================================================
Bad input                  Change                                        Failure
=========================  ============================================  ==================================================
--expect 3                 three pulses expected per occ capture         two pulses in each of the 16 and 40 capture windows
clock gate as AND2         tests/cases/occ_ungated.pl on the netlist     120 ps capture pulse, three pulses per capture,
                                                                         56 runts at each occ period
--plain-mux                tests/cases/plain_mode_mux.pl selects both    no test entry or exit right, 31 or 32 runts in
                           mode multiplexers by test_mode directly       each run, shortest 31 ps (occ) and 36 ps
                                                                         (clk_test_mux)
missing netlist            --netlist names no file                       stops before synthesis
=========================  ============================================  ==================================================

With --plain-mux the latches stay in the netlist and hold their case analysis
values, so the failure comes from the pulse checks alone. The controller and
the multiplexer as they were before the glitch-free switch fail in the same
way, and also because their netlists lack the three case analysis instances.
The script takes about 25 s.

The kit's cell models use a 10 ps time precision, so cell delays are resolved
to 10 ps. Icarus cannot annotate conditional delay arcs and timing checks, so
the simulation uses the worst unconditional arc of each cell and checks no
setup or hold time.

The clock switches as routed are simulated by scripts/occ_netlist_sim.sh,
which takes a routed database and its SS and FF parasitics (without them it
extracts the database itself). It cuts from the database every cell in the
fan-in of the four switch outputs, u_mode_mux of u_occ_smp, u_occ_est,
u_tmux_cfg and u_tmux_fec, back to the clk_smp, clk_est, clk_cfg, clk_fec,
scan_clk, scan_en and test_mode ports. The cut holds the controllers, the test
multiplexers, the port buffers and trunks, the delay buffers of the control
flops and the scan_en and test_mode buffer trees. OpenSTA writes the delays of
the whole block as SDF at SS and FF, with the libraries of the flow's two
corners, the capture constraints and the parasitics, so each cut cell keeps the
delay of its real load. The variable OCC_SDC names other constraints, for a
test block that lacks the block's ports. Icarus simulates the cut with the
kit's cell models, cell and wire delays annotated, at a resolution of 1 ps. SS
uses the latest delay of each arc and FF the earliest.

The testbench (tests/occ/occ_netlist_tb.sv) runs 40 trials from a fixed seed.
Each trial runs in functional mode, enters test mode (scan_en, then test_mode
2 to 5 ns later), makes three capture rounds with three scan_clk pulses before
and after each, and leaves test mode. clk_smp, clk_est, clk_cfg and clk_fec run
at 1.0, 1.25, 2.0 and 1.111 ns from random phases, and every tester event falls
at a random time to 1 ps, so that each mode change meets the functional clocks
at a random phase. The tester keeps to the conditions in Mode Changes, as
below.

==================  ===================================================================
Event               Timing
==================  ===================================================================
test entry          scan_en high, first scan_clk pulse 10 to 14 ns later
scan_en change      1 to 4 ns into the low phase of scan_clk
capture             scan_en low for 15 to 20 ns, scan_clk held low
test exit           1 to 4 ns after the last scan_clk fall, scan_en low 2 to 5 ns later
functional stretch  24 to 40 ns from test exit to the next entry
==================  ===================================================================

A pulse belongs to the mode in which it rises. A window into capture, or into
shift from capture, opens 0.5 ns after its change at the ports, so that a pulse
still in the trunk counts for the mode before. A functional window opens at its
change. The shift window after test entry opens with the first scan_clk rise,
so the two pulses that a switch passes after test entry count as functional.

The switch counts clk edges from the change at its synchroniser input, which
the testbench cannot see at the ports. The cut therefore also brings out the
output of u_mode_inv and the clock of the flop that samples it, and each root
pulse is put to the clk edge at that flop. A change that comes within 50 ps of
such an edge may be taken at that edge or the next, and either count passes.

A runt is any high or low phase shorter than 40% of the functional period
(400 ps at clk_smp, 500 ps at clk_est, 800 ps at clk_cfg and 444 ps at
clk_fec), which is the half period less 20% for duty distortion. The kit's
min_pulse_width for the scan flop of the domains (SDFHx1, LVT) is 33 to 43 ps
at SS for clock slews up to 40 ps, far below this limit. Each runt is put to
the nearest mode change within four periods and 0.5 ns, which covers the three
clk edges that the switch takes, and the script adds up the runts of the four
roots by kind of change. The checks at each root are given below.

==================================  ================================================
Check                               Pass condition
==================================  ================================================
pulses per capture window           occ exactly two, clk_test_mux none
capture pulse spacing (occ)         95% to 105% of the functional period
capture high phase (occ)            40% to 60% of the functional period
pulses per shift window             exactly the scan_clk pulses given
shift high phase                    at least 45% of the scan_clk period
pulses after test entry             two, from clk edges 1 and 2 at the switch
first pulse after test exit         within three periods and 0.5 ns of the change
functional pulse spacing            95% to 105% of the functional period
any high or low phase               at least 40% of the functional period
output value                        never unknown after the first 20 ns
insertion in each mode              above 0 and below 0.5 ns (capture: occ only)
SDF annotation                      no message from Icarus
==================================  ================================================

The script prints these figures for each root and corner, and one line per
corner with the captures, test entries and exits of all roots and their runts
by kind of change. An unparsed line, a missing figure or an SDF message fails
the corner. tests/checks/occ_netlist.sh runs the bad inputs below on the
sign-off database, and each must fail the script.

==================  ================================================  ================================================
Bad input           Change in the simulated netlist                   Failure
==================  ================================================  ================================================
--stuck-count OCC   bit 0 of the pulse counter of OCC held at 1       one pulse in each capture window of that root
--plain-mux         every u_mode_mux selects by test_mode, A1 on      runts at func to shift and shift to func,
                    u_mode_inv/A and B1 on u_mode_inv/Y               none at the scan_en changes
missing database    no file at the database path                      stops before the cut
==================  ================================================  ================================================

With --plain-mux each moved pin takes the wire delay of another load on its new
net, because Icarus rejects an SDF wire from a driver that the pin no longer
sees. The latches stay in the cut without loads.

The routed runs before the glitch-free switch, route6 and route10 among them,
failed this simulation at both corners on runts at test_mode changes alone,
because their mode multiplexer took its select from the port. The results on
the signed-off run will follow it.

OpenSTA infers no clock gating check inside an AO22, so scripts/switch_timing.sh
times the enables of each u_mode_mux against its arms' clocks on the routed
database, one session at SS and one at FF with that corner's parasitics. It
takes the clocks of common.sdc without the mode constraints and adds data
checks, so that B1 and A1 settle before the rise at B2 and A2 and do not change
until the fall there. The request into each test latch is not timed, because
the tester holds the test clock low around every test_mode change. A negative
slack fails the script, and a missing one of its 32 checks (four roots, two
arms, setup and hold, two corners) stops it as not run.
tests/checks/switch_timing.sh makes one functional latch high-transparent,
which must fail on hold at both corners. It also removes scan_clk, a
parasitics file and the database in turn, and gives parasitics of another
database, and each of these must stop the script as not run.

Each functional latch closes up to about 240 ps after its B2 rises at SS,
because the control flops and latches are balanced later than the tree. A
change at its D in that window would reach B1 while B2 is high. The script
does not cover that case, because it is the latch's own hold check at D,
which sign-off times in func with the mode constraints. On route12's routed
base layout that check had 155 to 182 ps of slack at FF for the four latches.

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
after the port. clk_cfg is the exception for the clk_smp reset, which reaches
it only through the coefficient bank as described below. The synchronisers are
given below.

==================  ===========  ========  ====================================================
Instance            Port reset   Clock     Used by
==================  ===========  ========  ====================================================
u_rst_smp           rst_smp_n    clk_smp   every clk_smp flop but the coefficient bank, and u_coef_bank.u_sync_rst
u_rst_cfg           rst_cfg_n    clk_cfg   every clk_cfg flop
u_rst_est           rst_est_n    clk_est   every clk_est flop
u_sync_est_to_smp   rst_est_n    clk_smp   coef_bank (drops a pending set), capture
u_sync_est_to_cfg   rst_est_n    clk_cfg   STATUS.EST_RESET, bridge SLVERR
u_sync_smp_to_est   rst_smp_n    clk_est   rls_est (clear sweep), ref_gen, coef_post
u_sync_cfg_to_est   rst_cfg_n    clk_est   clk_est side of the bridge
==================  ===========  ========  ====================================================

The coefficient bank takes the output of u_rst_smp through a sync_2ff of its
own (u_coef_bank.u_sync_rst), because that output falls asynchronously and
clk_cfg must not sample it. The bank is reset by the synchronised level, which
falls on the second or third clk_smp edge after rst_smp_n falls and rises two
edges after the clk_smp domain leaves reset. The same level gates the bank's
manual writes and is copied at every clk_smp edge into the flop coef_taken.
The configuration slave sees the clk_smp reset only as coef_taken, which
changes only at clk_smp edges and is timed as a path between the related
clocks. The slave answers each coefficient access from the value that decided
it in the bank.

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
           accesses SLVERR while the coefficient bank is in reset and keeps its registers.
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
