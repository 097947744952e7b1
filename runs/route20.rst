Growth-Hold Patch of route19 (route20)
--------------------------------------

route20 is the layout of commit 3b91a6e's RTL, the estimator's growth hold,
made as a patch of route19's routed database (release 1.3, built from
commit 9abd7e1) instead of a new layout. ``make patch-growth-hold`` at
commit d51c294 wrote the patch variant in route19's build folder at the
pinned 12 threads, and ``make signoff`` then judged it with the patch's own
sign-off configuration:

.. code-block:: text

   make signoff RESULTS=build/flow/results/asap7/astilbe_tical/patch \
     -o build/flow/results/asap7/astilbe_tical/patch/6_final.gds \
     VIEWS=build/views_patch SIGNOFF_CONFIG=signoff/astilbe_tical_patch.toml \
     SIGNOFF_FLAGS="-D variant=patch -D synth=patch --record"

The reason was time. The patch, views, sign-off and checks take about three
hours, a build from an empty folder about seven, and a session ends at
eight. A build of this RTL from an empty folder would place and route the
growth hold with the rest and needs no patch, and it has not been made.

Patch
~~~~~

The patch synthesises the RTL (7 min 58 s, 99,483 cells, the netlist that
``equiv`` compares with), maps the hold-level compare of
``eco/growth_hold_level.v`` to 61 RVT cells, and places them at the centre
of the 68 registers that feed it: the lane's FORGET_SHIFT register
(``recip_shift``), bits 31 to 16 of the four diagonal terms in ``cov_q``
and the write-back select, each through its QN output, which carries the
complement of the register. Each of the 96 growth registers of the two
write-back channels gets an AND2 in front of its D pin, fed by one BUFx4f
branch buffer a channel, so that its next state is the synthesised one
with the hold applied. That is 159 cells. Repair found one slew violation
and no setup or hold violation, legalisation moved only the new cells, and
1,061 nets were routed again (902 had wires), the neighbours' nets
included.

The detailed route went 2,147 -> 340 -> 207 -> 42 -> 6 -> 0 violations in
44 min 29 s (peak 38.6 GB) and did not stop on any pin. Its flow timer
gave +7.09 ps of setup and +5.34 ps of hold, and the gated path into
``u_writeback0.growth_q[0]`` met with 455.96 ps to spare. The first slew
round changed no cell (+7.01 ps, +5.12 ps in the flow's timer), so the
rounds ended there.

==============================  ====================================
Step                            Time
==============================  ====================================
Synthesis                       7 min 58 s
Compare mapping                 under a second
Patch, repair and route         about 59 min (to 14:59:16)
Extraction                      1 min 30 s
Slew round 1                    8 min 2 s, no change
Final report and GDS            8 min 26 s
Views                           3 min 44 s
Sign-off                        52 min 19 s (15:21:20 to 16:13:39)
Project checks                  16 min 12 s (to 16:29:51)
==============================  ====================================

The patch ran beside the model's fixed-point study (four processes) and
two testbench sessions (three cores each), and sign-off beside CI on a
clean clone of commit d51c294.

An earlier form of the hold, at 256.0 for every FORGET_SHIFT, had been
patched into the same database the same way (110 cells, 838 nets routed
again, 1,065 -> 0 violations). The model study then showed that form to
saturate at FORGET_SHIFT 0 and to slow the delay estimate at low rates
and levels, so the RTL changed to the present hold level and the patch ran
again from route19's database. ``equiv`` on that earlier layout against
its own resynthesised RTL passed 6 of 6 items in 164 s.

Sign-off and Project Checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off gave SIGNOFF FAIL: 28 passed; failed: rtl; not applicable:
antenna, rebuilt, levels, faults, record. ``record`` wrote the patch
configuration's rows of ``runs/signoff.csv``. ``frozen`` passed 5 of 5
items (ports, pins, pin order, outline and clock trees unchanged) with 159
cells added and none moved, resized or removed, and 1,004 nets rerouted.
``equiv`` proved 12,480 of 12,480 register next states of the layout equal
to the resynthesised RTL in 1,998 s.

``rtl`` ran 3,114 s while CI on a clean clone, the model study and two
bench sessions loaded the machine, and gave:

.. code-block:: text

   FAIL  rtl          3 of 6 items passed, 3114 s
         fail outputs: 1 of 354 outputs differ from the RTL: s_axi_wready
         fail registers: 1464 of 13120 registers' next states differ from the RTL:
              u_farrow0.select_q, u_farrow1.select_q, u_farrow2.select_q,
              u_capture.active_q, u_capture.b_hit[0] and 1459 more
         fail macros: 40 of 1492 macro inputs differ from the RTL

Its points list holds 1,461 unmatched registers, 616 registers with no
partner (600 of the RTL against about 300 in route19, and 16 of the
netlist, such as ``u_capture.cap_wen[0]`` and ``u_farrow0.select_q[0]``)
and 22 undecided ones, almost all in units that the patch does not touch;
the check had read the RTL a second time with optimisation
(``read_slang-optimised``), which route19's check did not need. ``signoff
run signoff/astilbe_tical_patch.toml --only rtl -j 4 -D variant=patch -D
synth=patch`` on the same inputs, with the machine otherwise quiet but for
the project checks, gave:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 869 s
         note: not a full proof: 2 of 40647 compare points rest on 20000 random
               cycles (u_coef_post.a_square_q[40], u_coef_post.b_square_q[40])

The verdict of ``rtl`` on the same inputs therefore depends on the load of
the machine; its cause inside the check was not found.

=================================  ===================================================================
Check                              Result on route20's final layout
=================================  ===================================================================
sign-off (build)                   SIGNOFF FAIL, 28 passed, failed rtl; setup +7.01 ps (func and
                                   capture, SS), hold +5.65 ps (shift, FF), slack 63 of 63 items,
                                   electrical 19 of 19, gatesim 24 of 24, equiv 6 of 6, frozen 5 of 5
sign-off ``--only rtl``            PASS, 7 of 7 in 869 s
sign-off ``--release``             SIGNOFF PASS, 30 passed; lock, record 19 of 19, frozen 5 of 5,
                                   rtl 7 of 7 in 3,476 s
``scripts/clock_report.sh``        24 of 24 rows pass; worst insertion 344.8 ps (clk_est, shift, SS),
                                   worst skew 70.2 ps (clk_est, func, SS)
``scripts/occ_netlist_sim.sh``     PASS at SS and FF: 240 of 240 captures right, test entries 160 of
                                   160, exits 160 of 160, no runt at any of 1,280 mode changes
``scripts/switch_timing.sh``       PASS: 32 of 32, worst setup 163.06 ps (u_occ_smp functional arm,
                                   SS), worst hold 19.42 ps (u_tmux_fec test arm, FF)
``scripts/slvt_share.tcl``         PASS: 7,007 of 111,177 cells SLVT, 6.30%
``scripts/scan_shift_sim.sh``      PASS: 8 of 8 chains, 12,442 scan flip-flops, simulation 317 s
``scripts/check_floorplan.tcl``    PASS: 53.0% utilisation at the floorplan, 0 failures
``scripts/check_views.sh``         PASS: 6 of 6 mode and corner pairs within 1 ps of sign-off
``scripts/occ_sim.sh``             PASS
``scripts/reset_x_sim.sh``         PASS
``make test-checks-routed``        every bad input as expected
=================================  ===================================================================

Between clk_smp and clk_cfg, with the 25 ps of pin skew in the
uncertainty, a timing session on sign-off's final database and parasitics
with the func constraints gave +264.05 ps of setup (SS) and +33.30 ps of
hold (FF) from clk_smp to clk_cfg, and +40.31 ps and +15.67 ps from clk_cfg
to clk_smp (route19: +262.90, +33.42, +40.49 and +15.72 ps).

Against route19:

=================================  ====================  ====================
Figure                             route19               route20
=================================  ====================  ====================
Setup slack, SS                    +7.09 ps              +7.01 ps
Hold slack, FF                     +5.79 ps (shift)      +5.65 ps (shift)
Worst insertion delay              344.7 ps              344.8 ps
Worst skew                         70.2 ps               70.2 ps
SLVT share                         6.31%                 6.30%
Synthesised cells                  99,913                99,396
Placed cells (sign-off)            111,399               111,558
Wire length                        648,027 µm            649,846 µm
Power at TT, IR drop               97.97 mW, 2.52%       97.97 mW, 2.52%
=================================  ====================  ====================

The worst setup path is still the bounded clk_cfg to clk_est crossing into
``u_axi_cfg.u_est_bridge.ack_rdata[3]``, and in the flow's timer the gated
growth paths kept about 456 ps. The testbench message of the ``growth_hold`` run changed
(commit c4097c3) while this sign-off's bench checks ran; no check of the
bench changed.

The layout picture of the README (``runs/astilbe_tical_units.png``) is
``make picture`` on this run's final database.

Release Run
~~~~~~~~~~~

``signoff run signoff/astilbe_tical_patch.toml --release -j 12 -D
variant=patch -D synth=patch --out build/signoff/release20`` ran on the same
database from the project's checkout at commit c4097c3 (its
``runs/signoff.csv`` the one that the build's sign-off had renewed), from
16:31:23 to 17:29:45, with the machine otherwise idle but for two short
timing sessions and the layout picture. It gave SIGNOFF PASS: 30 passed;
not applicable: antenna, rebuilt, levels, faults. ``lock`` passed 1 of 1
items, ``record`` 19 of 19, ``frozen`` 5 of 5, ``equiv`` 6 of 6 in 1,190 s,
and ``rtl`` 7 of 7 in 3,476 s with the same 2 of 40,647 points on random
cycles; slack 63 of 63, electrical 19 of 19, drc, lvs and gatesim (24 of
24) passed as in the build's own sign-off.
