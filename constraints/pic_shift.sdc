# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip drives both clock pins from its one test clock and may deliver them up to 0.20 ns
# apart at the block's pins, in either order. Paths between the two clocks carry that skew on
# top of their own uncertainty.
foreach {from to} {clk apb_pclk apb_pclk clk} {
  set_clock_uncertainty -setup 0.45 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 0.25 -from [get_clocks $from] -to [get_clocks $to]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan
# The tester holds test_mode high, which routes both resets straight from their ports. scan_en
# stays free so that shift, capture and its own transitions are all timed at the test clock.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# apb port
set apb_in [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb -max 16.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 16.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# all other ports
set core_in [get_ports {rst_n smp_valid smp_data[*] smp_pnroll soft_ready test_mode scan_en scan_in[*]}]
set core_out [get_ports {soft_valid soft_data[*] scan_out[*]}]
set_input_delay {*}$core -max 16.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 16.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out
