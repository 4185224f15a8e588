# Hooks after global placement
source $::env(ULCL_FLOW_DIR)/place_check.tcl
source $::env(ULCL_FLOW_DIR)/scan_stitch.tcl
