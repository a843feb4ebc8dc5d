# Estimated parasitics of a placed top, for flat timing before it is routed

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_def $::env(TOP_DEF)

# The partitions appear as blocks here, so their port pins end the top's
# nets, as in the routed top's extraction.
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "parasitics: $::env(SPEF) estimated from [file tail $::env(TOP_DEF)]"
