set script [file normalize [info script]]
set repo [file dirname [file dirname $script]]
set build $::env(FLOW_BUILD)
set output [expr {[info exists ::env(TREE_DIR)] ? $::env(TREE_DIR) : "$build/tree"}]
file mkdir $output
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 2}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "pic_final"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "13_final"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set sram_dir [expr {[info exists ::env(SRAM_DIR)] ? $::env(SRAM_DIR) : "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram"}]
set sram_macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) :
  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}}]

# One session per corner. Without CORNER the script runs the corners in CORNERS one after the
# other and then prints the tables.
if {![info exists ::env(CORNER)]} {
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
  foreach corner $corners {
    set ::env(CORNER) $corner
    set log $output/${database}_$corner.log
    if {[catch {exec openroad -exit -no_init -no_splash -threads $threads -log $log $script > /dev/null 2>@1} message]} {
      puts $message
      error "clock_tree_report: $database $corner failed, see $log"
    }
  }
  unset ::env(CORNER)
  exec python3 $repo/scripts/clock_tree_report.py --dir $output --database $database --corners [join $corners ,] >@ stdout 2>@ stderr
  exit
}

set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set_thread_count $threads
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $sram_macros {
  read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}
read_db $build/$database.odb

# a database before routing takes the flow's own placement estimates
if {$parasitics eq "placement"} {
  set ::env(FLOW_BUILD) $build
  set ::env(PLATFORM_DIR) $platform
  set ::env(NUM_THREADS) $threads
  source $repo/flow/load.tcl
  set_parasitic_estimates
  estimate_parasitics -placement
} else {
  read_spef $build/${parasitics}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $repo/constraints/pic_func.sdc

# Clock nets toggle on every cycle ahead of the gates whatever the activity, so the clock's own
# activity is exact there. Behind the gates only the run's activity is meaningful.
set activity none
if {[info exists ::env(ACTIVITY)] && $corner eq "slow"} {
  if {![file isfile $::env(ACTIVITY)]} {
    error "clock_tree_report: no activity file $::env(ACTIVITY)"
  }
  read_saif -scope dut $::env(ACTIVITY)
  report_activity_annotation
  set activity $::env(ACTIVITY)
}
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc arrival {iterm} {
  set value [get_property [sta_pin $iterm] arrival_max_rise]
  return [expr {$value eq "" ? "-" : [format %.4f $value]}]
}

proc center {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# half-perimeter of a net's pins, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock network
# Every buffer, inverter and clock gate reached from a clock port is a node, and every other
# pin on a clock net is a sink. Nodes carry their input and output arrival, the load of their
# output net split into pin and wire capacitance, and their power.
set nodes [open $output/${database}_${corner}_nodes.tsv w]
set sinks [open $output/${database}_${corner}_sinks.tsv w]
puts $nodes "name\tmaster\tclock\tparent\tx\ty\tin_arrival\tout_arrival\tfanout\tpin_cap\twire_cap\tspan\tinput_cap\tinternal\tswitching\tleakage\tnet"
puts $sinks "name\tmaster\tpin\tclock\tparent\tx\ty\tarrival"
set node_count 0
set sink_count 0
set resizable {}
set clock_pins {}
foreach port {clk apb_pclk} {
  set queue [list [list [[$block findBTerm $port] getNet] $port 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parent gated
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      lassign [center $iterm] x y
      set tree [expr {([regexp {^sg13g2_(buf|inv)_} $master] && $pin eq "A") || ([regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK")}]
      if {!$tree} {
        if {$port eq "clk" && [regexp {^sg13g2_s?dfr} $master]} {
          lappend clock_pins [sta_pin $iterm]
        }
        puts $sinks [join [list [$inst getName] $master $pin $port $parent [format %.1f $x] [format %.1f $y] [arrival $iterm]] \t]
        incr sink_count
        continue
      }
      set out [output_of $inst]
      set out_net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
      set pin_cap 0
      set wire_cap 0
      set fanout 0
      set span 0
      set out_arrival -
      if {$out_net ne "NULL"} {
        set sta_net [sta::Pin_net [sta_pin $out]]
        set pin_cap [$sta_net pin_capacitance $scene max]
        set wire_cap [$sta_net wire_capacitance $scene max]
        set fanout [expr {[llength [$out_net getITerms]] - 1}]
        set span [format %.1f [net_span $out_net]]
        set out_arrival [arrival $out]
        set gate [regexp {^sg13g2_s?lgcp_} $master]
        lappend queue [list $out_net [$inst getName] [expr {$gated || $gate}]]
        if {$port eq "clk" && !$gated && !$gate && $master in {sg13g2_buf_8 sg13g2_buf_16}
            && ![string match sram_clock_* [$inst getName]]} {
          lappend resizable [$inst getName]
        }
      }
      set input_cap [[[sta_pin $iterm] liberty_port] capacitance $scene max]
      lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] internal switching leakage
      puts $nodes [join [list [$inst getName] $master $port $parent [format %.1f $x] [format %.1f $y] \
        [arrival $iterm] $out_arrival $fanout $pin_cap $wire_cap $span $input_cap $internal $switching $leakage \
        [expr {$out_net eq "NULL" ? "-" : [$out_net getName]}]] \t]
      incr node_count
    }
  }
}
close $nodes
close $sinks
puts "clock_tree_report: $corner, $node_count nodes, $sink_count sinks, activity $activity"

# registers on clocked ports, as the ECO finds them
proc port_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^sg13g2_s?dfr} [$master getName]]}]
}
proc port_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^sg13g2_(s?dfr|slgcp|lgcp|dll)} [$master getName]]}]
}
set registers [open $output/${database}_${corner}_ports.tsv w]
puts $registers "register\tport\tdirection"
set skipped {clk apb_pclk rst_n apb_presetn test_mode scan_en}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {$name in $skipped || [$port getNet] eq "NULL"} continue
  set input [expr {[$port getIoType] eq "INPUT"}]
  set queue [list [$port getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[port_register $inst]} {
        if {$input && [[$iterm getMTerm] getName] ni {D SCD}} continue
        puts $registers [join [list [$inst getName] $name [expr {$input ? "input" : "output"}]] \t]
      } elseif {[port_logic $inst]} {
        foreach next [$inst getITerms] {
          set next_net [$next getNet]
          if {$next_net eq "NULL" || [$next_net isSpecial]} continue
          if {$input ? [$next isOutputSignal] : [$next isInputSignal]} {
            lappend queue $next_net
          }
        }
      }
    }
  }
}
close $registers

# clock power of the whole design, for the sum check
set totals [open $output/${database}_${corner}_power.txt w]
puts $totals "activity $activity"
puts $totals [sta::design_power $scene]
close $totals

# what-if sizing
# With RESIZE set, every sg13g2_buf_8 and buf_16 on clk ahead of the gates, the SRAM taps
# apart, takes that cell on the same routing, and the clock power and register arrivals are
# measured again. The extracted wires stay as they are.
proc sizing_line {label} {
  global scene clock_pins resizable
  set arrivals [lmap pin $clock_pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set slew 0
  foreach name $resizable {
    set slew [expr {max($slew, [get_property [sta::find_pin $name/X] slew_max])}]
  }
  return [format "%s: clock group %.3f mW, clk registers %.3f to %.3f ns, mean %.3f, worst slew at the cells %.3f ns" \
    $label [expr {1e3 * [lindex [sta::design_power $scene] 15]}] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] $mean $slew]
}

if {[info exists ::env(RESIZE)]} {
  set pattern [expr {[info exists ::env(RESIZE_NAMES)] ? $::env(RESIZE_NAMES) : "*"}]
  set resizable [lsearch -all -inline -glob $resizable $pattern]
  set sizing [open $output/${database}_${corner}_resize.txt w]
  puts $sizing [sizing_line "as built"]
  set cell [get_lib_cells */$::env(RESIZE)]
  foreach name $resizable {
    replace_cell [get_cells $name] $cell
  }
  puts $sizing [sizing_line "[llength $resizable] cells matching $pattern as $::env(RESIZE)"]
  close $sizing
}
