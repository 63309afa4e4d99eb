# usage: the variables of flat_timing.tcl with FLAT_MODE=func and FLAT_CLOCK_TREE=1,
#   sta -no_init -no_splash -threads 1 -exit scripts/port_skew.tcl
if { [catch {
  source [file join [file dirname [info script]] flat_load.tcl]
  if { !$clock_tree } {
    fail "no clock tree, so no insertion delay"
  }

  # arrivals through the built tree
  sta::worst_slack -max

  # late arrival of the rising clock edge at a register, in ps
  proc arrival { clock_pin } {
    set vertex [lindex [$clock_pin vertices] 0]
    if { $vertex eq "" || $vertex eq "NULL" } {
      return ""
    }
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $path eq "" || $path eq "NULL" } {
      return ""
    }
    return [sta::time_sta_ui [$path arrival]]
  }

  # clock pins of the registers among a list of data and clock pins
  proc register_clocks { pins } {
    set clocks {}
    foreach pin $pins {
      if { [get_property $pin is_register_clock] } {
        lappend clocks $pin
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if { [llength $cell] == 1 } {
        lappend clocks {*}[get_pins -quiet -of_objects $cell -filter is_register_clock]
      }
    }
    return [lsort -unique $clocks]
  }

  # registers on both sides of every functional bank port
  # Clock and scan pins carry no functional transfer and are left out.
  set missing {}
  set rows {}
  foreach k {0 1 2 3 4 5 6 7} {
    set top_arrivals {}
    set bank_arrivals {}
    set early 1e9
    set late -1e9
    foreach pin [get_pins u_bank_$k/*] {
      set port [get_property $pin lib_pin_name]
      if { $port eq "" } {
        set port [lindex [split [get_full_name $pin] /] end]
      }
      if { [regexp {^(clk|scan_en|scan_in|scan_out)} $port] } {
        continue
      }
      set launch [register_clocks [get_fanin -to $pin -flat -startpoints_only]]
      set capture [register_clocks [get_fanout -from $pin -flat -endpoints_only]]
      if { [get_property $pin direction] eq "input" } {
        set top $launch
      } else {
        set top $capture
      }
      set launch_times [lmap clock_pin $launch { arrival $clock_pin }]
      set capture_times [lmap clock_pin $capture { arrival $clock_pin }]
      if { [llength $launch] == 0 || [llength $capture] == 0 || "" in $launch_times || "" in $capture_times } {
        lappend missing [get_full_name $pin]
        continue
      }
      foreach time $launch_times clock_pin $launch {
        if { $clock_pin in $top } { lappend top_arrivals $time } else { lappend bank_arrivals $time }
      }
      foreach time $capture_times clock_pin $capture {
        if { $clock_pin in $top } { lappend top_arrivals $time } else { lappend bank_arrivals $time }
      }

      # capture minus launch, over every pair on this port
      set early [expr { min($early, [tcl::mathfunc::min {*}$capture_times] - [tcl::mathfunc::max {*}$launch_times]) }]
      set late [expr { max($late, [tcl::mathfunc::max {*}$capture_times] - [tcl::mathfunc::min {*}$launch_times]) }]
    }
    if { [llength $top_arrivals] == 0 || [llength $bank_arrivals] == 0 } {
      lappend missing u_bank_$k
      continue
    }
    set top_mean [expr { [::tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals] }]
    set bank_mean [expr { [::tcl::mathop::+ {*}$bank_arrivals] / [llength $bank_arrivals] }]
    lappend rows [list u_bank_$k \
      [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals] $top_mean \
      [tcl::mathfunc::min {*}$bank_arrivals] [tcl::mathfunc::max {*}$bank_arrivals] $bank_mean \
      [expr { $bank_mean - $top_mean }] $early $late]
  }

  puts "PORT SKEW: $mode mode at the $corner corner, late clock arrival at the port registers in ps"
  puts [format "PORT SKEW: %-9s %8s %8s %8s %8s %8s %8s %8s %9s %9s" bank top_min top_max top_mean \
    bank_min bank_max bank_mean levels pair_min pair_max]
  foreach row $rows {
    lassign $row name top_min top_max top_mean bank_min bank_max bank_mean levels early late
    puts [format "PORT SKEW: %-9s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f" $name \
      $top_min $top_max $top_mean $bank_min $bank_max $bank_mean $levels $early $late]
  }
  if { [llength $missing] > 0 } {
    fail "no register or no clock arrival on a side of [llength $missing] ports: [lrange $missing 0 4]"
  }
} message] } {
  puts "PORT SKEW FAIL: $message"
  puts FAIL
  exit 1
}
puts PASS
