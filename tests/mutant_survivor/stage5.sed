s/^module pic_cancel (/module pic_cancel_mutant (/
/assign settled = /s/!(|stage_valid\[4:1\])/!((a == 0) ? (|stage_valid[5:1]) : (|stage_valid[4:1]))/
