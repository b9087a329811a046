# ECO JUDGE
# Reads a round's result with its own extraction at SS and lists the nets that the round must not hand on: a net
# that the round routed again with a pin above the repair's mark, and any pin of the block above the judge's limit.
# The limit lies under the specification's 70 ps by the spread between this extraction and sign-off's
# (implementation notes, ECO stage).
foreach lib $::env(OFE_ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_OUT)/6_final.odb
read_sdc $::env(ECO_OUT)/6_final.sdc
source $::env(OFE_ROOT)/flow/layer_rc.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ECO_OUT)/6_final.spef
set block [ord::get_db_block]

set mark [sta::time_sta_ui [expr {$::env(OFE_ECO_MARK) * 1e-12}]]
set clock_mark [sta::time_sta_ui 38e-12]
set limit [sta::time_sta_ui [expr {$::env(OFE_ECO_JUDGE_LIMIT) * 1e-12}]]
proc judge_worst {net} {
  set worst 0
  set worst_pin ""
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# CHANGED NETS
set changed_file $::env(ECO_OUT)/eco_changed_nets.txt
if {[file exists $::env(ECO_OUT)/eco_unchanged]} {
  set changed {}
} elseif {![file exists $changed_file]} {
  error "eco_judge: $changed_file is missing"
} else {
  set stream [open $changed_file]
  set changed [lsearch -all -inline -not [split [read $stream] \n] {}]
  close $stream
  # Nets around a pin without an access point, whose wires the route script cleared as well
  set cleared_file $::env(ECO_OUT)/eco_clear_nets.txt
  if {[file exists $cleared_file]} {
    set stream [open $cleared_file]
    set changed [lsort -unique [concat $changed [lsearch -all -inline -not [split [read $stream] \n] {}]]]
    close $stream
  }
}
set over {}
set judged 0
foreach name $changed {
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} continue
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "eco_judge: net $name is in the database but not in the timing graph"
  }
  incr judged
  lassign [judge_worst $net] worst pin
  set net_mark [expr {[$db_net getSigType] eq "CLOCK" ? $clock_mark : $mark}]
  if {$worst > $net_mark} {
    lappend over [list $name $pin $worst [format %.1f $net_mark]]
  }
}
puts "eco_judge: [llength $changed] nets routed again, $judged of them in the result, [llength $over] above the mark"

# EVERY PIN
set worst_all 0
set worst_all_pin ""
set over_limit {}
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  if {$slew > $worst_all} {
    set worst_all $slew
    set worst_all_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    if {[string match *_p_Port $pin]} {
      set bterm [$block findBTerm [get_full_name $pin]]
      set name [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? "-" : [[$bterm getNet] getName]}]
    } else {
      set net [get_nets -quiet -of_objects $pin]
      set name [expr {$net eq "" || $net eq "NULL" ? "-" : [get_full_name $net]}]
    }
    lappend over_limit [list $name [get_full_name $pin] $slew]
  }
}
puts "eco_judge: worst pin $worst_all_pin at [format %.2f $worst_all] ps;\
  [llength $over_limit] pins above the judge's limit of [format %.1f $limit] ps"

# VERDICT
set stream [open $::env(ECO_OUT)/eco_judge.txt w]
foreach item $over {
  lassign $item name pin slew net_mark
  set line "changed $name $pin [format %.2f $slew] mark $net_mark"
  puts "eco_judge: $line"
  puts $stream $line
}
foreach item $over_limit {
  lassign $item name pin slew
  set line "limit $name $pin [format %.2f $slew]"
  puts "eco_judge: $line"
  puts $stream $line
}
close $stream
