# delay of the buffer chain at the apb_pclk root, and what shift-mode hold between the two
# clocks would read without it, at one corner of a final database
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_$sram_corner.lib
}
read_verilog $build/pic_final.v
link_design pic_top
read_spef $build/13_final_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)

set length 0
while {[llength [get_cells -quiet apb_clock_delay_$length]]} {
  incr length
}
if {!$length} {
  error "no apb_clock_delay buffers in $build/pic_final.v"
}
# the chain's head is the buffer on the port's net, whatever its number
set inputs {}
set outputs {}
for {set index 0} {$index < $length} {incr index} {
  lappend inputs [get_property [get_pins apb_clock_delay_$index/A] arrival_max_rise]
  lappend outputs [get_property [get_pins apb_clock_delay_$index/X] arrival_max_rise]
}
set delay [expr {[tcl::mathfunc::max {*}$outputs] - [tcl::mathfunc::min {*}$inputs]}]
puts [format "%s: %d buffers at the apb_pclk root delay the tree by %.3f ns" $corner $length $delay]

# Without the chain every apb_pclk register is clocked earlier by its delay, so hold from
# apb_pclk to clk loses it and hold from clk to apb_pclk gains it.
foreach {from to sign} {apb_pclk clk -1 clk apb_pclk 1} {
  set ends [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst {}
  set failing 0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    set without [expr {$slack + $sign * $delay}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$without < 0} {
      incr failing
    }
  }
  puts [format "%s: shift hold %s to %s, %d endpoints, worst %.3f ns, %d under 0 without the chain (worst %.3f ns)" \
    $corner $from $to [llength $ends] $worst $failing [expr {$worst + $sign * $delay}]]
}
