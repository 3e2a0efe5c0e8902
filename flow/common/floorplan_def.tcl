read_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(WORK_HOME)/$::env(DESIGN_NAME)_floorplan.def
