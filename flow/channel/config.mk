export PLATFORM = ihp-sg13g2
export DESIGN_NAME = channel
export DESIGN_NICKNAME = channel

export LEVEL_DIR = $(PROJECT_ROOT)/flow/channel
export FLOW_LIB = $(PROJECT_ROOT)/flow/lib

# sources and constraints
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/channel/flow.sdc
export LEVEL_SDC = $(SDC_FILE)

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

include $(FLOW_LIB)/settings.mk

# signals stay below TopMetal1, which holds the supply straps and pins that the top joins
export MAX_ROUTING_LAYER = Metal5

# floorplan
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_replace.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_LIB)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
# antenna diodes and hold buffers load nets after repair, so repair leaves room under the limits
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan.tcl
export POST_RESIZE_TCL = $(FLOW_LIB)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/supplies.tcl

# clock tree
export PRE_CTS_TCL = $(LEVEL_DIR)/tree.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock.tcl
# setup reads worse at global route than after the tree, so the tree's repair leaves room
export SETUP_SLACK_MARGIN = 0.3

# power
export PWR_NETS_VOLTAGES = VDD_CH 1.2
export GND_NETS_VOLTAGES = VSS 0.0
