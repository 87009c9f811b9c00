rtl/pic_sync.sv
rtl/pic_icg.sv
rtl/pic_mux.sv
rtl/pic_sram_512x64.sv
rtl/pic_sram_256x64.sv
rtl/pic_sram_256x48.sv
rtl/pic_sram_512x32.sv
rtl/pic_ingest.sv
rtl/pic_ring.sv
rtl/pic_pnref.sv
rtl/pic_seq.sv
rtl/pic_lane.sv
rtl/pic_fht.sv
rtl/pic_detect.sv
rtl/pic_cancel.sv
rtl/pic_out.sv
rtl/pic_id.sv
rtl/pic_apb.sv
rtl/pic_top.sv
