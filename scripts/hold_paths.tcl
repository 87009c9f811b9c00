set repo [file dirname [file dirname [file normalize [info script]]]]
foreach {name value} [list \
    PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2 \
    SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
    SRAM_MACROS {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
    SDC_FUNC $repo/constraints/pic_func.sdc \
    NUM_THREADS 2] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source $repo/flow/load.tcl

# STAGE 8_cts is timed as the tree stage's hold repair saw it, both corners on placement
# estimates. pic_final is timed at one corner with its extracted parasitics.
set stage $::env(STAGE)
set corner $::env(CORNER)
set mode $::env(MODE)
set output $::env(HOLD_DIR)
set tag ${stage}_${mode}_$corner
file mkdir $output

set corners [expr {$stage eq "8_cts" ? {slow fast} : [list $corner]}]
define_corners {*}$corners
foreach name $corners {
  set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $name]
  set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $name]
  read_liberty -corner $name $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $::env(SRAM_MACROS) {
    read_liberty -corner $name $::env(SRAM_DIR)/lib/${macro}_$sram_corner.lib
  }
}
read_db $build/$stage.odb
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_flow_constraints
} else {
  read_constraints $repo/constraints/pic_shift.sdc
}
if {$stage eq "8_cts"} {
  set_parasitic_estimates
  estimate_parasitics -placement
} else {
  read_spef -corner $corner $build/13_final_$corner.spef
}

proc ns {value} {
  return [format %.4f [sta::time_sta_ui $value]]
}
set block [ord::get_db_block]

# HOLD_REMOVE=1 takes the tree stage's database back to the state its hold repair started
# from. It must run before any path query with -through, because remove_buffers leaves alone
# the buffers whose pins such a query has named.
set bare [expr {[info exists ::env(HOLD_REMOVE)] && $::env(HOLD_REMOVE)}]
if {$bare} {
  if {$stage ne "8_cts"} {
    error "hold_paths: HOLD_REMOVE applies to 8_cts only"
  }
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    error "hold_paths: no hold cells in $stage"
  }
  remove_buffers {*}$names
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      error "hold_paths: [$inst getName] left after remove_buffers"
    }
  }
  estimate_parasitics -placement
  append tag _bare
  sta::worst_slack_cmd max
  foreach name {slow fast} {
    set line [format "hold_paths: %s, %d hold cells removed, worst hold %s ns, endpoints under" $name \
      [llength $names] [ns [sta::worst_slack_scene [sta::find_scene $name] min]]]
    foreach margin {0 0.05 0.1} {
      append line " $margin ns: [llength [find_timing_paths -path_delay min -corner $name -slack_max $margin \
        -group_path_count 200000 -endpoint_path_count 1]]"
    }
    puts $line
  }
  puts "hold_paths: either corner, endpoints under 0.1 ns: [llength [find_timing_paths -path_delay min \
    -slack_max 0.1 -group_path_count 200000 -endpoint_path_count 1]]"
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# path fields: endpoint, launch pin, slack, arrival, required, library hold, capture clock
# (late, before pessimism removal), hold cells on the path
proc path_fields {end} {
  set path [$end path]
  set cells {}
  foreach pin [$path pins] {
    if {[regexp {^(hold\d+)/X$} [get_full_name $pin] -> cell]} {
      lappend cells $cell
    }
  }
  return [list [get_full_name [$end pin]] [get_full_name [[$path start_path] pin]] [ns [$end slack]] \
    [ns [$end data_arrival_time]] [ns [$end data_required_time]] [ns [$end margin]] \
    [ns [$end target_clk_delay]] [expr {[llength $cells] ? [join $cells ,] : "-"}]]
}

# every hold endpoint with its worst path
sta::worst_slack_cmd max
set report [open $output/endpoints_$tag.tsv w]
set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 200000 -endpoint_path_count 1]
set traced {}
foreach end $ends {
  set fields [path_fields $end]
  puts $report [join $fields \t]
  if {[lindex $fields end] ne "-"} {
    foreach cell [split [lindex $fields end] ,] {
      dict set traced $cell 1
    }
  }
}
close $report
puts "hold_paths: [llength $ends] endpoints in $output/endpoints_$tag.tsv"

# hold cells
# The pins that a cell delays are found as the cell breakdown finds them, through any buffer
# or delay cell. A cell that lies on no endpoint's worst path gets the worst hold path
# through its output.
if {!$bare} {
  set hold_cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend hold_cells $inst
    }
  }
  set report [open $output/cells_$tag.tsv w]
  foreach cell $hold_cells {
    set pins {}
    set queue [list $cell]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      foreach out [$current getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach iterm [[$out getNet] getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
            lappend queue $load
          } elseif {[[$load getMaster] isBlock]} {
            dict set pins "SRAM input" 1
          } else {
            dict set pins [[$iterm getMTerm] getName] 1
          }
        }
      }
    }
    set name [$cell getName]
    set fields {}
    if {![dict exists $traced $name]} {
      set worst {}
      foreach end [find_timing_paths -path_delay min -through [get_pins $name/X] -corner $corner \
          -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
          set worst $end
        }
      }
      set fields [expr {$worst eq "" ? [lrepeat 8 -] : [path_fields $worst]}]
    }
    puts $report [join [list $name [join [lsort [dict keys $pins]] ,] {*}$fields] \t]
  }
  close $report
  puts "hold_paths: [llength $hold_cells] hold cells, [dict size $traced] on an endpoint's worst path"
}

# clock branch of every register: its leaf buffer, the clock gate above that (or the root),
# its clock port, and its early and late rising clock arrival
proc clock_arrival {pin corner min_max} {
  set best {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ \\S+ \\^" [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$best eq "" || ($min_max eq "min" ? $time < $best : $time > $best)} {
        set best $time
      }
    }
  }
  $paths finish
  return [expr {$best eq "" ? "-" : [format %.4f $best]}]
}

set report [open $output/registers_$tag.tsv w]
foreach inst [$block getInsts] {
  set clock_pin NULL
  foreach pin_name {CLK GATE_N GATE A_CLK} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set clock_pin $iterm
      break
    }
  }
  if {$clock_pin eq "NULL"} continue
  set net [$clock_pin getNet]
  set leaf [driver_inst $net]
  set leaf [expr {$leaf eq "NULL" ? "-" : [$leaf getName]}]
  set branch "-"
  set clock "-"
  while {1} {
    set source [driver_inst $net]
    if {$source eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        set clock [[lindex $ports 0] getName]
      }
      break
    }
    set master [[$source getMaster] getName]
    if {[regexp {lgcp} $master]} {
      if {$branch eq "-"} {
        set branch [$source getName]
      }
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  if {$branch eq "-"} {
    set branch root:$clock
  }
  set pin [sta::find_pin [$inst getName]/[[$clock_pin getMTerm] getName]]
  lassign [$inst getLocation] x y
  puts $report [join [list [$inst getName] [[$inst getMaster] getName] [[$clock_pin getMTerm] getName] $leaf $branch $clock \
    [clock_arrival $pin $corner min] [clock_arrival $pin $corner max] [um $x] [um $y]] \t]
}
close $report
puts "hold_paths: $tag written to $output"
