# One sta session of scripts/sta_checks.py: one mode at one corner, figures as FIGURE lines

proc env_list {name} {
  if {![info exists ::env($name)]} {
    puts "CHECK-ERROR $name is not set"
    exit 2
  }
  return $::env($name)
}

proc figure {kind args} {
  puts "FIGURE $kind [join $args { }]"
}

proc ns {value} {
  return [format %.3f $value]
}

set script_dir [file dirname [file normalize [info script]]]

# Clocks are taken as propagated, as at sign-off, so the port delays of the
# SDC count from the built tree.
set ::clock_tree_built 1

# views and netlists
define_corners [env_list CHECK_CORNER]
foreach lib [env_list CHECK_LIBERTY] {
  read_liberty $lib
}
foreach netlist [env_list CHECK_NETLISTS] {
  read_verilog $netlist
}
link_design [env_list CHECK_TOP]

set report_file [env_list CHECK_REPORT_FILE]

# parasitics, the levels below with their instance path
foreach {spef path} [env_list CHECK_SPEF] {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# A mode SDC names a lane's clock port as -reference_pin, which is a leaf pin
# when sign-off reads the lane as a macro, but a hierarchical pin here, where
# the lanes' netlists are linked in; sta crashed on it (exit -11) at the first
# timing update. Each such pin is taken at the first leaf input on its net
# inside the lane, the lane's clock input buffer, a few ps of wire further on.
proc flat_reference {name} {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    puts "CHECK-ERROR reference pin $name matches [llength $pin] pins"
    exit 2
  }
  if {![get_property $pin is_hierarchical]} {
    return $pin
  }
  set leaves {}
  foreach load [get_pins -of_objects [get_nets $name]] {
    if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
      lappend leaves [get_full_name $load]
    }
  }
  if {[llength $leaves] == 0} {
    puts "CHECK-ERROR reference pin $name has no leaf input on its net"
    exit 2
  }
  set leaf [lindex [lsort $leaves] 0]
  figure reference pin=$name leaf=$leaf
  return [get_pins $leaf]
}
set sdc_file [env_list CHECK_SDC]
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
set flat_count [regsub -all {\-reference_pin +\[get_pins +([^]]+)\]} $sdc_text {-reference_pin [flat_reference \1]} sdc_text]
if {$flat_count > 0} {
  set sdc_file $report_file.sdc
  set handle [open $sdc_file w]
  puts $handle $sdc_text
  close $handle
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  figure clock name=[get_name $clock] period=[ns [get_property $clock period]]
}
set reports [env_list CHECK_REPORTS]

# annotation
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "CHECK-ERROR no annotation summary in: $annotation"
  exit 2
}

# A driver without a load (a tree's dummy load, an unused SRAM output) has no
# wire to annotate, so it is counted apart and not as unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set floating 0
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  # A port's net is taken by the port's name, and sta gives the name NULL to
  # the net of an unconnected pin.
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 1} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      continue
    }
  } else {
    puts "CHECK-ERROR unannotated driver $name not found"
    exit 2
  }
  if {$net eq "" || $net eq "NULL"} {
    incr floating
  } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0
            && [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] == 0} {
    incr floating
  }
}
figure annotation unannotated=[expr {$unannotated - $floating}] partial=$partial floating=$floating
puts "SECTION annotation"

# register groups: the level's own registers and one group for each lane instance
set groups [env_list CHECK_GROUPS]
set own [env_list CHECK_OWN_GROUP]
proc group_of {name} {
  foreach group $::groups {
    if {[string first "$group/" $name] == 0} {
      return $group
    }
  }
  return $::own
}

proc clock_pin_of {pin} {
  set inst [get_cells -of_objects $pin]
  return [lindex [get_pins -of_objects $inst -filter is_register_clock==1] 0]
}

# midpoint of the early and late arrival of the rising edge
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# slack, violators and the paths across a lane boundary
if {"timing" in $reports} {
  set lane_pins {}
  foreach group $groups {
    lappend lane_pins {*}[get_pins $group/*]
  }
  set count [env_list CHECK_PATHS]
  foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
    set violators [sta::endpoint_violation_count $side]
    figure slack check=$check worst=[ns $worst] total=[ns $total] violators=$violators
    report_checks -path_delay $side -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report_file
    if {[llength $lane_pins] == 0} {
      continue
    }
    set rank 0
    foreach path_end [find_timing_paths -path_delay $side -through $lane_pins -group_path_count $count -sort_by_slack] {
      incr rank
      set from [get_full_name [get_property $path_end startpoint]]
      set to [get_full_name [get_property $path_end endpoint]]
      figure crossing check=$check rank=$rank slack=[ns [get_property $path_end slack]] from=$from to=$to
    }
    report_checks -path_delay $side -through $lane_pins -group_path_count $count -fields {slew capacitance fanout} -digits 3 >> $report_file
  }
  puts "SECTION timing"
}

# clock arrival at every register, by group and clock
# The arrival properties crash sta when read before the first timing update.
sta::worst_slack_cmd max
set members [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  set clock [get_name [lindex $clocks 0]]
  dict lappend members [list [group_of $name] $clock] [list $name [arrival $pin]]
}
figure registers unclocked=$unclocked

proc summary {entries} {
  set low 1e9
  set high -1e9
  set sum 0.0
  set lowest ""
  set highest ""
  foreach entry $entries {
    lassign $entry name time
    set sum [expr {$sum + $time}]
    if {$time < $low} {
      set low $time
      set lowest $name
    }
    if {$time > $high} {
      set high $time
      set highest $name
    }
  }
  return [list [llength $entries] $low [expr {$sum / [llength $entries]}] $high $lowest $highest]
}

if {"stagger" in $reports} {
  dict for {key entries} $members {
    lassign $key group clock
    lassign [summary $entries] count low mean high lowest highest
    figure group group=$group clock=$clock registers=$count min=[ns $low] mean=[ns $mean] max=[ns $high] \
      earliest=$lowest latest=$highest
  }
  puts "SECTION stagger"
}

# registers on the port paths: one path to each endpoint from the inputs, and
# up to 50 distinct paths into each output
if {"ports" in $reports} {
  set port_registers [dict create]
  set other_endpoints 0
  foreach path_end [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 1000000 -endpoint_path_count 1] {
    set clock_pin [clock_pin_of [get_property $path_end endpoint]]
    if {$clock_pin eq ""} {
      incr other_endpoints
      continue
    }
    dict set port_registers [get_full_name $clock_pin] [list $clock_pin [get_full_name [get_property $path_end startpoint]]]
  }
  foreach path_end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
    set start [get_property $path_end startpoint]
    if {[get_cells -quiet -of_objects $start] eq ""} {
      continue
    }
    set clock_pin [clock_pin_of $start]
    if {$clock_pin eq ""} {
      incr other_endpoints
      continue
    }
    dict set port_registers [get_full_name $clock_pin] [list $clock_pin [get_full_name [get_property $path_end endpoint]]]
  }
  figure port_paths registers=[dict size $port_registers] other=$other_endpoints

  # Each group is measured from the mean of the level's own registers on the
  # same clock, which is where the SDC counts the ports from. A clock that
  # reaches one lane only (a shift group) is measured from that lane's mean.
  set port_members [dict create]
  dict for {name entry} $port_registers {
    lassign $entry clock_pin port
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    dict lappend port_members [list [group_of $name] $clock] [list $name [arrival $clock_pin] $port]
  }
  dict for {key entries} $port_members {
    lassign $key group clock
    if {[dict exists $members [list $own $clock]]} {
      set reference_group $own
    } else {
      set reference_group $group
    }
    lassign [summary [dict get $members [list $reference_group $clock]]] - - reference
    lassign [summary $entries] count low mean high lowest highest
    set worst 0.0
    set worst_register ""
    set worst_port ""
    foreach entry $entries {
      lassign $entry name time port
      if {abs($time - $reference) >= abs($worst)} {
        set worst [expr {$time - $reference}]
        set worst_register $name
        set worst_port $port
      }
    }
    figure ports group=$group clock=$clock registers=$count reference=$reference_group reference_mean=[ns $reference] \
      min=[ns $low] mean=[ns $mean] max=[ns $high] worst_offset=[ns $worst] register=$worst_register port=$worst_port
  }
  puts "SECTION ports"
}

# endpoints of the exceptions that scripts/check_exceptions.py took out of the SDC
if {"exceptions" in $reports} {
  source [file join $script_dir exceptions.tcl]
}

# register-to-register paths between groups, each endpoint's worst path from
# each launching group
proc group_paths {view} {
  set big 1000000
  foreach {check side} {setup max hold min} {
    dict for {from cells} $::group_registers {
      set others {}
      dict for {to to_cells} $::group_registers {
        if {$to ne $from} {
          lappend others {*}$to_cells
        }
      }
      if {[llength $others] == 0} {
        continue
      }
      set found [dict create]
      foreach path_end [find_timing_paths -path_delay $side -from $cells -to $others -group_path_count $big \
                          -endpoint_path_count 1 -sort_by_slack] {
        set end_pin [get_property $path_end endpoint]
        set to [group_of [get_full_name $end_pin]]
        set slack [get_property $path_end slack]
        # Shift leaves the D pin of a scan flop unused, and only that pin.
        set scan_data [expr {[get_property $end_pin lib_pin_name] eq "D"
          && [llength [get_pins -quiet [get_full_name [get_cells -of_objects $end_pin]]/SCE]] == 1}]
        if {![dict exists $found $to]} {
          dict set found $to [dict create endpoints 0 worst $slack start [get_full_name [get_property $path_end startpoint]] \
            end [get_full_name $end_pin] other 0 other_worst - other_end -]
        }
        dict with found $to {
          incr endpoints
          if {!$scan_data} {
            incr other
            if {$other_worst eq "-" || $slack < $other_worst} {
              set other_worst $slack
              set other_end [get_full_name $end_pin]
            }
          }
        }
      }
      dict for {to to_cells} $::group_registers {
        if {$to eq $from} {
          continue
        }
        if {![dict exists $found $to]} {
          figure group_paths view=$view check=$check from=$from to=$to endpoints=0
          continue
        }
        dict with found $to {
          if {$other_worst ne "-"} {
            set other_worst [ns $other_worst]
          }
          figure group_paths view=$view check=$check from=$from to=$to endpoints=$endpoints worst=[ns $worst] \
            start=$start end=$end other=$other other_worst=$other_worst other_end=$other_end
        }
      }
    }
  }
}

if {"groups" in $reports} {
  set group_registers [dict create]
  foreach cell [all_registers -cells] {
    dict lappend group_registers [group_of [get_full_name $cell]] $cell
  }
  group_paths sdc

  # The exceptions between clocks are lifted to time the paths that they cut,
  # so that the report shows what each cut hides. This comes last, since
  # every report after it would see the lifted constraints.
  if {[env_list CHECK_LIFT]} {
    set lifted 0
    foreach from_clock [all_clocks] {
      foreach to_clock [all_clocks] {
        if {$from_clock ne $to_clock} {
          unset_path_exceptions -from $from_clock -to $to_clock
          incr lifted
        }
      }
    }
    if {$lifted == 0} {
      puts "CHECK-ERROR CHECK_LIFT is set, but the SDC has only one clock"
      exit 2
    }
    figure lifted clock_pairs=$lifted
    group_paths lifted
  }
  puts "SECTION groups"
}

puts "SECTION end"
