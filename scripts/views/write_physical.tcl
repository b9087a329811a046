read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# PHYSICAL CELLS
# Fill, taps and decaps have supply pins only.
set physical {}
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
foreach name [lsort [dict keys $used]] {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical $name }
}
set count 0
foreach name $physical { incr count [dict get $used $name] }
puts "views: [llength [$block getInsts]] instances, $count of them physical ([join $physical {, }])"
if {!$count} {
  utl::error FLW 910 "no fill, tap or decap cell in $::env(VIEWS_ODB)"
}
set out [open $::env(VIEWS_INSTANCES_FILE) w]
puts $out [llength [$block getInsts]]
close $out

# NETLISTS
write_verilog -remove_cells $physical $::env(VIEWS_DIR)/ofe.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/ofe_physical.v

# ABSTRACT
write_abstract_lef $::env(VIEWS_ABSTRACT)
