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

Sign-off
~~~~~~~~

The views were written from 07:08:50 and sign-off started at about 07:13;
its result and the project checks' are added below when they end.
