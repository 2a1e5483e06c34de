# The guard diode check (guard_diodes.tcl) on a level's database, outside the flow:
#   GUARD_ODB=build/rcc_lane/6_final.odb GUARD_REPORT=FILE openroad -no_init -exit flow/lib/guard_check.tcl
# Exit 0: every place has a diode of its net within the reach that the database's settings give,
# and every guard diode stands beside a place of its net. Exit 1: places unguarded or diodes
# astray, each listed in the report. Exit 2: the check could not run (no database, no settings).
proc flow_fail {message} {
  puts "guard diode check: cannot run: $message"
  exit 2
}
foreach name {GUARD_ODB GUARD_REPORT} {
  if {![info exists ::env($name)]} {
    flow_fail "$name is not set"
  }
}
if {![file exists $::env(GUARD_ODB)]} {
  flow_fail "no database $::env(GUARD_ODB)"
}
read_db $::env(GUARD_ODB)
source [file join [file dirname [info script]] guard_diodes.tcl]
file mkdir [file dirname $::env(GUARD_REPORT)]
set misses [guard_diodes_check $::env(GUARD_REPORT)]
if {$misses > 0} {
  puts "guard diode check: FAIL, $misses places unguarded or diodes astray in $::env(GUARD_ODB); see $::env(GUARD_REPORT)"
  exit 1
}
puts "guard diode check: pass on $::env(GUARD_ODB)"
exit 0
