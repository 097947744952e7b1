route18: Trial Layout of the Mended RTL
---------------------------------------

route18 takes the RTL that mends the faults of release 1.2 through
synthesis, placement, the clock tree and routing, at 8 threads on a
copy of the working tree, to judge area and timing before a release build.
It ran twice. The first RTL corrected r_I and r_Q inside the reference
generator with two 21 x 18 carry-save multipliers. The second RTL, that of
commit 0ec08e5, passes the position residual to the estimator, which adds
it to d in its error term, so the correction uses a MAC that already
exists. The second RTL also drops the capture tracker's copy of START.

The first RTL failed the floorplan check:

.. code-block:: text

   FAIL  utilisation  54.4% at the floorplan (cells 13676 um2, macros 5500 um2,
                      core 35269 um2), target 52 +- 1

The die outline is at its limit of 36,934 µm², so the area had to come out
of the RTL. The second RTL passes at the edge of the tolerance, with
13,192.6 µm² of cells (52.9988%). Any further growth of the synthesised
netlist must be paid for elsewhere.

==============================  ===========  ===========  ===============
Figure                          d66edd9      first RTL    commit 0ec08e5
==============================  ===========  ===========  ===============
Synthesised cells               96,448       103,117      99,923
Synthesis area with macros      17,811 µm²   18,677 µm²   18,207 µm²
Utilisation at the floorplan    51.9%        54.4%        52.9988%
Placed instances                n/a          n/a          103,573
==============================  ===========  ===========  ===============

The d66edd9 column is a synthesis of the release RTL on this machine; its
utilisation is route17's. Only the second RTL went past the floorplan.

Placement with ideal clocks gave -58.8 ps of setup, on
``u_farrow3.u_step1.result[14]``, a sample-path path that the RTL changes do
not touch and that the tree step repairs. The new logic has room: the worst
clk_est endpoint is ``u_rls_est.g_lane[0].u_lane.y_minus_c_q[35]`` at
+104.2 ps, and the capture tracker's start path +21.8 ps. The worst
clk_cfg to clk_smp path, with the 55 ps setup uncertainty that now carries
the 25 ps pin skew, had +71.0 ps. ``signoff run --early`` on the placed
database gave SIGNOFF PARTIAL with placement, exceptions, constrained and sdc
passed (79,144 timed endpoints, 17,806 excepted).

The tree step inserted 10,762 hold buffers in 22 min, against 8,454 in
route9. The first endpoints that it repaired include the capture tracker's
registered table fields (``hit_stride``) and macro write data, and the
33 ps hold uncertainty between clk_smp and clk_cfg adds to every path
between the two domains. Global routing gave no overflow, 828,966 µm of
wire (route17: 805,500 µm) and, after the flow's repair, +1.34 ps of
setup (``u_farrow2.u_step0.result[15]``) and +17.6 ps of hold against its
20 ps margin, in the flow's timer with parasitics from the global routes.

Detailed routing of that database at 8 threads ended with no violation in
117.6 min (7,053 s, peak 35 GB), with a CI run on the same machine for the
first 45 min of it. The violation counts after each iteration were 31,320,
4,144, 2,710, 74, 6, 6 and 0 (route17 at 12 threads: 29,224 to 0 in
88 min), for 650,240 µm of wire and 1,132,028 vias. The flow's final step then wrote the base layout's GDS.
On its SPEF, the flow's timer with both corners loaded gives -9.86 ps of
setup (TNS -17.05 ps) on three endpoints of one bounded crossing, clk_cfg to
clk_est into ``u_axi_cfg.u_est_bridge.ack_rdata[7]``, which the ECO's
functional step is there to repair; every clock group meets setup
(clk_smp +19.6 ps at ``u_capture.finish_q``), and hold is +9.75 ps. The
flow's own drop analysis reads 3.16% on VDD and 2.99% on VSS. Sign-off's
power and ir groups alone on the same base layout (``--only power,ir -D
variant=base``) passed, with 97.97 mW and a worst static drop of 2.52%
(17.6 mV at ``u_cap0``), against 96.9 mW and 2.51% on route17's final
layout, so the flow's figure is not the one that the limit judges. The release build of commit 0ec08e5 with the ECO,
the sign-off in every mode and the project checks were not run in this
trial.
