# the routed top after the ECO's swaps for the port-skew sessions: its
# extraction is read before the SDC of ECO_SDC, so that the SDC's port
# budgets count from the mean clock arrival on extracted wires, as in
# sign-off. The swaps change no wire, so the extraction of the routed
# database serves. The SLVT masters are added first.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. .. eco common.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
read_db $::env(RESULTS_DIR)/5_4_eco.odb
eco_add_slvt
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/$::env(ECO_SOURCE).spef
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
