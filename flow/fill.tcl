source $::env(FLOW_DIR)/load.tcl
read_checkpoint 10_droute

# fill
# Plain fill cells only, since the kit's decap cells break the Metal1 spacing rule (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
check_supplies
write_checkpoint 11_fill

# parasitics for the ECO stage
# Extraction drops the router's patches from the database in memory, so it comes after the
# checkpoint. The kit's rules are nominal. The ECO stage scales their capacitance to the corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build/11_fill.spef
