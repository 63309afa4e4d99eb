# registers at the top's ports and their clock arrival against the mean
# The specification's port-skew limit holds every register on a path from or
# to a port of the top within 5% of the period of the registers' mean clock
# arrival, at every corner. Here those are the registers that the top's data
# and scan-chain ports fan out to or in from. The clock, test_mode and
# scan_en are left aside: held at 0 in the functional mode, scan_en would
# count every register through its scan-enable pin. Clock gates are
# left out, since a gate's clock pin is the root of its own subtree, and so
# are the banks, whose clock pins are followed by their insertion delay.
# test_mode is held at 0 by the caller, so that arrivals are those of the
# functional clock.

# clock pins of the port registers
# The fan-in search of the timer crashed on the scan outputs (findFaninPins,
# signal 11), so their registers are read from the timing paths that end at
# them, as in the tree stage.
proc ::top_port_register_clocks { } {
  set pins {}
  foreach port [get_ports -filter "direction == input" *] {
    if { [get_full_name $port] ni {clk test_mode scan_en} } {
      lappend pins {*}[get_fanout -from $port -flat -endpoints_only]
    }
  }
  lappend pins {*}[get_fanin -to [get_ports {in_ready out_valid out_data[*] out_reply}] -flat -startpoints_only]
  foreach path [find_timing_paths -to [get_ports {scan_out[*]}] -group_path_count 100000 \
                  -endpoint_path_count 20 -unique_paths_to_endpoint] {
    lappend pins [get_property $path startpoint]
  }
  set cells [dict create]
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if { [llength $cell] == 1 && [regexp {^(SDFH|DFFHQN)} [get_property $cell ref_name]] } {
      dict set cells [get_full_name $cell] 1
    }
  }
  set clocks {}
  foreach name [dict keys $cells] {
    lappend clocks [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
  }
  if { [llength $clocks] == 0 } {
    utl::error FLW 1011 "port registers: no register on a path from or to a port"
  }
  return $clocks
}

# clock pins of every register, for the mean
proc ::top_register_clocks { } {
  set cells [concat [get_cells -filter "ref_name =~ SDFH*" *] [get_cells -filter "ref_name =~ DFFHQN*" *]]
  return [get_pins -of_objects $cells -filter "lib_pin_name == CLK"]
}

proc ::top_clock_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    utl::error FLW 1011 "port registers: unread clock arrival '$arrival' at [get_full_name $pin]"
  }
  return $arrival
}

# offsets of the port registers from the mean, in ps, the largest first by
# size: a list of {pin offset}
proc ::top_port_offsets { registers ports } {
  set sum 0.0
  foreach pin $registers {
    set sum [expr { $sum + [top_clock_arrival $pin] }]
  }
  set mean [expr { $sum / [llength $registers] }]
  set offsets {}
  foreach pin $ports {
    lappend offsets [list $pin [expr { [top_clock_arrival $pin] - $mean }]]
  }
  return [lsort -decreasing -command {apply {{a b} {
    expr { abs([lindex $a 1]) < abs([lindex $b 1]) ? -1 : abs([lindex $a 1]) > abs([lindex $b 1]) }
  }}} $offsets]
}
