Shift Hold and Far-Load Buffers in the Slew Rounds (route10)
------------------------------------------------------------

route10 is route9's layout with the slew rounds of commit e029095. It
starts from route9's routed database after the functional ECO step (every
signal net routed again) and that database's extracted SPEF, which a copy
of route9's build folder holds; ``make signoff SIGNOFF_FLAGS=--record`` in
the main checkout then remade the slew rounds, the report and GDS, the
views, the whole sign-off and the project's checks, because their scripts
had changed. Everything before the slew rounds is route9's, so route10 is
not a build from a clean checkout.

Each round now starts with a shift-mode hold step on the round's extracted
parasitics (``flow/eco_hold.tcl``). After repair_design, every net that
the timer still reports over the slew limit gets a BUFx12f a third of the
way from its driver towards its loads beyond 20 µm, and those loads move to
it (``flow/eco_far_loads.tcl``).

=====  ================================================  =========  ====================
Round  Repair                                            Nets       Detailed route
=====  ================================================  =========  ====================
1      shift hold: 24 hold buffers (5 ps margin);        246 + 119  1,194 -> 0, 21 min,
       slew: 5 buffers from repair_design, 2 far-load               peak 37.5 GB
       buffers (test_mode: 9 far loads; the OR3x4
       net: its 1 far load); 3 setup endpoints
       (VT swaps); 34 cells
2      shift hold: none; 2 setup endpoints (VT swaps)    27         109 -> 0, 20 min
3      no cell changed                                   none       not run
=====  ================================================  =========  ====================

In round 2 the timer, on round 1's extracted wires, reported no pin over
the slew limit, so no far-load buffer was added. After round 3 the flow's
own timer gave +2.08 ps setup and +7.83 ps hold in the functional mode.
Before the sign-off run, a timer session per mode and corner on the
round-3 database and its extracted SPEF (not a committed check) reported
no pin over the slew limit and no register-to-register hold violation.

The whole sign-off then ended with SIGNOFF PASS: 28 checks passed, and
frozen, antenna, rebuilt, levels and faults had nothing to judge. The run
was made with ``--record``, so ``record`` wrote its 17 figures to
``runs/signoff.csv`` and compared none. Before it, the electrical row left
``signoff/pending``, since the timer sessions above showed nothing for it
to cover.

=========================================  ===============================  ===============================
Figure                                     route9                           route10
=========================================  ===============================  ===============================
Sign-off                                   FAIL (slack; electrical open)    PASS, 28 passed
Setup WNS, every mode, SS                  +2.22 ps                         +2.08 ps (func and capture)
Hold WNS, every mode and corner            -1.25 ps (shift, FF)             +5.14 ps (shift, FF)
Pins over the slew limit                   10 (455 ps)                      none
Placed cells                               107,597                          107,623
Wire length                                652,977 µm                       652,874 µm
DRC, routing violations                    0, 0                             0, 0
Power at TT, IR drop                       96.9 mW, 2.51%                   96.9 mW, 2.51% (17.6 mV)
Clock report rows                          24 of 24                         24 of 24
Worst insertion, SS                        314.3 ps (clk_est, shift)        311.8 ps (clk_est, shift)
Worst skew                                 65.2 ps (clk_est, func, SS)      67.7 ps (clk_est, func, SS)
SLVT share                                 7.46%                            7.46% (8,001 of 107,242 cells)
Standalone view SDC against sign-off       6 of 6 within 1 ps               6 of 6 within 1 ps
Scan shift                                 8 of 8 chains                    8 of 8 chains
Controller netlist simulation              fails, runts at test_mode        fails, runts at test_mode
=========================================  ===============================  ===============================

The controller netlist simulation again counts all 240 captures with two
pulses at SS and FF and no runt at the scan_en changes, and fails on runts
at the test_mode changes: 27 of 80 func-to-shift and 32 of 80
shift-to-func changes at SS, 28 and 34 at FF. The OCC simulation of
``rtl/occ.sv``, the four-state reset simulation, the floorplan check and
the bad-input tests passed.

``signoff run --release`` on the same database then applied the release
bars, under which an open item fails, and ended with SIGNOFF PASS: 29
checks passed, among them ``record`` with its 19 figures.

The clock report on sign-off's parasitics (``scripts/clock_report.sh``, summary):

::

   mode     corner domain    sinks  insert_ps  skew_ps  verdict
   func     slow  clk_smp    5145      266.2     41.8  PASS
   func     slow  clk_est    5324      290.6     67.7  PASS
   func     slow  clk_cfg    1041      267.2     39.5  PASS
   func     slow  clk_fec     528      198.6     11.4  PASS
   shift    slow  clk_smp    5145      303.0     41.8  PASS
   shift    slow  clk_est    5324      311.8     45.1  PASS
   shift    slow  clk_cfg    1041      245.0     39.5  PASS
   shift    slow  clk_fec     528      211.7     11.4  PASS
   capture  slow  clk_smp    5145      308.0     42.9  PASS
   capture  slow  clk_est    5324      309.7     45.1  PASS
   capture  slow  clk_cfg    1041      245.0     39.5  PASS
   capture  slow  clk_fec     528      211.7     11.4  PASS
   func     fast  clk_smp    5145      181.9     40.4  PASS
   func     fast  clk_est    5324      185.4     42.1  PASS
   func     fast  clk_cfg    1041      180.6     35.5  PASS
   func     fast  clk_fec     528      134.7     10.4  PASS
   shift    fast  clk_smp    5145      212.0     48.5  PASS
   shift    fast  clk_est    5324      218.0     42.1  PASS
   shift    fast  clk_cfg    1041      171.9     35.5  PASS
   shift    fast  clk_fec     528      146.8     10.4  PASS
   capture  fast  clk_smp    5145      206.6     43.1  PASS
   capture  fast  clk_est    5324      209.0     42.1  PASS
   capture  fast  clk_cfg    1041      171.9     35.5  PASS
   capture  fast  clk_fec     528      146.8     10.4  PASS

The worst setup and hold endpoints of sign-off (func at SS, shift at FF):

::

   mode   corner  check  slack (ns)  endpoint  <-  startpoint
   func   SS      setup     0.0021  u_rls_est.g_lane[0].u_lane.ri_q[15]$_DFFE_PP_/D  <-  _181797_/QN
   func   SS      setup     0.0066  u_rls_est.g_lane[0].u_lane.rq_q[4]$_DFFE_PP_/D  <-  _181797_/QN
   func   SS      setup     0.0088  u_rls_est.g_lane[0].u_lane.dq_q[7]$_DFFE_PP_/D  <-  _181797_/QN
   shift  FF      hold      0.0051  u_capture.g_field[7].u_field.sym_addr[6]$_DFFE_PP_/D  <-  u_axi_cfg.u_regs.field_q[31][6]$_SDFFCE_PN0P_/QN
   shift  FF      hold      0.0055  u_capture.g_field[4].u_field.sym_addr[7]$_DFFE_PP_/D  <-  u_axi_cfg.u_regs.field_q[19][7]$_SDFFCE_PN0P_/QN
   shift  FF      hold      0.0056  u_capture.g_field[5].u_field.sym_addr[0]$_DFFE_PP_/D  <-  u_axi_cfg.u_regs.field_q[23][0]$_SDFFCE_PN0P_/QN
