# Kit views and corners, with the tile's and the SRAMs' Liberty in each
source $::env(FLOW_DIR)/common/platform.tcl

foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(MACRO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
