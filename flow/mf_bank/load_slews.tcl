# load slews after the repairs of the global-route stage, in the bank
# The stage repairs slew first and setup after it, and the setup repair
# leaves nets over the slew margin again. On run 31's globally routed bank a
# second slew repair found 15 such nets, among them the scan-enable net to
# 26 writeback clock-gate copies, which read 283 ps at their SE pins on
# global routes and up to 341 ps once routed and extracted. The repair also
# passes over a net whose far loads are slow while its driver's own slew is
# not: a BUFx5 from placement to 8 AO21 gates read 307 ps at its far loads
# on global routes, 334 ps routed; a second repair split it too. Here the
# slew repair runs once more, after the setup repair. Slew grew by up to 20%
# from global routes to extraction on these nets, so the step counts the load
# pins above three quarters of the 320 ps limit at the slow corner
# (LOAD_SLEW_TARGET), before and after, and names the worst ten left; the
# run record quotes the counts. On run 31's database it took 57 such pins
# to none.
set load_slew_target [expr { [info exists ::env(LOAD_SLEW_TARGET)] ? $::env(LOAD_SLEW_TARGET) : 240.0 }]

# The slews are found anew: without that, pins whose nets the repair had
# changed kept the slews of before.
proc load_slews_over { target } {
  sta::delays_invalid
  sta::find_delays
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew eq "" } {
      continue
    }
    if { ![string is double -strict $slew] } {
      utl::error FLW 998 "load slews: unread slew '$slew' at [get_full_name $pin]"
    }
    if { $slew > $target } {
      lappend pins [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $pins]
}

# The flow's own repair step with the stage's margins, then legalisation and
# the incremental route of the nets that it changed, as in the stage.
estimate_parasitics -global_routing
set over_before [load_slews_over $load_slew_target]
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_load_slews.rpt
estimate_parasitics -global_routing
set over_repaired [load_slews_over $load_slew_target]

foreach entry [lrange $over_repaired 0 9] {
  utl::warn FLW 1000 [format "load slews: %s reads %.1f ps at slow on global routes" {*}$entry]
}
utl::info FLW 1001 [format "load slews: %d load pins above %.0f ps at slow on global routes after the stage's repairs, %d after a second slew repair" \
  [llength $over_before] $load_slew_target [llength $over_repaired]]
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] supplies.tcl]
