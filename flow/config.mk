# =============================================================================
# config.mk   ORFS settings for astilbe_tical
# =============================================================================

export DESIGN_NAME             =  astilbe_tical
export PLATFORM                =  asap7

PROJECT_ROOT                   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR                       := $(PROJECT_ROOT)/flow

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------
export VERILOG_FILES           ?= $(PROJECT_ROOT)/rtl/tical_pkg.sv \
                                  $(filter-out %/tical_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE                ?= $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND      =  slang

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
# The first flavour gives the flops, ties and clock buffers. LVT first kept
# SLVT at 7% of the placed cells, against a limit of 28%.
export ASAP7_USE_VT            =  LVT RVT SLVT
export CORNER                  =  WC
export CORNERS                 =  slow fast

MACRO_MASTERS                  =  fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS         =  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS         =  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The macros have a typical view only, so both corners read it and the SDC
# derates it.
export SLOW_LIB_FILES          =  $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          =  $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export GDS_ALLOW_EMPTY         =  fake.*

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The stock adder map and area script leave the multipliers too slow for
# 1 GHz at SS, so ABC maps plain gates for delay. FSM recoding is off, so
# that state registers keep their RTL encoding and names. The capture unit's
# descriptor words become registers before synthesis, so that their names
# follow the RTL bits, and its always-one stride bit 0 registers are kept
# (synth_desc.tcl).
export ADDER_MAP_FILE          =
export SYNTH_ARGS              =  -noabc -nofsm
export ABC_AREA                =  0
export ABC_CLOCK_PERIOD_IN_PS  =  1000
export SYNTH_REPEATABLE_BUILD  =  1
export SYNTH_CANONICALIZE_TCL  =  $(FLOW_DIR)/synth_desc.tcl

# The stock metrics reports time the whole design again at every stage.
export SKIP_REPORT_METRICS     =  1

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Core sized for 52% cells and macros at aspect 1.4 from the synthesized
# area, less the synthesis buffers and with the scan flops counted.
export DIE_AREA                ?= 0 0 226.476 163.080
export CORE_AREA               ?= 2.16 2.16 224.316 160.920

# Synthesis buffers go before placement without a timing pass, which saves
# a minute and a half at this size.
export REMOVE_ABC_BUFFERS      =  1

export POST_FLOORPLAN_TCL      =  $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS          =  $(FLOW_DIR)/io_placement.tcl
export MACRO_PLACEMENT_TCL     =  $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO        =  2 2
export MACRO_ROWS_HALO_X       =  2
export MACRO_ROWS_HALO_Y       =  2
export PDN_TCL                 =  $(FLOW_DIR)/pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY           =  0.60
export POST_GLOBAL_PLACE_TCL   =  $(FLOW_DIR)/scan_stitch.tcl

# Routability-driven placement spread the multipliers and cost 290 ps of
# placed slack, so congestion is left to global routing.
export GPL_TIMING_DRIVEN       =  1
export GPL_ROUTABILITY_DRIVEN  =  0
export ENABLE_DPO              =  0

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
export MIN_ROUTING_LAYER       =  M2
export MAX_ROUTING_LAYER       =  M7
export MIN_CLK_ROUTING_LAYER   =  M6

# -----------------------------------------------------------------------------
# Clock tree and timing repair
# -----------------------------------------------------------------------------
# Port budgets count from the built tree, so the stock repair inside the tree
# step is skipped and the hook repairs after the constraints are read again.
# The hooks place each clock selector at its domain's centre, buffer the
# clock ports and scan_en, and hang the SRAM clock pins on register leaves.
export PRE_CTS_TCL             =  $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL            =  $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING  =  1
export PROJECT_SDC             =  $(PROJECT_ROOT)/constraints/func.sdc
export CTS_ARGS                =  -sink_clustering_enable -repair_clock_nets \
                                  -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx12f_ASAP7_75t_SL \
                                  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
                                  -clk_nets {smp_clk est_clk cfg_clk fec_clk}
export HOLD_SLACK_MARGIN       =  20

# -----------------------------------------------------------------------------
# Routing and final report
# -----------------------------------------------------------------------------
# Global-route parasitics cost route3 55 ps of setup and 38 ps of hold at
# FF against the tree's estimate, so timing is repaired again on them.
export SKIP_INCREMENTAL_REPAIR =  0
export PRE_GLOBAL_ROUTE_TCL    =  $(FLOW_DIR)/dpl_reach.tcl

# The kit has no antenna rules, and one antenna check of the routed block
# took 35 minutes, so the repair loop after detailed routing is skipped and
# only the flow's closing check runs.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_FINAL_REPORT_TCL    =  $(FLOW_DIR)/pre_final.tcl
