# The floorplan step repairs timing before any step has read the list, and
# would otherwise size cells to barred masters.
set_dont_use $::env(DONT_USE_CELLS)
