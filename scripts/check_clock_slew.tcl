# LIBRARIES
# One corner a session: with several loaded, latencies and slews mix the corners.
set corner $::env(CORNER)
set slew_limit 40.0  ;# the specification's clock transition limit (ps)
set failures {}

proc stop {reason} {
  global corner
  puts "FAIL $reason"
  puts "clock_slew: $corner FAIL ($reason)"
  exit 1
}

set grade $::env(GRADE_DIR)/$corner
set libraries {}
foreach pattern {asap7sc7p5t_*_LVT_* asap7sc7p5t_*_SLVT_* asap7sc7p5t_*_RVT_* fakeram*.lib} {
  set found [glob -nocomplain -directory $grade $pattern]
  if {![llength $found]} { stop "no $pattern library in $grade" }
  lappend libraries {*}$found
}
foreach library $libraries {
  read_liberty $library
}

# DESIGN
set root [file dirname [file dirname [file normalize [info script]]]]
read_db $::env(CHECK_ODB)
set design [[ord::get_db_block] getName]
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$root/constraints/ofe_func.sdc"}]
set_propagated_clock [all_clocks]

# PARASITICS
set spef [file join $::env(CLOCK_SLEW_SPEF_DIR) $corner.spef]
if {![file isfile $spef] || ![file readable $spef] || [file size $spef] == 0} {
  stop "no readable parasitics for $corner at $spef"
}
set channel [open $spef]
set header [read $channel 4096]
close $channel
if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> spef_design]} { stop "$spef has no *DESIGN line" }
if {$spef_design ne $design} { stop "$spef is for design $spef_design, the database holds $design" }

# Every message of the reader counts against the file: a net or pin it cannot find means that the parasitics
# were extracted from another database.
utl::redirectStringBegin
set read_error [catch {read_spef $spef} read_message]
set messages [utl::redirectStringEnd]
set message_lines [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $messages]
foreach line [lrange $message_lines 0 19] { puts $line }
if {$read_error} { stop "read_spef stopped on $spef: $read_message" }
if {[llength $message_lines]} {
  lappend failures "read_spef gave [llength $message_lines] warnings or errors on $spef"
}

# Annotation report
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated [dict create]
set section ""
set listed [dict create]
set announced [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set announced $kind $count
    dict set listed $kind 0
  } elseif {[regexp {^ (\S+)$} $line -> pin] && $section ne ""} {
    dict incr listed $section
    dict set unannotated [string map {\\ ""} $pin] $section
  } elseif {[regexp {^  (\S+)$} $line] && $section eq "partially unannotated"} {
    # the loads of a partially annotated driver
  } elseif {[string trim $line] ne ""} {
    stop "unexpected line from report_parasitic_annotation: $line"
  }
}
foreach kind {unannotated "partially unannotated"} {
  if {![dict exists $announced $kind] || [dict get $announced $kind] != [dict get $listed $kind]} {
    stop "could not read the $kind driver count from report_parasitic_annotation"
  }
}

# CELL ROLES
# Buffers and inverters pass the clock to their output, clock gates from CLK to GCLK. Every other cell ends the
# tree: registers, SRAMs and anything else.
proc role {cell} {
  set master [get_property $cell ref_name]
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { return buffer }
  if {[regexp {^ICG} $master]} { return gate }
  if {[string match fakeram* $master]} { return sram }
  return end
}

# CLOCK NETWORK
# Walks down from each clock port. Every net reached is a clock net, and all its pins count: the driver or port,
# the inputs of the tree's cells and the clock pins of the sinks.
set network [dict create]
set walked_pins [dict create]
set sink_count [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [lmap source [get_property $clock sources] { get_full_name $source }]
  set port [expr {[llength $sources] == 1 ? [get_ports -quiet $sources] : {}}]
  if {[llength $port] != 1} {
    lappend failures "clock $clock_name has no port as its source"
    continue
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set port_net [expr {$bterm ne "NULL" && [$bterm getNet] ne "NULL" ? [get_nets -quiet [[$bterm getNet] getName]] : {}}]
  if {![llength $port_net]} {
    lappend failures "clock $clock_name: port [get_full_name $port] drives no net"
    continue
  }
  dict set sink_count $clock_name 0
  set pending [list [list $port_net port]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net driver_role
    set net_name [get_full_name $net]
    if {[dict exists $network $net_name]} continue
    set pins {}
    set load_roles {}
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend pins $pin
      dict set walked_pins [get_full_name $pin] 1
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set role [role $cell]
      lappend load_roles $role
      if {$role in {sram end}} {
        if {[get_property $pin is_register_clock]} { dict incr sink_count $clock_name }
        continue
      }
      set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      set next [expr {[llength $output] ? [get_nets -quiet -of_objects $output] : {}}]
      if {[llength $next] && $next ne "NULL"} { lappend pending [list $next $role] }
    }
    if {$driver_role eq "port"} { lappend pins $port }

    # CLASSES
    # In this order, the first that fits: the port's own net, a clock gate's output, a net that reaches an SRAM
    # clock pin, a net that reaches any other sink (leaf), and a net that feeds only the tree's cells (trunk).
    if {$driver_role eq "port"} {
      set class pin
    } elseif {$driver_role eq "gate"} {
      set class gate
    } elseif {"sram" in $load_roles} {
      set class sram
    } elseif {"end" in $load_roles} {
      set class leaf
    } else {
      set class trunk
    }
    dict set network $net_name [dict create clock $clock_name class $class pins $pins]
  }
  if {[dict get $sink_count $clock_name] == 0} {
    lappend failures "clock $clock_name reaches no register or SRAM clock pin"
  }
}
if {![dict size $network]} { stop "no clock network found from the clocks of the constraints" }

# COVERAGE
# Every register, latch, clock gate and SRAM clock pin must hang on the walked network, or the walk has missed a
# part of the tree.
set register_clocks [get_pins -hierarchical -quiet * -filter "is_register_clock == 1"]
if {![llength $register_clocks]} { stop "no register clock pins found in the database" }
set missed {}
foreach pin $register_clocks {
  if {![dict exists $walked_pins [get_full_name $pin]]} { lappend missed [get_full_name $pin] }
}
if {[llength $missed]} {
  lappend failures "[llength $missed] register clock pins are not on the network walked from the clock ports\
    ([join [lrange $missed 0 4] {, }][expr {[llength $missed] > 5 ? ", ..." : ""}])"
}

# Clock nets without parasitics
set drivers_missing {}
dict for {net_name entry} $network {
  foreach pin [dict get $entry pins] {
    set pin_name [get_full_name $pin]
    if {[dict exists $unannotated $pin_name]} {
      lappend drivers_missing "$net_name ([dict get $unannotated $pin_name])"
    }
  }
}
if {[llength $drivers_missing]} {
  lappend failures "[llength $drivers_missing] clock nets lack parasitics in $spef\
    ([join [lrange $drivers_missing 0 4] {, }][expr {[llength $drivers_missing] > 5 ? ", ..." : ""}])"
}

# TRANSITIONS
set classes {pin trunk gate leaf sram}
set titles [dict create pin "pin net" trunk trunk gate "clock-gate output" leaf leaf sram "SRAM pin"]
foreach class $classes {
  dict set summary $class [dict create nets 0 pins 0 over 0 worst -1.0 worst_pin -]
}
set over_pins {}
dict for {net_name entry} $network {
  set class [dict get $entry class]
  dict with summary $class {
    incr nets
    foreach pin [dict get $entry pins] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} { stop "no transition for [get_full_name $pin]" }
      incr pins
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $slew_limit} {
        incr over
        lappend over_pins [list $slew [get_full_name $pin] [dict get $titles $class]]
      }
    }
  }
}

# REPORT
puts ""
puts "Clock transitions of $::env(CHECK_ODB) at $corner, parasitics $spef, limit [format %.1f $slew_limit] ps"
puts "Clocks: [join [lmap {name count} $sink_count { string cat "$name ($count sinks)" }] {, }]"
puts [format "%-18s %6s %7s %6s %10s  %s" class nets pins over "worst ps" "worst pin"]
set total_pins 0
set total_over 0
foreach class $classes {
  dict with summary $class {
    set worst_text [if {$pins} { format %.2f $worst } else { string cat - }]
    puts [format "%-18s %6d %7d %6d %10s  %s" [dict get $titles $class] $nets $pins $over $worst_text $worst_pin]
    incr total_pins $pins
    incr total_over $over
  }
}
puts ""
set over_pins [lsort -real -decreasing -index 0 $over_pins]
foreach over_pin [lrange $over_pins 0 19] {
  lassign $over_pin slew pin_name title
  puts [format "OVER %8.2f ps  %-18s %s" $slew $title $pin_name]
}
if {[llength $over_pins] > 20} { puts "OVER ... and [expr {[llength $over_pins] - 20}] more pins" }
if {$total_over} {
  lappend failures "$total_over of $total_pins clock pins over [format %.1f $slew_limit] ps"
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "clock_slew: $corner FAIL ([join $failures {; }])"
  exit 1
}
puts "clock_slew: $corner PASS ($total_pins clock pins at or below [format %.1f $slew_limit] ps)"
exit 0
