set block [ord::get_db_block]
set db [ord::get_db]

# plan
set plan {}
set table [open $::env(FLOW_DIR)/spares.csv]
while {[gets $table line] >= 0} {
  if {[string match #* $line]} continue
  set fields [split $line ,]
  if {[lindex $fields 0] eq "cell"} {
    set region_field [lsearch -exact $fields region]
    continue
  }
  dict set plan [lindex $fields 0] [lindex $fields $region_field]
}
close $table

# regions and places
# The core is cut into three regions along x, and each holds the whole plan. Half of a region's
# gates and all its flip-flops stand beside the control logic that lies in it, the rest in
# clusters on a 3 by 2 grid over the band between the macro rows.
set core [core_box]
set region_width [expr {[$core dx] / 3}]
set halo [expr {round($::env(MACRO_HALO_UM) * [$block getDbUnitsPerMicron])}]
set band_low [$core yMin]
set band_high [$core yMax]
foreach macro [macros] {
  set box [$macro getBBox]
  if {[$box yMin] == [$core yMin]} {
    set band_low [expr {max($band_low, [$box yMax] + $halo)}]
  } else {
    set band_high [expr {min($band_high, [$box yMin] - $halo)}]
  }
}

set control {
  queue {^u_out\.}
  sequencer {^u_seq\.}
  apb {^u_apb\.}
  ring {^u_ring\.(head|tail|done|lane_stage|lane_ant_stage|lane_odd_stage|rmw_stage|rmw_odd_stage|read_pin|u_ring\d_(even|odd)\.(en|we))}
  canceller {^u_cancel\.(engine_|dec_stage|lane_stage|slot_stage|done_sent|g_engine\\\[\d\\\]\.(state|stage_valid|read_|dec_asked|dec_got|last_loaded|low_ready))}
}
set anchors [dict create]
dict for {name pattern} $control {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  if {!$count} {
    error "spares: no cell of the $name logic matches $pattern"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set region [expr {min(2, ($x - [$core xMin]) / $region_width)}]
  dict lappend anchors $region [list $name $x $y]
}

# The region's gates are interleaved by kind, so that every cluster gets a share of each.
set items {}
dict for {cell count} $plan {
  if {$cell eq "sg13g2_sdfrbpq_1"} continue
  for {set index 0} {$index < $count} {incr index} {
    lappend items [list [expr {($index + 0.5) / $count}] $cell]
  }
}
set gates [lmap item [lsort -real -index 0 $items] {lindex $item 1}]

set clusters {}
for {set region 0} {$region < 3} {incr region} {
  set x0 [expr {[$core xMin] + $region * $region_width}]
  set near {}
  if {[dict exists $anchors $region]} {
    set near [dict get $anchors $region]
  }
  set places {}
  foreach anchor $near {
    lappend places [list {*}$anchor {} {}]
  }
  foreach level {0.25 0.75} {
    foreach column {0.1667 0.5 0.8333} {
      lappend places [list spread [expr {round($x0 + $column * $region_width)}] \
        [expr {round($band_low + $level * ($band_high - $band_low))}] {} {}]
    }
  }

  set split [expr {[llength $near] ? [llength $gates] / 2 : 0}]
  set index 0
  foreach cell $gates {
    if {$index < $split} {
      set place [expr {$index % [llength $near]}]
    } else {
      set place [expr {[llength $near] + ($index - $split) % 6}]
    }
    lset places $place 3 [concat [lindex $places $place 3] $cell]
    incr index
  }

  set flops [expr {[llength $near] ? [llength $near] : 6}]
  for {set index 0} {$index < [dict get $plan sg13g2_sdfrbpq_1]} {incr index} {
    set place [expr {$index % $flops}]
    lset places $place 4 [concat [lindex $places $place 4] sg13g2_sdfrbpq_1]
  }
  foreach place $places {
    lappend clusters [list $region {*}$place]
  }
}

# cells and ties
# Every input is tied, RESET_B high and all others low, eight pins to a tie cell within the
# cluster. The gates and ties are dont_touch. The flip-flops hang on the clk port's own net, so
# the tree builder takes them as sinks of the ungated subtree, and they are left free of
# dont_touch because the tree builder cannot move the clock pin of a dont_touch cell.
set clock_net [[$block findBTerm clk] getNet]
set tie_pins {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

proc spare_tie {name kind pins} {
  global block db tie_pins sequence spare_ties
  set tie [odb::dbInst_create $block [$db findMaster $kind] $name]
  set net [odb::dbNet_create $block $name]
  [$tie findITerm [dict get $tie_pins $kind]] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  lappend sequence $tie
  lappend spare_ties $tie $net
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set cluster_number 0
set spare_cells {}
set spare_ties {}
foreach cluster $clusters {
  lassign $cluster region name x y gates flops
  incr cluster_number
  set prefix spare_r[expr {$region + 1}]c$cluster_number
  set sequence {}
  set pending [dict create sg13g2_tielo {} sg13g2_tiehi {}]
  set ties 0
  set number 0
  foreach cell [concat $flops $gates] {
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_[incr number]]
    lappend sequence $inst
    lappend spare_cells $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
        continue
      }
      set kind [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      dict lappend pending $kind $iterm
      if {[llength [dict get $pending $kind]] == 8} {
        spare_tie ${prefix}_tie[incr ties] $kind [dict get $pending $kind]
        dict set pending $kind {}
      }
    }
  }
  dict for {kind pins} $pending {
    if {[llength $pins]} {
      spare_tie ${prefix}_tie[incr ties] $kind $pins
    }
  }

  # The cluster is laid out at half density on whole rows around its place, and legalization
  # then fits it among the cells already there.
  set width 0
  foreach inst $sequence {
    incr width [[$inst getMaster] getWidth]
  }
  set span [expr {round(sqrt(2.0 * $width * $row_height))}]
  set rows [expr {int(ceil(2.0 * $width / $span))}]
  set left [expr {[$core xMin] + ($x - $span / 2 - [$core xMin]) / $site_width * $site_width}]
  set bottom [expr {[$core yMin] + ($y - $rows * $row_height / 2 - [$core yMin]) / $row_height * $row_height}]
  set cursor $left
  foreach inst $sequence {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor + $cell_width > $left + $span} {
      set cursor $left
      incr bottom $row_height
    }
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus PLACED
    incr cursor [expr {2 * $cell_width}]
  }
  puts [format "spares: %s %s at (%.1f, %.1f) um, %d cells and %d ties" $prefix $name [um $x] [um $y] \
    [expr {[llength $sequence] - $ties}] $ties]
}

# Supplies are connected before the cells are marked, because global_connect skips a dont_touch
# cell (ODB-0383).
global_connect
foreach inst $spare_cells {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    $inst setDoNotTouch 1
  }
}
foreach {tie net} $spare_ties {
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
}
puts "spares: [llength $spare_cells] spare cells in [llength $clusters] clusters"
