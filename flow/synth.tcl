yosys -import

set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set period_ps [expr {round($::env(CLOCK_PERIOD_NS) * 1000)}]

# macros and the clock gate stay black boxes
foreach macro $::env(SRAM_MACROS) {
  read_liberty -lib $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty -lib $slow_lib

read_slang -f $::env(FILELIST) --top pic_top
hierarchy -check -top pic_top

synth -top pic_top -flatten -noabc
opt -purge

# registers are named after the signal that they drive, so that timing reports can be read
yosys rename -wire

# the platform bars these from mapping; clock gates are instantiated by hand
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}

dfflibmap -liberty $slow_lib {*}$dont_use
opt

# delay-oriented mapping, without buffering and sizing, because placement repair sizes every net
set constr [open $build/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
set script [open $build/abc.script w]
puts $script "strash\ndch\nmap -B 0.9\ntopo\nstime -c"
close $script
abc -D $period_ps -liberty $slow_lib {*}$dont_use -constr $build/abc.constr -script $build/abc.script

setundef -zero
splitnets
opt_clean -purge

# one tie cell per constant; the floorplan splits each into groups of eight pins
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# ports that the RTL connects straight through keep a buffer
insbuf -buf sg13g2_buf_1 A X

check -assert -mapped
tee -o $build/1_synth_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
