# usage: FLAT_MODE=func|shift FLAT_CORNER=slow|fast FLAT_SDC=<sdc> FLAT_PERIOD=<ps> FLAT_TOP_NETLIST=<v>
#   FLAT_BANK_NETLIST=<v> FLAT_TOP_SPEF=<spef> FLAT_BANK_SPEF=<spef> FLAT_LIBERTY_DIR=<dir> FLAT_CLOCK_TREE=1|0
#   FLAT_PARASITICS=spef|none
#   sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl
if { [catch {
  source [file join [file dirname [info script]] flat_load.tcl]

  # every driver with a load annotated
  # Drivers that reach nothing (unread inputs, the tree's dummy loads) have no
  # wire to extract and are left out of the count.
  if { $top_spef ne "" } {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if { ![regexp {Found (\d+) unannotated drivers} $annotation -> listed] } {
      fail "no parasitic annotation figure in: [string range $annotation 0 200]"
    }
    set missing {}
    foreach line [lrange [split $annotation "\n"] 1 end] {
      set name [string trim $line]
      if { $name eq "" || [string match Found* $name] } {
        continue
      }
      set object [get_pins -quiet $name]
      if { [llength $object] == 0 } {
        set object [get_ports -quiet $name]
      }
      if { [llength $object] != 1 } {
        fail "unannotated driver $name not found"
      }
      if { [llength [get_fanout -from $object -flat -pin_levels 1]] > 1 } {
        lappend missing $name
      }
    }
    puts "FLAT: $listed drivers without parasitics, [llength $missing] of them with loads"
    if { [llength $missing] > 0 } {
      fail "[llength $missing] drivers with loads have no parasitics: [lrange $missing 0 4]"
    }
  }

  # port paths apart
  # The SDC counts port budgets from the mean clock arrival at the registers,
  # which flat takes over both levels, most of them inside the banks. Port
  # paths are therefore shown and left to sign-off at the top, whose mean is
  # that of the top's own registers. Every other path is judged.
  group_path -name ports -from [all_inputs -no_clocks]
  group_path -name ports -to [all_outputs]

  # worst slack, total negative slack and failing endpoints of some groups
  proc slack_figures { side groups } {
    set worst ""
    set failing [dict create]
    foreach group $groups {
      foreach path_end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1] {
        set slack [get_property $path_end slack]
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
        }
      }
      foreach path_end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 10000000 \
                          -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path_end slack]
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if { $slack < 0 && (![dict exists $failing $endpoint] || $slack < [dict get $failing $endpoint]) } {
          dict set failing $endpoint $slack
        }
      }
    }
    set total 0.0
    foreach slack [dict values $failing] {
      set total [expr { $total + $slack }]
    }
    return [list $worst $total [dict size $failing]]
  }

  set groups [lsearch -all -inline -not -regexp [sta::path_group_names] {^(ports|unconstrained)$}]
  set failures 0
  foreach check {setup hold} side {max min} {
    lassign [slack_figures $side $groups] worst total count
    if { $worst eq "" } {
      fail "no constrained $check path between registers"
    }
    puts [format "FLAT: %s %s %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
      $mode $corner $check $worst $total $count]
    if { $worst < 0 } {
      incr failures
    }
    lassign [slack_figures $side ports] worst total count
    if { $worst ne "" } {
      puts [format "FLAT: %s %s %s at the top's ports, not judged: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
        $mode $corner $check $worst $total $count]
    }
  }

  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 1
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
  if { $failures } {
    puts "FLAT FAIL: negative slack in $mode mode at the $corner corner"
    puts FAIL
    exit 1
  }
} message] } {
  puts "FLAT FAIL: $message"
  puts FAIL
  exit 1
}
puts PASS
