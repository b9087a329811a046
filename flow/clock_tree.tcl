# CELLS
set pin_master BUFx24_ASAP7_75t_L
set root_master BUFx24_ASAP7_75t_L
set trunk_master BUFx24_ASAP7_75t_L
set feed_master BUFx24_ASAP7_75t_L
# Longest trunk wire that one buffer drives. The tree's estimate takes M5 (19.3 ohm/um, 0.17 fF/um): with 45 um
# after a BUFx16f, run 7's placement read 22 ps at SS at the far end, and every trunk net is kept to one wire of
# at most this length so that the 40 ps limit keeps its margin.
set span 65.0

proc ofe_point {x y} {
  return [list [expr {round($x)}] [expr {round($y)}]]
}

proc ofe_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Cells and nets take different names (a buffer u and its output net u_clock), because the netlist that
# Verilator reads for the shift check may not use one name for both.
proc ofe_add_buffer {master name input location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::ofe_clock_cells $inst
  return $net
}

# Buffers from one point to another along an L (horizontal first), so that no wire between two of them is
# longer than the span. Returns the nodes passed, each a location and the net that arrives there, the far end
# last.
proc ofe_repeat {master name input from to span} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil(double($length) / [ord::microns_to_dbu $span] - 0.01)) - 1}]
  set net $input
  set nodes {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    set run [expr {abs($x1 - $x0)}]
    if {$along <= $run} {
      set location [ofe_point [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}] $y0]
    } else {
      set location [ofe_point $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run)}]]
    }
    lappend nodes [list $location $net]
    set net [ofe_add_buffer $master ${name}_repeater_$index $net $location]
  }
  lappend nodes [list $to $net]
  return $nodes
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

proc ofe_driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# BRANCH ARRIVALS
# A branch is a net at the head of one part of the tree: the net that the tree builder starts from in a quarter,
# or the input of a clock gate. Its arrival is the mean over the registers and macros below it.
proc ofe_branch_arrival {net_name} {
  set pending [list [get_nets $net_name]]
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
    error "clock_tree: branch $net_name reaches no register"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# CLOCK TRANSITIONS
# The tree builder sizes against the Liberty's limits, not the 40 ps of the SDC. A clock buffer whose loads see
# more than the target is swapped for the next size up. Where the largest size is not enough, the net's wire is
# what is slow: the buffer is cloned on the same input, and the clone takes the half of the loads on the far side
# of the wider extent. A buffer that a clock gate drives is never cloned, because the ICGx1 would then drive
# several wires (attempt 1: 138 ps at SS on the filter array's gate), and neither is a trunk buffer, whose clone
# would leave the root driving wires across the quarter.
proc ofe_clock_slews {target sizes} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  for {set pass 1} {$pass <= 12} {incr pass} {
    estimate_parasitics -placement
    set swapped 0
    set split 0
    foreach inst [$block getInsts] {
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index < 0} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set loads [ofe_sinks $net]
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
      set input_net [[$inst findITerm A] getNet]
      if {[llength $loads] < 2 || [string match ICG* [ofe_driver_master $input_net]] || $inst in $::ofe_clock_cells} {
        continue
      }
      set places [lmap iterm $loads { ofe_place_of $iterm }]
      set xs [lmap place $places { lindex $place 0 }]
      set ys [lmap place $places { lindex $place 1 }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set order [lsort -integer -indices [lmap place $places { lindex $place $axis }]]
      set half [expr {[llength $order] / 2}]
      set near [lmap index [lrange $order 0 [expr {$half - 1}]] { lindex $loads $index }]
      set far [lmap index [lrange $order $half end] { lindex $loads $index }]
      set clone [ofe_add_buffer [lindex $sizes end] [$inst getName]_split_$pass $input_net \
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

# BRANCH BALANCING
# Each branch below the trunk is built apart, and their depths differ by whole buffer levels. Every branch that
# is early against the latest one of its clock gets a chain of delay buffers at its head. The target is the
# latest mean arrival before any buffer went in, so the balancing adds no delay to the clock as a whole: with a
# target that followed the latest branch, a chain that came out long raised every branch again in the next round.
proc ofe_delay_branch {net_name count master name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set loads [ofe_sinks $net]
  set place [ofe_centroid [lmap iterm $loads { ofe_place_of $iterm }]]
  set chain $net
  for {set index 0} {$index < $count} {incr index} {
    set chain [ofe_add_buffer $master ${name}_$index $chain $place]
  }
  ofe_move_sinks $loads $chain
}

proc ofe_balance_clock_branches {master} {
  set_propagated_clock [all_clocks]
  set targets [dict create]
  set steps [dict create]
  set before [dict create]
  set added [dict create]
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    foreach branch $::ofe_clock_branches {
      lassign $branch port net_name
      set mean [ofe_branch_arrival $net_name]
      dict set means $net_name $mean
      if {$round == 1 && (![dict exists $targets $port] || $mean > [dict get $targets $port])} {
        dict set targets $port $mean
      }
    }
    # The delay of one buffer is measured on each branch that took some, and starts at 30 ps.
    dict for {net_name count} $added {
      dict set steps $net_name [expr {max(15.0, ([dict get $means $net_name] - [dict get $before $net_name]) / $count)}]
    }
    set added [dict create]
    foreach branch $::ofe_clock_branches {
      lassign $branch port net_name
      set short [expr {[dict get $targets $port] - [dict get $means $net_name]}]
      set step [expr {[dict exists $steps $net_name] ? [dict get $steps $net_name] : 30.0}]
      # A branch takes a buffer only when it is early by 0.8 of a buffer's delay or more, so that it overtakes the
      # target by a fifth of a buffer at most.
      set count [expr {$round < 4 ? int(floor($short / $step + 0.2)) : 0}]
      puts [format "clock_tree: round %d, %s mean arrival %.1f ps, %.1f ps early, %d buffers of %.1f ps" \
              $round $net_name [dict get $means $net_name] $short $count $step]
      if {$count < 1} continue
      regsub -all {[^A-Za-z0-9_]} $net_name _ clean
      ofe_delay_branch $net_name $count $master ofe_delay_${clean}_$round
      dict set added $net_name $count
    }
    set before $means
    if {![dict size $added]} {
      break
    }
  }
}

# OUTLINE
# The quarters of the L meet at the inner corner (W/2, H/2). Each trunk runs to the centre of its quarter's core.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set corner_x [expr {([$die xMin] + [$die xMax]) / 2}]
set corner_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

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
  # Each clock gate moves to the centre of its registers, and the tree builder starts from its output, so that
  # its first buffer stands beside the gate.
  set gate_quarters [dict create]
  foreach gate $gates {
    set inst [$gate getInst]
    set gated_net [[$inst findITerm GCLK] getNet]
    set place [ofe_centroid [lmap iterm [ofe_sinks $gated_net] { ofe_place_of $iterm }]]
    $inst setLocation {*}$place
    dict lappend gate_quarters [ofe_quarter $place $corner_x $corner_y] $gate
    lappend tree_nets [$gated_net getName]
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
  set quarters [lsort [dict keys [dict merge $end_quarters $gate_quarters]]]
  puts "clock_tree: $port: [llength $ends] registers and macros, [llength $gates] clock gates, quarters $quarters"

  # SINGLE QUARTER
  # A clock whose sinks all lie in one quarter (hclk) runs from its pin buffer to their centre, where the tree
  # builder starts.
  if {[llength $quarters] == 1 && [llength $gates] == 0} {
    set centre [ofe_centroid [lmap iterm $ends { ofe_place_of $iterm }]]
    set leaf_net [lindex [ofe_repeat $trunk_master ${port}_pin $pin_net $pin_place $centre $span] end 1]
    ofe_move_sinks $ends $leaf_net
    lappend tree_nets [$leaf_net getName]
    lappend ::ofe_clock_branches [list $port [$leaf_net getName]]
    continue
  }

  # ROOT AT THE INNER CORNER
  set root_place [ofe_point $corner_x [expr {$corner_y - $row_height}]]
  set feed [lindex [ofe_repeat $trunk_master ${port}_pin $pin_net $pin_place $root_place $span] end 1]
  set root_net [ofe_add_buffer $root_master ${port}_root $feed $root_place]

  # TRUNKS
  # Each quarter's trunk driver stands beside the root and runs through repeaters to the quarter's centre, where
  # the tree builder starts on the quarter's own registers and macros. No tap buffer stands there, because the
  # builder puts its own first buffer at the head of the net.
  foreach quarter $quarters {
    set trunk_net [ofe_add_buffer $trunk_master ${port}_trunk_$quarter $root_net $root_place]
    set nodes [concat [list [list $root_place $trunk_net]] \
                 [ofe_repeat $trunk_master ${port}_trunk_$quarter $trunk_net $root_place [dict get $centres $quarter] $span]]
    set leaf_net [lindex $nodes end 1]
    if {[dict exists $end_quarters $quarter]} {
      ofe_move_sinks [dict get $end_quarters $quarter] $leaf_net
      lappend tree_nets [$leaf_net getName]
      lappend ::ofe_clock_branches [list $port [$leaf_net getName]]
    }

    # GATE FEEDS
    # A gate is fed by a buffer of its own from the trunk node nearest to it, so that the gated branches, the
    # latest of the clock, have no more levels than they need. At the root the feed takes the root's output
    # beside the trunk drivers, which saves the filter array's gate a level. The builder's net at the far end is
    # never used.
    if {![dict exists $gate_quarters $quarter]} continue
    set taps [lreplace [lrange $nodes 0 end-1] 0 0 [list $root_place $root_net]]
    foreach gate [dict get $gate_quarters $quarter] {
      set gate_place [ofe_place_of $gate]
      set best [lindex $taps 0]
      foreach node $taps {
        if {[ofe_distance [lindex $node 0] $gate_place] < [ofe_distance [lindex $best 0] $gate_place]} {
          set best $node
        }
      }
      lassign $best node_place node_net
      set name [[$gate getInst] getName]_feed
      set feed_net [ofe_add_buffer $feed_master $name $node_net $node_place]
      set feed_net [lindex [ofe_repeat $feed_master $name $feed_net $node_place $gate_place $span] end 1]
      ofe_move_sinks [list $gate] $feed_net
      lappend ::ofe_clock_branches [list $port [$feed_net getName]]
    }
  }
}

# LEGALIZATION
detailed_placement
set ::ofe_clock_places [dict create]
foreach inst $::ofe_clock_cells {
  lassign [$inst getLocation] x y
  dict set ::ofe_clock_places [$inst getName] [list $x $y]
  puts "clock_tree: [$inst getName] ([[$inst getMaster] getName]) at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# TREE BUILDER BELOW THE TRUNKS
# The stock step builds a tree only on the listed nets: the trunks' far ends and the gates' outputs. A gated net
# left out of the list gets no tree at all. CTS_ARGS replaces the stock step's arguments, so the cluster settings
# are passed on here. Clusters of up to 30 sinks within 50 um take the filter array's branch from six levels to
# four or five, against the builder's own choice of 10 to 20 sinks. The builder's first buffer on a gated net is
# a BUFx12, whose 1.2 fF the ICGx1 drives in about 23 ps at SS.
set cluster_size [expr {[info exists ::env(CTS_CLUSTER_SIZE)] && $::env(CTS_CLUSTER_SIZE) ne "" ? $::env(CTS_CLUSTER_SIZE) : 30}]
set cluster_diameter [expr {[info exists ::env(CTS_CLUSTER_DIAMETER)] && $::env(CTS_CLUSTER_DIAMETER) ne "" ? $::env(CTS_CLUSTER_DIAMETER) : 50}]
set cts_args [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
                -root_buf BUFx12_ASAP7_75t_L -tree_buf [lindex $::env(CTS_BUF_LIST) end] \
                -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter]
if {[info exists ::env(CTS_BUF_DISTANCE)] && $::env(CTS_BUF_DISTANCE) ne ""} {
  lappend cts_args -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
set ::env(CTS_ARGS) [concat $cts_args [list -clk_nets [lsort $tree_nets]]]
puts "clock_tree: tree builder on [llength $tree_nets] nets: [lsort $tree_nets]"
