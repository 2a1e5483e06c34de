proc flow_fail {message} {
  puts "FLOW-FAIL $message"
  exit 1
}

# constraints that match nothing
proc check_constraints_matched {sdc messages} {
  set misses [regexp -all -line -inline {^.*(?:not found|matched no|no matching).*$} $messages]
  foreach line $misses {
    puts "unmatched: $line"
  }
  if {[llength $misses] > 0} {
    flow_fail "$sdc has [llength $misses] constraints that match nothing"
  }
  puts "check: every constraint in [file tail $sdc] matches an object"
}

# endpoints without a timing check, and registers without a clock
proc check_constrained {} {
  tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
  puts $report
  set lines [regexp -all -line -inline {^Warning:.*$} $report]
  if {[llength $lines] > 0} {
    flow_fail "[llength $lines] timing setup problems (unconstrained endpoints or unclocked registers)"
  }
  puts "check: every endpoint is constrained and every register clocked"
}

# macros inside the core, on the manufacturing grid, fixed and apart
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed ([$inst getPlacementStatus])"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr errors
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
      puts "macro $name is off the manufacturing grid at $origin"
      incr errors
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros [$first getName] and [$second getName] overlap"
        incr errors
      }
    }
  }
  if {$errors > 0} {
    flow_fail "$errors illegal macro placements"
  }
  puts "check: [llength $macros] macros placed legally"
}

# every supply pin on a supply net, and each net on the grid
proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set errors 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $type} {
        if {$errors < 20} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr errors
      }
    }
  }
  if {$errors > 0} {
    flow_fail "$errors supply pins unconnected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      # Cells off their rows before legalization would fail the full check.
      set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
      if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
        flow_fail "supply net [$net getName] fails the grid check: $message"
      }
    }
  }
  puts "check: every supply pin is connected and every supply net passes the grid check"
}

# Legal placement. check_placement reports the mirrored hardened lanes at the
# die's south edge under its padding rule although no cell is padded, so a
# padding report that names hardened blocks alone is printed and passed on to
# sign-off's placement check. Every other finding stops the flow.
proc check_legal {} {
  set failed [catch {tee -variable report -quiet {check_placement -verbose}} message]
  if {!$failed} {
    return
  }
  puts $report
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getName]
    }
  }
  set named {}
  set other 0
  set in_padding 0
  foreach line [split $report "\n"] {
    if {[regexp {DPL-0011\] Padding check failed} $line]} {
      set in_padding 1
    } elseif {[regexp {^\s*\[(WARNING|ERROR) DPL-00(\d\d)\]} $line -> kind code]} {
      set in_padding 0
      if {$code ne "33"} {
        incr other
      }
    } elseif {$in_padding && [regexp {^\s*(\S+)\s*$} $line -> name]} {
      lappend named $name
    }
  }
  foreach name $named {
    if {$name ni $blocks} {
      incr other
    }
  }
  if {$other > 0 || [llength $named] == 0} {
    flow_fail "placement is not legal: $message"
  }
  puts "check: placement legal except the padding report on [join $named {, }]"
}
