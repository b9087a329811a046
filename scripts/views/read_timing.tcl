# The netlist, SPEF and SDC of one corner and mode as a chip team would read them, then the corner's model.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_DIR)/ofe.v
link_design ofe
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set label "views: $::env(VIEWS_MODE) at $::env(VIEWS_CORNER)"

# TIMING
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup eq "" || $hold eq "" || abs($setup) > 1e20 || abs($hold) > 1e20} {
  error "$label: no constrained path"
}
puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $label $setup $hold]
report_check_types -max_slew -max_capacitance -violators -format end > $::env(VIEWS_REPORT)
report_checks -path_delay min_max -format full_clock_expanded >> $::env(VIEWS_REPORT)

# PORT SLACKS
# Those of the project's own SDC, measured with the arrivals, must come out again.
if {[info exists ::env(VIEWS_ARRIVALS)]} {
  proc port_slack {side args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
  }
  set file [open $::env(VIEWS_ARRIVALS)]
  set measured [read $file]
  close $file
  set inputs [all_inputs -no_clocks]
  foreach {key side direction objects} [list input_setup max -from $inputs input_hold min -from $inputs \
                                          output_setup max -to [all_outputs] output_hold min -to [all_outputs]] {
    if {![regexp "\"${key}_ps\": (-?\[0-9.\]+)" $measured -> expected]} {
      error "$label: no $key slack in $::env(VIEWS_ARRIVALS)"
    }
    set slack [port_slack $side $direction $objects]
    if {$slack eq "" || abs($slack - $expected) > 0.1} {
      error "$label: $key slack $slack ps, the project's SDC gives $expected ps"
    }
    puts [format "%s: %s slack %.2f ps, as with the project's SDC" $label $key $slack]
  }
}

# LIBERTY MODEL
if {[info exists ::env(VIEWS_MODEL)]} {
  read_liberty $::env(VIEWS_MODEL)
  set library ofe_func_$::env(VIEWS_CORNER)
  set missing {}
  foreach port [get_ports *] {
    if {[get_lib_pins -quiet $library/ofe/[get_full_name $port]] eq ""} { lappend missing [get_full_name $port] }
  }
  if {[llength $missing]} {
    error "$label: the model lacks [llength $missing] ports: [lrange $missing 0 9]"
  }
  set file [open $::env(VIEWS_MODEL)]
  set text [read $file]
  close $file
  foreach kind {setup_rising hold_rising rising_edge} {
    set count($kind) [regexp -all "timing_type : $kind;" $text]
    if {!$count($kind)} {
      error "$label: the model has no $kind arc"
    }
  }
  puts "views: model $library/ofe read, every port found, $count(setup_rising) setup,\
        $count(hold_rising) hold and $count(rising_edge) clock-to-output arcs"
}
