# SRAM CLOCK PINS OFF THE TREE
# The tree builder puts the SRAMs on a macro tree of their own, balanced apart from the registers, which clocks them
# well before the flops. Their clock pins are taken off the clock net here; post_cts.tcl gives each SRAM a leaf
# buffer on the register tree once the tree exists (floorplan plan: one leaf buffer for each SRAM).
set ::ofe_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} {
    error "pre_cts: macro [$inst getName] has no clk pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pre_cts: macro [$inst getName] has an unconnected clk pin"
  }
  lappend ::ofe_sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::ofe_sram_clock_pins] SRAM clock pins taken off the tree: $::ofe_sram_clock_pins"
if {[llength $::ofe_sram_clock_pins] != 8} {
  error "pre_cts: expected 8 SRAMs, found [llength $::ofe_sram_clock_pins]"
}

# TRUNKS
# The designed tree (pin buffer, root at the inner corner, three trunks) is built only with OFE_CLOCK_TREE =
# designed. On run 8's placement it halved the skew (63 against 118 ps), but its gated branches were the latest
# and the repair after the tree did not meet setup on it (-98 ps), so the flow keeps the stock tree builder.
if {[info exists ::env(OFE_CLOCK_TREE)] && $::env(OFE_CLOCK_TREE) eq "designed"} {
  source [file join [file dirname [info script]] clock_tree.tcl]
}
