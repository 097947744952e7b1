# Astilbe-TICAL

Astilbe-TICAL is the pilot-aided interleave calibration and fractional-delay
front end of a DVB-S2X gateway demodulator. It takes two eight-way
time-interleaved 12-bit converters (I and Q, 2 GS/s each) as four samples per
clk_smp cycle, corrects the gain and offset of each of the 16 sub-streams,
and delays every sample by its sub-stream's skew plus the common
symbol-timing phase with a cubic Farrow interpolator. The coefficients come
from an on-block RLS estimator that compares captured superframe fields with
a locally generated reference. The block is hardened flat in ASAP7 as one
level, `astilbe_tical`, at 1.0 GHz in the SS corner, with ten SRAM macros,
five clocks and three modes (func, shift, capture).

![Routed layout](runs/astilbe_tical_routed.png)

The picture is the routed database after the ECO of run `route6` (RTL of
commit 3cc0c0b), with the signal wires on M4 to M7. The estimator macros
form the north row, the four capture buffers sit at the west end of the
middle, and the sample path runs west to east below them.

## Status

The design is **not signed off**. The RTL is frozen (below), and the whole
flow runs from a clean checkout through routing, an ECO stage, GDS and the
whole sign-off run. The last whole run, on route6 after its ECO
(made with the ECO scripts of commit ffe0b7d, run eco2 of the route6 folder), ended
with SIGNOFF OPEN: 26 checks passed, and `rtl` and `electrical` are open. Every check that it did not
pass stands in `signoff/pending` with its figure. The run table and records
are in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off in every mode | SIGNOFF PASS | SIGNOFF OPEN, 26 passed, rtl and electrical open | route6 ECO, whole run | open |
| Setup, every mode, SS | no negative slack | +7.9 ps (func and capture) | route6 ECO, sign-off | closed |
| Hold, every mode and corner | no negative slack | +3.2 ps | route6 ECO, sign-off | closed |
| Skew per domain and mode | at most 80 ps | 88.3 ps worst (clk_smp, shift, FF); 19 of 24 mode and corner rows pass both limits; 77.9 ps before the ECO | route6 ECO, `scripts/clock_report.sh` on sign-off's SPEF | open |
| Insertion delay per domain and mode | at most 350 ps | 353.4 ps worst (clk_smp, capture, SS); 333.9 ps before the ECO | route6 ECO, `scripts/clock_report.sh` on sign-off's SPEF | open |
| SLVT share | at most 28% of cells | 7.44% (8,042 of 108,157 cells) | route6 ECO, `scripts/slvt_share.tcl` | closed |
| Static IR drop per rail | at most 3% | 2.51% (17.6 mV), over the block pins on M9, 97.1 mW at TT | route6 ECO, sign-off | closed |
| Utilisation at the floorplan | 52% | 52.3% (core 222.16 x 158.76 µm) | route6, `scripts/check_floorplan.tcl` | closed |
| OCC netlist simulation | two pulses per capture, no runt | 2 pulses at 1000 and 1250 ps, no runt | `scripts/occ_sim.sh` | closed |
| Four-state reset simulation | no unknown control output | pass | `scripts/reset_x_sim.sh` | closed |
| Scan shift through every chain | every chain | 8 of 8 chains on the routed netlist | route6 ECO, `scripts/scan_shift_sim.sh` | closed |
| Bench on RTL | every run passes | 12 of 12 runs | signoff `--only bench` | closed |
| Coverage | sign-off bars | 98.8% lines, 97.8% branches | signoff `--only coverage` | closed |
| Mutants | sign-off bars | 29 of 30, control 20 of 20 | signoff `--only mutants` | closed, one survivor listed below |
| Estimator MAC cycles per update | at most 80 | 75.9 (37.97 x 2) | bench workload | closed |
| Update latency | at most 40 clk_est cycles | 38 | bench, every estimator run | closed |
| Placed instances | about 50,000 (plan estimate) | 108,538 placed cells after the ECO | route6 ECO, sign-off | missed, size corrected in the specification |

The figures come from the RTL of commit 3cc0c0b, the flow of commit
7e9d870 with the swap steps of ffe0b7d, and the runs named in the table. The
clock figures are those of `scripts/clock_report.sh`, from the source port
to every register and SRAM clock pin with the controller included, in each
of func, shift and capture at SS and FF.

## RTL Freeze

The RTL is frozen at commit 3cc0c0b, the last commit that changed `rtl/`.
The layout results above call for no RTL change: the controller's cells are
swapped to SLVT in the layout, and every timing and clock fix is in the
flow or the ECO stage. From here on an RTL change needs a reason from a
report, a review finding or a failing test. The frozen floorplan has a die
of 226.476 x 163.080 µm (36,934 µm²) and a core of 222.156 x 158.760 µm
(35,269 µm²) at 52.3% utilisation.

## Open Items

The items below are open. Each sign-off miss also stands in
`signoff/pending`.

- **Clock targets after the ECO.** After the ECO, clk_smp skew is 88.0 ps
  (limit 80) at SS and FF, and its insertion 350.1 ps in shift and 353.4 ps
  in capture at SS (limit 350), so 19 of 24 rows pass. Before the ECO the
  routed route6 passed all 24 rows (insertion at most 333.9 ps, skew at most
  77.9 ps). The cause is the ECO's clock slew repair, which hung new buffers
  below a clk_smp leaf net and added a level for 13 capture-unit registers.
  The ECO script now feeds them from the net above the leaf, which a trial
  with placement estimates put back at 278 to 280 ps, but no whole ECO has
  run with it yet.
- **rtl.** Sign-off's register-by-register comparison with the RTL finds 88
  registers whose next states differ, because synthesis recoded the capture
  unit's 3-bit entry register as eight one-hot flops. Equivalence with the
  synthesised netlist, every output and all 12 netlist bench runs pass.
  Synthesis keeps state encodings (`-nofsm`) from the next build on, which
  has not run yet.
- **electrical.** Seven pins exceed the 320 ps slew limit at SS (worst
  512 ps) and one at TT (327 ps), on long nets that the ECO's reroute gave
  new wires after its slew repair.
- The positive gain saturation in `rls_lane` is a surviving mutant that no
  stimulus can reach: the largest gain is 8,388,093, below the saturation
  value 8,388,607, for every one of the 32,768 reciprocal mantissas
  (model sweep and RTL reading).
- The ECO routes the whole block again (about 55 minutes), because routing
  only the changed nets made the router report 1.28 million markers against
  the new global routes.
- The block has 108,538 placed cells against the plan's estimate of about 50,000
  placed instances. The specification's size is corrected to about 100,000.
- The SRAM timing and power views are typical only, so every figure that
  touches a macro is an estimate.
- The Liberty views are written with the func constraints, whose clock
  driving cell counts into every arc.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the own SRAM models |
| `tb/`, `tests/` | top-level testbench, unit benches, generated vectors (`tests/cases/`) |
| `model/` | Python reference model (`tical_model`) and its tests |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | ORFS settings and Tcl hooks (floorplan, pins, power grid, scan, clock tree) |
| `scripts/` | project checks: floorplan, clock report, OCC and reset simulations, layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, and Python 3 with pytest.

## Use

The test command, which CI runs, is:

    make ci

It runs the model tests, the OCC netlist and four-state reset simulations,
`signoff run signoff/astilbe_tical.toml --only lock,design,bench,coverage,mutants`,
the flow through placement, `signoff run --early` on the placed database and
the floorplan and scan check.

`make signoff` rebuilds the block from a clean checkout to GDS (`make
final`), runs the ECO stage (`make eco`), writes the hand-off views into
`build/views` (`make views`: GDS, LEF, Liberty for the slow and fast
corners, netlist, SPEF and the SDC of each mode), runs the whole sign-off
and then the project's own checks: the clock report on sign-off's SPEF, the
SLVT share, the floorplan and scan check, the scan shift simulation, the OCC
netlist simulation and the four-state reset simulation. It takes about four
hours at 8 threads and needs about 34 GB of memory for detailed routing.
Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make eco`, `make views`, `make check-floorplan`.
`make test-checks` runs the project's checks on bad inputs made from the
placed design and passes only when each check fails as it must, and
`make test-checks-routed` does the same with the ECO database
(`runs/checks.rst`).
