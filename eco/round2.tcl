# rounds 2 and 3: sizing and buffers on the routed database
# The resizer works on extracted parasitics, with the global router in
# incremental mode. Only the new and resized cells are legalized, the nets of
# every changed or moved cell are routed again, globally and then in detail,
# and every other wire stays. A level with nothing to repair is written as it
# was read.
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/common.tcl
read_db $::env(ECO_INPUT)
eco_add_slvt
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)
eco_read_constraints $::env(ECO_SDC) $::env(ECO_SPEF)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

set frozen [eco_read_inventory $::env(ECO_FROZEN_INVENTORY)]
set budget [eco_budget [eco_changes $frozen]]
utl::info FLW 973 "ECO round $round: room for $budget more changes."
eco_timing "round $round before"

# what is left
proc limit_violations { } {
  set file [file join $::env(REPORTS_DIR) eco_round$::env(ECO_ROUND)_limits.rpt]
  sta::redirect_file_begin $file
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set count 0
  set channel [open $file r]
  while { [gets $channel line] >= 0 } {
    if { [regexp {\(VIOLATED\)$} $line] } {
      incr count
    }
  }
  close $channel
  return $count
}
set over [limit_violations]
set setup [sta::worst_slack -max -scene slow]
set hold [expr { min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast]) }]
utl::info FLW 985 [format "ECO round %s: %d pins over the slew or load limit, setup %.1f ps, hold %.1f ps." \
  $round $over $setup $hold]
if { $over == 0 && $setup >= 0 && $hold >= 0 } {
  utl::info FLW 985 "ECO round $round: nothing to repair, the database is written as read."
  write_db $::env(ECO_OUTPUT)
  write_sdc -no_timestamp $::env(ECO_SDC_OUT)
  exit
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set antennas_before [check_antennas]

# repair
# Pin swaps are left out because they rewire a cell without changing it, and
# buffers are only added, never removed, so that every change shows as an
# added, resized or moved cell.
# Port wires are left as they are. At the top they cross the east strip and
# the south centre channel, which have no rows, so a repeater on them cannot
# be legalized (run 20); their slew belongs to the base revision's floorplan.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
    lappend port_nets [get_nets [$net getName]]
  }
}
set_dont_touch $port_nets
utl::info FLW 963 "ECO round $round: [llength $port_nets] port nets kept as they are."
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_buffer_removal
eco_timing "round $round repaired, estimated"

set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [eco_physical_only [$inst getMaster]] } {
    continue
  }
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    dict set changed $name $inst
  }
}
set touched [expr { [eco_touched [eco_changes $frozen]] }]
utl::info FLW 986 "ECO round $round: [dict size $changed] cells added or resized, $touched changes since the frozen database."
if { [eco_budget [eco_changes $frozen]] < 0 } {
  utl::error FLW 987 "ECO round $round: $touched changes, not under $::env(ECO_TOUCHED_MAX_PCT)% of the instances."
}

# legalize the changed cells alone
# Fill is taken out only around each changed cell, and every other cell is
# locked in place, so that only new and resized cells move.
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    dict lappend fill_by_row [[$inst getBBox] yMin] $inst
  }
}
set clearance [ord::microns_to_dbu $::env(ECO_FILL_CLEARANCE)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fill 0
foreach inst [dict values $changed] {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $clearance }]
  set x1 [expr { [$box xMax] + $clearance }]
  set y0 [expr { [$box yMin] - $row_height }]
  set y1 [expr { [$box yMax] + $row_height }]
  foreach row [dict keys $fill_by_row] {
    if { $row < $y0 - $row_height || $row >= $y1 } {
      continue
    }
    set kept {}
    foreach fill [dict get $fill_by_row $row] {
      set fill_box [$fill getBBox]
      if { [$fill_box xMax] > $x0 && [$fill_box xMin] < $x1 && [$fill_box yMax] > $y0 && [$fill_box yMin] < $y1 } {
        odb::dbInst_destroy $fill
        incr removed_fill
      } else {
        lappend kept $fill
      }
    }
    dict set fill_by_row $row $kept
  }
}

set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# The filler of each flavour is needed, because a gap next to an SLVT cell
# takes an SLVT filler.
filler_placement -prefix ECO${round}_FILLER_ $::env(FILL_CELLS)
utl::info FLW 986 "ECO round $round: $removed_fill fill cells taken out around the changed cells, the gaps filled again."

# nets of every changed or moved cell routed again
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [eco_physical_only [$inst getMaster]] } {
    continue
  }
  if { [dict exists $before $name]
       && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# every net left without wires, those of changed cells and any that the
# resizer dropped, is routed in detail
set unwired 0
foreach net [$block getNets] {
  if { [$net getWire] == "NULL" && [$net getSigType] ni {POWER GROUND}
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unwired
  }
}
utl::info FLW 986 "ECO round $round: [dict size $nets] nets of changed cells and $unwired nets in all routed again."

# A repair that changed nothing leaves nothing to route: the detailed router
# fails on a design without guides (DRT-0626, run 20), so the database is
# written as read.
if { [dict size $changed] == 0 && $unwired == 0 } {
  utl::info FLW 985 "ECO round $round: the repair changed no cell, the database is written as read."
  write_db $::env(ECO_OUTPUT)
  write_sdc -no_timestamp $::env(ECO_SDC_OUT)
  exit
}

# Every net that keeps its wires loses its guides. The incremental global
# route starts from a full one and leaves guides on every net, and with them
# the detailed router took up every net of the bank again.
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    $net clearGuides
  }
}

set route_args [list -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
detailed_route {*}$route_args
if { ![design_is_routed] } {
  utl::error FLW 987 "ECO round $round: nets are left unrouted."
}
set violations [drt::detailed_route_num_drvs]
if { $violations > 0 } {
  utl::error FLW 987 "ECO round $round: the detailed route ends with $violations violations."
}
set antennas [check_antennas]
if { $antennas > $antennas_before } {
  utl::error FLW 987 "ECO round $round: $antennas nets break the antenna rules, against $antennas_before before."
}

global_connect
eco_timing "round $round routed, estimated"
write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp $::env(ECO_SDC_OUT)
