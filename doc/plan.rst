###########################
Astilbe-TICAL Specification
###########################

.. sectnum::
   :suffix: .

.. |cell_area|  replace:: 12,829 µm²
.. |cell_basis| replace:: first synthesis at EST_MACS = 2, less synthesis buffers, scan flops counted
.. |core_area|  replace:: 35,247 µm²
.. |core_size|  replace:: 222.2 x 158.8 µm

Function
========

Astilbe-TICAL is the pilot-aided interleave calibration and fractional-delay
front end of a DVB-S2X gateway demodulator. Two 12-bit converters (I and Q),
each eight-way time-interleaved at 2 GS/s, deliver four samples per clk_smp
cycle. The block removes the gain and offset mismatch of each of the 16
sub-streams and delays every sample by its sub-stream's skew plus the common
symbol-timing phase. The coefficients come from an estimator inside the block,
which compares known fields of the DVB-S2X superframe with a reference that it
generates itself.

The block is hardened flat in ASAP7 as one level, ``astilbe_tical``, at 1.0 GHz
in the SS corner (0.63 V, 100 C). It holds about 100,000 placed instances and 10
SRAM macros (section 2 gives the counts against the first estimate of 50,000). The chip contains two instances, one per polarization.

Sample Bus and Sub-streams
--------------------------

Samples are 12-bit two's complement. A beat is one valid cycle of the 48-bit
input bus. Beats are numbered n from the first valid beat after the clk_smp
domain has left reset, two clk_smp edges after rst_smp_n rises. Beats offered
before then are dropped. Only valid beats are counted, so a gap in smp_in_valid
does not move the interleave phase. The beat phase p is n mod 4. Sub-streams 0
to 7 belong to the I converter and 8 to 15 to the Q converter. The position of each sample in beat
n and its sub-stream are given below.

========  =======  =============  ==========
Position  Bits     Sample         Sub-stream
========  =======  =============  ==========
0         [11:0]   I sample 2n    2p
1         [23:12]  I sample 2n+1  2p + 1
2         [35:24]  Q sample 2n    8 + 2p
3         [47:36]  Q sample 2n+1  9 + 2p
========  =======  =============  ==========

The output bus uses the same packing. Each output sample keeps the sub-stream
of the input sample that it replaces.

The block cannot see the converters' interleave phase, so the converters must
restart their interleave at beat 0, as the Astilbe-TICAL Interface requires in
section 8. Otherwise the estimator would credit every sample to the
wrong sub-stream.

Coefficients
------------

Each sub-stream has a gain, an offset and a delay. The active set is applied by
the lanes, and a new set from the estimator replaces it at a superframe
boundary. Their formats and reset values are listed below.

======  ==========================================  ===========
Field   Format                                      Reset value
======  ==========================================  ===========
gain    16-bit signed Q2.14 (1.0 is 0x4000)         0x4000
offset  16-bit signed Q12.4 (LSB is 1/16 ADC LSB)   0
delay   18-bit signed Q2.16, range [-2, 2) samples  0
======  ==========================================  ===========

The delay has a whole-sample part so that a sub-stream's skew plus the timing
phase can exceed one sample in either direction. At the reset values the block
passes every sample unchanged, two valid beats late.

Estimation
----------

For each sub-stream the estimator runs an exponentially weighted recursive
least-squares fit over four terms. The captured sample is modelled as the in-phase
and quadrature references weighted by two gains, plus an offset, plus the
derivative of the reference weighted by the same gains and by a delay d. The
reference is evaluated at the sample time advanced by the held timing phase T.
The two gains carry the residual carrier phase, and d is how late the
sub-stream samples, in samples, beyond T. Weighting the derivative by both
gains keeps the delay term alive at any residual carrier phase.

Each sub-stream's total delay is D = T + d. The new timing phase is the mean of
the 16 total delays, each skew is the remainder, and the lane delay is the
total delay itself. When a new timing phase is adopted, every stored d is
reduced by the change in T, so d stays a residual and the timing phase is not
counted twice. The gain coefficient equalizes each sub-stream to its
converter's mean amplitude, and the common gain is left to the demodulator.

Units and Pipeline
==================

The block is split into the units below. Each is one module, with sub-modules
where its section names them. The cell counts are planning estimates and are
replaced by the counts of the first synthesis run.

===========================  ======================  =========  ==========
Unit                         Instance                Clock      Est. cells
===========================  ======================  =========  ==========
Input stage                  u_input                 clk_smp    600
Correction lanes             u_corr0 to u_corr3      clk_smp    4,800
Farrow lanes                 u_farrow0 to u_farrow3  clk_smp    22,000
Coefficient bank             u_coef_bank             clk_smp    3,000
Output stage                 u_output                clk_smp    200
Capture                      u_capture               clk_smp    800
Reference generator          u_ref_gen               clk_est    4,500
Estimator                    u_rls_est               clk_est    12,000
Coefficient post-processing  u_coef_post             clk_est    1,000
Configuration and bridge     u_axi_cfg               clk_cfg    2,500
Pass-through                 u_fec_pass              clk_fec    600
Clock control                u_occ_smp, u_occ_est,   each root  200
                             u_tmux_cfg, u_tmux_fec
===========================  ======================  =========  ==========

The sample path runs from the input stage through four correction lanes and
four Farrow lanes to the output stage, one lane for each position in the beat.
Every lane takes its coefficients from the coefficient bank, selected by the
beat phase that travels with the beat. The input stage also passes each
registered beat and its phase to the capture unit.

The capture unit counts the superframe position from the frame strobe and
writes the programmed fields into a ring of four buffers. The reference
generator in clk_est reads a full buffer, generates the reference and its
derivative for each sample, and passes one update per sample to the
estimator. When the update of the last programmed field has been written back,
the post-processing unit forms a new coefficient set and offers it to the
coefficient bank, which applies it at the next superframe boundary.

The estimate above totals about 52,000 cells before placement buffers.
Placement adds about 7,400 hold buffers at the 1,476 SRAM inputs other than
the clocks (about 50 ps of hold each), scan hold buffers and the clock trees, so
the block with four multiply-accumulators is expected to place about 60,000
instances. EST_MACS (a package parameter, 2, 4 or 6, planned 4) is set after
the first synthesis to bring the placed count nearest 50,000. Every accepted
value meets the 40-cycle update latency. If the count still misses the planned
size, the planned size is corrected here and in the README.

The first synthesis gave 112,167 cells at EST_MACS = 4 and 98,854 cells at
EST_MACS = 2, which places as 102,328 instances with taps. EST_MACS is
therefore 2. The units came out larger than estimated, mainly the Farrow lanes
(about 7,500 cells each), the correction lanes (about 2,100 each), the
estimator (about 17,000 at two MACs) and the reference generator (about
10,400). These figures are from trial syntheses of each unit alone, without
sizing. The planned size is corrected to about 100,000 placed instances.

Memories
========

The block contains ten ASAP7 kit macros, each behind one wrapper. The
simulation models of the macros are the project's own, because the shipped
ones have the wrong ports or are empty. The Liberty of these macros is
typical-only, so their paths carry a 10% derate and every figure that rests on
them is an estimate. The instances are listed below with their LEF sizes.

==============  ===========  ==================  ============  =========  =====================================
Instances       Wrapper      Macro               Size (µm)     Clocks     Contents
==============  ===========  ==================  ============  =========  =====================================
u_cap0 to 3     cap_buffer   fakeregfile_128x64  8.36 x 33.6   smp / est  capture ring, one beat and tag a word
u_sym0, u_sym1  sym_store    fakeram7_256x32     8.36 x 42.0   est        known symbols, 16 of 2 bits a word
u_pulse         pulse_table  fakeram7_64x256     33.25 x 46.8  est        pulse, 64 phases x 16 taps x 16 bits
u_deriv         pulse_table  fakeram7_64x256     33.25 x 46.8  est        pulse derivative, same layout
u_cov, u_par    rls_state    fakeregfile_128x64  8.36 x 33.6   est        covariance, parameters and statistics
==============  ===========  ==================  ============  =========  =====================================

The capture buffers are written in clk_smp and read in clk_est. Every other
macro is read and written in clk_est. In normal use symbol store 0 holds the
superframe start and format indicator symbols, and store 1 the header and
pilot symbols. The macro inside each wrapper is named u_macro. The macro area
is 5,500 µm² in all.

The symbol stores and the two pulse tables are written over AXI4-Lite through
the clk_est bridge, and only while the estimator is held and idle. The 64x256
macros have no write mask, so a table row is staged from eight 32-bit writes
and written whole.

Clocks, Resets and Modes
========================

The block has five clocks. Their SDC names are fixed, and a generated clock
keeps its master's name as a prefix (for example clk_smp_occ).

========  ==========  ===============  ==================================================
Clock     Period      Source           Relation
========  ==========  ===============  ==================================================
clk_smp   1.0 ns      converter        main clock
clk_cfg   2.0 ns      same as clk_smp  2:1 and edge-aligned, timed both ways with clk_smp
clk_est   1.25 ns     core PLL         asynchronous to clk_smp and clk_cfg
clk_fec   1.11111 ns  neighbour        asynchronous to all
scan_clk  10 ns       tester           shift, and capture of clk_cfg and clk_fec flops
========  ==========  ===============  ==================================================

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps. Between
clk_smp and clk_cfg each uncertainty is 25 ps larger in both directions, for
the pin skew that the chip may leave between them. On-chip
variation is 5% early and late on cells and nets, and 10% on the typical-only
macros. The SDC gives clk_fec a period of 1111.111 ps.

The three modes are ``func``, ``shift`` and ``capture``. In shift every flop
is clocked by scan_clk, and scan chains stay within one domain. In capture the
clock controllers of clk_smp and clk_est each issue exactly two
functional-period pulses, and the clk_cfg and clk_fec flops capture on
scan_clk. Each of clk_smp, clk_cfg and clk_est has its own active-low port
reset, and the pass-through has no reset. The clock controllers, the reset
synchronisers and the reset lengths are specified in section 12 (Clock
Control and Resets).

Ports
=====

The ports fall into the groups below. Every port, its timing and its protocol
are specified in the Astilbe-TICAL Interface, section 2, and the budgets and
pin sides in the Astilbe-TICAL Integration Notes, sections 5 and 6.

=================  ==================================================  ========  ====
Group              Ports                                               Clock     Pins
=================  ==================================================  ========  ====
Sample in          smp_in_data[47:0], smp_in_valid                     clk_smp   49
Sample out         smp_out_data[47:0], smp_out_valid                   clk_smp   49
Frame strobe       frame_strobe                                        clk_smp   1
AXI4-Lite          s_axi_aw*, s_axi_w*, s_axi_b*, s_axi_ar*, s_axi_r*  clk_cfg   114
Pass-through       fec_in_data[263:0], fec_out_data[263:0]             clk_fec   528
Clocks and resets  clk_smp, clk_cfg, clk_est, clk_fec, scan_clk,       none      8
                   rst_smp_n, rst_cfg_n, rst_est_n
Test               scan_en, test_mode, scan_in[7:0], scan_out[7:0]     scan_clk  18
=================  ==================================================  ========  ====

.. include:: plan/sample_path.rst

.. include:: plan/coef_bank.rst

.. include:: plan/capture.rst

.. include:: plan/ref_gen.rst

.. include:: plan/rls_est.rst

.. include:: plan/coef_post.rst

.. include:: plan/clocks_resets.rst

.. include:: plan/axi_cfg.rst

Pass-through
============

The 264-bit soft-bit bus of the neighbouring block enters on the north edge,
passes through two flop stages in clk_fec and leaves on the south edge. Data
present at fec_in_data at rising edge k is driven on fec_out_data from edge
k + 1 until edge k + 2, so the latency stays at two cycles. The stages
(``stage1_q`` and ``stage2_q``) have no reset and no enable. Stage 1 sits just
inside the north macro row and stage 2 next to the south pins, so each
boundary path is short and the path between the stages has a whole clk_fec
cycle to cross the core.

Estimator Throughput
====================

The estimator's program, latency and issue interval are given in section 10
(Estimator). Seen from capture, its rate sets how fast the buffers drain. The
figures below are for clk_est at 800 MHz and a full buffer of 128 beats, which
gives 512 updates.

========  ==============  ==============  =====================
EST_MACS  Issue interval  Updates per µs  Full buffer drains in
========  ==============  ==============  =====================
2         38 cycles       21.1            24.3 µs
4         19 cycles       42.1            12.2 µs
6         12.7 cycles     63.2            8.1 µs
========  ==============  ==============  =====================

A buffer fills in 128 ns, so the estimator is about a hundred times slower
than capture. Capture therefore follows the schedule programmed in the field
table, which keeps the load within the estimator's capacity and one buffer
free for the field that ends the estimate. Its rules, and the budget from that
field to the superframe boundary, are given in section 8 (Capture).

Floorplan
=========

Core Size
---------

The outline is a rectangle with an aspect ratio of 1.4, long side east-west, at
a starting utilization of 52% that counts standard cells and macros over the
core. The core area is A = (A_cells + A_macros) / 0.52, its width is
sqrt(1.4 A) and its height is the width divided by 1.4. The figures are given
below.

==========  ==================  ===========================================
Quantity    Value               Basis
==========  ==================  ===========================================
Cell area   |cell_area|         |cell_basis|
Macro area  5,500 µm²           LEF sizes, section 3
Core area   |core_area|         (cells + macros) / 0.52
Core size   |core_size|         aspect 1.4, long side east-west
Die size    core + 2 x 2.16 µm  margin of 8 rows on every side for the pins
==========  ==================  ===========================================

The cell area is taken from the first synthesis run when it is available, and
the core area and size follow from it by the formula above.

Placement
---------

The sample path runs west to east through the southern half of the core, in
the order of the data: input stage, correction lanes, Farrow lanes, output
stage. Its long wires use the horizontal layers M4 and M6. The estimator
domain and its six macros take the northern half, and axi_cfg sits at its east
end beside the AXI pins. The four capture buffers sit in a row at the west end
of the boundary between the halves, above the input stage and capture unit and
below the reference generator, so clk_est does not reach into the southern
half.

The area of each half is about 12,000 µm². The estimated split below shows
that both halves leave the free area for cells at well under the overall
utilization, which is the room for hold buffers and clock trees.

===================  =========  =========  =================
Half                 Cells      Macros     Cell density left
===================  =========  =========  =================
South (sample path)  4,280 µm²  560 µm²    37%
North (estimator)    2,770 µm²  4,940 µm²  39%
===================  =========  =========  =================

The capture buffers are counted half in each half. The hold buffers at the
SRAM inputs add about 650 µm², most of it in the north.

Macro Channels
--------------

Every macro keeps orientation N or FN (R0 or MY in the flow). All its signal
pins are on its west edge in M4, so N puts them to the west and FN to the
east. Each pin edge faces a channel that leads to the logic it serves, and the
channel carries the signals on the vertical layers M3, M5 and M7, which give
about 64 tracks per µm together. The channels below keep that track use near
half or less.

=========================  ===================  ===========  =============  ===========
Channel                    Serves               Signal pins  Width          Track use
=========================  ===================  ===========  =============  ===========
between u_sym0 and u_sym1  both symbol stores   150          12 µm          20%
west of u_pulse            pulse table          520          20 µm or more  41% or less
east of u_deriv            derivative table     520          20 µm or more  41% or less
between u_cov and u_par    both state macros    420          12 µm          55%
west of u_cap0             one capture buffer   210          12 µm          27%
between u_cap1 and u_cap2  two capture buffers  420          12 µm          55%
=========================  ===================  ===========  =============  ===========

The two tables stand back to back, 1.08 µm apart, with their pins facing
outward, and u_cap3 faces the capture and reference logic directly. The north
row thus holds 99.9 µm of macros, 24 µm of shared channels, 40 µm of table
channels and the 1.08 µm gap, 165.0 µm in all. Of the 19 µm left in the
estimated core width, a quarter widens each table channel and half stays east
of the row for the AXI logic. The row is 46.8 µm high.

The capture row is 59.6 µm wide. It is centred on the middle of the core
height, but lowered where needed to keep 10 µm between it and the tables. In
the estimated core its top is then 10 µm below the tables.

Pins and Layers
---------------

The pass-through pins spread over the middle two thirds of the north and south
edges on M5 and M7, which is about 0.9 µm per pin on each layer, so the bus
passes over the macros and crosses the sample path on vertical layers. The pins
on the west and east edges use M4 and M6. Signals route on M1 to M7, and M8 and
M9 carry power.

Clock Distribution
==================

Every domain has one root, at which its clock controller (clk_smp, clk_est) or
test multiplexer (clk_cfg, clk_fec) selects the source of the mode. The source
of each domain in each mode is given below.

=======  ==========  =======  ========  ==================
Domain   Root cell   func     shift     capture
=======  ==========  =======  ========  ==================
clk_smp  u_occ_smp   clk_smp  scan_clk  two clk_smp pulses
clk_est  u_occ_est   clk_est  scan_clk  two clk_est pulses
clk_cfg  u_tmux_cfg  clk_cfg  scan_clk  scan_clk
clk_fec  u_tmux_fec  clk_fec  scan_clk  scan_clk
=======  ==========  =======  ========  ==================

Insertion delay is measured from the source port to every sink, SRAM clock pins
included. It is limited to 350 ps in every domain, mode and corner, and the
skew to 80 ps. Each domain and mode has the same budget at SS, given below.

=========  ======  ===========================================================
Part       Budget  Content
=========  ======  ===========================================================
Root cell  100 ps  clock controller or test multiplexer
Trunk      50 ps   port to root, one driver and up to about 125 µm on M6 or M7
Tree       200 ps  root to every sink of the domain
Total      350 ps  equal to the limit
=========  ======  ===========================================================

The root cells are built from the fewest and fastest cells (one clock gate, a
shift multiplexer and a mode switch whose latches sit off the clock path). Their delays are given in section 12.3, and the
capture path of a controller meets the 100 ps only when clock tree synthesis
puts a single buffer directly at its output. A trunk on M6 or M7 (about 12 Ω and 0.17 fF per µm
in the flow's extraction) has an RC delay near 10 ps per 100 µm, which leaves
the rest of the trunk budget for its driver.

The trunk lengths follow from the pin and root positions. Each functional
clock pin sits at the middle of the edge nearest its domain, and scan_clk at
the middle of the west edge. The roots of clk_smp and clk_est sit at the centre
of the southern and northern half, and the roots of clk_cfg and clk_fec at the
centre of the core. The clk_cfg root is kept there, and not beside axi_cfg at
the east end, because scan_clk would otherwise need a trunk across the whole
core. The trunks are then as below, within the 125 µm of the budget.

=======  =============  =========================  ==============
Domain   Root position  Functional trunk           scan_clk trunk
=======  =============  =========================  ==============
clk_smp  (92, 33) µm    33 µm from the south edge  124 µm
clk_est  (92, 98) µm    33 µm from the north edge  124 µm
clk_cfg  (92, 65) µm    92 µm from the east edge   92 µm
clk_fec  (92, 65) µm    65 µm from the north edge  92 µm
=======  =============  =========================  ==============

The positions are for the core of 222.2 x 158.8 µm and scale with it.
clk_smp and clk_cfg come from the same source, and paths between them are
timed in both directions. Their trees are balanced to each other, so that the
difference of their insertion delays stays within the skew limit.

Tree Construction
-----------------

The clock hooks of the flow build the trees as follows. The placed roots sit
at the centre of their domain's sinks, which lies nearer the core centre than
the plan's positions, because every domain spans the core from west to east.

1. Each root cell (both levels of a controller, its gate, inverters and
   control flops) is moved to the centre of its domain's sinks, and its
   cells are swapped to the SLVT masters of the same function.
2. Each clock port gets one BUFx16f beside its pin. A trunk longer than 110 µm
   gets a second buffer at the centre of its loads, because a buffer stage
   costs more than the wire it saves up to that length. Only scan_clk, whose
   trunk to the four roots is 124 µm, has one. The trunk buffers are fixed.
3. Every SRAM clock pin is held off the tree, and the tree builder makes
   SLVT BUFx12f trees in clusters of 30 sinks within 60 µm. Clock nets are
   routed on M6 and M7, whose resistance per micron is 40% below that of M4
   and M5, and the tree builder uses the M6 wire model.
4. Each SRAM gets a leaf buffer of its own beside its clock pins, fed from the
   net above the nearest register leaf.
5. The raw clk_smp clock is delayed at its controller until it arrives with
   clk_est's, because scan_clk reaches both controllers at the same time and
   the two controllers then show the same offsets between their modes.
6. clk_cfg is delayed ahead of its test multiplexer until its mean arrival
   equals clk_smp's, so that the scan_clk path does not carry the delay. The
   whole raw clock of the test multiplexer is delayed, so that its mode
   switch latch sees the clock of the functional arm.
7. The flops and latches of each controller and test multiplexer stay on the
   raw clock. They are delayed to the tree's mean arrival plus half the
   larger of the capture and shift offsets, so that they fall within the
   skew limit in all three modes.

The trees are built to leave at least 10 ps of skew and 30 ps of insertion
delay below the specification's limits of 80 ps and 350 ps after routing, in
every mode and at both corners, so that the ECO stage can edit the block
without breaking either limit. With the lower layers, the latest clk_smp sinks
of route6 lost 69 ps in the wires of two long nets against 4 ps for the
earliest, and the rows left 2.1 ps of skew and 16 ps of insertion. The ECO
feeds any new clock-pin buffer from the net above the leaf, so that no
register gains a level.

In shift every domain runs on scan_clk, and the clk_cfg tree then arrives
ahead of the clk_smp tree by about the clk_cfg delay. The hold paths from
clk_cfg to clk_smp that this opens are repaired after routing with the shift
constraints, in the ECO stage of the flow.

Power
=====

The power grid uses M1 and M2 rails on every cell row, M5 and M6 straps at a
pitch of 5.4 µm, M7 straps at 10.8 µm and an M8 and M9 mesh at 21.6 µm, with
the block supply pins on M9. The macros take their supply from the M5 straps
above their M4 supply bars. Static IR drop is at most 3% per rail, which is
18.9 mV at 0.63 V, measured from the block's supply pins. The specified macro
powers are 2.5 mW per 128x64, 1.5 mW per 256x32 and 3.0 mW per 64x256 macro,
24 mW in all. The standard cells are estimated at about 20 mW (0.4 µW per cell
at 1 GHz) until the workload run gives the activity of the routed design, so
the block draws about 70 mA per rail.

The flow maps to the RVT, LVT and SLVT libraries. SLVT cells are at most 28%
of all cells, as counted by the project's own script.

Verification
============

This specification and the Python reference model precede the RTL. The model
is bit exact for the sample path and writes the test vectors. The
self-checking testbench is written from this specification, independently of
the RTL, and its tests are selected by ``+test=NAME``, where a comma-separated
list runs several tests in order in one simulation. The tests are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 58 56

   * - Test
     - Stimulus
     - Checks
   * - workload
     - sustained capture schedule over several superframes
     - update interval, latency and MAC count, last pilot's update at the boundary, output against the model, activity for power
   * - sample_path
     - random samples with valid gaps, coefficients over the full range, whole-sample delays in both directions
     - every output sample bit exact, output valid timing
   * - phases
     - fields starting at each of the four beat phases, with several strides
     - updates credited to the right sub-streams, odd strides read back
   * - timing_phase
     - timing phase off by a quarter and half a symbol
     - convergence, timing phase steady over superframes
   * - timing_rate
     - SYM_STEP 0x3300, so the sample positions fall between table rows
     - timing phase, coefficients and estimator state against the model, timing phase and skews against the channel
   * - carrier_phase
     - residual carrier phase 0, 45 and 90 degrees
     - delay estimates converge at each phase
   * - interlock
     - capture gaps that repeat a sub-stream within the update latency
     - issue stalls, results equal to the model
   * - reset_smp
     - rst_smp_n alone in mid-traffic, at its minimum length
     - sub-stream labels, estimator states and pending set cleared, access in the first cycle after release
   * - reset_est
     - rst_est_n alone in each cycle of a coefficient transfer and bridge access
     - pending set dropped, SLVERR in reset, no spurious request
   * - reset_cfg
     - rst_cfg_n alone in each cycle of an AXI and bridge access
     - bridge cleared on both sides, AXI silent in reset
   * - reset_all
     - all resets together and overlapping, from a random start state
     - every domain returns to its reset state
   * - tables
     - table and symbol reloads with and without HOLD
     - SLVERR without hold, reference from the new table with hold
   * - axi
     - every register, write strobes, colliding reads and writes, undefined addresses
     - register map, ordering, time-out with clk_est stopped and restarted
   * - scan_capture
     - test mode entered and left with every clock low, every domain reset by captures with the port resets low after entry, then 1 to 70 captures with two scan_clk pulses each
     - exactly two clk_smp and two clk_est edges per capture, seen in the latency of a beat taken in the first capture and in the estimator's reset clear sweep; the first two functional edges after test exit held back
   * - upper_fields
     - field table entries 4 and 5 captured, entry 6 disabled, entry 7 repeated with SYM_INCR bit 10 set, I converter at 0.001 of full scale
     - update, set and swap counts, final estimator state and coefficients against the model
   * - forget_hold
     - HOLD and a new FORGET_SHIFT written while a 32-word buffer drains
     - every state word equal to the model's with the old shift up to the next update
   * - growth_hold
     - FORGET_SHIFT 0 and one 24-word LAST field per superframe, so a diagonal covariance term reaches the hold level in every estimate
     - after each estimate, read under HOLD: every state word equal to the model's, no term at its limit, timing phase within 0.08 sample of the mean delay after the first estimate and within 0.005 after later ones

Every run that exercises the estimator prints ``FIGURE update_interval``
(mean clk_est cycles between completed updates), ``FIGURE update_latency``
(worst clk_est cycles from covariance read to write-back) and ``FIGURE
estimator_macs``. Sign-off holds the product of interval and MAC count to at
most 80 in the workload run, the latency to at most 40 in every run, and the MAC
count between 2 and 6.

The project's own scripts cover the targets that sign-off does not measure.
They are a scan shift simulation through every chain, a four-state simulation
in which no control output is unknown after reset, a netlist simulation of
each clock controller (exactly two functional-period pulses per capture and no
runt pulse at either mode change), the skew and insertion-delay script in every
mode and corner, the SLVT count, and the placed instance count. A script in CI
holds the placed design to the floorplan and scan targets.

In run route10, the netlist simulation of the routed controllers
(``scripts/occ_netlist_sim.sh``, with delays from sign-off's SS and FF
parasitics) gave exactly two pulses one functional period apart in 240 of 240
captures at each corner and no runt at any scan_en change. It failed at the
test_mode changes, which it makes with scan_clk and the functional clocks at
random phases: a functional clock that was high when test_mode changed was cut
short or started late at the AO22 mode multiplexer, in 59 of 160 test_mode
changes at SS and 62 at FF. The mode switch of section 12.1 replaced that
multiplexer in every controller and test multiplexer, and the simulation now
covers the test multiplexers as well. Its result on the routed mode switch is
given with the run that first built it.

Sign-off compares the final netlist with the RTL register by register, and
pairs registers by name. Synthesis maps every memory to registers before it
optimises, so every register that it keeps has the name of the RTL bit that
it holds. It removes 275 register bits of the RTL, which the comparison
lists as having no partner: the low seven bits of the sum register in each
of the 20 carry-save multipliers, the capture unit's b_pos and the b_pos and
select fields of the four descriptor words, and the three low bits of the
reciprocal unit's sum_q. The comparison proves every other point except two,
which it compares over its random cycles instead: bit 40 of the serial
squaring registers a_square_q and b_square_q in the coefficient
post-processor. The bit is zero in every reachable state, because each load
writes a zero there and each shift-add step shifts one in, but the check's
proof from an arbitrary state does not decide it within its effort.
