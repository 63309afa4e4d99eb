# both modes in one session for the flow, so that repair sees shift paths too
source $::env(CONSTRAINTS_DIR)/mf_bank_func.sdc

# scan_en at the core clock, for repair only
# With scan_en free (below), it also reached every scan flop's and clock
# gate's SE pin under the core clock with the port budget of half the
# period, a path that sign-off never times: scan_en is 0 in the functional
# mode and changes only under the 10 ns shift clock. It was the worst setup
# path left after the clock tree (-27.2 ps) and after global routing
# (-2.4 ps), and the repair spent buffers and resizes on it (run 30). It gets
# the whole period here, set before the shift mode adds its own delays; the
# sign-off modes keep the budget of half the period.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -add_delay -min 0 [get_ports scan_en]

source $::env(CONSTRAINTS_DIR)/mf_bank_shift.sdc

# scan_en stays free here, so that shift paths get hold repair; sign-off holds it per mode
unset_case_analysis [get_ports scan_en]

# clk and scan_clk share the clk pin and are never active together
set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]

# hold margin at the inputs, for repair only
# Flat timing of both levels read hold on the paths from the top's request
# registers into bank 6 up to 12.7 ps worse than the top's repair saw on the
# bank's timing view (run 16: -6.7 ps at FF against the top's 6 ps margin).
# The bank repairs its input paths as if they were launched 12 ps before its
# mean register clock; sign-off and the bank's timing views keep 0.
set_input_delay {*}$outside -add_delay -min -12 [all_inputs -no_clocks]
