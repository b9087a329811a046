# One corner a session: with several loaded, the fast model gets the slow corner's clock-to-output.
set_thread_count $::env(NUM_CORES)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_MODEL_SDC)
source $::env(OFE_ROOT)/flow/layer_rc.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ofe_func_$::env(VIEWS_CORNER) -cell_name ofe $::env(VIEWS_MODEL)
