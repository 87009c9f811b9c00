source $::env(FLOW_DIR)/load.tcl
read_checkpoint 6_stitch
read_flow_constraints
set_parasitic_estimates
set block [ord::get_db_block]
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/id_pairs.tcl

# repair
estimate_parasitics -placement
buffer_ports
repair_design
# The first round repairs to a margin of 0.1 ns, which legalization then mostly spends, and a
# second round after legalization mends the rest.
repair_timing -setup -setup_margin 0.1

# legalization
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# gates
check_macros
check_supplies
check_constrained

# reports
estimate_parasitics -placement
set timing [open $build/7_timing.rpt w]
puts $timing [format "worst slack %.3f ns, total negative slack %.3f ns (slow corner, ideal clocks)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $timing
set registers [all_registers -clock_pins]
report_checks -path_delay max -from $registers -to [all_registers -data_pins] -group_path_count 30 \
  -endpoint_path_count 1 -format end >> $build/7_timing.rpt
report_checks -path_delay max -from $registers -to [all_registers -data_pins] -group_path_count 3 \
  -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $build/7_timing.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end >> $build/7_timing.rpt
report_worst_slack -max
report_tns
report_design_area
write_def $build/7_placed.def

# placement facts
proc box_list {box} {
  return [format {[%.3f, %.3f, %.3f, %.3f]} [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [$block getDieArea]
set core [core_box]
set cells 0
set cell_area 0.0
set macro_area 0.0
set clearance {}
foreach inst [macros] {
  dict set clearance $inst {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  dict for {macro nearest} $clearance {
    set other [$macro getBBox]
    set dx [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax], 0)}]
    set dy [expr {max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax], 0)}]
    set gap [expr {max($dx, $dy)}]
    if {$nearest eq "" || $gap < $nearest} {
      dict set clearance $macro $gap
    }
  }
}

set facts [open $build/7_placed.json w]
puts $facts "\{"
puts $facts "  \"die_um\": [box_list $die],"
puts $facts "  \"core_um\": [box_list $core],"
puts $facts "  \"placed_cells\": $cells,"
puts $facts [format {  "cell_area_um2": %.1f,} $cell_area]
puts $facts [format {  "macro_area_um2": %.1f,} $macro_area]
puts $facts [format {  "utilization_pct": %.2f,} [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]]
puts $facts [format {  "setup_wns_ns": %.3f,} [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $facts [format {  "setup_tns_ns": %.3f,} [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set tech [ord::get_db_tech]
puts $facts "  \"signal_layers\": \[\"[[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]\", \"[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]\"\],"

puts $facts "  \"macros\": \["
set entries {}
foreach inst [macros] {
  lappend entries [format {    {"name": %s, "master": "%s", "orient": "%s", "box_um": %s, "clearance_um": %.3f}} \
    [json_string [$inst getName]] [[$inst getMaster] getName] [$inst getOrient] [box_list [$inst getBBox]] [um [dict get $clearance $inst]]]
}
puts $facts "[join $entries ",\n"]\n  \],"

puts $facts "  \"pins\": \["
set entries {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } else {
        set side inside
      }
      lappend entries [format {    {"name": %s, "side": "%s", "layer": "%s", "x_um": %.3f, "y_um": %.3f}} \
        [json_string [$bterm getName]] $side [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
}
puts $facts "[join $entries ",\n"]\n  \]"
puts $facts "\}"
close $facts

write_checkpoint 7_placed
