# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macro stacks, channels and pins, 160 MHz grade
# ----------------------------------------------------------------------------

# The grade takes the block's settings unchanged
source flow/config/floorplan.tcl

# ============================================================================
# Crossing reset synchronizers
# ============================================================================
# At 6.25 ns synthesis joins the two reset pins with a nand and an inverter,
# so the chains' first stages may be fed by an inverter as well as an and
set reset_sync_gates   {sg13g2_and2_1 sg13g2_and2_2 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4}

# ============================================================================
# SRAM read capture
# ============================================================================
# At 6.25 ns a read leaves about 0.25 ns (single-port) and 0.14 ns (two-port)
# with balanced clocks, so each read-capture flop stands in front of its
# data-out pin: capture_group pins to a region, capture_rows rows deep, the
# region capture_pad um wider than its pins on each side
set capture_group  8
set capture_rows   4
set capture_pad    12.0
# The flops that drive each SRAM's data and control inputs stand in the same
# regions, in front of their pins, so that the hold cells at the macro inputs
# drive a few microns of wire and not the channel (run record 032)
set capture_inputs 1
# Share of a region's rows that its flops may take before the rest of the
# write flops stay at the channel mouth
set capture_density 0.50
# Four open rows on each side of a channel take the write flops too; six
# overflowed the strip east of the southeast stack (run record 032)
set channel_density 40

# ============================================================================
# Outline
# ============================================================================
# The grade takes the block's place in the SoC floorplan, so the floorplan
# check holds its die to the block's exactly (um, on the site and row grid)
set die_exact {2092.32 1394.82}

