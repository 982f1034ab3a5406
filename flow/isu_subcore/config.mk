PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PROJECT_HOME)/flow/isu_subcore
export PROJECT_HOME
export FUNC_SDC_FILE = $(PROJECT_HOME)/constraints/isu_subcore_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_HOME)/constraints/isu_subcore_shift.sdc

export PLATFORM = asap7
export DESIGN_NAME = isu_subcore
export DESIGN_NICKNAME = isu_subcore

# MACROS
MEMORY_MACROS = fakeram_256x128 fakeram_32x46 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MEMORY_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MEMORY_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export VERILOG_FILES = $(PROJECT_HOME)/rtl/pkg/isu_pkg.sv $(sort $(wildcard $(PROJECT_HOME)/rtl/*.sv))
export SDC_FILE = $(FUNC_SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
export DIE_AREA = 0 0 159.894 106.92
export CORE_AREA = 0.54 0.54 159.354 106.38
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/setup.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_check.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# CLOCK TREE
# Timing repair runs in the post-tree hook, once the port budgets have been measured against the tree.
export PRE_CTS_TCL = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Detailed routing took about 20 ps from the L0 read into the instruction buffer in r20, and left slews 2%
# to 4% over 0.32 ns at 14 pins, which the repair round on the routed database could not fix.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 10

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
