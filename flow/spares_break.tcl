read_db $::env(SPARES_DB)
set block [ord::get_db_block]

# buffer on revision bit 0
foreach inst [$block getInsts] {
  if {[regexp {^u_apb\.u_id\.g_bit\\?\[0\\?\]\.u_(high|low)$} [$inst getName]]} {
    set net [[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] getNet]
    if {$net ne "NULL" && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
      set tie $inst
      set bit_net $net
    }
  }
}
if {![info exists tie]} {
  error "spares break: no loaded tie cell of revision bit 0"
}
# The bit's net is dont_touch, which blocks a reconnection, so the mark is lifted and restored.
$bit_net setDoNotTouch 0
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] spares_break_buffer]
set buffered [odb::dbNet_create $block spares_break_net]
foreach iterm [$bit_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $buffered
  }
}
[$buffer findITerm A] connect $bit_net
[$buffer findITerm X] connect $buffered
lassign [$tie getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
$bit_net setDoNotTouch 1

# one spare diode less, since it is on no dont_touch net
set spares [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set removed [$block findInst [lindex $spares 0]]
puts "spares break: buffer on [$bit_net getName], [$removed getName] removed"
$removed setDoNotTouch 0
odb::dbInst_destroy $removed

write_db $::env(SPARES_BAD_DB)
