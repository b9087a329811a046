# TRUNK STACKS BESIDE CELL METAL
# Counts the fixed trunk shapes on M1 and M2 (wires, and the M1 and M2 parts of V1 and V2 vias) that come within the
# layer's 18 nm spacing of another net's pin shape or of a cell obstruction on the same layer (design review J3 and
# J4). A pin of the trunk net itself is not counted; every cell's obstructions are, its own stack's cell included.
# CENSUS_SPACING (nm) widens the search, to see that it finds shapes. A trial script, not a sign-off check: sign-off's drc judges the GDS. For example:
#   CENSUS_ODB=build/flow/results/asap7/ofe/eco/6_final.odb openroad -no_init -exit scripts/trials/stack_census.tcl
read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]
set spacing [expr {[info exists ::env(CENSUS_SPACING)] ? $::env(CENSUS_SPACING) : 18}]
set bin 2000
set trunk_shapes [dict create]
set count 0
proc census_add {layer x0 y0 x1 y1 net} {
  global trunk_shapes bin spacing count
  for {set bx [expr {($x0 - $spacing) / $bin}]} {$bx <= ($x1 + $spacing) / $bin} {incr bx} {
    for {set by [expr {($y0 - $spacing) / $bin}]} {$by <= ($y1 + $spacing) / $bin} {incr by} {
      dict lappend trunk_shapes [list $layer $bx $by] [list $x0 $y0 $x1 $y1 $net]
    }
  }
  incr count
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getWireType] ne "FIXED"} continue
  incr nets
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$shape getBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach part [$via getBoxes] {
          set layer [[$part getTechLayer] getName]
          if {$layer ni {M1 M2}} continue
          census_add $layer [expr {$cx + [$part xMin]}] [expr {$cy + [$part yMin]}] \
            [expr {$cx + [$part xMax]}] [expr {$cy + [$part yMax]}] [$net getName]
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer in {M1 M2}} {
          census_add $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]
        }
      }
    }
  }
}
if {$nets == 0} {
  error "stack_census: no net with fixed wiring in $::env(CENSUS_ODB)"
}
puts "stack_census: $count M1 and M2 trunk shapes of $nets fixed nets"

# A gap under the spacing, overlap included, between a trunk shape and a cell shape.
proc census_near {layer x0 y0 x1 y1 owner} {
  global trunk_shapes bin spacing
  set hits {}
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $trunk_shapes [list $layer $bx $by]]} continue
      foreach shape [dict get $trunk_shapes [list $layer $bx $by]] {
        lassign $shape sx0 sy0 sx1 sy1 net
        if {$net eq $owner} continue
        set dx [expr {max($sx0 - $x1, $x0 - $sx1, 0)}]
        set dy [expr {max($sy0 - $y1, $y0 - $sy1, 0)}]
        if {max($dx, $dy) < $spacing && ($dx == 0 || $dy == 0 || hypot($dx, $dy) < $spacing)} {
          lappend hits "$layer $net"
        }
      }
    }
  }
  return $hits
}
# A master's box placed by the instance's orientation and origin.
proc census_place {orient origin x0 y0 x1 y1} {
  lassign $origin ox oy
  switch $orient {
    R0 { return [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
    MX { return [list [expr {$ox + $x0}] [expr {$oy - $y1}] [expr {$ox + $x1}] [expr {$oy - $y0}]] }
    MY { return [list [expr {$ox - $x1}] [expr {$oy + $y0}] [expr {$ox - $x0}] [expr {$oy + $y1}]] }
    R180 { return [list [expr {$ox - $x1}] [expr {$oy - $y1}] [expr {$ox - $x0}] [expr {$oy - $y0}]] }
    default { error "stack_census: orientation $orient not handled" }
  }
}
set pin_hits 0
set obstruction_hits 0
set by_master [dict create]
set obstructions [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set near 0
  for {set bx [expr {([$box xMin] - $spacing) / $bin}]} {$bx <= ([$box xMax] + $spacing) / $bin && !$near} {incr bx} {
    for {set by [expr {([$box yMin] - $spacing) / $bin}]} {$by <= ([$box yMax] + $spacing) / $bin} {incr by} {
      if {[dict exists $trunk_shapes [list M1 $bx $by]] || [dict exists $trunk_shapes [list M2 $bx $by]]} {
        set near 1
        break
      }
    }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set owner [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set name [$layer getName]
      if {$name ni {M1 M2}} continue
      foreach hit [census_near $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner] {
        incr pin_hits
        dict incr by_master "[$master getName] pin [lindex $hit 0]"
        puts "stack_census: pin [$inst getName]/[[$iterm getMTerm] getName] ([lindex $hit 0]) beside trunk [lindex $hit 1]"
      }
    }
  }
  set orient [$inst getOrient]
  set origin [$inst getOrigin]
  foreach obstruction [$master getObstructions] {
    set name [[$obstruction getTechLayer] getName]
    if {$name ni {M1 M2}} continue
    lassign [census_place $orient $origin [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] \
      [$obstruction yMax]] x0 y0 x1 y1
    foreach hit [census_near $name $x0 $y0 $x1 $y1 ""] {
      incr obstruction_hits
      dict incr by_master "[$master getName] obstruction [lindex $hit 0]"
      puts "stack_census: obstruction of [$inst getName] ([lindex $hit 0]) beside trunk [lindex $hit 1]"
    }
  }
}
dict for {key value} $by_master {
  puts "stack_census: $key: $value"
}
puts "stack_census: $pin_hits pin shapes and $obstruction_hits obstruction shapes within $spacing nm of another\
  net's trunk shape"
