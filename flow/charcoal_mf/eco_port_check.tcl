# port skew, setup, hold and clock slew after the port-skew swaps
# (eco_port_skew.tcl), one corner and one mode a session: the routed top
# after the whole ECO on the extraction of the routed database, whose wires
# the swaps keep, with the mode's SDC (ECO_SDC), as sign-off times it. In the
# functional mode each session reads the port registers' offsets from the
# mean; the slow session reads setup, the fast one hold and the typical one
# the clock slew at the registers' clock pins (the banks' clock pins have
# their own limit in the bank's views). In the shift mode the fast session
# reads hold. The stage fails if a port register lies beyond 5% of the
# period from the mean, setup or hold misses, or a clock pin reads above
# 60 ps at the typical corner.
source [file join [file dirname [info script]] eco_port_load.tcl]

set corner $::env(CORNERS)
set mode $::env(ECO_MODE)
set misses {}
set skew ""
if { $mode eq "func" } {
  set limit [expr { 0.05 * [get_property [get_clocks clk] period] }]
  lassign [lindex [top_port_offsets [top_register_clocks] [top_port_register_clocks]] 0] pin offset
  if { abs($offset) > $limit } {
    lappend misses [format "port skew %.1f ps against %.1f ps" $offset $limit]
  }
  set skew [format "port skew %.1f ps at %s (at most %.1f ps), " $offset [get_full_name $pin] $limit]
} elseif { $mode ne "shift" || $corner ne "fast" } {
  utl::error FLW 1015 "ECO port check: no check for the $mode mode at $corner"
}
switch $corner {
  slow {
    set slack [sta::worst_slack -max]
    set figure [format "setup WNS %.1f ps, TNS %.1f ps" $slack [sta::total_negative_slack -max]]
  }
  fast {
    set slack [sta::worst_slack -min]
    set figure [format "hold WNS %.1f ps, TNS %.1f ps" $slack [sta::total_negative_slack -min]]
  }
  typical {
    set slew 0.0
    foreach clock_pin [top_register_clocks] {
      set slew [expr { max($slew, [get_property $clock_pin slew_max]) }]
    }
    set slack [expr { 60.0 - $slew }]
    set figure [format "clock slew %.1f ps" $slew]
  }
  default {
    utl::error FLW 1015 "ECO port check: no corner $corner"
  }
}
if { $slack < 0 } {
  lappend misses $figure
}
utl::info FLW 1016 "ECO port check, $mode mode at $corner: $skew$figure"
switch $corner {
  slow { report_checks -path_delay max -format full_clock_expanded -digits 1 }
  fast { report_checks -path_delay min -format full_clock_expanded -digits 1 }
}
if { [llength $misses] } {
  utl::error FLW 1015 "ECO port check, $mode mode at $corner: [join $misses {; }]"
}
