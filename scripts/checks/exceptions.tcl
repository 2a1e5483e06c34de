# Endpoints of each exception taken out of the SDC, sourced by session.tcl

proc input_values {inst} {
  set values {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input"} {
      lappend values "[get_property $pin lib_pin_name]:[sta::pin_sim_logic_value $pin]"
    }
  }
  return [join $values ,]
}

# Every path end of an exception comes back once per endpoint and check. The
# count is bounded, so a search that reaches the bound fails instead of
# listing part of the endpoints.
set path_limit 10000000
foreach exception [env_list CHECK_EXCEPTIONS] {
  lassign $exception index delays options targets

  set count 0
  foreach delay $delays {
    set check [dict get {max setup min hold} $delay]
    set path_ends [eval find_timing_paths $options -path_delay $delay \
      -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $path_ends] >= $path_limit} {
      puts "CHECK-ERROR exception $index: $check search reached $path_limit path ends"
      exit 2
    }
    foreach path_end $path_ends {
      set pin [get_property $path_end endpoint]
      set start [get_full_name [get_property $path_end startpoint]]
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq ""} {
        figure endpoint exception=$index check=$check pin=[get_full_name $pin] cell=port lib_pin=- \
          start=$start inputs=-
      } else {
        figure endpoint exception=$index check=$check pin=[get_full_name $pin] cell=[get_property $inst ref_name] \
          lib_pin=[get_property $pin lib_pin_name] start=$start inputs=[input_values $inst]
      }
      incr count
    }
  }
  figure exception index=$index path_ends=$count

  # logic values of the ports and pins that the exception ends at
  if {$targets ne ""} {
    foreach object [subst $targets] {
      set type [sta::object_type $object]
      if {$type eq "Port"} {
        figure target exception=$index pin=[get_full_name $object] value=[sta::pin_sim_logic_value [sta::get_port_pin $object]]
      } elseif {$type eq "Pin"} {
        figure target exception=$index pin=[get_full_name $object] value=[sta::pin_sim_logic_value $object]
      }
    }
  }
}
puts "SECTION exceptions"
