set block [ord::get_db_block]
set db [ord::get_db]

# plan
set plan {}
set queue_plan {}
set table [open $::env(FLOW_DIR)/spares.csv]
while {[gets $table line] >= 0} {
  if {[string match #* $line]} continue
  set fields [split $line ,]
  if {[lindex $fields 0] eq "cell"} {
    set header $fields
    set region_field [lsearch -exact $fields region]
    set queue_field [lsearch -exact $fields queue_region]
    continue
  }
  if {[lindex $fields 0] eq "sg13g2_sdfrbpq_1:apb_pclk"} {
    set apb_flops [lindex $fields end]
    continue
  }
  if {[lindex $fields 0] eq "sg13g2_antennanp:cluster"} {
    set cluster_diodes [lindex $fields [lsearch -exact $header extra]]
    continue
  }
  dict set plan [lindex $fields 0] [lindex $fields $region_field]
  dict set queue_plan [lindex $fields 0] [lindex $fields $queue_field]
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

# clock port of a register, through clock gates and buffers
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set iterm [$source findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$source findITerm A]
    }
  }
  return ""
}

# control groups
# Every control register is grouped by unit, part and region. The bridge (apb_pclk) stands
# apart from the register file, the engines from each other, and the ring control goes with
# the ring pair on its side of the core.
set control {
  queue {^u_out\.}
  sequencer {^u_seq\.}
  apb {^u_apb\.}
  ring {^u_ring\.(head|tail|done|lane_stage|lane_ant_stage|lane_odd_stage|rmw_stage|rmw_odd_stage|read_pin|u_ring\d_(even|odd)\.(en|we)|g_ant\\\[\d\\\]\.g_sram\\\[\d\\\]\.u_icg_)}
  canceller {^u_cancel\.(engine_|dec_stage|lane_stage|slot_stage|done_sent|dec_pin_(en|we)|dec_read_|g_engine\\\[\d\\\]\.(state|stage_valid|read_|dec_asked|dec_got|last_loaded|low_ready|low_reg|first_word|start_position|u_icg_))}
}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set groups [dict create]
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [$inst getName]
  set unit ""
  dict for {candidate pattern} $control {
    if {[regexp $pattern $name]} {
      set unit $candidate
      break
    }
  }
  if {$unit eq ""} continue
  lassign [$inst getLocation] x y
  set part $unit
  if {$unit eq "apb"} {
    set part [expr {[clock_port $inst] eq "apb_pclk" ? "bridge" : "registers"}]
  } elseif {$unit eq "canceller" && [regexp {g_engine\\?\[(\d)\\?\]} $name -> engine]} {
    set part "engine$engine"
  } elseif {$unit eq "ring"} {
    set part "ring[expr {$y >= $middle_y ? 0 : 1}]"
  }
  set region [expr {min(2, ($x - [$core xMin]) / $region_width)}]
  dict lappend groups [list $region $part] [list $x $y]
  lappend registers [list $unit $x $y]
}

set anchors [dict create]
foreach key [lsort [dict keys $groups]] {
  lassign $key region part
  set members [dict get $groups $key]
  puts "spares: region [expr {$region + 1}] $part, [llength $members] registers"
  if {[llength $members] < 20} continue
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  dict lappend anchors $region [list $part [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
foreach unit [dict keys $control] {
  if {![llength [lsearch -all -index 0 $registers $unit]]} {
    error "spares: no register of the $unit logic"
  }
}
if {![llength [lsearch -all -index 0 [concat {*}[dict values $anchors]] bridge]]} {
  error "spares: the APB bridge has no group of 20 registers"
}

# The queue's region holds the larger set, for the queue's two next-state copies.
set queue_members {}
dict for {key members} $groups {
  if {[lindex $key 1] eq "queue"} {
    lappend queue_members [list [llength $members] [lindex $key 0]]
  }
}
set queue_region [lindex [lsort -integer -decreasing -index 0 $queue_members] 0 1]
puts "spares: the queue's set in region [expr {$queue_region + 1}]"

# The region's gates are interleaved by kind, so that every cluster gets a share of each.
proc interleave {plan} {
  set items {}
  dict for {cell count} $plan {
    if {$cell eq "sg13g2_sdfrbpq_1"} continue
    for {set index 0} {$index < $count} {incr index} {
      lappend items [list [expr {($index + 0.5) / $count}] $cell]
    }
  }
  return [lmap item [lsort -real -index 0 $items] {lindex $item 1}]
}

set clusters {}
for {set region 0} {$region < 3} {incr region} {
  set gates [interleave [expr {$region == $queue_region ? $queue_plan : $plan}]]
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

  # clk flip-flops at the control clusters outside the bridge, apb_pclk ones at the bridge
  set clocked {}
  for {set place 0} {$place < [llength $near]} {incr place} {
    if {[lindex $near $place 0] ne "bridge"} {
      lappend clocked $place
    }
  }
  if {![llength $clocked]} {
    set clocked [lsearch -all -index 0 $places spread]
  }
  for {set index 0} {$index < [dict get $plan sg13g2_sdfrbpq_1]} {incr index} {
    set place [lindex $clocked [expr {$index % [llength $clocked]}]]
    lset places $place 4 [concat [lindex $places $place 4] clk]
  }
  set bridge [lsearch -index 0 $near bridge]
  if {$bridge >= 0} {
    for {set index 0} {$index < $apb_flops} {incr index} {
      lset places $bridge 4 [concat [lindex $places $bridge 4] apb_pclk]
    }
  }
  foreach place $places {
    lset place 3 [concat [lindex $place 3] [lrepeat $cluster_diodes sg13g2_antennanp]]
    lappend clusters [list $region {*}$place]
  }
}

# cells and ties
# Every input is tied, RESET_B high and all others low, eight pins to a tie cell within the
# cluster. The gates and ties are dont_touch. The flip-flops hang on their clock port's own net,
# so the tree builder takes them as sinks of the ungated subtree, and they are left free of
# dont_touch because the tree builder cannot move the clock pin of a dont_touch cell.
# A spare clock gate has CLK tied low too, because on the clock net its GCLK would be an open
# clock. A spare diode's A pin stays on no net, since a diode on a tie net is useless.
set tie_pins {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

# A tie's net is named apart from the tie itself: with one name for both, the parasitics'
# name map read the nodes of 258 tie nets as pins of the tie cells, and timing dropped their
# coupling to 1,163 neighbouring nets (0.85 pF at the slow corner, runs/flow_2_0.rst).
proc spare_tie {name kind pins} {
  global block db tie_pins sequence spare_ties
  set tie [odb::dbInst_create $block [$db findMaster $kind] $name]
  set net [odb::dbNet_create $block ${name}_net]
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
  set cells [concat [lmap clock $flops {list sg13g2_sdfrbpq_1 $clock}] [lmap cell $gates {list $cell {}}]]
  foreach entry $cells {
    lassign $entry cell clock
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_[incr number]]
    lappend sequence $inst
    lappend spare_cells $inst
    if {$cell eq "sg13g2_antennanp"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" && $clock ne ""} {
        $iterm connect [[$block findBTerm $clock] getNet]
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

# distance from every control register to its nearest cluster
set places [lmap cluster $clusters {lrange $cluster 2 3}]
foreach unit [dict keys $control] {
  set count 0
  set total 0.0
  set worst 0.0
  foreach register [lsearch -all -inline -index 0 $registers $unit] {
    lassign $register unit x y
    set nearest {}
    foreach place $places {
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    incr count
    set total [expr {$total + [um $nearest]}]
    set worst [expr {max($worst, [um $nearest])}]
  }
  puts [format "spares: %s, %d registers, nearest cluster at most %.0f um and %.0f um on average" \
    $unit $count $worst [expr {$total / $count}]]
}
