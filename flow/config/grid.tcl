# ----------------------------------------------------------------------------
# grid.tcl : power grid settings
# ----------------------------------------------------------------------------

set power_net        VDD
set ground_net       VSS

# Supply pins of cells and SRAMs, by net
set power_pins       {^VDD$ ^VDD!$ ^VDDARRAY!$}
set ground_pins      {^VSS$ ^VSS!$}

# ============================================================================
# Core grid                      layer      width  pitch  offset  spacing
# ============================================================================
set rail             {Metal1     0.44}
set vertical_strap   {TopMetal1  3.20   75.60  18.90   4.00}

# ============================================================================
# SRAM grid: Metal5 across the Metal4 supply pins
# ============================================================================
set sram_strap       {Metal5     1.80   10.00   2.00   2.00}
set sram_halo        2.0
