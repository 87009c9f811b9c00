set script [file normalize [info script]]
set repo [file dirname [file dirname $script]]
set build $::env(FLOW_BUILD)
set output [expr {[info exists ::env(TIMING_DIR)] ? $::env(TIMING_DIR) : "$build/timing"}]
file mkdir $output

# settings as flow.mk exports them, for a run outside make
set defaults [list \
  NUM_THREADS 4 \
  PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2 \
  SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
  SRAM_MACROS {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
  SDC_FUNC $repo/constraints/pic_func.sdc \
  MACRO_HALO_UM 12]
dict for {name value} $defaults {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

# SLACK_WIRE_RC (resistance and capacitance per um, as set_wire_rc takes them) adds a column
# for the tree database on placement estimates with that setting.
set stages {final fill groute cts placed}
if {[info exists ::env(SLACK_WIRE_RC)]} {
  lappend stages cts_rc
}
set count 20

# One session per database, since a session holds one design. Without SLACK_STAGE the script
# runs every stage in its own session and then compares them.
if {![info exists ::env(SLACK_STAGE)]} {
  foreach stage $stages {
    set ::env(SLACK_STAGE) $stage
    puts "slack_compare: $stage"
    if {[catch {exec openroad -exit -no_init -no_splash -threads $::env(NUM_THREADS) \
        -log $output/slack_$stage.log $script > /dev/null 2>@1} message]} {
      puts $message
      error "slack_compare: stage $stage failed, see $output/slack_$stage.log"
    }
  }
  unset ::env(SLACK_STAGE)

  # wire rc of the placement estimate
  set source [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $source]
  close $source
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> wire_res wire_cap]} {
    error "slack_compare: no set_wire_rc -signal in setRC.tcl"
  }
  set wire_res [expr {$wire_res * 1e3}]
  set wire_cap [expr {$wire_cap * 1e3}]
  set layer_rc {}
  foreach {match layer res cap} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
    dict set layer_rc $layer [list [expr {$res * 1e3}] [expr {$cap * 1e3}]]
  }

  set slacks {}
  set nets {}
  foreach stage $stages {
    set source [open $output/slack_$stage.txt]
    foreach line [split [read $source] \n] {
      switch [lindex $line 0] {
        end { dict set slacks [lindex $line 1] $stage [lrange $line 2 end] }
        net { dict set nets [lindex $line 1] $stage [lrange $line 2 end] }
      }
    }
    close $source
  }

  set report [open $output/slack_compare.txt w]
  proc show {line} {
    global report
    puts $line
    puts $report $line
  }

  # slack per endpoint
  show "setup slack at slow (ns), func constraints, the $count worst endpoints of the final database"
  set columns [lsearch -all -inline -not -exact {placed cts cts_rc groute fill final} [expr {"cts_rc" in $stages ? "" : "cts_rc"}]]
  show [format "%-58s[string repeat " %7s" [llength $columns]] %10s" endpoint {*}$columns groute-cts]
  set sums {}
  set endpoints [lsort -command {apply {{a b} {
    global slacks
    expr {[lindex [dict get $slacks $a final] 0] < [lindex [dict get $slacks $b final] 0] ? -1 : 1}
  }}} [dict keys $slacks]]
  foreach endpoint $endpoints {
    set row [format "%-58s" [string range $endpoint end-57 end]]
    foreach stage {placed cts cts_rc groute fill final} {
      set values($stage) ""
    }
    foreach stage $columns {
      if {[dict exists $slacks $endpoint $stage]} {
        set values($stage) [dict get $slacks $endpoint $stage]
        append row [format " %7.3f" [lindex $values($stage) 0]]
      } else {
        append row [format " %7s" -]
      }
    }
    if {$values(cts) ne "" && $values(groute) ne ""} {
      append row [format " %10.3f" [expr {[lindex $values(groute) 0] - [lindex $values(cts) 0]}]]
      foreach column {0 1 2 3 4} {
        dict lappend sums groute-cts,$column [expr {[lindex $values(groute) $column] - [lindex $values(cts) $column]}]
      }
      foreach column {0 1 2 3 4} {
        if {$values(fill) ne ""} {
          dict lappend sums fill-groute,$column [expr {[lindex $values(fill) $column] - [lindex $values(groute) $column]}]
        }
        if {$values(final) ne ""} {
          dict lappend sums final-cts,$column [expr {[lindex $values(final) $column] - [lindex $values(cts) $column]}]
        }
        if {$values(final) ne "" && $values(cts_rc) ne ""} {
          dict lappend sums final-cts_rc,$column [expr {[lindex $values(final) $column] - [lindex $values(cts_rc) $column]}]
        }
      }
    }
    show $row
  }

  proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
  }
  show ""
  show "mean change over the endpoints (ns): slack, data arrival, required, launch latency, capture latency"
  foreach step {groute-cts fill-groute final-cts final-cts_rc} {
    if {![dict exists $sums $step,0]} continue
    set row [format "%-12s" $step]
    foreach column {0 1 2 3 4} {
      append row [format " %7.3f" [mean [dict get $sums $step,$column]]]
    }
    append row [format "   slack change %.3f to %.3f" [tcl::mathfunc::min {*}[dict get $sums $step,0]] [tcl::mathfunc::max {*}[dict get $sums $step,0]]]
    show $row
  }

  # wire rc of the data-path nets
  # Each net's length is the placement estimate's (wire capacitance over the set_wire_rc value),
  # the global route's and the detailed route's. Extracted resistance and capacitance are the
  # fill database's, capacitance with the slow corner's scale.
  show ""
  show "data-path nets of those endpoints, as named at global route (lengths in um, C in fF, R in ohm)"
  show [format "%-34s %5s %7s %7s %7s %7s %7s %7s %7s %7s" net pins hpwl est_len grt_len drt_len est_C grt_C ext_C ext_R]
  set total {}
  foreach net [lsort [dict keys $nets]] {
    if {![dict exists $nets $net placed] || ![dict exists $nets $net groute] || ![dict exists $nets $net fill]} continue
    lassign [dict get $nets $net placed] pins hpwl placed_cap
    lassign [dict get $nets $net groute] pins hpwl groute_cap groute_length groute_layers
    lassign [dict get $nets $net fill] pins hpwl fill_cap fill_length fill_layers fill_res
    if {$fill_length <= 0 || $fill_res eq "-"} continue
    set placed_length [expr {$placed_cap / $wire_cap}]
    show [format "%-34s %5d %7.1f %7.1f %7.1f %7.1f %7.2f %7.2f %7.2f %7.1f" [string range $net end-33 end] $pins $hpwl \
      $placed_length $groute_length $fill_length $placed_cap $groute_cap $fill_cap $fill_res]
    set class [expr {$hpwl > 200 ? "long" : "short"}]
    foreach {key value} [list $class,length $fill_length $class,res $fill_res $class,cap $fill_cap \
        $class,placed_cap $placed_cap $class,groute_cap $groute_cap $class,groute_length $groute_length $class,hpwl $hpwl] {
      dict set total $key [expr {([dict exists $total $key] ? [dict get $total $key] : 0.0) + $value}]
    }
    dict incr total $class,nets
    foreach {key value} [list hpwl $hpwl placed_length $placed_length groute_length $groute_length fill_length $fill_length \
        placed_cap $placed_cap groute_cap $groute_cap fill_cap $fill_cap fill_res $fill_res] {
      dict set total $key [expr {([dict exists $total $key] ? [dict get $total $key] : 0.0) + $value}]
    }
    foreach {kind layers} [list groute $groute_layers fill $fill_layers] {
      foreach {layer length} $layers {
        dict set total $kind,$layer [expr {([dict exists $total $kind,$layer] ? [dict get $total $kind,$layer] : 0.0) + $length}]
      }
    }
    dict incr total nets
  }
  if {[dict exists $total nets]} {
    set nets_used [dict get $total nets]
    set hpwl [dict get $total hpwl]
    show ""
    show "sums over $nets_used nets"
    show [format "  length: hpwl %.0f, placement estimate %.0f (%.2f x hpwl), global route %.0f (%.2f x), detailed route %.0f (%.2f x) um" \
      $hpwl [dict get $total placed_length] [expr {[dict get $total placed_length] / $hpwl}] \
      [dict get $total groute_length] [expr {[dict get $total groute_length] / $hpwl}] \
      [dict get $total fill_length] [expr {[dict get $total fill_length] / $hpwl}]]
    show [format "  wire C: placement estimate %.1f, global route estimate %.1f, extracted (slow) %.1f fF" \
      [dict get $total placed_cap] [dict get $total groute_cap] [dict get $total fill_cap]]
    show [format "  C per um: set_wire_rc %.4f, global route estimate %.4f (per routed um), extracted %.4f (per routed um) fF/um" \
      $wire_cap [expr {[dict get $total groute_cap] / [dict get $total groute_length]}] \
      [expr {[dict get $total fill_cap] / [dict get $total fill_length]}]]
    set layer_res 0.0
    set layer_cap 0.0
    set layer_length 0.0
    foreach {layer} {Metal1 Metal2 Metal3 Metal4 Metal5} {
      if {![dict exists $total groute,$layer] || ![dict exists $layer_rc $layer]} continue
      set length [dict get $total groute,$layer]
      set layer_res [expr {$layer_res + $length * [lindex [dict get $layer_rc $layer] 0]}]
      set layer_cap [expr {$layer_cap + $length * [lindex [dict get $layer_rc $layer] 1]}]
      set layer_length [expr {$layer_length + $length}]
    }
    show [format "  R per um: set_wire_rc %.3f, set_layer_rc on the global route's layers %.3f, extracted %.3f ohm/um" \
      $wire_res [expr {$layer_res / $layer_length}] [expr {[dict get $total fill_res] / [dict get $total fill_length]}]]
    show [format "  C per um, set_layer_rc on the global route's layers: %.4f fF/um" [expr {$layer_cap / $layer_length}]]
    foreach class {short long} {
      if {![dict exists $total $class,nets]} continue
      show [format "  %s nets (%d, hpwl %s 200 um): hpwl %.0f, global route %.2f x, detailed route %.2f x hpwl; wire C placement %.1f, global route %.1f, extracted %.1f fF; extracted %.3f fF/um, %.3f ohm/um" \
        $class [dict get $total $class,nets] [expr {$class eq "long" ? "over" : "up to"}] [dict get $total $class,hpwl] \
        [expr {[dict get $total $class,groute_length] / [dict get $total $class,hpwl]}] [expr {[dict get $total $class,length] / [dict get $total $class,hpwl]}] \
        [dict get $total $class,placed_cap] [dict get $total $class,groute_cap] [dict get $total $class,cap] \
        [expr {[dict get $total $class,cap] / [dict get $total $class,length]}] [expr {[dict get $total $class,res] / [dict get $total $class,length]}]]
    }
    foreach kind {groute fill} {
      set row "  layer share, [expr {$kind eq "groute" ? "global route" : "detailed route"}]:"
      set sum 0.0
      foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        if {[dict exists $total $kind,$layer]} {
          set sum [expr {$sum + [dict get $total $kind,$layer]}]
        }
      }
      foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        if {[dict exists $total $kind,$layer]} {
          append row [format " %s %.0f%%" $layer [expr {100.0 * [dict get $total $kind,$layer] / $sum}]]
        }
      }
      show $row
    }
  }
  close $report
  exit
}

# one stage
set stage $::env(SLACK_STAGE)
source $repo/flow/load.tcl
read_checkpoint [dict get {placed 7_placed cts 8_cts cts_rc 8_cts groute 9_groute fill 11_fill final pic_final} $stage]
set block [ord::get_db_block]
set scene [sta::find_scene default]

# parasitics and constraints
# Every stage is timed with the functional constraints as final.tcl reads them, so that
# scan_en is held and only the parasitics differ between the columns.
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
switch $stage {
  placed - cts - cts_rc {
    read_constraints $::env(SDC_FUNC)
    set_parasitic_estimates
    if {$stage eq "cts_rc"} {
      lassign $::env(SLACK_WIRE_RC) resistance capacitance
      set_wire_rc -signal -resistance $resistance -capacitance $capacitance
    }
    estimate_parasitics -placement
  }
  groute {
    read_constraints $::env(SDC_FUNC)
    set_parasitic_estimates
    estimate_parasitics -global_routing
  }
  fill {
    # nominal extraction, scaled for the slow corner as eco.tcl does
    set source [open $build/11_fill.spef]
    set text [read $source]
    close $source
    set spef $output/11_fill_slow.spef
    set target [open $spef w]
    puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT 1.12 PF"]
    close $target
    unset text
    read_spef $spef
    read_constraints $::env(SDC_FUNC)
  }
  final {
    set spef $build/13_final_slow.spef
    read_spef $spef
    read_constraints $::env(SDC_FUNC)
  }
}

# endpoints
set endpoint_file $output/slack_endpoints.txt
if {$stage eq "final"} {
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set endpoints {}
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    lappend endpoints [get_full_name [$end pin]]
  }
  set target [open $endpoint_file w]
  puts $target [join $endpoints \n]
  close $target
} else {
  set source [open $endpoint_file]
  set endpoints [split [string trim [read $source]] \n]
  close $source
}

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

proc hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

set result [open $output/slack_$stage.txt w]
set path_nets {}
foreach endpoint $endpoints {
  set pin [sta::find_pin $endpoint]
  if {$pin eq "NULL" || $pin eq ""} continue
  set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} continue
  set end [lindex $ends 0]
  set launch 0.0
  foreach path_pin [[$end path] pins] {
    if {[sta::is_clock $path_pin]} {
      set launch [[sta::vertex_worst_arrival_path [lindex [$path_pin vertices] 0] max] arrival]
      break
    }
  }
  set capture [$end target_clk_delay]
  puts $result [list end $endpoint [ns [$end slack]] [ns [$end data_arrival_time]] [ns [$end data_required_time]] \
    [ns $launch] [ns $capture]]

  # data path, from the endpoint back to the launching clock pin
  foreach path_pin [[$end path] pins] {
    if {[sta::is_clock $path_pin]} break
    set net [get_nets -quiet -of_objects $path_pin]
    if {[llength $net] == 1 && $net ne "NULL"} {
      dict set path_nets [get_full_name $net] 1
    }
  }
}

# data-path nets: pins, hpwl, wire capacitance, then routed length and layers where routed
set routed {}
switch $stage {
  groute { set route_flag -global_route }
  fill - final { set route_flag -detailed_route }
  default { set route_flag "" }
}
if {$route_flag ne "" && [dict size $path_nets]} {
  set length_file $output/slack_${stage}_lengths.csv
  file delete $length_file
  report_wire_length -net [dict keys $path_nets] $route_flag -verbose -file $length_file
  set source [open $length_file]
  gets $source header
  set layers [lrange $header 5 end]
  while {[gets $source line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 3} continue
    set name [string map {\\ ""} [lindex $fields 1]]
    set split_layers {}
    foreach layer $layers value [lrange $fields 5 end] {
      if {$value ne "" && $value > 0} {
        lappend split_layers [string map {_wl ""} $layer] $value
      }
    }
    dict set routed $name [list [lindex $fields 2] $split_layers]
  }
  close $source
}

# extracted resistance, the sum of each net's segments in the SPEF
set resistance {}
if {[info exists spef]} {
  set wanted {}
  foreach net [dict keys $path_nets] {
    dict set wanted $net 1
  }
  set names {}
  set source [open $spef]
  set current ""
  while {[gets $source line] >= 0} {
    if {[string index $line 0] eq "*"} {
      if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        set name [string map {\\ ""} $name]
        if {[dict exists $wanted $name]} {
          dict set names *$index $name
        }
        continue
      }
      if {[regexp {^\*D_NET (\S+)} $line -> index]} {
        set current [expr {[dict exists $names $index] ? [dict get $names $index] : ""}]
        set in_res 0
        if {$current ne ""} {
          dict set resistance $current 0.0
        }
        continue
      }
      if {$current ne ""} {
        if {$line eq "*RES"} {
          set in_res 1
        } elseif {$line eq "*END"} {
          set current ""
        }
      }
      continue
    }
    if {$current ne "" && $in_res && [llength $line] >= 4} {
      dict set resistance $current [expr {[dict get $resistance $current] + [lindex $line 3]}]
    }
  }
  close $source
}

foreach name [dict keys $path_nets] {
  set net [$block findNet $name]
  set sta_net [sta::find_net $name]
  if {$net eq "NULL" || $sta_net eq "NULL"} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
  set row [list net $name $pins [format %.2f [hpwl $net]] [format %.3f $wire]]
  if {[dict exists $routed $name]} {
    lappend row {*}[dict get $routed $name]
  } elseif {$route_flag ne ""} {
    lappend row 0 {}
  }
  if {[info exists spef]} {
    lappend row [expr {[dict exists $resistance $name] ? [format %.2f [dict get $resistance $name]] : "-"}]
  }
  puts $result $row
}
close $result
puts "slack_compare: $stage done, [llength $endpoints] endpoints, [dict size $path_nets] nets"
