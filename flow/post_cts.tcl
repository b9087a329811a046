# DESIGNED TREE: TRUNK PLACES
# The tree builder moves the driver of every net that it starts from. On run 10's placement it took each trunk's
# last repeater 41 to 50 um into its quarter (clk_trunk_upper_left_repeater_1 from 78, 87 to 63, 122 um), so the
# trunk driver and the gate feeds beside the repeater's old place shared 108 um of wire (72 ps through the repeater
# at SS, 87 ps of transition at its input at FF). The repeaters go back to where the trunk put them.
set designed_tree [expr {[info exists ::env(OFE_CLOCK_TREE)] && $::env(OFE_CLOCK_TREE) eq "designed"}]
set block [ord::get_db_block]
if {$designed_tree} {
  dict for {name place} $::ofe_clock_places {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lassign $place home_x home_y
    set moved [expr {(abs($x - $home_x) + abs($y - $home_y)) / 1000.0}]
    if {$moved > 1.0} {
      puts "post_cts: $name moved [format %.1f $moved] um by the tree builder, put back"
    }
    $inst setLocation $home_x $home_y
  }
}

# DESIGNED TREE: GATES BESIDE THEIR TREES
# The builder also moves each clock gate, though not next to its own first buffer: on run 10's placement the
# velocity unit's gate stood 25 um from that buffer and 39 um from its feed, and took a BUFx4 for a far clock pin.
# A gate put back where the trunk put it is worse, because the ICGx1 then drives up to 40 um (the filter array's
# branch came 71 ps later). Each gate goes beside the first buffer of its tree instead, and the repeaters of its
# feed are spread again evenly between the feed buffer and the gate.
if {$designed_tree} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
      puts "post_cts: clock gate [$inst getName] drives [llength $loads] pins and stays"
      continue
    }
    $inst setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    set feed [$inst getName]_feed
    if {![dict exists $::ofe_clock_places $feed]} continue
    lassign [dict get $::ofe_clock_places $feed] x0 y0
    lassign [$inst getLocation] x1 y1
    set repeaters {}
    while {[dict exists $::ofe_clock_places ${feed}_repeater_[expr {[llength $repeaters] + 1}]]} {
      lappend repeaters [$block findInst ${feed}_repeater_[expr {[llength $repeaters] + 1}]]
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set run [expr {abs($x1 - $x0)}]
    set index 0
    foreach repeater $repeaters {
      incr index
      set along [expr {$length * $index / ([llength $repeaters] + 1)}]
      if {$along <= $run} {
        $repeater setLocation [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}] $y0
      } else {
        $repeater setLocation $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run)}]
      }
    }
    puts [format "post_cts: clock gate %s beside its first buffer, %.1f um from its feed over %d repeaters" \
            [$inst getName] [expr {$length / 1000.0}] [llength $repeaters]]
  }
}

# SRAM LEAF BUFFERS
# Each SRAM taken off the tree by pre_cts.tcl gets a buffer of its own, placed beside its clock pin. The buffer
# takes the input of the nearest leaf driver of the register tree that comes from the same clock net without a
# clock gate on the way, so that the SRAM is clocked with the registers around it rather than one buffer later.
proc ofe_clock_source {net} {
  # Walks up from a net through the tree's buffers and inverters to a port. Returns the port's name, or "" where a
  # clock gate or any other cell stands on the way.
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
}

proc ofe_leaf_nets {port} {
  # Nets that drive register clock pins, come from the port through buffers alone, and are driven by a buffer.
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set has_register 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        set has_register 1
      }
    }
    if {!$has_register || $driver eq ""} {
      continue
    }
    if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[ofe_clock_source $net] ne $port} {
      continue
    }
    lappend result $net
  }
  return $result
}

set block [ord::get_db_block]
set db [ord::get_db]
set leaf_master [$db findMaster BUFx16f_ASAP7_75t_L]
set ports {}
set sram_leaves {}
foreach entry $::ofe_sram_clock_pins {
  lassign $entry name net_name
  set port_net [$block findNet $net_name]
  set port ""
  foreach bterm [$port_net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    error "post_cts: SRAM $name was clocked by $net_name, which is not a port net"
  }
  if {![dict exists $ports $port]} {
    dict set ports $port [ofe_leaf_nets $port]
    puts "post_cts: [llength [dict get $ports $port]] leaf nets of $port"
  }
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  set box [$clock_pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net [dict get $ports $port] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf net of $port for SRAM $name"
  }
  regsub -all {[^A-Za-z0-9_]} $name _ clean
  set buffer [odb::dbInst_create $block $leaf_master "ofe_sram_leaf_$clean"]
  set leaf_net [odb::dbNet_create $block "ofe_sram_clk_$clean"]
  $leaf_net setSigType CLOCK
  set leaf_driver ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set feed [[$leaf_driver findITerm A] getNet]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf_net
  $clock_pin connect $leaf_net
  # Beside the leaf driver, so that the feed stays short, and strong enough for the wire to the SRAM pin: run 7's
  # BUFx4 beside the pin, 69 um from its feed, left 50.9 ps on the SRAM clock pins at TT.
  $buffer setLocation {*}[$leaf_driver getLocation]
  $buffer setPlacementStatus PLACED
  puts "post_cts: SRAM $name on a leaf buffer from [$feed getName], the input of [$leaf_driver getName] ([expr {$best_distance / 1000.0}] um away)"
  lappend sram_leaves [list $buffer $leaf_net $clock_pin $px $py $clean]
}

# SRAM PIN BUFFERS
# On the stock tree the leaf buffer stands beside its feed, and release run 8R's u_bank2 clock pin, 66 um from its
# BUFx16f, reached 116.2 ps at SS against the 70 ps data transition limit (its ECO attempts 3 and 4 cleared it with
# a buffer halfway). Where the pin lies more than 30 um from its leaf buffer, a second buffer stands beside the
# pin, a tenth of the way back towards the leaf buffer so that it lands in the rows outside the macro's halo.
if {!([info exists ::env(OFE_CLOCK_TREE)] && $::env(OFE_CLOCK_TREE) eq "designed")} {
  set near_master [$db findMaster BUFx12_ASAP7_75t_L]
  foreach entry $sram_leaves {
    lassign $entry buffer leaf_net clock_pin px py clean
    lassign [$buffer getLocation] bx by
    set reach [expr {(abs($bx - $px) + abs($by - $py)) / 1000.0}]
    if {$reach <= 30.0} {
      continue
    }
    set near [odb::dbInst_create $block $near_master "ofe_sram_pin_$clean"]
    set pin_net [odb::dbNet_create $block "ofe_sram_pin_clk_$clean"]
    $pin_net setSigType CLOCK
    $clock_pin disconnect
    [$near findITerm A] connect $leaf_net
    [$near findITerm Y] connect $pin_net
    $clock_pin connect $pin_net
    $near setLocation [expr {$px + ($bx - $px) / 10}] [expr {$py + ($by - $py) / 10}]
    $near setPlacementStatus PLACED
    puts "post_cts: SRAM clock pin of $clean [format %.1f $reach] um from its leaf buffer gets a buffer beside it"
  }
}

# CLOCK-GATE INPUTS
# The tree builder hangs each clock gate on a leaf net beside registers, and the global router keeps only nets
# without registers on the clock layers. Each gate gets a buffer of its own from the net one level up, so that
# its input net is part of the trunk (M6 and M7) at the same insertion delay.
if {!$designed_tree} {
  set gate_master [$db findMaster BUFx4_ASAP7_75t_L]
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set parent ""
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set parent [[[$driver getInst] findITerm A] getNet]
    }
    if {$parent eq ""} {
      puts "post_cts: clock gate [$inst getName] stays on [$leaf getName], which no buffer drives"
      continue
    }
    regsub -all {[^A-Za-z0-9_]} [$inst getName] _ clean
    set buffer [odb::dbInst_create $block $gate_master "ofe_gate_feed_$clean"]
    set feed [odb::dbNet_create $block "ofe_gate_clk_$clean"]
    $feed setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $feed
    $clock_pin connect $feed
    lassign [$inst getLocation] x y
    $buffer setLocation [expr {$x - 2000}] $y
    $buffer setPlacementStatus PLACED
    puts "post_cts: clock gate [$inst getName] fed from [$parent getName] in place of [$leaf getName]"
  }
}

# DANGLING CLOCK BUFFERS
# A delay buffer that the tree builder put in front of a clock gate drives nothing once the gate has its feed
# (run 7: delaynet_2_clk and delaynet_3_clk). Such buffers go, and then any buffer left driving only them.
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      continue
    }
    # The tree builder's own dummy loads (clkload*) have no output net and stay.
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    puts "post_cts: [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}

# FAR REGISTER CLOCK PINS
# The tree builder can hang a register straight on an upper-level buffer: in run 9, u_warp.vertical_lane[1] sat
# 64 um from the BUFx12 whose other loads were five leaf buffers beside it, and its clock pin reached 47.5 ps at TT
# against the 40 ps clock transition limit. A register or clock-gate clock pin more than 35 um from its driver
# gets a BUFx4 of its own beside it; pins of one net within 15 um of each other share one.
set far_master [$db findMaster BUFx4_ASAP7_75t_L]
set far_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set dbox [[$driver getInst] getBBox]
  set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
  set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    if {![regexp {^(DFF|SDF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $dx) + abs($y - $dy) > 35000} {
      lappend far [list $iterm $x $y [expr {(abs($x - $dx) + abs($y - $dy)) / 1000.0}]]
    }
  }
  while {[llength $far] > 0} {
    lassign [lindex $far 0] first fx fy
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {abs($x - $fx) + abs($y - $fy) <= 15000} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set sx 0
    set sy 0
    foreach entry $group {
      incr sx [lindex $entry 1]
      incr sy [lindex $entry 2]
    }
    set gx [expr {$sx / [llength $group]}]
    set gy [expr {$sy / [llength $group]}]
    set buffer [odb::dbInst_create $block $far_master "ofe_far_clk_$far_count"]
    set far_net [odb::dbNet_create $block "ofe_far_clk_net_$far_count"]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $far_net
      puts "post_cts: [[$iterm getInst] getName] [format %.1f [lindex $entry 3]] um from the driver of [$net getName]: on ofe_far_clk_$far_count"
    }
    $buffer setLocation $gx $gy
    $buffer setPlacementStatus PLACED
    incr far_count
  }
}
puts "post_cts: $far_count buffers for far register clock pins"
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which exists only now. SDC_FILE is unset at
# this stage, hence OFE_SDC.
set ::clock_tree_built 1
source $::env(OFE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -format end -group_path_count 1

# CLOCK PIN BUFFERS
# The port's driver (the SDC's driving cell) would otherwise drive the whole wire to the tree's root alone.
if {!$designed_tree} {
  set core [$block getCoreArea]
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set bterm [$block findBTerm $port]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 5000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ofe_clock_pin_$port -net_name ofe_clock_pin_${port}_net
  }
}

# CLOCK TRANSITIONS
# The tree builder sizes its nets against the Liberty's 70 ps, not the 40 ps clock limit, and no repair step
# touches clock nets. Every clock net goes to 33 ps here at the placement estimate, because run 12's routed clock
# nets read up to 1.2 times their estimate at SS (implementation notes, Clock transitions). A driver over the mark
# first takes the next size. At the largest size, a net whose driver stands far from its loads gets a repeater
# halfway (a move of the driver inside the tree), and any other net is split: the driver is cloned on the same
# input and the clone takes the far half of the loads, so that every sink keeps its number of levels.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_loads {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc clock_place {iterm} {
  set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_centroid {places} {
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc clock_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clock_worst {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc clock_new_buffer {master name input location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[lmap value $location { expr {int($value)} }]
  $inst setPlacementStatus PLACED
  return $net
}

proc clock_transitions {rounds} {
  set block [ord::get_db_block]
  set clock_target $::ofe_clock_target
  set buffer_sizes [lmap size {4 8 10 12 12f 16f 24} { string cat BUFx $size _ASAP7_75t_L }]
  set gate_sizes [lmap size {1 2 3 4 5} { string cat ICGx $size _ASAP7_75t_L }]
  for {set round 1} {$round <= $rounds} {incr round} {
    set changes 0
    for {set step 1} {$step <= 20} {incr step} {
      incr ::ofe_clock_pass
      # After the edits the timer updates delays only up to the levels that a query asks for, and read stale
      # transitions below the new buffers, so every delay is found again before the nets are read.
      estimate_parasitics -placement
      sta::find_delays
      set sized 0
      set moved 0
      set repeated 0
      set split 0
      set over {}
      foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [clock_driver $net]
        if {$driver eq "" || [clock_worst $net] <= $clock_target} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set sizes [expr {[string match ICG* $master] ? $gate_sizes : $buffer_sizes}]
        if {![regexp {^(BUF|ICG)} $master]} {
          lappend over [$net getName]
          continue
        }
        set index [lsearch -exact $sizes $master]
        if {$index < 0} {
          # A size off the list takes the first listed size that drives more.
          regexp {x([0-9]+)} $master -> strength
          set index [expr {[llength $sizes] - 1}]
          foreach size [lreverse $sizes] {
            regexp {x([0-9]+)} $size -> listed
            if {$listed > $strength} {
              set index [expr {[lsearch -exact $sizes $size] - 1}]
            }
          }
        }
        if {$index < [llength $sizes] - 1} {
          while {$index < [llength $sizes] - 1 && [clock_worst $net] > $clock_target} {
            incr index
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
            incr sized
          }
          continue
        }
        if {[string match ICG* $master]} {
          lappend over [$net getName]
          continue
        }
        set loads [clock_loads $net]
        set places [lmap iterm $loads { clock_place $iterm }]
        set centre [clock_centroid $places]
        set home [clock_place [$inst findITerm A]]
        set reach [tcl::mathfunc::max {*}[lmap place $places { clock_distance $place $centre }]]
        incr ::ofe_clock_added
        # A clock gate moves with the one buffer that it drives, so that the ICG keeps a short output net. The
        # buffer at a clock pin, the repeaters and a buffer that shares its gate with others keep their places, so
        # that the net before them stays short.
        set input_net [[$inst findITerm A] getNet]
        set parent [clock_driver $input_net]
        set under_gate [expr {$parent ne "" && [string match ICG* [[[$parent getInst] getMaster] getName]]}]
        set fixed [expr {[llength [$input_net getBTerms]] || [string match ofe_clock_repeater_* [$inst getName]]
                         || ($under_gate && [llength [clock_loads $input_net]] > 1)}]
        if {[llength $loads] < 2 || [clock_distance $home $centre] > $reach} {
          set middle [list [expr {([lindex $home 0] + [lindex $centre 0]) / 2}] \
                        [expr {([lindex $home 1] + [lindex $centre 1]) / 2}]]
          # Inside the tree the driver moves halfway to its loads, so that no sink gains a level (run 12's placement
          # took 70 ps more insertion on the ungated registers from a chain of repeaters below the builder's delay
          # buffer).
          if {!$fixed && [clock_distance $home $centre] > 4000} {
            $inst setLocation {*}[lmap value $middle { expr {int($value)} }]
            if {$under_gate} {
              [$parent getInst] setLocation {*}[lmap value $middle { expr {int($value)} }]
            }
            incr moved
            puts "post_cts: [$inst getName] moves towards the loads of [$net getName]"
            continue
          }
          set repeater_net [clock_new_buffer [lindex $sizes end] ofe_clock_repeater_$::ofe_clock_added \
                              [$driver getNet] $middle]
          foreach iterm $loads {
            $iterm disconnect
            $iterm connect $repeater_net
          }
          incr repeated
          puts "post_cts: repeater ofe_clock_repeater_$::ofe_clock_added on [$net getName]"
          continue
        }
        set xs [lmap place $places { lindex $place 0 }]
        set ys [lmap place $places { lindex $place 1 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set order [lsort -integer -indices [lmap place $places { lindex $place $axis }]]
        set half [expr {[llength $order] / 2}]
        set near [lmap index [lrange $order 0 [expr {$half - 1}]] { lindex $loads $index }]
        set far [lmap index [lrange $order $half end] { lindex $loads $index }]
        # The clone of a driver that keeps its place, or of one under a clock gate, stands beside it, and the clone of
        # a fixed driver keeps its place too.
        set stays [expr {$fixed || $under_gate}]
        set clone_place [expr {$stays ? [$inst getLocation] : [clock_centroid [lmap iterm $far { clock_place $iterm }]]}]
        set clone_name [expr {$fixed ? "ofe_clock_repeater_$::ofe_clock_added" : "ofe_clock_split_$::ofe_clock_added"}]
        set clone_net [clock_new_buffer $master $clone_name $input_net $clone_place]
        foreach iterm $far {
          $iterm disconnect
          $iterm connect $clone_net
        }
        if {!$stays} {
          $inst setLocation {*}[lmap value [clock_centroid [lmap iterm $near { clock_place $iterm }]] { expr {int($value)} }]
        }
        incr split
        puts "post_cts: [$net getName] split, $clone_name takes [llength $far] of its loads"
      }
      puts "post_cts: clock transition pass $::ofe_clock_pass: $sized drivers sized up, $moved moved, $repeated repeaters,\
        $split nets split, [llength $over] nets over [format %.0f $clock_target] ps left as they are"
      set pass_changes [expr {$sized + $moved + $repeated + $split}]
      incr changes $pass_changes
      if {!$pass_changes} break
    }
    foreach name $over {
      puts "post_cts: clock net $name stays over [format %.0f $clock_target] ps ([format %.1f [clock_worst [$block findNet $name]]] ps)"
    }
    # Legalization moves the new buffers by up to about 10 um, which can take a net over the mark again.
    detailed_placement
    if {!$changes} break
  }
}

# CLOCK BALANCE
# The transition step's sizes, moves and splits are not balanced across branches: on run 12's placement they took the
# skew of clk at SS from 68.7 to 135.0 ps at the placement estimate, and run 13 signed off 125.6 ps extracted with a
# port skew of 62.3 ps against the specification's 50 ps (the filter array's branch came 44 ps later than in run 12,
# the ungated upper left 20 ps earlier). Each clock's sinks (register and SRAM clock pins) are brought up towards a
# target, the 95th percentile of their late arrivals at the slow corner: a chain of BUFx4 goes in front of the
# driver of the highest net whose whole subtree is early, so that one chain serves a whole branch where it can.
# A subtree's lateness is its latest group of sinks (the mean over the sinks on one net), and it takes as many
# buffers as fit below the target with a fifth of a buffer's delay to spare, so that no group passes the target by
# more than that. The delay of one buffer is measured on the chains of each round, and starts at 25 ps so that the
# first round inserts too few rather than too many.
proc clock_tree_node {net} {
  # Returns {sink_arrivals children} for a net: the late arrivals of the sink pins on the net, and the output nets
  # of the buffers and clock gates that it drives.
  set arrivals {}
  set children {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $cell ref_name]]} {
      # The tree builder's dummy loads (clkload*, CKINVDC cells) drive no net and are no sinks.
      set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {[llength $next] && $next ne "NULL"} {
        lappend children [list $cell $next]
      }
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [list $arrivals $children]
}

proc clock_subtree_late {net} {
  # The latest group mean below a net, and every sink arrival below it (into ::ofe_balance_sinks).
  lassign [clock_tree_node $net] arrivals children
  set late -1e9
  if {[llength $arrivals]} {
    set late [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    lappend ::ofe_balance_sinks {*}$arrivals
  }
  foreach child $children {
    lassign $child cell next
    set late [expr {max($late, [clock_subtree_late $next])}]
  }
  dict set ::ofe_balance_late [get_full_name $net] $late
  return $late
}

proc clock_balance_visit {net target step} {
  lassign [clock_tree_node $net] arrivals children
  foreach child $children {
    lassign $child cell next
    set late [dict get $::ofe_balance_late [get_full_name $next]]
    set count [expr {int(floor(($target - $late) / $step + 0.2))}]
    if {$count < 1} {
      clock_balance_visit $next $target $step
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set feed [$input getNet]
    set place [$inst getLocation]
    set chain_net $feed
    $input disconnect
    for {set index 1} {$index <= $count} {incr index} {
      incr ::ofe_balance_added
      set name ofe_clock_delay_$::ofe_balance_added
      set chain_net [clock_new_buffer BUFx4_ASAP7_75t_L $name $chain_net $place]
    }
    $input connect $chain_net
    lappend ::ofe_balance_chains [list [expr {$::ofe_balance_added - $count + 1}] $::ofe_balance_added]
    puts [format "post_cts: clock balance, %d BUFx4 in front of %s (subtree %.1f ps, target %.1f ps)" \
            $count [$inst getName] $late $target]
  }
}

proc clock_balance {rounds} {
  set block [ord::get_db_block]
  set step 25.0
  set targets [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::find_delays
    # The delay of one buffer, measured on the chains of the last round.
    set delays {}
    foreach chain $::ofe_balance_chains {
      lassign $chain first last
      set begin [get_property [get_pins ofe_clock_delay_$first/A] arrival_max_rise]
      set end [get_property [get_pins ofe_clock_delay_$last/Y] arrival_max_rise]
      lappend delays [expr {($end - $begin) / ($last - $first + 1)}]
    }
    if {[llength $delays]} {
      set step [expr {max(10.0, [tcl::mathop::+ {*}$delays] / [llength $delays])}]
    }
    set ::ofe_balance_chains {}
    set before $::ofe_balance_added
    foreach clock [all_clocks] {
      set port [lindex [get_property $clock sources] 0]
      set root [get_nets [[[$block findBTerm [get_full_name $port]] getNet] getName]]
      set ::ofe_balance_sinks {}
      set ::ofe_balance_late [dict create]
      clock_subtree_late $root
      set sorted [lsort -real $::ofe_balance_sinks]
      set low [lindex $sorted 0]
      set high [lindex $sorted end]
      if {![dict exists $targets [get_name $clock]]} {
        dict set targets [get_name $clock] [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
      }
      set target [dict get $targets [get_name $clock]]
      puts [format "post_cts: clock balance round %d, %s: %d sinks %.1f to %.1f ps, target %.1f ps, buffer %.1f ps" \
              $round [get_name $clock] [llength $sorted] $low $high $target $step]
      clock_balance_visit $root $target $step
    }
    if {$::ofe_balance_added == $before} break
    detailed_placement
  }
  puts "post_cts: clock balance, $::ofe_balance_added BUFx4 in all"
}

if {!$designed_tree} {
  set ::ofe_clock_target 33.0
  set ::ofe_clock_added 0
  set ::ofe_clock_pass 0
  clock_transitions 3
  estimate_parasitics -placement
  report_clock_skew
  set ::ofe_balance_added 0
  set ::ofe_balance_chains {}
  clock_balance 5
  # The chains change the loads of the nets in front of them: the transition step runs once more.
  clock_transitions 1
  estimate_parasitics -placement
  report_clock_skew
}

# DESIGNED TREE: SIZES AND BALANCE
# The designed tree feeds each clock gate itself, and sizes and balances its branches here. This comes after the
# flow's SDC, because the placement SDC read by the stage gives far lower clock transitions on the same database
# (29 against 108 ps on one of the filter array's nets).
if {$designed_tree} {
  # SRAM leaf buffers halfway
  # Beside its feed, an SRAM's leaf buffer drove up to 71 um of wire into the 25 fF clock pin on run 7's
  # placement (133 ps at SS on u_bank0). On the designed tree it stands halfway between its feed and the pin.
  foreach inst [$block getInsts] {
    if {![string match ofe_sram_leaf_* [$inst getName]]} continue
    set box [[lindex [ofe_sinks [[$inst findITerm Y] getNet]] 0] getBBox]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {($x + ([$box xMin] + [$box xMax]) / 2) / 2}] [expr {($y + ([$box yMin] + [$box yMax]) / 2) / 2}]
  }
  ofe_clock_slews 32 {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  ofe_balance_clock_branches BUFx4_ASAP7_75t_L
  detailed_placement
  estimate_parasitics -placement
  report_clock_skew
}

# CHAIN ORDER
source [file join [file dirname [info script]] scan_reorder.tcl]

# Timing repair follows in a session of its own (flow/cts_repair.tcl).
check_placement -verbose
