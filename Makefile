# =============================================================================
# Makefile   Build targets for Astilbe-TICAL
# =============================================================================

FLOW_HOME      ?= /opt/orfs/flow
# Runs repeat exactly only at one thread count, so the flow pins it. The
# release build has the 15-core machine to itself; detailed routing took up
# to 36 GB at 8 threads (route13).
NUM_CORES       = 12
FLOW_WORK      ?= $(CURDIR)/build/flow

# The platform assigns DONT_USE_CELLS after the design settings, so the scan
# flow's list goes on the command line: DFFHQx4 has no scan twin.
DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's own Makefile is not safe under parallel make, so its stages run
# one at a time whatever the caller's -j.
ORFS            = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                  FLOW_HOME=$(FLOW_HOME) \
                  WORK_HOME=$(FLOW_WORK) \
                  NUM_CORES=$(NUM_CORES) \
                  DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: synth floorplan place cts route final check-floorplan clean-flow

# -----------------------------------------------------------------------------
# Physical flow
# -----------------------------------------------------------------------------
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

clean-flow:
	rm -rf $(FLOW_WORK)

# -----------------------------------------------------------------------------
# Floorplan and scan targets on the placed design
# -----------------------------------------------------------------------------
CHECK_ODB      ?=

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(CHECK_ODB)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
PLACED_ODB     = $(FLOW_WORK)/results/asap7/astilbe_tical/base/3_place.odb

# CI has the machine to itself, so its three independent parts run side by
# side, each at its own fixed thread count. The flow to placement and the
# early sign-off that follows it are the longest part, so they get most of
# the cores.
CI_FUNCTION_JOBS = 5
CI_PLACE_CORES   = 9
CI_EARLY_JOBS    = 6

.PHONY: ci ci-function ci-layout ci-scripts ci-early test-model test-units check-occ check-reset

test-model:
	python3 -m pytest -q model/tests

check-occ:
	$(CLEAN_MAKE) bash scripts/occ_sim.sh

check-reset:
	$(CLEAN_MAKE) bash scripts/reset_x_sim.sh

ci:
	$(MAKE) --output-sync=target -j 3 ci-function ci-layout ci-scripts

ci-scripts: test-model check-occ check-reset test-checks-rtl

# The sign-off command and the checks build their simulations with make,
# which must not see this make's job server or output options.
CLEAN_MAKE       = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL
SIGNOFF_RUN      = $(CLEAN_MAKE) signoff run

ci-function:
	$(SIGNOFF_RUN) signoff/astilbe_tical.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_FUNCTION_JOBS) --out build/signoff/ci_function

ci-layout:
	$(MAKE) place NUM_CORES=$(CI_PLACE_CORES)
	$(MAKE) --output-sync=target -j 3 ci-early check-floorplan test-checks-placed NUM_CORES=2

ci-early:
	$(SIGNOFF_RUN) signoff/astilbe_tical.toml --early $(PLACED_ODB) \
	  -j $(CI_EARLY_JOBS) --out build/signoff/ci_early

# -----------------------------------------------------------------------------
# Bad inputs for the project's checks
# -----------------------------------------------------------------------------
# Each script in tests/checks makes bad inputs from the databases named here
# and passes only when its check fails on them with the expected message.
# test-checks-placed needs the placed design, test-checks-routed the ECO
# database.
.PHONY: test-checks test-checks-rtl test-checks-placed test-checks-routed

test-checks: test-checks-rtl test-checks-placed

test-checks-rtl:
	$(CLEAN_MAKE) bash tests/checks/occ_sim.sh
	$(CLEAN_MAKE) bash tests/checks/reset_x.sh

test-checks-placed:
	$(CLEAN_MAKE) bash tests/checks/slvt_share.sh $(PLACED_ODB)
	$(CLEAN_MAKE) bash tests/checks/floorplan.sh $(BASE_RESULTS)
	$(CLEAN_MAKE) bash tests/checks/scan_shift.sh $(PLACED_ODB)

# The base variant's SPEF predates the ECO, so it is the stale parasitics
# case. The five scripts use work folders of their own, so they run side by
# side under make -j.
ROUTED_TESTS = test-routed-clocks test-routed-floorplan test-routed-scan test-routed-occ test-routed-switch

.PHONY: $(ROUTED_TESTS)

test-checks-routed: $(ROUTED_TESTS)

test-routed-clocks:
	$(CLEAN_MAKE) bash tests/checks/clock_report.sh $(FINAL_ODB) $(BASE_RESULTS)/6_final.spef

test-routed-floorplan:
	$(CLEAN_MAKE) bash tests/checks/floorplan.sh $(BASE_RESULTS) $(FINAL_ODB)

test-routed-scan:
	$(CLEAN_MAKE) bash tests/checks/scan_shift.sh --simulate $(FINAL_ODB)

test-routed-occ:
	$(CLEAN_MAKE) bash tests/checks/occ_netlist.sh $(FINAL_ODB) $(SIGNOFF_SPEF)/SS.spef $(SIGNOFF_SPEF)/FF.spef

test-routed-switch:
	$(CLEAN_MAKE) bash tests/checks/switch_timing.sh $(FINAL_ODB) $(SIGNOFF_SPEF)/SS.spef $(SIGNOFF_SPEF)/FF.spef \
	  $(BASE_RESULTS)/6_final.spef

# -----------------------------------------------------------------------------
# ECO on the routed block
# -----------------------------------------------------------------------------
# The ECO is a variant of its own. It repairs shift-mode hold, then buffers
# the output ports and repairs the functional mode, both on parasitics
# extracted from the routed block. The functional step routes every signal
# net again from its kept guides (clock wires stay): routing only the nets
# that it changed, the router stopped on pins of unchanged flip-flops far
# from the changes in three attempts (runs/route16.rst), and on route8 it
# left 2,397 violations. A last step repairs slew and timing again on
# parasitics extracted from the ECO's own routes, and routes only the nets
# that it changes. The flow's final report and GDS then run on the result.
BASE_RESULTS    = $(FLOW_WORK)/results/asap7/astilbe_tical/base
RESULTS         = $(FLOW_WORK)/results/asap7/astilbe_tical/eco
ECO_HOLD_MARGIN = 5
ECO_RUN         = $(ORFS) FLOW_VARIANT=eco ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
ECO_COMMON      = flow/eco_load.tcl flow/dpl_reach.tcl constraints/common.sdc

.PHONY: eco

eco: $(RESULTS)/6_final.gds

$(RESULTS)/eco_base.spef: $(BASE_RESULTS)/6_final.gds flow/eco_extract.tcl
	mkdir -p $(FLOW_WORK)/objects/asap7/astilbe_tical/eco
	cp -r $(FLOW_WORK)/objects/asap7/astilbe_tical/base/. $(FLOW_WORK)/objects/asap7/astilbe_tical/eco/
	$(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_base \
	  ECO_INPUT=$(BASE_RESULTS)/6_final.odb ECO_SPEF=$@

$(RESULTS)/eco_shift.odb: $(RESULTS)/eco_base.spef flow/eco_shift.tcl constraints/shift.sdc $(ECO_COMMON)
	$(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=eco_shift \
	  ECO_INPUT=$(BASE_RESULTS)/6_final.odb ECO_SPEF=$< ECO_SDC=$(CURDIR)/constraints/shift.sdc

$(RESULTS)/eco_route.odb: $(RESULTS)/eco_shift.odb flow/eco_route.tcl constraints/func.sdc $(ECO_COMMON)
	$(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	  ECO_INPUT=$< ECO_SPEF=$(RESULTS)/eco_base.spef ECO_SDC=$(CURDIR)/constraints/func.sdc \
	  ECO_REROUTE_SIGNAL=1

$(RESULTS)/eco_route.spef: $(RESULTS)/eco_route.odb flow/eco_extract.tcl
	$(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_route \
	  ECO_INPUT=$< ECO_SPEF=$@

# Slew rounds repeat, each on parasitics extracted from the one before,
# until a round changes no cell. A round first repairs shift-mode hold on
# those parasitics, then slew and functional timing, and routes both. A
# fourth round that still changes cells stops the flow, since the rounds do
# not then converge.
ECO_SLEW_ROUNDS = 4

$(RESULTS)/6_1_fill.odb: $(RESULTS)/eco_route.spef flow/eco_slew.tcl flow/eco_far_loads.tcl flow/eco_hold.tcl \
                         flow/eco_extract.tcl constraints/func.sdc constraints/shift.sdc $(ECO_COMMON)
	rm -f $(RESULTS)/eco_slew_* $(RESULTS)/eco_hold_*
	input=$(RESULTS)/eco_route.odb; spef=$<; \
	for round in $$(seq 1 $(ECO_SLEW_ROUNDS)); do \
	  $(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold_$$round \
	    ECO_INPUT=$$input ECO_SPEF=$$spef ECO_SDC=$(CURDIR)/constraints/shift.sdc \
	    ECO_OUTPUT=$(RESULTS)/eco_hold_$$round.odb ECO_CHANGES=$(RESULTS)/eco_hold_$$round.changes || exit 1; \
	  held=$$(cat $(RESULTS)/eco_hold_$$round.changes) || exit 1; \
	  $(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=eco_slew_$$round \
	    ECO_INPUT=$(RESULTS)/eco_hold_$$round.odb ECO_SPEF=$$spef ECO_SDC=$(CURDIR)/constraints/func.sdc \
	    ECO_PRIOR_CHANGES=$$held \
	    ECO_OUTPUT=$(RESULTS)/eco_slew_$$round.odb ECO_CHANGES=$(RESULTS)/eco_slew_$$round.changes || exit 1; \
	  input=$(RESULTS)/eco_slew_$$round.odb; \
	  changes=$$(cat $(RESULTS)/eco_slew_$$round.changes) || exit 1; \
	  echo "slew round $$round changed $$changes cells ($$held for shift-mode hold)"; \
	  if [ "$$changes" = 0 ]; then cp $$input $@; exit 0; fi; \
	  spef=$(RESULTS)/eco_slew_$$round.spef; \
	  $(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_slew_$$round \
	    ECO_INPUT=$$input ECO_SPEF=$$spef || exit 1; \
	done; \
	echo "slew rounds did not converge in $(ECO_SLEW_ROUNDS) rounds"; exit 1
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/6_1_fill.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/6_1_fill.odb
	$(ECO_RUN) do-6_report
	$(ECO_RUN) do-gds

$(BASE_RESULTS)/6_final.gds:
	$(ORFS) finish

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# The views are written from the ECO variant's final database (RESULTS) into
# VIEWS. Each SDC and Liberty view is written in a session with one corner
# loaded, because with both loaded the fast view takes the slow
# clock-to-output delays. The kit has one set of extraction rules, and
# sign-off's SS and FF parasitics equal the flow's final SPEF, so each corner
# gets a copy of it.
VIEWS          ?= build/views
VIEWS_THREADS  ?= 2
VIEWS_SIGNOFF  ?= build/signoff/$(SIGNOFF_NAME)
VIEWS_MODES     = func shift capture
VIEWS_CORNERS   = SS FF
VIEWS_SCRIPTS   = $(addprefix flow/,views_load.tcl views_layout.tcl views_sdc.tcl views_model.tcl views_manifest.sh) \
                  $(wildcard constraints/*.sdc)
VIEWS_RUN       = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
                  WORK_HOME=$(abspath $(VIEWS))/work NUM_CORES=$(VIEWS_THREADS) \
                  VIEWS_ODB=$(abspath $(RESULTS))/6_final.odb \
                  VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_WORK=$(abspath $(VIEWS))/work
# The layout views and each mode and corner's SDC and model are independent
# sessions, so they run side by side: seven at two threads each.
VIEWS_PARTS     = layout $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)-$(corner)))

.PHONY: views check-views signoff check-scan views-parts $(addprefix views-part-,$(VIEWS_PARTS))

check-scan:
	$(CLEAN_MAKE) bash scripts/scan_shift_sim.sh $(PLACED_ODB)

views: $(VIEWS)/MANIFEST

$(VIEWS)/MANIFEST: $(RESULTS)/6_final.gds $(VIEWS_SCRIPTS)
	rm -rf $(VIEWS)/work $(VIEWS)/MANIFEST $(VIEWS)/astilbe_tical*
	mkdir -p $(VIEWS)/work
	cp $(RESULTS)/6_final.gds $(VIEWS)/astilbe_tical.gds
	for corner in $(VIEWS_CORNERS); do \
	  cp $(RESULTS)/6_final.spef $(VIEWS)/astilbe_tical_$$corner.spef || exit 1; \
	done
	$(MAKE) --no-print-directory --output-sync=target -j $(words $(VIEWS_PARTS)) views-parts
	$(CLEAN_MAKE) bash flow/views_manifest.sh $(VIEWS) $(RESULTS) > $(VIEWS)/work/MANIFEST
	mv $(VIEWS)/work/MANIFEST $(VIEWS)/MANIFEST

views-parts: $(addprefix views-part-,$(VIEWS_PARTS))

views-part-layout:
	$(VIEWS_RUN) run RUN_SCRIPT=$(CURDIR)/flow/views_layout.tcl RUN_LOG_NAME_STEM=views_layout

$(addprefix views-part-,$(filter-out layout,$(VIEWS_PARTS))): views-part-%:
	for step in sdc model; do \
	  $(VIEWS_RUN) run RUN_SCRIPT=$(CURDIR)/flow/views_$$step.tcl \
	    RUN_LOG_NAME_STEM=views_$${step}_$(subst -,_,$*) \
	    VIEWS_MODE=$(word 1,$(subst -, ,$*)) VIEWS_CORNER=$(word 2,$(subst -, ,$*)) || exit 1; \
	done

# Needs sign-off's report of the same database
check-views:
	$(CLEAN_MAKE) bash scripts/check_views.sh $(VIEWS) $(VIEWS_SIGNOFF)

# -----------------------------------------------------------------------------
# Sign-off of the whole design, with the project's own checks
# -----------------------------------------------------------------------------
FINAL_ODB      = $(RESULTS)/6_final.odb
SIGNOFF_CONFIG ?= signoff/astilbe_tical.toml
SIGNOFF_NAME    = $(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_CORES ?= 12
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

SIGNOFF_SPEF   = build/signoff/$(SIGNOFF_NAME)/parasitics
CHECK_JOBS    ?= 7
PROJECT_CHECKS = check-clocks check-slvt check-final-floorplan check-final-scan check-occ \
                 check-reset check-occ-netlist check-switch-timing check-views

.PHONY: project-checks $(PROJECT_CHECKS) check-clocks check-slvt check-final-floorplan \
        check-final-scan check-occ-netlist check-switch-timing

# The project's checks and the bad-input tests of those that read the routed
# block run whatever the verdict, side by side (each in its own work
# folder), once sign-off has extracted the parasitics that they read. The
# target fails if sign-off or any of them failed.
signoff: views
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo $$? > build/signoff_status
	$(MAKE) --output-sync=target -k -j $(CHECK_JOBS) project-checks test-checks-routed; echo $$? > build/checks_status
	@echo "sign-off status $$(cat build/signoff_status), project checks status $$(cat build/checks_status)"
	test "$$(cat build/signoff_status) $$(cat build/checks_status)" = "0 0"

project-checks: $(PROJECT_CHECKS)

check-clocks:
	$(CLEAN_MAKE) bash scripts/clock_report.sh $(FINAL_ODB) build/clock_report $(SIGNOFF_SPEF)/SS.spef $(SIGNOFF_SPEF)/FF.spef

check-slvt:
	ODB=$(FINAL_ODB) openroad -exit -no_init scripts/slvt_share.tcl

check-final-floorplan:
	$(MAKE) check-floorplan CHECK_ODB=$(FINAL_ODB)

check-final-scan:
	$(CLEAN_MAKE) bash scripts/scan_shift_sim.sh $(FINAL_ODB)

check-occ-netlist:
	$(CLEAN_MAKE) bash scripts/occ_netlist_sim.sh $(FINAL_ODB) $(SIGNOFF_SPEF)/SS.spef $(SIGNOFF_SPEF)/FF.spef

check-switch-timing:
	$(CLEAN_MAKE) bash scripts/switch_timing.sh $(FINAL_ODB) $(SIGNOFF_SPEF)/SS.spef $(SIGNOFF_SPEF)/FF.spef

# -----------------------------------------------------------------------------
# Growth-hold patch of release 1.3's layout
# -----------------------------------------------------------------------------
# The estimator's growth hold, patched into release 1.3's routed database
# (the eco variant of a build of commit 9abd7e1) instead of a new layout. A
# build of this RTL from an empty folder needs none of it. The patch variant
# synthesises the RTL, gates the growth registers of both write-back
# channels, and then runs the ECO's slew rounds and final steps. Sign-off and
# the project's checks read it with
#   make signoff RESULTS=$(PATCH_RESULTS) -o $(PATCH_RESULTS)/6_final.gds
#     VIEWS=build/views_patch SIGNOFF_CONFIG=signoff/astilbe_tical_patch.toml
#     SIGNOFF_FLAGS="-D variant=patch -D synth=patch --record"
PATCH_RESULTS   = $(FLOW_WORK)/results/asap7/astilbe_tical/patch
PATCH_RUN       = $(ORFS) FLOW_VARIANT=patch ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

.PHONY: patch-growth-hold

patch-growth-hold: $(PATCH_RESULTS)/6_final.gds

$(PATCH_RESULTS)/1_2_yosys.v: $(wildcard rtl/*.sv rtl/macros/*.sv) flow/config.mk
	$(PATCH_RUN) synth

# The hold-level compare is mapped on its own to the kit's RVT cells, and the
# patch places its cells.
PATCH_LIBS      = $(foreach group,SIMPLE AO OA INVBUF, \
                    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib.gz))

$(PATCH_RESULTS)/growth_hold_level.v: eco/growth_hold_level.v $(PATCH_RESULTS)/1_2_yosys.v
	TMPDIR=/tmp TERM=xterm yosys -q -p "read_verilog $<; synth -top growth_hold_level -flatten; \
	  abc $(addprefix -liberty ,$(PATCH_LIBS)) -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*; \
	  opt_clean -purge; write_verilog -noattr -noexpr $@"

$(PATCH_RESULTS)/eco_route.odb: $(PATCH_RESULTS)/growth_hold_level.v $(RESULTS)/6_final.odb eco/growth_hold.tcl \
                                constraints/func.sdc $(ECO_COMMON)
	cp -rn $(FLOW_WORK)/objects/asap7/astilbe_tical/eco/. $(FLOW_WORK)/objects/asap7/astilbe_tical/patch/
	$(PATCH_RUN) run RUN_SCRIPT=$(CURDIR)/eco/growth_hold.tcl RUN_LOG_NAME_STEM=growth_hold \
	  ECO_INPUT=$(RESULTS)/6_final.odb ECO_SPEF=$(RESULTS)/6_final.spef \
	  ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_CELLS=$< ECO_OUTPUT=$@

$(PATCH_RESULTS)/eco_route.spef: $(PATCH_RESULTS)/eco_route.odb flow/eco_extract.tcl
	$(PATCH_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_route \
	  ECO_INPUT=$< ECO_SPEF=$@

$(PATCH_RESULTS)/6_1_fill.odb: $(PATCH_RESULTS)/eco_route.spef flow/eco_slew.tcl flow/eco_far_loads.tcl \
                               flow/eco_hold.tcl flow/eco_extract.tcl constraints/func.sdc \
                               constraints/shift.sdc $(ECO_COMMON)
	rm -f $(PATCH_RESULTS)/eco_slew_* $(PATCH_RESULTS)/eco_hold_*
	input=$(PATCH_RESULTS)/eco_route.odb; spef=$<; \
	for round in $$(seq 1 $(ECO_SLEW_ROUNDS)); do \
	  $(PATCH_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold_$$round \
	    ECO_INPUT=$$input ECO_SPEF=$$spef ECO_SDC=$(CURDIR)/constraints/shift.sdc \
	    ECO_OUTPUT=$(PATCH_RESULTS)/eco_hold_$$round.odb ECO_CHANGES=$(PATCH_RESULTS)/eco_hold_$$round.changes || exit 1; \
	  held=$$(cat $(PATCH_RESULTS)/eco_hold_$$round.changes) || exit 1; \
	  $(PATCH_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=eco_slew_$$round \
	    ECO_INPUT=$(PATCH_RESULTS)/eco_hold_$$round.odb ECO_SPEF=$$spef ECO_SDC=$(CURDIR)/constraints/func.sdc \
	    ECO_PRIOR_CHANGES=$$held \
	    ECO_OUTPUT=$(PATCH_RESULTS)/eco_slew_$$round.odb ECO_CHANGES=$(PATCH_RESULTS)/eco_slew_$$round.changes || exit 1; \
	  input=$(PATCH_RESULTS)/eco_slew_$$round.odb; \
	  changes=$$(cat $(PATCH_RESULTS)/eco_slew_$$round.changes) || exit 1; \
	  echo "slew round $$round changed $$changes cells ($$held for shift-mode hold)"; \
	  if [ "$$changes" = 0 ]; then cp $$input $@; exit 0; fi; \
	  spef=$(PATCH_RESULTS)/eco_slew_$$round.spef; \
	  $(PATCH_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_slew_$$round \
	    ECO_INPUT=$$input ECO_SPEF=$$spef || exit 1; \
	done; \
	echo "slew rounds did not converge in $(ECO_SLEW_ROUNDS) rounds"; exit 1
	cp $(BASE_RESULTS)/6_final.sdc $(PATCH_RESULTS)/6_1_fill.sdc

$(PATCH_RESULTS)/6_final.gds: $(PATCH_RESULTS)/6_1_fill.odb
	$(PATCH_RUN) do-6_report
	$(PATCH_RUN) do-gds

# -----------------------------------------------------------------------------
# Layout picture by unit
# -----------------------------------------------------------------------------
ODB            ?= $(FINAL_ODB)
PICTURE         = build/picture
PICTURE_SOURCE ?= $(patsubst $(FLOW_WORK)/%,%,$(ODB))
PYTHON_EXE     ?= python3

.PHONY: picture

picture:
	mkdir -p $(PICTURE)
	ODB=$(ODB) OUT=$(PICTURE)/units.txt openroad -exit -no_init -threads 2 scripts/unit_map.tcl
	$(PYTHON_EXE) scripts/unit_map.py $(PICTURE)/units.txt $(PICTURE)/astilbe_tical_units.png \
	  --source "$(PICTURE_SOURCE)"
