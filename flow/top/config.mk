export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW := $(PROJECT_DIR)/flow/top

# DESIGN
export DESIGN_NAME = castlegar_bpe_top
export DESIGN_NICKNAME = castlegar_bpe_top
export PLATFORM = sky130hd
export SDC_FILE = $(PROJECT_DIR)/constraints/castlegar_bpe_top.func.sdc

# MACRO VIEWS
# Run-time copies of the SRAM views (slew limit dropped, antenna area added)
# and the partition's abstract.
TOP_VIEWS ?= $(PROJECT_DIR)/build/castlegar_bpe_top/views
COLUMN_ABSTRACT ?= $(PROJECT_DIR)/build/column_module/abstract
COLUMN_GDS ?= $(PROJECT_DIR)/build/column_module/final/column_module.gds
TOP_FLOW_SDC ?= $(PROJECT_DIR)/build/castlegar_bpe_top/castlegar_bpe_top.flow.sdc
export SRAM_LEF = $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export SRAM_LIB = $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export COLUMN_LEF = $(COLUMN_ABSTRACT)/column_module.lef
export ADDITIONAL_LEFS = $(SRAM_LEF) $(COLUMN_LEF)
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
    $(COLUMN_GDS)

# LIBRARIES AND CORNERS
export LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB) \
    $(COLUMN_ABSTRACT)/column_module_slow.lib
export FAST_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB) \
    $(COLUMN_ABSTRACT)/column_module_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export DONT_USE_CELLS += sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx* \
    sky130_fd_sc_hd__dlclkp*

# FLOORPLAN
# Die and core follow from the SRAM and partition outlines; the derivation is
# in the floorplan notes.
export DIE_AREA = $(shell tclsh $(TOP_FLOW)/outline.tcl die)
export CORE_AREA = $(shell tclsh $(TOP_FLOW)/outline.tcl core)
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
# Every macro is placed by the script. A halo would make the macro placer lay
# soft blockages over the spines and strips.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# PINS
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# PLACEMENT
# The top's own logic fills a small part of its rows, so the density is a
# ceiling that keeps the SRAM registers and stations from crowding.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The partitions' reset branch is cut before global placement, while the
# netlist still has synthesis's reset net whole.
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/reset_branch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/post_detail_place.tcl

# CLOCK TREE
# The flow's constraints leave IO_scan_en and IO_scan_mode free, so that the
# shift paths get hold repair and the scan enable a buffer tree.
export CONSTRAINTS_SDC = $(TOP_FLOW_SDC)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# Tree cells and leaf clusters, derived in the clocking notes (Clock tree
# cells). The family is the partition's, and the clock trim upsizes within it.
export CLOCK_FAMILY = sky130_fd_sc_hd__clkbuf
export CTS_BUF_LIST = $(CLOCK_FAMILY)_4 $(CLOCK_FAMILY)_8 $(CLOCK_FAMILY)_16
export CTS_ROOT_BUF = $(CLOCK_FAMILY)_16
export CTS_CLUSTER_SIZE = 32
export CTS_CLUSTER_DIAMETER = 300

# Sign-off extracts the DEF again. Before this margin its setup at ss was up
# to 0.130 ns below the flow's on the long nets to the partition pins, and
# its hold at ff up to 0.053 ns below (run f8), so repair keeps 0.15 ns of
# each in hand.
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.15

# ROUTING
# Antenna diodes load nets after their repair, so repair keeps half of every
# slew limit in hand.
export SLEW_MARGIN = 50
export MIN_CLK_ROUTING_LAYER = met3
# The long buses are held to the layers of their plan from the first global
# route on.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/bus_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/antennas.tcl
# Sizing for power on paths with slack, off until a routed layout exists.
export POWER_RECOVERY ?= 0
export SKIP_REPORT_METRICS = 1
