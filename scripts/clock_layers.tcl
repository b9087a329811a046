source [file join [file dirname [info script]] wire_shapes.tcl]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc microns {dbu} { return [format %.3f [ord::dbu_to_microns $dbu]] }

# LIMITS
# Trunk wires belong on M6 and M7. Below M6 a trunk net may only have pin access: at each pin, one stack of vias
# from the pin's layer up to M6 with its landing pads. Every connected piece of its shapes on M1 to M5 must
# touch a pin of the net, hold exactly one via on each cut layer from its lowest layer up to M6 and no other, and
# no wire segment or patch in it may be longer than 0.144 um (three M4 or M5 tracks), which covers the offset
# between two vias of a stack that sit on different track grids.
set trunk_layers {M6 M7}
set segment_limit [expr {round(0.144 * $dbu)}]
set lowest_trunk_level [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]

# CELL ROLES
# Buffers and inverters pass the clock from A to their output, clock gates from CLK to GCLK. Every other cell
# on a clock net (registers, latches, SRAMs, logic) ends the tree.
proc role {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { return buffer }
  if {[regexp {^ICG} $master]} { return gate }
  return end
}

proc tree_input {iterm} {
  switch [role [$iterm getInst]] {
    buffer { return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}}] }
    gate { return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}] }
  }
  return 0
}

proc driver_name {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  return "none"
}

proc upstream {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || [role [$iterm getInst]] eq "end"} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[tree_input $input] && [$input getNet] ne "NULL"} { return [$input getNet] }
    }
  }
  return ""
}

# CLOCK NETWORK
# The roots are found by walking up from every register clock pin through buffers, inverters and clock gates;
# the network is then everything below the roots.
set roots [dict create]
set seen [dict create]
foreach inst [$block getInsts] {
  if {[role $inst] ne "end"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {![dict exists $seen $net]} {
      dict set seen $net 1
      set above [upstream $net]
      if {$above eq ""} {
        dict set roots $net 1
        break
      }
      set net $above
    }
  }
}

set network {}
set pending [dict keys $roots]
set visited [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  lappend network $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![tree_input $iterm]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}

# TRUNKS AND LEAVES
# Sinks are counted as buffers (and inverters), clock gates and ends (registers, SRAMs and any other cell).
# A trunk net drives only buffers, inverters and clock gates, or drives at least one clock gate: a net that feeds
# a clock gate counts as a trunk even where it also reaches registers.
proc sinks {net} {
  set counts [dict create buffer 0 gate 0 end 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    dict incr counts [expr {[tree_input $iterm] ? [role [$iterm getInst]] : "end"}]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} { dict incr counts end }
  }
  return $counts
}

set trunks {}
set leaves {}
foreach net $network {
  set counts [sinks $net]
  if {[dict get $counts end] == 0 || [dict get $counts gate] > 0} {
    lappend trunks $net
  } else {
    lappend leaves $net
  }
}

# LANDINGS
proc level {name} { return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel] }

proc touching {a b} {
  lassign $a axmin aymin axmax aymax
  lassign $b bxmin bymin bxmax bymax
  return [expr {$axmin <= $bxmax && $bxmin <= $axmax && $aymin <= $bymax && $bymin <= $aymax}]
}

proc pin_shapes {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$layer getName] \
                      [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $pins
}

proc root_of {parentVar index} {
  upvar 1 $parentVar parent
  while {[lindex $parent $index] != $index} { set index [lindex $parent $index] }
  return $index
}

# Groups the shapes below the trunk layers into connected pieces and returns, for each piece, its wire length,
# the pins it touches, a box around it and its layers.
proc landings {net shapes} {
  global lowest_trunk_level
  set low {}
  foreach shape $shapes {
    lassign $shape kind layers box length
    if {[level [lindex $layers 0]] < $lowest_trunk_level} { lappend low $shape }
  }
  set count [llength $low]
  set parent {}
  for {set index 0} {$index < $count} {incr index} { lappend parent $index }
  for {set a 0} {$a < $count} {incr a} {
    lassign [lindex $low $a] kind_a layers_a box_a
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      lassign [lindex $low $b] kind_b layers_b box_b
      set shared 0
      foreach layer $layers_a { if {$layer in $layers_b} { set shared 1 } }
      if {$shared && [touching $box_a $box_b]} {
        set root_a [root_of parent $a]
        set root_b [root_of parent $b]
        if {$root_a != $root_b} { lset parent $root_a $root_b }
      }
    }
  }
  set pieces [dict create]
  for {set index 0} {$index < $count} {incr index} { dict lappend pieces [root_of parent $index] [lindex $low $index] }

  set pins [pin_shapes $net]
  set result {}
  dict for {root members} $pieces {
    set length 0
    set longest 0
    set touched {}
    set vias [dict create]
    set xmin inf; set ymin inf; set xmax -inf; set ymax -inf
    foreach shape $members {
      lassign $shape kind layers box wire_length
      incr length $wire_length
      lassign $box x0 y0 x1 y1
      switch $kind {
        wire { set longest [expr {max($longest, $wire_length)}] }
        patch { set longest [expr {max($longest, $x1 - $x0, $y1 - $y0)}] }
        via { dict incr vias [level [lindex $layers 0]] }
      }
      set xmin [expr {min($xmin, $x0)}]; set ymin [expr {min($ymin, $y0)}]
      set xmax [expr {max($xmax, $x1)}]; set ymax [expr {max($ymax, $y1)}]
      foreach pin $pins {
        lassign $pin pin_name pin_layer pin_box
        if {$pin_layer in $layers && [touching $box $pin_box]} { lappend touched $pin_name }
      }
    }
    set layers [lsort -unique [concat {*}[lmap shape $members { lindex $shape 1 }]]]
    set layers [lmap layer $layers { expr {[level $layer] < $lowest_trunk_level ? $layer : [continue]} }]
    set lowest [tcl::mathfunc::min {*}[lmap layer $layers { level $layer }]]
    # One via on each cut layer from the lowest layer up to the trunk layers, and none elsewhere.
    set stack 1
    dict for {bottom count} $vias {
      if {$bottom < $lowest || $count != 1} { set stack 0 }
    }
    for {set bottom $lowest} {$bottom < $lowest_trunk_level} {incr bottom} {
      if {![dict exists $vias $bottom]} { set stack 0 }
    }
    lappend result [list $length [lsort -unique $touched] [list $xmin $ymin $xmax $ymax] $layers $stack $longest \
                      [lsort -integer [dict keys $vias]] [tcl::mathop::+ 0 {*}[dict values $vias]]]
  }
  return $result
}

# MEASURE
proc per_layer {shapes} {
  set lengths [dict create]
  foreach shape $shapes {
    lassign $shape kind layers box length
    if {$kind eq "wire"} { dict incr lengths [lindex $layers 0] $length }
  }
  return $lengths
}

set failures {}
set unrouted {}
set measured [dict create]
set notes [dict create]
set landing_count 0
set longest_landing 0
set longest_segment 0
foreach net [concat $trunks $leaves] {
  set name [$net getName]
  set shapes [expr {[$net getWire] eq "NULL" ? {} : [wire_shapes [$net getWire]]}]
  if {![llength $shapes]} {
    lappend unrouted $name
    lappend failures "$name not routed"
    dict set notes $net "NOT ROUTED"
    continue
  }
  dict set measured $net [per_layer $shapes]
  if {$net ni $trunks} continue

  set problems {}
  foreach shape $shapes {
    lassign $shape kind layers
    foreach layer $layers {
      if {[level $layer] > [level [lindex $trunk_layers end]]} { lappend problems "$kind on $layer" }
    }
  }
  foreach landing [landings $net $shapes] {
    lassign $landing length touched box layers stack longest levels via_count
    set where "near [microns [lindex $box 0]],[microns [lindex $box 1]]"
    set pins [join [lrange $touched 0 3] {, }][expr {[llength $touched] > 4 ? " and [expr {[llength $touched] - 4}] more" : ""}]
    if {![llength $touched]} {
      lappend problems "[microns $length] um on [join $layers {, }] away from every pin, $where"
    } elseif {!$stack} {
      lappend problems "[microns $length] um and $via_count vias on [join $layers {, }] from $pins, not one via stack\
        up to [lindex $trunk_layers 0], $where"
    } elseif {$longest > $segment_limit} {
      lappend problems "a segment of [microns $longest] um on [join $layers {, }] from $pins, beyond the landing pads,\
        $where"
    } else {
      incr landing_count
      set longest_landing [expr {max($longest_landing, $length)}]
      set longest_segment [expr {max($longest_segment, $longest)}]
    }
  }
  set problems [lsort -unique $problems]
  foreach problem $problems { lappend failures "$name: $problem" }
  dict set notes $net [expr {[llength $problems] ? "FAIL" : "ok"}]
}
if {[dict size $roots] == 0 || [llength $trunks] == 0} {
  lappend failures "no trunk nets found, so the database has no clock tree to check"
}

# REPORT
# One column for each routing layer from M1 up to the highest one that a clock net or the trunk rule uses.
set top_level [level [lindex $trunk_layers end]]
dict for {net lengths} $measured {
  foreach layer [dict keys $lengths] { set top_level [expr {max($top_level, [level $layer])}] }
}
set report_layers {}
foreach layer [$tech getLayers] {
  set routing_level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $routing_level > 0 && $routing_level <= $top_level} {
    lappend report_layers [$layer getName]
  }
}

proc table {title nets} {
  global report_layers measured notes
  set rows {}
  foreach net $nets {
    set counts [sinks $net]
    set cells {}
    set total 0
    foreach layer $report_layers {
      set value 0
      if {[dict exists $measured $net $layer]} { set value [dict get $measured $net $layer] }
      incr total $value
      lappend cells [if {$value} { microns $value } else { string cat - }]
    }
    set note [expr {[dict exists $notes $net] ? [dict get $notes $net] : ""}]
    lappend rows [list [$net getName] [driver_name $net] [dict get $counts buffer] [dict get $counts gate] \
                    [dict get $counts end] [microns $total] {*}$cells $note]
  }
  set header [list net driver buffers gates ends "total um" {*}$report_layers note]
  set widths [lmap column $header { string length $column }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  puts $title
  foreach row [concat [list $header] $rows] {
    set line [format "%-*s  %-*s" [lindex $widths 0] [lindex $row 0] [lindex $widths 1] [lindex $row 1]]
    foreach width [lrange $widths 2 end-1] cell [lrange $row 2 end-1] { append line [format "  %*s" $width $cell] }
    puts [string trimright "$line  [lindex $row end]"]
  }
  puts ""
}

puts "Clock layer report for $::env(CHECK_ODB)"
puts "Clock network: roots [join [lmap net [dict keys $roots] { $net getName }] {, }];\
  trunk nets [llength $trunks], leaf nets [llength $leaves]."
puts "Rule: trunk nets (every net above the last buffer level, and every net that feeds a clock gate) are routed on\
  [join $trunk_layers { and }]. Below [lindex $trunk_layers 0] a trunk net may only have pin access: each\
  connected piece of its shapes there must touch a pin of the net, hold exactly one via on each cut layer from\
  its lowest layer up to [lindex $trunk_layers 0], and no wire segment or patch longer than\
  [microns $segment_limit] um. Wires above [lindex $trunk_layers end] are not allowed either."
puts ""
table "TRUNK NETS" $trunks
table "LEAF NETS (listed only, not checked)" $leaves
puts "Pin accesses: $landing_count, the most wire in one [microns $longest_landing] um, the longest segment\
  [microns $longest_segment] um."
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "clock_layers: FAIL ([llength $failures] problems on [llength $trunks] trunk nets;\
    clock nets not routed: [llength $unrouted])"
  exit 1
}
puts "clock_layers: PASS ([llength $trunks] trunk nets on [join $trunk_layers { and }] apart from\
  $landing_count pin accesses)"
exit 0
