# Hold delay cells after the tree stage: each HB cell's output net, its pin spread and its worst transition at one
# corner (placement estimate), with the worst setup and hold slack. Run from a checkout root:
#   GRADE=build/grade CORNER=SS SURVEY_ODB=<tree database> SURVEY_SDC=<its SDC> SURVEY_OUT=<tsv> \
#   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -no_splash -threads 2 -exit scripts/trials/delay_cell_survey.tcl
# SURVEY_TCL is sourced before the estimate (a trial's edits); SURVEY_WRITE writes the database after them.
foreach lib [glob $::env(GRADE)/$::env(CORNER)/asap7sc7p5t_*_LVT_* $::env(GRADE)/$::env(CORNER)/asap7sc7p5t_*_SLVT_* \
               $::env(GRADE)/$::env(CORNER)/asap7sc7p5t_*_RVT_* $::env(GRADE)/$::env(CORNER)/fakeram*.lib] {
  read_liberty $lib
}
read_db $::env(SURVEY_ODB)
read_sdc $::env(SURVEY_SDC)
source flow/layer_rc.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SURVEY_TCL)]} { source $::env(SURVEY_TCL) }
estimate_parasitics -placement
puts "survey: $::env(CORNER) setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] hold tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
if {[info exists ::env(SURVEY_WRITE)]} { write_db $::env(SURVEY_WRITE) }
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match HB* $master]} continue
  set y [$inst findITerm Y]
  set net [$y getNet]
  if {$net eq "NULL"} continue
  set box [$net getTermBBox]
  set hp [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
  set worst 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set s [get_property $pin slew_max]
    if {$s > $worst} { set worst $s }
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  lappend rows [list [$inst getName] $master [$net getName] $loads $hp $worst]
}
set rows [lsort -real -decreasing -index 5 $rows]
puts "survey: [llength $rows] HB cells"
foreach limit {40 50 55 60 63} {
  puts "survey: over $limit ps: [llength [lmap r $rows { expr {[lindex $r 5] > $limit ? 1 : [continue]} }]]"
}
foreach limit {4 6 8 10} {
  puts "survey: output net over $limit um: [llength [lmap r $rows { expr {[lindex $r 4] > $limit ? 1 : [continue]} }]]"
}
foreach r [lrange $rows 0 24] { puts "survey: [format {%-14s %-18s %-14s %2d %6.2f um %6.2f ps} {*}$r]" }
set out [open $::env(SURVEY_OUT) w]
foreach r $rows { puts $out [join $r \t] }
close $out
