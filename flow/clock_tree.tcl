# CELLS
set pin_master BUFx24_ASAP7_75t_L
set root_master BUFx24_ASAP7_75t_L
set repeater_master BUFx16f_ASAP7_75t_L
set tap_master BUFx12_ASAP7_75t_L
# Longest trunk wire that one buffer drives. The tree's estimate takes M5 (19.3 ohm/um, 0.17 fF/um): with 45 um
# after a BUFx16f, run 7's placement read 22 ps at SS at the far end, and every trunk net is kept to one wire of
# at most this length so that the 40 ps limit keeps its margin.
set span 65.0

proc ofe_point {x y} {
  return [list [expr {round($x)}] [expr {round($y)}]]
}

proc ofe_add_buffer {master name input location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::ofe_clock_cells $inst
  return $net
}

# Buffers from one point to another along an L (horizontal first), so that no wire between two of them is
# longer than the span. Returns the net at the far end.
proc ofe_repeat {master name input from to span} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil(double($length) / [ord::microns_to_dbu $span] - 0.01)) - 1}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    set run [expr {abs($x1 - $x0)}]
    if {$along <= $run} {
      set location [ofe_point [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}] $y0]
    } else {
      set location [ofe_point $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run)}]]
    }
    set net [ofe_add_buffer $master ${name}_repeater_$index $net $location]
  }
  return $net
}

proc ofe_centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [ofe_point [expr {double($sum_x) / [llength $points]}] [expr {double($sum_y) / [llength $points]}]]
}

proc ofe_sinks {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
}

proc ofe_place_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [ofe_point [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc ofe_move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# BRANCH BALANCING
# The tree builder builds each tap's and each gate's branch apart, and their depths differ by whole buffer levels.
# post_cts.tcl calls this once the tree exists: a branch whose registers are clocked earlier than the latest
# branch of the same clock gets buffers in front of its tap or gate until the mean arrivals meet.
proc ofe_branch_arrival {cell_name} {
  set cell [get_cells $cell_name]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set pending [list [get_nets -of_objects $output]]
  set arrivals {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $load ref_name]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
        continue
      }
      set next [get_nets -quiet -of_objects [get_pins -of_objects $load -filter "direction == output"]]
      if {[llength $next] && $next ne "NULL"} {
        lappend pending $next
      }
    }
  }
  if {![llength $arrivals]} {
    error "clock_tree: branch $cell_name reaches no register"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# CLOCK TRANSITIONS
# The tree builder sizes against the Liberty's limits, not the 40 ps of the SDC, and left up to 132 ps at SS on
# run 7's placement. A clock buffer whose loads see more than the target is swapped for the next size up. Where
# the largest size is not enough, the net's wire is what is slow: the buffer is cloned on the same input, and the
# clone takes the half of the loads on the far side of the wider extent, so the level count stays the same.
proc ofe_clock_slews {target sizes} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 8} {incr pass} {
    estimate_parasitics -placement
    set swapped 0
    set split 0
    foreach inst [$block getInsts] {
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index < 0} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
      set worst 0.0
      foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $target} continue
      if {$index < [llength $sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
        incr swapped
        continue
      }
      if {[llength $loads] < 2} continue
      set places [lmap iterm $loads { ofe_place_of $iterm }]
      set xs [lmap place $places { lindex $place 0 }]
      set ys [lmap place $places { lindex $place 1 }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set order [lsort -integer -indices [lmap place $places { lindex $place $axis }]]
      set half [expr {[llength $order] / 2}]
      set near [lmap index [lrange $order 0 [expr {$half - 1}]] { lindex $loads $index }]
      set far [lmap index [lrange $order $half end] { lindex $loads $index }]
      set clone [ofe_add_buffer [lindex $sizes end] [$inst getName]_split_$pass [[$inst findITerm A] getNet] \
                   [ofe_centroid [lmap iterm $far { ofe_place_of $iterm }]]]
      ofe_move_sinks $far $clone
      $inst setLocation {*}[ofe_centroid [lmap iterm $near { ofe_place_of $iterm }]]
      incr split
    }
    puts "clock_tree: transition pass $pass, $swapped clock buffers sized up and $split split over\
      [format %.0f $target] ps"
    if {!$swapped && !$split} break
  }
}

proc ofe_balance_clock_branches {master} {
  set block [ord::get_db_block]
  set step 25.0
  set_propagated_clock [all_clocks]
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    set latest [dict create]
    foreach branch $::ofe_clock_branches {
      lassign $branch port cell_name
      set mean [ofe_branch_arrival $cell_name]
      dict set means $cell_name $mean
      if {![dict exists $latest $port] || $mean > [dict get $latest $port]} {
        dict set latest $port $mean
      }
    }
    if {$round > 1} {
      set gains {}
      dict for {cell_name count} $added {
        lappend gains [expr {([dict get $means $cell_name] - [dict get $before $cell_name]) / $count}]
      }
      set step [expr {max(10.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
    }
    set added [dict create]
    foreach branch $::ofe_clock_branches {
      lassign $branch port cell_name pin_name
      set short [expr {[dict get $latest $port] - [dict get $means $cell_name]}]
      # A branch takes a buffer only when it is early by 0.8 of a buffer's delay or more, so that a branch does not
      # overtake the latest one and raise the whole clock.
      set count [expr {$round < 4 ? int(floor($short / $step + 0.2)) : 0}]
      puts [format "clock_tree: round %d, %s mean arrival %.1f ps, %.1f ps early, %d buffers of %.1f ps" \
              $round $cell_name [dict get $means $cell_name] $short $count $step]
      if {$count < 1} continue
      set inst [$block findInst $cell_name]
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      for {set index 0} {$index < $count} {incr index} {
        set name ${cell_name}_delay_${round}_$index
        set net [ofe_add_buffer $master $name $net [$inst getLocation]]
      }
      ofe_move_sinks [list $iterm] $net
      dict set added $cell_name $count
    }
    set before $means
    if {![dict size $added]} {
      break
    }
  }
}

# OUTLINE
# The quarters of the L meet at the inner corner (W/2, H/2). Taps go to the centre of each quarter's core.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set corner_x [expr {([$die xMin] + [$die xMax]) / 2}]
set corner_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

proc ofe_quarter {point corner_x corner_y} {
  lassign $point x y
  if {$x > $corner_x} {
    return lower_right
  }
  return [expr {$y > $corner_y ? "upper_left" : "lower_left"}]
}

set centres [dict create \
  upper_left [ofe_point [expr {([$core xMin] + $corner_x) / 2.0}] [expr {($corner_y + [$core yMax]) / 2.0}]] \
  lower_left [ofe_point [expr {([$core xMin] + $corner_x) / 2.0}] [expr {([$core yMin] + $corner_y) / 2.0}]] \
  lower_right [ofe_point [expr {($corner_x + [$core xMax]) / 2.0}] [expr {([$core yMin] + $corner_y) / 2.0}]]]

# CLOCK PORTS
set ::ofe_clock_cells {}
set ::ofe_clock_branches {}
set ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ports [get_full_name $source]
  }
}
if {[llength $ports] == 0} {
  error "clock_tree: no clock port in the SDC"
}

set tree_nets {}
foreach port $ports {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set sinks [ofe_sinks $port_net]
  set gates [lmap iterm $sinks { expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]
  set ends [lmap iterm $sinks { expr {$iterm in $gates ? [continue] : $iterm} }]

  # GATES WITH THEIR SINKS
  # Each clock gate moves to the centre of its registers, so that its output net starts where its tree does. The
  # ICGx1 drives a buffer beside it and nothing else: driving the tree's first level itself, it left 220 ps at SS.
  set gate_quarters [dict create]
  foreach gate $gates {
    set inst [$gate getInst]
    set gated_net [[$inst findITerm GCLK] getNet]
    set gated_sinks [ofe_sinks $gated_net]
    set place [ofe_centroid [lmap iterm $gated_sinks { ofe_place_of $iterm }]]
    $inst setLocation {*}$place
    dict lappend gate_quarters [ofe_quarter $place $corner_x $corner_y] $gate
    set tree_net [ofe_add_buffer $repeater_master [$inst getName]_out $gated_net $place]
    ofe_move_sinks $gated_sinks $tree_net
    lappend tree_nets [$tree_net getName]
  }

  # PIN BUFFER
  set end_quarters [dict create]
  foreach iterm $ends {
    dict lappend end_quarters [ofe_quarter [ofe_place_of $iterm] $corner_x $corner_y] $iterm
  }
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
  set pin_place [ofe_point $pin_x $pin_y]
  set pin_net [ofe_add_buffer $pin_master ${port}_pin $port_net $pin_place]
  puts "clock_tree: $port: [llength $ends] registers and macros, [llength $gates] clock gates,\
    quarters [lsort [dict keys [dict merge $end_quarters $gate_quarters]]]"

  # SINGLE TAP
  # A clock whose sinks all lie in one quarter (hclk) runs from its pin buffer to one tap at their centre.
  set quarters [lsort [dict keys [dict merge $end_quarters $gate_quarters]]]
  if {[llength $quarters] == 1 && [llength $gates] == 0} {
    set tap_place [ofe_centroid [lmap iterm $ends { ofe_place_of $iterm }]]
    set feed [ofe_repeat $repeater_master ${port}_pin $pin_net $pin_place $tap_place $span]
    set tap_net [ofe_add_buffer $tap_master ${port}_tap $feed $tap_place]
    ofe_move_sinks $ends $tap_net
    lappend tree_nets [$tap_net getName]
    lappend ::ofe_clock_branches [list $port ${port}_tap A]
    continue
  }

  # ROOT AT THE INNER CORNER
  set root_place [ofe_point $corner_x [expr {$corner_y - $row_height}]]
  set feed [ofe_repeat $repeater_master ${port}_pin $pin_net $pin_place $root_place $span]
  set root_net [ofe_add_buffer $root_master ${port}_root $feed $root_place]

  # TRUNKS, HUBS AND TAPS
  # Each quarter's trunk driver stands beside the root and drives one wire to a hub halfway to the quarter's
  # centre. The hub drives the tap at the centre, and a feed buffer for each clock gate of the quarter, which
  # runs its own wire to the gate.
  foreach quarter $quarters {
    set tap_place [dict get $centres $quarter]
    lassign $root_place root_x root_y
    lassign $tap_place tap_x tap_y
    set hub_place [ofe_point [expr {($root_x + $tap_x) / 2.0}] [expr {($root_y + $tap_y) / 2.0}]]
    set trunk_net [ofe_add_buffer $repeater_master ${port}_trunk_$quarter $root_net $root_place]
    set trunk_net [ofe_repeat $repeater_master ${port}_trunk_$quarter $trunk_net $root_place $hub_place $span]
    set hub_net [ofe_add_buffer $repeater_master ${port}_hub_$quarter $trunk_net $hub_place]
    if {[dict exists $gate_quarters $quarter]} {
      foreach gate [dict get $gate_quarters $quarter] {
        set name [[$gate getInst] getName]_feed
        set feed_net [ofe_add_buffer $repeater_master $name $hub_net $hub_place]
        set feed_net [ofe_repeat $repeater_master $name $feed_net $hub_place [ofe_place_of $gate] $span]
        ofe_move_sinks [list $gate] $feed_net
        lappend ::ofe_clock_branches [list $port [[$gate getInst] getName] CLK]
      }
    }
    if {[dict exists $end_quarters $quarter]} {
      set tap_feed [ofe_repeat $repeater_master ${port}_hub_$quarter $hub_net $hub_place $tap_place $span]
      set tap_net [ofe_add_buffer $tap_master ${port}_tap_$quarter $tap_feed $tap_place]
      ofe_move_sinks [dict get $end_quarters $quarter] $tap_net
      lappend tree_nets [$tap_net getName]
      lappend ::ofe_clock_branches [list $port ${port}_tap_$quarter A]
    }
  }
}

# LEGALIZATION
detailed_placement
foreach inst $::ofe_clock_cells {
  lassign [$inst getLocation] x y
  puts "clock_tree: [$inst getName] ([[$inst getMaster] getName]) at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# TREE BUILDER BELOW THE TAPS
# The stock step builds a tree only on the listed nets: the taps' nets and the gates' outputs. A gated net left
# out of the list gets no tree at all.
# CTS_ARGS replaces the stock step's arguments, so the cluster settings are passed on here.
# The builder's own choice for the branching levels (BUFx8 on run 7) left up to 19 leaf buffers and 70 ps at SS on
# one net, so the levels above the leaves take the strongest buffer of the list.
set cts_args [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
                -tree_buf [lindex $::env(CTS_BUF_LIST) end]]
foreach {variable flag} {CTS_CLUSTER_SIZE -sink_clustering_size CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter
                         CTS_BUF_DISTANCE -distance_between_buffers} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend cts_args $flag $::env($variable)
  }
}
set ::env(CTS_ARGS) [concat $cts_args [list -clk_nets [lsort $tree_nets]]]
puts "clock_tree: tree builder on [llength $tree_nets] nets: [lsort $tree_nets]"
