# One corner a session, so that each corner's arrival is measured on its own.
set_thread_count $::env(NUM_CORES)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The project's SDC measures its port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_PROJECT_SDC)
source $::env(OFE_ROOT)/flow/layer_rc.tcl
set_propagated_clock [all_clocks]

proc picoseconds {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# Worst slack of the paths that start or end at a data port, in ps.
proc port_slack {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} {
    utl::error FLW 912 "no $side path for $args at $::env(VIEWS_CORNER)"
  }
  format %.2f $worst
}

# REFERENCE REGISTERS
# Each port delay counts from one register's clock pin, the one nearest the mean arrival. Its early and late
# arrivals are what the analysis adds to the delay.
set clocks {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set mean [mean_clock_arrival $clock]
  set words [at_mean_arrival $clock]
  set index [lsearch $words -reference_pin]
  if {$mean <= 0 || $index < 0} {
    utl::error FLW 911 "$clock has no clock arrival at $::env(VIEWS_CORNER); the tree is not in $::env(VIEWS_ODB)"
  }
  set pin [lindex $words $index+1]
  set vertex [lindex [$pin vertices] 0]
  set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
  set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
  lappend clocks [format {"%s": {"mean_ps": %.2f, "early_ps": %s, "late_ps": %s, "reference": "%s"}} \
                    $clock $mean [picoseconds $early] [picoseconds $late] [get_full_name $pin]]
  puts [format "views: %s at %s, mean arrival %.1f ps, reference %s from %s to %s ps" $clock $::env(VIEWS_CORNER) \
          $mean [get_full_name $pin] [picoseconds $early] [picoseconds $late]]
}

# PORT SLACKS
# The hand-off SDC of this corner must reproduce them.
set inputs [all_inputs -no_clocks]
set ports [format {"input_setup_ps": %s, "input_hold_ps": %s, "output_setup_ps": %s, "output_hold_ps": %s} \
             [port_slack max -from $inputs] [port_slack min -from $inputs] \
             [port_slack max -to [all_outputs]] [port_slack min -to [all_outputs]]]
puts "views: port slacks at $::env(VIEWS_CORNER): $ports"

set out [open $::env(VIEWS_ARRIVALS) w]
puts $out [format {{"corner": "%s", "clocks": {%s}, "ports": {%s}}} $::env(VIEWS_CORNER) [join $clocks {, }] $ports]
close $out

# LATENCY AND SKEW
report_clock_latency -digits 1 > $::env(VIEWS_LATENCY)
