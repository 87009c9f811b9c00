# clocks
create_clock -name clk -period 8.138 [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# The chip's test controller holds both low in functional operation. Holding them here keeps
# the scan-enable and reset-bypass trees, which also reach the apb_pclk flops, out of the
# functional crossing bound. The shift mode times scan_en as a live signal.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# samples from the distributor
set samples [get_ports {smp_valid smp_data[*] smp_pnroll}]
set_input_delay {*}$core -max 3.3 $samples
set_input_delay {*}$core -min 0.0 $samples

# soft stream to the decoder
set soft_out [get_ports {soft_valid soft_data[*]}]
set_output_delay {*}$core -max 3.7 $soft_out
set_output_delay {*}$core -min 0.0 $soft_out
set_input_delay {*}$core -max 3.7 [get_ports soft_ready]
set_input_delay {*}$core -min 0.0 [get_ports soft_ready]

# apb port and interrupt
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb -max 10.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 10.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# resets and test ports, half a period
set core_half [expr {8.138 / 2}]
set core_static [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max $core_half $core_static
set_input_delay {*}$core -min 0.0 $core_static
set_output_delay {*}$core -max $core_half [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
set_input_delay {*}$apb -max 10.0 [get_ports apb_presetn]
set_input_delay {*}$apb -min 0.0 [get_ports apb_presetn]

# apb crossing
# Every signal between the two clocks passes a two-flop synchronizer or is held stable by a
# synchronized handshake, so the crossing gets a skew bound of one core period instead of a
# cycle relation between asynchronous clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# The clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
