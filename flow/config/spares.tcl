# ----------------------------------------------------------------------------
# spares.tcl : spare cell types, clusters and grid
# ----------------------------------------------------------------------------

# ============================================================================
# Types
# ============================================================================
# The types that the rate clamp maps to, with the generic gates and the scan
# flop of the function. A metal-only change cannot add a diode, so diodes
# stand among the spares too.
set spare_types {
    inv    sg13g2_inv_1
    buf    sg13g2_buf_4
    nand2  sg13g2_nand2_1
    nor2   sg13g2_nor2_1
    aoi21  sg13g2_a21oi_1
    oai21  sg13g2_o21ai_1
    mux2   sg13g2_mux2_1
    xor2   sg13g2_xor2_1
    xnor2  sg13g2_xnor2_1
    flop   sg13g2_sdfrbpq_1
    diode  sg13g2_antennanp
}

# Inputs are tied low, at most this many on one tie cell (the kit's fanout limit)
set spare_tie        sg13g2_tielo
set spare_tie_pin    L_LO
set spare_tie_loads  8

# Share of a cluster's box that its cells fill before legalization
set spare_cluster_density 0.35

# ============================================================================
# Clusters beside the late change
# ============================================================================
# anchor: registers (by the start of the instance name) whose mean place the
# cluster stands at; clock: the register whose clock and reset nets the
# cluster's flops take; channel: the cluster may stand in a channel's open
# rows, where its anchor stands; reserved: also in the channel's blocked
# middle rows, kept free for the late change, whose blockages it then cuts.
set spare_clusters {
    rate {
        anchor   {u_loop.rate_sum[ u_loop.rate_new[}
        clock    {u_loop.rate_new[0]$}
        reserved 1
        cells    {inv 60 nor2 64 nand2 34 aoi21 32 oai21 30 buf 30 mux2 2 xor2 2 xnor2 2 diode 6 flop 2}
    }
    loop {
        anchor   {u_loop.rate_sum[ u_loop.rate_new[}
        clock    {u_loop.job_ki[2]$}
        reserved 1
        cells    {inv 2 buf 2 flop 5}
    }
    state {
        anchor   {u_loop.state_din[188]$}
        clock    {u_loop.state_din[188]$}
        cells    {inv 8 nor2 6 nand2 6 aoi21 6 oai21 6 buf 2 mux2 2 diode 2}
    }
    cfg {
        anchor   {u_regs.cfg_kd[1]$}
        clock    {u_regs.cfg_kd[1]$}
        cells    {inv 30 nor2 12 nand2 15 aoi21 12 oai21 8 buf 6 mux2 2 diode 2 flop 5}
    }
    job {
        anchor   {u_loop.job_ki[2]$}
        channel  1
        clock    {u_loop.job_ki[2]$}
        cells    {inv 4 nor2 4 nand2 4 aoi21 4 oai21 4 buf 2 mux2 2 diode 2 flop 5}
    }
}

# Groups in the blocked middle rows of the loop-state channels, at the mouth
set spare_channel_macros {*u_state*}
set spare_channel_cells  {inv 4 nor2 4 nand2 4 aoi21 3 oai21 3 buf 4 diode 2}
set spare_channel_rows   2
set spare_channel_width  40.0

# ============================================================================
# Grid for changes not yet known
# ============================================================================
# A pitch of 200 um puts a group within 200 um of wire (across and up) of any
# place between them, the reach that the binding allows. At the slow corner
# that wire adds 0.2 ns to an inv_1 and 0.45 ns to an o21ai_1.
set spare_grid_pitch 200.0
set spare_grid_cells {inv 2 buf 1 nand2 2 nor2 2 aoi21 1 oai21 1 mux2 1 xor2 1 flop 1}

# A grid flop hangs on the free-running tree of the nearest scanned flop's
# clock, since one on a gated tree far from its other sinks makes the tree
# builder balance the whole tree against it. Its reset is that clock's
# synchronized reset: a synchronizer's own flops take the reset port.
set spare_domain_resets {
    clk_core u_rst_core
    hclk     u_rst_xhclk
}
# Points on macros, their halos and blockages are dropped; the floorplan
# check holds the grid to at least this many groups.
set spare_grid_min_groups 46
set spare_reach      200.0

# A changed net whose loads lie further than this from its driver takes spare
# buffers. It is longer than the all-layer change's 300 um, because a buffer
# can stand only where a spare does; the longest unbuffered net, 400 um on
# Metal2 and Metal3, adds 0.39 ns to an inv_1 and 0.84 ns to an o21ai_1 at
# the slow corner.
set spare_buffer_length 400.0

# The job's k is loaded in the cycle that the job starts, whose enable
# arrives late, so job_clamp stands by the job register that it copies and k
# runs out to the clamp through spare buffers.
set spare_flop_at_like {u_loop.job_clamp[0] u_loop.job_clamp[1] u_loop.job_clamp[2]}

# Spare flops stand one to a grid group and in the clusters, so a new
# register may take one up to this far from the register it copies.
set spare_flop_reach 200.0

# ============================================================================
# Routing
# ============================================================================
# Tie nets and spare flops' chain links, which a metal-only change lays
# again, and the changed nets of that change, stay on these layers.
set spare_layers Metal2-Metal3

# The nets that the clamp rewires in place stay below Metal5: the rate sum,
# whose loads in the rate register's load logic move to the clamp's outputs.
# Metal4 stays open to them, since the channel where they run is full on
# Metal2 and Metal3.
set spare_rewired_nets   {u_loop.rate_sum\[*}
set spare_rewired_layers Metal2-Metal4
