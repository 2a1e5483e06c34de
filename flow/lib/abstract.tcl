source $::env(FLOW_DIR)/lib/common.tcl

read_physical_views
read_db $build_dir/3_1_gpl.odb

# Metal1 to Metal5 are the lane's own, so each is blocked whole. TopMetal1
# holds only the supply straps, which are pins already, so its obstruction is
# dropped and the level above keeps the tracks between the straps.
set bloated $build_dir/${design_top}_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

set input [open $bloated]
set output [open $build_dir/$design_top.lef w]
set in_obs 0
set skip 0
foreach line [split [read $input] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer in {TopMetal1 TopMetal2}}]
  }
  if {!$skip} {
    puts $output $line
  }
}
close $input
close $output

set handle [open $build_dir/$design_top.lef]
set text [read $handle]
close $handle
if {![regexp {LAYER Metal5} $text] || [regexp {OBS(?:(?!END).)*LAYER TopMetal1} $text]} {
  flow_fail "abstract: unexpected obstruction layers in $design_top.lef"
}
