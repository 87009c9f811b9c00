# port delays against a register clock pin that the delivered netlist no longer has
create_clock -name clk -period 8.138 [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_propagated_clock [all_clocks]
set_input_delay 3.3 -clock [get_clocks clk] -reference_pin [get_pins {u_ring.capture[999]$_DFF_P_/CLK}] -max [get_ports {smp_valid}]
set_input_delay 0.0 -clock [get_clocks clk] -min [get_ports {smp_valid}]
