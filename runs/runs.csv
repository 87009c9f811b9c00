run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
synth_first,synthesis,,,,,,922140
grid_core_metal5,power grid (stopped),,,,,,
scan_open_scd,global placement (stopped),,,,,,
place_one_round,placement,-0.130,-11.508,,,,1108508
place_two_rounds,placement,-0.022,-0.177,,,,1108789
