PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PROJECT_HOME)/flow/isu_top
export PROJECT_HOME
# The flow reads the functional constraints with scan_en left free (see the flow SDC).
export FUNC_SDC_FILE = $(PROJECT_HOME)/constraints/isu_top_flow.sdc
export SHIFT_SDC_FILE = $(PROJECT_HOME)/constraints/isu_top_shift.sdc

export PLATFORM = asap7
export DESIGN_NAME = isu_top
export DESIGN_NICKNAME = isu_top

# MACROS
# The partition's memories are named in its RTL, so the front end needs their Liberty even with the partition boxed.
MEMORY_MACROS = fakeram_256x128 fakeram_32x46 fakeregfile_64x64
export ADDITIONAL_LIBS = $(foreach macro,$(MEMORY_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# PARASITICS
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# PARTITION VIEWS
# The partition's hand-off views as make subcore-views writes them. A rehearsal on views written from an earlier
# routed partition sets both paths on make's command line (PARTITION_ROUTED in flow/isu_top/top.mk).
export PARTITION_VIEWS ?= $(PROJECT_HOME)/build/isu_subcore/views
export PARTITION_GDS ?= $(PROJECT_HOME)/build/isu_subcore/final.gds
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/isu_subcore.lef

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/isu_subcore_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/isu_subcore_fast.lib

# SYNTHESIS
# The partition stays a black box here and is hardened on its own, so only the spine is mapped.
export VERILOG_FILES = $(PROJECT_HOME)/rtl/pkg/isu_pkg.sv $(sort $(wildcard $(PROJECT_HOME)/rtl/*.sv))
export SDC_FILE = $(FUNC_SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = isu_subcore
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_box.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export SPINE_HEIGHT = 60
export PORT_STRIP_ROWS = 4
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/setup.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
# The row beside each partition edge is left out. Its rail would lie on the partition edge, where pdngen
# places no via, and fed from one end it dropped 44% on VSS in the port strips (run isu_top r03).
export MACRO_ROWS_HALO_Y = 0.27
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# PLACEMENT
# The spine's 61.56 um are set by its wiring, so its cells are spread rather than packed.
export PLACE_DENSITY = 0.30
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_check.tcl

# DESIGN REPAIR
# Slew and capacitance are repaired 20% below their limits, since 35 pins came out up to 67 ps over the 320 ps
# slew limit once the wires were extracted (run isu_top r03).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
# Timing repair runs in the post-tree hook, once the port budgets have been measured against the tree.
export PRE_CTS_TCL = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -clk_nets "clk_spine axi_clk"
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_PS = 5
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# FINAL
# The partition GDS is merged in. Its register-file macros have no layout, so their cells stay empty.
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1
