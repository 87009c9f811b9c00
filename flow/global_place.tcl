source $::env(FLOW_DIR)/load.tcl
read_checkpoint 4_scan
read_flow_constraints
set_parasitic_estimates

# sram pin registers
# Every register that drives an SRAM input or captures an SRAM output is packed by script into the rows just beyond the halo of the pin edge, next to its
# pins, and held there through global placement. Left to the placer, the read-capture registers
# were pulled towards their loads, up to 240 um from the read pins.
set block [ord::get_db_block]
set halo $::env(MACRO_HALO_UM)
set pitch [[lindex [$block getRows] 0] getSpacing]
set padding [expr {$::env(PIN_REGISTER_PADDING_SITES) * $pitch}]
set depth [expr {round($::env(PIN_REGISTER_BAND_UM) * 1000)}]

set targets [dict create]
foreach macro [macros] {
  set north [expr {[$macro getOrient] eq "R0"}]
  set box [$macro getBBox]
  set edge [expr {$north ? [$box yMin] - round($halo * 1000) : [$box yMax] + round($halo * 1000)}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    set cells {}
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro} continue
      set name [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [$other isOutputSignal] && [regexp {^sg13g2_s?df} $name]} {
        lappend cells $inst
      } elseif {[$iterm isOutputSignal] && [$other isInputSignal] && [regexp {^sg13g2_s?df} $name] \
          && [[$other getMTerm] getName] eq "D"} {
        lappend cells $inst
      }
    }
    lassign [$iterm getAvgXY] found x
    foreach inst $cells {
      dict lappend targets [$inst getName] [list $north $edge $x]
    }
  }
}

# rows of each band, nearest the pin edge first
proc band_rows {north edge} {
  global block depth
  set found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$north && [$box yMax] <= $edge && [$box yMax] > $edge - $depth} {
      lappend found [list [expr {$edge - [$box yMax]}] $row]
    } elseif {!$north && [$box yMin] >= $edge && [$box yMin] < $edge + $depth} {
      lappend found [list [expr {[$box yMin] - $edge}] $row]
    }
  }
  return [lsort -integer -index 0 $found]
}

# nearest free span of a row to the aim, as {distance x}
proc free_span {row aim width} {
  global occupied
  set box [$row getBBox]
  set origin [$box xMin]
  set site [$row getSpacing]
  set best {}
  set start $origin
  foreach span [concat [dict get $occupied $row] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span low high
    if {$low - $start >= $width} {
      set x [expr {min(max($aim, $start), $low - $width)}]
      set x [expr {$origin + (($x - $origin) / $site) * $site}]
      if {$x < $start} {
        set x [expr {$x + $site}]
      }
      if {$x + $width <= $low && ($best eq "" || abs($x - $aim) < [lindex $best 0])} {
        set best [list [expr {abs($x - $aim)}] $x]
      }
    }
    set start [expr {max($start, $high)}]
  }
  return $best
}

set occupied [dict create]
foreach row [$block getRows] {
  dict set occupied $row {}
}
set pinned {}
set moved 0
dict for {name pins} $targets {
  set inst [$block findInst $name]
  set sides [lsort -unique [lmap pin $pins {lindex $pin 0}]]
  if {[llength $sides] > 1} continue
  set edges [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  set north [lindex $sides 0]
  set edge [expr {$north ? [tcl::mathfunc::min {*}$edges] : [tcl::mathfunc::max {*}$edges]}]
  set width [[$inst getMaster] getWidth]
  set aim [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / double([llength $pins]) - $width / 2.0)}]
  set best {}
  foreach entry [band_rows $north $edge] {
    lassign $entry distance row
    set span [free_span $row $aim [expr {$width + $padding}]]
    if {$span eq ""} continue
    set cost [expr {[lindex $span 0] + $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row [lindex $span 1]]
    }
  }
  if {$best eq ""} {
    error "no room for $name in the band of its SRAM pins"
  }
  lassign $best cost row x
  set spans [dict get $occupied $row]
  lappend spans [list $x [expr {$x + $width + $padding}]]
  dict set occupied $row [lsort -integer -index 0 $spans]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x + $padding / 2}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend pinned $inst
  set moved [expr {$moved + abs($x - $aim)}]
}
puts [format "sram pin registers: %d cells packed beside the pin edges, %.1f um mean offset along the edge" \
  [llength $pinned] [expr {[llength $pinned] ? $moved / 1000.0 / [llength $pinned] : 0}]]

# placement
# Cells are spread once without the pins, the pins are then placed where releases 1.2 and 1.3
# had them (flow/pins.csv), and the placement is run again with them. Up to release 1.3 the pin
# placer put each pin in its edge region next to the cells that it reaches; with release 2.0's
# netlist it moved 100 of the 201 signal pins, by up to 240 um (scan_out[1]), so the chip's
# floorplan would not have held.
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_listed_pins $::env(FLOW_DIR)/pins.csv
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# gates
check_macros
check_supplies fixed
check_constrained

# timing before repair, for the RTL
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $build/5_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 >> $build/5_timing.rpt
report_worst_slack -max
report_tns
write_checkpoint 5_global
