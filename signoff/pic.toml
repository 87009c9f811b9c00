include = "signoff/pic.limits.toml"
design = "design.json"
patience = 4

[vars]
final_odb = "build/flow/pic_final.odb"
final_gds = "build/flow/pic_final.gds"

[files]
synth = "build/flow/1_synth.v"
odb = "$final_odb"
gds = "$final_gds"

[[mode]]
name = "func"
sdc = ["constraints/pic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pic_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and reuse the RTL's scan ports"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where scan chain 4 enters and leaves the apb_pclk flops"

