Release Build of Commit d66edd9 (route17)
-----------------------------------------

route17 is one ``make signoff SIGNOFF_FLAGS=--record`` at commit d66edd9,
from a clean clone with an empty build folder, alone on a machine with 15
cores and 47 GB, at 12 threads (sign-off at ``-j 12``, the project checks
seven at a time). Nothing else ran on the machine beside it. It started at
01:46:48 on 26 December.

Its synthesised netlist and its databases up to detailed placement are byte
for byte those of route15 (the clean build of commit d226ea1, whose sources
and flow d66edd9 keeps), and its base detailed route ran through the same
counts of violations (29,224 -> 3,793 -> 2,781 -> 52 -> 5 -> 5 -> 0).

Pace
~~~~

The steps took as below, against route9 (8 threads, alone), route13 (8
threads, with other jobs beside its detailed routes), route15 (12 threads,
alone, stopped in the ECO) and route16 (the ECO alone at 12 threads on
route15's base layout, with a 10 ps first hold margin that was not kept).
Times come from the flow's logs (``Elapsed time``) and the logs' dates.

==============================  ============  ==============  ======================  ====================================
Step                            route9        route13         route15 and route16     route17
==============================  ============  ==============  ======================  ====================================
Synthesis                       not recorded  8 min           9 min                   7 min 34 s
Floorplan and placement         not recorded  11 min          17 min                  14 min (global placement 7 min
                                                                                      40 s)
Clock tree                      not recorded  21 min          25 min                  23 min 9 s
Global route                    not recorded  17 min          18 min                  14 min 35 s (805,500 µm, no
                                                                                      overflow)
Detailed route                  not recorded  117 min         91 min                  87 min 50 s, peak 35,855,056 kB
Base flow to GDS                87 min        181 min         171 min (route15)       2 h 37 min (01:46:48 to
                                                                                      04:24:13)
ECO shift step                  not recorded  3 min           4 min (route15)         4 min 34 s, 20 hold buffers
ECO functional step             not recorded  129 min         85 min (route16)        88 min 23 s, 58 cells; reroute of
                                                                                      every signal net 78 min 24 s
Slew round 1                    28 min        45 min route    45 min (route16)        56 min 39 s: hold step 9 cells, slew
                                                                                      step 7 cells, route of 72 nets
                                                                                      (see below)
Slew round 2                    25 min        no change       8 min, no change        6 min 53 s, no change
ECO report and GDS              not recorded  not recorded    9 min (route16)         8 min 2 s
ECO in all                      118 min       not recorded    2 h 29 min (route16)    2 h 44 min 31 s (04:24:19 to
                                                                                      07:08:50)
Views                           15 min with   not recorded    not run                 4 min 7 s
                                the report
Sign-off                        33 min        62 min alone    47 min (route16)        50 min 53 s
                                              (37f969b)
Project checks                  not recorded  about 13 min    not ended (route16)     18 min 15 s, with the bad-input
                                              and 44 min of                           tests
                                              tests
Whole target                    4 h 20 min    no single run   none                    6 h 35 min 18 s (01:46:48 to
                                                                                      08:22:06)
==============================  ============  ==============  ======================  ====================================

The base flow took 2 h 37 min against route15's 2 h 51 min for the same
databases, and the ECO 2 h 44 min against route16's 2 h 29 min; the
functional step's reroute of every signal net went through 28,386 -> 2,936
-> 1,625 -> 45 -> 2 -> 2 -> 0 violations, as in route15's first iteration
(28,386), in 78 min 24 s (route16: 75 min). The same work thus ran at a
pace that moved by up to a tenth between days on this machine alone. route9's
base flow (87 min at 8 threads) and reroute (49 min) remain about half of
these for similar counts of violations; the design has since gained the
mode switch (commit dc7e986) and every register name (commit d226ea1), and
its detailed route has since used more processor time (route13: 50,083 s
of user time, route17: 53,020 s); route9's own figure is not kept, so the
cause is not established.

ECO
~~~

The shift step added 20 hold buffers, the functional step changed 58 cells
(slew and hold buffers, and 8 clock pins moved to leaves of their own on
clknet_leaf_11_cfg_clk and clknet_leaf_37_smp_clk) and routed every signal
net again; the flow's timer then read +9.05 ps of setup and +5.01 ps of
hold. The first slew round changed 16 cells: 9 shift-mode hold cells in its
hold step, then 3 slew buffers on 2 nets, far-load buffers on test_mode and
one other net, and 2 hold buffers. Its route of the 72 changed nets
stopped after 6 min 16 s with ``DRT-1231`` on the SE pin of
u_farrow0.fraction_q[46], an unchanged scan flip-flop 41.3 µm in x and
78.8 µm in y from the nearest changed cell. The step took that net's wires
off too and ran the router again, which routed clean in 31 min 47 s
(388 -> 32 -> 35 -> 0). The second round changed nothing; the timer read
+9.19 ps of setup and +5.52 ps of hold.

So in a slew round the router's retry on the stopping pin's net served, as
it did not in route16's functional step, where 492 to about 14,000 nets had
lost their wires.

Sign-off and Project Checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views were written from 07:08:50 to 07:12:57 (seven sessions side by
side). Sign-off (``-j 12``) then ran 50 min 53 s and gave SIGNOFF PASS: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record (the run
renewed ``runs/signoff.csv``). ``rtl`` passed 7 of 7 items in 3,035 s,
every netlist register paired by name and the same 2 of 39,309 points on
random cycles (u_coef_post.a_square_q[40] and b_square_q[40], Verification
in the specification). The project checks and the bad-input tests of the
routed block then ran seven at a time for 18 min 15 s and all passed;
``make signoff`` ended at 08:22:06 with both statuses 0. The whole target took 6 h 35 min
18 s.

=================================  ===================================================================
Check                              Result on route17's final layout
=================================  ===================================================================
sign-off                           SIGNOFF PASS, 28 passed; setup +9.19 ps (func and capture, SS),
                                   hold +5.56 ps (shift, FF), slack 63 of 63 items, electrical 19 of
                                   19, gatesim 24 of 24, rtl 7 of 7 (3,035 s)
``scripts/clock_report.sh``        24 of 24 rows pass; worst insertion 340.2 ps (clk_est, shift, SS),
                                   worst skew 73.7 ps (clk_est, func, SS)
``scripts/occ_netlist_sim.sh``     PASS at SS and FF: 240 of 240 captures right, test entries 160 of
                                   160, exits 160 of 160, no runt at any of 1,280 mode changes
``scripts/switch_timing.sh``       PASS: 32 of 32, worst setup 163.3 ps (u_occ_smp functional arm,
                                   SS), worst hold 21.2 ps (u_tmux_fec test arm, FF)
``scripts/slvt_share.tcl``         PASS: 6,736 of 105,917 cells SLVT, 6.36%
``scripts/scan_shift_sim.sh``      PASS: 8 of 8 chains, 12,005 scan flip-flops
``scripts/check_floorplan.tcl``    PASS: 51.9% utilisation at the floorplan, 0 failures
``scripts/check_views.sh``         PASS: 6 of 6 mode and corner pairs within 1 ps of sign-off
``scripts/occ_sim.sh``             PASS
``scripts/reset_x_sim.sh``         PASS
``make test-checks-routed``        every bad input as expected
=================================  ===================================================================

Against route13, the layout of release 1.1:

=================================  ====================  ====================
Figure                             route13               route17
=================================  ====================  ====================
Setup slack, SS                    +3.80 ps              +9.19 ps
Hold slack, FF                     +3.40 ps (shift)      +5.56 ps (shift)
Worst insertion delay              326.3 ps              340.2 ps
Worst skew                         65.9 ps               73.7 ps
SLVT share                         6.81%                 6.36%
Synthesised cells                  98,867                96,438
Placed cells (sign-off)            107,590               106,298
Wire length                        630,961 µm            631,279 µm
Power at TT, IR drop               96.8 mW, 2.51%        96.9 mW, 2.51%
Routed controllers' runts          0 of 1,280            0 of 1,280
``rtl`` in a whole run             pass and fail         pass (3,035 and 3,234 s)
Whole target in one run            none                  6 h 35 min, alone
``--release``                      FAIL on rtl           PASS, 29 passed
=================================  ====================  ====================

The worst insertion rose by 13.9 ps on the new netlist and stays within
the 350 ps limit, 20.2 ps short of the 30 ps margin (320 ps) that the
trees keep; where it went on this layout was not analysed.

Release Run
~~~~~~~~~~~

``signoff run signoff/astilbe_tical.toml --release -j 12`` started on the
same database at 08:23:23, alone, with its own output folder
(``build/signoff/release``) and the renewed ``runs/signoff.csv``, and
ended at 09:17 with SIGNOFF PASS: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults. ``record`` passed 19 of 19 items and
``rtl`` 7 of 7 in 3,234 s, with the same 2 of 39,309 points on random
cycles; slack 63 of 63, electrical 19 of 19, drc, lvs and gatesim (24 of
24) passed as in the build's own sign-off.
