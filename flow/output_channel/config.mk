export PLATFORM         = asap7
export DESIGN_NAME      = output_channel
export DESIGN_NICKNAME  = output_channel

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_ROOT
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
CHANNEL_FILE_LISTS = $(PROJECT_ROOT)/rtl/files_common.f $(PROJECT_ROOT)/rtl/files_channel.f
ifeq ($(words $(wildcard $(CHANNEL_FILE_LISTS))),2)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell cat $(CHANNEL_FILE_LISTS)))
else
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/channel/*.sv))
endif
export SDC_FILE          ?= $(PROJECT_ROOT)/constraints/output_channel/flow.sdc

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Flops and clock buffers come from the first Vt named. Mapped with SLVT,
# the first netlist had 32% SLVT cells against a limit of 25%, so synthesis
# maps to LVT and RVT only and SLVT is left to repair.
export ASAP7_USE_VT       = LVT RVT
export CORNER             = WC
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Timing is repaired at both corners, with SLVT added to both. The SRAM has
# only its typical view, so the same file serves both.
SLVT_SLOW_LIBS = $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T))
SLVT_FAST_LIBS = $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T))
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS  += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLVT_SLOW_LIBS) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLVT_FAST_LIBS) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Core 131.652 x 131.76 um (2438 sites by 488 rows), 1.08 um to the
# outline. From the first placement (2,780 um2 of cells, 80 um2 of taps,
# 5,618 um2 of SRAM) with 12% growth and 200 um2 of hold buffers to come,
# the routed partition lands at 52%.
export DIE_AREA  = 0 0 133.812 133.92
export CORE_AREA = 1.08 1.08 132.732 132.84

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl

# MACROS, TAPS AND GRID
export SRAM_CHANNEL_WIDTH  = 20.0
export SRAM_BAND_OFFSET    = 0.0
export MACRO_HALO          = 2.0
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/channel_macros.tcl
export RTLMP_ARGS          = -halo_width $(MACRO_HALO) -halo_height $(MACRO_HALO)
export MACRO_ROWS_HALO_X   = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO)
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/channel_pdn.tcl

# PINS
export PIN_PITCH    = 0.288
export POST_PDN_TCL = $(FLOW_SCRIPTS)/channel_pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
# Chains are stitched by location once global placement has put the flops,
# and the port buffers are then moved beside their pins.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/channel_global_place_post.tcl
export POST_RESIZE_TCL       = $(FLOW_SCRIPTS)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl

# Repair aims 20% under the library's 320 ps slew limit. Extraction adds
# wire over the global-route estimate, and the fast library's pin
# capacitance is higher, so a high-fanout net can be slowest at FF. With 10%
# a 61-load configuration net came out at 321 ps at FF (and 305 at SS).
export SLEW_MARGIN = 20

# CLOCK TREE
# Timing is repaired in the post hook, after the SDC has been read again on
# the built tree, so that port budgets count from the registers' mean
# arrival. The SRAM inputs need 55 ps of hold at every corner, and the
# margin covers the few ps by which sign-off's extraction differs.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/channel_cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/channel_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CHANNEL_TREE_SDC       = $(SDC_FILE)
export CHANNEL_SRAM_CLOCK_TAP = leaf
export HOLD_SLACK_MARGIN      = 10

# FILL
# Repair swaps a few cells to SLVT, whose rows need fillers of their own
# implant. Only plain fillers are used, because fill goes in after routing
# and the decap cells carry M1 shapes that can break spacing to the wires.
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# FINISH
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/channel_final_report.tcl

# Typical view for the partition's abstract
SLVT_TYPICAL_LIBS = $(subst PLACEHOLDER,SL,$(TC_NLDM_LIB_FILES_T))
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLVT_TYPICAL_LIBS) $(ADDITIONAL_LIBS)
