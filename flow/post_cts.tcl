# Timing repair after the clock tree

# Re-read the constraints with the tree built, so that port budgets follow the clock arrivals
set ::clock_tree_built 1
read_sdc $::env(ULCL_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
