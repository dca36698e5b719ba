# Parasitics of a routed database

# Load and extract in a session of its own
# Extraction drops the detailed router's patches from the wires it reads, so it never runs in the
# session that writes the routed database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) $::env(ECO_SDC)
extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef $::env(ECO_SPEF)
