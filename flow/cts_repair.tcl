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

# DELAY CELLS BESIDE THEIR LOADS
# The hold repair places a delay cell between its driver and its loads, and an HB4xp67 reaches the 70 ps limit at
# SS with about 3 fF of load: on run 20's tree the worst delay cell nets had 7 to 12 um of wire and 57 to 65 ps of
# estimated transition, and such nets ended at 68.99 ps after routing in run 18, 69.11 ps in run 19 and 72.11 ps in
# run 16R, where the ECO stage can only leave them or stop. Each delay cell goes beside the centre of the pins that it
# drives, chains from their loads back; the driver of its input is a sized cell. Moving them takes some hold delay
# away, so hold is repaired again, and the cells of that repair are moved too. The move starts from a legal
# placement: moved ahead of the first legalization, among the repair's 2,725 new cells not yet legal, the delay cells of
# run 21's tree were pushed up to 9.6 um from their loads again (12 output nets above 60 ps at SS against 6 without
# the move), while from a legal placement (the trial on run 20's tree) none was left above 60 ps.
proc ofe_delay_cells_to_loads {} {
  set block [ord::get_db_block]
  set cells [lmap inst [$block getInsts] { expr {[string match HB* [[$inst getMaster] getName]] ? $inst : [continue]} }]
  set total 0
  for {set pass 1} {$pass <= 8} {incr pass} {
    set moved 0
    set farthest 0
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $xs]} continue
      set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
      set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      set box [$inst getBBox]
      set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
      if {$distance <= 1000} continue
      $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      set farthest [expr {max($farthest, $distance)}]
      incr moved
    }
    puts [format "cts_repair: delay cells pass %d: %d moved beside their loads, the farthest %.2f um" $pass $moved \
            [expr {$farthest / 1000.0}]]
    incr total $moved
    if {!$moved} break
  }
  return $total
}
detailed_placement
ofe_delay_cells_to_loads
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing_helper -hold
ofe_delay_cells_to_loads
estimate_parasitics -placement
detailed_placement
check_placement -verbose
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
