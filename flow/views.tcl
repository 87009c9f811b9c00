set view $::env(VIEW)
set out $::env(VIEWS_BUILD)
set stage $::env(VIEWS_STAGE)
set platform $::env(PLATFORM_DIR)
if {$stage ni {placed final}} {
  error "VIEWS_STAGE must be placed or final, not $stage"
}

# corners
# Sign-off extracts with the kit's OpenRCX rules for the flow (IHP_rcx_patterns.rules), which
# are nominal only, and takes max and min RC as that capacitance times 1.12 and 0.88 with the
# resistance unchanged. The SPEF views follow it, so that the Liberty models and the hand-off
# see the parasitics that sign-off times. The kit's other rule sets (ihp-sg13g2.*.magic.rules)
# come from another extractor and do not agree with these at nominal.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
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

# The block's constraints, read as the flow reads them. For a model, the port driving cell and
# the output load are left out, because write_timing_model would count them into every arc and
# the chip would then count them twice (with the load, clock to output came out 30 to 50 ps
# above flat timing at the slow corner). The port delays are left out too. write_timing_model
# sets them aside anyway, and an input delay with a reference pin can't be unset afterwards,
# which the input slacks measured after the model need.
proc read_mode_constraints {mode {ports 1}} {
  if {$::env(VIEWS_STAGE) eq "final"} {
    set ::clock_tree_built 1
  }
  set port_commands {set_driving_cell set_load set_input_delay set_output_delay}
  if {!$ports} {
    foreach command $port_commands {
      rename ::$command ::views_$command
      proc ::$command {args} {}
    }
  }
  set failed [catch {read_constraints constraints/pic_$mode.sdc} message]
  if {!$ports} {
    foreach command $port_commands {
      rename ::$command {}
      rename ::views_$command ::$command
    }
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

  scan {
    source $::env(FLOW_DIR)/load.tcl
    read_block
    set block [ord::get_db_block]

    # The chains are traced as they stand in the database, after the tree, the hold repair and
    # the ECO, which put delay cells and buffers between the scan cells.
    proc pass_through {inst} {
      return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
    }

    proc driver {net} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          return $iterm
        }
      }
      return NULL
    }

    # clock port behind a clock pin, through clock gates and buffers
    proc clock_source {iterm} {
      set net [$iterm getNet]
      set inverted 0
      while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
          return [list [$bterm getName] $inverted]
        }
        set source [driver $net]
        if {$source eq "NULL"} break
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
          set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
          if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
          }
          set net [[$inst findITerm A] getNet]
        } else {
          break
        }
      }
      error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }

    # the next scan input, or scan-out port, fed from a net through buffers and delay cells
    proc next_element {net} {
      set found {}
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
          if {[string match {scan_out\[*} [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
          }
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
            lappend found [list flop $inst]
          } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
            lappend found [list lockup $inst]
          } elseif {[pass_through $inst]} {
            lappend nets [[$inst findITerm X] getNet]
          }
        }
      }
      return $found
    }

    set file [open $out/pic_top_scan_traced.json.tmp w]
    puts $file "\{\n  \"database\": [json_string [file tail $::env(VIEWS_DB)]],\n  \"chains\": \["
    set chain 0
    set total 0
    set chains {}
    while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
      lappend chains $chain
      incr chain
    }
    if {![llength $chains]} {
      error "the block has no scan_in port"
    }
    foreach chain $chains {
      set scan_in "scan_in\[$chain\]"
      set net [[$block findBTerm $scan_in] getNet]
      set cells {}
      set visited {}
      while 1 {
        set next [next_element $net]
        if {[llength $next] != 1} {
          error "chain $chain: the net [$net getName] feeds [llength $next] scan inputs or ports ($next)"
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
          set scan_out $item
          break
        }
        if {[dict exists $visited $item]} {
          error "chain $chain loops at [$item getName]"
        }
        dict set visited $item 1
        if {$kind eq "flop"} {
          lassign [clock_source [$item findITerm CLK]] clock inverted
          set edge [expr {$inverted ? "falling" : "rising"}]
          set entry [format {{"instance": %s, "cell": %s, "kind": "flop", "in": "SCD", "out": "Q", "clock": %s, "edge": "%s"}} \
            [json_string [$item getName]] [json_string [[$item getMaster] getName]] [json_string $clock] $edge]
          incr total
        } else {
          lassign [clock_source [$item findITerm GATE_N]] clock inverted
          set edge [expr {$inverted ? "high" : "low"}]
          set entry [format {{"instance": %s, "cell": %s, "kind": "lockup", "in": "D", "out": "Q", "clock": %s, "transparent": "%s"}} \
            [json_string [$item getName]] [json_string [[$item getMaster] getName]] [json_string $clock] $edge]
        }
        lappend cells "      $entry"
        set net [[$item findITerm Q] getNet]
      }
      if {$scan_out ne "scan_out\[$chain\]"} {
        error "chain $chain from $scan_in ends at $scan_out"
      }
      puts "scan chain $chain: $scan_in to $scan_out, [llength $cells] cells"
      puts $file "    \{\"chain\": $chain, \"scan_in\": [json_string $scan_in], \"scan_out\": [json_string $scan_out], \"cells\": \["
      puts $file [join $cells ",\n"]
      puts $file "    \]\}[expr {$chain < [lindex $chains end] ? "," : ""}]"
    }
    puts $file "  \]\n\}"
    close $file

    # The spare flip-flops (flow/spares.tcl) are scan flip-flops on no chain until a metal
    # change uses one; every other scan flip-flop must be on a chain.
    set flops 0
    set spares 0
    foreach inst [$block getInsts] {
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        if {[regexp {^spare_r\d+c\d+_\d+$} [$inst getName]]} {
          incr spares
        } else {
          incr flops
        }
      }
    }
    puts "scan flops: $total on the chains, $spares spare flip-flops on none"
    if {$flops != $total} {
      error "$flops scan flops in the database besides $spares spares, $total on the chains"
    }
    replace_file $out/pic_top_scan_traced.json.tmp $out/pic_top_scan_traced.json
  }

  spef {
    set corner $::env(VIEW_CORNER)
    source $::env(FLOW_DIR)/load.tcl
    read_corner_libraries $corner
    read_block

    if {$stage eq "final"} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $rules
      set scale [corner_setting $corner capacitance]
      adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
      puts "extraction rules $rules, capacitance times $scale, resistance times 1.0"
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
    set model $out/model/${name}_nominal.lib
    file mkdir $out/model
    write_timing_model -library_name $name -cell_name pic_top $model.tmp

    # The model lists the supply ports as plain inputs and writes the area without its
    # semicolon. The supplies become pg pins on the corner's voltage and the semicolon is
    # added, so that a chip netlist without supplies links and other Liberty readers take the
    # file.
    set file [open $model.tmp]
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

    set file [open $model.tmp w]
    puts -nonewline $file $text
    close $file
    replace_file $model.tmp $model

    # input slacks with and without the derates
    # write_timing_model sets the derates aside while it builds the model, so its setup and hold
    # values are nominal and a chip's own derates never reach them. Every input is timed here
    # against each clock, from a zero input delay, with the constraints' derates and then
    # without them, and scripts/liberty_ocv.py adds the slack lost to that arc of the model.
    # Without uncertainty and with the clocks kept apart, each nominal slack is the period less
    # the model's setup value, or minus its hold value, which the script checks.
    set clocks {}
    foreach clock [all_clocks] {
      lappend clocks [get_name $clock]
    }
    set inputs {}
    foreach port [all_inputs] {
      if {[get_name $port] ni $clocks} {
        lappend inputs $port
      }
    }
    set_clock_uncertainty 0 [all_clocks]
    set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
    set slacks {}
    foreach derate {derated nominal} {
      if {$derate eq "nominal"} {
        unset_timing_derate
      }
      foreach clock $clocks {
        set_input_delay 0 -clock $clock $inputs
        foreach port $inputs {
          foreach check {setup hold} limit {max min} {
            foreach transition {rise fall} {
              dict set slacks [list [get_name $port] $clock $check $transition] $derate \
                [get_property $port slack_${limit}_$transition]
            }
          }
        }
        unset_input_delay -clock $clock $inputs
      }
    }
    set file [open $out/model/${name}_input_slacks.tsv.tmp w]
    puts $file "# input slacks from a zero input delay, mode $mode, corner $corner, $::env(VIEWS_DB)"
    foreach clock $clocks {
      puts $file [join [list period $clock [get_property [get_clocks $clock] period]] \t]
    }
    dict for {key value} $slacks {
      puts $file [join [list slack {*}$key [dict get $value nominal] [dict get $value derated]] \t]
    }
    close $file
    replace_file $out/model/${name}_input_slacks.tsv.tmp $out/model/${name}_input_slacks.tsv
  }

  sdc {
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    source $::env(FLOW_DIR)/load.tcl
    read_corner_libraries $corner
    read_block
    read_parasitics $corner

    # port delays against the clock ports
    # The constraints count each budget from the mean clock arrival at the registers, through a
    # -reference_pin on the register clock pin nearest that mean. That pin lies inside the block
    # and moves with every build, so the hand-off drops it and adds its arrival at this corner
    # to the delay instead: the late arrival where the reference launches data (input -max,
    # output -min) and the early one where it captures, as the timer takes the reference.
    set ::views_references {}
    foreach command {set_input_delay set_output_delay} {
      rename ::$command ::views_$command
      proc ::$command {args} [string map [list COMMAND $command] {
        set index [lsearch -exact $args -reference_pin]
        if {$index < 0} {
          return [::views_COMMAND {*}$args]
        }
        set pin [lindex $args [expr {$index + 1}]]
        set args [lreplace $args $index [expr {$index + 1}]]
        set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        dict set ::views_references $clock [list [get_full_name $pin] $early $late]
        set max [expr {"-max" in $args}]
        if {$max == ("-min" in $args)} {
          error "COMMAND with a reference pin needs exactly one of -max and -min"
        }
        if {"COMMAND" eq "set_input_delay"} {
          set shift [expr {$max ? $late : $early}]
        } else {
          set shift [expr {$max ? -$early : -$late}]
        }
        set delay [expr {[lindex $args end-1] + $shift}]
        return [::views_COMMAND {*}[lreplace $args end-1 end-1 [format %.4f $delay]]]
      }]
    }
    # The chip's own tree drives the clock ports, so they get no driving cell here, and the
    # insertion counts from the port as it does in the Liberty models.
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {
      set clock_ports [get_ports {clk apb_pclk}]
      set ports [lmap port [lindex $args end] {expr {$port in $clock_ports ? [continue] : $port}}]
      return [::views_set_driving_cell {*}[lreplace $args end end $ports]]
    }
    set failed [catch {read_mode_constraints $mode} message]
    foreach command {set_input_delay set_output_delay set_driving_cell} {
      rename ::$command {}
      rename ::views_$command ::$command
    }
    if {$failed} {
      error $message
    }
    read_parasitics $corner

    set header [list "generated by flow/views.tcl from constraints/pic_$mode.sdc on the $stage database, corner $corner; do not edit"]
    if {$stage eq "final"} {
      if {![dict size $::views_references]} {
        error "the constraints of $mode name no reference pin, so the budgets have no clock arrival"
      }
      lappend header "port delays count from the clock ports and include the block's clock insertion at this corner"
      dict for {clock reference} $::views_references {
        lassign $reference pin early late
        lappend header [format "%s insertion: mean register arrival %.3f ns, reference arrival %.3f ns early and %.3f ns late (%s)" \
          $clock [mean_clock_arrival $clock] $early $late $pin]
      }
    } else {
      lappend header "clocks are ideal, so port delays count from the clock edge at the port"
    }
    set name pic_${mode}_$corner
    write_sdc -no_timestamp $out/$name.sdc.tmp
    set file [open $out/$name.sdc.tmp]
    set text [read $file]
    close $file
    if {[string match *reference_pin* $text]} {
      error "$name.sdc still names a reference pin"
    }
    set file [open $out/$name.sdc.tmp w]
    foreach line $header {
      puts $file "# $line"
    }
    puts -nonewline $file $text
    close $file
    foreach line $header {
      puts $line
    }
    replace_file $out/$name.sdc.tmp $out/$name.sdc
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
