source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/clock.tcl

read_physical_views
load_design $build_dir/3_place.odb
read_constraints
set_layers
estimate_parasitics -placement

# The tree builder refuses a second clock on the same net (CTS-0114), so it
# sees the functional clocks alone. The test clock shares their nets and is
# timed again from the next stage on.
foreach name $cts_skip_clocks {
  delete_clock [get_clocks $name]
}

# The tree builder rewires the inputs of the kept clock muxes (ODB-0370), so
# their dont_touch is lifted while it runs and set again after.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}

# clock tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers \
  -root_buf [lindex $cts_buffers end] \
  -repair_clock_nets {*}$cts_extra_arguments
foreach inst $kept {
  $inst setDoNotTouch 1
}
connect_supplies

# Nets that carry a deleted clock alone get no tree, so a level can name their
# drivers (clock_feed_drivers) and have a buffer put every clock_feed_distance
# um along each, on the straight line back from its one load.
if {[info exists clock_feed_drivers]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set feeds 0
  foreach inst [$block getInsts] {
    if {![string match $clock_feed_drivers [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        continue
      }
      lassign [$iterm getAvgXY] found x0 y0
      lassign [[lindex $loads 0] getAvgXY] found x1 y1
      set length [expr {hypot($x1 - $x0, $y1 - $y0) / $dbu}]
      set count [expr {int($length / $clock_feed_distance)}]
      set load_pin [get_pins [db_name [[lindex $loads 0] getName]]]
      set net_name [$net getName]
      set held [list $inst [[lindex $loads 0] getInst]]
      foreach cell $held {
        $cell setDoNotTouch 0
      }
      for {set i 1} {$i <= $count} {incr i} {
        set share [expr {double($i) * $clock_feed_distance / $length}]
        set x [expr {($x1 + ($x0 - $x1) * $share) / $dbu}]
        set y [expr {($y1 + ($y0 - $y1) * $share) / $dbu}]
        set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]_feed$i
        # insert_buffer appends a number to the names given
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [db_name $net_name]] \
          -load_pins $load_pin -location [list $x $y] -buffer_name $name -net_name ${name}_net]
        set load_pin [get_pins [get_full_name $buffer]/A]
        incr feeds
      }
      foreach cell $held {
        $cell setDoNotTouch 1
      }
    }
  }
  puts "cts: $feeds buffers on the clock feed nets of $clock_feed_drivers"
}

# Single loads of a wider clock net (clock_feed_loads) get the same buffers
# on the line back from the load to the net's driver or port, so that a
# clock that reaches one mux far off is not one long unbuffered wire.
if {[info exists clock_feed_loads]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach pin_name $clock_feed_loads {
    set load_pin [get_pins $pin_name]
    set load_iterm [sta::sta_to_db_pin $load_pin]
    set net [$load_iterm getNet]
    set source {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x0 y0
        set source [list $x0 $y0]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x0 y0
      set source [list $x0 $y0]
    }
    if {$source eq ""} {
      flow_fail "clock feed: no driver or port found on the net of $pin_name"
    }
    lassign $source x0 y0
    lassign [$load_iterm getAvgXY] found x1 y1
    set length [expr {hypot($x1 - $x0, $y1 - $y0) / $dbu}]
    set count [expr {int($length / $clock_feed_distance)}]
    set mux [$load_iterm getInst]
    $mux setDoNotTouch 0
    set name [string map {. _ [ _ ] _ / _ \\ {}} $pin_name]_feed
    for {set i 1} {$i <= $count} {incr i} {
      set share [expr {double($i) * $clock_feed_distance / $length}]
      set x [expr {($x1 + ($x0 - $x1) * $share) / $dbu}]
      set y [expr {($y1 + ($y0 - $y1) * $share) / $dbu}]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $load_pin] \
        -load_pins $load_pin -location [list $x $y] -buffer_name $name$i -net_name ${name}${i}_net]
      set load_pin [get_pins [get_full_name $buffer]/A]
      incr feeds
    }
    $mux setDoNotTouch 1
    puts [format "cts: %d buffers over %.0f um to %s" $count $length $pin_name]
  }
}

# legal rows for the new buffers
detailed_placement -max_displacement $max_displacement
check_legal

report_cts -out_file $build_dir/4_1_cts_report.txt
# No timing here: the top's input delays name lane clock pins as reference,
# and the timer crashes on them once the tree has rewired those nets
# (ORD-2018). The repair stage times the tree in a new session.
write_stage 4_1_cts
