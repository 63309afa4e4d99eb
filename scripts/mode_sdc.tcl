source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEW_SDC)

# The mode's constraints are written as the tool holds them, with the
# revision's period and the port budgets resolved, so that the view reads
# without the project's own SDC procedures.
write_sdc -no_timestamp $::env(VIEW_OUTPUT)
if { ![file exists $::env(VIEW_OUTPUT)] || [file size $::env(VIEW_OUTPUT)] == 0 } {
  utl::error FLW 953 "views: no constraints written for $::env(VIEW_SDC)"
}
utl::info FLW 954 "views: [file tail $::env(VIEW_OUTPUT)] written at a period of $::env(CLK_PERIOD_PS) ps."
