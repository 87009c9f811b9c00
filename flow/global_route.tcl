source $::env(FLOW_DIR)/load.tcl

define_corners slow fast
foreach corner {slow fast} {
  set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $::env(SRAM_MACROS) {
    read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$sram_corner.lib
  }
}
read_db $build/8_cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_parasitic_estimates
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# layers and capacity
# Metal2 and Metal3 carry the pin access and the short hops, so their capacity is cut hardest
# to keep detailed routing from crowding there. Metal1 is left to the cells' pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 $::env(GROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GROUTE_ADJUST_UPPER)

# routing
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/9_congestion.rpt -allow_congestion -verbose

# Overflow stops the stage, after a checkpoint of the congested result for inspection.
proc check_overflow {report} {
  if {[file exists $report] && [file size $report] > 0} {
    set file [open $report]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
    if {$markers} {
      write_checkpoint 9_groute_congested
      error "global route overflows in $markers places, see $report"
    }
  }
}
check_overflow $build/9_congestion.rpt

# repair on routed estimates
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/9_congestion_design.rpt
check_overflow $build/9_congestion_design.rpt

# Hold is left to the tree stage's margin and to the ECO stage on extracted parasitics, because
# each hold buffer here reroutes its nets and took about a minute.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/9_congestion_timing.rpt
check_overflow $build/9_congestion_timing.rpt

# antennas
# Diodes go in now on the guides' estimate, so that detailed routing sees them placed.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
check_placement -verbose

# gates
check_macros
check_supplies
check_constrained

# reports
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build/9_timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $build/9_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $build/9_timing.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $build/9_timing.rpt
report_design_area
write_checkpoint 9_groute
