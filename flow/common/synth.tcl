# Synthesis for one level of the flow
yosys -import

set top $::env(TOP)
set build $::env(BUILD)
set liberty $::env(SLOW_LIB)
set dont_use $::env(DONT_USE_CELLS)

# Hardened blocks and SRAMs are black boxes from their Liberty views
if {[info exists ::env(MACRO_SLOW_LIBS)]} {
  foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty -lib $lib
  }
}
read_liberty -lib $liberty

# A hardened block's RTL stays in the design's file list. Left in, slang
# would elaborate it in place of the Liberty view.
set files {}
foreach file $::env(RTL_FILES) {
  if {![info exists ::env(HARDENED_RTL)] || $file ni $::env(HARDENED_RTL)} {
    lappend files $file
  }
}

# The units' concurrent assertions are for simulation only
read_slang --ignore-assertions {*}$files --top $top
hierarchy -check -top $top

# Generic synthesis
synth -top $top -flatten -noabc
setattr -set keep 1 t:sg13g2_slgcp_1
opt_clean -purge

# Flops keep their RTL names through mapping (Tcl's own rename hides Yosys's)
splitnets
yosys rename -wire t:*DFF*

# Flops to the slow corner's cells
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $liberty {*}$dont_use_args
opt -purge

# Logic for delay
set constraints $build/1_synth.abc.constr
set out [open $constraints w]
puts $out "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $out "set_load $::env(ABC_LOAD_PF)"
close $out
abc -script $::env(FLOW_DIR)/common/abc_delay.script -liberty $liberty -constr $constraints \
  -D [expr {round($::env(CLOCK_PERIOD) * 1000)}] {*}$dont_use_args

# ABC's buffers go, so that placement starts from the logic alone
tee -o $build/1_synth.abc_buffers.rpt select -count t:sg13g2_buf_*
techmap -map $::env(FLOW_DIR)/common/remove_buffers.v t:sg13g2_buf_*
opt_clean -purge

# Constants and port feedthroughs
hilomap -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
opt_clean -purge

check -assert -mapped
tee -o $build/1_synth.stat.rpt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
