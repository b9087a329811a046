# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The supply straps are on M9 alone, joined to the M1 and M2 cell rails by via stacks, so that M1 to M7 stay for
# signals. M8 carries no straps: along the rails they would cut the rails beneath them off from M9 (pdngen stops
# with PDN-0179), and the deck wants 1 um between an M8 edge of 1 um or more and any other M8 shape, which the
# M8 pad of every stack would break.
# The 8 um pitch comes from the drop budget in the implementation notes (Power grid). The offset puts a VDD
# strap at x = 137.36 um, inside the channel between the line-buffer SRAMs, where the rails end at the halos.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8 -offset 4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# SRAMS
# Each M9 strap that crosses an SRAM takes the M4 supply pins of its net by a via stack from M4 to M9, at every
# pin row. The stacks are cut at a 0.114 um pitch in two columns at most: wider arrays give pads over the deck's
# maximum widths on M5 and M7, and the default pitch breaks its V6 spacing.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -orient {R0 R180 MX MY} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 2
