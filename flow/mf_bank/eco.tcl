# timing eco on the routed database
# Setup and hold are repaired on extracted parasitics. Only the new and
# resized cells move, and only the nets on their pins are routed again.
# The database is read without its stage SDC: sourcing the SDC over one that
# already refers its port delays to register clock pins crashed the timer.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc extract { name } {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_eco { stage } {
  utl::info FLW 920 [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps, TNS %.1f ps at fast" \
    $stage [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
    [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
}

define_process_corner -ext_model_index 0 X
extract eco_before
report_eco before

# cells as routed
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10

# legalize only what changed
set fixed {}
foreach inst [$block getInsts] {
  if { [dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    lassign [dict get $placed [$inst getName]] master x y
    if { $master eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# wires of the changed cells' nets
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] } {
    lassign [dict get $placed $name] master x y
    lassign [$inst getLocation] new_x new_y
    if { $master eq [[$inst getMaster] getName] && $x == $new_x && $y == $new_y } {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 921 "ECO: $changed cells new, resized or moved, [dict size $nets] nets routed again."
global_route -end_incremental

# route, fill and check
set route_args {}
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extract eco_after
report_eco after
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
