source $::env(FLOW_DIR)/load.tcl
read_checkpoint 3_grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops
# The swap is made in the database, because OpenROAD's scan_replace crashes on this kit once
# the power grid is built. Each flop is replaced by its scan twin with the same pins plus SCD and SCE. SCE joins
# scan_en now. SCD takes the flop's own Q until the chains are stitched after global
# placement, so that no input is left open and the placer sees no chain order yet.
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_masters $master]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master]] $name]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  set output [$scan findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_q]
  }
  [$scan findITerm SCD] connect [$output getNet]
  incr replaced
}
puts "scan: replaced $replaced flops"

foreach inst [$block getInsts] {
  if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
    error "flop [$inst getName] has no scan twin"
  }
}

global_connect
write_checkpoint 4_scan
