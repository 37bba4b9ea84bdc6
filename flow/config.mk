# che flow settings

export DESIGN_NAME = che
export DESIGN_NICKNAME = che
export PLATFORM = asap7

export CHE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export CHE_ROOT := $(abspath $(CHE_FLOW)/..)
export CHE_SDC = $(CHE_FLOW)/che_func.sdc

# Threads
# Pin the count, so that placement and routing repeat from run to run. The flow
# runs alone on a 15-core machine.
export NUM_CORES = 14

# Reports
# The stock metrics reports take minutes a stage at this size. flow/report.tcl gives the figures.
export SKIP_REPORT_METRICS = 1

# Sources
export VERILOG_FILES = $(sort $(wildcard $(CHE_ROOT)/rtl/*.sv))
export SDC_FILE = $(CHE_SDC)
export SYNTH_HDL_FRONTEND = slang
# The number of taps is the top module's parameter default (rtl/che.sv), the one
# place that sets it; TAPS given to make overrides it.
ifneq ($(strip $(TAPS)),)
export VERILOG_TOP_PARAMS = TAPS $(TAPS)
endif

# SRAM macros
SRAM_MASTERS = fakeram7_2048x39 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# The first threshold voltage named gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map and ABC's speed script leave the tap adders about 160 ps slow,
# so adders stay with Yosys's own mapping.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 852

# ABC runs a shorter script (flow/synth.tcl). The stock script's closing downsizing
# slowed every cone to the slowest one: the carry-save MAC stage, +283 ps alone
# without wires, came out at -115 ps in the whole block. With the shorter script the
# block's worst path before placement is +127 ps, at 0.5% more area.
export SYNTH_SCRIPT = $(CHE_FLOW)/synth.tcl

# Floorplan
# The outline is sized from the first full synthesis (30,494 um2 of cells and macros)
# at 54% utilization, with the height 1.2 times the width, on the site grid.
export DIE_AREA = 0 0 219.078 262.44
export CORE_AREA = 1.08 1.08 217.998 261.36
export FOOTPRINT_TCL = $(CHE_FLOW)/floorplan.tcl

# Repair only the worst 5% of failing endpoints in each pass. With no wires yet, the
# floorplan's repair of all 2,200 endpoints ran for thousands of passes and gained 9 ps.
export TNS_END_PERCENT = 5
export POST_FLOORPLAN_TCL = $(CHE_FLOW)/post_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(CHE_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CHE_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(CHE_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(CHE_FLOW)/post_detail_place.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Clock tree
# Port budgets follow the built tree, so timing is repaired only after the SDC is read again.
# The tree is built from SLVT buffers with its wires estimated on M5, and without the
# builder's latency balancing, which padded every branch about 100 ps past the deepest
# one here. The global route hook balances the branches at their roots instead
# (flow/clock_balance.tcl). Larger leaf clusters take one level off the Givens tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CHE_FLOW)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# Routing
# Clocks are routed on M4 to M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(CHE_FLOW)/pre_global_route.tcl

# Repair runs in the hook above, on placement parasitics and with a cap on its passes.
# The stock repair after global routing does not end on paths that are too deep.
export SKIP_INCREMENTAL_REPAIR = 1

# The ASAP7 technology LEF has no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1

# Finishing
