read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level $::env(CHECK_LEVEL)
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc failure { text } {
  global failures
  incr failures
  puts "FLOORPLAN FAIL: $text"
}

proc note { text } {
  puts "FLOORPLAN: $text"
}

proc um { value } {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc overlap_area { a b } {
  set dx [expr { min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]) }]
  set dy [expr { min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin]) }]
  return [expr { $dx > 0 && $dy > 0 ? double($dx) * $dy : 0 }]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization: cells, taps and macros over the core
set area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
}
set core_area [expr { double([$core dx]) * [$core dy] }]
set utilization [expr { 100.0 * $area / $core_area }]
note [format "utilization %.1f%% (%.0f um2 of cells and macros in a core of %s x %s um)" \
  $utilization [expr { $area / pow([$block getDbUnitsPerMicron], 2) }] [um [$core dx]] [um [$core dy]]]
# An empty target only reports the figure. The target holds for the placed
# netlist, and placement only adds cells, so a globally placed database is
# held to the upper bound alone.
set target [expr { [info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : "" }]
set unlegalized [expr { [info exists ::env(CHECK_GLOBAL_PLACEMENT)] && $::env(CHECK_GLOBAL_PLACEMENT) == 1 }]
# A listed miss (CHECK_UTILIZATION_LISTED, the placed figure that the README
# lists against the target) still reports the miss, and fails when the figure
# grows past it or when the target is met again and the listing is stale.
set listed [expr { [info exists ::env(CHECK_UTILIZATION_LISTED)] ? $::env(CHECK_UTILIZATION_LISTED) : "" }]
if { $target ne "" && ($utilization > $target + 1.5 || !$unlegalized && $utilization < $target - 1.5) } {
  set miss [format "utilization %.1f%%, target %s%% within 1.5 points" $utilization $target]
  if { $listed ne "" && $utilization > $target + 1.5 && $utilization <= $listed } {
    puts "FLOORPLAN MISS (listed in the README, up to $listed%): $miss"
  } else {
    failure $miss
  }
} elseif { $target ne "" && $listed ne "" } {
  failure [format "utilization %.1f%% meets the target %s%%, but a miss up to %s%% is still listed" \
    $utilization $target $listed]
}

# keep-outs around macros
# No row reaches into a macro's halo. Cells are held to it too once they are
# legalized, which a globally placed database is not yet.
set halo [expr { round([lindex $::env(CHECK_MACRO_HALO) 0] * [$block getDbUnitsPerMicron]) }]
foreach macro $macros {
  set box [$macro getBBox]
  set keepout [odb::Rect]
  $keepout init [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]
  foreach row [$block getRows] {
    if { [overlap_area $keepout [$row getBBox]] > 0 } {
      failure "row [$row getName] within [um $halo] um of macro [$macro getName]"
      break
    }
  }
  set inside 0
  foreach inst $cells {
    if { !$unlegalized && [overlap_area $keepout [$inst getBBox]] > 0 } {
      incr inside
    }
  }
  if { $inside } {
    failure "$inside cells within [um $halo] um of macro [$macro getName]"
  }
  foreach other $macros {
    if { $other != $macro && [overlap_area $box [$other getBBox]] > 0 } {
      failure "macro [$macro getName] overlaps [$other getName]"
    }
  }
}

# pin sides
# The bank's pins all face the spine on its south edge. At the top, the input
# stream enters on the west edge, the outputs leave on the east edge, and
# clock, reset and scan pins sit on the south edge.
proc pin_side { box die } {
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box yMax] == [$die yMax] } { return north }
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  return inside
}
set wrong {}
set count 0
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  incr count
  set name [$term getName]
  set wanted south
  if { $level == "top" && [string match in_* $name] } {
    set wanted west
  } elseif { $level == "top" && [string match out_* $name] } {
    set wanted east
  }
  set side [pin_side [$term getBBox] $die]
  if { $side != $wanted } {
    lappend wrong "$name ($side, not $wanted)"
  }
}
if { [llength $wrong] } {
  failure "[llength $wrong] of $count pins on the wrong side: [lrange $wrong 0 4]"
} else {
  note "$count pins on their sides"
}

# macro orientation
set before $failures
if { $level == "bank" } {
  # Both macros stand upright in the north 84 um, flush with the west and
  # east core edges, and their pins face the cache between them.
  if { [llength $macros] != 2 } {
    failure "[llength $macros] macros, expected 2"
  }
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    set west [expr { [$box xMin] + [$box xMax] < [$core xMin] + [$core xMax] }]
    set pins_x 0.0
    set pin_count 0
    foreach iterm [$macro getITerms] {
      if { [$iterm getSigType] ni {POWER GROUND} } {
        set pins_x [expr { $pins_x + [lindex [$iterm getAvgXY] 1] }]
        incr pin_count
      }
    }
    set pins_west [expr { $pins_x / $pin_count < ([$box xMin] + [$box xMax]) / 2.0 }]
    if { [$box getDY] <= [$box getDX] } {
      failure "macro $name is not upright"
    }
    if { $west && [$macro getOrient] != "MY" || !$west && [$macro getOrient] != "R0" } {
      failure "macro $name is [$macro getOrient] on the [expr { $west ? "west" : "east" }] side"
    }
    if { $west == $pins_west } {
      failure "macro $name has its pins facing the [expr { $west ? "west" : "east" }] edge"
    }
    if { $west && [$box xMin] != [$core xMin] || !$west && [$box xMax] != [$core xMax] } {
      failure "macro $name is not flush with the core edge"
    }
    if { [$core yMax] - [$box yMax] > [$block getDbUnitsPerMicron] } {
      failure "macro $name is not at the north edge"
    }
  }
  if { $failures == $before } {
    note "macros upright at the north, west one MY and east one R0, pins inward"
  }
} else {
  # Each bank's pin edge faces the spine: R0 above the middle, MX below.
  set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
  foreach macro $macros {
    if { [[$macro getMaster] getName] != "mf_bank" } {
      continue
    }
    set box [$macro getBBox]
    set wanted [expr { [$box yMin] >= $middle ? "R0" : "MX" }]
    if { [$macro getOrient] != $wanted } {
      failure "bank [$macro getName] is [$macro getOrient], expected $wanted facing the spine"
    }
  }
}

# scan flops
# Every flop outside the reset synchronizer is a scan flop. Stitching is
# judged once any scan input is connected.
set plain {}
set scan 0
set stitched 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    incr scan
    if { [[$inst findITerm SI] getNet] != "NULL" } {
      incr stitched
    }
  } elseif { [regexp {^(DFF|DHL|DLL)} $master] && ![string match *u_reset_sync* [$inst getName]] } {
    lappend plain "[$inst getName] ($master)"
  }
}
if { [llength $plain] } {
  failure "[llength $plain] flops without scan: [lrange $plain 0 4]"
} else {
  note "$scan scan flops, every flop outside the reset synchronizer"
}
if { $stitched == 0 } {
  note "chains not stitched yet"
} elseif { $stitched != $scan } {
  failure "[expr { $scan - $stitched }] of $scan scan flops are outside the chains"
} else {
  note "$stitched scan flops in chains"
}

# routing layers
set wanted_layer [expr { $level == "bank" ? "M6" : "M7" }]
if { $::env(CHECK_MAX_ROUTING_LAYER) != $wanted_layer } {
  failure "MAX_ROUTING_LAYER is $::env(CHECK_MAX_ROUTING_LAYER), the $level routes up to $wanted_layer"
}
set top_level [[[ord::get_db_tech] findLayer $wanted_layer] getRoutingLevel]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
        failure "pin [$term getName] on [$layer getName], above $wanted_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
        failure "supply wire of [$net getName] on [$layer getName], above $wanted_layer"
        break
      }
    }
  }
}

if { $failures } {
  puts "FLOORPLAN: $failures failures"
  exit 1
}
puts "FLOORPLAN: clean"
