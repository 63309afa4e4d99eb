# scan chains
# Two chains of equal length, scan_in[k] to scan_out[k], stitched once the
# clock tree is built. A chain takes the flops of one leaf buffer after
# another, so that most links see the skew of one leaf net only. Stitched by
# location across leaves, 3,808 of the 6,379 links missed hold by the 6 ps
# margin and took a buffer. Taken in the order of a walk down the tree, the
# links were 60 mm longer and global routing overflowed. The leaves are
# visited in vertical strips, up one and down the next, so that each chain
# starts and ends at the south edge where its pins are. SDFH has QN only, so
# each flop passes its state inverted to the next one.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 2
set strips_per_chain 6

# leaves
set leaves {}
foreach net [$block getNets] {
  set flops {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK" } {
      if { [[$inst findITerm SI] getNet] != "NULL" } {
        utl::error FLW 910 "[$inst getName]/SI is already connected, the chains are stitched twice."
      }
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
      incr sum_x $x
      incr sum_y $y
    }
  }
  if { [llength $flops] > 0 } {
    set count [llength $flops]
    lappend leaves [list $flops [expr { $sum_x / $count }] [expr { $sum_y / $count }] $count]
  }
}
set leaves [lsort -integer -index 1 $leaves]

# flops of a leaf by nearest neighbour from the one nearest the last flop
proc leaf_order { flops last_x last_y } {
  set ordered {}
  while { [llength $flops] > 0 } {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr { abs([lindex $flop 1] - $last_x) + abs([lindex $flop 2] - $last_y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $flops $best] inst last_x last_y
    set flops [lreplace $flops $best $best]
    lappend ordered $inst
  }
  return $ordered
}

# leaves in serpentine strips, split into chains of equal flop count
set strip_count [expr { $chain_count * $strips_per_chain }]
set leaf_count [llength $leaves]
set last_x [lindex $leaves 0 1]
set last_y [[$block getCoreArea] yMin]
set flops {}
for {set strip 0} {$strip < $strip_count} {incr strip} {
  set first [expr { $strip * $leaf_count / $strip_count }]
  set last [expr { ($strip + 1) * $leaf_count / $strip_count - 1 }]
  set column [lsort -integer -index 2 [lrange $leaves $first $last]]
  if { $strip % 2 } {
    set column [lreverse $column]
  }
  foreach leaf $column {
    set ordered [leaf_order [lindex $leaf 0] $last_x $last_y]
    lassign [[lindex $ordered end] getLocation] last_x last_y
    lappend flops {*}$ordered
  }
}
set flop_count [llength $flops]

proc port_net { block name } {
  return [[$block findBTerm $name] getNet]
}

# port buffers
# Each scan port gets a buffer at its pin, like the other ports.
proc port_buffer { block master name net } {
  set box [[lindex [$net getBTerms] 0] getBBox]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set order_file [open $::env(SCAN_CHAIN_FILE) w]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr { ($chain + 1) * $flop_count / $chain_count }]
  set ordered [lrange $flops $start [expr { $end - 1 }]]
  set start $end

  # scan_in port to the first flop through its buffer
  set in_net [port_net $block "scan_in\[$chain\]"]
  set in_buffer [port_buffer $block $buffer_master scan_in_buffer_$chain $in_net]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $previous

  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block [$inst getName]_scan_out]
      [$inst findITerm QN] connect $previous
    }
  }

  # last flop to the scan_out port through its buffer, in place of the tie cell
  set out_net [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie [$iterm getInst]
      $iterm disconnect
      if { [string match TIE* [[$tie getMaster] getName]] } {
        odb::dbInst_destroy $tie
      }
    }
  }
  set out_buffer [port_buffer $block $buffer_master scan_out_buffer_$chain $out_net]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net

  puts $order_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $ordered] inverting"
  foreach inst $ordered {
    puts $order_file [string map {\\ ""} [$inst getName]]
  }
  utl::info FLW 911 "Scan chain $chain: [llength $ordered] flops, scan_in\[$chain\] to scan_out\[$chain\]."
}
close $order_file

global_connect
