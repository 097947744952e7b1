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
