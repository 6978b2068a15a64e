# ----------------------------------------------------------------------------
# trk16-power.toml : supply sources of the sixteen-channel layout
# ----------------------------------------------------------------------------
# Written by scripts/power_sources.py once the derivative's grid is fixed.
