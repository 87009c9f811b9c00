set block [ord::get_db_block]

# id tie pairs
# Each bit of the revision byte has a tie-high and a tie-low cell, and its net is on one of
# them. The pairs are placed abutted in one row near their loads and fixed, so that a metal
# change moves a bit from one cell to its neighbour. Both nets of a pair are dont_touch, so
# that neither repair nor tie splitting moves a load away from the pair.
set id_pairs [dict create]
set id_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
  if {[regexp {^u_apb\.u_id\.g_bit\\?\[(\d+)\\?\]\.} [$inst getName] -> bit]} {
    if {[dict exists $id_pairs $bit $master]} {
      error "id pairs: two $master cells in bit $bit"
    }
    dict set id_pairs $bit $master $inst
    incr id_cells
  }
}
if {$id_cells != 16} {
  error "id pairs: found $id_cells tie cells under u_apb.u_id, expected 16"
}
if {[lsort -integer [dict keys $id_pairs]] ne {0 1 2 3 4 5 6 7}} {
  error "id pairs: found bits [lsort -integer [dict keys $id_pairs]] under u_apb.u_id, expected 0 to 7"
}

# supplies first, since global_connect skips a dont_touch cell
global_connect
set sum_x 0
set sum_y 0
set loads 0
foreach bit [lsort -integer [dict keys $id_pairs]] {
  set used {}
  foreach {master pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    if {![dict exists $id_pairs $bit $master]} {
      error "id pairs: bit $bit has no $master cell"
    }
    set inst [dict get $id_pairs $bit $master]
    set net [[$inst findITerm $pin] getNet]
    set count 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count} {
      lappend used $master
      incr loads $count
    }
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
    $inst setDoNotTouch 1
  }
  if {[llength $used] != 1} {
    error "id pairs: bit $bit drives loads from [llength $used] of its two cells"
  }
  puts "id pairs: bit $bit on [lindex $used 0]"
}
set aim_x [expr {$sum_x / $loads}]
set aim_y [expr {$sum_y / $loads}]

# The nearest free span of one row holds all eight pairs. Only fixed cells block it, since the
# rest is legalized around the pairs.
set cell_width [[[dict get $id_pairs 0 sg13g2_tiehi] getMaster] getWidth]
set span [expr {16 * $cell_width}]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend fixed [$inst getBBox]
  }
}
set best {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSpacing]
  set x [expr {min(max($aim_x - $span / 2, [$box xMin]), [$box xMax] - $span)}]
  set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
  if {$x < [$box xMin] || $x + $span > [$box xMax]} continue
  set blocked 0
  foreach other $fixed {
    if {[$other xMin] < $x + $span && $x < [$other xMax] && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
      set blocked 1
      break
    }
  }
  if {$blocked} continue
  set distance [expr {abs($x + $span / 2 - $aim_x) + abs(([$box yMin] + [$box yMax]) / 2 - $aim_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $row $x]
  }
}
if {$best eq ""} {
  error "id pairs: no free row span of [um $span] um"
}
lassign $best distance row x

# Bit 0 stands at the west end. The tie-low cell is mirrored, so that the two output pins of a
# pair face each other 0.67 um apart across the common edge.
set y [[$row getBBox] yMin]
set orient [$row getOrient]
set mirrored [dict get {R0 MY MX R180} $orient]
foreach bit [lsort -integer [dict keys $id_pairs]] {
  set high [dict get $id_pairs $bit sg13g2_tiehi]
  set low [dict get $id_pairs $bit sg13g2_tielo]
  $high setOrient $orient
  $high setLocation $x $y
  $high setPlacementStatus FIRM
  $low setOrient $mirrored
  $low setLocation [expr {$x + $cell_width}] $y
  $low setPlacementStatus FIRM
  set x [expr {$x + 2 * $cell_width}]
}
puts [format "id pairs: 8 pairs at (%.2f, %.2f) um, %.1f um from the centroid of their %d loads" \
  [um [expr {$x - $span}]] [um $y] [um $distance] $loads]
