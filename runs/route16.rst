Routing Only the Changed Nets, Three Attempts (route16)
-------------------------------------------------------

route16 is a set of runs of the ECO's functional step on route15's base
layout (commit d226ea1's clean build), each at 12 threads, which route only
the nets that the step changes instead of every signal net. The base
layout, its shift step and the functional step's 58 changed cells (25 slew
buffers, 17 hold buffers, eight clock pins moved to leaves of their own)
are those of route15. All three attempts were stopped by the detailed
router on a pin of an unchanged scan flip-flop that it found without an
access point (``DRT-1231``), far from every changed cell. The functional
step therefore keeps the reroute of every signal net, and the slew rounds,
which change a few cells, keep routing only their changed nets, with a
fallback to the reroute of every net.

================================  ===============================  ===============================  ===============================
Item                              Attempt 1 (route15, same row,    Attempt 2 (rows above and        Attempt 3 (as 2, and every net
                                  1 µm)                            below, 2 µm)                     on a scan SE or SI pin)
================================  ===============================  ===============================  ===============================
Nets without wires at the start   492 (437 had wires)              1,429 (1,372 had wires)          1,429 and 12,573 (12,217 had
                                                                                                    wires)
First router start                stopped 3 min 41 s into          stopped 3 min 57 s into          iteration 0: 20,883 violations
                                  iteration 0: SE pins of three    iteration 0: the same three SE   in 22 min; iteration 1: 1,413
                                  flip-flops                       pins                             in 18 min; stopped in iteration
                                                                                                    2 (584 left) on the D pin of
                                                                                                    u_farrow0.fraction_q[58]
Second router start               iteration 0: 2,868 in 19 min;    iteration 0: 4,793 in 21 min;    not run (stopped by hand)
                                  iteration 1: 161 in 19 min;      stopped by hand in iteration 1
                                  stopped in iteration 2 on the
                                  SI pin of u_ref_gen.u_sum_rq.
                                  group_q[11]
Distance of the stopping pins     not measured                     12.4, 13.2 and 38.6 µm in y      34.3 µm in y (44.4 µm in x)
from the nearest changed cell                                      (2.3, 15.6 and 43.3 µm in x)
================================  ===============================  ===============================  ===============================

Attempt 1 is route15's trial (``runs/route15.rst``, Routing Only the
Changed Nets). Attempts 2 and 3 ran on 25 December; attempt 3 also ran the
shift step again with its wider window (20 cells, 530 nets). Each restart
of the router costs its pin access (7 minutes) and the iterations before
the stop. In attempt 3 the first 47 minutes ended on a D pin, so a route
that takes every net on the scan pins off in advance does not stop these
halts either; it also took as long per iteration as a reroute of every
net.

Cause as far as it was read. The router raises ``DRT-1231`` when a net in
one of its work areas has a pin none of whose access points lies in that
area (OpenROAD's detailed router, the worker's net initialisation). The
pins that stopped it belong to SDFHx1 scan flip-flops, whose SE pin has M1
shapes at both ends of the cell (x 0.216 to 0.311 µm and 1.206 to
1.250 µm) joined by an M2 shape along it, with its preferred access point at
the east end. A reading that fits this, not confirmed: a kept wire touches
such a pin in one work area while its access points lie in the next. A standalone ``pin_access`` on route15's
shift-step database left the preferred access points of all 367,547 pins on
routed nets as the base route had written them; whether that command
rewrites them in the database was not established, so this does not show
that the access points stayed the same in the router. The distances above
rule out the first explanation, that a changed neighbour takes the pin's
access, which the wider windows of attempts 2 and 3 were built on.

What stays: ``flow/eco_load.tcl`` logs the distance of every stopping pin
from the nearest changed cell, counts the violations that the router
leaves, fails the step if any are left, and gives a route of changed nets
(the slew rounds) three starts before it routes every signal net again.

Views and Project Checks Side by Side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` wrote the views in thirteen sessions one after another
(18 minutes in route13), then ran the project checks four at a time and the
bad-input tests of the routed block one after another (57 minutes after
sign-off in route13, 44 of them in the bad-input tests). The views'
layout session and the six mode and corner sessions are independent, and
each bad-input script works in a folder of its own, so the Makefile now
runs the seven view sessions side by side at two threads each, and the
nine project checks and five bad-input scripts together at seven jobs. On
route13's final database and sign-off folder, with nothing else running
(25 December):

================================  ======================  ======================
Part                              route13 (one by one)    side by side
================================  ======================  ======================
Views                             18 min                  2 min 31 s
Project checks                    about 13 min            13 min 55 s, with the
Bad-input tests of the routed     44 min                  bad-input tests
block
================================  ======================  ======================

The Liberty views are byte for byte those of route13; the FF SDC views list
two timing derates of the register file macro in another order. Every
project check passed and every bad-input case failed as expected; the scan
shift simulation (Verilator build 413 s, simulation 301 s) is the longest
job.

A Wider First Hold Margin
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slew round that changes a cell runs the detailed router over the whole
die (58 minutes for route13's first round). route13's first round added two
shift-mode hold buffers, two functional hold buffers, a buffer from
``repair_design`` and far-load buffers on test_mode and one other net. A
trial therefore repaired the shift and functional steps to a hold margin of
10 ps instead of 5, and ran the far-load buffers (``eco_far_loads.tcl``) in
the functional step as well, so that the reroute would leave the first
round nothing to do. It ran as ``make signoff`` on route15's base layout,
alone at 12 threads, from 21:56 on 25 December:

================================  ===============================  ===============================
Step                              route15 (5 ps)                   Trial (10 ps, far loads)
================================  ===============================  ===============================
Shift step                        20 hold buffers                  97 hold buffers
Functional step                   25 slew buffers, 17 hold         25 slew buffers, far-load
                                  buffers, 58 cells in all         buffers on test_mode and one
                                                                   other net, 58 hold buffers, 101
                                                                   cells in all
Reroute of every signal net       first iteration 31 min           1 h 15 min with pin access:
                                  (stopped)                        28,862 -> 2,788 -> 1,650 -> 28
                                                                   -> 4 -> 1 -> 1 -> 0, peak 37.6 GB
Flow's timer after the step       not reached                      setup +9.05 ps, hold +10.20 ps
First slew round                  not reached                      one shift-mode hold buffer, five
                                                                   slew buffers on three nets: six
                                                                   cells, so the round still routes
================================  ===============================  ===============================

The first round still changed cells, so its detailed route was not saved,
and the trial cost 77 shift-mode and 41 functional hold buffers more. The
change is not kept; the flow repairs to 5 ps in every step as before.

The trial's ECO gives the pace of the stage alone at 12 threads, route
of the changed nets in a slew round included:

================================  ==============================================
Step                              Wall time
================================  ==============================================
Shift step                        2 min (extraction of the base layout, 3 min,
                                  reused from the first start)
Functional step                   85 min, of it the reroute 75 min
First slew round                  45 min: hold step 4 min, slew step 41 min with
                                  a route of 56 nets in 31 min 45 s (232 -> 16
                                  -> 1 -> 1 -> 0), no DRT-1231
Second slew round                 8 min, no cell changed
Final report and GDS              9 min
ECO in all                        2 h 29 min
================================  ==============================================

With route15's 2 h 51 min to the base layout's GDS, the views and checks
side by side and sign-off at about 55 minutes, the whole target comes to
about 6 h 35 min on this machine alone.

The trial's ``make signoff`` went on to views and the whole sign-off
(``-j 12``, alone, 00:28 to 01:15 on 26 December). Sign-off gave SIGNOFF
FAIL with 28 checks passed and one failed, ``record``: the synthesised
cell count (96,438 against 98,867) and the count of excepted endpoints
(20,380 against 20,420) differ from route13's figures in
``runs/signoff.csv``, as the netlist of commit d226ea1 does; a run with
``--record`` writes the new figures. ``rtl`` passed 7 of 7 items in
2,732 s; slack (63 of 63), electrical (19 of 19), drc, lvs, gatesim (24 of
24), mutants, coverage and the scan checks passed. This is the first
sign-off of a layout of d226ea1 after the ECO; the layout carries the 10 ps
trial margin, which the flow does not keep. The project checks then ran
seven at a time until the working session ended at 01:15: four of the nine
had ended, and passed (four-state reset simulation, SLVT share 6.35%, the
clock controllers' RTL simulation, final floorplan at 56.1% after
placement). The clock report, the routed scan shift, the routed
controllers' simulation, the mode switch timing and the views' check had
not ended and have no result for this layout.
