Release Build of Commit 9abd7e1 (route19)
-----------------------------------------

route19 is one ``make signoff SIGNOFF_FLAGS=--record`` at commit 9abd7e1,
whose RTL, constraints and flow are those of commit 0ec08e5, on a clean
clone alone on the machine at 12 threads (sign-off at ``-j 12``, the
project checks seven at a time). It started at 03:59:05 on 27 December.

Its build folder was not empty: it held route18's flow folder, copied
whole, so ``make`` took route18's base layout as made and began at the ECO.
route18 ran synthesis through detailed routing of the same sources, the
comments of one RTL file and the bench's test lists aside, at 8 threads on
a copy of the tree (``runs/route18.rst``). Its base layout therefore
comes from 8 threads, not from the 12 that the Makefile pins; a ``make
signoff`` from an empty build folder lays the base out again at 12 threads
and is not the same layout. The reason was time: the ECO, the views, the
sign-off and the checks take about four hours, the whole target about
seven.

Pace
~~~~

Times come from the logs' dates and the router's own ``elapsed time``.

==============================  ============================================  ====================================
Step                            route17 (commit d66edd9)                      route19
==============================  ============================================  ====================================
Base flow to GDS                2 h 37 min                                    not run (route18's base layout)
ECO shift step                  4 min 34 s, 20 hold buffers                   3 min 50 s, 17 hold buffers
ECO functional step             88 min 23 s, 58 cells; reroute of every       1 h 52 min 30 s, 78 cells; reroute
                                signal net 78 min 24 s                        of every signal net 99 min 19 s
                                                                              (peak 38.2 GB)
Slew round 1                    56 min 39 s                                   53 min 53 s with its extraction:
                                                                              hold step 3 cells, slew step 13
                                                                              cells, route 36 min 29 s
Slew round 2                    6 min 53 s, no change                         6 min 42 s, no change
ECO report and GDS              8 min 2 s                                     7 min 48 s
ECO in all                      2 h 44 min 31 s                               3 h 8 min 16 s (03:59:05 to
                                                                              07:07:21)
Views                           4 min 7 s                                     3 min 54 s
Sign-off                        50 min 53 s                                   61 min 23 s (07:11:16 to 08:12:39)
Project checks                  18 min 15 s                                   23 min 41 s (08:12:39 to 08:36:20),
                                                                              one failed on a time-out (below)
==============================  ============================================  ====================================

Within the sign-off's first ten minutes the layout picture (``make
picture``) and one timing-model session for the Integration Notes ran
beside it, and during the project checks two timing sessions of the
clk_smp and clk_cfg paths, each at two threads.

ECO
~~~

The shift step added 17 hold buffers and routed 179 nets again. The
functional step changed 78 cells: 30 buffers on 25 nets and 4 resized
cells for slew, 3 cells swapped to a faster threshold voltage for setup,
29 hold buffers, and 34 clock pins moved to leaves of their own (28 on
``clknet_leaf_16_cfg_clk`` and 6 on ``clknet_leaf_51_est_clk``). Its route
of every signal net went through 30,641 -> 2,907 -> 1,705 -> 36 -> 11 ->
10 -> 10 -> 0 violations (route17: 28,386 to 0 in seven iterations) and
left +3.61 ps of setup and +5.06 ps of hold in the flow's timer. The first
slew round's hold step added 3 cells for shift-mode hold, and its slew step
one buffer on two nets, a far-load buffer on ``_054312_`` (8 far loads),
one threshold swap and 10 hold buffers; the route of its 114 changed nets
went 351 -> 26 -> 17 -> 1 -> 1 -> 0 without stopping on any pin. The
second round changed nothing, with +7.09 ps of setup and +5.34 ps of hold
in the flow's timer.

The functional step's reroute took 21 minutes more than route17's for a
first iteration of 30,641 violations against 28,386; the trial's base
detailed route (route18) had likewise taken 117.6 min at 8 threads against
route17's 88 min at 12.

Sign-off and Project Checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off gave SIGNOFF PASS: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record. ``lock`` was not applicable
because the clone lay where the locked files are not found; the release run
below, from the project's own checkout, compares them. ``record`` renewed
``runs/signoff.csv``. ``rtl`` passed 7 of 7 items in 3,662 s: 13,331 of
13,333 registers' next states proved, every clock and reset of 12,734
registers, 1,492 of 1,492 macro inputs, and the same 2 of 40,647 points
(u_coef_post.a_square_q[40] and b_square_q[40]) on 20,000 random cycles.

=================================  ===================================================================
Check                              Result on route19's final layout
=================================  ===================================================================
sign-off                           SIGNOFF PASS, 27 passed; setup +7.09 ps (func and capture, SS),
                                   hold +5.79 ps (shift, FF), slack 63 of 63 items, electrical 19 of
                                   19, gatesim 24 of 24, rtl 7 of 7 (3,662 s)
``scripts/clock_report.sh``        24 of 24 rows pass; worst insertion 344.7 ps (clk_est, shift, SS),
                                   worst skew 70.2 ps (clk_est, func, SS)
``scripts/occ_netlist_sim.sh``     PASS at SS and FF: 240 of 240 captures right, test entries 160 of
                                   160, exits 160 of 160, no runt at any of 1,280 mode changes
``scripts/switch_timing.sh``       PASS: 32 of 32, worst setup 163.06 ps (u_occ_smp functional arm,
                                   SS), worst hold 19.42 ps (u_tmux_fec test arm, FF)
``scripts/slvt_share.tcl``         PASS: 7,007 of 111,018 cells SLVT, 6.31%
``scripts/scan_shift_sim.sh``      FAIL in the build: simulation timed out after 600 s; PASS after the
                                   time-out was raised: 8 of 8 chains, 12,442 scan flip-flops
``scripts/check_floorplan.tcl``    PASS: 53.0% utilisation at the floorplan, 0 failures
``scripts/check_views.sh``         PASS: 6 of 6 mode and corner pairs within 1 ps of sign-off
``scripts/occ_sim.sh``             PASS
``scripts/reset_x_sim.sh``         PASS
``make test-checks-routed``        every bad input as expected
=================================  ===================================================================

``make signoff`` ended at 08:36:20 with sign-off status 0 and project
checks status 2. The one failure was the scan shift simulation of the
routed netlist:

.. code-block:: text

   FAIL scan_shift: simulation timed out after 600 s (sim.log)

Beside it the bad-input test that breaks chain 5 ran the same simulation in
542 s (204 ns of simulated time a second), so the design had come to the
limit: its chains are now up to 2,766 flip-flops long (route17: 12,005
scan flip-flops, now 12,442). Commit d3a3fde raises the time-out to
1,800 s, and ``make check-final-scan`` on the same database, beside the
release run, then passed 8 of 8 chains in 671 s of simulation.

The worst setup path is the bounded clk_cfg to clk_est crossing from
``u_axi_cfg.bridge_addr_q[5]`` to ``u_axi_cfg.u_est_bridge.ack_rdata[3]``,
which the base layout had missed by 9.86 ps in the flow's timer; the worst
hold path runs from ``scan_in[4]`` into ``u_coef_post.shadow_set[405]`` in
shift at FF. Between clk_smp and clk_cfg, with the 25 ps of pin skew in
the uncertainty (85 and 55 ps setup, 33 ps hold), a timing session on
sign-off's final database and parasitics with the func constraints gave in
func:

==========================  ===================================================  ===================================================
Direction                   Setup, SS                                            Hold, FF
==========================  ===================================================  ===================================================
clk_smp to clk_cfg          +262.90 ps, ``u_coef_bank.coef_taken`` to            +33.42 ps, into
                            ``u_axi_cfg.s_axi_rdata[3]``                         ``u_axi_cfg.coef_wr_data[16]``
clk_cfg to clk_smp          +40.49 ps, into ``u_capture.position_q[2]``          +15.72 ps, into
                                                                                 ``u_capture.g_field[6].u_field.sym_q[4]``
==========================  ===================================================  ===================================================

Against route17, the layout of release 1.2:

=================================  ====================  ====================
Figure                             route17               route19
=================================  ====================  ====================
Setup slack, SS                    +9.19 ps              +7.09 ps
Hold slack, FF                     +5.56 ps (shift)      +5.79 ps (shift)
Worst insertion delay              340.2 ps              344.7 ps
Worst skew                         73.7 ps               70.2 ps
SLVT share                         6.36%                 6.31%
Synthesised cells                  96,438                99,913
Placed cells (sign-off)            106,298               111,399
Utilisation at the floorplan       51.9%                 53.0% (52.9988%)
Wire length                        631,279 µm            648,027 µm
Power at TT, IR drop               96.9 mW, 2.51%        97.97 mW, 2.52%
Excepted endpoints                 20,380                17,806
=================================  ====================  ====================

The worst insertion rose by 4.5 ps and stays within the 350 ps limit,
24.7 ps short of the 30 ps margin (320 ps) that the trees keep. The tree
step of route18 inserted 10,762 hold buffers against 8,454 in route9; the
25 ps of pin skew between clk_smp and clk_cfg adds 33 ps of hold
uncertainty to every path between the two.

The driving-cell figures of the Integration Notes (Timing Models) come
from one further session that wrote the func model at SS from the full SDC
view, driving cells and loads kept, and compared its arcs with those of the
hand-off model: the clk_smp clock tree arcs were 10.0 to 11.6 ps longer,
clk_est and clk_fec 20.1 to 22.2 ps, clk_cfg 8.6 to 10.4 ps, and every
clock-to-output arc of fec_out_data 22.2 ps.

The layout picture of the README (``runs/astilbe_tical_units.png``) is
``make picture`` on this run's final database.

Release Run
~~~~~~~~~~~

``signoff run signoff/astilbe_tical.toml --release -j 11`` ran on the
same database from the project's checkout at commit d3a3fde (its
``runs/signoff.csv`` the renewed one, ``build`` a link to route19's build
folder), with its own output folder (``build/signoff/release``), from
08:36:54 to 09:45:40, with the rerun of the scan shift simulation beside it
for its first 22 minutes. It gave SIGNOFF PASS: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults. ``lock`` passed 2 of 2 items,
``record`` 19 of 19, and ``rtl`` 7 of 7 in 4,115 s with the same 2 of
40,647 points on random cycles; slack 63 of 63, electrical 19 of 19, drc,
lvs and gatesim (24 of 24) passed as in the build's own sign-off.
