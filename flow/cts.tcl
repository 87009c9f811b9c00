source $::env(FLOW_DIR)/load.tcl

# slow and fast corners
# Hold is repaired at the fast corner, so both corners are loaded from here on.
define_corners slow fast
foreach corner {slow fast} {
  set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $::env(SRAM_MACROS) {
    read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$sram_corner.lib
  }
}
read_db $build/7_placed.odb
read_flow_constraints
set_parasitic_estimates
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# latest rising arrival at a corner, in ns
proc corner_arrival {pin corner {clock clk}} {
  set arrival {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ $clock \\^" [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  return $arrival
}

proc slow_arrival {pin {clock clk}} {
  return [corner_arrival $pin slow $clock]
}

proc mean_register_arrival {{clock clk} {corner slow}} {
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || ![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} continue
    set arrival [corner_arrival $pin $corner $clock]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ties
# A tie cell whose pins lie far apart drives a long wire, and the SRAM inputs allow only
# 0.38 ns of transition. Tied macro pins get tie cells of their own, four neighbouring pins to a
# cell just outside the pin-edge halo, and any other tie net wider than 200 um is split by
# position into cells of four pins.
proc retie {kind members location} {
  global block db tied
  set name tie_split_$tied
  set tie [odb::dbInst_create $block [$db findMaster $kind] $name]
  set tie_net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm [expr {$kind eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $tie_net
  foreach member $members {
    set iterm [lindex $member 2]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $tie_net
    set loads 0
    foreach load [$old getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      odb::dbInst_destroy [[driver_of $old] getInst]
      odb::dbNet_destroy $old
    }
  }
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  incr tied
}

proc centroid_x {members} {
  set sum 0
  foreach member $members {
    incr sum [lindex $member 0]
  }
  return [expr {$sum / [llength $members]}]
}

set tied 0
set core [core_box]
set halo [expr {round(($::env(MACRO_HALO_UM) + 2.0) * $dbu)}]
foreach inst [macros] {
  set box [$inst getBBox]
  set tie_y [expr {[$box yMin] == [$core yMin] ? [$box yMax] + $halo : [$box yMin] - $halo}]
  foreach kind {sg13g2_tiehi sg13g2_tielo} {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set source [driver_of $net]
      if {$source eq "NULL" || [[[$source getInst] getMaster] getName] ne $kind} continue
      lappend pins [list {*}[center $iterm] $iterm]
    }
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first 4} {
      set group [lrange $pins $first [expr {$first + 3}]]
      retie $kind $group [list [centroid_x $group] $tie_y]
    }
  }
}

set band [expr {50 * $dbu}]
foreach net [$block getNets] {
  set source [driver_of $net]
  if {$source eq "NULL"} continue
  set kind [[[$source getInst] getMaster] getName]
  if {$kind ni {sg13g2_tiehi sg13g2_tielo}} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center $iterm] x y
      lappend loads [list $x $y $iterm [expr {$y / $band}]]
    }
  }
  if {![llength $loads]} continue
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width <= 200 * $dbu} continue
  set loads [lsort -integer -index 3 [lsort -integer -index 0 $loads]]
  for {set first 0} {$first < [llength $loads]} {incr first 4} {
    set group [lrange $loads $first [expr {$first + 3}]]
    set sum_y 0
    foreach member $group {
      incr sum_y [lindex $member 1]
    }
    retie $kind $group [list [centroid_x $group] [expr {$sum_y / [llength $group]}]]
  }
}
puts "ties: $tied tie cells added"

# sram clocks off the tree
# The SRAM clock pins are taken off the clock net while the register tree is built and are
# joined to an early branch of it afterwards.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach inst [macros] {
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] ne $clock_net} {
    error "[$inst getName]/A_CLK is not on the clk net"
  }
  $pin disconnect
  lappend sram_pins $pin
}

# register tree
# Sinks are clustered eight to a leaf buffer because of the fanout limit of 8, and clock gates
# four to a buffer within 300 um. Buffers every 200 um keep the trunk short at this die width.
# The root buffer is also the cell that the tree builder uses at the root of each gate's
# subtree. Leaves take sg13g2_buf_4, which drives eight clock pins within 100 um at half the
# input capacitance of sg13g2_buf_8; ahead of the gates they run at every cycle
# (runs/clock_tree_cause.rst).
repair_clock_inverters
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_4 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 300 \
  -distance_between_buffers 200 -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) -repair_clock_nets

# The tree builder balances the gated subtrees with delay buffers ahead of the gates, whatever
# its -delay_buffer_derate. They run at every cycle, so they are taken out here, and the
# subtrees are balanced behind their gates further down.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers $inst
  }
}
foreach inst $delay_buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "clock tree: [llength $delay_buffers] delay buffers taken out"

# fanout repair
# The tree builder can leave a subtree's root buffer with 16 or 32 branches. Its loads are
# split by position into groups of eight behind new buffers, which adds one level to the
# whole subtree and keeps it balanced.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center $iterm] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
  set groups [expr {([llength $loads] + 7) / 8}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {8 * $group}] [expr {8 * $group + 7}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      lappend pins [sta_pin $iterm]
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {double($sum_x) / [llength $members] / $dbu}] [expr {double($sum_y) / [llength $members] / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
      -buffer_name clkfan_${split}_$group -net_name clkfan_${split}_${group}_net
  }
  incr split
}
puts "clock tree: $split nets split to a fanout of 8"

# Leaves whose sinks lie far apart, as in the APB bridge's scattered banks, gave 240 ps of clock
# transition at the typical corner against 150 ps, so clock wires over 300 um are buffered.
# Ahead of the gates these buffers run at every cycle, and sg13g2_buf_8 meets the transition
# there at half the input capacitance of sg13g2_buf_16.
set_dont_use sg13g2_buf_16
repair_clock_nets -max_wire_length 300
unset_dont_use sg13g2_buf_16

# latency balancing behind the gates
# Each gate's subtree is delayed behind its gate until its registers' mean arrival meets the
# latest one, so that the buffers stop with the gate. Only the ungated registers' subtree takes
# its delay ahead of it.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
sta::worst_slack_cmd max

proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set source [driver_of $net]
    if {$source eq "NULL"} {
      return [list root $net]
    }
    set driver [$source getInst]
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return [list gate $driver]
    }
    if {[string match clkbuf_regs_* [$driver getName]]} {
      return [list regs $driver]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return [list other $driver]
    }
    set net [$input getNet]
  }
}

proc group_arrivals {} {
  global block clock_net
  set groups [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} continue
    lassign [clock_group $inst] kind head
    if {$kind eq "root"} {
      if {$head ne $clock_net} continue
      error "[$inst getName] hangs on the clock port without a subtree"
    }
    if {$kind eq "other"} continue
    set arrival [slow_arrival $pin]
    if {$arrival eq ""} continue
    dict lappend groups $head $arrival
  }
  set means [dict create]
  dict for {head arrivals} $groups {
    dict set means $head [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

# count buffers between a gate and its subtree, or ahead of the ungated subtree's root
proc insert_chain {head count} {
  global block db balance_buffers
  set master [$db findMaster $::env(CTS_BALANCE_BUFFER)]
  set behind [expr {[[$head getMaster] getName] eq "sg13g2_slgcp_1"}]
  set pin [$head findITerm [expr {$behind ? "GCLK" : "A"}]]
  lassign [$head getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set name clkbal_$balance_buffers
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    if {$behind} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $old
    } else {
      [$buffer findITerm A] connect $old
      [$buffer findITerm X] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr balance_buffers
  }
}

set balance_buffers 0
set means [group_arrivals]
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "balance: %d groups, means %.3f to %.3f ns (slow), target %.3f ns" [dict size $means] \
  [tcl::mathfunc::min {*}[dict values $means]] $target $target]
set steps [dict create]
set added [dict create]
foreach round {1 2 3 4} {
  set inserted [dict create]
  dict for {head mean} $means {
    set step [expr {[dict exists $steps $head] ? [dict get $steps $head] : 0.1}]
    set short [expr {$target - $mean}]
    set count [expr {int($round == 1 ? floor($short / $step) : round($short / $step))}]
    if {$count <= 0} continue
    insert_chain $head $count
    dict incr added $head $count
    dict set inserted $head $count
  }
  if {![dict size $inserted]} break
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set before $means
  set means [group_arrivals]
  dict for {head count} $inserted {
    set gain [expr {[dict get $means $head] - [dict get $before $head]}]
    if {$gain > 0.01 * $count} {
      dict set steps $head [expr {$gain / $count}]
    }
  }
  set values [dict values $means]
  puts [format "balance: round %d, %d buffers at %d groups, means %.3f to %.3f ns" $round \
    [tcl::mathop::+ {*}[dict values $inserted]] [dict size $inserted] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}
set regs_count 0
dict for {head count} $added {
  if {[[$head getMaster] getName] ne "sg13g2_slgcp_1"} {
    incr regs_count $count
  }
}
puts "balance: $balance_buffers buffers, $regs_count of them ahead of the ungated subtree"

# early sram branch
# Each SRAM clock pin hangs on a tap buffer fed from the register tree's own trunk, from the
# node near the macro whose arrival makes the pin early by the offset at the slow corner. The
# shared trunk gives the hold checks at the SRAM inputs their common-path credit.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
sta::worst_slack_cmd max
set register_arrival [mean_register_arrival]
set offset 1.0
set target [expr {$register_arrival - $offset}]
puts [format "sram branch: registers at %.3f ns, target %.3f ns (slow)" $register_arrival $target]

# trunk nodes: buffer outputs on the root tree, ahead of every clock gate
set nodes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set source [driver_of $net]
  if {$source eq "NULL"} continue
  set behind_gate 0
  set upstream $net
  while {1} {
    set up [driver_of $upstream]
    if {$up eq "NULL"} break
    set master [[$up getInst] getMaster]
    if {[$master getName] eq "sg13g2_slgcp_1"} {
      set behind_gate 1
      break
    }
    set upstream [[[$up getInst] findITerm A] getNet]
  }
  if {$behind_gate || $upstream ne $clock_net || [[[$source getInst] getMaster] getName] ni {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} continue
  set fanout [expr {[llength [$net getITerms]] - 1}]
  if {$fanout >= 7} continue
  lappend nodes [list $net [slow_arrival [sta_pin $source]] {*}[center $source]]
}
puts "sram branch: [llength $nodes] trunk nodes"

# A pin that comes out late is moved to an earlier node by its error, searched further away at
# each try, and one that comes out early by more than 60 ps gets buffers in front of its tap,
# one at a time.
proc pick_node {pin aim reach} {
  global nodes dbu
  lassign [center $pin] pin_x pin_y
  set best {}
  foreach node $nodes {
    lassign $node net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $reach} continue
    set error [expr {abs($arrival + 0.2 + 0.0003 * $distance - $aim) + 0.0002 * $distance}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $x $y]
    }
  }
  if {$best eq ""} {
    error "no trunk node within $reach um of [[$pin getInst] getName]"
  }
  return [lrange $best 1 end]
}

set taps 0
foreach pin $sram_pins {
  lassign [center $pin] pin_x pin_y
  set name sram_clock_$taps
  set tap [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
  set tap_net [odb::dbNet_create $block ${name}_net]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  $pin connect $tap_net
  set aim $target
  for {set try 0} {$try < 4} {incr try} {
    lassign [pick_node $pin $aim [expr {500 + 300 * $try}]] net x y
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
    $tap setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
    $tap setPlacementStatus PLACED
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [slow_arrival [sta_pin $pin]]
    if {$arrival <= $target + 0.06} break
    set aim [expr {$aim - ($arrival - $target)}]
  }
  for {set step 0} {$step < 12 && $arrival < $target - 0.06} {incr step} {
    set input [[$tap findITerm A] getNet]
    lassign [center [$tap findITerm A]] x y
    set delay [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] ${name}_delay_$step]
    set delay_net [odb::dbNet_create $block ${name}_delay_${step}_net]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $input
    [$delay findITerm X] connect $delay_net
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $delay_net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [slow_arrival [sta_pin $pin]]
  }
  puts [format "sram branch: %s at %.3f ns, %.3f ns ahead of the registers" [[$pin getInst] getName] \
    $arrival [expr {$register_arrival - $arrival}]]
  incr taps
}

# The branch is built at the slow corner. Its lead at the fast corner is what the hold checks
# at the SRAM inputs see, so both are reported.
set fast_register_arrival [mean_register_arrival clk fast]
foreach pin $sram_pins {
  set pin [sta_pin $pin]
  set slow [slow_arrival $pin]
  set fast [corner_arrival $pin fast]
  puts [format "sram branch at both corners: %s leads the registers by %.3f ns (slow), %.3f ns (fast)" \
    [[sta::sta_to_db_inst [$pin instance]] getName] [expr {$register_arrival - $slow}] [expr {$fast_register_arrival - $fast}]]
}

# apb clock latency
# In scan shift both clocks come from the tester together and every crossing between the two
# domains is timed as a synchronous path. The APB tree is delayed at its root by a chain of
# buffers until its registers see the core tree's mean arrival, so that those paths see no skew.
set apb_net [[$block findBTerm apb_pclk] getNet]
set chain 0
proc delay_apb_clock {count} {
  global apb_net block db chain
  foreach iterm [$apb_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center $iterm] x y
    }
  }
  for {set step 0} {$step < $count} {incr step} {
    set loads {}
    foreach iterm [$apb_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_BALANCE_BUFFER)] apb_clock_delay_$chain]
    set buffer_net [odb::dbNet_create $block apb_clock_delay_${chain}_net]
    $buffer_net setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $buffer_net
    }
    [$buffer findITerm A] connect $apb_net
    [$buffer findITerm X] connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr chain
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# one buffer measures the step, the rest go in together
set apb_arrival [mean_register_arrival apb_pclk]
delay_apb_clock 1
set step [expr {[mean_register_arrival apb_pclk] - $apb_arrival}]
foreach round {1 2} {
  set missing [expr {$register_arrival - [mean_register_arrival apb_pclk]}]
  if {$step <= 0 || $missing < $step / 2} break
  delay_apb_clock [expr {max(1, int(round($missing / $step)))}]
}
puts [format "apb clock: %d buffers at the root, registers at %.3f ns (slow)" $chain [mean_register_arrival apb_pclk]]

# port registers
# The tree places the registers on clocked ports near their clock's mean arrival here, so that
# the ECO's port-skew step, which measures on extracted parasitics, finds none to move. Release
# 1.1's routed block had seven of them more than the ECO's 0.35 ns from the mean: six behind the
# long-wire buffers that repair_clock_nets put into the u_ingest.clk_port subtree, one on the
# ungated subtree. On that build the registers behind long-wire buffers read up to 0.176 ns later
# against the mean once routed than on this stage's estimates, the others up to 0.05 ns earlier
# (runs/port_skew_tree.rst), so the target here is 0.35 ns less that gap, 0.2 ns. Moves stay
# within a register's branch (below the same clock gate, or the ungated root), so the subtree
# balancing above still holds.
set ::port_skew_target $::env(PORT_SKEW_TREE_NS)
source $::env(FLOW_DIR)/port_skew.tcl
unset ::port_skew_target

# A clock buffer whose loads have all moved away drives nothing, but would still switch at every
# cycle: such buffers are taken out, up the chain, with their nets.
set removed 0
set emptied 1
while {$emptied} {
  set emptied 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set source [driver_of $net]
    if {$source eq "NULL" || ![regexp {^sg13g2_buf_} [[[$source getInst] getMaster] getName]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    odb::dbInst_destroy [$source getInst]
    odb::dbNet_destroy $net
    incr removed
    set emptied 1
  }
}
puts "port skew: $removed clock buffers left without loads taken out"
estimate_parasitics -placement
skew_report "tree stage, re-estimated"

# scan enable and reset trees
# Placement buffered the scan enable and the core reset with the smallest buffers, which take
# up to 0.7 ns a level at the leaves against a half-period input budget. Every buffer and
# inverter in either tree is made at least a size 4 before timing repair.
proc tree_cells {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
      lappend found $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# tree roots: the scan enable port, and the driver ahead of the buffers on the reset pins
set roots [dict create]
set reset_roots [dict create]
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
  set net [$reset getNet]
  while {1} {
    set source [driver_of $net]
    if {$source eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$source getInst] getMaster] getName]]} break
    set net [[[$source getInst] findITerm A] getNet]
  }
  dict incr reset_roots $net
}
dict for {net count} $reset_roots {
  if {$count > 500} {
    dict set roots $net 1
  }
}
set resized 0
dict for {root unused} $roots {
  foreach inst [tree_cells $root] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_(1|2)$} $master -> kind size]} {
      $inst swapMaster [$db findMaster sg13g2_${kind}_4]
      incr resized
    }
  }
}
puts "scan enable and reset trees: [dict size $roots] roots, $resized cells resized"

detailed_placement

# timing repair
# Port budgets now count from the tree's mean arrival, so the constraints are read again.
read_flow_constraints
estimate_parasitics -placement
repair_design
# Setup reads 0.6 to 0.75 ns worse on the global route's estimate than here, and repair there
# reroutes each net it touches, so this stage repairs with a setup margin.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_CTS_NS) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_CTS_NS) -verbose
detailed_placement
check_placement -verbose

# gates
check_macros
check_supplies
check_constrained

# reports
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build/8_timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $build/8_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $build/8_timing.rpt
report_design_area
write_checkpoint 8_cts
