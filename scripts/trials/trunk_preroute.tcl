# Clock-layer trial: routes the clock trunk nets alone, globally and in detail, on a globally routed database
# whose guides are cleared, so that the trunks meet no other signal wire. Judged by scripts/clock_layers.tcl on
# the result (its trunk rows; every other net stays unrouted and is reported so).
#   IN_ODB=.../5_1_grt.odb OUT_ODB=trial.odb DRC_REPORT=trial_drc.rpt \
#     openroad -threads 4 -no_init -no_splash -exit scripts/trials/trunk_preroute.tcl
read_db $::env(IN_ODB)

# The trunk nets are found as the clock-layer report finds them: its code up to the landing checks.
set report [file join [file dirname [info script]] .. clock_layers.tcl]
set stream [open $report]
set code {}
foreach line [split [read $stream] \n] {
  if {[string match "# LANDINGS*" $line]} break
  if {[regexp {^(read_db|source) } $line]} continue
  append code $line \n
}
close $stream
if {![string match "*set trunks*" $code]} { error "no trunk selection found in $report" }
eval $code

set names {}
foreach net $trunks { lappend names [$net getName] }
puts "trunk nets: [llength $names]"
foreach net [$block getNets] { $net clearGuides }
set_routing_layers -signal M2-M7 -clock M6-M7
set_nets_to_route $names
global_route -verbose
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(DRC_REPORT)
write_db $::env(OUT_ODB)
