Release Build of the Mode Switch (route13)
------------------------------------------

route13 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 9a404e9 from a
clean clone with an empty build folder, at 8 threads, on a machine with 15
cores and 47 GB. It started at 19:51 and reached sign-off at 02:45, after
6 h 54 min. Its sign-off then failed the structure check on the eight
latches of the mode switches, which the sign-off configuration did not
list. The run was stopped there, because the end of the working session
left no time for its project checks. The latches were listed under
``[[allow]]`` (commit 49ec7af, a change of the sign-off configuration only),
and the whole sign-off ran again on the same layout from a clone of that
commit, at 12 threads, and later from commit 37f969b (Sign-off at Commit
37f969b below), which gave SIGNOFF PASS. ``make signoff`` has not run
through on one commit from a clean checkout.

The tree hook balanced as on route12. clk_cfg's delay again takes one
buffer and stops 47.9 ps short, because one more would overshoot.

::

   [INFO FLW-0903] scan_clk: 2 trunk buffers over 127.2 um to (125.9, 76.1)
   [INFO FLW-0912] cts_smp_delay: 2 buffers, -2.9 ps short
   [INFO FLW-0912] cts_cfg_delay: 1 buffers, 47.9 ps short
   [INFO FLW-0912] cts_occ_smp_delay_0: 13 buffers, 4.9 ps short
   [INFO FLW-0912] cts_occ_est_delay_0: 15 buffers, -2.1 ps short
   [INFO FLW-0912] cts_tmux_cfg_delay_0: 10 buffers, -2.8 ps short
   [INFO FLW-0912] cts_tmux_fec_delay_0: 10 buffers, 6.5 ps short

The steps took as below. Detailed routing and the ECO's reroute took more
than twice route9's time for similar counts of violations. Other jobs ran on
the machine beside the base layout's detailed route (a CI run for 37
minutes, timer sessions at up to four threads), and the cause of the rest
was not found.

==========================================  ==============  =============================================
Step                                        route9          route13
==========================================  ==============  =============================================
Synthesis to placement                      not recorded    17 min
Tree, global route                          not recorded    21 and 17 min (809,561 µm, no overflow)
Base flow to GDS                            87 min          181 min, of it detailed route 117 min:
                                                            29,980 -> 4,002 -> 2,432 -> 55 -> 4 -> 4
                                                            -> 0, peak 34.7 GB
ECO shift and functional steps              not recorded    42 hold buffers, then 33 slew buffers, 65
                                                            hold buffers, 7 clock-pin groups moved
ECO reroute of every signal net             49 min          116 min: 29,198 -> 2,818 -> 1,539 -> 27
                                                            -> 1 -> 1 -> 0, peak 36.3 GB
Slew round 1                                28 min          5 cells (2 hold buffers, far-load buffers
                                                            on test_mode and one other net), route
                                                            445 -> 0 in 45 min
==========================================  ==============  =============================================

Slew round 2 changed no cell (repair_design left one slew violation of its
own estimate, which sign-off did not see), and round 3 was not needed. At
this speed the whole target takes about eight hours, the length of a
working session, so the next release build must run alone on the machine.

Final Layout
~~~~~~~~~~~~

The project's checks on the final database (after the ECO) with the flow's
final SPEF at both corners, which the kit's single set of extraction rules
makes equal to sign-off's parasitics, are below.

=================================  ===================================================================
Check                              Result on route13's final layout
=================================  ===================================================================
``scripts/clock_report.sh``        24 of 24 rows pass; worst insertion 326.3 ps (clk_est, shift, SS),
                                   worst skew 65.9 ps (clk_est, func, SS)
``scripts/occ_netlist_sim.sh``     PASS at SS and FF: 240 of 240 captures right, test entries 160 of
                                   160, exits 160 of 160, no runt at any of 1,280 mode changes
``scripts/switch_timing.sh``       PASS: 32 of 32, worst setup 165.9 ps (u_occ_smp functional arm,
                                   SS), worst hold 20.5 ps (u_tmux_fec test arm, FF)
``scripts/slvt_share.tcl``         PASS: 7,303 of 107,209 cells SLVT, 6.81%
``scripts/scan_shift_sim.sh``      PASS: 8 of 8 chains
``scripts/check_floorplan.tcl``    PASS: 80 items, 52.4% utilisation at the floorplan
=================================  ===================================================================

The ECO's clock-pin moves took the worst insertion from 335.8 ps on the
base layout to 326.3 ps, which is still 6.3 ps above the 320 ps that leaves
the 30 ps margin. The view check (``scripts/check_views.sh``), which needs
sign-off's report, and the bad-input tests of ``make test-checks-routed``
were not run on this layout.


Base Layout
~~~~~~~~~~~

The project's clock, controller and switch checks were run on the routed
base layout (``6_final.odb`` of the base variant, before the ECO) with the
flow's SPEF at both corners.

=================================  ===================================================================
Check                              Result on route13's base layout
=================================  ===================================================================
``scripts/clock_report.sh``        24 of 24 rows pass; worst insertion 335.8 ps (clk_est, shift, SS),
                                   worst skew 65.9 ps (clk_est, func, SS)
``scripts/occ_netlist_sim.sh``     PASS at SS and FF: 240 of 240 captures right, test entries 160 of
                                   160, exits 160 of 160, no runt at any of 1,280 mode changes
``scripts/switch_timing.sh``       PASS: 32 of 32, worst setup 165.8 ps (u_occ_smp functional arm,
                                   SS), worst hold 20.6 ps (u_tmux_fec test arm, FF)
``scripts/occ_sim.sh``             PASS (RTL, on the clone)
``scripts/reset_x_sim.sh``         PASS (on the clone)
=================================  ===================================================================

The worst insertion is 5.1 ps above route12's on the same flow, and 15.8 ps
above the 320 ps that leaves the 30 ps margin. The latest sink is a clk_est
flop of u_axi_cfg's estimator bridge, no longer an SRAM clock pin. The
shortest controller phases equal route12's to the picosecond (493 ps at
clk_smp, 618 at clk_est, 992 at clk_cfg and 547 at clk_fec, at SS).

The sign-off on the same layout from the clone of commit 49ec7af failed
gatesim: 12 of 24 items passed. Every run from one random start of the final
netlist stopped at 3 ns on "AXI ready or valid not low while rst_cfg_n is
asserted", and the scan_capture run failed from every start. Both are bench
assumptions that the mode switch breaks (design review, Mode Switch
Gate-Level Runs, M11 and M12): at power-up the switch may hold back the
first two clk_cfg edges, so the slave clears at the third, and the two
pulses that each root passes after test entry come with scan_en high and
shift the scan chains of the final netlist. Commit 37f969b changes the bench
alone.

Sign-off at Commit 37f969b
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clone was brought to commit 37f969b, which changes against commit
9a404e9 only the bench, the documents, the run records, the sign-off
configuration's latch list and the project's switch check. Sign-off and the
project's checks then ran on route13's build folder as ``make signoff``
runs them (sign-off with ``--record`` at 8 threads, then ``make
project-checks`` and ``make test-checks-routed``), with the views that
route13's own ``make signoff`` had written. The flow's stages were not run
again: ``make`` judges by file dates, and a new clone is newer than every
result. route14 (below) shows that a clean build of commit 37f969b gives
the same layout.

The first such sign-off ran from 04:30 beside route14's flow and the
experiments below. It failed one check: ``rtl`` found 1,661 of 12,476
registers' next states and the output s_axi_wready different from the RTL,
after 3,481 s, with 758 registers of the RTL and 237 of the netlist left
without a partner. Every other check passed (27), gatesim 24 of 24 with the
changed bench included. The same check, run alone with ``--only rtl``,
passed 7 of 7 items on the final database (957 s), on the base layout before
the ECO (1,022 s), on the synthesised netlist of commit 9a404e9 (1,048 s) and
on that of the RTL before the mode switch (1,003 s), each with 2 of about
39,300 compare points on random cycles. equiv, which compares the final
netlist with the synthesised one in full, passed in both runs. The failure
was therefore not in the design; what in the first run made the comparison
lose its register pairs was not found.

The second sign-off ran alone on the machine from 06:55 to 07:57 and ended
with SIGNOFF PASS: 28 passed, ``rtl`` 7 of 7 after 3,724 s. The project's
checks and their bad-input tests passed after it (08:54).

``signoff run --release`` then ran alone on the same database from 08:54 to
09:54 and ended with SIGNOFF FAIL: 28 passed, ``record`` 19 of 19 against the
record that the second sign-off wrote, and ``rtl`` failed as in the first
run (1,654 registers, s_axi_wready and the same 40 macro inputs, again from
u_farrow0 to u_farrow2.select_q "differs"). The comparison of unchanged
inputs thus passed in four runs and failed in two, and each failure lists
the same points. It stands in ``signoff/pending`` as a tool row, with equiv
and the separate ``rtl`` runs on the final database standing in.

=================================  ===================================================================
Check                              Result on route13's final layout at commit 37f969b
=================================  ===================================================================
sign-off                           SIGNOFF PASS, 28 passed; setup +3.80 ps (func and capture, SS),
                                   hold +3.40 ps (shift, FF), slack 63 of 63 items, gatesim 24 of 24
``scripts/clock_report.sh``        24 of 24 rows pass; worst insertion 326.3 ps (clk_est, shift, SS),
                                   worst skew 65.9 ps (clk_est, func, SS)
``scripts/occ_netlist_sim.sh``     PASS at SS and FF: 240 of 240 captures right, test entries 160 of
                                   160, exits 160 of 160, no runt at any of 1,280 mode changes
``scripts/switch_timing.sh``       PASS: 32 of 32, worst setup 165.9 ps (u_occ_smp functional arm,
                                   SS), worst hold 20.5 ps (u_tmux_fec test arm, FF)
``scripts/slvt_share.tcl``         PASS: 7,303 of 107,209 cells SLVT, 6.81%
``scripts/scan_shift_sim.sh``      PASS: 8 of 8 chains
``scripts/check_floorplan.tcl``    PASS: 52.4% utilisation at the floorplan
``scripts/check_views.sh``         PASS: 6 of 6 mode and corner pairs within 1 ps of sign-off
``scripts/occ_sim.sh``             PASS
``scripts/reset_x_sim.sh``         PASS
``make test-checks-routed``        every bad input as expected
=================================  ===================================================================

Against route10, the last layout signed off before the mode switch:

=================================  ====================  ====================
Figure                             route10               route13
=================================  ====================  ====================
Setup slack, SS                    +2.08 ps              +3.80 ps
Hold slack, FF                     +5.1 ps (shift)       +3.40 ps (shift)
Worst insertion delay              311.8 ps              326.3 ps
Worst skew                         67.7 ps               65.9 ps
SLVT share                         7.46%                 6.81%
Placed cells (sign-off)            107,623               107,590
Power at TT, IR drop               96.9 mW, 2.51%        96.8 mW, 2.51%
Routed controllers' runts          59 of 160 (SS)        0 of 1,280 (SS and FF)
=================================  ====================  ====================
