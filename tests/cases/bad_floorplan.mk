# Floorplan settings that break the targets, for the floorplan check's own test

export FLOORPLAN_UTILIZATION = 45
export KEEPOUT_FRACTION = 0.25
export DIE_AREA  = 0 0 2233.98 2233.98
export CORE_AREA = 376.32 378.0 1854.24 1700.46
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
