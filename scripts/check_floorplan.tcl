source [file join [file dirname [info script]] wire_shapes.tcl]

set failures 0
# PENDING ROWS
# An item that fails while signoff/pending lists it (as floorplan_ITEM) is reported OPEN with the row's reason
# and does not fail the check, as sign-off treats its own pending rows. CHECK_PENDING names another list; an
# empty one makes every item strict.
set pending_rows [dict create]
set pending_path [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {$pending_path ne "" && [file exists $pending_path]} {
  set pending_file [open $pending_path]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^floorplan_(\S+)\s+(.*)$} $line -> name reason]} {
      dict set pending_rows $name $reason
    }
  }
  close $pending_file
}

proc report {ok item detail} {
  global failures pending_rows
  if {!$ok && [dict exists $pending_rows $item]} {
    puts [format "%s %-18s %s" OPEN $item $detail]
    puts [format "%s %-18s %s" "    " "" "pending: [dict get $pending_rows $item]"]
    return
  }
  if {!$ok} { incr failures }
  puts [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

# Runs one item; an error inside it is a failure, never a pass.
proc item {name body} {
  if {[catch { uplevel 1 $body } message]} {
    report 0 $name "could not be checked: $message"
  }
}

proc microns {dbu} { return [format %.3f [ord::dbu_to_microns $dbu]] }

# The first few of a list, in parentheses, for a report line.
proc examples {found} {
  if {![llength $found]} { return "" }
  return " ([join [lrange $found 0 4] {, }][expr {[llength $found] > 5 ? ", ..." : ""}])"
}

# SETTINGS
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} { error "$name is not set in $::env(CHECK_CONFIG)" }
  return [dict get $settings $name]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [list [$point getX] [$point getY]]
}
set outline [lsort -unique $outline]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set expected [lsort [list {0 0} [list $width 0] [list $width $notch_y] [list $notch_x $notch_y] \
                         [list $notch_x $height] [list 0 $height]]]
item outline {
  set ratio [expr {double($width) / $height}]
  report [expr {$outline eq $expected && abs($ratio - 1.5) < 1e-3}] outline \
    "die [microns $width] x [microns $height] um, notch above y [microns $notch_y] right of x [microns $notch_x]"
}

# A box reaches into the notch when it overlaps it; touch counts too for pins, which must not sit on its edges.
proc in_notch {xmin ymin xmax ymax {touch 0}} {
  global notch_x notch_y
  if {$touch} { return [expr {$xmax >= $notch_x && $ymax >= $notch_y}] }
  return [expr {$xmax > $notch_x && $ymax > $notch_y}]
}
proc box_in_notch {box {touch 0}} {
  return [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax] $touch]
}

# UTILIZATION
proc polygon_area {polygon} {
  set points [$polygon getPoints]
  set area 0.0
  set count [$points size]
  for {set index 0} {$index < $count} {incr index} {
    set a [$points get $index]
    set b [$points get [expr {($index + 1) % $count}]]
    set area [expr {$area + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
  }
  return [expr {abs($area) / 2}]
}
item utilization {
  set core_area [polygon_area [$block getCoreAreaPolygon]]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {$used / $core_area}]
  # The outline is sized for the starting utilization; placement adds buffers, and legalization starts costing
  # timing above 65%.
  set low [expr {[setting OFE_UTILIZATION] - 0.05}]
  report [expr {$utilization >= $low && $utilization <= 0.65}] utilization \
    [format "%.1f%% of the L core (%.0f um2), within %.0f%% to 65%%" [expr {100 * $utilization}] \
       [expr {$core_area / $dbu / $dbu}] [expr {100 * $low}]]
}

# NOTCH
# Everything that the block may put in the notch is read: cells (fill and taps included), rows, port pins, routed
# wires, vias and patches of every signal net, supply wires and vias, fill shapes, and blockages. Before routing
# the wire, via and fill counts are simply zero.
item notch {
  set found {}
  foreach inst [$block getInsts] {
    if {[box_in_notch [$inst getBBox]]} { lappend found [list cell [$inst getName]] }
  }
  foreach row [$block getRows] {
    if {[box_in_notch [$row getBBox]]} { lappend found [list row [$row getName]] }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[box_in_notch $box 1]} { lappend found [list pin [$bterm getName]] }
      }
    }
  }
  set searched 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr searched
        if {[box_in_notch $box]} {
          lappend found [list [expr {[$box isVia] ? "supply via" : "supply wire"}] [$net getName]]
        }
      }
    }
    if {[$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
      incr searched
      lassign $shape kind layers box
      if {[in_notch {*}$box]} { lappend found [list $kind [$net getName]] }
    }
  }
  set fills 0
  foreach fill [$block getFills] {
    incr fills
    set rect [$fill getRect]
    if {[in_notch [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
      lappend found [list fill [[$fill getTechLayer] getName]]
    }
  }
  # OpenROAD marks the notch of a polygon die with system-reserved blockages of its own, which are not ours.
  set reserved 0
  foreach blockage [concat [$block getBlockages] [$block getObstructions]] {
    if {[$blockage isSystemReserved]} { incr reserved; continue }
    if {[box_in_notch [$blockage getBBox]]} { lappend found [list blockage [$blockage getId]] }
  }

  set counts [dict create]
  foreach {kind plural} {cell cells row rows pin pins wire wires via vias patch patches "supply wire" "supply wires"
                         "supply via" "supply vias" fill fills blockage blockages} {
    dict set counts $plural [llength [lsearch -all -index 0 -exact $found $kind]]
  }
  set names [lsort -unique [lmap entry $found { join $entry " " }]]
  report [expr {[llength $found] == 0}] notch \
    "in it: [join [lmap {kind count} $counts { string cat $kind " " $count }] {, }][examples $names];\
     $searched wire, via and patch shapes and $fills fill shapes searched;\
     $reserved system-reserved notch blockages left aside"
}

# PINS
proc pin_side {bterm} {
  global width height
  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if {[llength $boxes] != 1} { return "[llength $boxes] shapes" }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == 0} { return [list west $y] }
  if {[$box yMin] == 0} { return [list south $x] }
  return [list elsewhere $x $y]
}
item pins {
  set wrong {}
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr counted
    lassign [pin_side $bterm] side along
    switch -glob -- $name {
      clk - rst_n { set ok [expr {$side eq "west" && abs($along - $notch_y) <= 2 * $dbu}] }
      s_axis_* { set ok [expr {$side eq "west" && $along > $notch_y}] }
      m_axis_* { set ok [expr {$side eq "west" && $along < $notch_y}] }
      h* - irq { set ok [expr {$side eq "south" && abs($along - $notch_x) <= $width / 4}] }
      scan_* - test_mode { set ok [expr {$side eq "south" && $along < $notch_x}] }
      default { set ok 0 }
    }
    if {!$ok} { lappend wrong "$name ([pin_side $bterm])" }
  }
  report [expr {[llength $wrong] == 0}] pins \
    "$counted signal pins; [llength $wrong] off their edge[examples $wrong]"
}

# MACROS
# The side of a macro that its signal pins face, from the placed pin shapes.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {([$pin xMin] + [$pin xMax]) / 2 < $center} { incr west } else { incr east }
  }
  if {$west && !$east} { return west }
  if {$east && !$west} { return east }
  return mixed
}
proc macros_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}
proc describe {inst} {
  set box [$inst getBBox]
  return "[$inst getName] [$inst getOrient] at [microns [$box xMin]],[microns [$box yMin]] pins [pin_edge $inst]"
}

set macros [macros_named *]
item orientation {
  set wrong [lmap inst $macros { expr {[$inst getOrient] in {R0 R180 MX MY} ? [continue] : [describe $inst]} }]
  report [expr {[llength $macros] == 8 && [llength $wrong] == 0}] orientation \
    "[llength $macros] macros, [llength $wrong] turned[examples $wrong]"
}
item banks {
  set banks [macros_named *bank*]
  set west [lmap inst $banks { expr {[pin_edge $inst] eq "east" ? $inst : [continue]} }]
  set east [lmap inst $banks { expr {[pin_edge $inst] eq "west" ? $inst : [continue]} }]
  set ok [expr {[llength $west] == 2 && [llength $east] == 2}]
  if {$ok} {
    set channel_west [tcl::mathfunc::max {*}[lmap inst $west { [$inst getBBox] xMax }]]
    set channel_east [tcl::mathfunc::min {*}[lmap inst $east { [$inst getBBox] xMin }]]
    set ok [expr {$channel_west < $channel_east}]
    foreach inst [concat [macros_named *flowbuf*]] {
      set box [$inst getBBox]
      set ok [expr {$ok && [$box xMin] > $channel_west && [$box xMax] < $channel_east}]
    }
  }
  report $ok banks "[join [lmap inst [concat $banks [macros_named *flowbuf*]] { describe $inst }] {; }]"
}
item line_buffers {
  set buffers [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
                 [macros_named *linebuf*]]
  set ok [expr {[llength $buffers] == 2}]
  if {$ok} {
    lassign $buffers left right
    set ok [expr {[pin_edge $left] eq "east" && [pin_edge $right] eq "west"
                  && [[$left getBBox] xMax] < [[$right getBBox] xMin]}]
  }
  report $ok line_buffers [join [lmap inst $buffers { describe $inst }] {; }]
}
item coefbuf {
  set coef [macros_named *coefbuf*]
  set ok [expr {[llength $coef] == 1 && [pin_edge [lindex $coef 0]] eq "west"}]
  if {$ok} {
    set box [[lindex $coef 0] getBBox]
    set ok [expr {[$box xMin] > $notch_x && [$box yMax] < $notch_y}]
  }
  report $ok coefbuf [join [lmap inst $coef { describe $inst }] {; }]
}

# KEEP-OUTS
item keep_out {
  set halo [expr {round([setting MACRO_HALO] * $dbu)}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set found {}
  foreach macro $macros {
    set box [$macro getBBox]
    set xmin [expr {[$box xMin] - $halo}]
    set ymin [expr {[$box yMin] - $halo}]
    set xmax [expr {[$box xMax] + $halo}]
    set ymax [expr {[$box yMax] + $halo}]
    if {[$box xMin] % $site_width || [$box yMin] % $row_height} { lappend found "[$macro getName] off grid" }
    foreach inst [$block getInsts] {
      if {$inst eq $macro} continue
      set other [$inst getBBox]
      if {[$other xMax] > $xmin && [$other xMin] < $xmax && [$other yMax] > $ymin && [$other yMin] < $ymax} {
        lappend found "[$inst getName] by [$macro getName]"
      }
    }
  }
  report [expr {[llength $found] == 0}] keep_out \
    "[setting MACRO_HALO] um around [llength $macros] macros; [llength $found] intrusions[examples $found]"
}

# LAYERS
proc over_macro {box} {
  global macros
  foreach macro $macros {
    set area [$macro getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax]
        && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} { return 1 }
  }
  return 0
}
item layers {
  set top [setting MAX_ROUTING_LAYER]
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $top] getRoutingLevel]
  set wrong {}
  set straps [dict create]
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] <= $top_level} {
          # Below M8 the only supply straps allowed are the SRAMs' own, over the SRAMs.
          if {[$box getWireShapeType] eq "STRIPE" && ![over_macro $box]} {
            lappend wrong "[$net getName] strap on [$layer getName]"
          }
          continue
        }
        if {!$supply || [$layer getName] ni {M8 M9}} { lappend wrong "[$net getName] on [$layer getName]" }
        if {$supply && [$box getWireShapeType] eq "STRIPE"} { dict incr straps "[$net getName] [$layer getName]" }
      }
    }
    if {$supply || [$net getWire] eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        if {[[$shape cget -layer] getRoutingLevel] > $top_level} { lappend wrong "[$net getName] routed above $top" }
      }
    }
  }
  set missing [lmap key {{VDD M8} {VDD M9} {VSS M8} {VSS M9}} { expr {[dict exists $straps $key] ? [continue] : $key} }]
  report [expr {$top eq "M7" && [llength $wrong] == 0 && [llength $missing] == 0}] layers \
    "MAX_ROUTING_LAYER $top; straps above it [join [lmap {key count} $straps { list $key $count }] {, }];\
     [llength $wrong] misplaced[examples $wrong]; [llength $missing] missing[examples $missing]"
}

# FLAVOURS
# The SLVT limit applies to logic cells: taps, fill, decaps, ties and antenna cells hold no logic and are left
# out. The share of all standard cells is given too.
item flavours {
  set cells 0
  set slvt 0
  set all_cells 0
  set all_slvt 0
  set slvt_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set is_slvt [string match *_ASAP7_75t_SL [$master getName]]
    incr all_cells
    incr all_slvt $is_slvt
    if {[$master getType] ne "CORE"} continue
    incr cells
    incr slvt $is_slvt
    if {$is_slvt && [$master isSequential]} { lappend slvt_flops [$inst getName] }
  }
  set share [expr {double($slvt) / max(1, $cells)}]
  set all_share [expr {double($all_slvt) / max(1, $all_cells)}]
  report [expr {$cells > 0 && $share <= 0.25 && [llength $slvt_flops] == 0}] flavours \
    [format "%d of %d logic cells SLVT (%.1f%%, at most 25%%); %d of %d standard cells with taps and fill\
       (%.1f%%); %d sequential SLVT cells" $slvt $cells [expr {100 * $share}] $all_slvt $all_cells \
       [expr {100 * $all_share}] [llength $slvt_flops]]
}

# SCAN CHAINS
# Follows a net through buffers and inverters to the loads beyond them.
proc loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } else {
        lappend loads [list [[$iterm getMTerm] getName] $inst]
      }
    }
  }
  return $loads
}
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { set input [$gate findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
item scan_chains {
  set count [setting OFE_SCAN_CHAINS]
  set scan_flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
  set visited [dict create]
  set problems {}
  set lengths {}
  for {set index 0} {$index < $count} {incr index} {
    set domain [expr {$index == $count - 1 ? "hclk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    while {1} {
      set loads [loads_through_buffers $net]
      set next [lsearch -inline -index 0 $loads SI]
      set out [lsearch -inline -exact $loads [list port "scan_out\[$index\]"]]
      if {$next eq "" && $out ne ""} break
      if {$next eq "" || [llength [lsearch -all -index 0 $loads SI]] > 1} {
        lappend problems "chain $index breaks after $length flops"
        break
      }
      set flop [lindex $next 1]
      if {[dict exists $visited $flop]} { lappend problems "chain $index loops"; break }
      dict set visited $flop $index
      if {[clock_port [[$flop findITerm CLK] getNet]] ne $domain} {
        lappend problems "chain $index ($domain) holds [$flop getName]"
      }
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {$last ne "" && [string match *sync* [$last getName]]} {
      lappend problems "chain $index ends on synchronizer flop [$last getName]"
    }
    lappend lengths $length
  }
  set clk_lengths [lrange $lengths 0 end-1]
  if {[llength $clk_lengths] && [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
    lappend problems "clk chains unbalanced"
  }
  set left_out [expr {[llength $scan_flops] - [dict size $visited]}]
  if {$left_out} { lappend problems "$left_out scan flops in no chain" }
  report [expr {[llength $problems] == 0}] scan_chains \
    "lengths [join $lengths { }] for [llength $scan_flops] scan flops; [llength $problems] problems[examples $problems]"
}

puts [expr {$failures ? "check_floorplan: $failures FAILED" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
