# ECO ON THE ROUTED DATABASE
# Repairs what routing left on the routed layout (with the flow's own extraction), then reroutes only what changed.
# Unchanged cells keep their places. Both corners are loaded: the slow one for transitions and setup, the fast one
# for hold.
set_thread_count $::env(NUM_CORES)
# The stage runs in two rounds (Makefile, ECO); the second round's new cells carry a suffix so that their names
# stay apart from the first round's.
set eco_suffix [expr {$::env(OFE_ECO_ROUND) == 1 ? "" : "_r$::env(OFE_ECO_ROUND)"}]
puts "eco: round $::env(OFE_ECO_ROUND) on $::env(ECO_IN)"
define_corners slow fast
foreach lib $::env(OFE_ECO_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(OFE_ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)/6_final.odb
read_sdc $::env(ECO_IN)/6_final.sdc
source $::env(OFE_ROOT)/flow/layer_rc.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_IN)/6_final.spef
read_spef -corner fast $::env(ECO_IN)/6_final.spef
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M6-M7
report_check_types -max_slew -max_capacitance -violators -format end > $::env(ECO_OUT)/eco_before.rpt
# The worst slack is read from a path search, as the stage's checks read it. In run 23 OpenSTA's worst-slack query
# read -767.0 ps after round 1's halfway buffers while every path search in the session read -35.0 ps, and no path
# end had -767 ps. Each path is read as it is found, since the next search deletes it.
proc eco_worst {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco: no $delay path found"
  }
  return [format %.1f $worst]
}
proc eco_slack {label} {
  puts "eco: $label: setup [eco_worst max] ps, hold [eco_worst min] ps"
}
eco_slack "before"

# STATE BEFORE
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# CLOCK BUFFERS
# No repair step touches clock nets, so two kinds of long clock wire are buffered here (implementation notes, ECO
# stage): a clock port whose net reaches more than 20 um, which the port's driver (the SDC's driving cell) drives
# alone, gets a strong buffer at the port (the tree stage already puts one there); and an SRAM clock pin that lies
# more than 45 um from its leaf buffer gets a second one halfway.
set eco_clock_buffer BUFx16f_ASAP7_75t_L
set eco_sram_reach 45.0
set eco_port_reach 20.0
proc eco_centre {shape} {
  set box [$shape getBBox]
  return [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
}
remove_fillers
global_route -start_incremental
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco: clock $name has no port"
    }
    lassign [eco_centre $bterm] x y
    set reach 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      lassign [eco_centre $iterm] load_x load_y
      set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$reach <= $eco_port_reach} {
      puts "eco: clock port $name drives [format %.1f $reach] um and keeps its pin buffer"
      continue
    }
    insert_buffer -buffer_cell $eco_clock_buffer -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
      -buffer_name ofe_clock_port_$name$eco_suffix -net_name ofe_clock_port_${name}${eco_suffix}_net
    puts "eco: clock port $name buffered at ($x $y)"
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "eco: [$inst getName]/clk has no driver"
  }
  lassign [eco_centre $pin] px py
  lassign [eco_centre $driver] dx dy
  set reach [expr {abs($px - $dx) + abs($py - $dy)}]
  if {$reach <= $eco_sram_reach} {
    continue
  }
  set x [expr {($px + $dx) / 2.0}]
  set y [expr {($py + $dy) / 2.0}]
  set label [string map {. _} [$inst getName]]
  insert_buffer -buffer_cell $eco_clock_buffer -load_pins [get_pins [$inst getName]/clk] -location [list $x $y] \
    -buffer_name ofe_sram_half_$label$eco_suffix -net_name ofe_sram_half_${label}${eco_suffix}_net
  puts "eco: [$inst getName]/clk [format %.1f $reach] um from its leaf buffer: second buffer at ($x $y)"
}

# REPAIR
# The repair session has no parasitics for the wires that it creates or reroutes (EST-0027), so a repair of the
# whole block misjudges the nets it touches. Only nets with a pin above 90% of the 70 ps limit are open to the
# transition repair, every other net is held as routed and extracted, and no timing repair follows. repair_design
# has no slack guard, so a net whose driver has less than 50 ps of setup slack stays closed as well
# (implementation notes, ECO stage).
set eco_near [sta::time_sta_ui [expr {$::env(OFE_ECO_MARK) * 1e-12}]]
set eco_guard [sta::time_sta_ui 50e-12]
proc eco_pin_net {pin} {
  if {[string match *_p_Port $pin]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      return ""
    }
    return [get_nets -quiet [[$bterm getNet] getName]]
  }
  return [get_nets -quiet -of_objects $pin]
}
set targets [dict create]
set guarded [dict create]
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $eco_near} {
    continue
  }
  set net [eco_pin_net $pin]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set critical 0
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set slack [get_property $driver slack_max]
    if {$slack ne "INF" && $slack < $eco_guard} {
      set critical 1
    }
  }
  if {$critical} {
    dict set guarded [get_full_name $net] $slew
  } else {
    dict set targets [get_full_name $net] $slew
  }
}
dict for {net slew} $guarded {
  puts "eco: guarded $net [format %.1f $slew]"
}
puts "eco: [dict size $guarded] nets near the limit left closed, their drivers under [format %.1f $eco_guard] ps of slack"
puts "eco: [dict size $targets] nets with a pin above [format %.1f $eco_near] ps"
dict for {net slew} $targets {
  puts "eco: target $net [format %.1f $slew]"
}
# DELAY-CELL DRIVERS
# A target net driven by one of the tree stage's hold delay cells (HB1xp67 to HB4xp67) stays as routed while it is
# within the limit itself: in run 12 the repair's first buffer on two such nets stood 10 um from the delay cell,
# which then drove that wire at 76.9 ps (the session judges the nets it changes with no wire, EST-0027), and a BUFx6f
# beside the delay cell loaded it to 75.8 ps (attempt 9). Untouched, their extracted transitions were 63.1 to 69.3 ps.
set eco_limit [sta::time_sta_ui 70e-12]
set delay_kept 0
foreach net [dict keys $targets] {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $driver]]]
  if {![regexp {^HB[0-9]xp67_} $master] || [dict get $targets $net] > $eco_limit} {
    continue
  }
  puts "eco: target $net ([format %.1f [dict get $targets $net]]) stays as routed, driven by $master"
  dict unset targets $net
  incr delay_kept
}
puts "eco: $delay_kept target nets of delay cells within the limit stay as routed"

# TARGET DRIVERS AS ROUTED
# The setup check after the repair needs each target's pins above the mark, the arrival at its driver and the wire
# delay to the latest of those pins, which are read here with the extraction, before the repair changes the net.
proc eco_arrival {pin} {
  set latest ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {[string is double -strict $arrival] && abs($arrival) < 1e30 && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}
proc eco_over_pins {net} {
  set over {}
  foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::eco_near} {
      lappend over $pin
    }
  }
  return $over
}
set target_drivers [dict create]
foreach net [dict keys $targets] {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
  if {[llength $driver] != 1 || [eco_arrival $driver] eq ""} {
    continue
  }
  set arrival [eco_arrival $driver]
  set over [eco_over_pins $net]
  set wire 0.0
  foreach pin $over {
    if {[eco_arrival $pin] ne ""} {
      set wire [expr {max($wire, [eco_arrival $pin] - $arrival)}]
    }
  }
  dict set target_drivers [get_full_name $driver] [list $net [lmap pin $over {get_full_name $pin}] $arrival $wire]
}

set_dont_touch [get_nets *]
foreach net [dict keys $targets] {
  unset_dont_touch [get_nets $net]
}
# The session judges the nets that repair_design creates with no wire at all (EST-0027: no estimated parasitics,
# wire load models, of which the kit has none), so it takes the smallest buffer that drives the pins alone: in run
# 12, 79 of its 80 buffers were BUFx2, and one of them, driving four NOR2 inputs, reached 75.4 ps at SS after
# routing in both the flow's extraction and sign-off's. The repair's buffers are therefore BUFx4 or larger.
set eco_small_buffers [get_lib_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL}]
set_dont_use $eco_small_buffers
repair_design -slew_margin 20 -cap_margin 10
unset_dont_use $eco_small_buffers
unset_dont_touch [get_nets *]
eco_slack "after the transition repair"

proc eco_net_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
# TARGETS THAT THE REPAIR LEFT
# repair_design judges a net by its own wire estimate, and leaves some nets that the extraction reads over the mark
# as they were: in run 15 both rounds listed _009989_ (the QN of an SDFHx4 with a 29 um wire to the buffer wire10856,
# 78.9 and 79.6 ps) and changed nothing on it, and the second round's trial on run 15's first-round database left
# wire10856/A at 69.4 ps in sign-off. A target net whose pins the session still reads above the mark (its wires and
# extraction are unchanged) gets a BUFx4f halfway between its driver and the centre of the pins above the mark,
# which drives those pins, where the driver has more than 20 ps of setup slack.
proc eco_halfway {driver pins} {
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [eco_centre [sta::sta_to_db_pin $pin]] px py
    set sx [expr {$sx + $px}]
    set sy [expr {$sy + $py}]
  }
  lassign [eco_centre [sta::sta_to_db_pin $driver]] dx dy
  return [list [expr {($dx + $sx / [llength $pins]) / 2.0}] [expr {($dy + $sy / [llength $pins]) / 2.0}]]
}
set split_buffers 0
set eco_split_slack [sta::time_sta_ui 20e-12]
foreach net [dict keys $targets] {
  set sta_net [get_nets -quiet $net]
  if {$sta_net eq "" || [eco_net_slew $net] <= $eco_near} {
    continue
  }
  set driver [get_pins -quiet -of_objects $sta_net -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "eco: target $net is still above the mark and has no single driving pin"
    continue
  }
  set slack [get_property $driver slack_max]
  if {$slack ne "INF" && $slack <= $eco_split_slack} {
    puts "eco: target $net is still above the mark and stays (driver slack [format %.1f $slack])"
    continue
  }
  set over [eco_over_pins $net]
  if {$over eq {}} {
    continue
  }
  lassign [eco_halfway $driver $over] x y
  set before_slew [eco_net_slew $net]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $over -location [list $x $y] \
    -buffer_name ofe_eco_split_$split_buffers$eco_suffix -net_name ofe_eco_split_${split_buffers}${eco_suffix}_net
  incr split_buffers
  puts "eco: target $net ([format %.1f $before_slew] after the repair): a BUFx4f at ([format %.1f $x] [format %.1f $y])\
    drives its [llength $over] pins above the mark"
}
puts "eco: $split_buffers target nets that the repair left get a buffer halfway"
eco_slack "after the halfway buffers"

# SETUP AFTER THE TRANSITION REPAIR
# repair_design adds delay without a bound. In run 20 it split the 28.6 um net from the AOI211x1 _169533_ with a
# chain of eight BUFx4f (about 170 ps), and the next round opened at -86.8 ps. On every path with negative setup
# slack, the buffers that this round put on a target net are taken back, and the net gets one BUFx4f halfway to its
# pins above the mark instead, or stays as routed if that buffer leaves its driver short of slack.
proc eco_round_buffers {driver} {
  set found {}
  set outputs [list $driver]
  while {$outputs ne {}} {
    set outputs [lassign $outputs pin]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==input"] {
      set inst [get_cells -of_objects $load]
      set name [get_full_name $inst]
      if {[dict exists $::before $name] || $name in $found
          || ![get_property [get_lib_cells -of_objects $inst] is_buffer]} {
        continue
      }
      lappend found $name
      lappend outputs [get_full_name [get_pins -of_objects $inst -filter "direction==output"]]
    }
  }
  return $found
}
# remove_buffers with an empty or unmatched list removes every buffer in the block, the clock tree's included, so
# each name is looked up first and checked again afterwards. Its count (RSZ-0026) adds up over the session.
proc eco_remove_buffers {names} {
  set block [ord::get_db_block]
  if {$names eq {}} {
    error "eco: no buffer named for removal"
  }
  foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
      error "eco: buffer $name is not in the block"
    }
  }
  remove_buffers {*}$names
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      error "eco: buffer $name was not removed"
    }
  }
}
set taken [dict create]
while {1} {
  set drivers {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property $path slack] >= 0} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {[dict exists $target_drivers $pin] && ![dict exists $taken $pin] && $pin ni $drivers} {
        lappend drivers $pin
      }
    }
  }
  if {$drivers eq {}} {
    break
  }
  foreach driver $drivers {
    set names [eco_round_buffers $driver]
    dict set taken $driver $names
    if {$names ne {}} {
      eco_remove_buffers $names
      puts "eco: target [lindex [dict get $target_drivers $driver] 0] on a path below zero: [llength $names] buffers\
        taken back ([join $names { }])"
    }
  }
}
# The session sees the halfway buffer's two nets with no wire (EST-0027). The driver is therefore held to the
# arrival it had on the whole routed net, and the wire delay to its latest pin above the mark counts once more.
set setup_buffers 0
set setup_taken 0
set setup_kept 0
dict for {driver names} $taken {
  if {$names eq {}} {
    continue
  }
  incr setup_taken
  lassign [dict get $target_drivers $driver] net over arrival wire
  if {$over eq {}} {
    puts "eco: target $net stays as routed (no pin above the mark)"
    incr setup_kept
    continue
  }
  lassign [eco_halfway [get_pins $driver] [get_pins $over]] x y
  # insert_buffer appends a number to the names it is given, so the buffer is named by what it returns.
  set label ofe_eco_setup_$setup_buffers$eco_suffix
  set name [get_full_name [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $over] \
    -location [list $x $y] -buffer_name $label -net_name ${label}_net]]
  incr setup_buffers
  set slack [get_property [get_pins $driver] slack_max]
  set now [eco_arrival [get_pins $driver]]
  set unseen [expr {($now eq "" ? 0.0 : max(0.0, $arrival - $now)) + $wire}]
  if {$slack ne "INF" && $slack < $unseen} {
    eco_remove_buffers [list $name]
    puts "eco: target $net stays as routed: a BUFx4f halfway leaves its driver [format %.1f $slack] ps of slack,\
      [format %.1f $unseen] ps of wire unseen"
    incr setup_kept
    continue
  }
  puts "eco: target $net gets a BUFx4f at ([format %.1f $x] [format %.1f $y]) for its [llength $over] pins above the\
    mark (driver slack [format %.1f $slack] ps, [format %.1f $unseen] ps of wire unseen)"
}
puts "eco: $setup_taken target nets on paths below zero without this round's buffers, $setup_kept of them as routed"
eco_slack "after the setup check"

# GUARDED NETS: DRIVER SIZES
# A net left closed by the slack guard keeps its wires and gets no buffer; its driver takes the next larger cell of
# its function and threshold voltage, up to three steps, until no pin of the net is above the 63 ps mark. A larger
# driver is faster on that net, so the path through it keeps its slack or gains (attempt 4 left 16 such pins at SS
# in its sign-off).
proc eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc eco_larger {inst} {
  set cell [get_lib_cells -of_objects $inst]
  set name [get_name $cell]
  if {![regexp {_ASAP7_75t_[A-Z]+$} $name suffix]} {
    return ""
  }
  set area [get_property $cell area]
  set best ""
  set best_area 0
  if {![regexp {^(.*x)[0-9]+(p[0-9]+)?f?_ASAP7_75t_[A-Z]+$} $name -> family]} {
    return ""
  }
  set seen {}
  foreach other [get_lib_cells -quiet ${family}*$suffix] {
    set other_name [get_name $other]
    if {$other_name in $seen || $other_name eq $name || [eco_dont_use $other_name]
        || ![regexp "^$family\[0-9\]+(p\[0-9\]+)?f?$suffix\$" $other_name]
        || ![sta::equiv_cells $cell $other]} {
      continue
    }
    lappend seen $other_name
    set other_area [get_property $other area]
    if {$other_area > $area && ($best eq "" || $other_area < $best_area)} {
      set best $other_name
      set best_area $other_area
    }
  }
  return $best
}
set upsized 0
set unsizable {}
dict for {net slew} $guarded {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "eco: guarded $net has no single driving cell and keeps its size"
    continue
  }
  set inst [get_cells -of_objects $driver]
  for {set step 0} {$step < 3 && [eco_net_slew $net] > $eco_near} {incr step} {
    set larger [eco_larger $inst]
    if {$larger eq ""} {
      puts "eco: [get_full_name $inst] ([get_name [get_lib_cells -of_objects $inst]]) has no larger cell for $net"
      if {$step == 0} {
        lappend unsizable $net
      }
      break
    }
    set from [get_name [get_lib_cells -of_objects $inst]]
    replace_cell $inst $larger
    incr upsized
    puts "eco: [get_full_name $inst] $from -> $larger for $net ([format %.1f [eco_net_slew $net]] after)"
  }
}
puts "eco: $upsized size steps on the drivers of guarded nets"

# GUARDED NETS: A BUFFER AT THE DRIVER
# A guarded net still above the mark whose driver has no larger cell at all gets one strong buffer beside its
# driver, if the driver has more than 10 ps of setup slack: the weak gate then drives a short net, and the buffer
# the long wire.
set eco_buffer_slack [sta::time_sta_ui 10e-12]
set driver_buffers 0
foreach net $unsizable {
  set slew [dict get $guarded $net]
  if {[eco_net_slew $net] <= $eco_near} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
  set slack [get_property $driver slack_max]
  if {$slack eq "INF" || $slack <= $eco_buffer_slack} {
    puts "eco: guarded $net stays as it is (driver slack [format %.1f $slack])"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets $net] -location [list $x $y] \
    -buffer_name ofe_eco_drive_$driver_buffers$eco_suffix -net_name ofe_eco_drive_${driver_buffers}${eco_suffix}_net
  puts "eco: guarded $net ([format %.1f $slew], driver slack [format %.1f $slack]) gets a BUFx6f beside [$inst getName]"
  incr driver_buffers
}
puts "eco: $driver_buffers guarded nets buffered at their drivers"

# CLOCK NET DRIVERS
# No repair step touches clock nets. A buffer of the tree whose net has a pin above 38 ps takes the next larger
# buffer, up to three steps (run 11: a BUFx12 of u_phase's tree drove 16 leaf buffers spread over 60 um, 70.5 to
# 78.0 ps at their inputs). The session's extraction reads as sign-off's, and 2 ps under the 40 ps limit is left
# for the rerouted net. A larger driver makes its subtree slightly earlier; hold is repaired below.
set eco_clock_mark [sta::time_sta_ui 38e-12]
set clock_steps 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set name [$net getName]
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq "" || [eco_net_slew $name] <= $eco_clock_mark} {
    continue
  }
  set driver [get_pins -quiet -of_objects $sta_net -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [get_cells -of_objects $driver]
  if {![string match BUF* [get_name [get_lib_cells -of_objects $inst]]]} {
    continue
  }
  for {set step 0} {$step < 3 && [eco_net_slew $name] > $eco_clock_mark} {incr step} {
    set larger [eco_larger $inst]
    if {$larger eq ""} {
      break
    }
    set from [get_name [get_lib_cells -of_objects $inst]]
    replace_cell $inst $larger
    incr clock_steps
    puts "eco: clock [get_full_name $inst] $from -> $larger for $name ([format %.1f [eco_net_slew $name]] after)"
  }
}
puts "eco: $clock_steps size steps on clock net drivers"

# HOLD
# The session reads the flow's extraction at both corners, and sign-off's own extraction at FF read hold 13 ps
# worse on run 11 (scan_in[2] to u_array.u_coef_port.stage_hold[49]/SI: +11.8 ps worst here, -1.0 ps there). Hold
# is repaired here to a 14 ps margin, with the delay cells allowed.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 14 -verbose
eco_slack "after the hold repair"
eco_slack "after the driver sizes"

# LEGALIZATION
# Cells that the repair left alone are locked, so that new and resized cells move, together with the unchanged
# cells right beside them. With every unchanged cell locked, a resized cell had to go to the nearest gap wide
# enough for it: in the second round's trial on run 13's database the repair sized the scan flop
# u_phase.tag_stage[7][28] from SDFHx1 to SDFHx2, the legalizer put it 17.7 um away, and the net into its SI
# (driven by another scan flop's QN) went from under 63 ps to 94.9 ps at SS in sign-off. Unchanged cells in the same
# row or the next one, in the same 10 um column or the next, may move so that the legalizer makes room where the
# change is. Clock tree cells (clock gates and the drivers of clock nets) stay locked. Every cell that moves has its
# nets routed again below.
set eco_column 10000
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc eco_clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
# A neighbour moves only where every net on it spans 10 um or less. In run 15 the second round moved unchanged
# buffers that drive 26 to 31 um wires (wire1895, wire3052, wire12644) by one row or about 1 um, the router drew
# those nets again, and sign-off read 6 pins at SS up to 89.5 ps on nets that no round had listed.
proc eco_short_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      set box [[$other getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > 10000} {
      return 0
    }
  }
  return 1
}
# A neighbour stays where it is if one of its nets is driven by a delay cell or already has a pin above the mark. In
# run 16R the second round moved the INVx2 _109565_ by 5.35 um as a neighbour, the net from the tree stage's delay
# cell hold14002 to it was routed again, no round judged it, and sign-off read 72.1 ps at SS on both its pins.
proc eco_settled_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^HB[0-9]xp67_} [[[$other getInst] getMaster] getName]]} {
        return 0
      }
    }
    if {[eco_net_slew [$net getName]] > $::eco_near} {
      return 0
    }
  }
  return 1
}
# A neighbour stays where it is if its box comes within 0.2 um of a trunk net's fixed M1 or M2 shape, or of its V1
# or V2 via, on a net that the neighbour has no pin on (design review J3). An unchanged trunk keeps its fixed stack,
# and a cell moved under it pairs two fixed shapes, which the detailed router's spacing check does not report. The
# trunk nets are those with fixed wiring (the route stage's drawing); the shapes are binned in 2 um squares.
set eco_stack_margin 200
set eco_stack_bin 2000
set eco_stack_bins [dict create]
set eco_stack_shapes 0
set eco_stack_nets 0
proc eco_stack_add {x0 y0 x1 y1 name} {
  set m $::eco_stack_margin
  set box [list [expr {$x0 - $m}] [expr {$y0 - $m}] [expr {$x1 + $m}] [expr {$y1 + $m}] $name]
  for {set bx [expr {($x0 - $m) / $::eco_stack_bin}]} {$bx <= ($x1 + $m) / $::eco_stack_bin} {incr bx} {
    for {set by [expr {($y0 - $m) / $::eco_stack_bin}]} {$by <= ($y1 + $m) / $::eco_stack_bin} {incr by} {
      dict lappend ::eco_stack_bins [list $bx $by] $box
    }
  }
  incr ::eco_stack_shapes
}
set eco_paths [odb::dbWirePathItr]
set eco_path [odb::dbWirePath]
set eco_item [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getWireType] ne "FIXED"} continue
  incr eco_stack_nets
  set name [$net getName]
  $eco_paths begin [$net getWire]
  while {[$eco_paths getNextPath $eco_path]} {
    while {[$eco_paths getNextShape $eco_item]} {
      set shape [$eco_item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
      } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
        continue
      }
      eco_stack_add [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name
    }
  }
}
puts "eco: $eco_stack_shapes M1, M2, V1 and V2 shapes of $eco_stack_nets fixed trunk nets hold the cells beside them"
proc eco_beside_stack {inst} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set own [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set own [[$iterm getNet] getName] 1 }
  }
  for {set bx [expr {$x0 / $::eco_stack_bin}]} {$bx <= $x1 / $::eco_stack_bin} {incr bx} {
    for {set by [expr {$y0 / $::eco_stack_bin}]} {$by <= $y1 / $::eco_stack_bin} {incr by} {
      if {![dict exists $::eco_stack_bins [list $bx $by]]} continue
      foreach shape [dict get $::eco_stack_bins [list $bx $by]] {
        lassign $shape sx0 sy0 sx1 sy1 name
        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0 && ![dict exists $own $name]} {
          return 1
        }
      }
    }
  }
  return 0
}
# A resized cell that the legalizer moves more than 2 um takes its old cell and place again, and its output net gets
# a BUFx4f beside it instead, where that output has more than 20 ps of setup slack; the placement goes back to where
# it stood before legalization and is legalized again (up to three times). In the second round's trial on run 15's
# first-round database the repair sized the scan flops u_phase.tag_stage[7][29] and u_phase.y_stage[4][19] from
# SDFHx1 to SDFHx2, the legalizer moved them 6.6 and 12.6 um, and the net into the first one's D (an INVx1 now
# driving 24.6 um) read 76.5 ps at SS in sign-off. A buffer is small and finds a place beside the cell.
set eco_move_limit 2000
set eco_refuse_slack [sta::time_sta_ui 20e-12]
set pre_places [dict create]
foreach inst [$block getInsts] {
  dict set pre_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set refusal_buffers 0
for {set attempt 1} {1} {incr attempt} {
  set changed_bins [dict create]
  set changed_places [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict set changed_bins [list [expr {$x / $eco_column}] [expr {$y / $row_height}]] 1
    dict set changed_places $name [list $x $y]
  }
  set free_neighbours 0
  set stack_neighbours 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $changed_places $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    set column [expr {$x / $eco_column}]
    set row [expr {$y / $row_height}]
    set near 0
    foreach dc {-1 0 1} {
      foreach dr {-1 0 1} {
        if {[dict exists $changed_bins [list [expr {$column + $dc}] [expr {$row + $dr}]]]} {
          set near 1
        }
      }
    }
    if {$near && ![eco_clock_cell $inst] && [eco_short_nets $inst] && [eco_settled_nets $inst]} {
      if {![eco_beside_stack $inst]} {
        incr free_neighbours
        continue
      }
      incr stack_neighbours
    }
    $inst setPlacementStatus LOCKED
  }
  puts "eco: legalization $attempt: [dict size $changed_places] new or resized cells,\
    $free_neighbours unchanged cells beside them free to move, $stack_neighbours held beside trunk stacks"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set refused {}
  dict for {name place} $changed_places {
    if {![dict exists $before $name]} continue
    set inst [$block findInst $name]
    if {[eco_clock_cell $inst]} continue
    lassign [$inst getLocation] x y
    set move [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$move <= $eco_move_limit} continue
    set outputs {}
    set slack_ok 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lappend outputs [$net getName]
      set slack [get_property [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"] slack_max]
      if {$slack ne "INF" && $slack <= $eco_refuse_slack} {
        set slack_ok 0
      }
    }
    if {$outputs eq {} || !$slack_ok} {
      puts "eco: [$inst getName] moved [format %.2f [expr {$move / 1000.0}]] um after its resize and keeps it\
        (output slack 20 ps or less)"
      continue
    }
    lappend refused [list $name $move $outputs]
  }
  if {$refused eq {} || $attempt == 3} {
    foreach item $refused {
      lassign $item name move outputs
      puts "eco: $name moved [format %.2f [expr {$move / 1000.0}]] um after its resize and keeps it (third legalization)"
    }
    break
  }
  dict for {name place} $pre_places {
    set inst [$block findInst $name]
    lassign $place location orient
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  foreach item $refused {
    lassign $item name move outputs
    set inst [$block findInst $name]
    set from [[$inst getMaster] getName]
    set old [lindex [dict get $before $name] 0]
    $inst swapMaster [[ord::get_db] findMaster $old]
    lassign [lindex [dict get $before $name] 1] x y
    $inst setLocation $x $y
    dict set pre_places $name [list [list $x $y] [$inst getOrient]]
    set box [$inst getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set by [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    foreach net $outputs {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $net] -location [list $bx $by] \
        -buffer_name ofe_eco_refused_$refusal_buffers$eco_suffix -net_name ofe_eco_refused_${refusal_buffers}${eco_suffix}_net
      incr refusal_buffers
    }
    puts "eco: $name moved [format %.2f [expr {$move / 1000.0}]] um as $from: back to $old in its place,\
      a BUFx4f on [join $outputs {, }]"
  }
  eco_slack "after refused resizes"
}
puts "eco: $refusal_buffers buffers in place of resizes that moved their cells"
set worst_move 0
set worst_name ""
dict for {name place} $changed_places {
  lassign [[$block findInst $name] getLocation] x y
  set move [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
  if {$move > $worst_move} {
    set worst_move $move
    set worst_name $name
  }
}
set moved_neighbours 0
set worst_neighbour 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed_places $name] || ![dict exists $before $name]} continue
  lassign [lindex [dict get $before $name] 1] x0 y0
  lassign [$inst getLocation] x y
  if {$x != $x0 || $y != $y0} {
    incr moved_neighbours
    set worst_neighbour [expr {max($worst_neighbour, abs($x - $x0) + abs($y - $y0))}]
  }
}
puts "eco: legalization moved new or resized cells by up to [format %.2f [expr {$worst_move / 1000.0}]] um ($worst_name),\
  and $moved_neighbours unchanged cells by up to [format %.2f [expr {$worst_neighbour / 1000.0}]] um"
check_placement -verbose

# SETUP AT THE END OF THE ROUND
# A round that ends below zero stops the stage with its worst path, rather than hand a known miss to the sign-off.
# Each path is read as it is found, because the next search deletes the paths of the last one, and reading those
# crashed the session.
eco_slack "at the end of the round"
set count 0
set worst ""
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$slack >= 0} {
    continue
  }
  incr count
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set endpoint [get_full_name [get_property $path endpoint]]
    set worst [list $slack $endpoint [get_full_name [get_property $path startpoint]]]
  }
}
if {$count > 0} {
  lassign $worst slack endpoint startpoint
  error "eco: round $::env(OFE_ECO_ROUND) ends with setup [format %.1f $slack] ps at $endpoint from $startpoint\
    (endpoints below zero: $count)"
}

# CHANGED NETS
# Every net of a new, resized or moved cell loses its wires, so that the routers build it again.
set changed 0
set cleared 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set changed_nets [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
# Some nets of changed cells have lost their wires before this point: in run 23's second round all 17 nets that its
# 6 changed cells had in round 1's routed database (which step of the session takes them was not traced). The line
# counts both: the nets of changed cells now without wires, and those whose wires were cleared here.
set unrouted 0
foreach name [dict keys $changed_nets] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: $changed new, resized or moved cells; $unrouted of their [dict size $changed_nets] nets without wires for\
  the router ($cleared of them cleared here, the rest already without wires)"
set stream [open $::env(ECO_OUT)/eco_changed_nets.txt w]
puts $stream [join [lsort [dict keys $changed_nets]] \n]
close $stream

# GUIDES
# Detailed routing runs in a session of its own (flow/eco_route.tcl), which can be repeated on this database.
# Where the repair changed nothing, the fillers go back and the routed database stands as it is.
global_route -end_incremental
write_sdc $::env(ECO_OUT)/6_1_fill.sdc
file delete $::env(ECO_OUT)/eco_unchanged
if {$changed == 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(ECO_OUT)/6_1_fill.odb
  close [open $::env(ECO_OUT)/eco_unchanged w]
} else {
  write_db $::env(ECO_OUT)/eco_placed.odb
}
