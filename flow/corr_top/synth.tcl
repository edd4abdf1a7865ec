# Top synthesis: the tiles and SRAMs are black boxes from their Liberty views
yosys -import

foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty -lib $lib
}

# The tile's RTL stays in the design's file list. Left in, slang would
# elaborate it in place of the Liberty view.
set files {}
foreach file $::env(RTL_FILES) {
  if {$file ni $::env(HARDENED_RTL)} {
    lappend files $file
  }
}

# The common script passes the file list to read_slang as it stands, so the
# option that drops the units' concurrent assertions rides along with it
set ::env(RTL_FILES) [list --ignore-assertions {*}$files]

source $::env(FLOW_DIR)/common/synth.tcl
