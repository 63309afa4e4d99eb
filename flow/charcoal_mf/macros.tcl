source $::env(TOP_FLOW_DIR)/geometry.tcl

set geometry [top_geometry]

# banks
# the lower row is the same block mirrored about the x axis, so both rows
# turn their pin edge to the spine
for { set bank 0 } { $bank < 8 } { incr bank } {
  lassign [top_bank_slot $geometry $bank] x y orientation
  place_macro -macro_name u_bank_$bank -location [list $x $y] -orientation $orientation
}

# east strip, kept for the output wires
# The strip lies outside the core, so it has no rows and needs no placement
# blockage. It has none on purpose: the clock tree builder merges hard
# blockages and banks that touch into the box around them, and a blockage
# over the strip, which touches banks 6 and 7, made that box cover the east
# end of the spine, so that the tree builder moved the clock buffers there to
# the box's edges, up to 95 um from their registers.

# channels between banks, kept for routing
# Port buffers of the north and south outputs otherwise settle in the channel
# rows level with their pins and reach east over the banks, where the top
# has no horizontal layer, and logic spills out of the spine into them. Every
# row beside the banks is removed, so no cell or tap lands there; the clock,
# reset and scan ports' wires still enter through the centre channel of the
# south row, and their buffers sit at the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom [expr { round([dict get $geometry spine_bottom] * $dbu) }]
set spine_top [expr { round([dict get $geometry spine_top] * $dbu) }]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $spine_bottom || [$box yMax] > $spine_top } {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 912 "Channel rows: $removed rows beside the banks removed."
