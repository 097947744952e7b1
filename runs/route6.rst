Clock Trunks and Test-Mode Offsets (route4 to route6)
-----------------------------------------------------

route4, route5 and route6 start from the route3 placement, which they copy,
and change only the tree step and what follows it. The clock report of route3
on the same model (placement parasitics, clock wires on M5) passed 16 of 24
rows. It showed three causes.

The tree builder had moved the scan_clk port buffer from the west edge to
the root of the scan_clk net, 118 µm away, so the port's driving cell carried
the whole trunk (176 ps of slew at the buffer input). Each trunk had an extra
BUFx24 stage that cost 28 ps at SS, more than the wire that it saved. And the
OCC cells were RVT, so two AO22x2 stages cost 80 ps in shift.

::

   cts_port_scan_clk12945/A   BUFx16f_ASAP7_75t_SL  (121.7, 74.8)  arr  80.8  slew 175.8
   u_occ_smp.u_shift_mux/A2   AO22x2_ASAP7_75t_R    (119.6, 54.3)  arr 163.7  slew  12.6
   u_occ_smp.u_mode_mux/Y     AO22x2_ASAP7_75t_R    (112.6, 54.5)  arr 245.4  slew  33.5

route4 fixed the port buffers at their pins, swapped the OCC and test-mux
cells to SLVT and added timing repair after global routing. A trial of the
tree step without repair then compared BUFx24 and BUFx12f trees: the BUFx12f
tree arrived 18 ps earlier at the same spread, with 52 ps of clock pin slew
at TT. route5 used it, kept one buffer per trunk below 110 µm, and delayed
the raw clk_smp clock to meet clk_est at the OCCs, so that both controllers
have the same capture and shift offsets. Its report showed the clk_cfg
balancing delay, placed behind the test mux, in the scan_clk path (362 ps in
shift). route6 moved that delay ahead of the test mux and uses BUFx12f for
the root and the scan_clk centre buffer.

The table gives the clock report after the tree step, with placement
parasitics and clock wires on M5, for each run.

=======  ============  ===========================  ===========================  ===========
Run      Rows passing  Worst insertion, SS (ps)     Worst skew (ps)              Hold buffers
=======  ============  ===========================  ===========================  ===========
route3   16 of 24      459 (shift, clk_est)         113 (func, clk_smp, SS)      9,419
route4   20 of 24      380 (shift, clk_smp)         100 (shift, clk_smp, FF)     9,411
route5   20 of 24      362 (shift, clk_cfg)         76 (shift, clk_smp, FF)      9,211
route6   24 of 24      337 (shift, clk_est)         73 (shift, clk_smp, FF)      9,186
=======  ============  ===========================  ===========================  ===========

Timing repair after global routing took route6 from -28.9 ps to +0.3 ps of
setup with 20 buffers and some resizing, and added 398 hold buffers for the
20 ps hold margin. Global routing had no overflow (22.4% of the resource
used, 799,151 µm).

Detailed routing of route6 converged in about 55 minutes at 8 threads, with
no violation after the seventh pass. With sign-off's SS and FF parasitics,
the clock report passed all 24 rows after routing:

=========  ==========================  ==========================
Mode       Worst insertion, SS (ps)    Worst skew, SS and FF (ps)
=========  ==========================  ==========================
func       295.5 (clk_est)             72.5 (clk_smp, FF)
shift      328.4 (clk_smp)             77.9 (clk_smp, FF)
capture    333.9 (clk_smp)             73.5 (clk_smp, FF)
=========  ==========================  ==========================

Sign-off's timing checks on route6 (``--only parasitics,slack,clocks,electrical``,
stopped before the clocks check to free memory for the ECO) left setup at
-4.2 ps at SS on four endpoints, shift-mode hold at -14.3 ps at FF on 184
endpoints, nine pins at 331 ps of slew against 320 ps, and the eight scan_out
ports without a buffer. Functional hold passed at every corner. The scan shift
simulation passed all eight chains on the routed netlist, and the SLVT share
was 7.4% of the cells.

::

   setup/func/SS  -0.004231 ns, _181319_/QN to u_rls_est.adjust_value_q[15]$_DFFE_PP_/D
   hold/shift/FF  -0.01433 ns, u_axi_cfg.u_regs.field_q[12][0]$_SDFFCE_PN0P_/QN
                  to u_capture.g_field[3].u_field.next_pos_q[0]$_DFFE_PP_/D; 184 endpoints

ECO on route6
~~~~~~~~~~~~~

The ECO stage (``make eco``) ran on the route6 database. Its shift-mode step
inserted 261 hold buffers for a 5 ps margin. The functional step buffered
the eight scan_out ports, gave 21 clock pins over 55 ps of slew (8 on a
clk_cfg leaf, 13 on a clk_smp leaf) a leaf buffer of their own, repaired
11 slew violations and 17 setup endpoints, and found no hold violation. A
first attempt kept the old wires and routed the changed nets only. Global
routing gave every net new guides, the detailed router reported 1.28 million
markers in its first pass at 40 GB, and the run was stopped. The ECO now
removes every signal wire and routes the block again (0 overflow, 798,605 µm
in global routing).

The first whole sign-off run of the ECO database (before the threshold
swaps) passed every check of the layout and the netlist: LVS, DRC (0
violations on 79 of 391 windows), routing, grid, power (97.1 mW), IR drop,
equivalence, crossings and netlist simulation of all 12 bench runs. Hold
passed in every mode and corner, and the scan_out ports had their buffers.
The reroute had moved wires, so setup fell to -44.7 ps at SS (31 endpoints,
-608 ps in all), seven pins exceeded the slew limit, and the register
comparison with the RTL failed on 88 registers (``rtl``). A third ECO step
then swapped 73 cells of the failing paths to SLVT, which its own timer read
as +7.9 ps of setup. Its first form wrote the database after
``extract_parasitics``, which drops the router's patches, and LVS found ten
M2 wires missing from the GDS:

::

   fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS:
   on M2 at 142.494 7.137 um, on M2 at 70.674 10.683 um, ...

The swaps are now made in a session without extraction (variant eco2 of the
route6 folder, ``eco_apply.tcl``), and that database is the one signed off.
Its whole sign-off run ended with SIGNOFF OPEN (26 checks passed, ``rtl``
and ``electrical`` open), with IR drop at 2.51% and 97.1 mW at TT. Its
figures are in the table below, beside those of the routed database before
the ECO.

=============================  =====================  =====================
Figure                         route6, before ECO     route6, after ECO
=============================  =====================  =====================
Setup WNS, SS                  -4.2 ps                +7.9 ps
Hold WNS, every mode           -14.3 ps (shift, FF)   +3.2 ps
Pins over the slew limit       9 (331 ps)             7 (512 ps)
Clock pin slew, TT             not judged             45.3 ps
Clock report rows passing      24 of 24               19 of 24
Worst skew                     77.9 ps                88.3 ps (clk_smp)
Worst insertion, SS            333.9 ps               353.4 ps (clk_smp)
=============================  =====================  =====================

The clock rows fail because the clock slew repair hung its new buffers below
a clk_smp leaf net, so 13 capture-unit registers gained a level. The script
now feeds such a buffer from the net above the leaf. This was tried on the
route6 database with placement estimates only (the moved pins at 278 to
280 ps against 292 ps before), and no whole ECO has run with it.
