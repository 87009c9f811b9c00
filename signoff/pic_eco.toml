include = "signoff/pic.limits.toml"
name = "pic_eco"
design = "eco/design.json"
patience = 4

[vars]
final_odb = "build/eco/flow/pic_final.odb"
final_gds = "build/eco/flow/pic_final.gds"

[files]
synth = "build/eco/flow/1_synth.v"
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
names = ["scan_lockup_*"]
reason = "lockup latches where scan chain 4 enters and leaves the apb_pclk flops"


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
reason = "test_mode is 0 in functional operation and 1 in scan; it only selects the reset bypass of the APB reset synchronizer"

# release 1.1: area recovered in the clock, hold and scan-enable trees
[[goal]]
figure = "cell_area_um2"
max = 1215000

# the new runs of release 1.3, beside the twelve of release 1.2 that the design's bench runs
[[extra_bench]]
top = "pic_tb"
files = ["build/eco/src/tb/pic_tb.sv"]
plusargs = ["+test=realign_queue", "+test=realign_stall", "+test=realign_next", "+test=realign_slot",
  "+test=realign_drop"]

# release 1.3: the ECO on release 1.2's routed database
[frozen]
start = "build/flow/pic_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "to be filled"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 600

# hand-off views of release 1.3, committed beside those of release 1.2 and rebuilt by make eco-views
[[rebuilt]]
committed = "views/eco/pic_top.lef"
built = "build/views_eco/pic_top.lef"

[[rebuilt]]
committed = "views/eco/*.lib"
built = "build/views_eco/*.lib"

[[rebuilt]]
committed = "views/eco/*.sdc"
built = "build/views_eco/*.sdc"

[[rebuilt]]
committed = "views/eco/pic_top_scan.def"
built = "build/views_eco/pic_top_scan.def"
