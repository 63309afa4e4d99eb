# sourced by flat_timing.tcl and port_skew.tcl, one mode and one corner a session
proc fail { text } {
  puts "FLAT FAIL: $text"
  puts FAIL
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable { name } {
  set file [setting $name]
  if { ![file readable $file] } {
    fail "cannot read $file ($name)"
  }
  return $file
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set sdc [readable FLAT_SDC]
set top_netlist [readable FLAT_TOP_NETLIST]
set bank_netlist [readable FLAT_BANK_NETLIST]
set clock_tree [setting FLAT_CLOCK_TREE]
if { [setting FLAT_PARASITICS] eq "none" } {
  set top_spef ""
  set bank_spef ""
} else {
  set top_spef [readable FLAT_TOP_SPEF]
  set bank_spef [readable FLAT_BANK_SPEF]
}

# cell views of the corner
set liberty_dir [setting FLAT_LIBERTY_DIR]
if { ![dict exists {slow SS fast FF} $corner] } {
  fail "FLAT_CORNER must be slow or fast, not $corner"
}
set process [dict get {slow SS fast FF} $corner]
set views {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $liberty_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]]
    if { [llength $found] == 0 } {
      fail "no $group $flavour $process Liberty in $liberty_dir"
    }
    lappend views [lindex $found 0]
  }
}
# The SRAM has a typical view alone, and the SDC widens its derate.
lappend views $liberty_dir/fakeram_256x128.lib
foreach view $views {
  if { ![file readable $view] } {
    fail "cannot read $view"
  }
  puts "FLAT: Liberty [file tail $view]"
  read_liberty $view
}

# netlists
read_verilog $bank_netlist
read_verilog $top_netlist
if { ![link_design charcoal_mf] } {
  fail "charcoal_mf does not link"
}
set banks [get_cells -quiet u_bank_*]
if { [llength $banks] != 8 } {
  fail "[llength $banks] bank instances, not 8"
}
foreach bank $banks {
  if { [get_property $bank ref_name] ne "mf_bank" } {
    fail "[get_full_name $bank] is [get_property $bank ref_name], not mf_bank"
  }
}

# constraints
# Port budgets count from the mean clock arrival at the registers, which the
# SDC takes from the built tree once clock_tree_built is set.
set ::env(CLK_PERIOD_PS) [setting FLAT_PERIOD]
if { $clock_tree } {
  set ::clock_tree_built 1
}
read_sdc $sdc
if { $clock_tree } {
  set_propagated_clock [all_clocks]
}

# parasitics
# They are read once, after the SDC. A second read adds the wire capacitance
# of the stitched bank nets again, and port loads set after a read are not
# timed until the next one. The SDC's mean clock arrival is therefore taken
# from the tree without its wires.
if { $top_spef ne "" } {
  read_spef $top_spef
  foreach k {0 1 2 3 4 5 6 7} {
    read_spef -path u_bank_$k $bank_spef
  }
}
set periods [lmap clock [get_clocks *] { format "%s %.1f ps" [get_name $clock] [get_property $clock period] }]
puts "FLAT: $mode mode at the $corner corner, [join $periods {, }],\
  [expr { $clock_tree ? "propagated clocks" : "ideal clocks" }],\
  [expr { $top_spef eq "" ? "no parasitics" : "parasitics of both levels" }]"
