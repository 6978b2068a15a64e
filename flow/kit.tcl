# ----------------------------------------------------------------------------
# kit.tcl : corners, Liberty and wire values for each stage
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# Slow corner for setup, fast corner for hold
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
