source $::env(TOP_FLOW_DIR)/geometry.tcl

# scan chains of the top's own registers
# Chains 16 to 19 hold equal shares of the scan flops, taken west to east by
# location, so chain 16 serves the west quarter of the spine and chain 19 the
# east one. Their pins sit at the centre of the south edge, so each chain
# starts at the end of its quarter nearest the centre, runs out through the
# north half of the spine, and comes back through the south half.
# The chains are stitched after the clock tree, a leaf of the tree at a
# time: consecutive flops on one leaf see no skew, and only the step from
# one leaf to the next can need a hold buffer. Stitched by location alone,
# the links crossed between gated subtrees at every few flops, and 3,826 of
# them missed hold by up to 78 ps. SDFH has QN only, so each flop passes its
# state inverted to the next one. The flops of u_reset_sync are plain flops
# and stay out of every chain.
set geometry [top_geometry]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set first_chain 16
set chain_count 4
set strip_leaves 4

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    if { [[$inst findITerm SI] getNet] != "NULL" } {
      utl::error FLW 920 "[$inst getName]/SI is already connected, the chains are stitched twice."
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [[$inst findITerm CLK] getNet]]
  }
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
set centre [expr { ([lindex [dict get $geometry columns] 1] + [dict get $geometry bank_width] \
  + [lindex [dict get $geometry columns] 2]) / 2.0 * $dbu }]

# strips of a half, in x order, each climbing or descending in turn
proc ::top_serpentine { members strip_size start_up } {
  set size [llength $members]
  set strips [expr { max(1, round($size / double($strip_size))) }]
  set ordered {}
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set first [expr { $strip * $size / $strips }]
    set last [expr { ($strip + 1) * $size / $strips - 1 }]
    set column [lsort -integer -index 2 [lrange $members $first $last]]
    if { ($strip % 2 == 0) != $start_up } {
      set column [lreverse $column]
    }
    lappend ordered {*}$column
  }
  return $ordered
}

# port buffers at the south edge of the spine, above their pins
set spine_bottom [expr { round([dict get $geometry spine_bottom] * $dbu) }]
proc ::top_port_buffer { block master name net y } {
  set box [[lindex [$net getBTerms] 0] getBBox]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [$box xMin] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set order_file [open $::env(SCAN_CHAIN_FILE) w]
set start 0
for { set i 0 } { $i < $chain_count } { incr i } {
  set chain [expr { $first_chain + $i }]
  set end [expr { ($i + 1) * $flop_count / $chain_count }]
  set members [lrange $flops $start [expr { $end - 1 }]]
  set start $end

  # leaves of the clock tree, each at the centre of its flops
  set groups [dict create]
  foreach flop $members {
    dict lappend groups [lindex $flop 3] $flop
  }
  set leaves {}
  dict for {net group} $groups {
    set x 0
    set y 0
    foreach flop $group {
      incr x [lindex $flop 1]
      incr y [lindex $flop 2]
    }
    set count [llength $group]
    lappend leaves [list [lsort -integer -index 2 $group] [expr { $x / $count }] [expr { $y / $count }]]
  }

  # out through the north half from the end nearest the centre, back
  # through the south half
  set by_height [lsort -integer -index 2 $leaves]
  set half [expr { [llength $by_height] / 2 }]
  set south [lsort -integer -index 1 [lrange $by_height 0 [expr { $half - 1 }]]]
  set north [lsort -integer -index 1 [lrange $by_height $half end]]
  set west_of_centre [expr { [lindex $members [expr { [llength $members] / 2 }] 1] < $centre }]
  if { $west_of_centre } {
    set north [lreverse $north]
  } else {
    set south [lreverse $south]
  }
  set ordered {}
  foreach leaf [concat [top_serpentine $north $strip_leaves 1] [top_serpentine $south $strip_leaves 0]] {
    lappend ordered {*}[lindex $leaf 0]
  }

  # scan_in port to the first flop
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set in_buffer [top_port_buffer $block $buffer_master scan_in_buffer_$chain $in_net $spine_bottom]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $previous

  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block [$inst getName]_scan_out]
      [$inst findITerm QN] connect $previous
    }
  }

  # last flop to the scan_out port, in place of the tie cell
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  # a port buffer that the flow put behind the tie goes with it
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      $iterm disconnect
      if { [string match BUF* [[$driver getMaster] getName]] } {
        set tied [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        set driver ""
        if { $tied != "NULL" && [llength [$tied getITerms]] == 1 } {
          set driver [[lindex [$tied getITerms] 0] getInst]
        }
      }
      if { $driver ne "" && [string match TIE* [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
      }
    }
  }
  set out_buffer [top_port_buffer $block $buffer_master scan_out_buffer_$chain $out_net $spine_bottom]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net

  puts $order_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $ordered] inverting"
  foreach flop $ordered {
    puts $order_file [string map {\\ ""} [[lindex $flop 0] getName]]
  }
  utl::info FLW 921 "Scan chain $chain: [llength $ordered] flops, scan_in\[$chain\] to scan_out\[$chain\]."
}
close $order_file

global_connect
