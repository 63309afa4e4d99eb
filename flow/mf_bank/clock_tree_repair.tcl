# sram clocks on the register tree
# The ungated registers sit near the pins in the south, so their tree has no
# leaf near the macros' clock pins at the north. Each macro gets a branch of
# its own: a driver beside the nearest ungated leaf buffer, repeaters to the
# macro, and a leaf buffer at the clock pin. The branch is fed from the level
# of the tree above that leaf whose arrival at the pin comes nearest the
# registers' mean latency at the slow corner.
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_leaves { net } {
  set leaves {}
  set has_flop 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] || [string match DFF* $master] } {
      set has_flop 1
    } elseif { [regexp {^(BUF|INV)} $master] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend leaves {*}[clock_leaves [$out getNet]]
        }
      }
    }
  }
  if { $has_flop } {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc new_buffer { block master name x y input output } {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

set flop_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"]
set sum 0.0
foreach pin $flop_clocks {
  set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
}
set register_mean [expr { $sum / [llength $flop_clocks] }]

set leaves [clock_leaves [[$block findBTerm clk] getNet]]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set nearest ""
  foreach net $leaves {
    set driver [net_driver $net]
    if { $driver eq "" } {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $driver
      set nearest_distance $distance
    }
  }

  # levels of the tree above the nearest leaf
  set levels {}
  set net [[$nearest findITerm A] getNet]
  while { $net != "NULL" } {
    lappend levels $net
    set driver [net_driver $net]
    if { $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] } {
      break
    }
    set net [[$driver findITerm A] getNet]
  }

  # branch: driver, repeaters, leaf buffer at the pin
  # One unbuffered wire of about 100 um read 162 ps at the fast corner once
  # globally routed, against a few ps estimated, so the branch is repeated
  # every 25 um or less.
  set name [lindex [split [$inst getName] .] 0]_clock
  set macro_box [$inst getBBox]
  set leaf_master [$db findMaster BUFx8_ASAP7_75t_L]
  set leaf_x [expr { $pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? \
    [$macro_box xMin] - [$leaf_master getWidth] - 300 : [$macro_box xMax] + 300 }]
  set leaf_y [expr { $pin_y - [$leaf_master getHeight] }]
  set leaf [odb::dbNet_create $block ${name}_leaf]
  $leaf setSigType CLOCK
  $pin connect $leaf
  lassign [$nearest getLocation] driver_x driver_y
  set branch [odb::dbNet_create $block ${name}_branch]
  $branch setSigType CLOCK
  set driver [new_buffer $block [$db findMaster BUFx12f_ASAP7_75t_L] ${name}_branch_buffer $driver_x $driver_y \
    [lindex $levels 0] $branch]
  set length [expr { abs($leaf_x - $driver_x) + abs($leaf_y - $driver_y) }]
  set stages [expr { int(ceil($length / (25.0 * [$block getDbUnitsPerMicron]))) }]
  for { set stage 1 } { $stage < $stages } { incr stage } {
    set x [expr { $driver_x + ($leaf_x - $driver_x) * $stage / $stages }]
    set y [expr { $driver_y + ($leaf_y - $driver_y) * $stage / $stages }]
    set next [odb::dbNet_create $block ${name}_branch_$stage]
    $next setSigType CLOCK
    new_buffer $block $leaf_master ${name}_repeater_$stage $x $y $branch $next
    set branch $next
  }
  new_buffer $block $leaf_master ${name}_leaf_buffer $leaf_x $leaf_y $branch $leaf

  set pin_name "[string map {\\ ""} [$inst getName]]/clk"
  set best ""
  foreach level $levels {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $level
    estimate_parasitics -placement
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set error [expr { abs($arrival - $register_mean) }]
    if { $best eq "" || $error < $best_error } {
      set best $level
      set best_error $error
      set best_arrival $arrival
    }
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $best
  utl::info FLW 913 [format "%s fed from %s: %.1f ps at the slow corner, registers %.1f ps on average." \
    $pin_name [$best getName] $best_arrival $register_mean]
}
source [file join [file dirname [info script]] scan_chains.tcl]
global_connect
detailed_placement

# constraints after the tree
# Port budgets now count from the registers' mean clock arrival, which the
# SDC measures once clock_tree_built is set.
set ::clock_tree_built 1
source $::env(BANK_FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
report_clock_latency

# repair
# The buffer limit is raised from the default 20% of the instances
# (RSZ-0060), which a hold margin of 16 ps overran on the scan links.
repair_design_helper
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
