# TRUNK NETS
# The trunk nets are taken from the clock-layer report's own code, up to its landing checks, so that the nets drawn
# here are exactly the nets it judges.
set trunk_report [file join [file dirname [info script]] .. clock_layers.tcl]
set trunk_stream [open $trunk_report]
set trunk_code {}
foreach line [split [read $trunk_stream] \n] {
  if {[string match "# LANDINGS*" $line]} break
  if {[regexp {^(read_db|source) } $line]} continue
  append trunk_code $line \n
}
close $trunk_stream
if {![string match "*set trunks*" $trunk_code]} {
  error "trunk_wires: no trunk selection found in $trunk_report"
}
uplevel #0 $trunk_code

namespace eval trunk_wires {
  variable tech [[ord::get_db] getTech]
  variable block [ord::get_db_block]
  variable bin 1000
  variable index [dict create]
  variable touched [dict create]

  # RULES
  # Spacing in database units for each layer: beside a shape, end to end along the track, and corner to corner. On
  # M4 to M7 the end-of-line keep-out reaches 0.024 um and 0.032 um to the side, just past the next track, so two
  # trunk shapes never take neighbouring tracks there. A supply shape wider than the layer's wire needs 0.072 um
  # (the spacing table's wide row).
  variable spacing [dict create \
    M1 {18 36 25} M2 {18 36 25} M3 {18 36 25} M4 {48 50 48} M5 {48 50 48} M6 {48 50 48} M7 {48 50 48} \
    V1 {25 25 25} V2 {25 25 25} V3 {50 50 50} V4 {50 50 50} V5 {50 50 50} V6 {50 50 50}]
  variable wide_spacing 72
  variable min_length [dict create M2 40 M3 40 M4 88 M5 88 M6 72 M7 72]
  variable width [dict create M1 18 M2 18 M3 18 M4 24 M5 24 M6 32 M7 32]
  variable reach [dict create M2 108 M3 72 M4 96 M5 96]
  variable vias [dict create M1 VIA12 M2 VIA23 M3 VIA34 M4 VIA45 M5 VIA56 M6 VIA67]
  variable upper [dict create M1 M2 M2 M3 M3 M4 M4 M5 M5 M6 M6 M7]
  variable die [$block getDieArea]
  variable row_height 270
  variable patterns [dict create]
  variable directions [dict create]
}

proc trunk_wires::horizontal {layer} {
  variable tech
  variable directions
  if {![dict exists $directions $layer]} {
    dict set directions $layer [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
  }
  return [dict get $directions $layer]
}

# Track coordinates of a layer between two values: y for a horizontal layer, x for a vertical one.
proc trunk_wires::tracks {layer low high} {
  variable tech
  variable block
  variable patterns
  if {![dict exists $patterns $layer]} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set found {}
    if {[horizontal $layer]} {
      for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} { lappend found [$grid getGridPatternY $pattern] }
    } else {
      for {set pattern 0} {$pattern < [$grid getNumGridPatternsX]} {incr pattern} { lappend found [$grid getGridPatternX $pattern] }
    }
    dict set patterns $layer $found
  }
  set result {}
  foreach pattern [dict get $patterns $layer] {
    lassign $pattern origin lines step
    set first [expr {max(0, int(ceil(double($low - $origin) / $step)))}]
    set last [expr {min($lines - 1, int(floor(double($high - $origin) / $step)))}]
    for {set line $first} {$line <= $last} {incr line} { lappend result [expr {$origin + $line * $step}] }
  }
  return [lsort -integer -unique $result]
}

# SHAPE INDEX
proc trunk_wires::bins_of {rect margin} {
  variable bin
  lassign $rect x0 y0 x1 y1
  set keys {}
  for {set bx [expr {($x0 - $margin) / $bin}]} {$bx <= ($x1 + $margin) / $bin} {incr bx} {
    for {set by [expr {($y0 - $margin) / $bin}]} {$by <= ($y1 + $margin) / $bin} {incr by} { lappend keys $bx,$by }
  }
  return $keys
}

proc trunk_wires::add {layer rect owner extra} {
  variable index
  variable touched
  foreach key [bins_of $rect 0] {
    dict lappend index $layer,$key [list {*}$rect $owner $extra]
    if {$owner ne "supply"} { dict set touched [lindex [split $owner .] 0] $layer,$key 1 }
  }
}

proc trunk_wires::remove {group} {
  variable index
  variable touched
  if {![dict exists $touched $group]} return
  foreach key [dict keys [dict get $touched $group]] {
    set kept {}
    foreach entry [dict get $index $key] {
      if {[lindex [split [lindex $entry 4] .] 0] ne $group} { lappend kept $entry }
    }
    dict set index $key $kept
  }
  dict unset touched $group
}

# Whether a new shape keeps its spacing to every indexed shape. Shapes of the same owner may touch or overlap,
# since they are one piece of metal; cuts keep their spacing to every other cut, even of the same net, because the
# deck's cut spacing does not look at nets.
proc trunk_wires::clear {layer rect owner extra} {
  variable index
  variable spacing
  variable die
  lassign $rect x0 y0 x1 y1
  if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} { return 0 }
  lassign [dict get $spacing $layer] beside along corner
  set cut [string match V* $layer]
  set across_y [expr {$cut || [horizontal $layer]}]
  set reach [expr {max($beside, $along, $corner) + $extra}]
  foreach key [bins_of $rect [expr {$reach + $::trunk_wires::wide_spacing}]] {
    if {![dict exists $index $layer,$key]} continue
    foreach entry [dict get $index $layer,$key] {
      lassign $entry a0 b0 a1 b1 other other_extra
      set dx [expr {max(0, $a0 - $x1, $x0 - $a1)}]
      set dy [expr {max(0, $b0 - $y1, $y0 - $b1)}]
      if {$dx > $reach + $other_extra || $dy > $reach + $other_extra} continue
      if {$other eq $owner && !$cut && $dx == 0 && $dy == 0} continue
      set wide [expr {max($extra, $other_extra)}]
      set need_beside [expr {max($beside, $wide)}]
      set need_along [expr {max($along, $wide)}]
      set need_corner [expr {max($corner, $wide)}]
      if {$dx == 0 && $dy == 0} { return 0 }
      if {$dx == 0} {
        if {$dy < ($across_y ? $need_beside : $need_along)} { return 0 }
      } elseif {$dy == 0} {
        if {$dx < ($across_y ? $need_along : $need_beside)} { return 0 }
      } elseif {max($dx, $dy) < $need_corner} {
        return 0
      }
    }
  }
  return 1
}

# Boxes of a via at a point, as {layer rect} pairs.
proc trunk_wires::via_boxes {via x y} {
  set result {}
  foreach box [$via getBoxes] {
    lappend result [list [[$box getTechLayer] getName] \
                      [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
  }
  return $result
}

# SUPPLY AND FIXED SHAPES
# Supply wires and vias from M2 up to M7, every port, and the SRAMs' lower layers. The M1 and M2 rails are left out:
# a stack keeps its M2 pad 0.036 um or more from a row edge instead, which clears them.
proc trunk_wires::supply {layer rect owner} {
  variable width
  variable wide_spacing
  lassign $rect x0 y0 x1 y1
  set extra 0
  if {$layer in {M4 M5 M6 M7} && min($x1 - $x0, $y1 - $y0) > [dict get $width $layer]} { set extra $wide_spacing }
  add $layer $rect $owner $extra
}

proc trunk_wires::load_fixed {ids} {
  variable block
  variable tech
  set kept {M3 M4 M5 M6 M7 V2 V3 V4 V5 V6}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lassign [$box getViaXY] x y
          foreach shape [via_boxes $via $x $y] {
            lassign $shape layer rect
            if {$layer in $kept} { supply $layer $rect supply }
          }
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer in $kept} { supply $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] supply }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] in $::trunks} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        supply [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] port:[$bterm getName]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach layer {M2 M3 M4} { add $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] supply 0 }
  }

  # M2 pins (clock gates have them). A trunk pin's shapes belong to the stack that will stand on it.
  set owners [dict create]
  dict for {net id} $ids {
    set index 0
    foreach terminal [terminals $net] { dict set owners $terminal N$id.$index; incr index }
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $masters $master]} {
      set found 0
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] { if {[[$box getTechLayer] getName] eq "M2"} { set found 1 } }
        }
      }
      dict set masters $master $found
    }
    if {![dict get $masters $master] || [$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set owner [expr {[dict exists $owners $iterm] ? [dict get $owners $iterm] : "pin"}]
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "M2"} { add M2 [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $owner 0 }
      }
    }
  }

  # The notch of the L outline is covered by obstructions on every layer.
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in [concat M2 V1 $kept]} { add $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] supply 0 }
  }
}

# Wires of the nets that are not drawn here (signal nets after routing, trunks drawn before), so that a trunk drawn
# again in the ECO stage keeps clear of them.
proc trunk_wires::load_wires {drawn} {
  variable block
  set kept {M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $drawn $net]} continue
    set owner wire:[$net getName]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set box [$shape getBox]
          foreach part [via_boxes $via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] {
            lassign $part layer rect
            if {$layer in $kept} { add $layer $rect $owner 0 }
          }
        } else {
          set layer [[$shape getTechLayer] getName]
          if {$layer in $kept} { add $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $owner 0 }
        }
        incr count
      }
    }
  }
  return $count
}

# STACKS
# Candidate starts of a pin's stack as {layer x y cost}: for a cell pin the router's preferred access point, then
# the other M1 and M2 track crossings inside its M1 shapes; for a port, the track crossings inside its pin.
proc trunk_wires::starts {terminal} {
  variable row_height
  set result {}
  if {[string match *dbITerm* $terminal]} {
    set inst [$terminal getInst]
    set box [$inst getBBox]
    set master [$inst getMaster]
    set flip_y [expr {[$inst getOrient] in {MX R180}}]
    set flip_x [expr {[$inst getOrient] in {MY R180}}]
    set shapes {}
    set upper_shapes {}
    foreach geometry [$terminal getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "M2"} { lappend upper_shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }
      if {[$layer getName] ne "M1"} continue
      set bottom [expr {[$rect yMin] - [$box yMin]}]
      set top [expr {[$box yMax] - [$rect yMax]}]
      if {$bottom < 0 || $top < 0} continue
      lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    # A pin with an M2 shape is taken from M2, where the stack needs no via onto the cell's own M1.
    foreach shape $upper_shapes {
      lassign $shape x0 y0 x1 y1
      set middle [expr {($x0 + $x1) / 2}]
      foreach x [tracks M3 [expr {$x0 + 14}] [expr {$x1 - 14}]] { lappend result [list M2 $x [expr {($y0 + $y1) / 2}] [expr {abs($x - $middle)}]] }
    }
    set preferred {}
    foreach point [$terminal getPrefAccessPoints] {
      lassign [$point getPoint] px py
      set x [expr {$flip_x ? [$box xMin] + [$master getWidth] - $px : [$box xMin] + $px}]
      set y [expr {$flip_y ? [$box yMin] + [$master getHeight] - $py : [$box yMin] + $py}]
      set preferred [list $x $y]
      lappend result [list [[$point getLayer] getName] $x $y [expr {[llength $upper_shapes] ? 1000 : 0}]]
      break
    }
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      foreach x [tracks M1 [expr {$x0 + 9}] [expr {$x1 - 9}]] {
        foreach y [tracks M2 [expr {$y0 + 11}] [expr {$y1 - 11}]] {
          set edge [expr {$y % $row_height}]
          if {$edge < 36 || $edge > $row_height - 36 || [list $x $y] eq $preferred} continue
          set cost [expr {$preferred eq "" ? 0 : 200 + abs($x - [lindex $preferred 0]) + abs($y - [lindex $preferred 1])}]
          lappend result [list M1 $x $y $cost]
        }
      }
    }
  } else {
    foreach bpin [$terminal getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set xs [tracks [expr {[horizontal $layer] ? [dict get $::trunk_wires::upper $layer] : $layer}] [$box xMin] [$box xMax]]
        set ys [expr {[horizontal $layer] ? [tracks $layer [$box yMin] [$box yMax]] : [list [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        foreach x $xs {
          foreach y $ys { lappend result [list $layer $x $y [expr {abs($x - ([$box xMin] + [$box xMax]) / 2)}]] }
        }
      }
    }
  }
  return [lsort -integer -index 3 $result]
}

# Every way up from a start to M6 within the reach of each layer, as {cost points}: the points are the via
# places from the start's layer up to the M5-M6 via, each {layer x y}, the via going from that layer up.
proc trunk_wires::climbs {start} {
  variable reach
  variable upper
  lassign $start layer x y cost
  set partial [list [list $cost [list] $layer $x $y]]
  while {1} {
    set grown {}
    set done 1
    foreach entry $partial {
      lassign $entry cost points layer x y
      if {$layer eq "M6"} {
        lappend grown $entry
        continue
      }
      set done 0
      set next [dict get $upper $layer]
      if {$layer eq "M1"} {
        lappend grown [list $cost [concat $points [list [list M1 $x $y]]] M2 $x $y]
        continue
      }
      set range [dict get $reach $layer]
      if {[horizontal $layer]} {
        foreach target [tracks $next [expr {$x - $range}] [expr {$x + $range}]] {
          lappend grown [list [expr {$cost + abs($target - $x)}] [concat $points [list [list $layer $target $y]]] $next $target $y]
        }
      } else {
        foreach target [tracks $next [expr {$y - $range}] [expr {$y + $range}]] {
          lappend grown [list [expr {$cost + abs($target - $y)}] [concat $points [list [list $layer $x $target]]] $next $x $target]
        }
      }
    }
    set partial $grown
    if {$done} break
  }
  return [lsort -integer -index 0 $partial]
}

# Shapes of a stack from its start up to the M6 pad of its last via, as {layer rect}: the vias, the segments
# between them and a patch where a piece falls short of the layer's minimum area. The second result holds the
# segments and patches for the wire, each {layer kind from to rect}.
proc trunk_wires::stack_shapes {start points} {
  variable tech
  variable vias
  variable width
  variable min_length
  set shapes {}
  set pieces {}
  lassign $start layer x y
  set previous [list $x $y]
  set below {}
  foreach point $points {
    lassign $point layer vx vy
    set via [$tech findVia [dict get $vias $layer]]
    set boxes [via_boxes $via $vx $vy]
    set on_layer [concat $below [lmap box $boxes { expr {[lindex $box 0] eq $layer ? $box : [continue]} }]]
    lassign $previous px py
    set half [expr {[dict get $width $layer] / 2}]
    if {$px != $vx || $py != $vy} {
      set rect [list [expr {min($px, $vx) - $half}] [expr {min($py, $vy) - $half}] \
                  [expr {max($px, $vx) + $half}] [expr {max($py, $vy) + $half}]]
      lappend shapes [list $layer $rect]
      lappend on_layer [list $layer $rect]
      lappend pieces [list $layer segment $previous [list $vx $vy] $rect]
    }
    if {[dict exists $min_length $layer] && [llength $on_layer]} {
      set x0 inf; set y0 inf; set x1 -inf; set y1 -inf
      foreach box $on_layer {
        lassign [lindex $box 1] a0 b0 a1 b1
        set x0 [expr {min($x0, $a0)}]; set y0 [expr {min($y0, $b0)}]
        set x1 [expr {max($x1, $a1)}]; set y1 [expr {max($y1, $b1)}]
      }
      set need [dict get $min_length $layer]
      if {[horizontal $layer] && $x1 - $x0 < $need} {
        set middle [expr {($x0 + $x1) / 2}]
        set rect [list [expr {$middle - $need / 2}] [expr {$vy - $half}] [expr {$middle + $need / 2}] [expr {$vy + $half}]]
        lappend shapes [list $layer $rect]
        lappend pieces [list $layer patch [list $vx $vy] {} $rect]
      } elseif {![horizontal $layer] && $y1 - $y0 < $need} {
        set middle [expr {($y0 + $y1) / 2}]
        set rect [list [expr {$vx - $half}] [expr {$middle - $need / 2}] [expr {$vx + $half}] [expr {$middle + $need / 2}]]
        lappend shapes [list $layer $rect]
        lappend pieces [list $layer patch [list $vx $vy] {} $rect]
      }
    }
    lappend shapes {*}$boxes
    set below [lmap box $boxes { expr {[lindex $box 0] eq [dict get $::trunk_wires::upper $layer] ? $box : [continue]} }]
    set previous [list $vx $vy]
  }
  return [list $shapes $pieces]
}

# BRANCHES
# A branch joins a stack's top to the trunk: along the stack's own M6 track where that is free, or else by a short M7
# dogleg beside the stack onto a free M6 track within 2.5 um, since the supply stacks' M6 pads close some tracks
# over long stretches. Each branch is {junction shapes steps}: the trunk's y where it joins, its shapes for the
# checks, and the steps for the wire encoder from the junction down to the stack's top.
proc trunk_wires::m6_piece {x0 x1 y} {
  set shapes {}
  set steps {}
  set low [expr {min($x0, $x1)}]
  set high [expr {max($x0, $x1)}]
  if {$low != $high} { lappend shapes [list M6 [list [expr {$low - 16}] [expr {$y - 16}] [expr {$high + 16}] [expr {$y + 16}]]] }
  if {$high - $low + 50 < 72} {
    set middle [expr {($low + $high) / 2}]
    set rect [list [expr {$middle - 36}] [expr {$y - 16}] [expr {$middle + 36}] [expr {$y + 16}]]
    lappend shapes [list M6 $rect]
    lappend steps [list rect {*}$rect]
  }
  return [list $shapes $steps]
}

proc trunk_wires::branches {top spine} {
  variable tech
  set via [$tech findVia VIA67]
  lassign $top x y
  set result {}

  # DIRECT
  lassign [m6_piece $x $spine $y] shapes patch
  set shapes [concat $shapes [via_boxes $via $spine $y]]
  set steps [list {via VIA67}]
  if {$x != $spine} { lappend steps [list point $x $y] }
  lappend result [list $y $shapes [concat $steps $patch]]

  # DOGLEGS
  set side [expr {$spine >= $x ? 1 : -1}]
  set doglegs [tracks M7 [expr {$x - 64}] [expr {$x + 64}]]
  set doglegs [lsort -command [list apply {{x side a b} { expr {$side * ($b - $a)} }} $x $side] $doglegs]
  set rows [tracks M6 [expr {$y - 2500}] [expr {$y + 2500}]]
  set rows [lsort -command [list apply {{y a b} { expr {abs($a - $y) - abs($b - $y)} }} $y] $rows]
  foreach row $rows {
    if {abs($row - $y) < 128} continue
    foreach dogleg [lrange $doglegs 0 1] {
      if {abs($spine - $dogleg) < 64} continue
      lassign [m6_piece $dogleg $spine $row] far far_patch
      lassign [m6_piece $x $dogleg $y] near near_patch
      set shapes [concat $far [via_boxes $via $spine $row] [via_boxes $via $dogleg $row] [via_boxes $via $dogleg $y] $near]
      lappend shapes [list M7 [list [expr {$dogleg - 16}] [expr {min($row, $y) - 16}] [expr {$dogleg + 16}] [expr {max($row, $y) + 16}]]]
      set steps [list {via VIA67} [list point $dogleg $row] {via VIA67} [list point $dogleg $y] {via VIA67}]
      if {$x != $dogleg} { lappend steps [list point $x $y] }
      lappend result [list $row $shapes [concat $steps $near_patch]]
    }
  }
  return $result
}

proc trunk_wires::terminals {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend result $iterm
  }
  return [concat $result [$net getBTerms]]
}

proc trunk_wires::owner_of {layer net pin} {
  return [expr {$layer in {M6 M7 V6} ? "N$net" : "N$net.$pin"}]
}

proc trunk_wires::fits {shapes net pin extra} {
  foreach shape $shapes {
    lassign $shape layer rect
    if {![clear $layer $rect [owner_of $layer $net $pin] [dict get $extra $layer]]} { return 0 }
  }
  return 1
}

proc trunk_wires::keep {shapes net pin extra} {
  foreach shape $shapes {
    lassign $shape layer rect
    add $layer $rect [owner_of $layer $net $pin] [dict get $extra $layer]
  }
}

# NET
# Draws one net as an M7 trunk with an M6 branch to each pin's stack. The trunk tracks are tried from the median x
# of the pins outwards; the first one that serves every pin is kept.
proc trunk_wires::plan_net {net id {use_rule 1}} {
  variable block
  variable tech
  set extra [dict create]
  set rule [$net getNonDefaultRule]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} { dict set extra $layer 0 }
  if {$rule ne "NULL" && $use_rule} {
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
      set layer_rule [$rule getLayerRule [$tech findLayer $name]]
      if {$layer_rule ne "NULL"} { dict set extra $name [$layer_rule getSpacing] }
    }
  }
  set terminals [terminals $net]
  set climbs {}
  set xs {}
  set ys {}
  foreach terminal $terminals {
    set options {}
    foreach start [starts $terminal] {
      foreach climb [climbs $start] { lappend options [list $start {*}[lrange $climb 0 1]] }
    }
    if {![llength $options]} { return [list fail "[name_of $terminal] has no access point"] }
    lappend climbs $options
    lassign [lindex $options 0] start
    lappend xs [lindex $start 1]
    lappend ys [lindex $start 2]
  }
  set xs [lsort -integer $xs]
  set median [lindex $xs [expr {[llength $xs] / 2}]]
  variable die
  set low [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - 300)}]
  set high [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + 300)}]
  set candidates [tracks M7 [expr {$median - 20000}] [expr {$median + 20000}]]
  set candidates [lsort -command [list apply {{median a b} { expr {abs($a - $median) - abs($b - $median)} }} $median] $candidates]
  set tried 0
  set reason "no free M7 track within 20 um of x [expr {$median / 1000.0}]"
  set blocked [list $median [lindex $ys 0]]
  # A pin that finds no room goes first on a second and third try of the same trunk track, since the pins drawn
  # before it may have taken its room.
  foreach spine $candidates {
    if {![clear M7 [list [expr {$spine - 16}] $low [expr {$spine + 16}] $high] N$id [dict get $extra M7]]} continue
    if {[incr tried] > 12} break
    set order {}
    for {set index 0} {$index < [llength $terminals]} {incr index} { lappend order $index }
    for {set attempt 0} {$attempt < 3} {incr attempt} {
      set drawn {}
      set failed ""
      foreach index $order {
        set terminal [lindex $terminals $index]
        set options [lindex $climbs $index]
        set pin $index
        set ordered [lsort -command [list apply {{spine a b} {
          set ta [lindex $a 2 end]; set tb [lindex $b 2 end]
          expr {[lindex $a 1] + abs([lindex $ta 1] - $spine) - [lindex $b 1] - abs([lindex $tb 1] - $spine)}
        }} $spine] $options]
        set chosen {}
        set stacks 0
        foreach option $ordered {
          lassign $option start cost points
          lassign [stack_shapes $start $points] shapes pieces
          if {![fits $shapes $id $pin $extra]} continue
          lassign [lindex $points end] layer top_x top_y
          foreach branch [branches [list $top_x $top_y] $spine] {
            lassign $branch junction branch_shapes steps
            if {![fits $branch_shapes $id $pin $extra]} continue
            keep $shapes $id $pin $extra
            keep $branch_shapes $id $pin $extra
            set chosen [list $terminal $start $points $pieces $junction $steps]
            break
          }
          if {$chosen ne "" || [incr stacks] >= 200} break
        }
        if {$chosen eq ""} {
          set failed "no stack and branch for [name_of $terminal] to the trunk at x [expr {$spine / 1000.0}]"
          set blocked [lrange [lindex $options 0 0] 1 2]
          set order [concat $index [lsearch -all -inline -not -exact $order $index]]
          break
        }
        lappend drawn $chosen
      }
      if {$failed eq ""} {
        set junctions [lsort -integer -unique [lmap pin $drawn { lindex $pin 4 }]]
        set bottom [lindex $junctions 0]
        set top [lindex $junctions end]
        if {$top - $bottom < 40} {
          set bottom [expr {($bottom + $top) / 2 - 20}]
          set top [expr {$bottom + 40}]
        }
        set spine_rect [list [expr {$spine - 16}] [expr {$bottom - 16}] [expr {$spine + 16}] [expr {$top + 16}]]
        if {[clear M7 $spine_rect N$id [dict get $extra M7]]} {
          add M7 $spine_rect N$id [dict get $extra M7]
          return [list ok $spine $bottom $top $drawn]
        }
        set failed "trunk at x [expr {$spine / 1000.0}] blocked"
      }
      set reason $failed
      remove N$id
      if {[string match "trunk at*" $failed]} break
    }
  }
  remove N$id
  # A net of the tree's non-default rule that finds no room with the rule's spacing is drawn with the LEF's.
  if {$rule ne "NULL" && $use_rule} {
    set plan [plan_net $net $id 0]
    if {[lindex $plan 0] eq "ok"} {
      puts "trunk_wires: [$net getName] drawn with the LEF's spacing, not its non-default rule's"
      return $plan
    }
  }
  return [list fail $reason $blocked]
}

# Trunk nets with shapes within a distance of a point, as their ids.
proc trunk_wires::neighbours {point distance} {
  variable index
  lassign $point x y
  set found {}
  foreach layer {M2 M3 M4 M5 M6 M7} {
    foreach key [bins_of [list $x $y $x $y] $distance] {
      if {![dict exists $index $layer,$key]} continue
      foreach entry [dict get $index $layer,$key] {
        if {[regexp {^N(\d+)} [lindex $entry 4] -> id]} { lappend found $id }
      }
    }
  }
  return [lsort -integer -unique $found]
}

proc trunk_wires::name_of {terminal} {
  if {[string match *dbITerm* $terminal]} { return [[$terminal getInst] getName]/[[$terminal getMTerm] getName] }
  return "port [$terminal getName]"
}

# WIRE
# The trunk is written first, with a point at every junction, and each branch starts on the trunk and goes down
# its stack to the pin.
proc trunk_wires::write_net {net plan} {
  variable tech
  variable vias
  lassign $plan status spine bottom top drawn
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M7] FIXED
  set points [lsort -integer -unique [concat $bottom $top [lmap pin $drawn { lindex $pin 4 }]]]
  foreach y $points { $encoder addPoint $spine $y }
  foreach pin $drawn {
    lassign $pin terminal start points pieces branch_y steps
    lassign [lindex $points end] layer top_x top_y
    # Each branch is a path of its own from a point on the trunk. The detailed router's reader places a via that
    # opens a path at the previous path's last point, not at the junction, so junction paths are not used.
    $encoder newPath [$tech findLayer M7] FIXED
    $encoder addPoint $spine $branch_y
    set last [list $spine $branch_y]
    foreach step $steps {
      switch [lindex $step 0] {
        via { $encoder addTechVia [$tech findVia [lindex $step 1]] }
        point {
          set last [lrange $step 1 2]
          $encoder addPoint {*}$last
        }
        rect {
          lassign [lrange $step 1 4] x0 y0 x1 y1
          lassign $last lx ly
          $encoder addRect [expr {$x0 - $lx}] [expr {$y0 - $ly}] [expr {$x1 - $lx}] [expr {$y1 - $ly}]
        }
      }
    }
    set here [list $top_x $top_y]
    for {set step [expr {[llength $points] - 1}]} {$step >= 0} {incr step -1} {
      lassign [lindex $points $step] layer vx vy
      lassign $here hx hy
      if {$hx != $vx || $hy != $vy} {
        $encoder addPoint $vx $vy
        set here [list $vx $vy]
      }
      # The via goes down to the layer of this point.
      $encoder addTechVia [$tech findVia [dict get $vias $layer]]
      foreach piece $pieces {
        lassign $piece piece_layer kind from to rect
        if {$piece_layer ne $layer || $kind ne "patch"} continue
        lassign $rect x0 y0 x1 y1
        $encoder addRect [expr {$x0 - $vx}] [expr {$y0 - $vy}] [expr {$x1 - $vx}] [expr {$y1 - $vy}]
      }
    }
    lassign $start layer sx sy
    lassign $here hx hy
    if {$hx != $sx || $hy != $sy} { $encoder addPoint $sx $sy }
    if {[string match *dbITerm* $terminal]} {
      $encoder addITerm $terminal
    } else {
      $encoder addBTerm $terminal
    }
  }
  $encoder end
  $net setWireType FIXED
}

# DRAWING
# Every trunk net is drawn unless it already has fixed wiring; TRUNK_NETS may name a few of them for a trial. A
# trunk net with routed wiring loses it first.
set trunk_selected $::trunks
if {[info exists ::env(TRUNK_NETS)] && $::env(TRUNK_NETS) ne ""} {
  set trunk_selected [lmap net $::trunks { expr {[$net getName] in $::env(TRUNK_NETS) ? $net : [continue]} }]
}
set trunk_selected [lmap net $trunk_selected {
  expr {[$net getWire] ne "NULL" && [$net getWireType] eq "FIXED" ? [continue] : $net}
}]
set trunk_drawn [dict create]
foreach net $trunk_selected {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict set trunk_drawn $net 1
}
# Nets with the tree's non-default rule need the most room, so they are drawn first, then the nets with more pins.
set trunk_selected [lsort -command {apply {{a b} {
  set rule_a [expr {[$a getNonDefaultRule] ne "NULL"}]
  set rule_b [expr {[$b getNonDefaultRule] ne "NULL"}]
  if {$rule_a != $rule_b} { return [expr {$rule_b - $rule_a}] }
  expr {[llength [$b getITerms]] + [llength [$b getBTerms]] - [llength [$a getITerms]] - [llength [$a getBTerms]]}
}}} $trunk_selected]
set trunk_ids [dict create]
set trunk_nets [dict create]
set trunk_id 0
foreach net $trunk_selected {
  dict set trunk_nets [incr trunk_id] $net
  dict set trunk_ids $net $trunk_id
}
trunk_wires::load_fixed $trunk_ids
puts "trunk_wires: [trunk_wires::load_wires $trunk_drawn] wire shapes of other nets kept clear of"

set trunk_plans [dict create]
set trunk_failed [dict create]
foreach {trunk_id net} $trunk_nets {
  set plan [trunk_wires::plan_net $net $trunk_id]
  if {[lindex $plan 0] eq "ok"} {
    dict set trunk_plans $trunk_id $plan
  } else {
    dict set trunk_failed $trunk_id $plan
  }
}

# REPAIR
# A net that found no room takes the place of the nets drawn around its blocked pin (within 2 um, then 5, 10 and 20 um): they are taken
# out, the blocked net is drawn first, and they are drawn again after it. Four rounds at most.
for {set round 0} {$round < 4 && [dict size $trunk_failed]} {incr round} {
  set retry $trunk_failed
  set trunk_failed [dict create]
  dict for {id plan} $retry {
    set around [lsearch -all -inline -not -exact [trunk_wires::neighbours [lindex $plan 2] [lindex {2000 5000 10000 20000} $round]] $id]
    set around [lmap other $around { expr {[dict exists $trunk_plans $other] ? $other : [continue]} }]
    foreach other $around {
      trunk_wires::remove N$other
      dict unset trunk_plans $other
    }
    foreach other [concat $id $around] {
      set plan [trunk_wires::plan_net [dict get $trunk_nets $other] $other]
      if {[lindex $plan 0] eq "ok"} {
        dict set trunk_plans $other $plan
      } else {
        dict set trunk_failed $other $plan
      }
    }
  }
}

dict for {id plan} $trunk_plans { trunk_wires::write_net [dict get $trunk_nets $id] $plan }
set trunk_failed [dict values [dict map {id plan} $trunk_failed { string cat [[dict get $trunk_nets $id] getName] ": " [lindex $plan 1] }]]
puts "trunk_wires: [expr {[llength $trunk_selected] - [llength $trunk_failed]}] of [llength $trunk_selected] trunk nets\
  drawn as fixed wiring"
foreach failure $trunk_failed { puts "trunk_wires: not drawn: $failure" }
if {[llength $trunk_failed] && !([info exists ::env(TRUNK_KEEP_GOING)] && $::env(TRUNK_KEEP_GOING))} {
  error "trunk_wires: [llength $trunk_failed] trunk nets could not be drawn"
}
