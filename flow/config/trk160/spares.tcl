# ----------------------------------------------------------------------------
# spares.tcl : spare cell types, clusters and grid, 160 MHz grade
# ----------------------------------------------------------------------------

# The grade takes the block's settings unchanged
source flow/config/spares.tcl
