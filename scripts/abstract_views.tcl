source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "views are written one corner per session, got CORNERS = $corner"
}
set design $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# functional constraints without driving cells
# write_timing_model folds a port's driving cell into every arc of the model,
# which the top would then count a second time with its own driver.
set channel [open $::env(VIEW_SDC) r]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept {}
foreach line [split $text "\n"] {
  if { ![regexp {^\s*set_driving_cell\M} $line] } {
    lappend kept $line
  }
}
set sdc_file $view_dir/${design}_views_$corner.sdc
set channel [open $sdc_file w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $sdc_file

# parasitics
# A routed bank is timed on its extracted wires. Estimated from placement, the
# routed bank's view gave 197 ps of clock insertion at SS against 307 ps in
# sign-off, and a top balanced to it clocked the bank ports 67 to 101 ps early.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if { [file exists $spef] } {
  read_spef $spef
} elseif { [string match 5_1_grt* $::env(ABSTRACT_SOURCE)] } {
  # a globally routed bank is timed on its global routes, routed again here
  # with the bank's layer settings, so that the top can start before the
  # detailed route ends
  source [file dirname [info script]]/../flow/mf_bank/route_layers.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if { [regexp {^[4-6]_} $::env(ABSTRACT_SOURCE)] } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# The top keeps its own shapes in the abstract, so that the chip can route
# its network-on-chip bands over it on M7.
if { !$::env(VIEW_LEF_OUTLINE) } {
  write_abstract_lef $view_dir/$design.lef
} else {
  # obstructions over the whole outline
  # -bloat_occupied_layers blocks a box around the bank's shapes, which changes
  # from stage to stage: for the globally routed bank it began 0.54 um from the
  # west edge, for the routed bank 0.229 um, and the top could route through
  # the strip between (run 15). Each layer that the abstract blocks is
  # therefore blocked over the whole outline, whatever stage the views come
  # from.
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  set channel [open $view_dir/$design.lef r]
  set lef [read $channel]
  close $channel
  if { ![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef -> width height] } {
    utl::error FLW 950 "views: no SIZE in the abstract of $design"
  }
  set lines {}
  set in_obs 0
  set blocked 0
  foreach line [split $lef "\n"] {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
    } elseif { $in_obs && [regexp {^(\s*)RECT\s} $line -> indent] } {
      set line "${indent}RECT 0 0 $width $height ;"
      incr blocked
    }
    lappend lines $line
  }
  if { $blocked == 0 } {
    utl::error FLW 951 "views: the abstract of $design has no obstruction"
  }
  set channel [open $view_dir/$design.lef w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  utl::info FLW 952 "views: $blocked obstructions of $design set to the outline, $width by $height um."
}
