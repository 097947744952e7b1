###############################
Astilbe-TICAL Integration Notes
###############################

.. sectnum::
   :suffix: .

Block
=====

Astilbe-TICAL is delivered as one hardened block, ``astilbe_tical``, flat in
ASAP7 and built for 1.0 GHz in the SS corner (0.63 V, 100 C). Its core is a
rectangle with an aspect ratio of 1.4, long side east-west, derived in the
Astilbe-TICAL Specification, section 16. It holds about 50,000 placed
instances and 10 SRAM macros. Signals use M1 to M7, and M8 and M9 carry
power.

The chip contains two instances, one for each polarization. Each instance has
its own converter pair, frame strobe, AXI4-Lite port, resets and pass-through
bus. The hand-off views are the GDS, the LEF abstract, the Liberty timing
model, the netlist, the SPEF and the SDC of each mode (func, shift and
capture). They are built from the block's own checkout by ``make views``,
from the database after the ECO stage. Each Liberty model (slow and fast) is
written in a session with its corner alone. The models are written with the
func constraints, whose driving cell on the clock ports counts into every
arc, so the chip's hold figures against the models are somewhat optimistic.
Flat timing with the netlist and the SPEF has no such term.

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

Paths between clk_smp and clk_cfg are timed inside the block with the two
clocks edge-aligned at their pins. Any skew between them at the pins comes out
of those paths, so the chip must route the two clocks from a common point and
include that skew in its own timing. Every other pair of clocks is
asynchronous, and every crossing between them is synchronised inside the block.

The block's insertion delay is at most 350 ps in every domain and mode,
including its clock controller or test multiplexer. The port budgets in section 5 are measured from the mean clock
arrival at the block's port registers, so the chip must take that delay into
account when it times its side of each port.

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
their interleave at sub-stream 0 with their first valid beat after it is
released. In test mode each port reset drives its domain directly, so the
tester controls reset during shift and capture.

Test
====

The block has eight scan chains. Chains 0 to 3 are in clk_smp, 4 and 5 in
clk_est, 6 in clk_cfg and 7 in clk_fec, and scan_out is held low while
test_mode is low. The tester must meet the conditions below, which the clock
controllers need for clean mode changes (Astilbe-TICAL Specification,
section 12.2).

* test_mode changes only at test entry and exit.
* scan_en changes only while scan_clk is low.
* scan_en stays low for at least 10 ns after it falls, so that both capture
  pulses of each controller have passed before shift resumes.

Port Timing
===========

The port budgets are given below. An input delay is the latest arrival of the
data at the pin, and an output delay is the time that the chip needs after
the pin, both measured from the mean clock arrival at the block's port
registers.

===============================  ======================================  ===================  =============  ==============
Ports                            Clock                                   Input delay          Output delay   Modes
===============================  ======================================  ===================  =============  ==============
smp_in_data, smp_in_valid        clk_smp                                 450 ps                              func, capture
frame_strobe                     clk_smp                                 450 ps                              func, capture
smp_out_data, smp_out_valid      clk_smp                                                      400 ps         func, capture
s_axi_*                          clk_cfg                                 1.0 ns               1.0 ns         func
fec_in_data                      clk_fec                                 600 ps                              func
fec_out_data                     clk_fec                                                      600 ps         func
scan_in, scan_out                chain's domain clock, scan_clk in test  40% of period        40% of period  all
scan_en, test_mode               scan_clk                                4.0 ns                              shift, capture
rst_smp_n, rst_cfg_n, rst_est_n  none                                    1.0 ns from the pin                 all
===============================  ======================================  ===================  =============  ==============

The AXI4-Lite ports are timed against clk_cfg at the block boundary, not
against clk_smp. In func, test_mode and scan_en are held low, and the scan
ports of each chain are timed against the clock of the chain's domain. The
resets carry only a maximum delay from the pin, because each domain retimes
their release. Every input is modelled as driven by a BUFx4_ASAP7_75t_R, and
every output as loaded with 10 fF. The pass-through holds its latency of two
clk_fec cycles, with each stage next to its pins.

Pins
====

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

Each fec_in_data bit sits straight above the fec_out_data bit of the same
index. Samples enter on the west edge and leave on the east edge, and the
pass-through bus enters on the north edge and leaves on the south edge. The
block must therefore be placed with the converters to its west, the
demodulator to its east, and the neighbour's bus running north to south
through it.

Power
=====

The block's supply pins are on M9. Its static IR drop is at most 3% per rail
(18.9 mV at 0.63 V), measured from those pins. The drop of the chip's grid up
to the block's pins adds to it and must fit in the chip's share of its own
limit. The power figures below are estimates. The macro figures are those of
the specification, and the standard-cell figure is a planning estimate that is
replaced by the figure from the workload run on the routed block.

=========================  ===========  ======================================
Item                       Power        Basis
=========================  ===========  ======================================
128x64 register files (6)  15.0 mW      2.5 mW each
256x32 symbol stores (2)   3.0 mW       1.5 mW each
64x256 tables (2)          6.0 mW       3.0 mW each
Standard cells             about 20 mW  0.4 µW per cell at 1 GHz, 52,000 cells
One instance               about 44 mW  about 70 mA per rail
Two instances              about 88 mW
=========================  ===========  ======================================

The macros' Liberty is typical-only, so the macro timing and every figure that
rests on it is an estimate.
