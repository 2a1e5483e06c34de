source $::env(FLOW_DIR)/lib/common.tcl

read_physical_views
read_db $build_dir/3_1_gpl.odb

# Metal1 to Metal5 are the lane's own, so each is blocked whole. TopMetal1
# holds only the supply straps, which are pins already, so its obstruction is
# dropped and the level above keeps the tracks between the straps.
set bloated $build_dir/${design_top}_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

# The whole-layer obstruction also covered the pins on the south edge (Metal2,
# and a few on Metal4), and the top's router found no access point on them
# (DRT-0073). On each pin layer the obstruction therefore starts one spacing
# above the highest pin, so that the level above reaches each pin from outside
# the lane along its layer.
set input [open $bloated]
set text [read $input]
close $input
set pins [string range $text 0 [string first "\n  OBS" $text]]
array set pin_top {}
foreach {match layer top} [regexp -all -inline {LAYER (Metal[2-5]) ;\s+RECT\s+\S+\s+\S+\s+\S+\s+(\S+) ;} $pins] {
  if {![info exists pin_top($layer)] || $top > $pin_top($layer)} {
    set pin_top($layer) $top
  }
}
if {![info exists pin_top(Metal2)]} {
  flow_fail "abstract: no Metal2 pin found in $bloated"
}
foreach layer [array names pin_top] {
  set floor($layer) [format %.3f [expr {$pin_top($layer) + 0.21}]]
  puts "abstract: $layer obstruction starts at y $floor($layer) um"
}

set output [open $build_dir/$design_top.lef w]
set in_obs 0
set skip 0
set layer ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer in {TopMetal1 TopMetal2}}]
  } elseif {$in_obs && [info exists floor($layer)] && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x0 y0 x1 y1]} {
    set line "$lead$x0 [expr {max($y0, $floor($layer))}] $x1 $y1 ;"
  }
  if {!$skip} {
    puts $output $line
  }
}
close $output

set handle [open $build_dir/$design_top.lef]
set text [read $handle]
close $handle
if {![regexp {LAYER Metal5} $text] || [regexp {OBS(?:(?!END).)*LAYER TopMetal1} $text]} {
  flow_fail "abstract: unexpected obstruction layers in $design_top.lef"
}
