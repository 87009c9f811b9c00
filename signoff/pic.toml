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
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and reuse the RTL's scan ports"

[[allow]]
what = "latch"
names = ["scan_lockup_4_0", "scan_lockup_4_1"]
reason = "the two lockup latches of scan chain 4, where it enters and leaves the apb_pclk flops"


[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits below the 32-bit word; every register is a whole word"

# APB bridge crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.core_ack", "u_apb.core_dirty", "u_apb.core_irq", "block_q"]
reason = "the bridge's four-phase request and acknowledge, the core's unapplied-configuration and interrupt levels, and the core write block, each through a two-flop pic_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bus_write", "u_apb.bus_wdata", "u_apb.bus_addr"]
reason = "the access is held in APB-domain flops while the request is up, and the core takes it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata", "u_apb.core_err"]
reason = "read data and error are held in core flops while the acknowledge is up, and the bridge takes them when the synchronized acknowledge rises"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is 0 in functional operation and 1 in scan. It selects the bypass of the APB reset synchronizer (apb_rst_n = test_mode ? apb_presetn : apb_reset_sync in pic_apb) and the core reset in pic_top (core_rst_n = test_mode ? rst_n : ~reset_q), which bypasses the whole core reset sequence, so both rest on test_mode being static"

# release 1.1: area recovered in the clock, hold and scan-enable trees
[[goal]]
figure = "cell_area_um2"
max = 1215000

# hand-off views committed as text, rebuilt by make views
[[rebuilt]]
committed = "views/pic_top.lef"
built = "build/views/pic_top.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "views/pic_top_scan.def"
built = "build/views/pic_top_scan.def"
