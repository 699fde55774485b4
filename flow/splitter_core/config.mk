export PLATFORM         = asap7
export DESIGN_NAME      = splitter_core
export DESIGN_NICKNAME  = splitter_core

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_ROOT
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# PARTITION VIEWS
# output_channel is a hard macro here, read from the copy of its views
# that make top-views takes.
CHANNEL_VIEW_DIR ?= $(PROJECT_ROOT)/build/flow/splitter_core/partition
CHANNEL_LEF      = $(CHANNEL_VIEW_DIR)/output_channel.lef
CHANNEL_SLOW_LIB = $(CHANNEL_VIEW_DIR)/output_channel_slow.lib
CHANNEL_FAST_LIB = $(CHANNEL_VIEW_DIR)/output_channel_fast.lib

# SYNTHESIS
# The partition's RTL is left out. Its Liberty view stands in, as a black
# box, because slang would otherwise elaborate it down to the SRAMs.
export SYNTH_HDL_FRONTEND = slang
TOP_FILE_LISTS = $(addprefix $(PROJECT_ROOT)/rtl/,files_common.f files_top.f)
ifeq ($(words $(wildcard $(TOP_FILE_LISTS))),2)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell cat $(TOP_FILE_LISTS)))
else
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
endif
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/splitter_core/flow.sdc

export ADDITIONAL_LEFS = $(CHANNEL_LEF)
export ADDITIONAL_LIBS = $(CHANNEL_SLOW_LIB)

# As in the partition, synthesis maps to LVT and RVT, and SLVT is left to
# repair.
export ASAP7_USE_VT       = LVT RVT
export CORNER             = WC
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

SLVT_SLOW_LIBS = $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T))
SLVT_FAST_LIBS = $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T))
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS  += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLVT_SLOW_LIBS) $(CHANNEL_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLVT_FAST_LIBS) $(CHANNEL_FAST_LIB)

# FLOORPLAN
# Two rows of four 133.812 x 133.92 um partitions around a 50 um spine,
# 6 um from the die edges, with 10 um channels. The partition pitch is
# rounded up to 0.432 um (whole sites and M5 tracks), so every copy's pins
# fall on the top's M5 tracks: 143.856 um. Width 6.048 + 3 x 143.856 +
# 133.812 + 6.048 = 577.476 um, height 6.21 + 2 x 133.92 + 50.22 + 6.21 =
# 330.48 um (1.75:1), rows rounded to 0.27 um.
export DIE_AREA  = 0 0 577.476 330.48
export CORE_AREA = 1.08 1.08 576.396 329.40

export PARTITION_EDGE_MARGIN = 6.0
export PARTITION_CHANNEL     = 10.0
export PARTITION_SPINE       = 50.0

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# MACROS, STATIONS, TAPS AND GRID
export MACRO_HALO           = 2.0
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_stations.tcl
export MACRO_ROWS_HALO_X    = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y    = $(MACRO_HALO)
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/top_pdn.tcl

# PINS
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# With the BIST controller's region the placer diverged once at the
# default step of 1.05 (GPL-0307), so the step is kept smaller.
export MAX_PLACE_STEP_COEF = 1.03
# Chains are stitched by location once global placement has put the flops;
# the script ends with the supply connection.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_SCRIPTS)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl

# CLOCK TREE
# Each partition's clock pin counts with the clock arrival at the register
# that its port budgets count from (the budget file beside its views), so
# the tree balances that register against the top's own registers. Timing
# is repaired against the partitions' output budgets, after the SDC has
# been read again against the built tree.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/top_clock_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC           = $(PROJECT_ROOT)/constraints/splitter_core/flow.sdc
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/top_cts.tcl
# Longest unbuffered clock wire after the tree: a BUFx24 on 80 um of M5
# keeps the clock pins' slew near 40 ps at the typical corner.
export TOP_CLOCK_WIRE_UM      = 80
# Hold is repaired to 20 ps after the tree, and only to 0 ps at global
# route. Run 11 (10 ps) read +1.3 ps at global route and -13.8 ps once
# routed, at the west bus station's fb_in inputs, whose registers the tree
# clocked 73 ps after the mean. Run 14 (30 ps) and run 16 (20 ps) put hold
# buffers at global route on the BIST controller's setup-critical paths
# (u_mbist/macro to address_next), which then read 65 and 118 ps short of
# setup there; the router's estimate reads setup about 50 ps pessimistic
# (run 14: -65.4 ps at global route, -10.1 ps routed). The levelled leaves
# (top_clock_balance.tcl) take away most of the skew, and the routed top's
# last hold misses go to the ECO stage, which sees extracted parasitics.
export TOP_CTS_HOLD_MARGIN    = 20
export HOLD_SLACK_MARGIN      = 0

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_pre.tcl
# Repair keeps slew 20% under the SDC's limit: routed, run 14 read up to
# 450 ps on the bus repeaters' long wires against 320 ps, which the
# router's estimate at global route had not shown. The ECO stage repairs
# what is left with extracted parasitics.
export SLEW_MARGIN = 20
# Signals stay on M7 and below (MAX_ROUTING_LAYER above), M8 and M9 carry
# only the grid.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl

# FILL
# Repair swaps some cells to SLVT, whose rows need fillers of their own
# implant. Only plain fillers are used, because fill goes in after routing
# and the decap cells carry M1 shapes that can break spacing to the wires.
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# GDS
# The partition's GDS is merged from the copy that make top-views takes
# with its views. Without it the merge stops, unless GDS_ALLOW_EMPTY names
# output_channel on the command line.
export ADDITIONAL_GDS += $(CHANNEL_VIEW_DIR)/output_channel.gds
