read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

# OUTLINE AND SOURCE
set die [$block getDieArea]
puts $out "die [expr [$die xMin] / 1000.0] [expr [$die yMin] / 1000.0] [expr [$die xMax] / 1000.0] [expr [$die yMax] / 1000.0]"
puts $out "odb [file normalize $::env(ODB)]"
set points [[$block getDieAreaPolygon] getPoints]
set line outline
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  append line " [expr [$point getX] / 1000.0] [expr [$point getY] / 1000.0]"
}
puts $out $line

# PORTS
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  puts $out "port [$bterm getName] [$bterm getIoType] [$net getName]"
}

# CELLS
# Fillers, decaps and taps carry no logic and are left out. Each cell line ends with its signal pins as
# triples of pin, direction and net, which layout_picture.py walks to attribute anonymous cells.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type in {CORE_SPACER CORE_WELLTAP} || ![string match CORE* $type]} {
    continue
  } else {
    set kind core
  }
  set box [$inst getBBox]
  set line "cell [$inst getName] [$master getName] $kind [expr [$box xMin] / 1000.0] [expr [$box yMin] / 1000.0]\
            [expr [$box xMax] / 1000.0] [expr [$box yMax] / 1000.0]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    append line " [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
  }
  puts $out $line
}
close $out
