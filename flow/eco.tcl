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
read_db $build/11_fill.odb
source $::env(FLOW_DIR)/route_rules.tcl
set ::clock_tree_built 1
read_flow_constraints
set_parasitic_estimates
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# extracted parasitics
# The kit's extraction rules are nominal. Their capacitance is scaled by 1.12 for the slow
# corner and 0.88 for the fast one, the spread of the kit's other rule sets, as sign-off does.
foreach corner {slow fast} scale {1.12 0.88} {
  set source [open $build/11_fill.spef]
  set text [read $source]
  close $source
  set target [open $build/12_eco_$corner.spef w]
  puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $target
  read_spef -corner $corner $build/12_eco_$corner.spef
}

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup %.3f ns (total %.3f), hold %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
}
report_slack "routed"

# SRAM read nets whose extracted load at the slow corner is within a quarter of the outputs'
# 64 fF limit, measured before any edit
set heavy_reads [dict create]
foreach inst [macros] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set load [expr {[[sta::find_net [$net getName]] capacitance [sta::find_scene slow] max] * 1e15}]
    if {$load > $::env(SRAM_READ_LOAD_FF)} {
      dict set heavy_reads [$net getName] $load
    }
  }
}
puts "routed: [dict size $heavy_reads] SRAM read nets over $::env(SRAM_READ_LOAD_FF) fF"
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "routed: $electrical slew and capacitance violations"

set block [ord::get_db_block]
# The ECO always runs, since the shift mode's hold, repaired last, is not judged above.
if {1} {
  # placement before the edits
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # repair
  # Routed wires run longer than the placement estimate, so transition and load are repaired
  # again with a margin before timing.
  remove_fillers
  global_route -start_incremental

  # port registers onto leaves near their clock's mean arrival (flow/port_skew.tcl), ahead of
  # the repairs, so that these see the new clock arrivals
  source $::env(FLOW_DIR)/port_skew.tcl

  repair_design -slew_margin 10 -cap_margin 10

  # The SRAM outputs allow 64 fF, which a capture flop 300 um away already exceeds, and the
  # repair above leaves macro drivers alone. Each read-data net longer than 250 um, or loaded
  # over SRAM_READ_LOAD_FF, gets a buffer beside its pin.
  set buffered 0
  foreach inst [macros] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      set box [$iterm getBBox]
      set x_low [$box xMin]
      set x_high [$box xMax]
      set y_low [$box yMin]
      set y_high [$box yMax]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_box [[$load getInst] getBBox]
        set x_low [expr {min($x_low, [$load_box xMin])}]
        set x_high [expr {max($x_high, [$load_box xMax])}]
        set y_low [expr {min($y_low, [$load_box yMin])}]
        set y_high [expr {max($y_high, [$load_box yMax])}]
      }
      if {$x_high - $x_low + $y_high - $y_low <= 250 * [$block getDbUnitsPerMicron]
          && ![dict exists $heavy_reads [$net getName]]} continue
      set core [core_box]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set halo [expr {round(($::env(MACRO_HALO_UM) + 2.0) * [$block getDbUnitsPerMicron])}]
      set pin_y [expr {[[$inst getBBox] yMin] == [$core yMin] ? [[$inst getBBox] yMax] + $halo : [[$inst getBBox] yMin] - $halo}]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] \
        -location [list [um $pin_x] [um $pin_y]] -buffer_name sram_read_$buffered -net_name sram_read_${buffered}_net
      incr buffered
    }
  }
  puts "eco: $buffered SRAM outputs buffered"

  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -verbose

  # The hold repair can take a path that ends at clock gates below the setup margin, even when
  # given that margin: it put a 0.56 ns delay cell on the soft_ready input for 0.02 ns of hold
  # at fast and left the output queue's slot gates at +0.177 ns. A second setup repair, which
  # removes no buffer and so keeps every hold cell, sizes such a path back.
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns 100 -skip_buffer_removal -verbose

  # shift mode
  # In scan shift both clocks run at 40 ns and are timed as one, so the paths between clk and
  # apb_pclk get a hold check that the functional constraints leave out. Their exceptions
  # between the two clocks go, the shift constraints are laid over the rest (both clocks are
  # defined again at 40 ns, test_mode is held at 1), and hold is repaired to the same margin.
  # The functional repairs are done by then. In the functional mode these paths have the 8 ns
  # crossing bound, with over 5 ns to spare.
  foreach {from to} {clk apb_pclk apb_pclk clk} {
    unset_path_exceptions -setup -from [get_clocks $from] -to [get_clocks $to]
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  }
  # The flow's own false paths from the test controls go too, or scan_en would reach the
  # apb_pclk flops' SCE pins unrepaired (-0.018 ns at fast with the 0.20 ns skew).
  unset_path_exceptions -setup -from [get_ports scan_en] -to [get_clocks clk]
  unset_path_exceptions -hold -from [get_ports scan_en] -to [get_clocks clk]
  unset_path_exceptions -from [get_ports {scan_en test_mode}] -to [get_clocks apb_pclk]
  read_constraints $::env(SDC_SHIFT)
  # Only the paths between the two clocks are repaired here. Paths within one clock have had
  # their repair under the functional constraints, which refuses a hold buffer that would break
  # functional setup; with 40 ns of setup here it would not (a 0.6 ns delay cell went onto the
  # soft_ready input and cost 0.45 ns of functional setup).
  foreach clock {clk apb_pclk} {
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks $clock]
  }
  puts [format "eco: shift hold %.3f ns before its repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -verbose
  puts [format "eco: shift hold %.3f ns after its repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # antenna diodes
  # A diode whose net a repair removed is left on no net, so it goes as well. Spare diodes
  # stand on no net until a change connects them.
  set swept 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      odb::dbInst_destroy $inst
      incr swept
    }
  }
  puts "eco: $swept antenna diodes on no net removed"

  # Only new and resized cells move in legalization, so the routed cells around them stay.
  set fixed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net on a new, resized or moved cell are taken up and routed again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # and the leaf nets whose clock pins the port skew step moved
  foreach net $::port_skew_nets {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental

  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set route_args [list -output_drc $build/12_eco_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN_PCT)
    detailed_route {*}$route_args
    incr round
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  check_supplies
  puts "eco: [detailed_route_num_drvs] routing violations"
  report_slack "after the eco, shift constraints, estimated on changed nets"
}

check_antennas -report_file $build/12_eco_antennas.rpt
remove_minstep_rules
write_checkpoint pic_final
