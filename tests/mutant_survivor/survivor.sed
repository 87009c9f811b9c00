s/^module pic_cancel (/module pic_cancel_mutant (/
/assign settled = /s/!(|stage_valid\[4:1\])/!((a == 0) ? 1'b0 : (|stage_valid[4:1]))/
