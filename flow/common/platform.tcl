# Kit views and corners shared by the OpenROAD stages
set_thread_count $::env(THREADS)

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
