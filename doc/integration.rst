###############################
Astilbe-TICAL Integration Notes
###############################

.. sectnum::
   :suffix: .

Block
=====

Astilbe-TICAL is delivered as one hardened block, ``astilbe_tical``, flat in
ASAP7 and built for 1.0 GHz in the SS corner (0.63 V, 100 C). Its die is
226.476 x 163.080 µm with the long side east-west, around a core of 222.156 x
158.760 µm that is derived in the Astilbe-TICAL Specification, section 16.
After the ECO and the growth-hold patch of run route20 it holds 111,558
placed cells and 10 SRAM macros.
Signals use M1 to M7, and M8 and M9 carry power.

The chip contains two instances, one for each polarization. Each instance has
its own converter pair, frame strobe, AXI4-Lite port, resets and pass-through
bus, and both instances use the same views. The figures in these notes come
from run route20, the layout of release 1.4 (route19's final database with
the growth-hold patch): sign-off, the project's clock report on sign-off's
parasitics, and the view check on the same database. The driving-cell
figures of the timing models come from route19.

Clocks
======

The block takes five clocks. The table below gives the relation that the chip
must deliver at the block's pins.

========  ==========  ========  ===========================================================
Clock     Period      Pin edge  Relation at the pins
========  ==========  ========  ===========================================================
clk_smp   1.0 ns      south     converter clock of the instance's polarization
clk_cfg   2.0 ns      east      from the clk_smp source, divided by 2, rising edges aligned
clk_est   1.25 ns     north     core PLL, asynchronous to clk_smp and clk_cfg
clk_fec   1.11111 ns  north     clock of the neighbouring block, asynchronous to all
scan_clk  10 ns       west      tester clock, shift and capture
========  ==========  ========  ===========================================================

Paths between clk_smp and clk_cfg are timed inside the block, in both
directions and for setup and hold, with the two clocks up to 25 ps apart at
their pins either way. The chip must therefore deliver the rising edges of
clk_cfg within 25 ps of the clk_smp edges that they align with, at every
corner. Every other pair of clocks is asynchronous, and every crossing between
them is synchronised inside the block.

Each domain's tree starts at its clock controller (clk_smp, clk_est) or test
multiplexer (clk_cfg, clk_fec), which selects the source pin of the mode. In
shift every domain runs from scan_clk, and in capture the clk_cfg and clk_fec
domains do. The insertion delays below run from the source pin to every
register and SRAM clock pin of the domain. They are late arrivals with the 5%
derate, from an ideal edge at a BUFx4_ASAP7_75t_R that drives the pin, and the
chip balances its own tree against them. The figures are those of the
project's clock report on sign-off's parasitics of run route20.

========  =======  ========  ==============  ==============
Domain    Mode     Pin       SS (ps)         FF (ps)
========  =======  ========  ==============  ==============
clk_smp   func     clk_smp   218.5 to 277.7  137.2 to 176.9
clk_smp   shift    scan_clk  268.4 to 315.2  164.8 to 220.0
clk_smp   capture  clk_smp   268.1 to 310.0  164.8 to 205.8
clk_est   func     clk_est   223.9 to 294.1  145.0 to 194.2
clk_est   shift    scan_clk  289.8 to 344.8  181.7 to 240.9
clk_est   capture  clk_est   276.3 to 331.3  174.1 to 223.2
clk_cfg   func     clk_cfg   196.4 to 229.4  125.3 to 152.6
clk_cfg   shift    scan_clk  226.1 to 257.3  143.9 to 178.4
clk_cfg   capture  scan_clk  226.1 to 257.3  143.9 to 178.4
clk_fec   func     clk_fec   184.6 to 230.1  122.3 to 145.1
clk_fec   shift    scan_clk  209.4 to 230.2  144.5 to 166.0
clk_fec   capture  scan_clk  209.4 to 230.2  144.5 to 166.0
========  =======  ========  ==============  ==============

The specification limits the insertion delay to 350 ps and the spread to 80
ps in every domain and mode. In route20 the insertion delay is at most
344.8 ps (clk_est, shift, SS) and the spread at most 70.2 ps (clk_est, func,
SS). The
Liberty models of section 8 carry each clock pin's earliest and latest
insertion delay as clock tree arcs, without the driver and the derate.

The port budgets in section 5 are measured from the mean clock arrival at the
block's port registers, so the chip must take that delay into account when it
times its side of each port.

Resets
======

rst_smp_n, rst_cfg_n and rst_est_n are active low and are asserted
asynchronously. Each is released through a synchroniser of its own domain, so
the chip may release it at any time. Each domain clears its logic with a
synchronous reset, so its clock must run while its reset is asserted. The
minimum assertion length is eight cycles of the slowest clock that must see
the reset, as listed below.

=========  =========================  ===================
Reset      Domains that see it        Minimum length
=========  =========================  ===================
rst_smp_n  clk_smp, clk_est           10 ns (8 x clk_est)
rst_est_n  clk_est, clk_smp, clk_cfg  16 ns (8 x clk_cfg)
rst_cfg_n  clk_cfg, clk_est           16 ns (8 x clk_cfg)
=========  =========================  ===================

The lengths are derived in the Astilbe-TICAL Specification, section 12.6. The
resets may be asserted and released in any order, alone or together. What
each one does is specified in the Astilbe-TICAL Interface, section 7. Because
the sub-stream labels restart with rst_smp_n, the converters must restart
their interleave at sub-stream 0 with their first valid beat after the clk_smp
domain has left reset, two clk_smp edges after rst_smp_n rises. Beats offered
before then are dropped. In test mode each port reset drives its domain
directly, so the tester controls reset during shift and capture.

Test
====

The block has eight scan chains. Chains 0 to 3 are in clk_smp, 4 and 5 in
clk_est, 6 in clk_cfg and 7 in clk_fec, and scan_out is held low while
test_mode is low. The tester must meet the conditions below, which the clock
controllers need for clean mode changes (Astilbe-TICAL Specification,
section 12.2).

* scan_clk is low for at least 1 ns after power-up, before functional use.
* scan_en is high whenever test_mode changes.
* scan_clk is low from 1 ns before until 10 ns after every test_mode change.
* clk_smp, clk_est, clk_cfg and clk_fec run for at least 10 ns after every
  test_mode change. They may run at any phase, unrelated to the tester.
* test_mode holds each value for at least 10 ns.
* A port reset is asserted no earlier than 10 ns after test exit.
* scan_en changes only while scan_clk is low.
* scan_en stays low for at least 10 ns after it falls, so that both capture
  pulses of each controller have passed before shift resumes.
* scan_clk does not rise from the fall of scan_en until 10 ns after it, so
  that the clk_cfg and clk_fec domains capture on scan_clk only after both
  capture pulses of each controller have passed.

Each domain passes two more functional pulses after test entry and misses the
first two after test exit, because the mode switch of its root hands over
between whole pulses of both clocks. The two pulses after test entry shift the
scan chains, since scan_en is high, so no functional state survives test
entry, and the contents of the macros are undefined after test mode. Reset
every domain after test exit, no earlier than 10 ns after it, before
functional use. At power-up each root may likewise hold back its first two
edges, so a domain clears from the third edge of its clock at the latest,
inside the minimum reset lengths above.

Port Timing
===========

The port budgets are given below for each mode. An input delay is the latest
arrival of the data at the pin, and an output delay is the time that the chip
needs after the pin, both measured from the mean clock arrival at the block's
registers of that clock. Every earliest arrival and every hold requirement is
0 ps from the same point.

===============================  ===================  ===================  ===================
Ports                            func                 shift                capture
===============================  ===================  ===================  ===================
smp_in_data, smp_in_valid        clk_smp, in 450 ps   scan_clk, in 4 ns    clk_smp, in 450 ps
frame_strobe                     clk_smp, in 450 ps   scan_clk, in 4 ns    clk_smp, in 450 ps
smp_out_data, smp_out_valid      clk_smp, out 400 ps  scan_clk, out 4 ns   clk_smp, out 400 ps
s_axi_*                          clk_cfg, 1.0 ns      scan_clk, 4 ns       scan_clk, 4 ns
fec_in_data                      clk_fec, in 600 ps   scan_clk, in 4 ns    scan_clk, in 4 ns
fec_out_data                     clk_fec, out 600 ps  scan_clk, out 4 ns   scan_clk, out 4 ns
scan_in, scan_out [3:0]          clk_smp, 400 ps      scan_clk, 4 ns       clk_smp, 400 ps
scan_in, scan_out [5:4]          clk_est, 500 ps      scan_clk, 4 ns       clk_est, 500 ps
scan_in, scan_out [6]            clk_cfg, 800 ps      scan_clk, 4 ns       scan_clk, 4 ns
scan_in, scan_out [7]            clk_fec, 444.445 ps  scan_clk, 4 ns       scan_clk, 4 ns
rst_smp_n, rst_cfg_n, rst_est_n  1.0 ns from the pin  1.0 ns from the pin  1.0 ns from the pin
===============================  ===================  ===================  ===================

The AXI4-Lite ports take 1.0 ns each way and are timed against clk_cfg at the
block boundary, not against clk_smp. The scan ports of each chain take 40% of
their clock's period, in func against the chain's own domain clock. The test
budgets give every port 40% of the scan_clk period. test_mode and scan_en are
held by case analysis in every mode (func 0 and 0, shift 1 and 1, capture 1
and 0), so they carry no delay and must change only as section 4 allows. The
resets carry only a maximum delay from the pin to the first flop of each
synchroniser, without clock latency, because each domain retimes their
release. The pass-through holds its latency of two clk_fec cycles, with each
stage next to its pins.

Every input is timed as driven by a BUFx4_ASAP7_75t_R, and every output as
loaded with 10 fF. A weaker driver or a heavier load must be timed with the
Liberty models, which take the real driver and load.

Pins and Orientation
====================

The pins sit on the edges below. Positions are given as a fraction of the
edge, from its south or west end.

=====  =====================================  =====  =============================  ======
Edge   Pins                                   Count  Position                       Layers
=====  =====================================  =====  =============================  ======
west   smp_in_data, smp_in_valid              49     8% to 44%                      M4, M6
west   scan_clk                               1      50%                            M4
west   scan_en, test_mode, scan_in, scan_out  18     54% to 64%                     M4, M6
east   smp_out_data, smp_out_valid            49     8% to 40%                      M4, M6
east   frame_strobe                           1      43%                            M4
east   rst_cfg_n, clk_cfg                     2      50%                            M4
east   s_axi_*                                114    56% to 94%                     M4, M6
north  fec_in_data                            264    17% to 83%, gap at the middle  M5, M7
north  rst_est_n, clk_est, clk_fec            3      50%                            M5
south  fec_out_data                           264    17% to 83%, gap at the middle  M5, M7
south  rst_smp_n, clk_smp                     2      50%                            M5
=====  =====================================  =====  =============================  ======

Within each row the pins follow their index, from bit 0 at the south or west
end, and alternate between the two layers. The AXI4-Lite pins run from the
write address channel at the south end through the write data, write response
and read address channels to the read data channel at the north end. Each
fec_in_data bit sits straight above the fec_out_data bit of the same index.
The abstract blocks M1 to M9 over the whole outline, so the chip routes no
signal across the block and reaches each pin from outside its edge.

Samples enter on the west edge and leave on the east edge, and the
pass-through bus enters on the north edge and leaves on the south edge. Both
instances must therefore be placed in orientation R0 (N), with the converters
to the west, the demodulator to the east and the neighbour's bus running north
to south through the block. MY would swap the west and east pins, MX the north
and south pins, and R180 both, and the two rotations by 90 degrees would turn
the long side north-south against the layer directions of the pins.

Every pin lies on a routing track of its layer, at the platform's track
offsets from the block's origin. The track pitches are 0.048 µm on M4 and M5
and 0.064 µm on M6 and M7, so each instance's origin must lie on a multiple
of 0.192 µm in both x and y to keep the pins on the chip's tracks.

Power
=====

The block's supply pins are its M9 straps, which run north-south over the core
from y = 2.151 µm to 160.929 µm. Below them the M8 straps run east-west. Both
layers carry 1.6 µm straps in VDD and VSS pairs, 1.6 µm apart, with one pair
every 21.6 µm, as the table below gives from the block's origin.

=====  ===========  ======================  ======================  =====
Layer  Direction    VSS strap centres       VDD strap centres       Count
=====  ===========  ======================  ======================  =====
M9     north-south  x = 4.16 + 21.6 n µm    x = 7.36 + 21.6 n µm    11
M8     east-west    y = 4.16 + 21.6 n µm    y = 7.36 + 21.6 n µm    8
=====  ===========  ======================  ======================  =====

The count is the number of straps of each net, for n from 0. The chip
connects to the block only on the M9 straps. Its own M9 straps can continue
onto them at the same x positions, and its bumps can drop onto them from
above. Its M8 straps must stop at the block's edge, because M8 is blocked over
the outline.

The specification limits the static IR drop to 3% per rail, and in the chip
the drops of the chip's grid and of the block add up. Sign-off measures the
block's share with every point of the M9 straps held at the supply, at the TT
corner (0.70 V) and the power below. The block then takes 2.52% (17.6 mV) on
VDD and 2.30% (16.1 mV) on VSS in run route20. The chip's grid, from its
supply to every point of those straps, may therefore add at most 0.48%
(3.4 mV) on VDD and 0.70% (about 4.9 mV) on VSS.

The power figures below are those of sign-off's workload run on the routed
block of run route20, at TT. The specification's macro powers, taken from the
block's limits, are added to each macro's own Liberty power. The macros' views
are typical-only, so every macro figure is an estimate.

==================================  ========  ========================================
Item                                Power     Basis
==================================  ========  ========================================
128x64 register files (6)           15.0 mW   2.5 mW each, specification
256x32 symbol stores (2)            3.0 mW    1.5 mW each, specification
64x256 tables (2)                   6.0 mW    3.0 mW each, specification
Macros in all                       61.9 mW   the above and the macro models, sign-off
Standard cells                      36.1 mW   sign-off, 8.8 mW of it in the clock trees
One instance                        98.0 mW   sign-off, about 140 mA per rail
Two instances                       195.9 mW  about 280 mA per rail
==================================  ========  ========================================

Hand-off Views
==============

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the final
database of the ECO stage. It reads the ECO variant's results folder
(``RESULTS``) and writes into ``VIEWS``, so another run can be given on the
command line. The views are listed below. The SDC and Liberty views give
times in ps and capacitances in fF, the kit's units.

================================  =====================================================
File                              Content
================================  =====================================================
astilbe_tical.gds                 layout of the block, as the flow streams it
astilbe_tical.lef                 abstract with pins on their edges and layers
astilbe_tical.v                   netlist without fillers, decaps and taps
astilbe_tical_physical.v          netlist with fillers, decaps, taps and supply pins
astilbe_tical_SS.spef             parasitics for the slow corner
astilbe_tical_FF.spef             parasitics for the fast corner
astilbe_tical_MODE_CORNER.sdc     constraints of func, shift and capture at SS and FF
astilbe_tical_MODE_CORNER.lib     timing model of each mode at SS and FF
MANIFEST                          table of the views, with run folder and commit
================================  =====================================================

The kit gives the SRAM macros no layout, so their cells in the GDS are empty
and the chip must supply them. The kit also has one set of extraction rules,
and sign-off extracts the same parasitics for SS and FF as the flow's final
SPEF, so the two SPEF files are copies of it. The LEF blocks every layer that
the block uses, M1 to M9, over the whole outline, and its VDD and VSS pins are
the M9 straps of section 7.

Constraints
-----------

Each SDC view is OpenSTA's written copy of the mode's own constraints, read as
sign-off reads them, so it needs no other file. The port budgets count from the
register nearest the mean clock arrival, which differs between corners, so
each mode has an SDC for each corner with that register as its reference pin.
The views keep the port environment of section 5 and the propagated clocks,
derates, case analysis and exceptions of the mode.

``make check-views`` reads each SDC view alone in OpenSTA with the netlist and
SPEF views and compares its worst slack with sign-off's for the same database.
It fails on a difference of more than 1 ps, on an SDC that reads another file,
and on a view that is missing, warns or leaves a loaded net without
parasitics. It needs sign-off's report of the same database, so it runs after
sign-off and is not part of ``make views``. The results for run route20 are
given below, in ps, and no pair differed by more than 0.001 ps.

=======  ======  ==========  ==============  =========  =============
Mode     Corner  Setup view  Setup sign-off  Hold view  Hold sign-off
=======  ======  ==========  ==============  =========  =============
func     SS      7.011       7.011           39.907     39.907
shift    SS      98.170      98.170          33.060     33.060
capture  SS      7.011       7.011           39.338     39.338
func     FF      289.539     289.539         9.024      9.024
shift    FF      289.539     289.539         5.647      5.647
capture  FF      289.539     289.539         9.024      9.024
=======  ======  ==========  ==============  =========  =============

Timing Models
-------------

Each Liberty view is OpenSTA's timing model of one mode at one corner, written
with that corner alone loaded. It is made from the mode's SDC view without the
driving cells and output loads, because the model would otherwise fold the
clock pin's driving cell into every arc. In the func model at SS of run
route19, that cell added 10.0 to 11.6 ps to the clk_smp insertion delay and
22.2 ps to every clock-to-output arc of fec_out_data.

Each model holds the following.

* The earliest and latest insertion delay of each clock pin that reaches
  registers in the mode, as clock tree arcs.
* For each data input, a setup and a hold value against each clock pin whose
  registers it reaches, the worst over those registers, with the clock's
  insertion delay included.
* For each output, the delay from each clock pin that launches it, as a table
  over the output load, insertion delay included.
* The capacitance of every pin, wires included.
* For each reset, a setup value against each clock whose synchronisers it
  reaches, and no hold value.

Each model leaves out the following, which the chip must not expect from it.

* Every path between registers inside the block, which the block's own
  sign-off covers.
* The block's derates. Every arc is nominal at its corner, so the chip's own
  derate applies to it as to any cell.
* The port budgets, the driving cells and loads, and the clock uncertainty.
* The exceptions. The resets' 1.0 ns bound without clock latency becomes a
  plain setup value, so the chip should bound each reset from its source
  instead.
* Every pin held by case analysis or held low in the mode. test_mode and
  scan_en have no arcs in any model, and scan_out has none in func, so scan
  is timed with the shift and capture models.

The block has no path from an input to an output without a register, so no
model has a combinational arc. The macro timing rests on typical-only views,
so the models' macro paths are estimates.
