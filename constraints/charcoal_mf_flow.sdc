# both modes in one session for the flow, so that repair sees shift paths too
source $::env(CONSTRAINTS_DIR)/charcoal_mf_func.sdc
source $::env(CONSTRAINTS_DIR)/charcoal_mf_shift.sdc

# test_mode and scan_en stay free here, so that shift paths get hold repair;
# sign-off holds them per mode
unset_case_analysis [get_ports {test_mode scan_en}]

# clk and scan_clk meet at the clock mux u_clock_mux and are never active together
set_clock_groups -logically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]

# scan_en changes only in shift mode, where scan_clk times it. The functional
# mode holds it at 0, so its setup to clk is left out here, where it would
# otherwise take repair across every scan flop and clock gate of the spine.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk]
