source $::env(FLOW_DIR)/load.tcl
read_checkpoint 9_groute

if {![grt::have_routes]} {
  error "no global routes in the checkpoint"
}
source $::env(FLOW_DIR)/route_rules.tcl

# routing
# Signals stay on Metal2 to Metal5, with Metal1 for pin access only. The guides come with the
# checkpoint.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_args [list -output_drc $build/10_route_drc.rpt -output_maze $build/10_maze.log -verbose 1]
detailed_route {*}$route_args

# antennas
# Each round of diodes is followed by another detailed route of the nets that they touch.
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN_PCT)
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $build/10_antennas.rpt

# gates
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations after $round antenna rounds"
check_supplies
report_design_area
remove_minstep_rules
write_checkpoint 10_droute
