# Placement estimate of a level's parasitics, for runs on placed data only

read_lef $::env(CHECK_TECH_LEF)
define_corners $::env(CHECK_CORNER)
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $::env(CHECK_SET_RC)
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF_OUT)
puts "SECTION end"
