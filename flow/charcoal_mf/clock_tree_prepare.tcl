source [file join $::env(TOP_FLOW_DIR) .. mf_bank clock_gates.tcl]
source $::env(TOP_FLOW_DIR)/geometry.tcl

set geometry [top_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock mux at the mouth of the centre channel
# clk and scan_clk come up the channel from the south edge, so the mux sits
# at the south edge of the spine above the clk pin, where the trunk to the
# banks and the register tree both start.
set clock_pin [[$block findBTerm clk] getBBox]
set mux_x [expr { [$clock_pin xMin] }]
set mux_y [expr { round([dict get $geometry spine_bottom] * $dbu) }]
foreach name {u_clock_mux.u_mux u_clock_mux.u_inv} {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 930 "clock mux cell $name not found"
  }
  $inst setLocation $mux_x $mux_y
  $inst setPlacementStatus PLACED
  set mux_x [expr { $mux_x + [[$inst getMaster] getWidth] }]
}
detailed_placement
foreach name {u_clock_mux.u_mux u_clock_mux.u_inv} {
  [$block findInst $name] setPlacementStatus FIRM
}

# bank clock pins
# The tree builder would put the banks on a macro tree of its own. Their
# pins are taken off the core clock here and fed by the trunk built after
# the register tree, which offsets them by the banks' insertion delay.
set core_clock [[[$block findInst u_clock_mux.u_mux] findITerm Y] getNet]
set taken 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [$inst findITerm clk]
    if { [$pin getNet] != $core_clock } {
      utl::error FLW 931 "[$inst getName]/clk is not on the core clock [$core_clock getName]"
    }
    $pin disconnect
    incr taken
  }
}
utl::info FLW 932 "$taken bank clock pins taken off [$core_clock getName] for the tree."

# clock wires
# The tree is routed on M4 to M7, mostly on M5. The platform's clock
# estimate of 51 mohm/um is far above M5's 19.
set_wire_rc -clock -layer M5

# shift clock
# The tree builder stops on two clocks at one pin (CTS-0114), so scan_clk is
# removed here. It returns when the SDC is read again after the tree.
delete_clock [get_clocks scan_clk]
