# Kit views and corners shared by the OpenROAD stages
set_thread_count $::env(THREADS)

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)

# Macro views of the level (the tile's and the SRAMs' at the top)
foreach {corner setting} {slow MACRO_SLOW_LIBS fast MACRO_FAST_LIBS} {
  if {![info exists ::env($setting)]} continue
  foreach lib $::env($setting) {
    read_liberty -corner $corner $lib
  }
}
