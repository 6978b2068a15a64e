# ----------------------------------------------------------------------------
# kit.tcl : corners, Liberty and wire values for each stage
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# Slow corner for setup; hold at every corner, since the SRAMs' typical
# hold window is not bounded by the other two
define_corners slow typ fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(TYP_LIBS)  { read_liberty -corner typ $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
