Clock Trees from the Domain Centres (route3)
--------------------------------------------

route3 starts from the route2 placement, which it repeats exactly, and
builds the trees with the project's hooks. The route2 tree had three causes
of its hold and insertion misses. The OCC output muxes sat 30 µm from their
control logic, and the builder put two buffer levels on the raw port net
ahead of each OCC. The SRAM clock pins formed a separate tree. scan_en, held
by case analysis, was never buffered and reached 12,029 scan flops with about
80 ns of slew, which passed through the select arc of the OCC shift mux onto
the test-mode clocks.

The hooks place each OCC or test mux at the centre of its sinks, put one
buffer at each clock port, buffer scan_en with the mode ports freed for that
repair, build SLVT trees in clusters of 30 within 60 µm, give each SRAM its
own leaf buffer fed from the nearest register leaf net, and add buffers at
the clk_cfg root until its mean arrival at SS matches clk_smp.

=======================  ===============  ===============
After the tree           route2           route3
=======================  ===============  ===============
Setup WNS, SS            +0.6 ps          +1.0 ps
Hold WNS after repair    -109.9 ps        +20.0 ps
Hold buffers             992              9,419
Endpoints failing hold   9,127            7,703
=======================  ===============  ===============

``scripts/clock_report.sh`` on the route3 tree, with placement parasitics and
the platform's clock wire model, passes 4 of 24 rows. Functional insertion
is 294 to 391 ps at SS and skew 24 to 116 ps. Shift-mode trees arrive 125 to
160 ps after the functional ones, because scan_clk enters at the middle of
the west edge, 120 to 140 µm from the four roots. Most of the hold buffers
sit on scan SI pins. The figures after routing, with extracted parasitics,
are still to be measured.

Global routing of route3 ended with no overflow (22.5% of the routing
resource used). With parasitics estimated on the global routes, setup at SS
was -53.5 ps (TNS -1,027 ps) against -74.6 ps in route2, and hold was +30.4 ps
at SS and -18.4 ps at FF against -130.5 and -96.5 ps. Detailed routing of
route3 was not started in this session.

Detailed routing of route3 converged in 51 minutes at 8 threads, from
30,939 violations after the first pass to none after the seventh, with
629,941 µm of wire. Fill, the final report and GDS followed, so route3 is
the first routed and streamed database of the full design. Its whole
sign-off run (``signoff run signoff/astilbe_tical.toml -D flow=build/route3
-D variant=base``) ended with SIGNOFF FAIL. The table lists each check that
did not pass.

=============  ==================================================================
Check          Result on route3
=============  ==================================================================
placement      passed; failed only because its pending row was still listed
macros         passed; as above
grid           passed; as above
routing        0 router violations; as above
antenna        passed (the kit has no antenna rules); as above
drc            0 violations on 79 of 391 windows, 41,970 markers of stock rules
lvs            passed (traced to the cells' pins); as above
corners        passed; as above
rtl, equiv     did not run: the netlist declared 11 names twice
structure      as above
crossings      as above
power, ir      as above
gatesim        synthesised netlist: every run failed at 1 ns, see below
parasitics     11 nets without parasitics, the same 11 names
slack          setup -67.1 ps at SS (28 endpoints), hold -10.0 ps at FF,
               shift hold -19.2 ps at FF (75 endpoints)
clocks         clock pin slew 95.0 ps at TT on 10 pins (limit 60)
electrical     21 pins over 320 ps of slew at SS, 8 scan_out ports without
               a buffer
record         no row yet
=============  ==================================================================

Three faults of the project followed from it. The SRAM leaf buffers and
their nets shared one name stem, so the netlist declared
``cts_macro_leaf12946`` both as a cell and as a wire and Yosys stopped
(``Cannot add cell ... because a signal with the same name was already
created``). The leaf nets now have their own stem, and the final report
renames any net that repeats a cell name. The bench's copies of the reset
release started undefined, so a netlist run that starts every variable at a
random value checked ``smp_out_data`` before the first reset edge. The
copies now start cleared. The shift-mode hold misses run from the clk_cfg
field table to the clk_smp capture unit, because in shift the clk_cfg tree
arrives ahead of the clk_smp tree. The ECO stage repairs them with the shift
constraints. On route3 its first step inserted 411 hold buffers, and its
second read the same setup slack as sign-off (-67.1 ps) before repairing
it. Detailed routing of that ECO was not run on route3.
