# STOCK SCRIPT
# The stock script runs as it stands, with two edits made to its text at run time. Each edit must match exactly
# once, so a changed stock script stops synthesis here rather than running without them.
set stock_path $::env(SCRIPTS_DIR)/synth.tcl
set stock_file [open $stock_path r]
set stock_text [read $stock_file]
close $stock_file

proc edit_stock {text old new} {
  set count [llength [regexp -all -inline -indices -- "***=$old" $text]]
  if {$count != 1} {
    error "flow/synth.tcl: '$old' occurs $count times in $::stock_path, expected once"
  }
  return [string map [list $old $new] $text]
}

# COARSE PASS WITHOUT MEMORY WIDENING
# Yosys's coarse script runs opt_mem_widen, which packs a register array whose ports all sit at constant
# addresses into a few wide words (u_velocity.sum_save[0] of 200 bits for five 25-bit words). The steps below are
# the coarse script of Yosys 0.69 with that one pass left out, so memory_map later names every register
# NAME[word][bit] as the RTL declares it. memory_dff is left out as well: it moves a read port's address register
# into the memory, and memory_map then rebuilds it as unnamed copies, one for each read port (u_stream_out's
# read_pointer five times), which the RTL comparison cannot pair. A Yosys whose coarse script differs stops here.
# Inside Tcl, proc and rename are Tcl's own commands, so the Yosys passes of those names go through yosys.
set coarse_script "proc check flatten (if -flatten) opt_expr opt_clean check opt -nodffe -nosdff fsm (unless -nofsm)\
  opt \[-hier\] wreduce peepopt opt_clean techmap -map +/cmp2lut.v -map +/cmp2lcu.v (if -lut) booth (if -booth)\
  alumacc (unless -noalumacc) arith_tree (if -arith_tree) share (unless -noshare) opt \[-hier\] memory -nomap\
  opt_clean"

proc coarse_without_widening {} {
  set help [tee -q -s result.string help synth]
  if {![regexp {\n\s*coarse:\n(.*?)\n\s*fine:} $help -> coarse]
      || [regsub -all {\s+} [string trim $coarse] { }] ne [regsub -all {\s+} $::coarse_script { }]} {
    error "flow/synth.tcl: the coarse script of this Yosys differs from the one copied here"
  }

  yosys proc
  check
  flatten
  opt_expr
  opt_clean
  check
  opt -nodffe -nosdff
  fsm
  opt
  wreduce
  peepopt
  opt_clean
  alumacc
  share
  opt

  opt_mem
  opt_mem_priority
  opt_mem_feedback
  memory_bmux2rom
  opt_clean
  memory_share
  opt_clean
  memory_collect
  opt_clean
}

set stock_text [edit_stock $stock_text \
  "  synth -flatten -run :fine {*}\$synth_full_args\n" \
  "  synth -flatten -run :coarse {*}\$synth_full_args\n  coarse_without_widening\n"]

# REGISTER NAMES BEFORE FLOP MAPPING
# Flops that the stock rename missed (it runs before the last opt) are named after the bit they drive, one bit
# per net, so that sign-off pairs them with the RTL by name.
set stock_text [edit_stock $stock_text \
  "# Technology mapping of flip-flops\n" \
  "splitnets\nyosys rename -wire t:*DFF*\n\n# Technology mapping of flip-flops\n"]

uplevel #0 $stock_text
