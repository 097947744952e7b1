Clean Rebuild with Clock Layers and Incremental ECO (route7)
------------------------------------------------------------

route7 is the first build of the frozen RTL (commit 3cc0c0b) from an empty
build folder with ``make signoff`` at 8 threads, and the first synthesis
without FSM recoding. Its folder is ``build/flow``. The first call, at
commit 25ced86, stopped at the tree step, because the tree hook read a
layer setting that the flow no longer sets there (fixed in 1496d09). The
tree step was then rerun once, because a balancing batch of 22 buffers had
put the clk_est controller flops 129 ps late (batches capped at four in
372162b). Later calls of ``make signoff`` resumed from the files in place.
Placement is that of the first call.

The clock nets are routed on M6 and M7, and the trees are built with the M6
wire model (commit e5342d5). In route6 the latest clk_smp sinks lost 69 ps
in the wires of two long nets on M4 and M5, against 4 ps for the earliest:

::

   clkbuf_4_5_0_smp_clk/Y     BUFx12f   12 loads  48.2 fF   slew  50.7
   clkbuf_leaf_37_smp_clk/A             wire 38.3 ps        slew 120.5
   u_capture.cap_waddr[2]/CLK           wire 31.0 ps        slew  98.1   arr 292.0
   u_farrow3.fraction_q[45]/CLK         wire  0.8 ps        slew  24.2   arr 220.2

The table gives the flow's own figures of each stage.

==========================  =========================================
Stage                       route7
==========================  =========================================
Synthesis                   97,229 cells, 17,840 µm², 3.5 min
Placement                   52% at the floorplan, 6.5 min
Tree and hold repair        8,802 hold buffers, 7.7 min
Global route and repair     0 overflow, 793,872 µm, setup -18.0 ps, 8.1 min
Detailed route              0 violations after 6 iterations, 44 min, 34 GB
==========================  =========================================

The clock report of the routed database before the ECO, on its own
extracted SPEF, passed all 24 rows, with insertion at most 304.5 ps (clk_est,
shift, SS) and skew at most 66.6 ps (clk_est, func, SS).

ECO without a reroute
~~~~~~~~~~~~~~~~~~~~~

The ECO now keeps every wire that it does not change. Each step opens
incremental global routing before its edits. The nets whose pins change
lose their wires in global routing, the nets of moved or resized cells and
of their neighbours within a micron lose theirs in the script, and the
detailed router routes every net without wires among the old ones. A trial
on route6 stopped in the detailed router with

::

   [ERROR DRT-1231] Pin u_axi_cfg.u_regs.field_q\[31\]\[7\]$_SDFFCE_PN0P_/SE does not have access point

on a net that the ECO had not touched, beside a new hold buffer. Since then
the neighbours' nets are routed again as well, and a pin that still loses
its access makes its net routed again in one more attempt. The shift step
stops after global routing, and the functional step routes the nets of both.

In route7 the shift step added 218 hold buffers (1,822 nets routed again).
The functional step gave 12 clk_cfg clock pins over 55 ps a leaf of their own,
fed from the net above their leaf, repaired 22 slew violations with 30
buffers, one setup endpoint and four hold endpoints (451 nets). Its detailed
route took 21.5 minutes at 34 GB and ended with no violation, against 44
minutes for the whole block.

Sign-off of the first ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of that database (``make signoff`` at commit
37a51d9) ended with SIGNOFF FAIL: 26 checks passed, ``rtl`` and
``electrical`` were open, and ``record`` failed.

::

   fail slew/func/SS: 10 pins over; worst _128409_/C1 0.4967 ns (at most 0.32), wire21973/Y 0.4939 ns
   fail registers: 83 of 12837 registers' next states differ from the RTL: u_capture.desc_q[0][37], ...
   fail excepted_endpoints: 20406, recorded as 20468

Every pin over the slew limit lies on a long-wire buffer (wire21972 to
wire21987) that the functional step inserted. The step judges its new nets
before they have wires, so those buffers were sized for no wire load. A
last ECO step now extracts the ECO's routes and repairs slew and timing on
them (commit e0a8cd0). On route7 it found 5 slew violations, resized 4 cells
and added 4 buffers, found no setup or hold violation, and routed 74 nets
again with no violation left.

The register comparison still fails with FSM recoding off. The 75 differing
registers are the stride and word-count bits of the capture descriptor
(desc_q bits 37 to 51 of each of the four buffers) and the reference
generator's words_q and stride_part_q, which read them. gap_q has no
partner, and 279 RTL registers (desc_q, b_pos and the adders' sum
registers) are only in the RTL. Recoding was therefore not the cause. The
stride bit 0 is constant (the field is ORed with 1), and synthesis keeps
fewer descriptor flops than the RTL, so the comparison probably pairs
registers of different bits. This has not been confirmed, and synthesis was
not changed again.

The record check compares the exceptions' coverage with that of route6,
whose netlist differs. The sign-off run of the slew step records the
figures anew.

Project checks on the first ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ===========================  ===========================
Check                                      route6 after its ECO         route7 after its first ECO
=========================================  ===========================  ===========================
Setup WNS, every mode, SS                  +7.9 ps                      +0.47 ps
Hold WNS, every mode and corner            +3.2 ps                      +3.3 ps (shift, FF)
Pins over the slew limit                   7 (512 ps)                   10 (497 ps)
Clock report rows                          19 of 24                     24 of 24
Worst insertion, SS                        353.4 ps                     304.7 ps (clk_est, shift)
Worst skew                                 88.3 ps                      66.7 ps (clk_est, func, SS)
Clock pin slew, TT                         45.3 ps                      47.0 ps
DRC, routing                               0, 0                         0, 0
Power at TT, IR drop                       97.1 mW, 2.51%               96.7 mW, 2.51%
Placed cells                               108,538                      106,345
SLVT share                                 7.44%                        6.44%
Standalone view SDC against sign-off       not run                      6 of 6 within 1 ps
Scan shift                                 8 of 8 chains                8 of 8 chains
Controller netlist simulation              not run                      fails, runts at test_mode
=========================================  ===========================  ===========================

The controller netlist simulation counts all 240 captures at each corner
with exactly two pulses one period apart, and no runt at the scan_en
changes. It fails on runts at the test_mode changes, where a functional
clock that is high when test_mode changes is cut short or starts late at
the plain AO22 mode multiplexer (29 of 80 func-to-shift and 33 of 80
shift-to-func changes at SS). The bad-input tests of every project check
passed in the same run.

Sign-off after the slew step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views and the whole sign-off run followed the slew step at commit
e0a8cd0. The run was made with ``--record``, because the first run's
figures had moved from route6's, and ended with SIGNOFF OPEN: 26 checks
passed, and ``rtl`` and ``electrical`` are open.

::

   fail slew/func/SS: 2 pins over; worst _128409_/C1 0.4163 ns (at most 0.32), wire22000/Y 0.4143 ns (at most 0.32)

The two pins are on a long-wire buffer that the slew step inserted itself,
so the cause is the same one level down. Setup is +0.47 ps at SS, hold
+3.4 ps (shift, FF), IR drop 2.51% and power 96.7 mW at TT. The project's
checks gave the same results as after the first ECO (clock report 24 of 24,
insertion at most 304.8 ps and skew at most 66.2 ps, SLVT 6.44%, floorplan
check, scan shift 8 of 8, view check 6 of 6 and every bad-input test as
expected), and the controller netlist simulation fails on the same runts
at the test_mode changes.
