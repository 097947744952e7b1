Release Build from a Clean Checkout (route9)
--------------------------------------------

route9 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` at
commit 8b6bb00 (RTL of commit 3cc0c0b), from a clean clone with an empty
build folder, at 8 threads, on a machine with 15 cores and 47 GB. It ran
from 22:59 to about 03:20 (4 h 20 min): base flow to GDS 87 minutes, ECO
118 minutes, report, GDS and views 15 minutes, sign-off 33 minutes, then
the project's checks and their bad-input tests. It is the first run that
went from a clean checkout through the views, the whole sign-off and every
project check in one go.

Base flow and ECO
~~~~~~~~~~~~~~~~~

The base flow gave the same figures as route8's (``runs/route8.rst``):
99,085 cells after synthesis, 8,454 hold buffers at the tree step, global
routing with no overflow at 846,116 µm, 210 buffers in 108 nets and 345 hold
buffers in the repair after it, and a detailed route with no violation. The
shift step of the ECO added the same 315 hold buffers, and the functional
step changed the same 40 cells. The functional step then routed every
signal net again from its kept guides (clock wires kept):

::

   31104 -> 2945 -> 1577 -> 28 -> 1 -> 1 -> 0 violations, 49 min, peak 36.7 GB

The slew rounds converged in three:

=====  ==========================================  =========  ====================
Round  Repair                                      Nets       Detailed route
=====  ==========================================  =========  ====================
1      5 slew violations, 5 buffers; 3 setup       101        430 -> 0, 28 min
       endpoints; 8 cells
2      2 setup endpoints (VT swaps); 2 cells       27         101 -> 0, 25 min
3      no cell changed                             none       not run
=====  ==========================================  =========  ====================

In every round repair_design reported slew violations that it left in
place (2 in round 3); which nets they were is given below. After round 3
the flow's own timer gave +2.22 ps setup and +6.55 ps hold in the
functional mode.

Sign-off
~~~~~~~~

The whole sign-off ended with SIGNOFF FAIL: 26 checks passed, ``slack``
failed and ``electrical`` is open. ``record`` wrote the run's 17 figures
to ``runs/signoff.csv``. The register comparison (``rtl``) passes every
item on the routed netlist, the first layout on which it does.

::

   fail hold/shift/FF: -0.001245 ns (at least 0), u_axi_cfg.u_regs.field_q[20][21]$_SDFFCE_PN0P_/QN
        to u_capture.g_field[5].u_field.next_pos_q[21]$_DFFE_PP_/D; 2 of 25141 endpoints miss, by 0.001901 ns in all
   fail slew/func/SS: 10 pins over; worst u_tmux_cfg.u_mode_inv/A 0.4549 ns (at most 0.32),
        u_tmux_cfg.u_mode_mux/A1 0.4549 ns (at most 0.32)

Nine of the ten pins over the slew limit are on test_mode, which runs from
its west-edge port straight to 17 loads, the mode multiplexers of the four
clock controllers at about x = 112 to 132 µm among them (455 ps at SS). The
tenth is the single far load of an OR3x4 net, 90 µm from its driver
(333 ps). Case analysis holds test_mode in every mode, so the flow's repair
steps pass it over; the tree step's repair lifts the case analysis, but
judges the net on placement estimates, on which it needed no buffer. The
OR3x4 net is left by repair_design, which judges a net with its own wire
estimate and not with the extracted wire. route7's layout had neither
net over the limit.

The hold miss is in shift at FF between clk_cfg and clk_smp registers. The
shift step repairs hold with a 5 ps margin on the parasitics extracted
before the functional step, and the functional step's reroute of every
signal net moved these two paths by more than that.

The other figures of the run:

=========================================  ===============================
Figure                                     route9
=========================================  ===============================
Setup WNS, every mode, SS                  +2.22 ps (func and capture)
Hold WNS, every mode and corner            -1.25 ps (shift, FF), 2 endpoints
Pins over the slew limit, SS               10 (455 ps)
Cells after synthesis, placed cells        99,075, 107,597
Wire length, vias                          652,977 µm, 1,106,634
DRC, routing violations                    0, 0
Power at TT, IR drop                       96.9 mW, 2.51% (17.6 mV)
Clock report rows                          24 of 24
Worst insertion, SS                        314.3 ps (clk_est, shift)
Worst skew                                 65.2 ps (clk_est, func, SS)
SLVT share                                 7.46% (8,001 of 107,216 cells)
Utilisation at the floorplan               52.5%
Standalone view SDC against sign-off       6 of 6 within 1 ps
Scan shift                                 8 of 8 chains
Controller netlist simulation              fails, runts at test_mode
=========================================  ===============================

The controller netlist simulation counts all 240 captures with exactly two
pulses at SS and FF and no runt at the scan_en changes; it fails on runts
at the test_mode changes (29 of 80 func-to-shift and 30 of 80
shift-to-func changes at SS, 31 and 31 at FF), as in route7. The OCC
simulation of ``rtl/occ.sv``, the four-state reset simulation and the
floorplan check passed.

The slew and hold misses led to the change of commit e029095: each slew
round now first repairs shift-mode hold on its own extracted parasitics
(``flow/eco_hold.tcl``), and nets that the timer still reports over the
slew limit after repair_design get a strong buffer for their far loads
(``flow/eco_far_loads.tcl``).
