# CLOCK TRUNK WIRING
# Draws every clock trunk net as fixed wiring on M6 and M7, with one via stack at each pin (implementation notes,
# Clock trunk wiring drawn by script). The route stage sources it after global routing and its repair, before
# detailed routing (PRE_DETAIL_ROUTE_TCL), and the ECO stage's reroute sources it before its detailed routing, where
# it draws again every trunk net whose wiring the stage cleared or that the stage created, clear of the routed
# wires. A trunk net that it cannot draw stops it with the net's name.
#
# TRUNK NETS
# The trunk nets are taken from the clock-layer report's own code, up to its landing checks, so that the nets drawn
# here are exactly the nets it judges.
set trunk_report [file join [file dirname [info script]] .. scripts clock_layers.tcl]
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

  # REPAIR STATE
  variable soft 0                      ;# other trunks' shapes give way and are noted
  variable giving {}                   ;# the trunks that may give way, or every one taken up less than the limit
  variable conflicts [dict create]
  variable rips [dict create]
  variable rip_limit 3
  variable blocker ""
  variable dead [dict create]          ;# stacks that other nets' metal rules out, for one net's planning
  variable banned [dict create]        ;# stacks already tried in a negotiation
  variable stack_cache [dict create]
  variable options_cache [dict create]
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

proc trunk_wires::nearest {values target} {
  return [lsort -command [list apply {{target a b} { expr {abs($a - $target) - abs($b - $target)} }} $target] $values]
}

# SHAPE INDEX
# Each entry is {x0 y0 x1 y1 owner extra fixed}. A trunk net's shapes belong to N<id> on M6, M7 and V6 and to
# N<id>.<pin> below, since the stacks of one net must not touch. Fixed entries (cell pins) stay when a net is
# taken up.
proc trunk_wires::bins_of {rect margin} {
  variable bin
  lassign $rect x0 y0 x1 y1
  set keys {}
  for {set bx [expr {($x0 - $margin) / $bin}]} {$bx <= ($x1 + $margin) / $bin} {incr bx} {
    for {set by [expr {($y0 - $margin) / $bin}]} {$by <= ($y1 + $margin) / $bin} {incr by} { lappend keys $bx,$by }
  }
  return $keys
}

proc trunk_wires::add {layer rect owner extra {fixed ""}} {
  variable index
  variable touched
  foreach key [bins_of $rect 0] {
    dict lappend index $layer,$key [list {*}$rect $owner $extra $fixed]
    if {$fixed eq "" && ([string match N* $owner] || $owner eq "hold")} { dict set touched [lindex [split $owner .] 0] $layer,$key 1 }
  }
}

proc trunk_wires::remove {group} {
  variable index
  variable touched
  if {![dict exists $touched $group]} return
  foreach key [dict keys [dict get $touched $group]] {
    set kept {}
    foreach entry [dict get $index $key] {
      if {[lindex $entry 6] ne "" || [lindex [split [lindex $entry 4] .] 0] ne $group} { lappend kept $entry }
    }
    dict set index $key $kept
  }
  dict unset touched $group
}

# Whether a new shape keeps its spacing to every indexed shape. Shapes of the same owner may touch or overlap,
# since they are one piece of metal; cuts keep their spacing to every other cut, even of the same net, because the
# deck's cut spacing does not look at nets. In soft mode a drawn shape of another trunk net that may give way does
# not block, and its owner is noted in the conflicts.
proc trunk_wires::clear {layer rect owner extra} {
  variable index
  variable spacing
  variable die
  variable soft
  variable giving
  variable conflicts
  variable rips
  variable rip_limit
  variable blocker
  lassign $rect x0 y0 x1 y1
  set blocker die
  if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} { return 0 }
  lassign [dict get $spacing $layer] beside along corner
  set cut [string match V* $layer]
  set across_y [expr {$cut || [horizontal $layer]}]
  set reach [expr {max($beside, $along, $corner) + $extra}]
  set group [lindex [split $owner .] 0]
  foreach key [bins_of $rect [expr {$reach + $::trunk_wires::wide_spacing}]] {
    if {![dict exists $index $layer,$key]} continue
    foreach entry [dict get $index $layer,$key] {
      lassign $entry a0 b0 a1 b1 other other_extra fixed
      set dx [expr {max(0, $a0 - $x1, $x0 - $a1)}]
      set dy [expr {max(0, $b0 - $y1, $y0 - $b1)}]
      if {$dx > $reach + $other_extra || $dy > $reach + $other_extra} continue
      if {$other eq $owner && !$cut && $dx == 0 && $dy == 0} continue
      set wide [expr {max($extra, $other_extra)}]
      set need_beside [expr {max($beside, $wide)}]
      set need_along [expr {max($along, $wide)}]
      set need_corner [expr {max($corner, $wide)}]
      if {$dx == 0 && $dy == 0} {
        set close 1
      } elseif {$dx == 0} {
        set close [expr {$dy < ($across_y ? $need_beside : $need_along)}]
      } elseif {$dy == 0} {
        set close [expr {$dx < ($across_y ? $need_along : $need_beside)}]
      } else {
        set close [expr {max($dx, $dy) < $need_corner}]
      }
      if {!$close} continue
      set other_group [lindex [split $other .] 0]
      if {$soft && $fixed eq "" && [string match N* $other_group] && $other_group ne $group
          && ([llength $giving] ? $other_group in $giving
              : ![dict exists $rips $other_group] || [dict get $rips $other_group] < $rip_limit)} {
        dict set conflicts $other 1
        continue
      }
      set blocker $other_group
      return 0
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

# PIECES
# A drawn net is a list of pieces, each written as a path of its own: {wire layer x0 y0 x1 y1}, {via name x y} and
# {patch layer x y rect}, where a patch's rectangle is kept relative to a point inside it.
proc trunk_wires::piece_shapes {pieces} {
  variable tech
  variable width
  set shapes {}
  foreach piece $pieces {
    switch [lindex $piece 0] {
      wire {
        lassign $piece kind layer x0 y0 x1 y1
        set half [expr {[dict get $width $layer] / 2}]
        lappend shapes [list $layer [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                                       [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]]
      }
      via {
        lassign $piece kind name x y
        lappend shapes {*}[via_boxes [$tech findVia $name] $x $y]
      }
      patch {
        lassign $piece kind layer x y rect
        lappend shapes [list $layer $rect]
      }
    }
  }
  return $shapes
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
        if {[$layer getName] eq "M2"} { add M2 [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $owner 0 pin }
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
# again in the ECO stage keeps clear of them. With regions given ({x0 y0 x1 y1} in database units), only the nets
# whose pins come within 10 um of a region are read: a net's spine lies within 20 um of its pins' median and its
# stacks and limbs between the spine and the pins, so each region is its pins' box widened by 21 um.
proc trunk_wires::load_wires {drawn {regions {}}} {
  variable block
  set kept {M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set count 0
  set reach 10000
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $drawn $net]} continue
    if {[llength $regions]} {
      set box [$net getTermBBox]
      set near 0
      foreach region $regions {
        lassign $region x0 y0 x1 y1
        if {[$box xMin] - $reach <= $x1 && [$box xMax] + $reach >= $x0 &&
            [$box yMin] - $reach <= $y1 && [$box yMax] + $reach >= $y0} { set near 1; break }
      }
      if {!$near} continue
    }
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

# Routed wires of signal nets beside the pins of the nets to draw, within margin of each pin's box on M2 to M6:
# their wires are destroyed and their names returned. The router packs signal wires up to its own spacing around a
# drawn stack, so a trunk net drawn again among them finds no way up to M6 (run 17's clock size step on the trial's
# routed database); with the wires beside its pins cleared, the router routes those nets again after the drawing.
proc trunk_wires::clear_beside {nets margin} {
  variable block
  set layers {M2 M3 M4 M5 M6 V1 V2 V3 V4 V5}
  # The boxes go into 10 um bins, so that the search takes the same time for one net to draw as for hundreds
  # (design review J2: past 20 nets the drawing cleared nothing and found no way up to M6).
  set bin 10000
  set bins [dict create]
  foreach net $nets {
    foreach terminal [terminals $net] {
      set boxes {}
      if {[string match *dbITerm* $terminal]} {
        lappend boxes [[$terminal getInst] getBBox]
      } else {
        foreach bpin [$terminal getBPins] { lappend boxes [$bpin getBBox] }
      }
      foreach box $boxes {
        set rect [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        lassign $rect x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
          for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} { dict lappend bins $bx,$by $rect }
        }
      }
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set cleared {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getWireType] eq "FIXED"} continue
    set hit 0
    $paths begin [$net getWire]
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set box [$shape getBox]
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set box $shape
          set names [list [[$shape getTechLayer] getName]]
        }
        if {![llength [lmap name $names { expr {$name in $layers ? $name : [continue]} }]]} continue
        for {set bx [expr {[$box xMin] / $bin}]} {!$hit && $bx <= [$box xMax] / $bin} {incr bx} {
          for {set by [expr {[$box yMin] / $bin}]} {!$hit && $by <= [$box yMax] / $bin} {incr by} {
            if {![dict exists $bins $bx,$by]} continue
            foreach rect [dict get $bins $bx,$by] {
              lassign $rect x0 y0 x1 y1
              if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} { set hit 1; break }
            }
          }
        }
        if {$hit} break
      }
    }
    if {$hit} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
  }
  return $cleared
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
    set shapes {}
    set pin_shapes {}
    set upper_shapes {}
    foreach geometry [$terminal getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "M2"} { lappend upper_shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }
      if {[$layer getName] ne "M1"} continue
      lappend pin_shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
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
    # The router stores a pin's access point from the instance's origin in the instance's own orientation. A
    # resized cell keeps its old master's point, which can lie outside the new pin, and a new cell has none: a
    # point is taken only where it lies inside the pin's own shape on its layer.
    set preferred {}
    foreach point [$terminal getPrefAccessPoints] {
      lassign [$point getPoint] px py
      set x [expr {[$box xMin] + $px}]
      set y [expr {[$box yMin] + $py}]
      set layer [[$point getLayer] getName]
      set inside 0
      foreach shape [expr {$layer eq "M1" ? $pin_shapes : ($layer eq "M2" ? $upper_shapes : {})}] {
        lassign $shape x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1 }
      }
      if {$inside} {
        set preferred [list $x $y]
        lappend result [list $layer $x $y [expr {[llength $upper_shapes] ? 1000 : 0}]]
      }
      break
    }
    # A cell at an even site from the row origin has its pins' upright M1 bars half a pitch off the M1 tracks. The
    # router's own access point on such a bar stands on the bar's centre line, on an M2 track: a BUFx12f sized in
    # place there has no other point (design review J1), so a bar that no track crosses is taken on its centre
    # line, after the points on tracks.
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      set xs [tracks M1 [expr {$x0 + 9}] [expr {$x1 - 9}]]
      set off_track 0
      if {![llength $xs] && $y1 - $y0 > $x1 - $x0} {
        set xs [list [expr {($x0 + $x1) / 2}]]
        set off_track 100
      }
      foreach x $xs {
        foreach y [tracks M2 [expr {$y0 + 11}] [expr {$y1 - 11}]] {
          set edge [expr {$y % $row_height}]
          if {$edge < 36 || $edge > $row_height - 36 || [list $x $y] eq $preferred} continue
          set cost [expr {$off_track + ($preferred eq "" ? 0 : 200 + abs($x - [lindex $preferred 0]) + abs($y - [lindex $preferred 1]))}]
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

# Pieces of a stack from its start up to the M6 pad of its last via: the vias, the wires between them and a patch
# where a layer's metal falls short of its minimum area.
proc trunk_wires::stack_pieces {start points} {
  variable tech
  variable vias
  variable width
  variable min_length
  set pieces {}
  lassign $start layer x y
  set previous [list $x $y]
  set below {}
  foreach point $points {
    lassign $point layer vx vy
    set name [dict get $vias $layer]
    set boxes [via_boxes [$tech findVia $name] $vx $vy]
    set on_layer [concat $below [lmap box $boxes { expr {[lindex $box 0] eq $layer ? $box : [continue]} }]]
    lassign $previous px py
    set half [expr {[dict get $width $layer] / 2}]
    if {$px != $vx || $py != $vy} {
      set wire [list wire $layer $px $py $vx $vy]
      lappend pieces $wire
      lappend on_layer {*}[piece_shapes [list $wire]]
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
        lappend pieces [list patch $layer $vx $vy \
                          [list [expr {$middle - $need / 2}] [expr {$vy - $half}] [expr {$middle + $need / 2}] [expr {$vy + $half}]]]
      } elseif {![horizontal $layer] && $y1 - $y0 < $need} {
        set middle [expr {($y0 + $y1) / 2}]
        lappend pieces [list patch $layer $vx $vy \
                          [list [expr {$vx - $half}] [expr {$middle - $need / 2}] [expr {$vx + $half}] [expr {$middle + $need / 2}]]]
      }
    }
    lappend pieces [list via $name $vx $vy]
    set below [lmap box $boxes { expr {[lindex $box 0] eq [dict get $::trunk_wires::upper $layer] ? $box : [continue]} }]
    set previous [list $vx $vy]
  }
  return $pieces
}

# BRANCHES
# An M6 piece along one track, with a patch where it is too short for the layer's minimum area.
proc trunk_wires::m6_piece {x0 x1 y} {
  set pieces {}
  set low [expr {min($x0, $x1)}]
  set high [expr {max($x0, $x1)}]
  if {$low != $high} { lappend pieces [list wire M6 $low $y $high $y] }
  if {$high - $low + 50 < 72} {
    set middle [expr {($low + $high) / 2}]
    lappend pieces [list patch M6 $middle $y [list [expr {$middle - 36}] [expr {$y - 16}] [expr {$middle + 36}] [expr {$y + 16}]]]
  }
  return $pieces
}

# Joins of a stack's top to a vertical M7 spine, each {junction pieces length limb}: the spine's y where it joins,
# the M6 and M7 length, and the M6 branch that later pins may join. A join runs along the stack's own M6 track
# where that is free, or else by a short M7 dogleg beside the stack onto a free M6 track within 2.5 um, since the
# supply stacks' M6 pads close some tracks over long stretches.
proc trunk_wires::branches {top spine} {
  lassign $top x y
  set result {}

  # DIRECT
  lappend result [list $y [concat [m6_piece $x $spine $y] [list [list via VIA67 $spine $y]]] [expr {abs($x - $spine)}] \
                    [list $y [expr {min($x, $spine)}] [expr {max($x, $spine)}]]]

  # DOGLEGS
  set side [expr {$spine >= $x ? 1 : -1}]
  set doglegs [tracks M7 [expr {$x - 64}] [expr {$x + 64}]]
  set doglegs [lsort -command [list apply {{x side a b} { expr {$side * ($b - $a)} }} $x $side] $doglegs]
  foreach row [nearest [tracks M6 [expr {$y - 2500}] [expr {$y + 2500}]] $y] {
    if {abs($row - $y) < 128} continue
    foreach dogleg [lrange $doglegs 0 1] {
      if {abs($spine - $dogleg) < 64} continue
      set pieces [m6_piece $x $dogleg $y]
      lappend pieces [list via VIA67 $dogleg $y] [list wire M7 $dogleg $y $dogleg $row] [list via VIA67 $dogleg $row]
      lappend pieces {*}[m6_piece $dogleg $spine $row] [list via VIA67 $spine $row]
      lappend result [list $row $pieces [expr {abs($x - $dogleg) + abs($row - $y) + abs($dogleg - $spine)}] \
                        [list $row [expr {min($dogleg, $spine)}] [expr {max($dogleg, $spine)}]]]
    }
  }
  return $result
}

# Joins of a stack's top to a horizontal M6 spine, in the same form, with the M7 rib as the limb: a top on the
# spine's own track needs nothing more, any other takes an M7 rib on a track beside it. A rib shorter than two M6
# tracks would put its two VIA67 cuts too close.
proc trunk_wires::ribs {top spine} {
  lassign $top x y
  if {$y == $spine} { return [list [list $x {} 0 {}]] }
  if {abs($y - $spine) < 128} { return {} }
  set result {}
  foreach rib [lrange [nearest [tracks M7 [expr {$x - 96}] [expr {$x + 96}]] $x] 0 2] {
    set pieces [m6_piece $x $rib $y]
    lappend pieces [list via VIA67 $rib $y] [list wire M7 $rib $y $rib $spine] [list via VIA67 $rib $spine]
    lappend result [list $rib $pieces [expr {abs($x - $rib) + abs($y - $spine)}] \
                      [list $rib [expr {min($y, $spine)}] [expr {max($y, $spine)}]]]
  }
  return $result
}

# Joins of a stack's top to a limb that an earlier pin of the net drew, in the same form with no junction on the
# spine, so that pins beside each other share one branch or rib as a Steiner tree would. An M6 branch {y x0 x1} is
# reached by an M7 drop from the stack's track, an M7 rib {x y0 y1} by an M6 piece along the stack's own track. A
# top beyond the limb's end takes the limb on to it, and the longer limb is the join's own.
proc trunk_wires::limb_joins {vertical limbs top} {
  lassign $top x y
  set result {}
  foreach limb $limbs {
    lassign $limb place low high
    if {$vertical} {
      if {abs($place - $y) < 128} continue
      set inside [tracks M7 [expr {$low + 64}] [expr {$high - 64}]]
      set drops [lrange [nearest $inside $x] 0 1]
      if {$x < $low || $x > $high} { lappend drops {*}[lrange [nearest [tracks M7 [expr {$x - 96}] [expr {$x + 96}]] $x] 0 1] }
      foreach drop [lsort -unique -integer $drops] {
        set pieces [m6_piece $x $drop $y]
        lappend pieces [list via VIA67 $drop $y] [list wire M7 $drop $y $drop $place] [list via VIA67 $drop $place]
        set length [expr {abs($x - $drop) + abs($y - $place)}]
        set longer {}
        if {$drop < $low || $drop > $high} {
          set end [expr {$drop < $low ? $low : $high}]
          lappend pieces [list wire M6 $end $place $drop $place]
          incr length [expr {abs($drop - $end)}]
          set longer [list $place [expr {min($low, $drop)}] [expr {max($high, $drop)}]]
        }
        lappend result [list "" $pieces $length $longer]
      }
    } else {
      if {$y >= $low + 128 && $y <= $high - 128} {
        lappend result [list "" [concat [m6_piece $x $place $y] [list [list via VIA67 $place $y]]] [expr {abs($x - $place)}] {}]
      } elseif {$y < $low - 64 || $y > $high + 64} {
        set end [expr {$y < $low ? $low : $high}]
        set pieces [concat [m6_piece $x $place $y] [list [list via VIA67 $place $y] [list wire M7 $place $end $place $y]]]
        lappend result [list "" $pieces [expr {abs($x - $place) + abs($y - $end)}] \
                          [list $place [expr {min($low, $y)}] [expr {max($high, $y)}]]]
      }
    }
  }
  return $result
}

# A net's pins in the order of their names, not the database's, which changes between runs of the tree step.
proc trunk_wires::terminals {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend result [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
  }
  set ports [lsort -index 0 [lmap bterm [$net getBTerms] { list [$bterm getName] $bterm }]]
  return [lmap entry [concat [lsort -index 0 $result] $ports] { lindex $entry 1 }]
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

# Every stack of a pin as {start cost points}, in a fixed order, so that a stack keeps its number between plans.
proc trunk_wires::pin_options {terminal} {
  variable options_cache
  if {![dict exists $options_cache $terminal]} {
    set options {}
    foreach start [starts $terminal] {
      foreach climb [climbs $start] { lappend options [list $start {*}[lrange $climb 0 1]] }
    }
    dict set options_cache $terminal $options
  }
  return [dict get $options_cache $terminal]
}

proc trunk_wires::name_of {terminal} {
  if {[string match *dbITerm* $terminal]} { return [[$terminal getInst] getName]/[[$terminal getMTerm] getName] }
  return "port [$terminal getName]"
}

# NET
# The spine runs along the longer spread of the pins: a vertical M7 spine with M6 branches where the pins spread
# more in y, a horizontal M6 spine with M7 ribs where they spread more in x. The other direction is tried when the
# first finds no room, and a net of the tree's non-default rule that finds no room with the rule's spacing is drawn
# with the LEF's.
proc trunk_wires::plan_net {net id {use_rule 1}} {
  variable tech
  variable dead
  variable stack_cache
  set dead [dict create]
  set stack_cache [dict create]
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
    set options [pin_options $terminal]
    if {![llength $options]} { return [list fail "[name_of $terminal] has no access point"] }
    lappend climbs $options
    lassign [lindex $options 0] start
    lappend xs [lindex $start 1]
    lappend ys [lindex $start 2]
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set directions [expr {$spread_y > $spread_x ? {vertical horizontal} : {horizontal vertical}}]
  set reasons {}
  foreach direction $directions {
    set plan [plan_spine $id $direction $terminals $climbs $xs $ys $extra]
    if {[lindex $plan 0] eq "ok"} { return $plan }
    lappend reasons "$direction: [lindex $plan 1]"
    if {[lindex $plan 2] eq "hopeless"} break
  }
  if {$rule ne "NULL" && $use_rule} {
    set plan [plan_net $net $id 0]
    if {[lindex $plan 0] eq "ok"} {
      puts "trunk_wires: [$net getName] drawn with the LEF's spacing, not its non-default rule's"
      return $plan
    }
  }
  return [list fail [join $reasons {; }]]
}

# One direction of spine. The spine's tracks are tried from the median of the pins outwards. In soft mode the
# spine too may run over other trunks, but only once no free track has served.
proc trunk_wires::plan_spine {id direction terminals climbs xs ys extra} {
  variable die
  variable soft
  variable conflicts
  set vertical [expr {$direction eq "vertical"}]
  set layer [expr {$vertical ? "M7" : "M6"}]
  set across [lsort -integer [expr {$vertical ? $xs : $ys}]]
  set along [expr {$vertical ? $ys : $xs}]
  set median [lindex $across [expr {[llength $across] / 2}]]
  set edges [expr {$vertical ? [list [$die yMin] [$die yMax]] : [list [$die xMin] [$die xMax]]}]
  set low [expr {max([lindex $edges 0] + 16, [tcl::mathfunc::min {*}$along] - 300)}]
  set high [expr {min([lindex $edges 1] - 16, [tcl::mathfunc::max {*}$along] + 300)}]
  set candidates [nearest [tracks $layer [expr {$median - 20000}] [expr {$median + 20000}]] $median]
  set reason "no free $layer track within 20 um of [expr {$median / 1000.0}]"
  set free_spines [dict create]
  foreach spine_pass [expr {$soft ? {0 1} : {0}}] {
    set tried 0
    foreach spine $candidates {
      if {[dict exists $free_spines $spine]} continue
      set span [spine_rect $vertical $spine $low $high]
      set conflicts [dict create]
      set keep_soft $soft
      set soft $spine_pass
      set free [clear $layer $span N$id [dict get $extra $layer]]
      set soft $keep_soft
      if {!$free} continue
      if {!$spine_pass} { dict set free_spines $spine 1 }
      if {[incr tried] > 12} break
      set plan [try_spine $id $vertical $spine $span $conflicts $terminals $climbs $extra]
      if {[lindex $plan 0] eq "ok"} { return [linsert $plan 1 $direction] }
      if {[lindex $plan 2] eq "hopeless"} { return $plan }
      set reason [lindex $plan 1]
    }
  }
  return [list fail $reason]
}

# The pins of a net against one spine. The spine is kept in the index over the pins' whole span while its pins
# are drawn, so that their stacks and joins keep clear of it or land on it, and it is cut back to its outermost
# junctions at the end. A pin that finds no room goes first on a second and third try, since the pins drawn before
# it may have taken its room. In soft mode a pin takes room from other trunks only where no free option exists.
proc trunk_wires::try_spine {id vertical spine span spine_conflicts terminals climbs extra} {
  variable soft
  variable conflicts
  variable blocker
  variable dead
  variable banned
  variable stack_cache
  set layer [expr {$vertical ? "M7" : "M6"}]
  set across [expr {$vertical ? 1 : 2}]
  # Pins nearest the spine go first, so that the pins beyond them find their limbs.
  set order [lsort -integer -index 1 [lmap options $climbs pin [lsearch -all $climbs *] {
    list $pin [expr {abs([lindex $options 0 0 $across] - $spine)}]
  }]]
  set order [lmap entry $order { lindex $entry 0 }]
  set reason ""
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    add $layer $span N$id [dict get $extra $layer]
    set plan_conflicts $spine_conflicts
    set drawn {}
    set limbs {}
    set failed ""
    foreach pin $order {
      set terminal [lindex $terminals $pin]
      set options [lindex $climbs $pin]
      # Ranked by the stack's own reach sideways, and by its distance from the spine only up to two tracks: a
      # stack that leans far towards the spine saves little M6 or M7 and takes the room of the pins beside it.
      set ordered [lsort -integer -index 1 [lmap option $options number [lsearch -all $options *] {
        list $number [expr {[lindex $option 1] + min(128, abs([lindex $option 2 end $across] - $spine))}]
      }]]
      set chosen {}
      set keep_soft $soft
      foreach pass [expr {$soft ? {0 1} : {0}}] {
        set soft $pass
        set stacks 0
        set alive 0
        foreach entry $ordered {
          set number [lindex $entry 0]
          if {[dict exists $dead $pass,$pin,$number] || [dict exists $banned $id,$pin,$number]} continue
          incr alive
          lassign [lindex $options $number] start cost points
          if {![dict exists $stack_cache $pin,$number]} {
            set stack [stack_pieces $start $points]
            dict set stack_cache $pin,$number [list $stack [piece_shapes $stack]]
          }
          lassign [dict get $stack_cache $pin,$number] stack stack_shapes
          set conflicts [dict create]
          if {![fits $stack_shapes $id $pin $extra]} {
            # Metal of other nets stays for the whole of this net's planning, so the stack stays ruled out.
            if {$blocker ne "N$id"} {
              dict set dead $pass,$pin,$number 1
              incr alive -1
            }
            continue
          }
          set stack_conflicts $conflicts
          lassign [lindex $points end] top_layer top_x top_y
          set top [list $top_x $top_y]
          set joins [concat [expr {$vertical ? [branches $top $spine] : [ribs $top $spine]}] [limb_joins $vertical $limbs $top]]
          foreach join [lsort -integer -index 2 $joins] {
            lassign $join junction join_pieces length limb
            set conflicts $stack_conflicts
            if {![fits [piece_shapes $join_pieces] $id $pin $extra]} continue
            set pieces [concat $stack $join_pieces]
            keep [concat $stack_shapes [piece_shapes $join_pieces]] $id $pin $extra
            set plan_conflicts [dict merge $plan_conflicts $conflicts]
            set chosen [list $pin $junction $pieces $number $pass]
            if {$limb ne ""} { lappend limbs $limb }
            break
          }
          if {$chosen ne "" || [incr stacks] >= 200} break
        }
        if {$chosen ne ""} break
      }
      set soft $keep_soft
      if {$chosen eq "" && !$alive} {
        remove N$id
        return [list fail "no way up to M6 from [name_of $terminal]" hopeless]
      }
      if {$chosen eq ""} {
        set failed "no stack and join for [name_of $terminal] to the spine at [expr {$spine / 1000.0}]"
        set order [concat $pin [lsearch -all -inline -not -exact $order $pin]]
        break
      }
      lappend drawn $chosen
    }
    remove N$id
    if {$failed ne ""} {
      set reason $failed
      continue
    }
    set junctions [lsort -integer -unique [lmap pin $drawn { expr {[lindex $pin 1] eq "" ? [continue] : [lindex $pin 1]} }]]
    set first [lindex $junctions 0]
    set last [lindex $junctions end]
    if {$last - $first < 40} {
      set first [expr {($first + $last) / 2 - 20}]
      set last [expr {$first + 40}]
    }
    foreach pin $drawn {
      lassign $pin index junction pieces
      keep [piece_shapes $pieces] $id $index $extra
    }
    add $layer [spine_rect $vertical $spine $first $last] N$id [dict get $extra $layer]
    return [list ok $spine $first $last $drawn [dict keys $plan_conflicts]]
  }
  return [list fail $reason]
}

proc trunk_wires::spine_rect {vertical spine low high} {
  if {$vertical} { return [list [expr {$spine - 16}] [expr {$low - 16}] [expr {$spine + 16}] [expr {$high + 16}]] }
  return [list [expr {$low - 16}] [expr {$spine - 16}] [expr {$high + 16}] [expr {$spine + 16}]]
}

# WIRE
# Every wire, via and patch is a path of its own that starts with a point, as the detailed router writes its own
# wiring. Its reader takes a via that follows a junction at the previous path's last point, and gives every wire
# after a second via down the layer above it, so paths that branch or step down are not used.
proc trunk_wires::write_net {net plan} {
  variable tech
  lassign $plan status direction spine first last drawn
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set points [lsort -integer -unique [concat $first $last [lmap pin $drawn { expr {[lindex $pin 1] eq "" ? [continue] : [lindex $pin 1]} }]]]
  set pieces {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lappend pieces [expr {$direction eq "vertical" ? [list wire M7 $spine $from $spine $to] : [list wire M6 $from $spine $to $spine]}]
  }
  foreach pin $drawn { lappend pieces {*}[lindex $pin 2] }
  foreach piece $pieces {
    switch [lindex $piece 0] {
      wire {
        lassign $piece kind layer x0 y0 x1 y1
        $encoder newPath [$tech findLayer $layer] FIXED
        $encoder addPoint $x0 $y0
        $encoder addPoint $x1 $y1
      }
      via {
        lassign $piece kind name x y
        set via [$tech findVia $name]
        $encoder newPath [$via getBottomLayer] FIXED
        $encoder addPoint $x $y
        $encoder addTechVia $via
      }
      patch {
        lassign $piece kind layer x y rect
        lassign $rect x0 y0 x1 y1
        $encoder newPath [$tech findLayer $layer] FIXED
        $encoder addPoint $x $y
        $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
      }
    }
  }
  $encoder end
  $net setWireType FIXED
}

# DRAWING
# Every trunk net is drawn unless it already has fixed wiring; TRUNK_NETS may name a few of them for a trial. A
# trunk net with routed wiring loses it first. The flow may source this file inside a procedure, and the repair's
# procedures share these tables, so they are global.
global trunk_plans trunk_failed trunk_nets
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
if {![llength $trunk_selected]} {
  puts "trunk_wires: every one of the [llength $::trunks] trunk nets has fixed wiring, so none is drawn"
  return
}
puts "trunk_wires: [llength $trunk_selected] of [llength $::trunks] trunk nets to draw"
# The regions that other nets' wires are read in, when few nets are drawn among routed wires (the ECO stage).
set trunk_regions {}
if {[llength $trunk_selected] <= 20} {
  foreach net $trunk_selected {
    set box [$net getTermBBox]
    lappend trunk_regions [list [expr {[$box xMin] - 21000}] [expr {[$box yMin] - 21000}] \
                                [expr {[$box xMax] + 21000}] [expr {[$box yMax] + 21000}]]
  }
}
# Nets with the tree's non-default rule need the most room, so they are drawn first, then the nets with more pins.
# Ties go by net name: the database's order of nets changes between runs of the tree step (design review J6).
set trunk_selected [lsort -command {apply {{a b} {
  set rule_a [expr {[$a getNonDefaultRule] ne "NULL"}]
  set rule_b [expr {[$b getNonDefaultRule] ne "NULL"}]
  if {$rule_a != $rule_b} { return [expr {$rule_b - $rule_a}] }
  set pins [expr {[llength [$b getITerms]] + [llength [$b getBTerms]] - [llength [$a getITerms]] - [llength [$a getBTerms]]}]
  if {$pins != 0} { return $pins }
  string compare [$a getName] [$b getName]
}}} $trunk_selected]
set trunk_ids [dict create]
set trunk_nets [dict create]
set trunk_id 0
foreach net $trunk_selected {
  dict set trunk_nets [incr trunk_id] $net
  dict set trunk_ids $net $trunk_id
}
trunk_wires::load_fixed $trunk_ids
# Among routed wires (the ECO stage), the signal wires beside the pins of the nets to draw are cleared first,
# however many nets are drawn. With TRUNK_CLEARED_NETS set, their names are added to that file, which the ECO
# stage's judge reads. Before detailed routing no signal net has wires, and none is cleared.
set trunk_cleared [trunk_wires::clear_beside $trunk_selected 200]
puts "trunk_wires: wires of [llength $trunk_cleared] signal nets beside the pins cleared for the router to route again"
if {[info exists ::env(TRUNK_CLEARED_NETS)] && [llength $trunk_cleared]} {
  set trunk_stream [open $::env(TRUNK_CLEARED_NETS) a]
  puts $trunk_stream [join $trunk_cleared \n]
  close $trunk_stream
}
puts "trunk_wires: [trunk_wires::load_wires $trunk_drawn $trunk_regions] wire shapes of other nets kept clear of"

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
puts "trunk_wires: first pass drew [dict size $trunk_plans] of [dict size $trunk_nets] trunk nets"

# REPAIR
# A net that found no room is drawn again in soft mode, where the shapes of other trunks do not block it. The
# trunks that its soft drawing runs into are taken up, the net is drawn for real in the room they left, and they
# are drawn again after it on what is left, each free to take other tracks and stacks. A trunk is taken up at
# most three times, so that two nets that want the same room cannot trade it for ever.
proc trunk_wires::soft_plan {net id {others {}}} {
  variable soft
  variable giving
  set soft 1
  set giving $others
  set plan [plan_net $net $id]
  set soft 0
  set giving {}
  remove N$id
  return $plan
}

proc trunk_wires::groups_of {plan} {
  return [lsort -unique -integer [lmap owner [lindex $plan 6] { string range [lindex [split $owner .] 0] 1 end }]]
}

proc trunk_wires::draw {id} {
  upvar #0 trunk_plans plans trunk_failed failed trunk_nets nets
  set plan [plan_net [dict get $nets $id] $id]
  if {[lindex $plan 0] eq "ok"} {
    dict set plans $id $plan
    dict unset failed $id
    return 1
  }
  dict set failed $id $plan
  return 0
}

proc trunk_wires::take_up {id} {
  upvar #0 trunk_plans plans
  remove N$id
  dict unset plans $id
}

# Two stacks of different trunks that want the same room, one at a pin of each net: the pairs of stacks that keep
# their spacing to each other and to everything else are tried, cheapest first, with each net held to its own stack
# of the pair while both are drawn in full.
proc trunk_wires::pair_search {first first_pin second second_pin} {
  upvar #0 trunk_nets nets
  variable banned
  set extra [dict create]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} { dict set extra $layer 0 }
  take_up $first
  take_up $second
  set sides {}
  foreach id [list $first $second] pin [list $first_pin $second_pin] {
    set terminal [lindex [terminals [dict get $nets $id]] $pin]
    set free {}
    set number 0
    foreach option [pin_options $terminal] {
      lassign $option start cost points
      set shapes [piece_shapes [stack_pieces $start $points]]
      if {[fits $shapes $id $pin $extra]} { lappend free [list $number $cost $shapes] }
      incr number
    }
    lappend sides $free [llength [pin_options $terminal]]
  }
  lassign $sides first_free first_count second_free second_count
  set pairs {}
  foreach a [lrange [lsort -integer -index 1 $first_free] 0 59] {
    keep [lindex $a 2] $first $first_pin $extra
    foreach b [lsort -integer -index 1 $second_free] {
      if {[fits [lindex $b 2] $second $second_pin $extra]} { lappend pairs [list [lindex $a 0] [lindex $b 0] [expr {[lindex $a 1] + [lindex $b 1]}]] }
    }
    remove N$first
  }
  set ok 0
  foreach pair [lrange [lsort -integer -index 2 $pairs] 0 39] {
    lassign $pair a b
    set banned [dict create]
    for {set number 0} {$number < $first_count} {incr number} { if {$number != $a} { dict set banned $first,$first_pin,$number 1 } }
    for {set number 0} {$number < $second_count} {incr number} { if {$number != $b} { dict set banned $second,$second_pin,$number 1 } }
    if {[draw $first] && [draw $second]} {
      set ok 1
      break
    }
    take_up $first
    take_up $second
  }
  set banned [dict create]
  if {!$ok} {
    draw $first
    draw $second
  }
  return $ok
}

# Where a net that was taken up finds no room after the net that took its room, or where a net is blocked only by
# trunks taken up too often, the two sides are drawn again the other way round: the blocked net's soft drawing is
# held as fixed metal while the nets in its way are drawn again around it, and the blocked net is then drawn into
# the room that was held. When that fails, the stacks that its soft drawing took from the others are barred and
# the next soft drawing is held, up to twenty times.
proc trunk_wires::negotiate {others id} {
  upvar #0 trunk_nets nets trunk_plans plans
  variable banned
  set banned [dict create]
  set giving [lmap other $others { string cat N $other }]
  for {set try 0} {$try < 20} {incr try} {
    set plan [soft_plan [dict get $nets $id] $id $giving]
    if {[lindex $plan 0] ne "ok"} break
    lassign $plan status direction spine first last drawn
    set shapes [list [list [expr {$direction eq "vertical" ? "M7" : "M6"}] \
                        [spine_rect [expr {$direction eq "vertical"}] $spine $first $last]]]
    foreach pin $drawn { lappend shapes {*}[piece_shapes [lindex $pin 2]] }
    foreach shape $shapes { add {*}$shape hold 0 }
    foreach other $others { take_up $other }
    set ok 1
    foreach other $others { if {![draw $other]} { set ok 0 } }
    remove hold
    if {$ok && [draw $id]} {
      set banned [dict create]
      return 1
    }
    take_up $id
    set barred 0
    foreach pin $drawn {
      lassign $pin index junction pieces number pass
      if {$pass} { dict set banned $id,$index,$number 1; incr barred }
    }
    if {!$barred} break
  }
  set banned [dict create]
  foreach other $others { if {![dict exists $plans $other]} { draw $other } }
  return [draw $id]
}

set trunk_undrawable [dict create]
set trunk_steps 0
set trunk_negotiations [dict create]
while {[dict size $trunk_failed] && $trunk_steps < 200} {
  set trunk_id [lindex [dict keys $trunk_failed] 0]
  set net [dict get $trunk_nets $trunk_id]
  set first_reason [lindex [dict get $trunk_failed $trunk_id] 1]
  dict unset trunk_failed $trunk_id
  incr trunk_steps
  set plan [trunk_wires::soft_plan $net $trunk_id]
  if {[lindex $plan 0] eq "ok"} {
    set blockers [trunk_wires::groups_of $plan]
    foreach other $blockers {
      trunk_wires::take_up $other
      dict incr trunk_wires::rips N$other
    }
    set names [lmap other $blockers { [dict get $trunk_nets $other] getName }]
    puts "trunk_wires: [$net getName] ($first_reason) takes up [expr {[llength $names] ? [join $names {, }] : "no other net"}]"
    trunk_wires::draw $trunk_id
    foreach other $blockers {
      if {[trunk_wires::draw $other] || ![dict exists $trunk_plans $trunk_id]} continue
      set result [trunk_wires::negotiate [list $trunk_id] $other]
      puts "trunk_wires: [[dict get $trunk_nets $other] getName] drawn again around [$net getName]\
        [expr {$result ? "with its stacks held" : "without success"}]"
    }
    continue
  }
  # Blocked by trunks taken up too often: those trunks give way once more, around the net's held stacks.
  set plan [trunk_wires::soft_plan $net $trunk_id [lmap other [dict keys $trunk_plans] { string cat N $other }]]
  if {[lindex $plan 0] ne "ok"} {
    dict set trunk_undrawable $trunk_id [list fail "$first_reason; with other trunks giving way: [lindex $plan 1]"]
    continue
  }
  if {[dict get [dict incr trunk_negotiations $trunk_id] $trunk_id] > 3} {
    dict set trunk_undrawable $trunk_id [list fail "$first_reason; it draws when the trunks in its way give way, but\
      they find no room around it"]
    continue
  }
  set blockers [trunk_wires::groups_of $plan]
  set result 0
  # A stack that runs into one stack of a single other trunk: the two are placed as a pair.
  set contested [lsort -unique [lmap owner [lindex $plan 6] { expr {[regexp {^N\d+\.\d+$} $owner] ? $owner : [continue]} }]]
  set soft_pins [lmap pin [lindex $plan 5] { expr {[lindex $pin 4] ? [lindex $pin 0] : [continue]} }]
  if {[llength $blockers] == 1 && [llength $contested] == 1 && [llength $soft_pins] == 1} {
    lassign [split [string range [lindex $contested 0] 1 end] .] other other_pin
    set result [trunk_wires::pair_search $other $other_pin $trunk_id [lindex $soft_pins 0]]
    puts "trunk_wires: [$net getName] ($first_reason) and [[dict get $trunk_nets $other] getName] drawn with a pair of\
      stacks at [trunk_wires::name_of [lindex [trunk_wires::terminals $net] [lindex $soft_pins 0]]][expr {$result ? "" : ", without success"}]"
  }
  if {!$result} {
    set result [trunk_wires::negotiate $blockers $trunk_id]
    puts "trunk_wires: [$net getName] ($first_reason) drawn with its stacks held against\
      [join [lmap other $blockers { [dict get $trunk_nets $other] getName }] {, }][expr {$result ? "" : ", without success"}]"
  }
}
set trunk_undrawable [dict merge $trunk_failed $trunk_undrawable]

dict for {id plan} $trunk_plans { trunk_wires::write_net [dict get $trunk_nets $id] $plan }
set trunk_shapes [dict create vertical 0 horizontal 0]
dict for {id plan} $trunk_plans { dict incr trunk_shapes [lindex $plan 1] }
puts "trunk_wires: [dict size $trunk_plans] of [dict size $trunk_nets] trunk nets drawn as fixed wiring\
  ([dict get $trunk_shapes vertical] on a vertical M7 spine, [dict get $trunk_shapes horizontal] on a horizontal M6 spine;\
  $trunk_steps repairs)"
if {[dict size $trunk_undrawable]} {
  dict for {id plan} $trunk_undrawable { puts "trunk_wires: not drawn: [[dict get $trunk_nets $id] getName]: [lindex $plan 1]" }
  error "trunk_wires: [dict size $trunk_undrawable] trunk nets could not be drawn:\
    [join [lmap id [dict keys $trunk_undrawable] { [dict get $trunk_nets $id] getName }] {, }]"
}
