source $::env(FLOW_DIR)/load.tcl
set base $::env(ECO_BASE)
set eco_dir [file dirname [file normalize [info script]]]

define_corners slow fast
foreach corner {slow fast} {
  set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $::env(SRAM_MACROS) {
    read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$sram_corner.lib
  }
}
read_db $base/pic_final.odb
set ::clock_tree_built 1
read_flow_constraints
set_parasitic_estimates
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# release 1.2's final extraction, already scaled to the corners
foreach corner {slow fast} {
  read_spef -corner $corner $base/13_final_$corner.spef
}

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup %.3f ns (total %.3f), hold %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
}
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
report_slack "release 1.2"
set electrical_before [electrical_violations]

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf_|dlygate)} [master_of $inst]]
}

proc is_flop {inst} {
  return [regexp {^sg13g2_s?dfr} [master_of $inst]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the pins of a net, to find every net whose connections the change touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [master_of $inst] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 $::env(GROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GROUTE_ADJUST_UPPER)
global_route -start_incremental

# patch data
set gates [dict create]
set leaves [dict create]
set reuse [dict create]
set endpoints {}
set registers {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  switch [lindex $line 0] {
    gate {
      lassign $line kind name cell pin output inputs
      dict set gates $output [list $cell $pin $inputs]
    }
    net {
      lassign $line kind id role
      if {$role eq "reuse"} {
        dict set reuse $id [lrange $line 3 end]
      } elseif {$role ne "gate"} {
        dict set leaves $id [lrange $line 2 end]
      }
    }
    endpoint {
      lappend endpoints [lrange $line 1 end]
    }
    register {
      lappend registers [lrange $line 1 end]
    }
  }
}
close $patch

# new registers, as the scan flops that flow/scan_replace.tcl makes
set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set new_registers {}
foreach register $registers {
  lassign $register name cell pin output connections
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $cell]] $name]
  set net [odb::dbNet_create $block eco_q_[llength $new_registers]]
  [$inst findITerm $pin] connect $net
  lappend new_registers $inst
}

# an input port's net inside its input buffer
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  set loads [loads_of $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

# A new net is taken from existing logic where the old netlist has the same gates on the same
# inputs and the database still has that gate, in any size.
proc reused_net {name pin cell} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return NULL
  }
  if {[regsub {_\d+$} [master_of $inst] ""] ne [regsub {_\d+$} $cell ""]} {
    return NULL
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

set made [dict create]
set added_gates {}
proc patch_net {id} {
  global made leaves reuse gates block db added_gates
  if {[dict exists $made $id]} {
    return [dict get $made $id]
  }
  set net NULL
  if {[dict exists $leaves $id]} {
    lassign [dict get $leaves $id] kind name pin
    switch $kind {
      pin {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "patch: no register $name"
        }
        set net [[$inst findITerm $pin] getNet]
      }
      port {
        set net [port_net $name]
      }
      default {
        error "patch: cone input $kind $name is not handled"
      }
    }
    if {$net eq "NULL"} {
      error "patch: $name/$pin is on no net"
    }
  } elseif {[dict exists $reuse $id]} {
    set net [reused_net {*}[dict get $reuse $id]]
  }
  if {$net eq "NULL"} {
    lassign [dict get $gates $id] cell pin inputs
    set number [llength $added_gates]
    set inst [odb::dbInst_create $block [$db findMaster $cell] eco_$number]
    set net [odb::dbNet_create $block eco_${number}_net]
    [$inst findITerm $pin] connect $net
    lappend added_gates $inst
    dict set made $id $net
    foreach {input input_id} $inputs {
      [$inst findITerm $input] connect [patch_net $input_id]
    }
  }
  dict set made $id $net
  return $net
}

# changed registers and clock gate enables onto the new cones
set released {}
foreach endpoint $endpoints {
  lassign $endpoint name pin id
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  set net [patch_net $id]
  set old [$iterm getNet]
  if {$old ne $net} {
    $iterm disconnect
    $iterm connect $net
    lappend released $old
  }
}
foreach register $registers inst $new_registers {
  lassign $register name cell pin output connections
  foreach {input id kind} $connections {
    if {$input eq "D"} {
      [$inst findITerm D] connect [patch_net $id]
    }
  }
}
puts "eco: [llength $endpoints] endpoints reconnected, [llength $new_registers] registers and [llength $added_gates] gates added, [expr {[dict size $made] - [llength $added_gates]}] nets taken from the database"
write_checkpoint eco_1_patch

# dead logic
# Gates whose outputs drive nothing go, repeatedly. Registers, clock gates, macros, the clock
# tree and the physical cells stay, and so does a net that still has a load or a port.
set removed {}
set queue $released
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[$block findNet [$net getName]] eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set diodes {}
  set loaded 0
  foreach iterm [loads_of $net] {
    if {[regexp {^sg13g2_antenna} [master_of [$iterm getInst]]]} {
      lappend diodes $iterm
    } else {
      set loaded 1
    }
  }
  if {$loaded || [llength [$net getBTerms]]} continue
  set source [driver_of $net]
  if {$source eq "NULL"} {
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$source getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [is_flop $inst]
      || [regexp {^sg13g2_(slgcp|lgcp|dll|antenna|fill|decap|tie)} [$master getName]]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  # antenna diodes of the flow stay in place, off the net that goes
  foreach iterm $diodes {
    puts "eco: antenna diode [[$iterm getInst] getName] left without a net"
    $iterm disconnect
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend queue {*}$inputs
}
puts "eco: [llength $removed] dead cells removed"
write_checkpoint eco_2_sweep

# placement
# New cells start at the mean position of the cells that they connect to, found over a few
# passes since many connect only to each other. Wide nets count by their driver alone.
set new_cells [concat $new_registers $added_gates]
set position [dict create]
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set members [$net getITerms]
      if {[llength $members] > 16} {
        set source [driver_of $net]
        set members [expr {$source eq "NULL" ? {} : [list $source]}]
      }
      foreach member $members {
        set other [$member getInst]
        if {$other eq $inst} continue
        if {[dict exists $position $other]} {
          lassign [dict get $position $other] x y
        } elseif {[dict exists $before [$other getName]]} {
          lassign [center $other] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $position $inst]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Every cell of release 1.2 is held while the new ones are legalized.
proc legalize {} {
  global block before
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize
write_checkpoint eco_3_placed

# clock, reset and scan enable of the new registers
# Each new register joins the nearest leaf of the ungated clk tree that already clocks flops and
# has room under the fanout limit of 8, and the reset and scan enable nets of its nearest
# neighbour that have room, so that no tree is built again.
set fanout_limit 8
set clock_port [[$block findBTerm clk] getNet]
proc clock_root {net} {
  while {1} {
    set source [driver_of $net]
    if {$source eq "NULL"} {
      return $net
    }
    set inst [$source getInst]
    if {![is_buffer $inst]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}
set clock_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set source [driver_of $net]
  if {$source eq "NULL" || ![is_buffer [$source getInst]] || [clock_root $net] ne $clock_port} continue
  set flops {}
  foreach iterm [loads_of $net] {
    if {[is_flop [$iterm getInst]]} {
      lappend flops [$iterm getInst]
    }
  }
  if {[llength $flops] && [llength [loads_of $net]] < $fanout_limit} {
    lappend clock_leaves [list $net $flops]
  }
}

# the net of the nearest flop pin in a tree, below a root net through buffers, with room
proc nearest_leaf {inst root pin} {
  global fanout_limit
  set best {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [loads_of $net] {
      set other [$iterm getInst]
      if {[is_buffer $other]} {
        lappend queue [[$other findITerm X] getNet]
      } elseif {$other ne $inst && [is_flop $other] && [[$iterm getMTerm] getName] eq $pin
                && [llength [loads_of $net]] < $fanout_limit} {
        set cost [distance $inst $other]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $net]
        }
      }
    }
  }
  return [lindex $best 1]
}

set scan_enable [[$block findBTerm scan_en] getNet]
foreach register $registers inst $new_registers {
  lassign $register name cell pin output connections
  set best {}
  foreach leaf $clock_leaves {
    lassign $leaf net flops
    if {[llength [loads_of $net]] >= $fanout_limit} continue
    foreach flop $flops {
      set cost [distance $inst $flop]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no clk leaf with room for $name"
  }
  [$inst findITerm CLK] connect [lindex $best 1]
  puts [format "eco: %s clocked from %s, %.0f um from its nearest flop" $name [[lindex $best 1] getName] [um [lindex $best 0]]]

  foreach {input id kind} $connections {
    if {$input ne "RESET_B"} continue
    set net [nearest_leaf $inst [patch_net $id] RESET_B]
    if {$net eq ""} {
      error "eco: no reset leaf with room for $name"
    }
    [$inst findITerm RESET_B] connect $net
  }
  set net [nearest_leaf $inst $scan_enable SCE]
  if {$net eq ""} {
    error "eco: no scan enable leaf with room for $name"
  }
  [$inst findITerm SCE] connect $net
}

# scan chains
# A chain is traced from its scan_in port through SCD pins and lockup latches, over the buffers
# that hold repair put between them.
proc scan_successor {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $inst] && $pin eq "SCD"} {
        lappend found $iterm
      } elseif {[regexp {^sg13g2_dll} [master_of $inst]] && $pin eq "D"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    set members {}
    while {1} {
      set next [scan_successor $net]
      if {[llength $next] != 1} {
        error "scan chain $chain forks or breaks after [llength $members] cells"
      }
      set next [lindex $next 0]
      if {[string match "*dbBTerm*" $next]} {
        if {[$next getName] ne "scan_out\[$chain\]"} {
          error "scan chain $chain ends at [$next getName]"
        }
        break
      }
      lappend members $next
      set net [[[$next getInst] findITerm Q] getNet]
    }
    lappend chains $members
  }
  return $chains
}

# clock port behind a clock pin, through buffers and clock gates
proc clock_domain {inst} {
  set net [[$inst findITerm [expr {[is_flop $inst] ? "CLK" : "GATE_N"}]] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver_of $net]
    if {$source eq "NULL"} break
    set gate [$source getInst]
    if {[regexp {slgcp} [master_of $gate]]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[is_buffer $gate] || [regexp {^sg13g2_inv_} [master_of $gate]]} {
      set net [[$gate findITerm A] getNet]
    } else {
      break
    }
  }
  return none
}

# A new register goes between the two clk flops of a chain where it lengthens the chain least.
set chains [scan_chains]
set stitched {}
foreach inst $new_registers {
  set best {}
  foreach chain $chains {
    for {set index 1} {$index < [llength $chain]} {incr index} {
      set from [[lindex $chain [expr {$index - 1}]] getInst]
      set to [[lindex $chain $index] getInst]
      if {![is_flop $from] || ![is_flop $to] || [clock_domain $from] ne "clk" || [clock_domain $to] ne "clk"} continue
      set cost [expr {[distance $inst $from] + [distance $inst $to] - [distance $from $to]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost [lindex $chain $index]]
      }
    }
  }
  set target [lindex $best 1]
  set net [$target getNet]
  $target disconnect
  [$inst findITerm SCD] connect $net
  $target connect [[$inst findITerm Q] getNet]
  lappend stitched [$target getInst]
  set chains [scan_chains]
  puts [format "eco: %s stitched ahead of %s, chain %.0f um longer" [$inst getName] [[$target getInst] getName] [um [lindex $best 0]]]
}
write_checkpoint eco_4_stitched

# chain file, as flow/scan_stitch.tcl writes it
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set source [driver_of $net]
    if {$source eq "NULL"} {
      return 0
    }
    set from [$source getInst]
    if {[regexp {^sg13g2_tie} [master_of $from]]} {
      return 1
    }
    if {[is_flop $from]} {
      return [expr {[clock_domain $from] ne [clock_domain $inst]}]
    }
    if {![is_buffer $from]} {
      return 0
    }
    set net [[$from findITerm A] getNet]
  }
  return 0
}
set report [open $build/eco_scan_chains.json w]
puts $report "\{\n  \"chains\": \["
set index 0
foreach chain $chains {
  set flops 0
  set lockups 0
  foreach iterm $chain {
    if {[is_flop [$iterm getInst]]} {
      incr flops
    } else {
      incr lockups
    }
  }
  set first [[lindex $chain 0] getInst]
  set last [[lindex $chain end] getInst]
  puts -nonewline $report [format {    {"chain": %d, "flops": %d, "lockups": %d, "first": %s, "last": %s, "last_domain": "%s", "last_first_stage": %s}} \
    $index $flops $lockups [json_string [$first getName]] [json_string [$last getName]] \
    [clock_domain $last] [expr {[first_stage $last] ? "true" : "false"}]]
  puts $report [expr {$index < [llength $chains] - 1 ? "," : ""}]
  puts "scan chain $index: $flops flops, $lockups lockup latches"
  incr index
}
puts $report "  \]\n\}"
close $report

# parasitics
# Nets whose pins changed, and the new ones, are estimated from placement. The others keep
# release 1.2's extraction, read again without the changed and removed nets, since a net's old
# extraction has no wire to a pin that it gained. Reading a SPEF file drops the estimates, so
# the changed nets are estimated one by one after it.
set changed_nets {}
set changed [open $build/eco_changed_nets.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    puts $changed $name
    lappend changed_nets $name
  }
}
dict for {name pins} $pins_before {
  if {[$block findNet $name] eq "NULL"} {
    puts $changed $name
  }
}
close $changed
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [exec python3 $eco_dir/spef_subset.py $base/13_final_$corner.spef \
    $build/eco_changed_nets.txt $build/eco_$corner.spef]
  read_spef -corner $corner $build/eco_$corner.spef
}
foreach name $changed_nets {
  est::estimate_parasitic_net [sta::find_net $name]
}

# timing repair
# Release 1.2's cells are not marked dont_touch, because a hold buffer ahead of a changed
# register's D pin reconnects a pin of that register, and the new cones from soft_ready to the
# queue pointers need sizing on both sides of the patch. Every cell of release 1.2 that the
# repair resizes is counted below. Transition and load are repaired only where the patch adds
# violations, since release 1.2 met them on extracted parasitics.
report_slack "patched"

# Hold is repaired to HOLD_MARGIN_NS only at the registers and clock gates that the patch
# changed, added or stitched ahead of, by a larger hold uncertainty on their clock pins (the
# constraints give 0.05 ns). Release 1.2's other registers meet hold on extracted parasitics
# with less, and a global margin would buffer hundreds of them.
set hold_pins {}
foreach endpoint $endpoints {
  lappend hold_pins [get_pins [lindex $endpoint 0]/CLK]
}
foreach inst [concat $new_registers $stitched] {
  lappend hold_pins [get_pins [$inst getName]/CLK]
}
set_clock_uncertainty -hold [expr {0.05 + $::env(HOLD_MARGIN_NS)}] $hold_pins
puts "eco: [electrical_violations] slew and capacitance violations, $electrical_before before the patch"
if {[electrical_violations] > $electrical_before} {
  repair_design
}
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose

# A cell of release 1.2 that the repair made wider may overlap the held cells beside it, and
# could only be legalized by moving it. Such a resize is taken back, and the cell is kept as it
# was through another round of repair.
proc overlapping_resizes {} {
  global block before
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [master_of $inst]} {
      set box [$inst getBBox]
      lappend resized [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set found {}
  if {![llength $resized]} {
    return $found
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x_low [$box xMin]
    set y_low [$box yMin]
    set x_high [$box xMax]
    set y_high [$box yMax]
    foreach entry $resized {
      lassign $entry cell cell_x_low cell_y_low cell_x_high cell_y_high
      if {$cell ne $inst && $x_low < $cell_x_high && $cell_x_low < $x_high && $y_low < $cell_y_high && $cell_y_low < $y_high} {
        dict set found $cell 1
      }
    }
  }
  return [dict keys $found]
}
set kept {}
for {set round 0} {$round < 3} {incr round} {
  set overlaps [overlapping_resizes]
  puts "eco: [llength $overlaps] resized cells of release 1.2 overlap their neighbours"
  if {![llength $overlaps]} break
  foreach cell $overlaps {
    $cell swapMaster [$db findMaster [lindex [dict get $before [$cell getName]] 0]]
    $cell setDoNotTouch 1
    lappend kept $cell
  }
  # with cells held, a move that needs their pins stops the repair, which then ends the round
  if {[catch {repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose} message]} {
    puts "eco: setup repair stopped: $message"
  }
}
foreach cell [overlapping_resizes] {
  $cell swapMaster [$db findMaster [lindex [dict get $before [$cell getName]] 0]]
}
foreach cell $kept {
  $cell setDoNotTouch 0
}
repair_timing -hold -verbose
report_slack "repaired, functional constraints"

# shift mode, as in flow/eco.tcl
foreach {from to} {clk apb_pclk apb_pclk clk} {
  unset_path_exceptions -setup -from [get_clocks $from] -to [get_clocks $to]
  unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
}
unset_path_exceptions -setup -from [get_ports scan_en] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_ports scan_en] -to [get_clocks clk]
unset_path_exceptions -from [get_ports {scan_en test_mode}] -to [get_clocks apb_pclk]
read_constraints $::env(SDC_SHIFT)
foreach clock {clk apb_pclk} {
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks $clock]
}
puts [format "eco: shift hold %.3f ns before its repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -hold -verbose
puts [format "eco: shift hold %.3f ns after its repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

legalize
write_checkpoint eco_5_repaired

# changed nets
# Every net whose pins changed, or that reaches a new, resized or moved cell, is routed again.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![regexp {^sg13g2_(fill|decap)} [master_of $inst]]} {
      incr added
    }
  } elseif {[lindex [dict get $before $name] 0] ne [master_of $inst]} {
    incr resized
  } elseif {[lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed_count 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL" && ![regexp {^sg13g2_(fill|decap)} [lindex $entry 0]]} {
    incr removed_count
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
report_slack "after global route, shift constraints"

# Added, removed and resized cells change the base layers under them, and the fill around
# them is placed again. A metal-only change would have taken the patch from spare cells.
set figures [open $build/eco_edit.rpt w]
puts $figures "cells added: $added"
puts $figures "cells removed: $removed_count"
puts $figures "cells resized: $resized"
puts $figures "cells moved: $moved"
puts $figures "nets routed again: [dict size $touched]"
puts $figures "new registers: [llength $new_registers]"
puts $figures "patch gates added: [llength $added_gates]"
puts $figures "repair cells added: [expr {$added - [llength $new_registers] - [llength $added_gates]}]"
puts $figures "base layers changed: [expr {$added + $removed_count + $resized ? "yes, Activ to Metal1 at every added, removed and resized cell" : "no"}]"
foreach corner {slow fast} {
  puts $figures [format "slack after the edit, %s, estimated on changed nets: setup %.3f ns, hold %.3f ns (shift constraints)" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
puts $figures "dead cells removed:"
foreach entry [lsort -index 1 $removed] {
  puts $figures "  [lindex $entry 1] [lindex $entry 0]"
}
close $figures
puts [exec cat $build/eco_edit.rpt]
if {$moved} {
  error "eco: $moved cells of release 1.2 moved"
}
write_checkpoint eco_6_groute
