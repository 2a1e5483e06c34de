# Global-route trial of the top with each north and south port pin drawn on TopMetal1 from the die's edge to the spine, on a copy of a tree-stage database (environment ODB, ITER, OUT)
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set north_limit [$die yMax]
set south_limit [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rcc_lane"} { continue }
  set box [$inst getBBox]
  if {[$box yMax] == [$die yMax]} { set north_limit [expr {min($north_limit, [$box yMin])}] }
  if {[$box yMin] == [$die yMin]} { set south_limit [expr {max($south_limit, [$box yMax])}] }
}
set stretched 0
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    set y0 $north_limit; set y1 [$die yMax]
  } elseif {[$box yMin] == [$die yMin]} {
    set y0 [$die yMin]; set y1 $south_limit
  } else { continue }
  foreach bpin [$bterm getBPins] {
    foreach pbox [$bpin getBoxes] {
      set layer [$pbox getTechLayer]
      if {[$layer getName] ne "TopMetal1"} { continue }
      set x0 [$pbox xMin]; set x1 [$pbox xMax]
      odb::dbBox_destroy $pbox
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      incr stretched
    }
  }
}
puts "trial: $stretched pins drawn from the edge to the spine ($north_limit, $south_limit)"
set_routing_layers -signal Metal2-TopMetal1 -clock Metal3-TopMetal1
foreach {layer adjustment} {Metal2 0.65 Metal3 0.15 Metal4 0.15 Metal5 0.15 TopMetal1 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(ITER) -allow_congestion \
  -congestion_report_file $::env(OUT)_congestion.rpt
write_db $::env(OUT).odb
