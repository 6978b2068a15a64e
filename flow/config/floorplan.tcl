# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macro stacks, channels and pins
# ----------------------------------------------------------------------------

# ============================================================================
# Outline
# ============================================================================
# Standard-cell area (flops counted as their scan twins) plus macro area, over core area
set utilization    0.52
set aspect_ratio   1.5
# Fixed at RTL freeze from the scan-inserted netlist of that commit: (792,916 + 637,512)
# um2 / 0.52 = 2,750,824 um2, in a die 1.5 wide to 1 tall with 25 um margins, on the
# site and row grid (355 rows of 4,253 sites, 52.2%).
set core_width     2041.44
set core_height    1341.90
set core_margin    25.0
set site           CoreSite

# ============================================================================
# Macro stacks
# ============================================================================
# Each stack starts at a core corner and grows up or down. A member is a pattern on
# the instance name (regexp), its orientation, and the channel left before it.
# R0 puts a macro's pins on its south edge, MX on its north edge.
# A stack with a setback stands that far in from the core edge, and the strip
# between carries the wires that run round it.
# Back-to-back SRAMs abut: a 1 um gap between them broke NW.b1 520 times.
set channel_width  110.0
set stacks {
    southeast {corner lower_right  grow up    setback 60.0  members {
        {{u_state\[0\]}  MX  0}
        {{u_state\[1\]}  R0  channel}
        {{u_state\[2\]}  MX  0}
        {{u_pred\[0\]}   R0  channel}
        {{u_pred\[1\]}   MX  0}
    }}
    southwest {corner lower_left   grow up    members {
        {{u_bank\[0\]}   MX  0}
        {{u_bank\[1\]}   MX  channel}
    }}
    northeast {corner upper_right  grow down  members {
        {{u_fifo\[0\]}   R0  0}
        {{u_fifo\[1\]}   R0  channel}
    }}
}
set macro_masters  {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# ============================================================================
# Keep-outs
# ============================================================================
set macro_halo        4.0
set channel_density   30
# Channels beside these macros keep an empty strip for the late change
set eco_macros        {u_state}
set eco_free_share    0.10
# Cell-free strip west of the stack, from the top of corridor_from up
set corridor_stack    southeast
set corridor_from     {u_state\[2\]}
set corridor_width    0.0

# ============================================================================
# SRAM interface registers
# ============================================================================
# Flops kept in front of each SRAM's pin edge, in a band at this density
set interface_flop_masters {^sg13g2_(s?dfrbp|dfrbpq|sdfrbpq|dllrq)}
set interface_density  0.45
set interface_min_rows 2

# ============================================================================
# Pins
# ============================================================================
set pin_hor_layer     Metal3
set pin_ver_layer     Metal2
set pin_clearance     20.0
set clock_corner_span 60.0
set pin_groups {
    sample  {edge left    span above_southwest  ports {smp_i[*] smp_q[*] smp_valid}}
    clocks  {edge top     span west_end         ports {clk_core rst_core_n}}
    ahb     {edge top     span west_of_northeast ports {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*]
                                                       hwdata[*] hready hrdata[*] hreadyout hresp irq}}
    time    {edge right   span between_east     ports {tk_time[*] tk_epoch}}
    scan    {edge bottom  span between_south    ports {scan_en test_mode scan_in[*] scan_out[*]}}
}

# ============================================================================
# Crossing reset synchronizers
# ============================================================================
# Synchronizers reset by rst_core_n and hresetn together, kept with their gate
# in a box below the port (width in um, depth in rows)
set reset_sync_pattern {^u_rst_x(core|hclk)\.(stage|delay|late)}
set reset_sync_gates   {sg13g2_and2_1 sg13g2_and2_2}
set reset_sync_port    hresetn
set reset_sync_box     {72.0 5}

# ============================================================================
# Tracks
# ============================================================================
# Metal1 to Metal5 on the cells' own grid, 0.48 across and 0.42 up
set tracks {
    Metal1     {0.0  0.48  0.0  0.42}
    Metal2     {0.0  0.48  0.0  0.42}
    Metal3     {0.0  0.48  0.0  0.42}
    Metal4     {0.0  0.48  0.0  0.42}
    Metal5     {0.0  0.48  0.0  0.42}
    TopMetal1  {1.46 2.28  1.46 2.28}
    TopMetal2  {2.0  4.0   2.0  4.0}
}
set signal_layers     Metal2-Metal5
