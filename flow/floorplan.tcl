source $::env(FLOW_DIR)/load.tcl

read_libraries
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_verilog $build/1_synth.v
link_design pic_top
read_flow_constraints

set block [ord::get_db_block]

# tie groups
# Synthesis leaves one tie cell for each constant. Split each into cells of at most eight
# pins, taken in name order so that the bits of one register share a cell.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
  set output [[$inst getMaster] findMTerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
  set net [[$inst findITerm [$output getName]] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
    }
  }
  set loads [lsort -dictionary -index 0 $loads]
  puts "ties: $master drives [llength $loads] pins on [expr {([llength $loads] + 7) / 8}] cells"
  for {set first 8} {$first < [llength $loads]} {incr first 8} {
    set group [expr {$first / 8}]
    set tie [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$group]
    set group_net [odb::dbNet_create $block [$net getName]_$group]
    [$tie findITerm [$output getName]] connect $group_net
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $group_net
    }
  }
}

# outline
# The die is fixed with the frozen netlist, and the core is inset from it by the margin, on
# whole sites and rows. Starting utilization is then a result: synthesized cell area and macro
# area over the core area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site {}
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite CoreSite]] ne "NULL"} {
    set site $found
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set die_width $::env(DIE_WIDTH_UM)
set die_height $::env(DIE_HEIGHT_UM)
set margin_x [expr {ceil($::env(CORE_MARGIN_UM) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN_UM) / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height + 1e-6) * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area $utilization]

# tracks
# The platform's tracks are kept on the top metals. Metal1 to Metal5 are made again on the
# cells' grid (0.48 um across, 0.42 um up), since the platform's tracks miss it and slow routing.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
source $platform/make_tracks.tcl
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] in $signal_layers} {
    odb::dbTrackGrid_destroy $grid
  }
}
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# macro rows
# Both rows sit flush with the long core edges with their pin edges facing the middle band.
# The north row leaves a gap east of u_ring0_odd for the sample pins.
set core [core_box]
set left [um [$core xMin]]
set top [um [$core yMax]]
set bottom [um [$core yMin]]
set spacing $::env(MACRO_SPACING_UM)
set pin_gap $::env(SAMPLE_GAP_UM)

set x $left
foreach name {u_ring0_even u_ring0_odd u_context} {
  set inst [find_macro $name]
  set height [um [[$inst getMaster] getHeight]]
  if {$name eq "u_context"} {
    set x [expr {$x - $spacing + $pin_gap}]
  }
  place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height}]] -orientation R0
  set x [expr {[um [[$inst getBBox] xMax]] + $spacing}]
}

set x $left
foreach name {u_ring1_even u_ring1_odd u_decisions u_fingers} {
  set inst [find_macro $name]
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation MX
  set x [expr {[um [[$inst getBBox] xMax]] + $spacing}]
}

# halo
# Rows within the halo are cut, so that the pin edges keep a strip for pin escape and the
# capture registers are placed just beyond it.
set halo $::env(MACRO_HALO_UM)
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
constrain_pins
place_pins -hor_layers Metal3 -ver_layers Metal2

foreach inst [macros] {
  $inst setPlacementStatus FIRM
}
check_macros

# floorplan facts
set report [open $build/2_floorplan.json w]
puts $report "{"
puts $report [format {  "core_um": [%.3f, %.3f, %.3f, %.3f],} [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set die [$block getDieArea]
puts $report [format {  "die_um": [%.3f, %.3f, %.3f, %.3f],} [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
puts $report [format {  "cell_area_um2": %.1f,} $cell_area]
puts $report [format {  "macro_area_um2": %.1f,} $macro_area]
puts $report [format {  "utilization_pct": %.2f,} $utilization]
puts $report [format {  "halo_um": %.2f} $halo]
puts $report "}"
close $report

write_checkpoint 2_floorplan
