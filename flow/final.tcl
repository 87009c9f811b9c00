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
read_db $build/pic_final.odb

# views for the GDS stream, written before extraction drops the router's patches
write_def $build/pic_final.def.tmp
file rename -force $build/pic_final.def.tmp $build/pic_final.def
write_verilog $build/pic_final.v

# checks on the final database
check_placement -verbose
check_supplies
check_antennas -report_file $build/13_final_antennas.rpt

# extracted timing, both modes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build/13_final.spef
foreach corner {slow fast} scale {1.12 0.88} {
  set source [open $build/13_final.spef]
  set text [read $source]
  close $source
  set target [open $build/13_final_$corner.spef w]
  puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $target
  read_spef -corner $corner $build/13_final_$corner.spef
}

# Only the functional mode is timed here, since one session holds one set of constraints.
# Sign-off times both modes.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set summary [open $build/13_final_timing.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "func %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $summary
puts [exec cat $build/13_final_timing.rpt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build/13_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $build/13_final_paths.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $build/13_final_paths.rpt
report_checks -path_delay min -fields {fanout cap slew} -digits 3 >> $build/13_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/13_final_paths.rpt
