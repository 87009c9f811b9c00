set view $::env(VIEW)
set out $::env(VIEWS_BUILD)
set stage $::env(VIEWS_STAGE)
set platform $::env(PLATFORM_DIR)
if {$stage ni {placed final}} {
  error "VIEWS_STAGE must be placed or final, not $stage"
}

# corners
# The platform's extraction rules are nominal. The kit's corner rule sets lie about 12% above
# and below them in capacitance, so max RC scales the extracted capacitance by 1.12 and min RC
# by 0.88, as the sign-off extraction does.
set corners {
  slow {cells slow_1p08V_125C macros slow_1p08V_125C capacitance 1.12}
  fast {cells fast_1p32V_m40C macros fast_1p32V_m55C capacitance 0.88}
}

# clock periods of the read-back shell
set periods {
  func {clk 8.138 apb_pclk 20.0}
  shift {clk 40.0 apb_pclk 40.0}
}

proc corner_setting {corner key} {
  global corners
  if {![dict exists $corners $corner]} {
    error "unknown corner $corner"
  }
  return [dict get $corners $corner $key]
}

proc read_corner_libraries {corner} {
  global platform
  read_liberty $platform/lib/sg13g2_stdcell_[corner_setting $corner cells].lib
  foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_[corner_setting $corner macros].lib
  }
}

proc read_block {} {
  read_db $::env(VIEWS_DB)
  if {$::env(VIEWS_STAGE) eq "final"} {
    check_final
  }
}

# The final views need a routed database with a built clock tree. Without this check an
# unrouted database would give empty parasitics and ideal clocks without any error.
proc check_final {} {
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {!$routed} {
    error "$::env(VIEWS_DB) has no routed net, so it is no final database"
  }
  foreach port {clk apb_pclk} {
    set loads [llength [[[$block findBTerm $port] getNet] getITerms]]
    if {$loads > 8} {
      error "$port drives $loads pins straight from its port, so the clock tree is not built"
    }
  }
}

# The constraints pick their reference pins from timed clock arrivals, so the parasitics come
# first. They are read again after the constraints, because a load set after the first arrival
# query is timed wrongly until the parasitics are read again.
proc read_parasitics {corner} {
  global out
  read_spef $out/pic_top_$corner.spef
  report_parasitic_annotation
}

# The block's constraints, read as the flow reads them. Without the driver, the port driving
# cell is left out, because write_timing_model would count its delay into every arc and the
# chip would then count it twice.
proc read_mode_constraints {mode {driver 1}} {
  if {$::env(VIEWS_STAGE) eq "final"} {
    set ::clock_tree_built 1
  }
  if {!$driver} {
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {}
  }
  set failed [catch {read_constraints constraints/pic_$mode.sdc} message]
  if {!$driver} {
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell ::set_driving_cell
  }
  if {$failed} {
    error $message
  }
}

proc replace_file {temporary final} {
  file rename -force $temporary $final
  puts "wrote $final ([file size $final] bytes)"
}

switch $view {
  lef {
    source $::env(FLOW_DIR)/load.tcl
    read_block
    set block [ord::get_db_block]

    foreach bterm [$block getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {[$bterm getSigType] in {POWER GROUND} && $layer ne "TopMetal1"} {
            error "supply pin [$bterm getName] has a shape on $layer"
          }
          if {$layer eq "TopMetal2"} {
            error "pin [$bterm getName] has a shape on TopMetal2, which belongs to the chip"
          }
        }
      }
    }

    write_abstract_lef -bloat_occupied_layers $out/pic_top.lef.tmp

    # obstructions
    # The abstract writer bounds each layer's obstruction by the shapes on it, which leaves the
    # east core margin open, and obstructs TopMetal1 over the supply pins. Every signal layer is
    # obstructed over the whole die instead, and TopMetal1 carries the supply pins alone.
    set die [$block getDieArea]
    set rectangle [format "%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
    set obstructions "  OBS\n"
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      append obstructions "    LAYER $layer ;\n      RECT $rectangle ;\n"
    }
    append obstructions "  END\n"
    set file [open $out/pic_top.lef.tmp]
    set text [read $file]
    close $file
    if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
      error "the abstract has no obstruction section"
    }
    set file [open $out/pic_top.lef.tmp w]
    puts -nonewline $file $text
    close $file
    replace_file $out/pic_top.lef.tmp $out/pic_top.lef
  }

  netlist {
    source $::env(FLOW_DIR)/load.tcl
    read_block
    set block [ord::get_db_block]

    # Fill and other cells without a signal pin carry no logic, so the plain netlist leaves them
    # out. The netlist with supplies keeps every cell for LVS.
    set physical {}
    set scan_flops 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals && [$master getName] ni $physical} {
        lappend physical [$master getName]
      }
      if {[string match sg13g2_sdf* [$master getName]]} {
        incr scan_flops
      }
    }
    puts "scan flops: $scan_flops"
    puts "cells without signal pins: [join $physical {, }]"

    if {[llength $physical]} {
      write_verilog -remove_cells $physical $out/pic_top.v.tmp
    } else {
      write_verilog $out/pic_top.v.tmp
    }
    write_verilog -include_pwr_gnd $out/pic_top_pg.v.tmp
    replace_file $out/pic_top.v.tmp $out/pic_top.v
    replace_file $out/pic_top_pg.v.tmp $out/pic_top_pg.v
  }

  spef {
    set corner $::env(VIEW_CORNER)
    source $::env(FLOW_DIR)/load.tcl
    read_corner_libraries $corner
    read_block

    if {$stage eq "final"} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      set scale [corner_setting $corner capacitance]
      adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
      write_spef $out/pic_top_$corner.spef.tmp
    } else {
      # Before routing, wires are estimated from placement at nominal RC, the same at both
      # corners.
      source $platform/setRC.tcl
      estimate_parasitics -placement -spef_file $out/pic_top_$corner.spef.tmp
    }
    replace_file $out/pic_top_$corner.spef.tmp $out/pic_top_$corner.spef
  }

  liberty {
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    source $::env(FLOW_DIR)/load.tcl
    read_corner_libraries $corner
    read_block
    read_parasitics $corner
    read_mode_constraints $mode 0
    read_parasitics $corner

    report_worst_slack -max
    report_worst_slack -min
    if {$stage eq "final"} {
      report_clock_latency
      foreach clock {clk apb_pclk} {
        puts [format "mean register clock arrival %s: %.3f ns" $clock [mean_clock_arrival $clock]]
      }
      foreach inst [macros] {
        set pin [get_pins [$inst getName]/A_CLK]
        puts [format "clock arrival %s/A_CLK: %.3f to %.3f ns" [$inst getName] \
          [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
      }
    } else {
      puts "clocks are ideal before the clock tree"
    }

    set name pic_top_${mode}_$corner
    write_timing_model -library_name $name -cell_name pic_top $out/$name.lib.tmp

    # The model lists the supply ports as plain inputs and writes the area without its
    # semicolon. The supplies become pg pins on the corner's voltage and the semicolon is
    # added, so that a chip netlist without supplies links and other Liberty readers take the
    # file.
    set file [open $out/$name.lib.tmp]
    set text [read $file]
    close $file
    regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text
    if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+);} $text -> indent volts]} {
      error "the model has no nominal voltage"
    }
    regsub {\n\s*nom_voltage[^\n]*} $text "&\n${indent}voltage_map(VDD, $volts);\n${indent}voltage_map(VSS, 0.0);" text
    foreach {supply type} {VDD primary_power VSS primary_ground} {
      set pg "pg_pin(\"$supply\") {\n      pg_type : $type;\n      voltage_name : \"$supply\";\n    }"
      if {![regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text $pg text]} {
        error "the model has no $supply port"
      }
    }

    # Under an ideal clock, timers subtract the model's clock insertion from its output arcs.
    # Before the tree that insertion is the delay of one unbuffered net of hundreds of pins
    # (clock to output came out at -44 ns), so the placed model stays ideal without it.
    if {$stage eq "placed"} {
      set insertion {\n\s*timing\(\) \{\n\s*timing_sense : positive_unate;\n\s*timing_type : (min|max)_clock_tree_path;\n(\s*cell_(rise|fall)\(scalar\) \{\n\s*values\("[-0-9.]+"\);\n\s*\}\n)*\s*\}}
      if {![regsub -all $insertion $text "" text]} {
        error "the model has no clock insertion arc"
      }
    }

    set file [open $out/$name.lib.tmp w]
    puts -nonewline $file $text
    close $file
    replace_file $out/$name.lib.tmp $out/$name.lib
  }

  sdc {
    set mode $::env(VIEW_MODE)
    source $::env(FLOW_DIR)/load.tcl
    read_corner_libraries slow
    read_block
    read_parasitics slow
    read_mode_constraints $mode
    read_parasitics slow
    write_sdc -no_timestamp $out/pic_$mode.sdc.tmp

    # After the clock tree every port delay carries a -reference_pin, the register clock pin
    # nearest the clock's mean arrival, because the budgets count from that arrival.
    set file [open $out/pic_$mode.sdc.tmp]
    set text [read $file]
    close $file
    set file [open $out/pic_$mode.sdc.tmp w]
    puts $file "# generated by flow/views.tcl from constraints/pic_$mode.sdc on the $stage database; do not edit"
    if {$stage eq "final"} {
      puts $file "# port delays count from the mean clock arrival at the registers, through each -reference_pin"
    } else {
      puts $file "# clocks are ideal, so port delays count from the clock edge at the port"
    }
    puts -nonewline $file $text
    close $file
    replace_file $out/pic_$mode.sdc.tmp $out/pic_$mode.sdc
  }

  check {
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    set name pic_top_${mode}_$corner
    read_liberty $out/$name.lib

    # shell
    # A shell module holds one instance of the model with every port passed through, so that
    # each arc is timed as the chip would time it.
    set buses {}
    set ports {}
    foreach pin [get_lib_pins $name/pic_top/*] {
      set port [get_name $pin]
      if {[$pin is_bus]} continue
      set direction [get_property $pin direction]
      if {$direction ni {input output}} continue
      if {[regexp {^(\w+)\[(\d+)\]$} $port -> base bit]} {
        dict lappend buses $base $bit
        dict set ports $base $direction
      } else {
        dict set ports $port $direction
      }
    }
    set declarations {}
    set connections {}
    dict for {port direction} $ports {
      set range ""
      if {[dict exists $buses $port]} {
        set bits [dict get $buses $port]
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
      }
      lappend declarations "  $direction $range$port"
      lappend connections "    .$port\($port\)"
    }
    set shell $out/check/${name}_shell.v
    file mkdir $out/check
    set file [open $shell w]
    puts $file "module pic_shell (\n[join [dict keys $ports] ",\n"]\n);"
    puts $file "[join $declarations ";\n"];"
    puts $file "  pic_top u_block (\n[join $connections ",\n"]\n  );\nendmodule"
    close $file

    read_verilog $shell
    link_design pic_shell
    dict for {clock period} [dict get $periods $mode] {
      create_clock -name $clock -period $period [get_ports $clock]
    }
    if {$stage eq "final"} {
      set_propagated_clock [all_clocks]
    }
    # the clocks are asynchronous, so only paths within one clock are timed
    set_clock_groups -asynchronous -group clk -group apb_pclk

    # arcs
    # Each port takes a delay of zero on every clock that the model relates it to, so the
    # slacks below are what the block leaves of each period at its pins.
    set related {}
    foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_block]]] {
      set clock [string range [get_full_name [$edge from_pin]] [string length u_block/] end]
      set port [string range [get_full_name [$edge to_pin]] [string length u_block/] end]
      if {[dict exists [dict get $periods $mode] $clock] && $port ne $clock} {
        dict set related $port $clock 1
      }
    }
    set missing {}
    foreach port [concat [all_inputs] [all_outputs]] {
      set port_name [get_name $port]
      if {[dict exists [dict get $periods $mode] $port_name]} continue
      if {![dict exists $related $port_name]} {
        lappend missing $port_name
        continue
      }
      foreach clock [dict keys [dict get $related $port_name]] {
        if {[get_property $port direction] eq "input"} {
          set_input_delay 0 -clock $clock -add_delay $port
        } else {
          set_output_delay 0 -clock $clock -add_delay $port
        }
      }
    }
    puts "ports with timing arcs: [dict size $related]"
    puts "ports without timing arcs: [llength $missing] ([join $missing {, }])"
    if {![dict size $related]} {
      error "$name.lib has no timing arc on any data port"
    }

    report_checks -path_delay max -group_path_count 4 -format end
    report_checks -path_delay min -group_path_count 4 -format end
    report_worst_slack -max
    report_worst_slack -min
  }

  default {
    error "unknown view $view"
  }
}
