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

# leaves of at most 20 um
# Only the ungated tree is clustered; the tree of each gated clock (a cache,
# writeback or queue entry, whose registers stand along the bank's height)
# ends at the H-tree's leaves of up to 15 registers, which spanned up to
# 49 um. Routed through the bank's middle, such a leaf net reached 120 um of
# wire and 107 ps of slew at the typical corner against the specification's
# 60 ps (run 19), its wire 2.3 times the span of its registers. Each leaf
# whose registers span more than 20 um, 5 um inside the clusters' 25 um for
# such detours, is cut into parts of at most 20 um by 20 um, first along y
# and then along x. Each part gets a copy of the leaf buffer at its
# registers' centre, fed from the same net, so that every register keeps its
# number of levels and the tree its balance. A dummy load that the tree builder hung on the
# leaf for balance stays on the first part.
source [file join [file dirname [info script]] clock_parts.tcl]

set limit_um 20
set limit [expr { $limit_um * [$block getDbUnitsPerMicron] }]
set split_leaves 0
set added_buffers 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [net_driver $net]
  if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      # a dummy load that balances the tree stays on the leaf buffer
      set output [$inst findITerm Y]
      if { $output ne "NULL" && [$output getNet] eq "NULL" } {
        continue
      }
      set sinks {}
      break
    }
    lassign [$inst getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if { [llength $sinks] < 2 } {
    continue
  }
  set parts {}
  foreach column [bank_split_axis $sinks 2 $limit] {
    lappend parts {*}[bank_split_axis $column 1 $limit]
  }
  if { [llength $parts] < 2 } {
    continue
  }
  incr split_leaves
  set input [[$driver findITerm A] getNet]
  set number 0
  foreach part $parts {
    set sum_x 0
    set sum_y 0
    foreach sink $part {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr { $sum_x / [llength $part] }]
    set y [expr { $sum_y / [llength $part] }]
    if { $number == 0 } {
      $driver setLocation $x $y
    } else {
      set part_net [odb::dbNet_create $block "[$net getName]_split$number"]
      $part_net setSigType CLOCK
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $part_net
      }
      new_buffer $block [$driver getMaster] "[$driver getName]_split$number" $x $y $input $part_net
      incr added_buffers
    }
    incr number
  }
}
utl::info FLW 964 "$split_leaves clock leaves wider than $limit_um um split, $added_buffers leaf buffers added."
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
# The setup repair visits the worst 10% of the endpoints inside the margin,
# as at the global route: in run 30 it had the worst path at +34.9 ps after
# about 950 endpoints, and then went on through the 6,986 endpoints inside
# the 63 ps margin at about 30 a minute without changing it.
set ::env(TNS_END_PERCENT) 10
repair_design_helper
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
