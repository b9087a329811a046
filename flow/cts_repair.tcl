# REPAIR AFTER THE TREE
# Runs in a session of its own after the tree stage. In the tree stage's own session, repair_design crashed
# (signal 11 on a stale pin, run 8) once post_cts.tcl and the chain order had removed cells; a new session reads
# a consistent netlist.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 4_1_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(OFE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The margins are global routing's (pre_resize.tcl gives the reason).
set ::env(SLEW_MARGIN) 0
set ::env(CAP_MARGIN) 0
repair_design_helper
# HOLD DELAY CELLS
# The platform's *xp* pattern bars the delay cells HB1xp67 to HB4xp67 with the small gates. They are freed for this
# repair alone, after the transition repair, so that hold is met with fewer cells: on run 10's placement the hold
# repair inserted 2,067 cells with them against 3,559 buffers without, and the utilization after the tree fell from
# 64.57% to 64.38% of the L core, at the same setup and hold slack (runs/2026-12-22-run11.rst).
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing_helper
detailed_placement
check_placement -verbose
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
