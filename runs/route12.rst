Routed Mode Switch (route12)
----------------------------

route12 continues route11 with the flow of commit b556398: route11's clean
clone was brought to that commit, its synthesis, floorplan and placement
were kept, and ``make signoff SIGNOFF_FLAGS=--record`` ran again from the
clock tree stage at 8 threads. It is not a build from a clean checkout.
The tree hook then balanced as intended.

::

   [INFO FLW-0912] cts_cfg_delay: 1 buffers, 38.4 ps short
   [INFO FLW-0912] cts_occ_smp_delay_0: 13 buffers, 3.4 ps short
   [INFO FLW-0912] cts_occ_est_delay_0: 15 buffers, -1.1 ps short
   [INFO FLW-0912] cts_tmux_cfg_delay_0: 10 buffers, 5.1 ps short
   [INFO FLW-0912] cts_tmux_fec_delay_0: 10 buffers, 7.1 ps short

Detailed routing of the base layout ended with no violation (29,657,
3,744 and 2,661 in the first three iterations). The figures below are from
the routed base layout, before the ECO stage, with parasitics extracted by
the controller script itself and, for the clock report, the flow's own
SPEF at both corners. The ECO, sign-off and the other project checks had not
run when this record was written.

The routed controller simulation (``scripts/occ_netlist_sim.sh`` on the
base ``6_final.odb``) passed at both corners for all four roots.

=======  ======  ==================  ========  ================  ===============  =========
Root     Corner  Captures right      Entries   Exit, periods     Shortest phase   Runt limit
=======  ======  ==================  ========  ================  ===============  =========
clk_smp  SS      120 of 120 (2)      40 of 40  2.04 to 2.96      493 ps           400 ps
clk_est  SS      120 of 120 (2)      40 of 40  1.98 to 2.96      618 ps           500 ps
clk_cfg  SS      120 of 120 (0)      40 of 40  2.03 to 3.00      992 ps           800 ps
clk_fec  SS      120 of 120 (0)      40 of 40  2.04 to 3.03      547 ps           444 ps
clk_smp  FF      120 of 120 (2)      40 of 40  2.03 to 3.01      497 ps           400 ps
clk_est  FF      120 of 120 (2)      40 of 40  2.01 to 2.97      619 ps           500 ps
clk_cfg  FF      120 of 120 (0)      40 of 40  2.05 to 3.02      996 ps           800 ps
clk_fec  FF      120 of 120 (0)      40 of 40  2.04 to 3.03      548 ps           444 ps
=======  ======  ==================  ========  ================  ===============  =========

Captures right counts capture windows with the expected pulses (in
parentheses), and exit gives the first functional pulse after test exit.

::

   PASS occ_netlist_sim SS: 240 of 240 captures with 2 pulses and 240 of 240 with none,
        test entries 160 of 160, exits 160 of 160, runts at func->shift 0 of 160,
        shift->capture 0 of 480, capture->shift 0 of 480, shift->func 0 of 160
   PASS occ_netlist_sim FF: (the same counts)

With ``--plain-mux``, which puts both arms of every u_mode_mux back on
test_mode and its inverse, the same database fails at both corners on runts
(54 of 160 func-to-shift and 51 of 160 shift-to-func changes at SS, 56 and
49 at FF, no test entry right).

The clock report (``scripts/clock_report.sh``) passed 24 of 24 rows. The
worst skew is 69.9 ps (clk_est, func, SS) and the worst insertion 330.7 ps
(clk_est, shift, SS), against 67.7 and 311.8 ps on route10 after its ECO.
The insertion is within the limit of 350 ps but 11 ps short of the 30 ps
margin that the trees are built to keep. The mode switch itself adds 2.8 ps
to the shift and capture paths. The routed controller simulation gives the
clk_est root 84 ps from its port in func and 144 ps in shift at SS, within
the 150 ps that the plan gives the trunk and root together. The tree below
the root then takes up to about 212 ps in func against its 200 ps budget,
so the tree of the new placement is where the margin went; it has not been
analysed further.

=========  =======  ========  ========  ========  ========  ========  ========
Mode       Corner   clk_smp   clk_est   clk_cfg   clk_fec   Worst     Skew
=========  =======  ========  ========  ========  ========  ========  ========
func       SS       267.8     296.0     231.3     217.8     296.0     69.9
shift      SS       320.4     330.7     262.5     231.0     330.7     54.7
capture    SS       314.4     316.6     262.5     231.0     316.6     48.7
func       FF       178.3     185.7     158.2     141.4     185.7     42.1
shift      FF       223.4     222.6     184.6     163.0     223.4     59.9
capture    FF       208.6     204.8     184.6     163.0     208.6     49.3
=========  =======  ========  ========  ========  ========  ========  ========

Insertion is in ps, the largest of each mode and corner, and skew the
largest of the four domains.

Insertion Analysis
~~~~~~~~~~~~~~~~~~

The latest sink of the worst row (clk_est, shift, SS) is the read clock of
u_cov's macro at 330.7 ps. Its clock path on the flow's parasitics splits as
below, against the plan's budgets.

==============================================  ========  ========
Part                                            Delay     Budget
==============================================  ========  ========
scan_clk port to the second trunk buffer's Y    81.2 ps   50 ps
Shift and mode multiplexers                     71.3 ps   100 ps
Tree to the macro pin                           178.2 ps  200 ps
==============================================  ========  ========

The scan_clk trunk is over its budget. Its 155 µm of M6 and M7 between the
two trunk buffers have 2.07 kΩ and 23 fF, which take 25 ps and leave a 78 ps
slew at the second buffer. The tree itself is within budget. Its latest flop
(a u_rls_est MAC stage) arrives at 321.2 ps, 9.5 ps before the macro, so
feeding the SRAM leaves earlier alone would not close the margin. Each change below was estimated on
the routed base layout by editing the trunk's parasitics or the database in
memory, and none was built.

===============================================  ===========  ==============================================
Change                                           Worst        Outcome
===============================================  ===========  ==============================================
none (flow's parasitics)                         330.7 ps     reference
trunk 0.16 µm wide on M6 and M7, two stages      318.4 ps     no credit in extraction, see below
trunk 0.16 µm wide, one stage                    299.2 ps     no credit in extraction, see below
trunk at the default width, one stage            321.5 ps     117 ps slew at the multiplexers
SRAM leaf buffers BUFx24 for BUFx12f             331.4 ps     worse (placement estimate)
SRAM leaves fed one level higher                 328.6 ps     a flop is then latest (placement estimate)
===============================================  ===========  ==============================================

A wide trunk would close the margin, but the kit's extraction rules hold one
width per metal layer. A 155 µm trunk routed 0.16 µm wide on a small test
layout extracted with the same 1.84 kΩ as at the default width, so neither the
flow's nor sign-off's parasitics would credit the wider wire. The margin
therefore lies in the scan_clk trunk and the tree's depth, and stays open.
