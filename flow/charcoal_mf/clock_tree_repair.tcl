source $::env(TOP_FLOW_DIR)/geometry.tcl

set geometry [top_geometry]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ::top_clock_buffer { block master name x y input output } {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc ::top_clock_net { block name } {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc ::top_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# A delay buffer between a clock net and some of its loads, placed at the
# first load.
proc ::top_delay { block name source loads } {
  set delayed [top_clock_net $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  return [top_clock_buffer $block BUFx4_ASAP7_75t_L $name $x $y $source $delayed]
}

proc ::top_undo_delay { buffer } {
  set source [[$buffer findITerm A] getNet]
  set delayed [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$delayed getITerms] {
    if { [$iterm getInst] != $buffer } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
  odb::dbNet_destroy $delayed
}

proc ::top_register_mean { } {
  set cells [concat [get_cells -filter "ref_name =~ SDFH*" *] [get_cells -filter "ref_name =~ DFFHQN*" *]]
  set pins [get_pins -of_objects $cells -filter "lib_pin_name == CLK"]
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc ::top_bank_mean { block } {
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set name [string map {\\ ""} [$inst getName]]
      set sum [expr { $sum + [get_property [get_pins $name/clk] arrival_max_rise] }]
      incr count
    }
  }
  return [expr { $sum / $count }]
}

# clock buffers far from their loads
# The tree builder sets a buffer down at its loads unless a blockage is in
# the way. A buffer far from the centroid of the pins that it drives points
# to such a blockage, so the count is reported for every run.
set placed 0
set far 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
      set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
      incr loads
    }
  }
  if { $loads == 0 } {
    continue
  }
  set box [$inst getBBox]
  set distance [expr { (abs(([$box xMin] + [$box xMax]) / 2.0 - $sum_x / $loads)
                        + abs(([$box yMin] + [$box yMax]) / 2.0 - $sum_y / $loads)) / $dbu }]
  incr placed
  if { $distance > 20.0 } {
    incr far
  }
}
utl::info FLW 944 "Clock buffers: $far of $placed over 20 um from the centroid of their loads."

# registers far from their clock buffer
# The tree builder hangs a register that lies apart from its cluster on a
# buffer up to 115 um away, and on the upper levels beside the buffers below:
# u_request_crossbar.bank[1].valid hung on a level-2 buffer 115 um off and
# took 133 ps of clock slew at TT, against 60 ps (run 23). Registers and
# clock gates more than 30 um from their buffer are cut into parts of at
# most 20 um along each axis, and each part gets a copy of that buffer at
# its centroid, fed from the buffer's own input, so that it stays at the
# same depth of the tree.
source [file join $::env(TOP_FLOW_DIR) .. mf_bank clock_parts.tcl]
# Arrival at a sink: a register's clock pin, or a clock gate's output,
# whose delay follows the slew at its clock pin.
proc ::top_pin_arrival { iterm } {
  set inst [$iterm getInst]
  set pin [$iterm getMTerm]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set pin GCLK
  } else {
    set pin [$pin getName]
  }
  return [get_property [get_pins "[string map {\\ ""} [$inst getName]]/$pin"] arrival_max_rise]
}

set far_limit [expr { 30 * $dbu }]
set part_limit [expr { 20 * $dbu }]
set far_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [top_net_driver $net]
  if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  set input [[$driver findITerm A] getNet]
  if { $input eq "NULL" } {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![regexp {^(SDFH|DFFHQN|ICG)} [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $far_limit } {
      lappend sinks [list $iterm $x $y]
    }
  }
  if { [llength $sinks] } {
    lappend far_nets [list $net $driver $input $sinks]
  }
}

# clock arrival of every far sink before it moves
# test_mode is held at 0 while arrivals are read, as in the balance step
# below, so that they are those of the functional clock.
set_case_analysis 0 [get_ports test_mode]
set before [dict create]
foreach entry $far_nets {
  foreach sink [lindex $entry 3] {
    dict set before [lindex $sink 0] [top_pin_arrival [lindex $sink 0]]
  }
}

set far_sinks 0
set copies {}
foreach entry $far_nets {
  lassign $entry net driver input sinks
  set number 0
  foreach column [bank_split_axis $sinks 1 $part_limit] {
    foreach part [bank_split_axis $column 2 $part_limit] {
      set sum_x 0
      set sum_y 0
      set iterms {}
      foreach sink $part {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
        lappend iterms [lindex $sink 0]
      }
      set part_net [top_clock_net $block "[$net getName]_far$number"]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $part_net
        incr far_sinks
      }
      set copy [top_clock_buffer $block [[$driver getMaster] getName] "[$driver getName]_far$number" \
        [expr { $sum_x / [llength $part] }] [expr { $sum_y / [llength $part] }] $input $part_net]
      lappend copies [list $copy $iterms {}]
      incr number
    }
  }
}
if { [llength $copies] } {
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 969 "$far_sinks clock sinks over 30 um from their buffer, [llength $copies] buffers added beside them."

# latency of the moved sinks
# The tree builder's delay buffers balance a far sink with its long wire
# counted, so a copy beside the sink clocks it early: the clock gate of
# u_response_crossbar.bank[1].u_return_queue.entry[0].data lost 92 ps of
# wire and buffers, and its 68 registers were clocked 94.5 ps before the
# mean at SS (run 24). Each copy whose sinks now arrive more than 12 ps
# earlier than before gets delay buffers ahead of it, one for every 25 ps,
# in up to three passes and at most six in all.
set delay_count 0
for { set pass 0 } { $pass < 4 } { incr pass } {
  # All copies are read before any changes: a delay buffer on a net drops
  # that net's wire estimate until the next one, and copies share nets.
  set changes {}
  foreach entry $copies {
    lassign $entry copy iterms chain
    set change 0.0
    foreach iterm $iterms {
      set change [expr { $change + [dict get $before $iterm] - [top_pin_arrival $iterm] }]
    }
    lappend changes [expr { $change / [llength $iterms] }]
  }
  set added 0
  set index 0
  foreach entry $copies change $changes {
    lassign $entry copy iterms chain
    set count 0
    if { $pass < 3 && $change > 12.0 } {
      set count [expr { min(6 - [llength $chain], max(1, round($change / 25.0))) }]
    }
    for { set i 0 } { $i < $count } { incr i } {
      set pin [$copy findITerm A]
      lappend chain [top_delay $block far_clock_delay_$delay_count [$pin getNet] [list $pin]]
      incr delay_count
      incr added
    }
    lset copies $index [list $copy $iterms $chain]
    incr index
  }
  utl::info FLW 988 [format "Far-sink copies: sinks up to %.1f ps earlier and %.1f ps later than before; %d delay buffers added." \
    [tcl::mathfunc::max 0.0 {*}$changes] [expr { -[tcl::mathfunc::min 0.0 {*}$changes] }] $added]
  if { $added == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
unset_case_analysis [get_ports test_mode]

# bank insertion delay
# The slow view's clock-tree arc gives the latency from the bank's clk pin
# to its registers, so a bank pin is clocked that much ahead of the top's
# registers.
set insertion ""
foreach file $::env(SLOW_LIB_FILES) {
  if { [string match *mf_bank_slow.lib $file] } {
    set channel [open $file]
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} [read $channel] -> insertion
    close $channel
  }
}
if { $insertion eq "" } {
  utl::error FLW 940 "no max_clock_tree_path arc in the slow bank view"
}

# trunk to the bank clock pins
# An H-tree in the middle of the spine: a root above the clock mux, one
# branch driver for the west pair of columns and one for the east pair, and
# a leaf driver in each column between its two banks, whose clock pins face
# each other across the spine.
set core_clock [[[$block findInst u_clock_mux.u_mux] findITerm Y] getNet]
lassign [[$block findInst u_clock_mux.u_mux] getLocation] mux_x mux_y
set middle [expr { round(([dict get $geometry spine_bottom] + [dict get $geometry spine_top]) / 2.0 * $dbu) }]
set driver BUFx12f_ASAP7_75t_L

set column_x {}
for { set column 0 } { $column < 4 } { incr column } {
  set north [[$block findInst u_bank_[expr { 2 * $column }]] findITerm clk]
  set south [[$block findInst u_bank_[expr { 2 * $column + 1 }]] findITerm clk]
  lappend column_x [expr { ([[$north getBBox] xMin] + [[$south getBBox] xMin]) / 2 }]
}

set trunk [top_clock_net $block bank_clock_trunk]
set root [top_clock_buffer $block $driver bank_clock_root $mux_x [expr { $mux_y + 2 * 270 }] $core_clock $trunk]
foreach side {west east} pair {{0 1} {2 3}} {
  set branch [top_clock_net $block bank_clock_$side]
  lassign $pair first second
  set x [expr { ([lindex $column_x $first] + [lindex $column_x $second]) / 2 }]
  top_clock_buffer $block $driver bank_clock_${side}_driver $x $middle $trunk $branch
  foreach column $pair {
    set leaf [top_clock_net $block bank_clock_column_$column]
    top_clock_buffer $block $driver bank_clock_column_${column}_driver [lindex $column_x $column] $middle $branch $leaf
    foreach bank [list [expr { 2 * $column }] [expr { 2 * $column + 1 }]] {
      [[$block findInst u_bank_$bank] findITerm clk] connect $leaf
    }
  }
}

# balance
# The registers' mean latency should equal the banks' pin latency plus
# their insertion delay. Delay buffers go between the clock mux and the
# later-needed side, one at a time, while each brings the two closer.
proc ::top_clock_error { block insertion } {
  estimate_parasitics -placement
  return [expr { [top_bank_mean $block] + $insertion - [top_register_mean] }]
}

# test_mode is free in the flow SDC, and its arrival through the clock mux
# would count as the latest arrival at every clock pin, so it is held at 0
# while the tree is measured. The SDC read below frees it again.
set_case_analysis 0 [get_ports test_mode]

set bank_head [$root findITerm A]
set error [top_clock_error $block $insertion]
utl::info FLW 941 [format "Bank pins %.1f ps, insertion %.1f ps, registers %.1f ps: banks %.1f ps off before balancing." \
  [top_bank_mean $block] $insertion [top_register_mean] $error]
for { set step 0 } { $step < 12 } { incr step } {
  if { $error > 0 } {
    set loads {}
    foreach iterm [$core_clock getITerms] {
      if { [$iterm isInputSignal] && $iterm != $bank_head } {
        lappend loads $iterm
      }
    }
    set buffer [top_delay $block register_clock_delay_$step $core_clock $loads]
  } else {
    set buffer [top_delay $block bank_clock_delay_$step $core_clock [list $bank_head]]
  }
  set next [top_clock_error $block $insertion]
  if { abs($next) >= abs($error) } {
    top_undo_delay $buffer
    set error [top_clock_error $block $insertion]
    break
  }
  if { $error <= 0 } {
    set bank_head [$buffer findITerm A]
  }
  set error $next
}
utl::info FLW 942 [format "Bank pins %.1f ps, insertion %.1f ps, registers %.1f ps: banks %.1f ps off after balancing." \
  [top_bank_mean $block] $insertion [top_register_mean] $error]

source $::env(TOP_FLOW_DIR)/scan_chains.tcl
detailed_placement

# constraints after the tree
# Port budgets now count from the registers' mean clock arrival, which the
# SDC measures once clock_tree_built is set.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# clock gates whose enable arrives late
# A clock gate is the root of its subtree, so its clock pin is among the
# earliest, and an enable from the far side of the spine or from out_ready
# with its 45% budget misses setup there. Each such gate gets delay buffers
# ahead of its clock pin, one for every 20 ps missed and at most four, which
# moves its registers later by as much. Hold repair below covers the paths
# into them.
set skewed 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set slack [get_property [get_pins $name/ENA] slack_max]
  if { $slack >= 0 } {
    continue
  }
  set count [expr { min(4, int(ceil(-$slack / 20.0))) }]
  for { set i 0 } { $i < $count } { incr i } {
    set clock_pin [$inst findITerm CLK]
    top_delay $block clock_gate_delay_${skewed}_$i [$clock_pin getNet] [list $clock_pin]
  }
  utl::info FLW 943 [format "%s enable misses setup by %.1f ps: %d delay buffers ahead of its clock." \
    $name [expr { -$slack }] $count]
  incr skewed
}
if { $skewed } {
  detailed_placement
  estimate_parasitics -placement
}

# port registers near the mean latency
# Registers on port paths must be clocked within 5% of the period of the
# registers' mean at every corner. A gated subtree two buffer levels deep
# clocked one output register 67.9 ps after the mean at SS, against 61.0 ps
# (run 19). A port register more than 30 ps inside that limit moves its
# clock gate, or its leaf buffer where it has no gate: a late one is fed from
# one level higher in the tree, an early one through delay buffers, one for
# every 25 ps beyond that margin and at most four. A gate that enable timing
# delayed above is left as it is. With 15 ps inside, the routed and
# extracted top read 21 output registers up to 62.6 ps from the mean at SS,
# against 61.0 ps, that this estimate had put within 46 ps (run 23).
proc ::top_clock_input { inst } {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" } {
      return $iterm
    }
  }
  return ""
}

set_case_analysis 0 [get_ports test_mode]
set limit [expr { 0.05 * [get_property [get_clocks clk] period] - 30.0 }]
set mean [top_register_mean]
#
# Port registers are those on paths from and to the top's ports and on both
# sides of the banks' functional pins (all but clock and scan), read from up
# to 20 timing paths for each pin that a path ends at. With the top's ports
# only and one path each, this step did not read
# u_response_crossbar.bank[1].u_return_queue.entry[0].data, which captures
# from bank 1's pins and which sign-off counted among the port registers,
# 94.5 ps early at SS (run 24). A search by fan-in and fan-out crashed the
# timer here. The scan ports count as well: the last register of top chain
# 16, u_response_crossbar.bank[1].u_return_queue.entry[0].data[35], drives
# scan_out[16] and was clocked 71.0 ps before the mean at SS in sign-off,
# where this step, without the scan ports, had not read it (run 26).
set bank_inputs {}
set bank_outputs {}
foreach pin [get_pins u_bank_*/*] {
  if { [regexp {/(clk|scan_en|scan_in|scan_out)} [get_full_name $pin]] } {
    continue
  }
  if { [get_property $pin direction] eq "output" } {
    lappend bank_outputs $pin
  } else {
    lappend bank_inputs $pin
  }
}
# A search frees the paths of the one before, so each is read at once.
set port_registers {}
set searches [list \
  endpoint [list -from [get_ports {rst_n in_valid in_data[*] out_ready scan_in[*]}]] \
  endpoint [list -through $bank_outputs] \
  startpoint [list -to [get_ports {in_ready out_valid out_data[*] out_reply scan_out[*]}]] \
  startpoint [list -to $bank_inputs]]
foreach { side arguments } $searches {
  foreach path [find_timing_paths {*}$arguments -group_path_count 100000 -endpoint_path_count 20 \
                  -unique_paths_to_endpoint] {
    lappend port_registers [get_cells -quiet -of_objects [get_property $path $side]]
  }
}
set heads {}
set registers 0
set outside 0
foreach cell [lsort -unique $port_registers] {
  if { [llength $cell] != 1 } {
    continue
  }
  if { ![string match SDFH* [get_property $cell ref_name]] && ![string match DFF* [get_property $cell ref_name]] } {
    continue
  }
  incr registers
  set offset [expr { [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] arrival_max_rise] - $mean }]
  if { abs($offset) <= $limit } {
    continue
  }
  incr outside
  set head [top_net_driver [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]]
  set above [top_net_driver [[top_clock_input $head] getNet]]
  if { $above ne "" && [string match ICG* [[$above getMaster] getName]] } {
    set head $above
  }
  if { ![dict exists $heads $head] || abs($offset) > abs([dict get $heads $head]) } {
    dict set heads $head $offset
  }
}
utl::info FLW 989 [format "%d port registers, %d of them over %.1f ps from the mean, under %d clock heads." \
  $registers $outside $limit [dict size $heads]]
set moved 0
dict for { head offset } $heads {
  set input [top_clock_input $head]
  set source [top_net_driver [$input getNet]]
  if { [string match clock_gate_delay* [$source getName]] } {
    utl::warn FLW 966 [format "%s clocks port registers %.1f ps from the mean, behind enable delays." \
      [$head getName] $offset]
    continue
  }
  if { $offset > 0 } {
    set upper [top_clock_input $source]
    if { ![string match BUF* [[$source getMaster] getName]] || [$upper getNet] eq "NULL" } {
      continue
    }
    $input disconnect
    $input connect [$upper getNet]
    set action "fed one level higher"
  } else {
    set count [expr { min(4, int(ceil((-$offset - $limit) / 25.0))) }]
    for { set i 0 } { $i < $count } { incr i } {
      top_delay $block port_clock_delay_${moved}_$i [$input getNet] [list $input]
    }
    set action "delayed by $count buffers"
  }
  utl::info FLW 967 [format "%s clocks port registers %.1f ps from the mean: %s." [$head getName] $offset $action]
  incr moved
}
unset_case_analysis [get_ports test_mode]
if { $moved } {
  detailed_placement
  estimate_parasitics -placement
}

# repair
# Hold repair at the 20 ps margin (clock_tree.mk) takes about 9,700 buffers
# (9,649 in run 27), at the resizer's default cap of 20% of the instances.
# On the views of run 32's bank it stopped on that cap (RSZ-0060) after 9,803
# buffers, so the cap is 25%.
repair_design_helper
repair_timing_helper -max_buffer_percent 25
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
