# Trial of design review J2: the J2_COUNT trunk nets nearest the instance J2_REF lose their fixed wiring on a routed
# database (J2_ODB) and are drawn again among the routed signal wires by the drawing script J2_SCRIPT, as an ECO round
# that clears them would; J2_CLEARED receives the signal nets cleared, J2_ROOT is the checkout. For example:
#   J2_ODB=build/flow/results/asap7/ofe/base/5_route.odb J2_ROOT=$PWD J2_REF=clkbuf_leaf_157_u_velocity.gated_clk \
#   J2_COUNT=21 J2_CLEARED=/tmp/cleared.txt J2_SCRIPT=$PWD/flow/trunk_wires.tcl PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
#   openroad -no_init -no_splash -threads 2 -exit scripts/trials/redraw_nearest.tcl
read_db $::env(J2_ODB)
set block [ord::get_db_block]
# the trunk selection, as the drawing takes it
set stream [open $::env(J2_ROOT)/scripts/clock_layers.tcl]
set code {}
foreach line [split [read $stream] \n] {
  if {[string match "# LANDINGS*" $line]} break
  if {[regexp {^(read_db|source) } $line]} continue
  append code $line \n
}
close $stream
uplevel #0 $code
set ref [$block findInst $::env(J2_REF)]
if {$ref eq "NULL"} { error "j2: no instance $::env(J2_REF)" }
lassign [$ref getLocation] rx ry
set ranked {}
foreach net $::trunks {
  set box [$net getTermBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend ranked [list [expr {abs($cx - $rx) + abs($cy - $ry)}] [$net getName] $net]
}
set chosen [lrange [lsort -integer -index 0 $ranked] 0 [expr {$::env(J2_COUNT) - 1}]]
foreach entry $chosen {
  set net [lindex $entry 2]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "j2: cleared [llength $chosen] trunk nets nearest $::env(J2_REF): [join [lmap e $chosen { lindex $e 1 }] { }]"
set ::env(TRUNK_CLEARED_NETS) $::env(J2_CLEARED)
set start [clock seconds]
set failed [catch { source $::env(J2_SCRIPT) } message]
puts "j2: drawing [expr {$failed ? "FAILED: $message" : "ended"}] after [expr {[clock seconds] - $start}] s"
