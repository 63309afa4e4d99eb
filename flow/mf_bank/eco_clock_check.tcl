# setup and hold after the clock slew swaps (eco_clock_slew.tcl)
# The routed database after the whole ECO, timed at slow and fast on the
# extraction of the routed database, whose wires the swaps keep. The stage
# fails if setup at slow or hold at fast misses.
source [file join [file dirname [info script]] eco_load.tcl]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SOURCE).spef
}
set setup [sta::worst_slack -max -scene slow]
set hold [sta::worst_slack -min -scene fast]
utl::info FLW 1009 [format "ECO clock check: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps, TNS %.1f ps at fast" \
  $setup [sta::total_negative_slack -max -scene slow] $hold [sta::total_negative_slack -min -scene fast]]
if { $setup < 0 || $hold < 0 } {
  utl::error FLW 1010 [format "ECO clock check: setup %.1f ps or hold %.1f ps misses after the clock slew swaps" $setup $hold]
}
