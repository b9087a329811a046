# Appends the signal nets of the instance of ECO_PIN (INSTANCE/PIN, as DRT-1231 prints it) to ECO_NETS_OUT.
read_db $::env(ECO_OUT)/eco_placed.odb
set pin $::env(ECO_PIN)
set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
if {$inst eq "NULL"} {
  error "eco_pin_nets: no instance for $pin"
}
set out [open $::env(ECO_NETS_OUT) a]
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    puts $out [$net getName]
  }
}
close $out
