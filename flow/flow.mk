# Flow targets for the cluster and the top

BUILD ?= build
FLOW_WORK = $(abspath $(BUILD)/flow)
FLOW_CORES = 4

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_CORES)

# Cluster partition
CLUSTER_WORK = $(FLOW_WORK)/rda_cluster
CLUSTER_RESULTS = $(CLUSTER_WORK)/results/sky130hd/rda_cluster/base
CLUSTER_VIEWS = $(CLUSTER_WORK)/views
CLUSTER_PLACED_ODB = $(CLUSTER_RESULTS)/3_place.odb
CLUSTER_FLOW = $(ORFS) DESIGN_CONFIG=$(abspath flow/rda_cluster/config.mk) WORK_HOME=$(CLUSTER_WORK) $(CLUSTER_FLOW_ARGS)

# Top level
TOP_WORK = $(FLOW_WORK)/rda
TOP_RESULTS = $(TOP_WORK)/results/sky130hd/rda/base
TOP_SYNTH_V = $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB = $(TOP_RESULTS)/3_place.odb
TOP_MACROS = $(TOP_WORK)/macros
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(abspath flow/rda/config.mk) WORK_HOME=$(TOP_WORK) \
  CLUSTER_VIEWS=$(CLUSTER_VIEWS) CLUSTER_GDS=$(CLUSTER_RESULTS)/6_final.gds MACRO_COPIES=$(TOP_MACROS) $(TOP_FLOW_ARGS)

SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: cluster-synth cluster-place cluster-cts cluster-route cluster-final cluster-abstract cluster-views
.PHONY: cluster-floorplan-check floorplan-check
.PHONY: top-macros top-synth top-place top-cts top-route top-floorplan-check

cluster-synth:
	$(CLUSTER_FLOW) synth

cluster-place: cluster-synth
	$(CLUSTER_FLOW) place

cluster-cts: cluster-place
	$(CLUSTER_FLOW) cts

# Detailed routing takes eleven threads, the other stages four
ROUTE_CORES = 11

cluster-route: cluster-cts
	$(CLUSTER_FLOW) grt
	$(CLUSTER_FLOW) NUM_CORES=$(ROUTE_CORES) route

cluster-final: cluster-route
	$(CLUSTER_FLOW) finish

# Run one target of the flow alone, without the other level's targets, as in make cluster-orfs-do-grt
# to restart global routing from the saved clock tree database
cluster-orfs-%:
	$(CLUSTER_FLOW) $*

cluster-floorplan-check: cluster-place
	$(CLUSTER_FLOW) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	  CHECK_ODB=$(CLUSTER_PLACED_ODB) RUN_LOG_NAME_STEM=check_floorplan

floorplan-check: cluster-floorplan-check

# Write one corner a session, so that no view takes another corner's delays
# The views come from the routed database once it exists, else from the placed one. They are
# written to a scratch folder and copied over only where they changed, because every newer
# view makes the top's flow start again from synthesis. The abstract states no antenna values,
# so every input gets a small gate area, and the top's repair then protects the nets into it.
CLUSTER_FINAL_ODB = $(CLUSTER_RESULTS)/6_final.odb
CLUSTER_VIEW_ODB = $(if $(wildcard $(CLUSTER_FINAL_ODB)),$(CLUSTER_FINAL_ODB),$(CLUSTER_PLACED_ODB))
CLUSTER_NEW_VIEWS = $(CLUSTER_WORK)/views_new

cluster-abstract: cluster-place
	$(MAKE) --no-print-directory cluster-views

cluster-views:
	mkdir -p $(CLUSTER_VIEWS) $(CLUSTER_NEW_VIEWS)
	echo "Writing the cluster views from $(CLUSTER_VIEW_ODB)"
	for corner in $(VIEW_CORNERS); do \
	  $(CLUSTER_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) \
	    VIEW_ODB=$(CLUSTER_VIEW_ODB) VIEW_CORNER=$$corner VIEW_DIR=$(CLUSTER_NEW_VIEWS) \
	    VIEW_SDC=$(abspath constraints/rda_cluster.views.sdc) \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	sed -i '/DIRECTION INPUT ;/a\    ANTENNAGATEAREA 0.06 ;' $(CLUSTER_NEW_VIEWS)/rda_cluster.lef
	for view in $(CLUSTER_NEW_VIEWS)/*; do \
	  cmp -s $$view $(CLUSTER_VIEWS)/$$(basename $$view) || cp $$view $(CLUSTER_VIEWS)/; \
	done

# Copy the SRAM views for the flow
# The LEF copies give every input an antenna gate area, which the kit's LEF leaves out, so that the
# flow protects the nets into the SRAMs. The Liberty copies drop the 0.04 ns transition limit on
# address and mask pins, which no driver meets at the slow corner; the SDC bounds those pins instead.
# The kit has a typical view only, which serves both corners under two library names.
top-macros:
	mkdir -p $(TOP_MACROS)
	for sram in $(SRAMS); do \
	  echo "Copying the views of $$sram"; \
	  sed '/DIRECTION INPUT ;/a\    ANTENNAGATEAREA 0.06 ;' $(SRAM_DIR)/lef/$$sram.lef > $(TOP_MACROS)/$$sram.lef || exit 1; \
	  for corner in slow fast; do \
	    sed -e '/max_transition *: *0\.04 *;/d' -e "1s/^library *(\([^)]*\))/library (\1_$$corner)/" \
	      $(SRAM_DIR)/lib/$${sram}_TT_1p8V_25C.lib > $(TOP_MACROS)/$${sram}_$$corner.lib || exit 1; \
	  done; \
	done

top-synth: cluster-abstract top-macros
	$(TOP_FLOW) synth

top-place: top-synth
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) route

top-orfs-%:
	$(TOP_FLOW) $*

top-floorplan-check: top-place
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	  CHECK_ODB=$(TOP_PLACED_ODB) RUN_LOG_NAME_STEM=check_floorplan

# Layout pictures of both levels
# Each picture is drawn from the newest database of its level, routed if it exists, else placed.
# The pictures committed under runs/pictures were made with these targets.
PICTURE_DIR = $(BUILD)/pictures
PLATFORM_LEF = $(FLOW_HOME)/platforms/sky130hd/lef
CELL_LEFS = $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef
CLUSTER_PICTURE_ODB = $(firstword $(wildcard $(CLUSTER_RESULTS)/6_final.odb) $(CLUSTER_PLACED_ODB))
TOP_PICTURE_ODB = $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb) $(TOP_PLACED_ODB))

.PHONY: pictures picture-cluster picture-top

picture-cluster:
	mkdir -p $(PICTURE_DIR)
	PICTURE_ODB=$(CLUSTER_PICTURE_ODB) PICTURE_DEF=$(PICTURE_DIR)/cluster.def openroad -exit -threads 1 scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd input=$(PICTURE_DIR)/cluster.def \
	  -rd output=$(PICTURE_DIR)/cluster.png -rd lefs="$(CELL_LEFS)"

picture-top:
	mkdir -p $(PICTURE_DIR)
	PICTURE_ODB=$(TOP_PICTURE_ODB) PICTURE_DEF=$(PICTURE_DIR)/top.def openroad -exit -threads 1 scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd input=$(PICTURE_DIR)/top.def -rd output=$(PICTURE_DIR)/top.png \
	  -rd lefs="$(CELL_LEFS) $(foreach sram,$(SRAMS),$(TOP_MACROS)/$(sram).lef) $(CLUSTER_VIEWS)/rda_cluster.lef $(abspath views/dual_adc12/dual_adc12.lef)"

pictures: picture-cluster picture-top

# Placement pictures by unit
# The cluster picture marks the hub of the floorplan, the top pictures show the band between the
# cluster row and the SRAM row, where the RAM units are placed, and the south band, where the
# sequencer, the register bank, the input FIFO's read side and the array input are placed.
CLUSTER_UNITS_ODB ?= $(CLUSTER_PLACED_ODB)
TOP_UNITS_ODB ?= $(TOP_PLACED_ODB)
CLUSTER_HUB = 240 280 580 460
TOP_RAM_BAND = - 1120 - 1850
TOP_SOUTH = - - - 620

.PHONY: picture-cluster-units picture-top-band picture-top-south

# Draw one unit picture: database, name of the box list and of the picture, and picture options
define unit_picture
	mkdir -p $(PICTURE_DIR)
	UNIT_ODB=$(1) UNIT_BOXES=$(PICTURE_DIR)/$(2).txt openroad -no_init -exit -threads 1 scripts/unit_boxes.tcl
	klayout -zz -r scripts/unit_picture.py -rd boxes=$(PICTURE_DIR)/$(2).txt -rd output=$(PICTURE_DIR)/$(3).png $(4)
endef

picture-cluster-units:
	$(call unit_picture,$(CLUSTER_UNITS_ODB),cluster_units,cluster_units,-rd outline="hub $(CLUSTER_HUB)")

picture-top-band:
	$(call unit_picture,$(TOP_UNITS_ODB),top_units,top_ram_band,-rd window="$(TOP_RAM_BAND)")

picture-top-south:
	$(call unit_picture,$(TOP_UNITS_ODB),top_south_units,top_south_band,-rd window="$(TOP_SOUTH)")
