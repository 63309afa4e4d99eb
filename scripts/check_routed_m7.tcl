# usage: CHECK_ODB=<routed top odb> openroad -exit -no_init -threads 1 scripts/check_routed_m7.tcl
proc failure { text } {
  global failures
  incr failures
  puts "ROUTED M7 FAIL: $text"
}

proc note { text } {
  puts "ROUTED M7: $text"
}

set failures 0
if { [catch {
  if { ![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)] } {
    error "no readable CHECK_ODB"
  }
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set m7 [[ord::get_db_tech] findLayer M7]
  if { $m7 eq "NULL" } {
    error "no M7 in the technology"
  }

  # network-on-chip bands
  # They are the M7 routing blockages over the full die height, kept in the
  # routed database.
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] == $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] } {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  set bands [lsort -integer -index 0 $bands]
  if { [llength $bands] < 2 } {
    error "[llength $bands] M7 bands over the die height in [$block getName]"
  }

  # reserved tracks
  set grid [$block findTrackGrid $m7]
  if { $grid eq "NULL" } {
    error "no M7 track grid"
  }
  set half_width [expr { [$m7 getWidth] / 2 }]
  set total 0
  set reserved 0
  foreach x [$grid getGridX] {
    if { $x < [$die xMin] || $x > [$die xMax] } {
      continue
    }
    incr total
    foreach band $bands {
      if { $x - $half_width >= [lindex $band 0] && $x + $half_width <= [lindex $band 1] } {
        incr reserved
        break
      }
    }
  }
  note [format "%d bands reserve %d of %d M7 tracks (%.2f%%)" [llength $bands] $reserved $total \
    [expr { $total ? 100.0 * $reserved / $total : 0 }]]
  if { 3 * $reserved < $total || $total == 0 } {
    failure "bands reserve $reserved of $total M7 tracks, less than a third"
  }

  # signal wires on M7
  # A via to M7 counts by its whole outline, which holds its M7 enclosure.
  set routed 0
  set on_m7 0
  set length 0
  set inside {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    incr routed
    set boxes {}
    $iterator begin $wire
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $shape] } {
        set item [odb::dbWirePathShape_shape_get $shape]
        if { [$item isVia] } {
          set via [$item getTechVia]
          if { $via eq "NULL" } {
            set via [[$item getVia] getTechVia]
          }
          if { $via ne "NULL" && $m7 in [list [$via getTopLayer] [$via getBottomLayer]] } {
            lappend boxes [list [$item xMin] [$item xMax] 0]
          }
        } elseif { [$item getTechLayer] == $m7 } {
          lappend boxes [list [$item xMin] [$item xMax] [expr { [$item yMax] - [$item yMin] }]]
        }
      }
    }
    foreach box $boxes {
      lassign $box low high span
      incr on_m7
      set length [expr { $length + $span }]
      foreach band $bands {
        if { $high > [lindex $band 0] && $low < [lindex $band 1] } {
          lappend inside [format "%s at x %.3f um" [$net getName] [expr { double($low) / $dbu }]]
          break
        }
      }
    }
  }
  if { $routed == 0 } {
    error "no routed signal net in [$block getName]"
  }
  note [format "%d routed signal nets, %d shapes on M7 over %.1f um" $routed $on_m7 [expr { double($length) / $dbu }]]
  if { [llength $inside] } {
    failure "[llength $inside] M7 shapes of signal nets inside a band: [join [lrange $inside 0 4] {, }]"
  } else {
    note "no signal wire on M7 inside a band"
  }
} message] } {
  failure $message
}

if { $failures } {
  puts "ROUTED M7 FAIL: $failures"
  exit 1
}
puts "ROUTED M7 PASS"
