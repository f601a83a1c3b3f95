export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# DESIGN
export DESIGN_NAME = column_module
export DESIGN_NICKNAME = column_module
export PLATFORM = sky130hd
export VERILOG_FILES = $(PROJECT_DIR)/rtl/column_module.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/column_module.func.sdc

# LIBRARIES AND CORNERS
export LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export DONT_USE_CELLS += sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx* \
    sky130_fd_sc_hd__dlclkp*

# FLOORPLAN
# Outline and its derivation: the floorplan notes, partition section.
export COLUMN_WIDTH ?= 815.12
export COLUMN_HEIGHT ?= 541.28
export DIE_AREA = 0 0 $(COLUMN_WIDTH) $(COLUMN_HEIGHT)
export CORE_AREA = 5.52 5.44 $(shell echo "$(COLUMN_WIDTH) - 5.52" | bc) $(shell echo "$(COLUMN_HEIGHT) - 5.44" | bc)
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/column/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/column/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/column/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/column/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/column/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/column/port_cells_fix.tcl

# CLOCK TREE
# From the tree on, the flow reads the functional constraints with the scan
# controls left free, so that shift paths get hold repair too.
export SKIP_CTS_REPAIR_TIMING = 1
# Repair margins cover what the flow loses from repair to the routed layout
# and what sign-off's extraction takes on top of that (make column-slack-gap).
# On runs g2 and g3 the routed hold at ff came out up to 23 ps under the
# margin and sign-off read up to 18 ps less again, 41 ps in all. Setup lost
# up to 38 ps and sign-off up to 27 ps more, 65 ps. Repair also keeps 0.3 ns
# of setup in hand, because a change of port budgets alone once moved the
# routed worst slack from +0.91 to +0.16 ns.
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.3
export MIN_CLK_ROUTING_LAYER = met3
export CONSTRAINTS_SDC = $(SDC_FILE) $(PROJECT_DIR)/constraints/column_module.scan_free.sdc
export ROUTER_SETTINGS_TCL = $(PROJECT_DIR)/tools/router_settings.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
# Tree cells and leaf clusters, derived in the clocking notes (Clock tree
# cells). The top uses the same family.
export CLOCK_FAMILY = sky130_fd_sc_hd__clkbuf
export CTS_BUF_LIST = $(CLOCK_FAMILY)_4 $(CLOCK_FAMILY)_8 $(CLOCK_FAMILY)_16
export CTS_ROOT_BUF = $(CLOCK_FAMILY)_16
export CTS_CLUSTER_SIZE = 64
export CTS_CLUSTER_DIAMETER = 500

# GLOBAL ROUTE
# The stock antenna repair is replaced by one with a ratio margin.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/post_grt.tcl
export SKIP_ANTENNA_REPAIR = 1
# Sizing for power on paths with slack, off until a routed layout exists.
export POWER_RECOVERY ?= 0
