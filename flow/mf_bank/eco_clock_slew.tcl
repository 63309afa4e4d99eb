# clock slew by swaps, the bank's last ECO sessions
# Sign-off judges the slew at every register clock pin at the typical
# corner, at most 60 ps (5% of the period). The routed bank of run 32 read
# 60.3 ps at one writeback register: its clock-gate copy, an LVT ICGx4,
# drives 8 registers spread over 20 um. A swap-only ECO cannot split that
# net, and the gate has no faster twin among LVT and RVT, so these sessions
# load the SLVT library too. In this session, at the typical corner alone, a
# register clock pin above CLOCK_SLEW_TARGET gets its clock driver's faster
# twin, RVT to LVT or LVT to SLVT, kept where the count of such pins falls.
# The twin has the same footprint and pins. The session reads the routed
# database after the ECO's other swaps and tries each swap on the database,
# which the timer follows; the resizer is not used, since its changes drop
# the wires of the nets that they touch (see eco.tcl). It writes the swaps
# to 5_4_eco_clock_swaps.txt, and the speed-bin rounds' eco/apply_swaps.tcl
# makes them on the routed database, failing if a cell moved or a net lost
# its wire. A swap moves its leaf's clock a few picoseconds earlier, so
# eco_clock_check.tcl then times setup at slow and hold at fast, and fails
# the stage on a miss.
source [file join [file dirname [info script]] eco_load.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

if { $::env(CORNERS) ne "typical" } {
  utl::error FLW 1002 "ECO clock slew: the session times the typical corner alone, not $::env(CORNERS)"
}
set has_slvt 0
foreach lib [$db getLibs] {
  if { [string match *_SL_1x_* [$lib getName]] } {
    set has_slvt 1
  }
}
if { !$has_slvt } {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
if { [get_lib_cells -quiet */ICGx4_ASAP7_75t_SL] eq "" || [$db findMaster ICGx4_ASAP7_75t_SL] == "NULL" } {
  utl::error FLW 1002 "ECO clock slew: the SLVT library is not loaded (ASAP7_USE_VT)"
}

# The swaps change no wire, so the extraction of the routed database serves.
read_spef $::env(RESULTS_DIR)/$::env(ECO_SOURCE).spef

proc clock_pins_over { target } {
  sta::delays_invalid
  sta::find_delays
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] } {
      utl::error FLW 1003 "ECO clock slew: unread slew '$slew' at [get_full_name $pin]"
    }
    if { $slew > $target } {
      lappend pins [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $pins]
}

proc report_clock_eco { stage } {
  set worst [lindex [clock_pins_over 0] 0]
  utl::info FLW 1004 [format "ECO clock slew %s: worst clock slew %.1f ps at typical, %s" \
    $stage [lindex $worst 1] [lindex $worst 0]]
}

set target $::env(CLOCK_SLEW_TARGET)
report_clock_eco before
set over [clock_pins_over $target]
set drivers {}
foreach entry $over {
  set net [get_nets -of_objects [get_pins [lindex $entry 0]]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}

set swaps {}
foreach name [dict keys $drivers] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if { [regsub {_R$} $master _L twin] == 0 && [regsub {_L$} $master _SL twin] == 0 } {
    utl::warn FLW 1005 "ECO clock slew: $name ($master) has no faster twin"
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set count [llength [clock_pins_over $target]]
  $inst swapMaster [$db findMaster $twin]
  if { [llength [clock_pins_over $target]] >= $count } {
    $inst swapMaster [$db findMaster $master]
    utl::warn FLW 1005 "ECO clock slew: $name to $twin taken back, since no pin came under the target"
    continue
  }
  utl::info FLW 1006 [format "ECO clock slew: %s from %s to %s" $name $master $twin]
  lappend swaps [list [$inst getName] $master $twin]
}
set left [clock_pins_over $target]
foreach entry [lrange $left 0 9] {
  utl::warn FLW 1005 [format "ECO clock slew: %s reads %.1f ps at typical" {*}$entry]
}
utl::info FLW 1007 [format "ECO clock slew: %d swaps, %d register clock pins above %.1f ps at typical before, %d after." \
  [llength $swaps] [llength $over] $target [llength $left]]
report_clock_eco swapped

set channel [open $::env(RESULTS_DIR)/5_4_eco_clock_swaps.txt w]
foreach swap $swaps {
  puts $channel $swap
}
close $channel
