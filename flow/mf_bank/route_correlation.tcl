# routed against globally routed timing, path by path and net by net
# One session reads one database at the slow corner: the globally routed one
# with the flow's wire estimate, or the routed one with its extracted SPEF and
# the global router's guides beside it. The routed session picks the worst
# endpoints and writes them out; the other reports the same endpoints, so
# that the two reports can be read side by side, endpoint by endpoint and
# net by net. Nothing is changed or written to the database.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CORRELATION_ODB)
source [expr { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] ? $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl" }]
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]

set out $::env(CORRELATION_OUT)
set endpoint_file $::env(CORRELATION_ENDPOINTS)
set routed [info exists ::env(CORRELATION_SPEF)]
if { $routed } {
  read_spef -corner slow $::env(CORRELATION_SPEF)
  read_guides $::env(CORRELATION_GUIDES)
} elseif { [info exists ::env(CORRELATION_PLACEMENT)] } {
  estimate_parasitics -placement
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  utl::error FLW 960 "$::env(CORRELATION_ODB) has neither global routes nor a SPEF."
}
utl::info FLW 961 [format "Correlation %s: setup WNS %.1f ps, TNS %.1f ps at slow, %d endpoints failing" \
  $::env(CORRELATION_OUT) [sta::worst_slack -max -scene slow] \
  [sta::total_negative_slack -max -scene slow] [sta::endpoint_violation_count max]]

# endpoints: the routed session's worst, one path each
if { $routed } {
  set count $::env(CORRELATION_COUNT)
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
  }
  set stream [open $endpoint_file w]
  puts $stream [join $endpoints \n]
  close $stream
} else {
  set stream [open $endpoint_file r]
  set endpoints [split [string trim [read $stream]] \n]
  close $stream
}
if { [llength $endpoints] == 0 } {
  utl::error FLW 962 "No endpoint to report."
}

# the worst path to each endpoint, with the load and the net of each stage
set stream [open $out.paths w]
close $stream
foreach endpoint $endpoints {
  set stream [open $out.paths a]
  puts $stream "ENDPOINT $endpoint"
  close $stream
  report_checks -path_delay max -scenes slow -to [get_pins $endpoint] \
    -fields {capacitance slew net input_pin} -digits 2 -no_line_splits >> $out.paths
}

# wire length of the nets on those paths, as guided and as routed
if { $routed } {
  set nets {}
  foreach endpoint $endpoints {
    foreach path_end [find_timing_paths -path_delay max -scenes slow -to [get_pins $endpoint]] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] eq "output" || [get_property $pin is_port] } {
          set net [get_nets -of_objects $pin]
          if { $net ne "" } {
            dict set nets [get_full_name $net] 1
          }
        }
      }
    }
  }
  report_wire_length -net [dict keys $nets] -global_route -detailed_route -verbose -file $out.length
}
