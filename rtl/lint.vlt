`verilator_config
// kit cell and macro models
lint_off -file "*/ihp-sg13g2/*"
lint_off -rule TIMESCALEMOD

// byte address bits below the word, ignored by the register map
lint_off -rule UNUSEDSIGNAL -file "*/pic_top.sv" -match "*apb_paddr*"

// the word tag drops the sample position, always 3 in a complete word
lint_off -rule UNUSEDSIGNAL -file "*/pic_ring.sv" -match "*ing_last_n*"

// the reset input is left open when RESET = 0
lint_off -rule UNUSEDSIGNAL -file "*/pic_sync.sv" -match "*rst_n*"

// the sequencer drains on the busy levels and leaves the per-user pulse unused
lint_off -rule UNUSEDSIGNAL -file "*/pic_seq.sv" -match "*det_user_done*"

// rst_n is sampled by u_rst_sync and passes to core_rst_n in test mode
lint_off -rule SYNCASYNCNET -file "*/pic_top.sv" -match "*rst_n*"

// elaboration guard for LANES, read by nothing
lint_off -rule UNUSEDSIGNAL -file "*/pic_top.sv" -match "*lanes_guard*"

// the transform tags fingers at chip 0 and needs no last-chip flag
lint_off -rule UNUSEDSIGNAL -file "*/pic_fht.sv" -match "*wc_last*"

// the detector uses only the finger's position within its user
lint_off -rule UNUSEDSIGNAL -file "*/pic_detect.sv" -match "*bin_finger*"

// the finger store is 48 bits wide and holds 36
lint_off -rule UNUSEDSIGNAL -file "*/pic_detect.sv" -match "*store_rdata*"
