PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/tools.mk
export OPENROAD_EXE

# DESIGN
export DESIGN_NAME = eland_prf
export DESIGN_NICKNAME = eland_prf
export PLATFORM = sky130hd
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
# The flow starts from the netlist of our own synthesis step.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/eland_prf.v
# The layout is closed against the 85 MHz grade's functional constraints, which the Makefile writes
# from the grade's clock file and the shared file.
export FLOW_SDC ?= $(PROJECT_DIR)/build/constraints/func_85.sdc
export SDC_FILE = $(FLOW_SDC)

# LIBRARIES
# The SRAM views are run-time copies (flow/macro_views.tcl): antenna gate areas added, and their
# 0.04 ns pin limit replaced by the 0.10 ns of the specification. They have a typical view only,
# which both corners read.
VIEWS_DIR ?= $(PROJECT_DIR)/build/views
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
# The two-bank derivative (ELAND_VARIANT two_banks) has six macros of one kind.
ifeq ($(ELAND_VARIANT),two_banks)
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8
else
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
endif
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Flops without a scan twin stay barred after synthesis too.
export DONT_USE_CELLS += sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrbp_* \
  sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edfxbp_* \
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*

# FLOORPLAN
# Fixed from each variant's first synthesis by flow/outline.tcl, which make outline runs: 46% starting
# utilization at 3:2. The four-bank block had 300,344 um2 of cells, the two-bank derivative 225,544.
ifeq ($(ELAND_VARIANT),two_banks)
export DIE_AREA ?= 0 0 2530.92 1697.28
export CORE_AREA ?= 10.12 10.88 2520.80 1686.40
else
export DIE_AREA ?= 0 0 2699.74 1808.80
export CORE_AREA ?= 10.12 10.88 2689.62 1797.92
endif
# Pins are placed with the floorplan, which makes the flow skip its own pin placement.
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
# The four-bank block keeps the ECO kit of spare cells by its banks and register block, with room
# for it beside each bank's read port. The derivative already carries the ECO's function, so it
# keeps only the uniform spare array.
ifeq ($(ELAND_VARIANT),two_banks)
export ECO_KIT = 0
else
export ECO_KIT = 1
endif
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl

# Signals route on met1 to met4, and met5 carries the supply grid alone.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# PLACEMENT
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/resize_pre.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place_pre.tcl

# CLOCK TREE
# flow/clock_distribution.tcl lays out the upper levels, from the clock pin to 16 taps over the sink
# clusters, and moves the clock gates next to their flops. The tree builder makes the leaf tree of each
# tap, flops, clock gates and SRAM clock pins, and flow/post_cts.tcl balances the taps against one
# another and repairs timing against the constraints read again.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_distribution.tcl
# The leaf trees are built of clkinv_16, in clusters of up to 32 sinks within 100 um. An inverter stage
# drives the long hops of this die with half the cells of a buffer stage. The layout tool's own options
# for the tree (skew limit, slew aim, no timing-driven skew) stand in tools/tools.mk.
# The derivative's clusters span 80 um at most, because at 100 um the tree builder could not finish
# its tree of inverters, while buffers or 80 um clusters built it on the same placement.
ifeq ($(ELAND_VARIANT),two_banks)
CLOCK_CLUSTER_DIAMETER = 80
else
CLOCK_CLUSTER_DIAMETER = 100
endif
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -tree_buf sky130_fd_sc_hd__clkinv_16 \
  -sink_clustering_size 32 -sink_clustering_max_diameter $(CLOCK_CLUSTER_DIAMETER) $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export FLOW_CONSTRAINTS = $(or $(CLOSURE_SDC),$(SDC_FILE))
export HOLD_SLACK_MARGIN = 0.15
ifeq ($(ELAND_VARIANT),two_banks)
export CONSTRAINTS_AFTER_BALANCE = 1
export SRAM_CLOCK_DRIVE_2 = 1
endif

# ROUTING
# Layer adjustments are made in flow/global_route_pre.tcl and antennas are repaired with a margin
# in flow/global_route_post.tcl, in place of the flow's own repair there. The repair after detailed
# routing stays on, because the detailed routes broke the rule again on about 400 nets.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_post.tcl
export SKIP_ANTENNA_REPAIR = 1
