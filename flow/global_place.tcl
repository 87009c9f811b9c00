source $::env(FLOW_DIR)/load.tcl
read_checkpoint 4_scan
read_flow_constraints
set_parasitic_estimates

# placement
# Cells are spread once without the pins, the pins are then placed in their edge regions next
# to the cells that they reach, and the placement is run again with them.
global_placement -skip_io -density $::env(PLACE_DENSITY)
constrain_pins
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# gates
check_macros
check_supplies fixed
check_constrained

# timing before repair, for the RTL
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $build/5_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 >> $build/5_timing.rpt
report_worst_slack -max
report_tns
write_checkpoint 5_global
