# port skew by swaps, the first of the top's last ECO sessions
# The tree stage balances the port registers on the placement estimate
# (clock_tree_repair.tcl), and on the routed top some of them can still lie
# further from the mean than the specification's port skew allows. This
# session brings them back by threshold swaps on their clock paths, which
# change no wire, so the routed database stays as it is.
#
# In this session, at the slow corner alone, with the functional SDC on the
# extraction of the routed database after the ECO's other swaps, the port
# register furthest from the mean decides each step: a cell on its clock
# path, tried from the register upward, takes its faster twin (RVT to LVT,
# LVT to SLVT) for a late register or its slower twin for an early one, and
# the swap is kept where the largest offset falls, or stays and the sum of
# the offsets beyond PORT_SKEW_TARGET falls. The steps end once every port
# register is within the target. The resizer is not used (see the bank's
# eco.tcl). Offsets are read on the late arrival, a few percent above
# sign-off's, which counts from midway between the early and the late one.
# The swaps go to 5_4_eco_port_swaps.txt, which eco/apply_swaps.tcl makes on
# the routed database, and eco_port_check.tcl times the result at each
# corner.
source [file join [file dirname [info script]] eco_port_load.tcl]
set db [ord::get_db]

if { $::env(CORNERS) ne "slow" } {
  utl::error FLW 1012 "ECO port skew: the session times the slow corner alone, not $::env(CORNERS)"
}
if { [get_lib_cells -quiet */BUFx4_ASAP7_75t_SL] eq "" } {
  utl::error FLW 1012 "ECO port skew: the SLVT library is not loaded (ASAP7_USE_VT)"
}
# the functional clock, whatever the SDC
set_case_analysis 0 [get_ports test_mode]

set registers [top_register_clocks]
set ports [top_port_register_clocks]
set target $::env(PORT_SKEW_TARGET)

# the largest offset, its pin, the sum beyond the target and the count
# beyond it
proc port_state { } {
  global registers ports target
  set offsets [top_port_offsets $registers $ports]
  set excess 0.0
  set over 0
  foreach entry $offsets {
    set size [expr { abs([lindex $entry 1]) }]
    if { $size > $target } {
      set excess [expr { $excess + $size - $target }]
      incr over
    }
  }
  lassign [lindex $offsets 0] pin offset
  return [list $pin $offset $excess $over]
}

# the buffers and clock gates on a register's clock path, from the register
# upward, up to the first cell of another kind (the clock mux)
proc clock_path_cells { clock_pin } {
  set cells {}
  set pin $clock_pin
  while { 1 } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { [string match BUF* $master] } {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    } elseif { [string match ICG* $master] } {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } else {
      break
    }
    lappend cells $cell
  }
  return $cells
}

# the same cell one threshold faster or slower, where the library has it
proc vt_twin { master faster } {
  if { $faster } {
    set map {_R _L _L _SL}
  } else {
    set map {_SL _L _L _R}
  }
  foreach { from to } $map {
    if { [regsub "${from}\$" $master $to twin] } {
      if { [[ord::get_db] findMaster $twin] != "NULL" && [get_lib_cells -quiet */$twin] ne "" } {
        return $twin
      }
      return ""
    }
  }
  return ""
}

lassign [port_state] pin offset excess over
utl::info FLW 1013 [format "ECO port skew before: %.1f ps at %s, %d port registers of %d beyond %.1f ps at slow" \
  $offset [get_full_name $pin] $over [llength $ports] $target]
set swaps {}
set refused [dict create]
for { set step 0 } { $step < 200 } { incr step } {
  lassign [port_state] pin offset excess over
  if { abs($offset) <= $target } {
    break
  }
  set kept 0
  foreach cell [clock_path_cells $pin] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set twin [vt_twin $master [expr { $offset > 0 }]]
    if { $twin eq "" || [dict exists $refused $name/$twin] } {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    $inst swapMaster [$db findMaster $twin]
    lassign [port_state] new_pin new_offset new_excess new_over
    if { abs($new_offset) < abs($offset) - 0.05
         || (abs($new_offset) <= abs($offset) + 0.05 && $new_excess < $excess - 0.05) } {
      utl::info FLW 1013 [format "ECO port skew: %s from %s to %s, largest offset %.1f to %.1f ps" \
        $name $master $twin $offset $new_offset]
      lappend swaps [list [$inst getName] $master $twin]
      set kept 1
      break
    }
    $inst swapMaster [$db findMaster $master]
    dict set refused $name/$twin 1
  }
  if { !$kept } {
    utl::warn FLW 1014 [format "ECO port skew: no swap on the clock path of %s brings %.1f ps closer" \
      [get_full_name $pin] $offset]
    break
  }
}

# the timer read again from scratch, so that the figures do not rest on its
# incremental updates
sta::delays_invalid
lassign [port_state] pin offset excess over
utl::info FLW 1013 [format "ECO port skew after %d swaps: %.1f ps at %s, %d port registers beyond %.1f ps at slow; setup WNS %.1f ps" \
  [llength $swaps] $offset [get_full_name $pin] $over $target [sta::worst_slack -max]]

set channel [open $::env(RESULTS_DIR)/5_4_eco_port_swaps.txt w]
foreach swap $swaps {
  puts $channel $swap
}
close $channel
