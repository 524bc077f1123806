source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

# Global placement leaves some cells over the macros and their halos, within
# its overflow, so the copy that the floorplan check reads is legalized first.
detailed_placement
check_placement
write_def $::env(DEF_FILE)
