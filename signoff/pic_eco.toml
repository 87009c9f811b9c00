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
except = [
  "_39820_",
  "_39821_",
  "_39822_",
  "_39823_",
  "_39824_",
  "_39825_",
  "_39827_",
  "_39828_",
  "_39829_",
  "_39830_",
  "_39835_",
  "_39836_",
  "_39840_",
  "_39841_",
  "_39842_",
  "_39844_",
  "_39845_",
  "_39846_",
  "_39847_",
  "_39848_",
  "_39849_",
  "_39850_",
  "_39851_",
  "_39852_",
  "_53978_",
  "_53979_",
  "_53980_",
  "_53981_",
  "_53982_",
  "_53983_",
  "_53984_",
  "_53985_",
  "_53987_",
  "_53988_",
  "_53989_",
  "_53990_",
  "_53991_",
  "_53992_",
  "_53993_",
  "_53994_",
  "_53995_",
  "_53996_",
  "_53997_",
  "_53998_",
  "_53999_",
  "_54000_",
  "_54001_",
  "_54002_",
  "_54003_",
  "_57015_",
  "_57016_",
  "_57017_",
  "_57018_",
  "_57212_",
  "_57213_",
  "_57405_",
  "_57406_",
  "_57782_",
  "_57968_",
  "_57969_",
  "_58149_",
  "_58280_",
  "_58284_",
  "_58287_",
  "_58288_",
  "_59209_",
  "_59222_",
  "_59233_",
  "_59275_",
  "hold17267",
  "hold17649",
  "place11666",
  "place11667",
  "place11681",
  "place11682",
  "place11999",
  "place12001",
  "place12355",
  "u_out.older[0]$_DFF_PN0_",
  "u_out.older[1]$_DFF_PN0_",
  "u_out.older[2]$_DFF_PN0_",
  "u_out.older[3]$_DFF_PN0_",
  "u_seq.discard$_DFF_PN0_"
]
reason = "the ECO removes the cells that drove only the old cones of the changed registers (78, listed by the ECO in build/eco/flow/eco_edit.rpt), and its five new registers hang on leaves of the clk tree"

[[goal]]
figure = "cells_moved"
max = 0

# the patch's cone (376 gates and 5 registers, build/eco/flow/eco_cones.rpt) and up to 15% more
# for the buffers of its repair, within 1% of release 1.2's 58,837 cells
[[goal]]
figure = "cells_added"
max = 440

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
