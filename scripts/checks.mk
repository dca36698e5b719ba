# Project checks beside the sign-off command

# Final databases and sign-off outputs
CLUSTER_FINAL_ODB = $(CLUSTER_RESULTS)/6_final.odb
TOP_FINAL_ODB = $(TOP_RESULTS)/6_final.odb
SIGNOFF_CLUSTER_OUT ?= $(BUILD)/signoff/rda_cluster
SIGNOFF_TOP_OUT ?= $(BUILD)/signoff/rda

.PHONY: scan-shift-cluster scan-shift-cluster-placed scan-shift scan-shift-placed
.PHONY: flat-timing flat-timing-placed own-checks own-checks-rtl own-checks-placed project-checks

# Scan shift through every chain
scan-shift-cluster:
	SCAN_OUT=$(BUILD)/scan_shift/cluster bash scripts/scan_shift.sh cluster $(CLUSTER_FINAL_ODB)

scan-shift: scan-shift-cluster
	SCAN_OUT=$(BUILD)/scan_shift/top bash scripts/scan_shift.sh top $(TOP_FINAL_ODB) $(CLUSTER_FINAL_ODB)

scan-shift-cluster-placed: cluster-place
	SCAN_OUT=$(BUILD)/scan_shift/cluster_placed bash scripts/scan_shift.sh cluster $(CLUSTER_PLACED_ODB)

scan-shift-placed: scan-shift-cluster-placed top-place
	SCAN_OUT=$(BUILD)/scan_shift/top_placed bash scripts/scan_shift.sh top $(TOP_PLACED_ODB) $(CLUSTER_PLACED_ODB)

# Flat timing of both levels
# The sign-off run needs both levels' final netlists and extracted parasitics. The placed run
# estimates parasitics from placement and never gives sign-off figures.
flat-timing:
	FLAT_OUT=$(BUILD)/flat_timing/signoff FLAT_SIGNOFF=1 FLAT_CLUSTER_VIEWS=$(CLUSTER_VIEWS) \
	  bash scripts/flat_timing.sh $(SIGNOFF_CLUSTER_OUT) $(SIGNOFF_TOP_OUT)

flat-timing-placed: cluster-abstract top-place
	FLAT_OUT=$(BUILD)/flat_timing/placed FLAT_CLUSTER_VIEWS=$(CLUSTER_VIEWS) \
	  bash scripts/flat_timing.sh $(CLUSTER_PLACED_ODB) $(TOP_PLACED_ODB)

# Latency, floorplan, crossing-bus and ADC checks
own-checks:
	OWN_OUT=$(BUILD)/own_checks/final bash scripts/own_checks.sh $(CLUSTER_FINAL_ODB) $(TOP_FINAL_ODB)

own-checks-rtl:
	OWN_OUT=$(BUILD)/own_checks/rtl OWN_CHECKS=cw_latency bash scripts/own_checks.sh

# Routing over the ADC is judged on the routed database alone
own-checks-placed: cluster-place top-place
	OWN_OUT=$(BUILD)/own_checks/placed \
	  OWN_CHECKS="cw_latency floorplan_cluster floorplan_top xbus_structure xbus_placement adc_keepout_cells adc_supply_wires" \
	  bash scripts/own_checks.sh $(CLUSTER_PLACED_ODB) $(TOP_PLACED_ODB)

# Run after both levels' sign-off runs
project-checks: scan-shift flat-timing own-checks
