###########################
Astilbe-TICAL Design Review
###########################

.. sectnum::
   :suffix: .

First Review
============

The plan was reviewed against the statement of work before design work began,
by reviewers who had no part in it. Each finding below is a failing case that
was worked through the plan. The table gives its severity, the fix that the
design now carries or the reason for none, the section that specifies the fix,
and the testbench run or flow run that covers it. Testbench runs are named by
their ``+test`` argument, and sections are those of the Astilbe-TICAL
Specification unless the Astilbe-TICAL Interface is named.

.. list-table::
   :header-rows: 1
   :widths: 6 151 6 168 11 35

   * - ID
     - Failing case
     - Severity
     - Fix
     - Specified in
     - Covered by
   * - R1
     - The capture tag held the field code and beat index only. A field starting at beat phase 2, such as the format indicator at beat 270, was credited to sub-streams shifted by four, so three of four alignments updated the wrong states.
     - high
     - The tag carries the beat phase n mod 4, from which each update takes its sub-stream, and the buffer's descriptor gives the reference generator the field's start.
     - 8.3, 9.4
     - +test=phases, checked against the model
   * - R2
     - A buffer fills in 128 ns and takes 12.8 µs to drain, so pilots alone loaded the estimator 2.4 times over. The ring stayed full, and the last pilot was skipped or waited 38 µs.
     - high
     - Capture follows a programmed schedule of fields with odd strides, within the estimator's capacity. A field without LAST needs two free buffers, so one is always kept for the field that ends the estimate, and its budget to the boundary is written out.
     - 8.2, 8.5
     - +test=workload, last field's set applied at the next boundary
   * - R3
     - The reference phase was fixed to whole beats, so the true timing was up to half a symbol off and the delay estimate was scaled by 0.36 to 1.78.
     - high
     - The reference generator adds the held timing phase to the symbol position of every sample, and the post-processing forms the new phase from the total delays.
     - 9.2, 11.2
     - +test=timing_phase
   * - R4
     - At EST_MACS 5 or 6 an update issues every 16 or 13.3 cycles, so three updates are in flight within 40 cycles, not two.
     - medium
     - Each lane of two MACs runs one update at a time, so EST_MACS / 2 updates are in flight (three at six MACs). The interlock compares the next sub-stream with every update in flight. EST_MACS is 2, 4 or 6.
     - 10.5, 10.6
     - +test=interlock
   * - R5
     - A delay regressor taken as the sample's own derivative vanishes at 90 degrees of residual carrier phase, giving 0/0.
     - medium
     - r' = a d_I + b d_Q with the sub-stream's current gains. Its two multiplies are in the lane program.
     - 10.1, 10.4
     - +test=carrier_phase
   * - R6
     - A clk_smp reset alone restarted the beat counter while the converters kept streaming, so three of four restarts relabelled the sub-streams and sent the 16 states to the wrong lanes.
     - high
     - The converters restart their interleave with rst_smp_n, as an integration requirement. The clk_smp reset seen in clk_est clears every state by a sweep and drops any set being formed or offered.
     - Interface 8, 10.8, 11.3
     - +test=reset_smp
   * - R7
     - No domain saw another's reset. rst_est_n while the coefficient bank waited for the boundary cleared the shadow set, and its request falling to 0 read as a new request. A bridge access before rst_est_n ended, or with clk_est stopped, never completed.
     - high
     - Each domain sees the resets of its partners through two-flop synchronisers. The coefficient bank arms a request only after seeing it low since the last reset of either domain, so a request left by a reset is never copied. The bridge answers SLVERR in reset and after 256 clk_cfg cycles.
     - 7.2, 7.3, Interface 4.2 and 7
     - +test=reset_est, reset_cfg, reset_all and axi
   * - R8
     - A 64x256 table reload takes 512 AXI writes, and the estimator could start after row 20 and read 20 new rows with 44 old ones.
     - high
     - EST_CTRL.HOLD stops new words and updates, and EST_STATUS.IDLE shows that both have stopped. Symbol words and table rows are written only under HOLD with IDLE high, else SLVERR, and a row is staged from eight writes and written whole.
     - 9.5, Interface 4.2 and 5.2
     - +test=tables
   * - R9
     - A clock controller of about 110 ps plus a tree across the die (260 to 300 ps) exceeded 350 ps, clk_est reached the capture buffers in the south-west, and in shift scan_clk added a 150 µm trunk.
     - high
     - Insertion is budgeted per domain (controller 100 ps, trunk 50 ps, tree 200 ps at SS). The capture buffers sit between the halves, each clock pin at the middle of its nearest edge, and the scan_clk trunks are 92 to 124 µm.
     - 16.2, 17
     - skew and insertion script, every mode and corner, after clock tree synthesis and after routing
   * - R10
     - Placement adds about 7,400 SRAM hold buffers and the scan hold buffers, so four MACs place about 60,000 instances, and choosing the MAC count nearest 50,000 would pick two MACs, whose schedule missed 40 cycles.
     - high
     - The buffers are counted in the estimate. Every accepted EST_MACS now meets the 40-cycle latency, and the planned size is corrected in the documents if the count still misses it.
     - 2, 10.5
     - first synthesis and placement counts in runs/
   * - R11
     - The latency goal read the workload run only, so a 45-cycle update in another run passed, and nothing held EST_MACS within 2 to 6.
     - medium
     - Goals on bench_max_update_latency (at most 40) and bench_estimator_macs (2 to 6).
     - 19
     - sign-off goals on every testbench run
   * - R12
     - The clk_fec limit of 1.1111 ns with 0.03334 ns of uncertainty did not match 900 MHz (1.11111 ns, 3% is 0.033333 ns).
     - medium
     - The limit is 1.11111 ns with 0.033333 ns, and the SDC uses 1111.111 ps.
     - 4
     - signoff sdc check in every mode
   * - R13
     - The locked cell ceiling of 100,000 lets a netlist of 150,000 cells pass the size check, three times the planned size.
     - medium
     - None. The value is a ceiling against a runaway netlist at twice the planned size, because synthesis settings alone move the count by half. The planned 50,000 placed instances are held by the project's own count and EST_MACS.
     - 2
     - own placed instance count in runs/ and the README

Second Review
=============

A second review of the plan with the fixes above found the five cases below.
They are listed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 150 6 165 14 41

   * - ID
     - Failing case
     - Severity
     - Fix
     - Specified in
     - Covered by
   * - S1
     - The post-processing took the mean residual delay as the new timing phase while the reference already used the held phase, so the phase was counted wrongly and alternated from one estimate to the next.
     - high
     - The total delay is D_s = T + d_s. The new phase is the mean of the total delays, each lane delay is D_s, and every stored d_s is reduced by the change in T through the estimator's phase adjustment.
     - 11.1, 11.2, 10.10
     - +test=timing_phase, phase steady over several superframes
   * - S2
     - The delay had no whole-sample part, so a skew plus timing phase beyond one sample in either direction could not be applied.
     - high
     - The delay is signed Q2.16 with range [-2, 2) samples. Its whole-sample part selects the four points of the interpolation from c[m-3] to c[m+3], and the output lags two valid beats to hold that window.
     - 1.2, 6.3
     - +test=sample_path
   * - S3
     - An even stride steps the beat phase by 0 or 2, so the captured beats of a field covered only a quarter or half of the sub-streams.
     - medium
     - STRIDE bit 8 of FIELD_SHAPE always reads 1, and the capture unit forces it as well, so every stride is odd and steps through all four beat phases.
     - 8.2, Interface 5.1
     - +test=phases
   * - S4
     - Foreign resets were asserted asynchronously into running domains, and the shadow set, reset with clk_est, could be copied while it was being cleared, so a reset in one domain could corrupt state in another.
     - high
     - A running domain sees a foreign reset through a plain two-flop synchroniser and uses it as synchronous logic. The shadow set has no reset and is never copied while the clk_est reset is seen.
     - 7.3, 11.3, 12
     - +test=reset_est, reset_smp and reset_all, and the clock-domain crossing check of sign-off
   * - S5
     - After a time-out the bridge could issue a new request while the old one was still pending in clk_est, so the late acknowledge completed the wrong access. A clk_cfg reset alone left the clk_est side of the bridge in mid-handshake.
     - high
     - After a time-out the bridge keeps its request up and issues no new one until the old acknowledge has returned, answering bridge accesses with SLVERR meanwhile (STATUS.BRIDGE_STALE). rst_cfg_n, synchronised into clk_est, clears the clk_est side of the bridge.
     - 13, Interface 4.2
     - +test=axi with clk_est stopped and restarted, and +test=reset_cfg

Mode Switch Review
==================

The mode switch that replaced the AO22 multiplexer on test_mode (Astilbe-TICAL
Specification, section 12.1) was reviewed from the specification and the
design before its tests and layout. Each mode change was worked through at
random clock phases, with scan_clk stopped and running, from random power-up
states, with a reset during the change and with the delays that the clock tree
hooks add, partly in a throwaway simulation with the kit's cell models. The
findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 150 6 165 14 41

   * - ID
     - Failing case
     - Severity
     - Fix
     - Specified in
     - Covered by
   * - M1
     - The clk_cfg balancing buffers sat in front of u_tmux_cfg.u_mode_mux/B2 alone, so the functional latch opened before B2 fell. Once the delay exceeds the latch's clock-to-output time, the enable changes while B2 is high, which gave a 30 ps runt at test exit in simulation with a 60 ps delay.
     - high
     - The balancing delay takes every load of the raw clk_cfg net, so the latch and the control flops see the clock of the functional arm.
     - 5, Tree Construction step 6
     - the routed controllers' simulation, which now holds u_tmux_cfg and u_tmux_fec
   * - M2
     - The test arm opens only after three edges of the functional clock, and the scan shift simulation held the functional clocks low, so a root passed scan_clk only from a lucky power-up state (1 in 256 for all four).
     - high
     - The functional clocks must run for 10 ns after each test_mode change, and the scan shift testbench runs them for 20 ns at entry and then stops them.
     - 12.2, Interface Test
     - scan shift simulation, every chain
   * - M3
     - No timing check compares the enables with the clocks at u_mode_mux, because OpenSTA infers no clock gating check inside an AO22, and the latch checks refer to the latch's own clock pin. A latch clock that leads B2 would pass sign-off unseen.
     - medium
     - The sign-off constraints are unchanged. A project check, scripts/switch_timing.sh, adds data checks at every u_mode_mux on the routed database and its parasitics. B1 and A1 must settle before the rise at B2 and A2 and hold until the fall there, at SS and FF. The routed controllers' simulation still fails on such a runt.
     - 12.4
     - scripts/switch_timing.sh and its bad inputs, and the routed controllers' simulation at SS and FF. On route12's routed base layout, before its ECO, the worst setup slack was 167 ps (u_occ_smp functional arm, SS) and the worst hold slack 21 ps (u_tmux_fec test arm, FF).
   * - M4
     - The constraints set only test_mode and scan_en, so in shift and capture each root carried its functional clock beside the test clock, and in func the capture path reached the root.
     - high
     - The three mode constraints hold u_func_latch/Q, u_test_and/Y and u_test_latch/Q of every root at the values that the switch settles to, each with its reason.
     - 12.2
     - the controller testbench's assertions of those values, and sign-off timing in each mode
   * - M5
     - The tester conditions of the integration notes still allowed a test_mode change at any time with the clocks stopped.
     - medium
     - The notes list the conditions of the specification, with the clock requirement and the scan_clk idle level.
     - 12.2, Interface Test
     - the top-level bench's scan_capture run, which meets them
   * - M6
     - The 10 ns after a test_mode change hold only at the specified periods, and a slower clk_cfg or clk_fec would not settle.
     - low
     - The window is derived from three clk_cfg periods at the specified 2 ns. The clocks are specified at their periods, so no change.
     - 12.2
     - controller testbench at 2000 and 1111 ps
   * - M7
     - The test latch holds its power-up value while its test clock is high, so a test multiplexer powered up with scan_clk high can hold its root high.
     - low
     - scan_clk is low outside test mode, and the settling statement says so.
     - 12.1, 12.2
     - none, a tester condition
   * - M8
     - The top-level bench lowers scan_en together with test_mode at test exit, where the conditions ask for scan_en high at the change.
     - low
     - No change. With test_mode low the capture control stays armed, so no capture pulse follows, and the first functional pulse after exit, two edges later, comes with scan_en low. The run counts the two edges held back after exit (M11).
     - 12.2
     - +test=scan_capture
   * - M9
     - A reset asserted right after test exit loses two clk_cfg edges of its handshake, which cuts the rst_est_n margin from 4.25 ns to 0.25 ns.
     - low
     - A port reset is asserted no earlier than 10 ns after test exit.
     - 12.2, Interface Test
     - none, a tester condition
   * - M10
     - The tree hook also delays u_test_latch behind A2, which is safe only while scan_clk is low around the change.
     - low
     - No change. The latch must sit at the tree's mean for the skew limit, and its enable changes only inside the scan_clk-low window.
     - 5, Tree Construction step 7
     - the routed controllers' simulation

Mode Switch Gate-Level Runs
===========================

The first sign-off gate-level runs of the top-level bench on a final netlist
with the mode switch (route13's layout) failed on the two cases below. Both
come from the switch's synchroniser, which holds back or passes edges around
each test_mode change and at power-up, and neither showed at RTL or on the
synthesised netlist, which have no scan chains and start from other random
states.

.. list-table::
   :header-rows: 1
   :widths: 6 150 6 165 14 41

   * - ID
     - Failing case
     - Severity
     - Fix
     - Specified in
     - Covered by
   * - M11
     - The scan_capture run counted on the functional state surviving test entry. The two pulses that each domain passes after test entry come with scan_en high, and in the final netlist they shift the scan chains, so the sample path and the AXI slave left test mode with shifted state. The run with no capture saw smp_out_valid after 15 functional clk_smp edges instead of 20, and the AXI monitor saw rvalid with no read taken, from every start state.
     - medium
     - No design change, since a scan load follows every test entry in production. The specification and the integration notes state that no functional state survives test entry and that every domain is reset after test mode. The run now resets every domain by two captures with the port resets low after entry, takes a beat in the first measured capture, and reads the estimator's reset clear sweep. It still checks two clk_smp and two clk_est edges per capture, and now also the two edges held back after test exit.
     - 12.2, Interface Test
     - +test=scan_capture on the RTL and on both netlists
   * - M12
     - At power-up the mode switch of the clk_cfg root may hold back the first two edges while its synchroniser takes up test_mode, so the AXI slave's synchronously reset flops clear at the third clk_cfg edge. The bench checked the slave's outputs from the second edge of the power-up reset, and every run from one random start of the final netlist failed at 3 ns.
     - low
     - No design change: the domain clears from the third edge at the latest (6 ns), inside the 16 ns minimum of rst_cfg_n. The bench checks the power-up reset from the fourth edge, and a reset in operation still from the second.
     - 12.2, 12.6
     - every bench run from three random starts on both netlists
