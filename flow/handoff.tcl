# Hand-off folder of one level from a finished build: tclsh flow/handoff.tcl LEVEL BUILD OUT THREADS

lassign $argv level build out threads
if {$level ni {rcc_lane pelmo_rcc} || $threads eq ""} {
  puts "usage: tclsh flow/handoff.tcl rcc_lane|pelmo_rcc BUILD OUT THREADS"
  exit 2
}

proc fail {message} {
  puts "handoff: $message"
  exit 1
}

set flow_dir [file dirname [file normalize [info script]]]
set constraints [file dirname $flow_dir]/constraints
set corners {slow typ fast}
set modes {func shift capture}
set level_dir $build/$level
set lane_dir $build/rcc_lane
set odb $level_dir/6_final.odb
if {[catch {exec git -C $flow_dir describe --always --dirty --abbrev=12} commit]} {
  set commit "an unknown commit"
}

# inputs
set inputs [list $odb $level_dir/6_final.gds $level_dir/6_final.v]
foreach mode $modes {
  lappend inputs $constraints/${level}_$mode.sdc
}
if {$level eq "rcc_lane"} {
  lappend inputs $level_dir/rcc_lane.lef
  foreach corner $corners {
    lappend inputs $level_dir/rcc_lane_$corner.lib
  }
} else {
  foreach corner $corners {
    lappend inputs $lane_dir/rcc_lane_$corner.lib
  }
}
set missing 0
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "handoff: $file not found"
    incr missing
  }
}
if {$missing} {
  fail "$missing inputs of $level missing"
}

# Views, netlist and parasitics older than the final database are left over
# from an earlier run.
set stale 0
foreach file [glob -nocomplain $level_dir/6_final.gds $level_dir/6_final.v $level_dir/6_final*.spef $level_dir/${level}_*.lib] {
  if {[file mtime $file] < [file mtime $odb]} {
    puts "handoff: $file is older than $odb"
    incr stale
  }
}
# The top must have been built with the lane's views as they stand.
if {$level eq "pelmo_rcc"} {
  foreach file [glob -nocomplain $lane_dir/rcc_lane.lef $lane_dir/rcc_lane_*.lib] {
    if {[file mtime $file] > [file mtime $odb]} {
      puts "handoff: $file is newer than $odb"
      incr stale
    }
  }
}
if {$stale} {
  fail "$stale files out of date against the final database of $level"
}

# The folder is filled under a name of its own and gets the level's name only
# when it is complete.
set folder $out/$level.partial
set logs $out/logs/$level
file delete -force $out/$level $folder $logs
file mkdir $folder $logs
set origins {}

proc deliver {source name writer {from ""}} {
  global folder origins
  exec cp -L $source $folder/$name
  if {$from eq ""} {
    set from $source
  }
  lappend origins [list $name $writer $from]
}

# Sessions of OpenROAD get the flow's settings of the level.
set ::env(FLOW_DIR) $flow_dir
set ::env(BLOCK) $level
set ::env(BUILD_DIR) $level_dir
set ::env(LANE_BUILD_DIR) $lane_dir
set ::env(NUM_THREADS) $threads
set ::env(HANDOFF_DIR) $folder
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
if {![info exists ::env(SRAM_DIR)]} {
  set ::env(SRAM_DIR) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
}

proc openroad {script log} {
  global threads
  if {[catch {exec openroad -no_init -threads $threads -exit $script |& tee $log >@ stdout} message]} {
    fail "$script stopped ($message), see $log"
  }
}

# layout, netlist and constraints
deliver $level_dir/6_final.gds $level.gds "gds stage (flow/lib/gds.py)"
deliver $level_dir/6_final.v $level.v "final stage (flow/lib/finish.tcl)"
foreach mode $modes {
  deliver $constraints/${level}_$mode.sdc ${level}_$mode.sdc "constraints/${level}_$mode.sdc at $commit"
}

# The finish stage extracts each corner (flow/lib/extract_corners.tcl). Where a
# corner's file is missing, the final database is extracted again, every
# corner at once, and that corner is taken from it.
foreach corner $corners {
  set source $level_dir/6_final_$corner.spef
  if {[file isfile $source] && [file size $source] > 0} {
    deliver $source ${level}_$corner.spef "final stage (flow/lib/finish.tcl), the $corner set of flow/lib/extract_corners.tcl"
    continue
  }
  set extracted $logs/extracted_$corner.spef
  if {![file exists $extracted]} {
    puts "handoff: no $corner SPEF in $level_dir, extracting $odb"
    set ::env(EXTRACT_PREFIX) $logs/extracted
    openroad $flow_dir/lib/extract.tcl $logs/extract.log
    if {![file isfile $extracted] || [file size $extracted] == 0} {
      fail "the extraction of $level wrote no $corner SPEF"
    }
  }
  deliver $extracted ${level}_$corner.spef "flow/lib/extract.tcl at $commit, the $corner set of flow/lib/extract_corners.tcl" $odb
}
foreach corner $corners {
  file delete $logs/extracted_$corner.spef
}

# abstract and timing views
if {$level eq "rcc_lane"} {
  deliver $level_dir/rcc_lane.lef rcc_lane.lef "abstract stage (flow/lib/abstract.tcl on 3_1_gpl.odb)"
  foreach corner $corners {
    deliver $level_dir/rcc_lane_$corner.lib rcc_lane_$corner.lib "views stage (flow/lib/views.tcl on 6_final.odb)"
  }
} else {
  openroad $flow_dir/pelmo_rcc/abstract.tcl $logs/abstract.log
  lappend origins [list pelmo_rcc.lef "flow/pelmo_rcc/abstract.tcl at $commit on 6_final.odb" $odb]
  foreach corner $corners {
    set ::env(VIEW_CORNER) $corner
    set ::env(VIEW_SPEF) $folder/pelmo_rcc_$corner.spef
    openroad $flow_dir/pelmo_rcc/views.tcl $logs/views_$corner.log
    lappend origins [list pelmo_rcc_$corner.lib \
      "flow/pelmo_rcc/views.tcl at $commit on 6_final.odb with rcc_lane_$corner.lib and pelmo_rcc_$corner.spef" $odb]
  }
}

# A fast view whose cell equals the slow one is the fault that one session
# per corner avoids.
proc view_cell {level corner} {
  global folder
  set view $folder/${level}_$corner.lib
  if {![file isfile $view]} {
    fail "$view was not written"
  }
  set handle [open $view]
  set text [read $handle]
  close $handle
  if {![string match "library (${level}_$corner)*" $text]} {
    fail "$view is not the $corner view of $level"
  }
  set start [string first "\n  cell (" $text]
  if {$start < 0} {
    fail "$view has no cell"
  }
  return [string range $text $start end]
}
foreach corner $corners {
  set cell($corner) [view_cell $level $corner]
}
if {$cell(slow) eq $cell(fast)} {
  fail "the cells of ${level}_slow.lib and ${level}_fast.lib are the same"
}

# manifest
proc csv {fields} {
  set quoted {}
  foreach field $fields {
    if {[string first , $field] >= 0 || [string first \" $field] >= 0} {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend quoted $field
  }
  return [join $quoted ,]
}

set listed {}
set manifest [open $folder/manifest.csv w]
puts $manifest [csv {file sha256 bytes "written by" from}]
foreach origin $origins {
  lassign $origin name writer source
  set sum [lindex [exec sha256sum $folder/$name] 0]
  puts $manifest [csv [list $name $sum [file size $folder/$name] $writer $source]]
  lappend listed $name
}
close $manifest

set present {}
foreach file [glob -directory $folder -tails *] {
  if {$file ne "manifest.csv"} {
    lappend present $file
  }
}
if {[lsort $present] ne [lsort $listed]} {
  fail "the files of $folder and its manifest differ"
}
file rename $folder $out/$level
puts "handoff: $out/$level, [llength $listed] files and manifest.csv"
