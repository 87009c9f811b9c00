run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
synth_first,synthesis,,,,,,922140
grid_core_metal5,power grid (stopped),,,,,,
scan_open_scd,global placement (stopped),,,,,,
place_one_round,placement,-0.130,-11.508,,,,1108508
place_two_rounds,placement,-0.022,-0.177,,,,1108789
cts_sram_branch,clock tree,-0.020,-0.030,0.100,,,1260103
groute_first,global route,0.080,0.000,-0.010,0,,1260418
droute_first,routed and ECO,0.030,0.000,0.026,0,0,1260483
signoff_first,sign-off,0.030,0.000,-1.371,0,0,1261500
flow_test_controls,global route,0.010,0.000,-0.000,0,,1270016
signoff_clean,sign-off (make signoff),0.125,0.000,-0.047,0,0,1276180
rtl_freeze,RTL freeze at aa7fd61,,,,,,
signoff_fixes,sign-off (timing and crossings only),0.093,0.000,0.040,0,,,
timing_margins,estimate against extraction (final database of 2751092; builds of eb20990 and 7eb46af),,,,,,
cell_breakdown,cell count by unit and stage (run signoff_closure),,,,,,1282792
sram_pin_registers,SRAM read paths before and after the pin-register packing,,,,,,
apb_chain,APB root chain and shift skew (run signoff_closure),,,,,,
power_ratios,power ratios on the final database (run signoff_closure),,,,,,
signoff_closure,sign-off (make signoff from a clean checkout of 3c64e22),0.162,0.000,0.042,0,0,1282792
signoff_final,sign-off (make signoff from a clean checkout of 63cdce3; SIGNOFF FAIL on clocks port skew and rebuilt views),0.390,0.000,0.059,0,0,
power_ratios_final,power ratios on the final database of run signoff_final (idle 13.4%),,,,,,
signoff_release,sign-off (flow of c576473 with the port-skew ECO; make signoff from a clean checkout),0.356,0.000,0.060,0,0,1235289
power_ratios_release,power ratios on the final database of run signoff_release (idle 13.4%),,,,,,
tree_balance,clock tree (tree-stage runs of the balancing behind the gates; build of 54e3495),0.170,0.000,0.100,,,
signoff_1_1,sign-off (flow of 54e3495: tree balanced behind the gates; make signoff from a clean checkout of ec0e922),0.160,0.000,0.034,0,0,1194659
power_ratios_1_1,power ratios on the final database of run signoff_1_1 (idle 11.4%),,,,,,
port_skew_tree,clock tree (tree-stage run of c7ebc2d on the placed database of signoff_1_1: port registers placed at the tree stage),,,,,,
equiv_points,synthesis and floorplan with read_slang --keep-hierarchy (rtl check proves every compare point; not applied),,,,,,894578
equiv_points_taps,whole flow with --keep-hierarchy and port taps at the tree stage (0 port registers moved; 1117 hold cells; not applied),0.299,0.000,0.092,,,
signoff_1_2,sign-off (flow of c7ebc2d: port registers placed at the tree stage; make signoff from a clean checkout of e25f206; one M2.b DRC marker),0.421,0.000,0.052,0,1,1194686
release_1_2,sign-off (flow of 740d5d6: the ECO routes net _18249_ again; ECO rerun on the filled database of signoff_1_2 and make signoff from a clean checkout),0.421,0.000,0.052,0,0,1194686
eco_1_3,sign-off of the release 1.3 ECO on release 1.2's database in the work tree (stage scripts by hand; drc on the byte-identical GDS of the route before the minimum-step rule was taken out; no record),0.048,0.000,0.027,0,0,1198039
release_1_3,sign-off of release 1.3 (make signoff from a clean checkout of 45632f8: release 1.2 rebuilt byte for byte and the ECO on it; its database the same file as eco_1_3; release run passed),0.048,0.000,0.027,0,0,1198039
flow_2_0_a,release 2.0 work-tree build to GDS with the first spare plan (708 spares; flow logs only; not signed off),,,,,,
flow_2_0_b,release 2.0 work-tree build to GDS with the spare plan after the review (867 spares; routed -0.231 ns before the final stage; flow logs only; not signed off),,,,0,0,
flow_2_0_c,release 2.0 work-tree build to GDS with tie nets named apart from their tie cells and a 0.35 ns setup margin in the ECO stage (sign-off checks rtl structure crossings equiv parasitics power ir gatesim slack clocks electrical passed; its pins moved from release 1.3's so not the release),0.342,0.000,0.072,0,0,
flow_2_0_d,release 2.0 work-tree build with the pins of release 1.3 (sign-off 29 passed and goals failed: cell_area_um2 1215262 over 1215000; hold cells 1169 over 1100; project power check cannot build; not the release),0.369,0.000,0.085,0,0,1215262
flow_2_0_e,release 2.0 work-tree build with scan windows of 400 um (sign-off --record 30 passed; hold cells 933; the database of release_2_0),0.350,0.000,0.073,0,0,1211459
release_2_0,release 2.0 make signoff from a clean checkout of 9b71f38 (SIGNOFF PASS 29 and every project check passed; database the same file as flow_2_0_e; release run passed; idle cell power 5.46 mW over 5.4 so not declared),0.350,0.000,0.073,0,0,1211459
realign_mend,bench cases realign_burst and realign_delay fail on the RTL of 126db6f and pass on 874d251 (bench 12 of 12; coverage 99.585% and 98.944%; mutants 30 of 30 and 20 of 20),,,,,,
release_2_1,release 2.1 work-tree build of the flow of 8f89cfc (build c; build a of 874d251 had +0.177 ns); signoff --record SIGNOFF PASS 30 and every project check passed; a clean checkout rebuilt the same database and GDS,0.363,0.000,0.083,0,0,1205299
