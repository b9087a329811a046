set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$port_master eq "NULL"} {
  utl::error FLW 952 "BUFx4_ASAP7_75t_L is not in the database"
}

# PORTS TO LEAVE ALONE
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc port_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Puts a buffer on its port pin. The legalizer then moves it onto the nearest free site inside the core.
proc place_at_port {inst bterm} {
  lassign [port_center $bterm] x y
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_cell {net side} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {$side eq "driver" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# The port keeps its net, so that the netlist's port and net names still agree, and the cells move to a new one.
proc insert_port_buffer {bterm master} {
  set block [ord::get_db_block]
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ clean
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master port_buffer_$clean]
  set inner [odb::dbNet_create $block port_buffer_${clean}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  place_at_port $buffer $bterm
}

# OUTPUTS
# buffer_ports leaves a BUFx2 on each output, and global placement puts it near the logic, up to 212 um from
# the pin in run 7. Those are resized and moved onto the pin, so that only a short wire carries the port load.
# Any other output gets a new buffer between its net and the pin.
set added 0
set resized 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] == 0} {
    continue
  }
  set drivers [port_cell $net driver]
  if {[llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
    continue
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1 && [llength $drivers] == 1
      && [string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
    set buffer [lindex $drivers 0]
    $buffer swapMaster $port_master
    place_at_port $buffer $bterm
    incr resized
    continue
  }
  insert_port_buffer $bterm $port_master
  incr added
}
utl::info FLW 950 "Output ports: $added buffers added, $resized port buffers resized to [$port_master getName]"

# INPUTS
# Buffers left by buffer_ports are moved onto the pin. buffer_ports skips inputs under case analysis, so every
# input that does not already feed exactly one buffer gets one here.
set added 0
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] == 0} {
    continue
  }
  set loads [port_cell $net load]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1
      && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    place_at_port [lindex $loads 0] $bterm
    incr moved
    continue
  }
  insert_port_buffer $bterm $port_master
  incr added
}
utl::info FLW 951 "Input ports: $added buffers added, $moved port buffers moved onto their pins"
