set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    flow_fail "port $name not found"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# The scan flops hang on a buffer of their own behind the scan enable port, because
# the resizer cannot buffer a net that also reaches dont_touch cells (the stagger).
proc scan_enable_net {} {
  global scan_enable_port
  set block [ord::get_db_block]
  set name "${scan_enable_port}_scan"
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "${scan_enable_port}_scan_buffer"]
    [$buffer findITerm A] connect [port_net $scan_enable_port]
    [$buffer findITerm X] connect $net
  }
  return $net
}

# swapMaster refuses masters with more pins, so the flop is built again under its own name.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  # A kept flop (the per-lane reset stage) was kept against merging in synthesis
  # only. Its scan twin stays free, so that the stitch can connect it later.
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  return $replacement
}

# Swap every flop for its scan twin and hold its shift enable on the scan enable port.
# This runs before the power grid because scan_replace crashes on IHP once it is built.
proc scan_swap {} {
  global scan_twins scan_enable_port
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_enable_net]
  set swapped 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} {
      set twin [$db findMaster [dict get $scan_twins $master]]
      set scan_flop [replace_master $inst $twin]
      [$scan_flop findITerm SCE] connect $enable
      incr swapped
    } elseif {[string match "sg13g2_*df*" $master] || [string match "sg13g2_dl*" $master]} {
      if {![string match "sg13g2_sdf*" $master] && ![string match "sg13g2_dlygate*" $master]} {
        lappend unknown [$inst getName]
      }
    }
  }
  if {[llength $unknown] > 0} {
    flow_fail "[llength $unknown] storage cells without a scan twin, first [lindex $unknown 0]"
  }
  puts "scan: $swapped flops swapped for scan flops"

  # clock gates open in shift
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set pin [$inst findITerm SCE]
      set previous [$pin getNet]
      if {$previous != $enable} {
        $pin disconnect
        $pin connect $enable
        if {$previous != [port_net $scan_enable_port]} {
          puts "scan: test enable of [$inst getName] moved to [$enable getName]"
        }
      }
      incr gates
    }
  }
  puts "scan: $gates clock gates take $scan_enable_port as test enable"
}

proc is_sync_flop {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc q_net {inst index} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_$index"]
    $pin connect $net
  }
  return $net
}

# Stitch the chains by location after global placement. The flops are cut into two
# bands a chain by height; a chain runs out along its first band from the ports'
# end and back along its second, so that it starts and ends near its ports.
proc scan_stitch {report_file} {
  global scan_chains scan_enable_port test_mode_port max_chain_length build_dir
  set block [ord::get_db_block]
  set enable [scan_enable_net]

  set sync_prefixes {}
  set handle [open $build_dir/1_synth_sync.txt]
  foreach path [split [string trim [read $handle]] "\n"] {
    if {$path ne ""} {
      lappend sync_prefixes [db_name $path].
    }
  }
  close $handle

  set flops {}
  foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]] && $sce != "NULL" && [$sce getNet] == $enable} {
      lappend flops [list $inst {*}[location $inst]]
    }
  }
  set chain_count [llength $scan_chains]
  set band_count [expr {2 * $chain_count}]
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]

  set port_x 0
  foreach chain $scan_chains {
    set pin [[$block findBTerm [lindex $chain 0]] getBBox]
    incr port_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  set port_x [expr {$port_x / $chain_count}]
  set core [$block getCoreArea]
  set outward [expr {$port_x > ([$core xMin] + [$core xMax]) / 2 ? "-decreasing" : "-increasing"}]
  set inward [expr {$outward eq "-decreasing" ? "-increasing" : "-decreasing"}]

  set report [open $report_file w]
  set link 0
  for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
    set order {}
    foreach band [list [expr {2 * $chain_index}] [expr {2 * $chain_index + 1}]] direction [list $outward $inward] {
      set first [expr {$band * $total / $band_count}]
      set last [expr {($band + 1) * $total / $band_count - 1}]
      foreach flop [lsort -integer $direction -index 1 [lrange $flops $first $last]] {
        lappend order [lindex $flop 0]
      }
    }

    # no chain ends on a synchronizer
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![is_sync_flop [[lindex $order $index] getName] $sync_prefixes]} {
        break
      }
    }
    if {$index < $end && $index >= 0} {
      set keep [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $keep
    }

    if {[llength $order] > $max_chain_length} {
      flow_fail "chain $chain_index has [llength $order] flops, over $max_chain_length"
    }

    lassign [lindex $scan_chains $chain_index] scan_in scan_out
    set previous [port_net $scan_in]
    foreach inst $order {
      set pin [$inst findITerm SCD]
      $pin disconnect
      $pin connect $previous
      set previous [q_net $inst [incr link]]
    }

    # the RTL ties the scan output low
    set out_port [$block findBTerm $scan_out]
    set old [$out_port getNet]
    $out_port disconnect
    if {$old != "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 1} {
      set driver [lindex [$old getITerms] 0]
      set tie [$driver getInst]
      odb::dbNet_destroy $old
      if {[string match "sg13g2_tie*" [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    } elseif {$old != "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    # The chain's end reaches the port through an AND with test_mode, so that
    # the port stays 0 in functional operation as the interface specifies.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$chain_index"]
    set last [lindex $order end]
    set location [$last getLocation]
    $gate setLocation [lindex $location 0] [lindex $location 1]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [port_net $test_mode_port]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain_index"]
    [$gate findITerm X] connect $gated
    $out_port connect $gated

    puts $report "chain $chain_index $scan_in $scan_out [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    puts "scan: chain $chain_index from $scan_in to $scan_out, [llength $order] flops"
  }
  close $report
}
