# ECO ROUTING
# Routes what flow/eco.tcl left unrouted, after drawing its clock trunks again. ECO_CLEAR_NETS names nets whose
# wires are cleared first: the nets of pins that an earlier attempt found without an access point (DRT-1231).
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_OUT)/eco_placed.odb
set block [ord::get_db_block]

if {[file exists $::env(ECO_CLEAR_NETS)]} {
  set names [split [string trim [read [open $::env(ECO_CLEAR_NETS)]]] "\n"]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: net $name not found"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_route: wires of [llength $names] more nets cleared"
}

# CLOCK TRUNKS
# Every trunk net whose wiring the repair or the clearing above took away, and every trunk net that the repair
# created, is drawn again as fixed wiring before the router runs, clear of the routed wires. The signal wires that
# the drawing clears beside its pins are added to the list above, which the next attempt and the judge read. A trunk
# net that cannot be drawn stops the stage with its name.
set ::env(TRUNK_CLEARED_NETS) $::env(ECO_CLEAR_NETS)
source [file join [file dirname [info script]] trunk_wires.tcl]

detailed_route -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)/6_1_fill.odb
