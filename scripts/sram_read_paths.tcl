# worst setup path from each SRAM's read data at the slow corner, with the read nets' length
# and load, on a final database and its slow-corner SPEF
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty -corner slow $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_db $build/pic_final.odb
read_spef -corner slow [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/13_final_slow.spef"}]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
puts [format "%-28s %9s %9s %9s %7s  %s" macro "slack ns" "net um" "load fF" buffers endpoint]
foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set pins [get_pins -quiet $inst/A_DOUT*]
  set path [lindex [find_timing_paths -path_delay max -through $pins -group_path_count 1] 0]
  set slack [sta::time_sta_ui [$path slack]]
  set endpoint [get_full_name [$path pin]]
  set longest 0.0
  set heaviest 0.0
  set buffered 0
  foreach iterm [[$block findInst $inst] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set box [$net getTermBBox]
    set length [expr {([$box dx] + [$box dy]) / 1000.0}]
    set longest [expr {max($longest, $length)}]
    set load [expr {[[sta::find_net [$net getName]] capacitance [sta::find_scene slow] max] * 1e15}]
    set heaviest [expr {max($heaviest, $load)}]
    foreach other [$net getITerms] {
      if {[string match sram_read_* [[$other getInst] getName]]} {
        incr buffered
      }
    }
  }
  puts [format "%-28s %9.3f %9.1f %9.2f %7d  %s" $inst $slack $longest $heaviest $buffered $endpoint]
}
