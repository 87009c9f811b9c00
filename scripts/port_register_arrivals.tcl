# Clock arrival of every register on a clocked port against its clock's mean, at the slow
# corner with the late derate, as flow/port_skew.tcl measures it, without moving anything.
#
#   PORT_DB=build/flow/8_cts.odb PORT_PARASITICS=placement \
#     openroad -exit -no_init -no_splash -threads 4 scripts/port_register_arrivals.tcl
#
# PORT_PARASITICS is placement (the tree stage's estimates), global (estimates from the global
# route stored in the database) or a SPEF prefix, read as PREFIX_slow.spef and PREFIX_fast.spef
# (the ECO's extracted parasitics, build/flow/12_eco). The flow's settings come from the
# environment, as flow/flow.mk exports them (FLOW_DIR, PLATFORM_DIR, SRAM_DIR, SRAM_MACROS,
# SDC_FUNC, NUM_THREADS, FLOW_BUILD). Each register gives one line:
#
#   REG clock register arrival_ns deviation_ns clock_net

source $::env(FLOW_DIR)/load.tcl
define_corners slow fast
foreach corner {slow fast} {
  set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $::env(SRAM_MACROS) {
    read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$sram_corner.lib
  }
}
read_db $::env(PORT_DB)
set ::clock_tree_built 1
read_flow_constraints
set_parasitic_estimates
switch $::env(PORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    estimate_parasitics -global_routing
  }
  default {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(PORT_PARASITICS)_$corner.spef
    }
  }
}

# flow/port_skew.tcl with a target that no register reaches finds the registers and the means
# and moves nothing
set ::port_skew_target 1e9
source $::env(FLOW_DIR)/port_skew.tcl
if {$moved} {
  error "the port-skew step moved $moved registers"
}
dict for {name clock_pin} $port_registers {
  set pin [skew_sta_pin $clock_pin]
  foreach clock {clk apb_pclk} {
    set arrival [skew_arrival $pin $clock]
    if {$arrival ne ""} break
  }
  if {$arrival eq ""} {
    error "$name has no clock arrival"
  }
  puts [format "REG %s %s %.4f %+.4f %s" $clock $name $arrival [expr {$arrival - $skew_mean($clock)}] \
    [[$clock_pin getNet] getName]]
}
