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

# Clock tree
# Leaves of clkbuf_8 under a clkbuf_16 root put the ungated registers within 0.14 ns of each
# other at ss, against 0.19 ns with the stock clkbuf_16 leaves, which helps the track port
# registers that the bus hop times against the mean arrival.
export CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets \
                  -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list sky130_fd_sc_hd__clkbuf_8

# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export GRT_LAYER_ADJUSTMENTS = met1 0.25 met2 0.25 met3 0.1 met4 0.1

# Detailed routing
export DECAP_TARGET_FF = 20000
