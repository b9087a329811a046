# LIBRARIES
# One corner a session: with several loaded, latencies mix the corners.
set corner $::env(CORNER)
set grade $::env(GRADE_DIR)/$corner
set libraries [concat [glob $grade/asap7sc7p5t_*_LVT_*] [glob $grade/asap7sc7p5t_*_SLVT_*] \
                 [glob $grade/asap7sc7p5t_*_RVT_*] [glob $grade/fakeram*.lib]]
foreach library $libraries {
  read_liberty $library
}

# DESIGN
set root [file dirname [file dirname [file normalize [info script]]]]
set ::env(PLATFORM_DIR) [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$root/constraints/ofe_func.sdc"}]
source $root/flow/layer_rc.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
report_worst_slack -max
report_worst_slack -min

# CLOCK NETWORK
# Walks down from each clock port through buffers, inverters and clock gates. Every input pin met is a clock pin
# whose transition counts; register and macro clock pins are the sinks.
proc role {cell} {
  set master [get_property $cell ref_name]
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { return buffer }
  if {[regexp {^ICG} $master]} { return gate }
  return end
}

proc stats {values} {
  if {![llength $values]} { return {- - - -} }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

proc ps {value} {
  return [expr {$value eq "-" ? "-" : [format %.1f $value]}]
}

# The ungated registers are grouped by the quarter of the L that they lie in.
set die [[ord::get_db_block] getDieArea]
set corner_x [expr {([$die xMin] + [$die xMax]) / 2}]
set corner_y [expr {([$die yMin] + [$die yMax]) / 2}]
set slew_limit 40.0
set failures 0
puts ""
puts "Clock report for $::env(CHECK_ODB) at $corner, $parasitics. Latencies are the late rising arrivals (ps)."
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set groups [dict create]
  set gate_latency [dict create]
  set clock_pins {}
  set pending [list [list [get_nets $port] ungated]]
  set visited [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net group
    if {[dict exists $visited [get_full_name $net]]} continue
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set role [role $cell]
      lappend clock_pins [list $pin $role]
      if {$role eq "end"} {
        set branch $group
        if {$group eq "ungated"} {
          lassign [[sta::sta_to_db_inst $cell] getLocation] x y
          set branch "ungated, [expr {$x > $corner_x ? "lower right" : $y > $corner_y ? "upper left" : "lower left"}]"
        }
        dict lappend groups $branch [get_property $pin arrival_max_rise]
        continue
      }
      set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      set next [expr {[llength $output] ? [get_nets -quiet -of_objects $output] : {}}]
      if {![llength $next] || $next eq "NULL"} continue
      if {$role eq "gate"} {
        dict set gate_latency [get_full_name $cell] [get_property $pin arrival_max_rise]
        lappend pending [list $next [get_full_name $cell]]
      } else {
        lappend pending [list $next $group]
      }
    }
  }

  # INSERTION DELAY AND SKEW
  puts ""
  puts "CLOCK $clock_name (port $port)"
  # The gate's column "to sinks" is the mean arrival at its registers less the arrival at the gate: the enable,
  # launched by registers of the same clock, has one period less this to reach the gate.
  puts [format "  %-46s %6s %8s %8s %8s %8s %8s %8s" branch sinks gate "to sinks" min mean max skew]
  set all {}
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set all [concat $all $values]
    lassign [stats $values] low mean high spread
    set gate "-"
    set offset "-"
    if {[dict exists $gate_latency $group]} {
      set gate [ps [dict get $gate_latency $group]]
      set offset [ps [expr {$mean - [dict get $gate_latency $group]}]]
    }
    puts [format "  %-46s %6d %8s %8s %8s %8s %8s %8s" $group [llength $values] $gate $offset [ps $low] [ps $mean] \
            [ps $high] [ps $spread]]
  }
  lassign [stats $all] low mean high spread
  puts [format "  %-46s %6d %8s %8s %8s %8s %8s %8s" "all sinks" [llength $all] - - [ps $low] [ps $mean] [ps $high] \
          [ps $spread]]
  puts "  $clock_name: insertion delay [ps $low] to [ps $high] ps (mean [ps $mean]), skew [ps $spread] ps at $corner"

  # TRANSITIONS
  set worst 0.0
  set worst_pin ""
  set over [dict create end 0 buffer 0 gate 0]
  foreach entry $clock_pins {
    lassign $entry pin role
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} { dict incr over $role }
  }
  set over_count [tcl::mathop::+ {*}[dict values $over]]
  puts "  $clock_name: worst clock pin transition [ps $worst] ps at $worst_pin; $over_count of [llength $clock_pins] pins\
    over [ps $slew_limit] ps ([dict get $over end] sink pins, [dict get $over buffer] buffer inputs,\
    [dict get $over gate] clock gates)"
  incr failures $over_count
}

# PATH SKEW
puts ""
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts "clock_report: $corner done, $failures clock pins over the transition limit"
