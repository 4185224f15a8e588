# Floorplan settings that break the plan: signals up to M9 and 70% utilization

export CORE_UTILIZATION_TARGET = 70
export CORE_ASPECT             = 1.5
export MACRO_ROWS_HALO_X       = 2.16
export MAX_ROUTING_LAYER       = M9
