# The abstract and the physical netlist as a chip team would read them.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(VIEWS_DIR)/ofe.lef

# ABSTRACT
set master [[ord::get_db] findMaster ofe]
if {$master eq "NULL"} {
  error "views: no macro ofe in $::env(VIEWS_DIR)/ofe.lef"
}
set pins [llength [$master getMTerms]]
puts [format "views: abstract ofe %.3f x %.3f um, %d pins" [ord::dbu_to_microns [$master getWidth]] \
        [ord::dbu_to_microns [$master getHeight]] $pins]

# NETLIST
read_verilog $::env(VIEWS_DIR)/ofe_physical.v
link_design ofe
set block [ord::get_db_block]
set insts [llength [$block getInsts]]
if {$insts != $::env(VIEWS_INSTANCES)} {
  error "views: the physical netlist has $insts instances, the database $::env(VIEWS_INSTANCES)"
}
set ports [llength [$block getBTerms]]
if {$ports != $pins} {
  error "views: the physical netlist has $ports ports, the abstract $pins pins"
}
puts "views: physical netlist linked, $insts instances, $ports ports"
