# Place check on a built placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement
source $::env(ULCL_FLOW_DIR)/place_check.tcl
