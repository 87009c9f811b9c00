source $::env(FLOW_DIR)/load.tcl
read_checkpoint eco_6_groute

# minimum-step rule ahead of the first detailed route
source eco/route_rules.tcl

# The nets that the edit stage took up have no wires, and each must have guides.
set block [ord::get_db_block]
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} {
    error "net [$net getName] has neither wires nor guides"
  }
  incr open
}
puts "eco route: $open nets to route"

# routing settings of every detailed route of this stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_args [list -output_drc $build/eco_route_drc.rpt -output_maze $build/eco_maze.log -verbose 1]

detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN_PCT)
  detailed_route {*}$route_args
  incr round
}
set violations [detailed_route_num_drvs]

# The database keeps the platform's technology, so the minimum-step rule goes again once the
# router is done. Left in, it would mark the staircases of release 1.2's wires that this stage
# does not route, which the kit's rules allow away from a corner.
foreach name {Metal2 Metal3 Metal4 Metal5} {
  foreach rule [[$tech findLayer $name] getTechLayerMinStepRules] {
    odb::dbTechLayerMinStepRule_destroy $rule
  }
}
check_antennas -report_file $build/eco_antennas.rpt

# fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
check_supplies

set figures [open $build/eco_route.rpt w]
puts $figures "nets routed: $open"
puts $figures "antenna rounds: $round"
puts $figures "routing violations: $violations"
close $figures
puts [exec cat $build/eco_route.rpt]
if {$violations} {
  error "eco route: $violations routing violations"
}
write_checkpoint pic_final
