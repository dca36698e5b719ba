# Cluster partition

export DESIGN_NAME = rda_cluster
export DESIGN_NICKNAME = rda_cluster

include $(dir $(DESIGN_CONFIG))../common.mk

# Sources and constraints
export VERILOG_FILES = $(PROJECT_DIR)/rtl/rda_pkg.sv \
                       $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv) \
                       $(wildcard $(PROJECT_DIR)/rtl/cluster/*.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/rda_cluster.flow.sdc

# Floorplan
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 0.667
export CORE_MARGIN = 4
export FOOTPRINT_TCL = $(HOOK_DIR)/cluster_pins.tcl
export PDN_TCL = $(HOOK_DIR)/cluster_pdn.tcl

# Placement
export PLACE_DENSITY = 0.62

# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export GRT_LAYER_ADJUSTMENTS = met1 0.25 met2 0.25 met3 0.1 met4 0.1

# Detailed routing
export DECAP_TARGET_FF = 20000
