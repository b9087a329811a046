# SCAN FLOPS BY DOMAIN AND LEAF
# Flops on one leaf net are clocked within a few ps of each other, so a QN to SI hop inside a leaf needs no hold
# buffer. Chains 0 to 6 stay on clk and chain 7 on hclk, each on its own ports.
set scan_block [ord::get_db_block]
set scan_chain_count $::env(OFE_SCAN_CHAINS)
set scan_domains [list clk [expr {$scan_chain_count - 1}] hclk 1]

proc scan_clock_port {net} {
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

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set scan_leaves [dict create]
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set port [scan_clock_port $leaf]
  if {$port ni {clk hclk}} {
    utl::error FLW 940 "scan flop [$inst getName] is clocked from '$port', neither clk nor hclk"
  }
  dict lappend scan_leaves [list $port [$leaf getName]] $inst
}

# ORDER
# Chains start and end at their ports, which sit together on the bottom edge. A domain's leaves are sorted by
# their angle seen from the ports and cut into chains of equal length, so each chain owns a sector. A chain runs
# out through the lower half of its sector and back through the upper half, in radius bands of 12 um, taking each
# leaf whole. Inside a band the leaves go from the latest clock arrival to the earliest, so that a hop between
# leaves gains hold slack rather than losing it. Inside a leaf the next flop is always the nearest one.
if {[llength [all_clocks]] == 0} {
  utl::error FLW 945 "scan chains are ordered by clock arrival, but no clock is defined"
}

proc scan_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc scan_port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_origin {first count} {
  set x 0
  set y 0
  for {set index $first} {$index < $first + $count} {incr index} {
    foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
      lassign [scan_port_center $name] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
  }
  return [list [expr {$x / (2 * $count)}] [expr {$y / (2 * $count)}]]
}

# Returns {angle radius} of the centroid of insts.
proc scan_polar {insts origin} {
  lassign $origin ox oy
  set x 0
  set y 0
  foreach inst $insts {
    lassign [scan_center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set x [expr {double($x) / [llength $insts] - $ox}]
  set y [expr {double($y) / [llength $insts] - $oy}]
  return [list [expr {atan2($y, $x)}] [expr {hypot($x, $y)}]]
}

# Orders leaf pieces ({angle radius insts}) in radius bands, outwards or inwards, latest clock first in a band.
proc scan_bands {pieces direction} {
  set band [ord::microns_to_dbu 12]
  set keyed {}
  foreach piece $pieces {
    lassign $piece angle radius insts
    set row [expr {int($radius / $band)}]
    lappend keyed [list [expr {$direction * $row}] [scan_arrival [lindex $insts 0]] $insts]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -decreasing -index 1 $keyed]] { lindex $item 2 }]
}

proc scan_nearest_first {insts from} {
  set left {}
  foreach inst $insts { lappend left [list {*}[scan_center $inst] $inst] }
  lassign $from x y
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y inst
    lappend ordered $inst
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# A chain must not end on a synchronizer's flop, whose output would then also leave the block: the last flop
# that is not inside a *sync* module is moved to the end.
proc scan_end_outside_synchronizers {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync* [[lindex $chain $index] getName]]} {
      return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
  }
  utl::error FLW 941 "a scan chain holds only synchronizer flops"
}

set scan_chains {}
set scan_first 0
foreach {domain count} $scan_domains {
  set origin [scan_port_origin $scan_first $count]

  set by_angle {}
  dict for {key insts} $scan_leaves {
    if {[lindex $key 0] eq $domain} {
      lappend by_angle [list [lindex [scan_polar $insts $origin] 0] $insts]
    }
  }
  set sequence {}
  foreach item [lsort -real -index 0 $by_angle] {
    foreach inst [lindex $item 1] { lappend sequence [list $inst [[$inst findITerm CLK] getNet]] }
  }

  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $sequence] / $count}]
    set last [expr {($index + 1) * [llength $sequence] / $count - 1}]

    set pieces [dict create]
    foreach item [lrange $sequence $first $last] {
      dict lappend pieces [lindex $item 1] [lindex $item 0]
    }
    set polar {}
    dict for {leaf insts} $pieces {
      lappend polar [list {*}[scan_polar $insts $origin] $insts]
    }
    set polar [lsort -real -index 0 $polar]
    set half [expr {[llength $polar] / 2}]
    set route [concat [scan_bands [lrange $polar 0 [expr {$half - 1}]] 1] \
                      [scan_bands [lrange $polar $half end] -1]]

    set chain {}
    set position $origin
    foreach insts $route {
      set ordered [scan_nearest_first $insts $position]
      lappend chain {*}$ordered
      set position [scan_center [lindex $ordered end]]
    }
    lappend scan_chains [scan_end_outside_synchronizers $chain]
  }
  incr scan_first $count
}

# STITCH
# SI and scan_out move to their new drivers. Buffers that the placement repair put in front of an SI or a
# scan_out, and that drive nothing afterwards, are removed.
proc scan_move {term net} {
  set old [$term getNet]
  if {$old eq $net} { return "" }
  $term disconnect
  $term connect $net
  return $old
}

set scan_old_nets {}
set index 0
foreach chain $scan_chains {
  set previous [[$scan_block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    lappend scan_old_nets [scan_move [$flop findITerm SI] $previous]
    set previous [[$flop findITerm QN] getNet]
  }
  # The port keeps its buffer (flow/port_buffers.tcl): the chain's last flop takes over the buffer's input.
  set port_net [[$scan_block findBTerm "scan_out\[$index\]"] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    utl::error FLW 946 "scan_out\[$index\] has no port buffer"
  }
  lappend scan_old_nets [scan_move [$port_buffer findITerm A] $previous]
  incr index
}

set scan_removed 0
foreach net [lsort -unique $scan_old_nets] {
  while {$net ne "" && $net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set gate [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^BUF} [[$gate getMaster] getName]]} break
    set input [$gate findITerm A]
    set upstream [$input getNet]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
    incr scan_removed
    set net $upstream
  }
}
utl::info FLW 942 "Scan chains stitched again by leaf, $scan_removed unused buffers removed."

# CHECK
# Each chain is walked from its scan_in: one SI on every hop, every flop once, one domain, the expected length,
# and scan_out at the end on a flop outside the synchronizers.
set scan_seen [dict create]
set scan_lengths [dict create]
set index 0
foreach chain $scan_chains {
  set domain [expr {$index < $scan_chain_count - 1 ? "clk" : "hclk"}]
  set net [[$scan_block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set wire 0
  lassign [scan_port_center "scan_in\[$index\]"] x y
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"
          && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      utl::error FLW 943 "scan chain $index: net [$net getName] feeds [llength $next] SI pins"
    }
    set flop [lindex $next 0]
    if {[dict exists $scan_seen [$flop getName]]} {
      utl::error FLW 943 "scan chain $index: [$flop getName] is reached twice"
    }
    dict set scan_seen [$flop getName] $index
    if {[scan_clock_port [[$flop findITerm CLK] getNet]] ne $domain} {
      utl::error FLW 943 "scan chain $index: [$flop getName] is not clocked from $domain"
    }
    lassign [scan_center $flop] cx cy
    set wire [expr {$wire + abs($cx - $x) + abs($cy - $y)}]
    set x $cx
    set y $cy
    set last $flop
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lassign [scan_port_center "scan_out\[$index\]"] cx cy
  set wire [expr {$wire + abs($cx - $x) + abs($cy - $y)}]
  # The last flop reaches scan_out through the port's buffer.
  set ends {}
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$cell getMaster] getName]]} {
      foreach bterm [[[$cell findITerm Y] getNet] getBTerms] { lappend ends [$bterm getName] }
    }
  }
  if {"scan_out\[$index\]" ni $ends} {
    utl::error FLW 943 "scan chain $index: ends on [$net getName], not on scan_out\[$index\]"
  }
  if {$length != [llength $chain] || [string match *sync* [$last getName]]} {
    utl::error FLW 943 "scan chain $index: $length flops walked, [llength $chain] stitched, last [$last getName]"
  }
  set microns [format %.1f [expr {$wire / 1000.0}]]
  utl::info FLW 944 "Scan chain $index ($domain): $length flops, $microns um of links,\
    [[lindex $chain 0] getName] to [$last getName]"
  dict lappend scan_lengths $domain $length
  incr index
}

set scan_flop_count 0
foreach inst [$scan_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flop_count }
}
if {[dict size $scan_seen] != $scan_flop_count} {
  utl::error FLW 943 "[dict size $scan_seen] of $scan_flop_count scan flops are on a chain"
}
dict for {domain lengths} $scan_lengths {
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    utl::error FLW 943 "scan chains on $domain are not balanced: $lengths"
  }
}

# The parasitics of the nets that changed are estimated again for the timing repair that follows.
estimate_parasitics -placement
