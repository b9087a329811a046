# ECO ON THE ROUTED DATABASE
# Repairs the transition misses that sign-off finds on the routed layout (with the flow's own extraction), then
# reroutes only what changed. Unchanged cells keep their places.
set_thread_count $::env(NUM_CORES)
foreach lib $::env(OFE_ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_IN)/6_final.odb
read_sdc $::env(ECO_IN)/6_final.sdc
source $::env(OFE_ROOT)/flow/layer_rc.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ECO_IN)/6_final.spef
set_dont_use $::env(DONT_USE_CELLS)
report_check_types -max_slew -max_capacitance -violators -format end > $::env(ECO_OUT)/eco_before.rpt

# STATE BEFORE
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# CHANGED NETS
# Every net of a new, resized or moved cell loses its wires, so that the routers build it again.
set changed 0
set cleared 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
puts "eco: $changed new, resized or moved cells; wires of $cleared nets cleared"

# GUIDES
# Detailed routing runs in a session of its own (flow/eco_route.tcl), which can be repeated on this database.
# Where the repair changed nothing, the fillers go back and the routed database stands as it is.
global_route -end_incremental
write_sdc $::env(ECO_OUT)/6_1_fill.sdc
file delete $::env(ECO_OUT)/eco_unchanged
if {$changed == 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(ECO_OUT)/6_1_fill.odb
  close [open $::env(ECO_OUT)/eco_unchanged w]
} else {
  write_db $::env(ECO_OUT)/eco_placed.odb
}
