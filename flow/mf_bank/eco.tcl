# timing eco on the routed database
# Setup is repaired on extracted parasitics by threshold-voltage swaps
# alone, RVT cells for their LVT twins: the twin has the same footprint and
# pins, so no cell moves and every wire stays; eco_apply.tcl fails if one
# did. Hold is mended the other way round, LVT cells on a short path for
# their slower RVT twins; hold buffers are not added (see run 13). A net
# over the slew limit gets its driver's LVT twin.
# The database is read without its stage SDC: sourcing the SDC over one that
# already refers its port delays to register clock pins crashed the timer.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics extracted in a session of their own (eco_parasitics.tcl), which
# keeps the router's patches in this one
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SOURCE).spef
}

proc report_eco { stage } {
  utl::info FLW 920 [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps, TNS %.1f ps at fast" \
    $stage [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
    [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
}
report_eco before

# masters as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# repair
# The resizer marks the nets of every cell that it changes in the global
# router, which must hold routes by then, and the router then drops those
# nets' wires: 446 nets lost theirs in this session (run 13). So this session
# only finds the swaps and writes them out; eco_apply.tcl makes them on the
# routed database. Rebuffering moves build their trees from global routes
# read back from the wires and stopped on RSZ-0074, so only swaps are made.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_size_down \
  -skip_buffer_removal -skip_last_gasp -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
report_eco swapped

# twins only
# The resizer also sized cells up under -sequence vt_swap (run 29: SDFHx1 to
# SDFHx2 and SDFHx4, BUFx6f to BUFx12f, INVx1 to INVx2), which changes their
# width, and eco_apply.tcl then stopped on FLW-0923. The other moves are
# switched off, and every change that is still not the same cell at another
# threshold voltage is taken back here.
proc vt_base { master } {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    continue
  }
  set routed [dict get $before $name]
  set master [[$inst getMaster] getName]
  if { $master ne $routed && [vt_base $master] ne [vt_base $routed] } {
    replace_cell [get_cells $name] $routed
    incr resized
  }
}
utl::info FLW 996 "ECO: $resized size changes of the setup repair taken back, threshold swaps kept."
report_eco "swapped, twins only"

# hold by swaps
# A path that misses hold at the fast corner, or holds less than the flow's
# margin, gets the RVT twin of an LVT cell on its data path, the launching
# register first: the twin is slower, about 8 ps from clock to output for a
# scan register at the fast corner (run 14). A swap stays only where the
# endpoint gains, the worst slow-corner setup slack through the cell stays
# at 20 ps or more and the block's worst setup slack does not fall below
# zero: a register's clock pin loads its leaf of the tree, so a swap moves
# other registers' clocks by a fraction of a picosecond. The capturing
# register is left as it is, and so are paths from an input port and cells
# with a path to an output port. The bank's timing views still change: a
# swapped register that also captures from an input port has new setup and
# hold times there, and the clock arrivals move by up to 0.1 ps (run 14), so
# the top is rebuilt on new views after this stage changes.
proc path_slack { args } {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if { $ends eq "" } {
    return 1e6
  }
  return [get_property [lindex $ends 0] slack]
}

proc setup_through { cell } {
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  return [path_slack -through $outputs -path_delay max -scenes slow]
}

proc reaches_port { cell } {
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  set ends [find_timing_paths -through $outputs -to [all_outputs] -unconstrained \
    -path_delay max -scenes slow -group_path_count 1]
  return [expr { $ends ne "" }]
}

proc repair_hold_by_swaps { margin guard } {
  set tried {}
  set kept 0
  for { set round 1 } { $round <= 4 } { incr round } {
    # Paths found before a swap are stale after it, so only names are kept.
    set misses {}
    foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 \
                   -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
      if { [get_ports -quiet [get_full_name [get_property $end startpoint]]] ne "" } {
        continue
      }
      set names {}
      foreach point [lrange [get_property $end points] 0 end-1] {
        set cells [get_cells -quiet -of_objects [get_property $point pin]]
        if { [llength $cells] == 1 } {
          lappend names [get_full_name $cells]
        }
      }
      lappend misses [list [get_full_name [get_property $end endpoint]] $names]
    }
    set changed 0
    foreach miss $misses {
      lassign $miss endpoint names
      set endpoint [get_pins $endpoint]
      foreach name $names {
        set slack [path_slack -to $endpoint -path_delay min -scenes fast]
        if { $slack >= $margin } {
          break
        }
        if { [dict exists $tried $name] } {
          continue
        }
        set cells [get_cells $name]
        dict set tried $name 1
        set master [get_property $cells ref_name]
        if { ![regsub {_L$} $master _R twin] || [get_lib_cells -quiet */$twin] eq "" } {
          continue
        }
        if { [reaches_port $cells] } {
          continue
        }
        set worst [sta::worst_slack -max -scene slow]
        replace_cell $cells $twin
        set gained [expr { [path_slack -to $endpoint -path_delay min -scenes fast] - $slack }]
        set setup [setup_through $cells]
        if { $gained <= 0 || $setup < $guard
             || [sta::worst_slack -max -scene slow] < min($worst, 0.0) } {
          replace_cell $cells $master
          continue
        }
        utl::info FLW 928 [format "ECO hold: %s to %s, %+.1f ps at %s, setup through it %.1f ps" \
          $name $twin $gained [get_full_name $endpoint] $setup]
        incr kept
        incr changed
      }
    }
    if { $changed == 0 } {
      break
    }
  }
  utl::info FLW 929 "ECO hold: $kept swaps kept."
}
repair_hold_by_swaps $::env(HOLD_SLACK_MARGIN) 20
report_eco "hold swapped"

# slew by swaps
# The driver of a net whose slew passes the Liberty limit at the slow corner
# gets its LVT twin, which drives harder. The swap stays where the block's
# violations drop, hold at the fast corner through the driver stays at or
# above the margin, or where it was, and the worst setup slack does not fall
# below zero (the twin's inputs load the cells ahead of it a little more).
# Drivers with a path to an output port are left as they are, as for hold.
# Long nets need a stronger or a second driver, which a swap-only ECO cannot
# give.
proc slew_violations { } {
  set file [file join $::env(RESULTS_DIR) 5_4_eco_slew.rpt]
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators -scene slow
  sta::redirect_file_end
  set channel [open $file r]
  set pins {}
  while { [gets $channel line] >= 0 } {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin] } {
      lappend pins $pin
    } elseif { ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|\s*)$} $line] } {
      utl::error FLW 930 "ECO slew: unread line in the slew report: $line"
    }
  }
  close $channel
  return $pins
}

proc repair_slew_by_swaps { margin } {
  set before [slew_violations]
  set kept 0
  set drivers {}
  foreach name $before {
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if { ![regsub {_R$} $master _L twin] || [get_lib_cells -quiet */$twin] eq ""
         || [reaches_port $cell] } {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction==output"]
    set hold [path_slack -through $outputs -path_delay min -scenes fast]
    set count [llength [slew_violations]]
    set worst [sta::worst_slack -max -scene slow]
    replace_cell $cell $twin
    set hold_after [path_slack -through $outputs -path_delay min -scenes fast]
    if { [llength [slew_violations]] >= $count || $hold_after < min($hold, $margin)
         || [sta::worst_slack -max -scene slow] < min($worst, 0.0) } {
      replace_cell $cell $master
      continue
    }
    utl::info FLW 931 [format "ECO slew: %s to %s, hold through it %.1f ps" $name $twin $hold_after]
    incr kept
  }
  utl::info FLW 932 [format "ECO slew: %d swaps kept, %d pins over the slew limit at slow before, %d after." \
    $kept [llength $before] [llength [slew_violations]]]
}
repair_slew_by_swaps $::env(HOLD_SLACK_MARGIN)
report_eco "slew swapped"

set swaps 0
set channel [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $before $name] } {
    utl::error FLW 997 "ECO: repair added $name, which a swap-only ECO cannot."
  }
  if { [dict get $before $name] ne $master } {
    puts $channel [list $name [dict get $before $name] $master]
    incr swaps
  }
}
close $channel
utl::info FLW 921 "ECO: $swaps swaps written to 5_4_eco_swaps.txt."
