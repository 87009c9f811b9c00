source $::env(FLOW_DIR)/load.tcl
read_checkpoint 5_global

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# clock port behind a pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} break
    set inst [$source getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# scan flops and their domains
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
  lappend flops $inst
  dict set domain $inst [clock_port [$inst findITerm CLK]]
}

# A synchronizer's first stage takes its D from a port, a constant or a flop of the other
# clock. A chain must not end there, because scan_out would then carry a metastable value.
proc first_stage {inst} {
  global domain
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return 0
    }
    set from [$source getInst]
    if {[regexp {^sg13g2_tie} [[$from getMaster] getName]]} {
      return 1
    }
    if {[dict exists $domain $from]} {
      return [expr {[dict get $domain $from] ne [dict get $domain $inst]}]
    }
    if {![is_buffer $from]} {
      return 0
    }
    set net [[$from findITerm A] getNet]
  }
  return 0
}

proc location {inst} {
  return [$inst getLocation]
}

# clock gate behind a flop, or the clock port
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return [$net getName]
    }
    set gate [$source getInst]
    if {[[$gate getMaster] getName] eq "sg13g2_slgcp_1"} {
      return [$gate getName]
    }
    if {![is_buffer $gate]} break
    set net [[$gate findITerm A] getNet]
  }
  return none
}

# Within a half band the chain runs through windows of SCAN_WINDOW_UM along x. Inside a window
# the flops of one clock gate follow each other, so that most shift paths join flops on one
# branch of the tree, whose clocks arrive together and need no hold delay.
proc gate_order {entries west} {
  set window [expr {$::env(SCAN_WINDOW_UM) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set windows [dict create]
  foreach entry $entries {
    lassign $entry y x inst
    set key [expr {$window > 0 ? int($x / $window) : 0}]
    dict lappend windows $key [list [clock_gate $inst] $x $inst]
  }
  set order {}
  foreach key [lsort -integer [expr {$west ? "-decreasing" : "-increasing"}] [dict keys $windows]] {
    set gates [dict create]
    foreach member [dict get $windows $key] {
      dict lappend gates [lindex $member 0] $member
    }
    set runs {}
    dict for {gate members} $gates {
      set sum 0.0
      foreach member $members {
        set sum [expr {$sum + [lindex $member 1]}]
      }
      lappend runs [list [expr {$sum / [llength $members]}] $members]
    }
    set forward [expr {!$west}]
    foreach run [lsort -real [expr {$west ? "-decreasing" : "-increasing"}] -index 0 $runs] {
      set members [lsort -real [expr {$forward ? "-increasing" : "-decreasing"}] -index 1 [lindex $run 1]]
      foreach member $members {
        lappend order [list {} [lindex $member 1] [lindex $member 2]]
      }
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# chain lengths
set main_domain clk
set main {}
set other {}
foreach inst $flops {
  if {[dict get $domain $inst] eq $main_domain} {
    lappend main $inst
  } else {
    lappend other $inst
  }
}
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
}
if {[llength $other] > [lindex $lengths end]} {
  error "[llength $other] flops outside $main_domain do not fit in one chain"
}

# bands
# Each chain takes a horizontal band of flops. It runs east along the lower half of its band
# and back west along the upper half, so that it starts and ends near the scan ports.
set by_height {}
foreach inst $main {
  lassign [location $inst] x y
  lappend by_height [list $y $x $inst]
}
set by_height [lsort -real -index 0 [lsort -real -index 1 $by_height]]

set other_heights {}
set other_x 0.0
set other_y 0.0
foreach inst $other {
  lassign [location $inst] x y
  lappend other_heights $y
  set other_x [expr {$other_x + double($x) / [llength $other]}]
  set other_y [expr {$other_y + double($y) / [llength $other]}]
}
set other_median [lindex [lsort -real $other_heights] [expr {[llength $other] / 2}]]

# the chain that also carries the other clock's flops is the band nearest to them
set host 0
set best {}
for {set candidate 0} {$candidate < $chains} {incr candidate} {
  set first 0
  for {set chain 0} {$chain < $candidate} {incr chain} {
    incr first [lindex $lengths $chain]
  }
  set last [expr {$first + [lindex $lengths $candidate] - [llength $other] - 1}]
  set low [lindex $by_height $first 0]
  set high [lindex $by_height $last 0]
  set distance [expr {$other_median < $low ? $low - $other_median : ($other_median > $high ? $other_median - $high : 0)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set host $candidate
  }
}

set orders {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {[lindex $lengths $chain] - ($chain == $host ? [llength $other] : 0)}]
  set band [lrange $by_height $first [expr {$first + $count - 1}]]
  incr first $count
  set half [expr {$count / 2}]
  set lower [gate_order [lrange $band 0 [expr {$half - 1}]] 0]
  set upper [gate_order [lrange $band $half end] 1]
  set order {}
  foreach entry [concat $lower $upper] {
    lappend order [lindex $entry 2]
  }
  lappend orders $order
}

# other clock
# Its flops form one segment inside the host chain, next to the flop nearest to them, in
# nearest-neighbour order. A lockup latch is placed at each change of clock.
set order [lindex $orders $host]
set insert 1
set best {}
for {set index 1} {$index < [llength $order]} {incr index} {
  # the flop ahead of the segment feeds the entry lockup latch, so it may not be a first stage
  if {[first_stage [lindex $order [expr {$index - 1}]]]} continue
  lassign [location [lindex $order [expr {$index - 1}]]] x y
  set distance [expr {hypot($x - $other_x, $y - $other_y)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set insert $index
  }
}
set segment {}
set left $other
lassign [location [lindex $order [expr {$insert - 1}]]] x y
while {[llength $left]} {
  set nearest 0
  set best {}
  for {set index 0} {$index < [llength $left]} {incr index} {
    lassign [location [lindex $left $index]] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set inst [lindex $left $nearest]
  lappend segment $inst
  set left [lreplace $left $nearest $nearest]
  lassign [location $inst] x y
}
# The segment's last flop feeds the exit lockup latch as well as its own logic, so a
# synchronizer's first stage may not stand there: the nearest flop that may takes its place.
for {set index [expr {[llength $segment] - 1}]} {$index >= 0} {incr index -1} {
  if {![first_stage [lindex $segment $index]]} break
}
if {$index < 0} {
  error "the segment outside $main_domain has no flop that may end it"
}
set segment [concat [lreplace $segment $index $index] [list [lindex $segment $index]]]
lset orders $host [concat [lrange $order 0 [expr {$insert - 1}]] $segment [lrange $order $insert end]]

# chain ends
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {[dict get $domain $inst] eq $main_domain && ![first_stage $inst]} break
  }
  if {$index < 0} {
    error "chain $chain has no flop that may end it"
  }
  lset orders $chain [concat [lreplace $order $index $index] [list $inst]]
}

# ports
# The RTL passes scan_in straight to scan_out until now. The pass-through buffer goes, and
# each port pair is joined to its chain's ends.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

foreach flop $flops {
  [$flop findITerm SCD] disconnect
}

set lockup [$db findMaster sg13g2_dllrq_1]
set tie [$db findMaster sg13g2_tiehi]
set report [open $build/6_scan_chains.json w]
puts $report "\{\n  \"chains\": \["

for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port [port_net "scan_in\[$chain\]"]
  set out_port [port_net "scan_out\[$chain\]"]
  set in_net [$in_port getNet]
  set out_net [$out_port getNet]
  foreach iterm [$in_net getITerms] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [[[$inst findITerm X] getNet] getName] eq [$out_net getName]} {
      odb::dbInst_destroy $inst
    }
  }
  if {$in_net eq $out_net} {
    $out_port disconnect
  } elseif {![llength [$out_net getITerms]]} {
    $out_port disconnect
    odb::dbNet_destroy $out_net
  }

  set order [lindex $orders $chain]
  set previous_net $in_net
  set previous {}
  set lockups 0
  foreach inst $order {
    set target [$inst findITerm SCD]
    if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
      if {[first_stage $previous]} {
        error "chain $chain: synchronizer first stage [$previous getName] would feed a lockup latch"
      }
      set name scan_lockup_${chain}_$lockups
      set latch [odb::dbInst_create $block $lockup $name]
      set high [odb::dbInst_create $block $tie ${name}_tie]
      set high_net [odb::dbNet_create $block ${name}_high]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$high findITerm L_HI] connect $high_net
      [$latch findITerm RESET_B] connect $high_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [location $previous] x y
      foreach cell [list $latch $high] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set previous_net $latch_net
      incr lockups
    }
    $target connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    set previous $inst
  }
  $out_port connect $previous_net

  puts -nonewline $report [format {    {"chain": %d, "flops": %d, "lockups": %d, "first": %s, "last": %s, "last_domain": "%s", "last_first_stage": %s}} \
    $chain [llength $order] $lockups [json_string [[lindex $order 0] getName]] [json_string [$previous getName]] \
    [dict get $domain $previous] [expr {[first_stage $previous] ? "true" : "false"}]]
  puts $report [expr {$chain < $chains - 1 ? "," : ""}]
  puts "scan chain $chain: [llength $order] flops, $lockups lockup latches"
}
puts $report "  \]\n\}"
close $report

foreach flop $flops {
  if {[[$flop findITerm SCD] getNet] eq "NULL"} {
    error "flop [$flop getName] is on no chain"
  }
}

global_connect
write_checkpoint 6_stitch
