export DESIGN_NAME = rxdfe
export DESIGN_NICKNAME = rxdfe
export PLATFORM = asap7

RXDFE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RXDFE_ROOT := $(abspath $(RXDFE_FLOW)/..)
export RXDFE_FLOW RXDFE_ROOT

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(RXDFE_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(RXDFE_ROOT)/constraints/func.sdc
export RXDFE_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# libraries and corners
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HIERARCHICAL = 1
# At 0 every module is kept, overriding the multipliers' keep_hierarchy = 0, so their constants reach the trees.
export SYNTH_MINIMUM_KEEP_SIZE = 1
# The kit's adder map (FAx1, HAxp5) gives slow carry chains at this period.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# The NCO quarter-wave table (256 x 30) is a ROM that synthesis maps to gates.
export SYNTH_MEMORY_MAX_BITS = 8192

# floorplan
# DIE_AREA and CORE_AREA come from outline.mk, which outline.py derives from the synthesized
# cell area. The project Makefile names it in RXDFE_OUTLINE.
ifneq ($(RXDFE_OUTLINE),)
-include $(RXDFE_OUTLINE)
endif
export FOOTPRINT_TCL = $(RXDFE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(RXDFE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RXDFE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(RXDFE_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(RXDFE_FLOW)/place_post.tcl
export POST_RESIZE_TCL = $(RXDFE_FLOW)/connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(RXDFE_FLOW)/connect.tcl
export HOLD_SLACK_MARGIN = 0
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M7
