# ----------------------------------------------------------------------------
# eco_clamp.tcl : settings of the rate clamp ECO stage
# ----------------------------------------------------------------------------

# ============================================================================
# Clamp netlist
# ============================================================================
# The clamp is synthesized alone and its cells are named below its RTL instance.
# Each port is joined to a register's bits or gets nets of its own.
set clamp_module       trk_loop_clamp
set clamp_instance     u_loop.u_clamp
set clamp_inputs {
    rate_sum      u_loop.rate_sum
    k             u_loop.job_clamp
}
set clamp_outputs      {rate clamped}

# ============================================================================
# Registers of the change
# ============================================================================
# LOOP_CFG's address and the ACCESS code of the register unit's state
set loop_cfg_address   0x04
set access_state       1
# Bits of the record register: flags[4] and flags[1] (job_queued) of record_t
set record_flag_bit    236
set record_queued_bit  233

# ============================================================================
# Placement
# ============================================================================
# A new cell that legalization puts further than this from its target opens a
# window in a blocked row of the loop-state channels within reach of the target.
set eco_max_displacement  25.0
set eco_row_reach         60.0
set eco_window_width      30.0
set eco_windows_per_round 8
set eco_legalize_rounds   12

# The rate registers' neighbours leave no room at the clamp's target west of
# the southeast stack: legalization left 131 of its cells 100 to 130 um away
# and the route missed setup by 0.85 ns. The clamp takes a block of windows
# 60 um wide in the twelve blocked channel rows nearest to its target
# instead, about 2,700 um2 for some 1,200 um2 of cells.
set eco_clamp_rows        12
set eco_window_width      60.0

# A new net with loads this far from its driver gets a buffer among them
set eco_buffer_length     300.0
set eco_buffer_cell       sg13g2_buf_4

# ============================================================================
# Clock leaves, resets and scan enables
# ============================================================================
# The kit's fanout limit of 8 binds clock leaves, so a leaf takes a new flop
# only while it drives fewer than 8 pins.
set eco_leaf_fanout       8
set eco_leaf_reach        400.0
set eco_reset_fanout      8
set eco_enable_fanout     8

# ============================================================================
# Routing and repair
# ============================================================================
# Repair takes the margins of the base layout's routed repair, but setup on
# the paths that the change made worse is repaired to 0.6 ns: the k and sum
# paths run some 800 um into the channel mouth, and sign-off read them 0.43 ns
# worse than the flow's nominal extraction. Base endpoints within this much of
# the hold margin are held out of hold repair. A detailed route that stops on
# a pin without access is run again this often.
set eco_change_setup_margin 0.60
# Endpoints whose worst path runs through none of the change's cells are
# repaired to 0.2 ns instead. Rerouted neighbours move them by some 0.1 ns,
# and sign-off read the bases within 0.03 ns of the flow. Repair held to the
# base's routed margin of 0.4 ns took 101 buffers and 378 resized cells on
# the release 1.8 block for two endpoints 0.04 ns under it.
set eco_other_setup_margin  0.20
set eco_hold_band           0.10
set eco_repair_rounds       2
set eco_route_rounds        3
