# Global-route trial of the top's north and south port nets on a copy of a tree-stage database (environment ODB, MODE ports or all, SNAP 0 or 1, ITER, OUT)

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

set ports {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax] || [$box yMin] == [$die yMin]} {
    lappend ports $bterm
  }
}

# The copy only: dont_touch would stop the net removal and the moves below.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# port nets alone
if {$::env(MODE) eq "ports"} {
  set keep {}
  foreach bterm $ports {
    lappend keep [[$bterm getNet] getName]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact $keep [$net getName]] < 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Each buffer's pin on the port net goes under the pin's centre, in the
# buffer's own row. The buffers are not legalized afterwards.
if {$::env(SNAP)} {
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved 0
  foreach bterm $ports {
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set offset [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getBBox] xMin]}]
      $inst setLocation [expr {($pin_x - $offset) / $site * $site}] [[$inst getBBox] yMin]
      incr moved
    }
  }
  puts "trial: $moved buffers moved into their pin's column"
}

# the top's global-route settings (flow/pelmo_rcc/setup.tcl and route.tcl)
set_routing_layers -signal Metal2-TopMetal1 -clock Metal3-TopMetal1
foreach {layer adjustment} {Metal2 0.65 Metal3 0.15 Metal4 0.15 Metal5 0.15 TopMetal1 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(ITER) -allow_congestion \
  -congestion_report_file $::env(OUT)_congestion.rpt -verbose
write_db $::env(OUT).odb
