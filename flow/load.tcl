set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

proc read_libraries {} {
  global platform
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
  }
}

proc read_checkpoint {name} {
  global build
  read_libraries
  read_db $build/$name.odb
}

# Any object query in the constraints that finds nothing stops the flow, because a misspelt
# port would otherwise drop a budget with only a warning.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set flags [lrange $args 0 end-1]
      if {"-quiet" ni $flags && "-of_objects" ni $flags} {
        foreach pattern [lindex $args end] {
          if {![llength [::unchecked_QUERY {*}$flags -quiet $pattern]]} {
            error "constraint query 'QUERY $pattern' matches nothing"
          }
        }
      }
      return [::unchecked_QUERY {*}$args]
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# The flow's constraints: the functional mode with the test controls left free.
# pic_func.sdc holds test_mode and scan_en at 0, as the chip does in operation. Held there, the
# scan enable would be a constant net of some 11,500 pins that no repair buffers, and no shift
# path from a flop's Q to the next flop's SCD would be timed or get hold repair. Free, the shift
# paths are timed at the core clock, which is tighter than the shift mode's 40 ns, and sign-off's
# modes hold the controls again. The scan enable itself has 24 ns in the shift mode and is
# constant in the functional one, so the flow gives it three core periods, about the shift
# budget, and its tree is built for slew and fanout. The clk-referenced input delays of both
# controls, with the clock's mean arrival, already use up the 8 ns crossing bound towards the
# apb_pclk flops, so the repair leaves those paths alone; sign-off times them as the modes'
# constraints stand.
proc read_flow_constraints {} {
  read_constraints $::env(SDC_FUNC)
  unset_case_analysis [get_ports {test_mode scan_en}]
  set_multicycle_path -setup 3 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold 2 -from [get_ports scan_en] -to [get_clocks clk]
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks apb_pclk]
}

proc write_checkpoint {name} {
  global build
  write_db $build/$name.odb.tmp
  file rename -force $build/$name.odb.tmp $build/$name.odb
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# a macro is found by its wrapper's instance name, whatever the hierarchy above it
proc find_macro {wrapper} {
  set found {}
  foreach inst [macros] {
    if {[regexp "(^|\[./\])${wrapper}\[./\]u_sram$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc core_box {} {
  return [[ord::get_db_block] getCoreArea]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Pin regions follow the macro rows. The samples sit in the north gap east of u_ring0_odd, the
# soft stream in the south gap east of u_fingers, and all other ports on the west edge between
# the rows.
proc constrain_pins {} {
  set core [core_box]
  set halo $::env(MACRO_HALO_UM)
  set north_west [expr {[um [[[find_macro u_ring0_odd] getBBox] xMax]] + $halo}]
  set north_east [expr {[um [[[find_macro u_context] getBBox] xMin]] - $halo}]
  set south_west [expr {[um [[[find_macro u_fingers] getBBox] xMax]] + $halo}]
  set south_east [expr {[um [$core xMax]] - $halo}]
  set west_low 0
  set west_high [um [$core yMax]]
  foreach inst [macros] {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
      set west_low [expr {max($west_low, [um [$box yMax]] + $halo)}]
    } else {
      set west_high [expr {min($west_high, [um [$box yMin]] - $halo)}]
    }
  }

  set north [get_ports {smp_valid smp_data[*] smp_pnroll}]
  set south [get_ports {soft_valid soft_data[*] soft_ready}]
  set west {}
  foreach port [get_ports *] {
    if {$port ni $north && $port ni $south} {
      lappend west $port
    }
  }
  set_io_pin_constraint -pin_names $north -region top:$north_west-$north_east
  set_io_pin_constraint -pin_names $south -region bottom:$south_west-$south_east
  set_io_pin_constraint -pin_names $west -region left:$west_low-$west_high
}

# Release 2.0 keeps the pins of releases 1.2 and 1.3 with their shapes, so that the chip's
# floorplan holds: every signal pin goes where flow/pins.csv (made by scripts/pin_list.py from
# release 1.3's abstract) puts it, fixed, and the flow stops unless each pin's box is the listed
# one and every signal pin is listed.
proc place_listed_pins {path} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set listed [dict create]
  set source [open $path]
  foreach line [split [read $source] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      error "$path: cannot read '$line'"
    }
    lassign $fields name layer x_low y_low x_high y_high
    if {[$block findBTerm $name] eq "NULL"} {
      error "$path: the block has no pin $name"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]] \
      -pin_size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
    dict set listed $name [list $layer {*}[lmap value [list $x_low $y_low $x_high $y_high] {expr {round($value * $unit)}}]]
  }
  close $source
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $listed $name]} {
      error "pin $name is not in $path"
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {[$bpin getPlacementStatus] ni {FIRM LOCKED}} {
        $bpin setPlacementStatus FIRM
      }
    }
    if {$boxes ne [list [dict get $listed $name]]} {
      error "pin $name lies at $boxes, listed at [dict get $listed $name]"
    }
    incr count
  }
  puts "pins: $count signal pins placed as listed in $path"
}

# The platform's figures read signal wires 13% light against extraction at the slow corner, and
# Metal5 at less than half, so repair saw 0.4 ns more setup slack than the routed block had.
# Signal wires and Metal5 take the extracted figures per um (runs/timing_margins.rst).
proc set_parasitic_estimates {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -signal -resistance 2.4e-3 -capacitance 2.04e-4
  set_layer_rc -layer Metal5 -resistance 6.84051e-4 -capacitance 2.0e-4
  set_routing_layers -signal Metal1-Metal5
}

# Any timing setup problem (unconstrained endpoint, unclocked register, port without a delay,
# loop) stops the flow.
proc check_constrained {} {
  set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
  foreach problem $problems {
    puts [lindex $problem 0]
    foreach object [lrange $problem 1 20] {
      puts "  $object"
    }
  }
  if {[llength $problems]} {
    error "timing setup has [llength $problems] kinds of problem"
  }
}

# before legalization the cells are not on their rails yet, so only fixed instances count
proc check_supplies {{scope legal}} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {$scope eq "fixed"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# Every macro lies inside the core on the manufacturing grid, overlaps no other, is fixed, and
# sits flush with the long edge of its row in the row's orientation.
proc check_macros {} {
  set core [core_box]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set rows {
    u_ring0_even {R0 north} u_ring0_odd {R0 north} u_context {R0 north}
    u_ring1_even {MX south} u_ring1_odd {MX south} u_decisions {MX south} u_fingers {MX south}
  }
  if {[llength [macros]] != [dict size $rows]} {
    error "expected [dict size $rows] macros, found [llength [macros]]"
  }
  set placed {}
  dict for {name row} $rows {
    set inst [find_macro $name]
    lassign $row orientation edge
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$inst getOrient] ne $orientation} {
      error "macro $name is [$inst getOrient], expected $orientation"
    }
    if {($edge eq "north" && [$box yMax] != [$core yMax]) || ($edge eq "south" && [$box yMin] != [$core yMin])} {
      error "macro $name is not flush with the $edge core edge"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend placed $inst
  }
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
