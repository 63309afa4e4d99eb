read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set channel_limit 12.0
set failures 0

proc failure { text } {
  global failures
  incr failures
  puts "TOP FLOORPLAN FAIL: $text"
}

proc note { text } {
  puts "TOP FLOORPLAN: $text"
}

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# banks
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mf_bank" } {
    lappend banks $inst
  }
}
set names [lsort [lmap bank $banks { $bank getName }]]
set wanted [lmap k {0 1 2 3 4 5 6 7} { string cat u_bank_ $k }]
if { $names != $wanted } {
  failure "banks are [join $names], not u_bank_0 to u_bank_7"
}
foreach bank $banks {
  if { [$bank getPlacementStatus] ni {FIRM LOCKED COVER} } {
    failure "[$bank getName] is [$bank getPlacementStatus], not fixed"
  }
}

# rows
# The spine is the gap between the row whose banks lie below the middle of the
# die and the row above it.
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set lower {}
set upper {}
foreach bank $banks {
  set box [$bank getBBox]
  if { [$box yMax] <= $middle } {
    lappend lower $bank
  } elseif { [$box yMin] >= $middle } {
    lappend upper $bank
  } else {
    failure "[$bank getName] straddles the middle of the die"
  }
}
if { [llength $lower] != 4 || [llength $upper] != 4 } {
  failure "rows hold [llength $upper] banks north and [llength $lower] south, not four each"
}
set spine_bottom [$die yMin]
foreach bank $lower {
  set spine_bottom [expr { max($spine_bottom, [[$bank getBBox] yMax]) }]
}
set spine_top [$die yMax]
foreach bank $upper {
  set spine_top [expr { min($spine_top, [[$bank getBBox] yMin]) }]
}
note [format "die %.3f x %.3f um, spine %.3f um high from y %.3f to %.3f" \
  [um [$die dx]] [um [$die dy]] [um [expr { $spine_top - $spine_bottom }]] [um $spine_bottom] [um $spine_top]]

# bank orientation
# Every signal pin of a bank must lie on the edge that faces the spine, and
# the lower row must be the upper row's orientation mirrored about the x axis.
proc pin_edge { bank } {
  set box [$bank getBBox]
  set sides {}
  foreach iterm [$bank getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin yMin] == [$box yMin] } {
      dict set sides south 1
    } elseif { [$pin yMax] == [$box yMax] } {
      dict set sides north 1
    } elseif { [$pin xMin] == [$box xMin] } {
      dict set sides west 1
    } elseif { [$pin xMax] == [$box xMax] } {
      dict set sides east 1
    } else {
      dict set sides inside 1
    }
  }
  return [dict keys $sides]
}
set mirror {R0 MX MX R0 MY R180 R180 MY}
foreach bank $upper {
  set edge [pin_edge $bank]
  if { $edge != "south" } {
    failure "[$bank getName] in the north row has pins on [join $edge], not south facing the spine"
  }
}
foreach bank $lower {
  set edge [pin_edge $bank]
  if { $edge != "north" } {
    failure "[$bank getName] in the south row has pins on [join $edge], not north facing the spine"
  }
}
set upper_orients [lsort -unique [lmap bank $upper { $bank getOrient }]]
set lower_orients [lsort -unique [lmap bank $lower { $bank getOrient }]]
if { [llength $upper_orients] != 1 || [llength $lower_orients] != 1 } {
  failure "rows mix orientations: north [join $upper_orients], south [join $lower_orients]"
} elseif { [dict get $mirror $upper_orients] != $lower_orients } {
  failure "south row is $lower_orients, not the north row's $upper_orients mirrored about the x axis"
} else {
  note "north row $upper_orients, south row $lower_orients, pins facing the spine"
}

# channels
# Gaps between neighbouring banks, and between the outer banks and the die
# edges, are plain channels of at most 12 um. The widest, the strip along the
# east edge, must hold no cell.
set channels {}
foreach row [list $upper $lower] name {north south} {
  set row [lsort -command { apply { { a b } { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $row]
  set edge [$die xMin]
  set gaps {}
  set margins {}
  foreach bank $row {
    set box [$bank getBBox]
    lappend gaps [expr { [$box xMin] - $edge }]
    set edge [$box xMax]
    if { $name == "south" } {
      lappend margins [expr { [$box yMin] - [$die yMin] }]
    } else {
      lappend margins [expr { [$die yMax] - [$box yMax] }]
    }
  }
  lappend gaps [expr { [$die xMax] - $edge }]
  set widths [lmap gap $gaps { format %.3f [um $gap] }]
  set margins [lsort -unique -integer $margins]
  note "$name row channels west to east [join $widths {, }] um,\
    [join [lmap margin $margins { format %.3f [um $margin] }] {, }] um to the $name edge"
  foreach gap [concat $gaps $margins] {
    if { [um $gap] > $channel_limit + 1e-6 } {
      failure "$name row has a channel of [format %.3f [um $gap]] um, wider than $channel_limit um"
    }
    if { $gap < 0 } {
      failure "$name row has overlapping banks"
    }
  }
}
set in_channels 0
foreach row [list $upper $lower] {
  set row [lsort -command { apply { { a b } { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $row]
  for { set i 1 } { $i < [llength $row] } { incr i } {
    set west [[[lindex $row [expr { $i - 1 }]] getBBox] xMax]
    set east [[[lindex $row $i] getBBox] xMin]
    set bottom [[[lindex $row $i] getBBox] yMin]
    set top [[[lindex $row $i] getBBox] yMax]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if { [$box xMin] < $east && [$box xMax] > $west && [$box yMin] < $top && [$box yMax] > $bottom
           && [$inst getPlacementStatus] != "NONE" } {
        incr in_channels
      }
    }
  }
}
if { $in_channels } {
  failure "$in_channels cells in the channels between banks"
} else {
  note "channels between banks free of cells"
}
set strip_west [$die xMin]
foreach bank $banks {
  set strip_west [expr { max($strip_west, [[$bank getBBox] xMax]) }]
}
set in_strip 0
foreach inst [$block getInsts] {
  if { [[$inst getBBox] xMax] > $strip_west && [$inst getPlacementStatus] != "NONE" } {
    incr in_strip
  }
}
if { $in_strip } {
  failure "$in_strip cells in the east strip beyond x [format %.3f [um $strip_west]] um"
} else {
  note [format "east strip %.3f um wide, free of cells" [um [expr { [$die xMax] - $strip_west }]]]
}

# M7 reservation
# Routing blockages on M7 over the full height are the network-on-chip bands.
# Together they cover a third of the M7 tracks in the die, in bands of equal
# width at a constant period, and no supply strap may run inside one.
set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr { [$m7 getWidth] / 2 }]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] != $m7 } {
    continue
  }
  if { [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax] } {
    failure [format "M7 blockage at x %.3f um does not span the die height" [um [$box xMin]]]
    continue
  }
  lappend bands [list [$box xMin] [$box xMax]]
}
set bands [lsort -integer -index 0 $bands]
set tracks [lmap x [[$block findTrackGrid $m7] getGridX] {
  if { $x < [$die xMin] || $x > [$die xMax] } { continue }
  set x
}]
set reserved 0
foreach x $tracks {
  foreach band $bands {
    if { $x - $half_width >= [lindex $band 0] && $x + $half_width <= [lindex $band 1] } {
      incr reserved
      break
    }
  }
}
set total [llength $tracks]
if { $total == 0 || [llength $bands] < 2 } {
  failure "[llength $bands] M7 bands over $total M7 tracks"
} else {
  note [format "%d M7 bands reserve %d of %d M7 tracks (%.2f%%)" \
    [llength $bands] $reserved $total [expr { 100.0 * $reserved / $total }]]
  if { 3 * $reserved < $total } {
    failure "M7 bands reserve $reserved of $total tracks, less than a third"
  }

  set widths [lsort -unique -integer [lmap band $bands { expr { [lindex $band 1] - [lindex $band 0] } }]]
  set periods {}
  for { set i 1 } { $i < [llength $bands] } { incr i } {
    lappend periods [expr { [lindex $bands $i 0] - [lindex $bands [expr { $i - 1 }] 0] }]
  }
  set periods [lsort -unique -integer $periods]
  set period [lindex $periods 0]
  if { [llength $widths] != 1 || [llength $periods] != 1 } {
    failure "M7 bands are not evenly spaced: widths [lmap w $widths { um $w }] um, periods [lmap p $periods { um $p }] um"
  } elseif { [lindex $bands 0 0] - [$die xMin] >= $period || [$die xMax] - [lindex $bands end 1] >= $period } {
    failure "M7 bands leave more than a period free at an edge of the die"
  } else {
    note [format "M7 bands %.3f um wide every %.3f um" [um [lindex $widths 0]] [um $period]]
  }
}
set straps 0
set crossing 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [$box getTechLayer] != $m7 } {
        continue
      }
      incr straps
      foreach band $bands {
        if { [$box xMax] > [lindex $band 0] && [$box xMin] < [lindex $band 1] } {
          incr crossing
          break
        }
      }
    }
  }
}
if { $straps == 0 } {
  failure "no M7 supply straps"
} elseif { $crossing } {
  failure "$crossing of $straps M7 supply straps run inside a band"
} else {
  note "$straps M7 supply straps, none inside a band"
}

# pin sides
# The input stream enters on the west edge beside the spine, the outputs
# leave over the whole east edge, and clock, reset and scan pins sit in the
# middle of the south edge, at the mouth of the centre channel of the south row.
set south_row [lsort -command { apply { { a b } { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $lower]
set centre_west [[[lindex $south_row 1] getBBox] xMax]
set centre_east [[[lindex $south_row 2] getBBox] xMin]
set counts [dict create west 0 east 0 south 0]
set misplaced [dict create west {} east {} south {}]
set east_low [$die yMax]
set east_high [$die yMin]
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$term getName]
  set box [$term getBBox]
  if { [string match in_* $name] } {
    set side west
    set good [expr { [$box xMin] == [$die xMin] && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top }]
  } elseif { [string match out_* $name] } {
    set side east
    set good [expr { [$box xMax] == [$die xMax] }]
    set east_low [expr { min($east_low, [$box yMin]) }]
    set east_high [expr { max($east_high, [$box yMax]) }]
  } else {
    set side south
    set good [expr { [$box yMin] == [$die yMin] && [$box xMin] >= $centre_west && [$box xMax] <= $centre_east }]
  }
  if { $good } {
    dict incr counts $side
  } else {
    dict lappend misplaced $side [format "%s (%.3f, %.3f)" $name [um [$box xMin]] [um [$box yMin]]]
  }
}
dict for {side pins} $misplaced {
  if { [llength $pins] } {
    failure "[llength $pins] pins off their place on the $side edge: [join [lrange $pins 0 3] {, }]"
  }
}
note "pins: [dict get $counts west] west beside the spine, [dict get $counts east] east,\
  [dict get $counts south] south in the centre channel"
set spread [expr { double($east_high - $east_low) / [$die dy] }]
if { $spread < 0.9 } {
  failure [format "outputs cover %.0f%% of the east edge, not the whole edge" [expr { 100 * $spread }]]
}

# scan chains, once stitched
# Chains 16 to 19 run from their scan_in to their scan_out port through the
# top's scan flops alone, hold every one of them, and differ in length by at
# most one flop. Chains 0 to 15 pass through their bank, scan_in[2b+k] to
# u_bank_b's scan_in[k] and its scan_out[k] back to scan_out[2b+k]. Buffers
# and inverters on the way are looked through.
proc chain_next { net } {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if { [string match {scan_out\[*\]} [$bterm getName]] } {
      lappend sinks [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] } {
      if { [string match {scan_in\[*\]} $pin] } {
        lappend sinks [list block $inst $pin]
      }
    } elseif { [string match SDF* $master] } {
      if { $pin eq "SI" } {
        lappend sinks [list flop $inst]
      }
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend sinks {*}[chain_next $output]
      }
    }
  }
  return $sinks
}

set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
    if { [[$inst findITerm SI] getNet] ne "NULL" } {
      incr stitched
    }
  }
}
foreach inst [$block getInsts] {
  if { [string match *u_reset_sync* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] } {
    failure "synchronizer flop [$inst getName] is a scan flop"
  }
}
if { $stitched == 0 } {
  note "[llength $scan_flops] scan flops, chains not stitched yet"
} else {
  set lengths {}
  set visited 0
  for { set chain 16 } { $chain < 20 } { incr chain } {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while { 1 } {
      set sinks [expr { $net eq "NULL" ? {} : [chain_next $net] }]
      if { [llength $sinks] != 1 } {
        failure "chain $chain reaches [llength $sinks] places after $length flops"
        break
      }
      lassign [lindex $sinks 0] kind object
      if { $kind eq "port" } {
        if { $object ne "scan_out\[$chain\]" } {
          failure "chain $chain ends at $object"
        }
        break
      }
      if { $kind eq "block" } {
        failure "chain $chain enters [$object getName]"
        break
      }
      incr length
      set net [[$object findITerm QN] getNet]
    }
    lappend lengths $length
    incr visited $length
  }
  note "top chains 16 to 19 hold [join $lengths {, }] flops"
  if { $visited != [llength $scan_flops] } {
    failure "chains 16 to 19 hold $visited of [llength $scan_flops] scan flops"
  }
  set sorted [lsort -integer $lengths]
  if { [lindex $sorted end] - [lindex $sorted 0] > 1 } {
    failure "top chains are not balanced: [join $lengths {, }] flops"
  }
  for { set chain 0 } { $chain < 16 } { incr chain } {
    set bank_name u_bank_[expr { $chain / 2 }]
    set index [expr { $chain % 2 }]
    set sinks [chain_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if { [llength $sinks] != 1 || [lindex $sinks 0 0] ne "block" || [[lindex $sinks 0 1] getName] ne $bank_name
         || [lindex $sinks 0 2] ne "scan_in\[$index\]" } {
      failure "scan_in\[$chain\] does not reach $bank_name/scan_in\[$index\] alone"
    }
    set out [[[$block findInst $bank_name] findITerm "scan_out\[$index\]"] getNet]
    set sinks [expr { $out eq "NULL" ? {} : [chain_next $out] }]
    if { [llength $sinks] != 1 || [lindex $sinks 0] ne [list port "scan_out\[$chain\]"] } {
      failure "$bank_name/scan_out\[$index\] does not reach scan_out\[$chain\] alone"
    }
  }
}

if { $failures } {
  puts "TOP FLOORPLAN FAIL: $failures"
  exit 1
}
puts "TOP FLOORPLAN PASS"
