# global routing capacity by layer, for both levels
# With the platform's flat 0.25, the bank's first detailed-route pass left
# most of its violations on M2 (end-of-line keep-out, shorts), next to the
# cells' M1 pins, while M6 stayed a quarter used. Less of M2 is given to the
# global router, so that M2 stays for pin access and long wires move up to
# M4 and M6. M5 and M6 get more, since their supply straps are counted as
# blockages already.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.1
if { $::env(MAX_ROUTING_LAYER) eq "M7" } {
  set_global_routing_layer_adjustment M7 0.15
}

# setup repair after global routing, in the bank only
# The repair visits the worst 10% of the endpoints inside the setup margin
# instead of all. With the 56-entry writeback queue, 7,317 endpoints lay
# inside the 63 ps margin at the bank's global route (run 29). The repair had
# met the margin on the worst path by its 240th endpoint, and it then went on
# at about 40 endpoints a minute, which would have taken three hours. This
# runs at the start of the stage, so only the global route stage reads it.
if { $::env(DESIGN_NAME) eq "mf_bank" } {
  set ::env(TNS_END_PERCENT) 10
}

# slew repair after global routing, in the bank only
# The scan-enable tree's nets to the clock-gate copies read 253 ps at their
# SE pins on global routes, inside the repair's 20% margin below the 320 ps
# limit, and 371 ps once routed and extracted (run 30, 29 pins over; 30 in
# run 29), since their wires run long on the lower layers. The bank's repair
# after global routing keeps 40% below the limit instead.
if { $::env(DESIGN_NAME) eq "mf_bank" } {
  set ::env(SLEW_MARGIN) 40
}
