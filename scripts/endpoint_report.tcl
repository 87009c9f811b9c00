set script [file normalize [info script]]
set repo [file dirname [file dirname $script]]
set build $::env(FLOW_BUILD)
set output [expr {[info exists ::env(TIMING_DIR)] ? $::env(TIMING_DIR) : "$build/timing"}]
file mkdir $output
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set sram_dir [expr {[info exists ::env(SRAM_DIR)] ? $::env(SRAM_DIR) : "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram"}]
set sram_macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) :
  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}}]

# One corner and one mode per session, as sign-off loads them. Without CORNER and MODE the
# script runs the four sessions and prints their tables.
if {![info exists ::env(CORNER)] || ![info exists ::env(MODE)]} {
  set report [open $output/endpoint_report.txt w]
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set ::env(CORNER) $corner
      set ::env(MODE) $mode
      if {[catch {exec openroad -exit -no_init -no_splash -threads $threads \
          -log $output/endpoint_${mode}_$corner.log $script > /dev/null 2>@1} message]} {
        puts $message
        error "endpoint_report: $mode $corner failed, see $output/endpoint_${mode}_$corner.log"
      }
      set source [open $output/endpoint_${mode}_$corner.txt]
      set text [read $source]
      close $source
      puts -nonewline $text
      puts -nonewline $report $text
    }
  }
  close $report
  exit
}

set corner $::env(CORNER)
set mode $::env(MODE)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set_thread_count $threads
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $sram_macros {
  read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}
read_db $build/pic_final.odb
read_spef $build/13_final_$corner.spef
set ::clock_tree_built 1
read_sdc [dict get [list func $repo/constraints/pic_func.sdc shift $repo/constraints/pic_shift.sdc] $mode]

set result [open $output/endpoint_${mode}_$corner.txt w]
proc show {line} {
  global result
  puts $result $line
}
proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
if {[llength $macros] != 7} {
  error "endpoint_report: expected 7 macros, found [llength $macros]"
}

show ""
show "== $mode, $corner corner, pic_final with 13_final_$corner.spef"
show [format "worst setup %.3f ns (total %.3f), worst hold %.3f ns (total %.3f)" \
  [ns [sta::worst_slack_cmd max]] [ns [sta::total_negative_slack_cmd max]] \
  [ns [sta::worst_slack_cmd min]] [ns [sta::total_negative_slack_cmd min]]]

# setup
if {$corner eq "slow"} {
  show "setup, 10 worst endpoints"
  set ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 9] {
    show [format "  %8.3f  %s" [ns [$end slack]] [get_full_name [$end pin]]]
  }
}

# hold at the SRAM inputs
show "hold at SRAM inputs, worst 3 per macro (pins under 0.1 ns)"
set sram_pins {}
foreach macro $macros {
  set pins {}
  foreach pin [get_pins -quiet $macro/*] {
    if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
    lappend pins $pin
    dict set sram_pins [get_full_name $pin] 1
  }
  set ends [find_timing_paths -path_delay min -to $pins -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  set close 0
  foreach end $ends {
    if {[ns [$end slack]] < 0.1} {
      incr close
    }
  }
  set row [format "  %-34s %4d" $macro $close]
  foreach end [lrange $ends 0 2] {
    set pin [get_full_name [$end pin]]
    append row [format "  %-9s %6.3f" [string range $pin [expr {[string last / $pin] + 1}] end] [ns [$end slack]]]
  }
  show $row
}

# hold elsewhere
show "hold, 10 worst endpoints that are no SRAM input"
set ends [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
set shown 0
foreach end $ends {
  set pin [get_full_name [$end pin]]
  if {[dict exists $sram_pins $pin]} continue
  show [format "  %8.3f  %s" [ns [$end slack]] $pin]
  if {[incr shown] == 10} break
}

# early sram branch
# Latest rising arrival, over the same register set as the tree stage measures (sg13g2 flops
# with reset on clk), so the offset compares with its 1.0 ns target.
proc late_arrival {pin clock} {
  set arrival {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ \\S+ \\S+ $clock \\^" [$path tag]]} {
      set time [ns [$path arrival]]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  return $arrival
}

if {$mode eq "func"} {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || ![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} continue
    set arrival [late_arrival $pin clk]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  show [format "SRAM clock against the registers (late rising arrival, %d registers at %.3f ns mean, %.3f to %.3f)" \
    [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  set offsets {}
  foreach macro $macros {
    set arrival [late_arrival [sta::find_pin $macro/A_CLK] clk]
    lappend offsets [expr {$mean - $arrival}]
    show [format "  %-34s A_CLK %6.3f ns  offset %6.3f ns" $macro $arrival [expr {$mean - $arrival}]]
  }
  show [format "  offset mean %.3f ns, %.3f to %.3f" [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
close $result
