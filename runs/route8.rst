Register Names, ECO Cells and the Release Build (route8)
--------------------------------------------------------

route8 is the build of the frozen RTL (commit 3cc0c0b) from a clean
checkout and an empty build folder by ``make signoff`` at 8 threads. It was
started at commit 8250922 and stopped in the functional ECO step (below);
after the fix of commit cedf00e, ``make signoff`` resumed from the files in
place. The ECO's detailed route then left 2,397 violations, and the run was
stopped there: route8 has no sign-off result. Three flow changes against
route7 led to it.

Register names in synthesis. Sign-off's register comparison with the RTL
failed on 83 registers in route7. The synthesised netlist held descriptor
bit 38 in a register named ``u_capture.desc_q[0][37]``, bit 39 in one named
``[38]`` and so on up to bit 52: the D input of the register named
``desc_q[0][37]`` reads bit 9 of the field table words 1, 5, 9 and up to 29,
which is stride bit 1. The descriptors are an unpacked array, which the
flow's synthesis keeps as a memory; the memory pass drops the always-one
stride bit 0 lane (bit 37), and the lanes above it take the names of the
lanes below. The reference generator's words_q and stride_part_q, which
read those bits, then differed as well. The capture unit's descriptor words
are now mapped to registers before synthesis (``flow/synth_desc.tcl``), so
that each keeps the name of its RTL bit. With that alone, sign-off's ``rtl``
check on the synthesised netlist (``--only rtl`` on a folder with that
netlist as the final database) left 9 registers: the gap counter gap_q and
stride_part_q[1], which read stride_q[0] and the descriptors' bit 37. Those
load only the value 1, synthesis replaced them by the constant, and the
comparison found no partner for them. An entry under ``[[retimed]]`` did
not serve, because the comparison's random cycles never move the gap
counter. The five registers are now mapped to the library's flip-flop
before synthesis (``flow/synth_keep_ff.v``). On the synthesised netlist
every item of ``rtl`` then passed; the check's one failure was the pending
row, which had nothing left to cover and was removed. Two of its 39,238
compare points (coef_post's a_square_q[40] and b_square_q[40]) rest on
random cycles rather than a proof, as the check notes.

Cells of the ECO. The ECO steps did not set the flow's dont_use list. In
route7 they used the delay cells that the rest of the flow bars: 222
HB4xp67 as hold buffers and 15 HB1xp67 as long-wire buffers. The weak
long-wire buffers drove their new wires over the slew limit, and each
slew step fixed one net and made another: a trial of two more slew steps
on route7 repaired one net each and inserted one more HB1xp67 buffer each.
Every ECO step now sets the list, and the slew step repeats, each round on
the parasitics extracted from the one before, until a round changes no
cell (at most four rounds).

Legalisation reach. The first build of commit eaf2ea6 stopped after global
routing. Repair had inserted 210 buffers in 108 nets, and two of them
(wire19971, wire19987) found no site within the legaliser's reach of 500
sites and 100 rows (DPL-0036). Where the stock call fails, it is now
repeated with a reach of 100 µm (``flow/dpl_reach.tcl``, before global
routing and in every ECO step). In route8 the retry placed both; the
largest move was 36.0 µm and all moves together came to 91.5 µm.

Stages
~~~~~~

====================  ==================================  ==================================
Stage                 route7                              route8
====================  ==================================  ==================================
Synthesis             97,229 cells, 17,840 µm², 3.5 min   99,085 cells, 18,049 µm², 4.0 min
Global placement      6.5 min                             4.5 min
Tree and hold repair  8,802 hold buffers, 7.7 min         8,454 hold buffers, 8.9 min
Global route          0 overflow, 793,872 µm              0 overflow, 846,116 µm
Repair after it       15 slew nets, 32 buffers            108 slew nets, 210 buffers, setup
                                                          -75.3 to +1.0 ps, 345 hold
                                                          buffers, 13.6 min in all
Detailed route        0 violations, 44 min, 34 GB         0 violations, 55 min, 35 GB
====================  ==================================  ==================================

Synthesis gives 1,856 cells (1.9%) more than route7's. The flow change
touches only the capture unit's descriptor and stride registers; which cells
make up the difference was not analysed. Global routing
needed its overflow iterations and took the double-spacing rule off one
clk_est net (GRT-0273) before it ended with no overflow, and its wires are
6.6% longer than route7's.

ECO
~~~

The shift step added 315 hold buffers, now of the BUF cells, where route7's
added 218 delay cells (2,331 nets routed again). The functional step gave
four clk_smp clock pins over 55 ps a leaf of their own, repaired 28 slew
violations with 27 buffers, one setup endpoint and one hold endpoint (40
cells, 375 nets). Its detailed route first stopped on a pin that had lost
its access points:

::

   [ERROR DRT-1231] Pin u_rls_est.g_lane\[0\].u_lane.u_mac1.stage1_q\[0\]\[210\]$_SDFF_PN0_/SE does not have access point
   Error: eco_route.tcl, 80 invalid command name "NULL"

The retry for such pins took the escapes out of the name, and the database
holds the escaped name, so it found no instance. It now looks up the name as
printed first (commit cedf00e). In the resumed run the shift step gave the
same figures, and the retry routed that pin's net again.

The detailed route of the changed nets then did not converge. It went from
9,629 violations to 2,397 in four iterations and stayed at 2,397 for the
rest, and the step went on with them:

::

   1166 Short    929 Lef58EolKeepOut    145 Metal Spacing
    107 Lef58SpacingEndOfLine    29 Lef58CutSpacingTable    21 Cut Short

Most lie in the middle of the core's west half: 1,580 of them in x 50 to
125 µm and y 50 to 100 µm. route7's ECO steps routed 1,822 and 451 nets
again with no violation left; route8's routed 2,331 and 375, on a block
whose global routes needed their overflow iterations. The
shift step's hold buffers are now BUF cells, where route7's were the barred
HB4xp67 delay cells. Which of these stops the router was not established.
The run was stopped in the first slew round, since a layout with these
violations cannot pass sign-off, so route8 has no views and no sign-off run.

A trial then ran the functional step again on the same shift-step database
with every signal net's wires destroyed after global routing, so that the
detailed router routed them all from their kept guides (clock wires kept).
It went from 31,104 violations through 2,945, 1,577, 28 and 1 to none, in
59 minutes at 36 GB. The functional step now does this by default
(``ECO_REROUTE_SIGNAL=1`` in the Makefile). The slew rounds, views and
sign-off on that database were not run in this session.
