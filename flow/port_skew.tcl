# Sign-off holds every register on a clocked port within 0.5 ns of its clock's mean arrival. The
# tree balances gated branches only coarsely, and with sg13g2_buf_4 subtree roots one such
# register came out 0.57 ns late at slow. Registers further than the target from the mean are
# moved to another net of their own branch (below the same clock gate, or the root), and the
# nets they leave and join are kept in ::port_skew_nets for the ECO to route again. The tree
# stage runs this on placement estimates with ::port_skew_target set (PORT_SKEW_TREE_NS); the
# ECO runs it on extracted parasitics with PORT_SKEW_TARGET_NS.

proc skew_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc skew_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc skew_sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# latest rising arrival of a clock at a pin at the slow corner, in ns, or "" if it has none
proc skew_arrival {pin clock} {
  set arrival {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ slow \\S+ $clock \\^" [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  return $arrival
}

# the net above the chain of buffers that drives a clock net: a clock gate's output or the root
proc skew_branch {net} {
  while {1} {
    set source [skew_driver_of $net]
    if {$source eq "NULL" || ![regexp {^sg13g2_buf_} [[[$source getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target [expr {[info exists ::port_skew_target] ? $::port_skew_target : $::env(PORT_SKEW_TARGET_NS)}]
set ::port_skew_nets {}
sta::worst_slack_cmd max

# registers on the clocked data and scan ports, found through the logic between them
proc skew_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^sg13g2_s?dfr} [$master getName]]}]
}
proc skew_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^sg13g2_(s?dfr|slgcp|lgcp|dll)} [$master getName]]}]
}
set port_registers [dict create]
set skipped {clk apb_pclk rst_n apb_presetn test_mode scan_en}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[lsearch -exact $skipped $name] >= 0 || [$port getNet] eq "NULL"} continue
  set queue [list [$port getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$port getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[skew_register $inst]} {
        if {[$port getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ni {D SCD}} continue
        dict set port_registers [$inst getName] [$inst findITerm CLK]
      } elseif {[skew_logic $inst]} {
        foreach next [$inst getITerms] {
          set next_net [$next getNet]
          if {$next_net eq "NULL" || [$next_net isSpecial]} continue
          if {[$port getIoType] eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]} {
            lappend queue $next_net
          }
        }
      }
    }
  }
}

# mean arrival over all registers of each clock, and the arrival of each port register
set arrivals [dict create]
foreach clock {clk apb_pclk} {
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || ![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} continue
    set arrival [skew_arrival $pin $clock]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set skew_mean($clock) [expr {$total / $count}]
}
proc skew_report {label} {
  global port_registers skew_mean target
  sta::worst_slack_cmd max
  foreach clock {clk apb_pclk} {
    set worst 0.0
    set worst_name {}
    set count 0
    set over 0
    dict for {name clock_pin} $port_registers {
      set arrival [skew_arrival [skew_sta_pin $clock_pin] $clock]
      if {$arrival eq ""} continue
      incr count
      set deviation [expr {abs($arrival - $skew_mean($clock))}]
      if {$deviation > $target} {
        incr over
      }
      if {$deviation > $worst} {
        set worst $deviation
        set worst_name $name
      }
    }
    puts [format "port skew %s: %s, %d port registers, mean %.3f ns (slow, derated), worst %.3f ns at %s, %d over %.2f ns" \
      $label $clock $count $skew_mean($clock) $worst $worst_name $over $target]
  }
}
skew_report "before"

# clock nets that can take one more sink: a buffer or a clock gate drives them, and they have
# fewer than eight loads; the leaves and the nets above them are all candidates
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set source [skew_driver_of $net]
  if {$source eq "NULL" || ![regexp {^sg13g2_(buf_|slgcp)} [[[$source getInst] getMaster] getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set gate [regexp {slgcp} [[[$source getInst] getMaster] getName]]
  dict set leaves [$net getName] [list $net [skew_branch $net] [llength $sinks] [skew_center $source] $sinks $gate]
}

# mean arrival at a net's loads
proc skew_load_arrival {sinks clock} {
  set sum 0.0
  set count 0
  foreach sink $sinks {
    set arrival [skew_arrival [skew_sta_pin $sink] $clock]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# A register goes onto the net whose predicted arrival lies nearest the mean: directly, or
# behind a new buffer beside the net's driver where no net of its branch is early or late
# enough. Each um of wire adds about 0.2 ps at slow, and a buffer with one load 0.15 ns. A
# clock gate's output, or a wire over 200 um, always gets the buffer, since the gate's weak
# drive or the long branch would slow the other loads.
set moved 0
set buffered 0
dict for {name clock_pin} $port_registers {
  set pin [skew_sta_pin $clock_pin]
  foreach clock {clk apb_pclk} {
    set arrival [skew_arrival $pin $clock]
    if {$arrival ne ""} break
  }
  if {$arrival eq ""} continue
  set error [expr {$arrival - $skew_mean($clock)}]
  if {abs($error) <= $target} continue
  set net [$clock_pin getNet]
  set branch [skew_branch $net]
  lassign [skew_center $clock_pin] pin_x pin_y
  set best {}
  foreach reach {100 200 300 400} {
    dict for {leaf_name leaf} $leaves {
      lassign $leaf leaf_net leaf_branch fanout location sinks gate
      if {$leaf_branch ne $branch || ($fanout >= 8 && $leaf_net ne $net)} continue
      lassign $location x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance > $reach} continue
      set load_arrival [skew_load_arrival $sinks $clock]
      if {$load_arrival eq ""} continue
      foreach buffer {0 1} {
        if {!$buffer && ($leaf_net eq $net || $gate || $distance > 200)} continue
        set predicted [expr {$load_arrival + 0.0002 * $distance + 0.15 * $buffer}]
        set miss [expr {abs($predicted - $skew_mean($clock))}]
        if {$miss > abs($error) - 0.1} continue
        set score [expr {$miss + 0.0005 * $distance + 0.05 * $buffer}]
        if {$best eq "" || $score < [lindex $best 0]} {
          set best [list $score $leaf_name $buffer $predicted $distance]
        }
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    puts [format "port skew: %s at %.3f ns (%+.3f), no net of its branch within 400 um is nearer the mean" \
      $name $arrival $error]
    continue
  }
  lassign $best score leaf_name buffer predicted distance
  set leaf [dict get $leaves $leaf_name]
  lassign $leaf leaf_net leaf_branch fanout location
  $clock_pin disconnect
  if {$buffer} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] port_skew_buffer_$buffered]
    set cell_net [odb::dbNet_create $block port_skew_buffer_${buffered}_net]
    $cell_net setSigType CLOCK
    [$cell findITerm A] connect $leaf_net
    [$cell findITerm X] connect $cell_net
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    $clock_pin connect $cell_net
    incr buffered
  } else {
    $clock_pin connect $leaf_net
  }
  if {$leaf_net ne $net} {
    dict set leaves $leaf_name [lreplace $leaf 2 2 [expr {$fanout + 1}]]
  }
  lappend ::port_skew_nets $net $leaf_net
  puts [format "port skew: %s at %.3f ns (%+.3f) moved from %s to %s%s, %.0f um away, predicted %.3f ns" \
    $name $arrival $error [$net getName] [expr {$buffer ? "a new buffer on " : ""}] $leaf_name $distance $predicted]
  incr moved
}
puts "port skew: $moved clock pins moved, $buffered of them behind new buffers"
skew_report "after, moved nets on estimates"
